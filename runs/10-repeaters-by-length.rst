Repeaters by length, and the ECO on the routed port reference
=============================================================

This record covers the top's rebuild from detailed placement on the files
of commit 3eebe0f (``make top-gds top-abstract THREADS=8``, 10:36 to
about 14:30), and one ``make -j2 signoff -o signoff-step-xpc_tile
SIGNOFF_JOBS=12`` run on that build. The tile's stages were up to date,
and its sign-off run was made beside the top's build on the same files
(``make signoff-step-xpc_tile SIGNOFF_JOBS=6``), so the make signoff run
was told to take that step as made.

Cause
-----

In runs/09 the worst setup paths and most slew misses were long wires
with a single repeater. The tile output ``u_tile4/out_data[47]`` reached
the output feeder through 235 um of M3 (``place25351`` to ``place25350``,
39.9 fF) and 215 um of M5 (``place24234`` to ``place24232``, 48.3 fF).
The global route estimated the second at 262 ps of slew and 87 ps of wire
delay; after detailed routing and extraction it was 435 ps and 144 ps.
The tile output path lost 110 ps between the two, and the tap broadcast
into tile 0 lost 550 ps on one such wire in flat timing (``place24967``,
68.5 fF). The resizer repairs by slew alone, and a wire just under the
limit on the global route's estimate goes over it once routed.

The ECO stage also sourced the SDC before it read the SPEF, so the port
budgets counted from a reference register chosen without the routed
wires (runs/09).

Fix
---

- flow/top_dplace.tcl and flow/top_global_route.tcl: the top's
  ``repair_design`` keeps every wire under 130 um and every slew 20% under
  the limit (``TOP_MAX_WIRE``, ``TOP_SLEW_MARGIN`` in flow/top.mk). The
  resizer gives 151 um as its shortest useful spacing on its own wire
  model (RSZ-0065); the extracted wires carry about 23% more capacitance,
  which gives 130 um (doc/plan.rst, Budgets).
- flow/top_eco.tcl: the SDC is read again after the SPEF and after the
  tap balance.
- signoff/xpc_top.toml: ``[[retimed]]`` for the seed register's top bit,
  which synthesis ties to 1 since every entry of the seed table has bit 14
  set, and for the loopback receiver's state register, which synthesis
  recodes one-hot.

The stages::

   3_2_place   121 s   [INFO RSZ-0038] Inserted 1584 buffers in 1122 nets.
                       [INFO RSZ-0037] Found 604 long wires. (after setup repair)
   4_1_cts     546 s   setup -95.9 ps before repair, -18.4 ps after
   4_2_balance 554 s   setup -201.7 ps before the global route stage's repair
   5_1_grt    2598 s   no gcell over capacity on the first route;
                       [INFO RSZ-0038] Inserted 1033 buffers in 974 nets.
                       setup -144.7 ps, -1.72 ns after repair
   5_2_route  3824 s   0 violations (20,234 after the first pass),
                       964,246 um, 693,657 vias, 27.1 GB peak
   5_3_eco     187 s   setup -129.0 ps, -1.75 ns on the extracted route;
                       sizing 576 cells (385 changed), -23.5 ps, -0.16 ns;
                       260 hold buffers; 21 drivers resized for slew
   5_4_eco_route 2460 s  first attempt stopped on DRT-1231
                       (u_feeder_in.in_data_q[64]/SE), second 0 violations

Figures before and after (SS unless named):

==============================  ======================  ======================
figure                          runs/09 (9afce7a)       this run (3eebe0f)
==============================  ======================  ======================
global route, after repair      -46.2 ps, -2.19 ns      -144.7 ps, -1.72 ns
extracted route, before ECO     -157.9 ps, -8.97 ns     -129.0 ps, -1.75 ns
                                (SDC after SPEF)
sign-off setup                  -93.2 ps on 214,        -38.5 ps on 37,
                                -9.08 ns                -0.26 ns
sign-off output setup           -25.5 ps on 4           -4.4 ps on 1
sign-off hold at FF             -9.1 ps on 7            -8.1 ps on 8
                                                        (-25.8 ps)
sign-off slew over 320 ps       71 pins at SS           8 pins at SS
sign-off rtl                    fails (27 registers)    passes
==============================  ======================  ======================

The global route stage's worst figure is worse than in runs/09 and its
total is better. Its worst paths are two bits of the beam-weight bus
(``bw_in_data[196]`` into ``bw_mid_data[196]``, -144.7 ps) whose buffer
``wire33441`` drives 51.4 fF into ``place26600`` with a slew of 691 ps.
The two incremental routes after the repairs ended with GRT-0115
(congestion) warnings, and those nets took a long detour that the
length repair had not seen, since it runs before the incremental route.
That net keeps its long wire through detailed routing: ``place26600/A``
is the second worst slew pin at sign-off (485 ps). The worst,
``place25057/A`` (535 ps), is on the tap broadcast (``tap_data[20]``),
at the end of a wire from ``wire33113``, another repeater of the same
repair; its route was not read. The build was not stopped at this stage, although its worst
path was over what we accept before detailed routing: it ran on to its
end unattended, and its figures below are what that gave.

Sign-off
--------

``signoff run signoff/xpc_top.toml -j 12`` (signoff 1.6d):

=========================  ==================================================
check                      result
=========================  ==================================================
setup at SS                -38.5 ps on 37 of 23,862 endpoints (-0.26 ns),
                           ``u_tile7/out_data[31]`` into
                           ``u_feeder_out.col1_data_q[31]``
output setup at SS         -4.4 ps on 1 endpoint, ``u_tile1/scan_out[1]`` to
                           ``scan_out[3]``
hold at FF                 -8.1 ps on 8 endpoints (-25.8 ps) in both modes,
                           ``u_engine.u_bcast.buffer_q[0][54]`` into
                           ``tap_data[54]``; TT passes
slew over 320 ps           8 pins at SS and TT, 6 at FF, worst
                           ``place25057/A`` 535.2 ps
rtl                        passes (7 items); 201 of 34,918 compare points
                           rest on random cycles
=========================  ==================================================

The run ended::

   SIGNOFF FAIL xpc_top (not signed off): 27 passed; failed: record;
   open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

The record check failed because runs/signoff.csv holds the figures of
runs/09: setup slack (-38.5 ps against -93.2 ps) and cell area (9,716.7
against 8,938 um2, 8.7% more, mostly the length repair's 2,600 repeaters
and the ECO's 260 hold buffers). A run with ``--record`` was not made on
this build. DRC (0 on the deck's windows; the GDS holds every wire, via,
pin and cell), LVS, power (186.3 mW at TT on the workload run), IR drop
(0.37% on VDD, 0.46% on VSS), clocks with port skew, bench, coverage,
mutants (survivor 107 as before) and gatesim pass.

Project checks of the same make run:

=========================  ==================================================
check                      result
=========================  ==================================================
scan-sim-tile, -top        pass (2 and 20 chains, 3,679 and 39,603 flops)
reset-sim                  pass
flat-timing                fails: setup -67.1 ps at SS on 202 endpoints
                           (-3.04 ns), against -114.7 ps and -25.9 ns in
                           runs/09; hold -8.1 ps at FF on 8 in both modes.
                           The tile's Liberty view now reads the tap
                           broadcast 35.4 ps better than flat timing, where
                           it read it 166.2 ps better
hier-skew                  pass: 61.6 ps at SS on timed paths (48.3 ps in
                           runs/09), insertion 502.8 to 663.6 ps
vt-share                   pass: tile 15.31%, top 7.59% of logic cells
tile-util                  pass (57.97% at start, 72.10% final)
=========================  ==================================================

Open after this run: the output feeder's OR tree (-38.5 ps), the hold of
the broadcast buffer into ``tap_data`` at FF, the slew at the ends of the
length repair's detoured wires, and the final stage's report, which still
reads the SDC before the SPEF (flow/finish.tcl is shared with the tile,
whose stages would all run again).
