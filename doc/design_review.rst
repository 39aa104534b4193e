Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row is a fault that
a case showed, with the fix that went into the plan and the test or run that
covers it. The second table holds the cases of a second reading of the plan
and the requirements. A row whose cover is still planned says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Methyl group on one lane: the three bonds read in cycles 0 to 2 all
       correct the carbon, which is complete only at the end of cycle 11. A
       loop of 10 stages with 2 spare cycles, a gather write in cycle 12 or an
       eleventh stage each lose about 5 % of throughput.
     - high
     - Loop fixed at exactly 10 stages plus 2 issue cycles; the last
       iteration is known before its first accumulate; the next cluster is
       written in the cycle of the last accumulate.
     - workload run (methyl groups back to back at the cap): 444 with two
       lanes, 222 with the one lane now built, each the lane limit; engine
       unit test asserts a bond issue in every lane cycle
   * - 2
     - Home order that sends beats 0 to 127 to slice 0 loads the slices one
       after another, bound at about 389 clusters per 1000 cycles.
     - high
     - Beat ``k`` goes to slice ``k mod 4``; every entry is sent each step.
     - workload run, steps back to back in home order: 444 with two lanes
   * - 3
     - Revision B needs the inverse time step and 96 result bits at the slice
       pins, which revision A's slice lacked.
     - high
     - Revision A's slice ports already carry ``cfg_inv_dt`` and the 224-bit
       ``res_out_data``.
     - planned: frozen pins and pin order of revision B
   * - 4
     - A ring reset alone with the request toggle high makes a false edge; a
       core reset just after a new request loses the write.
     - high
     - Four-phase level handshake, held address and data not reset, one copy
       of each register on the ``clk`` side, minimum reset lengths.
     - ring_resets run (each reset alone and both, swept over every cycle
       of a ring write and read); sign-off's crossing check at the top,
       which passes once the held access is taken under the synchronized
       request (``runs/signoff_second.rst``)
   * - 5
     - A router flit in the first cycle after ``rst_n`` ends is lost, packets
       framed by count shift, and a credit is lost for good; a force beat in
       reset is cleared.
     - high
     - Credits start at zero and are granted only after the receiver's reset;
       packets carry ``last``; the force stages have no reset.
     - resets and router runs (core reset with the router running, link
       drop with a stray flit); force path checked in every run
   * - 6
     - A cluster rehomed into a full slice holds the crossbar and stalls the
       tile.
     - high
     - A packet is sent only after a reservation; a refused cluster stays and
       retries next step; router arrivals go to any slice with room.
     - protocol models (deadlock, ownership); rehome and full runs
   * - 7
     - Free bond entries fragment after departures, and a water finds six
       free entries but no three in a row.
     - medium
     - Bond ``b`` is stored at the entry of the cluster's atom ``b``.
     - full run (an arrival takes entries 100, 101, 200 and 201)
   * - 8
     - Valid and ready registered on both sides of a slice port lose two flits
       on a stale ready.
     - medium
     - Slice stream ports use credits with buffers of at least four entries.
     - stress run (random ready and gaps on every link)
   * - 9
     - A single-port transit buffer cannot read during a 30-flit burst and
       then drains at half rate.
     - low
     - One-flit bypass while the macro is empty; the macro is read only in
       cycles without an arrival.
     - router run (30-flit burst) and the rehoming unit test (one flit a
       cycle)
   * - 10
     - Four 256x128 SRAMs flush with an edge, pins inward, need 336 um of edge
       on a 160 um slice.
     - high
     - Native orientation; position SRAMs along the outer horizontal edge,
       256x64 SRAMs in a column on the outer vertical edge; core sized from
       the drawing.
     - placement run and tests/check_floorplan.py
   * - 11
     - Revision B's 32 x 96 accumulator bits add about 10 % of slice area, so
       the frozen outline lands above 66 %.
     - medium
     - Revision B synthesized as a trial before revision A's outline is fixed;
       accumulators sized from the largest net displacement.
     - trial synthesis of revision B (19 % more cells than revision A) and
       its placement in revision A's first outline (75.8 %, detailed route
       not closed); the outline was then sized for revision B at 66 %, with
       revision A at 55.2 %, and revision B placed there at 65.6 % and routed
       clean (``runs/revision_b_trial.rst``)
   * - 12
     - The 42 um bond-type table does not fit a horizontal arm of about
       40 um.
     - low
     - Table placed in the vertical arm, north of the north transit buffer.
     - top placement run and tests/check_floorplan.py

Second review
-------------

Rows M1 to M10 are the review of the plan for moves between nodes, worked
through that plan and the specification's section on moves between nodes.
Their fixes are in the plan, the specification and the RTL, and each row
names the model rule, unit test case and top-level testbench run that cover
it. The top-level runs nodes, node_resets and node_races were written from
the specification by an engineer who did not write the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - resolution
     - covered by
   * - 1
     - A cluster moves to new entries, but the integrator still sends its
       atoms to the old home, and an atom that arrives from the router was
       never seen by this node's integrator.
     - high
     - Fixed in the specification: the results of a moved cluster carry the
       kind moved and the new tags, and are sent only after the reservation,
       so the integrator learns the new home before it sends the next step.
       Arrivals from the router send results of kind arrived with their new
       tags. With rehoming on, the integrator sends a step only after every
       result of the previous one, which is the step boundary that both sides
       observe; steps overlap only with rehoming off.
     - testbench runs rehome, full and router (pass in both simulators)
   * - 2
     - A core reset alone with the router running leaves the router with
       stale credits: one direction overflows, the other hangs.
     - high
     - Fixed in the specification: link-up levels ``rtr_out_up`` and
       ``rtr_in_up``; while either is low neither side sends, both clear
       their credits and the inbound buffer, and full depth is granted only
       once both are up.
     - resets run (core reset alone with the router running) and router
       run (link dropped by the router)
   * - 3
     - With ``int_out_ready`` low for 500 cycles, clusters at their cap have
       nowhere to put their results, since the lane loop cannot wait.
     - high
     - Fixed in the specification: the result space is reserved before the
       last iteration's first accumulate; without space the iteration's
       corrections are dropped and the iteration runs again 12 cycles later,
       so the result does not depend on back-pressure.
     - stress run (results blocked 500 cycles with every lane busy); engine
       unit test (credits withheld, same results)
   * - 4
     - Consecutive steps overwrite positions that are not yet gathered, and a
       cluster can restart before its references are written.
     - high
     - Fixed in the specification: a load waits while its entry is still
       loaded, and a cluster starts only after its previous start has
       finished.
     - workload and stress runs (steps back to back and overlapping)
   * - 5
     - A cluster sent to a full node waits in that node's inbound buffer with
       no home entry, and drops out of the simulation.
     - high
     - Fixed: a cluster leaves the node only after the destination node has
       reserved entries for it, by request and answer packets on the router
       links (specification, Moves between nodes). A refusal keeps it at the
       source until the next step.
     - model runs rehome_messages (a move from another node is sent only
       after its grant and lands on its reservation) and node_moves; the
       rehoming unit test's cases of moves between nodes (router_move to
       outbound_room); top-level runs nodes (move to a full node, moves
       crossing), node_resets (a reservation out across either node's reset)
       and node_races (the model's counterexamples)
   * - M1
     - A move from node 9 (``NODE`` = 9, so header bit 51 is 1) reaches
       node 3. The top there replaces only the entries, the descriptor index, the
       destination and bit 63 of flit 0, as the section on router links
       describes, so the slice sees the copy or release mark. It frees the
       reservation without writing the cluster or sending results of kind
       arrived, and the atoms, already reported as departed, have no home.
       Bits 41 to 50 also reach the slice non-zero (kind, tag, requester slice
       and node), which the descriptor format forbids.
     - high
     - Fixed in the plan, the specification and the RTL. Before a move from the router goes to a
       slice, the destination top rewrites flit 0 in bits 63 to 41 (bit 63
       set, destination slice, descriptor index, bits 41 to 51 zero) as well
       as the entries, so no header bit reaches a slice. The specification
       states this under the rehoming packet, with a worked example from node
       9.
     - rehoming unit test, high_nodes case (a move from node 9, slice 3,
       tag 1 and one from node 15 reach their slices with bits 41 to 51 at
       zero); top-level run nodes, high node numbers case
   * - M2
     - Slice 0 has sent a move to slice 2 that waits at the crossbar, because
       slice 2 is taking another packet. The next cluster leaves the node, so
       the slice sends its copy behind that move and raises
       ``rsv_req_valid``, which reaches the reservation unit through two flops
       while the copy is still queued. Nothing in the source top's rules makes
       it wait for the copy, so the request goes out with the previous copy's
       atom 0 record. It is routed to the previous cluster's node and granted
       there, and the move, routed by its own atom 0, finds no reservation and
       is dropped with its cluster. A copy left over after a refusal at once
       pairs with the wrong request in the same way.
     - high
     - Fixed in the plan, the specification and the RTL. The source top serves a slice's router
       request only once its requester has taken that slice's copy, and every
       request, one refused at once included, uses up exactly that copy. The
       requester takes a copy only while idle.
     - model rules RULE_COPY_FIRST and RULE_COPY_USED (each variant fails:
       a request made from another cluster's copy); rehoming unit test,
       copy_behind_move case (a copy held behind a move to a busy slice, and
       a refusal at once followed by a second request, each request with its
       own atom 0); slice unit test, router and park cases (every router
       request follows the copy of its own cluster, and no copy leaves while
       a request is out)
   * - M3
     - Node B comes out of a core reset. Its link comes up at once, and every
       entry of its slices is free until its integrator loads the topology
       again. A request from node A arrives, and slice 0 grants entries 0 to 3
       and descriptor 0. The topology load then writes descriptor 0 of slice 0
       with B's own cluster on entries 0 to 3, and A's move lands on the same
       entries and descriptor, so two clusters claim one set of entries and
       B's cluster is lost. ``CTRL.rehome_en`` only stops B's own slices from
       asking, so a node with rehoming off grants in the same way.
     - high
     - Fixed in the plan, the specification and the RTL. A node refuses every request while its
       own ``CTRL.rehome_en`` is 0, which it is after reset. The integrator
       sets it only after loading the topology, at a quiet step boundary, and
       sends topology commands only with it at 0.
     - model rule RULE_REFUSE_OFF (the variant fails: a topology load onto
       a reserved place); rehoming unit test, high_nodes case (a request
       refused with ``CTRL.rehome_en`` at 0 and no slice asked); top-level run
       node_resets, requests during a topology load case
   * - M4
     - Node A is reset while B's grant waits in A's inbound buffer, so B keeps
       a live reservation for A's slice 0 on entries 10 to 13 of its slice 1.
       The specification names a slice clear as one way to end it, but the
       clear reaches only the slice and the top's table keeps the
       reservation. After B reloads slice 1 with its cluster Y on entries 10
       to 13, A's slice 0 asks B again with the same ``natoms``. The takeover
       grants entries 10 to 13 again without asking the slice, and A's move
       lands on Y. With another ``natoms`` the release packet frees Y's
       entries instead.
     - high
     - Fixed in the plan, the specification and the RTL. A slice clear also ends every live
       reservation on that slice in the top, without a release packet. The
       specification says so under topology mode and under moves between
       nodes.
     - model rule RULE_CLEAR_ENDS (the variant fails: a move onto a place
       that is not reserved); rehoming unit test, table_full case (after a
       slice clear the same requester is asked for again, not taken over);
       top-level run node_resets, slice clear with a live reservation case, once with each
       ``natoms``
   * - M5
     - A request's 4096th cycle of waiting is the cycle in which its grant
       reaches the inbound head. The specification gives each event its own
       action and no order between them. If both act, the slice gets a refusal
       and a grant for one request, and the top writes a cancel and a
       three-flit move into one three-flit held place. With the cancel ahead
       of the move on the link, the cancel releases the reservation and the
       move is dropped with its cluster after its results of kind departed.
     - medium
     - Fixed in the plan, the specification and the RTL. An answer taken at the inbound head in
       the cycle in which the count reaches 4096 wins and stops the timer, so
       the slice gets exactly one answer and the held place takes the move or
       nothing.
     - model rule RULE_ANSWER_WINS (the variant, with both acting, fails:
       the outbound buffer overflows); rehoming unit test, answer_wins cases
       (the grant taken one cycle before, in and after the cycle in which the
       count reaches 4096: one answer to the slice, and one move or one
       cancel); top-level run node_races, grant in the timeout's cycle
       (offsets 4086 to 4100)
   * - M6
     - The router drops the link while a whole move, whose live reservation
       holds entries at this node, is second in the inbound buffer. The section
       on router links delivers every packet whose reservation has been
       granted, which is now every whole move, but the section on resets and
       link drops says that a link drop drops the inbound buffer's packets.
       Under the second rule the cluster has no home after its results of kind
       departed, and its reservation keeps its entries until the requester
       asks that node again.
     - medium
     - Fixed in the plan, the specification and the RTL. The router links and the resets and link
       drops sections now give one rule: at a link drop every whole move whose
       requester holds a live reservation is delivered, and cut moves, moves
       with no reservation and one-flit packets are dropped. A request being
       served is finished and its answer waits for the link.
     - rehoming unit test, link_drop case (a request being asked, a whole
       move with its reservation, a request and a cut move in the inbound
       buffer: the move lands, the answer leaves after the link is back, the
       rest is dropped, credits only after the drain); model rule
       RULE_DELIVER_WHOLE of rehome_messages (the variant fails: a whole move
       dropped); top-level run node_races, link drop with moves inside
   * - M7
     - The plan's requester in ``cab_reservation`` keeps the tag and atom 0's
       id, but a cancel carries atom 0's whole record and the source's
       entries, ``natoms`` and ``nbonds``, and the router routes it by atom
       0's x and y. A cancel sent 4096 cycles after its request has no x and y
       to be routed by, so it can reach a node other than the one that
       granted. Its done never comes, the requester sends the cancel again
       every 4096 cycles, and its slice never moves a cluster out of the node
       again.
     - medium
     - Fixed in the plan, the specification and the RTL. Each requester keeps atom 0's record and
       descriptor bits 0 to 40 of its copy until it is idle again, and builds
       its cancels from them. The plan's count is 648 flops of live
       reservations and 744 of requesters, about 1,450 with control, and
       about 4,500 cells.
     - rehoming unit test, timeout case (no answer: the refusal and the
       cancel 4,101 cycles after the request reached the router, built from
       the kept record of an atom 0 far from (0, 0), the cancel sent again
       4,096 cycles later, a late grant dropped, the done ending it);
       top-level run node_resets, reservation out across the destination's reset
   * - M8
     - Scatter serves one finished cluster at a time and stays in its ask
       state until the answer, and the plan keeps that. While a router
       request is out, the slice retires nothing once the lane's
       finished-cluster buffer is full (two clusters in the present RTL, about
       36 cycles at one cluster per 18 cycles), until the answer comes back
       from the other node. A workload step is 128 x 18 = 2,304 cycles of lane
       time per slice. Four router requests of 150 cycles each in one slice
       add about 4 x (150 - 36) = 456 cycles, which brings 222 clusters per
       1,000 cycles down to about 185. A refused cluster repeats the wait
       every step, and a timeout after a destination's reset stops the slice
       for 4,096 cycles, close to two steps.
     - medium
     - Fixed in the plan, the specification and the RTL. Scatter parks a cluster that waits for
       the router in its finished-cluster place and serves the lane's other
       place meanwhile; one cluster a slice is parked, and others that would
       move stay home for the step. With rehoming off none of this is entered,
       so the workload's 222 is kept on the same path. With rehoming on, the
       plan derives about 209 clusters per 1,000 cycles with a 150-cycle
       round trip, and a step up to 4,096 cycles longer after a destination's
       reset.
     - workload run with rehoming off (222, the limit); slice unit test,
       park case, run in the simulator and in Verilator with one lane and
       with two (rehoming on, one cluster in eight leaving the node and
       refused after 150 cycles, one in eight asking for slice 1: every lane
       issues in every steady cycle while a cluster is parked, 18.0 cycles a
       cluster with one lane as with rehoming off, answers taken while
       another cluster is served, clusters behind a parked one staying home,
       and refused clusters asking again); top-level run nodes, parked
       cluster case (router moves, a full destination; 205 clusters per
       1,000 cycles with fill and drain)
   * - M9
     - The header puts the answer's sender in bits 52 to 55 of a move, but an
       answer carries 0 there and names its sender nowhere else, so the source
       top has no value for that field of its move. No reader of the field is
       given either, since the destination finds a move by its requester node
       and slice.
     - low
     - Fixed in the plan, the specification and the RTL. An answer and a done carry their
       sender's ``NODE`` in bits 52 to 55, the source copies the grant's
       value into the move, and the destination drops a move whose field is
       not its own ``NODE``.
     - rehoming unit test (every header field of the request, move, answer,
       cancel and done that the top sends, the grant's node in the move, and
       a move for another node dropped); the router model of the
       top-level run nodes, high node numbers case
   * - M10
     - Node B grants a request of node A and the answer leaves B, and then B
       is reset. The answer still matches at A, which sends results of kind
       departed and the move, and the move finds no live reservation at B and
       is dropped. A was not reset, yet its cluster has no home, and A's
       integrator waits for results of kind arrived that never come, so under
       the rule that the step ends only when both have been received the step
       never ends. The plan's case for the destination's reset loses only the
       request.
     - medium
     - Fixed in the plan, the specification and the RTL. No acknowledgement of the landing is
       added, since a reset loses every cluster of the node anyway. The
       specification now says that the integrator ends the step without the
       arrived results of clusters that departed towards the reset node and
       loads them again with that node's topology from their departed
       results.
     - model run node_moves (a move that reaches a reset destination is
       dropped, only a reset loses a cluster, no state is stuck); top-level run node_resets,
       grant lost with the destination's reset case
