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
cleared, which routed with no violation (4,643 s for both attempts).
runs/19 reads the geometry of this pin.

The final stage's own report read setup -10.5 ps at SS (TNS -18.9 ps) and
hold +2.5 ps at FF. The top's sign-off then failed on setup alone::

    FAIL  slack        35 of 36 items passed, 636 s
          fail setup/func/SS: -0.011717 ns (at least 0), lb_data[124] to
          u_engine.upd_pilot[77]$_SDFFE_PN0P_/D; 5 of 23862 endpoints
          miss, by 0.02237 ns in all

Every other check passed: DRC (4,780 s, the longest), LVS, routing, IR
drop (0.33% on VDD and on VSS), power (186.4 mW), equivalence, gate-level
simulation, coverage, mutants (survivor 107) and the die area goal
(137,750 um2 against 137,750). The run ended::

    SIGNOFF FAIL xpc_top (not signed off): 28 passed; failed: slack;
    not applicable: frozen, antenna, rebuilt, faults, record

and make signoff ended ``signoff: failed: xpc_top flat-timing``. Hold at
FF is +1.7 ps. Four of the five misses are ``lb_data[124]`` into the
pilot table, the fifth the inverter's ``seed_q[0]`` (-1.2 ps). The loopback
port's path runs through the configuration decode (three OR gates and a
buffer to 50 loads, 295 ps in all), and its capture register is clocked at
580.3 ps (early) under a north tap of column 3 while the port reference,
``u_engine.u_cmatmul.column_q[2][8]`` under column 4, is read late at
654.5 ps, so 74 ps of the 414 ps left after the port's 490 ps go to skew
and OCV. The ECO's useful skew left ``upd_pilot[76]`` and ``[77]`` without
a clock delay, since their 13.1 and 18.7 ps of hold at FF would not have
kept 4 ps after the buffer's 16 ps (``no hold`` in its log), and after the
ECO route the pair lost another 10 ps. In runs/17 the same paths passed;
here the whole top came out 23 ps worse at global route, at -47.8
against -24.7 ps. The miss stands in signoff/pending with these figures.

Project checks
--------------

Scan shift through every chain at both levels, the four-state reset run,
the SLVT share (tile 15.75%, top 6.64% of logic cells) and the tile's
utilization (57.97% at the start, 72.07% at the end) pass. Skew across the
hierarchy passes at 67.7 ps at SS (42.2 ps at FF), against 48.3 ps in
runs/17. Flat timing fails::

    FAIL flat-timing: timing flat func SS: setup WNS -12.5 ps, TNS -28.2
    ps on 7 endpoints; timing flat func FF: hold WNS -1.7 ps, TNS -1.7 ps
    on 2 endpoints; timing flat shift SS: setup WNS 2826.2 ps, hold WNS
    15.0 ps; timing flat shift FF: setup WNS 4035.7 ps, hold WNS 1.6 ps

=========================  ==================  ==================
flat timing                runs/17             this run
=========================  ==================  ==================
setup at SS                -65.7 ps on 9       -12.5 ps on 7
worst scan input at SS     -65.7 ps            not among the 50
                                               worst paths
frz_q into u_tile0 at SS   -19.1 ps            -2.0 ps
lb_data into upd_pilot     passes              -12.5 ps
hold at FF                 -0.3 ps on 6        -1.7 ps on 2
=========================  ==================  ==================

The scan pin move took the scan inputs out of the misses, and the ECO's
40 ps margin took the freeze paths from -19.1 to -2.0 ps, which shows that
the margin fell short on this build: flat timing read the freeze 44.7 ps
worse than the tile's view here, against 30.4 ps on runs/17's build
(runs/19). The hold miss at FF is ``lb_data[7]`` into
``u_engine.upd_pilot[7]``, which the top's own timing reads at +1.4 ps; the
flat check took its port reference on a register of ``u_tile1``. The
setup misses at SS are the top's own. Both rows of signoff/pending carry
these figures.

The picture is runs/img/top-route-18.png.
