Placement after the datapath's area reduction
=============================================

Run from a clean clone at commit 5eac29b by the CI target (``make ci``), with
the monopulse and merge multipliers shared and the dividers' steps folded.

Synthesis gave 56,296 cells (1,685,157 um² with the macros), down from 65,728
in the first synthesis. Placement on the outline frozen from that first
synthesis gave the figures below. Timing is at the slow corner with scan flops,
clock gates, 5% OCV and 3% uncertainty, ideal clocks and the 0.5 ns early
clocks of the snapshot and steering macros.

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - this run
   * - synthesised cells
     - 65,728
     - 56,296
   * - placed cells
     - 66,510
     - 64,633
   * - cell area, um²
     - 988,699
     - 965,504
   * - WNS against the sign-off constraints, ns
     - +1.296
     - +1.302
   * - hold before the tree, ns
     - -0.554
     - -0.448
   * - utilisation at the floorplan
     - 0.529
     - 0.497

The worst path is still the snapshot read, from ``u_lane0.u_snap`` to
``u_lane0.sample_q``: 6.93 ns of macro clock-to-output at the slow corner with
the derate, arriving at 6.58 ns against a required time of 7.92 ns.

The smaller netlist leaves the frozen outline at 49.7% utilisation against
the 53% target, so the outline must be derived again from this synthesis
before it is frozen with the RTL.
