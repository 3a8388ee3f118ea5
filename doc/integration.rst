kolguyev-xpc integration notes
==============================

``xpc_top`` is delivered as one hard macro with its own clock tree, scan
chains and power grid. The chip feeds it one clock, one synchronous reset
and its streams, and reaches its supplies on M9.
The eight ``xpc_tile`` instances inside it are not placed by the chip, and
their views are delivered only so that the top's own netlist can be read
flat.

Hand-off views
--------------

``make handoff`` builds every level and collects its views in
``build/handoff/xpc_top`` and ``build/handoff/xpc_tile``.

==========================  ==================================================
file                        contents
==========================  ==================================================
``xpc_top.gds``             full layout with the tiles merged, no time stamps
``xpc_top.lef``             abstract: outline, pins, obstructions M1 to M9
``xpc_top_SS.lib``          timing view at SS 0.63 V 100 C
``xpc_top_TT.lib``          timing view at TT, for power and IR drop
``xpc_top_FF.lib``          timing view at FF, for hold
``xpc_top.v``               final netlist, tiles as instances of ``xpc_tile``
``xpc_top.spef``            extracted parasitics of the top's own nets
``xpc_top.func.sdc``        functional mode, as sign-off reads it
``xpc_top.shift.sdc``       scan shift mode, as sign-off reads it
==========================  ==================================================

The SDC files are written by the timer after the project's own constraints
are read on the final netlist, so they hold plain values and need no other
file. Read back alone in an empty folder, each gave the same constraints
and port slacks as the project's files (the tile on its routed netlist, the
top on its scan netlist). Each SRAM is the kit's ``fakeram_256x128``,
which has a typical view only, so every timing figure of the top that
depends on an SRAM arc is an estimate with 10% derate on those arcs.

Placement and routing
---------------------

The outline is 524.88 x 262.44 um. The top routes signals on M1 to M7 and
its power grid on M8 and M9. The abstract blocks M1 to M9 over the whole
outline, so the chip routes nothing over the block. The beam-weight pins are
on M4 and M6 and all other signal pins on M5, at the edge of the outline.

=================  ==========================================================
edge               pins
=================  ==========================================================
south              ``smp_*``, ``scan_en``, ``scan_in``, ``scan_out`` (each
                   tile's pair under its west end)
north              ``clk`` at the centre, ``lb_*``, ``tdd_*``, ``rst_n``,
                   ``cal_*``
west               ``bw_in_*``, at the spine's height
east               ``bw_out_*``, at the spine's height
=================  ==========================================================

The beam-weight bus enters and leaves through a register stage at each edge,
so the chip's wires to ``bw_in_*`` and from ``bw_out_*`` see only a few
microns of the block's own wire.

Power
-----

``VDD`` and ``VSS`` are M9 straps across the full height of the block, and
the chip connects its grid to them. Static IR drop inside the
block is budgeted at 2% per rail for the top and 1% for each tile, with each
SRAM taken as 3 mW, so the figures assume that the chip holds the M9 straps
at the nominal supply. The block has no power domains and no level shifters.

Clock and timing
----------------

``clk`` is the only clock: 904 ps (1.10592 GHz) in ``func`` and 10 ns in
``shift``. The top's clock tree starts at the ``clk`` pin, and its insertion
delay is in the Liberty views (``min_clock_tree_path`` and
``max_clock_tree_path``). The chip should balance its clock to the block
against the view's insertion, not against the pin.

Every port is timed against ``clk`` with the budgets below, counted from the
clock arrival of the register nearest the mean arrival of the top's own
registers. The SDC files name that register with ``-reference_pin``. The
minimum delay of every port is 0, so the chip must hold each input at least
to the hold time in the FF view.

=============================================  =========  =========
ports                                          func (ps)  shift (ps)
=============================================  =========  =========
``smp_in_*``, ``smp_out_*``                    360        4,000
``lb_*``                                       490        4,000
``bw_in_*``, ``bw_out_*``                      405        4,000
``tdd_dir``, ``tdd_hold``, ``rst_n``,          450        4,000
``cal_busy``, ``cal_error``
``scan_en``, ``scan_in``, ``scan_out``         450        4,000
=============================================  =========  =========

A budget is the time that the chip takes outside the block, so the block
keeps the rest of the period. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and
outputs carry 4 fF in the block's own timing. The Liberty views are written
without the driving cell, so the chip's own driver is counted once.

Every output comes straight from a register, or from an AND or OR of
registers (doc/interface.rst), so no output depends on an input in the same
cycle.

Reset and start-up
------------------

``rst_n`` is synchronous and active low, and must be held for at least four
cycles of ``clk``. Both ready outputs go low in the cycle after ``rst_n`` is
first sampled low, and no transfer is taken while the logic behind a port is
in reset. After ``rst_n`` rises, the block writes identity corrections and
taps, with ``cal_busy`` high and both ready outputs low, for at most 300
cycles plus one for every cycle that ``tdd_hold`` is high. The chip can send
samples and loopback packets as soon as the ready outputs rise.

Test
----

Mode ``func`` holds ``scan_en`` low. Mode ``shift`` holds it high and shifts
20 chains at 100 MHz. Every flop is a scan flop without asynchronous reset,
and the clock gates are open while ``scan_en`` is high.

==========  ==========================  =================================
chains      contents                    length
==========  ==========================  =================================
0 to 15     tile k holds chains 2k and  1,839 or 1,840 flops
            2k+1
16 to 19    the top's registers         2,651 or 2,652 flops
==========  ==========================  =================================

The lengths are those of runs/20, and each build lists its chains in
``reports/scan_chains.txt``. Each flop of a chain inverts the data that it passes on,
so a chain of odd length delivers the complement of what was shifted in.
The chains are stitched in the layout, so the RTL ties ``scan_out`` low, and
ATPG must use the final netlist. The SRAMs have no scan collar and no
built-in test.

Calibration traffic
-------------------

The block runs one update for each complete measurement packet while
update enable is set. The configuration packet (element mask, pilot table,
update enable, error clear) is sent on the loopback port ahead of the
measurement that it applies to, and ``cal_busy`` and ``cal_error`` report
the result. A measurement that arrives during an update has its header
taken and its payload held off with ``lb_ready`` low until the cycle after
``cal_busy`` falls, so the FFT side must accept back-pressure for up to one
update's ``cal_busy`` time (doc/interface.rst, SRAM access slots).
