make signoff in one run
=======================

This record covers one ``make -j2 signoff THREADS=8`` run, started on
commit b40a461 in the build folder of runs/08 (commit 66d4e69). Commit
9afce7a changed only flow/top_eco.tcl, before the run reached that stage,
so every stage of the run read the files of 9afce7a: the stages are judged
by the content of their inputs, and each stage's hash was taken when the
stage started. Its figures are those of commit 9afce7a.

What the run redid:

- Tile: nothing. Its inputs are unchanged since commit 66d4e69, so its
  stages were up to date, and its sign-off run was made again, beside the
  top's build.
- Top: every stage from the floorplan on, since commit 04dd637 holds the
  middle channel's rows to 20% density, commit b40a461 leaves hold to the
  ECO stage, and commit 9afce7a adds a setup repair by sizing to that stage.

Tile sign-off
-------------

``signoff run signoff/xpc_tile.toml -j 6`` (signoff 1.6d) ended::

   SIGNOFF PASS xpc_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults

with the figures of runs/04 and runs/08 (setup +19.5 ps, hold +5.6 ps).

Top stages
----------

=================================  ======================================
stage (8 threads)                  time, figures (SS unless named)
=================================  ======================================
floorplan, power grid              8 s, 141 s
global placement                   589 s (711 s in runs/08)
detailed placement, stitch         94 s, 4 s
clock trunk and tree               522 s; setup -82.1 ps (-38.0 ns)
                                   before repair, -20.4 ps after
balance on the global route        389 s; no gcell over capacity
                                   (1,061,823 um); before repair
                                   -157.8 ps
global route and repair            1,176 s (4,268 s in runs/08); no gcell
                                   over capacity; -135.0 ps before
                                   repair, -46.2 ps after (-2.19 ns),
                                   hold -20.6 ps at SS, -34.7 ps at FF
                                   (left to the ECO)
detailed route                     3,937 s, 0 violations (19,600 after
                                   the first pass), 27.3 GB peak;
                                   956,555 um, 671,082 vias
extraction                         78 s; setup -157.9 ps (-5.65 ns),
                                   hold -7.1 ps at SS, -22.7 ps at FF
ECO                                199 s; see below
ECO route                          4,169 s: the first attempt stopped
                                   after 17 minutes on DRT-1231 (the
                                   scan enable pin of
                                   ``ram_rdata[303]``); the second ended
                                   with 0 violations (9,103 after its
                                   first pass) in 42 minutes, 26.9 GB
                                   peak
final, GDS, views                  134 s, 26 s, abstract and Liberty of
                                   each corner in a session of its own
                                   (35 to 41 s each)
flow's extraction, final           setup -101.9 ps (-12.9 ns) at SS,
                                   +65.5 ps at FF; hold +16.6 ps at SS,
                                   +1.3 ps at FF; 71 pins over the 320 ps
                                   slew limit (worst 540.9 ps, the input
                                   of a placement buffer)
=================================  ======================================

With the middle channel held to 20% density, the global route of every
stage had no gcell over capacity, where runs/08 had 18 to 22 at the
channel's mouth, and setup after the global route stage's repair was
-46.2 ps (-2.19 ns on its endpoints) against -138.2 ps (-28.7 ns).

The worst path after the global route stage's repair runs inside the
engine's inverse stage (``u_engine.u_invert.re_sum_q[3]`` to
``u_invert.u_cmul.u_im.a[3]``): 818 ps of logic, a chain of OA31 cells,
launched at 691.6 ps of clock and captured at 591.7 ps. The 100 ps between
them is mostly the 5% derate on about 650 ps of insertion delay, less
27.8 ps of common path. Of the 144 failing endpoints on that route, 140
are in the engine (88 of them in ``u_invert``) and 4 in the output feeder
(read by a scratch script on the stage's database).

After detailed routing and extraction the worst path is a tile's output
into the output feeder (``u_tile7/out_data[21]`` to
``u_feeder_out.col1_data_q[21]``, -157.9 ps): 771 ps from the tile's pin
to the register, through an OR4 (273 ps with its input wire), an OR5 and
two pairs of repeaters.

ECO stage
---------

On the extracted route the stage balanced the taps (target 658.1 ps; seven
taps one delay buffer out, one tap one in), took out 1 of 5 hold buffers on
near-critical setup paths, and then repaired setup by sizing alone:

   [INFO RSZ-0051] Resized 546 instances: 510 up, 0 up match, 0 down, 36 VT

(357 cells in all changed master), which took the worst slack from
-131.9 ps after the tap balance to -75.0 ps, and the failing endpoints from
445 to 336. The hold repair then added 161 buffers, and 330 drivers were
given the next drive strength for slew.

Flow's extraction before and after the ECO (SS):

=================================  ==================  ==================
figure                             after routing       after the ECO
=================================  ==================  ==================
setup                              -157.9 ps           -101.9 ps
                                   (-5.65 ns)          (-12.9 ns)
hold at SS / FF                    -7.1 / -22.7 ps     +16.6 / +1.3 ps
=================================  ==================  ==================

By these figures the ECO took 56 ps off the worst miss but more than
doubled the total. Scratch reads of both databases with their SPEF
(failing endpoints at SS, by module) show where:

=================================  ==================  ==================
module                             after routing       after the ECO
=================================  ==================  ==================
``u_feeder_in``                    128, -3.54 ns       128, -10.48 ns
``u_feeder_out``                   65, -1.45 ns        24, -0.61 ns
``u_engine``                       52, -0.42 ns        153, -1.81 ns
=================================  ==================  ==================

On the input feeder's worst path (``smp_in_valid`` into
``u_feeder_in.in_data_q[96]``) the capture clock stayed at 570 ps, but the
port's reference, which the SDC takes at the registers' mean arrival
(``at_mean_arrival``), read 668.6 ps after the ECO against 640.7 ps
before, although the flow's mean register arrival fell from 620.2 to
611.9 ps with the tap balance. The ECO stage, the final stage's report
and these scratch reads all source the SDC before they read the SPEF, so
the reference pin is chosen before the routed wires are known. The data
path itself grew by 31 ps, 15 of it on one rerouted wire
(``rebuffer27813`` to ``place23143``, 23.4 to 28.9 fF) and the rest on
loads that the sizing had made larger.

A scratch run of the ECO stage on the same routed database, with the SDC
sourced again after the SPEF (flow/top_eco.tcl as committed, plus one
``read_constraints`` line), reads the routed database at -157.9 ps and
-8.97 ns at SS, not -5.65 ns; its sizing then gave -72.0 ps and -7.38 ns
(523 cells resized, 328 changed master). Sign-off reads the final
database at -93.2 ps and -9.08 ns. So most of the rise in total above is
the flow choosing its reference pin without the wires, not the ECO's
edits; the stage as committed judges its port paths on a reference that
sign-off does not use. That scratch run was not routed.

Sign-off
--------

``signoff run signoff/xpc_top.toml -j 6`` (signoff 1.6d), as make signoff
runs it, read the final database and the GDS with the tile merged, after
the tile's run in the same make run had judged that tile GDS. It ended::

   SIGNOFF FAIL xpc_top (not signed off): 26 passed; failed: rtl, slack,
   record; open: electrical; not applicable: frozen, antenna, rebuilt,
   faults

and make signoff ended ``signoff: failed: xpc_top flat-timing``. The slack
and rtl checks failed, rather than staying open, because signoff/pending
still held the rows of runs/08 and runs/06: no row for the new hold
misses, and rows for setup at TT and FF and for the rtl macros item that
no longer fail. The record check failed because runs/signoff.csv held the
top's figures of runs/06; make signoff does not pass --record.

=========================  ==================================================
check                      result
=========================  ==================================================
setup at SS                -93.2 ps, 214 of 23,862 endpoints (-9.08 ns)
setup at TT / FF           pass (the pending rows of runs/08 were removed)
output setup at SS         -25.5 ps on 4 endpoints (-59.5 ps),
                           ``u_tile2/scan_out[1]`` to ``scan_out[5]``
hold                       -9.1 ps at FF on 7 endpoints (-22.4 ps), -3.7 ps
                           at TT on 1, ``lb_valid`` into
                           ``u_lb_rx.state_q[2]``, in both modes
slew over 320 ps           71 pins at SS (worst 540.9 ps, ``place25045/A``),
                           49 at TT, 46 at FF
clocks                     10 of 10 items pass (port skew included)
rtl                        27 of 10,427 registers' next states differ from
                           the RTL, all through registers without a
                           partner: the RTL's ``u_engine.u_invert.seed_q[14]``
                           and the netlist's ``_85752_`` and ``_85753_``;
                           the macros row of runs/06 no longer fails
routing, lvs               pass (6 and 7 items); LVS traces metal to the
                           cells' pins, since the kit has no LVS deck
drc                        0 violations on 287 of 1,431 windows (the
                           deck's sample), 386,932 markers in 16 rules that
                           stock blocks break too, not judged; the GDS
                           holds every wire, via, pin and cell of the
                           database
power, ir                  pass: 184.2 mW at TT on the workload run (each
                           tile counted with its own run's 7.81 mW); IR
                           drop 0.39% on VDD, 0.46% on VSS (at most 2%)
levels, goals              pass: the tile's run in this make run judged
                           this tile GDS
bench, coverage, mutants   pass (12, 3 and 2 items)
gatesim                    18 of 18 pass on the synthesized and final
                           netlists
=========================  ==================================================

The worst setup path at SS, from sign-off's report::

   0.3971 ^ u_tile4/clk (xpc_tile)                 clock 397.1 ps
   0.7882 v u_tile4/out_data[47] (xpc_tile)        391.1 ps in the tile
   0.8207 v place25351/Y (BUFx4f_ASAP7_75t_L)
   1.0550 v place25350/Y (BUFx12f_ASAP7_75t_L)     234.3 ps, with its wire
   1.1097 v _56283_/Y (OR4x1_ASAP7_75t_SL)
   1.1371 v place24463/Y (BUFx6f_ASAP7_75t_SL)
   1.1785 v place24462/Y (BUFx12f_ASAP7_75t_SL)
   1.2535 v _56284_/Y (OR5x1_ASAP7_75t_SL)
   1.2858 v place24234/Y (BUFx24_ASAP7_75t_SL)
   1.4924 v place24232/Y (BUFx12f_ASAP7_75t_SL)     206.6 ps, with its wire
   1.5279 v u_feeder_out.col1_data_q[47]$_DFFE_PN_/D
   required 1.4347 (capture clock 1.4702 under the south tap of column 3)

The tile's outputs reach the output feeder's column registers through an
OR tree across the columns, and two of its wires cost over 200 ps each.
The next paths are the same tree from tile 7 (-89.2 and -82.6 ps) and
``smp_in_valid`` into the input feeder (-82.2 ps).

With signoff/pending carrying this run's figures, a second run on the same
database, ``signoff run signoff/xpc_top.toml --record -j 14`` (28
minutes), gave the same figures to the digit and ended::

   SIGNOFF OPEN xpc_top (not signed off): 26 passed; open: rtl, slack,
   electrical; not applicable: frozen, antenna, rebuilt, faults, record

and wrote the top's figures to runs/signoff.csv (setup -93.2 ps, hold
-9.1 ps, 184.2 mW, 956,879 um of wire, 50,594 synthesized cells).

Project checks
--------------

Run by make signoff beside the top's sign-off run, on the final netlists
and SPEF of both levels:

=========================  ==================================================
check                      result
=========================  ==================================================
scan shift, tile           PASS: 2 of 2 chains, 3,679 flops (Verilator, 54 s)
scan shift, top            PASS: 20 of 20 chains, 39,603 flops (472 s)
four-state reset           PASS: 6 control outputs known over 400 cycles
                           after a 4-cycle reset (Icarus, 159 s)
flat timing                FAIL: setup -114.7 ps at SS on 625 endpoints
                           (-25.9 ns); hold -9.1 ps at FF on 7 endpoints
                           (-22.3 ps) in function mode, -9.2 ps in shift
                           mode; shift setup +2,395 ps
skew across the hierarchy  PASS: 48.3 ps at SS on timed paths (insertion
                           509.0 to 660.6 ps), 46.2 at TT, 46.0 at FF
SLVT share                 PASS: tile 15.31% of 38,965 logic cells, top
                           6.85% of 58,882
tile utilization           PASS: 57.97% at the start, 72.10% final (24.4%
                           growth)
=========================  ==================================================

The flat run's worst path is the tap broadcast into tile 0
(``tap_data[65]`` into ``u_tile0/u_taps.fir_set[65]``). Its comparison
with the top's own timing reads the tap broadcast 166 ps worse flat than
through the tile's Liberty view (-114.7 against +51.5 ps), the frame and
direction broadcasts 36 and 48 ps worse, and the paths inside the tiles
the same (+23.4 ps setup, +23.1 ps hold). So the top is built against a
tile view that hides the broadcast's misses; on a trial clock tree the gap
had been 59 ps.

Misses and what they call for
-----------------------------

Each miss is in signoff/pending with its figure. Not tried in this run:

- The output feeder's OR tree and the input feeder's enable: the long
  wires of its repair buffers (over 200 ps each) on the layers that the
  router gave them; a layer assignment to M5 to M7 for those nets, or the
  feeder registers' clock moved later within the 45.2 ps that port skew
  allows (the input feeder's capture clock reads 570 ps against a port
  reference of 668.6 ps at SS, with the derates).
- The ECO stage: source the SDC again after reading the SPEF, so that its
  port budgets are those that sign-off reads; judge the tap
  balance by slack rather than by arrival alone; keep new wires of the
  sized cells' nets as short as the old ones.
- The tile's broadcast pins: a view that carries the tile's clock tree to
  those registers, or broadcast registers that sit nearer the pins.
- Hold on ``lb_valid`` into ``u_lb_rx.state_q[2]``: 9.1 ps at FF, from an
  input whose minimum delay is 0 ps. The ECO works to a 4 ps hold margin
  on the flow's extraction, which read +1.3 ps at FF after it; sign-off's
  extraction reads these 7 endpoints below zero.
- The slew pins: the inputs of repair buffers at the ends of long wires,
  whose drivers already have the largest drive of their family.
- The rtl check: the synthesized netlist has no register named
  ``u_engine.u_invert.seed_q[14]`` and two unnamed ones (``_85752_``,
  ``_85753_``); synthesis repeats that netlist exactly (run again here and
  compared). A keep on that register, or a [[retimed]] entry once it is
  known what synthesis did with it.

Time
----

``make -j2 signoff THREADS=8`` ran from 03:10 to 07:20 (4 hours 10
minutes): the top's stages took 3 hours 12 minutes, the tile's sign-off
run 13 minutes beside them, and the top's sign-off run 58 minutes (drc 57
of them, at 6 cores), with the project's checks beside it (38 minutes).
From an empty build the tile's stages add about 45 minutes (runs/08).
The global route stage took 20 minutes against 71 in runs/08, with no
hold repair and no overflow; the ECO route's first attempt lost 17
minutes to DRT-1231.

The top's sign-off run left 9 of the 15 cores idle once the project's
checks had ended: SIGNOFF_JOBS could be raised for the top.
