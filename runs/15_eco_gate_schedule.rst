Functional ECO 1: the gate schedule
===================================

Release 1.0 held 160 cycles a gate at 64 cycles of map latency only with the
workload's share of reference tracks. The chip's dwell schedule needs that
rate whatever the mix, so the gate schedule was changed as a functional ECO
on the final database of release 1.0, with that release left buildable: its
RTL, bench, design description and flow scripts are unchanged, and make still
rebuilds its DEF byte for byte (md5 919dbc58306ed776cd2b1cf23c92b5ff).

The failing test
----------------

The backlog run of the bench was extended, as part of the ECO's patch, with
the backlog case and a new reference case (every gate a calibrating reference
gate) at a map latency of 64 cycles. Each prints its mean gate cycles and
fails above 160. On the release 1.0 RTL (commit 3feb379) it fails on both
(``make eco1-gate-rate-fails``)::

   backlog run gives backlog_gate_cycles 163 on the release 1.0 RTL, over 160 as it must
   backlog run gives reference_gate_cycles 165 on the release 1.0 RTL, over 160 as it must

Cause
-----

The weights of gate m are formed after the calibration pass of gate m - 2,
and release 1.0 requested a gate only after its last weight, 39 cycles after
its weight job started. From the last beat of a reference gate m - 2, its
pass started 11 cycles later and took 72 cycles to the next job, so at 64
cycles of latency the first beat of gate m came 187 cycles after that last
beat. The lanes finish a reference gate m - 1 about 177 cycles after it and
then waited. In the backlog case, with 9 reference tracks of 12, every second
gate took 171 cycles.

Change
------

The weight former's request pulse (``weight_done``, now ``weight_issue``)
comes on the cycle after the job reads channel 17 instead of after the last
weight, so the request is accepted 19 cycles sooner, on cycle J + 21 of a job
that starts on J. The job writes weight word k on J + 8 + 2k and never
stalls, since its table reads have priority, and at the least map latency the
lanes read word k on J + 25 + k, so the last word is read two cycles after it
is written. The coefficients that a gate's weights use are unchanged: gate m
still follows the pass of gate m - 2, so the reference model and every report
are unchanged. At read index 15 the update run fails at its first report,
which shows that the two cycles are real.

The patch (``eco/gate_schedule.patch``) changes three RTL files: the register's
next state in the weight former, and the port's name through the sequencer
and the top. On the routed block the stage ``flow/ojai_mpt/eco_gate_schedule.tcl``
renames the register and its net, builds the new next state from the
registers' outputs in three cells, places each in the fill nearest its pins,
clears the wires of the 12 nets that the change touched and routes them
incrementally. The old next-state net keeps its three other loads, so no cell
became dead. The stage then times the extracted block and repairs only where
a miss is left; it found none (setup +0.876 ns, hold +0.062 ns in the flow's
view).

===================================  =====================================
edit                                  cells
===================================  =====================================
added                                 ``sg13g2_nor4_1``, ``sg13g2_nor2b_1``,
                                      ``sg13g2_and4_1`` (34.5 um2)
removed                               none
resized                               none
renamed                               ``u_weight_former.weight_done`` to
                                      ``weight_issue`` (register and net)
fill cells                            12 removed under the new cells, 3 put
                                      back in the gaps
===================================  =====================================

Sign-off
--------

``signoff run signoff/ojai_mpt_eco1.toml -j 8 --record`` on the ECO's block
(DEF md5 c5d93970b5731df7ed4cd3f7c358df0d) gave ``SIGNOFF PASS ojai_mpt_eco1:
31 passed; not applicable: levels, faults, record``, the record check not
applicable because this run wrote the ECO's rows of ``runs/signoff.csv``.
``equiv`` compares the routed netlist with the patched copy resynthesised
(57,809 cells), and ``rtl`` with the patched RTL. The frozen table is held to
release 1.0's final DEF::

   PASS  frozen       7 of 7 items passed, 227 s
           note: placement: frozen.except allows 1 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  goals        6 of 6 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s

The frozen figures are 4 cells added (the three new cells and the renamed
register), 1 removed (the register's old name), 0 resized, 0 moved and 15
nets rerouted: the 12 touched nets and 3 neighbours that the router moved.
Ports, pins, pin order, outline, placement and clock tree show no change
beyond the renamed register. ``scripts/layer_changes.py`` on the two GDS files
finds the three new cells and the fill on Activ, GatPoly, Cont, pSD, NWell
and Metal1, and 98 vias added and 37 removed with wires on Metal2 to Metal5::

   top shapes Metal2.drawing: area removed 4.614 um2, added 42.858 um2
   top shapes Metal3.drawing: area removed 50.925 um2, added 72.323 um2
   top shapes Metal4.drawing: area removed 58.892 um2, added 164.676 um2
   top shapes Metal5.drawing: area removed 12.904 um2, added 50.320 um2

The masks that change are therefore Activ, GatPoly, NWell, pSD, Cont,
Metal1 to Metal5 and Via1 to Via4. TopMetal1, TopMetal2 and their vias, which
hold only the supply grid, do not. The
committed LEF of release 1.0 equals the ECO's abstract, and the Liberty views
were made again (``views/eco1/``). They differ from release 1.0's by at most
0.9 ps at the slow corner, 0.5 ps typical and 0.3 ps fast.

Before and after
----------------

Release 1.0 figures come from its release run (run 14), the ECO's from this
run's ``report.json``.

=====================================  ===================  ===================
figure                                 release 1.0          ECO 1
=====================================  ===================  ===================
setup, clk_dsp, slow corner, func      +0.929 ns            +0.929 ns
hold, fast corner, func / shift        +0.059 / +0.059 ns   +0.059 / +0.059 ns
power, workload, typical corner        42.72 mW             43.28 mW
static drop VDD / VSS                  0.074% / 0.092%      0.074% / 0.092%
placed cells                           67,816               67,819
cell area                              1,006,664 um2        1,006,698 um2
workload gate cycles at 64             157                  152
backlog / reference gate cycles at 64  163 / 165            159 / 160
mutants, default draw                  30 of 30, 20 of 20   30 of 30, 20 of 20
coverage, lines / branches             100% / 100%          100% / 100%
=====================================  ===================  ===================

Power rises by 1.3% because the workload runs 3% faster, with the same work
in fewer cycles. The reference figure of 160 is the floor for that mix, since
the lanes take 144 cycles and a calibration slot of 16 for each gate.

Not checked
-----------

RC correlation stays in ``signoff/pending`` as for release 1.0; the ECO's own
checks read 1.0's global-route estimate against the ECO's extraction. The
floorplan check's inputs, the floorplan and the placement, are release 1.0's,
which the frozen check holds the ECO to. The stage runs no legaliser, so
the unchanged cells keep their places without being locked, as the frozen
placement item shows (0 moved). The stage's repair path for added
buffers did not run, because nothing needed repair. A host write to a
calibration word during a pass can be lost, as in release 1.0 (design review,
E4), and no run tests it.
