# Before the clock tree

source [file join [file dirname [info script]] tie_padding.tcl]

# Move each clock gate onto its registers and upsize it
# Placement leaves some gates hundreds of microns from their registers, and
# a sdlclkp_1 driving that wire added up to 4 ns to its branch. On the
# registers' center the gate drives a short net to its own subtree, and
# legalization moves it to the nearest free site.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        continue
    }
    set x 0.0
    set y 0.0
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
            lassign [$iterm getAvgXY] found pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
            incr loads
        }
    }
    $inst swapMaster $gate_master
    if {$loads} {
        $inst setLocation [expr {round($x / $loads)}] [expr {round($y / $loads)}]
    }
    incr gates
}
detailed_placement
puts "pre_cts: $gates clock gates moved and upsized"

# Buffer each clock port at the pin
# Sign-off drives every port from a buf_2, which cannot drive the tree's
# first level across the die. A clkbuf_16 beside the pin becomes the root,
# and the tree builder continues from its output.
set root_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
foreach port {clk axil_clk} {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block $root_master ${port}_root_buffer]
    $buffer setLocation [expr {[$box xMax] + 20000}] [$box yMin]
    $buffer setPlacementStatus PLACED
    set root_net [odb::dbNet_create $block ${port}_root]
    $root_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm connect $root_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $root_net
    puts "pre_cts: $port drives [llength [$root_net getITerms]] pins through ${port}_root_buffer"
}
global_connect
