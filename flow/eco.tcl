# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/repair_cells.tcl
set results $::env(RESULTS_DIR)

# Each pass repairs in an OpenROAD session of its own, and each timing is
# another. Extraction reorders the wires that it reads, and the detailed
# router of this OpenROAD then misreads about 1,600 of the reordered nets as
# diagonal wires (DRT-1010), so the session that routes never extracts. A
# session of its own also lets the loop go back to an earlier pass.
proc openroad_session {script log args} {
    puts "eco: [file tail $script] [join $args], log [file tail $log]"
    exec env {*}$args $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        $script |& tee $log >@ stdout
    set file [open $log]
    set text [read $file]
    close $file
    return $text
}

# Time a routed database in both modes
# The functional session extracts both corners and the shift session reads
# its parasitics.
proc time_routed {odb stem label} {
    set figures [dict create]
    foreach {mode extract} {func 1 shift 0} {
        set text [openroad_session $::flow_dir/eco_timing.tcl $::env(LOG_DIR)/${stem}_$mode.log \
            TIMING_ODB=$odb TIMING_SPEF=$::env(RESULTS_DIR)/$stem TIMING_LABEL=$label \
            TIMING_MODE=$mode TIMING_EXTRACT=$extract TIMING_STEM=${stem}_$mode]
        foreach line [split $text \n] {
            if {[regexp {^timing: [^,]+, (\S+) (\S+) (\S+), WNS (\S+) ns, TNS (\S+) ns$} \
                    $line -> line_mode corner check worst total]} {
                dict set figures $line_mode $corner $check [list $worst $total]
            } elseif {[regexp {^timing: [^,]+, (\S+), (\d+) setup and (\d+) hold endpoints fail} \
                    $line -> line_mode setup_count hold_count]} {
                dict set figures $line_mode count setup $setup_count
                dict set figures $line_mode count hold $hold_count
            } elseif {$mode eq "func" && [regexp {^timing: [^,]+, (\d+) slew and (\d+) capacitance violations} \
                    $line -> slew cap]} {
                dict set figures electrical [list $slew $cap]
            }
        }
    }
    foreach mode {func shift} {
        foreach corner $::env(CORNERS) {
            foreach check {setup hold} {
                if {![dict exists $figures $mode $corner $check] || ![dict exists $figures $mode count $check]} {
                    error "eco: no $check figure for $mode at $corner in the timing of $odb"
                }
            }
        }
    }
    if {![dict exists $figures electrical]} {
        error "eco: no slew and capacitance counts in the timing of $odb"
    }
    return $figures
}

# Failing endpoints and pins of a timing
proc misses {figures} {
    set count 0
    foreach mode {func shift} {
        foreach check {setup hold} {
            if {[worst_of $figures $check [list $mode]] < 0} {
                incr count [dict get $figures $mode count $check]
            }
        }
    }
    lassign [dict get $figures electrical] slew cap
    return [expr {$count + $slew + $cap}]
}

proc worst_of {figures check {modes {func shift}}} {
    set worst 1e9
    foreach mode $modes {
        foreach corner $::env(CORNERS) {
            set worst [expr {min($worst, [lindex [dict get $figures $mode $corner $check] 0])}]
        }
    }
    return $worst
}

# Log a pass's figures and add them to the stage's table
set table_file $::env(REPORTS_DIR)/5_4_eco_passes.txt
set table [open $table_file w]
puts $table [join {pass from buffering setup_ss_wns setup_ss_tns setup_endpoints shift_setup_wns \
    hold_ss_wns hold_ff_wns shift_hold_ss_wns shift_hold_ff_wns slew cap drc antennas changed misses} \t]
close $table

proc log_pass {pass from buffering figures drc antennas changed} {
    lassign [dict get $figures func slow setup] setup_worst setup_total
    set setup_count [dict get $figures func count setup]
    set shift_setup [lindex [dict get $figures shift slow setup] 0]
    set hold_slow [lindex [dict get $figures func slow hold] 0]
    set hold_fast [lindex [dict get $figures func fast hold] 0]
    set shift_hold_slow [lindex [dict get $figures shift slow hold] 0]
    set shift_hold_fast [lindex [dict get $figures shift fast hold] 0]
    lassign [dict get $figures electrical] slew cap
    puts [format "eco: pass %d, setup at ss %.3f ns, TNS %.2f ns, %d endpoints; hold at ss %.3f ns, at ff %.3f ns;\
        shift setup %.3f ns, hold %.3f and %.3f ns; %d slew and %d capacitance pins;\
        %s routing violations, %s antenna nets" \
        $pass $setup_worst $setup_total $setup_count $hold_slow $hold_fast \
        $shift_setup $shift_hold_slow $shift_hold_fast $slew $cap $drc $antennas]
    set table [open $::table_file a]
    puts $table [join [list $pass $from $buffering $setup_worst $setup_total $setup_count $shift_setup \
        $hold_slow $hold_fast $shift_hold_slow $shift_hold_fast $slew $cap $drc $antennas \
        $changed [misses $figures]] \t]
    close $table
}

if {![info exists ::env(ECO_PASS)]} {

    # Run the passes from copies of the scripts
    # OpenROAD reads a sourced script as it runs it, so an edit to the
    # checkout during the stage would reach the passes half way through.
    set script_dir $::env(OBJECTS_DIR)/eco
    file mkdir $script_dir
    file copy -force $flow_dir/eco.tcl $flow_dir/eco_timing.tcl $flow_dir/repair_cells.tcl $script_dir
    set flow_dir $script_dir

    # Time the routed layout
    set max_passes 4
    set best 0
    set best_odb 5_3_fillcell.odb
    set best_figures [time_routed $best_odb 5_4_eco_pass0 "routed"]
    log_pass 0 - - $best_figures 0 0 0

    # Repair, route and time again until nothing fails
    # A pass that leaves a routing or antenna violation, adds a hold miss,
    # loses more than 20 ps of setup below zero or adds failing pins is
    # dropped, and the next pass starts again from the best one. Setup
    # repair then sizes only, since the buffers that it adds are placed on
    # estimated wires.
    # The loop stops when a pass gains nothing, when a pass that sized alone
    # is dropped, or after four passes.
    set buffering 1
    set pass 0
    while {[misses $best_figures] > 0 && $pass < $max_passes} {
        incr pass
        set odb 5_4_eco_pass$pass.odb
        set text [openroad_session $flow_dir/eco.tcl $::env(LOG_DIR)/5_4_eco_pass$pass.log \
            ECO_PASS=$pass ECO_INPUT=$best_odb ECO_SPEF=$::env(RESULTS_DIR)/5_4_eco_pass$best \
            ECO_OUTPUT=$odb ECO_BUFFERING=$buffering]
        if {![regexp -line {^eco: pass \d+ routed, (\d+) routing violations, (\d+) antenna nets, (\d+) open nets, (\d+) cells changed} \
                $text -> drc antennas open changed]} {
            error "eco: pass $pass ended without its routing figures"
        }
        set figures [time_routed $odb 5_4_eco_pass$pass "pass $pass"]
        log_pass $pass $best $buffering $figures $drc $antennas $changed

        set worse [expr {$drc > 0 || $antennas > 0 || $open > 0
            || [worst_of $figures hold] < min(0, [worst_of $best_figures hold])
            || [lindex [dict get $figures func slow setup] 0] < min(0, [lindex [dict get $best_figures func slow setup] 0] - 0.02)
            || [misses $figures] > [misses $best_figures]}]
        set gain [expr {[misses $figures] < [misses $best_figures]
            || [lindex [dict get $figures func slow setup] 1] > [lindex [dict get $best_figures func slow setup] 1] + 0.01}]
        if {$worse} {
            puts "eco: pass $pass is worse than pass $best, back to pass $best"
            if {!$buffering} {
                break
            }
            set buffering 0
        } elseif {!$gain} {
            puts "eco: pass $pass gains nothing over pass $best"
            break
        } else {
            set best $pass
            set best_odb $odb
            set best_figures $figures
        }
    }

    # Take the best pass
    # Timing misses that it leaves go on to the sign-off run, which judges
    # them; only a pass with a routing or antenna violation is never taken.
    puts "eco: pass $best is the best of [expr {$pass + 1}] timings, [misses $best_figures] endpoints and pins fail"
    if {[misses $best_figures] > 0} {
        puts "eco: WARNING the best pass ($results/$best_odb) still fails [misses $best_figures] endpoints and pins, see $table_file"
    }
    file copy -force $results/$best_odb $results/5_4_eco.odb
    foreach corner $::env(CORNERS) {
        file copy -force $results/5_4_eco_pass${best}_$corner.spef $results/5_4_eco_$corner.spef
    }
    return
}

# One repair pass
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set block [ord::get_db_block]
set pass $::env(ECO_PASS)

proc print_slack {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco: pass %d %s, setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" \
        $::pass $label $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Annotate each corner with the extraction of the input
# Port delays count from the mean clock arrival, as after the tree. Nets
# that the repairs change are estimated from the placement.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
}
print_slack "extracted"

# Open the routed nets for edits
# The layer adjustments and clock layers of the routing stage give the
# incremental global route the capacities that the layout was routed with.
# They are set here, since the routing stage's hook would also create the
# clock nets' spacing rule, which the database already holds (ODB-1005).
remove_fillers
foreach {layer share} {met1 0.4 met2 0.3 met3 0.05 met4 0.0} {
    set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -start_incremental

# Note every net's pins
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set pins_before [net_pins $block]

# Lock the placed cells and note their masters and places
set cells_before [dict create]
set locked {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] \
        [list [$inst getMaster] [$inst getOrigin] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}

# Free the tie cells that a neighbour abuts
# Antenna repair places its diodes without the tie cells' padding, so the
# placement check after the ECO stopped on three such tie cells beside SRAM
# pins (DPL-0033 on route-8). Legalization moves them clear; their nets are
# rerouted with the others that moved.
set tie_master sky130_fd_sc_hd__conb_1
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ties_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tie_master} {
        set box [$inst getBBox]
        dict lappend ties_by_row [$box yMin] [list $inst [$box xMin] [$box xMax]]
    }
}
set freed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getName] eq $tie_master} {
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $ties_by_row [$box yMin]]} {
        continue
    }
    foreach tie [dict get $ties_by_row [$box yMin]] {
        lassign $tie tie_inst tie_left tie_right
        if {[$box xMax] > $tie_left - $site_width && [$box xMin] < $tie_right + $site_width
            && [$tie_inst getPlacementStatus] eq "LOCKED"} {
            $tie_inst setPlacementStatus PLACED
            lappend freed [$tie_inst getName]
        }
    }
}
puts "eco: [llength $freed] tie cells freed from their neighbours: $freed"

# Size the leaf clock drivers whose sinks are slow
# The trim held every leaf within 0.22 ns at ss, which stands for the 150 ps
# bar at typical. A leaf driver whose routed net exceeds it takes the next
# drive of its own kind, and hold is repaired after it, since the stronger
# driver clocks its sinks earlier.
set clock_slew_limit 0.22
set clock_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
}
set clock_sized 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set leaf 0
    set worst 0.0
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[dict exists $clock_pins $name]} {
            set leaf 1
            set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
        }
    }
    if {$driver eq "" || !$leaf || $worst <= $clock_slew_limit} {
        continue
    }
    set master [[$driver getMaster] getName]
    set stronger ""
    if {[regexp {^(.*_)(\d+)$} $master -> kind drive]} {
        foreach size {1 2 4 8 12 16} {
            if {$size > $drive && $stronger eq ""} {
                set stronger [lindex [get_lib_cells -quiet */$kind$size] 0]
            }
        }
    }
    if {$stronger eq ""} {
        puts [format "eco: clock driver %s (%s) has %.3f ns at its sinks and no stronger size" \
            [$driver getName] $master $worst]
        continue
    }
    puts [format "eco: clock driver %s from %s to %s, %.3f ns at its sinks" \
        [$driver getName] $master [get_name $stronger] $worst]
    replace_cell [get_cells [$driver getName]] $stronger
    incr clock_sized
}
puts "eco: $clock_sized clock drivers sized up"

# Annotate the extraction again
# The resizer refuses to repair after a cell that it did not size itself
# has changed (EST-0104), until the parasitics are estimated again. The
# nets keep their pins, so the extraction still holds for every one.
if {$clock_sized > 0} {
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
    }
}
print_slack "after clock sizing"

# Repair slew and capacitance
::without_delay_buffers {
    repair_design -verbose
}
print_slack "after repair_design"

# Buffer the nets that repair leaves over the slew limit
# Repair skips the nets of inputs under case analysis (test_mode, 1.04 ns
# on route-9), and judges the others on its own estimate of their wires, so
# a net that routed with a detour or many antenna diodes can stay over the
# limit on its extraction. A buf_16 beside the driver takes over its loads.
set slew_report $::env(REPORTS_DIR)/5_4_eco_pass${pass}_slew.rpt
report_check_types -max_slew -violators -max_count 100000 > $slew_report
set file [open $slew_report]
set slow_nets [dict create]
foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
        continue
    }
    if {[string first / $name] < 0} {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} {
            dict set slow_nets [[$bterm getNet] getName] 1
        }
        continue
    }
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set slow_nets [[$iterm getNet] getName] 1
    }
}
close $file
set net_buffer [lindex [get_lib_cells */sky130_fd_sc_hd__buf_16] 0]
set dbu [$block getDbUnitsPerMicron]
set buffered 0
set kept 0
foreach name [dict keys $slow_nets] {
    set net [$block findNet $name]

    # Leave the kept nets, the SRAM outputs' nets to their buffers
    if {[$net isDoNotTouch]} {
        incr kept
        continue
    }
    set location ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set box [$bterm getBBox]
            set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        }
    }
    if {$location eq ""} {
        continue
    }
    incr buffered
    insert_buffer -net [get_nets $name] -buffer_cell $net_buffer -location $location \
        -buffer_name eco${pass}_slew_$buffered -net_name eco${pass}_slew_net_$buffered
}
puts "eco: $buffered nets over the slew limit buffered at their drivers, $kept kept nets left"
print_slack "after driver buffers"

# Repair setup
# Buffers that setup repair adds are timed on placement estimates, and once
# routed their nets are slower: on route-7 such repair took setup at ss
# from -1.41 to -2.32 ns. After a pass that got worse, sizing alone.
::without_delay_buffers {
    if {$::env(ECO_BUFFERING)} {
        repair_timing -setup -setup_margin 0.05 -skip_gate_cloning -skip_buffer_removal -verbose
    } else {
        repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
    }
}
print_slack "after setup repair"

# Repair hold at both corners
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Mend the hold endpoints that repair left
# Each gets a delay cell ahead of its pin where the setup slack there can
# take the cell's delay.
set delay_cell [lindex [get_lib_cells */sky130_fd_sc_hd__dlygate4sd1_1] 0]
set mended 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[get_property $pin is_port] || [get_property $pin slack_max] < 1.0} {
        puts "eco: hold miss at $name left as it is"
        continue
    }
    incr mended
    insert_buffer -load_pins $pin -buffer_cell $delay_cell \
        -buffer_name eco${pass}_hold_$mended -net_name eco${pass}_hold_net_$mended
}
puts "eco: $mended hold endpoints mended with a delay cell"
print_slack "after hold repair"

# Place the new and resized cells only
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
        || [lindex [dict get $cells_before $name] 0] ne [$inst getMaster]} {
        incr changed
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
puts "eco: $changed cells new or resized"

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source_step_tcl PRE DETAIL_PLACE
detailed_placement
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Remove the wires of every net whose pins changed or moved
set moved [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
        || [dict get $cells_before $name] ne [list [$inst getMaster] [$inst getOrigin] [$inst getOrient]]} {
        dict set moved $name 1
    }
}
set torn 0
dict for {name pins} [net_pins $block] {
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    foreach pin $pins {
        if {[dict exists $moved [lindex $pin 0]]} {
            set touched 1
            break
        }
    }
    set wire [[$block findNet $name] getWire]
    if {$touched && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr torn
    }
}
puts "eco: [dict size $moved] cells moved, $torn more nets torn up"

# Route the changed nets globally
# The routed layout fills parts of the global grid beyond the incremental
# router's capacity (GRT-0116), so the detailed router judges them.
global_route -end_incremental -allow_congestion

# Route in detail with the routing stage's settings
source_step_tcl PRE DETAIL_ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_pass${pass}_drc.rpt]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -drc_report_iter_step 5

# Make congested guides plain again before each detailed route
# On the routed layout the global grid reads as overfilled, so the global
# router marks the guides of nets that it routes there as congested, and
# the detailed router refuses them (DRT-0352). It judges them instead.
proc route_in_detail {block route_args} {
    set marked {}
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            if {[$guide isCongested]} {
                lappend marked $net $guide
            }
        }
    }
    foreach {net guide} $marked {
        set plain [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
        $plain setIsJumper [$guide isJumper]
        $plain setIsConnectedToTerm [$guide isConnectedToTerm]
        odb::dbGuide_destroy $guide
    }
    puts "eco: [expr {[llength $marked] / 2}] congested guides made plain"
    detailed_route {*}$route_args
}

route_in_detail $block $route_args

# Repair antennas until none is left
set round 0
while {[check_antennas] > 0 && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    incr round
    puts "eco: antenna round $round"
    repair_antennas
    route_in_detail $block $route_args
}

# Fill, connect the supplies and write the pass
# A pass that leaves a violation is written too, and the loop drops it.
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_pass${pass}_antennas.log]
set open [expr {![design_is_routed]}]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
puts "eco: pass $pass routed, $violations routing violations, $antennas antenna nets, $open open nets, $changed cells changed"
