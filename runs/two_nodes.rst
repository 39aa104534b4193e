Two nodes together
==================

Until commit 79672a9 no two copies of the block had been simulated together:
the top's testbench plays the other node from the reference model. The new
testbench in ``tests/two_nodes/`` joins two copies of ``cab`` through a router
model and plays both integrators and the register ring. Its vectors come from
two copies of the reference model that pass their packets by the router's
rules, so the model predicts every result and every packet of both nodes. It
was written from the specification by an engineer who had not written the RTL.

The main run (``make two-nodes``, in CI) passed in both simulators on RTL of
commit 79672a9, with seed 1, in about three seconds for both::

   moves: 21 atoms from node 0 to node 1, 14 from node 1 to node 0, 5 steps with moves crossing
   router: 22 packets from node 0 (7 moves, 9 requests, 5 answers, 1 cancels, 0 dones), 20 from node 1 (5, 5, 9, 0, 1), 13 grants, 1 refusals, 66 flits routed, 6 link drops
   resets: 3 of node 0, 3 of node 1; with a grant out at the destination 1, at the source 1
   ownership: 18 steps, 56358 atom returns checked, 8094 atoms placed by the integrators, 16 retired, 4 lost with a source reset, 2 with a destination reset
   model: 56387 of 56387 expected results checked, 27983 and 28404 results received, 14430 beats taken, 102 ring accesses
   first cycle after reset: node 0 slices 0 to 3 reached 4, 4, 4, 4 times
   first cycle after reset: node 1 slices 0 to 3 reached 4, 4, 4, 4 times
   run: 40032 cycles, seed 1
   BENCH PASS

With ``TWO_NODES_SEED`` at 1 to 30, which changes the router's delays and
credits, the integrators' ready and the gaps between beats, all 30 runs
passed in both simulators. The assertion bound into every slice shows
for the first time in simulation that the top sends nothing to a slice in
the first cycle after the slice's reset (``dsp_in_valid``, ``rho_in_valid``,
``rsv_ans_valid``, ``rsv_ask_valid``, ``res_out_credit`` and
``rho_out_credit``), which had only been read from the RTL before.

A beat waiting when the reset falls
-----------------------------------

The interface specification (Resets, and Link protocols) says that
``int_in_ready`` is low while ``rst_n`` is asserted and that no port accepts a
transfer while the logic behind it is in reset. The bench's last reset case
puts a beat on ``int_in_`` in the cycle in which ``rst_n`` falls and expects
it to wait through the reset. It fails in both simulators and on every seed
tried::

   ERROR at cycle 10557: node 0: beat taken on int_in_ while rst_n is asserted
   ERROR at cycle 50559: barrier 1 (step 2): 4 results or packets still missing after 40000 cycles
   ERROR at cycle 50559: 4 expected results never arrived
   BENCH FAIL

``int_in_ready`` comes from a register, and ``rst_n`` is synchronous, so the
register falls at the first edge at which ``rst_n`` is low. In the cycle
before that edge the block still shows ready, takes the beat, and loses it
with the reset. The same lag holds for ``int_out_valid`` (one cycle) and for
``rtr_out_up`` (three cycles, behind the reset pipeline); the bench allows
those lags, since a result given or a link held up in those cycles loses
nothing that the reset would not lose anyway.

We kept the case as a vector set of its own (``make
two-nodes-reset-entry``), outside CI, and list it as open. A ready that falls
in the same cycle would need a path from the ``rst_n`` pin (south edge, x =
184 um) to the ``int_in_ready`` pin (west edge, y = 224 um). Those pins are
about 400 um apart, and the port budgets (476 ps into ``rst_n``, 380 ps out
of ``int_in_ready``) leave 96 ps of the 952 ps period for it, so that path
cannot meet timing with the frozen pins. The RTL could instead keep a beat
that it takes in the reset's first cycle and pass it on once the reset ends,
or the specification could say that such a beat is lost with the rest of
the node's state. Either is a change to the frozen design or to its
specification, and neither is made here.

Each check seen to fail
-----------------------

Every check of the bench was made to fail once on a bad input, in temporary
copies that were not committed:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - message
   * - packets
     - grant bit flipped in an expected answer
     - ``packet 2 from node 0 (kind 2) flit 0: received ... expected ...``
   * - scenario counts
     - generator without the move and reset sections
     - ``no step had moves crossing in both directions``, ``no request was
       refused`` and the two reset counts
   * - reset order, time-out
     - wait before node 1's reset removed
     - ``barrier 9 (step 8): 2 results or packets still missing after 40000
       cycles``
   * - tags, one home
     - tag of one result forced
     - ``is the home of atoms ... and ...``
   * - exactly once
     - one result beat repeated
     - ``step 3: atom 100ea7 came back twice``
   * - kind of an arrival
     - kind of one arrived result forced to home
     - ``kind 0, expected 3``
   * - record of an arrival
     - y of one arrived result forced
     - ``arrived with ... but departed with ...``
   * - lost atom
     - one result dropped and its expectation removed
     - ``step 5: atom 100000 sent to node 0 slice 0 entry 0 never came
       back``
   * - move never arrived
     - one arrived result dropped and its expectation removed
     - ``departed from node 0 slice 1 entry 51 and never arrived``
   * - positions
     - expected x of one arrived result changed by one
     - ``received x -38284382 ... expected x -38284381``
   * - first cycle after reset
     - ``dsp_in_valid`` forced in node 1 slice 2's first cycle
     - ``first_cycle_quiet: input driven in the first cycle after the
       slice's reset``
   * - first cycle never reached
     - the checker's reset history forced high
     - ``the first-cycle assertion of node 0 slice 3 was never reached``
   * - ports in reset
     - ``rtr_out_up`` forced high in a reset
     - ``node 1: rtr_out_up high while rst_n is asserted``
   * - watchdog
     - a slice reset held
     - ``watchdog: the run did not end within 400000 cycles``

The positions check and the first-cycle assertion also failed in Verilator;
the others were seen to fail in the four-state simulator only.

Not covered
-----------

The bench does not drop a link without a reset, and request time-outs occur
only in the failing demonstration above, not in the committed vectors. Slice
clears, moves inside a node mixed with moves between nodes, two clusters
leaving one slice in one step, ring resets and throughput are left to the
single-node testbench or not run with two nodes. The model hands out
entries in an order of its own, so the vectors keep three slices of each
node full and send at most one cluster each way in a step, which keeps the
order from mattering.
