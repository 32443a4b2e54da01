# One mode's constraints as signed off, applied to the routed database and written out as an SDC that reads
# alone: clocks, generated clock, uncertainty, derates, transition limits, case analysis, drivers and loads,
# and port delays with their numbers and their reference pin. The project's own SDCs stay as they are for
# the flow; they source the port-budget helper and read flow variables, which a timing session outside this
# project lacks.
source flow/corners.tcl

# the mode exactly as sign-off reads it: the tree built, scan_en as the mode sets it, drivers on every input
unset -nocomplain ::scan_en_free ::writing_views
set ::clock_tree_built 1
read_db $level_dir/10_finish.odb
read_spef -corner ss $level_dir/final.spef
read_spef -corner ff $level_dir/final.spef

set mode $::env(HANDOFF_MODE)
set design $::env(DESIGN_NAME)
read_sdc sdc/$design.$mode.sdc

set out $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 4 $out.body
set body [open $out.body]
set text [read $body]
close $body
file delete $out.body
# A driving cell is named by its cell alone, since the library that holds it differs from corner to corner.
set text [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 }]

set channel [open $out.tmp w]
puts $channel "# $design, $mode mode: the signed-off constraints, written from the routed database by flow/handoff_sdc.tcl"
puts $channel "# from sdc/$design.$mode.sdc. Times in ps, capacitances in fF. Port delays count from the reference"
puts $channel "# pin, a register clock pin at the mean clock arrival of the level's registers at SS and FF."
puts -nonewline $channel $text
close $channel
file rename -force $out.tmp $out
puts "handoff sdc: $design $mode, [llength [split $text \n]] lines"
