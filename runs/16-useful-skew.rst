Useful skew in the top's ECO
============================

runs/15 left the engine's inverter and the collection registers a few
picoseconds short of setup after the ECO's sizing, while the paths that
those registers launch had 67 ps or more to spare. The ECO stage now
delays the clock of such a register by one tap delay buffer (BUFx4, about
25 ps at SS and 15 ps at FF) per round, up to three rounds, within the
bounds in flow/top.mk: the paths that the register launches keep 10 ps of
setup, its D pin keeps 4 ps of hold at FF, every register on a timed path
into or out of it stays within 80 ps of it, and a port register stays
within 30 ps of the registers' mean arrival. The final stage's report now
reads the SDC again after the SPEF, as the ECO stage and sign-off do.

Build
-----

This is one ``make -j2 signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` run
on commit 022d2fb, from an empty build folder on a new machine. The tile's
stages, its sign-off run and the top through detailed placement ran with
``THREADS=8``. To shorten the two detailed routes, make was stopped 40 s
into the top's clock tree stage and started again with ``THREADS=14`` and
``-o signoff-step-xpc_tile`` (the tile's sign-off had passed in the same
run). A stage's hash leaves the thread count out, so nothing before the
clock tree ran again. Every figure of the global stages equals runs/15's
second trial, which ran them at 6 threads.

An earlier build of the same commit, whose global stages were copied from
that trial, was cut off by a machine stop during its ECO route. Its ECO
stage had reported setup +8.0 ps at SS after the useful skew step.

Tile
----

The tile's stages took 1 hour 37 minutes (detailed route 3,008 s), and
its sign-off run ended::

    SIGNOFF PASS xpc_tile: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

with setup +19.5 ps and hold +5.6 ps, as in runs/04 and runs/09. The
record check is not applicable because ``--record`` wrote the figures.

Top
---

The top's stages (SS, the flow's own figures):

=============================  =========  ===================================
stage                          time       figures
=============================  =========  ===================================
power grid                     298 s
global placement               3,061 s    2,120 of 2,521 iterations in
                                          routability mode (589 s in runs/09)
detailed placement             195 s      -10.8 ps, -0.01 ns (ideal clocks)
clock tree                     998 s      -7.2 ps, -0.03 ns after repair
tap balance (global route      335 s      -49.0 ps, -4.30 ns
estimate)
global route and repair        2,591 s    -86.6 ps before repair, -24.7 ps
                                          and -0.78 ns after; hold -17.6 ps
                                          at FF; no gcell over capacity
detailed route                 4,091 s    0 violations (19,365 after the
                                          first pass), 884,731 um, 680,282
                                          vias, 29.1 GB peak
extraction                     125 s
ECO                            488 s      see below
=============================  =========  ===================================

The ECO stage, on the extracted database:

=============================  ===================================
step                           setup at SS, hold at FF
=============================  ===================================
before the ECO                 -26.1 ps, -0.21 ns; hold -21.2 ps
hold buffers on failing setup  24 of 39 removed
paths
sizing                         102 cells, to -8.4 ps, -0.04 ns
useful skew                    37 buffers, to +8.0 ps, TNS 0
hold repair                    122 buffers, 0 endpoints left
                               without a pin
long routed wires              22 split, 9 left with a midpoint
                               inside a macro
=============================  ===================================

The first round of the useful skew step gave 36 registers a buffer and the
second one more. They are the inverter's multiplier operand (24 of the
``u_cmul.u_im.a`` bits), its seed (8), base (3) and combined inverse (1)
registers, and one pilot table register. Two seed bits, at +8.0 ps, were
left alone because the paths that they launch have less than 35 ps to
spare. These are the same figures, to the cell, as in the stopped build.

The ECO route's first attempt in the stopped build had ended after about
40 minutes on DRT-1231 at ``u_feeder_out.skid_data_q[3][44]/SE``. Here,
flow/top_eco_route.sh took that pin in ECO_CLEAR_PINS (set in make's
environment, outside the stage's command and hash), so its first attempt
cleared that pin's net, as the second attempt of a plain build does.

Not reached
-----------

Five hours and 40 minutes after the run began, the ECO route had
finished its first pass (1,737 violations) and was in its first
optimization iteration. The run was stopped there, so this record has no
top GDS, no layout picture of the top, no sign-off run of the top and no
project checks (scan shift, four-state reset, flat timing, skew, SLVT
share, utilization). signoff/pending keeps the rows of runs/14, the
latest whole sign-off of the top. The ECO's +8.0 ps is the flow's own
figure on the extraction before the ECO route. In runs/15 the same kind
of figure (-23.6 ps after sizing) came out as -24.4 ps at sign-off, but
the ECO route and sign-off's own extraction can move it either way by
several picoseconds.

The global stages of the top took longer here than in earlier records
(global placement 3,061 s, against 589 s in runs/09 and an untimed run in
runs/15), with the same results, so the time went to the machine and the
thread count rather than to the flow.
