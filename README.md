# kolguyev-xpc

kolguyev-xpc is the cross-polar calibrator of a 32T32R TDD radio unit, built as
one hard macro in ASAP7 at 1.10592 GHz. Sixteen dual-polarized elements stream
through eight identical tiles (`xpc_tile`), each of which corrects two elements
with a 2x2 complex FIR butterfly of four taps. An estimate-invert engine in the
top level (`xpc_top`) turns coupler loopback measurements into new taps and
writes them into the bank that the current TDD direction is not using. A
256-bit beam-weight bus crosses the block through two pipeline stages.

![xpc_top after routing and its ECO, runs/17](runs/img/top-route-17.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings are in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/index.rst).

## Status

Figures below come from commits 72a506c to 37430e0, and each row names the
run record that gave it. The latest signed-off top is the `make -j2
signoff` build of runs/16 and runs/17 on the flow of commit 022d2fb. A
`make -j2 signoff` of commit 37430e0 (the tiles' scan pins on their south
edge and the ECO's 40 ps margin on the tiles' clock pins) was started in
one session and resumed in the next on its kept build folder (runs/18).

- The tile `xpc_tile` gives **SIGNOFF PASS** on the 37430e0 build, with
  setup +1.6 ps at SS and hold +5.5 ps at FF (runs/18), and on the build of
  runs/16 (+19.5 ps and +5.6 ps).
- The top `xpc_top` gives **SIGNOFF PASS** on the build of runs/17: setup
  +9.1 ps at SS, hold +2.3 ps at FF, and DRC, LVS, IR drop, equivalence,
  gate-level simulation, coverage and mutants all pass. The tile is timed
  there by its Liberty view. On the 37430e0 build the top's sign-off fails
  on setup alone, -11.7 ps at SS on 5 endpoints (`lb_data[124]` into the
  pilot table, whose capture clock runs early), with hold +1.7 ps at FF
  (runs/18). The miss stands in signoff/pending.
- The design as a whole is **not signed off**. On the 37430e0 build the
  project's flat timing, which puts the tile's netlist and SPEF into every
  instance, misses setup by 12.5 ps at SS on 7 endpoints (the same
  `lb_data` paths, and `frz_q` into `u_tile0` at -2.0 ps) and hold by 1.7
  ps at FF on 2 port inputs, which the top's own timing reads at +1.4 ps.
  The scan inputs, -65.7 ps on runs/17's build, no longer miss. Scan shift
  through every chain, four-state reset and skew across the hierarchy
  (67.7 ps at SS) pass (runs/18).
- Commits 69a3354 to 775fa32 come after the 37430e0 build and have had no
  make signoff run. They write the 5% OCV into the tile's setup and hold
  checks, which took flat timing minus the top's own timing on the paths
  into the tiles from -30 to -40 ps to -14 to -22 ps at SS on runs/17's
  build, and lower the ECO's tile margin from 40 to 27 ps; they time the
  top's ports in flat timing from the register that the top's own timing
  chooses, which gave flat hold at FF +2.3 ps, as sign-off reads it; they
  keep the ECO's hold buffers off paths through its new repeaters; and they
  clear, before the ECO route, the nets whose wires would stop the router
  on DRT-1231, a check that, run on runs/18's ECO database, picks out the
  net on which that build's route stopped (runs/19). The closing build, one make signoff from an empty build
  folder, is the next run. It takes about 10 hours here and so spans two
  sessions on its kept build folder.

**RTL freeze** is declared on the RTL of commit 47cc001, unchanged since.
The outlines at freeze are the tile's 61.344 x 117.72 um (58% of the scan
netlist's cell area) and the die's 524.88 x 262.44 um, derived in
doc/plan.rst (Sizes). From here an RTL change needs a reason from a report,
a review or a failing test, written in its commit.

Closed:

- Specification, interface tables and review table (three reviews, the last
  of the burst priority change made at layout); the bit-exact reference model
  and its vectors.
- Full-size RTL of both levels, with TAPS = 4 set by trial synthesis; frozen.
- The testbench: all nine runs pass on the frozen RTL, with coverage and
  mutants above their bars; CI runs them (`signoff run ... --only
  lock,design,bench,coverage,mutants`).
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

- The top's setup on the 37430e0 build, -11.7 ps at SS on the loopback
  port's paths into the pilot table, and flat timing's -12.5 ps on the
  same paths (runs/18). In runs/17's build the same paths passed.
- Flat timing's hold at FF, -1.7 ps on the 37430e0 build: the flat check
  of commit c9391cc reads +1.4 ps on the same netlists, but no make
  signoff has run it yet. The derated tile views and the 27 ps tile margin
  are not built either.
- The tile's setup after the scan pin move is +1.6 ps at SS, on the
  direction input's paths into the delay-line clear (runs/19 reads what
  limits them). It passes, and nothing was changed for it.
- The tile's views still read setup into the tile 8 to 27 ps better than
  flat timing, from the slew at the tile's pins, which a check of one value
  does not follow. The ECO's 27 ps margin covers the largest gap seen.
- The pre-emptive clearing of the ECO route has not yet been through a
  route; the retry on a named pin stays behind it, and ECO_CLEAR_PINS is
  only a way to save that retry.
- The integration notes that the requirements list under doc/ are not
  written yet.
- The mutant check passes with one survivor at each level, 107 in the top
  (`u_engine.corr_write` stuck at 0 in the logic of
  `u_engine.corr_read_group_q`) and 108 in the tile (`u_taps.rst` stuck at 0
  in the clock enable of FIR set 9). Neither can change an output of the
  top, as the verification notes argue in their section Mutant survivors,
  so the bench has no test for them. The tile has no bench of its own, so
  108 shows at the tile's own ports but not through the top.

## Targets

| target | specification | measured | source |
|---|---|---|---|
| clock | 904 ps at SS, 5% OCV, 27 ps uncertainty | tile +1.6 ps (sign-off, 37430e0 build; +19.5 ps before the scan pin move); top, estimated because it rests on the SRAMs' typical-only view and the tile's Liberty view, +9.1 ps (sign-off in make signoff, 022d2fb flow), -11.7 ps on 5 endpoints on the 37430e0 build; flat across the hierarchy -12.5 ps on 7 endpoints (37430e0 build) | runs/18, runs/17 |
| hold | 8 ps uncertainty, SS and FF | tile +5.5 ps at FF (sign-off, 37430e0 build); top, estimated as for setup, +2.3 ps at FF, passes in both modes at every corner (sign-off in make signoff, 022d2fb flow), +1.7 ps on the 37430e0 build; flat -1.7 ps at FF on 2 port inputs (37430e0 build), +1.4 ps with the flat check of c9391cc | runs/18, runs/17, runs/19 |
| throughput | 122.88 Msps per element | 122.91 Msps | bench `workload` run |
| latency | at most 20 cycles, equal for all elements | 19 cycles, equal | bench `workload` run |
| passing bus | exactly 2 cycles | checked every cycle in every bench run | bench |
| clock skew | 100 ps across the hierarchy | 67.7 ps at SS on timed paths across both levels, routed and extracted (insertion 506.0 to 679.1 ps, 37430e0 build; 48.3 ps on runs/17's); sign-off's port skew passes | scripts/clock_skew.tcl, runs/18 |
| floorplan | 2:1, samples south, loopback north, bus west to east | 524.88 x 262.44 um, pin sides checked | scripts/check_floorplan.tcl |
| tile utilization | 58% at start | 58.0% (61.344 x 117.72 um) | scripts/check_floorplan.tcl, scripts/tile_utilization.tcl |
| plain channels | at most 12 um | 2.59 um between tiles, 11.23 um in the middle | flow/top_floorplan.tcl report |
| layers | tile M1 to M6, top to M7, M8 and M9 power | flow settings checked | scripts/check_layers.tcl, scripts/check_floorplan.tcl (pins) |
| SLVT share | at most 25% of cells per level | tile 15.3%, top 6.9% of logic cells after routing | scripts/vt_share.tcl, runs/17 |
| IR drop | 3% static per rail (tile 1%, top 2%) | tile 0.34%; top 0.35% on VDD, 0.33% on VSS (sign-off) | runs/04, runs/17 |
| port budgets | external delay in `func` of 360 ps on `smp_*`, 490 ps on `lb_*`, 405 ps on `bw_*` and 450 ps on the other ports | checked by sign-off; met on runs/17's build, missed by 11.7 ps on `lb_data` on the 37430e0 build | signoff/xpc_top.limits.toml, runs/17, runs/18 |
| cells | estimates of 26,000 a tile and 17,500 of top logic, about 226,000 placed in all (each level's limit is twice its estimate) | 8 x 28,315 + 50,594 = 277,114 after synthesis, 23% over the estimate before any buffer is placed | runs/18 (runs/signoff.csv) |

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
