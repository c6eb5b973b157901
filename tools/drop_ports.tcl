lassign $argv source target ports

set channel [open $source]
set text [read $channel]
close $channel

if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> header]} {
  error "drop_ports: no module header in $source"
}
set names [lmap name [split [string range $text {*}$header] ,] { string trim $name }]
set kept [lmap name $names { expr {$name in $ports ? [continue] : $name} }]
if {[llength $names] - [llength $kept] != [llength $ports]} {
  error "drop_ports: $source lacks some of the ports $ports"
}
set text [string replace $text {*}$header [join $kept ",\n    "]]

foreach port $ports {
  if {![regsub -line "^(\\s*)output(\\s.*\\m$port\\s*;)" $text {\1wire\2} text]} {
    error "drop_ports: no output declaration of $port in $source"
  }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
