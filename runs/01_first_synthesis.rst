First synthesis of the RTL
==========================

The first complete RTL of ``ojai_mpt`` was synthesised at the slow corner with
the 15% synthesis guard band, registers kept by name and polarity. It gave
65,728 cells, 7,666 of them flops, against the planned 31,000. The logic area is
914,318 um2, against 530,000 um2 in the plan. By its own estimate of the
layout, synthesis met the 8.51 ns clock with 0.20 ns to spare under the guard
band.

The size stays within the specification's limit of 1.5 times 62,000 cells.
The units that exceed their estimates most are listed below, from a second run
with the hierarchy kept.

=====================  ==========  ======  ===========  ====================
Unit                   Cells       Flops   Area, um2    Cells in the plan
=====================  ==========  ======  ===========  ====================
``u_monopulse``        11,921      540     134,116      4,000
``u_calibrator``       7,684       1,435   127,111      2,000
``u_filter``           7,557       706     98,534       2,500
``u_merge``            6,939       859     97,808       1,800
``u_weight_former``    6,165       499     78,487       5,000
``u_lane0``, ``u_lane1``  5,164 each  417  65,827 each  4,500 each
``u_sequencer``        2,980       497     45,177       1,200
``u_accumulate0``, 1   2,513 each  229     32,142 each  1,000 each
``u_report``           2,290       587     44,177       800
=====================  ==========  ======  ===========  ====================

The outline was derived from this run and frozen in
``flow/ojai_mpt/floorplan.tcl``: 880,786 um2 of macros and 914,318 um2 of logic at
53% need a core of 3,386,990 um2, which at 3:2 and on the grid of sites and rows
is 2,254.08 x 1,504.44 um (4,696 sites by 398 rows, 52.9%). The central column is
then about 727 um wide, and the lane and east channels about 386 and 496 um tall.

Should the RTL shrink towards its plan, the frozen outline will be under-used:
at 31,000 cells the utilisation at the floorplan would be near 42%.
