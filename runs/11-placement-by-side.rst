Placement by side of the tile row
=================================

This record covers the top's rebuild from global placement on the files of
commit 1170f34 (``make THREADS=8 top-gds top-abstract``), which was stopped
after the global route stage, and a trial of the new ECO stage on the routed
database of runs/10.

Cause
-----

The worst paths of runs/10 crossed the tile row twice. On the routed
database of runs/10:

- The output feeder's OR gate for bit 31 of tiles 4 to 7 (``_56350_``) was
  placed in the spine at (349.7, 146.6) um, while its four inputs come from
  the tiles' south pins and its load lies in the feeder strip. Each input
  ran about 120 um north through a repeater and back, and the worst setup
  path at sign-off (``u_tile7/out_data[31]`` into
  ``u_feeder_out.col1_data_q[31]``, -38.5 ps) spent 158 ps and 123 ps on two
  such wires.
- The tap broadcast register ``tap_data[20]`` sat in the feeder strip at
  (251.3, 3.1) um, although every tap pin is on a tile's north edge. Its net
  climbed the middle channel to the spine. One branch to tile 3 was routed
  down to the strip, west and up a plain channel on M2 and M3 (the global
  route's guides run from y = 144 um to y = 19 um and back), 255 um for a
  117 um bounding box, and reached ``place25057/A`` with 536 ps of slew.
  This was the worst slew pin at sign-off and the worst flat-timing path
  (-67.1 ps).

The global placement of runs/10 already held both: 134 of the 192 tap
broadcast registers and 154 broadcast cells lay in the feeder strip, 138
more in the middle channel, and the OR gate sat at the tile's north edge.
Two effects put them there. The quadratic start places much of the logic
inside the tile row, and the density force pushes each cell out at the
nearer edge of a tile, after which the tiles keep it from crossing. And
routability inflation crowds the spine above the middle channel, so that
part of the broadcast left through the channel into the empty feeder strip
(7.7% used).

Fix
---

- flow/top_gplace.tcl: after the quadratic start, each movable cell takes
  the majority side of the fixed pins nearest to it by net (ports by their
  edge, tile and SRAM pins by their side of the tile row's middle; nets over
  40 pins are left out), and a cell on the wrong side or inside the row is
  moved 3 um past the row's edge. The middle channel is closed by a full
  blockage while the Nesterov placement runs, and opened again before the
  repair stages.
- flow/top_eco.tcl: each load whose extracted slew is over 250 ps gets a
  repeater (BUFx12f) halfway from its driver, unless that point lies inside a
  tile or an SRAM. On the routed database of runs/10 this would have placed
  53 repeaters and left 59 nets whose midpoint is inside a tile.

The global placement ran once outside the build folder with the stage's own
command and inputs (8 threads), and that database was taken into the build
with the stage's stamp, so that the build started at detailed placement.

Placement
---------

Cells by band after global placement (the same scan netlist; the second
column is the build of runs/10, the third this one):

===========================  ====================  ====================
group                        runs/10               this run
===========================  ====================  ====================
tap broadcast registers      136 strip, 18 row,    192 spine
                             38 spine
broadcast unit               154 strip, 138 row,   608 spine, 12 SRAM
                             316 spine, 12 SRAM    band
output feeder                1,511 strip, 35 row,  1,566 strip
                             20 SRAM band
input feeder                 256 strip, 40 SRAM    296 strip
                             band
cells in the tile row        446 (71.9 um2)        116 (9.4 um2)
===========================  ====================  ====================

The side assignment gave 4,800 cells to the strip and 45,633 to the north,
left 160 ties where the quadratic start put them, and moved 1,257 cells. The
output feeder's OR gate of bit 31 for tiles 4 to 7 now lies at (340.6, 16.6)
um, beside its inputs.

A first trial of the side assignment alone (without the closed channel)
placed the broadcast in the spine only because it was run with the clock
marked as built, which gave the timing-driven mode a propagated clock on an
unbuffered net (-15.4 ns) and made the placement diverge early. Rerun with
the stage's own settings, 134 tap registers again went to the strip
through the middle channel, which is why the channel is now closed during
placement.

Stages
------

=========================  ==================  =========================
stage                      runs/10 (3eebe0f)   this run (1170f34)
=========================  ==================  =========================
global placement           -490.6 ps,          -169.2 ps, -28.5 ns
(ideal clocks)             -107.6 ns
detailed placement         -34.9 ps, -0.11 ns  -41.4 ps, -0.38 ns
(ideal clocks)
clock tree, after repair   -18.4 ps            -26.5 ps, -1.83 ns
tap balance (global        -201.7 ps           -160.5 ps, -29.4 ns
route estimate)
global route stage,        -144.7 ps,          -160.4 ps, -3.43 ns
after repair               -1.72 ns
global route stage time    2,598 s             about 5,160 s
=========================  ==================  =========================

Both global routes ran without a gcell over capacity on the first route,
and both ended their incremental routes with GRT-0115. The setup repair of
the global route stage started this time from -271.7 ps (776 endpoints,
mostly the engine's smoothing registers behind the read group register's
fanout) and ran for about an hour before its first report line.

Worst slack by endpoint group on this run's global route (SS, global-route
parasitics, read again from 5_1_grt.odb):

====================================  ===========================
endpoints                             worst slack
====================================  ===========================
tap and control pins of the tiles     +107.8 ps (tap), +22.3 ps
output feeder collection register     -78.7 ps on 6 of 128
beam-weight middle register           -160.4 ps on 10 of 256
input feeder distribution register    +355.7 ps
====================================  ===========================

The tap broadcast, which failed flat timing by 67.1 ps in runs/10, now has
over 100 ps to spare at this stage. The collection register still misses,
since the OR tree's second level combines tiles 0 to 3 with the output of
tiles 4 to 7 wherever it is placed, and the path runs from tile 4 east to
that OR gate and back west. The worst paths are the beam-weight bus's
first stage, as in runs/10: its middle registers sit between x = 330 and
390 um, 330 um or more from their west input ports, and the bus crosses the
spine's congested middle. Slews at their D pins reach 808 ps on the global
route estimate.

The build was stopped after this stage. It missed by more than we take to
detailed routing, and detailed routing, the ECO and sign-off would have
taken about three more hours. The global route stage's database is kept in
the build with its stamp (the stage script was stopped while the tool ran
to its end, so its stamp was written by hand from the stage's own command
and inputs), and the next build starts at detailed routing.

ECO on the routed database of runs/10
-------------------------------------

The new ECO stage was tried on the routed database and extracted SPEF of
runs/10 (flow/top_eco.tcl, flow/top_eco_route.sh and flow/finish.tcl with the
stages' own settings, outside the build folder), and the result was read by
``signoff run`` with only the corners, parasitics, slack, clocks and
electrical checks, on a copy of signoff/xpc_top.toml that names that
database. It is a trial, not a make signoff run, and the sign-off figures of
runs/10 stand in signoff/pending.

The stage's own lines::

   setup repair changed 385 cells
   added 260 hold buffers
   resized 21 drivers for slew
   split 53 long routed wires, left 59 with a midpoint inside a macro

The ECO route's first attempt stopped on DRT-1231 at
``u_feeder_in.in_data_q[64]/SE`` as before, and the second routed with no
violations in 40 minutes (26.9 GB peak).

========================  ========================  ========================
sign-off check            runs/10 (make signoff)    ECO trial
========================  ========================  ========================
setup at SS               -38.5 ps on 37,           -22.9 ps on 36,
                          -0.26 ns                  -0.20 ns
worst setup path          ``u_tile7/out_data[31]``  ``tap_data[20]`` into
                          into ``col1_data_q[31]``  ``u_tile0/tap_data[20]``
output setup at SS        -4.4 ps on 1              -4.4 ps on 1 (unchanged)
hold at FF                -8.1 ps on 8              -8.5 ps on 9
                                                    (``u_bcast.buffer_q[1]``
                                                    into ``buffer_q[0]``)
slew over 320 ps at SS    8 pins                    3 pins (worst
                                                    ``place25057/A``
                                                    525.4 ps)
clocks, corners,          pass                      pass
parasitics
========================  ========================  ========================

The worst slew pin and the worst setup path are both on the tap broadcast
net of runs/10 whose midpoint lies inside tile 3, which the ECO leaves
alone. The placement by side removes that net's crossing of the tile row.
The picture (runs/img/top-eco-11.png) is this trial's routed layout, made by
flow/layout_image.py from its GDS. No picture was made of the new
placement: OpenROAD's save_image stopped with GUI-0078 on this machine's
offscreen display.

Not run on either database: the full sign-off run, flat timing and the
other project checks.
