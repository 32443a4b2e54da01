# one pin of the first scan flop tied to 0
lassign $argv pin input output
set channel [open $input]
set text [read $channel]
close $channel

if {![regexp -indices {\n\s*SDFH\w+\s+[^;]*?\.} $text flop]} {
    puts stderr "no scan flop in $input"
    exit 1
}
set end [string first ";" $text [lindex $flop 0]]
set statement [string range $text [lindex $flop 0] $end]
if {![regsub "\\.$pin\\(\[^)\]*\\)" $statement ".$pin\(1'b0\)" changed]} {
    puts stderr "no $pin on the first scan flop"
    exit 1
}
regexp {SDFH\w+\s+(\S+)} $statement -> name
puts "$pin of $name tied to 0"

set channel [open $output w]
puts -nonewline $channel [string replace $text [lindex $flop 0] $end $changed]
close $channel
