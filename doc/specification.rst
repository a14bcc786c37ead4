Ojai-MPT specification
======================

Ojai-MPT is the cross-beam monopulse angle tracker of the marine radar
processor. It keeps up to 256 tracks. For each track in turn it requests a gate
of 3 x 3 range-Doppler cells across 32 virtual channels (four transmit slots by
eight receivers) from the range-Doppler map, forms a sum beam and an azimuth
and an elevation difference beam in each cell, measures the angle offset of the
strongest cell by monopulse, and updates the track with an alpha-beta filter,
which also predicts the track's next gate. Reference tracks also update the
per-channel calibration coefficients. The block is ``ojai_mpt``, flat, on IHP
SG13G2, with its processing on ``clk_dsp`` at 135 MHz and its host port on
``hclk`` at 50 MHz. Ports, registers and tables are given in the Ojai-MPT
interface document.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - module
     - clock
     - function
   * - ``ojai_mpt``
     - both
     - top level, reset synchronisers, macros of the shared tables
   * - ``ojai_snap_port``
     - clk_dsp
     - port flops and skid buffers of the snapshot and gate-request ports
   * - ``ojai_snap_ctrl``
     - clk_dsp
     - snapshot bank halves, write and read addressing, cut-through start,
       framing check, calibration re-read
   * - ``ojai_lane`` (2)
     - clk_dsp
     - snapshot and weight macros, read capture flops, 16 x 16 complex
       multiply
   * - ``ojai_accumulate`` (2)
     - clk_dsp
     - a lane's products added into the three beams of each cell
   * - ``ojai_weight_former``
     - clk_dsp
     - the shared complex multiplier and the job engine that forms weights and
       runs calibration passes
   * - ``ojai_merge``
     - clk_dsp
     - adds the lanes' beams per cell, normalises each cell through one
       shifter pair, squares through one multiplier, finds the peak cell
   * - ``ojai_monopulse``
     - clk_dsp
     - monopulse products and scaling through one multiplier, one radix-4
       divider for both planes
   * - ``ojai_filter``
     - clk_dsp
     - alpha-beta update and prediction through two gain multipliers,
       write-back and report forming
   * - ``ojai_sequencer``
     - clk_dsp
     - track scan, state read, steering bin choice, gate contexts, requests
   * - ``ojai_calibrator``
     - clk_dsp
     - centre-cell products of reference gates, phase-error average and
       coefficient update
   * - ``ojai_report``
     - clk_dsp
     - report store and port
   * - ``ojai_regs``
     - clk_dsp
     - registers, table access arbitration, host accesses
   * - ``ojai_ahb_slave``
     - hclk
     - AHB-Lite slave, address decode, track write buffer
   * - ``ojai_cdc_handshake``
     - both
     - four-phase request and acknowledge with held data

Cells, macros, clock gates and synchronisers stand behind wrappers:
``ojai_sram_2p_512x32``, ``ojai_sram_2p_256x32``, ``ojai_sram_1p_512x64``,
``ojai_sram_1p_64x64``, ``ojai_sram_1p_256x64``, ``ojai_clock_gate``,
``ojai_sync`` and ``ojai_reset_sync``.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - sample
     - complex, signed 16-bit parts, integer
   * - steering word, coefficient, weight, phase-error average
     - complex, signed 16-bit parts with 15 fractional bits
   * - lane product
     - complex, signed 33-bit parts, exact
   * - lane beam of a cell
     - complex, signed 37-bit parts, exact
   * - cell beam
     - complex, signed 38-bit parts, exact
   * - normalised beam
     - complex, signed 18-bit parts, and a shift of 0 to 20
   * - cell power
     - unsigned 36-bit
   * - monopulse ratio
     - signed 16-bit with 12 fractional bits, saturated at +/-32767
   * - angle, angle offset
     - signed 16-bit angle units; 32768 units are the half-range of the
       steering grid
   * - range, Doppler
     - unsigned 16-bit bins with 4 fractional bits
   * - filter gains
     - unsigned 8-bit, units of 1/256

``>>>`` is an arithmetic shift right (rounding towards minus infinity).
``sat16(x)`` clamps x to -32768 to 32767. The complex product of two 16-bit
values with 15 fractional bits is

* ``cmul(a, b).re = sat16((a.re b.re - a.im b.im + 2^14) >>> 15)``
* ``cmul(a, b).im = sat16((a.re b.im + a.im b.re + 2^14) >>> 15)``

Beamforming
-----------

Lane l takes channel ``2k + l`` of every beat. It multiplies the sample x by
the channel's weight w, exactly:

* ``p.re = x.re w.re - x.im w.im``
* ``p.im = x.re w.im + x.im w.re``

The accumulators add the 16 products of a cell into three beams, with the sign
of each channel's array half. With receiver ``r = c mod 8`` and transmit slot
``t = c / 8``, ``s_az = +1`` for r from 0 to 3 and -1 for r from 4 to 7, and
``s_el = +1`` for t of 0 or 1 and -1 for t of 2 or 3:

* sum: ``S += p``
* azimuth difference: ``Daz += s_az j p``, where ``j p = (-p.im) + j p.re``
* elevation difference: ``Del += s_el j p``

The j turns the phase difference between the halves into the real part of
``D S*``; with real signs that part would be zero at every angle. The merge
adds the two lanes' beams of each cell.

Normalisation and peak cell
---------------------------

Each cell's six beam parts (``S``, ``Daz``, ``Del``, real and imaginary) are
shifted by one common amount. With ``w`` the least two's complement width that
holds all six, the shift is ``s = max(0, w - 18)`` and each part becomes
``v >>> s``. The shift is taken from all three beams and not from the sum beam
alone, because a difference beam can be larger than the sum beam inside the
main lobe, and would otherwise wrap and reverse the sign of the offset.

The cell power is ``P = S.re^2 + S.im^2`` of the normalised sum beam. The peak
cell is the cell with the largest key ``(s, P)``, compared by s first and then
by P. Cells are compared in cell order and a later cell replaces the peak only
with a strictly larger key, so a tie keeps the earlier cell.

Monopulse
---------

For the peak cell, with normalised beams,

* ``num_az = Daz.re S.re + Daz.im S.im``, the real part of ``Daz S*``
* ``num_el = Del.re S.re + Del.im S.im``
* ``P`` as above.

If P is 0, the zero flag is set and both ratios are 0. Otherwise each ratio is
``q = sign(num) min(floor(|num| 2^12 / P), 32767)``, computed by a radix-4
divider (eight iterations of two quotient bits), one plane after the other. The offsets are

* ``offset_az = sat16((q_az az_scale) >>> 14)``
* ``offset_el = sat16((q_el el_scale) >>> 14)``

with the unsigned scales of ``ANGLE_SCALE``, which have 14 fractional bits.
Half-wavelength spacing needs a gain of about 1.27 in azimuth and 2.55 in
elevation for an offset of one angle unit per unit of angle, so the scale
reaches up to 4.

Track filter
------------

The gate of a track is requested with the state that is stored at its
request: range bin ``R = range[15:4]``, Doppler bin ``F = doppler[15:4]`` and
the steering bin (from the interface document, Steering table). The sequencer
reads the state when it prepares the gate, and a commit before the request
prepares the gate again (interface document, Contention and ordering). At the
gate's end the filter reads the track again; it holds the same state unless
the host committed the track after the request, in which case the write-back
is dropped. With the write-back dropped, the filter computes from the state
that it reads at the gate's end, with the request's R, F, steering bin and
reference flag. That state is the committed one, unless the commit falls in
the six cycles between the read and the write-back.

Measurements, modulo 2^16, with the peak cell's offsets dr and dd:

* range ``m_r = ((R + dr) mod 4096) << 4``
* Doppler ``m_d = ((F + dd) mod 4096) << 4``
* azimuth ``m_az = azimuth centre of the bin + offset_az``
* elevation ``m_el = elevation centre of the bin + offset_el``

Each residual ``e = m - x`` is taken modulo 2^16 as a signed 16-bit value.
Residuals are all 0 when the zero flag is set, and the azimuth and elevation
residuals are 0 for a reference track, whose angles and angle rates are held.
With the gains of ``FILTER_GAIN`` (alpha_r and beta_r for range, alpha_r alone
for Doppler, alpha_a and beta_a for both angles), all modulo 2^16:

* position ``x_u = x + ((e alpha) >>> 8)``
* rate ``v_u = v + ((e beta) >>> 8)``
* prediction ``x_next = x_u + v_u``
* Doppler ``d_next = d + ((e_d alpha_r) >>> 8)``

Reference tracks keep azimuth, azimuth rate, elevation and elevation rate
unchanged. The track is written back with ``x_next``, ``v_u``, ``d_next``, its
flags unchanged and its update count plus one.

Weights
-------

For gate m the weight former reads the 16 words of the gate's steering bin and
the 32 coefficients of channels 0 to 31 in the active bank, and writes
``w_c = cmul(steer_c, coef_c)`` into the gate's weight slot ``m mod 4``: word
``16 (m mod 4) + k`` of lane 0's weight macro holds ``w_2k`` and the same word
of lane 1's holds ``w_2k+1``. The gate is requested while its weights are
still being formed (`Gate schedule`_).

Calibration
-----------

A reference gate that is not discarded calibrates when ``CTRL.cal_enable`` is
1, its weights were formed from the active bank, and its centre cell's power
is at least ``CAL_THRESHOLD`` (a centre-cell shift above 0 always passes).
After the gate's 144 beats, the lanes read the centre cell again (the
calibration slot, 16 cycles) and give the calibrator each channel's product p.
With the centre cell's shift s0 and normalised sum beam S0, and
``sigma = S0 >>> 2`` per part, for each channel c of bank b:

* ``pn = sat16(p >>> s0)`` per part
* ``z = cmul(pn, conj(sigma))``, where conj is exact, so a ``sigma.im`` of
  -32768 enters ``cmul`` as +32768
* ``avg' = avg + ((z - avg) >>> K)`` per part, with K from ``CAL_CONFIG``
* if ``avg'.im < 0``, a turn forward by two shears, the second taking the
  first's result: ``coef'.re = sat16(coef.re - rnd15(step coef.im))``, then
  ``coef'.im = sat16(coef.im + rnd15(step coef'.re))``
* if ``avg'.im > 0``, a turn back in the reverse order:
  ``coef'.im = sat16(coef.im - rnd15(step coef.re))``, then
  ``coef'.re = sat16(coef.re + rnd15(step coef'.im))``
* if ``avg'.im`` is 0, ``coef' = coef``

where ``rnd15(v)`` is v / 2^15 rounded to the nearest integer with ties away
from zero, ``sign(v) ((|v| + 2^14) >>> 15)``, and step is the unsigned
``CAL_CONFIG`` field. Word ``32 b + c`` is written with ``coef'`` and
``avg'``. A channel whose samples lead the sum beam in phase gives
``z.im > 0`` and has its coefficient turned back.

Without rounding a turn is the rotation by ``2 asin(step / 2^16)``, 4.88e-4
rad at the default step of 16. Each shear keeps area on the integer grid, so
the rounding does not shrink a coefficient, and a turn back undoes a turn
forward exactly while no part saturates. The reference model's drift check
turns coefficients a million times at step 16, in one direction, alternately
and at random (Ojai-MPT verification document, Self-checks). At commit
e62d622, the six loaded coefficients of magnitude 0.26 to 1 stayed within
0.7% of their magnitude, and the five from 0.5 to 1 within 0.5% of the angle
turned. A turn moves a coefficient by about ``|coef| step / 2^15`` LSBs, and
the fewer LSBs, the larger the error. A coefficient whose magnitude is below
``2^15 / step`` LSBs (0.0625 at step 16) may not turn at all. A coefficient above magnitude 1 saturates once
a turn takes a part past full scale, and keeps about full-scale magnitude from
then on.

A pass runs for 70 cycles. It reads the word of channel c at step 2c and
writes it back at step 2c + 7, and leaves the table free at steps 1, 3, 5,
64, 66 and 68, where a waiting host write is made. A host write to the pass's
bank made between the read and the write-back of its word would be lost under
the write-back, so ``ojai_regs`` holds such a write until a free step at which
the word is no longer in flight (design review E4). It decodes the channel
from the host address, the bank from ``pass_bank`` and the position from
``pass_step``. The write is then made over the pass's write-back, and no host
write is lost. The hold adds no flop, and the step
rests at 0 or 70 between passes, where nothing is held. The held channels of
each free step are given in the interface document (Contention and
ordering).

The longest hold is 63 cycles, for a write of channel 0 pending at step 1 and
made at step 64, and the host's transfer stays in wait states meanwhile. A calibration write
that finds the table free sets the handshake's request on the hclk edge after
its address phase (H1). Counting clk_dsp edges from the first after H1, the
request passes two flops into clk_dsp on edges 1 and 2 and is taken on edge
3, the write is pending from edge 4 and made on edge 5, and the acknowledge is
set on edge 6, five periods (37.0 ns at 135 MHz) after edge 1. The
acknowledge passes two flops into hclk, and ``ahb_hreadyout`` rises on the
next hclk edge.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - calibration write, clk_dsp at 135 MHz
     - acknowledge set after H1
     - wait states
   * - table free
     - 37.0 to 44.4 ns
     - 5 or 6
   * - held 63 cycles (466.6 ns)
     - 503.7 to 511.1 ns
     - 29

The acknowledge of a free write is set between the second and the fourth
hclk edge after H1, depending on the phase of the two clocks. A hold of
466.6 ns is 23.3 hclk periods, so a held write takes 29 wait states at most.
With clk_dsp at 117.5 MHz, as in releases 1.0 to 2.2, the same count gives 6
wait states for a free write and 32 or 33 for the longest held one.

A write that is not held also waits for the pass, which takes the table at
every step from 6 to 63. Such a write whose request arrives at step 6 is made
at step 64 and takes up to 27 wait states (31 at 117.5 MHz).

These counts hold for a write that finds the handshake idle. A write right
behind another access sets its request one or two hclk cycles later, because
the clk_dsp side clears the earlier acknowledge on the third clk_dsp edge
after that request falls, and the clear passes two flops into hclk. Such a
write takes up to 2 more wait states at either clk_dsp grade. The longest wait of
every access is given in the interface document (AHB-Lite slave).

A reference track is steered by the bin named in its track word, which the host
loads with the steering vector of the reference's known direction. The
reference then lies on its beam's axis, so the phase slope that an angle offset
would give is not learnt as channel error, and the track's angles are held by
the filter.

Gate schedule
-------------

The sequencer scans the tracks in index order from the one after the last
requested track, wrapping at 255. After ``rst_dsp_n`` the scan starts at
track 0. It takes the first active track and waits if that track still has a
gate outstanding, so the order of gates is fixed by the table alone. A gate
needs a free weight slot and a free report place; at most four gates are
outstanding. Each issued gate ends with exactly one completion: its
write-back, a dropped write-back, or a discard. The completion releases the
track, and the weight slot, snapshot half and report place are released when
they are no longer used. A commit to a track whose gate is prepared but not
yet requested drops every prepared gate, once no weight job runs, and the scan
resumes at the first dropped gate's track, so the gates keep their order.

Weights and calibration passes are jobs of one engine, in the order given in
the interface document (Contention and ordering). A calibration pass takes at
most 100 cycles, so it ends before the next reference gate's calibration slot.

A lane reads a word two cycles after the port writes it, so the lanes run cut
through behind the port. Each gate is 144 multiply cycles, and a reference
gate adds its 16-cycle calibration slot; each snapshot half is released at the
end of its own gate.

A weight job reads one channel a cycle from its first cycle J and writes
weight word k of its slot on cycle J + 8 + 2k, the last on J + 38. The gate is
requested during the job, and the port accepts the request on cycle J + 21 at
the earliest. At the least map latency (1 cycle) the first beat is taken on
J + 22 and the lanes read word k of the slot on J + 25 + k, so word 15 is read
two cycles after it is written. A longer latency and a stall at either port
only delay the reads, so the lanes never read a word of the gate before it is
written.

The weights of gate m wait for the calibration pass of gate m - 2
(interface document, Contention and ordering). After the last beat of a
reference gate m - 2, its pass starts 11 cycles later, in its calibration
slot, the weight job of gate m starts 72 cycles after that, and the request
is accepted 21 cycles after the job starts: 104 cycles in all. At a map
latency of L cycles the first beat of gate m therefore comes 104 + L cycles
after the last beat of gate m - 2. When gate m - 1 is a reference gate, the
lanes never wait for gate m up to a latency of 73 cycles. When gate m - 1 is
plain they finish it 16 cycles sooner, and above a latency of about 57 cycles
they wait for the first beat of gate m, by at most the 16 cycles that the
plain gate saves against a reference gate. Sustained throughput is
therefore one gate every 160 cycles or better while at least four tracks are
active, at any share of reference tracks and for map latencies up to 64
cycles.

Track update budget
-------------------

From the last accepted snapshot beat to the first report beat, the update must
take at most 48 cycles when nothing else contends. A gate whose beats arrive
while the lanes still work on earlier gates, as after reference gates at the
full map rate, reports later by the lanes' lag, at most 144 cycles. The table
counts each step from the event that ends the step before it. The cycles are those of the
testbench's update run at a map latency of 1 (figure ``update_cycles``).

.. list-table::
   :header-rows: 1

   * - step
     - ends with
     - cycles, release 1.1
     - cycles, releases 2.0 to 3.0
   * - port flops, bank write and read, last product, last accumulation
     - the last cell's ``beam_valid`` at the merge
     - 9
     - 9
   * - lane adds, normalisation, power and peak compare
     - ``peak_valid``
     - 5
     - 6
   * - monopulse products, divisions and scaling
     - ``result_valid``
     - 13
     - 20
   * - filter read, residuals, gain products, update and write-back
     - ``report_push``
     - 7
     - 9
   * - report store to the port
     - the first report beat
     - 2
     - 2
   * - total
     -
     - 36
     - 46

Release 2.0 shares the arithmetic of the merge, monopulse and filter units
within this budget (`Shared arithmetic`_). The monopulse unit takes the seven
extra cycles of its single multiplier and divider, the merge one for its
shifter pair and the filter two for its two gain multipliers. A gate lasts at
least 144 cycles, so none of these units is busy when the next gate's peak
cell arrives, and the gate rate does not change.

Each pipeline stage added on this path costs one cycle, so two stages fit
within the 48. Release 3.0 adds none. Its snapshot port change keeps the
port's latency, and the lanes, monopulse unit and filter meet 135 MHz
without a new stage (`Timing at 135 MHz`_). A calibrating reference gate runs
its pass in the calibrator beside the update, and a host write held by a pass
waits on the bus side, so neither lengthens the update.

Shared arithmetic
-----------------

Each shared multiplier, divider or shifter serves one step a cycle on a fixed
schedule. RTL assertions in each unit check in every simulation that no two
steps use one resource in a cycle and that no operand of a multi-cycle step
changes while it is in flight.

Merge, counted from the cycle B of ``beam_valid``. The lane beams are valid in
cycle B alone, so the six lane adds stay in parallel there. The next cell's
``beam_valid`` may come from B + 5 on.

.. list-table::
   :header-rows: 1

   * - cycle
     - shifter pair
     - squarer
     - outputs
   * - B + 1
     - sum beam, shift taken from all three beams
     -
     -
   * - B + 2
     -
     - ``S.re^2``
     -
   * - B + 3
     -
     - ``+ S.im^2``
     -
   * - B + 4
     - azimuth beam
     -
     - centre-cell outputs (cell 0)
   * - B + 5
     - elevation beam
     -
     - key compare, peak fields loaded at the end
   * - B + 6
     -
     -
     - ``peak_valid``

The peak fields hold for at least 16 cycles from ``peak_valid``.

Monopulse, counted from the cycle of ``peak_valid``. One 18 x 18 multiplier
with an accumulator forms the products, the numerator magnitudes and the
scaled offsets, and one radix-4 divider takes the azimuth plane and then the
elevation plane. The peak fields are read in cycles 0 to 4 only.

.. list-table::
   :header-rows: 1

   * - cycle
     - multiplier
     - divider
   * - 0
     - ``Daz.re S.re``
     -
   * - 1
     - ``+ Daz.im S.im``
     -
   * - 2
     - ``|num_az|``
     - loads azimuth
   * - 3, 4
     - ``Del.re S.re``, ``+ Del.im S.im``
     - azimuth steps 1, 2
   * - 5 to 9
     -
     - azimuth steps 3 to 7
   * - 10
     - ``|num_el|``
     - azimuth step 8, loads elevation
   * - 11
     - ``q_az az_scale``
     - elevation step 1
   * - 12 to 18
     -
     - elevation steps 2 to 8
   * - 19
     - ``q_el el_scale``
     -
   * - 20
     -
     - ``result_valid``

The scales of ``ANGLE_SCALE`` are read in cycles 11 and 19. A discarded gate
that arrives while a gate is in progress waits and leaves after it, so
results keep gate order.

Filter, counted from the cycle R of its track read. Two multipliers take the
alpha and the beta product of one field a cycle, and each product is added
straight into its field of the captured track word.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - R + 1
     - track word captured
   * - R + 2
     - range residual
   * - R + 3
     - range and range rate updated, gains taken, azimuth residual
   * - R + 4
     - azimuth and azimuth rate updated, elevation residual
   * - R + 5
     - elevation and elevation rate updated, Doppler residual
   * - R + 6
     - Doppler updated, update count plus one
   * - R + 7
     - write-back, dropped while the track is dirty
   * - R + 8
     - ``report_push`` and the completion

The gains of ``FILTER_GAIN`` are those present at R + 3, as in release 1.1.
The unit takes a new result at most every nine cycles, far inside a gate.

The calibrator keeps release 1.1's pass schedule cycle for cycle (channel c
read at step 2c, written back at 2c + 7). Its product store, its stage
registers and the report and sequencer stores are clocked through clock gates
of their own instead of holding through multiplexers.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 34 14 30

   * - instance
     - macro
     - size, um
     - use
   * - ``u_lane0.u_snap``, ``u_lane1.u_snap``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.5 x 219.8
     - one sample a word; two halves of 144 words, one gate's share for the
       lane; written on port B by the snapshot controller, read on port A
   * - ``u_lane0.u_wgt``, ``u_lane1.u_wgt``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.8 x 137.0
     - four weight slots of 16 words; written on port B by the weight
       former, read on port A by the lane
   * - ``u_steer``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.5 x 191.3
     - 32 steering bins of 16 words
   * - ``u_cal``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.5 x 64.4
     - two banks of 32 coefficients and phase-error averages
   * - ``u_track0``, ``u_track1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.5 x 118.8
     - 256 tracks of 128 bits, one half in each

The wrappers tie A_DLY and B_DLY to 1 and the BIST inputs to 0, and drive the
bit masks only where a 32-bit host write needs them. Every macro output goes
straight into a flop, with no logic between, except the track macros' outputs,
which pass a multiplexer on their way to the filter's capture registers.

The read and write timing of the macros at 135 MHz is given in
`Timing at 135 MHz`_.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional period
     - shift period
   * - clk_dsp
     - ``clk_dsp``
     - 7.407 ns (135 MHz)
     - 40 ns
   * - hclk
     - ``hclk``
     - 20 ns (50 MHz)
     - 40 ns

The clocks are asynchronous in every mode. Setup uncertainty is 3% of the
period and hold uncertainty 50 ps. Cells and nets are derated by 5%, early and
late. The setup guard bands of the flow's stages are 15% of the period at
synthesis, 10% at placement, 5% after the tree and none after routing; they are
applied by the flow as extra uncertainty and are not part of the sign-off
constraints.

``rst_dsp_n`` is asynchronous and is synchronised in the clk_dsp domain by
``ojai_reset_sync``, which asserts the domain's clear on clk_dsp edges as well
as releasing it there. The memories sample their pins on the clock, so a
register that drives a memory pin must not clear between edges. The clear
comes two registers after the synchroniser, on the second or third edge after
``rst_dsp_n`` falls, and the domain leaves reset on the fourth or fifth edge
after it rises. Only the port flags ``snap_ready``, ``snap_req_valid`` and
``rpt_valid`` clear at once, and each reaches a table memory only through
three registers or more, so nothing that they change reaches a table before
its clear. A register beside the clear's (``open``) holds the four table
memories' enables off from the edge that launches the clear, so the memories
stay idle while the clear spreads through the domain. A pulse that
``test_mode`` ends before any edge leaves the clear owed, and it is applied
when ``test_mode`` falls. ``ahb_hresetn`` resets the hclk flops directly;
AHB-Lite releases it synchronously to hclk. Every crossing between the clocks is the
host handshake (request into clk_dsp, acknowledge, busy and the clk_dsp reset
state into hclk, each through ``ojai_sync``) with held address, data and read
data.

The modes are ``func`` (``scan_en`` and ``test_mode`` at 0) and ``shift``
(both at 1, both clocks at 25 MHz). ``test_mode`` holds every internal
asynchronous reset inactive. Eight scan chains are stitched by placement:
chains 0 to 6 on clk_dsp and chain 7 on hclk, none ending on a synchroniser's
first stage. Clock gates (``sg13g2_slgcp_1``, test enable on ``scan_en``)
enable the lane datapaths, the weight former, the monopulse stage, the filter,
the calibrator, the report and sequencer stores, and from release 3.1 the
registers of Power (Changes), among them one on hclk for the handshake's held
access, and are transparent in shift.

Port budgets count from the mean clock arrival at the port registers:

.. list-table::
   :header-rows: 1

   * - ports
     - input and output delay
     - left inside, setup
   * - snapshot and gate request
     - 5.5 ns of clk_dsp
     - 1.685 ns
   * - report
     - 3.8 ns of clk_dsp
     - 3.385 ns
   * - AHB-Lite
     - 10 ns of hclk
     - 9.4 ns
   * - every port in shift
     - 10 ns of 40 ns
     - 28.8 ns

Every port is driven by ``sg13g2_buf_4`` and loaded with 20 fF, and every
port with a functional budget is registered at the port.

Timing at 135 MHz
-----------------

Releases 1.0 to 2.2 run ``clk_dsp`` at 117.5 MHz (8.51 ns). Release 3.0 is the
faster grade at 135 MHz (7.407 ns) with the same function, outline and pins.
Its RTL is release 2.2's function with design review E4's fix in the RTL and
one timing change in the snapshot port, and it is frozen: a later RTL change
needs a reason from a report, a review or a failing test. Release 3.1 lifted
that freeze for its power changes alone (Power), and release 3.2 for the mends
of two faults, each with a failing test: the commit to a prepared gate (Track
filter) and the clear of the table memories' registers between edges (Clocks,
resets and modes).
Every figure below is at the slow corner (1.08 V, 125 C) with the 5% derate on
cells and nets, and hold figures are at the fast corner (1.32 V, -40 C).

A register-to-register path has the period less the setup uncertainty
(0.222 ns), the stage's guard band and the scan flop's setup time of about
0.34 ns:

.. list-table::
   :header-rows: 1

   * - stage
     - guard band
     - flop to flop
     - snapshot port input
   * - synthesis
     - 15%, 1.111 ns
     - 5.734 ns
     - 0.234 ns
   * - placement
     - 10%, 0.741 ns
     - 6.104 ns
     - 0.604 ns
   * - clock tree
     - 5%, 0.370 ns
     - 6.475 ns
     - 0.72 ns
   * - routing and sign-off
     - none
     - 6.845 ns
     - 1.09 ns

Memory reads
~~~~~~~~~~~~

The read data of the snapshot, steering, weight and calibration macros goes
straight into a flop, so a read path is the macro's access time, a short wire
and the flop's setup. The track macros' data reaches the filter's capture
registers through a multiplexer of about 0.8 ns. With the derate the access
times are 6.92 ns for the snapshot macros, 6.80 ns for the steering macro,
5.57 ns for the weight macros and 5.45 to 5.48 ns for the calibration and
track macros. A macro needs its clock ahead of its capture flops by the
access time less the flop-to-flop figure of the stage. Once the tree is
built, the derate of the clock paths that the macro and its flops do not
share adds about 0.15 ns for the snapshot macros and 0.10 ns for the steering
macro, since a tap leaves the tree near its root:

.. list-table::
   :header-rows: 1

   * - macros
     - synthesis
     - placement
     - clock tree
     - sign-off
   * - snapshot
     - 1.19 ns
     - 0.82 ns
     - 0.58 ns
     - 0.21 ns
   * - steering
     - 1.07 ns
     - 0.70 ns
     - 0.42 ns
     - 0.06 ns

The snapshot and steering macros are clocked 0.7 ns early before the tree, as
latency on their clock pins, and from an earlier tap of the tree after it,
which the tree stage takes at least 0.65 ns ahead of the capture flops. The
taps give 0.68 to 0.77 ns at the slow corner and 0.29 to 0.31 ns at the fast
corner. The tree stage stops if either read misses its guard band. The
synthesised netlist misses its band on these reads by up to 0.49 ns, and the
placed design misses its band by up to 0.11 ns (1.4% of the period), which
nothing in the RTL or the placement can recover.

The weight and calibration macros are clocked with their flops and keep
1.3 ns or more at sign-off. The track reads keep about 1 ns at sign-off, but
with the multiplexer they meet the placement band by only a few picoseconds
and miss the synthesis band by about 0.2 ns. A plain capture register would
cost a cycle of the track update, which the update budget allows, but the
placement's repair meets the path, so the filter's capture stays as it is.

At the fast corner the earliest read data comes 1.77 ns after a macro's clock,
so the capture flops, clocked at most 0.31 ns later, hold with more than 1 ns
to spare.

Memory inputs
~~~~~~~~~~~~~

Addresses, enables and write data are launched by flops on the ordinary tree.
An early macro captures them as much earlier as its tap leads, after its own
setup time of 0.43 to 0.61 ns. The snapshot inputs keep 4.2 ns, the steering
inputs 3.0 ns, the calibration inputs 2.0 ns and the track inputs 2.1 ns at
sign-off, so no tap is bounded by its inputs. Hold into the macros is repaired
with a 0.1 ns margin after the tree and is the block's closest hold check
(0.06 ns on a macro's data input).

Ports
~~~~~

The snapshot and gate-request ports have 7.407 - 5.5 - 0.222 = 1.685 ns from
the mean clock arrival at the registers, for the capture of an input with its
setup time and for the clock-to-output of ``snap_ready`` and the request
outputs. Every port register sits at the port's edge. The snapshot data
registers load whenever their entry is free, whatever ``snap_valid`` says, so
that the input wires reach a flop alone and not a tree of enables. From
release 3.1 they load through a clock gate whose enable is internal. No port
input reaches the enable of a clock gate, since the gate is then a register
on the port's path, clocked early at its place in the tree (by 1.06 ns at the
slow corner in the first build of release 3.1, against the sign-off's 300 ps
from the mean).
The budget counts from the late arrival at the reference register, while the
port register captures on its own early arrival, so the derate takes about
0.25 ns of it (the table above includes this once the tree is built).
``snap_req_ready`` still loads the request registers through their
multiplexers, behind a gate that opens only while a request waits to go out.
It misses the placement band by about 0.06 ns in release 3.0 and keeps about
0.4 ns at sign-off. The report port's data keeps its hold on ``rpt_ready`` in
the same way.

The report port has 7.407 - 3.8 - 0.222 = 3.385 ns. The AHB-Lite port keeps
its 10 ns of the 20 ns hclk period. Port inputs have no minimum delay, so they
hold against the registers' own clock arrival.

Arithmetic
~~~~~~~~~~

The lanes' three-multiplier complex product (17 by 16 bits) and the weight
former's four 16 by 16-bit products each take one cycle. At synthesis they miss
the 15% guard band by about 0.3 ns, and the placement's repair brings them
within it. At sign-off they keep about 0.75 ns. A pipeline stage in either
would cost one cycle of the track update (see `Track update budget`_).

Resets and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~

``ojai_reset_sync`` asserts and releases the clk_dsp reset on the tree, and
its output reaches every reset pin within the period with 2.56 ns to spare
at the slow corner (recovery, run 40). Through the registers' clear arcs,
which static timing leaves out unless asked, the clear reaches the table
memories' pins 2.06 ns after
their hold window at the slow corner and 0.77 ns after it at the fast one,
and the open register turns their enables off 3.52 ns before the next edge's
setup (``make clear-timing``, run 39). The clk_dsp tree has a mean insertion of about 2.5 ns at the slow
corner and 1.1 ns at the fast corner. Port budgets count from that mean, so the
insertion costs port time only through the derate (Ports). The derate costs 5% of the clock path
that launch and capture do not share, about 0.2 ns between flops that share
only the root.

Power
-----

Release 3.0 draws 41.34 mW on the testbench's workload run at the typical
corner (1.20 V, 25 C), by the sign-off's power check of run 31 with the
activity of that run. Release 3.1 must draw at most 37.0 mW, about a tenth
less, with the same function cycle for cycle at the ports and the same
outline, pins and timing. The figures of release 3.0 below come from run 32,
whose final DEF is run 31's (``scripts/power_table.py`` on its power and
activity tables).

.. list-table:: Release 3.0 by class
   :header-rows: 1

   * - class
     - mW
   * - flops (6,542 scan flops, clock pin and data)
     - 16.12
   * - memories
     - 10.49
   * - clock tree buffers
     - 8.30
   * - combinational logic
     - 4.11
   * - buffers and inverters of the data nets
     - 2.12
   * - clock gates
     - 0.20

A flop whose clock runs on every edge takes 3.6 to 7 uW whether its value
changes or not, and one behind a clock gate that is mostly off takes 0.2 to
0.9 uW, so the flops' share follows from which registers sit on the free
clock:

.. list-table:: Release 3.0's flops by unit
   :header-rows: 1

   * - unit
     - flops
     - mW
     - uW a flop
   * - lanes (two)
     - 745
     - 4.25
     - 5.7
   * - accumulators (two)
     - 451
     - 2.00
     - 4.4
   * - sequencer
     - 491
     - 1.89
     - 3.8
   * - snapshot port
     - 217
     - 1.55
     - 7.2
   * - calibrator
     - 1,394
     - 1.29
     - 0.9
   * - clock-domain crossing
     - 330
     - 1.20
     - 3.6
   * - weight former
     - 502
     - 0.88
     - 1.8
   * - snapshot controller
     - 138
     - 0.76
     - 5.5
   * - spare flops
     - 108
     - 0.63
     - 5.8
   * - merge
     - 479
     - 0.60
     - 1.3
   * - report
     - 504
     - 0.38
     - 0.8
   * - AHB slave
     - 150
     - 0.29
     - 2.0
   * - monopulse, filter, registers
     - 1,031
     - 0.38
     - 0.2 to 0.9

Registers that hold
~~~~~~~~~~~~~~~~~~~

On the workload run, 1,128 flops of release 3.0 are clocked on every clk_dsp
edge and keep their value on at least 90% of the edges. They take 6.10 mW.
The largest are below, with the most that any bit of the register changes.

.. list-table::
   :header-rows: 1

   * - register
     - flops
     - mW
     - edges with a change
   * - ``u_sequencer.track_active``
     - 256
     - 1.475
     - none
   * - ``u_cdc.host_wdata``, ``host_addr``, ``host_write``
     - 141
     - 0.71
     - 1.3% to 2.1%
   * - ``u_snap_port.skid_data``, ``skid_tag``, ``skid_last``
     - 73
     - 0.44
     - none
   * - ``u_report.rpt_data``
     - 64
     - 0.303
     - 0.7%
   * - ``u_snap_port.hold_data``
     - 32
     - 0.185
     - none
   * - ``u_merge.power``
     - 36
     - 0.180
     - 3.5%
   * - ``u_cdc.response_data``
     - 32
     - 0.165
     - 0.4%
   * - ``u_snap_ctrl.ctx_track``, ``ctx_slot``, ``ctx_reference``
     - 44
     - 0.22
     - 0.06%
   * - ``u_snap_port.out_data``
     - 32
     - 0.157
     - 0.4%
   * - ``u_sequencer.read_range``, ``read_doppler``, ``read_bin``, ``read_reference``
     - 30
     - 0.14
     - 0.6%
   * - ``u_sequencer.candidate``, ``last_track``
     - 16
     - 0.076
     - 0.2%
   * - ``u_merge.end_delay``, ``discard_delay``
     - 12
     - 0.070
     - 0.7%

The rest are counters, flags and stage registers of one to eight flops. The
snapshot port's pin register (73 flops, 0.73 mW) is clocked on every edge
and changes on about half, because it takes the port's data whether or not
``snap_valid`` is set. The lanes' tag stages and snapshot write data, and the
snapshot controller's read stage, change on about half the edges of a gate,
so a clock gate would save little there. The hclk side of the handshake holds
its 141 flops of the host access through multiplexers too (about 0.27 mW).

The memories' enable pins were counted on every clock edge of the workload
run (``make memory-enables``, on release 3.0's RTL). The snapshot and weight
macros' ports are enabled only for an access. The single-port macros take
their read enable from the inverted write select and their write enable from
the select itself, with the macro enable off:

.. list-table::
   :header-rows: 1

   * - macro
     - reads
     - writes
     - edges with a read enable, macro off
     - edges with a write enable, macro off
   * - ``u_cal``
     - 3,008
     - 704
     - 8,605
     - 7,808
   * - ``u_steer``
     - 1,152
     - 256
     - 10,909
     - 7,808
   * - ``u_track0``, ``u_track1``
     - 169
     - 78
     - 11,718
     - 8,160

of 20,125 edges. The kit's model gives such an edge 0.3 to 1.2 pJ against
36 to 48 pJ for an access.

Changes
~~~~~~~

Each change gates a register that holds through the block's clock-gate
wrapper (``sg13g2_slgcp_1``, test enable on ``scan_en``), with no hold
multiplexer left, or drives a memory enable only with its access. A gate on
a register with a reset stays open while the reset is asserted, as the
existing ones do. Where a gated register's value is only used under a valid
flag, the gate may open on fewer edges than the multiplexer's select did,
and the value that such a register shows while invalid changes, never a port
transfer.

.. list-table::
   :header-rows: 1
   :widths: 6 22 40 12 10

   * - change
     - unit
     - registers and enable
     - flops
     - saving expected, mW
   * - P1
     - sequencer
     - each row of ``track_active`` on a commit to that row (16 gates)
     - 256
     - 1.3
   * - P2
     - sequencer
     - the state word read in the capture state; the candidate when a
       group has a hit; the last track on an allocation
     - 46
     - 0.19
   * - P3
     - handshake
     - the clk_dsp copy of the host access on its capture, the answer on
       ``host_done``, the hclk copy on a transfer's start
     - 318
     - 1.0
   * - P4
     - snapshot port
     - the pin register whenever its entry is free, the skid entry on a move
       from the pin, the request output while a request waits to go out,
       the held request on a request taken
     - 210
     - 0.7
   * - P5
     - report
     - the port's data while a beat waits to go out
     - 64
     - 0.27
   * - P6
     - snapshot controller
     - each context's track, slot and reference on its push (4 gates)
     - 44
     - 0.19
   * - P7
     - merge
     - the power during the squares, the end and discard marks while one is
       on its way
     - 48
     - 0.20
   * - P8
     - memory wrappers
     - read and write enables of the single-port macros only with the macro
       enable
     - none
     - 0.2
   * - P9
     - spare cells
     - the group's two flops behind its clock gate (`Spare cells`_)
     - 108
     - 0.55

The expected savings are the registers' power less about 0.5 uW a flop and
1.5 uW a gate, and come to 4.6 mW with the clock tree as in release 3.0. The
tree should also lose power, since about 1,100 more sinks sit behind gates
that are mostly off.

No port input reaches a gate's enable. A gate on a port's path is a register
of that path for the sign-off, which holds every such register within 300 ps
of the mean clock arrival, and the tree clocks a gate ahead of its flops. The
first build gated the pin register on ``snap_valid``, the request output on
``snap_req_ready`` and the report data on ``rpt_ready``: those gates were
clocked 1.06, 0.53 and 0.66 ns ahead of the mean at the slow corner, and the
pin gate's enable missed the tree stage's band by 0.607 ns (design review
G1). So the pin register's gate opens whenever the entry is free, which
saves little, and the request output and the report data keep their hold on
the ready in a multiplexer, behind a gate that opens only while something
waits to go out.

Every change keeps the function at the ports cycle for cycle: the same
valid, ready and last on every edge, and the same data on every transfer
(``make lockstep30-sim``). Only ``snap_req_data`` differs while
``snap_req_valid`` is 0, where it now holds the last request.

The new gates sit beside their flops, where the placer puts them, and the
tree builder takes each gate's clock pin as a sink of the free tree and
builds a subtree from its output. On the final block of run 35
(``scripts/clock_tree_stats.py`` with the final DEF):

.. list-table::
   :header-rows: 1

   * - change
     - gates
     - place, um
     - flops behind each
   * - P1
     - 16 row gates
     - 1,018 to 1,054 x 98 to 133, beside the track-active bits
     - 16
   * - P2
     - read, candidate, last track
     - 1,450 x 314; 1,073 to 1,079 x 193 to 234
     - 30, 8, 8
   * - P3
     - capture, response; held (hclk)
     - 1,795 x 295, 1,250 x 117; 1,782 x 306
     - 141, 32; 141
   * - P4
     - pin, skid, output, hold
     - 736 x 669 to 680; 685 to 746 x 314 to 321
     - 73, 73, 32, 32
   * - P5
     - report data
     - 1,717 x 250
     - 64
   * - P6
     - four context gates
     - 803 to 836 x 352 to 359
     - 11
   * - P7
     - power, end, discard
     - 1,178 x 646; 879 to 887 x 454 to 488
     - 36, 6, 6
   * - P9
     - one gate in each of the 54 spare groups
     - in its group
     - 2

No gate's enable comes from a port (above), and the snapshot port's and
report unit's gated port registers stay within 80 ps of the mean clock
arrival of their ports at the slow corner (run 35), inside the sign-off's
300 ps.

Placement
~~~~~~~~~

Each change was judged at placement by the flow's power estimate (``make
power-estimate``): the placed netlist runs the workload case, and the timer
takes each pin's activity from the run, at the typical corner with the
placement's wire estimates and ideal clocks. Release 3.0's placed block gives
27.52 mW and release 3.1's 23.26 mW.

.. list-table::
   :header-rows: 1

   * - change
     - release 3.0, mW
     - release 3.1, mW
     - saving, mW
   * - P1
     - 0.750
     - 0.035
     - 0.715
   * - P2
     - 0.138
     - 0.010
     - 0.128
   * - P3
     - 0.679
     - 0.042
     - 0.637
   * - P4
     - 1.004
     - 0.684
     - 0.320
   * - P5
     - 0.191
     - 0.006
     - 0.185
   * - P6
     - 0.130
     - 0.009
     - 0.121
   * - P7
     - 0.153
     - 0.026
     - 0.127
   * - P8
     - 2.175
     - 0.435
     - 1.740
   * - P9
     - 0.316
     - 0.111
     - 0.205

Each row counts the change's registers and gates (the single-port macros for
P8, the spare cells for P9). The removed hold multiplexers fall in the logic,
which is 0.06 mW lower in all. The estimate gives a flop about half the
internal power that the sign-off's power check gives it, so the flops'
savings should count more at sign-off.

P8's figure is mostly the estimate's own. The timer takes each pin's state
as independent of the others, so with the read and write enables set only
with the macro enable it counts far fewer accesses than the 3,712, 1,408 and
247 that the calibration, steering and each track macro make on the run.
Counted from the census and the kit's energies, those macros draw 1.88 mW
for their accesses (1.03 calibration, 0.67 steering, 0.09 each track macro),
where the estimate now gives 0.44 mW, and P8 saves the energy of the idle
edges, 0.31 mW (0.15 calibration, 0.06 steering, 0.05 each track macro). The
sign-off's power check reads the macros in the same way, so its figure for
release 3.1 is given below beside one with these macros counted from their
accesses.

The placement estimate and the sign-off's power check side by side, by
class, in mW (release 3.0's sign-off from run 32, release 3.1's from run
35). The estimate has no clock tree and gives a flop about half the
sign-off's internal power; the changes take 4.26 mW off the estimate and
7.91 mW off the sign-off's figure.

.. list-table::
   :header-rows: 1

   * - class
     - placement, 3.0
     - placement, 3.1
     - sign-off, 3.0
     - sign-off, 3.1
   * - flops
     - 10.33
     - 7.64
     - 16.12
     - 11.33
   * - memories
     - 10.54
     - 8.81
     - 10.49
     - 8.76
   * - clock tree buffers
     - none
     - none
     - 8.30
     - 6.88
   * - combinational logic
     - 3.95
     - 3.92
     - 4.11
     - 4.03
   * - buffers and inverters of the data nets
     - 2.13
     - 2.11
     - 2.12
     - 2.05
   * - clock gates
     - 0.56
     - 0.79
     - 0.20
     - 0.38
   * - all
     - 27.52
     - 23.26
     - 41.34
     - 33.43

With the single-port macros counted from their accesses, release 3.1 draws
34.88 mW.

Release 3.1's RTL is release 3.0's with the changes P1 to P8, and it is
frozen: a later RTL change needs a reason from a report, a review or a
failing test.

Floorplan
---------

The outline is derived from the netlist of the release 2.0 RTL freeze:
880,786 um² of macros and 647,510 um² of logic at 53% give a core of
2,883,577 um², which at 3:2 is 2,079.8 x 1,386.5 um. On the site and row grid
that is 4,325 sites by 367 rows, a core of 2,076.00 x 1,387.26 um (53.1%,
1.496:1), and a die of 2,085.60 x 1,394.82 um. Macros are placed in
R0 or MX only, with their pin edges towards the logic that uses them.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - column
     - contents, top to bottom
   * - west
     - lane 0 snapshot (R0, on the top edge), lane 0 channel, lane 0 weights
       (MX) and lane 1 weights (R0) back to back, lane 1 channel, lane 1
       snapshot (MX, on the bottom edge)
   * - central
     - accumulators, snapshot controller and merge on the west side;
       monopulse, registers, AHB slave and the handshake towards the south
       edge; pipeline stages of the weight and request paths
   * - east
     - steering (R0, top edge), weight-former and calibrator channel,
       calibration (MX) and track 0 (R0) back to back, sequencer and filter
       channel, track 1 (MX, bottom edge)

Each lane channel is (1,387.3 - 2 x 219.8 - 2 x 137.0 - 20) / 2, about 327 um
tall, and holds the lane's port, capture and multiplier logic and its macros'
hold cells. Macro halos are 20 um. Back-to-back pairs keep a 20 um gap under a
placement blockage. The snapshot pins (``snap_data[31:0]``, ``snap_valid``,
``snap_ready``, ``snap_last``, ``snap_tag``) leave the west edge at the lane 0
channel, ``snap_data[63:32]`` and the gate request at the lane 1 channel, the
report the east edge at the sequencer and filter channel, and the AHB, clock,
reset and test pins the central span of the south edge.

Power grid
----------

Standard cells are fed by Metal1 rails. Metal5 straps run horizontally over the
logic and over every macro, where they cross the macros' Metal4 supply pins
(``VDD!``, ``VDDARRAY!`` and ``VSS!``). TopMetal1 straps run vertically and
TopMetal2 straps horizontally; the block's supply pins are the TopMetal2
straps. Signals use Metal1 to Metal5. The static drop limit is 2% of the supply
on each rail, at the block level alone.

Spare cells
-----------

The block carries spare cells, so that a logic change after the masks are
made alters only the metal and via masks. The spares stand in groups on a
regular grid over the standard-cell rows. Each group holds the cells below,
with its own tie cells, in three rows of 36.48 um.

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 46

   * - cell
     - count
     - area (um²)
     - use
   * - ``sg13g2_inv_1``
     - 2
     - 5.4
     - inversion
   * - ``sg13g2_nand2_1``
     - 2
     - 7.3
     - gating, AND with an inverter
   * - ``sg13g2_nor2_1``
     - 2
     - 7.3
     - gating, OR with an inverter
   * - ``sg13g2_a21oi_1``
     - 1
     - 9.1
     - AND-OR term, inverted
   * - ``sg13g2_o21ai_1``
     - 1
     - 9.1
     - OR-AND term, inverted
   * - ``sg13g2_xor2_1``
     - 1
     - 14.5
     - comparison, parity
   * - ``sg13g2_xnor2_1``
     - 1
     - 14.5
     - equality
   * - ``sg13g2_mux2_1``
     - 1
     - 18.1
     - selection, hold of a register
   * - ``sg13g2_buf_2``
     - 1
     - 9.1
     - repeater
   * - ``sg13g2_buf_4``
     - 1
     - 14.5
     - repeater for a longer net
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - 63.5
     - the block's own scan flop
   * - ``sg13g2_slgcp_1``
     - 1
     - 30.8
     - clock gate of the group's flops
   * - ``sg13g2_tielo``
     - 4
     - 7.3
     - ties of the low inputs
   * - ``sg13g2_tiehi``
     - 1
     - 7.3
     - ties of the flops' ``RESET_B``

A group is 21 cells and 323.2 um². The clock gate is the only cell of the
mix on the flow's don't-use list, which the kit's platform gives to both of
its clock-gate cells so that synthesis and repair never choose them. The
block instantiates ``sg13g2_slgcp_1`` by hand for its own clock gates, and the
group's gate is the same cell. Every spare instance is named
``spare_g<group>_<cell>_<index>`` (``spare_g07_nand2_1_1``). The hand-off list
``views/ojai_mpt_spares.txt`` gives each spare's place and cell, and the
worst distance below.

Amount and spread
~~~~~~~~~~~~~~~~~

The grid has 10 columns and 7 rows at 207.6 x 198.18 um, a tenth of the
core's width and a seventh of its height, with its first point half a pitch
inside the core's lower left corner. A group is centred on its point. Where
the point falls on a macro or its halo, a placement blockage, another group or
the spare keep-out, the group takes the nearest free place within half a
pitch, and a point without one carries no group. The keep-out covers the
passage west of the calibration and track 0 pair with 40 um around it,
because every wire between the weight-former and sequencer channels runs
through it. This places 54 groups (16 points carry none): 1,134 cells and
17,453 um², about 2% of the standard-cell area. Every standard cell must lie
within about 200 um (Manhattan) of a complete group, measured from the cell's
centre to the group's outline. On the final layout of release 2.1 the worst
is 198.3 um (run 23).

Connections
~~~~~~~~~~~

Every input is tied inside its own group, and every output is left open, but
for the group's clock gate and its first flop (below). Data,
select, scan and enable inputs are tied low, and the flops' ``RESET_B`` is
tied high. A tie cell drives at most 8 inputs, the library's fanout limit, and
never an input of another group or of the logic.

The spare flops hang on their group's clock gate, which takes its ``CLK``
from the ``clk_dsp`` tree like any gate of the block. Its ``SCE`` is tied low
and its ``GATE`` is driven by the ``Q`` of the group's first flop
(``spare_g<group>_sdfrbpq_1_0``), whose ``D`` is tied low, so the first clock
edge after power-up closes the gate for good and the spare flops draw no
clock power. A ``GATE`` tied to a constant would close it too, but the timer
then sees a constant clock at the flops and counts 108 register clock pins
without a clock, which the flow's and the sign-off's checks of constrained
paths both refuse. The gate is a single sink of the tree in place of two
flops, so the tree builder balances it with its neighbours, and the flops
behind it lag the tree's leaves by the gate's delay (about 0.1 ns at the fast
corner). With ``D`` tied and only the gate's enable on a ``Q``, a spare flop
starts no path of the logic and costs no hold margin.

In release 3.0 the flops' clock pins were on the tree themselves. Their 108
sinks, often far from other flops, took the clk_dsp tree from 316 to 416
buffers and from 12 to 14 levels, its insertion 0.28 ns longer at the slow
corner, and the spare cells drew 0.63 mW on the workload run. Tying the clock
pins instead would save this, but a change that used a flop would then load a
tree leaf that was balanced without it, and many leaves are at the library's
fanout limit of 8.

A change that uses a spare flop moves its group gate's ``GATE`` from the first
flop's ``Q`` to the group's tie-high, or to the change's own enable, which
makes the flop a clock-gated register with no hold multiplexer; the first
flop's ``Q`` is then free (the flow's ``eco_use_spare_flop``, which lists the
gate as used). A flop taken as any other spare would stay on a gate that the
first flop holds off, and never be clocked after power-up, although the timer
counts it clocked; the check of used spares names such a flop. The gate adds the same delay for every flop of the
group, so the change needs a timing and hold check of the flops that it uses
against the logic that they talk to. The group's clock gate is no longer a
spare of its own, since the flops take it.

The spare flops stay out of the scan chains, whose lengths and ports are those
of release 2.0. A flop that a change uses stays out of them unless the change
also restitches a chain, by metal alone (``SCD`` from one chain flop, ``Q``
into the next one's ``SCD``, ``SCE`` onto the scan enable, and the group
gate's ``SCE`` onto the scan enable too, so that the flop shifts whatever the
gate's enable). That lengthens the
chain by one and changes the test patterns. Off the chains, the flop and the
logic that only it observes are tested through functional paths alone, so the
stuck-at coverage of the change's logic is lower than the rest of the block's.

Layout
~~~~~~

The flow creates the groups after global placement and the tie clean-up,
before any repair. Every spare is fixed in place (the legaliser moves other
cells around it) and dont_touch, except the clock gate, whose clock pin the
tree builder must connect, and the flops behind it. After placement, the clock tree, global routing,
detailed routing, the change orders and the final database, the flow checks
that every spare is still there, in its place, of its cell, with each input
on a tie cell of its own group with the pin's value (a flop's clock on its
group's gate, the gate's clock on the clk_dsp tree and its enable on the first
flop's output) and its outputs open, and stops on any difference.

Use by a change
~~~~~~~~~~~~~~~

A metal-only change on the final database takes each chosen spare into use
(the flow's ``eco_use_spare``): it lifts the spare's hold, moves its inputs
from their ties to the change's nets, connects its output and lists it as
used. The wires of every touched net are then removed and those nets routed
again. Antenna repair may add jumpers only, since a diode is a new cell in
the base layers. A Metal2 or Metal3 run of about 180 to 240 um that joins
only a spare's input gate reaches the kit's ratio of 200, so a long change
net needs jumpers near the gate, and the change must keep the route stage's
margin (45% of the limit), since the sign-off counts some pins higher than
the router. A net that runs far, as several of E4's do, needs a repeater
from the spares' buffers as well.

The mix and the amount are sized for the fix of design review E4, which
holds a host write to the calibration table while a pass holds the word.
Mapped onto the spares, that fix takes 4 NAND2, 3 NOR2, 2 inverters, 2 MUX2,
2 OAI21, 1 AOI21, 1 XNOR2, 1 XOR2 and a tie-low, and no flop. Its inputs lie
770 to 1,260 um apart, so its gates are split over groups near each end, and
five of its nets need a repeater. Nine groups lie within 200 um of the flops
whose outputs it reads or replaces (the host address and write in the
handshake, ``cal_pending`` in the registers, the pass step in the calibrator
and the pass bank's select in the weight former). Together they hold at
least three times each cell that it needs, repeaters included; the tightest
are MUX2 and OAI21, 9 against 6. Only one of them lies within 200 um of
``cal_pending`` itself.

Known limitations
-----------------

* The synthesised block of release 2.0 is 39,879 cells (run 20), 1.3 times
  the planned 31,000 (release 1.1: 57,809).
