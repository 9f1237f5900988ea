# Clock tree check

# Limits from the clocking section of the plan, per corner
# One corner is loaded per session, since with both loaded a generated
# clock's latency mixes the corners.
set corner $::env(CORNER)
set views $::env(VIEW_DIR)
set odb $::env(CHECK_ODB)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set limits [dict create \
    slow {insertion 6.8 skew 0.5 window 0.5} \
    fast {insertion 2.8 skew 0.25 window 0.5}]
if {![dict exists $limits $corner]} {
    puts "clock_tree: FAIL, unknown corner $corner"
    exit 1
}
set insertion_limit [dict get $limits $corner insertion]
set skew_limit [dict get $limits $corner skew]
set window_limit [dict get $limits $corner window]
set failures 0

proc fail {text} {
    global failures
    incr failures
    puts "clock_tree: FAIL $text"
}

# Load the corner
# Without a SPEF the wires are estimated from the placement, which serves
# for a tree that is not yet routed.
foreach file [list $odb $spef] {
    if {$file ne "" && ![file exists $file]} {
        puts "clock_tree: FAIL, $file is missing"
        exit 1
    }
}
if {$corner eq "slow"} {
    read_liberty $views/sky130_fd_sc_hd__ss_100C_1v60.lib
} else {
    read_liberty $views/sky130_fd_sc_hd__ff_n40C_1v95.lib
}
read_liberty $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $odb
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if {$spef ne ""} {
    read_spef $spef
    puts "clock_tree: $corner corner, parasitics from $spef"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    puts "clock_tree: $corner corner, parasitics estimated from the placement"
}
set_propagated_clock [all_clocks]

# Apply a case of faults, when one is named
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
    puts "clock_tree: applying $::env(CLOCK_CASE)"
    source $::env(CLOCK_CASE)
}

# Find the registers on port paths
source [file join [file dirname [info script]] port_cells.tcl]
set port_cells [::port_cells]
puts "clock_tree: [dict size $port_cells] cells on port paths"

# Find the SRAM clock pins, all on clk
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] -filter "name == clk0 || name == clk1"]
if {[llength $macro_pins] != 12} {
    fail "found [llength $macro_pins] SRAM clock pins, not 12"
}

# Measure each clock's sinks
# A sink's arrival is the midpoint of its early and late arrival, which
# leaves out the 5% derates that the timing checks carry themselves. The
# mean is that of the registers, as the port delays count from it.
foreach clock {clk axil_clk} {
    set registers [all_registers -clock $clock -clock_pins -rise_clock $clock]
    set sinks $registers
    if {$clock eq "clk"} {
        set sinks [concat $sinks $macro_pins]
    }
    if {[llength $registers] == 0} {
        fail "$clock has no sinks"
        continue
    }
    set is_register [dict create]
    foreach pin $registers {
        dict set is_register $pin 1
    }
    set arrivals [dict create]
    set sum 0.0
    set low 1e9
    set high -1e9
    set late_high -1e9
    foreach pin $sinks {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq "" || abs($late) > 1e3} {
            fail "$clock sink [get_full_name $pin] has no arrival"
            continue
        }
        set arrival [expr {($late + $early) / 2}]
        dict set arrivals $pin $arrival
        if {[dict exists $is_register $pin]} {
            set sum [expr {$sum + $arrival}]
        }
        if {$arrival < $low} {
            set low $arrival
            set earliest [get_full_name $pin]
        }
        if {$arrival > $high} {
            set high $arrival
            set latest [get_full_name $pin]
        }
        set late_high [expr {max($late_high, $late)}]
    }
    if {![dict size $arrivals]} {
        continue
    }
    set mean [expr {$sum / [llength $registers]}]
    set skew [expr {$high - $low}]
    puts [format "clock_tree: %s at %s, %d sinks, insertion %.3f to %.3f ns (late %.3f), mean %.3f ns, skew %.3f ns" \
        $clock $corner [dict size $arrivals] $low $high $late_high $mean $skew]
    puts "clock_tree:   earliest $earliest"
    puts "clock_tree:   latest $latest"
    if {$high > $insertion_limit} {
        fail [format "%s insertion %.3f ns over %.3f ns" $clock $high $insertion_limit]
    }
    if {$skew > $skew_limit} {
        fail [format "%s skew %.3f ns over %.3f ns" $clock $skew $skew_limit]
    }

    # Hold the port registers near the mean
    set count 0
    set outside 0
    set worst 0.0
    foreach pin $registers {
        if {![dict exists $arrivals $pin]
            || ![dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
            continue
        }
        incr count
        set offset [expr {[dict get $arrivals $pin] - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_pin [get_full_name $pin]
        }
        if {abs($offset) > $window_limit} {
            incr outside
        }
    }
    if {$count == 0} {
        fail "$clock has no port registers"
        continue
    }
    puts [format "clock_tree: %s port registers %d, farthest %+.3f ns from the mean at %s" \
        $clock $count $worst $worst_pin]
    if {$outside} {
        fail [format "%s has %d port registers more than %.2f ns from the mean" $clock $outside $window_limit]
    }
}

if {$failures} {
    puts "clock_tree: FAIL, $failures items"
    exit 1
}
puts "clock_tree: PASS"
