# Cells of the registers on port paths
#
# Shared by the clock-tree check and the clock listing. Clock ports and the
# held test ports start no path in functional mode. Returns a dict whose
# keys are the cells' full names.
proc ::port_cells {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk axil_clk scan_en test_mode}} {
            lappend inputs $port
        }
    }
    set cells [dict create]
    foreach pin [concat \
            [get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled] \
            [get_fanin -to [all_outputs] -flat -startpoints_only -trace_arcs enabled]] {
        if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
            dict set cells [get_full_name $cell] 1
        }
    }
    return $cells
}
