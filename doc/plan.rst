kolguyev-xpc specification
==========================

kolguyev-xpc is the cross-polar calibrator of a 32T32R TDD radio unit. Sixteen
dual-polarized antenna elements stream through the block, and each element is
corrected by a 2x2 complex FIR butterfly that mixes its H and V polarizations.
The butterfly taps are re-estimated from coupler loopback measurements that the
low-PHY FFT delivers in the special slot. A 256-bit beam-weight bus crosses the
block from west to east through two pipeline stages that the block owns.

The block is one hard macro in ASAP7 with one clock, ``clk``, at 1.10592 GHz
(904 ps, nine cycles per 122.88 Msps sample). It is built in two levels: eight
copies of the tile ``xpc_tile`` (``u_tile0`` to ``u_tile7``) and the top
``xpc_top``. Ports, formats and registers are tabulated in the interface
specification (doc/interface.rst). This note gives the behaviour, the
arithmetic that the reference model reproduces bit for bit, and the
implementation plan.

Number formats
--------------

We use these operators throughout.

- ``x >> s`` is an arithmetic shift right, so it rounds toward minus infinity.
- ``rhe(v, k)`` divides ``v`` by 2^k and rounds half to even.
- ``sat(v, w)`` clamps ``v`` to the signed w-bit range.
- ``mag(v)`` is ``v`` for ``v >= 0`` and ``-v - 1`` otherwise (ones' complement
  magnitude), and ``len(a)`` is the bit length of a non-negative integer
  (``len(0) = 0``).

Samples are 16-bit two's complement I and Q. Taps are 12-bit Q2.10 I and Q, so a
tap of 1.0 reads 1024.

A block floating-point (BFP) matrix holds the four complex entries of a 2x2
matrix as eight signed 15-bit mantissas that share one unsigned 5-bit exponent
``E``. An entry's value is ``m * 2^(E - 28)``. The identity is stored with
mantissas of 8192 on the diagonal and ``E = 15``.

A BFP matrix is stored in a 125-bit word, in the low bits of an SRAM word
whose top three bits are zero.

=========  ========================
bits       field
=========  ========================
14:0       HH mantissa, I
29:15      HH mantissa, Q
44:30      HV mantissa, I
59:45      HV mantissa, Q
74:60      VH mantissa, I
89:75      VH mantissa, Q
104:90     VV mantissa, I
119:105    VV mantissa, Q
124:120    exponent E
=========  ========================

``norm(v[], e)`` turns a set of wide signed integers ``v[]`` whose values are
``v * 2^(e - 28)`` into a BFP block:

1. ``a`` is the bitwise OR of ``mag(v)`` over the set, and ``s = len(a) - 14``.
2. If ``e + s < 0`` then ``s = -e``. If ``e + s > 31`` then ``s = 31 - e``.
3. Each mantissa is ``sat(v >> s, 15)`` for ``s >= 0`` and
   ``sat(v << -s, 15)`` otherwise, and ``E = e + s``. The left shift
   saturates only when the upper clamp applies, which a product of two
   matrices near full exponent can reach (``e`` up to 34).

So a normalized block has its largest magnitude at bit 13 or 14, and only a
clamped exponent leaves it smaller or saturated.

Sample path
-----------

Feeder
~~~~~~

The feeder accepts one 128-bit beat per cycle on the ``smp_in`` valid/ready
port. Beat k of a frame (k = 0 to 7) carries elements 2k and 2k+1, and a frame
carries one sample of every element. The source sends 8 beats in 9 cycles, and
back-to-back frames at one beat per cycle are also accepted at full rate.

The feeder keeps the expected beat number. An accepted beat is registered
(``in_q``) and then driven onto one 128-bit distribution bus (``dist_q``) with a
one-hot valid to tile k, where k is its beat number.

- A beat with ``smp_in_first`` set while beat 0 is expected is normal.
- A beat without ``smp_in_first`` while beat 0 is expected is still taken as
  beat 0, and ``cal_error`` is set.
- A beat with ``smp_in_first`` set while another beat is expected is held in
  ``in_q``, with ``smp_in_ready`` low, until beat k of the new frame,
  following it at one beat a cycle, would leave ``in_q`` at least eight
  unfrozen cycles after beat k of the broken frame did, for every k that the
  broken frame sent. This keeps the new frame from overtaking a tile's
  schedule. ``smp_in_ready`` rises in the cycle after the held beat leaves
  ``in_q``. The held beat is sent as beat 0 and the count restarts from it.
  ``cal_error`` is set, and each tile clears its delay lines when it receives
  its next beat, so no sample of the broken frame reaches the new frame's
  outputs. The beats of the broken frame that were never sent produce no
  output.

Tiles
~~~~~

Each tile runs the butterflies of elements 2k and 2k+1. For element e, output
polarization p and time t::

   y[e][p][t] = sat(rhe(sum over q in {H, V}, n = 0..N-1 of h[b][e][p,q][n] * x[e][q][t-n], 10), 16)

where the products are complex, ``h[b][e][p,q]`` is the FIR from input
polarization q to output polarization p in bank b, and ``x[e][q][t-n]`` is 0
when the delay line was cleared after sample ``t-n`` entered it. The real part
of a product is ``hI*xI - hQ*xQ`` and the imaginary part ``hI*xQ + hQ*xI``; the
sum is exact before the single rounding.

N, the number of taps per FIR, is 4 (the ``TAPS`` constant of the RTL
package). It was chosen within the range 3 to 5 from the trial synthesis.

A tile holds an N-sample delay line for each element and polarization and N
complex multipliers, one per tap position. A beat moves from the tile input
register into the delay lines and starts an eight-cycle schedule in which each
multiplier serves the eight (element, output polarization, input polarization)
combinations. The tap mux ahead of each multiplier selects among the 16 words
of its tap position (2 banks, 2 elements, 4 FIRs) and is registered. The
16x12 multiply takes two stages, and the sum over the N positions and the two
input polarizations, the rounding and the saturation take two more. The four
results of the tile's two elements are collected in the tile output register.

The delay lines of a tile start from zero when its beat is the first after
reset, when the beat's bank differs from the previous beat's, and when the
beat carries the clear flag of a feeder realignment.

Collection and output
~~~~~~~~~~~~~~~~~~~~~

A tile drives its output register onto an OR chain in the feeder strip with
all bits low when it is not valid, so exactly one tile drives a given cycle. The
chain is registered twice and feeds the output skid buffer, whose head is the
output register on ``smp_out_*``. ``smp_out_first`` is set on the beats that
come from tile 0.

Latency
~~~~~~~

The latency is fixed by the schedule and is the same for every element. It is
counted from the edge at which the beat is accepted to the edge at which the
corrected beat is first presented with ``smp_out_valid``, with no freeze.

==============================================  ======
step                                            cycles
==============================================  ======
distribution register                           1
tile input register                             1
delay lines and bank register                   1
tap mux and operand registers, slots 0 to 7     8
multiplier, two stages                          2
sum, round and saturate, two stages             2
tile output register                            1
collection chain, two stages                    2
output register                                 1
total                                           19
==============================================  ======

The specification's limit is 20 cycles.

Freeze, direction and tap broadcast
-----------------------------------

Three registers in the top fan out to every tile with no register in between:
``frz_q``, ``dir_q`` and the tap broadcast register ``tap_q``.

Freeze
~~~~~~

``frz_q`` is loaded every cycle with ``tdd_hold`` OR the skid buffer running
short of room (three or more of its four entries in use). While ``frz_q`` is
high, every sample-path register in the feeder and in the tiles holds its
value, tap writes wait, and ``smp_in_ready`` is low. Only the skid buffer and
the output register follow ``smp_out_ready``, and a beat enters the skid buffer
only in an unfrozen cycle. The skid buffer holds four beats besides the output
register. It is sized from the freeze loop: ``frz_q`` rises in the cycle
after the fill register reaches three, so exactly one more beat can enter
before the chain stops, and the fourth entry takes it.

Direction
~~~~~~~~~

``dir_q`` is the active bank (0 downlink, 1 uplink). It loads ``tdd_dir`` in a
cycle that meets all of these:

- the cycle is unfrozen,
- no tap burst is in progress or starting,
- beat 0 is on the distribution bus, or the feeder's input and distribution
  registers and every tile input register are empty and beat 0 is the next
  expected beat.

A tile latches ``dir_q`` into its bank register at the edge at which a beat
moves into its delay lines, and the beat's schedule uses that bank. So a frame
whose beat 0 is on the distribution bus in cycle c uses the value of
``tdd_dir`` sampled at the end of cycle c when ``dir_q`` loads there, and every
element of a frame uses one bank.

Tap broadcast
~~~~~~~~~~~~~

``tap_q`` carries one FIR set per cycle: N taps of 12-bit I and Q, the element
within the tile, the FIR (HH, HV, VH or VV), the bank and a one-hot write
enable per tile. A tile writes the named bank at the next unfrozen edge.

A burst carries the four FIR sets of one element in four consecutive unfrozen
cycles. It may start only when all of these hold:

- its bank differs from ``dir_q``,
- ``dir_q`` has not changed for at least eight unfrozen cycles,
- ``tdd_dir`` as registered one cycle earlier (``dir_request_q``) equals
  ``dir_q``, so no direction change is waiting.

The burst counts as in progress from the cycle of that decision to its last
write, and ``dir_q`` cannot load meanwhile. A direction change that arrives in
the decision cycle therefore waits for that one burst, and no further burst
starts until ``dir_q`` has loaded it. The decision reads no ``tdd_dir`` of its
own cycle, because that input arrives 450 ps into the cycle and the decision
enables about 400 registers of the broadcast (at N = 4). A beat's schedule
reads taps for eight unfrozen cycles after it latched its bank, so no beat
reads a half-written FIR set. The identity write after reset is exempt,
because no beat is in a tile while the ports are not ready.

Together these rules hold up the broadcast's bursts, and with them
``cal_busy`` and any held-off loopback payload, while the sample path is
frozen (by ``tdd_hold`` or a skid buffer short of room) and, before a burst
starts, while a direction change waits for ``dir_q``. Since ``dir_q`` loads
only with beat 0 on the distribution bus or on an empty path with beat 0
next, a stream paused mid-frame after a ``tdd_dir`` change holds the
broadcast until its next beat 0.

Calibration path
----------------

Loopback port and capture
~~~~~~~~~~~~~~~~~~~~~~~~~

The loopback port carries packets: a header beat, payload beats, and
``lb_last`` on the final beat. Formats are in the interface specification.

A measurement packet carries the direction that it measured and exactly 1,024
2x2 matrices, element-major and bin-ascending. The payload is written into the
four capture SRAMs at one beat per cycle, elements 4i to 4i+3 into ``u_cap<i>``
at address ``{e[1:0], bin}``. When the packet ends with the 1,024th payload
beat, the update starts with the next cycle. Otherwise the packet is discarded
up to its last beat, no update runs and ``cal_error`` is set.

- A measurement header is always accepted. If update enable is clear when the
  header is accepted, the payload is accepted and discarded.
- Otherwise the payload is held off with ``lb_ready`` low until the previous
  update and its broadcast, which follows the write-back, have finished,
  because the capture SRAMs hold the parked taps until then. ``lb_ready`` rises in the cycle after ``cal_busy``
  falls.
- Outside reset and initialization a configuration packet is never held off,
  but it waits behind a measurement whose payload is held off. The pilot
  table and the element enable mask are staged and copied into the engine
  when an update starts. Update enable and error clear take effect when the
  packet's last beat is accepted.
- Clearing update enable never stops an update whose capture has finished: it
  completes its write-back and its broadcast.

Estimate-invert engine
~~~~~~~~~~~~~~~~~~~~~~

The engine starts one element-bin every 16 cycles, element-major and
bin-ascending, so the 1,024 element-bins enter in 16,384 cycles. Each stage
owns its arithmetic for 16 cycles. Let d be the measured direction, e the
element and b the bin.

1. *Derotation and normalization.* The captured matrix has 16-bit entries with
   a unit residual at 16384. Each entry is multiplied by ``j^(-q)``, where q is
   the pilot of bin b: q = 1 maps (I, Q) to (Q, -I), q = 2 to (-I, -Q) and
   q = 3 to (-Q, I), in 17 bits. The residual ``R = norm(entries, 14)``.
2. *Inverse.* With ``R = [[a, b], [c, d]]`` and exponent E, the determinant
   mantissa is ``D0 = a*d - b*c`` (exact complex products). If
   ``len(mag(D0.I) | mag(D0.Q)) < 15`` the bin is singular: the stored
   correction is kept and ``cal_error`` is set, when element e is enabled.
   Otherwise:

   - ``sD = len(mag(D0.I) | mag(D0.Q)) - 14`` and ``D = D0 >> sD``.
   - ``P = D.I^2 + D.Q^2``, ``kP = len(P) - 1`` and ``x = P >> (kP - 15)``, a
     Q1.15 value in [1, 2).
   - The seed is ``y0 = floor(2^21 / (65 + 2i))`` with ``i = x[14:10]``.
   - One Newton step: ``t = x * y0``, ``u = (2^31 - t) >> 15`` and
     ``y1 = (y0 * u) >> 15``.
   - ``W0 = conj(D) * y1``, ``sW = len(mag(W0.I) | mag(W0.Q)) - 14`` and
     ``W = W0 >> sW``.
   - The adjugate ``[[d, -b], [-c, a]]`` is multiplied by W entry by entry and
     normalized: ``Rinv = norm(adj * W, sW - kP - sD - E + 41)``.

3. *Correction update.* The stored correction C of direction d is the
   response of the taps in bank d (step 7), so the loopback measures the
   residual through C. C is read, multiplied with ``Rinv`` and written back.
   Downlink corrects ahead of the
   hardware (the residual is H*C), so the new correction is ``C * Rinv``.
   Uplink corrects after it (the residual is C*H), so the new correction is
   ``Rinv * C``. Each entry of the product is a sum of two exact complex
   products, and ``Cnew = norm(entries, Ex + Ey - 28)``. A disabled element is
   not written back. An element whose every bin is singular keeps its
   correction and its taps, so step 7 and the broadcast skip it, because a
   new fit of the kept response would smooth it again on every update.
4. *Smoothing.* For the tap fit only, the new corrections of element e are
   smoothed over five bins with weights 1, 4, 6, 4, 1. The bin index is
   clamped to 0 and 63 and does not wrap, so bins 0 and 63 are repeated. The
   five matrices are aligned to their largest exponent ``Em`` (each mantissa
   shifted right by ``Em - Ek``), and the weighted sums ``z`` are taken
   exactly. Each entry is then converted to a fixed-point value with 16
   fraction bits, ``s = sat(Em >= 16 ? z << (Em - 16) : z >> (16 - Em), 24)``.
5. *Projection.* For each of the four FIRs and each tap n = 0 to N-1, the
   engine accumulates ``acc[n] += s(b) * w((b * n) mod 64)`` over the 64 bins,
   with complex products, where ``w(k) = (rhe-rounded 16384*cos(2*pi*k/64),
   16384*sin(2*pi*k/64))`` is the 64-point twiddle. This is the least-squares
   fit of an N-tap FIR to the smoothed response, because the bins are
   orthogonal.
6. *Tap rounding and parking.* Each tap is ``sat(rhe(acc, 26), 12)`` for I and
   Q. The four FIR sets of an element are parked in capture words of that
   element that have already been read, and read back by the broadcast.
7. *Write-back.* The response of the new taps then replaces the stored
   correction of every element that got new taps, at every bin, singular bins
   included.
   For each FIR k, ``F_k(b) = sum(t_k[n] * conj(w((b * n) mod 64)))`` over
   n = 0 to N-1 with exact complex products, and C(b) holds
   ``(F_k(b) + 2^13) >> 14`` for I and Q with exponent 18, the response
   rounded half up to 1/1024, the scale of the taps. Twelve-bit taps keep it
   within 15 bits for N up to 5, and the identity taps give 1.0. We store the response rather than the
   product of step 3 because the tiles apply only what the fit carries. An
   update that started from the product would keep the rest, which the
   loopback never sees, and add to it every time, so the correction would
   drift without bound. One bin is written per slot, during the next
   element's slots and, for the last element, after them. The broadcast
   starts after the last write.

After the update, the broadcast sends the 16 elements' FIR sets into bank d of
their tiles, one burst per element that got new taps, in element order. Every
other element keeps its taps.

Reset and initialization
------------------------

``rst_n`` is active low and synchronous to ``clk``. Its minimum length is four
cycles. The top registers it once and each tile registers it again, so it
reaches every flop within three edges and is held there for at least two.
Both ready outputs are low from the cycle after ``rst_n`` is first sampled
low, and ``smp_out_valid``, ``cal_busy`` and ``cal_error`` from the cycle after
that. In reset each tile's clock gates are open whatever ``frz_q`` holds, so a
reset during ``tdd_hold`` still acts. The beam-weight stages have no reset, so
``bw_out_*`` equals ``bw_in_*`` two cycles earlier at all times.

After reset the engine writes the identity into all eight correction SRAMs and
the identity taps (1.0 on tap 0 of HH and VV, zero elsewhere) into both banks of
every tile. ``cal_busy`` is high and both ready outputs stay low until both are
done, at most 300 cycles after ``rst_n`` rises plus one cycle for every cycle
that ``tdd_hold`` freezes the path, since the identity taps are written only in
unfrozen cycles. A measurement starts the first update.

Implementation plan
-------------------

Levels and hierarchy
~~~~~~~~~~~~~~~~~~~~

``xpc_tile`` is hardened once and placed eight times, all R0. ``xpc_top``
holds the feeder, the control registers, the loopback receiver and its
configuration registers, the engine, the beam-weight stages, the twelve SRAMs
(``u_cap0`` to ``u_cap3``, ``u_cdl0`` to ``u_cdl3``, ``u_cul0`` to ``u_cul3``)
and the eight tiles. Every SRAM is a ``fakeram_256x128`` behind
``xpc_sram_256x128``, which registers address, write data and read data next
to the macro. Clock gates are ICG cells behind ``xpc_clock_gate``.

Clocking and test
~~~~~~~~~~~~~~~~~

- One clock ``clk``. Mode ``func`` has ``scan_en`` low at 904 ps; mode
  ``shift`` has ``scan_en`` high with ``clk`` at 10 ns.
- Every flop is an ASAP7 scan flop (SDFH, inverting chains) and none has an
  asynchronous reset. Clock gates take their test enable from ``scan_en``.
- Each tile has two chains and the top four, all brought out through
  ``scan_in[19:0]`` and ``scan_out[19:0]``.
- SRAM timing views are typical only, so SRAM arcs carry a 10% derate and
  figures that depend on them are estimates.

Budgets
~~~~~~~

The cross-boundary paths from ``frz_q``, ``dir_q`` and ``tap_q`` are single
cycle. At SS, after about 100 ps of clock-to-output, 27 ps of uncertainty, 5%
OCV on data and on the unshared clock, and up to 100 ps of skew across the
hierarchy, about 560 ps remain. The top gets 250 ps (register to tile pin) and
the tile 310 ps, including its clock gates' earlier clock. The tile's input
delays on these pins carry the skew.

Port budgets count from the register nearest the mean clock arrival of the
top's own registers, as the top's sign-off chooses it, and flat timing
across the hierarchy names the same register. Flat, the tiles' registers
would enter the mean. The taps balance them with the top's registers at SS,
but the tiles' trees are faster at FF than the top's long trunk, and there
they ran 5.1 ps ahead of the top's registers in runs/17. That moved the
flat mean 3.8 ps earlier and read the port inputs' hold 2.6 ps worse than
the top's sign-off did.

Static IR drop is 3% per rail in all, with each SRAM taken as 3 mW. The tile
gets 1.0% and the top 2.0%, since their drops add.

SLVT cells are at most 25% of each level's cells. LVT is the main flavour.

The top's long nets are buffered by length as well as by slew. The resizer
puts its shortest useful repeater spacing at 151 um, on the wire resistance and
capacitance that it assumes for an unrouted net. The extracted wires carry
about 23% more capacitance per micron than that assumption (coupling), and M3,
where most of the feeder strip's long wires run, has about 12% more
resistance. Since the spacing goes as the inverse square root of the wire's RC
product, the top's repair keeps every wire under 130 um, and keeps its slews
20% under the 320 ps limit so that the detailed route's longer paths stay
under it.

Floorplan
~~~~~~~~~

The die is a 2:1 landscape rectangle in four bands, from south to north: the
feeder strip, the tile row, the spine and the SRAM band.

- Sample ports are on the south edge over the feeder strip. Loopback, TDD and
  status ports and the clock are on the north edge near the centre. The
  beam-weight bus enters on the west edge and leaves on the east edge at the
  spine's height. Scan ports are on the south edge, each tile's pair under
  the tile's west end.
- Tiles have their sample pins on the south edge and their control, tap and
  clock pins on the north edge, and route on M1 to M6. The top routes up to M7,
  which is the only layer on which it crosses a tile. A tile's scan pins are
  at the west end of its south edge, above the top's scan ports. On the
  north edge, as in runs/17, the scan inputs reached them over the tile with
  267 ps of slew, and flat timing missed setup on them by up to 65.7 ps.
- SRAMs stand upright in facing pairs with their pins toward a 12 um channel,
  the capture pairs next to the centre.
- The top's logic lies either in the feeder strip or north of the tile row,
  never in between. Before global placement spreads the cells, each is given
  the side of the tile row that most of its nearest fixed pins are on (ports,
  tile pins and SRAM pins). The registers of the two feeders count as fixed
  pins in the feeder strip, and those of the engine, the loopback receiver,
  the control block and the SRAM wrappers as fixed pins north of the row.
  The middle channel is closed until the cells have spread. A cell placed
  on the wrong side stays there, since the tiles keep it from crossing, and
  every net to it then crosses the tile row.
  After the cells have spread, each cell found on the wrong side or inside
  the row, the buffers that the timing-driven placement added meanwhile
  included, is moved back past the row's edge at the mean x of its pins.
  Last, a cell with at least three quarters of the pins on its nets across
  the row goes across too.
- The beam-weight bus's first stage stands at the west edge of the spine
  and its second stage at the east edge, each register level with its port,
  packed before the cells spread and held there. The full cycle between the
  stages then carries the bus across the die, and each port path is a few
  microns long. Left to the placer, the first stage sat 230 to 380 um from
  its input ports (runs/12).
- Power straps are M8 and M9 at the top, reaching the tiles' M6 supply pins
  through M7. The tiles use M1 rails with M5 and M6 straps.
- The top clock tree is a balanced binary trunk of buffers along the middle of
  the spine, from the clock pin at the centre to one node over each tile.
  Each node feeds its column's taps: one for the top's registers north of the
  tile row and one for those south of it, each under a local tree, one for the
  tile's clock pin and one for each SRAM of the column. A south tap is fed
  down the plain channel nearest its column through a repeater at each end
  of it, because the tiles are closed to the top's wires below M7 and a feed
  left to the router detoured. The middle channel is not used for this,
  since its upper rows fill with the spine's logic and its mouth is the most
  congested place on the die.
- The taps are balanced at SS by chains of delay buffers, three rounds on
  placement estimates and one more on the global route, so that the mean
  register arrival under every tap, the tile's pin arrival plus its own
  insertion delay, and each SRAM's pin arrival plus 110 ps all meet. The
  round on the global route raises the early taps to the median tap only,
  because the next stage routes the trunk again and two routes of one
  placement have put either half of the trunk late by up to 200 ps. Neither
  estimate follows the routed wires closely enough (the south taps came out
  35 to 60 ps later than estimated, and some SRAM taps up to 70 ps earlier),
  so an ECO stage on the routed database balances the taps once more on the
  extracted wires, towards the mean register arrival, by adding delay
  buffers or taking the last ones out of a tap's chain. The SRAMs
  therefore run 110 ps ahead of their request and read data registers at SS
  (about 70 ps at FF). That covers their 50 ps input hold and stays below their
  196 ps of fastest clock-to-output, on which the read data registers' own hold
  depends.
- The same ECO stage then gives useful skew to the registers that sizing
  leaves short of setup. Such a register gets one tap delay buffer (about
  25 ps at SS and 15 ps at FF) ahead of its clock pin per round, up to three,
  while the paths that it launches keep 10 ps of setup, its D pin keeps
  8 ps of hold at FF, every register on a path into or out of it stays
  within 80 ps of it, and a port register stays within 30 ps of the mean
  arrival. These bounds keep the 100 ps skew target and sign-off's 45.2 ps
  window for port registers with room for the ECO route's changes. In
  runs/16 the engine's inverter took 36 of the 37 buffers, since its paths
  start and end under north taps of different columns.
- The ECO route moves the clock wires that the ECO changed, and with them
  the port reference and the tiles' clock pins, by a few ps at FF. The
  tiles' scan inputs have no logic behind their port, so they are the first
  hold paths to move under zero. After the ECO route, every endpoint under
  5 ps of hold at any corner gets one more buffer, on the latest pin of its
  path that keeps 50 ps of setup, and only those nets are routed again.
  That stage changes no clock wire, and 5 ps covers the 1.5 ps by which
  sign-off read runs/21's worst hold path below the flow's own timing.
- The tile's Liberty views carry the 5% OCV in their setup and hold checks.
  The view writer sets the SDC's derates aside, so each check is measured
  again with them in force, late data against early clock for setup and the
  reverse for hold, and written in its place. The top derates the views'
  delay arcs as it derates its own cells, and no SDC derates a cell's
  checks, so the OCV is counted once. On runs/17's tile and top, flat timing
  minus the top's own timing on the paths into the tiles went from -30.4,
  -39.8 and -37.2 ps at SS (freeze, direction, tap bus) to -15.7, -13.6 and
  -21.5 ps, and on runs/18's from -44.7, -44.7 and -32.4 ps to -26.5, -17.4
  and -16.8 ps (runs/19). The rest follows the slew at the tile's pins, 12
  to 240 ps at SS, which a check of one value, written at ideal edges,
  cannot follow. While the ECO edits, the tiles' clock pins therefore carry
  27 ps more setup uncertainty than the clock.

Sizes
~~~~~

The tile synthesizes to 28,315 cells, and its scan netlist holds 4,052 um2 of
cells. At 58% starting utilization the core needs 6,986 um2; with the 108:56
aspect of the tile row and widths on the 0.432 um site-and-track grid, the core
is 60.48 x 115.56 um and the tile 61.344 x 117.72 um with its margins.

The die width follows from the tile row: eight tiles on a 1.728 um grid, plain
channels of 2.592 um (a 63.936 um step), one middle channel of 11.232 um (a
72.576 um step), and 3.456 um from the die edge to the first tile, which covers
the 2.16 um core margin and the 1.08 um macro halo. The row is
6 x 63.936 + 72.576 + 61.344 = 517.536 um, so the die needs 524.448 um. The
height is half the width rounded up to the 0.54 um row pair, 262.44 um, and the
width twice that, 524.88 um. The height holds the feeder strip (23.8 um), the
tile row (117.7 um), the spine (30.2 um, the rest of the height once the SRAM
band is placed) and the SRAM band (84 um, one SRAM tall). The tile row sits on
an 8.64 um grid, so the feeder strip can only grow in such steps. With one
step less (15.1 um) the placer spilled the distribution registers into the
middle channel and global routing overflowed there.

At RTL freeze the outlines are:

==========  ====================  =====================================
level       outline (um)          from
==========  ====================  =====================================
xpc_tile    61.344 x 117.72       58% of the scan netlist's cell area
xpc_top     524.88 x 262.44       the tile row and the 2:1 aspect
==========  ====================  =====================================

