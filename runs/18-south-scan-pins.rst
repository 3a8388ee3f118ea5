make signoff with the tiles' scan pins on the south edge
========================================================

Commit 5272088 moved the tiles' scan pins to the west end of their south
edge, above the top's scan ports, because in runs/17 the scan inputs
climbed over the tiles to the north-edge pins with 267 ps of slew and
missed setup in flat timing by up to 65.7 ps. Commit 36894d1 had given the
tiles' clock pins 40 ps more setup uncertainty while the ECO edits. Neither
had been built. ``make -j2 signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record
THREADS=8`` was started on commit 37430e0 in one session and stopped by
its end in the top's tap balance. The next session started it again on
the kept build folder, with the locked limits' die area goals copied into
signoff/ (commit 250a2a2), and after the top's global route with
``THREADS=14 -o signoff-step-xpc_tile``, since the tile's sign-off had
passed by then.

Tile
----

The tile was rebuilt from its floorplan on (detailed route 2,186 s) and
its sign-off, run again with the new limits, ended::

    SIGNOFF PASS xpc_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

with the die area goal met (7,221.4 um2 against 7,222). Setup is +1.6 ps at
SS, against +19.5 ps on runs/16's tile, and hold +5.5 ps at FF. Cell area
is 5,037.3 um2, wire 133,768 um and power 7.78 mW. The worst paths now run
from the ``dir`` input into the delay-line clear; runs/19 reads what limits
them. The mutant check noted survivor 108 (``u_taps.rst`` stuck at 0 in
the clock enable of FIR set 9), which doc/verification.rst argues cannot be
seen from the top's ports.

Top
---

=============================  =========  ===================================
stage                          time       figures (flow's own, SS)
=============================  =========  ===================================
global placement               2,942 s
detailed placement             198 s      +1.4 ps with ideal clocks
                                          (runs/16: -10.8 ps)
clock tree and repair          1,079 s    -35.1 ps, TNS -1.88 ns
                                          (runs/16: -7.2 ps)
tap balance on the route       980 s
global route and repair        4,100 s    -47.8 ps, TNS -2.03 ns, 92
                                          endpoints (runs/16: -24.7 ps)
detailed route                 3,758 s    0 violations
ECO                            381 s      routed -46.1 ps, sizing -23.4
                                          ps, useful skew -2.3 ps
ECO route, first attempt       about     stopped on DRT-1231 at
                               45 min     ``u_cul2.wdata_q[20]/SI``
=============================  =========  ===================================

The ECO took 118 cells to another size, gave 94 registers a clock delay
buffer, split 27 long routed wires and added 103 hold buffers. The tile
margin cost little here: with it set, setup at SS went from -46.1 to
-46.5 ps, since no path into a tile was near the worst. The worst paths
after the ECO are the engine's inverter (``cycle_q[4]`` into ``seed_q[0]``,
-2.3 ps) and ``lb_data[127]`` into the pilot table (-1.3 ps).

The ECO route's first attempt stopped after about 45 minutes::

    [ERROR DRT-1231] Pin u_cul2.wdata_q\[20\]$_DFF_P_/SI does not have
    access point

and flow/top_eco_route.sh started the second attempt with that pin's net
cleared. runs/19 reads the geometry of this pin.

This record was written while the second attempt ran. What followed is
not recorded here.
