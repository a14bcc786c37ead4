Release 3.1
===========

Release 3.1 is commit 9738ec1, tagged ``ojai_mpt-3.1`` and ``flow-3.1``. In a
clean clone of it beside the working copy (so that the lock is compared),
with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt
release 3.0's final DEF (``release-def ojai_mpt-3.0: PASS``, md5
eed0f86db9cc8a5bae1a9a74054665a8) and release 2.1's synthesised netlist,
built release 3.1 from nothing and signed it off::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  bench        16 of 16 items passed, 50 s
   PASS  slack        36 of 36 items passed, 116 s
   PASS  frozen       4 of 4 items passed, 202 s
   PASS  power        4 of 4 items passed, 294 s
   PASS  mutants      2 of 2 items passed, 441 s
   PASS  lvs          14 of 14 items passed, 656 s
   PASS  drc          3 of 3 items passed, 665 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ojai_mpt: 32 passed; not applicable: levels, faults

The final DEF's md5 is 8231c83dcd165a23f84274766b1a3d04, equal to runs 34
and 35, so every figure of run 35 stands for the release: setup +0.376 ns,
hold +0.060 ns, 33.43 mW on the workload run (34.88 mW with the single-port
macros counted from their accesses), 39,822 synthesised cells. The record
check held the run to run 35's figures. The project's own checks passed but
RC correlation, which stays pending, so ``make signoff`` ended with its
error. The kit's extra DRC rules, which a release of this size leaves out,
ran on the same DEF's layout in run 36.
