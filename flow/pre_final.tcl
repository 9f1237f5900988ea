# Before the final report

# Keep the outline's own obstructions
# The flow deletes every routing obstruction before writing the DEF, but
# the database reserves those that it made for the notch of the L polygon
# and refuses to delete them (ODB-1111). They stay in the DEF.
if {[info commands ::odb::ouzel_obstruction_destroy] eq ""} {
    rename ::odb::dbObstruction_destroy ::odb::ouzel_obstruction_destroy
    proc ::odb::dbObstruction_destroy {obstruction} {
        if {[$obstruction isSystemReserved]} {
            return
        }
        ::odb::ouzel_obstruction_destroy $obstruction
    }
}
