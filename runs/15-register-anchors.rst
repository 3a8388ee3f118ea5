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

Detailed route and ECO
----------------------

The trial's build was then routed in its own folder (``make THREADS=8
top-gds top-abstract``). These figures are the flow's own, on the
extraction that the ECO stage reads, and not sign-off's:

=============================  =====================  =====================
stage                          runs/14                this trial
=============================  =====================  =====================
detailed route                 3,569 s, 0 violations  3,304 s, 0 violations
extracted, before the ECO      -87.0 ps, -4.36 ns,    -30.3 ps, -0.17 ns,
                               hold -22.9 ps FF       hold -25.5 ps FF
ECO sizing                     258 cells, to          100 cells, to
                               -87.9 ps, -2.43 ns     -23.6 ps, -0.06 ns
ECO hold buffers               207                    126
=============================  =====================  =====================

The worst path after the sizing is still the fill count's, now -23.6 ps:
the AOI gate ahead of its register (``_85650_``) lies in the spine, and
every other cell of the path is in the strip. Of the 24 pins that share
its nets after global placement, 23 lie in the strip. The next paths are
the inverter's (-10.0 ps and less).

The ECO route's first attempt stopped on DRT-1231 at a scan enable pin
(``u_feeder_out.col2_data_q[39]``), and the second routed clean (2,540 s
in all). The final stage's own report read -10.6 ps (-0.08 ns) at SS.

Partial sign-off
----------------

``signoff run signoff/xpc_top.toml -j 6 --only parasitics,electrical,slack,
corners,clocks,sdc,constrained,exceptions,macros,placement,grid,ir,lvs,size,
routing`` ran on the trial's build, with the pending rows of runs/12 that
its worktree still held. This is not a make signoff run: drc, the bench,
coverage, mutants, gate simulation, equivalence and the project's own
checks were not run on it.

::

    FAIL  slack        35 of 38 items passed, 172 s
          fail setup/func/SS: -0.024392 ns (at least 0), smp_out_ready to
          u_feeder_out.fill_q[2]$_SDFF_PN0_/D; 18 of 23862 endpoints miss, by 0.09561 ns in all
    figures: ... setup_slack_ns=-0.024392 hold_slack_ns=0.003758 ...
    SIGNOFF FAIL xpc_top (not signed off): 13 passed; failed: slack, electrical

Slack and electrical fail otherwise only on the stale rows (hold, output
setup, slew and capacitance now pass). Hold is +3.8 ps at FF in both
modes, +8.3 ps at TT and +17.9 ps at SS. The 18 setup misses:

=========================================  ==========  =========
endpoints, from                            worst       endpoints
=========================================  ==========  =========
skid fill count, from smp_out_ready        -24.4 ps    1
inverter operand, seed and base, from      -10.6 ps    13
the inverter's cycle and partial
products
collection data, from the freeze register  -9.4 ps     4
=========================================  ==========  =========

This is the smallest setup miss of any routed top so far (runs/10:
-38.5 ps on 37 in a full sign-off run).

Stray cells
-----------

Global placement then takes one more step: each cell that still lies on one
side of the row while at least three quarters of the pins on its nets
(and two or more) lie on the other goes across at their mean x, in two
rounds. Run on the first trial's global placement it moved 29 cells: the
fill count's AOI gate and 23 other gates (OR, OAI, AO21 and OA211) that
went south, and five NOR gates that went north. A second trial build
from global placement (6 threads) gave:

=============================  =====================  =====================
stage                          register anchors       and stray cells
=============================  =====================  =====================
detailed placement (ideal)     -10.8 ps, -0.01 ns     -10.8 ps, -0.01 ns
clock tree, after repair       -6.2 ps, -0.02 ns      -7.2 ps, -0.03 ns
tap balance (global route      -84.2 ps, -8.36 ns     -49.0 ps, -4.30 ns
estimate)
global route, before repair    -86.1 ps, -11.3 ns     -86.6 ps, -7.31 ns
global route stage, after      -26.3 ps, -2.96 ns     -24.7 ps, -0.78 ns
repair
hold at FF, global route       -22.7 ps               -17.6 ps
stage
gcells over capacity           0                      0
global route stage time        1,310 s                1,191 s
=============================  =====================  =====================

The fill count is no longer among the ten worst paths of the stage's
report, which are the inverter's and the capture wrappers' write data. The stray cell step is in the flow from the
commit that adds this section; its placement was not routed in detail.
The build folder holds runs/14's routed build, and its stamp of
3_1_gplace no longer matches.
