Release 3.1: first sign-off
===========================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 41d03de,
the first commit with every power change (P1 to P9) and the configuration of
release 3.1. It rebuilt release 3.0's final DEF (``make release-def
RELEASE=ojai_mpt-3.0``: PASS, md5 eed0f86d...) and release 2.1's synthesised
netlist, built release 3.1 from nothing and ran the sign-off::

   FAIL  rebuilt      0 of 4 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 243 s
   PASS  power        4 of 4 items passed, 289 s
   PASS  mutants      2 of 2 items passed, 504 s
           note: survivor 112 (control): rtl/ojai_lane.v:97: u_lane0.partial_discard is never reset
   SIGNOFF FAIL ojai_mpt (not signed off): 29 passed; failed: rebuilt

Every other check passed in both modes at every corner: setup +0.376 ns at
the slow corner, hold +0.060 ns at the fast corner, 33.43 mW on the workload
run against the goal of 37.0 mW, 39,822 synthesised cells, and the frozen
ports, pins, pin order and outline of release 3.0. The final DEF's md5 is
8231c83dcd165a23f84274766b1a3d04.

Failures and fixes
------------------

* ``rebuilt``: the committed LEF, Liberty and spare list were release 3.0's.
  They were replaced by this run's (the LEF's pins and outline are 3.0's; only
  antenna areas of the pins differ), with the layout picture and congestion
  map.
* ``kept-write-netlist-sim`` (own check): the host calibration test read the
  handshake's flops by instance name, and P3 turned them from enable flops
  (``$_DFFE_PP_``) into gated ones (``$_DFF_P_``). It now reads the nets that
  those flops drive, which keep the register's name in every netlist; it
  passes on this run's final netlist and its failing run fails on release
  2.1's synthesised one.
* Mutant 112 of the first draw survived (19 of 20 control mutants, over the
  bar of 70%). It removes the reset of lane 0's ``partial_discard``, which then
  takes the reset stage's 0 on the next edge. The block's reset synchroniser
  holds a lane's reset over at least one edge, so the mutant cannot show at
  the ports; the proof ``lane_discard_reset`` shows it with the lane's reset
  through that synchroniser, and fails on a reset removed where it shows.
  A harness that let the reset pulse between two edges failed, as expected.
* RC correlation (own check, pending): p95 38.4% of the placement estimate
  and 27.8% of the global route's, against 15%.

The static drop rose from 0.091% (release 3.0, run 31) to 0.187%, far inside
its limit; the cause was not looked into.

The kit's extra DRC rules ran on this run's layout (DEF md5 above),
in a run of their own, and passed (run 36).
