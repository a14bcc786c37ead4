Release 3.0: sign-off at 7.407 ns
=================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 4b5194f
rebuilt release 2.1's final DEF (``make release-def RELEASE=ojai_mpt-2.1``:
PASS, md5 ee1e5cc9...), built release 3.0 from nothing and signed it off at
clk_dsp 7.407 ns (135 MHz)::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        16 of 16 items passed, 55 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  coverage     3 of 3 items passed, 151 s
   PASS  slack        36 of 36 items passed, 185 s
   PASS  frozen       4 of 4 items passed, 232 s
   PASS  clocks       16 of 16 items passed, 271 s
   PASS  mutants      2 of 2 items passed, 392 s
   PASS  power        4 of 4 items passed, 400 s
   PASS  rtl          7 of 7 items passed, 465 s
   PASS  ir           2 of 2 items passed, 528 s
   PASS  lvs          14 of 14 items passed, 729 s
   PASS  drc          3 of 3 items passed, 749 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS ojai_mpt: 31 passed; not applicable: levels, faults, record

Every check passed in both modes at every corner. The frozen check holds the
ports, pins, pin order and outline to release 2.1's final DEF, and the goals
hold power within 45.0 mW and the synthesised cells within 44,000. The final
DEF's md5 is eed0f86db9cc8a5bae1a9a74054665a8, as in ``make final`` on the
working copy. The project's own checks passed but RC correlation (p95 37.3%
of the placement estimate and 27.9% of the global route's, against 15%),
which stays pending.

==================================  ====================  ====================
figure                              2.1 at 8.51 ns        3.0 at 7.407 ns
                                    (run 23)
==================================  ====================  ====================
synthesised cells (sign-off)        39,879                41,166
routed cells                        50,898                52,530
cell area                           846,450 um2           859,743 um2
utilisation, macros and cells       60.0%                 60.4%
setup, slow, func                   +0.944 ns             +0.449 ns
hold, fast, func and shift          +0.050 ns             +0.061 ns
clk_dsp insertion, slow / fast      2.359 / 0.988 ns      2.544 / 1.062 ns
static drop VDD / VSS               0.077% / 0.072%       0.091% (worst)
power, workload run, typical        35.52 mW              41.34 mW
of it internal / switching /        27.86 / 7.64 / 0.013  32.36 / 8.97 / 0.013
leakage
of it the clock network             7.42                  8.50
wire length                         2.84 m                2.90 m
mutants caught, all and control     30 of 30, 20 of 20    30 of 30, 20 of 20
==================================  ====================  ====================

The worst path of each group at the slow corner (hold at the fast corner),
from ``make timing-groups`` on each release's final block: the flow's own
extraction, which reads the worst setup within 0.06 ns of the sign-off's
(0.931 against 0.943 ns on 2.1, 0.394 against 0.449 ns on 3.0). Release 2.1's
block is the one that ``make release-def`` rebuilt in this run.

==============================  ==========  ==========  ==============================================
group                           2.1, ns     3.0, ns     3.0's endpoint
==============================  ==========  ==========  ==============================================
snapshot inputs                      0.931       0.417  u_snap_port.pin_tag[1]
request input                        1.311       0.394  u_snap_port.hold_data[22]
snapshot and request outputs         1.374       0.611  snap_ready
report input                         1.584       0.797  u_report.rpt_data[11]
report outputs                       3.145       2.010  rpt_data[53]
AHB inputs                           7.498       7.597  u_ahb_slave.state[0]
AHB outputs                          8.687       8.661  ahb_hrdata[16]
lane 0 snapshot read                 1.552       0.546  u_lane0.sample_q[30]
lane 1 snapshot read                 1.500       0.471  u_lane1.sample_q[16]
steering read                        1.426       0.654  u_regs.steer_capture[26]
lane 0 weights read                  2.549       1.474  u_lane0.weight_q[29]
lane 1 weights read                  2.497       1.563  u_lane1.weight_q[26]
calibration read                     2.322       1.292  u_calibrator.coef_capture[19]
track 0 read                         2.037       0.957  u_filter.range_pair[7]
track 1 read                         2.098       1.103  u_filter.doppler_word[15]
lane 0 snapshot inputs               5.528       4.233  u_lane0.u_snap.u_macro/A_MEN
lane 1 snapshot inputs               6.228       5.044  u_lane1.u_snap.u_macro/B_MEN
steering inputs                      3.946       3.027  u_steer.u_macro/A_ADDR[6]
lane 0 weights inputs                5.423       4.381  u_lane0.u_wgt.u_macro/A_MEN
lane 1 weights inputs                5.978       4.922  u_lane1.u_wgt.u_macro/B_ADDR[4]
calibration inputs                   3.628       2.002  u_cal.u_macro/A_DIN[9]
track 0 inputs                       2.202       2.612  u_track0.u_macro/A_DIN[55]
track 1 inputs                       3.015       2.120  u_track1.u_macro/A_DIN[50]
lane multiply                        1.277       0.713  u_lane1.k2[30]
weight former multiply               1.338       0.878  u_weight_former.product_ir[30]
reset recovery                       3.115       2.449  u_snap_ctrl.snap_write_addr_q[8]/RESET_B
hold, macro inputs (fast)            0.056       0.062  u_lane0.u_snap.u_macro/B_DIN[22]
reset removal (fast)                 0.214       0.279  u_ahb_slave.buffer[87]/RESET_B
==============================  ==========  ==========  ==============================================

How the run was reached
-----------------------

Release 2.2's RTL closed at 7.407 ns with 2.1's flow (run 29), limited by
``snap_valid``'s enable tree, which the snapshot port change removed. The
first sign-off (run 30) found the pins moved, which the pin table mended, and
the review of the timing plan found the early taps' lead left to chance
(design review T1): the taps now aim at 0.7 ns and the tree stage stops on a
miss. With those, the placement's worst guard-band slack is -0.107 ns (1.4%
of the period, a snapshot read, which no placement can recover), the tree's
+0.080 ns, and the routed block's +0.449 ns at sign-off. The taps lead their
capture flops by 0.68 to 0.77 ns at the slow corner.

Power rose by 16.4% for a clock 14.9% faster. The spare cells draw 0.63 mW
themselves, and their flops' share of the clock network comes on top
(design review B2). The power goal of 45.0 mW holds without gating them.

Not run here: the kit's extra DRC rules (run separately on the release
layout), and the lockstep and unit tests, which CI runs.
