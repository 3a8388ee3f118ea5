make signoff with the correction write-back
============================================

Three faults needed one change of RTL, constraints and flow, laid out once
from an empty build folder:

- Repeated updates wound up the stored correction. The tiles apply F, the
  four-tap fit of the smoothed correction, so the loopback measures H F,
  while the engine multiplied the inverse into the stored correction C
  itself. The part of C that the fit drops was never measured and grew
  with every update.
- ``lb_ready`` came from the receiver's ready register alone, so in the
  first cycle of a reset a loopback beat was taken and then lost.
- The hand-off SDCs sourced files by paths inside the repository and the
  sign-off tool's installation, so they could not be read anywhere else.

The machine had been replaced since runs/18, so no build folder was kept.
``make -j2 signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record THREADS=14`` was
started on commit 7e5ef8a (the tile's stages had been built beforehand with
``make -j2 tile-gds tile-abstract THREADS=8`` on the same inputs).

Cause and fix
-------------

The reference model, closed through the taps that it applies rather than
through its stored correction, reproduced the failure with the echo
response that the fault was shown with (worst entry of H F - I)::

    closed loop  FAIL  ... downlink 0.0756 0.4161 0.2178 0.1830, E 0 to 19
                 downlink: 0.0756 after the first update, 0.0784 after
                 update 20, 0.6735 after update 49

After each fit the engine now writes the taps' response back as the stored
correction (the plan, Estimate-invert engine, step 7), so each update starts
from what the tiles apply::

    closed loop  pass  ... downlink 0.0756 0.0756 0.0756 0.0756, E 18 to 18;
                 uplink 0.0756 0.0756 0.0756 0.0756, E 18 to 18

A review of the change (doc/design_review.rst, W1 to W6) found that an
element whose every bin is singular would be smoothed and refitted on every
update, so such an element now keeps its correction and its taps.

The first write-back kept a copy of the FIR sets and normalized the response
to a shared exponent. It synthesized the top to 58,990 cells, over
sign-off's size bar of 52,500 (1.5 times the specification's 35,000), and
Yosys read one indexed part-select in it as a write of the first field
alone, which the mutant check's baseline caught (calib run ``dl`` failed at
update 2 on the RTL as Yosys reads it). The final unit takes the FIR sets
from the capture SRAM where they are parked, keeps the response at the
taps' scale (exponent 18, rounded half up), and shifts nothing by an index.
With ABC's buffering step the top was then 55,137 cells; without it (flow/
top_abc.script), 51,813, and 51,784 as built.

=======================  ==============  ==============  ===============
figure                   runs/18         first write-    this run
                         (37430e0)       back (993ee6b)  (7e5ef8a)
=======================  ==============  ==============  ===============
top cells after          50,594          58,990          51,784
synthesis
``cal_busy``, every      16,692          17,525          17,734
element enabled
=======================  ==============  ==============  ===============

Tile
----

The tile's inputs did not change. Its sign-off gave the figures of runs/18
again (setup +1.6 ps at SS, hold +5.5 ps at FF, power 7.77 mW from the new
bench's activity)::

    SIGNOFF PASS xpc_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

Top
---

=============================  =========  ===================================
stage                          time       figures (flow's own, SS)
=============================  =========  ===================================
global placement               1,901 s
detailed placement             195 s      +0.9 ps with ideal clocks
                                          (runs/18: +1.4 ps), 84,516 cells
clock tree and repair          624 s      -6.3 ps, TNS -10.1 ps, hold +4.6
                                          ps at FF (runs/18: -35.1 ps)
tap balance on the global      549 s      taps from 622 to 830 ps before
route                                     the round, up to 8 buffers each
global route and repair        2,044 s    -69.9 ps, TNS -34.5 ns, 1,079
                                          endpoints (runs/18: -47.8 ps,
                                          TNS -2.03 ns, 92 endpoints);
                                          overflow 1 gcell on M4
detailed route                 3,158 s    0 violations
ECO                            489 s      routed -75.4 ps (TNS -32.3 ns),
                                          after tap balance and sizing
                                          -33.4 ps, after useful skew -10.3
                                          ps (TNS -0.20 ns)
ECO route                      2,082 s    0 violations, one attempt, 962
                                          nets cleared before it
final                          138 s      -33.8 ps, TNS -0.52 ns; hold -1.5
                                          ps at FF (TNS -5.8 ps)
=============================  =========  ===================================

The ECO moved the taps by -2 to +6 delay buffers toward a mean of 788.1 ps
(``clk_tap_south_4`` +6 from 634.9 ps, the west taps -1 or -2), resized
736 cells for setup, gave 181 registers a clock delay buffer, split 56 long
routed wires and added 502 hold buffers (103 in runs/18). The worst setup
paths after it are ``lb_data[127]`` into the pilot table (-10.3 ps), the
family that missed in runs/18. Before the hold buffers, hold at FF read
-21.6 ps in the matrix product's ``combined_q``.

The worst paths after the clock tree are a scan input into the first
beam-weight stage (-6.3 ps) and ``lb_data[122]`` into ``cal_error`` and the
pilot table (-1.3 ps and less). No path of the write-back is among them.


The global route stage misses by far more than in runs/18, and the cause is
the clock, not the write-back. The tap balance routes the design globally
and reads the taps' arrivals on those wires: the east half of the trunk
came out slow there (taps of columns 4 to 7 at 684 to 830 ps against 622 to
643 ps in the west, ``clk_tap_south_4`` the latest), and the round gave the
west taps up to eight delay buffers to meet it. The next stage routes again
from scratch, and on its wires the east half is the fast one
(``clk_tap_south_4`` 678 ps, ``clk_tap_north_0`` 847 ps). Its worst paths
start at ``u_engine.corr_read_group_q``, clocked at 842.7 ps, and end in
the smoothing stage, clocked at 675.3 ps, 167 ps of skew against them. The ECO stage balances the taps again on
the extracted wires and can take the last buffers out of a tap's chain.

The ECO route cleared 962 nets whose M2 wire meets an M2 pin away from its
access points (runs/19) and routed in one attempt with no violation, where
runs/16 and runs/18 each stopped once on DRT-1231.

The final stage's own report, on the routed and extracted design::

    setup_SS_wns_ps -33.8
    setup_SS_tns_ps -524.8
    hold_FF_wns_ps -1.5

    Startpoint: lb_data[123] (input port clocked by clk)
    Endpoint: u_engine.upd_pilot[118]$_SDFFE_PN0P_
                          789.6  789.6   clock network delay (propagated)
                          490.0 1279.6 v input external delay
        46   67.6   58.1   40.8 1483.5 v place27052/Y (BUFx12_ASAP7_75t_SL)
                          701.8 1605.8   clock network delay (propagated)
                                 -33.8   slack (VIOLATED)

The loopback port's configuration decode into the pilot table is again the
worst path: the capture register's clock is 88 ps ahead of the port
reference, and 308 ps of decode and a 46-load buffer sit between the port
and the register. The hold misses are ``scan_en`` and ``scan_in[8]`` into
their first registers (-1.5 ps and less). The top's own clock spread is
98.6 ps at SS (695.2 to 793.8 ps over 10,607 sinks), against 67.7 ps for
the whole hierarchy in runs/18, from the taps that the two global routes
placed differently.

The layout after the ECO route is runs/img/top-route-20.png.

The top's sign-off reported these groups first::

    PASS  size         2 of 2 items passed, 38 s
    PASS  equiv        6 of 6 items passed, 132 s
    PASS  bench        12 of 12 items passed, 496 s
    FAIL  slack        33 of 36 items passed, 501 s
          fail hold/func/FF: -0.001059 ns (at least 0), scan_in[8] to
          u_tile4/scan_in[0]; 2 of 24734 endpoints miss
          fail hold/shift/FF: -0.001059 ns (at least 0), scan_in[8] to
          u_tile4/scan_in[0]; 2 of 24734 endpoints miss
          fail setup/func/SS: -0.033695 ns (at least 0), lb_data[123] to
          u_engine.upd_pilot[118]$_SDFFE_PN0P_/D; 52 of 24734 endpoints
          miss, by 0.5215 ns in all
    PASS  coverage     3 of 3 items passed, 533 s
    PASS  mutants      2 of 2 items passed, 950 s
    PASS  lvs          7 of 7 items passed, 738 s

Lock, placement, design, structure, crossings, grid, macros, parasitics,
electrical, corners, power, exceptions, clocks, constrained, sdc, IR drop,
gate-level simulation, routing and rtl passed as well. The project's scan
shift through all 20 chains (40,039 flops) and the four-state reset
simulation passed on the final netlists. Flat timing ended::

    FAIL flat-timing: timing flat func SS: setup WNS -33.4 ps, TNS -509.6 ps
    on 53 endpoints; timing flat func FF: setup WNS 116.2 ps, hold WNS 0.3
    ps; timing flat shift SS: setup WNS 3355.1 ps, hold WNS 16.4 ps; timing
    flat shift FF: setup WNS 4365.2 ps

with ``lb_data[123]`` into the pilot table as its worst path, and the port
reference at ``u_cdl0.wdata_q[10]``. Its hold passes where the top's own
sign-off misses by 1.1 ps on ``scan_in[8]``. signoff/pending holds the
three slack misses and the flat-timing miss with these figures.

=====================  ==============  ==============
figure                 runs/18         this run
=====================  ==============  ==============
top setup at SS        -11.7 ps, 5     -33.7 ps, 52
(sign-off)             endpoints       endpoints
top hold at FF         +1.7 ps         -1.1 ps, 2
(sign-off)                             endpoints
ECO route attempts     2               1
=====================  ==============  ==============

The project's other checks passed::

    PASS hier-skew: skew flat func SS: skew 64.0 ps on timed paths,
    insertion 636.0 to 793.8 ps; ... FF: skew 40.0 ps
    PASS vt-share: xpc_tile SLVT share: 15.75% of 38934 logic cells ...;
    xpc_top SLVT share: 6.53% of 68137 logic cells
    PASS tile-util: tile utilization: start 57.97% ..., final 72.07%

The top's own spread of 98.6 ps at the final stage is over all its sinks;
on timed paths across the hierarchy the skew is 64.0 ps.

The top's sign-off ended with DRC passing too::

    SIGNOFF FAIL xpc_top (not signed off): 28 passed; failed: slack; not
    applicable: frozen, antenna, rebuilt, faults, record

It read signoff/pending as it stood when it started, with runs/18's rows,
so the hold misses were not on the list; with the rows now committed the
same figures would read as open.
