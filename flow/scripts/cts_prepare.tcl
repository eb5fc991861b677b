source $::env(FLOW_DIR)/scripts/sram_clocks.tcl
detach_sram_clocks

# PARTITION CLOCK PINS
# At the top the partitions' clock pins are left out of the tree, which the
# level's balancing script feeds by branches of their own once it is built.
if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
  set ::partition_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "tone_partition"} {
      set iterm [$inst findITerm clk_core]
      $iterm disconnect
      lappend ::partition_clock_pins [$inst getName]
    }
  }
}

# TEST CONTROL TREES
source $::env(FLOW_DIR)/scripts/held_port_trees.tcl
