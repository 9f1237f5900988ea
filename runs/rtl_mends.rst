Runs of the RTL mends
=====================

Main's RTL mends two faults of release 1.3 (design review rows R94 and R95).
The register slave now completes a transfer only where READY and VALID are
high together, and the scheduler's spare pick gives a tie of age class to the
bank with more pending requests. Both go into one new layout, a clean
``make signoff`` from an empty build folder. Three such runs were started at
12 threads. The first two were stopped on their timing, and the third
stopped in global routing on congestion. No layout of main's RTL has
been signed off, so release 1.3 stays the release.

Runs
----

=========== ======= ============================ ===============================================
Run         Commit  Stopped at                   Cause
=========== ======= ============================ ===============================================
mend-1      315ec17 start of the clock tree      worst slack -4.70 ns at ss after placement, at
                                                 ``u_sched.candidate_depth[0]``: the count of
                                                 the two oldest classes ran through seven full
                                                 adders after the class detection
mend-2      b17ac0b global routing, in the       -1.090 ns over 330 endpoints before the stock
                    stage's own repairs          repair, -0.266 ns after it, -0.67 ns after the
                                                 clock trim on the global routes and -1.03 ns
                                                 after the slew repair, worst at
                                                 ``u_sched.underrun_event``, ``spare_candidate``
                                                 and ``pending``
mend-3      64b3ba7 global routing, in the       GRT-0232 (routing congestion too high) in the
                    stock slew repair            incremental routes of the stock slew repair,
                                                 after 81,000 of its nets; see below
=========== ======= ============================ ===============================================

Mend-1 counted, for each bank, the requests due no later than its spare
candidate, behind the first stage's class detection. Mend-2 counted every
pending request of the bank from the table's registers as a thermometer
code, which the first stage forms in 4.4 ns, but compared the counts inside
the second stage's spare pick, ahead of the issue and drop logic. Mend-3
ranks each pair of banks by the counts in the first stage and registers the
ranking, so that the pick only ANDs it with the tie of age class.

The table gives the scheduler's latest arrivals at ss on the flat synthesized
netlist of each commit, timed with the functional constraints, ideal clocks
and no wires (OpenSTA on the flow's synthesis result). The netlist of
5030b10 is release 1.3's RTL.

===================== ============ ============ ============
Endpoint              5030b10      b17ac0b      64b3ba7
===================== ============ ============ ============
underrun_event        6.01 ns      not timed    6.14 ns
pending               6.53 ns      not timed    6.31 ns
spare_candidate       6.58 ns      not timed    6.47 ns
bank_spare_enable     4.70 ns      4.77 ns      4.65 ns
backlog or busier     none         4.41 ns      5.70 ns
synthesized cells     84,594       86,925       86,653
===================== ============ ============ ============

Mend-3
------

Its placement ends with no setup violation at the flow's estimate (worst
slack 0.00 ns, total 0.00 ns), as did mend-2's. The clock tree stage's trim
padded to 6.200 ns with 629 and 417 delay buffers in its two passes
(release 1.3: 593 and 169), and its log reads::

    post_cts: trimmed clk 10199 sinks, arrival 5.955 / 6.023 / 6.157 / 6.346 ns (min, 5%, median, max)
    post_cts: trimmed axil_clk 1757 sinks, arrival 5.988 / 6.056 / 6.160 / 6.282 ns (min, 5%, median, max)

Its global route had no overflow (43.8% of the met1 to met4 resources,
9,580,346 um). The stock slew repair that follows (``repair_design -cap_margin
30 -slew_margin 30``) then stopped the stage after 34 min 49 s::

    81000 |     +0.5% |    1347 |     380 |           358 |     35941
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

This is the stop of route-14b and route-14d (``runs/route_14.rst``, review
row R93), whose trims had also padded more branches than route-13's. The
clock tree stage here padded 1,046 branches against release 1.3's 762,
since the scheduler's added cells move the tree's sinks, and the trim's
pads crowd the band's global grid. The next run must keep the trim's pad
count near release 1.3's or give the slew repair's incremental routes room,
and it has not been tried.

What was not run
----------------

No run of main's RTL reached detailed routing, the ECO stage or the sign-off
run, so setup and hold after routing, power, the clock-tree check and the
hand-off views of the mended design are not known. The cell count of every
commit above misses sign-off's bar of 57,000 cells (``signoff/pending``).
