Release 3.0: first sign-off, pins moved
=======================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 315da72 rebuilt release
2.1's final DEF (``make release-def RELEASE=ojai_mpt-2.1``: PASS, md5
ee1e5cc9...) and signed off the first 3.0 layout against it. The run was
stopped after its layout checks, since two checks had failed::

   FAIL  frozen       2 of 4 items passed, 220 s
           fail pins: 254 changes: ahb_haddr[0] (was Metal2 1211.66 0.0 1211.86 0.72, is Metal2 1204.94 0.0 1205.14 0.72), ...
           fail pin_order: 244 changes: ...
   FAIL  rebuilt      0 of 4 items passed, 1 s

The floorplan placed the pins with the pin placer inside each side's span,
and the placer follows the netlist, so a new netlist moved 254 of the 288
signal pins. The committed views were still 2.1's, hence ``rebuilt``. Every
other check that ran passed: lock, design, size, structure, bench, placement,
equiv, crossings, antenna, grid, coverage, parasitics, electrical, slack,
corners, gatesim, constrained, clocks, power, exceptions, sdc, macros,
mutants, routing, rtl and ir. DRC and LVS did not run.

The floorplan now places every signal pin from a table written from 2.1's
final DEF (``scripts/pin_table.py``, ``flow/ojai_mpt/pins.txt``, commit
acef864) and checks each pin's side and span. The PINS section of the next
final DEF equals 2.1's line for line.

The review of the timing plan (design review T1) then found that the early
taps met the tree's guard band on the snapshot reads only by the tap that
the builder happened to give. The taps now aim at 0.7 ns and the tree stage
stops on a miss (commit 9f06329): the placement band's worst slack went from
-0.305 to -0.107 ns and the routed worst from +0.309 to +0.394 ns.
