# SRAM read-data nets

set views $::env(VIEW_DIR)
set odb $::env(NETS_ODB)
set sdc $::env(NETS_SDC)
set spef [expr {[info exists ::env(NETS_SPEF)] ? $::env(NETS_SPEF) : ""}]
set expected 384
set failures 0

proc fail {text} {
    global failures
    incr failures
    puts "sram_read_nets: FAIL $text"
}

# Load both corners as the flow does
# The slew is the worst over the corners, which is always the ss figure
# for these cells, and routed nets take sign-off's ss extraction.
foreach file [list $odb $sdc $spef] {
    if {$file ne "" && ![file exists $file]} {
        puts "sram_read_nets: FAIL, $file is missing"
        exit 1
    }
}
define_corners slow fast
foreach library {sky130_fd_sc_hd__ss_100C_1v60 sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C} {
    read_liberty -corner slow $views/$library.lib
}
foreach library {sky130_fd_sc_hd__ff_n40C_1v95 sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C} {
    read_liberty -corner fast $views/$library.lib
}
read_db $odb
set ::clock_tree_built 1
read_sdc $sdc
source [file join [file dirname [info script]] .. flow layer_rc.tcl]
set_propagated_clock [all_clocks]
puts "sram_read_nets: reading $odb"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Choose the wire lengths and parasitics
# A routed database is read from its wires and the extraction, one after
# global routing from its guides and the global-route estimate.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        lappend srams $inst
    }
}
if {[llength $srams] == 0} {
    puts "sram_read_nets: FAIL, $odb holds no SRAM"
    exit 1
}
set first_net [[[lindex $srams 0] findITerm {dout0[0]}] getNet]
if {$first_net eq "NULL"} {
    puts "sram_read_nets: FAIL, [[lindex $srams 0] getName]/dout0\[0\] is not connected"
    exit 1
}
if {[$first_net getWire] ne "NULL"} {
    set source wires
    if {$spef eq ""} {
        puts "sram_read_nets: FAIL, a routed database needs the ss extraction (NETS_SPEF)"
        exit 1
    }
    read_spef -corner slow $spef
} elseif {[llength [$first_net getGuides]] > 0} {
    set source guides
    estimate_parasitics -global_routing
} else {
    puts "sram_read_nets: FAIL, $odb holds neither wires nor global-route guides"
    exit 1
}
puts "sram_read_nets: lengths from the $source"

# Apply a case of faults, when one is named
if {[info exists ::env(NETS_CASE)] && $::env(NETS_CASE) ne ""} {
    puts "sram_read_nets: applying $::env(NETS_CASE)"
    source $::env(NETS_CASE)
}

# Find the read-data pins
set pins {}
foreach bank $srams {
    foreach iterm [$bank getITerms] {
        if {[regexp {^dout[01]\[\d+\]$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm
        }
    }
}
puts "sram_read_nets: [llength $pins] connected read-data pins"
if {[llength $pins] != $expected} {
    fail "[llength $pins] connected read-data pins, expected $expected"
}
if {[llength $pins] == 0} {
    exit 1
}

# Measure a net from its driver to its loads
# A guide spans whole GCells, so its length counts from the centre of its
# first GCell to the centre of its last, and a net within one GCell reads 0.
proc net_length {net source} {
    if {$source eq "wires"} {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            return -1
        }

        # Add up the segments, each less its width
        set paths [odb::new_dbWirePathItr]
        set path [odb::new_dbWirePath]
        set path_shape [odb::new_dbWirePathShape]
        $paths begin $wire
        set length 0
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {![$shape isVia]} {
                    incr length [expr {abs([$shape getDX] - [$shape getDY])}]
                }
            }
        }
        return $length
    }
    set grid [[ord::get_db_block] getGCellGrid]
    set tile [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set span [expr {max([$box dx], [$box dy]) - $tile}]
        if {$span > 0} {
            incr length $span
        }
    }
    return $length
}

# Tell whether an instance is a buffer or an inverter
proc is_repeater {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq ""} {
        return 0
    }
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

# Follow the repeaters from a net to the first other cells
# Returns the most repeaters on any path and the input pin at its end.
proc repeaters_after {net depth} {
    set most $depth
    set end ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match *__diode* [[$inst getMaster] getName]]} {
            continue
        }
        if {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [repeaters_after [$output getNet] [expr {$depth + 1}]] count pin
                    if {$count > $most || $end eq ""} {
                        set most $count
                        set end $pin
                    }
                }
            }
        } elseif {$end eq ""} {
            set end "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return [list $most $end]
}

# List every net
# The flow names the buffer at each pin sram_out, and any other first cell
# is a repeater that repair put between them.
set rows {}
foreach iterm $pins {
    set net [$iterm getNet]
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    regexp {g_bank\D*(\d+)} $pin -> bank
    set name [[$iterm getMTerm] getName]
    set loads {}
    foreach load [$net getITerms] {
        if {$load ne $iterm} {
            lappend loads $load
        }
    }
    if {[llength $loads] != 1} {
        fail "bank $bank $name drives [llength $loads] pins, expected one"
        continue
    }
    set load [lindex $loads 0]
    set first [$load getInst]
    if {![string match sram_out* [$first getName]]} {
        fail "bank $bank $name drives [$first getName] ahead of its SRAM output buffer"
    }
    set length [net_length $net $source]
    if {$length < 0} {
        fail "bank $bank $name is not routed"
        continue
    }
    set first_slew [get_property [get_pins "[$first getName]/[[$load getMTerm] getName]"] slew_max]
    lassign [repeaters_after $net 0] buffers end
    set end_slew [get_property [get_pins $end] slew_max]
    lappend rows [list $bank $name [expr {$length / double($dbu)}] [$first getName] \
        [string map {sky130_fd_sc_hd__ ""} [[$first getMaster] getName]] $first_slew $buffers $end $end_slew]
}

# Print the table
set format "%-4s %-10s %9s %-18s %-16s %8s %7s %-52s %8s"
puts [format $format Bank Pin "Length um" "First cell" Master "Slew ns" Buffers "Next other cell" "Slew ns"]
set worst_length {0 ""}
set worst_slew {0 ""}
set worst_end_slew {0 ""}
set chains 0
foreach row [lsort -dictionary -index 1 [lsort -integer -index 0 $rows]] {
    lassign $row bank name length first master first_slew buffers end end_slew
    puts [format $format $bank $name [format %.1f $length] $first $master [format %.3f $first_slew] \
        $buffers $end [format %.3f $end_slew]]
    if {$length > [lindex $worst_length 0]} {
        set worst_length [list $length "bank $bank $name"]
    }
    if {$first_slew > [lindex $worst_slew 0]} {
        set worst_slew [list $first_slew "bank $bank $name at $first"]
    }
    if {$end_slew > [lindex $worst_end_slew 0]} {
        set worst_end_slew [list $end_slew "bank $bank $name at $end"]
    }
    if {$buffers > 1} {
        incr chains
    }
}

# Summarize
puts [format "sram_read_nets: %d nets, worst length %.1f um (%s), worst slew %.3f ns (%s)" \
    [llength $rows] {*}$worst_length {*}$worst_slew]
puts [format "sram_read_nets: worst slew at the next other cell %.3f ns (%s), %d nets with more than one buffer" \
    {*}$worst_end_slew $chains]
if {$failures > 0} {
    puts "sram_read_nets: FAIL ($failures found)"
    exit 1
}
puts "sram_read_nets: PASS"
