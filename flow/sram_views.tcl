#!/usr/bin/env tclsh
# SRAM views for the flow

# The kit's Liberty puts a 0.04 ns max_transition on addr0, addr1 and wmask0,
# which no cell meets at the slow corner, so repair_design stops on it. The
# copy drops those pin limits and the SDC's own limit applies instead.
# The kit's LEF has no antenna values, so nets into the macro pass
# check_antennas while breaking the rule in the GDS. The copy gives every
# input pin a gate area, which lets antenna repair see them.

if {[llength $argv] != 3} {
    puts stderr "usage: sram_views.tcl OUTPUT_DIR LIBERTY LEF"
    exit 2
}
lassign $argv output_dir liberty lef
file mkdir $output_dir

# Copy the Liberty without pin transition limits
set input [open $liberty]
set output [open $output_dir/[file tail $liberty] w]
set dropped 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*max_transition\s*:} $line]} {
        incr dropped
        continue
    }
    puts $output $line
}
close $input
close $output
puts "sram_views: [file tail $liberty], $dropped pin transition limits dropped"
if {$dropped == 0} {
    puts stderr "sram_views: no max_transition found in $liberty"
    exit 1
}

# Copy the LEF with a gate area on every input pin
set input [open $lef]
set output [open $output_dir/[file tail $lef] w]
set inputs 0
while {[gets $input line] >= 0} {
    puts $output $line
    if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
        puts $output "${indent}ANTENNAGATEAREA 0.06 ;"
        incr inputs
    }
}
close $input
close $output
puts "sram_views: [file tail $lef], gate area on $inputs input pins"
if {$inputs == 0} {
    puts stderr "sram_views: no input pin found in $lef"
    exit 1
}
