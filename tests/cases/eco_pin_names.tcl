# The ECO stage's reading of the timer's slew and capacitance report
#
# Loads an ECO stage database at ss with its extraction, takes the ECO
# stage's own procedures violating_nets and database_pin_name from
# flow/eco.tcl, and fails when the timer reports pins over the limits of
# which the stage finds none. Run from a scratch folder:
#     ECO_FLOW=<build>/flow openroad -no_init -exit tests/cases/eco_pin_names.tcl
# On the release-1.3 attempt's 5_4_eco.odb, the stage before database_pin_name
# found none of the one pin reported (an SRAM input under an instance
# name with bus brackets).
proc fail {t} { puts "eco_pin_names: FAIL $t"; exit 1 }
proc need_file {p} { if {![file isfile $p]} { fail "$p missing" } }
set root [file normalize [file dirname [info script]]/../..]
source $root/scripts/stage_session.tcl
set B [file normalize $::env(ECO_FLOW)]
::load_corner $B/views slow $B/results/sky130hd/ouzel_bdp/base/5_4_eco.odb
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
read_spef $B/results/sky130hd/ouzel_bdp/base/5_4_eco_slow.spef
set_propagated_clock [all_clocks]
set ::block [ord::get_db_block]
set text [read [open $root/flow/eco.tcl]]
foreach p {violating_nets database_pin_name} {
    set start [string first "\nproc $p " $text]
    if {$start < 0} { continue }
    set body ""
    foreach line [split [string range $text [expr {$start + 1}] end] \n] {
        append body $line \n
        if {[info complete $body]} { break }
    }
    eval $body
}
puts "eco_pin_names: [info procs database_pin_name]"
set over [violating_nets [file join [pwd] eco_pin_names_slew.rpt]]
set pins [dict size $over]
puts "eco_pin_names: [llength [join [dict values $over]]] pins over the limits on $pins nets: $over"
if {[regexp {VIOLATED} [read [open eco_pin_names_slew.rpt]]] && $pins == 0} {
    puts "eco_pin_names: FAIL the timer reports pins over the limits that the ECO stage does not find"
    exit 1
}
puts "eco_pin_names: PASS"
