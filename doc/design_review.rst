Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each finding below is a case that
fails on the plan as first written, with the fix that the specification now
carries and the test or run that covers it. Findings R1 to R12 come from the
first review, and S1 to S6 from a second reading of the plan. E1 to E4 come
from a review of functional ECO 1 (release 1.1), which requests a gate during
its weight job; that review read only the specification and the change. E5
was found by the directed test of E4. V1 onwards come from the review of
release 2.0's shared arithmetic, which read only the specification and the
change. B1 states the need for spare cells in release 2.1, and B2 onwards
come from the review of its spare plan, E4's change order and the flow's
spare procedure. F1 was found by the kept-write test on the first routed
netlist of release 2.2 and by its equivalence check, and F2 onwards come
from the review of release 2.2, which read the change order, the stage and
its frozen table and ran the change on the patched RTL and the routed
netlist. T1 onwards come from the review of release 3.0's timing plan at
135 MHz, which read the requirements and the specification and worked each
case on the routed block and in simulation. G1 onwards come from the review of
release 3.1's power plan, which read the requirements, the Power section and
the changes, built the block to its final database and ran the lockstep,
unit and formal tests. Test names are
runs of the top-level testbench (``+test=NAME``) and model self-checks
(``model/gen_cases.py --check``). Flow runs are recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With real signs of +1 and -1 per array half, a plane wave gives a
       purely imaginary ``D S*``, so ``Re(D S*)`` is zero at every angle and
       the filter never corrects the angle.
     - high
     - The difference beams take +j and -j per half, a swap of real and
       imaginary parts and a negation.
     - model check of sign and slope; bench run ``angles``
   * - R2
     - A calibration pass that re-read the previous gate's peak cell held
       that snapshot half into the next gate, whose first multiply then
       slipped to cycle 162 to 164.
     - high
     - The map returns the centre cell first, and a reference gate re-reads
       its own centre cell in its own 16-cycle slot; each half is released
       at the end of its gate.
     - bench run ``workload`` (``gate_cycles``)
   * - R3
     - With one track and a map that answers in 10 cycles, beat 15 needs
       channel 31's weight before the weight former has written it, and the
       update takes about 56 cycles.
     - medium
     - A gate is requested only after its 32 weights are written. Release
       1.1 requests it 19 cycles sooner, during the weight job, which still
       leaves two cycles before the lanes read the last weight at the least
       map latency (specification, Gate schedule).
     - bench run ``update`` (``update_cycles``), and every run at a map
       latency of 1
   * - R4
     - Beams of 38 bits need six 38 x 38 products for the monopulse
       stage, over 5,500 cells before the dividers.
     - medium
     - Each cell's beams are shifted by one common amount down to 18 bits
       before the products.
     - bench run ``angles`` against the model at full scale and 60 dB below
   * - R5
     - A clk_dsp reset alone in mid-gate lets the map's remaining beats become
       the start of the next gate, and every later gate is shifted.
     - high
     - The map's interface shares ``rst_dsp_n``; every beat carries
       ``snap_tag`` and the last one ``snap_last``; a gate that breaks framing
       is discarded and counted; reports end with ``rpt_last``.
     - bench runs ``dsp_reset`` and ``framing``
   * - R6
     - A steering write waiting when ``rst_dsp_n`` falls stalls the bus for the
       whole reset and then ends OKAY; an AHB reset alone clears the held
       address and data while the clk_dsp side still writes them.
     - high
     - Held address and data have no reset and are captured by the clk_dsp
       side on the request; a waiting access ends with ERROR once the clk_dsp
       reset is seen in hclk; new requests wait for the clk_dsp side to be
       idle after either reset.
     - bench runs ``dsp_reset`` and ``ahb_reset``
   * - R7
     - A transfer in the first cycle after ``ahb_hresetn`` rises is missed by
       a slave held in reset by a synchroniser, and answered OKAY.
     - high
     - The slave's address-phase and response flops take ``ahb_hresetn``
       directly and insert wait states until the clk_dsp side can take the
       access.
     - bench runs ``ahb_reset`` and ``dsp_reset`` (first-cycle accesses)
   * - R8
     - A host rewriting an active track with four 32-bit writes is torn by the
       filter's 128-bit write-back between them.
     - high
     - Host track writes fill a 128-bit buffer committed in one cycle; a
       write-back is dropped when the host committed the track after the
       gate's state read.
     - bench run ``host_track``
   * - R9
     - A bank swap by copying needs 64 accesses to the single-port table while
       the calibrator writes, so coefficients of both banks mix.
     - medium
     - Two banks of 32 words with a bank-select bit taken at a job boundary.
     - bench run ``bank_switch``
   * - R10
     - Snapshot and steering read data arrive 6.59 to 6.73 ns after the clock
       at the slow corner; with the synthesis guard band the capture needs
       7.30 ns of the 6.98 ns left.
     - medium
     - Those macros are clocked about 0.5 ns early, as latency on their clock
       pins before the tree and from an earlier tap after it.
     - placement runs (these endpoints reported apart)
   * - R11
     - Each lane channel of 0.182 mm² held about 6,050 cells, 57% at the
       floorplan and about 75% after scan, the tree and repair.
     - medium
     - The channels hold only port, capture and multiplier logic and the
       macros' hold cells; accumulators, the snapshot controller and the
       merge move to the central column.
     - placement run density map and global-route overflow
   * - R12
     - Macro input hold of 0.92 to 1.06 ns at the slow corner needs two delay
       cells a bit, about 900 cells instead of 500.
     - medium
     - Hold repair is budgeted at two delay cells a bit, three on the
       early-clocked macros, with rows beside each pin-edge halo kept free.
     - tree-stage hold repair of run 07 (414 hold cells) and the sign-off's
       hold checks of run 10
   * - S1
     - A discarded gate, or a write-back dropped for a host commit, ends with
       no write-back, so its track is never requested again.
     - high
     - Every issued request ends in exactly one completion (write-back,
       dropped write-back or discard), which releases the track.
     - bench runs ``framing`` and ``host_track``
   * - S2
     - A normalising shift taken from the sum beam alone lets a larger
       difference beam wrap: halves 100 degrees apart give a ratio of +0.99
       instead of -1.19.
     - high
     - The shift is taken from all six beam parts; the ratio saturates; a
       zero sum beam is flagged.
     - bench run ``angles``; model check of the no-wrap case
   * - S3
     - After ``ahb_hresetn`` alone, an old read still executing on the clk_dsp
       side raises the acknowledge that the slave takes for a new write.
     - high
     - After a reset the slave raises no request until the clk_dsp side is
       idle: acknowledge low and no captured access.
     - bench run ``ahb_reset``
   * - S4
     - A reference target off its steering bin's centre gives a phase slope
       that the calibrator learns as channel error, biasing every track.
     - high
     - A reference track is steered by a bin that holds its known direction,
       so it lies on the beam axis, and its angles are held.
     - model check of calibration on an off-centre reference; bench run
       ``workload``
   * - S5
     - The offset is measured from the steering bin, but the filter's
       reference angle and the bins' centres were undefined.
     - medium
     - Bin centres and the selection rule are specified; the residual is the
       bin centre plus the offset minus the predicted angle.
     - bench run ``angles``
   * - S6
     - After a bank switch, a gate whose weights came from the old bank
       updates the new bank with the old bank's error.
     - high
     - Each gate carries its bank; its calibration pass is skipped if the
       active bank differs.
     - bench run ``bank_switch``
   * - E1
     - With reference and plain tracks alternating, the snapshot port idles
       above 57 cycles of map latency, L - 57 cycles before each gate that
       follows a plain gate (7 cycles at 64), where the interface said it
       idles only above 64. The mean rate holds up to 73 cycles.
     - medium
     - The interface gives both knees, 57 cycles after a plain gate and 73
       after a reference gate, and that the mean stays at 160 cycles or
       better up to 64.
     - bench runs ``backlog`` (``backlog_gate_cycles``, reference and plain
       tracks mixed) and ``workload`` at 64 cycles
   * - E2
     - The specification's rate argument covered only a reference gate
       between gate m - 2 and gate m. After a plain one, the first beat of
       gate m comes 168 cycles after the last beat of gate m - 2 at 64
       cycles of latency, after the lanes have finished the plain gate.
     - medium
     - The specification gives the 104 + L cycles and both cases: the lanes
       wait at most the 16 cycles that a plain gate saves.
     - bench run ``backlog`` (``backlog_gate_cycles`` and
       ``reference_gate_cycles``)
   * - E3
     - The verification document still gave the release 1.0 figures, and no
       run measured the worst mix, every gate a calibrating reference gate.
     - medium
     - The reference case and its figure, the latency table on both RTL
       versions, and the backlog run at 64 cycles.
     - bench run ``backlog``; ``make gate-cycles-fails``, in which a request
       held back 36 cycles takes both backlog figures over 160
   * - E4
     - Present in release 1.0. A pass reads each calibration word and writes
       it back seven cycles later, so a host write to that word in between
       is lost: a write to word 0 at pass step 3 was overwritten at step 7.
       Clearing ``CTRL.enable`` alone does not prevent it, since a pending
       pass still runs.
     - medium
     - The interface (Contention and ordering) gives the outcome and the safe
       order: write the active bank with ``CTRL.enable`` and ``STATUS`` bit 2
       at 0, or write the other bank and switch. The RTL is unchanged.
     - ``make host-cal-sim``: the safe order with ``STATUS`` bit 2 polled, a
       write to the other bank and a switch, and writes placed at pass steps
       1, 3, 5 and 64 (steps 3 and 5 lose the word, as stated);
       ``make host-cal-sim-fails`` with ``STATUS`` bit 2 held at 0
   * - E5
     - Present in releases 1.0 and 1.1, found by the host calibration test.
       A reference gate whose pass is skipped (its bank was switched) raises
       ``pass_skip`` for one cycle, and the calibrator drops ``pass_ready`` only
       on the next. With ``CTRL.enable`` at 0 the weight former resolved the
       next pass in that cycle, so it started on the skipped gate's products
       and wrote bank 1 from a gate that used bank 0 (38 table words differ
       from the model).
     - high
     - The weight former resolves no pass in the cycle of a skip's pulse.
     - ``make host-cal-sim`` (case 2b); ``make host-cal-skip-fails`` on the
       release 1.1 weight former
   * - V1
     - Release 2.0 reads the azimuth scale 11 cycles and the elevation scale
       19 cycles after the peak cell (1.1: 10 and 11), and the filter samples
       the dirty flag two cycles later. A host write to ``ANGLE_SCALE``, or a
       commit, that lands in the moved window gives another outcome than in
       1.1, in the same way as any change of latency.
     - low
     - The interface (Contention and ordering) states when a gate reads
       ``ANGLE_SCALE`` and ``FILTER_GAIN`` and how to change them for every
       gate at once. A commit counts while its gate is outstanding, as
       before.
     - bench run ``host_track`` for commits; ``make host-regs-sim`` for
       writes of ``ANGLE_SCALE`` and ``FILTER_GAIN`` at and after each
       sampling cycle, ``make host-regs-sim-fails`` with the sampling a
       cycle early and a cycle late

   * - B1
     - Release 2.0 has no spare cells. Any logic fix after its masks, such as
       that of E4, changes the base layers, as ECO 1 did on release 1.0.
     - medium
     - Release 2.1 adds 54 spare groups of 22 cells on a grid over the rows
       (specification, Spare cells), sized for E4's fix: its mapping onto
       spares takes 16 cells and a tie, and nine groups near the flops that
       it connects to hold at least three times each cell.
     - run 23; ``make spare-check-fails``, ``make eco-e4-spare`` and
       ``make eco-e4-reach-fails`` with their passing runs;
       ``views/ojai_mpt_spares.txt``

   * - B2
     - The specification put a spare flop's cost at its clock pin's power.
       On the routed block the 108 spare flops took the clk_dsp tree from
       316 to 416 buffers and 12 to 14 levels, its slow insertion 0.28 ns
       longer, and the block's power 1.69 mW (5%) higher: 0.55 mW in the
       flops' clock pins and 1.13 mW in the larger tree. Six leaves drive
       only spare flops. Three leaves read 9 loads in the flow's report.
     - medium
     - The flops stay on the tree, so that a change finds their clock
       balanced (each within 53 ps before the latest flop within 100 um),
       and the specification, integration notes and run record give the
       whole cost. The three leaves drive 8 sinks and an antenna diode,
       which the sign-off's fanout check does not count, and it passed.
     - run 23 (power split, tree size, fanout at most 8 in the sign-off's
       electrical check); the review's tree comparison of 2.0 and 2.1
   * - B3
     - The reach table counted groups near any one of E4's inputs, but its
       gates join inputs 770 to 1,260 um apart, and no group lies within
       200 um of both inputs of seven of its eight joining gates. A trial
       routing of the mapping on a copy of the final database (groups g13,
       g03, g23) left four pass step nets and ``cal_offered`` 850 to 1,120
       um long with slews of 1.0 to 1.2 ns against the flow's 0.8 ns, and 38
       pins over it. Setup (+2.086 ns) and hold were met.
     - medium
     - The mapping counts five repeaters from the spares' buffers, and the
       reach check holds three times them too (18 buffers in reach against
       15). The change order's README and the specification state the
       distances and the split over groups near each end.
     - ``eco/e4_spares.txt``, ``make eco-e4-reach-fails``; ``make
       eco-e4-spare-trial`` repeats the trial on run 23's layout (lengths
       846 to 1,119 um, slews 0.89 to 1.22 ns, setup +2.086 ns)
   * - B4
     - The flow's spare check asked only that an input be on some net. A
       spare input moved onto a logic net or a logic tie, a spare flop's
       clock moved onto ``hclk`` and a flop's reset moved onto the tie-low
       each passed it and the constant-net check.
     - medium
     - The check traces each input to a tie cell of the spare's own group
       with the pin's value, and each spare flop's clock back through the
       tree to the ``clk_dsp`` port.
     - ``make spare-check-fails``, which plants all four beside a moved, a
       resized and a removed spare; the check passes at every stage of run
       23's layout
   * - B5
     - The flow had no step that uses a spare. The spares and their ties
       are dont_touch, so a connection is refused, and after a trial use
       the spare check reported 32 differences and would stop the final
       stage. The equivalence target reads only the placed netlist and the
       release RTL; the review's run of the trial netlist against the
       patched RTL ended undecided on 2,057 points.
     - medium
     - ``eco_use_spare`` (flow library) lifts a spare's hold, moves its
       inputs and lists it as used, and the check then holds a used spare
       only to its place and cell. Proving a changed final netlist against
       the patched RTL is left to the change that applies E4.
     - ``make spare-check-fails`` (a used spare passes when listed and is
       named when not); ``make eco-e4-spare-trial`` uses 16 spares by
       ``eco_use_spare``, routes them clean and passes the spare check with
       them listed. Release 2.2's sign-off proves its changed netlist
       against the patched RTL (``equiv`` and ``rtl``, run 26); the
       trial's failure there was the grant left on ``cal_pending`` (F1)
   * - B6
     - The specification said that no cell of the mix was on the don't-use
       list, but the platform lists both of the kit's clock gates. For 10 of
       the 54 spare clock gates the nearest clk_dsp leaf already has 8 sinks,
       and a used gate delays its flops by about 0.1 ns and must have its
       ``SCE`` on the scan enable, which the specification did not say.
     - low
     - The specification states the don't-use exception (the block's own
       hand-instantiated clock gate), the search for a leaf with a free
       place, the ``SCE`` connection and the timing check that a used gate
       needs.
     - the review's leaf survey of run 23's layout; a change that uses a
       gate is timed by its own sign-off
   * - B7
     - A Metal2 or Metal3 run of about 180 to 240 um into only a spare's
       gate breaks the antenna ratio of 200, and a metal-only change cannot
       add diodes. In the trial, jumpers cured every net, but one stayed at
       72.6% of the limit, where the route stage keeps 45% because the
       sign-off counts some pins higher.
     - low
     - The specification asks a change for jumpers only and for the route
       stage's 45% margin.
     - the review's antenna figures on the trial; a change's own sign-off
       antenna check
   * - F1
     - The spare mapping replaced ``cal_pending`` only at the table enable
       and the keep term. Release 2.1's netlist also reads ``cal_pending``
       at an a22oi of the write-done term (``host_cal_gnt`` merged into
       ``host_done``), so a held write got its bus response at once, the
       next poll replaced the held address, and at step 64 the write was
       made as a read: attempts 1, 2 and 5 lost the host's word on the
       routed netlist, and the equivalence check failed on
       ``u_regs.host_done``.
     - high
     - The stage moves that a22oi's pending input to ``cal_offered`` too,
       found by query as the one logic load of ``cal_pending`` besides its
       buffer and the scan chain.
     - ``make eco-e4-netlist-sim`` on the 2.2 netlist and its failing run on
       2.1's; the sign-off's ``equiv`` and ``rtl`` on release 2.2
   * - F2
     - The first stage routed the two changed nets that reach Metal5
       (``net3419`` and ``u_regs.cal_pending``) anew below Metal5, and 12
       Metal5 segments and 8 Via4 cuts went, though the stage claimed every
       wire from Metal5 up held.
     - high
     - A changed net with wiring on a held layer keeps it: its branch to a
       lost pin is cut back on Metal1 to Metal3 only (what lies above stays
       as a stub on the net), and its new loads join one of its old pins by
       a tap net routed in the held session (``flow/eco_wires.py``). The
       final check allows dead ends on those two nets alone.
     - the sign-off's frozen check with ``layers`` from Via4 up; run 26
   * - F3
     - The stage's spare check held a used spare only to its place and cell,
       so a used gate with an input left on its tie passed every check:
       ``offered_n`` without ``cal_pending`` made ``cal_offered`` constant
       0, and the first calibration write never got its response.
     - medium
     - Every used spare must drive a load and have left its ties, but for
       the pins named (the a21oi's B1). The hand mapping follows the stage's
       table.
     - ``make eco-e4-stage-fails`` (the tie-left plant); the sign-off's
       ``equiv``
   * - F4
     - A spare counted as free while it was not in the session's own list,
       so a later change on the 2.2 database could take E4's
       ``spare_g13_o21ai_1_0`` again and leave ``offered_n`` without a
       driver.
     - medium
     - A spare is free only with its outputs open and each input on its own
       group's tie; the choice and ``eco_use_spare`` both ask the database.
       The 2.2 spare list marks each spare used or free.
     - ``make eco-e4-stage-fails`` (a second change on the 2.2 database is
       refused); ``views/e4/ojai_mpt_spares.txt``
   * - F5
     - The jumper repair ran on the whole block and put jumpers on about 20
       nets outside the change, one of them a clk_dsp leaf net, because some
       of release 2.1's final nets stand above 45% of the antenna rule.
     - low
     - The repair runs with every net outside the change held. The final
       check holds each changed pin under 45%, or where it stood in 2.1
       (``rebuffer3419/A`` at 68.1%, on wiring the change keeps).
     - ``reports/e4_antenna_margin.txt`` of the stage; run 26 (68 changed
       nets and 2 that gave way below Metal5 have new wiring)
   * - F6
     - The stage started from the working build's final database, so an
       edit of a flow file that 2.1's stages read would have rebuilt 2.1
       and made 2.2 on another base, and the frozen check would have
       compared with that same new base.
     - medium
     - The stage stops unless the base DEF has release 2.1's md5 from
       ``runs/releases.txt``.
     - the stage's first step; ``make release-def RELEASE=ojai_mpt-2.1``
   * - F7
     - The change adds seven long nets through the passage west of the
       calibration and track 0 pair, 2.39 mm inside it, since the pass step
       logic lies north of the pair and the host side south; one repeater
       stood 200 um north of its driver with its load to the south.
     - low
     - Repeaters are chosen longest reach first, each among the buffers
       within the repeat distance of its driver and ranked by the way to its
       loads. The routed congestion of the passage is measured in both
       releases.
     - ``doc/congestion_e4.png`` and run 26 (passage mean 39% against 38%,
       no router violation)
   * - F8
     - The integration notes still gave the lost write as a limitation, no
       document bounded a calibration write's response, and the register
       unit test on the patched copy drives the pass step only at rest.
     - low
     - The specification and the interface document give 33 wait states at
       most in 2.2 (31 in 2.1), and the integration notes the change. The
       register unit test's gap is a listed weakness.
     - ``make eco-e4-model``; ``make eco-e4-unit-tests``
   * - T1
     - At 135 MHz the early taps met the tree's guard band on the snapshot
       reads only by the tap that the builder happened to give. The plan's
       lead table left out the derate of the clock paths that a macro and its
       flops do not share (0.151 ns on lane 1), and a tap at the script's own
       0.5 ns target would miss the band by about 0.08 ns, with nothing in
       the flow to stop it.
     - medium
     - The taps aim at 0.7 ns and the tree stage stops when a snapshot or
       steering read misses its band. The specification's table counts the
       derate (0.58 ns at the tree's band for the snapshot reads).
     - tree stage stop; ``make timing-groups``; run 31
   * - T2
     - The specification said that the tree's insertion costs no port time.
       The input delay counts from the reference register's late arrival and
       the port register captures on its early arrival, so the derate takes
       0.2 to 0.25 ns of the 1.685 ns snapshot budget.
     - low
     - The specification's port column and text count it. The routed
       figures already did.
     - ``make timing-groups``; sign-off slack
   * - T3
     - The placed design missed the placement band on the request port too
       (``snap_req_ready`` to the request registers' enables, -0.053 ns),
       not only on the macro reads as the plan said.
     - low
     - Stated in the specification: the miss is within 5% of the period and
       the path keeps about 0.4 ns at sign-off, so the request registers keep
       their enables.
     - placement report of the port groups; run 31
   * - T4
     - The specification said that every macro output goes straight into a
       flop. The track reads pass a multiplexer of 0.81 ns to the filter's
       capture registers, and meet the placement band by only 0.004 ns.
     - low
     - The specification gives the multiplexer and the track reads' figures
       at each band.
     - ``make timing-groups`` (track 0 and track 1 reads)
   * - T5
     - The handshake figures were 117.5 MHz's. At 7.407 ns a free
       calibration write's acknowledge is set 37.0 to 44.4 ns after its
       address phase, across an hclk edge, so 27 of 200 free writes took 5
       wait states, not 6, and the longest held write takes 29, not 33.
     - low
     - The specification and the interface document give 5 or 6 and 29 at
       135 MHz, and 6 and 33 at 117.5 MHz.
     - the review's wait-state sweep in the simulator
   * - T6
     - The unit tests of the host calibration writes, the host register
       writes, the review lockstep test and the reset X check ran at
       8.51 ns only.
     - low
     - They run at 7.407 ns, but for the review lockstep test against
       release 1.1: at 7.407 ns its soak scenario puts a ``CTRL`` write
       between the two sides' calibration passes, which lag each other by up
       to 3,668 cycles, so the sides take different passes. It stays at
       8.51 ns, a listed weakness, and the lockstep test against release 2.2
       runs at 7.407 ns.
     - ``make host-cal-sim``, ``make host-regs-sim``, ``make lockstep-sim``
   * - T7
     - The plan gave no power figure at 135 MHz, and the spare section still
       measured the spare flops' 1.69 mW against the 43.28 mW goal of 2.0.
     - low
     - The specification gives the sign-off's power at 135 MHz against the
       45.0 mW goal and the spares' share of it.
     - sign-off power check; run 31
   * - G1
     - ``snap_valid`` on the snapshot pin register's gate enable put the
       gate on the port's path. Its 73 flops lie in both lane channels, so
       the tree clocked the gate at 1.36 ns against 2.45 ns at the port
       registers, and the enable missed setup by 0.237 ns after the tree and
       0.411 ns routed. The request output's gate on ``snap_req_ready`` and
       the report data's on ``rpt_ready`` were clocked 0.53 and 0.66 ns
       early, over the sign-off's 300 ps at port registers.
     - high
     - No port input reaches a gate's enable. The pin register's gate opens
       whenever its entry is free, and the request output and report data
       keep their hold on the ready in a multiplexer, behind a gate that
       opens while something waits to go out. The pin register's saving is
       mostly lost.
     - run 34; flow's tree-stage groups and interface clocks
   * - G2
     - ``snap_req_data`` now holds the last request while
       ``snap_req_valid`` is 0, and is unknown from reset to the first
       request, where release 3.0 showed the request's source: it differs
       on 807,665 of 862,151 idle cycles of the lockstep run. No transfer
       differs, and ``rpt_data`` never differs.
     - low
     - The interface document defines an output's data only while its valid
       is 1. Cycle for cycle at the ports means valid, ready and the data
       transferred.
     - ``make lockstep30-sim``
   * - G3
     - A change could not take a gated spare flop: the change-order procedure
       refused the gate and first flop, the gate's tie-high is dont_touch,
       and a second flop taken alone stayed on a gate that the first flop
       holds off, never clocked in silicon while the timer counted it
       clocked. In four-state simulation a spare group stays unknown, and
       the restitch recipe left the gate's ``SCE`` low.
     - medium
     - ``eco_use_spare_flop`` opens the group's gate on its tie-high or the
       change's enable, frees the first flop and lists the gate as used; the
       used-spare check names a flop behind a gate that a spare flop holds
       off; the specification adds the gate's ``SCE`` to the restitch.
     - ``make spare-check-fails``
   * - G4
     - The specification still named only the units gated in release 3.0,
       said that ``snap_req_ready`` loads the request registers through their
       enables, and the sign-off configuration gave 44,000 as 3.0's cells.
     - low
     - Rewritten with the Power section.
     - reading

The review of release 3.1 found every new gate's enable equal to release
3.0's load condition or implied by it, every gated register with a reset
keeping it, and every new gate's test enable on ``scan_en``, the hclk one
included. The lockstep test against release 3.0 passed with 27 clk_dsp and
22 bus resets and 304 held calibration writes, as did the unit tests, the
six formal proofs, the four-state reset check on the RTL and the synthesised
netlist, the scan shift simulation of the placed netlist and the
equivalence of the placed netlist. The enables from ``group_hits``, the
commit rows and ``cross_start`` keep 2.3 ns or more after the tree. Hold
after repair was +0.045 ns on the reviewer's build (release 3.0: +0.061 ns).
In the kit's memory model a write needs the macro enable and the write
enable and a read the macro enable and the read enable, so the single-port
macros' enables change no access. Power on the workload run, the sign-off
command and shift-mode hold after the tree were not checked by the review.

The review of release 2.2 wrote each of the 32 channels at each request
step from -2 to 70 of a pass, in every combination of pass bank and write
bank, on the patched RTL and on the routed 2.2 netlist: every grant came at
the first cycle in which the table was free and the word not in flight, each
write was made once and answered OKAY, and writes to the other bank and reads
were never held; the same bench failed on 2.1's RTL and netlist. A clk_dsp
reset of three cycles or more during a held write ends it with ERROR and the
write is not made; one of one or two cycles answers ERROR and the write is
made once after the reset, which the interface allows. An AHB reset abandons
the transfer and the write is made once at its held step. The netlist's
inverted bank select (``_05929_``) equals ``~gate_bank[pass_count]`` for all
128 values. No part of the block, its testbenches (watchdogs of 400 and 20,000
hclk cycles) or the interface document assumes a response shorter than 33
wait states.

The review of release 2.0 worked five cases through the change and ran them
on the whole block beside release 1.1 (``make review-sim``): reports stalled
for long stretches with four reports queued, resets in both divisions and in
mid-update, zero sum beams and saturated ratios and offsets, discarded gates
right behind a gate at a map latency of 1, and reference gates back to back
with bank switches and ``CTRL.enable`` toggled. Every report beat, table word,
weight job and pass agreed, and no assertion fired, so it reports no fault
beyond V1. It notes that a weight job may start up to 8 cycles later than in
1.1, since report credits return later, so a bank switch written near a job's
start can land on the other side of it. That is the stated rule (the new bank
is taken at the start of the next job) at another time, and not a fault.

