set netlist [lindex $argv 0]
set channel [open $netlist r]
set text [read $channel]
close $channel

# FAULT
if {![regexp -indices {\msg13g2_and2_1(\s+)(\S+)} $text whole spacing instance]} {
  puts stderr "$netlist: no sg13g2_and2_1 to change"
  exit 1
}
set name [string range $text {*}$instance]
set text [string replace $text [lindex $whole 0] [expr {[lindex $spacing 0] - 1}] sg13g2_or2_1]

set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
puts "$name is now an sg13g2_or2_1"
