Beam-weight stages by the plan
==============================

This record covers one more trial of the top's global placement after
runs/12, run from global placement to the end of the global route stage in
a separate worktree and build folder (``make THREADS=8 top-balance``, then
``make THREADS=8 top-grt``), on the files of commit 2286711 with a new
flow/top_gplace.tcl. It was not routed in detail. The commit that adds this
record carries that script with two comments reworded and the unused
centring mode of its packing procedure taken out; the placement it makes is
the same.

Change
------

Trial 6 of runs/12 fixed the beam-weight bus and the collection register at
placement, but overflowed the global route in the feeder strip's middle.
This trial keeps the two parts of it that do not add cells to the strip:

- Both beam-weight stages are packed before the Nesterov placement, the
  first stage at the west edge of the spine and the second at the east
  edge, each register at the height of its own port (three to a row, 8.1 um
  wide), and held there while the other cells spread.
- After the cells have spread, the buffers that the timing-driven mode
  added take a side from their neighbours, and every cell found on the
  wrong side of the tile row or inside it is moved back past the row's
  edge at the mean x of its pins (749 cells; 6,396 buffers were added
  during the placement).

The collection register, the feeders' fan-in and the side assignment of
runs/11 are left as they were.

Stages
------

=============================  =====================  =====================
stage                          runs/11 (1170f34)      this trial
=============================  =====================  =====================
detailed placement (ideal)     -41.4 ps, -0.38 ns     -22.1 ps, -0.12 ns
clock tree, after repair       -26.5 ps, -1.83 ns     -62.8 ps, -2.23 ns
tap balance (global route      -160.5 ps, -29.4 ns    -141.4 ps, -20.6 ns
estimate)
global route, before repair    -195.6 ps, -27.7 ns    -141.6 ps, -23.3 ns
global route stage, after      -160.4 ps, -3.43 ns    -55.1 ps, -2.14 ns
repair
hold at FF, global route       -116.4 ps              -46.0 ps
stage
gcells over capacity           0                      0
global route stage time        about 5,160 s          3,412 s
=============================  =====================  =====================

Worst slack by endpoint group at the end of the global route stage (SS,
global-route parasitics, read again from 5_1_grt.odb):

====================================  ===========  ===========
group                                 runs/11      this trial
====================================  ===========  ===========
tile tap pins                         +107.8 ps    +176.4 ps
tile control pins                     +22.3 ps     +107.7 ps
collection register                   -78.7 ps     +16.1 ps
beam-weight first stage               -160.4 ps    +187.3 ps
beam-weight second stage                           +56.7 ps
distribution registers                +355.7 ps    +247.9 ps
skid buffer                                        +8.9 ps
skid fill count                                    -8.7 ps
====================================  ===========  ===========

The 25 worst endpoints are all in the engine's inverter: the reciprocal
seed register (12 of them, worst ``u_engine.u_invert.seed_q[0]``,
-55.1 ps), the complex multiplier's operand registers and its base
register. The collection register passes at the global route for the
first time, although it was not placed by plan here: none of the 1,024
loads of the tile outputs lies north of the tile row on this database
(three did after runs/11's global placement, and on its routed database
the worst bit's last OR gate was one of them).

Not run: detailed routing, the ECO and sign-off of this placement. The
next ``make signoff`` starts from global placement on these files. The
build folder still holds runs/12's routed build, and its stamps no longer
match flow/top_gplace.tcl.
