lassign $argv source_file target_file module
set ports [lrange $argv 3 end]
if {$module eq "" || ![llength $ports]} {
  puts stderr "usage: tclsh equiv_drop_outputs.tcl NETLIST COPY MODULE PORT.."
  exit 1
}

set channel [open $source_file r]
set text [read $channel]
close $channel

# MODULE HEADER
set header_pattern "module\\s+[string map {\\ \\\\} $module]\\s*\\(\[^;\]*\\);"
if {![regexp -indices $header_pattern $text header_range]} {
  puts stderr "$source_file: no module $module"
  exit 1
}
set header [string range $text {*}$header_range]

# PORTS
# Each output leaves the port list and is declared as a wire, so that the
# cells that drove it stay and read as logic that nothing observes.
foreach port $ports {
  set port_pattern "(\[(,\]\\s*)$port\\s*(\[,)\])"
  if {[regexp -all $port_pattern $header] != 1} {
    puts stderr "$source_file: $module has no single port $port in its header"
    exit 1
  }
  regexp -indices $port_pattern $header whole before after
  set opening [string index $header [lindex $before 0]]
  set closing [string index $header [lindex $after 0]]
  if {$opening eq "," || $closing eq ","} {
    set replacement [expr {$opening eq "," ? $closing : $opening}]
  } else {
    set replacement "()"
  }
  set header [string replace $header {*}$whole $replacement]

  set declaration_pattern "(\\n\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]*\\\]\\s*)?$port\\s*;)"
  if {[regexp -all $declaration_pattern $text] != 1} {
    puts stderr "$source_file: $module has no single declaration of output $port"
    exit 1
  }
  regsub $declaration_pattern $text {\1wire\2} text
}
regexp -indices $header_pattern $text header_range
set text [string replace $text {*}$header_range $header]

set channel [open $target_file.partial w]
puts -nonewline $channel $text
close $channel
file rename -force $target_file.partial $target_file
