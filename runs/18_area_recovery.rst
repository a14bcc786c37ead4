Area recovery, release 2.0
==========================

Release 1.1 was 57,809 synthesised cells, 1.9 times the plan's 31,000 at two
lanes. A synthesis with each unit kept as a module (``make units``) showed
where: the units that act once a gate carried parallel arithmetic that a gate
of 160 cycles does not need, and every register that holds its value paid a
2:1 multiplexer in front of each flop, since the kit's flops have no enable.

=======================  ====================================  =============================
unit                     cause in release 1.1                  change in release 2.0
=======================  ====================================  =============================
``ojai_monopulse``       two 18 x 18 multipliers and two       one multiplier-accumulator for
                         radix-4 dividers, one per plane       products, magnitudes and
                                                               scaling, one divider for both
                                                               planes (7 cycles more)
``ojai_filter``          seven 16 x 8 gain multipliers, seven  two multipliers over four
                         gain registers and a 128-bit          steps, each product added into
                         next-state register                   its field (2 cycles more)
``ojai_merge``           four 38-bit shifters, two squares     one shifter pair and one
                         and their adder, hold registers       squarer in turn, clock-gated
                                                               holds (1 cycle more)
``ojai_calibrator``      1,024 product flops behind write      a clock gate for each product
                         multiplexers, a third stage           pair and stage, the third
                         carrying the average                  stage folded into the second
``ojai_report``,         stores and contexts behind write      clock-gated places, three
``ojai_sequencer``       multiplexers                          first-beat places (the least
                                                               that the credit allows)
``ojai_lane``            four real multipliers for one         three multipliers from
                         complex product                       pre-sums, exact, same latency
others                   hold registers                        clock-gated in the merge,
                                                               accumulators, registers and
                                                               weight former
=======================  ====================================  =============================

The function is unchanged bit for bit: the model, ``tests/cases`` and the
locked testbench are those of release 1.1, every unit has a test against the
model or against its 1.1 copy, and a lockstep run of the whole block against
release 1.1 compares every report and table word (verification document,
Unit tests of release 2.0). The one change of behaviour is the fix of design
review E5, a pass that started on a skipped gate's products.

The three attempts on the cell goal were the sharing of the once-a-gate
units, the clock-gated hold registers, and the lanes' three-multiplier
product. Each was judged at synthesis and then routed.

Per unit
--------

Synthesis with the units kept (``make units``, four threads); release 1.1 at
commit 2dd478a, release 2.0 at the RTL freeze, commit 6697bad. Logic only,
memories left out.

======================  ================  ================  ======  ============
unit                    1.1 cells/flops   2.0 cells/flops   plan    area um2,
                                                                    1.1 to 2.0
======================  ================  ================  ======  ============
``ojai_monopulse``      5,653 / 248       3,138 / 189       4,000   63,200 to
                                                                    38,190
``ojai_filter``         7,583 / 706       2,974 / 390       2,500   98,739 to
                                                                    43,462
``ojai_merge``          5,023 / 525       3,674 / 479       1,800   67,389 to
                                                                    54,290
``ojai_calibrator``     9,247 / 1,464     5,463 / 1,394     2,000   143,072 to
                                                                    107,920
``ojai_report``         2,203 / 559       961 / 504         800     41,922 to
                                                                    29,411
``ojai_sequencer``      3,012 / 498       2,154 / 491       1,200   45,337 to
                                                                    39,483
``ojai_lane`` (each)    5,137 / 417       4,382 / 388       4,500   65,454 to
                                                                    57,183
``ojai_weight_former``  6,234 / 502       5,650 / 502       5,000   78,673 to
                                                                    73,204
``ojai_regs``           2,208 / 452       1,909 / 452       1,000   37,588 to
                                                                    35,267
``ojai_accumulate``     1,987 / 229       1,951 / 229       1,000   28,207 to
(each)                                                              27,617
total                   58,903 / 7,093    41,960 / 6,482            827,859 to
                                                                    654,386
======================  ================  ================  ======  ============

The flat synthesis gives 41,304 cells and the sign-off counts 41,296 (run 18),
against the goal of 40,000, which stays open in ``tb/pending``. The
monopulse, filter, merge and calibrator units are 15,249 cells against the
1.5 times their estimates (15,450) that the goal assumed, so the goal is
missed in the rest of the block, mostly in the per-cycle arithmetic of the
lanes and the weight former and in the calibrator's 1,024 product flops,
which its pass reads while the slot still writes them.

Outline
-------

The outline comes from the frozen netlist (``flow/ojai_mpt/floorplan.tcl``):
880,786 um2 of macros and 647,510 um2 of logic at 53% need 2,883,577 um2 of
core, 2,076.00 x 1,387.26 um on the grid, so the die is 2,085.60 x 1,394.82
um, 2,909,037 um2 (1.1: 3,207,525 um2). The macros keep their columns,
orientations and order, since each already faces the logic that uses it:
the lanes' snapshot and weight macros on the snapshot edge, the steering and
calibration macros beside the weight former, and the track macros beside the
sequencer and filter.

The first route of the smaller die left one global-route edge over capacity
at the west corner of the calibration macro, where every wire between the
two east channels passes the calibration and track 0 pair (the macros block
Metal2 to Metal4). Two changes cleared it: the core width is chosen so that
the east column's west face lies on the 7.2 um grid of the global route, and
a 20 um strip beside the pair is kept free of cells. Global route then had no
edge over capacity.

The sign-off's antenna check then failed one net, a track address net at
200.55 against 200, which the router's own check read as 97: the sign-off
counts the Metal2 under a macro's input pin into the cumulative ratio. The
route stage now repairs the drawn wires with diodes above 45% of the limit
(290 diodes), and the check passes.

Figures
-------

Release 1.1 from its release run (run 16), or as named; release 2.0 from
``make signoff SIGNOFF_FLAGS=--record`` at commit 2ea499c, whose RTL and flow
are those of the freeze, 6697bad (run 18). The run rewrote
``runs/signoff.csv``.

=======================================  ====================  ====================
figure                                   release 1.1           release 2.0
=======================================  ====================  ====================
synthesised cells (sign-off)             57,809                41,296
routed cells                             67,819                51,008
die area                                 3,207,525 um2         2,909,037 um2
utilisation at the floorplan             53.5%                 53.1%
setup, slow, func (sign-off)             +0.929 ns             +1.130 ns
hold, fast, func and shift (sign-off)    +0.059 ns             +0.037 ns
static drop VDD / VSS                    0.074% / 0.092%       0.085% / 0.074%
power, workload run, typical             43.28 mW              35.13 mW
of it internal / switching / leakage     33.84 / 9.43 / 0.014  27.64 / 7.48 / 0.012
of it the clock network                  8.85 (20.4%)          7.54 (21.5%)
of it the memories                       9.05                  9.04
update_cycles (at most 48)               36                    46
gate_cycles, backlog, reference          152, 159, 160         152, 159, 160
coverage, lines and branches             100%, 100%            99.8%, 99.8%
mutants caught, all and control          30 of 30, 20 of 20    30 of 30, 20 of 20
=======================================  ====================  ====================

Release 1.1's power split comes from ``signoff run --only power`` on its
final DEF rebuilt from its tag (run 17), 43.28 mW as in run 16. The two
lines that coverage misses are a wait of the filter's queue that no bench
run reaches (``rtl/ojai_filter.v`` lines 333 and 334).

The sign-off's verdict, as printed::

   SIGNOFF OPEN ojai_mpt (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record
   fail synth_cells: 41296 (at most 40000) [open: ...]

The project's own layout checks passed but RC correlation: floorplan and
constant nets, reset X, scan shift, stage drift (placement 0.729 of 0.851
ns, tree 0.227 of 0.425, routed 0.000) and the three view checks (290 pins,
Liberty within 11.1 ps slow, 10.1 typical, 7.7 fast), each with its failing
run. RC correlation gave placement mean -0.2% and p95 37.0%, global route
mean +0.6% and p95 27.4%, against 5% and 15%, and stays open.

.. image:: ../doc/layout_small.png
   :width: 600

Not run here: the kit's extra DRC rules, which take over three hours on one
core. The scan shift simulation runs on the placed netlist, where the chains
are stitched, and not on the routed one.
