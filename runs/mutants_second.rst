Mutant survivors after moves between nodes
==========================================

Moves between nodes added logic to the rehome units of the top and the
slice, and the sign-off runs of commit d2033d8 left seven mutants alive: the
slice's draw kept 114 and 23, and the top's draw, which also mutates the
modules inside ``u_slice_2``, kept 5, 21, 24, 29, 96 and 101. We wrote new
tests for three of them from the specification and read the other four
against it. The testbench still has 12 runs at the top, and no RTL file
changed, so the draws are the same as before.

Each new check was first seen to fail with its mutant applied by hand in a
scratch copy of the repository (``--only design,bench``, or ``--only
design,coverage`` for the slice-alone bench, which sign-off's bench check does
not run), and the unmutated RTL passes every run. The mutants checks below ran
on the testbench of commit 0d77895 with the RTL of commit d2033d8::

   signoff run signoff/cab.toml --only design,bench,mutants --out build/h-mut/top-mut -j 4
   signoff run signoff/cab_slice.toml --only design,bench,mutants --out build/h-mut/slice-mut -j 4

.. list-table::
   :header-rows: 1

   * - draw
     - before (d2033d8)
     - after (0d77895)
     - needed
   * - top, all modules
     - 26 of 30
     - 27 of 30 (90 %)
     - 85 %
   * - top, control logic
     - 18 of 20
     - 19 of 20 (95 %)
     - 70 %
   * - slice, all modules
     - 29 of 30
     - 29 of 30 (96.7 %; 93.3 % by the top-level bench alone)
     - 85 %
   * - slice, control logic
     - 19 of 20
     - 20 of 20
     - 70 %

Caught by new tests
-------------------

Survivor 5 keeps the crossbar's input 0 returning credits while it still owes
them. The rehome run's sixth step already filled that input with eight
packets from slice 0, but those clusters never ran again, so an overrun lost
nothing that a port showed. The eight are now copies of one molecule at one
place with different ids, so their results don't depend on which entries
they took, and a seventh step runs them at slice 1 with their tags checked.
With the mutant the seventh step stops at its barrier with 16 results
missing.

Survivor 101 inverts the test that decides whether the reservation unit may
send a packet on the router link, so the unit miscounts the outbound buffer's
room. The node_races run now starts with a router that grants no credits
while 252 remote requests leave 252 answers in the 256-flit outbound buffer.
STS_LINK must then read 1, and a cluster of slice 1 that leaves the node must
still be sent, because there is room for its request and three more flits
(specification, Moves between nodes). With the mutant STS_LINK reads 3 and
the move is refused at once.

Survivor 114 lets the slice's rehome unit take the next flit of an arriving
packet before the results of kind arrived are sent. The full run now ends
with an arrival from node 5 during a 400-cycle stall of ``int_out_ready``,
with slice 0 the only slice that has room, and a following step runs the
arrived cluster. The slice-alone bench gained the same case with the result
credits held back. With the mutant the full run loses three results of kind
arrived and the slice-alone bench two.

Survivors left
--------------

None of these four changes anything that the specification defines at the
ports. They stay listed.

* 21 holds bit 56 of the int_out stage's group 7 at 0. That is bit 24 of
  sideband 1 of ``int_out_data``, one of the bits above the kind, which the
  specification's integrator output format fixes at 0. The result merge
  drives them as a constant 0 and the testbench checks them.
* 24 holds bit 114 of the records that slice 2 writes to reference bank 0 at
  0. It is a bit of the global id field. The slice reads only x, y and z of a
  reference (Constraint arithmetic), a result's id comes from the step's load
  (Results and references), and gather keeps bits 95 to 0 only.
* 29 keeps the lane's clock gate open. Idle lanes are then clocked too. The
  port traces of 11 runs differ only in the cycle at
  which results leave and how they pair into beats, every value matches the
  model and the workload figure stays 222. The specification fixes no
  latency and leaves the order of different clusters' results free, so the
  change costs power only.
* 96 makes the second flit of an arrival also wait for a take or a free in
  the same cycle, which lasts one cycle, so the flit waits at most two cycles.
  The port traces of all runs matched the unmutated design cycle for cycle.
  A sweep of a reservation ask against an arrival in a scratch bench of the
  slice met the case once, and the only change was one ``rho_in_credit``
  pulse two cycles later. The link protocol gives no latency for credit
  returns.

The slice's survivor 23 only changes the order of cluster starts, which the
specification leaves free, as before.

Bench time
----------

The 12 runs took 15.9 s of simulation together (limit 40 s) in the top's
bench check of the run above, on a loaded machine, about the same as the
testbench before the change under the same load. The rehome run grew from
15,947 to 16,924 cycles, the full run from 8,697 to 12,266, node_races from
95,124 to 100,964 and the slice-alone bench from 272 to 368 cycles.

Not checked: the STS_LINK read in node_races assumes that the 252 requests
are all answered within 4,000 cycles. They took 1,300 to 2,000 here, and the
specification gives no rate for them.
