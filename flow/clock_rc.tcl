# Clock wire figures for the estimate of the tree
#
# The estimate takes these for every clock net above the leaf drivers; the
# nets that drive registers, macros or clock gates take the signal wires'
# figures, as the router and the estimator both count them as leaf nets.
# Fitted by scripts/clock_wire_rc.py on route-12's 1,185 upper clock nets
# of 20 um or more against sign-off's extraction: those nets ran 49% of
# their length on met3, 36% on met4 and 14% on met1 and met2, with
#
#     ss: 0.206 / 0.201 fF and 0.256 / 0.265 ohm per um on met3 / met4
#     ff: 0.171 / 0.171 fF and 0.151 / 0.160 ohm per um
#
# The figures before were met3's resistance with the signal nets' 18% more
# capacitance (0.254 fF and 0.232 ohm per um at ss), which put the upper
# levels' long nets 10 to 15% late against the routed tree and balanced
# the trim against it: the scheduler's registers, under the longest met3
# nets, came out 0.11 ns before the mean routed against 0.02 ns after it
# on the estimate.
foreach {corner resistance capacitance} {
    slow 2.60e-4 2.03e-4
    fast 1.55e-4 1.71e-4
} {
    set_wire_rc -corner $corner -clock -resistance $resistance -capacitance $capacitance
}
