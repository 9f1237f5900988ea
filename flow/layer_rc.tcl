# Wire parasitics for estimates

# Slow corner
# Resistance is that of the kit's max extraction rules at minimum width,
# which sign-off extracts the slow corner with. The platform's figures are
# 0.893 ohm per um on met1 and met2 and 0.157 on met3 and met4, against
# 1.665 and 0.232 here, and route-7 lost 0.86 ns of setup from global route
# to sign-off with them. Capacitance is the platform's plus 18%: on release
# 1.1 sign-off's extraction of the failing paths' nets above 10 fF ran 1.08
# to 1.18 times their global-route estimate at the median, with the
# platform's figures plus 6%, and the estimate now takes the middle of that
# range.
foreach {layer resistance capacitance} {
    li1  7.176e-02 1.499e-04
    met1 1.665e-03 1.72375e-04
    met2 1.665e-03 1.36233e-04
    met3 2.32e-04  2.14962e-04
    met4 2.32e-04  1.48128e-04
    met5 1.781e-05 1.54087e-04
} {
    set_layer_rc -corner slow -layer $layer -resistance $resistance -capacitance [expr {$capacitance * 1.18}]
}
foreach {via resistance} {mcon 9.3e-3 via 4.5e-3 via2 3.41e-3 via3 3.41e-3 via4 0.38e-3} {
    set_layer_rc -corner slow -via $via -resistance $resistance
}

# Fast corner
# The platform's nominal figures, which leave hold a little optimistic
# against the min rules; the flow's hold margin covers that.
foreach {layer resistance capacitance} {
    li1  7.176e-02 1.499e-04
    met1 8.929e-04 1.72375e-04
    met2 8.929e-04 1.36233e-04
    met3 1.567e-04 2.14962e-04
    met4 1.567e-04 1.48128e-04
    met5 1.781e-05 1.54087e-04
} {
    set_layer_rc -corner fast -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {via resistance} {mcon 9.249146e-3 via 4.5e-3 via2 3.368786e-3 via3 0.376635e-3 via4 0.0058e-3} {
    set_layer_rc -corner fast -via $via -resistance $resistance
}

# Estimate signal wires on met1 and clock wires on met3
foreach corner {slow fast} {
    set_wire_rc -corner $corner -signal -layer met1
    set_wire_rc -corner $corner -clock -layer met3
}
