kolguyev-xpc verification notes
===============================

Mutant survivors
----------------

One mutant of the sign-off draw survives the bench, in the tile. We have no
test for it, because it cannot change an output of the top. The argument
follows, cycle by cycle. A change to the identity write after reset voids
these notes.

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
bench on the RTL and on a copy of it with the mutant applied in ``u_tile0``
alone, and hashed every output in every cycle.

- Every output matched in every cycle of all nine runs.
- Set 9 differed in the ``reset`` run, the only one with resets
  after power-up. Its value in the cycles where a beat reads it matched.
