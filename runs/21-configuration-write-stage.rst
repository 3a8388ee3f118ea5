make signoff with the configuration writes a cycle later
=========================================================

The top's sign-off of runs/20 missed setup at SS by 33.7 ps on 52 endpoints,
all but one of them ``lb_data`` into the mask and pilot registers, and hold
at FF by 1.1 ps on ``scan_in[8]`` into tile 4. Three changes went into one
new layout of the top (the tile's inputs did not change):

- The address decode of a configuration beat (three OR gates from
  ``lb_data[127:120]``) and a 46-load enable buffer sat between the loopback
  port, whose budget leaves 414 ps of the period, and the 80 mask and pilot
  registers. ``xpc_lb_rx`` now registers the three write strobes and writes
  the registers one cycle later from the beat's copy in ``cap_wdata_q``.
  The engine takes the mask and pilots only when an update starts, at least
  1,025 cycles after a configuration packet ahead of it, so nothing changes
  at the ports. ``CTRL`` is still written at once.
- The tap balance on the global route raised the early groups toward the
  latest one. In runs/20 its route put the east half of the trunk 60 to 200
  ps late, the round gave the west taps up to eight buffers each, and the
  next stage's route from scratch put the east half early, which left
  that stage at -69.9 ps. The round now raises the early groups to the
  median group only.
- The ECO's hold margin went from 4 to 8 ps, since runs/20's final stage
  read -1.5 ps at FF after the ECO had repaired hold to 4 ps.

``make -j2 signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record THREADS=14`` was
started on commit 94ef0ca. During the detailed route the make process alone
was stopped and, once the route had written its stamp, started again as
``make -j3 signoff SIGNOFF_JOBS=8 ...`` to give the sign-off more cores. No
stage input changed between the two, so every finished stage read as up to
date. Commit 1fdd52e, on which the later stages ran, adds only
doc/integration.rst and README text to 94ef0ca.

Before the layout, ``signoff run signoff/xpc_top.toml --only
lock,design,bench,coverage,mutants`` passed on the new RTL (mutants 100% of
the sample, 664 s), and CI passed on 1fdd52e (6 passed, 13 min 5 s).

Top
---

The top synthesized to 51,674 cells (runs/20: 51,784).

=============================  =========  ===================================
stage                          time       figures (flow's own, SS)
=============================  =========  ===================================
global placement               2,822 s
detailed placement             170 s      -2.8 ps with ideal clocks
                                          (runs/20: +0.9 ps), 84,655 cells
clock tree and repair          704 s      -5.5 ps, TNS -16.1 ps, hold +6.9
                                          ps at FF (runs/20: -6.3 ps)
tap balance on the global      647 s      taps from 641 to 739 ps before
route                                     the round, median 690 ps, 0 to 2
                                          buffers each
global route and repair        4,161 s    taps from 688 to 716 ps on this
                                          route (runs/20: 678 to 847 ps);
                                          -123.4 ps, TNS -6.48 ns (runs/20:
                                          -69.9 ps, TNS -34.5 ns); no
                                          overflow on the first route
detailed route                 3,125 s    0 violations
ECO                            475 s      routed -53.1 ps (TNS -2.75 ns;
                                          runs/20: -75.4 ps, TNS -32.3 ns),
                                          after sizing -38.1 ps, after
                                          useful skew +3.9 ps (TNS 0)
=============================  =========  ===================================

This time the balance's own route put the west half of the trunk late (the
west taps at 689 to 739 ps, the east taps at 641 to 660 ps), the opposite
of runs/20. Raised to the median only, the groups came out within 29 ps of
each other on the next stage's route, where runs/20's came out 170 ps apart.
The global route stage's worst paths start at one register,
``u_engine.corr_read_group_q[2][0]``, whose 18-load buffer took 268 ps on
its global-route wire, and end in the smoothing stage. The worst paths of
runs/20's stage started at the same register, and the ECO sized them away
again.

The ECO resized 644 cells for setup, gave 89 registers a clock delay buffer,
split 47 long routed wires and added 456 hold buffers. It found 2 hold
endpoints without a pin on which setup could afford a buffer. The worst
setup paths after it run from the inverter's cycle counter
(``u_engine.u_invert.cycle_q[4]``) into its multiplier's operands (+3.9 ps).
The first ECO route stopped after 34 minutes on DRT-1231 at
``u_cap2.wdata_q[97]/D``, although 956 nets had been cleared before it as in
runs/20, and the second attempt cleared that pin's net as well.

=============================  =========  ===================================
stage                          time       figures (flow's own, SS)
=============================  =========  ===================================
ECO route                      4,435 s    0 violations, second attempt
                                          (the first stopped on DRT-1231)
final                          172 s      +2.5 ps, TNS 0; hold -3.3 ps at
                                          FF (TNS -6.4 ps)
=============================  =========  ===================================

The final stage's own report, on the routed and extracted design::

    setup_SS_wns_ps 2.5
    setup_SS_tns_ps 0.0
    hold_FF_wns_ps -3.3
    hold_FF_tns_ps -6.4

    Startpoint: u_engine.u_invert.cycle_q[4]$_SDFF_PN0_
    Endpoint: u_engine.u_invert.inv_combined_q[10]$_DFFE_PP_
                                   2.5   slack (MET)

    Startpoint: scan_in[6] (input port clocked by clk)
    Endpoint: u_tile3 (rising edge-triggered flip-flop clocked by clk)
                          367.9  367.9   clock network delay (propagated)
         1    3.6   12.2   13.2  381.7 v input33414/Y (BUFx2_ASAP7_75t_L)
                          264.1  264.1   clock network delay (propagated)
                          114.6  386.7   library hold time
                                  -3.2   slack (VIOLATED)

No ``lb_data`` path is among the worst. The other hold miss at FF is the
scan path from ``u_cdl3.wdata_q[92]`` into the scan input of
``u_cul2.wdata_q[91]`` (-3.3 ps) through ``eco_wire_140247``, a repeater of
the ECO's wire split. The hold repair gives no buffer to a pin in the fanin
or fanout of such a repeater (runs/17), so this endpoint was one of the two
that it reported without an affordable pin. A scan input's setup matters
only in shift mode, at 10 ns, so that rule need not cover scan inputs. The
``scan_in`` paths into the tiles have no logic, and the tiles' clock pins
plus their own insertion run about 11 ps behind the port reference at FF,
so they are the first hold paths that the ECO route moves, as in runs/20.
The top's own clock spread is 72.6 ps at SS (599.5 to 672.2 ps over 10,610
sinks; runs/20: 98.6 ps). The layout after the ECO route is
runs/img/top-route-21.png.

Hand-off constraints
--------------------

``make handoff`` ran its SDC stages for the first time in a full build. The
top's functional and shift SDC, copied with the routed netlist, SPEF and the
tile's SS view into an empty folder and read by plain OpenSTA with the kit's
SS views, gave a worst setup slack of +2.48 ps in ``func`` (the final stage:
+2.5 ps) and wrote the same constraints back, apart from the SRAM derate,
which the hand-off file holds three times (once for each corner library of
its session) and the read-back once.

Sign-off
--------

The tile's sign-off gave runs/20's figures again (its inputs did not
change)::

    SIGNOFF PASS xpc_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

The top's sign-off, with 8 cores, reported::

    PASS  size         2 of 2 items passed, 37 s
    PASS  equiv        6 of 6 items passed, 137 s
    PASS  bench        12 of 12 items passed, 370 s
    FAIL  slack        34 of 37 items passed, 391 s
          fail pending/setup/func/SS: nothing fails under the pending row
          xpc_top:slack:setup/func/SS: remove the row
          fail hold/func/FF: -0.004687 ns (at least 0), scan_in[6] to
          u_tile3/scan_in[0]; 3 of 24740 endpoints miss, by 0.008765 ns
          in all
          fail hold/shift/FF: (the same)
    PASS  gatesim      18 of 18 items passed, 745 s
    PASS  lvs          7 of 7 items passed, 797 s
    PASS  ir           2 of 2 items passed, 1387 s
    PASS  routing      6 of 6 items passed, 2214 s
    PASS  mutants      2 of 2 items passed, 2338 s

Setup at SS passes with +2.5 ps (``u_engine.u_invert.cycle_q[4]`` into
``inv_combined_q[10]``), and the pending row for it, written from runs/20,
now fails because nothing fails under it. The three hold endpoints at FF
are, from sign-off's own tables:

=====================================  ==================================  =========
endpoint                               startpoint                          slack
=====================================  ==================================  =========
``u_tile3/scan_in[0]``                 ``scan_in[6]``                      -4.7 ps
``u_cul2.wdata_q[91]`` scan input      ``u_cdl3.wdata_q[92]``              -3.3 ps
``u_tile1/scan_in[1]``                 ``scan_in[3]``                      -0.8 ps
=====================================  ==================================  =========

Placement, crossings, structure, design, grid, parasitics, electrical,
corners, coverage, power, exceptions, constrained, clocks, sdc, macros and
rtl passed as well, and DRC last (3,381 s)::

    SIGNOFF FAIL xpc_top (not signed off): 28 passed; failed: slack; not
    applicable: frozen, antenna, rebuilt, faults, record

Power at the workload was 190.3 mW (runs/20: 190.7 mW). It read
signoff/pending as it stood at its start, with runs/20's rows, hence the
stale setup row's failure. signoff/pending now holds the two hold rows and the
flat-timing row with these figures, and no setup row.

The project's checks on the final netlists::

    FAIL flat-timing: timing flat func SS: setup WNS 2.5 ps, hold WNS
    19.1 ps; timing flat func FF: hold WNS -4.0 ps, TNS -7.4 ps on 3
    endpoints; timing flat shift SS: setup WNS 3128.4 ps, hold WNS 19.1
    ps; timing flat shift FF: hold WNS -4.0 ps, TNS -7.4 ps on 3 endpoints
    PASS hier-skew: skew flat func SS: skew 64.7 ps on timed paths,
    insertion 512.3 to 672.2 ps; ... FF: skew 47.5 ps
    PASS vt-share: xpc_tile SLVT share: 15.75% ...; xpc_top SLVT share:
    5.03% of 68127 logic cells
    PASS tile-util: tile utilization: start 57.97% ..., final 72.07%

Scan shift through all 20 chains and the four-state reset simulation
passed. Flat timing's hold misses are the same three paths (into the tiles'
first scan registers).

=====================  ==============  ==============
figure                 runs/20         this run
=====================  ==============  ==============
top setup at SS        -33.7 ps, 52    +2.5 ps
(sign-off)             endpoints
top hold at FF         -1.1 ps, 2      -4.7 ps, 3
(sign-off)             endpoints       endpoints
routed, before ECO     -75.4 ps, TNS   -53.1 ps, TNS
                       -32.3 ns        -2.75 ns
taps on the global     678 to 847 ps   688 to 716 ps
route stage's route
ECO route attempts     1               2
=====================  ==============  ==============

Not done here: a hold ECO on the routed database for the three endpoints.
Each can take a buffer. The tile scan inputs have no logic and only the
scan budget to meet, and the scan path's setup counts only in shift mode,
at 10 ns. The ECO's rule that keeps hold buffers away from its new
repeaters can leave out scan inputs for that reason.
