Full sign-off of the layout with the late hold buffers
======================================================

``make -j3 signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record THREADS=14`` ran on
commit 3a8e477, whose RTL, constraints and flow are those of 4705b82, in the
build folder of runs/21 and runs/22. Every stage of both levels up to the
top's final stage was up to date (runs/22 had built 5_5_extract, 5_5_hold,
5_6_hold_route and 6_final), so the run began at the top's GDS:

=====================  =========
stage                  time
=====================  =========
top GDS                34 s
top LEF view           14 s
top Liberty SS/TT/FF   668 / 662 / 633 s, one corner a session
hand-off SDC func      155 s
hand-off SDC shift     156 s
=====================  =========

Results
-------

Both levels sign off on one layout, the first time on the current RTL:

    SIGNOFF PASS xpc_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xpc_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record
    signoff: every level and check passed

The top's figures, as sign-off wrote them (``--record``, runs/signoff.csv)::

    synth_cells=51654 die_area_um2=1.3775e+05 core_area_um2=1.3437e+05
    cell_area_um2=10214 wire_length_um=9.6589e+05 power_mw=190.27
    period_ns=0.904 setup_slack_ns=0.002537 hold_slack_ns=0.005309
    timed_endpoints=50302 exceptions=2 excepted_endpoints=0

Setup is +2.5 ps at SS and hold +5.3 ps at FF in both modes, as in the
slack group of runs/22. The longest groups were DRC (3,730 s; 287 of the
die's 1,431 windows, as the tool draws them), mutants (2,515 s) and routing
(2,219 s). The tile's figures are those of its earlier runs (setup +1.6 ps,
hold +5.5 ps, 7.77 mW), since its inputs have not changed since runs/18.

The project's checks, on the final netlists and SPEF of both levels::

    PASS scan-sim-tile: 2 of 2 chains pass, 3679 flops
    PASS scan-sim-top: 20 of 20 chains pass, 40042 flops
    PASS reset-sim: 6 control outputs over 400 cycles, 4-cycle reset
    PASS flat-timing: func SS setup 2.5 ps, hold 19.1 ps; func FF setup
         152.1 ps, hold 4.4 ps; shift SS setup 3128.5 ps, hold 19.1 ps;
         shift FF setup 4225.1 ps, hold 4.4 ps
    PASS hier-skew: skew 64.7 ps at SS, 52.3 ps at TT, 47.6 ps at FF
    PASS vt-share: xpc_tile 15.75% SLVT, xpc_top 5.03% SLVT
    PASS tile-util: start 57.97%, final 72.07%

Hand-off constraints
--------------------

The top's hand-off folder (build/handoff/xpc_top) was copied with the tile's
SS view into an empty folder, and plain OpenSTA read the netlist, the SPEF
and each mode's SDC with the kit's SS views. ``func`` gave a worst setup
slack of +2.54 ps and TNS 0, sign-off's figure; ``shift`` gave +5,466 ps on
top-level paths. Written back by ``write_sdc``, the ``func`` constraints
equal the hand-off file except the SRAM derate, which the hand-off holds
twice more (once for each corner library of the session that wrote it), as
in runs/21. The read-back script is not in the repository; the check is
one run, not a test.

Rebuild from an empty build folder
----------------------------------

To see whether the committed files give this layout again, a second
checkout of commit 92d55b6 with an empty build folder ran ``make -j2
tile-gds tile-abstract THREADS=8``, then ``make top-synth`` and ``make
top-balance THREADS=14``. Its stamps, which hash each stage's command and
input files, equal those of the kept build from synthesis to the tap
balance on both levels, so every database that feeds a later stage was the
same file. The tile's final DEF, GDS and netlist are byte for byte the same,
and its SPEF differs only in the date line; its global route database
differs in its bytes, which changes the stamps of the later tile stages
without changing their results. The top's databases from scan insertion to
the tap balance (2_3_pdn, 3_1_gplace, 3_2_place, 3_3_stitch, 4_1_cts,
4_2_balance) are byte for byte the same. The top's global route and the
stages after it were not rebuilt, for lack of time in the session.

The layout picture is runs/img/top-route-23.png.
