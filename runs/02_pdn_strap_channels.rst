Power grid: Metal5 straps over the rails
=========================================

The first power grid put the Metal5 straps of the core at a pitch of 60.48 um and
an offset of 30.24 um, with the default spacing between the VSS and VDD strap of
a pair. The rails reach TopMetal1 through via stacks that pass Metal5. pdngen
stopped::

   [WARNING PDN-0178] Remaining channel (4.8000, 237.9200) - (2258.8800, 253.4800) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (4.8000, 268.1600) - (2258.8800, 283.7200) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Each strap lay over a rail of the other net and blocked that rail's stacks, 49
channels in all. The straps now run midway between two rails, 1.89 um from
each, and the second strap of a pair is one row above the first (offset
32.13 um, spacing 1.58 um). The grid then builds and ``check_power_grid`` finds
both nets in one piece.

=====================  ===========================  ===================
Metal5 core straps     pdngen                       VDD and VSS
=====================  ===========================  ===================
offset 30.24           49 channels, PDN-0179        not built
offset 32.13, spacing  no channel                   connected
1.58
=====================  ===========================  ===================

The macro grid's Metal5 straps were set to a pitch of 15.12 um at the same
time, since the calibration macro's VDDARRAY! pins run over only 18.9 um and a
pitch of 20.16 um left them unconnected. IR drop has not been analysed yet.
