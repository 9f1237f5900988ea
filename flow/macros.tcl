# SRAM placement

# Banks 0 to 2 form row A above the beam band, banks 3 to 5 row B above it.
# Every bank is mirrored (MX) so that port 1, the read port, faces the band.
set left_channel 250.0
set macro_gap 60.0
set band_height 330.0
set row_gap 280.0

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
set top_a [expr {$top_pitch * round(($core_y + $band_height + $macro_height - $top_offset) / $top_pitch) + $top_offset}]
set top_b [expr {$top_a + $top_pitch * ceil(($macro_height + $row_gap) / $top_pitch)}]
set row_y [list [expr {$top_a - $macro_height}] [expr {$top_b - $macro_height}]]

# Place the banks left to right on the site grid
# The left channel rounds down to the grid and every gap rounds up, so no
# gap falls below its minimum.
# place_macro would move them to align a few pins with the tracks, which
# breaks the grid above, so the database places them.
set column_x [list [expr {$core_x + $site_width * floor($left_channel / $site_width)}]]
for {set column 1} {$column < 3} {incr column} {
    set sites [expr {ceil(([lindex $column_x end] + $macro_width + $macro_gap - $core_x) / $site_width - 1e-6)}]
    lappend column_x [expr {$core_x + $site_width * $sites}]
}
dict for {bank inst} $banks {
    set x [lindex $column_x [expr {$bank % 3}]]
    set y [lindex $row_y [expr {$bank / 3}]]
    $inst setOrient MX
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "macros: bank %d at (%.2f, %.2f) MX" $bank $x $y]
}

# Keep logic out of the channels between banks of a row
# The placer would fill them, and global routing then overflows at their
# mouths. Soft blockages leave room for repair buffers.
foreach y $row_y {
    for {set column 0} {$column < 2} {incr column} {
        set left [[[dict get $banks $column] getBBox] xMax]
        set right [[[dict get $banks [expr {$column + 1}]] getBBox] xMin]
        set blockage [odb::dbBlockage_create $block $left [expr {round($y * $dbu)}] $right [expr {round(($y + $macro_height) * $dbu)}]]
        $blockage setSoft
    }
}
