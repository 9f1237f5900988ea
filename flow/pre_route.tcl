# Before global routing

source [file join [file dirname [info script]] tie_padding.tcl]

# Derate every routing layer by the platform's 20%
# With 45% and 35% held back on met1 and met2, the band's overflow pushed
# the router over the SRAMs, where no track exists. At 20% the overflow on
# the same placement halved (24,147 against 54,493 after five iterations).
set_global_routing_layer_adjustment met1-met4 0.2
