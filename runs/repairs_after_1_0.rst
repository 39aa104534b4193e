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

Sign-off
--------

Revision A's slice ran whole at commit 9cbedcd (``signoff run -j 10
signoff/cab_slice.toml``, 53 minutes) and ended SIGNOFF PASS with 30
checks, every figure equal to the release's (setup +41.1 ps at SS, hold
+10.1 ps at FF, 80.75 mW, drop 0.39 %, mutants 29 of 30 and 20 of 20).

The first whole run of revision A's repaired top found one hold miss:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 1267 s
           fail hold/func/FF: -0.001307 ns (at least 0), force_in_data[289] to u_force_north.q[289]$_DFF_P_/D; 1 of 53613 endpoints miss
           fail hold/shift/FF: -0.001307 ns (at least 0), force_in_data[289] to u_force_north.q[289]$_DFF_P_/D; 1 of 53645 endpoints miss

The flow's final stage had read +13.4 ps of hold, because the route stage's
repair counts the port budgets from the tree's arrival before extraction.
The run was stopped, and the top was given the routed ECO stage that
revision B's top already had. On extracted wires with the constraints read
again it read +4.9 ps of hold before the ECO and +10.0 ps after it; the
ECO upsized 6 scan enable drivers, changed 1,588 cells and routed 2,483 nets
again with no router marker. The layout was proved equal to the RTL again
(``make equiv-final-cab``) and its chains shifted (147,186 bits).

The whole run of commit 36f2ee7 (``signoff run -j 12 signoff/cab.toml``,
74 minutes):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1335 s
   PASS  drc          3 of 3 items passed, 1864 s
   OPEN  ir           0 of 2 items passed, 3392 s
           fail drop/VDD: 3.5329 % (at most 2), 24.7 mV at u_slice_1 (355.356, 353.7) [open: tool: ...]
           fail drop/VSS: 4.336 % (at most 2), 30.4 mV at u_slice_3 (355.548, 94.5) [open: tool: ...]
   FAIL  record       15 of 17 items passed, 0 s
           fail cell_area_um2: 17168, recorded as 16806 (within 336)
           fail setup_slack_ns: 0.099692, recorded as 0.040281 (within 0.019)
   SIGNOFF FAIL cab (not signed off): 29 passed; failed: record; open: ir; not applicable: frozen, antenna, faults

Setup is +99.7 ps at SS and hold +4.7 ps at FF, the cells 106,894 placed
(17,168 um2), power 405.1 mW. The record check failed because the run was
made without ``--record`` after the layout had moved its figures. The
placement and slack figures were then written to ``runs/signoff.csv`` by
``signoff run -j 3 --record --only placement,slack`` on the same layout; the
whole run was then repeated with ``--record`` at commit 07d467e on the same
layout (``signoff run -j 12 --record signoff/cab.toml``, 61 minutes), alone
on the machine:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1433 s
   OPEN  ir           0 of 2 items passed, 1437 s
           fail drop/VDD: 3.5329 % (at most 2), 24.7 mV at u_slice_1 (355.356, 353.7) [open: tool: ...]
           fail drop/VSS: 4.336 % (at most 2), 30.4 mV at u_slice_3 (355.548, 94.5) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1781 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cab (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

Every figure equals the first run's (setup +99.7 ps, hold +4.7 ps, 17,168
um2, 405.06 mW); the drop check's 'tool:' row was tried again and reads the
same. The own checks on that folder: flat timing
passes (setup +36.7 ps at SS and +148.0 ps at FF, hold +29.6 ps at SS and
+4.7 ps at FF), the flat drop passes (1.42 % at most at the top's cells,
1.80 % in a slice), ``make targets-cab_slice`` passes and ``make
targets-cab`` fails on sign-off's drop figure alone (4.336 % against 2.0 %).

Revision B's slice, after its routed ECO (``runs/revision_b_slice_eco.rst``),
was started whole with ``--record`` at commit f564353. That first run was
ended by the machine's out-of-memory killer six minutes in, because the
partial record run above was running beside it, and it was started again
with nothing beside it (``signoff run -j 12 --record
signoff/cab_slice_revb.toml``, 57 minutes). It ended SIGNOFF PASS with 29
checks: setup +28.7 ps at SS, hold +11.1 ps at FF, 80.74 mW, 68.519 % of the
free core, and its figures written to ``runs/signoff.csv``. Revision B's top
was laid out again on the slice's new views (final stage +51.7 ps and
+11.1 ps, its shift test passing) and run whole with ``--record`` at commit
405889c, after revision B's slice run in the same folder and alone on the
machine (``signoff run -j 12 --record signoff/cab_revb.toml``, 63 minutes):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 187 s
   PASS  slack        36 of 36 items passed, 1170 s
   OPEN  ir           0 of 2 items passed, 3128 s
           fail drop/VDD: 3.532 % (at most 2), 24.7 mV at u_slice_1 (355.356, 353.7) [open: tool: ...]
           fail drop/VSS: 4.3347 % (at most 2), 30.3 mV at u_slice_3 (355.548, 94.5) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1828 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cab_revb (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Setup is +66.7 ps at SS and hold +13.3 ps at FF, the clock skew 26.7 ps,
106,452 cells at the top (16,818 um2) and 405.65 mW for the block. The
mutant survivors are 22, 25 and 97, the same mutations as revision A's 21,
24 and 96.

Revision B's own checks then ran on these layouts at commit 96aea5e:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make revb-flat-timing``
     - pass: setup +28.8 ps at SS and +53.5 ps at FF, hold +28.7 ps at SS
       and +11.1 ps at FF, over 599,259 cells
   * - ``make revb-ir-flat``
     - pass: at most 1.356 % (VDD) and 1.413 % (VSS) at the top's cells,
       1.780 % and 1.792 % in the slices
   * - ``make revb-targets-cab_slice``
     - pass: 68.99 % utilization (63 to 69 %), SLVT 15.9 %, channel 12.0 um,
       drop 0.405 %
   * - ``make revb-targets-cab``
     - fails on sign-off's drop figure alone (4.335 % against 2.0 %, and
       4.740 % for both levels against 3.0 %); SLVT 4.0 %, channel 3.98 um
       pass

``make handoff`` then wrote all 54 hand-off files of both levels and both
revisions again in the same folder (about 10 minutes), each top and revision
B's slice from its database after the routed ECO. Every DEF and GDS equals
byte for byte the one that sign-off read (``cmp`` against each level's
``final.def`` and ``final.gds``).
