source $::env(FLOW_DIR)/scripts/scan_replace.tcl

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]

# SRAM ROWS
# Coefficient banks sit west beside the rotation and multipliers, error banks
# east beside the output stage. Bank 0 (even lines) is the north row with its
# pins facing south, bank 1 (odd lines) the south row, mirrored so that its
# pins face north. Both rows are flush with the core edge.
set end_margin 15.36
set banks {
  u_coef_bank.g_bank[0].u_sram.u_macro  west north
  u_coef_bank.g_bank[1].u_sram.u_macro  west south
  u_error_bank.g_bank[0].u_sram.u_macro east north
  u_error_bank.g_bank[1].u_sram.u_macro east south
}

# The netlist escapes the brackets of generate blocks in instance names.
proc find_instance {path} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $path} {
      return $inst
    }
  }
  error "instance $path is not in the netlist"
}

foreach {path side row} $banks {
  set inst [find_instance $path]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]

  if {$side eq "west"} {
    set x $end_margin
  } else {
    set x [expr {$die_width - $end_margin - $width}]
  }
  if {$row eq "north"} {
    set y [expr {$core_top - $height}]
    set orientation R0
  } else {
    set y $core_bottom
    set orientation MX
  }

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# The band along each pin edge stays free of cells for the fan-out of about
# 200 signal pins and 140 tied test pins. The short ends keep a narrow margin.
set pin_keepout 10.0
set side_keepout 5.0

foreach {path side row} $banks {
  set box [[find_instance $path] getBBox]
  set left [expr {[$box xMin] / double($dbu) - $side_keepout}]
  set right [expr {[$box xMax] / double($dbu) + $side_keepout}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {$row eq "north"} {
    set bottom [expr {$bottom - $pin_keepout}]
  } else {
    set top [expr {$top + $pin_keepout}]
  }
  create_blockage -region [list $left $bottom $right $top]
}
