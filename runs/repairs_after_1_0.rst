Repairs after release 1.0
=========================

Six faults of release 1.0 were mended together, so that both levels of both
revisions are laid out once more: five in the RTL and one in the project's own
checks. Each mend came with a test that failed on the RTL before it and passes
after it. The figures below are from the working folder at commit 9cbedcd
unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - fault
     - mend
     - test, before and after
   * - The router link's outputs stayed live for up to three edges of a core
       reset (``rtr_out_up`` at E0 to E2, ``rtr_in_credit`` at E0 and E1).
     - ``rtr_out_up``, ``rtr_in_credit`` and ``rtr_out_valid`` pass an AND
       with a flop that samples ``rst_n``, so all five outputs of the rule
       are low from E1 (``runs/reset_entry.rst``). E0 stays open.
     - top-level runs resets, ring_resets and node_resets, outputs judged
       from E1: FAIL (``rtr_out_up`` high at E1 and E2) before, PASS after
   * - Revision B hung on a descriptor with ``natoms`` 0 or 5 to 7: a stray
       component stayed in the field multiplier and stalled the next
       cluster for good.
     - scatter flushes the multiplier at every service end, feeds only the
       atoms that ``natoms`` counts, and tags each component with its whole
       three-bit atom number (``eco/revision_b.patch``)
     - revision B's mixed run, which now ends with such descriptors: FAIL
       (a beat not taken within 30,000 cycles, 11,808 results missing)
       before, PASS after; the unit test of revision B fails on every seed
       before and passes after
   * - A router link drop that cut a move lost the cluster, also when the
       move's last flit went out in the two cycles after ``rtr_in_up`` fell.
     - the outbound transit buffer keeps every packet until the router has
       taken its last flit and sends again, whole and in order, every packet
       that the router did not take whole; the router is specified to do the
       same and to drop a packet cut at its input
     - unit bench of the rehoming top: 23 of 26 cases before (source_cut,
       window_cut at -1 and 0 fail), 26 of 26 after; ``make two-nodes-cut``
       (every move cut once at its source and once at its destination):
       FAIL (three arrived results missing) before, PASS after; top-level
       run router: FAIL before, PASS after
   * - A router request of a slice whose requester waited for a cancel's
       done was neither sent nor refused, so the step could not end while
       the link was down.
     - the requester takes that copy as a spare and refuses the request at
       once, sending nothing to the router
     - new unit bench ``tests/unit/cancel_wait``: no answer after 30,000
       cycles before, refused within 8 cycles after; top-level run
       node_resets with its new step: FAIL before, PASS after; the protocol
       model gains a run with the link down for good (3,848,892 states,
       passes; its variant without the new rule deadlocks)
   * - A core reset during a ring read's handshake cleared the acknowledge
       and the read value on a ``clk`` edge while the ring side could take
       them, so the response carried 0.
     - the acknowledge, the read value and the ``clk`` side's request
       synchronizer have no reset; the acknowledge falls only once the
       synchronized request is low
     - ring_resets run, a sweep of 57 reads of ``ID`` with a 16-cycle core
       reset 8 to 26 cycles after the acknowledge, at ten ring phases: 57 of
       57 responses 0 before, all ``32'h0CAB_000A`` after
   * - The project's own checks ran on revision A only, the shift test read
       the placed netlists, and the reset X check's traffic started no
       cluster.
     - ``make signoff`` runs every own check on revision B too; the shift
       test and the chain tracer read the final netlist of each level of
       both revisions; the reset X check loads a topology and runs three
       steps in which every slice starts and finishes clusters
     - shift test on broken copies of the final netlists: 2,413 to 3,170
       bits wrong (revision A), 2,728 and 3,134 (revision B); the reset X
       check on a copy with a lane's busy flag left without its reset:
       passed before, fails now in both revisions

Layouts
-------

Revision A's slice RTL did not change, and its layout is the one of the
release: the flow's figures repeat to the last digit (placed +60.7 ps,
routed +30.3 ps, hold +10.7 ps), and the committed views equal those built
from it (sign-off's rebuilt check). The top was synthesized again (77,070
cells, 24,402 of them registers) and laid out in the same floorplan:

.. list-table::
   :header-rows: 1

   * - level
     - placed setup (ps)
     - routed setup (ps)
     - routed hold (ps)
   * - revision A top, release (commit ee4d428)
     - +64.2
     - +32.8
     - +13.5
   * - revision A top, repairs (commit 9cbedcd)
     - +34.1
     - +94.2
     - +13.4

CI (``.ci/run`` on a clean clone of commit 285aa26, empty ``HOME``) passed
in about 25 minutes with other work on the machine, the top's mutants 27 of
30 and 19 of 20 as before (survivors 21, 24, 29 and 96).
