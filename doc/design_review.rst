Design review
=============

The architecture was reviewed twice by reading, before the RTL, against the
requirements, once more after a change made at layout, and once after the
correction write-back. Each finding below was shown with a concrete failing
case and fixed in the specification before the affected unit was written or
changed. The last column names the bench run (``+test=NAME`` of
tb/xpc_tb.sv), model check or scenario, or flow report that covers it.

First review
------------

====  ==================================================  ========  ==================================================  ==========================
id    failing case                                        severity  fix                                                 covered by
====  ==================================================  ========  ==================================================  ==========================
R1    ``tdd_hold`` high through a reset keeps every       serious   each tile registers its reset ahead of the clock    ``reset``
      tile clock gate closed, so the tiles never reset              gates and ORs it into every gate enable; the top
      and a stale output valid appears after the hold               forces both ready outputs low from its reset
                                                                    register
R2    an update whose target bank stays active stalls     serious   taps are parked in capture words already read, the  ``calib``, ``ctrl``
      the engine and locks the capture and the port for             update always runs to its end, and only the
      a whole slot; after reset with a constant                     broadcast waits for the bank; the identity write
      ``tdd_dir`` the identity write never happens                  after reset is exempt from the bank rule
R3    once update enable is cleared, the write that sets  serious   update enable and error clear take effect at the    ``packets``
      it again waits for an update that cannot start                packet's last beat; only pilots and mask are
                                                                    staged
R4    a reset drops beam-weight words, because the two    moderate  the two stages have no reset and are never frozen   every run (bench checks
      stage valids are cleared                                                                                          ``bw_out`` at all times)
R5    a ``smp_in_first`` at beat 5 restarts the count     moderate  the feeder holds the beat until tile 0 is free,     ``frames``
      inside tile 0's schedule                                      restarts the count, clears the delay lines and
                                                                    sets ``cal_error``
R6    a 100-cycle hold lost the beat loaded at the        serious   ``frz_q`` holds every sample-path register in the   ``stream``, ``workload``
      freeze edge and repeated a frozen tile's output               feeder and the tiles; only the skid buffer and the
                                                                    output register follow ``smp_out_ready``
R7    ``dir_q`` flips at beat 5, so tiles 0 to 3 and 4    moderate  ``dir_q`` loads only with beat 0 on the             ``ctrl``
      to 7 switch on different samples                              distribution bus or on an empty path
R8    the ``frz_q`` to clock-gate budget left out the     serious   250 ps to the top and 310 ps to the tile, with the  flat timing across the
      skew and the clock's OCV                                      skew in the tile's input delays                     hierarchy
R9    the tile's flops alone filled 41% of the planned    serious   the tile is sized from flops at 0.36 um2 and other  trial synthesis and the
      cell area                                                     cells at 0.10 um2, and set from synthesis           placed tile's utilization
R10   hold buffers at 1,656 SRAM inputs were not in the   moderate  the SRAM clock pins are clocked ahead of their      hold report at FF after
      top's budget                                                  wrapper registers; the rest is in the budget        the clock tree
====  ==================================================  ========  ==================================================  ==========================

Second review
-------------

====  ==================================================  ========  ==================================================  ==========================
id    failing case                                        severity  fix                                                 covered by
====  ==================================================  ========  ==================================================  ==========================
S1    downlink corrects ahead of the hardware and uplink  serious   downlink takes ``C * Rinv`` and uplink              model check ``drift``,
      after it, so one order of the correction update               ``Rinv * C``; the closed loop is run three times    scenarios ``dl`` and
      diverges for one direction (a drift of 0.1 grew to            per direction from a correction that does not       ``ul``, ``calib``
      0.2, then 0.4)                                                commute with the residual
S2    an all-zero bin has no inverse, and multiplying     serious   a determinant below 2^14 of mantissa (2^-12 of a    model scenario ``mix``,
      it in zeroes the stored correction until reset                normalized matrix) keeps the stored correction and  ``calib``
                                                                    sets ``cal_error``
S3    clearing update enable while a measurement waits    serious   an update whose capture has finished always         ``packets``
      for its broadcast leaves the packet that sets it              completes its broadcast, and a measurement
      again queued behind a held payload                            payload that arrives while updates are disabled is
                                                                    accepted and discarded
S4    ``tdd_dir`` changes during a freeze with beat 7 in  moderate  ``dir_q`` loads only in an unfrozen cycle           ``ctrl``
      tile 7's input register and beat 0 on the bus, so
      elements 14 and 15 switch one sample early
S5    the input pauses after beat 3 and the path drains,  moderate  the empty-path rule applies only when beat 0 is     ``ctrl``
      so ``dir_q`` loads in mid-frame                               the feeder's next expected beat
S6    a burst start and a ``dir_q`` load in the same      moderate  a burst never starts in a cycle in which ``dir_q``  ``ctrl``
      cycle let beat 0 read a half-written tap set                  would load a new direction, and counts as in
                                                                    progress from that decision (replaced by T1)
====  ==================================================  ========  ==================================================  ==========================

Review of the burst priority change
-----------------------------------

The S6 fix put ``tdd_dir`` into the burst decision, and at placement the top
missed setup by 37.6 ps from ``tdd_dir`` through that decision to the broadcast
registers. The priority was turned round so that the decision reads no input of
its own cycle, and the changed plan was reviewed again by reading and by a
randomized simulation of the control and broadcast units.

====  ==================================================  ========  ==================================================  ==========================
id    failing case                                        severity  fix                                                 covered by
====  ==================================================  ========  ==================================================  ==========================
T1    with a burst winning over a ``dir_q`` load, a       moderate  a burst waits while ``tdd_dir`` registered one      ``ctrl`` for the same-
      freeze of 8 in every 13 cycles put every beat 0               cycle earlier differs from ``dir_q``, so a change   cycle case; the freeze
      after a direction change inside the next burst,               waits for at most the one burst that started with   pattern has no bench
      and ``dir_q`` stayed old for the rest of the                  it                                                  test
      broadcast (80 unfrozen cycles)
T2    ``tdd_hold`` high for 500 cycles after reset        minor     the bound is 300 cycles plus every frozen cycle,    ``reset``
      delays the identity write past the 300-cycle                  as the identity write waits for unfrozen cycles
      bound
====  ==================================================  ========  ==================================================  ==========================

Review of the correction write-back
-----------------------------------

Repeated updates wound up the stored correction, because the tiles apply the
fit of the correction while the update multiplied into the correction itself.
The engine now writes the new taps' response back as the stored correction
(the plan, Estimate-invert engine, step 7). The changed plan and interface were
reviewed again by reading, with a float model of the smoothing, fit and
response for W1.

====  ==================================================  ========  ==================================================  ==========================
id    failing case                                        severity  fix                                                 covered by
====  ==================================================  ========  ==================================================  ==========================
W1    every bin of an enabled element singular on every   moderate  such an element keeps its correction and taps: no   model check ``dead
      update: the kept response is smoothed and fitted              write-back and no burst                             element``, scenario
      again each time, so taps 2 and 3 of 1024, 100,                                                                    ``mix`` update 5,
      -60, 40 decay to -57 and 34 in three updates                                                                      ``calib``
W2    ``cal_busy``, the payload hold-off and the update   moderate  each names the write-back, and the broadcast now    ``calib`` (cal_busy
      enable rule still ended at the last burst, 833                starts after the last write-back, so ``cal_busy``   against the update's end)
      cycles before ``cal_busy`` falls with element 15              falls after the broadcast as before
      enabled
W3    a measurement taken through the old taps while a    moderate  the interface requires the source to measure        none: a rule for the
      burst waits, then sent after ``cal_busy`` falls,              direction d only after ``cal_busy`` has fallen      source
      is multiplied into the new response                           and ``tdd_dir`` has selected d since
W4    the payload hold-off for the write-back is not      minor     kept, so that ``cal_busy`` and the payload follow   none
      needed, since 1,024 payload beats outlast it                  one rule
W5    the write-back of bins 56 to 63 falls in the slots  minor     the interface gives slot 64e + b + 71 for bin b     ``calib``
      of the element after next, not the next one                   of element e
W6    ``rst_n`` has no input delay for the ready          none      the ready outputs are gated by the top's reset      ``reset``
      outputs' first cycle of reset                                 register, not by ``rst_n``, so the path is an
                                                                    output budget from a register
====  ==================================================  ========  ==================================================  ==========================
