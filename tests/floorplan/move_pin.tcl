# Writes a copy of a DEF with one port moved to the middle of the south edge.
lassign $argv source target port
set handle [open $source]
set text [read $handle]
close $handle

set pattern "(- $port \\+ NET \[^;\]*?(?:PLACED|FIXED) \\( )(-?\\d+) (-?\\d+)( \\))"
if {![regexp $pattern $text]} {
  puts stderr "port $port not found in $source"
  exit 1
}
regsub $pattern $text {\1100000 0\4} text

set handle [open $target w]
puts -nonewline $handle $text
close $handle
