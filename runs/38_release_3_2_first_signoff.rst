Release 3.2: first sign-off
===========================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit de8d57b,
the first commit with both mends of release 3.2 (the commit to a prepared
gate and the clear of the clk_dsp domain on clock edges) and the reset
synchroniser's fix for a reset over one edge. It rebuilt release 3.0's final
DEF (``make release-def RELEASE=ojai_mpt-3.0``: PASS) and release 2.1's
synthesised netlist, built the block from nothing and ran the sign-off::

   PASS  crossings    7 of 7 items passed, 104 s
   PASS  slack        36 of 36 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  coverage     3 of 3 items passed, 137 s
   PASS  frozen       4 of 4 items passed, 213 s
   PASS  gatesim      24 of 24 items passed, 251 s
   PASS  power        4 of 4 items passed, 297 s
   PASS  rtl          7 of 7 items passed, 443 s
   PASS  mutants      2 of 2 items passed, 451 s
           note: survivor 111 (control): rtl/ojai_lane.v:97: u_lane0.partial_discard is never reset
   PASS  drc          3 of 3 items passed, 650 s
   PASS  lvs          14 of 14 items passed, 665 s
   SIGNOFF PASS ojai_mpt: 31 passed; not applicable: levels, faults, record

Every check passed in both modes at every corner: setup +0.433 ns at the
slow corner (``snap_data[37]`` to ``u_snap_port.pin_data[37]``), hold
+0.064 ns at the fast corner, 33.29 mW on the workload run against the goal
of 37.0 mW, 40,788 synthesised cells, static drop 0.087% on VDD and 0.091%
on VSS, and the ports, pins, pin order and outline of release 3.0. The
crossings check finds ``rst_dsp_n`` on the two listed synchroniser stages
alone; the new registers behind them (``clear1``, ``clear2``, ``open``,
``owed``, ``applied``) are clk_dsp logic. Lines 98.3% and branches 98.4% are covered: the
locked testbench never commits a track with a prepared gate, so the drop's
lines in the sequencer are among the 19 lines it leaves. Mutant 111 of the
first draw is release 3.1's survivor 112 renumbered, shown unobservable by
the ``lane_discard_reset`` proof. The final DEF's md5 was
d89df4e8c215...

Own checks and fix
------------------

* ``stage-drift``: one endpoint over the placement band. The snapshot input
  to ``u_snap_port.pin_data[37]`` lost 0.754 ns from placement to sign-off
  against the band of 0.741 ns. Its hold cell, sized at the tree stage on
  estimated wires, was a ``dlygate4sd3`` that left 0.21 ns of hold at the
  fast corner where the other snapshot inputs keep about 0.11 ns::

     placement             200           0.754     0.741     1  u_snap_port.pin_data[37]$_DFF_P_/D

  The change-order stage now gives each hold cell on the 200 worst setup
  endpoints the next shorter delay where hold keeps 0.05 ns in both modes,
  and the check takes that stage's report for the routed row (commit
  1b2c124). On the new layout it trims 40 cells, the drift falls to 0.499
  ns, setup rises to +0.473 ns and hold falls to +0.056 ns in the flow's
  timing (run 39).
* ``table-reset-check``: not run, since its script was committed after
  de8d57b.
* RC correlation (pending): p95 37.7% of the placement estimate and 28.1% of
  the global route's, against 15%.

Every other own check passed, among them ``clear-timing`` at both corners,
the four-state reset check and the scan shift simulation.
