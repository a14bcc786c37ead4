Release 3.2
===========

Release 3.2 is commit 11b06d9, tagged ``ojai_mpt-3.2`` and ``flow-3.2``. In a
clean clone of it beside the working copy (so that the lock is compared),
with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt
release 3.0's final DEF (``release-def ojai_mpt-3.0: PASS``, md5
eed0f86db9cc8a5bae1a9a74054665a8) and release 2.1's synthesised netlist,
built release 3.2 from nothing and signed it off in 23 minutes::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 51 s
   PASS  crossings    7 of 7 items passed, 74 s
   PASS  slack        36 of 36 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  frozen       4 of 4 items passed, 149 s
   PASS  power        4 of 4 items passed, 301 s
   PASS  rtl          7 of 7 items passed, 370 s
   PASS  mutants      2 of 2 items passed, 438 s
   PASS  drc          3 of 3 items passed, 533 s
   PASS  lvs          14 of 14 items passed, 541 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ojai_mpt: 32 passed; not applicable: levels, faults

The final DEF's md5 is aae61f539558f23658312e3d33914955, equal to run 39, so
every figure of run 39 stands for the release: setup +0.454 ns, hold +0.064
ns, 33.28 mW on the workload run, 40,788 synthesised cells, mutants 30 of 30
and 19 of 20. The record check held the run to run 39's figures. The
project's own checks passed but RC correlation, which stays pending, so
``make signoff`` ended with its error. The kit's extra DRC rules, which a
release of this size leaves out, passed on the same DEF's layout in run 41.

CI (``.ci/run`` with an empty HOME on a clean clone of 11b06d9, beside this
run) passed all 72 steps in 15 minutes.
