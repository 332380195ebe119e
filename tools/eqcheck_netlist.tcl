# Netlist copy without fill and tap cells

# usage: tclsh tools/eqcheck_netlist.tcl IN.v OUT.v
# Fill and tap cells have no pins. Dropping them before Yosys reads the netlist
# saves half a minute on the final netlist.
if {[llength $argv] != 2} {
  puts stderr "usage: eqcheck_netlist.tcl IN.v OUT.v"
  exit 1
}
lassign $argv in_file out_file

set in [open $in_file]
set text [read $in]
close $in

set count [regsub -all -line {^ *(FILLER|TAPCELL)\w* +\S+ *\(\);\n} $text {} text]
puts "eqcheck_netlist: $count fill and tap cells dropped"

set out [open $out_file w]
puts -nonewline $out $text
close $out
