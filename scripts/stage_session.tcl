# One corner of one database, for the listings by stage
#
# Procedures shared by scripts/clock_groups.tcl and scripts/stage_timing.tcl.
# Each script defines fail and need_file first.

# Read the corner's cells, the SRAM's view and the database
proc ::load_corner {views corner odb_file} {
    set sram sky130_sram_2kbyte_1rw1r_32x512_8
    set libraries [dict create \
        slow $views/sky130_fd_sc_hd__ss_100C_1v60.lib \
        fast $views/sky130_fd_sc_hd__ff_n40C_1v95.lib]
    if {![dict exists $libraries $corner]} {
        fail "unknown corner $corner"
    }
    foreach path [list [dict get $libraries $corner] $views/${sram}_TT_1p8V_25C.lib $odb_file] {
        need_file $path
    }
    define_corners $corner
    read_liberty [dict get $libraries $corner]
    read_liberty $views/${sram}_TT_1p8V_25C.lib
    read_db $odb_file
}

# Take the flow's wire figures for the loaded corner
proc ::flow_figures {root corner} {
    set ::rc_corner $corner
    source [file join $root scripts corner_rc.tcl]
    uplevel #0 [list source [file join $root flow layer_rc.tcl]]
}

# Estimate or read the parasitics
# The SPEF when one is given, else the global routes when the database has
# them, else the placement estimate. Returns the source of lengths for
# net_lengths and a description of the basis.
proc ::stage_parasitics {odb_file spef_file} {
    set has_guides 0
    foreach net [[ord::get_db_block] getNets] {
        if {[llength [$net getGuides]]} {
            set has_guides 1
            break
        }
    }
    if {$spef_file ne ""} {
        read_spef $spef_file
        return [list wires "SPEF [file tail $spef_file]"]
    } elseif {$has_guides} {
        if {![grt::have_routes]} {
            set guide_file [file dirname $odb_file]/route.guide
            need_file $guide_file
            read_guides $guide_file
        }
        estimate_parasitics -global_routing
        return [list guides "global routes"]
    }
    estimate_parasitics -placement
    return [list none "placement estimate"]
}
