Routing: global-route layer adjustments
=======================================

The routing stage routes signals and clocks on Metal2 to Metal5 and stops on
any global-route edge over capacity. With the adjustments that the IHP notes
give for large blocks (0.65 on Metal2, 0.5 on Metal3, 0.15 above) the router
ended with 27 tracks over on 23 edges, all at the lower west corner of the
track 0 macro, where the wires between the sequencer channel and the
weight-former channel pass through the 20 um halo::

   violation type: Vertical congestion
   comment: capacity:14 usage:16 congestion:2
   bbox = (1454.4000, 612.0000) - (1461.6000, 619.2000)

Detailed routing was clean regardless (0 violations after five iterations,
18 s on 8 threads), so the reserve on Metal2 and Metal3 was larger than the
router needed. Each setting below was judged at global route alone, on the
same tree database (06:21):

==========================  ======================  ================
Metal2 / Metal3 / above     Edges over capacity     Global-route WNS
==========================  ======================  ================
0.65 / 0.5 / 0.15           23 (27 tracks)          +0.258
0.6 / 0.45 / 0.15           4 (6 tracks)            not recorded
0.5 / 0.4 / 0.05            2                       not recorded
0.3 / 0.3 / 0.3             1                       not recorded
0.15 / 0.15 / 0.15          1                       not recorded
0.25 / 0.2 / 0.1            0                       met
0.2 / 0.2 / 0.2             0                       met
==========================  ======================  ================

A zero adjustment inside the side halos of the macros made it worse (85
edges), since those regions then lost the router's own spreading. The flow
uses 0.25 / 0.2 / 0.1. Global route takes about a second, detailed routing
15 to 30 s, and the whole stage 40 s.

Routed result on the sign-off build (extracted, sign-off view, no guard band):

==========================  =========================
Figure                      Value
==========================  =========================
Router violations           0
Antenna violations          0 (two sg13g2_antennanp)
WNS / TNS (slow)            +0.859 / 0
Hold (fast)                 +0.060
Global-route estimate WNS   -0.124 (sign-off view)
Cells / cell area           66,932 / 1,005,003 um2
Utilisation with macros     59%
==========================  =========================

The global-route estimate reads about 1 ns worse than extraction here, so
setup repair at global route is left out. The ECO stage found setup and hold
met and passed the routed files on unchanged.
