source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set prefix $::env(ECO_PREFIX)
set units [$block getDbUnitsPerMicron]

# RELEASE STATE
# Every cell's master and place before the change, to tell afterwards which
# cells the ECO added, moved or resized.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# PATCH
# functional_patch.py compares the resynthesised netlist with the release
# and writes the edits: new gates on a release net that the changed
# registers share, and copies of the cones that this leaves wrong.
write_verilog -remove_cells [find_physical_only_masters] $results/6_0_release.v
exec python3 $::env(ECO_PATCH_SCRIPT) \
  --release $results/6_0_release.v \
  --release-synthesis $::env(ECO_RELEASE_SYNTHESIS) \
  --new $results/1_2_yosys.v \
  --liberty {*}$::env(ECO_LIBERTY) \
  --prefix $prefix \
  --changed {*}$::env(ECO_CHANGED) \
  --ignore-ports {*}$::env(ECO_IGNORE_PORTS) \
  {*}[expr {[info exists ::env(ECO_PATCH_OPTIONS)] ? $::env(ECO_PATCH_OPTIONS) : ""}] \
  --tcl $results/6_0_patch.tcl \
  --list $results/6_0_patch.txt >@ stdout 2>@ stderr

# The database keeps the brackets of a name that is not a bus bit escaped.
proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

# A removed cell's nets lose it and are routed again. A net left with no pin
# goes after global routing, since the incremental router still holds the
# nets whose pins changed.
set ::removed_nets {}
set ::empty_nets {}
proc eco_remove {name} {
  set inst [eco_inst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      lappend ::empty_nets [$net getName]
    } else {
      lappend ::removed_nets [$net getName]
    }
  }
}

# The router follows every edit from here on, so that new nets get guides.
global_route -start_incremental
source $results/6_0_patch.tcl

# PLACEMENT
# A new cell starts at the mean of the release pins that its nets reach, in
# two passes so that a cell between two new ones finds its place too. Every
# release cell is locked while the new ones are legalized.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
proc pin_mean {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} {
        continue
      }
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set placed $before
foreach pass {1 2} {
  foreach inst $added {
    set mean [pin_mean $inst $placed]
    if {![llength $mean]} {
      continue
    }
    $inst setLocation {*}$mean
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] {}
  }
}
foreach inst $added {
  if {![dict exists $placed [$inst getName]]} {
    error "ECO: [$inst getName] reaches no placed cell"
  }
}

# FANOUT
# The resynthesised netlist's buffers are not carried over, and new gates
# also load release nets. A net over Liberty's fanout limit of 8 moves its
# new loads behind buffers, nearest loads together.
set fanout_index 0
set nets [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set loads {}
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend loads $iterm
    if {![dict exists $before [[$iterm getInst] getName]]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend new_loads [list $x $y [$iterm getInst] [$iterm getMTerm]]
    }
  }
  if {[llength $loads] + [llength [$net getBTerms]] <= 8 || ![llength $new_loads]} {
    continue
  }
  set kept [expr {[llength $loads] - [llength $new_loads]}]
  set groups [expr {int(ceil([llength $new_loads] / 7.0))}]

  # A release buffer's net that is already full sends its new loads to the
  # buffer's input net instead, which carries the same value. A full net
  # that a gate drives sends them to the output of a release buffer among its
  # loads that has room for them or for their buffers.
  while {$kept + $groups > 8} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL" && ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      set target NULL
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![dict exists $before [$inst getName]] ||
            ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm X] getNet]
        set others [expr {[llength [$output getITerms]] - 1 + [llength [$output getBTerms]]}]
        if {$others + $groups <= 8 && ($target eq "NULL" || $others < $target_others)} {
          set target $output
          set target_others $others
        }
      }
      if {$target eq "NULL"} {
        # The release loads nearest to the new ones then join them behind
        # the new buffers, until the net has room for the buffers.
        set xs {}
        set ys {}
        foreach load $new_loads {
          lappend xs [lindex $load 0]
          lappend ys [lindex $load 1]
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
        set release_loads {}
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$iterm isInputSignal] && [dict exists $before [$inst getName]]} {
            lassign [$inst getLocation] load_x load_y
            lappend release_loads [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $load_x $load_y $inst [$iterm getMTerm]]
          }
        }
        set release_loads [lsort -real -index 0 $release_loads]
        set moved 0
        while {$kept + $groups > 8} {
          lappend new_loads [lrange [lindex $release_loads $moved] 1 end]
          incr moved
          incr kept -1
          set groups [expr {int(ceil([llength $new_loads] / 7.0))}]
        }
        puts "ECO: $name is full, so $moved of its release loads go behind the new buffers"
        break
      }
      foreach load $new_loads {
        lassign $load x y load_inst mterm
        set iterm [$load_inst findITerm [$mterm getName]]
        $iterm disconnect
        $iterm connect $target
      }
      puts "ECO: new loads of a full net moved to [$target getName], a release buffer's output with $target_others other loads"
      set net $target
      set name [$net getName]
      set kept $target_others
      if {$kept + [llength $new_loads] <= 8} {
        set groups 0
      }
      break
    }
    if {$driver eq "NULL"} {
      error "ECO: $name keeps $kept release loads and needs $groups buffers"
    }
    set net [[$driver findITerm A] getNet]
    set name [$net getName]
    foreach load $new_loads {
      lassign $load x y load_inst mterm
      set iterm [$load_inst findITerm [$mterm getName]]
      $iterm disconnect
      $iterm connect $net
    }
    set kept [expr {[llength [$net getITerms]] - 1 - [llength $new_loads]}]
    puts "ECO: new loads of a full net moved to $name, which has $kept other loads"
    if {$kept + [llength $new_loads] <= 8} {
      set groups 0
      break
    }
  }
  if {$groups == 0} {
    continue
  }
  set new_loads [lsort -integer -index 1 [lsort -integer -index 0 $new_loads]]
  set group_size [expr {int(ceil([llength $new_loads] / double($groups)))}]
  for {set first 0} {$first < [llength $new_loads]} {incr first $group_size} {
    set pins {}
    set xs {}
    set ys {}
    foreach load [lrange $new_loads $first [expr {$first + $group_size - 1}]] {
      lassign $load x y load_inst mterm
      lappend pins [get_pins [$load_inst getName]/[$mterm getName]]
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $units}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $units}]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location [list $x $y] \
      -buffer_name ${prefix}fanout_$fanout_index -net_name ${prefix}fanout_net_$fanout_index
    puts "ECO: $name drives [llength $pins] new loads through ${prefix}fanout_$fanout_index"
    incr fanout_index
  }
}

# Fill cells within 10 um of a new cell make room for it; every other cell
# stays where it is.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
set margin [expr {10 * $units}]
set fill_removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach new $added {
    lassign [$new getLocation] x y
    if {[$box xMax] > $x - $margin && [$box xMin] < $x + $margin && [$box yMax] > $y - $margin && [$box yMin] < $y + $margin} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
puts "ECO: $fill_removed fill cells removed around the new cells"
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# A site of room each side gives the router access to the new pins without
# moving the wires of neighbouring release cells.
set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    lassign [dict get $before $name] master x y status
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus $status
    }
    if {[list $x $y] ne [$inst getLocation]} {
      error "ECO: release cell $name moved"
    }
  }
}
puts "ECO: [llength $added] cells added"

# ROUTING
# Only nets with a new, moved or removed pin lose their wires. Nets of
# removed cells that kept other pins are among them.
set rerouted [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set rerouted [$net getName] $net
    }
  }
}
set source [open $results/6_0_patch.txt]
foreach line [split [read $source] "\n"] {
  if {[regexp {^rewired \S+ (\S+) (\S+)$} $line -> old new]} {
    foreach name [list $old $new] {
      if {![catch {eco_net $name} net]} {
        dict set rerouted [$net getName] $net
      }
    }
  }
}
close $source
foreach name $::removed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set rerouted $name $net
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $rerouted] nets routed again"
global_route -end_incremental
foreach name [lsort -unique $::empty_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# The router's cleanup can lengthen other nets, so antennas are checked and
# repaired again, as after the first routing.
# Where the diodes need more free sites than the gaps around the new cells,
# the fill goes first (ECO_FILL_FOR_DIODES); it is placed again below.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  if {[info exists ::env(ECO_FILL_FOR_DIODES)]} {
    remove_fillers
  }
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}
if {[check_antennas]} {
  error "ECO: antenna violations remain after three rounds"
}

# FILL
# Only the gaps around the new cells are empty.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# CELL LIST
# Added, removed and resized cells, for the sign-off's frozen check.
set listing [open $results/6_0_cells.txt w]
set after [dict create]
foreach inst [$block getInsts] {
  dict set after [$inst getName] [[$inst getMaster] getName]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $before $name]} {
    puts $listing "added $name [[$inst getMaster] getName]"
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    puts $listing "resized $name [lindex [dict get $before $name] 0] [[$inst getMaster] getName]"
  }
}
dict for {name data} $before {
  set master [lindex $data 0]
  if {![dict exists $after $name] && ![string match sg13g2_fill* $master]} {
    puts $listing "removed $name $master"
  }
}
close $listing
write_db $results/6_1_fill.odb
