Release 2.0
===========

The release commit is 0a93bc5, tagged ``ojai_mpt-2.0``. The synthesis
script changed since release 1.1 (its maximum effort, run 20), so the flow is
tagged ``flow-2.0`` on the same commit. The commit was cloned into a new
folder beside the working copy, with an empty build folder, and ``make
signoff SIGNOFF_FLAGS=--release`` rebuilt synthesis to GDS and the views,
ran the sign-off command with its release bars on 8 cores, and then the
project's own layout checks. The whole run took 17 minutes.

The routed DEF equals, byte for byte, the one of run 20 (md5
3867d7932c3e1ea491c99277c6656d80), and ``runs/releases.txt`` holds that sum
for ``make release-def``.

Verdict
-------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 44 s
   PASS  slack        36 of 36 items passed, 145 s
   PASS  power        4 of 4 items passed, 281 s
   PASS  lvs          14 of 14 items passed, 645 s
   PASS  drc          3 of 3 items passed, 658 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ojai_mpt: 31 passed; not applicable: frozen, levels, faults

Every check passed in both modes at the slow, typical and fast corners. The
lock check compared the project's locked files with their locked copies, and
the record check held the figures to run 20's rows in ``runs/signoff.csv``.
The goals passed: 39,879 synthesised cells (at most 40,000), 33.83 mW (at
most 43.28), and a die of 2,909,037 um2 within 2% of the outline of the RTL
freeze. Release 2.0 is signed off.

The project's own checks passed but RC correlation, with the figures of run
20: floorplan and constant nets, reset X on the RTL and the synthesised
netlist, scan shift, stage drift and the three view checks, each with its
failing run. RC correlation stays open (p95 37.8% at placement and 27.7% at
global route against 15%), so ``make signoff`` ended with ``sign-off command
exit 0, own checks exit 2``.

Not run here
------------

The sign-off's DRC ran the kit's rules without its extra rules, which it
leaves out of a release of over 10,000 cells, and did not check density. The
extra rules passed on the same layout in a run of their own on one core
(run 22). The ``rtl`` check rests 563 of 21,802 compare points on 20,000 random
cycles and not on a proof, as in release 1.x.

Rebuilding releases without tags
--------------------------------

The tags of a release need not reach every clone, so ``make release-def``
now takes the release's commit from ``runs/releases.txt`` where the tag is
missing. In a clone made with ``--no-tags``, ``make release-def
RELEASE=ojai_mpt-1.0`` rebuilt release 1.0's final DEF with md5
919dbc58306ed776cd2b1cf23c92b5ff, equal to the release run's.
