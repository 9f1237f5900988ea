Global routing probes
=====================

route-2 stopped with the beam band's horizontal tracks exhausted. These
probes placed the netlist of 0e763bd with the committed flow, changing only
the floorplan and placement settings named below, then ran five iterations
of global routing on the legalized placement, before any clock tree. Each
figure is the total overflow of the router's final congestion report
(``GRT-0096``), so the probes compare with each other but not with
route-2's summed tile overflow.

======== ====== ======= ======= =========================== ========== ===========
Probe    Band   Channel Density Other                       Overflow   Wirelength
======== ====== ======= ======= =========================== ========== ===========
grt-base 300 um 60 um   0.50    route-2's placement         66,892     7.64 m
grt-c1   500 um 60 um   0.40                                96,276     8.51 m
grt-c2   550 um 60 um   0.35                                stopped    not read
grt-d1   500 um 100 um  0.40    control registers seeded    454,688    12.22 m
grt-d2   500 um 100 um  0.40                                125,905    8.95 m
grt-e1   360 um 220 um  0.50                                58,188     7.52 m
grt-e2   300 um 280 um  0.50                                54,493     7.53 m
grt-e2s  300 um 280 um  0.50    layers derated by 20% only  24,147     7.48 m
grt-f1   330 um 300 um  0.50                                49,743     7.52 m
grt-f2   300 um 280 um  0.50    one site of cell padding    132,144    not read
======== ====== ======= ======= =========================== ========== ===========

Band is the height of the beam band below bank row A, channel the space
between the two bank rows, and density the placer's target. grt-c2 stopped
in its second iteration with ``GRT-0228`` (edge usage 65,535 against a limit
of 3,000). A routability-driven placement of the e2 floorplan was stopped in
global placement to free the cores, so it has no figure.

What the probes show
--------------------

A taller band with a lower density (c1) cleared the band's horizontal
overflow, but the wires grew by 11% and the overflow moved into the 60 um
channel between the rows (up to 853 per 125 um square) and over the SRAMs.
In that placement the scheduler sat partly in the channel and partly above
row B, and 389 nets crossed row A, 122 of them the scheduler's entry ages.

Seeding the address unit's and scheduler's registers along the top of the
band (d1) spread the scheduler over 1.2 mm and multiplied the overflow by
seven. A channel of 220 to 300 um (e1, e2, f1) gave the scheduler and the
address unit one place between the banks that they drive, and the overflow
fell by a quarter. The remaining overflow is horizontal in the band, where
618 nets cross the band's middle (210 of them bank read data and 318 from
the address unit's and scheduler's select logic), and in the channel around
the scheduler.

Derating every layer by 20%, the platform's value, in place of 45% on met1
and 35% on met2 (e2s), halved the reported overflow on the same placement.
With the larger derating the router also pushed wires over the SRAMs, where
there is no track.

The flow now uses a band of 330 um, a channel of 280 um (row B's top edge
then stays 68 um below the notch's lower edge, where 300 um would leave
47 um) and the 20% derating.

Not settled
-----------

A full global route of e2 with the 20% derating still listed more than
20,000 overflowing tiles after 15 iterations, so no floorplan within the
lower part of the L converges. The band's logic at 16 beams needs about
twice the area that the plan's estimate of 38,000 cells gave it.
