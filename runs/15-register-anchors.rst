Register anchors by module
==========================

runs/14 found 105 registers of the two feeders north of the tile row, among
them the skid buffer's fill count, whose path from ``smp_out_ready`` then
crossed the row three times (-116.1 ps at sign-off). The plan puts every
feeder register in the feeder strip, and the engine, the loopback receiver,
the control block and the SRAM wrappers north of the row. Global placement
now takes those registers as anchors of their side, beside the ports and
macro pins, before it gives the other cells a side.

The trial ran in a separate worktree and build folder from global
placement (``make THREADS=6`` up to 5_1_grt, beside runs/14's ECO route and
sign-off run), on the files of commit 558db12 with the new
flow/top_gplace.tcl. The commit that adds this record carries that script
with its new comment reworded; the placement it makes is the same. A first
version that anchored only the feeders was stopped after global placement,
since the south side then took 141 of the engine's registers.

Stages
------

=============================  =====================  =====================
stage                          runs/13 and runs/14    register anchors
=============================  =====================  =====================
feeder registers north of      105                    0
the row (detailed placement)
engine registers south of      2                      0
the row
detailed placement (ideal)     -22.1 ps, -0.12 ns     -10.8 ps, -0.01 ns
clock tree, after repair       -62.8 ps, -2.23 ns     -6.2 ps, -0.02 ns
tap balance (global route      -141.4 ps, -20.6 ns    -84.2 ps, -8.36 ns
estimate)
global route, before repair    -141.6 ps, -23.3 ns    -86.1 ps, -11.3 ns
global route stage, after      -55.1 ps, -2.14 ns     -26.3 ps, -2.96 ns
repair
hold at FF, global route       -46.0 ps               -22.7 ps
stage
gcells over capacity           0                      0
global route stage time        3,412 s                1,310 s
=============================  =====================  =====================

The two counts for runs/13 and runs/14 were taken on runs/14's routed
database, and those of this trial on its detailed placement.

Worst slack by endpoint group at the end of the global route stage (SS,
global-route parasitics, read again from 5_1_grt.odb):

====================================  ===========  ===========
group                                 runs/13      this trial
====================================  ===========  ===========
tile tap pins                         +176.4 ps    +179.9 ps
tile control pins                     +107.7 ps    +151.8 ps
collection register                   +16.1 ps     +40.1 ps
beam-weight first stage               +187.3 ps    +124.2 ps
beam-weight second stage              +56.7 ps     +197.8 ps
distribution registers                +247.9 ps    +313.1 ps
skid buffer                           +8.9 ps      +31.3 ps
skid fill count                       -8.7 ps      +16.8 ps
====================================  ===========  ===========

Every group passes. The worst endpoints are the engine's inverter (its
complex multiplier's operand register, -26.3 ps), the pilot table from
``lb_data`` (-24.1 ps), the capture wrapper's write data from the parked
taps (-22.7 ps) and the smoother's sums (-20.9 ps). The end-of-stage TNS
is higher than in runs/13 although the worst slack is better; the
endpoints behind it were not sorted.

Not run yet: detailed routing, the ECO and sign-off of this placement. The
trial's build was started on detailed routing after this record's
figures, and it is not part of any result here. The build folder holds
runs/14's routed build, and its stamp of 3_1_gplace no longer matches.
