#!/usr/bin/env tclsh
# Cell list check

set usage "usage: check_cells.tcl ALLOWED_LIST NETLIST \[-macro NAME\]..."
if {[llength $argv] < 2} {
    puts stderr $usage
    exit 2
}
lassign $argv list_file netlist
set macros {}
foreach {option name} [lrange $argv 2 end] {
    if {$option ne "-macro" || $name eq ""} {
        puts stderr $usage
        exit 2
    }
    lappend macros $name
}

# Tap, fill, decap and diode cells stand outside the list
set physical_rule {^sky130_(fd|ef)_sc_hd__(tapvpwrvgnd|tapvgnd2?|tap|fill|decap|diode|fakediode)_[0-9]+$}

# Read the list
if {![file readable $list_file]} {
    puts "check_cells: FAIL, cannot read $list_file"
    exit 1
}
set allowed {}
set channel [open $list_file]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        dict set allowed $line 1
    }
}
close $channel
puts "check_cells: [dict size $allowed] cells on the list in $list_file"
if {![dict size $allowed]} {
    puts "check_cells: FAIL, the list is empty"
    exit 1
}

# Count the instances of each master
if {![file readable $netlist]} {
    puts "check_cells: FAIL, cannot read $netlist"
    exit 1
}
set keywords {module endmodule input output inout wire reg assign supply0 supply1 parameter localparam}
set modules {}
set counts {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $line -> name]} {
        dict set modules $name 1
    } elseif {[regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master instance]} {
        if {$master ni $keywords} {
            dict incr counts $master
        }
    }
}
close $channel

# Sort the masters
set total 0
set physical 0
set outside 0
foreach master [lsort [dict keys $counts]] {
    set count [dict get $counts $master]
    incr total $count
    if {[dict exists $allowed $master] || [dict exists $modules $master] || $master in $macros} {
        continue
    }
    if {[regexp $physical_rule $master]} {
        incr physical $count
        continue
    }
    puts "check_cells: $count x $master is not on the list"
    incr outside $count
}
puts "check_cells: $total instances in $netlist, $physical of them tap, fill, decap or diode"

if {$total == 0} {
    puts "check_cells: FAIL, no instance found"
    exit 1
}
if {$outside} {
    puts "check_cells: FAIL, $outside instances outside the list"
    exit 1
}
puts "check_cells: PASS"
