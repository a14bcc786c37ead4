Release 1.1
===========

The release commit is 6a50d0a, tagged ``ojai_mpt-1.1`` and ``flow-1.1``. It
was checked out into a new clone with an empty build folder, and ``make
signoff SIGNOFF_FLAGS=--release`` rebuilt release 1.0 from synthesis to GDS
and its views, made functional ECO 1 on that final database with its views,
and ran the sign-off command with its release bars on 8 cores on each of
``signoff/ojai_mpt.toml`` and ``signoff/ojai_mpt_eco1.toml``, each followed
by the project's own layout checks. It took 31 minutes.

The routed DEF of release 1.0 equals, byte for byte, the release 1.0 build's
(md5 919dbc58306ed776cd2b1cf23c92b5ff), and the ECO's equals the one of run
15 (md5 c5d93970b5731df7ed4cd3f7c358df0d), on which the kit's extra DRC rules
run.

Verdicts
--------

``SIGNOFF PASS ojai_mpt: 31 passed; not applicable: frozen, levels, faults``,
with every figure as in run 14 and the record within its bounds: release 1.0
is unchanged.

``SIGNOFF PASS ojai_mpt_eco1: 32 passed; not applicable: levels, faults``.
Per-check lines of the ECO, as printed::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  bench        16 of 16 items passed, 48 s
   PASS  coverage     3 of 3 items passed, 62 s
   PASS  placement    3 of 3 items passed, 112 s
   PASS  parasitics   3 of 3 items passed, 118 s
   PASS  electrical   19 of 19 items passed, 120 s
   PASS  crossings    7 of 7 items passed, 125 s
   PASS  slack        36 of 36 items passed, 128 s
   PASS  corners      12 of 12 items passed, 132 s
   PASS  antenna      1 of 1 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 146 s
   PASS  grid         7 of 7 items passed, 165 s
   PASS  constrained  19 of 19 items passed, 218 s
   PASS  clocks       16 of 16 items passed, 218 s
   PASS  exceptions   3 of 3 items passed, 220 s
   PASS  sdc          21 of 21 items passed, 220 s
   PASS  frozen       7 of 7 items passed, 245 s
   PASS  gatesim      24 of 24 items passed, 328 s
   PASS  mutants      2 of 2 items passed, 365 s
   PASS  power        4 of 4 items passed, 421 s
   PASS  macros       23 of 23 items passed, 488 s
   PASS  rtl          7 of 7 items passed, 491 s
   PASS  routing      6 of 6 items passed, 531 s
   PASS  ir           2 of 2 items passed, 584 s
   PASS  lvs          14 of 14 items passed, 819 s
   PASS  drc          3 of 3 items passed, 868 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ojai_mpt_eco1: 32 passed; not applicable: levels, faults

The record check held 19 figures of the ECO to the rows that run 15 wrote.
The own checks passed on both blocks except RC correlation, which stands in
``signoff/pending``, so ``make signoff`` ended with an error after both
PASS verdicts::

   release 1.0: sign-off command exit 0, own checks exit 2
   ECO 1: sign-off command exit 0, own checks exit 2

Figures
-------

=======================================  ===================  ===================
figure                                   release 1.0          release 1.1
=======================================  ===================  ===================
setup, slow, func (sign-off)             +0.929 ns            +0.929 ns
hold, fast, func and shift (sign-off)    +0.059 ns            +0.059 ns
power, workload run, typical             42.72 mW             43.28 mW
static drop VDD / VSS                    0.074% / 0.092%      0.074% / 0.092%
synthesized / routed cells               57,640 / 67,816      57,809 / 67,819
cell area / die area                     1,006,664 /          1,006,698 /
                                         3,207,525 um2        3,207,525 um2
workload / update cycles                 157 / 36             152 / 36
backlog / reference gate cycles at 64    not in its bench     159 / 160
coverage lines / branches                100% / 100%          100% / 100%
mutants, default draw                    30 of 30, 20 of 20   30 of 30, 20 of 20
frozen: added, removed, resized, moved   none frozen          4, 1, 0, 0
nets rerouted                            none frozen          15
=======================================  ===================  ===================

Own checks on the ECO's block::

   constant check: PASS
   reset_xcheck: PASS
   scan_shift_sim: PASS
   rc_correlation: FAIL (p95 34.7% of the placement estimate, p95 26.5% of the global route estimate)
   stage_drift: PASS
   lef_check: PASS (290 pins with the DEF's name, direction, layers, edges and shapes; outline equal)
   liberty_check slow: PASS (549 arcs within 20 ps, worst 5.8 ps)
   liberty_check typ: PASS (549 arcs within 20 ps, worst 4.9 ps)
   liberty_check fast: PASS (549 arcs within 20 ps, worst 3.6 ps)
   sdc_check func: PASS (2 clocks, every name matched, no unconstrained endpoint)
   sdc_check shift: PASS (2 clocks, every name matched, no unconstrained endpoint)

Each failing counterpart failed on its wrong input. Release 1.0's own checks
gave the lines of run 14, with its floorplan check passing.

Extra DRC rules
---------------

The kit's extra DRC rules run on the ECO's layout in their own configuration
(``signoff/ojai_mpt_eco1_drc_extra.toml``, with ``patience = 2`` as for
release 1.0), with ``--only drc``, its own output folder and one core, on a
build whose DEF equals this run's (md5 c5d93970b5731df7ed4cd3f7c358df0d),
from 08:53 on 2026-12-23, in 192 minutes::

   PASS  drc          3 of 3 items passed, 11504 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL ojai_mpt_eco1_drc_extra (not signed off): 1 passed; not run: lock, design, bench, ...

Its items: no shape of the database missing from the GDS, no cell different
between the GDS and the database, and 862 rules of the kit's decks run with
no marker (``drc_violations`` 0, and ``Number of DRC errors for maximum rule
set: 0`` in the deck's log). The verdict is PARTIAL because only ``drc`` was
asked for; every other check is this release run's above.

Not run
-------

The release run ran no density check (the command's default for a block),
and the SRAMs are the kit's black boxes in DRC and LVS.
