Sign-off of the placement by side, and planned register positions
=================================================================

This record covers two pieces of work. The build of runs/11 (placement by
side, commit 1170f34, kept at the global route stage) was routed and taken
through the ECO of commit a60d005 and one ``make -j2 signoff`` run with
``--record``. Then the two worst groups of its global route, the
beam-weight bus's first stage and the collection register, were traced to
their placement, and seven global placements with planned register
positions were tried outside the build folder. None of them is in the
flow: the one that fixed both groups overflowed the global route.

Routed build of runs/11
-----------------------

``make THREADS=8 top-gds top-abstract`` ran from detailed routing, then
``make -j2 signoff -o signoff-step-xpc_tile SIGNOFF_JOBS=6
SIGNOFF_ARGS=--record THREADS=8`` (the tile's sign-off step was left as it
stood, since the tile is unchanged since runs/09). A first start of that
make run began the global placement again, because flow/top_gplace.tcl had
been edited for the trials below. It was stopped before it wrote anything,
the file was restored, and the stage's stamp was written again from the
stage's own hash; every other stage was up to date.

The ECO stage of a60d005 places each hold buffer on the latest input pin of
the failing path whose setup slack is over the 50 ps guard, instead of
skipping an endpoint whose own setup slack is under it, and it runs after
the wire split. Tried first on runs/10's routed database it placed 289
buffers and left no endpoint without a pin.

=========================  =====================  =====================
stage                      runs/10 (3eebe0f)      this run
=========================  =====================  =====================
global route stage         -144.7 ps, -1.72 ns    -160.4 ps, -3.43 ns
detailed route (extracted  see runs/10            -169.5 ps, -8.33 ns,
before the ECO)                                   hold -58.2 ps FF
ECO                        -38.5 ps at sign-off   sizing to -141.6 ps;
                                                  854 hold buffers, 5
                                                  endpoints without a
                                                  pin; 65 wires split,
                                                  100 left
ECO route                  DRT-1231 once          first attempt, 0
                                                  violations
sign-off setup (SS)        -38.5 ps on 37         -167.3 ps on 107
                           (-0.26 ns)             (-2.50 ns)
sign-off hold              -8.1 ps FF on 8        -14.0 ps FF on 11,
                                                  -3.9 ps TT on 1
output setup               -4.4 ps                -2.3 ps
slew / capacitance         8 pins / 0             13 pins / 1 pin
flat timing                -67.1 ps SS,           -178.2 ps SS,
                           -8.1 ps FF             -21.0 ps FF
=========================  =====================  =====================

``signoff run`` on the top::

    FAIL  electrical   1 of 13 items passed, 271 s
          fail capacitance/func/SS: 1 pins over; worst _75382_/Y 23.08 fF (at most 23.04)
          fail slew/func/SS: 13 pins over; worst wire28867/A 0.6089 ns (at most 0.32)
    OPEN  slack        30 of 36 items passed, 272 s
          fail setup/func/SS: -0.16731 ns (at least 0), u_tile4/out_data[57] to
          u_feeder_out.col1_data_q[57]$_DFFE_PN_/D; 107 of 23862 endpoints miss
          fail hold/func/FF: -0.013992 ns (at least 0), lb_data[125] to u_lb_rx.state_q[1]$_DFF_P_/D
    PASS  drc          3 of 3 items passed, 3236 s
    SIGNOFF FAIL xpc_top (not signed off): 27 passed; failed: electrical; open: slack;
    not applicable: frozen, antenna, rebuilt, faults, record

The project's checks of the same make run: scan shift through both levels,
four-state reset, skew across the hierarchy (49.4 ps at SS), SLVT share
(tile 15.3%, top 10.1%) and tile utilization pass; flat timing fails
(setup -178.2 ps at SS on 122 endpoints, hold -21.0 ps at FF on 73).
The figures went to runs/signoff.csv, and signoff/pending now lists this
run's misses. The best routed top remains that of runs/10.

The broadcast buffer's hold misses of runs/10 are gone. The worst hold
miss is an input path from ``lb_data`` into the loopback receiver's state
register (-14.0 ps). The ECO reported 5 endpoints without a pin that
setup could afford, and this input path is likely one of them (the list
was not written out); the others shown at FF are inside the
output feeder's skid buffer (-7.4 ps and less), not traced further.

The setup misses are the collection register. On the worst bit the last
OR gate lies north of the tile row (``_56242_`` at (192.5, 147.2) um), so
the tile outputs climb the middle channel and come back, and the worst slew pins (``wire28867/A``, 608.9 ps)
are on those wires. The layout picture is runs/img/top-route-12.png.

Cause in the placement
----------------------

Read from the placed databases of runs/11 and of the trials below:

- The quadratic start leaves both beam-weight stages at the die's centre
  (x = 258.8 um and 262.8 um for every bit), because its iterations stop
  early and each bit is a chain of two-pin nets whose length does not depend
  on where its two registers sit. The Nesterov placement only spread them to
  x = 230 to 390 um, so the first stage lay 230 to 380 um from its input
  ports on the west edge.
- Synthesis built each bit of the collection OR as one gate for tiles 4 to
  7 and a five-input gate for tiles 0 to 3 plus that gate. The placer puts
  the five-input gate over tiles 0 to 3, and the collection register between
  it and the ports, west of the centre, so tile 7's path runs 300 um or more.
- The side assignment of runs/11 gives these gates the strip's side, but a
  few cells still cross the tile row while the density force spreads them,
  and the buffers that the timing-driven mode adds meanwhile have no side.
  On the first trial, a buffer between tile 4 and its OR gate sat in the
  SRAM band at (351, 211) um, and the length repair then strung repeaters
  along that detour.
- The detailed placement and the ECO's legalizer report a largest move of
  60 to 64 um in every build, about half a tile's height. Which cells move
  that far was not traced.

Trials of the global placement
------------------------------

Each trial ran the top from global placement in a separate worktree and
build folder (8 threads; the last one 6), with the stage's own command and
inputs. Slack is at detailed placement with ideal clocks and placement
parasitics, by endpoint group:

=====  ========================================  =========  ======  ======  ======  ======
trial  change to global placement                WNS / TNS  col1    bw 1st  skid    fill
                                                 (ps / ns)  (ps)    (ps)    (ps)    (ps)
=====  ========================================  =========  ======  ======  ======  ======
11     runs/11 (1170f34)                         -41.4 /    -41.4   +111.7  +89.5   +168.7
                                                 -0.38
1      both bus stages packed at the west and    -54.2 /    -54.2
       east edges beside their ports; the         -0.18
       collection register at the die's centre
2      1, with the collection register's hold    -105.4 /
       mux and last OR gate; cells on the wrong   -0.67
       side moved back after spreading
4      2, with the feeders' registers as seeds   -1,061.9 /
       of the side assignment                    -87.0
5      2, the feeders' registers on the strip's  -88.7 /    +337.7  +414.9  -70.0   -88.7
       side and one more vote beside them         -1.73
6      2, the feeders' registers and their       -87.0 /    +244.2  +414.9  +9.5    +30.2
       fan-in on the strip's side                 -0.34
7      6, with the fan-in of every register and  -150.3 /   +276.8  +414.9  +77.9   +168.8
       output port on the strip's side            -2.32
=====  ========================================  =========  ======  ======  ======  ======

Trial 3 (buffers added during placement take a side from their
neighbours) was stopped during its global placement and folded into the
later ones. In trial 2 the skid buffer's fill count went north with part
of its logic, so ``smp_out_ready`` crossed the tile row twice. In trial 4
the feeders' side spread from their registers into the engine, and its
carry chains alternated between the strip and the SRAM band. Trial 6's
worst paths were ``rst_n_q`` into ``smp_in_ready`` and ``frz_q`` into
``dist_valid``, both crossing the row. Trial 7 moved that logic south with
the ports and made the reset paths worse.

Trial 6 fixed both groups at placement, and after the tree (-72.6 ps,
-1.67 ns) it went on to the tap balance. Its global route there ended with
23,985 gcells over capacity (runs/11: none), and the tap balance read
-3,097 ps. The overflow lies in the feeder strip's middle and spills into
the tile row above it (x = 200 to 275 um, y = 20 to 60 um): with the
collection cone packed at the die's centre and all of the feeders' logic
held in the strip, the strip's horizontal tracks in the middle no longer
carry the distribution bus, the collection nets and the skid buffer. The
global route stage was stopped at its start.

Decision
--------

The planned positions are not in the flow, and flow/top_gplace.tcl stays
as in 1170f34. The beam-weight stages alone look sound (the first stage
has +414.9 ps in every trial), and a run with only the bus stages planned
and escaped cells moved back was started after this record was written;
its result is in runs/13. The collection register needs a place
that does not crowd the strip's middle: a wider, lower-density block, or
the five-input gate beside it without the register's whole cone.

What was not run: detailed routing or sign-off of any trial; a check of
the trials' congestion before trial 6 (trials 1 to 5 were stopped at or
before the tap balance).
