Sign-off of the bus-stage placement
===================================

This record covers the routing and sign-off of the placement of runs/13,
and one clock trial that was stopped at the tap balance.

Build
-----

The databases of runs/13 (3_1_gplace to 5_1_grt) were made in a separate
worktree by the script as it ran, and were copied into build/ with their
stamps. The stamps of 3_2_place to 5_1_grt matched the committed flow as
they were. The stamp of 3_1_gplace was written by hand from the stage's
hash on commit 558db12, whose flow/top_gplace.tcl differs from the script
that ran only in comments and an unused branch (runs/13). Then
``make THREADS=8 top-gds top-abstract`` ran from detailed routing, and
``make -j2 signoff -o signoff-step-xpc_tile SIGNOFF_JOBS=6
SIGNOFF_ARGS=--record THREADS=8``, with the tile's sign-off step left as
it stood (the tile is unchanged since runs/09).

=========================  =====================  =====================
stage                      runs/12 (a60d005)      this run (558db12)
=========================  =====================  =====================
global route stage         -160.4 ps, -3.43 ns    -55.1 ps, -2.14 ns
detailed route             see runs/12            3,569 s, 0 violations
extracted, before the ECO  -169.5 ps, -8.33 ns,   -87.0 ps, -4.36 ns,
                           hold -58.2 ps FF       hold -22.9 ps FF
ECO                        sizing to -141.6 ps;   258 cells sized, to
                           854 hold buffers       -87.9 ps, -2.43 ns;
                                                  207 hold buffers, 0
                                                  endpoints without a
                                                  pin; 38 wires split
ECO route                  first attempt clean    DRT-1231 once, then
                                                  0 violations (4,606 s)
sign-off setup (SS)        -167.3 ps on 107       -116.1 ps on 120
                           (-2.50 ns)             (-2.31 ns)
sign-off hold              -14.0 ps FF on 11      +3.4 ps FF, passes
output setup               -2.3 ps                passes
slew / capacitance         13 pins / 1 pin        0 / 0
flat timing                -178.2 ps SS,          -119.1 ps SS on 142,
                           -21.0 ps FF            hold passes
skew across the hierarchy  49.4 ps                48.3 ps
=========================  =====================  =====================

``signoff run`` on the top, with the pending rows of runs/12::

    FAIL  electrical   13 of 15 items passed, 269 s
          fail pending/slew/*: nothing fails under the pending row xpc_top:electrical:slew/*: remove the row
          fail pending/capacitance/*: nothing fails under the pending row ...: remove the row
    FAIL  slack        35 of 38 items passed, 271 s
          fail pending/hold/*: nothing fails under the pending row xpc_top:slack:hold/*: remove the row
          fail setup/func/SS: -0.11613 ns (at least 0), smp_out_ready to
          u_feeder_out.fill_q[2]$_SDFF_PN0_/D; 120 of 23862 endpoints miss, by 2.313 ns in all
    PASS  drc          3 of 3 items passed, 2779 s
    SIGNOFF FAIL xpc_top (not signed off): 27 passed; failed: slack, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

Electrical fails only on the rows of runs/12 that no longer fail. Those
rows are now removed from signoff/pending, and the setup row carries this
run's figure. The project's checks of the same make run: scan shift
through both levels, four-state reset, skew (48.3 ps at SS), SLVT share
(tile 15.3%, top 8.1%) and tile utilization pass; flat timing fails on
setup only (-119.1 ps at SS on 142 endpoints), and hold passes at FF in
both modes (+2.2 ps functional, +3.4 ps shift).

Setup misses
------------

Worst slack by endpoint group in sign-off's functional SS timing:

=========================================  ==========  =========
endpoints, from                            worst       endpoints
=========================================  ==========  =========
skid fill count, from smp_out_ready        -116.1 ps   1
pilot table, from lb_data                  -50.1 ps    25
inverter seed, operand, base and product   -39.7 ps    66
registers, from the inverter's own
skid buffer data, from smp_out_ready       -35.1 ps    27
tile 0 scan input, from scan_in            -8.4 ps     1
=========================================  ==========  =========

The fill count path runs from the port at the south edge into the feeder
strip, up the middle channel to an XNOR and an AND gate at y = 147 um in
the spine, back down to an AOI gate in the strip, and up again through two
repeaters to ``fill_q[2]``, which sits in the spine. A script over the
routed database found 105 registers of the two feeders north of the tile
row: two fill count bits and a read pointer bit, skid buffer bits 111 to
126, and collection bits 118 to 127. The side assignment of global
placement did not hold them in the strip, where the plan puts every
feeder register. runs/15 anchors them there.

The pilot table path decodes the configuration header from ``lb_data``
within the 490 ps port budget, and in the ECO stage's report its register
was clocked about 45 ps before the mean arrival that the budget counts
from. The inverter's paths
run between the north taps of columns 2 and 3: at the global route, 72 of
the 80 failing register paths ran between those two taps, where the
capture clock parts from the launch clock at the second-level trunk node,
so that 5% OCV on about 400 ps of unshared clock costs them about 33 ps.

Paired north taps (stopped)
---------------------------

A trial in a separate worktree gave each pair of columns one north tap,
fed from the second-level node, so that the inverter's registers would
share their clock down to the local tree. It was run from the clock tree
stage at 6 threads, and stopped in the global route stage once the tap
balance had given these figures:

=============================  =====================  =====================
stage                          tap a column           tap a pair of columns
=============================  =====================  =====================
clock tree, after repair       -62.8 ps, -2.23 ns     -48.8 ps, -1.68 ns
tap balance (global route      -141.4 ps, hold        -218.0 ps, hold
estimate)                      -25.8 ps FF            -105.7 ps FF
=============================  =====================  =====================

The worst path of the trial ran between two pairs, with its launch clock
(late) 235 ps after its capture clock (early). The larger local trees seem
to spread their registers' arrivals by more than the OCV that they save,
but this was not traced further. The change is not in the flow.

Not run: an ECO round for the three setup groups above. The best routed
top by worst slack is still runs/10 (-38.5 ps), whose hold, output setup
and slew misses this run does not have.
