Ports at the first edge of a core reset
=======================================

The specification's rule that no port accepts or offers a transfer while the
logic behind it is in reset covers five outputs of the top: ``int_in_ready``,
``int_out_valid``, ``rtr_in_credit``, ``rtr_out_valid`` and ``rtr_out_up``.
Up to commit 61ecbbd they were registers. The integrator stages take their
reset from the ``rst_n`` pin, and the router link's outputs passed an AND with
a flop that sampled ``rst_n``. So at the first edge at which ``rst_n`` was low
(E0) all five still showed the cycle before. A beat on ``int_in_`` could be
taken and lost, a result could leave, ``rtr_out_up`` was high and
``rtr_in_credit`` could pulse. From the second edge (E1) on they were low.

Commit 3fd6000 ANDs the five outputs with the ``rst_n`` pin within the cycle,
so they are low at every edge with ``rst_n`` low, E0 included. The sampling
flop is gone. At the end of a reset nothing changes, and the ports open as the
registers behind them leave their reset. The locked limits now give ``rst_n``
its own input budget in the functional mode, at most a fifth of the period
(190.4 ps) outside the block.

The benches now judge E0 in every run. The top-level bench and the two-node
bench check the five outputs at every edge with ``rst_n`` low, from the first
edge of each reset and of power-up, with no option to leave E0 out. Their
monitors of ``int_out_`` and ``rtr_out_`` and the integrator's ready sample
no longer skip the edges with ``rst_n`` low, so a result, flit or beat that
moved at E0 is counted as it moved. ``make ci`` runs ``make
two-nodes-reset-entry`` after ``make two-nodes``. The two-node runs take
about 6 seconds (main with its cut run) and 2 seconds (reset entry).

Runs on the RTL before the pin gate (61ecbbd's ``rtl/cab.sv``, the rest of the
tree as at 53c8c9c) and after it (commit 53c8c9c), two-node runs at seed 1:

.. list-table::
   :header-rows: 1

   * - run
     - before the gate
     - with the gate
   * - top-level bench under sign-off (``--only design,bench``), 12 runs
     - FAIL, 13 of 16 items: resets (9 errors), ring_resets (1,134),
       node_resets (11)
     - PASS, 16 of 16 items, 21 s
   * - ``make two-nodes-cut``
     - FAIL, 24 errors four-state, 14 Verilator
     - PASS, 40,053 and 40,097 cycles, 56,387 of 56,387 results
   * - ``make two-nodes``, main run
     - FAIL, 24 errors four-state, 14 Verilator
     - PASS, 40,156 and 40,024 cycles, 56,387 of 56,387 results
   * - ``make two-nodes-reset-entry``
     - FAIL, 19 errors four-state, 9 Verilator: the beat is taken at E0
       and its four results never come
     - PASS, 10,718 and 10,719 cycles, 4,004 and 4,007 of 4,036 results
       (the rest were lost with the reset that they met on ``int_out_``)
   * - revision B's bench under sign-off (``make revb-bench``)
     - not run
     - PASS, 16 of 16 items
   * - ``make unit``
     - not run
     - PASS, 7 of 7 benches
   * - ``make bench-cab`` (mutants)
     - not run
     - PASS, 27 of 30 caught (90 %), control 19 of 20 (95 %)

The mutants' survivors are 21, 24, 29 and 96, the same four as before. No
mutant of the draw lies in the five gates. To see what the benches catch
there, each gate was removed by hand in a scratch copy of the RTL and the
top-level bench run once. Without the gate on ``int_in_ready``,
``int_out_valid`` or ``rtr_out_up``, resets, ring_resets and node_resets fail.
Without it on ``rtr_in_credit`` only one reset of the ring_resets sweep
fails (a credit at E0, E1 and E2), and without it on ``rtr_out_valid`` only
one flit at E2 of a reset in ring_resets.

Lines from the runs on the RTL before the gate, top-level bench::

   run.test=resets.log:
   ERROR at cycle 1908: int_out_valid high at edge E0 of a core reset
   ERROR at cycle 1908: rtr_out_up high at edge E0 of a core reset
   ERROR at cycle 6214: int_in_ready high at edge E0 of a core reset
   run.test=ring_resets.log:
   ERROR at cycle 1184: int_in_ready high at edge E0 of a core reset
   ERROR at cycle 1184: int_out_valid high at edge E0 of a core reset
   reset sweep: core reset over a ring write, 230 points, 461 errors
   run.test=node_resets.log:
   ERROR at cycle 29324: int_out_valid high at edge E0 of a core reset
   ERROR at cycle 41386: rtr_out_up high at edge E0 of a core reset

Two-node bench, reset entry, four-state run. The main and cut runs fail at
E0 of each of their six resets, with ``int_in_ready`` and ``rtr_out_up`` high
at all six and ``rtr_in_credit`` at two. The four-state runs also fail at
power-up, where the old outputs are unknown at E0::

   ERROR at cycle 0: node 0: int_in_ready high at edge E0 of a core reset
   ERROR at cycle 10632: node 0: beat taken on int_in_ while rst_n is asserted
   ERROR at cycle 10632: node 0: int_in_ready high at edge E0 of a core reset
   ERROR at cycle 10632: node 0: int_out_valid high at edge E0 of a core reset
   ERROR at cycle 10632: node 0: rtr_out_up high at edge E0 of a core reset
   ERROR at cycle 10632: node 0: rtr_in_credit high at edge E0 of a core reset
   reset entry: node 0 at cycle 10632: beat offered 1, result waiting 1, credit returned 1 in the cycle before, link up for 50 cycles
   ERROR at cycle 50649: barrier 1 (step 2): 4 results or packets still missing after 40000 cycles

Not run: revision B's bench, the unit benches and the mutants on the RTL
before the gate, and the gate-level runs of the bench before the gate (the
sign-off runs below ran them with the gate). The two-node runs used seed 1
alone. No run sends a flit on ``rtr_out_`` at a reset's first edge, so
the gate on ``rtr_out_valid`` is seen to act at E2 only, and that on
``rtr_in_credit`` at a single reset.

Layout of the gated paths
-------------------------

The five gated outputs add a path within the cycle from the ``rst_n`` pin to
each of their pins. The budgets count from the mean clock arrival at the
registers, derated late for the input and early for the output, which on the
top's tree of about 600 ps costs 74 ps of the period. That leaves about
182 ps from the pin to the router outputs (952 - 30 - 475 - 190.4 - 74) and
277 ps to the integrator outputs. The first layout at 3fd6000 kept the pins
where they were (``rst_n`` at x = 184 um on the south edge, the router
outputs at y = 224 to 258 um on the east edge, 489 to 523 um away) and
missed at the final stage::

   rst_n -> rtr_out_up     -99.79 (VIOLATED)
   rst_n -> rtr_in_credit  -99.01 (VIOLATED)
   rst_n -> rtr_out_valid  -98.01 (VIOLATED)
   rst_n -> int_out_valid  -14.28 (VIOLATED)
   rst_n -> int_in_ready   -12.78 (VIOLATED)

The repairs drew the path out of the reset's wide net, with buffers about
60 um apart (26 ps each, 0.43 ps/um), and no buffering reaches 523 um in
the 110 ps that the budget leaves for the wire. Moving the pins alone, with
``rst_n`` at x = 360 um over the south-east slice and the five outputs at the
south end of their rows (y = 190 um), left -43.9 ps: the placement put the
first buffer at the foot of the vertical arm, 100 um west of the pin, and
the path ran back east along the horizontal arm. The placement stage now
builds the tree itself (``flow/reset_gates.tcl``): the pin's wire runs
straight north over the slice to a buffer at the arm's south edge, which
drives the router gates 90 um east, two repeaters to the integrator gates
360 um west, and a buffer for the reset's other loads, all on double-width
wires and left alone by the later repairs.

Final stage of the flow (SS setup, worst of SS and FF hold):

.. list-table::
   :header-rows: 1

   * - layout
     - worst path to a gated output (ps)
     - worst setup, hold (ps)
   * - revision A, pins as before (3fd6000)
     - -99.79 (``rtr_out_up``)
     - -99.79, +13.62
   * - revision A, pins moved, buffers by the repairs
     - -43.93 (``rtr_out_up``)
     - -43.93, +13.27
   * - revision A, own tree (e1355a0)
     - +31.36 (``int_out_valid``)
     - +12.75 (``rst_n`` to a reset pipeline register), +13.03
   * - revision B, own tree (e1355a0)
     - +21.05 (``rtr_out_valid``)
     - +21.05, +12.96

Routed figures of the top's flow after the gates' nets were renamed apart
from their cells (commit ea92666, built again on a new machine): the same as
above, revision A +12.75 ps and +13.03 ps, revision B +21.05 ps and
+12.96 ps.

Sign-off
--------

The first whole run of revision A's top (commit 22bd32a, layout of e1355a0)
failed two checks. The parasitics check refused three nets of the reset
tree that had the names of their cells, and the slack check in shift mode
timed the path from ``rst_n`` through the gate to ``int_out_valid`` at
-501 ps, since the shift constraints gave each port half of the 10 ns
period outside. Commit ea92666 names the tree's nets apart and sets
``rst_n`` to 0 in the shift constraints, since the chip holds it low while
it shifts, as the shift test does. A second whole run at that commit was cut
off by the machine's shutdown after 23 checks, all passed.

On a new machine the four levels were built again at commit ea92666 (the
slice views equal to the committed ones byte for byte, the flow's figures as
above) and run whole with ``--record`` in the working folder, one at a time:
revision A's levels at commit ea92666, revision B's slice first at ea92666
and again, with revision B's top, at commit 18fea70, whose changes since
ea92666 are ``patience = 2`` in the sign-off configurations and documents.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS, hold at FF (ps)
     - time
   * - revision A's slice
     - SIGNOFF PASS, 29 checks
     - +41.1, +10.1 (80.75 mW)
     - 81 min
   * - revision A's top
     - SIGNOFF OPEN, 29 checks passed, the drop check open on its 'tool:'
       row alone (3.53 % VDD, 4.34 % VSS); levels check passed on the
       slice's run
     - +26.1, +13.0 (404.0 mW for the block)
     - 108 min
   * - revision B's slice (ea92666)
     - SIGNOFF FAIL: 25 checks passed; clocks, sdc, constrained and
       exceptions failed when the timing audit ran past its one-hour
       time-out (they passed on the same layout at commit f564353)
     - +28.7, +11.1 (80.7 mW)
     - 80 min
   * - revision B's slice (18fea70, ``-j 12``, ``patience = 2``)
     - SIGNOFF PASS, 29 checks
     - +28.7, +11.1 (80.7 mW)
     - 77 min
   * - revision B's top (18fea70, ``-j 12``)
     - SIGNOFF OPEN, 29 checks passed, the drop check open on its 'tool:'
       row alone (3.53 % VDD, 4.33 % VSS); levels check passed on the
       slice's run, frozen check with no change
     - +76.5, +9.8 (405.4 mW for the block)
     - 102 min

In revision A's top run, the worst setup paths at SS start at
``scan_in[7]`` (+26.1 ps) and at ``rst_n`` into the reset pipeline
(+26.2 ps). The paths from ``rst_n`` through the gates meet their budgets
at SS by +76.6 ps (``int_out_valid``), +76.8 ps (``int_in_ready``),
+99.7 ps (``rtr_out_valid``), +102.2 ps (``rtr_in_credit``) and +102.4 ps
(``rtr_out_up``). The top's bench passes its 16 items, and the gate-level
runs of its layout netlist their 24. ``make flat-timing`` on these runs meets setup by +5.3 ps at SS,
worst on ``rst_n`` to ``int_out_valid``, where the flat session counts both
port budgets from one register's clock arrival; hold +10.0 ps at FF.

Revision B's slice at ea92666 passed every check but the four that wait for
the timing audit (``timing/func/SS/audit.tcl`` and its shift twin in the run
folder), which sign-off stopped after 60 minutes. The audits of revision A's
levels on this machine ran 56 to 60 minutes, and revision B's slice has more
cells. The sign-off configurations now set ``patience = 2``; with it the
four checks ended 4,631 s into the slice's run and 5,228 s into the top's.
The slice's run recorded the same figures as its PASS run of f564353, so
its rows in ``signoff.csv`` did not change. In revision B's top
run the worst setup path at SS ends at ``scan_out[7]`` (+76.5 ps), and the
paths from ``rst_n`` through the gates meet their budgets by +81.4 ps
(``int_out_valid``), +81.5 ps (``int_in_ready``), +100.0 ps
(``rtr_out_valid``), +100.3 ps (``rtr_out_up``) and +100.4 ps
(``rtr_in_credit``); the worst hold at FF is on ``force_in_data[188]``
(+9.8 ps). Its mutants: 28 of 30 and 19 of 20 caught (survivors 22, 25
and 97, as in its earlier runs on revision B's RTL).

Excerpt of revision B's two runs at commit 18fea70 (the last lines that
sign-off printed; the drop lines shortened):

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 4630 s
   PASS  clocks       10 of 10 items passed, 4631 s
   PASS  constrained  19 of 19 items passed, 4631 s
   PASS  sdc          20 of 20 items passed, 4633 s
   SIGNOFF PASS cab_slice_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   OPEN  ir           0 of 2 items passed, 5347 s
           fail drop/VDD: 3.5319 % (at most 2), 24.7 mV at u_slice_1 (355.356, 353.7) [open: tool: ...]
           fail drop/VSS: 4.3341 % (at most 2), 30.3 mV at u_slice_3 (355.548, 94.5) [open: tool: ...]
   PASS  routing      6 of 6 items passed, 6118 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN cab_revb (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Own checks on these layouts: ``make scan-sim`` (19,301 bits on the slice's
8 chains, 147,187 on the top's 40), ``make xcheck``, ``make xcheck-init``,
``make two-nodes``, ``make two-nodes-reset-entry``, ``make
targets-cab_slice``, ``make flat-timing`` and ``make ir-flat`` pass; ``make
targets-cab`` fails on sign-off's drop figure alone. For revision B, ``make
revb-scan-sim`` (21,819 and 137,099 bits), ``make revb-xcheck``, ``make
revb-xcheck-init`` and ``make revb-targets-cab_slice`` pass (at commit
ea92666); after the whole runs of 18fea70, ``make revb-flat-timing`` passes
(setup +2.0 ps at SS, hold +9.9 ps at FF, 601,028 cells, the figures of its
earlier run with the ``--only`` run's parasitics), ``make revb-ir-flat``
passes (at most 1.349 % VDD and 1.408 % VSS at the top's cells, 1.792 % in
the slices, against 2 % and 3 %), and ``make revb-targets-cab`` fails on
sign-off's drop figure alone (4.334 % for the top against its share of
2.0 %, 4.739 % for both levels against 3.0 %; SLVT 4.45 % and the widest
channel 3.98 um pass). ``make handoff`` wrote all 54 views of both levels and
revisions, every DEF and GDS equal byte for byte to the build's.
