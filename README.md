# kolguyev-xpc

kolguyev-xpc is the cross-polar calibrator of a 32T32R TDD radio unit, built as
one hard macro in ASAP7 at 1.10592 GHz. Sixteen dual-polarized elements stream
through eight identical tiles (`xpc_tile`), each of which corrects two elements
with a 2x2 complex FIR butterfly of four taps. An estimate-invert engine in the
top level (`xpc_top`) turns coupler loopback measurements into new taps and
writes them into the bank that the current TDD direction is not using. A
256-bit beam-weight bus crosses the block through two pipeline stages.

![xpc_top after routing, runs/10](runs/img/top-route-10.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings are in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/index.rst).

## Status

Figures below come from commits 72a506c to 3eebe0f (records up to the
commit that adds runs/10), and each row names the run record that gave it.
The best sign-off: the top rebuilt from detailed placement on the files of
commit 3eebe0f, which puts repeaters on the top's long nets by length and
times the ECO stage's port paths on the routed wires, then one `make -j2
signoff` run on that build, with the tile's sign-off step made beside the
build on the same files (runs/10-repeaters-by-length.rst).

The best routed top is still that of runs/10, and the table of targets
gives its figures. Since then the build of runs/11 (placement by side,
commit 1170f34, which puts every tap broadcast register in the spine) was
routed and signed off with the ECO of commit a60d005, whose hold buffers
now go on the latest path pin that setup can afford
(runs/12-planned-register-positions.rst). That make signoff run, with
`--record`, is worse than runs/10: setup -167.3 ps at SS on 107 endpoints
(-2.50 ns), hold -14.0 ps at FF on 11, output setup -2.3 ps, 13 slew pins
and one capacitance pin; flat timing -178.2 ps. Its misses are the ones
now listed in signoff/pending and runs/signoff.csv. The cause is the
collection OR tree's placement: on that build the last OR gate of the worst
bit lies north of the tile row. Seven trials of planned register positions
in global placement fixed the collection register and the beam-weight bus
at placement, but the one that fixed both overflowed the global route in
the feeder strip's middle. An eighth, with only the bus stages planned and
escaped cells moved back, reached the global route stage at -55.1 ps
(-2.14 ns) with no overflow, and is now the flow
(runs/13-bus-stages-by-plan.rst); it has not been routed in detail.

- The tile `xpc_tile` gives **SIGNOFF PASS** (27 checks passed, the rest
  not applicable), as in runs/04, runs/08 and runs/09.
- The design as a whole is **not signed off**. The best top sign-off run
  (runs/10) misses setup by 38.5 ps at SS on 37 endpoints (-0.26 ns),
  output setup by 4.4 ps on one `scan_out` port, hold by 8.1 ps at FF on 8
  endpoints, and the slew limit on 8 pins. The latest run (runs/12) misses
  by more, as above, and each of its misses is listed in signoff/pending
  with its figure.
- The top's latest run ends **SIGNOFF FAIL** (27 passed; failed:
  electrical; open: slack; record written). The capacitance miss (one pin,
  23.08 fF against 23.04 fF) is not yet in signoff/pending's open items of
  that run, which is why electrical fails rather than stays open.
- The project's checks of the latest make run: scan shift through every
  chain of both levels, four-state reset, skew across the hierarchy (49.4
  ps at SS), SLVT share (tile 15.3%, top 10.1%) and tile utilization pass;
  flat timing fails (setup -178.2 ps at SS on 122 endpoints; hold -21.0 ps
  at FF on 73). make signoff ends `signoff: failed: xpc_top flat-timing`.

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

Open:

- Top setup at SS: -38.5 ps on 37 endpoints in the best run (runs/10),
  -167.3 ps on 107 in the latest (runs/12), both the tiles' outputs into
  the output feeder's collection register. Synthesis builds each bit's OR as
  one gate for tiles 4 to 7 and a five-input gate for tiles 0 to 3 plus that
  gate, and the placer puts the five-input gate over tiles 0 to 3, or
  across the tile row. Packing the register with its last gates at the
  die's centre gave +244.2 ps at placement but overflowed the strip's
  middle (runs/12). Output setup on one `scan_out` port (-2.3 ps).
- The flow now packs both beam-weight stages at the west and east edges
  and moves cells that escaped across the tile row back to their side
  (runs/13). At the global route stage that placement gave -55.1 ps
  (-2.14 ns), against -160.4 ps in runs/11 and -144.7 ps in runs/10, with
  the bus, the collection register and the tile pins all passing and the
  engine's inverter worst. It has not been routed in detail or signed off.
- Top hold: -14.0 ps at FF on 11 endpoints in runs/12, an input path from
  `lb_data` and paths inside the skid buffer (runs/10: -8.1 ps on the
  broadcast buffer, not among runs/12's misses).
- Slew (13 pins) and capacitance (one pin) in runs/12, the worst two slew
  pins on collection nets that cross the tile row (runs/10: 8 slew pins).
- Flat timing, -178.2 ps at SS in runs/12 (-67.1 ps in runs/10).
- The final stage's report (flow/finish.tcl, shared with the tile) still
  sources the SDC before the SPEF, so its port figures differ from
  sign-off's; the ECO stage reads the SDC again after the SPEF.
- The ECO route's first attempt stopped on DRT-1231 at a scan-enable pin in
  runs/09 and runs/10, which costs about 15 minutes; in runs/12 it did not.

## Targets

| target | specification | measured | source |
|---|---|---|---|
| clock | 904 ps at SS, 5% OCV, 27 ps uncertainty | tile +19.5 ps (sign-off); top -38.5 ps on 37 endpoints, -0.26 ns (sign-off in make signoff, 3eebe0f) | runs/04, runs/10 |
| hold | 8 ps uncertainty, SS and FF | tile +5.6 ps at FF (sign-off); top -8.1 ps at FF on 8 endpoints, TT passes (sign-off in make signoff, 3eebe0f) | runs/04, runs/10 |
| throughput | 122.88 Msps per element | 122.91 Msps | bench `workload` run |
| latency | at most 20 cycles, equal for all elements | 19 cycles, equal | bench `workload` run |
| passing bus | exactly 2 cycles | checked every cycle in every bench run | bench |
| clock skew | 100 ps across the hierarchy | 61.6 ps at SS on timed paths across both levels, routed and extracted (insertion 502.8 to 663.6 ps); sign-off's port skew passes | scripts/clock_skew.tcl, runs/10 |
| floorplan | 2:1, samples south, loopback north, bus west to east | 524.88 x 262.44 um, pin sides checked | scripts/check_floorplan.tcl |
| tile utilization | 58% at start | 58.0% (61.344 x 117.72 um) | scripts/check_floorplan.tcl, scripts/tile_utilization.tcl |
| plain channels | at most 12 um | 2.59 um between tiles, 11.23 um in the middle | flow/top_floorplan.tcl report |
| layers | tile M1 to M6, top to M7, M8 and M9 power | flow settings checked | scripts/check_floorplan.tcl |
| SLVT share | at most 25% of cells per level | tile 15.3%, top 7.6% of logic cells after routing | scripts/vt_share.tcl, runs/10 |
| IR drop | 3% static per rail (tile 1%, top 2%) | tile 0.34%; top 0.37% on VDD, 0.46% on VSS (sign-off) | runs/04, runs/10 |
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
