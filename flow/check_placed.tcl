# Placed design checks

set placed $::env(RESULTS_DIR)/3_3_place_gp.odb
set failures {}

proc fail {item text} {
    global failures
    lappend failures $item
    puts "check_placed: FAIL $item: $text"
}

# Load the placed database with both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {![file exists $placed]} {
    puts "check_placed: FAIL, $placed is missing"
    exit 1
}
read_db $placed
set block [ord::get_db_block]
puts "check_placed: [llength [$block getInsts]] instances in $placed"

# Apply a case of faults, when one is named
if {[info exists ::env(PLACED_CASE)] && $::env(PLACED_CASE) ne ""} {
    puts "check_placed: applying $::env(PLACED_CASE)"
    source $::env(PLACED_CASE)
}

# Read the SDC as sign-off reads it, with scan_en held
# Every warning while reading means a name that matches nothing or a
# command that did not take, except the note on a derate over 2.0
# (STA-0469), which the SRAMs' slow-corner margin of 2.1 raises.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
utl::teeStringBegin
set status [catch {read_sdc $::env(SDC_FILE)} message]
set text [utl::teeStringEnd]
if {$status} {
    fail sdc "reading $::env(SDC_FILE) stopped: $message"
}
foreach line [split $text \n] {
    if {[regexp {\[(WARNING|ERROR) STA-} $line] && ![string match {*STA-0469*} $line]} {
        fail sdc $line
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
puts "check_placed: read $::env(SDC_FILE)"

# Find unclocked registers and unconstrained endpoints
utl::teeStringBegin
check_setup -verbose
set text [string trim [utl::teeStringEnd]]
if {$text ne ""} {
    fail constrained "check_setup reports problems"
}
puts "check_placed: check_setup done"

# Check the macros
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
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
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail macros "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macros "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail macros "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
            fail macros "$name overlaps [$other getName]"
        }
    }
}

puts "check_placed: [llength $macros] macros checked"

# Check the macros against fixed cells
set covered 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[$box xMax] > [$macro_box xMin] && [$box xMin] < [$macro_box xMax] && [$box yMax] > [$macro_box yMin] && [$box yMin] < [$macro_box yMax]} {
            if {[incr covered] <= 5} {
                fail macros "[$inst getName] lies on [$macro getName]"
            }
        }
    }
}
if {$covered > 5} {
    fail macros "[expr {$covered - 5}] more fixed cells lie on macros"
}

# Check the supply nets
# Cells are not legal yet after global placement, so the grid is checked
# on its own, and each macro for vias onto its supply pins.
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        fail grid "no net $net"
        continue
    }
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail grid "$net: $message"
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set vias 0
        if {$net ne "NULL"} {
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    if {[$shape isVia] && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                        incr vias
                    }
                }
            }
        }
        if {$vias == 0} {
            fail grid "[$inst getName]/[[$iterm getMTerm] getName] has no via from the grid"
        }
    }
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {[incr unconnected] <= 5} {
                fail grid "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
if {$unconnected > 5} {
    fail grid "[expr {$unconnected - 5}] more supply pins are not connected"
}
puts "check_placed: supply nets checked"

if {[llength $failures]} {
    puts "check_placed: FAIL ([llength $failures] items)"
    exit 1
}
puts "check_placed: PASS"
