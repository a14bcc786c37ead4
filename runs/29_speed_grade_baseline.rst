Release 3.0: release 2.2's RTL at 7.407 ns
==========================================

The first layout of the 135 MHz grade ran the flow of release 2.1 unchanged
on release 2.2's RTL (E4's fix in ``rtl/``, commit 03fbe1b) with clk_dsp at
7.407 ns in the SDC and ``design.json``. Synthesis gave 41,174 cells
(2.1: 39,879) and estimated a miss of 0.45 ns at its 15% guard band, on
``snap_req_ready`` into the request registers' enables.
``signoff run --only slack,electrical,clocks`` on the routed block passed::

   PASS  electrical   19 of 19 items passed, 109 s
   PASS  slack        36 of 36 items passed, 109 s
   PASS  clocks       16 of 16 items passed, 210 s
   figures: period_ns=7.407 setup_slack_ns=0.16553 hold_slack_ns=0.06412

The worst path at every stage after the tree was a snapshot input:
``snap_valid`` fanned out to the enables of 73 pin registers in both lane
channels, over a 0.23 pF net, and the capture register was clocked 0.22 ns
before the mean arrival that the port budget counts from.

.. list-table::
   :header-rows: 1

   * - group, worst slack in ns
     - placement, 10% band
     - tree, 5% band
     - routed, sign-off view
   * - snapshot read
     - -0.305
     - +0.109
     - +0.474
   * - steering read
     - -0.175
     - +0.101
     - +0.465
   * - other macro reads
     - +0.018
     - +0.610
     - +1.009
   * - lane multiply
     - +0.042
     - +0.164
     - +0.548
   * - port inputs
     - -0.173
     - +0.026
     - +0.165
   * - port outputs
     - -0.024
     - +0.162
     - +0.566

The snapshot port was changed so that its pin register loads whenever its
entry is free, whatever ``snap_valid`` says (commit 7e0136b). With the same
flow the routed port inputs went from +0.165 to +0.485 ns and the block's
worst path became the lane 1 snapshot read at +0.434 ns. The bench's twelve
runs gave the same figures (152, 46, 159, 160 cycles).

Not run here: the whole sign-off. The pin placement was still the flow's own,
which run 30 found.
