# Clock tree check

# Limits from the clocking section of the plan, per corner
# One corner is loaded per session, since with both loaded a generated
# clock's latency mixes the corners.
set corner $::env(CORNER)
set views $::env(VIEW_DIR)
set odb $::env(CHECK_ODB)
set spef $::env(CHECK_SPEF)
set limits [dict create \
    slow {insertion 5.88 skew 2.94} \
    fast {insertion 2.94 skew 1.47}]
if {![dict exists $limits $corner]} {
    puts "clock_tree: FAIL, unknown corner $corner"
    exit 1
}
set insertion_limit [dict get $limits $corner insertion]
set skew_limit [dict get $limits $corner skew]
set failures 0

proc fail {text} {
    global failures
    incr failures
    puts "clock_tree: FAIL $text"
}

# Load the corner
foreach file [list $odb $spef] {
    if {![file exists $file]} {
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
read_spef $spef
set_propagated_clock [all_clocks]

# Apply a case of faults, when one is named
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
    puts "clock_tree: applying $::env(CLOCK_CASE)"
    source $::env(CLOCK_CASE)
}

# Read the arrival at every sink of each clock
foreach clock {clk axil_clk} {
    set pins [all_registers -clock $clock -clock_pins -rise_clock $clock]
    if {[llength $pins] == 0} {
        fail "$clock has no sinks"
        continue
    }
    set low 1e9
    set high -1e9
    set sum 0.0
    set count 0
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} {
            fail "$clock sink [get_full_name $pin] has no arrival"
            continue
        }
        set low [expr {min($low, $early)}]
        set high [expr {max($high, $late)}]
        set sum [expr {$sum + $late}]
        incr count
        if {$late == $high} {
            set latest [get_full_name $pin]
        }
        if {$early == $low} {
            set earliest [get_full_name $pin]
        }
    }
    set mean [expr {$sum / $count}]
    set skew [expr {$high - $low}]
    puts [format "clock_tree: %s at %s, %d sinks, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        $clock $corner $count $low $high $mean $skew]
    puts "clock_tree:   earliest $earliest"
    puts "clock_tree:   latest $latest"
    if {$high > $insertion_limit} {
        fail [format "%s insertion %.3f ns over %.3f ns" $clock $high $insertion_limit]
    }
    if {$skew > $skew_limit} {
        fail [format "%s skew %.3f ns over %.3f ns" $clock $skew $skew_limit]
    }
}

if {$failures} {
    puts "clock_tree: FAIL, $failures items"
    exit 1
}
puts "clock_tree: PASS"
