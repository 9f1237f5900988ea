# Layer figures of the clock nets, for the trim on the global routes
#
# The global-route estimate takes each layer's figures, which the flow sets
# for the signal nets (the platform's capacitance plus 18%, fitted on
# release 1.1's failing paths). Against sign-off's extraction of route-12's
# clock nets those put met3 about 20% high and met4 about 13% low in
# capacitance, so that routed, the tree's met4 legs came later and its met3
# legs earlier than the global routes said. The trim after global routing
# measures the tree with the figures fitted by scripts/clock_wire_rc.py on
# those nets (met1 and met2 from the leaf nets, which run 82% on them, met3
# and met4 from the nets above), and then sets the flow's figures again.
proc ::clock_layer_rc {} {
    foreach {corner layer resistance capacitance} {
        slow met1 1.83e-3 1.80e-4
        slow met2 1.83e-3 1.80e-4
        slow met3 2.56e-4 2.06e-4
        slow met4 2.65e-4 2.01e-4
        fast met1 1.10e-3 1.45e-4
        fast met2 1.10e-3 1.45e-4
        fast met3 1.51e-4 1.71e-4
        fast met4 1.60e-4 1.71e-4
    } {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
    }
}
