# Before the clock tree

source [file join [file dirname [info script]] tie_padding.tcl]

# Split sinks into compact groups
# Halves a group across its longer side until each part has at most
# max_sinks sinks within a half perimeter of max_span microns.
proc ::split_sinks {sinks max_sinks max_span} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign $sink iterm x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $max_sinks && $width + $height <= $max_span * 1000} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat \
        [::split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
        [::split_sinks [lrange $sorted $half end] $max_sinks $max_span]]
}

proc ::sink_list {net skip} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $skip || ![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm [expr {round($x)}] [expr {round($y)}]]
    }
    return $sinks
}

proc ::centre {group} {
    set x 0
    set y 0
    foreach sink $group {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
    }
    return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

proc ::move_sinks {group net} {
    foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
}

proc ::place_at {inst xy} {
    $inst setLocation {*}$xy
    $inst setPlacementStatus PLACED
}

# Leaf groups
# Every register and macro clock pin hangs on a leaf driver, either a clock
# gate or a leaf buffer, that drives at most 16 sinks within 60 um. Such a
# gate and such a buffer have about the same delay and slew, so the tree
# builder can take every leaf driver as a plain sink and the tree is
# balanced without delay buffers under it.
set leaf_sinks 16
set leaf_span 60
set block [ord::get_db_block]
set db [ord::get_db]
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set leaf_master [$db findMaster sky130_fd_sc_hd__clkbuf_4]

# Keep the spare read register at the middle of the bank column
# Each bank row's port 0 outputs face up, so the register and the OR of the
# six gated words sit in the row channel above the middle row, where the
# half-period cycle from every row is shortest. The placer put a few bits
# of it in the channel below. The register and the logic of its OR
# (everything in its data cone short of buffers and other registers) move
# to the centre of the port 0 outputs, and the legalization below places
# them.
set spare_registers {}
foreach inst [$block getInsts] {
    if {[string match {u_xbar.spare_word*} [$inst getName]] && [string match *__*df* [[$inst getMaster] getName]]} {
        lappend spare_registers $inst
    }
}
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend banks $inst
    }
}
if {[llength $spare_registers] == 0 || [llength $banks] == 0} {
    error "pre_cts: no spare read register or no SRAM found"
}

# Find the centre of the port 0 outputs and the channel above it
set output_x 0
set output_y 0
set outputs 0
foreach bank $banks {
    foreach iterm [$bank getITerms] {
        if {[string match dout0* [[$iterm getMTerm] getName]]} {
            lassign [$iterm getAvgXY] found x y
            set output_x [expr {$output_x + $x}]
            set output_y [expr {$output_y + $y}]
            incr outputs
        }
    }
}
set spare_x [expr {round($output_x / $outputs)}]
set spare_y [expr {round($output_y / $outputs)}]
set channel_bottom [[$block getCoreArea] yMin]
set channel_top [[$block getCoreArea] yMax]
foreach bank $banks {
    set box [$bank getBBox]
    if {([$box yMin] + [$box yMax]) / 2 < $spare_y} {
        set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
    } else {
        set channel_top [expr {min($channel_top, [$box yMin])}]
    }
}
set spare_y [expr {($channel_bottom + $channel_top) / 2}]

proc ::data_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

proc ::is_logic {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE" && ![regexp {__(buf|clkbuf|dlygate|df|sdf|conb)} [$master getName]]}]
}

# Walk through the buffers that placement left inside the cone
# On route-11 the walk stopped at them and moved 37 of the OR's 256 cells,
# so bank 2's word ran 4.6 mm of wire to spare_word[5]. The buffers inside
# the cone are removed, and repair buffers the moved cone again. The SRAM
# output buffers stay at their pins.
set spare_cone {}
set spare_buffers {}
set pending $spare_registers
while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || ([lsearch $spare_registers $inst] >= 0 && [[$iterm getMTerm] getName] ne "D")} {
            continue
        }
        set driver [::data_driver $iterm]
        if {$driver eq "" || [lsearch $spare_cone $driver] >= 0 || [lsearch $spare_buffers $driver] >= 0} {
            continue
        }
        if {[::is_logic $driver]} {
            lappend spare_cone $driver
            lappend pending $driver
        } elseif {[regexp {__(buf|clkbuf)_} [[$driver getMaster] getName]] && ![string match sram_out* [$driver getName]]} {
            lappend spare_buffers $driver
            lappend pending $driver
        }
    }
}
if {[llength $spare_buffers]} {
    remove_buffers {*}[lmap buffer $spare_buffers {$buffer getName}]
}

# Find the registers that write the SRAMs' port 0
# Their outputs reach din0, addr0, wmask0, csb0 and web0 through buffers and
# up to four levels of logic. They get leaf drivers of their own on the
# port 0 branch, below the point that also clocks the SRAMs' port 0. On
# route-11 that branch parted from theirs at the node over the region tops
# and clocked the SRAMs later, and hold at bank 1's din0[23] read -0.43 ns
# after global routing.
set pending {}
foreach bank $banks {
    foreach iterm [$bank getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(din0|addr0|wmask0|csb0|web0)} [[$iterm getMTerm] getName]]} {
            lappend pending [list $iterm 0]
        }
    }
}
set ::port0_registers [dict create]
set visited [dict create]
while {[llength $pending]} {
    lassign [lindex $pending 0] iterm depth
    set pending [lrange $pending 1 end]
    set driver [::data_driver $iterm]
    if {$driver eq "" || [dict exists $visited $driver] || [[$driver getMaster] getType] ne "CORE"} {
        continue
    }
    dict set visited $driver 1
    if {[regexp {__s?df} [[$driver getMaster] getName]]} {
        dict set ::port0_registers $driver 1
    } elseif {$depth < 4} {
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
                lappend pending [list $input [expr {$depth + 1}]]
            }
        }
    }
}
if {[dict size $::port0_registers] == 0} {
    error "pre_cts: no register found on the SRAMs' port 0 inputs"
}
puts "pre_cts: [dict size $::port0_registers] registers drive the SRAMs' port 0 inputs"

# Split sinks into port 0 writers and the rest, then into leaf groups
proc ::leaf_groups {sinks max_sinks max_span} {
    set writers {}
    set others {}
    foreach sink $sinks {
        if {[dict exists $::port0_registers [[lindex $sink 0] getInst]]} {
            lappend writers $sink
        } else {
            lappend others $sink
        }
    }
    set groups {}
    foreach {writer part} [list 1 $writers 0 $others] {
        if {[llength $part]} {
            foreach group [::split_sinks $part $max_sinks $max_span] {
                lappend groups [list $writer $group]
            }
        }
    }
    return $groups
}

# Set them on a lattice of 8 by 2.72 um around the centre
set moved [concat $spare_registers $spare_cone]
set columns 16
set index 0
foreach inst $moved {
    set column [expr {$index % $columns - $columns / 2}]
    set row [expr {$index / $columns - [llength $moved] / $columns / 2}]
    ::place_at $inst [list [expr {$spare_x + $column * 8000}] [expr {$spare_y + $row * 2720}]]
    incr index
}
puts [format "pre_cts: spare read register (%d flops) and %d cells of its OR moved to (%.0f, %.0f) um, %d buffers removed" \
    [llength $spare_registers] [llength $spare_cone] [expr {$spare_x / 1000.0}] [expr {$spare_y / 1000.0}] [llength $spare_buffers]]

# Clone each clock gate onto leaf groups of its registers
# A clone shares the gate's enable and test enable.
set port0_leaves {}
set gates {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set clones 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks [::sink_list $gated_net $gate]
    $gate swapMaster $gate_master
    if {[llength $sinks] == 0} {
        continue
    }
    set index 0
    foreach entry [::leaf_groups $sinks $leaf_sinks $leaf_span] {
        lassign $entry writer group
        if {$index == 0} {
            set clone $gate
        } else {
            set clone [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
            set net [odb::dbNet_create $block "[$gated_net getName]_$index"]
            $net setSigType CLOCK
            foreach pin {CLK GATE SCE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$clone findITerm GCLK] connect $net
            ::move_sinks $group $net
            incr clones
        }
        ::place_at $clone [::centre $group]
        if {$writer} {
            lappend port0_leaves $clone
        }
        incr index
    }
}
puts "pre_cts: [llength $gates] clock gates upsized, $clones clones added"

# Hang the spare read register's gates on the banks' port 0 branch
# The register takes each SRAM's port 0 word half a period after the
# SRAM's clock, and on route-9 the two clocks parted at the root, so the
# derates of two whole branches came off that half period. The port 0
# gates and the register's gates get a tree of their own, offset at its
# top like the regions below, so that both clocks share the path down to
# that top.
set branch_drivers {}
foreach bank $banks {
    set driver ""
    foreach iterm [[[$bank findITerm clk0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match *sdlclkp* [[$driver getMaster] getName]]} {
        error "pre_cts: port 0 clock of [$bank getName] has no clock gate"
    }
    lappend branch_drivers $driver
}
foreach register $spare_registers {
    foreach iterm [[[$register findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [lsearch $branch_drivers [$iterm getInst]] < 0} {
            lappend branch_drivers [$iterm getInst]
        }
    }
}
puts "pre_cts: [llength $branch_drivers] leaf drivers on the port 0 branch"

# Drive the free registers from leaf buffers
# The builder's own clustering would put these registers one gate delay
# ahead of the gated ones.
foreach port {clk axil_clk} {
    set port_net [[$block findBTerm $port] getNet]
    set free {}
    foreach sink [::sink_list $port_net ""] {
        set master [[[lindex $sink 0] getInst] getMaster]
        if {![string match *sdlclkp* [$master getName]]} {
            lappend free $sink
        }
    }
    set leaves 0
    foreach entry [::leaf_groups $free $leaf_sinks $leaf_span] {
        lassign $entry writer group
        incr leaves
        set buffer [odb::dbInst_create $block $leaf_master "${port}_leaf_$leaves"]
        set net [odb::dbNet_create $block "${port}_leaf_net_$leaves"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm X] connect $net
        ::move_sinks $group $net
        ::place_at $buffer [::centre $group]
        if {$writer} {
            lappend port0_leaves $buffer
        }
    }
    puts "pre_cts: $port drives [llength $free] free sinks through $leaves leaf buffers"
}
foreach leaf $port0_leaves {
    if {[lsearch $branch_drivers $leaf] < 0} {
        lappend branch_drivers $leaf
    }
}
puts "pre_cts: [llength $port0_leaves] leaf drivers of the port 0 writers join the port 0 branch"

# Build each clock's tree over its leaf drivers
# Level one puts a clkbuf_16 over every group of at most 8 leaf drivers
# within 120 um. Above it, each clkbuf_16 drives the four quarters of its
# nodes, split across the longer side and then each half across its own,
# so that every leaf driver sits at the same depth. On a level where some
# child lies more than 400 um from its node, every node drives each child
# through a repeater halfway, which keeps the depth equal and the slew
# within the limit.
set ::tree_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]

# Space the buffers of trunks and chains 800 um apart
# The buffer's own delay dominates a stage. At ss a clkbuf_16 takes 0.40 ns
# over 400 um of met3 and 0.57 ns over 800 um with 0.33 ns of slew, so the
# longer step takes about 0.3 ns off each millimetre of trunk.
set ::clock_step 800000
set ::tree_count 0

proc ::tree_buffer {port xy} {
    set block [ord::get_db_block]
    incr ::tree_count
    set buffer [odb::dbInst_create $block $::tree_master "${port}_tree_$::tree_count"]
    set net [odb::dbNet_create $block "${port}_tree_net_$::tree_count"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    ::place_at $buffer $xy
    return [list $buffer $net]
}

proc ::tree_node {port children {repeat 0}} {
    lassign [::centre $children] x y
    if {$repeat} {
        set repeated {}
        foreach child $children {
            set xy [list [expr {($x + [lindex $child 1]) / 2}] [expr {($y + [lindex $child 2]) / 2}]]
            lassign [::tree_buffer $port $xy] buffer net
            ::move_sinks [list $child] $net
            lappend repeated [list [$buffer findITerm A] {*}$xy]
        }
        set children $repeated
    }
    lassign [::tree_buffer $port [list $x $y]] buffer net
    ::move_sinks $children $net
    return [list [$buffer findITerm A] $x $y]
}

proc ::halves {nodes} {
    if {[llength $nodes] < 2} {
        return [list $nodes]
    }
    set xs {}
    set ys {}
    foreach node $nodes {
        lappend xs [lindex $node 1]
        lappend ys [lindex $node 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $nodes]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Plan the quarters first, as nested lists of position and children, and
# note each level's farthest child
proc ::plan {nodes depth} {
    if {$depth == 0} {
        return [list leaf [lindex $nodes 0]]
    }
    set children {}
    foreach half [::halves $nodes] {
        foreach part [::halves $half] {
            if {[llength $part]} {
                lappend children [::plan $part [expr {$depth - 1}]]
            }
        }
    }
    set points {}
    foreach child $children {
        lappend points [::plan_point $child]
    }
    lassign [::centre $points] x y
    foreach point $points {
        set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
        if {![dict exists $::farthest $depth] || [dict get $::farthest $depth] < $distance} {
            dict set ::farthest $depth $distance
        }
    }
    return [list node $depth $children]
}

proc ::plan_point {plan} {
    if {[lindex $plan 0] eq "leaf"} {
        return [lindex $plan 1]
    }
    set points {}
    foreach child [lindex $plan 2] {
        lappend points [::plan_point $child]
    }
    return [list "" {*}[::centre $points]]
}

# Build a plan, with repeaters on every branch of a level whose farthest
# child lies more than 400 um away
proc ::build {port plan} {
    if {[lindex $plan 0] eq "leaf"} {
        return [lindex $plan 1]
    }
    lassign $plan kind depth children
    set built {}
    foreach child $children {
        lappend built [::build $port $child]
    }
    return [::tree_node $port $built [expr {[dict get $::farthest $depth] > 400000}]]
}

# Build the band, the arm and the crown apart
# The arm's registers sit around the banks, up to 1.8 mm from the band's
# centre, and in one tree with the band they came out 1.2 ns late. Each
# region gets a tree of its own, and the earlier ones take a delay chain
# at their tops after the tree is built. The crown is the part of the arm
# above the top bank row.
set arm_bottom [[$block getCoreArea] yMax]
set crown_bottom 0
set column_right 0
set bank_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        set arm_bottom [expr {min($arm_bottom, [$box yMin])}]
        set crown_bottom [expr {max($crown_bottom, [$box yMax])}]
        set column_right [expr {max($column_right, [$box xMax])}]
        if {[lsearch $bank_rows [list [$box yMin] [$box yMax]]] < 0} {
            lappend bank_rows [list [$box yMin] [$box yMax]]
        }
    }
}

# Split the arm by the row channels between the bank rows
# On route-12 the arm was one tree, whose nodes sat at the centres of
# children spread over both row channels. The path to the stream input's
# registers in the lower channel went up to the upper channel and back
# down twice, each net round a bank: clk_tree_net_1337 spans 892 um and
# routed 1,777 um (3,208 um on a fresh global route), and those registers
# came 0.73 ns after the mean at ss against 0.02 ns before it on the
# placement estimate. Each row channel now takes the arm's sinks nearest to
# it, in the channel and beside the banks above and below, in a tree of its
# own that a chain brings up the channel right of the bank column and then
# along the row channel, so that no net of the tree crosses a bank row.
set bank_rows [lsort -integer -index 0 $bank_rows]
set ::row_channels {}
for {set i 0} {$i < [llength $bank_rows] - 1} {incr i} {
    lappend ::row_channels [expr {([lindex $bank_rows $i 1] + [lindex $bank_rows [expr {$i + 1}] 0]) / 2}]
}
if {[llength $::row_channels] == 0} {
    error "pre_cts: no row channel between bank rows"
}
proc ::arm_region {y} {
    set best 0
    for {set i 1} {$i < [llength $::row_channels]} {incr i} {
        if {abs($y - [lindex $::row_channels $i]) < abs($y - [lindex $::row_channels $best])} {
            set best $i
        }
    }
    return "arm[expr {$best + 1}]"
}

# Split the port 0 branch by the lines of its drivers
# Each bank row's port 0 clock pin, its writers and its output word sit
# along the edge above the row, and two writers along the bottom of the
# lowest row. Each driver of the branch goes to the nearest of the lowest
# row's bottom edge, the row channels and the top row's top edge.
set ::bank_lines [concat [list $arm_bottom] $::row_channels [list $crown_bottom]]
proc ::bank_region {y} {
    set best 0
    for {set i 1} {$i < [llength $::bank_lines]} {incr i} {
        if {abs($y - [lindex $::bank_lines $i]) < abs($y - [lindex $::bank_lines $best])} {
            set best $i
        }
    }
    return "bank$best"
}

# Find the notch corner, the outline vertex inside the die's bounding box
set die [$block getDieArea]
set outline [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$outline size]} {incr i} {
    set point [$outline get $i]
    if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
        set notch_x [$point getX]
    }
}
set channel_x [expr {($column_right + $notch_x) / 2}]

# Bring the crown's and the arm's trees down the channel right of the bank
# column
# The registers above the top bank row are reached around the banks. Left
# to the router, their branch detoured past the macros and routed 0.7 ns
# later than its estimate on route-8. A chain of clkbuf_16 at most 800 um
# apart runs up the channel and then across to the region's tree, so that
# the route follows the estimate. A buffer stands at the corner, so that
# no net of the chain spans both legs, which the router may join through
# a bank.
proc ::channel_trunk {port top x y} {
    lassign $top iterm top_x top_y
    set points [list [list $x $y]]
    while {$top_y - $y > $::clock_step} {
        set y [expr {$y + $::clock_step}]
        lappend points [list $x $y]
    }
    if {$top_y != $y && abs($top_x - $x) > 0} {
        set y $top_y
        lappend points [list $x $y]
    }
    while {abs($top_x - $x) > $::clock_step} {
        set x [expr {$x + ($top_x > $x ? $::clock_step : -$::clock_step)}]
        lappend points [list $x $top_y]
    }
    set downstream [list $top]
    foreach point [lreverse $points] {
        lassign [::tree_buffer $port $point] buffer net
        ::move_sinks $downstream $net
        set downstream [list [list [$buffer findITerm A] {*}$point]]
    }
    return [lindex $downstream 0]
}

# Find the gap between the two bank columns
set bank_centre 0
foreach bank $banks {
    set box [$bank getBBox]
    set bank_centre [expr {$bank_centre + ([$box xMin] + [$box xMax]) / 2.0 / [llength $banks]}]
}
set gap_left [[$block getCoreArea] xMin]
set gap_right [[$block getCoreArea] xMax]
foreach bank $banks {
    set box [$bank getBBox]
    if {([$box xMin] + [$box xMax]) / 2.0 < $bank_centre} {
        set gap_left [expr {max($gap_left, [$box xMax])}]
    } else {
        set gap_right [expr {min($gap_right, [$box xMin])}]
    }
}
set gap_x [expr {($gap_left + $gap_right) / 2}]

# Place buffers every step along a path of straight legs
# The first point is the path's start, and no point falls on its end.
proc ::walk {corners step} {
    set points [list [lindex $corners 0]]
    set left $step
    for {set i 1} {$i < [llength $corners]} {incr i} {
        lassign [lindex $corners [expr {$i - 1}]] x y
        lassign [lindex $corners $i] to_x to_y
        set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
        set done 0
        while {$done + $left < $length} {
            set done [expr {$done + $left}]
            set share [expr {double($done) / $length}]
            lappend points [list [expr {round($x + ($to_x - $x) * $share)}] [expr {round($y + ($to_y - $y) * $share)}]]
            set left $step
        }
        set left [expr {$left - ($length - $done)}]
    }
    return $points
}

# Drive the port 0 branch from the trunk where it passes the gap
# A chain of clkbuf_16 at most 800 um apart starts beside the trunk buffer
# nearest the column of the gap between the bank columns and runs up that
# column and the gap, so that no leg crosses a macro and no leg runs along
# the band. Started beside the node over the region tops, at the band's top,
# its first net ran 686 um along the band to the foot of the gap: on the
# full route of the mended RTL's tree the band's met3 was at its capacity
# there (9 to 10 tracks used of 9 in each GCell between the two pins), the
# router took the net round bank 1's top edge, 1,536 um of it on met1 and
# met2 (1,757 um for pins 781 um apart), and the branch's sinks came up to
# 0.8 ns after the median (design review, row R97). The trunk crosses the
# gap's column in the band, so the chain's legs there run upright, on met4.
# The branch then comes out earlier than the regions that hang on the node,
# and the trim after the tree pads it at its top, as it pads the other
# early regions.
# Each line of the branch hangs on the chain where it passes the line,
# and its own chain runs from there along the line to its top. On
# route-12 the branch was one tree over all three lines, whose nets
# crossed the bank rows and came out 0.7 to 1.4 ns late on the global
# routes. Counted among the tops, the branch pulled the node towards the
# bank column, and one repeater halfway loaded it with a millimetre of
# wire; either way every region came out about 0.3 ns later.
proc ::branch_chain {port branch_tops gap_x start_x start_y upstream} {
    set lines [lsort -integer -unique [lmap branch $branch_tops {lindex $branch 0}]]
    if {[lindex $lines 0] <= $start_y} {
        error "pre_cts: a line of the port 0 branch lies below the trunk buffer that drives it"
    }
    set corners [list [list $start_x $start_y] [list $gap_x $start_y] [list $gap_x [lindex $lines end]]]
    set path [::walk $corners $::clock_step]
    foreach line $lines {
        lappend path [list $gap_x $line]
    }
    set horizontal {}
    set vertical {}
    foreach point $path {
        if {[lindex $point 1] == $start_y} {
            lappend horizontal $point
        } else {
            lappend vertical $point
        }
    }
    set path [concat \
        [lsort -integer -index 0 [expr {$start_x < $gap_x ? "-increasing" : "-decreasing"}] $horizontal] \
        [lsort -integer -unique -index 1 $vertical]]
    set downstream {}
    foreach point [lreverse $path] {
        set loads $downstream
        lassign $point x y
        foreach branch $branch_tops {
            lassign $branch line top
            if {$x == $gap_x && $y == $line} {
                lassign $top top_input top_x top_y
                set chain [list $top]
                foreach step [lreverse [::walk [list [list $x $y] [list $x $top_y] [list $top_x $top_y]] $::clock_step]] {
                    lassign [::tree_buffer $port $step] buffer net
                    ::move_sinks $chain $net
                    set chain [list [list [$buffer findITerm A] {*}$step]]
                }
                lappend loads {*}$chain
            }
        }
        lassign [::tree_buffer $port $point] buffer net
        ::move_sinks $loads $net
        set downstream [list [list [$buffer findITerm A] {*}$point]]
    }
    [lindex $downstream 0 0] connect $upstream
    return [llength $path]
}

set port0_branches [dict create]
foreach port {clk axil_clk} {
    set port_net [[$block findBTerm $port] getNet]
    set regions [dict create band {}]
    for {set i 1} {$i <= [llength $::row_channels]} {incr i} {
        dict set regions arm$i {}
    }
    dict set regions crown {}
    for {set i 0} {$i < [llength $::bank_lines]} {incr i} {
        dict set regions bank$i {}
    }
    foreach sink [::sink_list $port_net ""] {
        set y [lindex $sink 2]
        if {[lsearch $branch_drivers [[lindex $sink 0] getInst]] >= 0} {
            dict lappend regions [::bank_region $y] $sink
        } elseif {$y >= $crown_bottom} {
            dict lappend regions crown $sink
        } elseif {$y >= $arm_bottom} {
            dict lappend regions [::arm_region $y] $sink
        } else {
            dict lappend regions band $sink
        }
    }
    set tops {}
    set branch_tops {}
    dict for {region sinks} $regions {
        if {[llength $sinks] == 0} {
            continue
        }

        # Keep gates and leaf buffers under level-one buffers of their own
        # A gate is slower than a leaf buffer with the same load, and on
        # route-11's placement the band's gated sinks came out 0.18 ns after
        # its free ones at the median. Level-one buffers over leaf buffers
        # alone can then be trimmed by their size to meet the gates, without
        # padding the rest of the tree up to them.
        set gated {}
        set free {}
        foreach sink $sinks {
            if {[string match *sdlclkp* [[[[lindex $sink 0] getInst] getMaster] getName]]} {
                lappend gated $sink
            } else {
                lappend free $sink
            }
        }

        # Gather the port 0 branch's drivers by 16 over 700 um at level one
        # They stand at six SRAM pins, the spare read register and the
        # writers in three row channels. Groups of 8 within 120 um gave the
        # branch four levels with a repeater on each, and it came out 0.47 ns
        # after the band on route-11's placement. With three levels it comes
        # out before the band, and the trim offsets it at its top.
        set size [expr {[string match bank* $region] ? 16 : 8}]
        set span [expr {[string match bank* $region] ? 700 : 120}]
        set level {}
        foreach part [list $gated $free] {
            if {[llength $part]} {
                foreach group [::split_sinks $part $size $span] {
                    lappend level [::tree_node $port $group]
                }
            }
        }
        set depth [expr {max(0, int(ceil(log([llength $level]) / log(4) - 1e-9)))}]
        set ::farthest [dict create]
        set top [::build $port [::plan $level $depth]]
        [[lindex $top 0] getInst] rename "${port}_${region}_top"
        if {$region eq "crown" || [string match arm* $region]} {
            set top [::channel_trunk $port $top $channel_x $arm_bottom]
        }
        if {[string match bank* $region]} {
            lappend branch_tops [list [lindex $::bank_lines [string range $region 4 end]] $top]
        } else {
            lappend tops $top
        }
        puts "pre_cts: $port $region tree with [llength $level] buffers at level one and [expr {$depth + 1}] levels"
    }
    if {[llength $tops] > 1} {
        set tops [list [::tree_node $port $tops 1]]
    }

    # The port 0 branch hangs on the trunk, once it is built (below)
    if {[llength $branch_tops]} {
        dict set port0_branches $port $branch_tops
    }
    [lindex $tops 0 0] disconnect
    [lindex $tops 0 0] connect $port_net
}

# Run a trunk from each clock pin to the top of its tree
# Sign-off drives every port from a buf_2, so a clkbuf_16 beside the pin
# takes the port. Further clkbuf_16 stand every 800 um along the trunk on
# met3 and met4. The tree builder then sees a finished tree on the trunk's
# last net.
set trunk_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set trunk_step $::clock_step
foreach port {clk axil_clk} {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set leaves [::sink_list $port_net ""]
    lassign [::centre $leaves] centre_x centre_y
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {[$box xMax] + 20000}]
    set y [$box yMin]

    # Walk across, then along, to the centre
    set points [list [list $x $y]]
    while {abs($centre_x - $x) + abs($centre_y - $y) > $trunk_step} {
        set step $trunk_step
        set dx [expr {$centre_x - $x}]
        if {abs($dx) > 0} {
            set move [expr {min(abs($dx), $step)}]
            set x [expr {$x + ($dx > 0 ? $move : -$move)}]
            set step [expr {$step - $move}]
        }
        set dy [expr {$centre_y - $y}]
        if {$step > 0 && abs($dy) > 0} {
            set move [expr {min(abs($dy), $step)}]
            set y [expr {$y + ($dy > 0 ? $move : -$move)}]
        }
        lappend points [list $x $y]
    }

    set upstream $port_net
    set index 0
    foreach point $points {
        set name [expr {$index == 0 ? "${port}_root_buffer" : "${port}_trunk_buffer_$index"}]
        set buffer [odb::dbInst_create $block $trunk_master $name]
        set net [odb::dbNet_create $block [expr {$index == [llength $points] - 1 ? "${port}_trunk" : "${port}_trunk_net_$index"}]]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm X] connect $net
        ::place_at $buffer $point
        set upstream $net
        incr index
    }
    foreach sink $leaves {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $upstream
    }
    puts [format "pre_cts: %s trunk of %d buffers to (%.0f, %.0f) um" \
        $port [llength $points] [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0}]]

    # Hang the port 0 branch on the trunk buffer nearest the gap's column
    if {[dict exists $port0_branches $port]} {
        set nearest ""
        for {set i 0} {$i < [llength $points]} {incr i} {
            set x [lindex $points $i 0]
            if {$nearest eq "" || abs($x - $gap_x) < abs([lindex $points $nearest 0] - $gap_x)} {
                set nearest $i
            }
        }
        set name [expr {$nearest == 0 ? "${port}_root_buffer" : "${port}_trunk_buffer_$nearest"}]
        lassign [lindex $points $nearest] start_x start_y
        set count [::branch_chain $port [dict get $port0_branches $port] $gap_x $start_x $start_y \
            [[[$block findInst $name] findITerm X] getNet]]
        puts [format "pre_cts: %s port 0 branch hangs on %s at (%.0f, %.0f) um through a chain of %d buffers" \
            $port $name [expr {$start_x / 1000.0}] [expr {$start_y / 1000.0}] $count]
    }
}
global_connect
detailed_placement

# Buffer the clock gates' enables
# A gate's enable now reaches every clone. Without repair the widest
# enable drove 54 clones with 18 ns of slew at ss.
estimate_parasitics -placement
repair_design
detailed_placement
