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
     - Still open: a move between nodes needs a reservation answered by the
       destination node, through the node router, whose protocol lies
       outside this block. The block sends a departure only when its own
       outbound buffer has room, which does not cure the case.
     - open, listed in the README
