Integration notes
=================

These notes are for the chip team that places ``ojai_mpt``. Ports, registers
and tables are in the Ojai-MPT interface document. Figures come from the block
of release 3.0 as ``make signoff`` built it (run 31), unless they are named
as another release's.

Release 3.2
-----------

Release 3.2 is release 3.1 with two faults of its function mended: a commit
to a track whose gate is prepared but not yet requested, and the clear of
``rst_dsp_n`` reaching the table memories between clock edges. ``clk_dsp``
runs at 135 MHz, and the outline, pins and pin order are 3.0's (the
sign-off's frozen check against 3.0's final DEF, run 39). For the chip the
change means the following.

* A commit to a track whose next gate is prepared and not yet requested
  now drops the prepared gates, and the block prepares them again from the
  committed state (interface document, Contention and ordering). A host that
  clears ``CTRL.enable``, waits for ``STATUS`` to read 0 and commits a track
  gets the committed state in that track's next gate, and no request of a
  track that it switched off. In 3.1 the prepared gate went out with the
  old state and dropped its write-back.
* ``rst_dsp_n`` clears the clk_dsp domain on the second clk_dsp edge after
  it falls (third after a metastable first stage), and ``snap_ready``,
  ``snap_req_valid`` and ``rpt_valid`` at once, as before. The domain leaves
  reset on the fourth edge after ``rst_dsp_n`` rises (fifth after a
  metastable first stage), two edges later than 3.1. The tables keep every
  word at any phase of the assertion. A reset that comes while ``clk_dsp``
  is stopped clears the port flags at once and the rest of the domain on
  the clock's first edges, even if ``rst_dsp_n`` has risen by then.
* Power on the workload run is 33.28 mW at the typical corner by the
  sign-off's check (3.1: 33.43 mW), within the goal of 37.0 mW.
* The Liberty views and the abstract are new, from the new layout; the pin
  shapes equal 3.0's. The insertion at the port registers moves by 0.02 ns
  or less (Clocks).
* Every mask is new, so a later metal-only change to 3.2 starts from 3.2's
  spare list (``views/ojai_mpt_spares.txt``).

Release 3.1
-----------

Release 3.1 is release 3.0 with less power: the same function cycle for
cycle at the ports, ``clk_dsp`` at 135 MHz and the same outline, pins and pin
order (the sign-off's frozen check against 3.0's final DEF, run 35). For the
chip the change means the following.

* Power on the workload run is 33.43 mW at the typical corner by the
  sign-off's check (3.0: 41.34 mW), within the goal of 37.0 mW. That check
  counts the single-port macros' accesses low since their enables follow
  the macro enable (specification, Power); counted from their accesses the
  block draws 34.88 mW. The clock network takes 7.26 mW, the flops 11.33 mW
  and the memories 8.76 mW. Registers that hold sit behind about 90 more
  clock gates, so the block's current follows its activity more closely
  than 3.0's: an idle block draws less, and a burst of traffic after idle
  steps the current up.
* The Liberty views (``views/ojai_mpt_*.lib``) are new. Every arc comes from
  the new layout. The insertion at the port registers changes (Clocks):
  clk_dsp's falls by about 0.22 ns and hclk's rises by about 0.24 ns at the
  slow corner, and the chip's trees must be balanced to the new figures. The abstract's pin shapes equal
  3.0's; only its antenna figures change.
* ``snap_req_data`` holds the last request sent while ``snap_req_valid`` is
  0, and is unknown from reset to the first request. The data of every
  output is defined only while its valid is 1, as the interface document
  now says.
* The spare flops hang on their group's clock gate, which the group's first
  flop closes from the first clock edge. A metal-only change that uses a
  spare flop must open that gate, on the group's tie-high or on its own
  enable (``eco_use_spare_flop``), and each group has one tie-low fewer
  (1,134 spare cells in 54 groups, ``views/ojai_mpt_spares.txt``). In
  four-state simulation of the netlist the spare groups stay unknown.
* Every mask is new, so a later metal-only change to 3.1 starts from 3.1's
  spare list.

Release 3.0
-----------

Release 3.0 is the faster grade of the block: ``clk_dsp`` at 135 MHz
(7.407 ns) at the same slow corner, with every other target as before.
Releases 1.0 to 2.2 are the 117.5 MHz grade (8.51 ns). A gate still takes at
most 160 cycles and the track update 46 of its 48, so the block serves 15%
more gates a second. The block keeps release 2.1's slot: its outline, pins
and pin order are 2.1's (the sign-off's frozen check against 2.1's final DEF,
run 31), and so are the supply straps and pin shapes of the abstract. For the
chip the change means the following.

* The clock. ``clk_dsp`` runs at 7.407 ns with 3% setup uncertainty. The
  port budgets are unchanged in nanoseconds (Port budgets), so the snapshot
  and gate-request ports leave 1.685 ns inside the block and the report port
  3.385 ns. The insertion at the port registers rises by about 0.19 ns at the
  slow corner, to 2.427 ns at the mean (Clocks), and the chip's tree must be
  balanced to the new figures.
* The Liberty views (``views/ojai_mpt_*.lib``) are new. Every arc comes from
  the new layout, and the setup arcs of the clk_dsp ports follow the new
  insertion. The abstract's pin shapes equal 2.1's, and only its antenna
  figures change.
* Power on the workload run is 41.34 mW at 135 MHz (2.1: 35.52 mW at
  117.5 MHz), within the 45.0 mW of the goal. The clock network takes
  8.50 mW of it.
* E4 is in the RTL. A host write to a calibration word that a pass holds is
  held until the word is back, as in release 2.2, and answered after 29 wait
  states at most at 135 MHz (33 at 117.5 MHz), or 31 (35) right behind
  another access. A host bus time-out must allow that.
* Every mask is new. The block is placed and routed afresh, with the spare
  cells of release 2.1's plan (``views/ojai_mpt_spares.txt``), so a later
  metal-only change to 3.0 starts from 3.0's spare list and not from 2.2's.
* The grade of each release:

  .. list-table::
     :header-rows: 1

     * - release
       - clk_dsp
       - function
     * - 1.0, 1.1, 2.0, 2.1
       - 117.5 MHz
       - host calibration writes can be lost to a pass (E4)
     * - 2.2
       - 117.5 MHz
       - E4 fixed on 2.1's spares, metal masks only
     * - 3.0
       - 135 MHz
       - 2.2's, with E4 in the RTL
     * - 3.1
       - 135 MHz
       - 3.0's, with less power

  Release 3.0 can also run ``clk_dsp`` at 117.5 MHz: its port budgets are
  in nanoseconds, so a longer period only adds setup time, and hold does not
  depend on the period.

Release 2.2
-----------

Release 2.2 is release 2.1 with the fix of design review E4, made as a
metal-only change on 2.1's routed block: a host write to a calibration word
that a pass has read and not yet written back is held until the word is
back, so no host write is lost. The change uses 30 of the 1,188 spare cells
(17 gates and 13 repeaters) and moves three loads onto them. No cell is
added, removed, moved or resized, fill included, and the clock tree, ports,
pins and outline are 2.1's (the sign-off's frozen check, run 26). For the
chip the change means the following.

* The base masks are 2.1's. Of the metal and via masks, Metal1, Via1,
  Metal2, Via2, Metal3, Via3 and Metal4 change, on the 68 changed nets and 2
  nets that gave way below Metal5. Via4, Metal5, TopVia1, TopMetal1, TopVia2
  and TopMetal2 are 2.1's, shape for shape, so the supply grid and the upper
  signal wiring do not change.
* The abstract (``views/ojai_mpt.lef``) is 2.1's, byte for byte.
* A calibration write of the bank that a pass updates can wait up to 63
  clk_dsp cycles longer, and the AHB slave answers a calibration write after
  35 wait states at most (2.1: 33), counting a write right behind another
  access, at hclk 50 MHz and clk_dsp 117.5 MHz
  (specification, calibration pass). A host bus time-out must allow that.
* The Liberty views are ``views/e4/ojai_mpt_*.lib`` in release 2.2's commit
  (f3ab2de). Their arcs differ from
  2.1's by at most 12.7 ps at the slow corner and 6 ps at the others.
* Power on the workload run is 35.52 mW, as in 2.1, setup slack +0.943 ns
  and hold slack +0.050 ns at the sign-off's corners (run 26).
* ``views/e4/ojai_mpt_spares.txt`` in that commit marks each spare used or free and gives,
  for each group that the change used, its used and remaining cells. A later
  change must take its spares from the free ones.

Release 2.1
-----------

Release 2.1 is release 2.0 with spare cells in its base layers, so that a
later logic fix changes only the metal and via masks. The function, RTL,
outline, pins, macro places, supply grid, clocks, scan chains and targets are
2.0's. For the chip the change means the following.

* Every base mask changes: 1,188 spare cells in 54 groups stand among the
  logic, and the other cells were placed around them. Every wire is routed
  anew. The GDS of 2.1 replaces 2.0's whole.
* The outline, the pins' places, layers and names, and the supply straps do
  not change: the abstract's pin shapes equal 2.0's. The pins' antenna
  figures in the abstract change with the routing behind them.
* The Liberty arcs and the clock insertion delays change slightly with the
  new placement and tree (Clocks).
* Power on the workload run is 35.52 mW (2.0: 33.83). The spare flops' clock
  pins take 0.55 mW of it, the rest is the larger clock tree and the longer
  wires (Clocks).
* The spare set is listed in ``views/ojai_mpt_spares.txt`` with each cell's
  place and type. The specification (Spare cells) gives the mix, the grid
  and how a change uses them. A metal-only change to 2.1 keeps every base
  mask of 2.1, and the chip gets a new GDS whose base layers are unchanged.

Spare cells and metal-only changes
----------------------------------

``views/ojai_mpt_spares.txt`` lists the 1,188 spare cells with their place
and type, in 54 groups of 22 (specification, Spare cells). A spare's inputs
are tied inside its group and its outputs are open. The spare flops are
clocked by clk_dsp and are on no scan chain.

A change of the block's logic after 2.1 uses these cells and alters only the
metal and via masks, Metal1 to TopMetal2. The block then comes with a new GDS
whose base layers (active, poly, implants, contacts) equal 2.1's, a new
netlist, SPEF and Liberty, and the same abstract unless a pin's antenna
figures move. The chip keeps its base masks and places the block where it
was. A change that needs a cell the spares do not hold, or more of them than
a group nearby holds, changes the base layers again, as ECO 1 did on release
1.0.

Release 2.0
-----------

Release 2.0 has the function of release 1.1, bit for bit, at the same clocks
and gate rate, on about 31% fewer cells (the records of runs 18 and 20). The units that
act once a gate share their arithmetic, and register groups that load rarely
are clocked through clock gates instead of holding through multiplexers. The
track update takes 46 cycles (1.1: 36), within the specification's 48. One
fault of releases 1.0 and 1.1 is fixed: with ``CTRL.enable`` at 0, the pass
after a skipped pass could start on the skipped gate's products (design
review, E5).

For the chip the change means the following.

* The outline is new and smaller: 2,085.60 x 1,394.82 um, against 1.x's
  2,192.64 x 1,462.86 um. The block must be placed again.
* The pins keep their names, their edges and their layers, but every pin
  moves (table below), so the chip's routes to the block change.
* The supply straps keep their layers and pitch on the new outline.
* Every mask layer changes: the cells, the macros' places and every wire are
  new. The GDS of 2.0 replaces 1.x's whole.
* The timing views are new (``views/ojai_mpt_*.lib``), and so are the
  netlists, the SPEF and the flat SDC, which ``make views`` builds. The port
  budgets are unchanged, and the insertion delays differ slightly (Clocks).
* The block holds 79 clock-gate cells (1.1: 7), all inside it and
  transparent while ``scan_en`` is 1. The scan chains, their ports
  and their clocks are as in 1.x.

Releases 1.0 and 1.1 stay buildable from their tags: ``make release-def
RELEASE=ojai_mpt-1.1`` rebuilds 1.1's final DEF from ``git archive`` of its
tag and compares its md5 with the release run's (run 17).

Outline and pins
----------------

The block is 2,085.60 x 1,394.82 um with its origin at the lower left. The
signal pins are on Metal3 at the west and east edges and on Metal2 at the
south edge. No pin is on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 14 12 34 40

   * - edge
     - layer
     - span (um)
     - pins
   * - west
     - Metal3
     - y 878 to 1,107
     - ``snap_data[31:0]``, ``snap_valid``, ``snap_ready``, ``snap_last``,
       ``snap_tag[7:0]`` (lane 0 channel)
   * - west
     - Metal3
     - y 270 to 531
     - ``snap_data[63:32]``, ``snap_req_valid``, ``snap_req_ready``,
       ``snap_req_data`` (lane 1 channel)
   * - east
     - Metal3
     - y 167 to 342
     - ``rpt_*``, between the two track-table macros
   * - south
     - Metal2
     - x 728 to 1,275
     - ``ahb_*``, ``clk_dsp``, ``hclk``, ``rst_dsp_n``, ``scan_en``,
       ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``

Supplies
--------

``VDD`` and ``VSS`` are pins on the block's TopMetal2 straps, 2.2 um wide on
a 75.6 um pitch across the whole block, with short TopMetal1 stubs at the
north and south edges. The chip's grid joins them from above. Inside,
TopMetal1 straps on the same pitch, Metal5 straps every 60.48 um (every
15.12 um over the macros) and the Metal1 rails carry the supplies down.
The block's own static drop, computed by the sign-off with every TopMetal2
strap as an ideal supply, is 0.091% on ``VDD`` and 0.084% on ``VSS`` (1.09
and 1.00 mV, run 31).
That is the block's share of the chip's 2% limit on each rail, and the chip's
grid down to the straps may take the rest.

Clocks
------

``clk_dsp`` (135 MHz) and ``hclk`` (50 MHz) are asynchronous. ``hclk`` may
stop between transfers while the clk_dsp domain goes on tracking. In scan
shift both run at 25 MHz. Each has its own tree inside the block. The chip's
tree should reach each clock pin earlier than the chip's own registers by the
block's insertion delay at its port registers, given below from the views'
Liberty sessions (one corner each, no driving cell at the clock pin) on the
block of run 39. The spare flops hang on their groups' clock gates, which are
sinks of the clk_dsp tree. The snapshot and steering macros take their clock
from taps ahead of their capture flops at the slow corner. The clock network
takes 7.26 mW of the workload run's power (3.0: 8.50 mW).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - port registers
     - min (ns)
     - mean (ns)
     - max (ns)
   * - clk_dsp
     - slow
     - 185
     - 2.127
     - 2.196
     - 2.217
   * - clk_dsp
     - typical
     - 185
     - 1.326
     - 1.381
     - 1.396
   * - clk_dsp
     - fast
     - 185
     - 0.890
     - 0.930
     - 0.943
   * - hclk
     - slow
     - 224
     - 1.095
     - 1.103
     - 1.116
   * - hclk
     - typical
     - 224
     - 0.699
     - 0.706
     - 0.720
   * - hclk
     - fast
     - 224
     - 0.485
     - 0.489
     - 0.498

Against release 3.1 (run 35) the clk_dsp figures are about 0.01 ns lower
and the hclk figures about 0.02 ns higher at the slow corner. Against release
3.0 (run 31) the clk_dsp figures are about 0.23 ns lower at the slow corner
and the hclk figures about 0.26 ns higher, since the hclk tree also drives a
clock gate of the handshake's held access from release 3.1. The views count
185 clk_dsp port registers where 3.0's counted 217.

Port budgets
------------

The chip must meet these budgets. Each is the delay outside the block, against
the clock's mean arrival at the block's port registers, so the chip's tree
must be balanced to the insertion above. The hold budget of every port is 0
ns.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - ports
     - clock
     - input and output delay (ns)
   * - ``snap_valid``, ``snap_data``, ``snap_last``, ``snap_tag``,
       ``snap_req_ready``, ``snap_ready``, ``snap_req_valid``,
       ``snap_req_data``
     - clk_dsp
     - 5.5
   * - ``rpt_ready``, ``rpt_valid``, ``rpt_data``, ``rpt_last``
     - clk_dsp
     - 3.8
   * - ``ahb_*``
     - hclk
     - 10.0
   * - ``rst_dsp_n``
     - none
     - bounded by one clk_dsp period from the pin (7.407 ns)
   * - ``scan_in``, ``scan_out`` in the functional mode
     - none
     - bounded by one clk_dsp period (7.407 ns)

The constraints drive every input through an ``sg13g2_buf_4`` and load every
output with 20 fF. The snapshot and gate-request budgets leave 5.5 ns because the
map's SRAM read and a cross-die route sit in front of them.

Resets
------

``rst_dsp_n`` is asynchronous and is taken through a two-flop synchroniser
on clk_dsp. The clk_dsp domain clears on the second or third clk_dsp edge
after the fall and leaves reset on the fourth or fifth after the rise, and
only ``snap_ready``, ``snap_req_valid`` and ``rpt_valid`` clear at once
(specification, Clocks, resets and modes). ``ahb_hresetn`` must be released
synchronously to ``hclk``, as AHB-Lite requires. Either reset may be asserted alone; the
outcomes are listed in the interface document.

The map's interface logic must be reset by ``rst_dsp_n``, the same reset as
the block's clk_dsp domain. A reset of the block alone in mid-gate would
otherwise leave the map sending the rest of the old gate, which the block
would then discard as a framing error and count in ``FRAME_ERRORS``. The
block's own part of the reset path, from the pin to the synchroniser, is in
the section on the views below.

Range-Doppler map
-----------------

The map must return gates in the order of their requests, each as 144 beats
in the cell order of the interface document, with the requested track in
``snap_tag`` on every beat and ``snap_last`` on the last one. The block
of release 2.0, as that of 1.1, sustains one gate every 160 cycles for a map latency, from the
request accepted to the first beat, of up to 64 cycles at any share of
reference tracks (the interface document, Gate request). A calibrating
reference gate can leave the snapshot port idle before the gate two after
it, above about 57 cycles when the gate in between is plain, but up to 64
cycles the 16 cycles that a plain gate saves cover that wait. Release 1.0
held the rate up to 64 cycles only with the workload's share of reference
tracks.

Test and modes
--------------

Scan has eight chains. Chains 0 to 6 are on clk_dsp, chain 7 is on hclk.
Each chain enters at ``scan_in[n]`` and leaves at ``scan_out[n]``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - chain
     - clock
     - flops
     - ports
   * - 0
     - clk_dsp
     - 877
     - ``scan_in[0]``, ``scan_out[0]``
   * - 1 to 6
     - clk_dsp
     - 876 each
     - ``scan_in[n]``, ``scan_out[n]``
   * - 7
     - hclk
     - 301
     - ``scan_in[7]``, ``scan_out[7]``

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - clk_dsp 7.407 ns, hclk 20 ns
   * - ``shift``
     - 1
     - 1
     - both 40 ns

``test_mode`` holds every internal asynchronous reset inactive, and
``scan_en`` makes the clock gates transparent. The scan outputs are 0 in the
RTL and are connected by scan insertion in the layout. The 108 spare flops
are on no chain, with their scan inputs and enables tied low, and their
groups' clock gates have their test enable tied low.

Hand-off views
--------------

``make views`` builds the views from the final routed database into
``build/ojai_mpt/views/``, and ``make views-update`` copies the abstract and
the three Liberty files into ``views/``, where they are committed. The
sign-off holds the committed files equal to the built ones (its ``rebuilt``
check), so a layout change needs ``make views views-update`` and a commit of
``views/``. GDS, netlists, SPEF and SDC are built only.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - view
     - corners
     - made from
   * - ``ojai_mpt.gds``
     - none
     - the merged final GDS, copied
   * - ``ojai_mpt.lef``
     - none
     - the final database, with Metal1 to Metal5 covered over the whole
       outline and the grid's TopMetal1 straps as obstructions
   * - ``ojai_mpt.v``, ``ojai_mpt_pg.v``
     - none
     - the final netlist, without and with supply pins
   * - ``ojai_mpt_slow.spef`` and so on
     - slow, typical, fast
     - the kit's nominal extraction with capacitance times 1.12, 1.00 and
       0.88, as the sign-off reads it
   * - ``ojai_mpt_slow.lib`` and so on
     - slow, typical, fast
     - one session for each corner with that corner alone, on its SPEF and
       the functional constraints, without a driving cell on the clock ports
   * - ``ojai_mpt_func.sdc``, ``ojai_mpt_shift.sdc``
     - all
     - the mode's constraints as read on the final block, written out flat

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C`` of the kit's cells, with the memories' own corners at the
same voltages.

The abstract has 290 pins. The 288 signal pins are 109 on Metal3 at the west
edge, 67 on Metal3 at the east edge and 112 on Metal2 at the south edge.
``VDD`` and ``VSS`` are the TopMetal2 straps, with short TopMetal1 stubs at
the north and south edges. A chip router may pass over the block on TopMetal1
and TopMetal2 between the straps, and nowhere on Metal1 to Metal5.

The Liberty views hold the functional mode only. Their arcs match the block
when the chip's session applies the block's derates, 0.95 early and 1.05
late, as the sign-off asks of every session. The early clock-to-output times
are in the timing groups with an ``sdf_cond``. Scan shift is not in them, so
the chip times shift with the netlist, the SPEF and ``ojai_mpt_shift.sdc``.
``rst_dsp_n`` has a recovery arc against clk_dsp at the pin, which holds the
insertion delay. The block bounds the reset by one period from the pin
instead, and its own part of that path is 0.51 ns at the slow corner and 0.20
ns at the fast one (arrival at the synchroniser and recovery), against
negative recovery arcs. A chip that bounds the reset the same way should take
the block's part from these figures, not from the arc.

The flat SDC files stand alone. Every value is a number, and every budget
names its clock and a reference register, the one nearest its clock's mean
arrival at all three corners together, as the block's constraints resolve it.
The sign-off picks that register one corner at a time. The registers of the
flat SDC lie within 1 ps of their clock's mean at each corner, so both read
the same budgets to that.

Checks
~~~~~~

The view checks run in ``make signoff`` after the sign-off command, with the
project's other layout checks, and each has a run on a deliberately wrong
view that must fail. The figures are from ``make views`` and the checks on
the final block of run 31.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - check (make target)
     - what it compares
     - result
   * - ``check-views-lef``
     - outline, and each pin's name, direction, layers, edge and shapes,
       against the final DEF
     - pass, 290 pins, 2,085.60 x 1,394.82 um
   * - ``check-views-liberty``
     - each port's setup and hold, or late and early clock-to-output, against
       each clock, timed from the clock's edge at the port with the same
       constraints on the routed block and on the view, within 20 ps
     - pass at 549 arcs a corner, worst 5.9 ps slow, 4.9 ps typical and
       3.4 ps fast
   * - ``check-views-sdc``
     - each mode's flat SDC read on ``ojai_mpt.v``, with no name unmatched
       and no endpoint unconstrained
     - pass, func and shift
   * - the ``-fails`` targets
     - a pin moved by 0.48 um, one input's setup arcs 30 ps late, a port
       renamed in the SDC
     - each fails as it must

The Liberty check takes the port budgets and the ``set_max_delay`` bounds on
ports out of both sides, since no Liberty arc can hold them. Its worst
difference, at every corner, is the setup of an ``ahb_haddr`` bit against hclk.
The view lumps a port's wire into its pin, so the driving cell sees all of
it, and a port with a long wire reads a few picoseconds later in the view
than in the block. Neither the SPEF nor the netlists have a check of their
own beyond the sessions that read them, and the GDS is judged by the
sign-off. The GDS of release 3.0 passed the kit's DRC rules in the sign-off
(run 31). The kit's extra rules run once on each release's layout in a run of
their own, as on releases 1.0 to 2.2 (runs 14, 16, 22, 25 and 28).

Known limitations
-----------------

* Above 64 cycles of map latency the block's rate depends on the latency
  and on the share of reference tracks, as given under Range-Doppler map.
* In releases up to 2.1 a host write to a calibration word of the active
  bank can be lost while a calibration pass runs (the interface document,
  Contention and ordering). Releases 2.2 and 3.0 hold such a write instead
  (design review E4). ``make host-cal-sim`` and ``make
  kept-write-netlist-sim`` test that the word is kept on the RTL and the
  routed netlist, and fail on release 2.1's.
* The Liberty views hold the functional mode only. Shift is timed from the
  netlist, the SPEF and the shift SDC.
* The wire estimates before routing miss the specification's 95th-percentile
  target for RC correlation, as the RC correlation record of run 11 shows
  and run 31 repeats on release 3.0 (both means are met). This concerns the flow's stages before routing, not
  the routed block, which is timed and characterised on extraction.
