# Wire length of a net by layer

# Sum wire length by layer
# Routed lengths come from the detailed wires (source wires or routed),
# guide lengths from the global route's boxes, one gcell wide, less that
# width (source guides or grt). Any other source gives zero lengths.
proc net_lengths {net source} {
    set lengths [dict create li1 0.0 met1 0.0 met2 0.0 met3 0.0 met4 0.0 met5 0.0 other 0.0]
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    if {$source in {wires routed}} {
        set wire [$net getWire]
        if {$wire eq "NULL" || $wire eq ""} {
            return $lengths
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set last ""
        while {1} {
            set opcode [$decoder next]
            if {$opcode == $odb::dbWireDecoder_END_DECODE} {
                break
            } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint] 0 1]
                if {$last ne ""} {
                    set layer [[$decoder getLayer] getName]
                    if {![dict exists $lengths $layer]} {
                        set layer other
                    }
                    set step [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($scale)}]
                    dict set lengths $layer [expr {[dict get $lengths $layer] + $step}]
                }
                set last $point
            } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set last ""
            }
        }
    } elseif {$source in {guides grt}} {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set layer [[$guide getLayer] getName]
            if {![dict exists $lengths $layer]} {
                set layer other
            }
            set step [expr {abs(([$box xMax] - [$box xMin]) - ([$box yMax] - [$box yMin])) / double($scale)}]
            dict set lengths $layer [expr {[dict get $lengths $layer] + $step}]
        }
    }
    return $lengths
}
