Ojai-MPT verification
=====================

The block is checked against a bit-exact reference model at transaction level,
``model/ojai_model.py``, written in plain Python 3 with the standard library
alone. The case generator ``model/gen_cases.py`` builds radar scenes in floating
point, turns them into 16-bit samples, runs them through the model and writes
the test cases under ``tests/cases``. The top-level testbench plays the
range-Doppler map, the host and the report consumer, and compares the block's
ports with the case files. All block arithmetic in the model is done on
integers, exactly as the Ojai-MPT specification defines it.

Reference model
---------------

The model holds the track table (256 tracks of four 32-bit words), the steering
table (512 words of 64 bits), the calibration table (64 words of 64 bits), the
registers, the counters, the active-track bitmap, the host's track write buffer,
the outstanding gate contexts and the pending calibration passes. Table words
that the host has not written are unknown, and a read of one stops the model.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - function
     - model
   * - host port
     - register writes with their field masks, ``FRAME_ERRORS`` cleared by a
       write, the track write buffer committed by word 3, steering and
       calibration halves, reads of every register and table
   * - sequencer
     - round robin over the active bitmap from the track after the last
       requested one, steering bin from the state read at request, or the
       reference bin of a reference track
   * - weights
     - ``cmul`` of each steering word with the active bank's coefficient, with
       the bank taken when the weights are formed
   * - gate
     - framing check, exact lane products, sum and difference beams, shift
       from all six parts, peak cell by ``(s, P)``, monopulse ratios with
       floor and saturation, offsets
   * - filter
     - measurements from the peak cell and the bin centres, residuals and
       alpha-beta update modulo 2^16, held angles of reference tracks,
       coasting on a zero sum beam, update count, dropped write-back after a
       host commit
   * - reports
     - both beats with the exact bit layout, ``GATE_COUNT``
   * - calibration
     - centre-cell products, ``pn``, ``z``, average, rotation and coefficient
       of every channel of the gate's bank
   * - resets
     - ``reset`` returns the clk_dsp state and keeps the tables,
       ``ahb_reset`` clears the write buffer
   * - host calibration writes during a pass
     - ``pass_write`` runs the next pass with a host write whose request
       comes at a given pass step. A write to the pass's bank is made at the
       first free step at which the pass does not hold its word (design
       review E4). ``OjaiMpt(cal_write_hold=False)`` gives release 2.1's
       outcome, in which the write is made at the first free step

A gate is handled as a request (track, state read, bin, weights), then its
beats (framing, beams, filter, report), then the next request. This gives the
block's results with up to four gates outstanding, because a track is never
requested while it has a gate outstanding, and the engine order fixes which
calibration passes a gate's weights see. Before the weights of gate m are
formed, the model runs the pending passes of gates up to m - 2 and leaves that
of gate m - 1 pending. ``finish`` runs the passes still pending, as the block
does once ``CTRL.enable`` is 0. The results therefore depend neither on the
map's latency nor on stalls at any port.

Apart from the pass steps of ``pass_write``, cycle timing, AHB wait states
and error responses, the clock-domain crossings and the effect of a reset in
mid-gate are not modelled. The testbench checks
these in its own runs.

Scene model
-----------

A scene is a list of point targets, each with a true range and Doppler in bins,
an azimuth and an elevation in angle units, an amplitude and a carrier phase.
Each may move linearly and fluctuate in amplitude from one gate of its track to
the next. A gate is centred on the requested bins ``R`` and ``F``. The field of
cell n is the sum over the targets of

* amplitude ``A g(dr_t) g(dd_t)``, with ``dr_t`` and ``dd_t`` the target's
  distance to the cell in range and Doppler, taken modulo 4096 bins, and the
  triangular response ``g(x) = max(0, 1 - |x| / 2)``,
* phase ``phi + pi (r u_az + t u_el) + e_c`` on channel c, with receiver
  ``r = c mod 8``, transmit slot ``t = c / 8``, direction sines
  ``u = angle / 32768`` (half-wavelength spacing) and an optional phase error
  ``e_c`` per channel.

A target can also add -50 degrees to receivers 0 to 3 and +50 degrees to
receivers 4 to 7, which puts the two azimuth halves 100 degrees apart, or 180
degrees to every odd receiver, which cancels all three beams while each
channel stays strong. Uniform
noise of a set amplitude from a seeded generator is added to each part, and
each part is rounded to the nearest integer and clamped to 16 bits.

Steering bin B holds the conjugate steering vector of its centre with
magnitude 0.5, ``0.5 exp(-j pi (r u_az + t u_el))`` with 15 fractional bits.
A reference bin holds the exact direction of its reference target instead.
Calibration coefficients are 1.0 (32767), or values within 4 degrees and 4%
of it where a case needs coefficients that are not trivial.

Angle scale
-----------

After steering, channel c of a plane wave at a small offset from the bin
centre carries the phase ``pi (r du + t dv)``. The azimuth halves (receivers 0
to 3 and 4 to 7) have array factors of equal magnitude whose phase centres lie
four receivers apart, so with the +j and -j of the difference beam

``Re(Daz S*) / |S|^2 = tan(2 pi du)``.

The elevation halves (slots 0 and 1, and 2 and 3) lie two slots apart and give
``tan(pi dv)``. With ``du = d / 32768`` for an offset of d angle units, the
ratio with 12 fractional bits near the bin centre is

* ``q_az = 4096 tan(2 pi d / 32768)``, about ``0.785 d``,
* ``q_el = 4096 tan(pi d / 32768)``, about ``0.393 d``.

An offset equal to d, with ``offset = (q scale) >>> 14``, needs
``az_scale = 2^14 x 4 / pi = 20,861`` (1.273) and
``el_scale = 2^14 x 8 / pi = 41,722`` (2.546). The cases load
``ANGLE_SCALE`` with 0xA2FA_517D, so the reported offset equals the true
offset near the bin centre and grows as the tangent towards the bin's edge.

Test cases
----------

.. list-table::
   :header-rows: 1
   :widths: 12 8 9 10 10 51

   * - case
     - gates
     - reports
     - frame errors
     - map latency
     - shows
   * - workload
     - 72
     - 72
     - 0
     - 20
     - sustained traffic over six tracks with calibration
   * - update
     - 5
     - 5
     - 0
     - 1
     - isolated gates of one track
   * - angles
     - 24
     - 24
     - 0
     - any
     - sign and slope of the offsets, no wrap, saturation, zero sum beam
   * - framing
     - 15
     - 12
     - 3
     - any
     - discarded gates and their tracks' next turns
   * - traffic
     - 32
     - 32
     - 0
     - any
     - background for the reset, stall, host-write and bank-switch runs
   * - backlog
     - 48
     - 46
     - 2
     - any
     - reference gates back to back, a full snapshot bank, a pause with a
       bank switch, saturation in the calibrator and the shared multiplier
   * - reference
     - 48
     - 48
     - 0
     - 64
     - every gate a calibrating reference gate, and a calibration pass that
       reaches the weights of the gate two after it

workload
~~~~~~~~

Six tracks (3, 17, 64, 65, 200 and 250) take 72 gates in 12 rounds with
``CTRL.cal_enable`` set and a map latency of 20 cycles. Every channel of the
scene has a phase error within 6 degrees, and channels 11 and 22 have 25 and
-18 degrees more. Tracks 64 and 200 are reference tracks. Track 64 watches a
strong beacon through bin 31 and starts with update count 250, which wraps.
Track 200 watches a weak beacon through bin 30, whose steering words have a
magnitude of 1/128, so that its centre cell has shift 0 or 1 and its power
falls on both sides of ``CAL_THRESHOLD`` (0xF000_0000). Four of its twelve
gates do not calibrate. The other tracks follow moving targets: track 3
crosses from bin 12 to bin 13, and track 17's range wraps below 0 to 4095.
Track 65 sits at Doppler bin 4095 while its target moves on into bin 0, and
its target lies near the elevation edge between bins 3 and 11, so the track
moves between the two bins. The readback holds every track word and both halves of
each calibration word that changed.

update
~~~~~~

One active track (42) and five gates, which the testbench sends one at a time
with the shortest map latency, so that the update time from the last snapshot
beat to the first report beat is measured without contention.

angles
~~~~~~

Tracks 0 to 5 see plane waves at known offsets from their bin centres: +1200
and -1200 units in azimuth, +2500 and -2500 in elevation, and two in both
planes with opposite signs. Track 8 sees a target at full scale (32,000, shift
17) and track 9 one 60 dB below it (amplitude 32, shift 7). Track 6 sees the
two azimuth halves 100 degrees apart. There ``Daz`` needs 32 bits and ``S`` 31,
the shift of 14 is taken from ``Daz``, and the ratio is -1.192 (-tan 50
degrees). A shift taken from ``S`` alone would wrap ``Daz`` and give +0.962.
Tracks 10 and 11 see halves nearly opposite, 170 degrees apart in azimuth and
177 degrees in elevation. Their ratios of -11.4 and +38.2 saturate ``q`` at
-32767 and 32767 and the offsets at -32768 and 32767. The elevation quotient
of 156,303 is beyond what 16 quotient bits hold.
Track 7 points at an empty part of the map, so its samples are all zero. Its
reports have the zero flag, peak cell 0, shift 0 and offsets 0, and the track
coasts on its rates. The scene has no noise, and each track has two gates.

framing
~~~~~~~

Tracks 5, 20 (a reference track through bin 29, with calibration enabled) and
130 take 15 gates, three of them damaged:

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 66

   * - gate
     - track
     - beats
     - damage
   * - 3
     - 5
     - 143
     - ``snap_last`` on beat 142
   * - 7
     - 20
     - 144
     - beat 40 has ``snap_tag`` with bit 7 inverted
   * - 11
     - 130
     - 145
     - beat 143 has no ``snap_last``, and a 145th beat (data 0) ends the gate

Each damaged gate has no report, no write-back and no calibration pass, and its
track is requested again in its next turn with the same state.
``FRAME_ERRORS`` ends at 3 and ``GATE_COUNT`` at 12. The calibration readback
shows that the discarded reference gate did not calibrate.

traffic
~~~~~~~

Four tracks (10, 11, 99 and 255, the last of which tests the scan's wrap) take
32 gates. There is no reference track, and calibration bank 1 holds the same
coefficients as bank 0, so a switch of ``CTRL.bank_select`` at any time leaves
every report unchanged. The runs built on this case disturb the block and check
their own outcomes. They may compare the reports before and after the
disturbance with this case.

backlog
~~~~~~~

Twelve tracks from 128 to 240 take 48 gates, so that every ``snap_tag`` has
bit 7 set. Ten are reference tracks, and their calibration slots put the
reader behind the port. Tracks 150 and 166 are plain, and track 158 is a
reference track on a bin of magnitude 1/128 whose centre cell has shift 0 and
a power below ``CAL_THRESHOLD`` (0xF000_0000), so that its pass is skipped as
soon as its centre cell is measured. Gates 18 and 42 (track 175) are two beats
long, with ``snap_last`` on the second. Such a gate takes a snapshot half while
track 166's gate is still read behind the calibration slot of track 158, and
the next gate's first beat must then wait in the port for a free half.

The targets of tracks 128, 133, 141 and 150 lie one bin off the gate centre,
so that their peak cells are 1, 2, 3 and 6. ``FILTER_GAIN`` (0x2040_0008)
moves the range and Doppler by at most 1/16 bin a gate, so the peak cell stays.
Track 222's target has every odd receiver turned by 180 degrees. Its centre
cell keeps a shift from 6 to 9 while each product is far larger, so ``pn``
saturates with both signs. Track 207 uses bin 5, whose words are (32767,
32767) and (-32768, -32768), so that ``cmul`` with the bank's coefficients
saturates with both signs when its weights are formed. Bank 0 holds four
full-scale coefficients, (32767, -3000) on channel 3, (32767, 3000) on channel
9, (-3000, -32768) on channel 20 and (3000, -32768) on channel 27, and channel
27's samples arrive 100 degrees late, so that it turns away from the sum beam.
Their turns saturate the first and the second shear upwards and downwards. The
generator stops if the case no longer gives these peak cells and saturations.

The case pauses before gate 32. The host clears ``CTRL.enable``, waits until
every pass has run, and writes ``CTRL`` = 0x7, so that gate 32 and the later
gates take their weights from bank 1, which holds other coefficients. The
readback holds both halves of every calibration word that changed.

reference
~~~~~~~~~

Six reference tracks (12, 45, 81, 119, 154 and 196) take 48 gates in eight
rounds with ``CTRL.cal_enable`` set, so that every gate is a reference gate.
Each track watches a beacon through its own bin (3, 12, 17, 22, 28 and 7),
which holds the beacon's exact direction. Every centre cell has a shift of 13
or 14, so every pass runs. Every channel has a phase error within 5 degrees,
and channel 13 has 30 degrees more. ``CAL_CONFIG`` is 0x8002, a step of 128,
and the 48 passes turn channel 13's coefficient by 10.7 degrees.

Gate 2 is the first gate whose weights follow a pass, that of gate 0. That
pass turns channel 13's coefficient in bank 0 from (31534, -1568) to
(31527, -1691), and gate 2's weight of channel 13 is then (3262, 15446)
instead of (3202, 15459). The generator stops unless report 2 changes when the
model forms the weights of gate 2 from the coefficients as they stood before
the pass of gate 0, once on channel 13 alone and once on all 32 channels. On
channel 13 alone the elevation offset of report 2 moves from -258 to -260
units. At the default step of 16 the turn of channel 13 alone leaves report 2
unchanged, which is why the case uses 128. A block whose weights of gate m
miss the pass of gate m - 2 therefore fails the report comparison at report
2. With expected reports written from such a model on all 32 channels, the
backlog run fails at report 2 on the RTL with the change. That was seen once,
with the files written so by hand, and is not a standing test.

Case files
----------

Each case is a folder of files for ``$readmemh``, one hexadecimal word a line,
after a first line ``// generated by model/gen_cases.py from the reference
model; do not edit``.

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - file
     - bits
     - content
   * - ``meta.hex``
     - 32
     - gates, reports, beats, host writes, readback checks, expected
       ``FRAME_ERRORS``, expected ``GATE_COUNT``, map latency in cycles (0 for
       any), the gate before which the case pauses (0 for none), and the
       ``CTRL`` value written after the pause
   * - ``host.hex``
     - 48
     - AHB writes ``{addr[15:0], data[31:0]}`` before traffic: the steering
       bins in use, the calibration banks, the tracks, the registers, and
       ``CTRL`` last
   * - ``gates.hex``
     - 64
     - per gate request in order, the expected ``snap_req_data`` in [31:0]
       and the number of beats the map returns in [47:32]
   * - ``beats.hex``
     - 76
     - ``{3'b000, snap_last, snap_tag, snap_data}`` of every beat, gate after
       gate
   * - ``reports.hex``
     - 64
     - expected report beats, two a report
   * - ``readback.hex``
     - 48
     - AHB reads ``{addr[15:0], data[31:0]}`` after the run

A run ends by writing ``CTRL`` with bit 0 cleared and bits 1 and 2 as
``host.hex`` left them, right after the last listed request is accepted. The
readback is done once the block is idle. A case that pauses before gate P
clears ``CTRL.enable`` once request P - 1 is accepted and writes the given
``CTRL`` value once no gate is outstanding and no pass is pending. The model
runs the pending passes at that point, as it does at the end of a case.

Self-checks
-----------

``python3 model/gen_cases.py --check`` runs these checks of the model:

* sign and slope, plane waves from -3000 to +3000 units in each plane; the
  offset must have the sign of the true offset, grow with it, stay within 1%
  (and 4 units) of ``4096 tan(...) x scale / 16384``, stay within 2% (and 4
  units) of the true offset up to 500 units, and leave the other plane within
  4 units,
* zero sum beam, all-zero samples give the zero flag, peak cell 0, shift 0
  and offsets 0,
* no wrap, the 100-degree split gives a shift taken from ``Daz``, a ratio within
  1% of -tan 50 degrees, and a positive ratio if the shift came from ``S``
  alone,
* saturation, the nearly opposite halves of the angles case give ``q`` of
  -32767 and 32767 and offsets of -32768 and 32767,
* calibration, a reference off its grid centre (6000, -7000) steered by a bin
  of its exact direction, with 20 degrees of phase error on channel 13 and a
  step of 128; after 200 gates the coefficient of channel 13 must stay within
  1.5 degrees of -20 degrees from the mean of the others over the last 40,
* drift, eight loaded coefficients each turned a million times at step 16, in
  one direction, alternately and in a seeded random order. The magnitude must
  stay within 1% of the loaded value, or for a value beyond full scale between
  99% of full scale and the loaded value. For loaded magnitudes of 0.5 to 1 the
  unwrapped phase, every 64 turns and at the end, must stay within 2% of the
  angle turned plus 0.01 rad of the loaded phase plus the net count of turns
  times ``2 asin(step / 2^16)``. 2% is a third of the 6% between steps 16 and
  17. ``make model-drift-fails`` runs the check on the former turn,
  ``cmul(coef, (32767, +/-step))``, which must fail.

``python3 model/check_cal_writes.py`` (``make cal-write-model``) checks
``pass_write`` with the model's default and with release 2.1's outcome
(``cal_write_hold=False``). Every channel of both banks is written, each
half, with its request at each step from -3 to 72 of a pass, 19,456 writes
for each outcome. The step at which a write is made must be the first free
step after its request, and by default the first at which the interface
document's table holds no write of its channel. The calibration table after
the pass must equal the pass alone for a lost write, the pass over the write
for one read by the pass, and the host's half over the pass for a kept one.
Release 2.1's outcome loses 780 of these writes and the default none, and the
longest added wait is 63 cycles, for channel 0 with its request at step -1 or
0. ``make cal-write-model-fails`` runs the check on a copy of the model whose
default loses the write, which must fail the default alone, and on one that
holds whatever the option, which must fail release 2.1's outcome alone.

Regenerating
------------

``python3 model/gen_cases.py`` rewrites every case folder in about a second.
The scenes are seeded, so the files are the same on every run and can be
regenerated and compared with the committed ones. A case is run twice: first
with all 32 steering bins loaded to find the bins in use, then with only those
bins in ``host.hex``, which must give the same reports and readback.

Open points
-----------

The specification leaves these points open. The model takes the plainest
reading, and the cases avoid depending on it where they can.

* A gate whose beat 143 lacks ``snap_last`` is discarded up to the next beat
  with ``snap_last``. The framing case sends one extra beat to end it, so the
  following gates stay in frame.
* The ratio is ``min(floor(|num| 2^12 / P), 32767)`` for every quotient,
  including those that eight radix-4 iterations cannot hold.

Testbench
---------

The testbench ``tb/ojai_mpt_tb.sv`` (module ``ojai_mpt_tb``) holds the block
once, as ``dut``, and plays the range-Doppler map, the report consumer and the
AHB-Lite host. A run is chosen with ``+test=NAME`` and reads its case from
``tests/cases`` with ``$readmemh``. ``+period_ns`` sets the clk_dsp period,
which every make target that runs the bench (``bench``, ``gate-cycles-fails``
and ``steer-turns-fails``) sets to 7.407 ns (135 MHz). The bench's default is
8.51 ns, the period of releases 1.0 to 2.2. ``hclk`` has a period of 20 ns,
and the clocks start at 7.3 ns (``hclk``) and 1.9 ns (``clk_dsp``). At
7.407 ns each half period rounds to 3.704 ns at the bench's 1 ps precision,
so clk_dsp runs at 7.408 ns in simulation. Both resets are low from
time 0. ``rst_dsp_n`` is released between clock edges and ``ahb_hresetn`` on
an ``hclk`` edge, as AHB-Lite requires. The bench's last line is
``BENCH PASS``, or ``BENCH FAIL`` after a list of the errors, and a watchdog
fails a run that has not ended after 4 ms of simulated time. The bench is
built with the kit's SRAM models (``FUNCTIONAL`` defined) and the kit's model
of the clock-gate cell.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - part
     - behaviour
   * - map
     - accepts request m, compares ``snap_req_data`` with word m of
       ``gates.hex``, and sends the gate's beats once the map latency has
       passed and the previous gate is complete. A beat is held until it is
       taken, and ``snap_data``, ``snap_last`` and ``snap_tag`` carry random
       values while ``snap_valid`` is 0. No request beyond the case's last is
       accepted.
   * - consumer
     - takes report beats and compares each with ``reports.hex``, and
       ``rpt_last`` with the beat's position
   * - host
     - AHB-Lite master of single 32-bit transfers with the address phase of
       one transfer in the data phase of the last. The next word of an
       incrementing run goes as SEQ. Idle cycles carry IDLE with random
       ``ahb_hsel``, ``ahb_haddr`` and ``ahb_hwrite``. Some transfers go to a
       second slave that the bench models, with ``ahb_hsel`` at 0 and 0 to 3
       wait states. ``ahb_hready`` is that slave's ready in its data phases
       and the block's ``ahb_hreadyout`` otherwise, so the block sees its own
       address phases held while ``ahb_hready`` is 0. The case setup sends
       one such transfer among every seven writes.

The map latency L of a case is the number of ``clk_dsp`` cycles from the edge
that accepts a request to the first edge on which its first beat can be taken.
A case that allows any latency runs with L = 1.

A case is run as follows. The host performs ``host.hex`` with pipelined
writes, ``CTRL`` last, and traffic starts. Once the last listed request has
been accepted, the host writes ``CTRL`` with bit 0 cleared and bits 1 and 2
kept. When every report has been taken, the host polls ``STATUS`` until bit 2
(calibration pass pending) is 0 and then performs ``readback.hex``. A request
that the block makes after the case's last one stays at the port. The pass of
that gate then stays pending, which ``STATUS`` bit 1 and the waiting request
show, and the bench waits 500 cycles instead, since the passes of the listed
gates come first and take at most 100 cycles each.

In a case that pauses before gate P, the map holds the beats of gate P - 2
until ``CTRL.enable`` has been cleared. That gate's pass cannot resolve before
then, so the weights of gate P cannot start before the pause. The host finds
the end of the pause by polling ``STATUS`` bits 1 and 2, and checks that no
request came during it.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 11 75

   * - run
     - case
     - checks
   * - workload
     - workload
     - the whole case with ``rpt_ready`` held at 1 (requests, report beats,
       readback, ``FRAME_ERRORS`` and ``GATE_COUNT``) at a map latency of 64
       cycles instead of the case's 20, and prints the gate cycles with the
       least and the most cycles from a request to its first beat.
       ``+map_latency=N`` sets another latency
   * - update
     - update
     - the whole case with the map latency at its least (1), each request
       accepted only 100 cycles after the previous report; prints the update
       cycles. Then four more gates, copies of the case's last one, one at a
       time. The first beat of each report is held until the next gate's
       report is pushed into the report FIFO, and is then taken one cycle
       before, on, and one cycle after the push edge (last beat plus the
       update cycles less 2). Every copy must give its report, and
       ``GATE_COUNT`` must grow by four.
   * - angles
     - angles
     - the whole case
   * - framing
     - framing
     - the whole case, and for each gate that breaks framing a later request
       of the same track. Then ``CTRL.enable`` is set again for four more
       gates. Each is a copy of its track's last whole gate in the case,
       except the one after a reference gate, which is a single beat with
       ``snap_last`` and arrives during that gate's calibration slot. Copies
       must give a report of the right track, and ``FRAME_ERRORS`` and
       ``GATE_COUNT`` must grow by the discarded and the reported gates.
   * - stalls
     - workload
     - the whole case with random stalls of 20 to 400 cycles on
       ``snap_req_ready``, gaps of up to 3 cycles and now and then of 20 to
       200 cycles in ``snap_valid``, stalls of 1 to 30 and now and then of 100
       to 800 cycles on ``rpt_ready``, and up to 300 cycles of extra map
       latency per gate. The comparison by position finds a lost, repeated or
       reordered report.
   * - dsp_reset
     - traffic
     - ``rst_dsp_n`` alone, asserted once report 4 has given its first beat
       and is held by ``rpt_ready`` at 0, half way through a gate, and while a
       read of ``GATE_COUNT`` waits in its data phase. The read must end with
       ERROR, and so must new register and table accesses (reads and writes,
       track word 0 included) while the reset lasts. ``rst_dsp_n`` is released
       between clock edges with an access in the next ``hclk`` cycle, which
       may end with ERROR or return the ``ID`` value. Then every register
       must hold its reset value, ``CTRL.enable`` alone must give no request
       for 800 cycles (the active bits are cleared), and the whole case is run
       again from ``host.hex``. Last, with ``rst_dsp_n`` low, ``test_mode``
       is raised: ``snap_ready`` must rise in fewer ``clk_dsp`` edges than
       after a release of ``rst_dsp_n``, since no synchroniser delays it.
       With ``test_mode`` at 1 and ``rst_dsp_n`` still low, registers and
       tables must answer OKAY, a pulse of ``ahb_hresetn`` must leave the
       track write buffer as written, and a register written then must keep
       its value once both inputs return to their functional levels. Then
       the framing case runs up to its first reference gate, and 16 cycles
       after that gate's last beat, inside its calibration slot,
       ``rst_dsp_n`` falls and ``test_mode`` rises before the next
       ``clk_dsp`` edge, which ends the reset with no edge in it. Every
       register must read its reset value, and the framing case must then run
       whole from ``host.hex``.
   * - ahb_reset
     - traffic
     - ``ahb_hresetn`` alone, twice in traffic, while a read of ``ID`` waits
       in the first and then in the third cycle of its data phase. The slave
       must hold ``ahb_hreadyout`` at 1 during the reset. In the first cycle after the
       release the host writes a calibration word of the unused bank and then
       reads it back, which must return the new value and never the old
       read's answer. The word is then restored, and the case must complete
       unchanged.
   * - host_track
     - traffic
     - the host commits all four words of track 99 while its gate 6 is
       outstanding, with the gate's beats held until the commit has ended.
       The commit waits for the report of gate 5, so that another gate's
       completion falls between the state read of gate 6 and the commit.
       The range and Doppler move and the angles stay, so the steering bin is
       kept. The gate's report must have bit 14 set and a beat 1 that the
       testbench computes from the committed state, the request's bins and the
       report's peak and offsets. The table must then read the committed
       words, and the track's next request must carry the committed bins.
       After the readback the host commits track 11 with its active bit
       cleared and sets ``CTRL.enable`` again for six more gates, copies of
       each track's last gate in the case. Only a request already waiting at
       the port may still name track 11. The others must follow the scan
       order over the tracks left, the first request of each track must
       carry the bins of its state after the case, and every copy must give a
       report of its track.
   * - bank_switch
     - workload
     - calibration bank 1 is loaded with known words. Once reference gate 14
       (track 64) is requested, ``CTRL.enable`` is cleared, so that its pass
       runs as soon as its centre cell is measured, and 40 cycles after its
       last beat ``CTRL.bank_select`` is set. On the RTL this lands in the
       middle of the pass. No later gate gets beats, so no later pass can
       run, and bank 1 must read as loaded.
   * - bank_traffic
     - traffic
     - ``CTRL.bank_select`` toggled four times in traffic. ``STATUS`` bit 0
       must follow, and every report and the readback must stay as in the
       case, since both banks hold the same words. The consumer holds three
       reports, so the sequencer waits for a report place. From gate 3 on it
       takes the oldest report a set time after each gate's last beat, 20
       cycles for gate 3 and one more for each later gate up to 43, then
       again from 20. The
       sequencer's state read of the next track then meets the filter's
       state read and its write-back of that gate in the track table, where
       the filter goes first. After each bank switch, eight steering halves
       are rewritten with their own values and read back at once, with the
       other half of their word, while the weight former reads the table.
   * - registers
     - none
     - register writes and reads interleaved with transfers to the second
       slave, reset values, writable fields and reserved bits, read-only
       registers, offsets 0x024 to 0xFFF reading 0, ERROR for sizes other
       than 2 and for
       addresses from 0x3200, both halves of steering and calibration words,
       track reads giving the table and never the write buffer, the buffer
       keeping its words after a commit and cleared by ``ahb_hresetn``,
       unrequested beats counted once for each ``snap_last``, ``FRAME_ERRORS``
       saturating at 0xFFFF and cleared by a write
   * - backlog
     - backlog, reference
     - the whole backlog case with its pause, at the least map latency (1),
       and one idle cycle after each gate's first beat, so that a first beat
       that waits for a free snapshot half sits alone in the port's skid
       entry before the next beat arrives. At least one beat must wait on
       ``snap_ready``. Then, each after both resets as at power-on, the whole
       backlog case at a map latency of 64 cycles and the whole reference
       case at its own 64, with ``rpt_ready`` held at 1. The run prints
       ``backlog_gate_cycles`` and ``reference_gate_cycles`` and fails when
       either is over 160.

Every run also checks the ports continuously:

* ``snap_req_valid`` and ``rpt_valid`` stay 1, and their data unchanged, until
  the transfer, and the bench's own snapshot beats obey the same rule,
* ``snap_ready``, ``snap_req_valid`` and ``rpt_valid`` are 0 at every
  ``clk_dsp`` edge while ``rst_dsp_n`` is low, and ``ahb_hreadyout`` is 1 at
  every ``hclk`` edge while ``ahb_hresetn`` is low, both unless ``test_mode``
  is 1,
* a gate's beat is held on ``snap_ready`` only while the gate's first beat
  waits for a free snapshot half. The first two beats then wait in the port's
  flop and skid entry, so a held beat must be one of the gate's first three.
  A gate that has its half takes its other beats without a stall,
* an ERROR response is one cycle of ``ahb_hresp`` with ``ahb_hreadyout`` at 0
  followed by one with both at 1, and the block never stretches or errs a
  cycle with no transfer of its own in its data phase,
* no control output is unknown after reset, nor any data while its valid is 1
  (in a four-state simulator).

A run that takes a whole case also checks that the numbers of requests, beats
and report beats equal those of the case, and that ``STATUS`` holds only the
active bank once the block is idle. Most of these runs also read ``STATUS`` and
``GATE_COUNT`` while traffic runs, when bit 1 must be set and ``GATE_COUNT``
must lie between the reports taken and the gates sent.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 10 44 10 10 10

   * - figure
     - run
     - measurement
     - bound
     - release 1.0
     - with the change
   * - ``gate_cycles``
     - workload
     - mean number of ``clk_dsp`` cycles between the first report beats of
       report 4 and of the last report (71), over those 67 gates, rounded up.
       ``rpt_ready`` is held at 1, so the consumer never sets the pace, and
       the map answers 64 cycles after each request, the top of the range
       over which the interface states the rate.
     - 160
     - 157
     - 152
   * - ``update_cycles``
     - update
     - largest number of ``clk_dsp`` cycles from the edge on which a gate's
       beat 143 is taken to the edge on which its report's first beat is
       taken, with the block otherwise idle
     - 48
     - 36
     - 36
   * - ``backlog_gate_cycles``
     - backlog
     - mean number of ``clk_dsp`` cycles between the first report beats of
       reports 4 and 17 of the backlog case at a map latency of 64 cycles,
       over those 13 gates, rounded up, with ``rpt_ready`` held at 1. Reports
       0 to 17 are those of gates 0 to 17, so the window lies before gate 18,
       the case's first discarded gate, and before the pause at gate 32. The
       run fails if a report up to 17 belongs to another gate.
     - 160
     - 163
     - 159
   * - ``reference_gate_cycles``
     - backlog
     - mean number of ``clk_dsp`` cycles between the first report beats of
       report 4 and of the last report (47) of the reference case at its map
       latency of 64 cycles, over those 43 gates, rounded up, as for
       ``gate_cycles``. Every gate calibrates, so the lanes take 160 cycles
       for each gate and the figure cannot fall below 160.
     - 160
     - 165
     - 160

Each is printed as a line ``FIGURE name N``. The release 1.0 column is the
RTL of commit 3feb379, and the last column that RTL with the change to the gate
schedule (functional ECO 1). Both come from the simulator with the change's
bench, and the same bench in Verilator gives the same figures on both. The backlog run
fails on the release 1.0 RTL on both of its figures and passes with the
change, and the other eleven runs pass on both.

The gate cycles depend on the map latency through the calibration passes. The
weights of a gate wait for the pass of the gate two before it, so each
calibrating reference gate (20 of the case's 72 gates) can hold back the first
beat of the gate two after it. At the case's 20 cycles that wait is hidden
behind the gate in between, and the lanes set the pace, 144 cycles a gate and
16 more for each reference gate's calibration slot. The table gives the figure
of the workload run with ``+map_latency=N`` at other latencies, on the release
1.0 RTL, whose gates were requested after their last weight, and with the
change, which requests them 19 cycles sooner, during the weight job.

.. list-table::
   :header-rows: 1

   * - map latency, cycles
     - release 1.0
     - with the change
   * - 1
     - 150
     - 150
   * - 20
     - 150
     - 150
   * - 38
     - 150
     - 150
   * - 40
     - 151
     - 150
   * - 48
     - 153
     - 150
   * - 56
     - 155
     - 150
   * - 64
     - 157
     - 152
   * - 72
     - 160
     - 154
   * - 76
     - 161
     - 155
   * - 96
     - 166
     - 161
   * - 128
     - 176
     - 170

``make gate-cycles-fails`` shows that the gate-rate figures bind. It runs the
workload and backlog runs on a copy of the RTL whose sequencer holds each
request back until 36 cycles after the weight job issues it, which keeps every
result, and passes only if the workload run passes with more than 160 gate
cycles and the backlog run fails with both of its figures over 160. On the
RTL of commit 48957f2 it gives 162, and 170 and 174. A hold of
16 cycles, as in release 1.0's version of this check, gave 157, because the
request now comes 19 cycles sooner.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic. Both draws below ran on the RTL of commit bd312e7, with the
calibrator's coefficients turned by two shears and the simplified write state
of the filter, and on the bench of commit 9bde8b6.

.. list-table::
   :header-rows: 1
   :widths: 12 46 11 11 20

   * - draw
     - command
     - all
     - control
     - survivors
   * - default
     - ``signoff run signoff/ojai_mpt.toml --only mutants -j 2``
     - 30 of 30
     - 20 of 20
     - none
   * - second
     - the same with ``--seed 2``
     - 28 of 30
     - 18 of 20
     - 16, 21, 104, 108

In the default draw the sign-off proved mutant 106 equivalent and drew
another in its place. In the second it proved 90 and 102 equivalent and set
aside 10, 18, 19, 30 and 110 by its rule for RAM pins, unused reads and scan
mode. A mutant may fail several runs, and the table gives the run that the
sign-off names for each.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - run
     - default draw
     - second draw
   * - update
     - 0, 1, 3, 4, 6, 7, 8, 10, 11, 12, 15, 16, 17, 18, 19, 21, 22, 27, 28,
       29, 90, 91, 92, 93, 94, 95, 96, 97, 99, 100, 101, 102, 103, 104, 105,
       107, 108, 110
     - 0, 1, 2, 3, 4, 9, 12, 14, 15, 17, 20, 22, 25, 26, 27, 29, 91, 93, 94,
       95, 97, 98, 99, 103, 105, 107, 109, 111
   * - workload
     -
     - 31
   * - framing
     - 2, 9, 25, 98, 109
     - 23, 24, 92, 100, 101, 106, 112
   * - ahb_reset
     - 20, 23, 24, 26
     -
   * - dsp_reset
     - 14
     - 96
   * - host_track
     -
     - 7, 11, 13, 28, 33
   * - bank_switch
     -
     - 6
   * - backlog
     - 5, 13
     - 5, 8, 32

Two mutants of this draw survived it on the RTL before the calibrator and
filter changes, when the first was numbered 31, and are caught by the runs
then written for them.

.. list-table::
   :header-rows: 1
   :widths: 12 36 14 38

   * - mutant
     - change
     - caught by
     - how
   * - 33
     - bit 2 of the inverted one-hot mask that clears a context at its
       completion stuck at 0, so that every completion also clears context
       2 in the sequencer
     - host_track
     - gate 6 sits in context 2, and the commit to its track comes after the
       completion of gate 5. With context 2 cleared, the commit no longer
       marks the gate, its write-back is not dropped, and report 6 lacks
       bit 14.
   * - 96
     - the reset of lane 0's ``cal_valid_q`` removed, so that the flop
       clears only at a clock edge
     - dsp_reset
     - the reset pulse with no ``clk_dsp`` edge inside a calibration slot.
       The flop stays 1, and at the next edge the calibrator marks a pass
       ready that no gate measured. The run of the framing case after it
       then gives other coefficients and reports.

Four mutants of the second draw survive. None changes a port of the block in
a simulation without delays, as argued below, and a proof on the unit that
holds each shows it equivalent to the RTL.

* Mutant 16 inverts the clock at the ``CLK`` pin of the clock gate in
  ``ojai_regs`` that loads the table capture flops. They then load at the
  falling edge in the middle of the cycle after the macro read instead of at
  its end. The three table macros change their outputs only at a rising edge
  of ``clk_dsp``, so both edges take the same word. The two would differ only
  for captures in consecutive cycles, which need two table reads in
  consecutive cycles, and the handshake passes one host access at a time. A
  reset that falls between the two edges leaves the mutant's flops with the
  newer word, which no answer reads before the next capture. In silicon the
  falling edge comes 4.26 ns after the read, before the macro's access time
  of about 6.5 ns, so only timing, or ``scan_en`` at 1, which the sign-off
  holds at 0, shows it.
* Mutant 21 ties the steering macro's read enable ``A_REN`` high instead of
  ``~write``. In the kit's model a write with the read enable set also loads
  the written word into the output register, so the mutant's output differs
  only from a write to the next read. Two units take that output. The table
  capture in ``ojai_regs`` loads on every host table read but passes the
  steering word to ``host_rdata`` only for a steering read, and then holds
  the word of that read. The weight former takes a steering word only in the
  cycle after its own read. Host accesses to the steering table wait for a
  cycle without a weight read, so neither takes the output after a write.
  The bank_traffic run now rewrites and reads steering words while the weight
  former reads the table, which is where the read enable would matter, and
  the mutant survives it too.
* Mutant 104 drops ``~calibrating`` from ``issue_discard`` in
  ``ojai_snap_ctrl``. The reader calibrates a gate only after all 144 of its
  beats were taken in frame, so its context's discard flag is 0 when the
  calibration slot starts. Within the slot a broken beat can set that flag
  only while the framing side is four contexts ahead of the reader and a
  further request has been sent. Gates whose first beat breaks framing take
  no snapshot half, so the framing side can run that far ahead, but the four
  contexts from ``head_ptr`` allow a further request only once the
  calibrating gate's result has arrived. Its end token takes 24 cycles from
  ``read_end`` to ``result_valid``, and the slot ends 16 cycles after
  ``read_end``, so ``read_discarded`` is 0 in every calibration cycle. The
  framing run sends a single-beat gate into such a slot.
* Mutant 108 removes the reset of lane 0's ``out_cal``. The flag is read only
  by the accumulator, together with ``out_valid``, and it is loaded on the
  same edge on which ``out_valid`` rises. A start from random values, as in a
  two-state simulation, leaves it random until the first ``sum_valid``, and
  a reset in mid-operation leaves it as it was, but ``out_valid`` is 0 in
  both cases until the flag is loaded again.

``make mutant-proofs`` runs the proofs in SymbiYosys with Yosys and prints
each one's time. Each starts from a reset, so a start from random values
without one, as for mutant 108 above, rests on the argument alone. The
times below are those of release 2.0's RTL, and ``resolve_clock`` covers
mutant 108 of the draw on that release (see the end of this section).

.. list-table::
   :header-rows: 1
   :widths: 14 8 46 20 12

   * - proof
     - mutant
     - unit and claim
     - method
     - time
   * - ``regs_clock``
     - 16
     - ``ojai_regs`` against a copy with the inverted gate clock, the kit's
       clock gate modelled from its Liberty function. ``host_done`` and the
       control and address outputs are equal, and ``host_rdata`` at each
       read's ``host_done``. The write data outputs, which only pass inputs
       on, are left out.
     - PDR, half-period steps
     - 104 s
   * - ``steer_read``
     - 21
     - ``ojai_regs`` and ``ojai_weight_former`` as written. The host's
       steering answer comes from a capture taken after a read, and the
       weight former captures only after a read.
     - induction, 16 half periods
     - 0 s
   * - ``snap_discard``
     - 104
     - the snapshot port and controller, lane 0, the accumulator, the merge
       and the monopulse unit as written. ``calibrating`` and
       ``read_discarded`` are never 1 together, and ``result_valid`` comes
       only with a live context, with eleven invariants on
       the context pointers, the end tokens in flight and the counters,
       fourteen on the monopulse unit's step count and selects, and five
       that tie the tokens and its busy cycles to the reader's count.
     - induction, 30 half periods
     - 4 s
   * - ``lane_reset``
     - 108
     - ``ojai_lane`` against a copy without the reset of ``out_cal``. Every
       control output is equal, and ``product_cal`` wherever
       ``product_valid`` is 1.
     - PDR
     - 0 s
   * - ``resolve_clock``
     - 108 of 2.0
     - ``ojai_weight_former`` and ``ojai_calibrator`` as written. Flags mark
       the datapath registers that the mutant may hold at another value, and
       none is read while marked, with seven invariants on the pass and on
       the channels in the weight pipeline.
     - induction, 30 half periods
     - 1 s
   * - ``report_credit``
     - none
     - ``ojai_sequencer``, ``ojai_filter`` and ``ojai_report`` as written.
       The report store's three occupancy assertions hold, with the
       sequencer's and the filter's own assertions, and with twenty
       invariants that count each credit once: free, in a live context, or
       held by a report in the store.
     - induction, 24 half periods
     - 3 s

The proofs of 16 and 21 hold the inputs between rising edges, let the reset
fall at any step, hold ``scan_en`` at 0, and keep the handshake's contract
of one host access at a time, with its address and data held until the next.
``snap_discard`` and ``resolve_clock`` also step the clock every half period,
since with a clock that may stop, an induction of any depth can start in an
unreachable state that never moves. ``resolve_clock`` holds ``scan_en`` at 0
as well, because the calibrator's rotation gate takes every multiply result
in scan mode. ``make mutant-proofs-fails`` runs each proof against a mutant
beside it that is not equivalent and passes only if all five end in a
counterexample. These are ``out_valid`` without its reset, the capture gate
enabled by ``select_pending``, ``~read_discarded`` dropped from
``issue_main``, the steering read enable tied low, and the weight former's
datapath clock stopped during a pass. On release 2.0's RTL they fail at steps
0, 9, 11, 7 and 87.

``report_credit`` holds the units that take, hold and return a report's
credit, and leaves out the units between the sequencer's requests and the
filter's results. Their outputs are free but for three properties, which
the proof assumes. The weight former raises ``job_ready`` only with
``job_valid``, as its ``job_ready`` is formed from ``job_valid``. It gives at
most one ``weight_issue`` for each job taken, since its read index restarts
with the job and the register unit grants its table reads in the cycle of the
request; that is read from the RTL and not proved, because a proof with the
weight former in it put the failing run out of reach. A result arrives only
while a request taken by the snapshot port has none yet, which
``snap_discard`` proves at the snapshot controller's context count. ``scan_en`` is held at 0, because with the clock gates open the
sequencer's context registers load on every edge and the filter's assertion
that the head fields hold through an update does not hold. The failing run
gives the sequencer a fifth credit after reset and ends with
``first_store_room`` at step 111, when the fifth report is pushed. That search
is a plain bounded check of 120 half periods without the filter's datapath
assertions, which would keep its multipliers in every step.

The bank_traffic run follows each of its four bank switches with eight
steering halves of the case written with their own values, each read back
at once together with the other half of its word. ``make steer-turns-fails``
runs it on a copy of the RTL whose host steering turns no longer wait for the
weight former's reads. The other eleven runs pass that copy, and this run
fails on the steering halves that it reads back.

Coverage reaches every line and every branch, 994 of 994 lines and 502 of
502 branches in ``signoff run signoff/ojai_mpt.toml --only
lock,design,bench,coverage,mutants -j 2`` at commit 551fa9e, where all twelve
runs pass. The filter's write state
once held its state until ``finish_now``, whose else branch no input could
reach: the filter has the first claim on the track table, requests it in
``STATE_WRITE`` exactly when ``head_dirty`` is 0, and ``ojai_regs`` grants the
filter whenever it requests, so ``finish_now`` was 1 in every cycle of that
state. The branch and the grant term of ``finish_now`` were removed for that
reason, and the write state now always returns to ``STATE_IDLE``.
The else branch at ``rtl/ojai_sequencer.v:140``, where the sequencer's state
read waits for the track table, is reached by the bank_traffic run.

On release 3.0's RTL the coverage check and the default draw passed in the
first sign-off of the release (run 30). The second draw on that RTL
(``--only mutants --seed 2``) caught 27 of 30 and 18 of 20, with the same
survivors as on release 2.0. Mutants 4, 14 and 21 keep their numbers, and
release 2.0's mutants 105 and 108 are now 106 and 109, since E4's hold and
the snapshot port add points ahead of them in the draw. Each keeps its unit
test or proof (``make seed2-survivors-fails``, ``make mutant-proofs-held``).

Functional ECO 1
~~~~~~~~~~~~~~~~

Release 1.1 made ECO 1 as a patch on release 1.0, and its coverage and
mutant figures (run 15) are those of the patched copy. The main line now
carries that patch in place, so the sign-off's functional checks and the
mutant proofs run on the sources as they stand (``make function``, ``make
mutant-proofs``).

Release 3.0
~~~~~~~~~~~

Release 3.0 carries design review E4's fix in ``rtl/``, so the testbench, the
sign-off's functional checks (``make function``) and the unit tests all run
on the RTL with the held write. Release 2.2 made the same change as a
metal-only change order on release 2.1's spare cells. Its stage, sign-off
configuration and tests stay with its commit, which ``make release-def
RELEASE=ojai_mpt-2.2`` rebuilds.

The hold's own tests run on ``rtl/`` and on the final routed netlist of 3.0.
Their failing runs use release 2.1, whose RTL is made from ``rtl/`` by
reversing ``eco/e4_cal_write_hold.patch`` without fuzz, and whose final
netlist ``make release-def RELEASE=ojai_mpt-2.1`` rebuilds. The host
calibration test places ten writes at chosen steps of a pass, after a first
write that measures the step at which a request lands. Release 2.1 makes
six of them, the loss attempts, between the pass's read and write-back of
their channel, where the write-back overwrites the host's word.

.. list-table::
   :header-rows: 1
   :widths: 28 26 46

   * - target
     - design
     - required outcome
   * - ``host-cal-sim``
     - ``rtl/``
     - both simulators pass setup, case 1, the eleven attempts and cases 2a
       and 2b, with the host's word kept at each of the six loss attempts
   * - ``kept-write-sim-fails``
     - release 2.1's RTL
     - both simulators make the write of every loss attempt between the
       pass's read and write-back, read back the pass's word there, and fail
       nowhere else
   * - ``kept-write-netlist-sim``
     - final netlist of 3.0
     - as ``host-cal-sim``, in the simulator alone
   * - ``kept-write-netlist-sim-fails``
     - final netlist of release 2.1
     - as ``kept-write-sim-fails``, in the simulator alone
   * - ``regs-sim``
     - ``ojai_regs`` against its hold-mux copy
     - every output equal in every cycle, with the pass step at rest (0 or
       70) or at one of the six free steps and the pass bank drawn at
       random; at least 50 held cycles at steps 1 to 5 and 50 at steps 64
       to 68, and all 12 pairs of free step and held channel
   * - ``regs-hold-fails``
     - release 2.1's ``ojai_regs``, which has no pass inputs
     - both simulators mismatch first at the end (``host_done``) of a write
       that the copy holds
   * - ``cal-write-model``, ``cal-write-model-fails``
     - reference model
     - as in Self-checks

``make lockstep-sim`` runs the whole block beside release 2.2's RTL under the
same stimulus, once in the simulator, once in Verilator, and a third time in
the simulator with the main line's map answering 5 cycles later. That run
changes the main line's timing and nothing else, so a comparison that
depended on timing would fail there and not at the next timing change of the
main line. Release 2.2's RTL is that of commit 03fbe1b. Its files are listed
with their checksums in ``tests/lockstep/release_2_2.sha256``. The files
that the main line has changed since (the snapshot port in release 3.0, and
the nine that release 3.1's power changes touch) are kept in
``tests/lockstep/release_2_2``, and every other file is taken from ``rtl/``
and must still match its checksum. Every module of release 2.2 is renamed
with the suffix ``_r22``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - scenario
     - stimulus
   * - stream
     - map latencies of 1 to 64 cycles, stalls and gaps inside gates,
       framing errors, report and request back-pressure, ``CTRL.enable``
       toggled in flight, and reads and writes of words that no gate uses,
       with calibration off
   * - commits
     - a track committed right after the map has taken its request, so that
       the gate's write-back is dropped and the next gate reads the
       committed state; every commit must drop a write-back
   * - back_to_back
     - short discarded gates right behind a reference gate at the least
       latency, so that the port holds the next gate's first beat
   * - cal_writes
     - host writes to the calibration table while passes run, every track a
       reference track on bank 1. Channels 0 to 2 and 29 to 31 are steered
       with zero in every bin, so a pass writes their words back unchanged
       and writes to them can sweep across the pass on both buses at once.
       Writes to channels 3 to 28 and reads are aimed on each side at its
       own pass, at steps 6 to 60. Each side must hold at least 5 writes at
       steps 1 to 5 and 15 at steps 64 to 68
   * - settings
     - gains, scales, threshold, averaging, bank, ``CTRL.cal_enable``, a
       steering bin and ``FRAME_ERRORS`` changed between drained stretches

Reports are compared track by track in gate order, together with the order
of the tracks over the whole stream. After each scenario both sides are
drained to the same number of requests, and the track words that the
scenario wrote (all 256 tracks after the last one), every calibration and
steering word and the registers are read over each side's bus and compared.
A calibration word written to channels 0 to 2 or 29 to 31 is also read back
at once, and must read as written on both sides. The simulator and Verilator
runs each compare 840 reports and 7,495 table and register words. ``make
lockstep-sim-fails`` runs two faulty copies, each of which must give a
report or table mismatch in both simulators: a snapshot port that passes the
newer beat while the skid entry holds the older one (``skid_order.sed``),
and an ``ojai_regs`` without E4's hold, as in release 2.1
(``unheld_write.sed``).

The snapshot port, whose pin register now loads in every cycle in which it
is empty or its beat moves on, has a random unit test of its own (``make
snap-port-sim``, in the simulator and in Verilator). Both inputs keep the
valid and ready rule, idle cycles carry random data or X, ``beat_ready``,
``snap_req_ready`` and ``context_room`` are drawn in every cycle, and
``rst_n`` is asserted 3,000 times in mid-traffic. A scoreboard of each path
checks every beat and gate request in order, and the bench also checks for X
on valid outputs, the ready outputs against the entries held, the context
outputs, the outputs in reset and a final drain. Seed 0 checks 159,002 beats
and 142,098 gate requests in both simulators. A run fails below 100,000 of
either, below 20,000 cycles with both entries full on either path, or below
3,000 resets. ``make snap-port-sim-fails`` runs three faulty copies, each of
which must fail in both simulators on its own path and on no other: a pin
register that loads in every cycle, a skid entry that takes the pin's beat
only in a cycle that accepts a new one, and a request output register that
skips the request held in its skid entry. A run of the unit as it is with 10
resets must fail on the coverage floor alone.

The host register test places each write on the clk_dsp edge grid that the
bench measures from the simulated edges, counted from the edge on which the
request synchroniser first samples the request, and the map releases the
gate's beats a chosen number of edges before that one. At 7.407 ns each half
period rounds to 3.704 ns, and the earlier placement in real time from the
nominal period drifted by a cycle at write 5. A write now also fails when its
request is first sampled on another edge than the one it was placed for. The
test passes at 7.407 ns and at 8.51 ns. The sampled-edge check was seen to
fail once, in Verilator, before the bench took ``$realtime`` through a real
variable, since Verilator takes it in whole ns inside a product.

The unit tests of the host calibration writes and of the host register
writes, the lockstep test against release 2.2 and the reset X check run with
clk_dsp at 7.407 ns. The review lockstep test against release 1.1
(``review-sim``) stays at 8.51 ns. At 7.407 ns its soak scenario puts a
``CTRL`` write between the two sides' calibration passes, which lag each
other by up to 3,668 cycles, so the two sides take different passes (design
review T6).

The interface document (Contention and ordering) gives 5 or 6 wait states
for a calibration write that finds the table free and 29 for the longest held
one, at 135 MHz. These are counted from the handshake in the Ojai-MPT
specification (Calibration). They were seen in a sweep in the simulator
during the review of the timing plan, in which 27 of 200 free writes took 5
(design review T5), but no test of the project measures them.

The testbench never holds a write, because no case writes a word of the
pass's bank while the pass holds it. In release 2.2 every run also passed a
copy of the patched RTL with the hold removed. A mutant that removed the
hold would therefore survive the sign-off's runs. The hold is caught by
``host-cal-sim`` and ``kept-write-netlist-sim``, which fail without it on
release 2.1 (``kept-write-sim-fails``, ``kept-write-netlist-sim-fails``), by
``regs-hold-fails`` and by ``lockstep-sim-fails``.

Release 3.1
~~~~~~~~~~~

Release 3.1 puts registers that hold behind clock gates and drives the
single-port macros' read and write enables only with their macro enable
(specification, Power). Its function at the ports is release 3.0's, which
``make lockstep30-sim`` checks cycle by cycle against release 3.0's RTL, kept
as the test against release 2.2 keeps its release (``tests/lockstep``, with the
suffix ``_r30``). One environment drives both designs with the same inputs in
every cycle, reacting to release 3.0's outputs: map back-pressure and stalls
inside gates, framing faults, report back-pressure, host traffic with
calibration writes held by passes, reads and writes of every table, commits
of tracks in flight, illegal transfers and other slaves' wait states, 11
mid-run clk_dsp resets and 13 bus resets alone, all asserted off the clock
edges. ``snap_ready``, ``snap_req_valid``, ``rpt_valid``, ``rpt_last``,
``ahb_hreadyout``, ``ahb_hresp`` and ``scan_out`` are compared on every edge,
``snap_req_data`` and ``rpt_data`` whenever either side's valid is set and
``ahb_hrdata`` on every OKAY read, and at the end 2,192 register and table
words over the bus and 1,600 memory words directly. Seed 30 compares 869,810
clk_dsp and 322,177 hclk cycles, 7,186 report beats, 738 calibration passes
and 179 held writes, in the simulator and in Verilator, with a third run at
map latencies of 1 to 4. ``lockstep30-sim-fails`` plants a report store's gate
opened a cycle late, ``snap_ready`` a cycle late and one extra bus wait
state; the last two keep every report and word, and the test against release
2.2 passes them.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - target
     - what it shows
   * - ``host-regs-edge-fails``
     - the host register test's sampled-edge check fails alone, on all eight
       timed writes, when the bench's clk_dsp edge grid is one edge early
   * - ``ahb-wait-sim``, ``ahb-wait-sim-fails``
     - the wait states of calibration writes on the whole block at 135 MHz
       against the interface document: 5 or 6 for 64 free writes spread over
       the clock phase (both seen), 29 for every held write (channel 0 at
       steps -1 and 0, eight phases each), and none over 29 in 1,474
       transfers. One more acknowledge stage gives 7 and 30 and fails. At
       8.51 ns the same test gives 6, 32 to 33 and at most 33
   * - ``memory-enables``, ``memory-enables-fails``
     - every memory port's enables on every edge of the workload run: no
       read or write enable without the macro enable and no macro enable
       without one of them; the calibration macro's read enable left on as
       in release 3.0 is named
   * - ``power-estimate``, ``power-estimate-fails``
     - the flow's power estimate of the placed block on the workload run;
       fails on a failed run, a truncated count file, over 1% of pins
       unannotated or a summary without a section
   * - ``spare-check-fails``
     - also takes a spare flop as any spare, behind a gate that the group's
       first flop holds off, which the used-spare check must name, and with
       its gate opened, which must pass

The unit tests of the sequencer, snapshot port, report unit and merge, the
host calibration and register tests, the formal proofs, the four-state reset
check and the scan shift simulation run on the gated RTL and netlist as
before. The host calibration test reads the nets that the handshake's flops
drive, since the gated flops' cells are named apart from the enable flops of
earlier releases.

The sign-off's first mutant draw on release 3.1's RTL caught 30 of 30 and 19
of 20 (runs 34 and 35). Survivor 112 removes the reset of lane 0's
``partial_discard``, which then takes the reset stage's 0 on the next edge;
since the block's reset synchroniser holds a lane's reset over at least one
edge, it cannot show at the ports. The proof ``lane_discard_reset`` (in
``make mutant-proofs-held``) compares the lane with the mutant lane, both
reset through that synchroniser, and fails on a removed reset that shows. The
second draw (``--only mutants --seed 2``) caught 28 of 30 and 18 of 20; its
survivors 4, 16, 107 and 111 are release 3.0's 4, 14, 106 and 109, with the
same unit tests and proofs, and 3.0's survivor 21 is caught, since the
steering macro's read enable now follows its macro enable.

These weaknesses of release 3.1's verification are known:

* The lockstep test against release 3.0 holds ``scan_en`` and ``test_mode`` at
  0, runs one pair of clock periods whose clocks never stop, samples outputs
  once a cycle, compares data only while valid, takes X against X as equal in
  the four-state simulator, and runs on the RTL alone. Its coverage counts
  read three internal nets of release 3.0.
* The lockstep test against release 2.2 compares what the two sides give and
  not when; calibration is off in its stream scenario and it resets only at
  the start.
* In four-state simulation a spare group's gate, enable and flops stay
  unknown, since the first flop is never reset. Only silicon and the
  two-state runs see the gate close.
* The wait-state test measures free and held writes but not the write that
  is not held and whose request arrives at step 6, and it runs on the RTL
  alone.
* The power estimate gives a flop about half the internal power that the
  sign-off's check gives it, and, like the sign-off's check, takes the
  macros' enable pins as independent.
* The review lockstep test against release 1.1 runs at 8.51 ns only.
* The sign-off's testbench never holds a write.

Release 3.2
~~~~~~~~~~~

Release 3.2 mends two faults of release 3.1's function: a commit to a track
whose gate is prepared but not requested (specification, Track filter and
Gate schedule), and the clear of ``rst_dsp_n`` reaching the table memories
between clock edges (specification, Clocks, resets and modes). Each has a
test that fails on release 3.1, whose RTL is kept in ``tests/release_3_1``
with its checksums, and passes on the main line.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - target
     - what it shows
   * - ``commit-prepared-sim``, ``commit-prepared-sim-fails``
     - the whole block with tracks 20 and 21, every request word and report
       beat against the model. The host clears ``CTRL.enable`` while the
       next gate of track 20 is prepared, waits for ``STATUS`` to read 0,
       commits both tracks switched off (no request or report in 3,000
       cycles after ``CTRL`` is set again) or moved to other bins and
       steering bins (the first gate carries the committed state, bit 14 at
       0, and the next gate reads its write-back), and commits track 20
       between preparation and request with ``CTRL.enable`` at 1. Release
       3.1 fails all three cases with the old request word and bit 14 set
   * - ``table-reset-check``, ``table-reset-check-fails``
     - structural, on the RTL, the synthesised and the routed netlist: no
       register whose clear comes unclocked from a reset port reaches a
       table memory's enable, write, address, data or mask pin through
       logic, and none reaches one through fewer than three registers.
       Release 3.1 fails on 18 registers (the host's pending flags, the
       calibrator's pass, the filter's and the sequencer's state and the
       weight former's engine); planted copies fail on a unit moved to the
       port flags' clear and on a report credit one register nearer the
       tables
   * - ``reset-sweep-sim``, ``reset-sweep-sim-fails``
     - ``rst_dsp_n`` asserted 0.2 ns after and 0.2 ns before an edge at
       every cycle of a calibration pass, two filter write-backs and host
       writes of each table, 578 runs in both simulators: every table word
       is its value at the reset or the value that the uninterrupted run
       writes, a track's four words together, and a gate after the reset is
       reported as the model gives it. A pass that keeps running in reset,
       and write data forced to 0 in reset, fail
   * - ``clear-timing``, ``clear-timing-fails`` (own check, below)
     - the clear's paths through the registers' clear arcs to the table
       memories meet hold at the launching edge, and the register that
       closes the memories' enables meets setup to all twelve
   * - ``lockstep30-sim``
     - release 3.0 takes the main line's reset timing (its own reset 0.1 ns
       after the second edge after ``rst_dsp_n`` falls, released two
       cycles after it rises), the main line's internal reset must equal
       it on every edge, and the clk_dsp ports are left out for the cycle
       between ``rst_dsp_n`` and that reset. A commit that would meet a
       prepared gate of either side waits (100 in seed 30). A domain
       cleared at once as in release 3.0 fails (``reset_at_once``)
   * - ``lockstep-sim``, ``review-sim``
     - the same two rules against releases 2.2 and 1.1; against 1.1 a held
       commit waits until the map has taken the prepared gate (18 held),
       and a copy of the bench without the hold fails
   * - ``sequencer-sim``, ``weight-former-sim``
     - the comparison with release 1.1 holds back commits that would meet a
       prepared context of the copy (699); a second part with commits on
       six tracks checks 539 drops of one to four gates against the bench's
       own model, with three planted faults in the drop; the weight former's
       directed check takes back jobs, slots and passes resolved ahead

The locked testbench gives its figures unchanged (152, 159, 160 and 46).

The sign-off's second mutant draw (``--only mutants --seed 2``) on release
3.2's RTL caught 27 of 30 and 18 of 20. Survivors 4 and 17 are release 3.1's
4 and 16, with the same unit tests, and 110 is 3.1's 107, which the
``snap_discard`` proof shows equivalent. Survivor 26 holds the scan's
restart on a drop off, which the locked testbench never reaches; the
sequencer unit test's model part fails on it (``mutant_rewind_scan`` in
``sequencer-sim-fails``). Survivor 99 never resets lane 0's ``cal_valid_q``;
the proof ``lane_cal_reset`` (in ``make mutant-proofs-held``) shows it
unobservable with the lane's reset through the block's synchroniser, as
``lane_discard_reset`` does for ``partial_discard``.

These weaknesses of release 3.2's verification are known:

* The drop of prepared gates is exercised on the whole block only by
  ``commit-prepared-sim``: two plain tracks, one prepared gate at a time,
  map latency 1, calibration off and the RTL alone. The lockstep and review
  tests hold such commits back, since their releases behave otherwise.
* The reset sweep runs with zero delay at 7.407 ns, so it shows what the
  logic does in the edges before the clear but not the memories' timing,
  which rests on the structural check and ``clear-timing``. It does not
  cover a reset that ``test_mode`` ends or both resets together.
* A metastable first stage of the synchroniser is not simulated; the
  documents' third edge rests on the structure.
* ``clear-timing`` relies on the timer's clear arcs and on the Liberty views'
  clear timing of the flops.

Own checks
----------

These checks cover what the sign-off does not measure. Each prints its figures
and a last line that ends in PASS or FAIL, and fails when its input, a report
it reads or its tool is missing. Each has a second target, named with
``-fails``, that runs it on a deliberately wrong input and passes only if the
check fails there. ``make ci`` runs the model's drift check, the workload's
slowed-request run, the calibrator unit test, the floorplan check and the reset
and scan checks, which need no routed layout. ``make signoff`` runs the layout checks, with their
``-fails`` targets, after the sign-off command, on the layout that it rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - target
     - check
     - wrong input
   * - ``model-drift-fails``
     - The model's own drift check (1,000,000 calibration turns of one
       coefficient at the default step, one sign, alternating and in a random
       mix, magnitude within 1% and phase as the turns sum) run on the old
       turn by ``(32767, +/-step)``.
     - the old turn, which must fail
   * - ``gate-cycles-fails``
     - The workload run at a map latency of 64 cycles on a copy of the RTL
       whose sequencer holds each request back 16 cycles. The measured mean
       must pass 160 cycles a gate.
     - the slowed request
   * - ``calibrator-sim``
     - The calibrator alone against the reference model, in the simulator and
       in Verilator, over 4,400 passes that turn one channel's coefficient
       2,200 times at step 16 and 2,200 times at step 200 (Calibrator unit
       test, below). Every table word that a pass writes back must equal the
       model's.
     - the calibrator of commit 4f3a6ee, whose turn is ``cmul`` with
       ``(32767, +/-step)``
   * - ``check-floorplan``
     - The placed database against the floorplan and scan targets:
       utilisation, core aspect, macro sides and orientations, halos and hold
       rows, pin edges, routing layers, the stage guard bands, the eight
       chains with their clocks and lengths (spare flops counted apart), the
       scan-enable tree, no buffer or inverter driven by a tie cell, directly
       or through others (item ``constant repeaters``), where a spare tied by
       its own group's tie cell is accepted, and no spare tie driving a cell
       outside its group (item ``spare ties``).
     - wrong flow settings, a buffer and an inverter planted behind tie
       cells, and a logic input moved onto a spare's tie
   * - ``clear-timing``
     - The final database at the slow and fast corners, one a session, with
       the timer's clear arcs on: the reset synchroniser's clear register
       reaches no table memory pin without a clear arc; through them, every
       pin meets its hold at the edge that launches the clear; the
       synchroniser's open register reaches all twelve enables of the four
       table memories and meets their setup, since the enables are held off
       from that edge while the clear spreads.
     - 3 ns of hold uncertainty at the fast corner
   * - ``check-constants``
     - The ``constant repeaters`` and ``spare ties`` items on the final
       database.
     - a buffer and an inverter planted behind tie cells, and a logic input
       moved onto a spare's tie
   * - ``spare-check-fails``
     - The flow's spare check (``check_spare_cells``), which stops each stage
       from placement to the final database unless every spare is present,
       unmoved, of its cell, fixed, dont_touch (all but the flops), with its
       inputs connected and its outputs open. The target runs it on the
       placed block in CI.
     - one spare moved by a site, one resized and one removed
   * - ``spare-report-fails``
     - The spare list of the final DEF (``views/ojai_mpt_spares.txt``, written
       by ``make final``) must find every group complete, with the mix of
       the largest group, and gives the worst distance of a standard cell to
       a complete group.
     - one spare of group g00 taken out of the DEF
   * - ``check-views-lef``
     - The abstract against the final DEF: the outline, and each pin's name,
       direction, layers, edge and shapes.
     - a pin moved by 0.48 um
   * - ``check-views-liberty``
     - Each port's setup and hold, or late and early clock-to-output, in the
       slow, typical and fast Liberty against the routed block's own timing
       of that port with the same constraints, within 20 ps.
     - one input's setup arcs 30 ps late
   * - ``check-views-sdc``
     - Each mode's flat SDC read on the final netlist, with no name unmatched
       and no endpoint unconstrained.
     - a port renamed in the SDC
   * - ``reset-xcheck``
     - Four-state simulation of the RTL and of the synthesized netlist with
       every input idle. ``snap_ready``, ``snap_req_valid``, ``rpt_valid``,
       ``rpt_last``, ``ahb_hreadyout`` and ``ahb_hresp`` must stay known for
       300 cycles after each release of either reset, both from time 0 and
       pulsed alone.
     - the reset of the ``rpt_valid`` flop removed
   * - ``scan-shift-sim``
     - Shift mode (``scan_en`` and ``test_mode`` at 1, both clocks at 40 ns)
       on the placed netlist. Every chain takes zeros, ones, a pseudo-random
       pattern and zeros again. Its length, from the first one out, must equal
       the stitched length that placement reports, and every bit out must
       equal the bit shifted in that many cycles before. The spare flops are
       on no chain and are counted apart.
     - a scan input tied low at the first chain flop
   * - ``kept-write-netlist-sim``
     - The host calibration test on the final routed netlist, four-state
       from X with the kit's cell models, ``scan_en`` and ``test_mode`` at 0,
       with the verdict of ``host-cal-sim`` (Release 3.0, above). The bench
       reads the pass step and the crossing at their flops and the table at
       its macro's pins. The netlist has no ``cal_req`` net, so a table write
       with half of its bit mask clear is taken as the host's.
     - release 2.1's final netlist, rebuilt by ``make release-def
       RELEASE=ojai_mpt-2.1``, which must lose the word at exactly the six
       loss attempts
   * - ``rc-correlation``
     - Wire capacitance of every signal and clock net routed over 50 um, from
       two estimates at the typical corner against extraction with the kit's
       rules: the placement stages' Steiner estimate, and the global-route
       estimate that the global-route step writes from a session with the
       slow corner alone (scaled back by the kit's slow wire factor). For each, the mean error must lie
       within 5% and the 95th percentile of its magnitude within 15%. A net
       that an estimate leaves at zero counts as an error of -100%.
     - estimates at 1.5 times the kit's wire capacitance
   * - ``stage-drift``
     - The final database is timed in the functional mode at the slow corner,
       extracted as the sign-off extracts it (the kit's one nominal rule set
       at every corner), with propagated clocks. On its 200
       worst endpoints, the slack that each stage reported (placement, after
       the tree, routed) may exceed this slack by at most the stage's guard
       band, which is 10%, 5% and 0 of the capturing clock's period.
     - placement slacks raised by 1 ns

Calibrator unit test
~~~~~~~~~~~~~~~~~~~~

``make calibrator-sim`` runs the testbench ``tests/calibrator/calibrator_tb.sv``
(module ``calibrator_tb``) on ``ojai_calibrator`` alone, four-state in the
simulator with the kit's cell models and two-state in Verilator. Its vectors
are generated at run time into ``build/calibrator/vectors`` by
``tests/calibrator/calibrator_vectors.py``, which feeds each pass to the
reference model's ``calibrate`` and writes the table as loaded, each run's
settings, each pass's centre cell and products, and the 32 words that the model
gives for the pass's bank. None of them is committed.

The bench models the calibration table, whose read gives its word after the
clock edge and unknown data in the cycle after one without a read, and the
shared multiplier, which returns ``cmul`` or ``cmul`` by the conjugate three
cycles after its operands, rounded and saturated as the Ojai-MPT specification
defines it. For each pass it gives the centre cell, then the 16 product pairs,
then the pass start, and waits up to 200 cycles for the pass to end. Its
inputs change at the falling clock edge. Driven at the rising edge, Verilator
gave the flops on the calibrator's gated clock the values of that same edge,
and the RTL failed from pass 0, while the simulator passed.

Each run turns one reference channel. Its products lag the centre cell's sum
beam by 0.01 to 0.4 rad for stretches of 150 to 400 passes and lead it for 8 to
30, so that the average turns the coefficient forward for most of the run and
back now and then. The centre-cell shift takes the values 0, 1, 3, 7 and 12,
97 passes have a product that saturates after the shift, and 33 have a
``sigma.im`` of -32768. The other 31 channels have zero products and a zero
average, so their words must come back unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - step
     - K
     - bank
     - channel
     - passes
     - turns forward
     - turns back
     - loaded coefficient
   * - 0
     - 16
     - 3
     - 0
     - 5
     - 2,200
     - 2,056
     - 144
     - (29000, -9500)
   * - 1
     - 200
     - 2
     - 1
     - 26
     - 2,200
     - 2,045
     - 155
     - (-12000, 27000)

The bench compares every write-back, coefficient and average, with the model,
and checks that each pass writes each channel of its bank once. For each run
it prints the turns, counted by the sign of the average, and the reference
coefficient's magnitude at the end against its loaded value, from the RTL and
from the model. Its verdict is the line ``calibrator_sim: PASS`` or
``calibrator_sim: FAIL``. A mismatch, a missing or short vector file or a pass
that does not end gives the second, after which ``$fatal`` ends the run with a
non-zero exit. The target passes only if both runs exit with 0 and print the
first.

``make calibrator-sim-fails`` runs the same test in both simulators on the
calibrator of commit 4f3a6ee, of which ``tests/calibrator`` keeps a copy. It
passes only if each run exits non-zero with a coefficient mismatch and the
coefficient of the step-16 run loses at least 4% of its magnitude.

.. list-table::
   :header-rows: 1

   * - run
     - loaded magnitude
     - RTL and model at the end
     - ``cmul`` turn at the end
   * - 0 (step 16)
     - 30,516.4
     - 30,519.0 (+0.008%)
     - 28,467.3 (-6.715%)
   * - 1 (step 200)
     - 29,546.6
     - 29,635.2 (+0.300%)
     - 28,798.9 (-2.530%)

At commit 2e5320d both simulators pass all 140,800 table words of the 4,400
passes, and each target takes about 10 s, most of it Verilator's build. On the
``cmul`` turn the reference coefficient differs from the model in every pass
from pass 0 on, while every average agrees. Without rounding, the shears keep
``re^2 - (step / 2^15) re im + im^2``, so a coefficient's magnitude swings by
about ``step / 2^16`` with its angle, 0.31% at step 200. The +0.300% of run 1
is that swing, with rounding, between the loaded angle of 114 degrees and the
final one of 55 degrees.

Unit tests
~~~~~~~~~~

The units reworked for area in release 2.0 and the snapshot port of release
3.0 have testbenches of their own in ``tests/UNIT/``, as have the tests of
the whole block below. Each runs four-state in the simulator with the kit's
cell models and two-state in Verilator, with vectors generated at run time
under ``build/``. A test that compares against an earlier unit keeps a
renamed copy of it beside the bench. Each has a failing run on a planted
fault, which must fail for the named reason. All of them run in CI.

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - target
     - unit and reference
     - stimulus
     - failing run
   * - ``monopulse-sim``
     - ``ojai_monopulse`` against the model and against release 1.1's unit,
       results in order
     - 4,406 gates: 400 from ``GateResult``, 112 edge cases (zero power,
       full scale, ratios at 2^16, saturated offsets), discarded gates
       behind a gate, 67 resets in mid-division
     - six faults, each caught by its own assertion (elevation operand
       changed in flight, shared multiplier or divider booked twice,
       divisor reloaded, gates too close, too many queued discards)
   * - ``filter-sim``
     - ``ojai_filter`` against ``update_track`` and ``Report.beats`` of the
       model and against release 1.1's unit
     - 4,000 updates with every peak offset, zero flag, reference tracks,
       16-bit wrap, dirty tracks, decoy gains, bursts of four, 50 resets;
       48 results sent to a full queue in the cycle that completes its
       oldest result, in eight rounds, four of them on a single track
     - gains that follow the register during the update; a full queue that
       refuses a result in the cycle that frees an entry
       (``filter-full-fails``)
   * - ``merge-sim``
     - ``ojai_merge`` against ``Cell`` and the peak rule of the model and
       against release 1.1's unit
     - 16,707 cells in 1,825 gates, shifts 0 to 20, ties, full scale,
       beams 16 cycles apart, 60 resets
     - the beam chain loaded in the power stage; the peak fields loaded
       again in the cycle of ``peak_valid`` (``merge-hold-fails``)
   * - ``calibrator-lockstep-sim``
     - ``ojai_calibrator`` against release 1.1's unit, every output that a
       consumer reads in every cycle
     - 3,000 episodes: passes in the slot, after it and without one,
       skips, short slots, resets in a slot and in a pass
     - three faults, each failing its own schedule assertion
   * - ``accumulate-sim``
     - ``ojai_accumulate`` against release 1.1's unit and ``cell_beams``
     - 60,000 cycles of full-range products, calibration products, 136 resets
     - a gate that adds calibration products
   * - ``report-sim``
     - ``ojai_report`` against release 1.1's unit, every output every cycle
     - 150,000 cycles, random stalls, four reports queued, 112 resets
     - a first-beat store of two places
   * - ``sequencer-sim``
     - ``ojai_sequencer`` against release 1.1's unit, every output every
       cycle, with commits that would meet a prepared context held back;
       then commits on prepared gates against the bench's own model
     - 200,000 cycles, random neighbours and track words, 115 resets;
       120,000 cycles with 539 drops of prepared gates
     - a capture that waits on a commit; a drop never cleared, credits not
       returned, the scan resumed at the last dropped track
   * - ``regs-sim``, ``weight-former-sim``
     - ``ojai_regs`` and ``ojai_weight_former`` against the units before
       their registers were clock-gated, the register unit's copy with E4's
       hold, every output every cycle
     - 140,000 and 150,000 cycles of random host writes, jobs and passes,
       with resets; the pass step at rest and at the free steps, with held
       writes
     - a gain register opened on another write; steering captured on every
       channel; release 2.1's register unit, which makes a held write at
       once (``regs-hold-fails``)
   * - ``lane-sim``
     - ``ojai_lane`` against release 1.1's unit, every output every cycle,
       and each product against the model
     - 60,000 cycles of samples and weights, often -32768 in both parts, 31
       resets
     - k2 formed with the weight difference of the wrong sign
   * - ``review-sim``
     - the whole block against release 1.1's RTL (kept in
       ``tests/review/release_1_1``) under the same stimulus, every report
       beat, table word, weight job and pass. The release side takes the
       two deliberate changes, the weight former's skip fix and E4's patch
     - report stalls, resets in both divisions and in mid-update, zero and
       saturated beams, discarded gates at a map latency of 1, reference
       gates with bank switches, and a long mixed run
     - the elevation ratio scaled by the azimuth scale; a report store of
       two first-beat places; a domain cleared at once; a commit not held
   * - ``host-cal-sim``
     - the whole block against the model, table words read back over AHB
       and reports
     - a reference track: the safe order with ``STATUS`` bit 2 polled, a
       write to the other bank and a switch, ten writes placed at chosen
       pass steps, six of them held by E4's hold
     - ``STATUS`` bit 2 held at 0 (``host-cal-sim-fails``); a pass resolved
       on a skip's pulse, as in release 1.1 (``host-cal-skip-fails``);
       release 2.1's RTL, which loses the six held writes
       (``kept-write-sim-fails``)
   * - ``host-regs-sim``
     - the whole block against the model, reports and track words read back
       over AHB
     - a track that is not a reference track; ``ANGLE_SCALE`` written so
       that its new value is first present 11, 12, 19 and 20 cycles after
       ``peak_valid``, ``FILTER_GAIN`` 3 and 4 cycles after the filter's
       track read, each placed on the clk_dsp edge grid from a first write
       long before the gate
     - both registers sampled a cycle early, and a cycle late, by two copies
       of ``ojai_regs`` (``host-regs-sim-fails``)
   * - ``lockstep-sim``
     - the whole block against release 2.2's RTL, every report and table
       word (Release 3.0, above)
     - five scenarios of traffic, commits, back-to-back gates, calibration
       writes during passes and settings; a third run with a slower map
     - a skid entry read out of order; E4's hold removed
   * - ``snap-port-sim``
     - ``ojai_snap_port`` against a scoreboard of each path (Release 3.0,
       above)
     - random traffic with junk and X on idle cycles, back-pressure on
       every side, resets in mid-traffic
     - three faults, each failing on its own path; a short run below the
       coverage floor

The shared resources carry RTL assertions (no two users in one cycle, no
operand changing in flight), which run in every simulation of the RTL, the
locked testbench's runs included. ``make bench`` fails on a failed assertion
as well as on a missing ``BENCH PASS``, since the simulator prints a failed
immediate assertion without ending the run.

The tests use inputs that the rest of the block may never produce, so a unit
can pass its test and still rely on a neighbour's timing. The reliances that
the schedules state are asserted in the units: the merge's beams at least five
cycles apart, the monopulse unit's gates at least its latency apart, and the
report store's occupancy. The ten assertions of the merge and the monopulse
unit are also proved by ``snap_discard``, whose design runs from the snapshot
port through the lanes and accumulators to the monopulse unit with every
input free, ``scan_en`` among them. The report store's occupancy is proved
by ``report_credit`` over the sequencer, the filter and the report store. The 16-cycle hold of the merge's peak fields is not
asserted in the RTL. Only the merge unit test checks it, at the unit's
outputs, and ``make merge-hold-fails`` shows that check failing on a copy
whose peak fields load again in the cycle of ``peak_valid``. No unit test runs
with ``scan_en`` at 1. In the RTL that input only opens the clock gates, and
the scan shift simulation of the placed netlist holds it at 1 and shifts a
pattern through every flop, the gated ones included, so a gate whose test
enable failed to open would break its chain there.

The filter's result queue is full only with four results waiting, and it then
takes a new result only in the completion cycle of its oldest one, which
frees that entry on the same edge. The block never gets there, because a fifth
result needs the gate context that this completion frees and takes far
longer than a cycle to reach the filter, so the testbench leaves the
assertion that guards this case (two lines) uncovered. The filter unit test sends 48 results
into a full queue, on the completion cycle of the oldest, and checks every
write-back and report against the model in order. ``make filter-sim`` counts
them at the unit's own queue count and reads the assertion's line from
Verilator's line coverage (48 hits, none before the test was extended). The
sign-off's coverage runs the testbench alone and still misses the two lines.
``make filter-full-fails`` runs a copy whose full queue refuses the result in
that cycle. The result is lost and the freed slot is read again, so both
simulators fail on the first result sent to a full queue while the release
unit beside it passes. That copy passes the test as it was before.

The interface document (Contention and ordering) states when a gate samples
``ANGLE_SCALE`` and ``FILTER_GAIN``: the azimuth scale 11 cycles and the
elevation scale 19 cycles after ``peak_valid``, and the gains 3 cycles after
the filter's track read. ``make host-regs-sim`` writes each register during a
gate of one track so that the new value is first present in the sampling
cycle and in the cycle after it, and compares the report and the track words
with the model's for the old value, the new one, or the old azimuth scale
with the new elevation scale. The RTL gives the documented outcome at all six
points. Its failing run plants each sampling point a cycle early, and then a
cycle late, in copies of ``ojai_regs``, and each copy fails exactly the three
writes on its side of the sampling points. The test holds one gate at a time,
so it does not cover writes while several gates are outstanding.

The second mutant draw (``signoff run ... --only mutants --seed 2``) on the
RTL of release 2.0 caught 27 of 30 and 18 of 20. Mutants 4 and 14 hold a
power bit at 0 in the monopulse unit's zero flag and in the merge's peak
power, and no run of the testbench has a power with that bit alone set or
two peaks that differ only there; the unit tests fail on both (``make
seed2-survivors-fails``). Mutant 21 is release 1.x's mutant 21 and its proof
holds. Mutant 105 is release 1.x's mutant 104. Its proof, ``snap_discard``,
follows the new token path through the merge and the monopulse step counter.
The induction closes once the monopulse unit's selects are asserted to decode
its step count and the reader's count is asserted to bound the end tokens in
flight and the cycles until the monopulse unit is idle. It holds in 4 s.

Mutant 108 holds ``resolve_run`` out of the weight former's datapath clock
enable. The mutant's datapath then misses the edge that ends the cycle in
which a pass is resolved, and only that edge, because the engine is in its
pass from the next cycle until ``pass_done``. The operand, product and result
registers are reloaded within three edges, and the channel registers within
five. The calibrator takes its first product through its rotation gate in
the fifth cycle after the resolve, three cycles after its first request. The
weight data and the weight former's own end of job read the result stage
only in a weight job, and the coefficient and steering captures load only
beside a read, which never meets a resolve. ``resolve_clock`` proves these
points with the calibrator as written in 1 s, so the mutant changes nothing
that the rest of the block reads. The flags that mark a register are written
by hand in the proof to follow the datapath's register assignments; that
correspondence is read, not checked by a tool. CI runs all five proofs and
``report_credit`` (``make mutant-proofs-held`` and its failing run).

