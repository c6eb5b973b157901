set stage place
set expect {cannot read .*place.def}

proc inject {block} {}

proc finish {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set file [open $path w]
  puts -nonewline $file [string range $text 0 [expr {[string length $text] / 2}]]
  close $file
}
