Register names, an ECO stage, and make signoff from an empty build
=================================================================

This record covers commits 9543f82 to 6d53541. They change the top's
synthesis so that sign-off's comparison with the RTL can pair its
registers, fix two faults that ``make signoff`` found from an empty build,
and add an ECO stage on the top's routed database. The ECO was run on the
routed database of commit 3b68fbb (runs/06); the new netlist has not yet
reached detailed routing.

Register names
--------------

The rtl check of runs/06 found no partner for 2,131 RTL registers, and read
their fan-out as different. Two causes were seen in the netlist:

- read_slang turns an unpacked register array into a memory, and synth
  widens a memory whose addresses are all constant into one word before it
  maps it to flops. ``slot_bin_q[1][0]`` then came out as
  ``slot_bin_q[0][10]``.
- The SRAM wrappers' request registers (``req_q``, ``we_q``, ``addr_q``,
  ``wdata_q``) hold the same values in the four SRAMs of a group, and
  synthesis merged them into one set, which also left one register driving
  four SRAMs' pins.

The top's synthesis now maps the arrays to flops a word at a time before
synth (``memory_collect``, ``memory_map``), and keeps each wrapper's request
registers (TOP_ARRAYS_TO_FLOPS, TOP_KEEP_REGISTERS in flow/top.mk). The tile
does not set either, and its netlist is unchanged.

====================================  ===============  ===============
figure                                3b68fbb          9543f82
====================================  ===============  ===============
synthesized cells                     47,869           50,594
RTL registers without a partner       2,131            0
``signoff run --only rtl``            OPEN (routed     PASS, 7 of 7
                                      netlist)         items (synthesized
                                                       netlist, 228 s)
points left to random cycles          --               112 of 34,656
====================================  ===============  ===============

The check on 9543f82 read a database made from the synthesized netlist
alone, through a scratch configuration; the routed netlist of this
synthesis has not been checked yet.

make signoff from an empty build
--------------------------------

``make signoff THREADS=8`` was started in a fresh clone with an empty build
folder on commit 05b6319, and restarted in the same folder on each fix
below. The tile's stages were up to date by their hashes at each restart,
since the tile's inputs did not change.

- At the top's clock tree stage it stopped with ``no max_clock_tree_path
  for xpc_tile``: the top named the tile's Liberty views only if they
  existed when make read the Makefile, which from an empty build they did
  not, so the top was also placed with the tiles untimed. Commit 0978927
  names them whenever the tile is built here, and makes the top wait for
  them.
- On the new netlist the top's first global route ended 30 gcells over
  capacity at the centre of the spine (the same gcells as in runs/05), which
  it allows, but the incremental route after repair_design then stopped
  with GRT-0232. Commit 3180d30 lets the incremental routes go on as the
  first does.

After commit 3180d30 the global route stage went on, and showed that the
new netlist's top is not ready for detailed routing. On the clock tree
stage's placement estimates setup read -66.3 ps at SS (+4.3 ps on the
netlist of runs/06). On the balance stage's global route the south taps,
whose feeds run down the middle channel through the overflowing gcells,
read 926.5 and 876.3 ps against 617 to 718 ps for every other tap, so the
balance round added 8 to 12 delay buffers ahead of each other tap::

   grt clk_tap_north_7_clock               616.7  12
   grt clk_tap_south_4_clock               876.3   2
   grt clk_tap_south_3_clock               926.5   0

Setup then read -633.5 ps at SS and hold -195.5 ps at FF, and after the
global route stage's repair -310 ps with 1,513 hold endpoints to mend. The
run was stopped there. The south feeds need a route that congestion cannot
divert, and the balance round on the global route should not follow a
detour that the routed wires may not take; neither was tried in this run.
No figure of this record comes from it.

Clock taps on routed wires
--------------------------

The taps are balanced on placement estimates in the clock tree stage and on
the global route in 4_2_balance. On the routed and extracted database of
commit 3b68fbb the group means (effective arrival at SS, late derate
removed) moved as follows against the clock tree stage's figure:

=============================  ===========  ==========  =========
taps                           tree stage   routed      change
=============================  ===========  ==========  =========
south, column 3                623.3        685.2       +61.9
south, column 4                607.6        643.1       +35.5
north, eight columns           607.6-627.6  606.7-637.4 -10.8 to +24.1
tiles                          611.4-627.8  632.0-650.4 +5.3 to +32.8
SRAMs (pin + 110 ps)           605.4-630.1  556.8-613.0 -72.8 to +3.5
=============================  ===========  ==========  =========

The south taps' feeds run about 250 um down the middle channel, and neither
estimate followed them. The global route read every group between 32 and
123 ps later than the routed wires, by different amounts. So the taps are now balanced once more on the
extracted wires, in the ECO.

ECO stage
---------

The stage runs after detailed routing, as three make stages:

- 5_3_extract extracts the routed database in a session of its own.
  Extraction drops the router's patches from the database in memory, and a
  first ECO database written after its own extraction reached the detailed
  router with 1.35 million violations at 60% of the first pass.
- 5_3_eco (flow/top_eco.tcl) reads that SPEF for SS and FF, then brings each
  tap group to the mean register arrival with delay buffers added ahead of
  the tap or the last ones taken out of its chain. A group that clocks port
  registers is centred on the middle of their arrivals. It takes out hold
  buffers on setup paths within 50 ps of failing wherever their paths keep
  4 ps of hold without them, adds a hold buffer at each endpoint under 4 ps
  whose setup keeps 50 ps, and gives the drivers of nets over the slew limit
  the next drive strength. Only the changed cells are legalized, and the
  changed nets get guides from an incremental global route.
- 5_4_eco_route (flow/top_eco_route.sh) routes them in detail. The router
  stopped ten minutes in with DRT-1231 on the scan enable pin of a register
  whose net the ECO had not touched; the script clears that pin's net and
  routes again, which then ended with no violation.

The first version of the stage (commit 38b1a40) was run on the routed
database of commit 3b68fbb, with the sign-off run's own SPEF in place of the
extraction, and read by ``signoff run --only slack,clocks,electrical`` on a
scratch configuration. Its edits: 9 taps changed (south column 3 two
buffers out, tiles 0, 1 and 5 and SRAM taps cap2 and cap3 one out, north
column 6 and SRAM taps cul2 and cul3 one in), 39 of 66 hold buffers taken
out, 147 hold buffers added, 128 drivers resized. Its route took 41 minutes
after the one retry, at 26 GB.

=========================  ======================  ======================
sign-off figure            3b68fbb (runs/06)       ECO of 38b1a40
=========================  ======================  ======================
setup at SS                -50.9 ps, 199 endpoints  -31.4 ps, 212 endpoints
                           (-3.26 ns)              (-2.70 ns)
hold                       -12.5 ps at FF, 5        +9.0 ps, all pass
port skew at SS            61.0 ps, 469 registers  47.9 ps, 13 registers
slew over 320 ps at SS     212 pins                37 pins
output setup               -3.7 ps                 passes
=========================  ======================  ======================

Each of its five worst setup paths (``lb_data`` into ``u_engine.upd_pilot``
and ``u_lb_rx.state_q``) ran through one of its new hold buffers, which it
had added where setup had 20 ps to spare; the flow's extraction read that
setup 20 ps better than sign-off. Commit bda47fc therefore keeps 50 ps of
setup for every hold edit and works to a 4 ps hold margin, and centres the
port registers' groups (found from the ports through logic: 1,621, as
sign-off counts them). On the same database its edits take out 215 of 461
hold buffers on near-critical paths and add 7.

The stage as committed in 4487bcc (extraction in its own session, then the
edits of bda47fc) was run on the same routed database, with its route and
the final stage's extraction, and read by the same scratch configuration
(``--only slack,clocks,electrical``, signoff 1.6d). Its edits: the same 9
taps, 215 of 461 hold buffers taken out, 7 added, 129 drivers resized. The
route stopped once on DRT-1231 at the same pin, and ended with no violation
after 55 minutes, at 25.9 GB.

=========================  ======================  ======================
sign-off figure            ECO of 38b1a40          ECO of 4487bcc
=========================  ======================  ======================
setup at SS                -31.4 ps, 212 endpoints  -27.3 ps, 167 endpoints
                           (-2.70 ns)              (-1.88 ns)
hold                       +9.0 ps                 +3.9 ps
port skew at SS            47.9 ps, 13 registers   47.9 ps, 13 registers
slew over 320 ps           37 pins at SS, 57 at FF  18 at SS, 59 at FF
flow's extraction          -11.4 ps, -59.9 ps TNS   -11.4 ps, -26.8 ps TNS
=========================  ======================  ======================

What is left:

- Setup: the loopback inputs (``lb_data`` into ``u_engine.upd_pilot``).
  The worst path still carries three hold buffers from the repair before
  routing, which its hold needs with a 4 ps margin, against an input budget
  of 490 ps and a capture clock 56 ps earlier than the port reference at
  SS with derates.
- Port skew: the 13 registers are output feeder skid registers under the
  north tap of column 4, whose 3,142 registers spread over 77 ps; a whole
  tap's delay buffer (25 ps) cannot narrow that, and the middle of its port
  registers already lay within 9 ps of the target.
- Slew: 18 pins at SS, the worst the input of an output buffer
  (``output25743``) and loads of drivers that already have the family's
  largest drive.

Not run on the ECO's result: the whole sign-off run (DRC, LVS, power, IR
drop and the function checks), and the project's own checks.
