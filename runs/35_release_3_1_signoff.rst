Release 3.1: sign-off
=====================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 06563a8
rebuilt release 3.0's final DEF (``make release-def RELEASE=ojai_mpt-3.0``:
PASS, md5 eed0f86d...) and release 2.1's synthesised netlist, built release
3.1 from nothing and signed it off at clk_dsp 7.407 ns::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        16 of 16 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 111 s
   PASS  slack        36 of 36 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 206 s
   PASS  clocks       16 of 16 items passed, 219 s
   PASS  frozen       4 of 4 items passed, 229 s
   PASS  power        4 of 4 items passed, 276 s
   PASS  ir           2 of 2 items passed, 428 s
   PASS  rtl          7 of 7 items passed, 505 s
   PASS  mutants      2 of 2 items passed, 515 s
   PASS  lvs          14 of 14 items passed, 790 s
   PASS  drc          3 of 3 items passed, 817 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ojai_mpt: 30 passed; not applicable: lock, levels, faults, record

Every check passed in both modes at every corner. The frozen check holds the
ports, pins, pin order and outline to release 3.0's final DEF, and the goals
hold power within 37.0 mW and the synthesised cells within 44,000. The final
DEF's md5 is 8231c83dcd165a23f84274766b1a3d04, as in run 34. The project's own checks passed but RC
correlation (p95 38.4% of the placement estimate and 27.8% of the global
route's, against 15%), which stays pending.

Power
-----

The sign-off's power check on the workload run at the typical corner, by
class (``scripts/power_table.py`` on the check's per-instance table and
activity; release 3.0 from run 32, whose DEF is run 31's):

======================================  =========  =========
class                                   3.0, mW    3.1, mW
======================================  =========  =========
flops (6,542)                           16.12      11.33
memories                                10.49      8.76
clock tree buffers                      8.30       6.88
combinational logic                     4.11       4.03
buffers and inverters of the data nets  2.12       2.05
clock gates                             0.20       0.38
all                                     41.34      33.43
======================================  =========  =========

The flops by unit (flops, then their mW) and each unit's whole power:

==================  =====  ===========  ===========  ==========  ==========
unit                flops  flops, 3.0   flops, 3.1   unit, 3.0   unit, 3.1
==================  =====  ===========  ===========  ==========  ==========
lane 0              388    2.21         2.21         6.39        6.39
lane 1              357    2.05         2.04         6.22        6.22
sequencer           491    1.89         0.20         1.90        0.26
snapshot port       217    1.55         0.93         1.55        0.94
calibrator          1,394  1.29         1.29         1.33        1.33
handshake           330    1.20         0.11         1.20        0.11
accumulator 0       229    1.01         1.01         1.02        1.02
accumulator 1       222    0.99         0.98         0.99        0.98
weight former       502    0.88         0.87         0.90        0.89
snapshot control    138    0.76         0.53         0.76        0.54
spare cells         108    0.63         0.00         0.63        0.11
merge               479    0.60         0.39         0.61        0.40
report              504    0.38         0.09         0.40        0.10
AHB slave           150    0.29         0.29         0.29        0.29
monopulse           189    0.17         0.17         0.18        0.18
filter              390    0.12         0.12         0.14        0.14
registers           452    0.09         0.09         0.11        0.11
==================  =====  ===========  ===========  ==========  ==========

The memories, in mW:

==========================  =====  =====
macro                       3.0    3.1
==========================  =====  =====
snapshot, each lane         3.11   3.11
weights, each lane          1.05   1.05
calibration                 1.10   0.29
steering                    0.70   0.10
track, each                 0.18   0.02
==========================  =====  =====

The single-port macros' fall is mostly the check's own: it takes the enable
pins as independent, and with the read and write enables set only with the
macro enable it counts far fewer accesses than the macros make. Counted from
their accesses on the workload run (``make memory-enables``) and the kit's
energies, the four draw 1.88 mW, against the check's 0.43 mW, so the block
draws 34.88 mW; P8's own saving is the 0.31 mW of the idle edges. At
placement the flow's estimate gave 27.52 mW for 3.0 and 23.26 mW for 3.1.

Clock tree
----------

From the final netlists (``scripts/clock_tree_stats.py``) and ``make
timing-groups``:

====================================  ==========  ==========
clk_dsp tree                          3.0         3.1
====================================  ==========  ==========
buffers and inverters                 1,242       1,311
clock gates                           79          166
levels to a sink, at most             18          17
flops on the free tree                1,358       409
flops behind a gate                   4,883       5,832
mean insertion, slow / fast           2.544 /     2.301 /
                                      1.062 ns    0.965 ns
====================================  ==========  ==========

Of the 166 gates, 54 are the spare groups' and 33 are the power changes'.
The hclk tree has one gate (the handshake's held access) with 141 flops
behind it. The tree has more buffers, since each gate drives a subtree of its
own, but the buffers behind gates that are mostly off switch little.

Timing
------

=====================================  ===========  ===========
figure                                 3.0 (run 31) 3.1
=====================================  ===========  ===========
synthesised cells (sign-off)           41,166       39,822
routed cells                           52,530       51,105
cell area                              859,743 um2  848,210 um2
setup, slow, func                      +0.449 ns    +0.376 ns
hold, fast, func and shift             +0.061 ns    +0.060 ns
static drop, worst                     0.091%       0.187%
wire length                            2.90 m       2.82 m
mutants, all and control               30/30 20/20  30/30 19/20
=====================================  ===========  ===========

The worst path of each group at the slow corner (hold at the fast corner),
from ``make timing-groups`` on each final block (3.1's of run 34, whose DEF
is this run's):

==============================  ========  ========  ==============================================
group                           3.0, ns   3.1, ns   3.1's endpoint
==============================  ========  ========  ==============================================
snapshot inputs                 0.417     0.361     u_snap_port.pin_tag[2]$_DFF_P_/D
request input                   0.394     0.521     u_snap_port.out_data[28]$_DFFE_PP_/D
snapshot and request outputs    0.611     0.646     snap_req_data[30]
report input                    0.797     0.919     u_report.rpt_data[13]$_DFF_PP0_/D
report outputs                  2.010     1.865     rpt_data[6]
AHB inputs                      7.597     7.192     u_ahb_slave.state[1]$_DFFE_PP0P_/D
AHB outputs                     8.661     8.621     ahb_hreadyout
lane 0 snapshot read            0.546     0.549     u_lane0.sample_q[30]$_DFF_P_/D
lane 1 snapshot read            0.471     0.550     u_lane1.sample_q[24]$_DFF_P_/D
steering read                   0.654     0.656     u_regs.steer_capture[42]$_DFF_P_/D
lane 0 weights read             1.474     1.618     u_lane0.weight_q[0]$_DFF_P_/D
lane 1 weights read             1.563     1.419     u_lane1.weight_q[22]$_DFF_P_/D
calibration read                1.292     1.102     u_regs.cal_capture[24]$_DFF_P_/D
track 0 read                    0.957     1.129     u_filter.azimuth_pair[14]$_DFF_P_/D
track 1 read                    1.103     0.984     u_sequencer.read_bin[4]$_DFF_P_/D
lane 0 snapshot inputs          4.233     4.838     u_lane0.u_snap.u_macro/B_MEN
lane 1 snapshot inputs          5.044     5.067     u_lane1.u_snap.u_macro/B_MEN
steering inputs                 3.027     2.756     u_steer.u_macro/A_WEN
lane 0 weights inputs           4.381     4.890     u_lane0.u_wgt.u_macro/A_MEN
lane 1 weights inputs           4.922     5.108     u_lane1.u_wgt.u_macro/B_MEN
calibration inputs              2.002     2.320     u_cal.u_macro/A_WEN
track 0 inputs                  2.612     1.926     u_track0.u_macro/A_WEN
track 1 inputs                  2.120     1.946     u_track1.u_macro/A_DIN[57]
lane multiply                   0.713     0.767     u_lane1.k3[31]$_DFF_P_/D
weight former multiply          0.878     0.937     u_weight_former.product_ii[30]$_DFF_P_/D
reset recovery                  2.449     1.956     u_report.rpt_data[50]$_DFF_PP0_/RESET_B
all, setup                      0.394     0.361     u_snap_port.pin_tag[2]$_DFF_P_/D
macro inputs, hold              0.062     0.064     u_lane0.u_snap.u_macro/B_DIN[7]
reset removal                   0.279     0.213     u_cdc.u_sync_busy.stage2$_DFF_PP0_/RESET_B
all, hold                       0.062     0.064     u_lane0.u_snap.u_macro/B_DIN[7]
==============================  ========  ========  ==============================================

The snapshot port's input group lost 0.056 ns, on the pin register now
clocked through its gate, and the request port gained 0.127 ns with its
output behind a gate. Mutant 112 of the first draw survived and has a proof
(run 34).
