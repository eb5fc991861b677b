# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps serve the top's own cells in the band, strips and
# channels. The TopMetal2 straps run over everything and are the block's
# supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 6.0 -pitch 60.0 -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -spacing 6.0 -pitch 48.0 -offset 12.0 \
  -extend_to_boundary

# CHANNEL STRAPS
# A channel between partitions that holds no TopMetal2 strap of a net of the
# pattern gets one here, as low as it fits 5 um from every other strap. The
# generator's own repair keeps only the 2 um minimum space, and beside the
# 6 um straps TM2.bR asks for 5 um over a run of more than 50 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set strap_width 6.0
set strap_space 5.0
set partition_boxes {}
foreach index {0 1 2 3} {
  lappend partition_boxes [[$block findInst u_part$index] getBBox]
}
foreach upper [lrange $partition_boxes 0 end-1] lower [lrange $partition_boxes 1 end] {
  set bottom [expr {[$lower yMax] / double($dbu)}]
  set top [expr {[$upper yMin] / double($dbu)}]
  set pattern {}
  foreach {net offset} {VSS 12.0 VDD 24.0} {
    set first [expr {int(floor(($bottom - $core_bottom - $offset) / 48.0)) - 1}]
    for {set k $first} {$k <= $first + 2} {incr k} {
      lappend pattern $net [expr {$core_bottom + $offset + 48.0 * $k}]
    }
  }
  foreach net {VSS VDD} {
    set inside 0
    foreach {pattern_net centre} $pattern {
      if {$pattern_net eq $net && $centre - $strap_width / 2 >= $bottom && $centre + $strap_width / 2 <= $top} {
        set inside 1
      }
    }
    if {$inside} {
      continue
    }
    set best {}
    for {set centre [expr {$bottom + $strap_width / 2}]} {$centre <= $top - $strap_width / 2 + 1e-6} {set centre [expr {$centre + 0.01}]} {
      set clear 1
      foreach {pattern_net pattern_centre} $pattern {
        if {abs($centre - $pattern_centre) < $strap_width + $strap_space - 1e-6} {
          set clear 0
        }
      }
      if {$clear} {
        set best $centre
        break
      }
    }
    if {$best eq {}} {
      error "channel $bottom to $top: no room for a $net strap 5 um from the pattern"
    }
    puts "channel $bottom to $top: $net strap at y [format %.2f $best]"
    lappend pattern $net $best
    add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch 48.0 -number_of_straps 1 \
      -offset [format %.2f [expr {$best - $core_bottom}]] -nets $net -extend_to_boundary
  }
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Each partition brings its own grid up to TopMetal1 straps, which the top's
# TopMetal2 straps join from above.
define_pdn_grid -name partitions -macro -cells tone_partition
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAM GRID
# Metal5 straps cross the SRAMs' upright Metal4 supply pins and reach the
# TopMetal1 straps, at a pitch that meets VDD! and VDDARRAY! of both macros.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.5 -pitch 16.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
