# Hand-off views read back

set step $::env(CHECK_STEP)
set views $::env(CHECK_VIEWS)
set design ouzel_bdp
set clocks {clk axil_clk}
set failures 0

proc fail {text} {
    global failures
    incr failures
    puts "check_views: FAIL $text"
}

proc finish {what} {
    global failures
    if {$failures} {
        puts "check_views: FAIL ($failures found) in $what"
        exit 1
    }
    puts "check_views: PASS, $what"
    exit 0
}

# One failure for a list of names, with the first few of them
proc fail_names {names text} {
    if {[llength $names]} {
        set more [expr {[llength $names] > 8 ? " and [expr {[llength $names] - 8}] more" : ""}]
        fail "[llength $names] $text: [join [lrange $names 0 7] {, }]$more"
    }
}

proc need {files} {
    foreach file $files {
        if {![file exists $file]} {
            puts "check_views: FAIL, $file is missing"
            exit 1
        }
    }
}

# Ports of a block: name, direction and supply type
proc block_ports {block} {
    set ports {}
    foreach bterm [$block getBTerms] {
        dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType]]
    }
    return $ports
}

proc compare_ports {what ports reference} {
    foreach name [lsort [dict keys $reference]] {
        if {![dict exists $ports $name]} {
            fail "$what has no port $name"
        } elseif {[dict get $ports $name] ne [dict get $reference $name]} {
            fail "$what port $name is [dict get $ports $name], the layout's [dict get $reference $name]"
        }
    }
    foreach name [lsort [dict keys $ports]] {
        if {![dict exists $reference $name]} {
            fail "$what port $name is not in the layout"
        }
    }
    puts "check_views: $what, [dict size $ports] ports against [dict size $reference]"
}

# Rectangles of the die outline, one for each band between vertex rows
proc outline_rectangles {block} {
    set points [[$block getDieAreaPolygon] getPoints]
    set xs {}
    set ys {}
    for {set i 0} {$i < [$points size]} {incr i} {
        lappend xs [[$points get $i] getX]
        lappend ys [[$points get $i] getY]
    }
    set rows [lsort -integer -unique $ys]
    set rectangles {}
    for {set r 0} {$r < [llength $rows] - 1} {incr r} {
        set low [lindex $rows $r]
        set high [lindex $rows [expr {$r + 1}]]
        set crossings {}
        for {set i 0} {$i < [llength $xs]} {incr i} {
            set j [expr {($i + 1) % [llength $xs]}]
            set x [lindex $xs $i]
            set y0 [lindex $ys $i]
            set y1 [lindex $ys $j]
            if {$x == [lindex $xs $j] && $low >= min($y0, $y1) && $high <= max($y0, $y1)} {
                lappend crossings $x
            }
        }
        foreach {left right} [lsort -integer $crossings] {
            lappend rectangles [list $left $low $right $high]
        }
    }
    return [lsort $rectangles]
}

# Shapes of a pin, layer and rectangle each
proc pin_shapes {pins} {
    set shapes {}
    foreach pin $pins {
        set boxes [expr {[string match *dbBPin* $pin] ? [$pin getBoxes] : [$pin getGeometry]}]
        foreach box $boxes {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

# Inner corner of the notch, at the upper right of the outline
proc notch_corner {block} {
    set die [$block getDieArea]
    foreach rectangle [outline_rectangles $block] {
        lassign $rectangle left low right high
        if {$high == [$die yMax] && $right < [$die xMax]} {
            return [list $right $low]
        }
    }
    return {0 0}
}

# Pin map of the layout, a row for each port or beam byte, as an RST table
proc pin_map {block notch_x} {
    set dbu [$block getDbUnitsPerMicron]
    set groups {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set base $name
        set bit 0
        regexp {^(.*)\[(\d+)\]$} $name -> base bit
        if {$base eq "beam_data"} {
            set base "beam_data\[[expr {$bit / 8 * 8 + 7}]:[expr {$bit / 8 * 8}]\]"
        } elseif {$base ne $name} {
            set base "$base\[*\]"
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer eq "met5"} {
                    set edge core
                    set position [expr {[$box yMin] + [$box yMax]}]
                } elseif {[$box yMin] == 0} {
                    set edge bottom
                    set position [expr {[$box xMin] + [$box xMax]}]
                } elseif {[$box xMin] == 0} {
                    set edge left
                    set position [expr {[$box yMin] + [$box yMax]}]
                } elseif {[$box xMax] == $notch_x} {
                    set edge notch
                    set position [expr {[$box yMin] + [$box yMax]}]
                } else {
                    set edge none
                    set position [expr {[$box yMin] + [$box yMax]}]
                }
                dict lappend groups [list $base $edge $layer] [list $bit [expr {$position / 2.0 / $dbu}]]
            }
        }
    }
    set rows {}
    dict for {key places} $groups {
        lassign $key base edge layer
        set places [lsort -real -index 1 [lsort -integer -index 0 $places]]
        set low [lindex [lsort -integer -index 0 $places] 0 1]
        set high [lindex [lsort -integer -index 0 $places] end 1]
        if {$layer eq "met5"} {
            set low [lindex $places 0 1]
            set high [lindex $places end 1]
        }
        set order [dict get {bottom 0 notch 1 left 2 core 3 none 4} $edge]
        set along [expr {$edge eq "bottom" ? $low : -$low}]
        lappend rows [list $order $along [string map {{[*]} {}} $base] $edge $layer [llength $places] \
            [format %.2f $low] [format %.2f $high]]
    }
    set rows [lsort -integer -index 0 [lsort -real -index 1 $rows]]
    set header {Ports Edge Layer Pins {First (um)} {Last (um)}}
    set table [lmap row $rows {lrange $row 2 end}]
    set widths {}
    foreach column [lsort -integer [lsearch -all $header *]] {
        set width 0
        foreach row [concat [list $header] $table] {
            set width [expr {max($width, [string length [lindex $row $column]])}]
        }
        lappend widths $width
    }
    set rule [join [lmap width $widths {string repeat = $width}] " "]
    set lines [list $rule]
    foreach row [concat [list $header] [list {}] $table] {
        if {$row eq {}} {
            lappend lines $rule
            continue
        }
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format "%-${width}s" $cell]
        }
        lappend lines [string trimright [join $cells " "]]
    }
    lappend lines $rule
    return [join $lines \n]
}

# Corners of the hand-off constraints
set corner_settings {
    slow {rc max liberty sky130_fd_sc_hd__ss_100C_1v60 suffix ss}
    fast {rc min liberty sky130_fd_sc_hd__ff_n40C_1v95 suffix ff}
}

proc corner_setting {corner key} {
    global corner_settings
    if {![dict exists $corner_settings $corner]} {
        puts "check_views: FAIL, unknown corner $corner"
        exit 1
    }
    return [dict get $corner_settings $corner $key]
}

# Interface and direction of a port, for the slack table
proc port_group {name direction} {
    switch -regexp -- $name {
        {^s_axis_} {set interface stream}
        {^beam_} {set interface beam}
        {^s_axil_} {set interface register}
        {rst_n$} {set interface reset}
        default {set interface test}
    }
    return "$interface [expr {$direction eq "input" ? "inputs" : "outputs"}]"
}

# Worst setup and hold slack of the paths from each input and to each
# output, but the clocks and the layout's supply ports. A port without a
# timed path reads none.
proc port_slacks {} {
    global clocks
    set slacks {}
    foreach port [get_ports *] {
        set name [get_name $port]
        if {$name in $clocks || $name in {VDD VSS}} {
            continue
        }
        set direction [get_property $port direction]
        set row [list $direction]
        foreach side {max min} {
            set worst none
            set end [expr {$direction eq "input" ? "-from" : "-to"}]
            foreach path [find_timing_paths $end $port -path_delay $side] {
                set slack [get_property $path slack]
                if {$worst eq "none" || $slack < $worst} {
                    set worst $slack
                }
            }
            lappend row $worst
        }
        dict set slacks $name $row
    }
    return $slacks
}

switch $step {
    abstract {
        # Read the layout, then the abstract as a library beside it
        need [list $::env(CHECK_ODB) $views/$design.lef]
        read_db $::env(CHECK_ODB)
        set block [ord::get_db_block]
        read_lef $views/$design.lef
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} {
            fail "the abstract has no macro $design"
            finish "the abstract"
        }

        # Compare size and outline
        set die [$block getDieArea]
        if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
            fail "the abstract is [$master getWidth] x [$master getHeight], the die [$die dx] x [$die dy]"
        }
        set outline [outline_rectangles $block]
        set obstructed {}
        foreach box [$master getObstructions] {
            dict lappend obstructed [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach layer {li1 met1 met2 met3 met4} {
            if {![dict exists $obstructed $layer]} {
                fail "the abstract does not obstruct $layer"
            } elseif {[lsort [dict get $obstructed $layer]] ne $outline} {
                fail "the abstract obstructs $layer by [dict get $obstructed $layer], not the outline $outline"
            }
        }
        foreach layer [dict keys $obstructed] {
            if {$layer ni {li1 met1 met2 met3 met4}} {
                fail "the abstract obstructs $layer"
            }
        }
        puts "check_views: outline [join $outline {, }], obstructed on [lsort [dict keys $obstructed]]"

        # Compare every pin with its port
        set mterms {}
        foreach mterm [$master getMTerms] {
            dict set mterms [$mterm getName] $mterm
        }
        set reference [block_ports $block]
        set ports {}
        dict for {name mterm} $mterms {
            dict set ports $name [list [$mterm getIoType] [$mterm getSigType]]
        }
        compare_ports "the abstract" $ports $reference
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![dict exists $mterms $name]} {
                continue
            }
            set layout [pin_shapes [$bterm getBPins]]
            set abstract [pin_shapes [[dict get $mterms $name] getMPins]]
            if {$layout ne $abstract} {
                fail "pin $name is [lrange $abstract 0 2] in the abstract, [lrange $layout 0 2] in the layout"
            }
        }

        # Hold each pin to its edge and layer
        lassign [notch_corner $block] notch_x notch_y
        set beam_x {}
        dict for {name mterm} $mterms {
            set shapes [pin_shapes [$mterm getMPins]]
            set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
            if {$name in {VDD VSS}} {
                if {$layers ne "met5"} {
                    fail "supply pin $name is on $layers"
                }
                continue
            }
            if {[llength $shapes] != 1} {
                fail "pin $name has [llength $shapes] shapes"
                continue
            }
            lassign [lindex $shapes 0] layer x0 y0 x1 y1
            if {[string match beam_* $name]} {
                set edge [expr {$layer eq "met2" && $y0 == 0 ? "bottom" : "elsewhere"}]
                set wanted bottom
                if {[regexp {^beam_data\[(\d+)\]$} $name -> bit]} {
                    dict set beam_x $bit $x0
                }
            } elseif {[string match s_axis_* $name]} {
                set edge [expr {$layer eq "met3" && $x1 == $notch_x && $y0 >= $notch_y ? "notch" : "elsewhere"}]
                set wanted notch
            } else {
                set edge [expr {$layer eq "met3" && $x0 == 0 ? "left" : "elsewhere"}]
                set wanted left
            }
            if {$edge ne $wanted} {
                fail "pin $name on $layer at ($x0, $y0) is not on the $wanted edge"
            }
        }
        set previous -1
        foreach bit [lsort -integer [dict keys $beam_x]] {
            if {[dict get $beam_x $bit] <= $previous} {
                fail "beam_data\[$bit\] is not right of the bit before it"
            }
            set previous [dict get $beam_x $bit]
        }
        puts "check_views: [dict size $mterms] pins, notch corner at ($notch_x, $notch_y), [dict size $beam_x] beam bits in order"

        # Find the layout's pin map in the integration notes
        set table [pin_map $block $notch_x]
        file mkdir $::env(CHECK_WORK)
        set file [open $::env(CHECK_WORK)/pin_map.rst w]
        puts $file $table
        close $file
        need [list $::env(CHECK_DOC)]
        set file [open $::env(CHECK_DOC)]
        set doc [read $file]
        close $file
        if {[string first $table $doc] < 0} {
            fail "the pin map in $::env(CHECK_DOC) is not the layout's, which is in $::env(CHECK_WORK)/pin_map.rst"
        } else {
            puts "check_views: the pin map in $::env(CHECK_DOC) is the layout's"
        }
        finish "the abstract against the layout"
    }

    model {
        # Read the abstract and both timing models, as the top would
        set corners {ss ff}
        need [list $views/$design.lef $views/${design}_ss.lib $views/${design}_ff.lib]
        read_lef $::env(TECH_LEF)
        read_lef $views/$design.lef
        define_corners {*}$corners
        foreach corner $corners {
            read_liberty -corner $corner $views/${design}_$corner.lib
        }

        # Instantiate the block in a wrapper from the abstract's pins
        set master [[ord::get_db] findMaster $design]
        set widths {}
        set directions {}
        set supplies {}
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            if {[$mterm getSigType] in {POWER GROUND}} {
                lappend supplies $name
                continue
            }
            set base $name
            set index -1
            regexp {^(.*)\[(\d+)\]$} $name -> base index
            if {![dict exists $widths $base] || [dict get $widths $base] < $index} {
                dict set widths $base $index
            }
            dict set directions $base [string tolower [$mterm getIoType]]
        }
        set declarations {}
        set connections {}
        dict for {base top} $widths {
            set range [expr {$top >= 0 ? "\[$top:0\] " : ""}]
            lappend declarations "  [dict get $directions $base] $range$base;"
            lappend connections "    .$base\($base\)"
        }
        set wrapper $::env(CHECK_WORK)/model_wrapper.v
        file mkdir $::env(CHECK_WORK)
        set file [open $wrapper w]
        puts $file "module model_wrapper ([join [dict keys $widths] {, }]);"
        puts $file [join $declarations \n]
        puts $file "  $design u_block (\n[join $connections ,\n]\n  );"
        puts $file "endmodule"
        close $file
        read_verilog $wrapper
        link_design model_wrapper

        # Compare the models' pins with the abstract's
        foreach corner $corners {
            set cell [get_lib_cells ${design}_$corner/$design]
            if {$cell eq ""} {
                fail "${design}_$corner.lib has no cell $design"
                continue
            }
            set pins {}
            foreach pin [get_lib_pins ${design}_$corner/$design/*] {
                set name [get_name $pin]
                if {[$pin is_bus]} {
                    continue
                }
                dict set pins $name [get_property $pin direction]
            }
            foreach mterm [$master getMTerms] {
                set name [$mterm getName]
                set direction [string tolower [$mterm getIoType]]
                if {$name in $supplies} {
                    set port [$cell find_liberty_port $name]
                    if {$port eq "NULL" || ![$port is_pwr_gnd]} {
                        fail "${design}_$corner.lib has no supply pin $name"
                    }
                    continue
                }
                if {![dict exists $pins $name]} {
                    fail "${design}_$corner.lib has no pin $name"
                } elseif {[dict get $pins $name] ne $direction} {
                    fail "${design}_$corner.lib pin $name is [dict get $pins $name], the abstract's $direction"
                }
            }
            foreach name [dict keys $pins] {
                if {[$master findMTerm $name] eq "NULL"} {
                    fail "${design}_$corner.lib pin $name is not in the abstract"
                }
            }
            puts "check_views: ${design}_$corner.lib, [dict size $pins] pins"
        }

        # Find an arc from a clock at every port
        # scan_en and test_mode are held in every mode. Two address bits on
        # each channel are not decoded and two response bits are constant,
        # so they have no path in the block.
        set unclocked {scan_en test_mode s_axil_araddr[0] s_axil_araddr[1] s_axil_awaddr[0] s_axil_awaddr[1]
            s_axil_bresp[0] s_axil_rresp[0]}
        foreach clock $clocks {
            if {[get_pins -quiet u_block/$clock] eq ""} {
                fail "the model has no clock pin $clock"
            } elseif {[llength [get_timing_edges -from [get_pins u_block/$clock]]] == 0} {
                fail "no arc starts at the clock $clock"
            }
        }
        set counts {}
        set unexpected {}
        set missing {}
        foreach pin [get_pins u_block/*] {
            set name [get_property $pin lib_pin_name]
            if {$name in $clocks || $name in $supplies} {
                continue
            }
            set found {}
            foreach clock $clocks {
                if {[llength [get_timing_edges -from [get_pins u_block/$clock] -to $pin]]} {
                    lappend found $clock
                }
            }
            if {$name in $unclocked} {
                if {[llength $found]} {
                    lappend unexpected $name
                }
            } elseif {![llength $found]} {
                lappend missing $name
            } else {
                dict incr counts $found
            }
        }
        fail_names $unexpected "ports without a path in the block have an arc"
        fail_names $missing "ports have no arc from a clock"
        puts "check_views: ports by clock: $counts"

        # Time the outputs at both corners
        # The fast model must be faster everywhere. A model written with
        # both corners loaded takes the slow delays for the fast one.
        create_clock -name clk -period 11.764 [get_ports clk]
        create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 [get_ports axil_clk]
        set_propagated_clock [all_clocks]
        set outputs [get_ports * -filter "direction == output"]
        set_load 0.030 $outputs
        set_output_delay 0.0 -clock clk $outputs
        set slower {}
        set untimed {}
        set compared 0
        foreach port $outputs {
            set name [get_name $port]
            if {$name in $unclocked} {
                continue
            }
            set arrival {}
            foreach corner $corners {
                set path [lindex [find_timing_paths -to $port -scenes $corner -path_delay max] 0]
                lappend arrival [expr {$path eq "" ? "" : [get_property [lindex [get_property $path points] end] arrival]}]
            }
            lassign $arrival slow fast
            incr compared
            if {$slow eq "" || $fast eq ""} {
                lappend untimed $name
            } elseif {$fast >= $slow} {
                lappend slower "$name ([format %.3f $fast] against [format %.3f $slow] ns)"
            }
        }
        fail_names $untimed "outputs have no timed path at one corner"
        fail_names $slower "outputs are no faster in the fast model"
        puts "check_views: $compared outputs timed at both corners, [llength $slower] no faster in the fast model"
        finish "the timing models"
    }

    netlist {
        # Link the netlist against the kit's views
        set netlist $views/$::env(CHECK_NETLIST)
        need [list $netlist $::env(CHECK_ODB)]
        foreach lef $::env(KIT_LEFS) {
            read_lef $lef
        }
        foreach liberty $::env(KIT_LIBS) {
            read_liberty $liberty
        }
        read_verilog $netlist
        link_design $design
        set block [ord::get_db_block]

        # Read the layout beside it
        set layout [odb::dbDatabase_create]
        odb::read_db $layout $::env(CHECK_ODB)
        set reference_block [[$layout getChip] getBlock]
        set supplied [expr {$::env(CHECK_SUPPLIES) eq "1"}]

        # Compare ports
        # A netlist gives directions only. Its supply ports are checked
        # through the cells' supply pins below.
        set reference [dict map {name type} [block_ports $reference_block] {lindex $type 0}]
        if {!$supplied} {
            dict unset reference VDD
            dict unset reference VSS
        }
        set ports [dict map {name type} [block_ports $block] {lindex $type 0}]
        compare_ports [file tail $netlist] $ports $reference

        # Compare instances
        # The netlist without supplies leaves out cells that have no signal
        # pin, and the one for LVS only the fillers.
        set expected {}
        foreach inst [$reference_block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] eq "CORE_SPACER"} {
                continue
            }
            if {!$supplied && ![llength [lsearch -all -exact [lmap mterm [$master getMTerms] {$mterm getSigType}] SIGNAL]]} {
                continue
            }
            dict set expected [$inst getName] [$master getName]
        }
        set found {}
        set unsupplied {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {![dict exists $expected $name]} {
                fail "instance $name ($master) is not in the layout"
            } elseif {[dict get $expected $name] ne $master} {
                fail "instance $name is $master, in the layout [dict get $expected $name]"
            } else {
                dict set found $name 1
            }
            if {$supplied} {
                foreach iterm [$inst getITerms] {
                    set type [[$iterm getMTerm] getSigType]
                    if {$type ni {POWER GROUND}} {
                        continue
                    }
                    set net [$iterm getNet]
                    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
                    if {$net eq "NULL" || [$net getName] ne $wanted} {
                        lappend unsupplied "$name/[[$iterm getMTerm] getName]"
                    }
                }
            }
        }
        fail_names $unsupplied "supply pins are not on their net"
        set missing [lmap name [dict keys $expected] {expr {[dict exists $found $name] ? [continue] : $name}}]
        foreach name [lrange $missing 0 4] {
            fail "instance $name ([dict get $expected $name]) of the layout is not in the netlist"
        }
        if {[llength $missing] > 5} {
            fail "[expr {[llength $missing] - 5}] more instances of the layout are not in the netlist"
        }
        set macros [llength [lsearch -all -exact [dict values $expected] sky130_sram_2kbyte_1rw1r_32x512_8]]
        puts "check_views: [file tail $netlist], [dict size $found] of [dict size $expected] instances, $macros SRAMs"
        finish [file tail $netlist]
    }

    port_slacks {
        # Read the layout and the project's constraints as sign-off does
        set mode $::env(CHECK_MODE)
        set corner $::env(CHECK_CORNER)
        set liberty $::env(VIEW_DIR)/[corner_setting $corner liberty].lib
        set sram_liberty $::env(VIEW_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
        set spef $views/${design}_[corner_setting $corner rc].spef
        set constraints $::env(CONSTRAINTS)/$mode.sdc
        need [list $::env(CHECK_ODB) $liberty $sram_liberty $spef $constraints]
        read_liberty $liberty
        read_liberty $sram_liberty
        read_db $::env(CHECK_ODB)
        read_spef $spef
        set ::clock_tree_built 1
        read_sdc $constraints
        read_spef $spef

        # Write the reference slacks
        file mkdir $::env(CHECK_WORK)
        set table $::env(CHECK_WORK)/port_slacks_${mode}_$corner.txt
        set slacks [port_slacks]
        set file [open $table w]
        dict for {name row} $slacks {
            puts $file "$name $row"
        }
        close $file
        puts "check_views: [dict size $slacks] port slacks of $mode.sdc at the $corner corner in [file tail $table]"
        exit 0
    }

    sdc {
        # Read the hand-off views in a plain STA session
        # The hand-off constraints must read without the sign-off tool's own
        # Tcl, so this step runs in OpenSTA and sources nothing else.
        set mode $::env(CHECK_MODE)
        set corner $::env(CHECK_CORNER)
        set tolerance 0.005
        set liberty $::env(VIEW_DIR)/[corner_setting $corner liberty].lib
        set sram_liberty $::env(VIEW_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
        set spef $views/${design}_[corner_setting $corner rc].spef
        set netlist $views/$design.v
        set constraints $views/${design}_${mode}_[corner_setting $corner suffix].sdc
        set table $::env(CHECK_WORK)/port_slacks_${mode}_$corner.txt
        need [list $liberty $sram_liberty $spef $netlist $constraints $table]
        read_liberty $liberty
        read_liberty $sram_liberty
        read_verilog $netlist
        link_design $design
        read_sdc $constraints
        read_spef $spef
        puts "check_views: read [file tail $constraints] with [file tail $netlist] and [file tail $spef]"
        if {[info procs ::at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
            fail "[file tail $constraints] brings in the sign-off tool's Tcl"
        }

        # Collect the port delays of the file
        set file [open $constraints]
        set text [read $file]
        close $file
        set delays {}
        set number 0
        foreach line [split $text \n] {
            incr number
            if {[regexp {^\s*source\s} $line]} {
                fail "line $number sources another file"
            }
            if {![regexp {^\s*(set_input_delay|set_output_delay)\s} $line -> command]} {
                continue
            }
            if {[string match *-reference_pin* $line]} {
                fail "line $number gives a delay against a reference pin"
                continue
            }
            if {![regexp {^\S+ -?[0-9.]+ -clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
                fail "line $number gives no plain value against a clock"
                continue
            }
            if {![regexp {\[get_ports (\{[^\}]+\}|\S+)\]\s*$} $line -> pattern]} {
                fail "line $number names no ports"
                continue
            }
            set sides [expr {[regexp -- { -max( |$)} $line] ? "max" : [regexp -- { -min( |$)} $line] ? "min" : "max min"}]
            set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
            set ports [get_ports -quiet [lindex $pattern 0]]
            if {![llength $ports]} {
                fail "line $number names no port of the netlist"
            }
            foreach port $ports {
                set name [get_name $port]
                if {[get_property $port direction] ne $direction} {
                    fail "line $number gives the [get_property $port direction] $name an $command"
                }
                foreach side $sides {
                    dict set delays $name $side $clock
                }
            }
        }

        # Find a -max and a -min delay at every port but the clocks
        set undelayed {}
        foreach port [get_ports *] {
            set name [get_name $port]
            if {$name in $clocks} {
                continue
            }
            foreach side {max min} {
                if {![dict exists $delays $name $side]} {
                    lappend undelayed "$name -$side"
                }
            }
        }
        fail_names $undelayed "port delays are missing"
        puts "check_views: [dict size $delays] ports have delays, and the clock ports [join $clocks { and }] none, since they carry the clocks"

        # Compare the slacks with those of the project's constraints
        set reference {}
        set file [open $table]
        foreach line [split [string trim [read $file]] \n] {
            dict set reference [lindex $line 0] [lrange $line 1 end]
        }
        close $file
        set slacks [port_slacks]
        set differing {}
        set groups {}
        set largest 0.0
        foreach name [lsort -dictionary [dict keys $reference]] {
            if {![dict exists $slacks $name]} {
                lappend differing "$name (not in the netlist)"
                continue
            }
            lassign [dict get $reference $name] direction
            set group [port_group $name $direction]
            foreach side {max min} index {1 2} {
                set own [lindex [dict get $reference $name] $index]
                set handed [lindex [dict get $slacks $name] $index]
                if {($own eq "none") != ($handed eq "none")} {
                    lappend differing "$name -$side ($handed against $own ns)"
                } elseif {$own ne "none"} {
                    set largest [expr {max($largest, abs($own - $handed))}]
                    if {abs($own - $handed) > $tolerance} {
                        lappend differing "$name -$side ($handed against $own ns)"
                    }
                }
                foreach value [list $own $handed] which {own handed} {
                    if {$value eq "none"} {
                        continue
                    }
                    if {![dict exists $groups $group $side $which] || $value < [dict get $groups $group $side $which]} {
                        dict set groups $group $side $which $value
                    }
                }
            }
        }
        fail_names $differing "port slacks differ from the project's constraints by more than $tolerance ns"

        # Print the worst slack of each port group
        puts [format "check_views: %-18s %-23s %-23s" "$mode $corner" "setup (project/hand-off)" "hold (project/hand-off)"]
        foreach group [lsort [dict keys $groups]] {
            set cells {}
            foreach side {max min} {
                set pair {}
                foreach which {own handed} {
                    if {[dict exists $groups $group $side $which]} {
                        lappend pair [format %.4f [dict get $groups $group $side $which]]
                    } else {
                        lappend pair none
                    }
                }
                lappend cells [join $pair " / "]
            }
            puts [format "check_views: %-18s %-23s %-23s" $group {*}$cells]
        }
        puts "check_views: [dict size $reference] ports compared within $tolerance ns, [llength $differing] differ,\
            largest difference [format %.1f [expr {$largest * 1000}]] ps"
        finish "[file tail $constraints] at the $corner corner"
    }

    pin_map {
        # Print the pin map of a database for the integration notes
        read_db $::env(CHECK_ODB)
        set block [ord::get_db_block]
        puts [pin_map $block [lindex [notch_corner $block] 0]]
        exit 0
    }

    default {
        puts "check_views: FAIL, unknown step $step"
        exit 1
    }
}
