# kolguyev-xpc

kolguyev-xpc is the cross-polar calibrator of a 32T32R TDD radio unit, built as
one hard macro in ASAP7 at 1.10592 GHz. Sixteen dual-polarized elements stream
through eight identical tiles (`xpc_tile`), each of which corrects two elements
with a 2x2 complex FIR butterfly of four taps. An estimate-invert engine in the
top level (`xpc_top`) turns coupler loopback measurements into new taps and
writes them into the bank that the current TDD direction is not using. A
256-bit beam-weight bus crosses the block through two pipeline stages.

![xpc_top as signed off, runs/23](runs/img/top-route-23.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the notes for chip integration in
[doc/integration.rst](doc/integration.rst), and the review findings are in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/index.rst).

## Status

The RTL changed after freeze in commits 993ee6b to 7e5ef8a and in 94ef0ca,
each with its reason: the engine writes the fitted taps' response back as
the stored correction, so that repeated updates hold instead of winding up;
an element whose every bin is singular keeps its taps; `lb_ready` is low
from the first cycle of a reset; and the loopback receiver writes the mask
and pilot registers one cycle after their beat, so that the address decode
no longer runs from the port into 80 registers (the top's worst path in
runs/20). The hand-off SDCs are written by the timer (commit 2837d10), and
the CI check of routing layers reads every stage's settings (commit
bb16a64).

**Both levels are signed off on one layout.** `make -j3 signoff` of commit
3a8e477 (whose RTL, constraints and flow are those of 4705b82), run on the
build folder of runs/21 and runs/22, gives these results (runs/23):

- The tile `xpc_tile` gives **SIGNOFF PASS** (27 groups pass), with setup
  +1.6 ps at SS and hold +5.5 ps at FF; its inputs have not changed since
  runs/18.
- The top `xpc_top` gives **SIGNOFF PASS** (29 groups pass, among them
  slack, size, equivalence, rtl, bench, coverage, gate-level simulation,
  mutants, LVS, DRC, routing, power and IR drop), with setup +2.5 ps at SS
  and hold +5.3 ps at FF in both modes; sign-off counts 51,654 cells after
  synthesis (its size bar is 52,500) and 190.3 mW.
- The project's own checks pass on the final netlists and SPEF of both
  levels: flat timing (setup +2.5 ps at SS, hold +4.4 ps at FF, both
  modes), scan shift through all 20 chains, the four-state reset
  simulation, skew across the hierarchy (64.7 ps at SS), the SLVT share
  (tile 15.75%, top 5.03%) and the tile's utilization.
- The top's hand-off folder, read alone in an empty folder by plain
  OpenSTA, gives sign-off's worst setup slack (+2.54 ps in `func`) and
  writes back the same constraints, apart from the SRAM derate, which the
  hand-off session writes once for each of its three corners.

The top's layout comes from `make signoff` of 94ef0ca (runs/21: routed with
no violation, an ECO of 89 skew and 456 hold buffers, its route in a second
attempt after DRT-1231 on one SRAM write-data pin) and the late hold stages
of 4705b82 (runs/22: eight buffers on scan inputs that the ECO route had
moved). runs/21's own sign-off, before those buffers, missed hold at FF by
4.7 ps on 3 scan endpoints.

The tile's stages were built with THREADS=8 and the top's with THREADS=14.
The flow's results can change with the thread count, so a rebuild from an empty
build folder repeats this layout only with those counts (`make tile-gds
tile-abstract THREADS=8`, then `make signoff THREADS=14`); other counts
give another layout, which has to be signed off again. A rebuild from an empty
build folder at those counts gave the same tile GDS and the same top
databases up to the tap balance; the top's global route and later stages
were not rebuilt (runs/23).

Earlier builds, on the frozen RTL of 47cc001: the top gave SIGNOFF PASS on
the build of runs/17 (setup +9.1 ps, hold +2.3 ps); on the build of runs/18
it failed on setup alone (-11.7 ps on `lb_data[124]` into the pilot table),
and flat timing missed setup by 12.5 ps and hold by 1.7 ps.

**RTL freeze** was declared on the RTL of commit 47cc001. The outlines at
freeze are the tile's 61.344 x 117.72 um (58% of the scan netlist's cell
area) and the die's 524.88 x 262.44 um, derived in doc/plan.rst (Sizes).
An RTL change needs a reason from a report, a review or a failing test,
written in its commit, as those of 993ee6b to 7e5ef8a and 94ef0ca give.

Closed:

- Specification, interface tables and review table (four reviews, the last
  of the correction write-back); the bit-exact reference model and its
  vectors. The model's closed-loop check runs 120 updates through the taps
  that it applies and holds 0.0756 from the first update to the last (0.674
  after update 49 without the write-back); a drift check tells the two
  orders of the update apart, and a dead-element check keeps an element
  with every bin singular.
- Full-size RTL of both levels, with TAPS = 4 set by trial synthesis.
- Sign-off of both levels on one layout: SIGNOFF PASS for `xpc_tile` and
  `xpc_top`, and every project check passing (runs/23, commit 3a8e477).
- Integration notes for the chip (doc/integration.rst): the hand-off views,
  pin sides, power, clock and port budgets, reset and the scan chains.
- The testbench: all nine runs pass on the RTL of 7e5ef8a, with coverage
  (99.4% of lines, 99.5% of branches) and mutants (100%) above their bars;
  CI runs them (`signoff run ... --only lock,design,bench,coverage,mutants`).
  The reset run checks both ready outputs from the first cycle in which the
  top's reset register is low, with beats offered on both ports.
- The hand-off SDCs of both levels and modes are written by the timer from
  the project's constraints and read back alone, in an empty folder, with
  the same constraints and port slacks (tile on its routed netlist, top on
  its scan netlist; commit 2837d10).
- The tile through GDS, views and a whole sign-off run (runs/04-tile-route.rst).
- The top through synthesis, scan, clock trunk, global and detailed routing
  (no violations), extraction, GDS with the tile merged, and views for each
  corner (`make top-gds top-abstract`, runs/06-top-route.rst).
- On the top's final netlists of commit 3b68fbb: scan shift through all 20
  chains (38,256 flops), four-state reset, skew across the hierarchy (65.5 ps
  at SS on timed paths), SLVT share (tile 15.3%, top 5.1%) and the tile's
  utilization, each passing (runs/06).
- The top's synthesis keeps the RTL's register names and each SRAM's own
  request registers; `signoff run --only rtl` passes on a database made
  from its synthesized netlist (commit 9543f82, runs/07).
- An ECO stage on the top's routed database: extraction in its own session,
  tap balance on the extracted wires, setup repair by sizing alone, hold
  and slew edits, incremental routes with a retry on DRT-1231 (runs/07,
  runs/09).
- The middle channel's rows held to 20% density: no gcell over capacity on
  any global route of the top (18 to 22 before), and setup after the global
  route stage's repair -46.2 ps against -138.2 ps (runs/09).
- `make signoff` runs to its end in one run: from the build of runs/08 it
  took 4 hours 10 minutes, and from an empty build the tile's stages add
  about 45 minutes (runs/08, runs/09).
- Streamed GDS carry no time stamps, so a rebuild gives the same file.
- The rtl check passes on the routed top (runs/10): synthesis ties the
  seed register's top bit to 1 and recodes the loopback receiver's state
  machine one-hot, both listed as `[[retimed]]` in signoff/xpc_top.toml.
- Repeaters by length on the top's long nets and the ECO on the routed port
  reference: sign-off setup from -9.08 ns to -0.26 ns, slew pins from 71
  to 8 (runs/10).
- Placement by side of the tile row: every tap broadcast register and
  broadcast cell lies in the spine and every feeder cell in the feeder strip
  after global placement (134 tap registers were in the strip before), on
  build 1170f34 (runs/11).
- The final stage's report reads the SDC again after the SPEF, as the ECO
  stage and sign-off do, so that its port figures use the same reference
  register (commit 022d2fb).
- `signoff run` passes on both levels from one make signoff build of the
  committed flow (runs/16 and runs/17): the tile in runs/16, the top in
  runs/17, the latter with setup +9.1 ps and hold +2.3 ps.

Open:

- Detailed routing takes no layer limit of its own, so it is held to the
  specification's layers only by the global route's guides and by
  sign-off's routing check. The CI check reads every setting that the flow
  passes, and finds none above the limit.
- With the kit's clock-gate views, OpenSTA leaves nearly every tile
  register unclocked in shift mode, so an integrator who reads the shift
  SDC with those views sees them untimed. Sign-off and the hand-off step
  remove the gate's scan-enable condition first; the flow's own sessions and
  flat timing move the scan_en case only after the SDC is read.
- In scenario `mix`, update 3 leaves the residual at +8.8 dB: eight bins
  with a loopback 33 dB down get an inverse about 40 times too large, which
  spoils the element's whole tap fit. The bench checks the result bit for
  bit against the model, but the specification has no rule for faded bins.
- The tile's setup after the scan pin move is +1.6 ps at SS, on the
  direction input's paths into the delay-line clear (runs/19 reads what
  limits them). It passes, and nothing was changed for it.
- The tile's views still read setup into the tile 8 to 27 ps better than
  flat timing, from the slew at the tile's pins, which a check of one value
  does not follow. The ECO's 27 ps margin covers the largest gap seen.
- The pre-emptive clearing of the ECO route has not yet been through a
  route; the retry on a named pin stays behind it, and ECO_CLEAR_PINS is
  only a way to save that retry.
- The mutant check has one survivor, 108 in the tile (`u_taps.rst` stuck at
  0 in the clock enable of FIR set 9), which cannot change an output of the
  top, as the verification notes argue in their section Mutant survivors,
  so the bench has no test for it. The tile has no bench of its own, so it
  shows at the tile's own ports but not through the top. The top's mutant
  of `corr_write` in the load of `u_engine.corr_read_group_q`, a survivor
  on the frozen RTL, is caught on the RTL of 7e5ef8a (bench run `frames`).

## Targets

| target | specification | measured | source |
|---|---|---|---|
| clock | 904 ps at SS, 5% OCV, 27 ps uncertainty | tile +1.6 ps (sign-off, unchanged since the 37430e0 build); top, estimated because it rests on the SRAMs' typical-only view and the tile's Liberty view, +2.5 ps (sign-off); flat across the hierarchy +2.5 ps | runs/23 |
| hold | 8 ps uncertainty, SS and FF | tile +5.5 ps at FF (sign-off, unchanged since the 37430e0 build); top, estimated as for setup, +5.3 ps at FF in both modes (sign-off); flat +4.4 ps at FF | runs/23 |
| throughput | 122.88 Msps per element | 122.91 Msps | bench `workload` run |
| latency | at most 20 cycles, equal for all elements | 19 cycles, equal | bench `workload` run |
| passing bus | exactly 2 cycles | checked every cycle in every bench run | bench |
| clock skew | 100 ps across the hierarchy | 64.7 ps at SS on timed paths across both levels, routed and extracted (insertion 512.3 to 672.2 ps); sign-off's port skew passes | scripts/clock_skew.tcl, runs/23 |
| floorplan | 2:1, samples south, loopback north, bus west to east | 524.88 x 262.44 um, pin sides checked | scripts/check_floorplan.tcl |
| tile utilization | 58% at start | 58.0% (61.344 x 117.72 um) | scripts/check_floorplan.tcl, scripts/tile_utilization.tcl |
| plain channels | at most 12 um | 2.59 um between tiles, 11.23 um in the middle | flow/top_floorplan.tcl report |
| layers | tile M1 to M6, top to M7, M8 and M9 power | flow settings checked | scripts/check_layers.tcl, scripts/check_floorplan.tcl (pins) |
| SLVT share | at most 25% of cells per level | tile 15.75%, top 5.03% of logic cells after routing | scripts/vt_share.tcl, runs/23 |
| IR drop | 3% static per rail (tile 1%, top 2%) | tile 0.32% on VDD, 0.26% on VSS; top 0.33% on each rail (sign-off, static, with ideal supplies at the pins) | runs/23 (build/signoff/*/report.json) |
| port budgets | external delay in `func` of 360 ps on `smp_*`, 490 ps on `lb_*`, 405 ps on `bw_*` and 450 ps on the other ports | checked by sign-off; setup and hold met in both modes | signoff/xpc_top.limits.toml, runs/23 |
| cells | estimates of 26,000 a tile and 17,500 of top logic, about 226,000 placed in all (each level's limit is twice its estimate) | 8 x 28,315 + 51,674 = 278,194 after synthesis (commit 94ef0ca), 23% over the estimate before any buffer is placed; the top is under sign-off's size bar of 52,500 | runs/21 (tile: runs/signoff.csv; top: its synthesis report) |

## Building and testing

The project needs the installed `signoff` command (the sign-off tool, read with
`signoff help`), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5,
KLayout and Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. Nothing else is fetched.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model checks, bench, coverage and mutants by `signoff`, the tile through global placement with its flow checks, the routing layers of every stage, the floorplan and scan target check on both levels, and the early sign-off runs |
| `make tile-place`, `make top-place` | each level through detailed placement |
| `make tile-gds tile-abstract` | the tile through clock tree, routing, GDS and views |
| `make top-gds top-abstract` | the top through its clock trunk, routing, GDS and views (pulls in the tile) |
| `make signoff` | every level to GDS, the views in build/handoff, `signoff run` on the tile and the top, then the scan, reset, flat timing, skew, SLVT and utilization checks |
| `signoff run signoff/xpc_top.toml --only lock,design,bench --out build/signoff/bench` | the testbench on the RTL |
| `python3 model/gen_cases.py` | rewrites the vectors in tests/cases from the reference model |

`build/` holds every result and is rebuilt from the committed files. Stages
are re-run when the content of their inputs changes.
