# Scan insertion

set block [ord::get_db_block]
set db [ord::get_db]
set chains 8
set register_chain 7
set prefix sky130_fd_sc_hd__

# Find the clock port that a clock pin hangs from
# The walk goes up through clock gates and buffers to a port.
proc clock_source {iterm} {
    set net [$iterm getNet]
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

# Point on a Hilbert curve of 2^order cells a side
proc hilbert_index {order x y} {
    set side [expr {1 << $order}]
    set index 0
    for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Swap every flop for its scan twin
# The twin keeps the name, place and nets, so the SDC and the placement
# still hold. dbInst swapMaster refuses masters with other pins.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp "^${prefix}(df\[a-z\]+)_(\[0-9\]+)\$" $master -> kind drive]} {
        continue
    }
    set twin [$db findMaster ${prefix}s${kind}_$drive]
    if {$twin eq "NULL"} {
        error "scan: $master has no scan twin"
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Find the scan enable behind its port buffers
set scan_enable [[$block findBTerm scan_en] getNet]
while {[llength [$scan_enable getITerms]] == 1} {
    set inst [[lindex [$scan_enable getITerms] 0] getInst]
    if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
        break
    }
    set scan_enable [[$inst findITerm X] getNet]
}
puts "scan: scan enables hang from net [$scan_enable getName]"

# Sort the scan flops by clock domain
set flops [dict create clk {} axil_clk {}]
set second_stage {}
foreach inst [$block getInsts] {
    if {![string match ${prefix}sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_source [$inst findITerm CLK]]
    if {![dict exists $flops $domain]} {
        error "scan: [$inst getName] is clocked from '$domain'"
    }
    set name [$inst getName]
    if {[regexp {^(.*\.stage)\\\[0\\\](.*)$} $name -> head tail]} {
        set partner [$block findInst "$head\\\[1\\\]$tail"]
        if {$partner eq "NULL"} {
            error "scan: synchronizer $name has no second stage"
        }
        dict set second_stage $inst $partner
        continue
    }
    dict lappend flops $domain $inst
}
dict for {first partner} $second_stage {
    set index [lsearch -exact [dict get $flops clk] $partner]
    set domain clk
    if {$index < 0} {
        set domain axil_clk
        set index [lsearch -exact [dict get $flops axil_clk] $partner]
    }
    dict set flops $domain [lreplace [dict get $flops $domain] $index $index]
}

# Order each domain along a Hilbert curve over the die
# A synchronizer's second stage follows its first at once, so that no
# chain ends on a first stage and its output feeds only the second.
set die [$block getDieArea]
set order 8
set cell_size [expr {max([$die dx], [$die dy]) / double(1 << $order) + 1}]
proc curve_order {insts order cell_size} {
    set keyed {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set index [hilbert_index $order [expr {int($x / $cell_size)}] [expr {int($y / $cell_size)}]]
        lappend keyed [list $index $x $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}
foreach domain {clk axil_clk} {
    set ordered {}
    set domain_flops [dict get $flops $domain]
    foreach first [dict keys $second_stage] {
        if {[clock_source [$first findITerm CLK]] eq $domain} {
            lappend domain_flops $first
        }
    }
    foreach inst [curve_order $domain_flops $order $cell_size] {
        lappend ordered $inst
        if {[dict exists $second_stage $inst]} {
            lappend ordered [dict get $second_stage $inst]
        }
    }
    dict set flops $domain $ordered
}

# Cut the clk domain into seven chains of equal length
# A cut never falls between the two stages of a synchronizer.
set chain_flops {}
set core_flops [dict get $flops clk]
set core_chains [expr {$chains - 1}]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set end [expr {round(double($chain + 1) * [llength $core_flops] / $core_chains)}]
    if {$end < [llength $core_flops] && [dict exists $second_stage [lindex $core_flops [expr {$end - 1}]]]} {
        incr end
    }
    lappend chain_flops [lrange $core_flops $start [expr {$end - 1}]]
    set start $end
}
lappend chain_flops [dict get $flops axil_clk]

# Add a port buffer beside a scan port
proc port_buffer {block bterm master} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set name [string map {[ _ ] {}} [$bterm getName]]
    set inst [odb::dbInst_create $block $master ${name}_buffer]
    $inst setLocation [expr {[$box xMax] + 20000}] [$box yMin]
    $inst setPlacementStatus PLACED
    return $inst
}

# Stitch each chain from scan_in to scan_out
set port_master [$db findMaster ${prefix}buf_2]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $chain_flops $chain]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set buffer [port_buffer $block $scan_in $port_master]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$buffer findITerm X] connect $net

    foreach inst $members {
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
    }

    # Replace the RTL's tie on scan_out by the chain's last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {[string match ${prefix}conb_* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    set buffer [port_buffer $block $scan_out $port_master]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net

    set domain [expr {$chain == $register_chain ? "axil_clk" : "clk"}]
    puts "scan: chain $chain, $domain, [llength $members] flops"
    puts $report "chain $chain $domain [llength $members]"
    foreach inst $members {
        puts $report "  [$inst getName]"
    }
}
close $report

# Buffer the scan enables by location
# Consecutive flops of a chain lie close together, so each run of 40 gets
# a leaf buffer and each run of 16 leaves a branch buffer. Left as one net
# of 11,000 pins, the enable held repair_design for many minutes.
# The buffer starts on the load nearest the loads' center, since the center
# itself can fall on a macro or in the notch. Legalization moves it aside.
proc centered_buffer {block master name insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x / double([llength $insts])}]
        set y [expr {$y + $inst_y / double([llength $insts])}]
    }
    set nearest ""
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $inst
            set best $distance
        }
    }
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}[$nearest getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $net
    return $buffer
}
set leaf_master [$db findMaster ${prefix}buf_4]
set branch_master [$db findMaster ${prefix}buf_8]
set leaves {}
foreach members $chain_flops {
    for {set first 0} {$first < [llength $members]} {incr first 40} {
        set group [lrange $members $first [expr {$first + 39}]]
        set leaf [centered_buffer $block $leaf_master scan_enable_leaf_[llength $leaves] $group]
        foreach inst $group {
            [$inst findITerm SCE] connect [[$leaf findITerm X] getNet]
        }
        lappend leaves $leaf
    }
}
set branches 0
for {set first 0} {$first < [llength $leaves]} {incr first 16} {
    set group [lrange $leaves $first [expr {$first + 15}]]
    set branch [centered_buffer $block $branch_master scan_enable_branch_$branches $group]
    foreach leaf $group {
        [$leaf findITerm A] connect [[$branch findITerm X] getNet]
    }
    [$branch findITerm A] connect $scan_enable
    incr branches
}
puts "scan: scan enable tree of $branches branch and [llength $leaves] leaf buffers"

