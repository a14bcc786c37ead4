Release 3.0
===========

Release 3.0 is commit f15ec90, tagged ``ojai_mpt-3.0`` and ``flow-3.0``.
From a clean clone of it, with ``build`` linked to an empty folder,
``make signoff SIGNOFF_FLAGS=--release`` rebuilt release 2.1's final DEF
(``release-def ojai_mpt-2.1: PASS``), built release 3.0 from nothing and
signed it off::

   PASS  rebuilt      4 of 4 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          14 of 14 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       ...
   SIGNOFF PASS ojai_mpt: 32 passed; not applicable: levels, faults

The 32 checks are those of run 31 and ``record``, which holds the figures
to run 31's (``runs/signoff.csv``). The final DEF's md5 is
eed0f86db9cc8a5bae1a9a74054665a8, as in run 31, and the figures are run
31's: setup +0.449 ns at the slow corner, hold +0.061 ns at the fast corner,
41.34 mW on the workload run, 41,166 synthesised cells, 0.091% of static IR
drop, 60.4% utilisation.

The project's own checks (``make own-layout-checks``) then passed, each with
its failing run, all but RC correlation, which stays pending::

   floorplan check: PASS
   reset_xcheck: PASS
   scan_shift_sim: PASS
   rc_correlation: FAIL (p95 37.3% of the placement estimate, p95 27.9% of the global route estimate)
   stage_drift: PASS
   kept-write-netlist-sim: PASS, the host's word kept at every loss attempt

so ``make signoff`` ended with its error, as it does while RC correlation is
missed.

Release 2.2's DEF
-----------------

``make release-def RELEASE=ojai_mpt-2.2`` in the working copy at commit
3fc3d15 rebuilt release 2.2 from its commit f3ab2de (release 2.1's flow,
then its metal-only stage)::

   ojai_mpt-2.2: build/ojai_mpt_e4/6_final.def md5 8748d90f08427417085909a66f6f44fc, release run 8748d90f08427417085909a66f6f44fc
   release-def ojai_mpt-2.2: PASS

Not run here: the kit's extra DRC rules, which run once on the release
layout in a run of their own.
