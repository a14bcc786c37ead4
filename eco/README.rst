Change orders
=============

A change order is kept here as a patch to the RTL of the release it applies
to, with the test that fails on that release and passes on the patched copy.
The make targets apply the patch to a copy of ``rtl/`` in the build folder, so
the RTL of the release stays as it is until the change is taken into it.

E4: host calibration writes held while a pass holds the word
------------------------------------------------------------

Design review finding E4 is present in releases 1.0 to 2.0. A calibration
pass reads channel c at step 2c and writes it back at step 2c + 7, so a host
write to that word in between is overwritten by the pass. The change
(``e4_cal_write_hold.patch``) holds such a write in ``ojai_regs``. The host
request stays pending, and it is granted at the next cycle in which the table
is free and the word is no longer in flight. The table afterwards holds the
host's word, written after the pass's write-back of that channel, and the bus
response comes when the write is made.

The pass leaves the table free at six of its steps. A write of the pass's
bank is held as follows:

==========  ==================  ==============================
free step   channels held       held write made at step
==========  ==================  ==============================
1           0                   64
3           0 and 1             64
5           0 to 2              64
64          29 to 31            66 (29), 68 (30), 70 (31)
66          30 and 31           68 (30), 70 (31)
68          31                  70
==========  ==================  ==============================

Step 70 is the first cycle after the pass. Reads, writes to the other bank,
writes that the pass reads later and writes after the write-back are granted
as in release 2.0, and the pass, its words and the reports are unchanged.
The longest added wait is 63 clk_dsp cycles (536 ns), for a write of channel
0 that is pending at step 1 and is made at step 64. Its request comes at step
0, or in the cycle before the pass. At an hclk of 50 MHz the slave then
inserts 26 or 27 more wait states, 32 or 33 in all against 6 for a write that
finds the table free (specification, Calibration).

The hold is decoded from the host address, ``pass_bank`` and four bits of the
pass step counter. The step rests at 0 or 70 between passes, and no channel
is held at either value. The change adds no flop.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - change
   * - ``ojai_regs``
     - inputs ``pass_bank`` and ``pass_step[6:0]``, and the hold logic, which
       gates ``cal_pending`` into ``host_cal_gnt`` and ``cal_mem_enable``
   * - ``ojai_calibrator``
     - ``pass_step`` becomes an output, with no change of logic
   * - ``ojai_mpt``
     - the wire ``pass_step`` and the two new connections of ``u_regs``

The reference model gives both outcomes. ``OjaiMpt(cal_write_hold=True)``
gives the change's and the default gives release 2.1's, and ``pass_write``
makes a host calibration write whose request comes at a chosen step of the
next pass. The specification (Calibration) and the interface document
(Contention and ordering) state both outcomes. The design review is updated
when the change is applied.

Test
~~~~

The kept-write test is the host calibration test with the outcomes of the
change. Its vectors come from ``e4/kept_vectors.py``, which adds channels 29
to 31 to the contended writes and four attempts on them, and takes the step
and the word of every planned attempt from the model with
``cal_write_hold``. The bench is built in the build folder from the host
calibration bench and ``e4/host_cal_kept_tb.patch``, which fails any host
write made between the read and the write-back of its channel. Setup, case 1
and cases 2a and 2b are as in the host calibration test. The vectors' log
gives each attempt's outcome with and without the hold, as in the table below.

=======  =======  ===============  ============  ================  ================
attempt  channel  request at step  made at, 2.1  made at, changed  outcome
=======  =======  ===============  ============  ================  ================
1        1        2                3 (lost)      64                kept
2        0        2                3 (lost)      64                kept
3        2        2                3             3                 read by the pass
4        1        0                1             1                 read by the pass
5        1        4                5 (lost)      64                kept
6        1        30               64            64                kept
7        29       30               64 (lost)     66                kept
8        30       65               66 (lost)     68                kept
9        31       63               64 (lost)     70                kept
10       29       65               66            66                kept
=======  =======  ===============  ============  ================  ================

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - target
     - runs
   * - ``eco-e4-sim``
     - applies the patch to a copy of ``rtl/`` without fuzz and checks that
       each of the three files differs, then runs the kept-write test on the
       copy in the simulator (four-state) and Verilator (two-state). It passes
       only if both runs pass case 1, all eleven attempts and cases 2a and 2b,
       with the six loss attempts kept. About 20 s.
   * - ``eco-e4-sim-fails``
     - the same test on the release 2.0 RTL. Both runs must fail, each of
       attempts 1, 2, 5, 7, 8 and 9 must read back the pass's word where the
       host's was expected, and no other case or attempt may fail. About 20 s.
   * - ``eco-e4-model``
     - the model's outcome of a host calibration write in every channel, both
       banks and both halves, with its request at steps -3 to 72 of a pass,
       with and without ``cal_write_hold`` (``model/check_cal_writes.py``).
       The step at which each write is made is checked against the free steps
       and the held channels above, and the table afterwards against the
       model's pass alone and with the write made before it. Release 2.1
       must lose 780 of these writes and the change none, with the longest
       added wait 63 cycles at steps -1 and 0 of channel 0. About 10 s.
   * - ``eco-e4-model-fails``
     - the same check on a copy of the model that ignores the option, which
       must fail release 2.2's outcomes alone, and on one that always holds,
       which must fail release 2.1's alone. About 20 s.
   * - ``eco-e4-function``
     - the sign-off's lock, design, bench, coverage and mutant checks on the
       patched copy (``signoff/ojai_mpt_e4.toml``). About 2 minutes.
   * - ``eco-e4-unit-tests``
     - the unit tests that read a patched unit, on the copy: ``regs-sim``,
       ``calibrator-sim``, ``calibrator-lockstep-sim``, ``host-regs-sim``
       and ``review-sim``, each in its own folder. The register bench drives
       ``pass_step`` at the resting values 0 and 70, where nothing is held,
       so the unit must equal its release copy. ``host-cal-sim`` expects
       release 2.1's losses, and ``eco-e4-sim`` takes its place. About 90 s.
   * - ``eco-e4-regs-sim-fails``
     - the register bench with the step at 5 in place of 0, which must show a
       held write at ``cal_mem_enable``. About 10 s.
   * - ``eco-e4-spare``
     - the spare mapping against the patched ``ojai_regs`` in every
       combination of its inputs (131,072), and the held channels at the free
       and resting steps against the pass schedule. Under a second.
   * - ``eco-e4-spare-fails``
     - the same check with ``pass_step[1]`` in place of ``pass_step[2]`` at one
       pin of the mapping, which must fail.
   * - ``eco-e4-synth``
     - per-unit and flat synthesis of release 2.0, of the patched copy and of
       the patched copy with the hold tied off, each in its own build folder
       under ``build/eco_e4``. About 15 minutes.
   * - ``eco-e4-cells``
     - writes ``e4_cells.txt`` from those builds with ``e4_cells.py``.
   * - ``eco-e4-spare-trial``
     - the mapping made and routed on a copy of the final database, without
       repeaters; reports the routed length and slew of every touched net and
       the timing through ``cal_offered``. It stops on a router or antenna
       violation and on a spare check difference. Under a minute.

Cells
~~~~~

``e4_cells.txt`` compares the netlists of the three builds. The flat
synthesis of the patched copy has 39,913 cells against 39,879 for release
2.0 (memories left out), 34 more, and the same 6,434 flops. This difference
is not the size of the change. The patch alters the text of the design, and
synthesis then places the cells of the whole block anew, so most cell types
move by tens of cells in both directions. With the hold tied off, the flat
netlist is the same as release 2.0's, because the ports and wires alone leave
the flattened design unchanged.

The per-unit synthesis keeps each unit as a module, and there a change of
the ports alone moves every unit. Units that the change does not touch move
by up to 123 cells (``ojai_weight_former``) with the hold in place and by up
to 39 cells with it tied off. ``ojai_regs`` has 1,903 cells with the hold and
1,902 with it tied off, against 1,889 in release 2.0, so the per-unit figures
cannot tell the hold logic from this spread. The flop count of every unit is
unchanged. The size of the change is given by its mapping onto spare cells
below.

Spare cells
~~~~~~~~~~~

``e4_spare_netlist.v`` maps the hold onto the spare cell mix of the base, for
a change of the metal layers alone, as the release 2.2 stage builds it.
Its output ``cal_offered`` replaces ``u_regs.cal_pending`` at the table
enable (``cal_mem_enable``) and at the host grant of the write-done term,
where release 2.1's netlist reads ``cal_pending`` at an a22oi
(``host_cal_gnt`` merged into ``host_done``, design review F1). A second
output, ``cal_kept`` = ``cal_req | hold``, replaces ``cal_req`` at the nand
that keeps ``cal_pending`` set, ``~(cal_pending & cal_req)`` in release 2.1,
so that net keeps its wiring. The mapping uses 17 cells and the tie-low cell
of a spare group:

=============  =====
cell           count
=============  =====
nand2_1        4
nor2_1         3
inv_1          3
mux2_1         2
o21ai_1        2
a21oi_1        1
xnor2_1        1
xor2_1         1
tielo          1
=============  =====

One a21oi with its B1 input left on the tie-low serves as a NAND gate. No
flop or clock gate is needed. The mapping's inputs lie far apart: the host
address and write at the south edge, the pass step in the weight-former and
calibrator channel, 770 to 1,260 um from them, so no single group lies within
200 um of all of them, and the gates are split over groups near each end.
``make eco-e4-spare-trial`` made the first mapping on a copy of release
2.1's final database without repeaters: its four pass step nets came out 846
to 1,118 um long, with slews of 1.03 to 1.22 ns against the flow's 0.8 ns,
hence the repeaters of the release stage below. The spare groups within 200
um of the flops that the mapping reads or replaces hold at least three times
each of these cells (``e4_spares.txt``, written from the final DEF by ``make
final``). The mapping reads these release 2.1 signals:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - signal
     - source
   * - ``host_addr[8:3]``, ``host_write``
     - flops of ``u_cdc`` (``ojai_cdc_handshake``)
   * - ``cal_pending``
     - flop of ``u_regs`` (``ojai_regs``)
   * - ``cal_req``
     - table request of ``u_weight_former`` (``ojai_weight_former``), for the
       weight jobs and the pass
   * - ``pass_step[6]``, ``pass_step[2:0]``
     - flops of ``u_calibrator`` (``ojai_calibrator``)
   * - ``pass_bank``
     - ``gate_bank[pass_count[1:0]]`` in ``u_weight_former``
       (``ojai_weight_former``), the select of the pass's bank

Release 2.2 stage
~~~~~~~~~~~~~~~~~

``make eco-e4`` makes the change on release 2.1's final database, as
``make`` builds it, into ``build/ojai_mpt_e4``, and stops unless that
database's DEF has 2.1's md5 (``runs/releases.txt``). It runs in three
sessions and takes about 20 seconds.

#. ``flow/ojai_mpt/eco_e4.tcl`` finds the signals from the registers' RTL
   names and the calibration table's ``A_MEN`` pin, and checks the structure
   of each generated cell and net it relies on: the table enable's or2 and
   its buffered pending input, the pending flag's o21ai and its keep nand,
   the write-done term's a22oi as the one logic load of ``cal_pending``
   besides its buffer and the scan chain, and the six registers in the cone
   of ``_39287_``, the inverted bank select. It takes each gate from the spare
   group nearest the mean of its inputs' drivers
   (``reports/e4_spares_chosen.txt``), gives each source whose farthest new
   load lies over 250 um away a spare buffer near its driver on the way to
   its loads, and wires them with ``eco_use_spare``. A release 2.1 signal at
   the fanout limit of 8 hands its scan-data load to its repeater
   (``pass_step[2]`` and ``[6]``). It then moves the three loads, checks that
   every used spare drives a load and has left its ties but the a21oi's B1,
   and writes the edited DEF.
#. ``flow/eco_wires.py trim`` keeps the wiring of the two changed nets that
   reach Metal5 (``u_regs.cal_pending`` and ``net3419``). Their branches to
   the pins they lose are cut back on Metal1 to Metal3, and what lies above
   stays as a stub on the net; ``cal_pending``'s new load joins its flop's
   ``Q`` by a tap net. ``flow/ojai_mpt/eco_e4_route.tcl`` reads that DEF,
   holds every other net whose wiring reaches Metal5 or above as
   obstructions, routes the changed nets and the tap on Metal2 to Metal4 and
   lets the other nets give way there only, then cures antennas by jumpers
   alone with every net outside the change held, and stops on any router or
   antenna violation.
#. ``flow/eco_wires.py splice`` writes the final DEF with every held net's
   statement of the edited DEF unchanged, and ``flow/ojai_mpt/eco_e4_final.tcl``
   reads it into the final database. It stops on a wiring fault other than
   the stubs' ends, a router or antenna violation, a changed pin over 45% of
   the antenna rule unless it stood so in 2.1, a changed net with more than 8
   loads or a slew over 0.8 ns (``reports/e4_nets.txt``), and a spare check
   difference with the used spares listed, then writes the final database,
   DEF, netlist and SPEF, and times the block.

``make eco-e4-views`` writes the views, and ``make eco-e4`` also the GDS,
``views/e4/ojai_mpt_spares.txt`` and the pictures ``doc/layout_e4.png`` and
``doc/congestion_e4.png``. The sign-off of release 2.2 is
``signoff/ojai_mpt_e4.toml``; ``make eco-e4-own-layout-checks`` runs the
project's own checks on the changed block, and ``make eco-e4-stage-fails``
plants a used spare left on its tie, a second change that asks for one of
2.2's spares and an unknown used spare, each of which must stop the stage or
the spare list.
