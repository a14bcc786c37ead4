Synthesis effort
================

Run 18 left release 2.0 at 41,296 synthesised cells against the goal of
40,000. The three attempts on the RTL had taken the units that act once a
gate to their shared forms, and what remained over the goal was per-cycle
arithmetic and the calibrator's product store, which the schedule needs.

The synthesis had run at its default effort. Its report named the weight
former's multiplier as the latest path and met the clock by its layout
estimate with 0.07 ns to spare, so most of the block was mapped with room
that the search had not used. The fourth attempt leaves the RTL as frozen
and lets the synthesis search longer: at its maximum effort it builds at
the maximum, high and medium efforts and keeps the best by its estimate.

Each build from the RTL of the freeze, commit 6697bad, at four threads:

===========================  ========  ==============  =====================
build                        cells     area um2        synthesis time
===========================  ========  ==============  =====================
default (medium) effort      41,304    1,528,296       10 s
high effort                  40,476    1,524,233       1 minute
maximum effort               39,887    1,521,380       3.5 minutes
registers kept free          41,151    1,526,695       10 s
===========================  ========  ==============  =====================

The last row was a measurement only. Releasing the registers that the
synthesis keeps for the pairing with the RTL saves 153 cells, so the kept
registers are not where the cells are. The maximum effort went into the
synthesis script at commit 751fe86. The placed netlist is proved equal
to the RTL (``make equivalence``), and the block routed with no router or
antenna violation at the first attempt.

Per unit
--------

``make units`` at the maximum effort, units kept as modules. Keeping the
modules apart costs the search its freedom across their borders, so the sum
lies above the flat build.

======================  ================  ================  ======
unit                    run 18            run 20            plan
                        cells/flops       cells/flops
======================  ================  ================  ======
``ojai_monopulse``      3,138 / 189       2,983 / 189       4,000
``ojai_filter``         2,974 / 390       2,839 / 390       2,500
``ojai_merge``          3,674 / 479       3,674 / 479       1,800
``ojai_calibrator``     5,463 / 1,394     5,326 / 1,394     2,000
``ojai_report``         961 / 504         952 / 504         800
``ojai_sequencer``      2,154 / 491       2,089 / 491       1,200
``ojai_lane`` (each)    4,382 / 388       4,399 and 4,299   4,500
``ojai_weight_former``  5,650 / 502       5,626 / 502       5,000
``ojai_regs``           1,909 / 452       1,889 / 452       1,000
``ojai_accumulate``     1,951 / 229       1,868 and 1,857   1,000
(each)
total                   41,960 / 6,482    41,214 / 6,482
======================  ================  ================  ======

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit 751fe86 (run 20). The
outline is the one of the RTL freeze, and the netlist fills its core to
52.8% (53.1% in run 18), within the 2% of the goal on die area.

==================================  ====================  ====================
figure                              run 18                run 20
==================================  ====================  ====================
synthesised cells (sign-off)        41,296                39,879
routed cells                        51,008                49,643
cell area                           832,478 um2           825,908 um2
setup, slow, func                   +1.130 ns             +0.895 ns
hold, fast, func and shift          +0.037 ns             +0.040 ns
static drop VDD / VSS               0.085% / 0.074%       0.076% / 0.085%
power, workload run, typical        35.13 mW              33.83 mW
of it internal / switching /        27.64 / 7.48 / 0.012  26.55 / 7.27 / 0.012
leakage
of it the clock network             7.54                  6.29
wire length                         2.84 m                2.80 m
coverage, lines and branches        99.8%, 99.8%          99.8%, 99.8%
mutants caught, all and control     30 of 30, 20 of 20    30 of 30, 20 of 20
==================================  ====================  ====================

The verdict::

   FAIL  goals        9 of 10 items passed, 0 s
           fail pending/synth_cells: nothing fails under the pending row
           ojai_mpt:goals:synth_cells: remove the row
   SIGNOFF FAIL ojai_mpt (not signed off): 29 passed; failed: goals; not
   applicable: frozen, levels, faults, record

Every check passed. The goal on synthesised cells was met, and the one
failure is its pending row, which the sign-off holds stale once the item
passes. The row was removed at commit a00914c, together with the figures
that the run wrote to ``runs/signoff.csv``.

The project's own layout checks passed but RC correlation: stage drift
(placement 0.751 of 0.851 ns, tree 0.307 of 0.425, routed 0.000), the view
checks (290 pins, Liberty within 4.4 ps slow, 3.5 typical, 2.6 fast), the
scan shift simulation and the rest, each with its failing run. RC
correlation gave a mean of +0.1% and a p95 of 37.8% at placement and +0.3%
and 27.7% at global route, against 5% and 15%, and stays open.

The views were rebuilt from this layout and committed (commit 91a6c39). The
outline and the edge of every pin are as in run 18. The pins' places along
their edges follow the placement of the logic behind them, so they moved, and
so did the abstract's antenna figures and the Liberty arcs.
