# Repair cells

# Keep the delay buffers for hold repair
# Design and setup repair otherwise take them as plain buffers: on route-10
# the repair after global routing drove bank 5's dout0[30] through a chain
# that began with a clkdlybuf4s15_1 (1.39 ns of slew). The tree's trim
# places its delay buffers itself and is not affected.
proc ::delay_buffers {} {
    return [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate4sd* */sky130_fd_sc_hd__dlymetal6s*}]
}

proc ::without_delay_buffers {script} {
    set cells [::delay_buffers]
    if {[llength $cells] == 0} {
        error "repair_cells: no delay buffer found in the loaded Liberty"
    }
    set_dont_use $cells
    set status [catch {uplevel 1 $script} result options]
    unset_dont_use $cells
    return -options $options $result
}

# Split the flow's repair helpers
# Setup repair runs without the delay buffers, and hold repair after it
# with them.
if {[info commands ::flow_repair_design_helper] eq ""} {
    rename ::repair_design_helper ::flow_repair_design_helper
    rename ::repair_timing_helper ::flow_repair_timing_helper
}

proc ::repair_design_helper {} {
    ::without_delay_buffers {::flow_repair_design_helper}
}

proc ::repair_timing_helper {args} {
    ::without_delay_buffers [list ::flow_repair_timing_helper -setup {*}$args]
    ::flow_repair_timing_helper -hold {*}$args
}
