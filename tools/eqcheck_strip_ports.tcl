# Netlist copy without named outputs

# usage: tclsh tools/eqcheck_strip_ports.tcl IN.v OUT.v PORT..
# The named outputs leave the top module's port list and stay as internal
# wires, so that their drivers are kept. A port that is not found is an error.
if {[llength $argv] < 3} {
  puts stderr "usage: eqcheck_strip_ports.tcl IN.v OUT.v PORT.."
  exit 1
}
lassign $argv in_file out_file
set ports [lrange $argv 2 end]

set in [open $in_file]
set text [read $in]
close $in

# Find the header of the first module.
if {![regexp -indices {module\s+[A-Za-z_][A-Za-z0-9_$]*\s*\(([^;]*)\)\s*;} $text -> list_range]} {
  puts stderr "strip_ports: no module header in $in_file"
  exit 1
}
lassign $list_range list_start list_end
set port_list [string range $text $list_start $list_end]

foreach port $ports {
  # Drop the port from the header.
  set names [regexp -all -inline {[^\s,]+} $port_list]
  set index [lsearch -exact $names $port]
  if {$index < 0} {
    puts stderr "strip_ports: $port is not in the port list of $in_file"
    exit 1
  }
  set port_list [join [lreplace $names $index $index] ",\n    "]

  # Turn its declaration into a wire.
  set pattern "(^|\\n)(\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?(\\s+)$port\\s*;"
  set count [regsub $pattern $text "\\1\\2wire\\3\\4$port;" text]
  if {$count != 1} {
    puts stderr "strip_ports: expected one output declaration of $port, found $count"
    exit 1
  }
  puts "strip_ports: $port removed"
}

# Write the copy with the new header.
regexp -indices {module\s+[A-Za-z_][A-Za-z0-9_$]*\s*\(([^;]*)\)\s*;} $text -> list_range
lassign $list_range list_start list_end
set text [string replace $text $list_start $list_end $port_list]
set out [open $out_file w]
puts -nonewline $out $text
close $out
