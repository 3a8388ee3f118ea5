kolguyev-xpc interface
======================

All ports are synchronous to the rising edge of ``clk``. A valid/ready port
transfers a beat at an edge where both are high. A source may change or
withdraw a beat that has not been taken. The block holds an output beat, with
``smp_out_first``, until it is taken. Ready outputs and every other output come
straight from registers, or from an AND or OR of registers.

Top-level ports
---------------

=================  =====  =====  =======================================================
port               dir    bits   function
=================  =====  =====  =======================================================
``clk``            in     1      clock, 1.10592 GHz in ``func``, 100 MHz in ``shift``
``rst_n``          in     1      synchronous reset, active low, at least 4 cycles
``smp_in_valid``   in     1      input beat valid
``smp_in_ready``   out    1      input beat ready
``smp_in_first``   in     1      the beat is beat 0 of a frame
``smp_in_data``    in     128    input beat
``smp_out_valid``  out    1      output beat valid
``smp_out_ready``  in     1      output beat ready
``smp_out_first``  out    1      the beat is beat 0 of a frame
``smp_out_data``   out    128    corrected beat
``lb_valid``       in     1      loopback beat valid
``lb_ready``       out    1      loopback beat ready
``lb_last``        in     1      last beat of a packet
``lb_data``        in     128    loopback beat
``bw_in_valid``    in     1      beam-weight word valid, west edge
``bw_in_data``     in     256    beam-weight word, west edge
``bw_out_valid``   out    1      ``bw_in_valid`` two cycles later, east edge
``bw_out_data``    out    256    ``bw_in_data`` two cycles later, east edge
``tdd_dir``        in     1      requested direction, 0 downlink, 1 uplink
``tdd_hold``       in     1      freeze the sample path
``cal_busy``       out    1      initialization, update or broadcast in progress
``cal_error``      out    1      sticky error flag
``scan_en``        in     1      scan shift enable, low in ``func``
``scan_in``        in     20     scan chain inputs
``scan_out``       out    20     scan chain outputs
=================  =====  =====  =======================================================

Chains 0 to 15 run through the tiles (tile k owns chains 2k and 2k+1) and
chains 16 to 19 through the top. In the RTL the scan outputs are tied low;
the chains are stitched in the layout.

Sample beat
~~~~~~~~~~~

Beat k of a frame carries elements 2k (low half) and 2k+1 (high half).

========  ==================
bits      field
========  ==================
15:0      element 2k, H, I
31:16     element 2k, H, Q
47:32     element 2k, V, I
63:48     element 2k, V, Q
79:64     element 2k+1, H, I
95:80     element 2k+1, H, Q
111:96    element 2k+1, V, I
127:112   element 2k+1, V, Q
========  ==================

The output beat has the same layout, with each field replaced by the corrected
sample of that element and polarization.

Loopback packets
----------------

The first beat of a packet is its header, and ``lb_last`` marks its final beat.
Header bits 127:120 give the type.

====  =============  ========================================================
type  packet         header fields
====  =============  ========================================================
0x01  measurement    bit 0: measured direction (0 downlink, 1 uplink)
0x02  configuration  none
====  =============  ========================================================

Other header bits are ignored. A packet of any other type is discarded up to
its last beat and sets ``cal_error``.

Measurement payload
~~~~~~~~~~~~~~~~~~~

A measurement carries 1,024 payload beats. Beat j holds element ``j / 64``,
bin ``j mod 64``, as the 2x2 residual matrix of that element and bin, 16-bit
I and Q with a unit residual at 16384. Bin b lies at b/64 of the sample rate,
so bins 32 to 63 are the negative frequencies (the FFT's order).

========  =========================================
bits      field
========  =========================================
31:0      HH (output H from input H): I in 15:0, Q in 31:16
63:32     HV (output H from input V)
95:64     VH (output V from input H)
127:96    VV (output V from input V)
========  =========================================

A measurement whose last beat is not its 1,024th payload beat runs no update
and sets ``cal_error``. Its beats are accepted up to the last.

Configuration payload
~~~~~~~~~~~~~~~~~~~~~

Each payload beat writes one register: bits 127:120 are the address and bits
63:0 the data. Bits 119:64 are ignored, and so are data bits outside a
register's field. A write to an unknown address is dropped and sets
``cal_error``.

=======  ================  ==========  ===========  ======================================
address  register          bits        reset        takes effect
=======  ================  ==========  ===========  ======================================
0x00     ``CTRL``          0: update   update = 1   when the packet's last beat is accepted
                           enable,
                           1: error
                           clear
0x01     ``ELEMENT_MASK``  15:0        0xffff       at the start of the next update
0x02     ``PILOT_LO``      63:0        0            at the start of the next update
0x03     ``PILOT_HI``      63:0        0            at the start of the next update
=======  ================  ==========  ===========  ======================================

``PILOT_LO`` holds bins 0 to 31 and ``PILOT_HI`` bins 32 to 63, two bits a bin
(bin b in bits 2b+1:2b of its register). The pilot q of a bin means that the
bin was measured with the symbol ``j^q``. A 1 in ``ELEMENT_MASK`` bit e enables
element e. A disabled element keeps its stored corrections and its taps and
raises no singular-bin error.

Several writes to one register in one packet take the last. A ``CTRL`` write
with bit 1 set clears ``cal_error`` at the last beat, unless an error is raised
in the same cycle, which wins.

Status
------

``cal_busy`` is high from reset until the initialization is done, and from the
cycle after a measurement's last beat until the last tap burst of its update,
which follows the write-back (SRAM access slots). The source must take a
measurement of direction d through the taps in place, so after ``cal_busy``
has fallen for the previous update of d and ``tdd_dir`` has selected d since.

``cal_error`` is set by any of these and cleared by reset or by an error clear:

- a beat without ``smp_in_first`` while beat 0 is expected, or a beat with it
  while another beat is expected,
- a loopback packet of unknown type,
- a measurement whose length is not 1,024 payload beats,
- a configuration write to an unknown address,
- a singular bin of an enabled element.

``cal_error`` is high from the cycle after the edge that takes a loopback beat
raising it (the last beat, for a measurement of the wrong length), and from
the second cycle after the edge that takes a misframed sample beat. A singular
bin raises it during the update, before ``cal_busy`` falls.

Requests that meet
------------------

==============================================  ==============================================
case                                            outcome
==============================================  ==============================================
tap write to the active bank                    never issued: a burst waits until its bank has
                                                been inactive for eight unfrozen cycles
``tdd_dir`` changes during a burst              ``dir_q`` loads after the burst, at the next
                                                beat 0 on the distribution bus or empty path
burst start and ``dir_q`` load in one cycle     the burst starts, and ``dir_q`` loads after it
                                                at the next beat 0 on the distribution bus or
                                                empty path
``tdd_hold`` during a burst                     the burst pauses and resumes with the next set
                                                in the next unfrozen cycle
``tdd_hold`` and a ``tdd_dir`` change           ``dir_q`` loads only in an unfrozen cycle
``tdd_dir`` changes with the input paused       ``dir_q`` loads on the empty path only when
mid-frame                                       beat 0 is next, otherwise at the next beat 0
reset during ``tdd_hold``                       the reset acts, because each tile's reset
                                                opens its clock gates
configuration packet during an update           accepted; mask and pilots apply to the next
                                                update, update enable and error clear at once
measurement during an update or broadcast       header accepted, payload held off until the
                                                cycle after ``cal_busy`` falls
measurement with update enable clear            payload accepted and discarded
update enable cleared during an update          the update, its write-back and its broadcast
                                                complete
``smp_in_first`` on a beat other than beat 0    held as the specification, section Feeder,
                                                gives, then taken as beat 0, delay lines
                                                cleared, ``cal_error`` set
==============================================  ==============================================

Tile ports
----------

``xpc_tile`` has these ports. Sample pins are on its south edge and the others
on its north edge.

===============  =====  ===========  ==================================================
port             dir    bits         function
===============  =====  ===========  ==================================================
``clk``          in     1            clock
``rst_n``        in     1            reset from the top's reset register, active low
``frz``          in     1            freeze, from ``frz_q``
``dir``          in     1            active bank, from ``dir_q``
``in_valid``     in     1            this tile's bit of the distribution valid
``in_clear``     in     1            clear the delay lines with this beat
``in_data``      in     128          distribution bus
``tap_we``       in     1            this tile's bit of the tap write enable
``tap_elem``     in     1            element within the tile
``tap_fir``      in     2            0 HH, 1 HV, 2 VH, 3 VV
``tap_bank``     in     1            bank to write
``tap_data``     in     24N          tap n in bits 24n+23:24n, Q above I
``out_valid``    out    1            output beat valid
``out_data``     out    128          output beat, all low when not valid
``scan_en``      in     1            scan shift enable
``scan_in``      in     2            scan chain inputs
``scan_out``     out    2            scan chain outputs
===============  =====  ===========  ==================================================

The tile writes ``tap_data`` into the FIR set named by ``tap_bank``,
``tap_elem`` and ``tap_fir`` at the first unfrozen edge at which ``tap_we`` is
high. While ``frz`` is high and ``rst_n`` is high, every tile register holds.

SRAM access slots
-----------------

An update starts element-bin i (element i / 64, bin i mod 64) in slot i, the
16 cycles that begin at cycle 16i after ``upd_start``. Each stage of the engine
works on an earlier element-bin at fixed cycles of every slot, so no two
accesses meet on a single-port SRAM. Read data is taken three cycles after the
request. The correction SRAMs are those of the measured direction.

=====  ====================================  =====================================
cycle  capture SRAM                          correction SRAM
=====  ====================================  =====================================
0      read element-bin i
1      park FIR set VV (i - 7 is a bin 63)   read the stored correction of i - 1
3      read FIR set HH of i - 70
4                                            write the taps' response of i - 71
5                                            write the new correction of i - 2
6      read FIR set HV of i - 70             read the window of i - 4, exponents
7-8                                          read the window of i - 4, exponents
9      read FIR set VH of i - 70             read the window of i - 4, exponents
10                                           read the window of i - 4, exponents
11     park FIR set HH (i - 6 is a bin 63)   read the window of i - 4, words
12     read FIR set VV of i - 70             read the window of i - 4, words
13     park FIR set HV (i - 6 is a bin 63)   read the window of i - 4, words
14                                           read the window of i - 4, words
15     park FIR set VH (i - 6 is a bin 63)   read the window of i - 4, words
=====  ====================================  =====================================

- The inverse of i starts at cycle 3 of slot i and takes 20 cycles, so it is
  used at cycle 7 of slot i + 1, where the matrix product starts. The product
  takes 14 cycles and is written back at cycle 5 of slot i + 2. Both units
  hold their result until the next one.
- The window of i - 4 is bins b - 2 to b + 2 of its element, clamped to 0 and
  63, read once for the exponents and once for the mantissas. Its last bin was
  written back at cycle 5 of the same slot. A disabled element or a singular
  bin is not written back, so the window reads the kept correction.
- The four FIR sets of element e are parked at capture address
  ``{e[1:0], bin}`` with bin 0 to 3 (HH, HV, VH, VV), which slots 64e to
  64e + 3 have read. The broadcast reads them back after the last parking
  write, at cycle 1 of slot 1030.
- The write-back reads the parked FIR sets of element-bin i - 70 in slot i
  and writes their response at cycle 4 of slot i + 1, so bin b of element e
  is written in slot 64e + b + 71, singular bins included, when the element
  gets new taps. Slots are counted on past the last element-bin, and the
  sequence runs for every element, so its last write is at cycle 4 of slot
  1,094. The broadcast starts after it.
- Payload beats are written into the capture SRAMs only while the engine is
  idle, and the identity after reset fills all 256 addresses of the eight
  correction SRAMs in the first 256 cycles.

``upd_start`` is the cycle after the measurement's last beat, in which
``cal_busy`` rises. The broadcast takes 13 cycles for each element that gets
new taps and one for each other element while the target bank is inactive.
With no burst waiting, ``cal_busy`` is high for 17,526 cycles plus the
broadcast's cycles (17,734 cycles when every element gets new taps).
