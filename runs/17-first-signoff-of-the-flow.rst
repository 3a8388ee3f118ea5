Sign-off of the useful-skew flow
================================

runs/16 was stopped in the top's ECO route. Its build folder survived, so
the same ``make -j2 signoff`` was started again on commit befca28, whose
flow and sources are those of 022d2fb, with ``SIGNOFF_JOBS=6
SIGNOFF_ARGS=--record THREADS=14`` and ``-o signoff-step-xpc_tile`` (the
tile's sign-off had passed in runs/16). Every stamp up to the ECO stage was
still valid, so make began at the ECO route. ECO_CLEAR_PINS named
``u_feeder_out.skid_data_q[3][44]/SE``, as in runs/16.

Stages
------

=============================  =========  ===================================
stage                          time       figures
=============================  =========  ===================================
ECO route                      2,556 s    1,737 violations after the first
                                          pass, 0 at the end, no DRT-1231
                                          stop
final report (flow, SPEF)      171 s      setup +9.0 ps at SS, TNS 0, hold
                                          +16.5 ps at SS and +2.3 ps at FF
GDS, LEF, Liberty per corner   about 60 s
top sign-off                   5,074 s    drc finished last
=============================  =========  ===================================

Top sign-off
------------

The run ended::

    SIGNOFF FAIL xpc_top (not signed off): 28 passed; failed: slack;
    not applicable: frozen, antenna, rebuilt, faults, record

    FAIL  slack        36 of 37 items passed, 467 s
          fail pending/setup/func/SS: nothing fails under the pending row
          xpc_top:slack:setup/func/SS: remove the row

Every timing item passed, and the only failure is runs/14's pending row,
which no longer has a miss under it. The row was taken out of
signoff/pending and make signoff was run again on the same build, with
every stage up to date. Its top sign-off (drc 4,839 s) ended::

    SIGNOFF PASS xpc_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

and make signoff ended ``signoff: failed: flat-timing``, the project's
own check below. Both runs gave the same figures. Setup at SS is +9.1 ps
and hold at FF +2.3 ps (runs/signoff.csv), and the static IR drop is
0.35% on VDD and 0.33% on VSS. DRC, LVS, routing, electrical, equivalence,
gate-level simulation, coverage and mutants passed. The mutant check noted
one survivor, 107 (``u_engine.corr_write`` stuck at 0 in ``!corr_write``,
in the logic of ``u_engine.corr_read_group_q``). The check passes with it,
and it is listed here for a better test.

================  ==============  ==============
figure            runs/14         this run
================  ==============  ==============
setup at SS       -116.1 ps       +9.1 ps
hold at FF        +3.4 ps         +2.3 ps
wire length       943,639 um      884,596 um
cell area         9,556 um2       9,402 um2
power             187.0 mW        186.1 mW
================  ==============  ==============

.. image:: img/top-route-17.png
   :width: 100%

The top's GDS with the tiles merged (build/xpc_top/reports/layout.png).

Project checks
--------------

=============  ======  ====================================================
check          result  figures
=============  ======  ====================================================
scan-sim-tile  pass    2 of 2 chains, 3,679 flops
scan-sim-top   pass    20 of 20 chains, 39,603 flops
reset-sim      pass    6 control outputs over 400 cycles
flat-timing    fail    func SS setup -65.7 ps on 9 endpoints (-174.4 ps),
                       func FF hold -0.3 ps on 6 (-1.0 ps), shift passes
hier-skew      pass    48.3 ps at SS, 36.5 ps at TT, 34.2 ps at FF
vt-share       pass    SLVT 15.31% of the tile's cells, 6.91% of the top's
tile-util      pass    57.97% at the start
=============  ======  ====================================================

Flat timing
-----------

Flat timing puts the tile's netlist and SPEF in each of the eight
instances. Its worst setup paths at SS, against the top timed with the
tile's Liberty view (build/hier, abstract and flat)::

    slack_ps  startpoint -> endpoint
       -65.7  scan_in[2] -> u_tile1/u_taps.fir_set[1371]$_DFF_P_/SI
       -34.3  scan_in[1] -> u_tile0/u_taps.fir_set[1534]$_DFF_P_/SI
       -34.3  scan_in[3] -> u_tile1/u_taps.fir_set[1534]$_DFF_P_/SI
       -19.1  frz_q$_DFF_P_ -> u_tile0/u_gate_line.u_icg/ENA
       -10.2  scan_in[13] -> u_tile6/u_taps.fir_set[1534]$_DFF_P_/SI
        -6.3  scan_in[0] -> u_tile0/u_taps.fir_set[1371]$_DFF_P_/SI
        -3.1  frz_q$_DFF_P_ -> u_tile0/g_result[2].u_gate.u_icg/ENA
        -1.3  frz_q$_DFF_P_ -> u_tile0/g_result[0].u_gate.u_icg/ENA

    against    figure              flat_ps   other_ps difference
    abstract   setup_wns_ps          -65.7        9.5      -75.2
    abstract   frz_setup_ps          -19.1       11.3      -30.4
    abstract   dir_setup_ps           25.2       65.0      -39.8
    abstract   tap_setup_ps           92.2      129.4      -37.2

Two causes lie behind these.

- The scan inputs enter the tiles on their north edge, while the top's
  scan ports are on the south edge. The wire from the last repeater climbs
  over the tile on M7 and reaches the tile's pin with 267 ps of slew
  (``u_tile1/scan_in[1]`` in the top's own timing). The ECO's long wire
  step leaves these five nets alone, because their midpoints lie inside a
  tile. The first cell inside the tile, a hold buffer, takes 128 ps with
  that slew, and the tile's Liberty view, characterized at the tile's own
  input slews, reads the path 75 ps too well. These paths end on scan
  inputs in functional mode, which the SDC times like any other input.
- The freeze, direction and tap paths into the tiles read 30 to 40 ps
  worse flat than through the tile's Liberty view. The view holds the
  tile's own clock and data delays as fixed arcs, so the 5% OCV of the
  top's SDC does not reach them. The freeze into ``u_tile0``'s line clock
  gate misses by 19.1 ps flat and passes by 11.3 ps at the top.

At FF the six hold misses are port inputs into port registers, 0.3 ps or
less. The SDC takes port budgets at the register nearest the mean clock
arrival. With the tiles' registers in the netlist that register is
``u_tile0/acc_im_q[12]``, and with the Liberty view it is a top register,
2.6 ps apart, and the routed top kept 2.3 ps of the ECO's 4 ps hold
margin.

Trial: tile boundary margin
---------------------------

In a build folder of its own, with every stamp through extraction copied
from this build, the ECO stage ran again with two changes:

- The tiles' clock pins get 40 ps more setup uncertainty than the SDC's
  27 ps while the ECO edits, for the difference between flat timing and
  the tile's Liberty view. OpenSTA takes a pin's uncertainty in place of
  the clock's, which a report of ``frz_q`` into ``u_tile0/frz`` confirmed
  (slack +11.3 ps to -28.7 ps).
- The ECO's hold margin went from 4 ps to 8 ps, for the FF misses above.

The ECO ran with ``THREADS=8`` and its route with ``THREADS=14``:

=============================  ==================  ==================
step (flow's own figures)      this run            trial
=============================  ==================  ==================
after the margin is set        (none)              -69.5 ps, -0.32 ns
sizing                         102 cells, -8.4 ps  97 cells, -23.5 ps
useful skew                    37 buffers, +8.0    36 buffers, -23.5
                                                   ps (one endpoint)
hold repair                    122 buffers         354 buffers
ECO route                      2,556 s, 0          2,552 s, 0
final report, setup at SS      +9.0 ps             -10.3 ps, -15.4 ps
final report, hold at FF       +2.3 ps             +4.4 ps
=============================  ==================  ==================

The endpoint left at -23.5 ps with the margin was ``scan_in[0]`` into
``u_tile0``, which sizing cannot mend. Flat timing of the trial at SS::

    slack_ps  startpoint -> endpoint
       -43.1  scan_in[2] -> u_tile1/u_taps.fir_set[1371]$_DFF_P_/SI
       -11.4  scan_in[3] -> u_tile1/u_taps.fir_set[1534]$_DFF_P_/SI
       -10.7  scan_in[1] -> u_tile0/u_taps.fir_set[1534]$_DFF_P_/SI
       -10.4  smp_in_valid -> u_feeder_in.in_data_q[97]$_DFFE_PP_/D
       -10.0  scan_in[13] -> u_tile6/u_taps.fir_set[1534]$_DFF_P_/SI
        -6.1  scan_in[0] -> u_tile0/u_taps.fir_set[1371]$_DFF_P_/SI
        -5.2  smp_in_valid -> u_feeder_in.in_data_q[91]$_DFFE_PP_/D

    frz_setup_ps 34.1   (u_tile0 +78.1, against -19.1 in this run)
    dir_setup_ps 24.7
    tap_setup_ps 91.2

At FF the trial's flat hold was +3.4 ps with no miss.

The margin mended the freeze paths and took 22 ps off the worst scan
input, and the hold margin mended the FF misses, but it also did harm: a hold buffer went onto the D pin of
``u_feeder_in.in_data_q[97]``, which also ends the ``smp_in_valid``
enable path, and that path became the top's worst (-10.3 ps). The hold
repair reads setup slack before the ECO route, and the path ran through a
new long wire repeater (``eco_wire_134909``) whose net had no wire yet. It
took 89.5 ps once routed, so the 50 ps setup guard was read on a path
that was too fast.

Commit 36894d1 keeps the tile margin and leaves the hold margin at 4 ps.
It has not been through a make signoff run, and the trial's build is not
the one signed off here.

Open
----

- The scan input paths need the tiles' scan pins on the south edge, next
  to the top's scan ports, so that no scan wire crosses a tile. That moves
  the tile's pins, so the tile and the top are built again, and
  scripts/check_floorplan.tcl, which holds the tiles' scan pins to the
  north edge, changes with it.
- The ECO's hold repair should judge setup with the new repeaters' wires,
  or place no hold buffer behind one.
- The FF hold misses of flat timing (0.3 ps) need a wider hold margin
  at the port registers once the hold repair reads routed setup.
