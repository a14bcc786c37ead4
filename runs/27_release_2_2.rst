Release 2.2
===========

The release commit is f3ab2de, tagged ``ojai_mpt-2.2``. The flow library
changed since release 2.1 (version 1.3, with the steps of a metal-only
change), so the flow is tagged ``flow-2.2`` on the same commit. The commit
was cloned into a new folder beside the working copy, with an empty build
folder, and ``make signoff SIGNOFF_FLAGS=--release`` rebuilt release 2.1 to
GDS and its views, made release 2.2 on 2.1's final database (``make
eco-e4``), ran the sign-off command with its release bars on both, and the
project's own layout checks on both. The whole run took 36 minutes, beside a
CI run on the same commit.

Both routed DEFs equal, byte for byte, those of the record runs: 2.1's md5
ee1e5cc96b9e8cf4875128d3d1487f5a (run 23), which the stage checks before it
starts, and 2.2's md5 8748d90f08427417085909a66f6f44fc (run 26).
``runs/releases.txt`` holds both sums for ``make release-def``.

Verdict
-------

Release 2.1, the base::

   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ojai_mpt: 31 passed; not applicable: frozen, levels, faults

Release 2.2::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  antenna      1 of 1 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  electrical   19 of 19 items passed, 156 s
   PASS  slack        36 of 36 items passed, 161 s
   PASS  frozen       13 of 13 items passed, 238 s
   PASS  power        4 of 4 items passed, 336 s
   PASS  routing      6 of 6 items passed, 423 s
   PASS  rtl          7 of 7 items passed, 456 s
   PASS  lvs          14 of 14 items passed, 706 s
   PASS  drc          3 of 3 items passed, 714 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ojai_mpt_e4: 32 passed; not applicable: levels, faults

Every check passed in both modes at the slow, typical and fast corners. The
frozen check held the base layers, placement, clock tree, ports, pins, pin
order, outline and the layers from Via4 up to 2.1's final DEF; the goals held
cells added, removed, resized and moved at 0 and power at 35.52 mW (at most
43.28); ``rebuilt`` found the abstract equal to 2.1's ``views/ojai_mpt.lef``
and the Liberty views equal to ``views/e4/``; ``equiv`` and ``rtl`` compared
the changed netlist with the patched copy's synthesis and RTL (566 of 21,802
compare points of ``rtl`` rest on random cycles, as in 2.1); the record check
held the figures to run 26's rows. Setup +0.943 ns, hold +0.050 ns, 70 nets
rerouted. Release 2.2 is signed off.

Own checks
----------

On both releases the project's own checks passed but RC correlation, with the
figures of runs 23 and 26 (p95 36.9% and 27.7% on 2.1, 39.5% and 28.0% on
2.2), so ``make signoff`` ended with its error, as the README states. On 2.2
they include the scan shift simulation with 2.1's chain lengths, the stage's
failing runs and the kept-write test on the routed netlist, which passed and
failed on 2.1's netlist at the loss attempts alone.

Not part of this run: the kit's extra DRC rules, which the sign-off leaves
out at this size and which run apart on one core
(``signoff/ojai_mpt_e4_drc_extra.toml``).
