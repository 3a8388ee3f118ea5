Hold buffers after the ECO route
================================

The top's sign-off of runs/21 passed setup and missed hold at FF by 4.7 ps
on three endpoints that the ECO route had moved (``scan_in[6]`` into tile
3, ``scan_in[3]`` into tile 1, and a scan input behind a repeater of the
ECO's wire split). Commit 4705b82 adds three stages between the ECO route
and the final stage: an extraction of the ECO route (5_5_extract), hold
buffers for every endpoint under 5 ps at any corner, on the latest pin of
its worst path with 50 ps of setup (5_5_hold), and a detailed route of
those nets alone (5_6_hold_route). The stage changes no clock wire, so the
port reference and the clock pins stay where the ECO route left them.

``make top-finish THREADS=14`` ran these stages on runs/21's build folder,
whose earlier stages were up to date.

=============================  =========  ===================================
stage                          time       figures (flow's own)
=============================  =========  ===================================
extraction of the ECO route    113 s
hold buffers                   188 s      8 buffers, none left without a
                                          pin; hold at FF -3.3 to +5.6 ps
                                          with the new nets unrouted
route of the new nets          2,176 s    0 violations, one attempt (134
                                          after the first pass)
final                          208 s      setup +2.5 ps at SS, TNS 0; hold
                                          +5.6 ps at FF, TNS 0
=============================  =========  ===================================

The buffers went on the three scan inputs of the SRAM write-data chain
into ``u_cul2`` (``wdata_q[110]``, ``[76]`` and ``[91]``) and on five tile
scan inputs (``u_tile0/scan_in[1]``, ``u_tile1/scan_in[1]``,
``u_tile2/scan_in[0]``, ``u_tile3/scan_in[0]`` and ``[1]``). The same eight
came out of a trial of the stage on a copy of the database before it was
committed. Even with eight nets to route, the router's first two passes
walk the whole die, 14 minutes each.

The final stage's own report::

    setup_SS_wns_ps 2.5
    setup_SS_tns_ps 0.0
    hold_FF_wns_ps 5.6
    hold_FF_tns_ps 0.0

The worst hold path is now inside the inverter's multiplier
(``u_cmul.u_im.b[21]`` into ``a[13]``). The clock spread (72.8 ps at SS)
and the worst setup path are those of runs/21.

Sign-off's timing on the new layout, ``signoff run signoff/xpc_top.toml -j 6
--only slack`` (no sign-off, since the other groups did not run)::

    FAIL  slack        36 of 38 items passed, 212 s
          fail pending/hold/func/FF: nothing fails under the pending row
          xpc_top:slack:hold/func/FF: remove the row
          fail pending/hold/shift/FF: nothing fails under the pending row
          xpc_top:slack:hold/shift/FF: remove the row
    figures: period_ns=0.904 setup_slack_ns=0.002537 hold_slack_ns=0.005309

Every timing item passes, setup at +2.5 ps at SS and hold at +5.3 ps at FF
in both modes, and the only failures are runs/21's two hold rows in
signoff/pending, which are removed. ``make -j4 flat-timing`` on the new
final netlists passed::

    PASS flat-timing: timing flat func SS: setup WNS 2.5 ps, hold WNS 19.1
    ps; timing flat func FF: setup WNS 152.1 ps, hold WNS 4.4 ps; timing
    flat shift SS: setup WNS 3128.5 ps, hold WNS 19.1 ps; timing flat shift
    FF: setup WNS 4225.1 ps, hold WNS 4.4 ps

so its pending row goes as well, and signoff/pending is empty. The GDS, the views, the hand-off and
the full sign-off of this layout were not run in this session, so the top
is not signed off on it: DRC, LVS and the other groups last passed on
runs/21's layout, which lacks the eight buffers and their wires.
