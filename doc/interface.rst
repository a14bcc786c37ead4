Ojai-MPT interface
==================

This document gives what is seen at the ports, the registers and the tables of
``ojai_mpt``, fully enough to verify the block from. The functional datapath and
its number formats are in the Ojai-MPT specification. All multi-bit fields are
two's complement where they are called signed, and little-endian in bit order
(bit 0 is the least significant bit).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 12 60

   * - port
     - dir
     - clock
     - function
   * - ``clk_dsp``
     - in
     -
     - processing clock, 135 MHz
   * - ``rst_dsp_n``
     - in
     - async
     - active-low reset of the clk_dsp domain, synchronised inside
   * - ``hclk``
     - in
     -
     - AHB-Lite clock, 50 MHz, asynchronous to clk_dsp
   * - ``ahb_hresetn``
     - in
     - hclk
     - AHB reset, asserted asynchronously, released synchronously to hclk
   * - ``snap_req_valid``
     - out
     - clk_dsp
     - gate request valid
   * - ``snap_req_ready``
     - in
     - clk_dsp
     - the map accepts the request
   * - ``snap_req_data[31:0]``
     - out
     - clk_dsp
     - gate request word (see `Gate request`_)
   * - ``snap_valid``
     - in
     - clk_dsp
     - snapshot beat valid
   * - ``snap_ready``
     - out
     - clk_dsp
     - the block accepts a snapshot beat
   * - ``snap_data[63:0]``
     - in
     - clk_dsp
     - two complex samples (see `Snapshot stream`_)
   * - ``snap_last``
     - in
     - clk_dsp
     - last beat of a gate
   * - ``snap_tag[7:0]``
     - in
     - clk_dsp
     - track of the gate that the beat belongs to
   * - ``rpt_valid``
     - out
     - clk_dsp
     - report beat valid
   * - ``rpt_ready``
     - in
     - clk_dsp
     - the consumer accepts the report beat
   * - ``rpt_data[63:0]``
     - out
     - clk_dsp
     - report beat (see `Report`_)
   * - ``rpt_last``
     - out
     - clk_dsp
     - second and last beat of a report
   * - ``ahb_hsel`` ... ``ahb_hrdata``
     - 
     - hclk
     - AHB-Lite slave: ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
       in; ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]`` out
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     -
     - 1 in scan test; holds every internal asynchronous reset inactive
   * - ``scan_in[7:0]``
     - in
     -
     - scan chain inputs; chains 0 to 6 on clk_dsp, chain 7 on hclk
   * - ``scan_out[7:0]``
     - out
     -
     - scan chain outputs; 0 in the RTL, connected by scan insertion

Every valid/ready port follows the usual rule: a transfer takes place on a
rising clock edge where valid and ready are both 1, and an asserted valid and
its data stay unchanged until that transfer.
The data of an output is defined only while its valid is 1. While
``snap_req_valid`` is 0, ``snap_req_data`` holds the last request sent (from
release 3.1; release 3.0 showed the word at its internal source), and it is
unknown from reset until the first request.

Gate request
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [11:0]
     - range bin, the integer part of the track's range (range[15:4])
   * - [23:12]
     - Doppler bin, the integer part of the track's Doppler (doppler[15:4])
   * - [31:24]
     - track number

The map returns gates in the order in which they were requested. It may answer
after any latency, and it may stall within a gate. The block issues a request
while that gate's weights are still being formed, timed so that at any latency
no weight is read before it is written (specification, Gate schedule), and
never has more than four gates outstanding between request and report.

The map latency is the number of ``clk_dsp`` cycles from the edge that accepts
a request to the edge that takes the gate's first beat. The block sustains one
gate every 160 cycles for map latencies up to 64 cycles, with calibration
enabled and any share of reference tracks, every gated track a reference
track included.

A longer latency gives the same results at a lower rate. The weights of a gate
are formed only after the calibration pass of the gate two before it, so a
calibrating reference gate holds back the first beat of the gate two after
it. The snapshot port then idles before that gate above about 57 cycles of
latency when the gate in between is plain, and above about 73 cycles when it
is a reference gate, for one cycle more with each further cycle of latency.
Up to 64 cycles the 16 cycles that a plain gate saves against a reference gate
cover the wait, so the mean stays at 160 cycles a gate or better.

Snapshot stream
~~~~~~~~~~~~~~~

A gate is 144 beats: nine cells of 16 beats, cell-major, in the cell order
below. Beat ``b`` carries cell ``n = b / 16`` and channels ``2k`` and
``2k + 1`` with ``k = b mod 16``. ``snap_data[31:0]`` is channel ``2k`` and
``snap_data[63:32]`` is channel ``2k + 1``; in each half bits [15:0] are the
in-phase part (I, real) and bits [31:16] the quadrature part (Q, imaginary),
signed 16-bit. Every beat carries the requested track in ``snap_tag``, and beat
143 alone has ``snap_last`` set.

.. list-table::
   :header-rows: 1

   * - cell n
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - range offset dr
     - 0
     - -1
     - -1
     - -1
     - 0
     - 0
     - +1
     - +1
     - +1
   * - Doppler offset dd
     - 0
     - -1
     - 0
     - +1
     - -1
     - +1
     - -1
     - 0
     - +1

Channel ``c`` (0 to 31) is transmit slot ``c / 8`` and receiver ``c mod 8``.

Framing. The block expects the gates of its outstanding requests in order. A
beat breaks framing when no request is outstanding, when its ``snap_tag`` is
not the expected track, when ``snap_last`` is set on a beat other than beat
143, or when beat 143 arrives without ``snap_last``. The gate is then
discarded: beats are accepted and dropped up to and including the next beat
with ``snap_last`` set, the gate has no report, no filter update and no
calibration pass, ``FRAME_ERRORS`` counts one, and the track is released so
that the sequencer requests it again in its turn. Beats that arrive with no
request outstanding count as one framing error for each ``snap_last`` that
ends them.

Report
~~~~~~

Each gate that is not discarded gives one report of two beats, in the order of
the requests. ``rpt_last`` is 1 on the second beat.

.. list-table:: Beat 0
   :header-rows: 1

   * - bits
     - field
   * - [7:0]
     - track number
   * - [11:8]
     - peak cell n (0 to 8)
   * - [12]
     - zero sum beam: the peak cell's sum beam is zero after normalisation, and
       both offsets are 0
   * - [13]
     - reference track
   * - [14]
     - write-back dropped, because the host committed this track after the
       gate's state read
   * - [15]
     - 0
   * - [20:16]
     - steering bin used for the gate
   * - [25:21]
     - normalisation shift of the peak cell
   * - [31:26]
     - 0
   * - [47:32]
     - azimuth offset, signed angle units
   * - [63:48]
     - elevation offset, signed angle units

.. list-table:: Beat 1
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - predicted range for the next gate
   * - [31:16]
     - predicted Doppler
   * - [47:32]
     - predicted azimuth
   * - [63:48]
     - predicted elevation

Beat 1 holds the state that the filter computed, also when its write-back was
dropped. The report FIFO holds four reports; the sequencer issues no request
that could not place its report.

AHB-Lite slave
--------------

The slave answers 32-bit accesses (``ahb_hsize`` = 2) to the map below.
Every access is completed in the clk_dsp domain through a four-phase
handshake, and the slave inserts wait states (``ahb_hreadyout`` low) until it
is done, except writes to track words 0 to 2, which complete in the hclk
domain. An access of another size, or to an address outside the map, gets a
two-cycle ERROR response. Reserved register bits read as 0 and ignore writes;
register offsets from 0x024 to 0xFFF read as 0.

.. list-table::
   :header-rows: 1

   * - address
     - region
   * - 0x0000 to 0x0FFF
     - registers
   * - 0x1000 to 0x1FFF
     - track table: track t at 0x1000 + 16 t, words 0 to 3
   * - 0x2000 to 0x2FFF
     - steering table: word a (0 to 511) at 0x2000 + 8 a, low half at +0, high half at +4
   * - 0x3000 to 0x31FF
     - calibration table: word a (0 to 63) at 0x3000 + 8 a, low half at +0, high half at +4

A host whose bus has a time-out must allow the wait states below, with hclk
at 50 MHz. They count an access right behind another one, which first waits
one or two hclk cycles for the handshake to return to idle, and the longest
time that an internal client holds the table (the filter and the sequencer
on the track table, a weight job on the steering table, a calibration pass
on the calibration table). The first access after ``ahb_hresetn`` can also
wait for one that the reset cut off (`Contention and ordering`_).

.. list-table::
   :header-rows: 1

   * - access
     - wait states, clk_dsp at 135 MHz
     - wait states, clk_dsp at 117.5 MHz
   * - register read or write
     - 7
     - 8
   * - track word 0, 1 or 2 write
     - 0
     - 0
   * - track word 3 write, track read
     - 10
     - 10
   * - steering read or write
     - 9
     - 9
   * - calibration read
     - 30
     - 34
   * - calibration write
     - 31
     - 35

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0000_0000
     - [0] enable, the sequencer issues gates; while it is 0 no new gate,
       weight job or request starts, and a prepared request is held; [1]
       cal_enable, reference gates update the calibration table; [2]
       bank_select, the calibration bank to use
   * - 0x004
     - ``STATUS``
     - RO
     - 0x0000_0000
     - [0] active calibration bank, as taken at the start of the engine's
       last job; [1] gates outstanding, from request to completion (a
       prepared gate is not counted, see `Contention and ordering`_); [2]
       calibration pass of a requested gate not yet run or skipped
   * - 0x008
     - ``FRAME_ERRORS``
     - RO, write clears
     - 0x0000_0000
     - [15:0] discarded gates, saturating at 0xFFFF
   * - 0x00C
     - ``GATE_COUNT``
     - RO
     - 0x0000_0000
     - [31:0] reports issued, wrapping
   * - 0x010
     - ``FILTER_GAIN``
     - RW
     - 0x1040_1040
     - [7:0] alpha for range and Doppler, [15:8] beta for range, [23:16] alpha
       for azimuth and elevation, [31:24] beta for azimuth and elevation, each
       unsigned in units of 1/256
   * - 0x014
     - ``ANGLE_SCALE``
     - RW
     - 0x2000_2000
     - [15:0] azimuth scale, [31:16] elevation scale, unsigned with 14
       fractional bits
   * - 0x018
     - ``CAL_THRESHOLD``
     - RW
     - 0x0000_1000
     - [31:0] least centre-cell power of a reference gate that calibrates
   * - 0x01C
     - ``CAL_CONFIG``
     - RW
     - 0x0000_1003
     - [2:0] averaging shift K; [15:8] rotation step, unsigned
   * - 0x020
     - ``ID``
     - RO
     - 0x4F4A_0102
     - block identity and revision

Track table
~~~~~~~~~~~

A track is 128 bits, held as one 64-bit word in each track macro at the track's
address. Positions and rates wrap modulo 2^16.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - [15:0]
     - range, unsigned, range bins with 4 fractional bits
   * - 0
     - [31:16]
     - range rate, signed, same units per gate
   * - 1
     - [15:0]
     - azimuth, signed angle units
   * - 1
     - [31:16]
     - azimuth rate, signed angle units per gate
   * - 2
     - [15:0]
     - Doppler, unsigned, Doppler bins with 4 fractional bits
   * - 2
     - [31:16]
     - elevation, signed angle units
   * - 3
     - [15:0]
     - elevation rate, signed angle units per gate
   * - 3
     - [16]
     - active. A commit with this bit at 1 starts the track's gates, and one
       with it at 0 stops them. ``rst_dsp_n`` stops every track and leaves the
       stored bit
   * - 3
     - [17]
     - reference track
   * - 3
     - [22:18]
     - steering bin of a reference track
   * - 3
     - [23]
     - reserved, write 0. It is stored and read back as written
   * - 3
     - [31:24]
     - update count, wrapping

Words 0 and 1 are ``u_track0`` bits [31:0] and [63:32]; words 2 and 3 are
``u_track1`` bits [31:0] and [63:32]. A write to word 0, 1 or 2 of any track
only fills that word of the 128-bit write buffer in the hclk domain. A write to
word 3 of track t fills word 3 and commits all four buffer words to track t in
one clk_dsp cycle. The buffer is cleared by ``ahb_hresetn`` and keeps its words
after a commit. A read returns the stored word, never the buffer.

Steering table
~~~~~~~~~~~~~~

Steering bin B (0 to 31) holds 16 words at addresses ``16 B + k``. Word bits
[31:0] are the weight of channel ``2k`` and bits [63:32] that of channel
``2k + 1``; each is a complex value with the real part in [15:0] and the
imaginary part in [31:16], signed with 15 fractional bits. Bin ``B = 8 e + a``
points at azimuth cell ``a`` (0 to 7) and elevation cell ``e`` (0 to 3), whose
centres are

* azimuth centre = 8192 a - 28672,
* elevation centre = 16384 e - 24576,

in signed angle units. The sequencer picks the bin that contains the track's
azimuth and elevation, ``a = (azimuth + 32768) >> 13`` and
``e = (elevation + 32768) >> 14``, except for a reference track, which uses
the steering bin held in its track word.

Calibration table
~~~~~~~~~~~~~~~~~

Word ``32 b + c`` belongs to channel c in bank b. Bits [31:0] are the
coefficient and bits [63:32] the phase-error average, each complex with the
real part in the low 16 bits, signed with 15 fractional bits.

Contention and ordering
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - host commits a track that has a gate outstanding (requested and not
       completed)
     - the commit is stored at once; the filter's write-back for that gate is
       dropped and its report has bit 14 set; the track's next gate reads the
       committed state
   * - host commits a track whose next gate is prepared but not requested
     - the sequencer reads a track's state and forms the gate's weights when it
       prepares the gate, up to four gates ahead of its request, and holds a
       prepared request while ``CTRL.enable`` is 0. A commit to a track whose
       gate is prepared drops every prepared gate, and they are prepared
       again, in the same order, from the state then stored. So the gate is
       requested with the committed state, its write-back is made and its
       report has bit 14 at 0, and a commit that clears the active bit
       leaves the track without a request. A prepared gate is not outstanding
   * - host commits a track with no gate outstanding
     - the next gate of that track reads the committed state; clearing the
       active bit stops further requests after any outstanding gate
   * - host writes a steering or calibration word while weights are formed
     - the host waits for a free cycle of the table; each word that the weight
       former reads is either the old or the new one, so a gate formed during
       a rewrite of its bin can mix old and new words. Rewrite a bin in use
       only with ``CTRL.enable`` at 0, or switch calibration banks instead
   * - host writes a calibration word of the bank that a pass updates
     - the pass reads each word and writes it back seven cycles later. A
       host write that falls between the two is held until the word has
       been written back, so no host write is lost, and a write made before
       the read is updated by the pass (`Host writes during a calibration
       pass`_). For the word to stay as written, write the active bank with
       ``CTRL.enable`` at 0 and ``STATUS`` bit 2 (calibration pass pending)
       at 0, since a pending pass still runs while ``CTRL.enable`` is 0, or
       write the other bank and switch
   * - host writes ``ANGLE_SCALE`` or ``FILTER_GAIN`` while gates are
       processed
     - each gate reads the azimuth scale 11 cycles and the elevation scale
       19 cycles after its peak cell is found, and the filter's gains 3
       cycles after its track read, so a gate processed during the write can
       use an old and a new value. Change them with ``CTRL.enable`` at 0 and
       no gate outstanding for every gate to use one set
   * - host writes ``CAL_CONFIG``, ``CAL_THRESHOLD`` or ``CTRL.cal_enable``
       while passes run
     - each pass step reads ``CAL_CONFIG`` as it runs, so a pass during the
       write can use old and new values, even within one channel.
       ``CAL_THRESHOLD`` is read when a gate's centre cell is measured, and
       ``CTRL.cal_enable`` when the engine takes up the gate's pass. Change
       them with ``CTRL.enable`` at 0 and ``STATUS`` bit 2 at 0 for every
       pass to use one set
   * - host writes ``CTRL.bank_select``
     - the weight former takes the new bank at the start of its next job.
       Gates whose weights were formed from the other bank skip their
       calibration pass, so a coefficient is only updated by gates that used
       its own bank
   * - weights and calibration passes
     - they run as jobs of one engine in a fixed order: the weights of gate m
       are formed after the calibration pass of gate m - 2 (run or skipped)
       and before that of gate m - 1, with m counting requests since reset.
       While ``CTRL.enable`` is 0, a pending pass runs without waiting for the
       next gate's weights
   * - framing error
     - see `Snapshot stream`_; the track is released and requested again
   * - ``rst_dsp_n`` alone
     - the clk_dsp domain returns to its reset state: outstanding gates and
       queued reports are lost, registers take their reset values, no track
       is requested until the host commits it again, the tables keep their
       contents, word 3 bit 16 included, and
       ``snap_ready``, ``snap_req_valid`` and ``rpt_valid`` are 0 while the
       reset lasts. The domain's registers clear on the second or third
       clk_dsp edge after ``rst_dsp_n`` falls, and these three outputs at
       once. Each table write is made whole or not at all, and no other
       table word changes. The domain leaves reset on the fourth or
       fifth edge after ``rst_dsp_n`` rises. An AHB access that is waiting
       ends with ERROR once the reset has been seen in the hclk domain, and so
       does every new access to a register or table until the reset has ended
       there. A write to track word 0, 1 or 2 whose address phase is in the
       second cycle of the ERROR response of an access that the reset ended,
       or in the cycle after, may be taken with OKAY, and is then kept. An
       access that ends with ERROR may or may not have taken effect
   * - ``ahb_hresetn`` alone
     - the slave and the write buffer return to their reset state and
       ``ahb_hreadyout`` is 1 while the reset lasts. An access that was
       passed to the clk_dsp side before the reset completes there and its
       answer is discarded. After the reset the slave answers the first
       transfer, also one in the first cycle after the release, and inserts
       wait states until the clk_dsp side is idle
   * - both resets
     - as each alone. After ``ahb_hresetn`` the hclk side sees a clk_dsp
       reset 3 hclk cycles later, and a write to track word 0, 1 or 2 before
       then is taken with OKAY

Host writes during a calibration pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pass runs for 70 clk_dsp cycles, steps 0 to 69. It reads the word of
channel c at step 2c and writes it back at step 2c + 7, so the table is free
of the pass only at steps 1, 3, 5, 64, 66 and 68, and step 70 is the first
cycle after the pass. A host write whose request reaches the clk_dsp side at
step s is pending from step s + 1 and is made at the first free step after
that. The word that the table holds after the pass depends on the step g at
which a write of channel c in the pass's bank is made:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step g
     - table afterwards
   * - g < 2c
     - the pass reads the host's word and writes back its update of it
   * - 2c < g < 2c + 7
     - never made there, the write is held
   * - g > 2c + 7
     - the host's half over the pass's write-back

Writes to the other bank and reads are made at the first free step. A write
to the pass's bank that is pending at a free step at which the pass holds its
word is held, and made at the next free step at which the word is no longer
in flight:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - free step
     - channels held
     - held write made at step
   * - 1
     - 0
     - 64
   * - 3
     - 0 and 1
     - 64
   * - 5
     - 0 to 2
     - 64
   * - 64
     - 29 to 31
     - 66 (29), 68 (30), 70 (31)
   * - 66
     - 30 and 31
     - 68 (30), 70 (31)
   * - 68
     - 31
     - 70

The bus sees the hold as wait states. With hclk at 50 MHz and clk_dsp at
135 MHz the figures are:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - calibration table write
     - figure
   * - writes lost to a pass
     - none
   * - longest hold
     - 63 clk_dsp cycles (466.6 ns)
   * - wait states, table free
     - 5 or 6 for a write that finds the handshake idle, and up to 2 more
       for one right behind another access
   * - wait states, longest held write
     - 29, and up to 2 more right behind another access

The longest hold is that of a write of channel 0 pending at step 1, whose
request came at step 0 or in the cycle before the pass. It is made at step 64
and not at step 1. How the wait states follow from the handshake is given in
the Ojai-MPT specification (Calibration), and the longest wait of every
access under `AHB-Lite slave`_.
