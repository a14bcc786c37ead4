Placement on the frozen outline
===============================

The RTL of 64,922 cells (7,524 flops) was placed on the frozen outline: the
floorplan with its macros, halos and pins, the scan swap, the power grid, a
first global placement, stitching of the eight chains, a timing-driven global
placement with the 10% guard band, port buffers, ``repair_design`` and detailed
placement. The whole flow from a clean build takes 43 s, synthesis included.

Timing at the slow corner, with ideal clocks and the 0.5 ns early latency on
the snapshot and steering macros, by path group:

=====================  ===============  ===============  ===================================
Group                  Guard band, ns   Sign-off, ns     Worst endpoint
=====================  ===============  ===============  ===================================
snapshot read          0.539            1.390            ``u_lane1.sample_q[2]``
steering read          0.399            1.250            ``u_weight_former.steer_capture_low[29]``
other macro reads      0.276            1.127            ``u_regs.track_capture[127]``
macro inputs           2.512            3.363            ``u_steer.u_macro/A_ADDR[6]``
lane multiply          0.623            1.474            ``u_lane1.re_im_high[22]``
port inputs            0.109            0.960            ``u_snap_port.out_data[7]``
port outputs           0.263            1.114            ``snap_req_data[7]``
=====================  ===============  ===============  ===================================

The sign-off view has the specification's uncertainty and no guard band:
WNS +0.960 ns and no negative slack, against the stage target of -0.43 ns. The
worst hold slack is -0.463 ns with ideal clocks, which repair after the clock
tree must mend. Cell area is 1,064,871 um2 in 72,529 cells, 57% of the core
with the macros.

The port inputs are the closest paths. ``snap_valid`` is decoded into the
enables of all 64 ``pin_data`` flops of ``u_snap_port`` through eight levels and
two fan-out buffers (1.45 ns after the input buffer), so the port is not
registered directly. The read of ``u_track0`` reaches ``u_regs.track_capture``
in the central column, not a flop beside the macro.

Not checked at this stage: global routing, hold after the tree, IR drop and
the shift mode's timing.
