package require json
set file [open [lindex $argv 0]]
set design [json::json2dict [read $file]]
close $file
puts [join [dict get $design files]]
