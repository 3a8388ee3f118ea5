kolguyev-xpc verification notes
===============================

Mutant survivors
----------------

Two mutants of the sign-off draw survive the bench, one at each level. We
have no test for either, because neither can change an output of the top,
nor the SRAM contents that later reach an output. The arguments follow,
cycle by cycle. Cycle numbers are those of a 16-cycle slot, as in the
interface specification, section SRAM access slots, and i is the slot's
element-bin.

Both are listed as survivors. A change to the engine's read schedule or to
the identity write after reset voids these notes.

Top, mutant 107
~~~~~~~~~~~~~~~

The mutant sticks ``corr_write`` at 0 in the load condition of
``u_engine.corr_read_group_q``, the register that picks which of the four
correction SRAMs of the measured direction drives the read data, three
cycles after the request. It then loads on write cycles too. These are the
256 cycles of the identity sweep after reset and the write-back at cycle 5
of each slot.

Each SRAM wrapper loads its read data register at the end of the second
cycle after a read, and only then. A write leaves that register as it was,
although the macro model drives the old word of the written address on its
output. So a write changes which SRAM the mux follows, never what an SRAM
shows.

In a slot of an update, with P the group of i - 1 and W the group of i - 2:

- Cycle 1 reads the stored correction of i - 1 in group P. Its word is in
  P's read data register from cycle 4 on. Without the mutant the group
  register shows P from cycle 4 to cycle 8.
- Cycle 5 writes the new correction of i - 2 in group W. With the mutant,
  the group register takes W, and W reaches the mux in cycle 8.
- Cycle 6 starts the window reads of i - 4. Their groups reach the mux from
  cycle 9 on, in both designs.
- Cycle 7 is where the matrix product takes its operand. The mux still
  follows P here with the mutant, so the product is unchanged.
- Cycle 8 is the only cycle in which the read data differs. The smoothing
  stage takes exponents in cycles 9 to 13 and weights the words of cycles
  14 to 2. The word of cycle 8 is weighted zero, and its exponent enters
  the alignment delay line only as the shift of the word of cycle 13,
  which is weighted zero too. Nothing else reads the data.
- W differs from P only where i - 1 is bin 0 of element 4, 8 or 12, in
  slots 257, 513 and 769. In every other slot cycle 8 shows the same SRAM.

In slots 2 and 3 of an update there is a write-back but no window read, so
the mutant's W stays on the mux until cycle 3 of the next slot. Both i - 1
and i - 2 are in element 0 there, so W equals P and nothing differs.

After reset the group register follows the smoothing stage's group during
the sweep, where it would otherwise hold. No read is taken for an
element-bin until cycle 7 of slot 1 of the first update, and the read of
cycle 1 has set the group by then. Before that, the read data reaches only
the smoothing and projection of slots that carry no element-bin. These see
stale data in the unmutated design as well. The smoothing sums are cleared
in every slot and the projection's accumulators restart at bin 0 of each
element, so none of it reaches a parked FIR set.

Product operands and window data are therefore the same in every slot,
and so are the corrections written back and the parked taps.

Tile, mutant 108
~~~~~~~~~~~~~~~~

The mutant drops the reset term from the clock enable of FIR set 9 of
``u_tile0``, which is bank 1, element 0 of the tile, FIR HV. Without the
mutant every FIR set loads ``tap_data`` at each edge in reset, and the tap
broadcast register's data has no reset. So the set takes whatever set was
sent last, a value that the specification does not define. With the
mutant, set 9 keeps its old value through reset.

After any reset at the top's port, with T the first cycle out of reset at
the top's reset register:

- The tile registers the reset once more, so it is in reset up to cycle T
  and out of it from T + 1. In every cycle that the tile is in reset, the
  top was in reset in the cycle before, and the broadcast register's write
  enables are low. The reset load is the only load of set 9 in those
  cycles.
- From the end of cycle T, each unfrozen edge moves the broadcast register
  to the next identity set, 0 to 15, for every tile and both banks. Set 9
  is the tenth, the HV FIR of bank 1, all zero. It is written at the next
  unfrozen edge, after T + 1.
- Both ready outputs stay low until the identity is done and the
  correction SRAMs are swept. The feeder and the tile's pipeline are reset,
  so no beat is in a tile before set 9 holds the identity in both designs.
- A reset during ``tdd_hold`` only delays the identity, with the ports not
  ready. A reset during a burst or an update drops it, and the identity
  rewrites every set.

So no beat ever multiplies by set 9's reset value. This matches the
specification, section Reset and initialization, which gives the taps after
reset as the identity in both banks.

At the tile's own ports the mutant does show. A tile reset with no write
to set 9 after it, then an uplink beat, reads a different HV FIR. That is
why the mutant check cannot prove it away at the tile level. The tile's
ports in the interface specification define no tap value after a reset
without a write, and the tile's bench reaches ``u_tile0`` only through the
top, which always writes the identity.

Differential runs
~~~~~~~~~~~~~~~~~

Once, outside the repository's checks, we ran the nine entries of the top's
bench on the RTL and on copies of it with each mutant applied (107 in the engine, 108 in ``u_tile0`` alone), and
hashed every output in every cycle.

- Every output matched in every cycle of all nine runs, for both mutants.
- With 107 the correction read data differed in all nine runs. The data
  taken at cycles 7 and 9 to 2 for a valid element-bin matched, and so did
  all twelve SRAMs' contents at the end.
- With 108 set 9 differed in the ``reset`` run, the only one with resets
  after power-up. Its value in the cycles where a beat reads it matched.
