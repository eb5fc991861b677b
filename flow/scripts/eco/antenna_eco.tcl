# The stage reads ECO_START (a routed database in RESULTS_DIR, with its SDC)
# and writes ECO_RESULT.odb there, with the lists of its nets and cells
# (ECO_LISTS_nets.txt and ECO_LISTS_cells.txt).
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "6_0_release"}]
set start_sdc [expr {[info exists ::env(ECO_START_SDC)] ? $::env(ECO_START_SDC) : $start}]
set result [expr {[info exists ::env(ECO_RESULT)] ? $::env(ECO_RESULT) : "6_1_fill"}]
set lists [expr {[info exists ::env(ECO_LISTS)] ? $::env(ECO_LISTS) : "6_0"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $start.odb $start_sdc.sdc

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set prefix $::env(ECO_PREFIX)
set units [$block getDbUnitsPerMicron]

# RELEASE STATE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# DIODES
# The router's cumulative ratio at an SRAM pin leaves out the SRAM's own
# metal behind the pin, so these nets pass the router and break the rule in
# the GDS. Each listed pin gets a diode in the nearest free row, so that the
# router joins it below the layers that carry the net's long runs.
set master [[ord::get_db] findMaster sg13g2_antennanp]
if {$master eq "NULL"} {
  error "ECO: no sg13g2_antennanp"
}
global_route -start_incremental
set diodes {}
set rerouted [dict create]
set index 0
# An instance name may hold brackets, which the database keeps escaped.
proc find_pin {block pin_name} {
  set cut [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$cut - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]
}
foreach pin_name $::env(ECO_ANTENNA_PINS) {
  set iterm [find_pin $block $pin_name]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $pin_name"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "ECO: pin $pin_name has no net"
  }
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set diode [odb::dbInst_create $block $master ${prefix}diode_$index]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  lappend diodes $diode
  dict set rerouted [$net getName] $net
  puts "ECO: [$diode getName] on [$net getName] at $pin_name"
  incr index
}

# Fill within 20 um of a pin makes room; every other cell stays where it is.
set margin [expr {20 * $units}]
set fill_removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach diode $diodes {
    lassign [$diode getLocation] x y
    if {[$box xMax] > $x - $margin && [$box xMin] < $x + $margin && [$box yMax] > $y - $margin && [$box yMin] < $y + $margin} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
puts "ECO: $fill_removed fill cells removed around the pins"
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master old_x old_y status
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus $status
    }
    if {[list $old_x $old_y] ne [$inst getLocation]} {
      error "ECO: release cell $name moved"
    }
  }
}
foreach diode $diodes {
  lassign [$diode getLocation] x y
  puts "ECO: [$diode getName] placed at [expr {double($x) / $units}] [expr {double($y) / $units}]"
}

# ROUTING
# Only the diodes' nets lose their wires.
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $rerouted] nets routed again"
set listing [open $results/${lists}_nets.txt w]
puts $listing [join [dict keys $rerouted] "\n"]
close $listing
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
if {[check_antennas]} {
  error "ECO: the router reports antenna violations"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# CELL LIST
set listing [open $results/${lists}_cells.txt w]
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
close $listing
write_db $results/$result.odb
