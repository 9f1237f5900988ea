# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
set flow_dir [file dirname [file normalize [info script]]]
set result $::env(RESULTS_DIR)/5_4_eco.odb
file delete $result

# Time a routed database in a session of its own
# Extraction reorders the wires that it reads, and the detailed router of
# this OpenROAD then misreads about 1,600 of the reordered nets as diagonal
# wires (DRT-1010). The session that routes therefore never extracts.
proc time_routed {odb spef label stem} {
    set ::env(TIMING_ODB) $odb
    set ::env(TIMING_SPEF) $spef
    set ::env(TIMING_LABEL) $label
    set ::env(TIMING_STEM) $stem
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        $::flow_dir/eco_timing.tcl >@ stdout 2>@ stderr
}

proc print_slack {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco: %s, setup %.3f ns, hold %.3f ns, %d slew violations" \
        $label $setup $hold [sta::max_slew_violation_count]]
}

# Time the routed layout
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
time_routed 5_3_fillcell.odb $spef "routed" before

# Annotate each corner with its extraction
# Port delays count from the mean clock arrival, as after the tree. Nets
# that the repairs change are estimated from the placement.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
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

# Repair slew and capacitance
repair_design_helper
print_slack "after repair_design"

# Repair setup by sizing alone
# Buffers that setup repair added were timed from placement estimates, and
# once routed their nets were slower: on route-7 such repair took setup at
# ss from -1.41 to -2.32 ns.
repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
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
        -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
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
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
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

# Stop on a routing violation, an antenna or an open net
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
set open [expr {![design_is_routed]}]
puts "eco: $violations routing violations, $antennas antenna nets"
if {$violations > 0 || $antennas > 0 || $open} {
    write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
    error "eco: routing left $violations violations, $antennas antenna nets, open nets $open"
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $result

# Time the result
time_routed 5_4_eco.odb $::env(RESULTS_DIR)/5_4_eco_after.spef "after the ECO" after
