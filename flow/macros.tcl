# SRAM placement

# The banks stand in three rows of two at the left of the die, above the
# beam band, so that the band runs the whole width under them and the
# region under the notch is left to the address unit and the scheduler.
# Banks 0 and 1 form the lowest row, next to the band. Every bank is
# mirrored (MX) so that port 1, the read port, faces down towards the band.
# The top row ends 87 um below the core's top, which leaves room for the
# packer and the stream input.
set edge_margin 54.0
set macro_gap 54.0
set band_height 940.0
set row_gap 138.0

# Top edges sit 0.8 um above a multiple of 6.9 um, an offset that is known
# to route around these SRAMs, where others overflowed in global routing.
set top_pitch 6.9
set top_offset 0.8

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set site_width [expr {[[lindex [$block getRows] 0] getSpacing] / double($dbu)}]

# Find the banks by master
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        continue
    }
    if {![regexp {g_bank\D*(\d+)} [$inst getName] -> bank]} {
        error "SRAM [$inst getName] carries no bank number"
    }
    dict set banks $bank $inst
}
if {[dict size $banks] != 6} {
    error "found [dict size $banks] SRAMs, expected 6"
}

set master [[dict get $banks 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Put the rows on the 6.9 um grid
# Each gap rounds up, so that no gap falls below its minimum.
set top [expr {$top_pitch * ceil(($core_y + $band_height + $macro_height - $top_offset) / $top_pitch) + $top_offset}]
set row_y [list [expr {$top - $macro_height}]]
for {set row 1} {$row < 3} {incr row} {
    set top [expr {$top + $top_pitch * ceil(($macro_height + $row_gap) / $top_pitch)}]
    lappend row_y [expr {$top - $macro_height}]
}

# Put the columns on the site grid
# place_macro would move the banks to align a few pins with the tracks,
# which breaks the grid above, so the database places them.
set column_x [list [expr {$core_x + $site_width * ceil($edge_margin / $site_width)}]]
set sites [expr {ceil(([lindex $column_x 0] + $macro_width + $macro_gap - $core_x) / $site_width - 1e-6)}]
lappend column_x [expr {$core_x + $site_width * $sites}]

dict for {bank inst} $banks {
    set x [lindex $column_x [expr {$bank % 2}]]
    set y [lindex $row_y [expr {$bank / 2}]]
    $inst setOrient MX
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "macros: bank %d at (%.2f, %.2f) MX" $bank $x $y]
}

# Keep logic out of the vertical channels beside the banks
# Every wire between the band and the upper rows passes the lower rows in
# these channels: the gap between the two banks of a row and the margins at
# the left and right. The placer would fill them, and global routing then
# overflows there and runs wires over the banks. A soft blockage leaves room
# for repair buffers.
set channels [list \
    [list [$core xMin] [[[dict get $banks 0] getBBox] xMin]] \
    [list [[[dict get $banks 0] getBBox] xMax] [[[dict get $banks 1] getBBox] xMin]] \
    [list [[[dict get $banks 1] getBBox] xMax] [expr {[[[dict get $banks 1] getBBox] xMax] + round($edge_margin * $dbu)}]]]
foreach y $row_y {
    foreach channel $channels {
        lassign $channel left right
        set blockage [odb::dbBlockage_create $block $left [expr {round($y * $dbu)}] $right [expr {round(($y + $macro_height) * $dbu)}]]
        $blockage setSoft
    }
}
