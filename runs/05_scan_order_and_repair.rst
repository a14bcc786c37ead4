Scan order, slew target and setup repair at placement
=====================================================

With the chains stitched after a plain first placement, in serpentine strips
of 30 um, and the timing-driven placement run afterwards, the placer moved
many flops away from their chain neighbours. An estimate on global routes
showed a lane product 0.78 ns short of the guard band, behind a flop whose
output also fed the scan input of a flop 440 um away::

   u_lane0.weight_q[0]$_DFF_P_/Q   fanout 4   cap 0.226   slew 1.424   delay 1.221
   load: u_snap_port.snap_ready_q$_DFF_PP0_/SCD at (86, 569), driver at (204, 1003)

The flow now runs the timing-driven placement first and stitches after it,
ordering each domain's flops along a Hilbert curve over the core. A link longer
than 100 um gets a buffer beside its launching flop, so that the long wire
loads the buffer and not the functional net. The IHP library allows 2.5 ns of
slew, which left wires of several hundred um unrepeated, so the layout stages
now set a 0.8 ns limit. A host read path (``u_cdc.host_addr`` through the read
multiplexer to ``u_regs.host_rdata``) then still missed the placement target on
one netlist, so placement repairs setup against the guard band, legalises,
and repairs the slew limits once more on the legal placement, since
legalisation moved some rebuilt gates up to 276 um from their loads.

All four rows below are the same netlist of 58,648 cells. WNS is at the slow
corner in the sign-off view (no guard band); the global-route estimate uses
the per-layer resistance and capacitance.

===============================  ==========================  ===========  ===================
Flow                             Scan links: total, p99,     Placed WNS   Global-route WNS,
                                 links over 100 um                        sign-off / band
===============================  ==========================  ===========  ===================
stitch after plain placement,    245,230 um, 444 um, 345     +1.052       +0.641 / -0.210
serpentine order
timing-driven placement, then    160,157 um, 107 um, 80      -0.631       +0.501 / -0.350
Hilbert order and link buffers
the same with a 0.8 ns slew      157,412 um, 108 um, 83      -0.757       +0.268 / -0.583
limit
the same with setup repair       not measured                +0.313       +0.559 / -0.292
===============================  ==========================  ===========  ===================

On the current netlist (57,760 cells) the final flow gives a placed WNS of
+1.296 ns (+0.445 ns against the guard band), no slew, capacitance or fan-out
violation, 66,510 cells and 988,699 um2 of cells, in 28 s. The global-route
estimate gives +0.049 ns at ``u_filter.residual_az[15]`` and 36 overflowing
edges. Hold (-0.554 ns with ideal clocks) is left to the clock tree stage.

The host read path gathers registers from across the die into one cycle; it
is the path to pipeline in the RTL if it comes back after the clock tree.
