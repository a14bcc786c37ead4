Integration notes
=================

These notes are for the chip team that places ``ojai_mpt``. Ports, registers
and tables are in the Ojai-MPT interface document.

Range-Doppler map
-----------------

The map's interface logic must be reset by ``rst_dsp_n``, the same reset as
the block's clk_dsp domain. A reset of the block alone in mid-gate would
otherwise leave the map sending the rest of the old gate, which the block
would then discard as a framing error and count in ``FRAME_ERRORS``. The map
must return gates in the order of their requests, each as 144 beats in the
cell order of the interface document, with the requested track in
``snap_tag`` on every beat and ``snap_last`` on the last one.

The snapshot and gate-request ports are budgeted at 5.5 ns of input and output
delay, because the map's SRAM read and a cross-die route sit in front of them.
The report port is budgeted at 3.8 ns.

Clocks and resets
-----------------

``clk_dsp`` (117.5 MHz) and ``hclk`` (50 MHz) are asynchronous. In scan shift
both run at 25 MHz. ``rst_dsp_n`` is asynchronous and is synchronised inside.
``ahb_hresetn`` must be released synchronously to ``hclk``, as AHB-Lite
requires. Either reset may be asserted alone; the outcomes are listed in the
interface document.

Test
----

Scan has eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``: chains 0 to 6 on
clk_dsp and chain 7 on hclk. ``test_mode`` holds every internal asynchronous
reset inactive and ``scan_en`` makes the clock gates transparent.

Supplies and floorplan
----------------------

The block's supply pins are its TopMetal2 straps. Signals use Metal1 to
Metal5. The snapshot and gate-request pins are on the west edge, the report
pins on the east edge, and the AHB, clock, reset and test pins on the central
span of the south edge. The static drop limit of 2% of the supply applies to
the block alone; at chip level it is shared with the drop of the chip's own
grid, since the two add.
