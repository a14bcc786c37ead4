First whole sign-off of the routed block
========================================

The run was started by ``make signoff`` at 06:32 on the tree at commit
3e7f2f1 with the layout stages of this change (clean build, synthesis to GDS
in 3.5 minutes, then ``signoff run signoff/ojai_mpt.toml -j 8 --out
build/signoff/ojai_mpt``). The layout under test had +0.859 ns of setup slack
and +0.060 ns of hold at the flow's own extraction, no router or antenna
violation, 66,932 cells and 1,005,003 um2 of cells (59% of the core with the
macros).

Per-check lines, with the failing items::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  bench        15 of 15 items passed, 31 s
   FAIL  structure    5 of 6 items passed, 43 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
   PASS  coverage     3 of 3 items passed, 116 s
   FAIL  crossings    1 of 2 items passed, 128 s
           fail unlisted/func: 179 crossings with no [[crossing]] entry: rst_dsp_n (asynchronous) to u_reset_sync_dsp.stage2 (clk_dsp), u_cdc.acknowledge (clk_dsp) to u_cdc.u_sync_acknowledge.stage1 (hclk), u_cdc.alive (clk_dsp) to u_cdc.u_sync_alive.stage1 (hclk
   PASS  antenna      1 of 1 items passed, 151 s
   PASS  parasitics   3 of 3 items passed, 190 s
   FAIL  electrical   18 of 19 items passed, 192 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ahb_hwdata[13]
   FAIL  slack        34 of 36 items passed, 195 s
           fail hold/shift/typ_1p20V_25C: -0.018024 ns (at least 0), scan_in[1] to u_lane1.im_im[24]$_DFF_P_/SCD; 1 of 14668 endpoints miss, by 0.01802 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.040611 ns (at least 0), scan_in[1] to u_lane1.im_im[24]$_DFF_P_/SCD; 2 of 14668 endpoints miss, by 0.05966 ns in all
   PASS  equiv        6 of 6 items passed, 197 s
   PASS  corners      12 of 12 items passed, 207 s
   PASS  grid         7 of 7 items passed, 219 s
   PASS  placement    3 of 3 items passed, 294 s
   PASS  clocks       16 of 16 items passed, 388 s
   PASS  constrained  19 of 19 items passed, 388 s
   PASS  exceptions   3 of 3 items passed, 388 s
   PASS  sdc          21 of 21 items passed, 390 s
   PASS  gatesim      22 of 22 items passed, 576 s
   PASS  power        4 of 4 items passed, 713 s
   PASS  routing      6 of 6 items passed, 784 s
   PASS  macros       23 of 23 items passed, 826 s
   FAIL  rtl          7 of 8 items passed, 835 s
           fail sync/ahb_hresetn: the design's JSON says "sync": true, but ahb_hresetn resets registers only asynchronously
   FAIL  mutants      1 of 2 items passed, 842 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see build/signoff/ojai_mpt/mutants/mutants.csv
   PASS  ir           2 of 2 items passed, 928 s
   PASS  lvs          14 of 14 items passed, 1319 s
   PASS  drc          ran 862 KLayout rules, no marker, 11560 s
   ERROR record       runs/signoff.csv has no row for ojai_mpt

Worst slack by mode and corner, from the sign-off's own reports (ns, the
first path of each report):

=====  ================  =========================  ======
Mode   Corner            Setup (first path)         Hold
=====  ================  =========================  ======
func   slow_1p08V_125C   +2.346 (recovery)          +0.640
func   typ_1p20V_25C     +4.579                     +0.368
func   fast_1p32V_m40C   +5.894                     +0.223
shift  slow_1p08V_125C   +38.503                    +0.017
shift  typ_1p20V_25C     +39.095                    -0.018
shift  fast_1p32V_m40C   +39.434                    -0.041
=====  ================  =========================  ======

Two failures belong to the layout. The port buffer of ``ahb_hwdata[13]`` had
been dissolved by setup repair at placement, so the port met logic directly.
The flow now puts a buffer back on every switching port that lost its own and
marks all port buffers dont_touch (``restore_port_buffers``, 1 of 270 put
back). The shift-mode hold miss is the path from ``scan_in[1]`` to the first
flop of chain 1, which the functional constraints leave without a hold check,
so hold repair never saw it. During hold repair the tree stage now lifts the
hold exception on the chain inputs and gives them the shift mode's minimum
delay of 0 ns at the clock's mean arrival. On the layout rebuilt with both
changes (WNS +0.714 ns, hold +0.061 ns, 0 router violations) the path has
+0.05 ns at nominal RC in the shift mode.

The other failures are not layout items: ``ahb_htrans[0]`` is unread by the
RTL, the 179 crossings have no ``[[crossing]]`` entries in the configuration
yet (drafts in ``build/signoff/ojai_mpt/crossings/unlisted.toml``), the design
description marks ``ahb_hresetn`` as synchronous while the RTL uses it only
asynchronously, and the mutant run caught 25 of 30 (83.3%, at least 85%). Each
has a row in ``signoff/pending``.

The drc check finished at 09:47, 3 h 13 min after the start (11,560 s,
most of it in one part of the kit's extra rules, which run on one core): it
ran 862 rules and found no marker, and the database and the GDS agreed. The
last check, ``record``, ended in an error, since ``runs/signoff.csv`` did not
exist yet; it is written by a whole run with ``--record``. Verdict: SIGNOFF
FAIL (``build/signoff/ojai_mpt/report.json`` of that run).

The layout with the two layout fixes and the shallower tree of run 07 passed
``--only slack,electrical,structure,crossings`` at commit f56d2cf with the
changes of run 10 (setup +0.933 ns, hold +0.040 ns), before its own whole
run (run 10).
