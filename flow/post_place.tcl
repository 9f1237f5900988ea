# After global placement

set block [ord::get_db_block]

# Find the notch corner, the outline vertex inside the die's bounding box
set die [$block getDieArea]
set outline [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$outline size]} {incr i} {
    set point [$outline get $i]
    if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
        set notch_x [$point getX]
        set notch_y [$point getY]
    }
}

# Set the band's seed registers free for legalization
set released 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [regexp {^g_(window|beam)\\\[} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "post_place: released $released band registers"

# Buffer every SRAM output beside its pin
# A data output drives one buffer at its pin, so its load is the buffer
# alone and the wire to the read register is driven from the core's cells.
# The buffers and the nets from the pins are kept from later repair once
# the buffers' supplies are connected, since global_connect skips an
# instance that is kept. Repair stops (RSZ-3006) when it must buffer in
# front of a kept buffer on a net that is not kept.
set sram_buffers {}
set sram_pins {}
set sram_buffer [lindex [get_lib_cells */sky130_fd_sc_hd__buf_8] 0]
set buffered 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        incr buffered
        set buffer [insert_buffer -net [get_nets -of_objects [get_pins $name]] -buffer_cell $sram_buffer \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name sram_out -net_name sram_out_net]
        lappend sram_buffers $buffer
        lappend sram_pins $name
    }
}
puts "post_place: $buffered SRAM outputs buffered at their pins"

# Swap in the scan flops and stitch the chains
source [file join [file dirname [info script]] scan.tcl]

# Move cells out of the notch
# The placer treats the notch's blockage as density only and leaves a few
# repair buffers in it, and a scan flop is wider than the flop it replaces.
# Each cell in the notch moves to its nearer edge, and detailed placement
# legalizes it with the rest.
set moved 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] || [$box xMax] <= $notch_x || [$box yMax] <= $notch_y} {
        continue
    }
    set left [expr {$notch_x - [$box getDX]}]
    set down [expr {$notch_y - [$box getDY]}]
    if {[$box xMin] - $left < [$box yMin] - $down} {
        $inst setLocation $left [$box yMin]
    } else {
        $inst setLocation [$box xMin] $down
    }
    incr moved
}
puts "post_place: moved $moved cells out of the notch"

# Connect the supply pins of the buffers that placement repair added
global_connect
foreach buffer $sram_buffers {
    set_dont_touch $buffer
}
foreach pin $sram_pins {
    set_dont_touch [get_nets -of_objects [get_pins $pin]]
}
