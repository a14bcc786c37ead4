Release 2.2: E4's fix as a metal-only change
=============================================

Release 2.2 makes the fix of design review E4 on release 2.1's routed block,
using only its spare cells and the metal layers below Metal5. The stage
(``make eco-e4``, flow 1.3, the change order's README) ran on the final
database that ``make`` builds for 2.1 (DEF md5 ee1e5cc9...), and this run is
``signoff run signoff/ojai_mpt_e4.toml -j 8 --record`` on its result at
commit e70cd7f (2.2 DEF md5 8748d90f...)::

   PASS  frozen       13 of 13 items passed, 265 s
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 566 of 21802 compare points rest on 20000 random cycles
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS ojai_mpt_e4: 31 passed; not applicable: levels, faults, record

The frozen check compares with 2.1's final DEF and keeps base layers,
placement, clock tree, ports, pins, pin order and outline, and the layers
Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, with no ``except``.
The goals hold cells added, removed, resized and moved at 0 (all 0), and
power within 43.28 mW.

How the run was reached
-----------------------

The first stage routed the change with the global route's incremental
session on the final database. The router moved neighbours' wires on Metal5
(18 to 23 nets) even with every other net dont_touch. Holding every other
net as fixed shapes left a spare's output without pin access
(``spare_g13_o21ai_1_0/Y`` under a neighbour's Metal2). The third attempt
held only the nets that reach Metal5, let the rest give way below it, and
routed the change on Metal2 to Metal4: Metal5 then changed only on the two
changed nets that have wiring there (``net3419`` and ``u_regs.cal_pending``),
which lose a pin. The fourth keeps their wiring: each lost branch is cut back
on Metal1 to Metal3, where the rest of the net continues above as a stub, and
``cal_pending``'s new load joins its flop's ``Q`` by a tap (design review F2).
No upper mask changes now.

The first sign-off of the stage's result failed in two checks. Rebuilt: the
final database, read from a DEF that lists pins by name, listed the supply
pins first, and the abstract then differed from 2.1's in the order of its
pins alone; the stage now puts the supply pins last before it reads the DEF,
and the abstract equals 2.1's. Electrical: ``pass_step[2]`` and
``pass_step[6]`` drove 9 loads against 8 once their repeaters were added; each
hands its scan-data load to its repeater now, and the final check holds every
changed net to 8 loads. Before that, the kept-write test on the routed
netlist and the equivalence check found the host grant of the write-done term
still on ``cal_pending`` (design review F1), which the stage now moves too.

The change
----------

17 gates and 13 repeaters from the spares, in 9 groups
(``reports/e4_spares_chosen.txt``); each gate from the group nearest its
inputs' drivers, each repeater near its driver on the way to its loads:

=========================  ===========================  ===============
net                        spare                        group at (um)
=========================  ===========================  ===============
upper_clear, upper_set_n   nor2_1_1, nand2_1_1          g02 (1,134, 96)
upper_clear_far            buf_4_0                      g02
late_window, bank_differs  nor2_1_1, xnor2_1_0          g12 (1,138, 297)
bank_differs_far           buf_4_0                      g12
early_window,              nor2_1_0, nand2_1_0,         g13 (1,340, 297)
write_held_n, window_held, mux2_1_0, o21ai_1_0,
offered_n, cal_offered     inv_1_1
cal_offered_far,           buf_4_0, buf_2_0             g13
host_addr3_far
host_addr4_far,            buf_2_0, buf_4_0             g03 (1,340, 161)
host_addr5_far
early_open_n, late_open_n, nand2_1_1, nand2_1_0,        g23 (1,340, 493)
pair_high_differs,         xor2_1_0, a21oi_1_0
pair_low_reached           (B1 on its tie low)
channel_reached, cal_kept  mux2_1_0, o21ai_1_0          g23
late_open_n_far,           buf_4_0, buf_2_0             g23
cal_kept_far
step_low_n                 inv_1_1                      g36 (1,338, 890)
pass_step2_far,            buf_4_0, buf_2_0             g36
pass_step6_far
cal_req_n, pass_step0_far, inv_1_1, buf_4_0, buf_2_0    g37 (1,545, 890)
cal_req_n_far
step_low_n_far             buf_4_0                      g46 (1,340, 1,091)
=========================  ===========================  ===============

Three loads move: the table enable's or2 (``cal_mem_enable``) and the
write-done term's a22oi from ``cal_pending`` to ``cal_offered_far``, the keep
nand's request input to ``cal_kept_far``. The scan-data loads of
``pass_step[5]`` and ``store[13].even_product[20]`` move behind the
repeaters of ``pass_step[2]`` and ``[6]``. ``views/e4/ojai_mpt_spares.txt``
lists each group's used and remaining cells; 1,158 spares remain.

Each changed net's loads, routed length and worst slew at the slow corner
(``reports/e4_nets.txt``; the 23 tie nets that lost spare inputs are 3 to 43
um long, with slews under 0.01 ns):

==============================  =====  ==========  =========
net                             loads  length um   slew ns
==============================  =====  ==========  =========
cal_offered_far                 2      1,071.2     0.371
cal_req_n_far                   1      862.7       0.487
step_low_n_far                  1      830.6       0.274
pass_step0_far                  1      815.9       0.293
pass_step2_far                  3      799.1       0.275
pass_step6_far                  2      733.9       0.496
cal_kept_far                    1      690.8       0.453
upper_clear_far                 1      606.3       0.163
_05929_ (pass bank, inverted)   3      538.9       0.658
u_regs.cal_pending              3      502.3       0.716
bank_differs_far                2      429.3       0.150
late_open_n_far                 1      401.5       0.114
net3419                         1      368.6       0.277
host_addr5_far                  2      356.4       0.144
host_addr4_far                  1      347.8       0.205
u_cdc.host_addr[6]              7      236.2       0.368
late_window                     1      234.5       0.601
write_held_n                    2      216.3       0.463
net6966 (cal_req)               6      214.7       0.194
u_cdc.host_addr[8]              5      209.5       0.304
host_addr3_far                  1      208.1       0.162
early_open_n                    1      206.7       0.415
step_low_n                      1      206.2       0.291
upper_set_n                     1      203.5       0.291
channel_reached                 1      199.0       0.316
u_cdc.host_addr[5]              3      177.5       0.236
u_cdc.host_addr[4]              3      175.5       0.252
u_calibrator.pass_step[0]       5      173.1       0.284
u_calibrator.pass_step[2]       8      154.5       0.369
u_cdc.host_write                6      142.2       0.303
u_cdc.host_addr[7]              4      140.8       0.218
u_cdc.host_addr[3]              4      133.3       0.219
u_calibrator.pass_step[1]       6      130.1       0.280
u_calibrator.pass_step[6]       8      123.4       0.295
==============================  =====  ==========  =========

The nets under 30 um (the gates' short links within a group) are left out;
the worst slew of all is 0.716 ns, on ``cal_pending``, against 0.8. Each
changed pin's antenna ratio is under 45% of the rule (worst 35.6%, on
``step_low_n_far``), but for ``rebuffer3419/A`` at 68.1%, which stood so in
2.1 on wiring the change keeps.

Masks
-----

Against 2.1's final DEF, routing statements removed and added a layer:

==========  =======  =====
layer       removed  added
==========  =======  =====
Metal1      61       92
Via1        61       92
Metal2      200      414
Via2        74       186
Metal3      85       467
Via3        6        165
Metal4      5        170
Via4        0        0
Metal5      0        0
TopVia1     0        0
TopMetal1   0        0
TopVia2     0        0
TopMetal2   0        0
==========  =======  =====

The 70 nets with new wiring are the 68 changed nets and two that gave way on
Metal1 to Metal4 (``_32833_`` and ``u_sequencer.context_slot[1].doppler[5]``);
the sign-off counts 70 nets rerouted. The special nets, components, pins and
fill equal 2.1's. The base masks are 2.1's.

Timing
------

The flow's extraction of the final database, both corners loaded:

=========================================  ============================  ========
path                                       endpoint                      slack ns
=========================================  ============================  ========
setup through the table enable             ``u_cal.u_macro/A_MEN``       +3.049
hold through the table enable              ``u_cal.u_macro/A_MEN``       +0.617
setup through the host grant's a22oi       ``u_regs.host_done`` D        +2.998
hold through the host grant's a22oi        ``u_regs.capture_pending`` D  +0.758
setup through the keep term                ``u_regs.cal_pending`` D      +2.806
hold through the keep term                 ``u_regs.cal_pending`` D      +0.728
setup, whole block, clk_dsp                ``u_snap_port.pin_data[34]``  +0.929
hold, whole block, clk_dsp                 ``u_lane1.u_snap`` B_DIN[29]  +0.056
=========================================  ============================  ========

The setup path to ``A_MEN`` starts at ``pass_step[6]`` and passes its
repeater, ``late_open_n``, ``late_window``, ``window_held`` and
``offered_n``. The sign-off's own figures:

=======================  ==========  ==========
figure                   2.1 (23)    2.2 (26)
=======================  ==========  ==========
setup slack ns           +0.944      +0.943
hold slack ns            +0.050      +0.050
power mW                 35.52       35.52
IR drop                  0.077%      0.077%
cell area um2            846,450     846,450
wire length m            2.836       2.847
cells added/removed      n/a         0 / 0
cells resized/moved      n/a         0 / 0
nets rerouted            n/a         70
=======================  ==========  ==========

Picture and congestion
----------------------

``doc/layout_e4.png`` shows the change: the changed nets in pink and the
used spares in green, each group named, with the passage west of the
calibration and track 0 pair marked.

.. image:: ../doc/layout_e4.png

``doc/congestion_e4.png`` counts the routed wires of 2.2 on Metal2 to Metal5
a gcell and layer against the tracks, with a colour scale below (white at
half the capacity, red at full). The same count on 2.1:

=========================  ======  ======  ======  ======
window                     mean    mean    over    over
                           2.1     2.2     80%     80%
                                           2.1     2.2
=========================  ======  ======  ======  ======
whole die                  17%     17%     51      53
passage, x 1,196 to 1,296  38%     39%     15      17
track 0 west               37%     38%     10      12
=========================  ======  ======  ======  ======

.. image:: ../doc/congestion_e4.png

Seven of the new nets cross the passage (the review measured 2.39 mm of wire
inside it), since the pass step logic lies north of the pair and the host
side south; below Metal5 the passage is the only way.

Own checks
----------

``make eco-e4-own-layout-checks`` on the same build: constant nets, reset
X-check (RTL and synthesised copy), scan shift simulation through every
chain with 2.1's chain lengths, stage drift, the views' checks (the abstract
equal to 2.1's, Liberty within 4.4 ps of the routed block), the stage's
failing runs and the kept-write test on the routed netlist passed, each
beside its failing run. RC correlation failed as on 2.1 (p95 39.5% of the
placement estimate and 28.0% of the global route's, against 15%), and stays
pending. The kit's extra DRC rules were not part of this run.
