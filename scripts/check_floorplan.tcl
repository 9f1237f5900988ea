# Floorplan and scan check

set placed $::env(RESULTS_DIR)/3_3_place_gp.odb
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
    set placed $::env(CHECK_ODB)
}
set failures {}

proc fail {item text} {
    global failures
    lappend failures $item
    puts "check_floorplan: FAIL $item: $text"
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Read the polygon's vertices in microns
proc vertices {polygon} {
    set points [$polygon getPoints]
    set result {}
    for {set i 0} {$i < [$points size]} {incr i} {
        set point [$points get $i]
        lappend result [microns [$point getX]] [microns [$point getY]]
    }
    return $result
}

proc polygon_area {points} {
    set area 0.0
    set count [expr {[llength $points] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        set j [expr {($i + 1) % $count}]
        set area [expr {$area + [lindex $points [expr {2 * $i}]] * [lindex $points [expr {2 * $j + 1}]] - [lindex $points [expr {2 * $j}]] * [lindex $points [expr {2 * $i + 1}]]}]
    }
    return [expr {abs($area) / 2.0}]
}

# Tell whether a box in database units reaches into the notch
proc in_notch {box} {
    global notch_x notch_y
    return [expr {[microns [$box xMax]] > $notch_x + 0.001 && [microns [$box yMax]] > $notch_y + 0.001}]
}

if {![file exists $placed]} {
    puts "check_floorplan: FAIL, $placed is missing"
    exit 1
}
read_db $placed
set block [ord::get_db_block]

# Apply a case of faults, when one is named
if {[info exists ::env(FLOORPLAN_CASE)] && $::env(FLOORPLAN_CASE) ne ""} {
    puts "check_floorplan: applying $::env(FLOORPLAN_CASE)"
    source $::env(FLOORPLAN_CASE)
}

# Outline
# The L is a rectangle with its upper right corner, 40% of the width by 45%
# of the height, removed.
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set outline [vertices [$block getDieAreaPolygon]]
foreach {x y} $outline {
    if {$x > 0 && $x < $die_width && $y > 0 && $y < $die_height} {
        set notch_x $x
        set notch_y $y
    }
}
if {![info exists notch_x]} {
    fail outline "the die is not an L"
    set notch_x $die_width
    set notch_y $die_height
}
set notch_width [expr {($die_width - $notch_x) / $die_width}]
set notch_height [expr {($die_height - $notch_y) / $die_height}]
puts [format "check_floorplan: die %.1f x %.1f um, notch %.1f%% of the width by %.1f%% of the height" \
    $die_width $die_height [expr {100 * $notch_width}] [expr {100 * $notch_height}]]
if {abs($notch_width - 0.40) > 0.005 || abs($notch_height - 0.45) > 0.005} {
    fail outline "the notch is not 40% by 45%"
}
if {[llength $outline] != 14} {
    fail outline "the die outline has [expr {[llength $outline] / 2 - 1}] vertices, not 6"
}

# Utilization of the L
# The starting figure counts the netlist that enters placement, scan flops
# included, with taps and macros over the core polygon, and must lie within
# 2 points of 46%. The buffers of placement's own repair (place*) do not
# count, nor on the routed layout the fill and decap cells. A routed layout
# is reported against its core without a limit, since the tree, repair,
# hold and diode cells add to it.
set core_area [polygon_area [vertices [$block getCoreAreaPolygon]]]
set cell_area 0.0
set repair_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {__(fill|decap)_} [$master getName]]} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^place[0-9]+$} [$inst getName]]} {
            set repair_area [expr {$repair_area + $area}]
        }
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
    puts [format "check_floorplan: core %.0f um2, cells and taps %.0f um2, macros %.0f um2, routed utilization %.1f%% (no limit)" \
        $core_area $cell_area $macro_area $utilization]
} else {
    set starting [expr {100.0 * ($cell_area - $repair_area + $macro_area) / $core_area}]
    puts [format "check_floorplan: core %.0f um2, cells and taps %.0f um2 (%.0f um2 of placement repair), macros %.0f um2" \
        $core_area $cell_area $repair_area $macro_area]
    puts [format "check_floorplan: starting utilization %.1f%%, with placement repair %.1f%%" $starting $utilization]
    if {abs($starting - 46.0) > 2.0} {
        fail utilization [format "starting utilization %.1f%% of the L, target 46%% within 2 points" $starting]
    }
}

# Nothing in the notch
foreach inst [$block getInsts] {
    if {[in_notch [$inst getBBox]]} {
        fail notch "instance [$inst getName] lies in the notch"
    }
}
foreach row [$block getRows] {
    if {[in_notch [$row getBBox]]} {
        fail notch "row [$row getName] reaches into the notch"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[in_notch $shape]} {
                fail notch "a [[$shape getTechLayer] getName] shape of [$net getName] lies in the notch"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[in_notch $box]} {
                fail notch "pin [$bterm getName] lies in the notch"
            }
        }
    }
}

# Macros
# Every SRAM is mirrored (MX) so that port 1 faces the beam band, lies at
# least 54 um from every other macro and from every edge of the core.
set keepout 54.0
set core [vertices [$block getCoreAreaPolygon]]
set core_left [tcl::mathfunc::min {*}[lmap {x y} $core {set x}]]
set core_right [tcl::mathfunc::max {*}[lmap {x y} $core {set x}]]
set core_bottom [tcl::mathfunc::min {*}[lmap {x y} $core {set y}]]
set core_top [tcl::mathfunc::max {*}[lmap {x y} $core {set y}]]
set core_notch_x [expr {$notch_x - ($die_width - $core_right)}]
set core_notch_y [expr {$notch_y - ($die_height - $core_top)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
if {[llength $macros] != 6} {
    fail macros "[llength $macros] macros, expected 6"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]
    set bottom [microns [$box yMin]]
    set top [microns [$box yMax]]
    if {[$inst getOrient] ne "MX"} {
        fail orientation "$name is [$inst getOrient], not MX"
    }
    set edge [expr {min($left - $core_left, $core_right - $right, $bottom - $core_bottom, $core_top - $top)}]
    if {$right > $core_notch_x} {
        set edge [expr {min($edge, $core_notch_y - $top)}]
    }
    if {$top > $core_notch_y} {
        set edge [expr {min($edge, $core_notch_x - $right)}]
    }
    if {$edge < $keepout} {
        fail keepout [format "%s lies %.1f um from the core edge" $name $edge]
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        set gap_x [expr {max([microns [$other_box xMin]] - $right, $left - [microns [$other_box xMax]])}]
        set gap_y [expr {max([microns [$other_box yMin]] - $top, $bottom - [microns [$other_box yMax]])}]
        set gap [expr {max($gap_x, $gap_y)}]
        if {$gap < $keepout} {
            fail keepout [format "%s lies %.1f um from %s" $name $gap [$other getName]]
        }
    }
    puts [format "check_floorplan: %s %s at (%.2f, %.2f), %.1f um from the core edge" $name [$inst getOrient] $left $bottom $edge]
}

# Pin sides
# Beam bus on the bottom edge in beam order, stream on the notch's inner
# vertical edge, everything else on the left edge.
set beam_x {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        fail pins "$name has [llength $bpins] pins"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [microns [$box xMin]]
    set y [microns [$box yMin]]
    set layer [[$box getTechLayer] getName]
    if {[string match beam_* $name]} {
        set side [expr {$y == 0.0 ? "bottom" : "elsewhere"}]
        set wanted bottom
        if {[regexp {^beam_data\[(\d+)\]$} $name -> bit]} {
            lappend beam_x [list $bit $x]
        }
    } elseif {[string match s_axis_* $name]} {
        set side [expr {abs([microns [$box xMax]] - $notch_x) < 0.001 && $y >= $notch_y ? "notch" : "elsewhere"}]
        set wanted notch
    } else {
        set side [expr {$x == 0.0 ? "left" : "elsewhere"}]
        set wanted left
    }
    if {$side ne $wanted} {
        fail pins "$name is not on the $wanted edge"
    }
    if {$layer ni {met1 met2 met3 met4}} {
        fail pins "$name is on $layer"
    }
}
set previous -1.0
foreach entry [lsort -integer -index 0 $beam_x] {
    lassign $entry bit x
    if {$x <= $previous} {
        fail pins "beam_data\[$bit\] is out of beam order"
    }
    set previous $x
}
puts "check_floorplan: [llength $beam_x] beam bus bits checked for order"

# Supply pins on met5 straps only
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        fail supply "no $net pin"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "met5"} {
                fail supply "$net has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}

# Routing layers
# Signals on met1 to met4, the grid on met1, met4 and met5. The patches
# that pdngen leaves on met2 and met3 at its via stacks are not straps.
if {$::env(MIN_ROUTING_LAYER) ne "met1" || $::env(MAX_ROUTING_LAYER) ne "met4"} {
    fail layers "the flow routes on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
foreach net {VDD VSS} {
    set layers {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [$shape getWireShapeType] ne "DRCFILL"} {
                dict set layers [[$shape getTechLayer] getName] 1
            }
        }
    }
    if {[lsort [dict keys $layers]] ne {met1 met4 met5}} {
        fail layers "$net has straps on [lsort [dict keys $layers]]"
    }
}

# Scan chains
# Eight chains, each from scan_in[i] to scan_out[i] through scan flops and
# buffers, together holding every scan flop. Chains 0 to 6 hold the clk
# flops and chain 7 the axil_clk flops, and the chains of one clock differ
# in length by two flops at most. Every scan enable hangs from scan_en. No
# synchronizer's first stage feeds anything but its own second stage.
proc source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
if {![llength $scan_flops]} {
    fail chains "no scan flop in the design, the chains are not stitched"
} else {
    set chained 0
    set lengths [dict create clk {} axil_clk {}]
    for {set chain 0} {$chain < 8} {incr chain} {
        set domain [expr {$chain == 7 ? "axil_clk" : "clk"}]
        set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set length 0
        set last ""
        while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            set inst [[$net getFirstOutput] getInst]
            set master [[$inst getMaster] getName]
            if {[string match sky130_fd_sc_hd__sdf* $master]} {
                incr length
                if {$last eq ""} {
                    set last $inst
                }
                set clock [source_port [[$inst findITerm CLK] getNet]]
                if {$clock ne $domain} {
                    fail chains "chain $chain ($domain) holds [$inst getName] on '$clock'"
                }
                set net [[$inst findITerm SCD] getNet]
            } elseif {[regexp {__(buf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} $master]} {
                set net [[$inst findITerm A] getNet]
            } else {
                break
            }
        }
        set reached 0
        if {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_in\[$chain\]"} {
                    set reached 1
                }
            }
        }
        puts "check_floorplan: chain $chain ($domain) holds $length flops"
        if {!$reached || $length == 0} {
            fail chains "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
        }
        if {$last ne "" && [regexp {\.stage\\\[0\\\]} [$last getName]]} {
            fail chains "chain $chain ends on the synchronizer stage [$last getName]"
        }
        dict lappend lengths $domain $length
        incr chained $length
    }
    if {$chained != [llength $scan_flops]} {
        fail chains "$chained of [llength $scan_flops] scan flops are on a chain"
    }
    dict for {domain list} $lengths {
        if {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list] > 2} {
            fail chains "the $domain chains are $list flops long"
        }
    }
    foreach inst $scan_flops {
        if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
            fail chains "the scan enable of [$inst getName] does not come from scan_en"
        }
        if {[regexp {^(.*\.stage)\\\[0\\\](.*)$} [$inst getName] -> head tail]} {
            set second "$head\\\[1\\\]$tail"
            foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $second} {
                    fail chains "synchronizer stage [$inst getName] drives [[$iterm getInst] getName]"
                }
            }
        }
    }
}

# Keep open the items that signoff/pending lists as floorplan_ITEM
set listed {}
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^floorplan_(\S+)\s} $line -> item]} {
            lappend listed $item
        }
    }
    close $handle
}
set unlisted {}
foreach item [lsort -unique $failures] {
    if {$item in $listed} {
        puts "check_floorplan: OPEN $item, listed in signoff/pending"
    } else {
        lappend unlisted $item
    }
}
if {[llength $unlisted]} {
    puts "check_floorplan: FAIL ([llength $unlisted] items: $unlisted)"
    exit 1
}
if {[llength $failures]} {
    puts "check_floorplan: OPEN, every failed item is listed"
} else {
    puts "check_floorplan: PASS"
}
