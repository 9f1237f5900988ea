# Before detailed routing

# Rename instances that share a net's name
# A written netlist declares both in one scope, which simulators reject.
# Databases from the earlier clock hook, which named its root buffers after
# their nets, still carry such names.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        $inst rename ${name}_buffer
        incr renamed
    }
}
puts "pre_detail_route: renamed $renamed instances"
