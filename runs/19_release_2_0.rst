Release 2.0
===========

The release commit is 46885ac, tagged ``ojai_mpt-2.0``. The flow library is
unchanged (version 1.1), so it has no new tag. The commit was cloned into a
new folder with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt synthesis to GDS and the views, ran the
sign-off command with its release bars on 8 cores (15 minutes), and then the
project's own layout checks.

The routed DEF equals, byte for byte, the one of run 18 (md5
e3cd4ae1dfaa5805d21bd18a92851216), and every figure equals run 18's.

Verdict
-------

``SIGNOFF FAIL ojai_mpt (not signed off): 29 passed; failed: goals; not
applicable: lock, frozen, levels, faults``. The release bars allow nothing
open, so the goal on synthesised cells, which a normal run reports as open
(run 18), fails here::

   FAIL  goals        8 of 9 items passed, 0 s
           fail synth_cells: 41296 (at most 40000) [open: ...]

Every other check passed, the record check among them, which held the
figures to run 18's rows in ``runs/signoff.csv``. The lock check had nothing
to compare in the clone's folder, which lies outside the project's usual
place; the working copy's ``signoff lock`` passes. Release 2.0 is therefore
not signed off, on that goal alone.

The project's own checks passed but RC correlation, with the figures of run
18: floorplan and constant nets, reset X on the RTL and the synthesised
netlist, scan shift, stage drift and the three view checks, each with its
failing run. ``make signoff`` ended with ``sign-off command exit 1, own
checks exit 2``.

Not run
-------

The kit's extra DRC rules were not run on the layout of release 2.0. They
take over three hours on one core (runs 14 and 16), longer than remained.
Commits after the release commit change tests, documents and the CI list
only: the snap_discard mutant proof, the mutant proofs that CI runs, and the
second draw's survivors (runs table).
