# arguments: netlist, output, ports that become wires of the top
lassign $argv source target
set ports [lrange $argv 2 end]
set file [open $source]
set text [read $file]
close $file

if {![regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text -> header]} {
    error "drop_ports: no module header in $source"
}
lassign $header from to
set names {}
foreach name [split [string range $text $from $to] ,] {
    set name [string trim $name]
    if {[lsearch -exact $ports $name] < 0} {
        lappend names $name
    }
}
set text [string replace $text $from $to [join $names ",\n    "]]
foreach port $ports {
    set pattern "\\m(output|input)(\\s+(?:\\\[\[^\]\]*\\\]\\s*)?[string map {[ \\[ ] \\]} $port]\\s*;)"
    if {![regsub $pattern $text {wire\2} text]} {
        error "drop_ports: no declaration of $port"
    }
}

set file [open $target w]
puts -nonewline $file $text
close $file
