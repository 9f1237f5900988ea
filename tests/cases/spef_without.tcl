# The ECO stage's copy of an extraction without the nets that it split
#
# Takes the procedure spef_without from flow/eco.tcl and runs it on
# tests/cases/spef_without.spef: the copy must lose exactly the named nets'
# sections, named with the database's escapes (brackets only) against the
# extraction's (dots and brackets), and a net that the extraction lacks
# must stop it with an error. Run with tclsh from the project's root, with
# a scratch folder as the argument.
proc fail {text} { puts "spef_without: FAIL $text"; exit 1 }
set root [file normalize [file dirname [info script]]/../..]
set work [lindex $argv 0]
file mkdir $work
set text [read [open $root/flow/eco.tcl]]
set start [string first "\nproc spef_without " $text]
if {$start < 0} { fail "no procedure spef_without in flow/eco.tcl" }
set body ""
foreach line [split [string range $text [expr {$start + 1}] end] \n] {
    append body $line \n
    if {[info complete $body]} { break }
}
eval $body
set case $root/tests/cases/spef_without.spef
set copy $work/spef_without.spef
spef_without $case $copy {u_xbar.spare_clk {g_bank\[3\].read_net}}
set kept [regexp -all -line {^\*D_NET } [read [open $copy]]]
set names [regexp -all -inline -line {^\*D_NET (\S+)} [read [open $copy]]]
if {$names ne {{*D_NET *2} *2 {*D_NET *4} *4}} {
    fail "the copy holds the sections $names, expected *2 and *4"
}
puts "spef_without: the copy holds $kept of 4 nets, without the two named"
if {![catch {spef_without $case $work/bad.spef {u_xbar.spare_clk no_such_net}} message]} {
    fail "a net that the extraction lacks did not stop the copy"
}
if {![string match "*no_such_net*" $message]} {
    fail "the error does not name the missing net: $message"
}
puts "spef_without: a missing net stops the copy ($message)"
puts "spef_without: PASS"
