Whole sign-off after the closure changes
========================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit b2a7dfa,
with an empty build folder: synthesis to GDS and the views, the sign-off
command on 8 cores (13 minutes), then the project's own layout checks. The
run rewrote ``runs/signoff.csv``. The clone had no locked limits beside it,
so the command's ``lock`` check printed N/A; the same limits passed ``lock``
in the working tree (``signoff lock``).

What changed since run 10
-------------------------

* The calibrator turns a coefficient by two exact-inverse shears, so its
  magnitude no longer drifts (the specification's calibration section). It
  has a multiplier of its own for the turn, and the synthesized block grew
  by about 1,400 cells. This is the RTL change after the freeze, made for the
  coefficient shrink of about 26% over 10,000 turns.
  Synthesized alone at the slow corner, the calibrator went from 7,263
  cells (125,600 um2) to 8,517 cells (138,731 um2).
* The filter's write state lost a wait that no input could reach (the
  verification document, Mutants and coverage).
* Every constant load has a tie cell beside it, shared by loads within
  25 um, and no buffer or inverter stands behind a tie cell at any stage
  (run 12).
* The wire estimates come from the kit's extraction rules at the block's
  measured wiring, and the global route is timed at the slow corner alone
  (run 11).
* The hand-off views are built and held equal to the committed LEF and
  Liberty (``rebuilt``).

Figures
-------

===================================  ==================  ==================
figure                               run 10 (31352ed)    this run (b2a7dfa)
===================================  ==================  ==================
synthesized cells                    56,235              57,640
routed cells / cell area (um2)       65,738 / 992,540    67,816 / 1,006,664
tie cells / repeaters behind them    1,720 / 1,152       4,065 / 0
setup, func, slow (sign-off)         +1.040 ns           +0.929 ns
hold, worst mode, fast (sign-off)    +0.034 ns (shift)   +0.059 ns (func)
flow final WNS / hold                +1.017 / +0.047 ns  +0.876 / +0.062 ns
power, workload, typical             45.58 mW            42.72 mW
static drop VDD / VSS                0.11% / 0.13%       0.074% / 0.092%
wire length (sign-off)               3,369,400 um        3,339,630 um
coverage, lines / branches           100% / 99.6%        100% / 100%
mutants, default draw                30 of 30, 20 of 20  30 of 30, 20 of 20
workload gate cycles                 150 (map at 20)     157 (map at 64)
die area (goal 3,150,000 to          3,207,525 um2       3,207,525 um2
3,270,000)
===================================  ==================  ==================

Sign-off command
----------------

Verdict ``SIGNOFF PASS ojai_mpt: 29 passed; not applicable: lock, frozen,
levels, faults, record``. Excerpts::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        16 of 16 items passed, 47 s
   PASS  coverage     3 of 3 items passed, 50 s
   PASS  slack        36 of 36 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  gatesim      24 of 24 items passed, 328 s
   PASS  power        4 of 4 items passed, 378 s
   PASS  mutants      2 of 2 items passed, 394 s
   PASS  rtl          7 of 7 items passed, 449 s
           note: not a full proof: 617 of 23635 compare points rest on 20000 random cycles (u_calibrator.coef_shear_re[0], ...)
   PASS  ir           2 of 2 items passed, 518 s
   PASS  lvs          14 of 14 items passed, 760 s
   PASS  drc          3 of 3 items passed, 794 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  goals        4 of 4 items passed, 0 s

The worst setup path runs from ``snap_valid`` to the snapshot port's
registers at the slow corner. The worst hold slack, +0.059 ns at the fast
corner in both modes, is lane 1's write data into its snapshot macro.

Own checks
----------

Every own check passed except RC correlation, and each failing counterpart
failed as it must::

   floorplan check: PASS
   constant check: PASS
   reset_xcheck: PASS
   scan_shift_sim: PASS
   rc_correlation: FAIL (p95 34.7% of the placement estimate, p95 26.4% of the global route estimate)
   stage_drift: PASS

RC correlation stays in ``signoff/pending`` after three attempts (run 11).
Both means are within 5% (placement -1.2%, global route -1.1%, over 16,480
nets), and each 95th percentile misses 15%. Stage drift on the 200 worst
endpoints was 0.750 ns at placement against a band of 0.851 ns, 0.294 ns
after the tree against 0.425 ns, and 0 after routing.

The view checks were left out of this run, because the Makefile named them
before defining their list. They ran on the same build right after, as
their own make targets, and passed: the abstract's 290 pins against the
DEF, the Liberty arcs within 5.8 ps (slow), 4.9 ps (typical) and 3.6 ps
(fast) of the block's own timing, and both flat SDC files. Each failing
counterpart failed. The Makefile was corrected in the next commit.

Not run here: the kit's extra DRC rules, which run once on the release
layout in a configuration of their own.
