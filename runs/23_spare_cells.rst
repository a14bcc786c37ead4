Spare cells
===========

Release 2.0 had no spare cells, so any logic fix to it would change the base
layers, as ECO 1 did on release 1.0. Release 2.1 keeps 2.0's function, RTL,
outline, pins, macros, clocks and targets, and adds spare cells to the base
for later metal-only fixes. The first such fix, that of design review E4,
was written as a change order in ``eco/`` to size them. The specification
(Spare cells) gives the plan.

Flow
----

The flow library's ``spares.tcl`` (flow 1.2) builds the groups after global
placement and the tie clean-up, before any repair, with the block's mix and
grid from ``flow/ojai_mpt/spares.tcl``: 54 groups of 22 cells on a grid of
207.6 x 198.18 um, 16 grid points without room. Every spare is fixed in
place and dont_touch but the flops, which the tree builder connects. Each
later stage holds the spares to the record written at insertion:

::

   spares place: 1188 recorded, 0 differences
   spares cts: 1188 recorded, 0 differences
   spares global_route: 1188 recorded, 0 differences
   spares route: 1188 recorded, 0 differences
   spares final: 1188 recorded, 0 differences

The change-order stage found setup and hold met on extraction and passed the
routed database on unchanged, so it ran no check of its own. Fill placed
around the spares at the route stage, whose check follows it. ``make
spare-check-fails`` moves, resizes and removes one spare each on the placed
block, and the check names all three.

The first sign-off of the new layout failed in its equivalence and crossing
checks: the sign-off's netlist reader refused a tie net named as its tie
cell (``spare_g00_tiehi_0``). The tie nets were renamed (``..._net``), with
the layout otherwise unchanged, and this run followed.

Before routing
--------------

The placement picture (``doc/placement.png``, spares in red) shows the groups
in the lane channels, the central column and the east channels, none in the
passage west of the calibration and track 0 pair, where the keep-out holds
them 40 um off. The congestion map of the global route
(``doc/congestion.png``, from its guides by ``scripts/congestion_map.py``)
has its one spot at the lower west corner of track 0, as in 2.0. The demand
on Metal2 to Metal5 against the tracks left by the layer adjustments:

================================  ========  ========  ==========
window                            mean      max       gcells
                                                      over 80%
================================  ========  ========  ==========
whole die, 2.0                    16%       98%       11
whole die, 2.1                    17%       91%       11
passage, x 1,196 to 1,296, 2.0    37%       98%       9
passage, x 1,196 to 1,296, 2.1    37%       91%       10
================================  ========  ========  ==========

The 2.0 figures come from the guides of the block that ``make release-def
RELEASE=ojai_mpt-2.0`` rebuilt (DEF md5 3867d793..., as released). The
spares opened no new spot, and the router finished with no violation.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
50e6d22 (run 23)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  slack        36 of 36 items passed, 166 s
   PASS  power        4 of 4 items passed, 286 s
   PASS  lvs          14 of 14 items passed, 526 s
   PASS  drc          3 of 3 items passed, 536 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS ojai_mpt: 30 passed; not applicable: frozen, levels, faults, record

Every check passed in both modes at every corner. The final DEF's md5 is
ee1e5cc96b9e8cf4875128d3d1487f5a, as in ``make final`` on the working copy.

==================================  ====================  ====================
figure                              2.0 (run 20)          2.1 (run 23)
==================================  ====================  ====================
synthesised cells (sign-off)        39,879                39,879
routed cells                        49,643                50,898
spare cells                         none                  1,188 (table below)
cell area                           825,908 um2           846,450 um2
utilisation, macros and cells       59.3%                 60.0%
clk_dsp tree buffers, levels        316, 12               416, 14
setup, slow, func                   +0.895 ns             +0.944 ns
hold, fast, func and shift          +0.040 ns             +0.050 ns
static drop VDD / VSS               0.076% / 0.085%       0.077% / 0.072%
power, workload run, typical        33.83 mW              35.52 mW
of it internal / switching /        26.55 / 7.27 / 0.012  27.86 / 7.64 / 0.013
leakage
of it the clock network             6.29                  7.42
wire length                         2.80 m                2.84 m
coverage, lines and branches        99.8%, 99.8%          99.8%, 99.8%
mutants caught, all and control     30 of 30, 20 of 20    30 of 30, 20 of 20
==================================  ====================  ====================

The spares by cell, 54 of each group's count: 108 each of ``inv_1``,
``nand2_1``, ``nor2_1`` and ``sdfrbpq_1``, 54 each of ``a21oi_1``,
``o21ai_1``, ``xor2_1``, ``xnor2_1``, ``mux2_1``, ``buf_2``, ``buf_4``,
``slgcp_1`` and ``tiehi``, and 270 ``tielo``: 17,847 um², 2.1% of the cell
area. Utilisation is the design area, macros included, over the core, as the
final stage reports it.

The spares draw 0.547 mW on the workload run, all of it internal power of the
108 flops' clock pins, and leak 0.2 uW. Clocking them made the clk_dsp tree
100 buffers and two levels larger, and its insertion 0.28 ns longer at the
slow corner (2.234 ns at the port registers' mean, against 1.950). With the
tree's larger buffers and wires, the clock network draws 1.13 mW more than in
2.0, and the whole block 1.69 mW more, still under the 43.28 mW of the goal.
A spare flop starts and ends no timing path, so it takes no hold margin.

The worst distance from a standard cell to a complete group, from the final
DEF (``views/ojai_mpt_spares.txt``), is 198.3 um (``input15292``, the AHB
input buffer at the south edge, to group g02). No cell is over 200 um.

Testbench case folder
---------------------

The bench now reads its cases from ``tests/cases/``. Against release 2.0's
bench (``git diff 0a93bc5 -- tb/ojai_mpt_tb.sv``) only the folder changed::

   -    folder = {"build/ojai_mpt_eco1/src/tests/cases/", name, "/"};
   +    folder = {"tests/cases/", name, "/"};

``make bench`` on the changed bench, and the sign-off's bench check in this
run, gave the FIGURE lines of run 20: ``gate_cycles 152``, ``update_cycles
46``, ``backlog_gate_cycles 159`` and ``reference_gate_cycles 160``, with
BENCH PASS in all twelve runs. The copy of the cases into release 1.1's
folder and its pending row are gone.

Worst paths
-----------

The three worst setup paths, slow corner, func mode:

======  =====================================  ================================
slack   path                                   limited by
======  =====================================  ================================
0.944   ``snap_valid`` to                      the port's 5.5 ns input budget
        ``u_snap_port.pin_data[34]``           and ``snap_valid``'s tree to the
                                               64 data registers' enables
0.949   ``snap_valid`` to ``pin_data[62]``     as above
0.954   ``snap_valid`` to ``pin_data[58]``     as above
======  =====================================  ================================

The three worst hold paths, fast corner (func and shift alike):

======  =====================================  ================================
slack   path                                   limited by
======  =====================================  ================================
0.050   ``u_lane1.write_data_q[29]`` to the    the SRAM's 0.37 ns hold time;
        lane 1 snapshot SRAM's data input      the tree's hold repair pads
                                               0.1 ns, and routing takes half
0.058   ``u_lane1.write_data_q[27]`` to the    as above
        same SRAM
0.058   ``u_cdc.host_wdata[56]`` to the track  as above, on the track 0 SRAM
        0 SRAM's data input
======  =====================================  ================================

Both kinds are 2.0's: the worst setup is the snapshot port's input budget,
and the worst hold is at an SRAM's data input.

Own checks
----------

The project's checks passed, all but RC correlation, each with its failing
run: floorplan (chains of 877, 876 and 301 flops, 108 spare flops off them,
the spares' ties tying only their own group), constant nets (3,990 tie
cells, of them 324 spares', no repeater), reset X, scan shift simulation
(every chain flushed), stage drift (placement 0.663 of 0.851 ns, tree 0.196
of 0.425, routed 0.000), the view checks (290 pins; Liberty within 4.4 ps
slow, 3.4 typical, 2.7 fast) and the reach of E4's mapping (nine groups).
RC correlation gave a mean of +0.6% and a p95 of 36.9% at placement, and
+0.9% and 27.7% at global route, against 5% and 15%, and stays pending. The
placed netlist is proved equal to the RTL (``make equivalence``) with the
spares in it.

Layout
------

.. image:: ../doc/layout.png
   :width: 900

The routed layout of 2.1, with the 54 spare groups highlighted in green.
