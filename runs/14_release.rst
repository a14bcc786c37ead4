Release 1.0
===========

The release commit is 3feb379, tagged ``ojai_mpt-1.0`` and ``flow-1.0``. It
was checked out into a new clone with an empty build folder, and ``make
signoff SIGNOFF_FLAGS=--release`` rebuilt synthesis to GDS and the views, ran
the sign-off command with its release bars on 8 cores (14 minutes), and then
the project's own layout checks. The routed DEF equals, byte for byte, the
one of run 13 (commit b2a7dfa), on which the kit's extra DRC rules ran.

Verdict
-------

``SIGNOFF PASS ojai_mpt: 31 passed; not applicable: frozen, levels,
faults``. The locked limits compared equal, the committed LEF and Liberty
equalled the rebuilt ones, and all 17 recorded figures lay within their
bounds of run 13. The own checks passed except RC correlation, which stands
in ``signoff/pending``, so ``make signoff`` ended with an error after the
command's PASS.

Per-check lines, as printed::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  bench        16 of 16 items passed, 43 s
   PASS  coverage     3 of 3 items passed, 51 s
   PASS  placement    3 of 3 items passed, 106 s
   PASS  crossings    7 of 7 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  grid         7 of 7 items passed, 133 s
   PASS  antenna      1 of 1 items passed, 135 s
   PASS  parasitics   3 of 3 items passed, 135 s
   PASS  electrical   19 of 19 items passed, 136 s
   PASS  slack        36 of 36 items passed, 139 s
   PASS  corners      12 of 12 items passed, 142 s
   PASS  constrained  19 of 19 items passed, 240 s
   PASS  clocks       16 of 16 items passed, 240 s
   PASS  sdc          21 of 21 items passed, 243 s
   PASS  exceptions   3 of 3 items passed, 243 s
   PASS  gatesim      24 of 24 items passed, 297 s
   PASS  power        4 of 4 items passed, 371 s
   PASS  mutants      2 of 2 items passed, 391 s
   PASS  macros       23 of 23 items passed, 403 s
   PASS  rtl          7 of 7 items passed, 453 s
   PASS  routing      6 of 6 items passed, 485 s
   PASS  ir           2 of 2 items passed, 536 s
   PASS  lvs          14 of 14 items passed, 768 s
   PASS  drc          3 of 3 items passed, 811 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s

Figures
-------

=======================================  ====================================
figure                                   value
=======================================  ====================================
setup, slow, func (sign-off)             +0.929 ns, ``snap_valid`` to the
                                         snapshot port's registers
hold, fast, func and shift (sign-off)    +0.059 ns, lane 1's write data into
                                         its snapshot macro
power, workload run, typical             42.72 mW
static drop VDD / VSS                    0.074% / 0.092%
synthesized / routed cells               57,640 / 67,816
cell area / die area                     1,006,664 / 3,207,525 um2
wire length                              3,339,630 um
workload / update cycles                 157 (map at 64 cycles) / 36
coverage lines / branches                100% / 100%
mutants, default draw                    30 of 30, 20 of 20
=======================================  ====================================

Own checks
----------

::

   floorplan check: PASS
   constant check: PASS
   reset_xcheck: PASS
   scan_shift_sim: PASS
   rc_correlation: FAIL (p95 34.7% of the placement estimate, p95 26.4% of the global route estimate)
   stage_drift: PASS
   lef_check: PASS (290 pins with the DEF's name, direction, layers, edges and shapes; outline equal)
   liberty_check slow: PASS (549 arcs within 20 ps, worst 5.8 ps)
   liberty_check typ: PASS (549 arcs within 20 ps, worst 4.9 ps)
   liberty_check fast: PASS (549 arcs within 20 ps, worst 3.6 ps)
   sdc_check func: PASS (2 clocks, every name matched, no unconstrained endpoint)
   sdc_check shift: PASS (2 clocks, every name matched, no unconstrained endpoint)

Each failing counterpart failed on its wrong input. RC correlation: over
16,480 nets routed over 50 um, the placement estimate gave mean -1.2% and
p95 34.7%, the global-route estimate mean -1.1% and p95 26.4%. Stage drift on
the 200 worst endpoints: 0.750 ns at placement (band 0.851), 0.294 ns after
the tree (band 0.425), 0 after routing. The RC correlation record of run 11
gives the release figures with the worst nets and their causes.

Extra DRC rules
---------------

The kit's extra DRC rules ran on this layout in their own configuration
(``signoff/ojai_mpt_drc_extra.toml``, the same limits with ``extra_rules``
on), with ``--only drc``, its own output folder and one core, on the build
of b2a7dfa, whose DEF equals the release build's (md5
919dbc58306ed776cd2b1cf23c92b5ff).

The first run, from 23:16 on 2026-12-22, gave no result::

   ERROR drc          2 of 3 items passed, 12096 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)
   SIGNOFF FAIL ojai_mpt_drc_extra (not signed off): 0 passed; failed: drc

The GDS items passed, and the rule run ended in the command's time-out,
which is not a pass. The configuration then set ``patience = 2``, which
doubles every time-out, and the run was repeated on the same build from a
clean clone of commit 6e8cd01, from 03:26 on 2026-12-23, in 209 minutes::

   PASS  drc          3 of 3 items passed, 12532 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL ojai_mpt_drc_extra (not signed off): 1 passed; not run: lock, design, bench, ...

Its items: no shape of the database missing from the GDS, no cell different
between the GDS and the database, and 862 rules of the kit's decks run with
no marker (``drc_violations`` 0). The kit's maximal rule set took 11,144 s
of it and ended with ``Number of DRC errors for maximum rule set: 0``. The
verdict is PARTIAL because only ``drc`` was asked for; every other check is
the release run's above. The SRAMs are the kit's black boxes and are not
checked inside, and density was not checked, as in the release run.

Not run
-------

The release run ran no density check (the command's default for a block).
The hand-off SPEF and netlists have no check of their own beyond the
sessions that read them.
