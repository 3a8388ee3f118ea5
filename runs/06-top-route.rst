Top through detailed routing, GDS and a whole sign-off run
==========================================================

Commit 3b68fbb took the top from synthesis to GDS for the first time, with
``make top-gds top-abstract`` at 8 threads (views at 4), and ``signoff run
signoff/xpc_top.toml --record`` then ran every check on the result. The
tile is the routed tile of commit 6f59f07 (runs/04); its GDS was streamed
again by commit 6e51e0e, and its own sign-off run on that GDS and the RTL
of 47cc001 passed (26 checks, the figures of runs/04 unchanged).

The inverse's sums
------------------

After the clock tree of commit 068eb50 every failing setup path ran through
the inverse's three-term sums (``re_pp + im_pp + addend`` into the W scaling
and the y register), whose final adder was a ripple of 16 OA211 carries.
The synthesized netlist was timed with ideal clocks and no wires
(``report_checks`` on SS Liberty) for each synthesis setting:

============================================  =======  ==========  =========
setting                                       cells    WNS (ps)    TNS (ns)
============================================  =======  ==========  =========
ABC target 904 ps (the period)                47,699   -106.6      -5.95
ABC target 800 ps                             47,699   -23.4       -0.26
ABC target 700 ps (600 gave the same)         47,699   +17.1       0
700 ps, ``synth -noalumacc``                  47,973   -33.3       -2.44
700 ps, ``synth -arith_tree``                 47,869   +69.3       0
============================================  =======  ==========  =========

The three-term sums became ``$macc`` cells, whose final adder ABC could not
shorten; ``-arith_tree`` makes them carry-save trees with one adder that the
Kogge-Stone map serves. The top now synthesizes with both (TOP_ABC_TARGET,
TOP_SYNTH_ARGS); the tile's netlist is byte-identical. No RTL changed.

A trial run on the 700 ps netlist without ``-arith_tree`` (working tree of
this commit, not committed as such) went to GDS ahead of the real one and
tried the new stages: placed -10.9 ps, after the tree -41.4 ps, after global
route and repair -50.6 ps, and -57.3 ps extracted, all in the inverse. Its
detailed route ended with no violation in 61 minutes, at 26.3 GB peak.

Clock taps on routed wires
--------------------------

On global-route parasitics of commit 068eb50 the two south taps were clocked
at 752 and 782 ps against 651 to 688 ps for every other tap. Their inputs
ran from the trunk nodes straight across a tile on placement estimates, but
the global router took them down a 2.6 um plain channel and along the
feeder strip (about 250 um on M4 and M5). A south tap is now fed through two
BUFx12 repeaters, one at each end of the middle channel. A new stage,
``4_2_balance``, routes globally, adds one round of delay buffers ahead of
the early taps, and hands the database to ``5_1_grt``, which routes again;
adding the buffers inside an incremental route had stopped repair_design
with EST-0104. The tap means on the second global route of commit 3b68fbb
(flow/top_taps.tcl, reports/5_1_grt_taps.txt) lay between 678 and 717 ps,
the south tap of column 3 last.

Run on commit 3b68fbb
---------------------

==============================  =============================================
figure                          value
==============================  =============================================
synthesized cells               47,869 (90.1% LVT, 9.9% SLVT)
setup at SS, placed             +1.6 ps (ideal clocks)
after the tree                  setup +4.3 ps SS; hold +16.8 ps SS, +7.7 ps FF
registers after the tree        563 to 626 ps at SS (63.3 ps), mean 585.8 ps
tile clock pins after the tree  360 to 370 ps at SS
SRAM clock pins after the tree  517 to 526 ps at SS
global route                    no overflow (15.99% of resources)
after global route and repair   setup -17.2 ps SS (-326 ps TNS); hold -15.7 ps
                                FF (-88 ps), lb_data to cal_error and
                                lb_ready, whose clock came 82 ps after the
                                mean (RSZ-0064)
detailed route                  0 violations, 52 minutes, 26.8 GB peak
cells after routing             56,986 logic, 12,517 taps, 20 macros
                                (5.05% SLVT)
flow's extraction               setup -32.6 ps SS (-166 ps); hold -13.8 ps FF
                                (-169 ps); registers 591 to 684 ps at SS
stage times                     place 20 min, tree 5, balance 6, global
                                route and repair 39, detailed route 55
==============================  =============================================

Sign-off run
------------

``signoff run signoff/xpc_top.toml --record`` (signoff 1.6d, patience 4)
read the routed database of commit 3b68fbb and its GDS as streamed by commit
6e51e0e (no time stamps), after the tile's own run on that tile GDS had
passed (26 checks). It ended::

   SIGNOFF OPEN xpc_top (not signed off): 25 passed; open: rtl, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

=======================  ==================================================
figure                   value
=======================  ==================================================
setup at SS              -50.9 ps, 199 of 21,168 endpoints (-3.26 ns)
hold at FF / TT          -12.5 ps on 5 endpoints / -4.8 ps on 1
setup at TT / FF         +76.3 ps / +131.1 ps
clock latency, skew      621.6 ps mean at SS; 92.4 ps over the top's
                         registers; port skew 61.0 ps
clock slew               26.0 ps
routing                  0 opens, 0 shorts, 0 rule violations, 894,743 um
drc                      0 violations on 287 of 1,431 windows (the deck's
                         sample), 383,597 markers in 17 rules that stock
                         blocks break too, not judged
lvs                      0 opens or shorts of 60,139 nets, 956 ports labelled
power                    180.8 mW at TT on the workload run, 135.8 mW of it
                         the tiles' and SRAMs' (each tile its own run's)
IR drop                  0.36% VDD, 0.37% VSS (at most 2%)
bench, coverage          9 runs pass; 99.4% lines, 99.4% branches
mutants                  100% of 30, 95% of 20 in control (survivor 107)
gatesim                  18 runs pass on the synthesized and final netlists
levels                   PASS: the tile's run judged this tile GDS
=======================  ==================================================

An earlier whole run on the GDS as streamed by 3b68fbb gave the same checks
but failed levels: the tile's GDS had been streamed again, with a new date
in its header, after the tile's run. The GDS is now written without time
stamps.

The worst setup path at SS, from the sign-off report (data part)::

   0.3600  1.0193 v input external delay
   0.0050  1.0243 v smp_in_valid (in)
   0.0319  1.0562 v hold29623/Y (BUFx2_ASAP7_75t_R)
   0.0479  1.1041 v input25473/Y (BUFx2_ASAP7_75t_L)
   0.0725  1.1766 v _53543_/Y (AND2x2_ASAP7_75t_L)
   0.0591  1.2357 v place21604/Y (BUFx5_ASAP7_75t_L)       fanout 38
   0.0962  1.3319 v place21603/Y (BUFx10_ASAP7_75t_L)      fanout 89
   0.0951  1.4270 ^ _53659_/Y (NOR2x1_ASAP7_75t_L)
   0.0481  1.4751 ^ _53660_/Y (AO21x1_ASAP7_75t_L)
   0.0608  1.5359 ^ hold26275/Y (BUFx2_ASAP7_75t_R)
           1.5378   data arrival time (required 1.4869)

Where the misses come from:

- Setup, -50.9 ps at SS on 199 endpoints (-3.26 ns in all): ``smp_in_valid``
  to the input feeder's data registers. The input enables about 130
  registers through a BUFx5 and a BUFx10, and the south tap that clocks them
  arrives 18 ps before the tap of the port's reference register. Sign-off
  reads 18 ps more than the flow's own extraction here.
- Hold, -12.5 ps at FF on 5 endpoints: from the distribution register
  ``dist_data[125]`` to a skid register's scan input in the output feeder
  (the flow's worst, on ``lb_data`` into ``cal_error``, passes there).
- Clock port skew: 469 of 1,621 port registers lie more than 45.2 ps (5% of
  the period) from the mean, up to 61.0 ps at SS (the output feeder's skid
  registers, in the south groups). The local trees under the south taps
  spread the arrivals, and the routed register skew grew from 63 to 92 ps.
- Slew: 212 pins over 320 ps at SS (worst 441 ps, a placement buffer on a
  high-fanout net). No electrical repair runs after detailed routing.
- RTL: 1,138 registers' next states and 1,349 SRAM inputs are not proved
  equal to the RTL; 2,131 RTL registers (among them ``u_engine.slot_bin_q``)
  and 691 netlist registers found no partner, and the check then reads their
  fan-out as different. A check of the trial's final netlist, synthesized
  without ``-arith_tree``, gave the same picture (1,351 registers, 2,323
  without partner), so the cause is in synthesis's register naming or
  merging and was there before this commit. The bench passes on the
  synthesized and the final netlist (gatesim, 18 runs), and equiv proves the
  final netlist equal to the synthesized one.

Project checks on the same build
--------------------------------

Run with the make targets of flow/dft.mk and flow/hier.mk on the final
netlists, SPEF and databases of both levels:

==============  ======  ======================================================
check           result  figures
==============  ======  ======================================================
scan-sim-tile   PASS    2 of 2 chains, 3,679 flops (Verilator, 50 s)
scan-sim-top    PASS    20 of 20 chains, 38,256 flops, through the tiles
reset-sim       PASS    6 control outputs over 400 cycles after a 4-cycle
                        reset, both final netlists
hier-skew       PASS    65.5 ps at SS, 62.8 at TT, 61.1 at FF on timed paths;
                        insertion 496 to 684 ps at SS
vt-share        PASS    tile 15.31% of 38,965 logic cells, top 5.05% of 56,986
tile-util       PASS    57.97% at the start, 72.10% after routing
flat-timing     FAIL    setup -59.7 ps at SS on 261 endpoints (-5.45 ns);
                        hold -12.5 ps at FF on 5 endpoints; shift mode setup
                        +2005 ps, hold -12.5 ps at FF
==============  ======  ======================================================

Flat timing reads 9 ps more setup miss than sign-off's run on the tile's
Liberty views, on 62 more endpoints.

ECO on the routed database
--------------------------

A scripted ECO stage was tried on the trial's routed database (extraction,
read per corner, fill removed and placed cells locked, repair_timing, legal
placement of the new cells, incremental routing). With the global router's
guides read from the database, repair_timing stopped with RSZ-0074 (a
route to 1 pin of 3); with a fresh global route in the session it stopped
the same way, and with placement estimates for the changed nets
repair_timing crashed in the global router's callbacks (signal 11 in
``GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``, and in
``getPinGridPositions`` from an unbuffer move). No ECO stage is in the flow.

RTL freeze
----------

RTL freeze is declared on the RTL of commit 47cc001, which this run used
unchanged: the top's remaining misses are in its clock tree, repair and
synthesis, not in its pipeline. The outlines at freeze, derived in
doc/plan.rst (Sizes):

==========  ====================  =====================================
level       outline (um)          from
==========  ====================  =====================================
xpc_tile    61.344 x 117.72       58% of the scan netlist's cell area
                                  (57.97% measured, tile-util)
xpc_top     524.88 x 262.44       the tile row and the 2:1 aspect
==========  ====================  =====================================

Pictures
--------

.. image:: img/top-route.png

The top's GDS with the tile merged, M3 to M7 shown (flow/layout_image.py,
``layers="30 40 50 60 70"``): the SRAM band at the north, the spine with the
trunk and the bus, the eight tiles, and the feeder strip at the south.
