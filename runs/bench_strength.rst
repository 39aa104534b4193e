Testbench strength: mutants and coverage
========================================

We ran the mutant and coverage checks on the RTL of commit dff8524, first with
the runs as they stood and then with new stimulus in four of them. The number
of runs stays at nine, and together they take about 8 s of RTL simulation. The
testbench itself is unchanged, and every new case is written by the generator
from the reference model. The commands, from the repository root,
were::

   signoff run signoff/cab.toml --only lock,design,bench,mutants --out build/h-tb/mut -j 4
   signoff run signoff/cab.toml --only coverage --out build/h-tb/cov -j 4
   signoff run signoff/cab_slice.toml --only lock,design,bench --out build/h-tb/slice -j 4

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - needed
   * - mutants over all modules
     - 24 of 30
     - 26 of 30
     - 26
   * - mutants in control logic
     - 19 of 20
     - 19 of 20
     - 14
   * - line coverage
     - 99.66 %
     - 100 %
     - 90 %
   * - branch coverage
     - 99.31 %
     - 100 %
     - 90 %

Mutants caught by the new stimulus
----------------------------------

The scheduler's poll mark (``rtl/cab_scheduler.sv:161``, mutant 9) lost its
set for descriptor 188 of slice 2. Every run had many clusters in each slice,
so the round-robin pointer always moved on to another candidate before it came
back to the one being polled. The mixed run now ends with two rounds in which
each slice holds a single cluster, at descriptors 3, 77, 188 and 255 and then
188, 255, 0 and 130. A lone descriptor is then polled again while its first
poll is in flight, starts twice and returns its results twice, which the
testbench reports as wrong positions.

The crossbar's credit return on input 0 (``rtl/cab_crossbar.sv:153``,
mutant 5) gave slice 0 a credit in every cycle. No run had ever filled that
input, because a slice's arrivals were always written at once. The rehome run
now has a sixth step in which slice 0 sends two clusters to slice 1 and six to
the router, while slice 1 is still loading 64 two-atom clusters whose atoms
lie in every one of its beats. Slice 1's scheduler then reads the descriptor
memory in every cycle, so its arrival write waits, the packets back up into
the crossbar, and the mutant overruns the input buffer. The step then hangs at
its barrier:

.. code-block:: text

   ERROR at cycle 45978: barrier 6: 6 results or packets still missing after 30000 cycles

Because two clusters of one slice move to the same destination in that step,
the entries that each one takes depend on which finishes first, and the
specification leaves that order free (section Loads). Their eight results are
checked without their tags. Every other result and all six packets are
checked in full.

Coverage
--------

Seven points were not reached before. The router run now lets the link fall
while an arrival is being refused by a full node, which takes the reservation
unit's early stop on a link going down, and cuts a departing packet after its
first flit, which takes the drop of the packet's tail in the router link. The
full run has a fourth step in which two bonds of the arrived methyl group lie
nearly at right angles to their references, with dot products below 2^16
and just above 2^17, so that the lane's coarse gain shifts of 8 and 16 bits are
used. The rehome run's new step writes and reads ``Y_MID``, which no run had
written. Nothing is excluded and no point is left.

Survivors
---------

Four mutants over all modules and one in control logic still survive. Two of
them cannot change any port:

* Mutant 21, bit 56 of ``u_int_out.g_group[7].entry_one`` stuck at 0, is bit
  504 of ``int_out_data``, bit 24 of sideband 1. The result merge drives that
  bit as a constant zero and the register resets to zero, so the mutant is
  equivalent.
* Mutant 24, bit 114 of the reference write data of slice 2's bank 0, is a bit
  of the stored atom id. Gather is the only reader of the reference banks, and
  it keeps only bits 95 to 0 of each word, so no port can show the bit.

The other three only move events in time, and the specification fixes none of
these times at the ports:

* Mutant 20 shortens the reservation back-off of a waiting arrival from 16
  cycles to 9. The slices are asked in the same order, only sooner, and no
  port shows an ask, so only the cycle of the arrival's grant can move.
* Mutant 29 holds the lane's clock gate open when the lane is idle. The window
  rotation then keeps turning, and the next cluster starts in a different
  window, up to 11 cycles earlier or later. Every flop behind the gate is
  either reloaded before it is used or belongs to an empty slot group.
* Mutant 95, in control logic, makes flit 1 of an arriving packet wait, like
  flit 2, for a cycle in which no reservation or departure uses the entry
  state's cluster port. It delays the arrival by a cycle and changes nothing
  else.

A cycle-exact check of latencies would catch the last three, but it would test
this RTL's timing, not the specification, so we did not add one.

Open items
----------

The mutant check now fails only on the row ``cab:mutants`` in the sign-off
pending list, which must be removed because nothing fails under it. The
slice's own bench (through the top, as ``cab_tb.dut.u_slice_*``) passes with
all nine runs. The timing of the link drop in the router run is set for the
present reservation unit (about 45 cycles for four asks and then 16 of
back-off). If that unit changes, the drop can fall in the back-off instead,
which still passes but leaves the early-stop branch unreached.
