# After global routing

source [file join [file dirname [info script]] clock_trim.tcl]
source [file join [file dirname [info script]] clock_layer_rc.tcl]
source [file join [file dirname [info script]] grt_trim.tcl]
source [file join [file dirname [info script]] clock_routes.tcl]
set ::flow_dir [file dirname [info script]]

# Incremental routes inside the repairs
# Every timing query of a repair routes its changed nets again. Once the
# repair's buffers leave a GCell over, each such route runs the router's
# congestion iterations and scans the whole grid for overflow after each,
# and the repair slows about tenfold: mend-6's first slew repair took
# 11 min for its first 81,000 nets and about 47 min for the other 35,000,
# after buffers at bank 3's read data pins (where mend-3 stopped). The
# repairs' routes take five iterations; mend-8, with one, took about as
# long over the 4,000 nets that it ran past that point. The route that
# closes each repair takes the router's full 50 iterations on what the
# repair changed, and it left no GCell over after mend-6's repairs.
set ::repair_route_iterations 5

# Repair slew, capacitance and setup on the full route
# This is the stock stage's order, whose repairs the pre-route hook skips:
# they run here on the route before the trim, with the allowance. On
# mend-4 and mend-5, which ran them only after the trim, the setup repair
# started from -1.55 and -1.44 ns and stayed short of zero. Each slew
# repair first clears the estimator's record of nets that were edited
# outside a repair (see below): the antenna repair's diodes left such nets,
# and without it the first repair stopped on EST-0104.
# An incremental route may leave a few GCells one track over, which the
# detailed router resolves. On route-11 the slew repair's buffers left two
# such GCells in the band, and without the allowance the stage stopped
# (GRT-0232) after an hour. Each call sets the allowance anew, so both
# ends name it. The count goes to the log.
proc ::repair_slew {label} {
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    global_route -start_incremental -allow_congestion -congestion_iterations $::repair_route_iterations
    ::without_delay_buffers {
        repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
    }
    detailed_placement
    set congestion_report $::env(REPORTS_DIR)/congestion_${label}.rpt
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
    set overflows 0
    if {[file exists $congestion_report]} {
        set file [open $congestion_report]
        set overflows [regexp -all -line {^violation type:} [read $file]]
        close $file
    }
    puts "post_grt: $overflows congested GCells reported after the $label"
    estimate_parasitics -global_routing
    puts "post_grt: [sta::max_slew_violation_count] pins over the slew limit, [sta::max_capacitance_violation_count] over the capacitance limit"
    report_worst_slack -max
    report_worst_slack -min
}

proc ::repair_setup {} {
    global_route -start_incremental -allow_congestion -congestion_iterations $::repair_route_iterations
    ::without_delay_buffers {
        repair_timing -setup -setup_margin 0 -verbose
    }
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
}

# List the upper clock nets that the full route detours
set ::trim_label post_grt
::report_clock_routes "full route:"

::repair_slew first_slew_repair
::repair_setup

# Trim the clock tree again on its global routes
# On route-12 the sinks' offsets from the mean on the placement estimate
# after the trim predicted the routed ones with a residual of 0.144 ns
# (standard deviation), and those on the global routes with 0.121 ns,
# since the router puts the tree's nets on met3 and met4 by their
# direction and detours some round the banks, which the estimate cannot
# know. The early branches are padded again to the 99.5th percentile of
# the registers' late arrivals at ss on the global routes, measured with
# the clock nets' own layer figures, in two passes, each routed before the
# next is measured (flow/grt_trim.tcl). Padding a branch at ss adds
# about a third of it at ff to every path that the branch captures, so the
# slew, setup and hold repairs follow, then the SRAM input pads and the
# last incremental route.
set ::trim_label post_grt
set ::delay_prefix clock_grt_delay
set ::delay_count 0
::trim_on_global_routes
::report_clock_routes "trimmed:"
source [file join $::flow_dir layer_rc.tcl]

# Clear the estimator's record of the edited nets
# The pads are built in the database, outside any repair, and the global
# route estimate leaves the nets that they touched marked invalid, so that
# the next repair stops on EST-0104 (inconsistent parasitics state). A
# placement estimate clears that record; the global route estimate then
# replaces it. Both were tried on route-13's first tree: without the
# placement estimate, repair_timing stopped on EST-0104 after one pad.
estimate_parasitics -placement
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair slew and setup again after the trim
# The pads delay the capture of the paths into the padded branches and the
# launch of the paths out of them, and load the nets that they join. The
# flow's margin of zero stands.
::repair_slew slew_repair
::repair_setup

# Repair hold after the slew and setup repairs
# The slew repair can undo a hold repair that runs before it.
# On route-11 the hold repair left bank 3's din0[8] at -0.13 ns, and after
# the slew repair bank 1's din0[23] read -0.43 ns. On route-12 the slew
# repair left eight of the packer's write registers at -0.02 ns.
global_route -start_incremental -allow_congestion -congestion_iterations $::repair_route_iterations
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Pad the SRAM inputs that hold repair leaves short
# repair_timing gives up on some of them (RSZ-0064). Each such pin gets
# dlygate4sd3_1 cells of its own, about 0.35 ns each at ff and 1.03 ns at
# ss, while its setup keeps 1 ns, so that the ECO stage does not reroute
# for them.
set block [ord::get_db_block]
set pad_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set padded 0
set short 0
set pads 0
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$bank getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set name "[$bank getName]/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin $name]
        set hold [get_property $pin slack_min]
        if {$hold eq "" || $hold >= $::env(HOLD_SLACK_MARGIN)} {
            continue
        }
        set setup [get_property $pin slack_max]
        set count [expr {int(ceil(($::env(HOLD_SLACK_MARGIN) - $hold) / 0.3))}]
        if {$setup ne "" && $setup - 1.1 * $count < 1.0} {
            puts [format "post_grt: %s hold %.3f ns, setup %.3f ns leaves no room" $name $hold $setup]
            incr short
            continue
        }

        # Build the chain in the database, since insert_buffer crashed here
        # both in naming the cell and in legalizing it
        lassign [$iterm getAvgXY] found x y
        set upstream [$iterm getNet]
        for {set i 0} {$i < $count} {incr i} {
            incr pads
            set cell [odb::dbInst_create $block $pad_master "sram_hold_pad_$pads"]
            set net [odb::dbNet_create $block "sram_hold_pad_net_$pads"]
            [$cell findITerm A] connect $upstream
            [$cell findITerm X] connect $net
            $cell setLocation [expr {round($x)}] [expr {round($y)}]
            $cell setPlacementStatus PLACED
            set upstream $net
        }
        $iterm disconnect
        $iterm connect $upstream
        puts [format "post_grt: %s hold %.3f ns, %d delay cells" $name $hold $count]
        incr padded
    }
}
detailed_placement
set congestion_report $::env(REPORTS_DIR)/congestion_post_hold_repair.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
set overflows 0
if {[file exists $congestion_report]} {
    set file [open $congestion_report]
    set overflows [regexp -all -line {^violation type:} [read $file]]
    close $file
}
puts "post_grt: $padded SRAM inputs padded, $short left short, $overflows congested GCells after the hold repair"
estimate_parasitics -global_routing
puts "post_grt: [sta::max_slew_violation_count] pins over the slew limit, [sta::max_capacitance_violation_count] over the capacitance limit"
report_worst_slack -max
report_worst_slack -min
