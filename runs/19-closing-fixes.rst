Fixes for the closing build, tried on runs/17's database
=======================================================

The closing build is to be one make signoff from an empty folder. Before it,
each fix below was tried on the signed-off database of runs/17 (flow of
022d2fb, with the tiles' scan pins still on the north edge), in folders of
its own outside the repository's build folder, with the stage scripts of
this commit run by hand on copies of that build's files. Nothing here is a
sign-off figure. Each fix is judged by the flow's or the project's own
reports named with it.

Tile views with the OCV in their checks
---------------------------------------

write_timing_model sets the SDC's derates aside while it measures, so the
tile's setup and hold arcs held no OCV on the tile's own data and clock
paths. flow/abstract_lib.tcl now measures each check again with the
derates in force (the worst path from each input and edge, as data delay
from the port less the capture clock's latency plus the library check for
setup, the reverse for hold) and writes it over the writer's value. The same
measurement with the derates set to 1.0 has to give the writer's own value,
or the stage stops; on runs/17's tile it did so within 0.001 ps for all 948
check values at SS and at FF. With the second measurement's late derate
set to 1.02 instead of 1.0, the stage stopped as it should::

    Error: abstract_lib_bad.tcl, 126 check arcs measured 23.25 ps away
    from write_timing_model's

The stage took 7.5 minutes a corner at one thread for the tile. For
runs/17's top at FF it took 20 minutes and matched the writer on all 2,168
check values within 0.001 ps, adding up to 46.1 ps to a setup check and
30.1 ps to a hold check.

The checks grew by these amounts (largest over the bits of a group, in ps):

==========  ============  ===========  ============  ===========
group       setup at SS   hold at SS   setup at FF   hold at FF
==========  ============  ===========  ============  ===========
frz         +14.7         +14.2        +8.5          +8.1
dir         +26.1         +15.5        +17.9         +9.2
tap_we      +16.0         +13.0        +9.0          +7.6
tap_data    +21.4         +20.0        +12.3         +11.6
in_data     +20.3         +20.8        +11.4         +11.6
scan_en     +104.3        +20.1        +65.7         +11.3
==========  ============  ===========  ============  ===========

(scan_en reaches every scan flop through its buffer tree, a path of about
two nanoseconds that shift mode times at 10 ns.)

The top derates the view's clock-to-output arcs as it derates its own cells,
and no SDC of the project derates a cell's checks, so nothing is counted
twice. A report of the top at SS with the new view shows it: the setup of
``u_tile0/frz`` reads ``-139.96 library setup time``, the view's value
(140.0) as written, and ``u_tile0/clk`` to ``out_valid`` reads 434.2 ps
late and 392.6 ps early, the view's 413 ps at that load times 1.05 and 0.95.

Flat timing minus the top's own timing, both on runs/17's netlists and
SPEF (the flat session is runs/17's, the abstract ones were run again with
the new view; scripts/flat_timing.tcl, worst over the eight tiles, in ps):

=============  =============  ============  =============  ============
paths from     SS, old view   SS, new view  FF, old view   FF, new view
=============  =============  ============  =============  ============
frz_q setup    -30.4          -15.7         -28.3          -19.9
frz_q hold     -11.6          +1.6          -5.1           +2.7
dir_q setup    -39.8          -13.6         -26.2          -8.3
dir_q hold     -3.9           +11.5         +0.5           +9.7
tap_q setup    -37.2          -21.5         -27.7          -18.9
tap_q hold     -13.2          +5.3          -4.6           +6.2
=============  =============  ============  =============  ============

The same comparison on runs/18's build (the tile after the scan pin move,
its views written again with this stage; flat sessions of runs/18's make
signoff):

=============  =============  ============  =============  ============
paths from     SS, old view   SS, new view  FF, old view   FF, new view
=============  =============  ============  =============  ============
frz_q setup    -44.7          -26.5         -33.3          -23.0
frz_q hold     -15.4          -2.2          -6.4           +1.4
dir_q setup    -44.7          -17.4         -30.3          -13.3
dir_q hold     -5.4           +11.4         +1.8           +11.6
tap_q setup    -32.4          -16.8         -26.5          -17.7
tap_q hold     -12.8          +5.6          -4.4           +6.4
=============  =============  ============  =============  ============

The view now reads hold more pessimistically than flat timing, but for
the freeze at SS (2.2 ps), and setup still 8 to 27 ps better. The rest of the setup gap is the slew at the
tile's pins, which the view's single check value, written at ideal edges,
does not follow. At SS the top drives the tile's pins with 12 to 240 ps of
slew (median 102 ps on ``frz``, 130 on ``dir``, 75 on the tap data), and
37 ps on ``clk``. A trial view written at SS with 75 ps on every input and
36 ps on the clock (set_input_transition) took the setup gap down to -8.1,
-6.3 and -11.1 ps, but read the tap bus's hold 7.4 ps better than flat
timing, so it was not kept: a view that is optimistic on hold would hide
misses that the top cannot see. The ECO's margin on the tiles' clock pins
drops from 40 ps to 27 ps, the largest gap on either build (the freeze on
runs/18's). Trial B below ran with 22 ps, the largest gap on runs/17's
build, before runs/18's figures were in. The freeze's hold at SS reads
2.2 ps better in the view than flat on runs/18's build, on paths with
330 ps of hold to spare.

On runs/17's routed top, the ECO with the new view, the 22 ps margin and
the hold margin of 4 ps (trial B) read setup at SS -70.6 ps once the margin was set and -24.6 ps
after sizing, against -69.5 and -23.5 ps for the old view with 40 ps. The
worst endpoint both times is ``scan_in[0]`` into ``u_tile0`` over the
north-edge scan pins, which the pin move of 5272088 removes. It added 122
hold buffers, as many as runs/17's own ECO, so the larger hold checks of
the view cost no buffers there.

The top's own views were written by the same script under the tile's names
(``library (xpc_tile_SS)``, ``cell ("xpc_tile")``). They are now named after
the level that writes them.

Port reference of flat timing
-----------------------------

The top's port budgets count from the register nearest the mean clock
arrival. Sign-off of the top takes the mean over the top's own registers,
since the tiles are macros to it, but the flat check took it over every
register, the tiles' 29,432 included. On runs/17's build (mean late arrival
at the registers' clock pins, in ps):

======  ======================  ====================  ===========
corner  top's 10,183 registers  tiles' 29,432         all
======  ======================  ====================  ===========
SS      623.45                  623.42                623.43
FF      385.72                  380.59                381.91
======  ======================  ====================  ===========

The taps balance the tiles with the top's registers at SS, where they agree
within 0.03 ps. At FF the tiles' trees, nearly all cells, speed up more than
the top's trunk, whose wires do not, so the flat mean came 3.8 ps earlier
and the flat check read the port inputs' hold 2.6 ps worse than sign-off
(-0.3 against +2.3 ps). The flat check now names the register that the
top's own session chose (scripts/flat_timing.tcl sets ``port_reference``,
which the top's SDCs use in place of ``at_mean_arrival``), so both time the
ports against the same clock. Flat timing of runs/17 at FF then reads::

    port_reference_pin bw_out_data[170]$_DFF_P_/CLK   (both sessions)
    hold_wns_ps 2.3                                    (abstract 2.3)
    PASS timing flat func FF: setup WNS 96.0 ps, hold WNS 2.3 ps

Given an abstract session's figures without the register, the flat session
stops::

    FAIL timing flat func FF: no port_reference_pin in the abstract
    session's figures

At SS the flat session now names ``u_engine.u_invert.rinv_n[31]``, as the
top's own timing does, and reads hold at +16.2 ps (+15.7 before, +16.2 in
the top's own timing) and setup at -64.9 ps (-65.7 before), still on the
north-edge scan inputs and the freeze into ``u_tile0``. The flat sessions
in shift mode were not run again here.

On runs/18's build, whose make signoff ran the old flat check, flat hold
at FF was -1.7 ps on ``lb_data[7]`` into ``u_engine.upd_pilot[7]``, with the
port reference on a register of ``u_tile1``, against +1.4 ps in the top's
own timing. The new check on the same netlists reads +1.4 ps::

    PASS timing flat func FF: setup WNS 125.2 ps, hold WNS 1.4 ps

Hold buffers behind new repeaters
---------------------------------

In runs/17's trial a hold buffer went onto the D pin of
``u_feeder_in.in_data_q[97]``, whose enable path runs through the new
long-wire repeater ``eco_wire_134909``, and the path lost its setup once
the repeater's net was routed (-10.3 ps). The first fix tried estimated
every net from the placement after the wire split and read the extraction
again over the estimates, so that only the new nets kept an estimate. On
the same trial (old view, 40 ps margin, hold margin 8 ps, trial A) the
estimate gave the repeater's net 12.8 fF and 39.1 ps, the path +58.8 ps of
setup, above the 50 ps guard, and the hold buffer went onto the same pin
again: the routed net had taken 89.5 ps. An estimate cannot know the
router's detour, so the hold repair now places no buffer on a pin in the
fanin or fanout of a new repeater. In trial A that held back 795 pins of
22 repeaters; the repair added 354 hold buffers with no endpoint left
without a pin, and ``in_data_q[97]/D`` and ``in_data_q[91]/D`` kept only
their earlier buffers. Trial B held back 793 pins and added 122 buffers,
again with none left over.

Neither trial was routed. Trial A's ECO route was stopped after 15
minutes, since with runs/18's build routing beside it the two ECO routes
(about 24 GB each) would not fit in memory. Started again beside runs/18's
sign-off, with the clearing of the next section and no named pin, it was
killed by the kernel for memory 4 minutes into its first pass (17.7 GB;
its OOM score had been raised so that the sign-off would not be the one
killed). So the trial's case, ``smp_in_valid`` into ``in_data_q[97]``, has
not been timed on a route with this rule.

DRT-1231
--------

In runs/16 the ECO route stopped on
``u_feeder_out.skid_data_q[3][44]/SE``. That flop, its neighbours within
one micron, and its scan enable net ``net14875`` (31 pins, driven by
``load_slew14876``) are the same before and after the ECO, and the net's
wires were kept, so no edit of the ECO touched the pin or its surroundings.

The router raises DRT-1231 when it takes a pin into a worker but finds none
of the pin's access points inside the worker's route box. The SE pin of
SDFHx1 has an M2 shape about 1 um long (x 235.543 to 236.561 um here),
which crosses two lines of the 0.57 um routing grid (235.980 and 236.550).
The stored preferred access point is on M1 at x 235.557, at the pin's west
end, but the net's routed M2 wire also runs along the pin's M2 shape and
ends on it at x 236.550, on a grid line, over 0.99 um from that access
point. A worker east of that line that takes up the net sees the wire touch
the pin and has no access point of it in its box. Why only the ECO route
meets it is not known. That is our reading of the router's code and of
this one pin, and it was not confirmed by a run, since the attempt
to reproduce the stop on runs/17's ECO database was killed by the kernel
for memory at 30% of the first pass (24 GB, beside trial A's route).

So the stop comes from the main route's wiring, not from an edit. The
ECO route stage (flow/top_eco_route.tcl) now takes out, before it routes,
the wires of every net whose M2 wire meets an M2 pin shape only in grid
cells that hold none of the pin's preferred access points. On runs/17's
ECO database that is 979 nets, nearly all two-pin scan nets into SI pins,
with ``net14875`` among them, found in 50 seconds.

runs/18's ECO route, on the flow before this change, then stopped at
``u_cul2.wdata_q[20]/SI`` after 45 minutes. That SI pin's M2 shape (x
479.825 to 479.948 um) crosses the grid line at 479.940 um, its preferred
access point is at 479.853 um, and the net's M2 wire ends on the pin at
479.940 um, on the line: the same geometry as in runs/16. The new check,
run on runs/18's ECO database without routing, clears 940 nets, the net
of that pin (``_07402_``) among them. flow/top_eco_route.sh
still clears the named pin's net and routes again if the router stops all
the same, which needs no pin from an earlier build, and ECO_CLEAR_PINS
stays only as a way to save that second attempt.

Tile margin
-----------

The tile of runs/18 signed off at +1.6 ps at SS, against +19.5 ps before
the scan pin move. Its five worst paths all run from the ``dir`` input to
``line_q`` registers, the delay-line clear on a bank change::

    dir (in) -> input18550 BUFx2 36.0 -> _51860_ OA211x2 77.0 ->
    INVx1 16.4 -> AO21x1 28.8 -> place15720 BUFx6f 29.7 ->
    place15712 BUFx10 (73 loads, 81.6 fF, 99.8 ps slew) 46.7 ->
    _52088_ NOR2x1 114.2 -> line_q[2][123]/D    slack +1.6 ps

Three things limit them. The input budget leaves 454 ps after the 450 ps
outside the tile. The capture register's clock arrives 16 ps before that of
the register that the budget counts from (267.3 against 283.0 ps, late, at
SS; the 512 ``line_q`` registers average 273.2 against the tile's 283.3),
and the input delay's clock shares no path with the capture clock for
reconvergence, so the 5% OCV on the whole capture insertion (35.8 ps) counts
as well. And the 73-load buffer's 100 ps edge makes the last NOR2 take
114 ps. Repair at global route reached +8.3 ps against its 10 ps margin and
could not do more, and the routed tile lost 7 ps from there. In runs/16's
tile these paths were not among the five worst (+28.3 ps and better). A
clock delay ahead of the delay-line gate would give them time at the cost
of the paths that the ``line_q`` registers launch. It is not built, and the
tile keeps its +1.6 ps.
