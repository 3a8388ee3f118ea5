# kolguyev-xpc

kolguyev-xpc is the cross-polar calibrator of a 32T32R TDD radio unit, built as
one hard macro in ASAP7 at 1.10592 GHz. Sixteen dual-polarized elements stream
through eight identical tiles (`xpc_tile`), each of which corrects two elements
with a 2x2 complex FIR butterfly of four taps. An estimate-invert engine in the
top level (`xpc_top`) turns coupler loopback measurements into new taps and
writes them into the bank that the current TDD direction is not using. A
256-bit beam-weight bus crosses the block through two pipeline stages.

![xpc_top after routing, make signoff of runs/09](runs/img/top-route-09.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings are in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/index.rst).

## Status

Figures below come from commits 72a506c to 9afce7a (records up to the
commit that adds runs/09), and each row names the run record that gave it.
The latest: one `make -j2 signoff THREADS=8` run, whose stages read the
files of commit 9afce7a, built both levels to GDS and their views, ran
`signoff run` on the tile and on the top, and ran the project's checks
(runs/09-make-signoff.rst).

- The tile `xpc_tile` gives **SIGNOFF PASS** (27 checks passed, the rest
  not applicable) in that run, as on its first layout (commit 6f59f07,
  runs/04) and its rebuild from an empty folder (runs/08).
- The design as a whole is **not signed off**. The top's whole sign-off run
  ends **SIGNOFF FAIL** (26 checks passed; failed: rtl, slack, record;
  open: electrical), each miss listed in signoff/pending with its figure:
  setup -93.2 ps at SS on 214 endpoints (-9.08 ns), output setup -25.5 ps
  on 4, hold -9.1 ps at FF on 7, 71 slew pins at SS, and the rtl check (27
  registers behind one register that synthesis left unnamed). Run again
  on the same database with those rows and `--record`, it ends **SIGNOFF
  OPEN** (26 passed; open: rtl, slack, electrical), and runs/signoff.csv
  holds its figures.
- The project's checks in the same run: scan shift through every chain of
  both levels, four-state reset, skew across the hierarchy (48.3 ps at SS),
  SLVT share (tile 15.3%, top 6.9%) and the tile's utilization pass; flat
  timing fails (setup -114.7 ps at SS on 625 endpoints, hold -9.1 ps at
  FF on 7).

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

Open:

- Top setup at SS: the tiles' outputs into the output feeder through an OR
  tree across the columns, whose repair buffers drive wires of over 200 ps
  each, and `smp_in_valid` into the input feeder's registers, whose port
  reference (the registers' mean arrival in the SDC) the flow's reports
  read 28 ps apart before and after the ECO stage (runs/09). Output setup
  on four `scan_out` ports.
- Top hold at FF and TT: `lb_valid` into `u_lb_rx.state_q[2]`, 7 endpoints,
  9.1 ps at most, which the flow's extraction reads as passing.
- 71 slew pins at SS: inputs of repair buffers at the ends of long wires.
- The rtl check on the routed netlist: the RTL's
  `u_engine.u_invert.seed_q[14]` and two registers that the synthesized
  netlist already leaves unnamed (`_85752_`, `_85753_`) have no partner,
  and 27 registers' next states differ through them. Synthesis repeats
  its netlist exactly, with the cell count of runs/07 (50,594), where the
  check passed on a database made from the synthesized netlist.
- Flat timing: the tile's Liberty views read the tap broadcast into the
  tiles 166 ps better than flat timing does, so the top is built against
  an optimistic view there (setup -114.7 ps flat against -93.2 ps at the
  top).
- The ECO stage and the final report source the SDC before they read the
  SPEF, so their port budgets count from a reference pin chosen without
  the routed wires: the flow read the routed top at -5.65 ns of setup TNS,
  and at -8.97 ns with the SDC sourced again after the SPEF in a scratch
  run (runs/09). Not yet changed in the flow.

## Targets

| target | specification | measured | source |
|---|---|---|---|
| clock | 904 ps at SS, 5% OCV, 27 ps uncertainty | tile +19.5 ps (sign-off); top -93.2 ps on 214 endpoints, -9.08 ns (sign-off in make signoff, 9afce7a); flat timing -114.7 ps on 625 | runs/04, runs/09 |
| hold | 8 ps uncertainty, SS and FF | tile +5.6 ps at FF (sign-off); top -9.1 ps at FF on 7 endpoints, -3.7 ps at TT on 1 (sign-off in make signoff, 9afce7a) | runs/04, runs/09 |
| throughput | 122.88 Msps per element | 122.91 Msps | bench `workload` run |
| latency | at most 20 cycles, equal for all elements | 19 cycles, equal | bench `workload` run |
| passing bus | exactly 2 cycles | checked every cycle in every bench run | bench |
| clock skew | 100 ps across the hierarchy | 48.3 ps at SS on timed paths across both levels, routed and extracted (insertion 509.0 to 660.6 ps); sign-off's port skew passes | scripts/clock_skew.tcl, runs/09 |
| floorplan | 2:1, samples south, loopback north, bus west to east | 524.88 x 262.44 um, pin sides checked | scripts/check_floorplan.tcl |
| tile utilization | 58% at start | 58.0% (61.344 x 117.72 um) | scripts/check_floorplan.tcl, scripts/tile_utilization.tcl |
| plain channels | at most 12 um | 2.59 um between tiles, 11.23 um in the middle | flow/top_floorplan.tcl report |
| layers | tile M1 to M6, top to M7, M8 and M9 power | flow settings checked | scripts/check_floorplan.tcl |
| SLVT share | at most 25% of cells per level | tile 15.3%, top 6.9% of logic cells after routing | scripts/vt_share.tcl, runs/09 |
| IR drop | 3% static per rail (tile 1%, top 2%) | tile 0.34%; top 0.37% (sign-off) | runs/04, runs/06 |
| cells | tile 52,000 planned, top 35,000 planned | tile 28,315, top 47,869 after synthesis (3b68fbb), 50,594 (9543f82); at most 52,500 | runs/01, runs/06, runs/07 |

## Building and testing

The project needs the installed `signoff` command (the sign-off tool, read with
`signoff help`), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5,
KLayout and Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. Nothing else is fetched.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model checks, bench, coverage and mutants by `signoff`, the tile through global placement with its flow checks, the floorplan and scan target check on both levels, and the early sign-off runs |
| `make tile-place`, `make top-place` | each level through detailed placement |
| `make tile-gds tile-abstract` | the tile through clock tree, routing, GDS and views |
| `make top-gds top-abstract` | the top through its clock trunk, routing, GDS and views (pulls in the tile) |
| `make signoff` | every level to GDS, the views in build/handoff, `signoff run` on the tile and the top, then the scan, reset, flat timing, skew, SLVT and utilization checks |
| `signoff run signoff/xpc_top.toml --only lock,design,bench --out build/signoff/bench` | the testbench on the RTL |
| `python3 model/gen_cases.py` | rewrites the vectors in tests/cases from the reference model |

`build/` holds every result and is rebuilt from the committed files. Stages
are re-run when the content of their inputs changes.
