Release 2.1
===========

The release commit is f6125eb, tagged ``ojai_mpt-2.1``. The flow library
changed since release 2.0 (version 1.2, with the spare cells), so the flow is
tagged ``flow-2.1`` on the same commit. The commit was cloned into a new
folder beside the working copy, with an empty build folder, and ``make
signoff SIGNOFF_FLAGS=--release`` rebuilt synthesis to GDS and the views,
ran the sign-off command with its release bars on 8 cores, and then the
project's own layout checks. The whole run took 15 minutes.

The routed DEF equals, byte for byte, the one of run 23 (md5
ee1e5cc96b9e8cf4875128d3d1487f5a), and ``runs/releases.txt`` holds that sum
for ``make release-def``.

Verdict
-------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        16 of 16 items passed, 42 s
   PASS  slack        36 of 36 items passed, 93 s
   PASS  power        4 of 4 items passed, 283 s
   PASS  lvs          14 of 14 items passed, 572 s
   PASS  drc          3 of 3 items passed, 584 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ojai_mpt: 31 passed; not applicable: frozen, levels, faults

Every check passed in both modes at the slow, typical and fast corners. The
lock check compared the locked limits with their locked copy, whose outline
is now release 2.0's, and the bench is no longer in the lock. The record
check held the figures to run 23's rows in ``runs/signoff.csv``. The goals
passed: 39,879 synthesised cells (at most 40,000), 35.52 mW (at most 43.28)
and a die of 2,909,037 um2 within 2% of release 2.0's outline. Release 2.1
is signed off.

The project's own checks passed but RC correlation, with the figures of run
23: floorplan and constant nets with the spares, reset X on the RTL and the
synthesised netlist, scan shift, stage drift, the reach of E4's spare
mapping and the three view checks, each with its failing run. RC correlation
stays open (p95 36.9% at placement and 27.7% at global route against 15%),
so ``make signoff`` ended with ``sign-off command exit 0, own checks exit
2``.

Release 2.0 rebuilt
-------------------

``make release-def RELEASE=ojai_mpt-2.0``, run once in this working copy
before the release, unpacked release 2.0's commit in a build folder of its
own and rebuilt its final DEF::

   ojai_mpt-2.0: build/ojai_mpt/6_final.def md5 3867d7932c3e1ea491c99277c6656d80, release run 3867d7932c3e1ea491c99277c6656d80
   release-def ojai_mpt-2.0: PASS

After the release, ``make release-def RELEASE=ojai_mpt-2.1`` rebuilt
release 2.1's DEF from ``git archive`` of its tag in the same way::

   ojai_mpt-2.1: build/ojai_mpt/6_final.def md5 ee1e5cc96b9e8cf4875128d3d1487f5a, release run ee1e5cc96b9e8cf4875128d3d1487f5a
   release-def ojai_mpt-2.1: PASS

Not run here
------------

The sign-off's DRC ran the kit's rules without its extra rules, which it
leaves out of a release of over 10,000 cells, and did not check density. The
extra rules passed on the same layout in a run of their own on one core
(run 25). The ``rtl`` check rests 565 of 21,802 compare points on 20,000 random
cycles and not on a proof, as in release 2.0.
