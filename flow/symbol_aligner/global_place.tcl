source $::env(FLOW_DIR)/scripts/sram_registers.tcl

# SCAN CHAINS
# Chains 0 to 7 enter u_part0 from scan_in[i] as the RTL connects them, run
# through the four partitions, whose segments are joined in the netlist, and
# return from u_part3's scan_out[i] to the top's clk_core flops. The return
# hop runs east along the south strip and north in the east strip, buffered
# every 600 um, into the band, where the chain takes the i-th column of flops
# from south to north and ends on a lockup latch at scan_out[i] on the north
# edge. Chains 8 and 9 hold the clk_ring and clk_afe flops.
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
set die [$::scan_block getDieArea]
set strip_x [expr {[$die xMax] - int(30.0 * $::scan_dbu)}]
set south_y [expr {int(15.0 * $::scan_dbu)}]
set band_y [expr {[[[$::scan_block findInst u_part0] getBBox] yMax] + int(40.0 * $::scan_dbu)}]
set chains {}
for {set index 0} {$index < 8} {incr index} {
  set from "u_part3/scan_out\[$index\]"
  lassign [scan_end_location $from] pin_x pin_y
  set route [list [list $pin_x $pin_y] [list $pin_x $south_y] [list $strip_x $south_y] [list $strip_x $band_y]]
  lappend chains [dict create index $index clock clk_core column $index lockup 1 \
    from $from to "scan_out\[$index\]" route $route north_last 1]
}
lappend chains [dict create index 8 clock clk_ring column 0 lockup 0 from "scan_in\[8\]" to "scan_out\[8\]"]
lappend chains [dict create index 9 clock clk_afe column 0 lockup 0 from "scan_in\[9\]" to "scan_out\[9\]"]
stitch_chains $chains

# CHAIN LIST
# The list names whole chains, so each core chain starts at its scan input
# and adds the partition segment of the same index four times.
set segments [dict create]
set source [open $::env(PARTITION_SCAN_CHAINS)]
foreach line [split [read $source] "\n"] {
  if {[regexp {^(\d+) \S+ \S+ \S+ (\d+)$} $line -> index flops]} {
    dict set segments $index $flops
  }
}
close $source
set file $::env(RESULTS_DIR)/scan_chains.txt
set source [open $file]
set lines [split [string trim [read $source]] "\n"]
close $source
set target [open $file w]
foreach line $lines {
  if {[regexp {^(\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> index clock from to flops]} {
    if {$clock eq "clk_core"} {
      if {![dict exists $segments $index]} {
        error "scan stitching: the partition has no segment $index"
      }
      set flops [expr {$flops + 4 * [dict get $segments $index]}]
      set from "scan_in\[$index\]"
    }
    set line "$index $clock $from $to $flops"
  }
  puts $target $line
}
close $target
