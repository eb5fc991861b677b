# SRAM CLOCK OFFSETS
# An SRAM input holds its data 0.85 to 1.05 ns after the clock at the slow
# corner, more than a register's clock to output, while the inputs have over
# 2 ns of setup to spare. Each SRAM is therefore clocked early by a scheduled
# offset, which also widens the read path. Its clock pin is taken
# off the tree before the tree is built, and hung afterwards on the branch of
# its nearest register at the level whose arrival is closest to the register
# mean less the offset. The branch stays below the SRAM's own clock gate.

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} {
      lappend pins [$inst findITerm A_CLK]
    }
  }
  return $pins
}

proc detach_sram_clocks {} {
  set ::sram_clock_nets [dict create]
  foreach iterm [sram_clock_pins] {
    set net [$iterm getNet]
    dict set ::sram_clock_nets [[$iterm getInst] getName] [$net getName]
    $iterm disconnect
  }
}

proc clock_tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_tree_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} [[$inst getMaster] getName]]
}

# Register clock pins below a net, each with the nets above it up to that net.
proc clock_tree_sinks {net path} {
  set sinks {}
  lappend path $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_tree_sinks [$output getNet] $path]
        }
      }
    } elseif {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend sinks [list $iterm $path]
    }
  }
  return $sinks
}

proc slow_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $found {
    if {[dict exists $corners slow]} {
      return [expr {[dict get $corners slow] * 1e9}]
    }
  }
  return ""
}

proc attach_sram_clocks {clock offset} {
  set block [ord::get_db_block]
  set mean [mean_clock_arrival $clock slow]
  puts [format "SRAM clock offsets: register mean %.3f ns, offset %.2f ns" $mean $offset]
  dict for {name net_name} $::sram_clock_nets {
    set inst [$block findInst $name]
    set pin [$inst findITerm A_CLK]
    set root [$block findNet $net_name]
    lassign [$pin getAvgXY] found pin_x pin_y

    # nearest register below the SRAM's own clock net
    set best ""
    foreach sink [clock_tree_sinks $root {}] {
      lassign $sink iterm path
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $iterm $path]
      }
    }
    if {$best eq ""} {
      error "SRAM clock offsets: no register below $net_name for $name"
    }

    # branch level closest to the target arrival
    lassign $best distance iterm path
    set target [expr {$mean - $offset}]
    set choice ""
    foreach net $path {
      set driver [clock_tree_driver $net]
      if {$driver eq ""} {
        set arrival 0.0
      } else {
        set arrival [slow_arrival $driver]
      }
      if {$arrival eq ""} {
        continue
      }
      if {$choice eq "" || abs($arrival - $target) < abs([lindex $choice 1] - $target)} {
        set choice [list $net $arrival]
      }
    }
    lassign $choice net arrival
    $pin connect $net
    puts [format "  %s: on %s, driver arrival %.3f ns, target %.3f ns" $name [$net getName] $arrival $target]
  }
}
