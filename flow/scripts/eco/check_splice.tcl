# The spliced partition: placement legal, no antenna violation in the
# router's own count, and the detailed router's design rule check clean.
# Usage: SPLICE_DB=X.odb SPLICE_DRC=report openroad -exit check_splice.tcl
read_db $::env(SPLICE_DB)
check_placement -verbose
set antennas [check_antennas]
if {$antennas != 0} {
  puts "SPLICE CHECK: $antennas antenna violations"
  exit 1
}
file delete -force $::env(SPLICE_DRC)
drt::check_drc -output_file $::env(SPLICE_DRC)
if {![file exists $::env(SPLICE_DRC)]} {
  puts "SPLICE CHECK: no design rule report written"
  exit 1
}
set source [open $::env(SPLICE_DRC)]
set violations [regexp -all -line {^violation type:} [read $source]]
close $source
if {$violations > 0} {
  puts "SPLICE CHECK: $violations design rule violations, see $::env(SPLICE_DRC)"
  exit 1
}
puts "SPLICE CHECK: placement legal, no antenna or design rule violation"
