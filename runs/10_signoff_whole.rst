Whole sign-off of the routed block, with the flow timed as signed off
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 31352ed, started at 18:55
and finished at 19:35: the build was cleaned, synthesis to GDS took about
four minutes, the sign-off command ran on 8 cores in 28 minutes, and the
project's own layout checks ran after it. This run wrote
``runs/signoff.csv``, which later whole runs are held to (``record``).

What changed since run 09
-------------------------

* The sign-off reads the kit's nominal extraction at every corner with its
  capacitance scaled through the SPEF's unit: 1.12 at the slow corner, 0.88
  at the fast one, resistance unscaled (its ``corners`` note). The flow had
  timed routed stages at nominal, and the stage drift check had scaled both
  resistance and capacitance by 1.11, so neither matched the signed-off
  view. The route, change-order and final stages and the stage drift check
  now read the extraction as the sign-off does, and the wire estimates of
  all stages use 1.12 and 0.88.
* Port buffers are put back after repair and held; the shift mode's chain
  inputs get hold repair at the tree stage; the clock tree takes buffers up
  to 300 um apart (run 07).
* The kit's extra DRC rules are left out, as a release of over 10,000 cells
  leaves them out; they passed on the layout of run 09 (3 h 13 min on one
  core). Density was not checked (the command's default for a block).

Layout
------

================================  ===============================
Figure (flow, extracted)          Value
================================  ===============================
cells / cell area                 65,738 / 992,540 um2
setup WNS, slow, capacitance 1.12 +1.017 ns (route and final)
hold, fast, capacitance 0.88      +0.047 ns
global-route WNS (estimate)       +0.149 ns, no overflow
router violations / antennas      0 / 0
hold cells inserted at the tree   336 (174 delay cells in the netlist)
clk_dsp insertion, slow           1.9 to 2.0 ns at the port registers
interface registers off the mean  at most 0.087 ns (report, slow)
snapshot / steering macro lead    0.67 to 0.78 / 0.50 ns (slow)
================================  ===============================

Sign-off command
----------------

Verdict SIGNOFF PASS, 29 checks passed, none failed. Per-check lines with
their notes, as printed::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    7 of 7 items passed, 47 s
           note: unread inputs that are listed: 1
   PASS  bench        16 of 16 items passed, 62 s
   PASS  crossings    7 of 7 items passed, 145 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  antenna      1 of 1 items passed, 178 s
   PASS  placement    3 of 3 items passed, 198 s
   PASS  coverage     3 of 3 items passed, 226 s
   PASS  parasitics   3 of 3 items passed, 234 s
   PASS  electrical   19 of 19 items passed, 234 s
   PASS  slack        36 of 36 items passed, 239 s
   PASS  corners      12 of 12 items passed, 245 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  equiv        6 of 6 items passed, 414 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  grid         7 of 7 items passed, 448 s
   PASS  constrained  19 of 19 items passed, 470 s
           note: timed by set_max_delay alone, with no port budget: rst_dsp_n
   PASS  clocks       16 of 16 items passed, 470 s
   PASS  exceptions   3 of 3 items passed, 472 s
   PASS  sdc          21 of 21 items passed, 472 s
   PASS  gatesim      24 of 24 items passed, 614 s
   PASS  power        4 of 4 items passed, 627 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  mutants      2 of 2 items passed, 770 s
   PASS  rtl          7 of 7 items passed, 857 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 588 of 23548 compare points rest on 20000 random cycles (u_filter.gain_az_alpha[0], u_filter.gain_az_alpha[10], u_filter.gain_az_alpha[11] and 585 more)
   PASS  ir           2 of 2 items passed, 945 s
           note: static, with ideal supplies: VDD over its 57 pin shapes on TopMetal2; VSS over its 60 pin shapes on TopMetal2
   PASS  routing      6 of 6 items passed, 967 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  macros       23 of 23 items passed, 968 s
   PASS  lvs          14 of 14 items passed, 1412 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 1535 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_gate_cycles=150 bench_update_cycles=36 synth_cells=56235 die_area_um2=3.2075e+06 core_area_um2=3.177e+06 cell_area_um2=9.9254e+05 wire_length_um=3.3694e+06 power_mw=45.58 period_ns=8.51 setup_slack_ns=1.0398 hold_slack_ns=0.033602 timed_endpoints=30667 exceptions=18 excepted_endpoints=744 max_delays_ns=48.51
   SIGNOFF PASS ojai_mpt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack by check, mode and corner, from ``report.json`` (ns):

=====  ================  ======  ======  ========  =======
Mode   Corner            Setup   Hold    Recovery  Removal
=====  ================  ======  ======  ========  =======
func   slow_1p08V_125C   +1.040  +0.161  +3.017    +0.637
func   typ_1p20V_25C     +1.587  +0.101  +5.040    +0.366
func   fast_1p32V_m40C   +1.975  +0.044  +6.169    +0.224
shift  slow_1p08V_125C   +25.85  +0.161
shift  typ_1p20V_25C     +26.96  +0.101
shift  fast_1p32V_m40C   +27.60  +0.034
=====  ================  ======  ======  ========  =======

The worst setup path in the functional mode starts at the ``snap_valid``
input, against its port budget; the worst hold is the shift mode's
``scan_in[0]`` into chain 0 (+0.034 ns). Power on the workload run is
45.58 mW at the typical corner; static drop is 0.11% on VDD and 0.13% on VSS
with ideal supplies on the TopMetal2 pins. The ``rtl`` check notes that 587
of its 23,548 compare points (the filter's gain registers) rest on 20,000
random cycles rather than a proof.

Own checks
----------

Each ran after the command, with its failing counterpart::

   floorplan check: PASS
   check_floorplan fails on wrong settings, as it must
   reset_xcheck: PASS
   reset_xcheck: PASS
   reset_xcheck: PASS
   reset_xcheck fails on a flop without reset, as it must
   scan_shift_sim: PASS
   scan_shift_sim fails on a broken chain, as it must
   rc_correlation: FAIL (mean +7.4%, p95 100.0% of the placement estimate, mean +24.3%, p95 79.0% of the global route estimate)
   rc_correlation fails on wrong estimates, as it must
   stage_drift: PASS
   stage_drift fails on raised placement slacks, as it must

Stage drift on the 200 worst endpoints of the signed-off view (slack 1.037 to
1.352 ns): placement at most 0.573 ns above (band 0.851), after the tree at
most -0.012 (band 0.425), routed 0.000 (band 0).

RC correlation stays open (``signoff/pending``). The placement estimate prices
987 constant nets, the buffer and inverter trees that repair built behind the
tie cells, at nothing; without them its mean error is +13.8% and its 95th
percentile 52.3%. The global-route estimate prices each layer, but on its worst nets it gives
2.6 to 4.8 times the extraction, more than any layer's value explains, which
points to global routes much longer than the routed wires there (not yet
traced net by net). In both, about half of a long wire's extracted
capacitance is coupling to its neighbours, which neither estimate knows. A
run of this check before this record read the route stage's estimate with
list commands, which dropped the backslashes of bus names and left 3,744 nets
unpriced; the reader now splits each line by pattern, and the figures above
are from that reader.

From a clean checkout
---------------------

``make signoff`` (without ``--record``) in a fresh clone of commit 2e905cc,
its build folder empty, from 20:12 to 20:50: SIGNOFF PASS with 30 checks
passed, ``record`` among them (17 of 17 figures within 2% of
``runs/signoff.csv``; setup, hold, power and cell area came out the same to
the printed digit). The own checks gave the same lines as above, so the
target ended with an error on RC correlation alone.
