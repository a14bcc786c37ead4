Clock trees, early macro taps and hold repair
=============================================

The clock tree stage builds one tree for each clock with the library's fan-out
limit of 8 at the leaf clusters and above them (sink clusters of 8, a buffer
every 160 um at most, sg13g2_buf_16 at the root). The tree builder balances
each SRAM against its internal insertion delay, so every macro clock pin
arrives 0.6 to 0.7 ns before the flops at the slow corner. The one exception
on the first tree was the steering macro, which hung at the end of a string of
single-fanout buffers and arrived only 0.07 ns ahead of its capture flops::

   u_steer.u_macro/A_CLK   slow 2.666 / 2.947 (early / late), capture flops 2.87 mean
   net clknet_17_37_0_clk_dsp ... clknet_leaf_380_clk_dsp   fanout 1 at every level

The stage now measures, for the two snapshot macros and the steering macro,
the mean clock arrival of the registers that capture their read data, and
moves a macro clock pin up its branch to the last tap that is at least 0.5 ns
ahead of them. Buffers left without loads are removed. A pin that the tree
already puts 0.45 ns or more ahead stays where it is. The hold-row blockages
are then deleted, the constraints are read again with the tree in place, and
setup and hold are repaired at both corners (hold margin 0.1 ns, with the mode
pins free so that chain links get their hold cells too).

Figures on the netlist of the sign-off run (slow corner, sign-off view unless
stated):

=================================  ==================  ==================
Figure                             First tree (06:21)  Sign-off build
=================================  ==================  ==================
WNS / against the 5% guard band    +1.039 / +0.613     +0.708 / +0.283
TNS                                0                   0
Hold (fast corner)                 +0.100              +0.100
Clock buffers, clk_dsp / hclk      not recorded        2,188 / 94
Hold buffers                       421                 about 510
Lead of snapshot / steering macro  0.52-0.59 / 0.48    0.69-0.71 / 0.61
Interface registers, worst offset  0.030 ns            0.040 ns
from the clock mean
Cells / cell area                  67,080 / 1,004,559  66,930 / 1,004,993
=================================  ==================  ==================

On the sign-off build no pin was moved, since the tree itself put every early
macro 0.6 to 0.7 ns ahead. The clk_dsp tree is deep (29 levels, 3.2 to 4.0 ns
of insertion at the slow corner, 84 ps largest slew at a register). The
scripted report of the interfaces (``reports/*_interface_clocks.txt``) gives
the spread of the port registers against the mean of their clock:

===============  =========  =====  ===========  ==========  ===============
Interface        Clock      Flops  Mean, slow   Mean, fast  Worst offset
===============  =========  =====  ===========  ==========  ===============
snapshot         clk_dsp    75     3.799        1.633       0.036
gate request     clk_dsp    68     3.796        1.628       0.040
report           clk_dsp    72     3.814        1.639       0.033
AHB              hclk       224    1.141        0.505       0.012
===============  =========  =====  ===========  ==========  ===============

(Final database, extracted, ns.)

The deep tree came from the buffer spacing. With buffers up to 300 um apart
and no limit on the cluster span, the same placed netlist (with the port
buffer and chain-input fixes of run 09) gave a shallower tree with fewer
buffers and better slack, and the stage now uses it:

==================================  ===================  ===================
Figure                              160 um, 60 um span   300 um, free span
==================================  ===================  ===================
clk_dsp buffers / levels            2,188 / 29           1,393 / 18
clk_dsp insertion, slow (ns)        3.2 to 4.0           1.7 to 2.5
Tree WNS / hold                     +0.682 / +0.100      +0.999 / +0.100
Routed WNS / hold (extracted)       +0.714 / +0.061      +0.919 / +0.067
Router violations                   0                    0
Cells / cell area (um2)             67,055 / 1,005,807   66,091 / 995,162
Worst interface offset (ns)         0.040                0.066
Snapshot / steering macro lead      0.69-0.71 / 0.61     0.69-0.76 / 0.58
==================================  ===================  ===================

Not judged here: clock power, and the 0.7 ns
lead of the snapshot macros, which is more than the planned 0.5 ns and costs
write setup margin on those macros (+4.0 ns left).
