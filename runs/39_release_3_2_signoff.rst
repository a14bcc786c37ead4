Release 3.2: sign-off
=====================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit e3174f9,
which adds to run 38's commit the change-order stage's hold-cell trim and its
views. It rebuilt release 3.0's final DEF (``make release-def
RELEASE=ojai_mpt-3.0``: PASS, md5 eed0f86d...) and release 2.1's synthesised
netlist, built release 3.2 from nothing and signed it off at clk_dsp
7.407 ns::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  crossings    7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 111 (control): rtl/ojai_lane.v:97: u_lane0.partial_discard is never reset
   PASS  drc          3 of 3 items passed
   PASS  lvs          14 of 14 items passed
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ojai_mpt: 31 passed; not applicable: levels, faults, record

Every check passed in both modes at every corner. The whole run took 24
minutes. The final DEF's md5 is aae61f539558f23658312e3d33914955, equal to
the flow's run on the same commit in the working copy.

==========================================  ==================  ==================
figure                                      run 35 (3.1)        run 39 (3.2)
==========================================  ==================  ==================
setup, slow corner                          +0.376 ns           +0.454 ns
hold, fast corner                           +0.060 ns           +0.064 ns
power on the workload run, typical corner   33.43 mW            33.28 mW
synthesised cells                           39,822              40,788
routed cells, of them spares                51,105, 1,134       51,654, 1,134
static IR drop, VDD and VSS                 0.100%, 0.187%      0.087%, 0.091%
lines and branches covered                  99.8%, 99.8%        98.3%, 98.4%
mutants, first draw                         30 of 30, 19 of 20  30 of 30, 19 of 20
==========================================  ==================  ==================

The worst setup path is now ``snap_req_ready`` to the request port's held
multiplexer (``u_snap_port.out_data[1]``), and the worst hold path a
calibration write word into the macro, as in release 3.1. Synthesis gives
966 cells more for the RTL of the two mends; the cells of each were not
counted apart. Power fell by 0.15 mW (flops 11.39 mW, memories 8.76 mW,
clock tree buffers 6.61 mW by ``scripts/power_table.py``). The locked
testbench never commits a prepared gate, so the drop's lines in the
sequencer are among the 19 lines that it leaves uncovered; the commit test
and the sequencer unit test run them. Mutant 111 is release 3.1's survivor
112 renumbered, which the ``lane_discard_reset`` proof covers.

Own checks
----------

The project's own layout checks passed but RC correlation:

* ``clear-timing``: the synchroniser's open register reaches the twelve
  enables of the table memories with +3.52 ns of setup (slow) and +5.77 ns
  (fast); the clear reaches 299 memory pins through the registers' clear
  arcs with +2.06 ns (slow) and +0.77 ns (fast) of hold at the launching
  edge, and nowhere without them. Through the clear arcs the enables see the
  clear 1.35 ns after the next edge's setup at the slow corner, when the
  open register already holds them off.
* ``table-reset-check``: PASS on the RTL, the synthesised and the routed
  netlist; 33 registers reach the tables, the 18 with a clear take it from
  the synchroniser's register, and the port flags stand 3 and 6 registers
  from the tables.
* ``stage-drift``: placement 0.499 of 0.741 ns, after the tree 0.140 of
  0.370 ns, routed 0.000, with the change-order stage's report (40 hold
  cells trimmed).
* Views: LEF equal to the DEF on 290 pins; Liberty within 6.1, 5.0 and
  3.9 ps at the slow, typical and fast corners.
* Floorplan, constant nets, reset X, scan shift, the spare list (worst
  195.5 um) and the kept-write test on the final netlist passed, each with
  its failing run.
* RC correlation (pending): 13,558 nets over 50 um, placement estimate mean
  +2.9% and p95 37.7%, global-route estimate mean +3.0% and p95 28.1%,
  against 15%.

The kit's extra DRC rules passed on this layout in a run of their own (run 41).

.. image:: ../doc/layout_small.png
   :width: 500
