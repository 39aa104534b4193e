Sign-off in the new outlines
============================

Both levels were laid out again in the outlines that the specification now
limits (slice die at most 36,000 um2, top die at most 205,000 um2) and run
whole through ``signoff run`` on four cores, with ``--record``. The full
reports stay in ``build/signoff/LEVEL/``; the lines below are copied from the
runs' output.

Slice
-----

::

   signoff run -j 4 signoff/cab_slice.toml --record

The run took about an hour on the layout of commit c386af8 (the layout of
``runs/slice_outline.rst``, third run), with the slice-alone reset bench as an
extra bench. Every check passed::

   PASS  electrical   13 of 13 items passed, 788 s
   PASS  slack        36 of 36 items passed, 790 s
   PASS  ir           2 of 2 items passed, 2358 s
   PASS  drc          3 of 3 items passed, 3357 s
   PASS  mutants      2 of 2 items passed, 3622 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 22 (all): rtl/cab_scheduler.sv:156: u_ingress.load_mark inverted as the condition of 'blocked[d] <= 1'b0;', in the logic of u_scheduler.blocked
   PASS  clocks       10 of 10 items passed, 3696 s
   SIGNOFF PASS cab_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - old outline (commit b8d855f)
     - new outline (commit c386af8)
   * - die
     - 196.776 x 197.640 um (38,890 um2)
     - 189.432 x 189.000 um (35,803 um2)
   * - cell area, routed
     - 17,358 um2
     - 17,091 um2 (62.7 % of the core less the SRAMs)
   * - setup slack (func, SS)
     - +33.1 ps
     - +29.8 ps
   * - hold slack (FF)
     - +12.7 ps
     - +13.2 ps
   * - clock latency, skew, port skew (SS)
     - 346 ps, 35.1 ps, 11.2 ps
     - 365 ps, 26.7 ps, 9.6 ps
   * - static IR drop (limit 1.0 %)
     - 0.56 %
     - 0.40 % VDD, 0.38 % VSS
   * - power (workload, TT)
     - 81.3 mW
     - 81.3 mW
   * - wire length
     - not recorded here
     - 972,156 um
   * - DRC, router markers
     - 0, 0
     - 0, 0
   * - mutants caught (slice modules)
     - 28 of 30; 20 of 20 in control logic
     - 29 of 30; 20 of 20 in control logic

Mutant 10, the reset value of the ``sts_moves`` pin flop, is now caught by
the bench of the slice alone (``tb/cab_slice_reset_tb.sv``), which checks
every output pin in the first cycle after each reset. Sign-off counts an
extra bench for mutants and coverage but not at a release, where the slice's
figure is 28 of 30 (93.3 %, against at least 85 %). Survivor 22 only changes
the order in which clusters start, which the specification leaves free. The
equivalence check of the slice's own netlist against its RTL passed with 845
of 58,836 compare points resting on 20,000 random cycles, as its note says.

Top
---

::

   signoff run -j 4 signoff/cab.toml --record

The run took 85 minutes on the layout of commit a40c6b8, with the slice's
views of commit c386af8 (its ``rebuilt`` check found them equal to the
slice's layout) and the slice's passing run above on the same GDS, so that
each slice counted with its 81.3 mW and the levels check passed. Every check
passed but the drop, which is on the pending list::

   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 474 s
   PASS  power        4 of 4 items passed, 1023 s
           note: each cab_slice counts with the 81.33 mW of its own run
   OPEN  ir           0 of 2 items passed, 1436 s
           fail drop/VDD: 3.5574 % (at most 2), 24.9 mV at u_slice_1 (355.356, 353.7)
           fail drop/VSS: 4.3656 % (at most 2), 30.6 mV at u_slice_3 (355.548, 94.5)
   PASS  slack        36 of 36 items passed, 1462 s
   PASS  mutants      2 of 2 items passed, 3369 s
   PASS  drc          3 of 3 items passed, 5078 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN cab (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

(The text of the pending row that the run printed beside the two ``ir``
lines was the row's earlier wording; the row now gives these figures.)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 449.928 x 448.200 um (201,658 um2)
   * - setup slack (func, SS)
     - +81.8 ps
   * - hold slack (FF; SS)
     - +3.1 ps; +6.1 ps
   * - clock latency, skew, port skew (SS)
     - 523 ps, 29.2 ps, 18.0 ps
   * - clock-pin slew (TT)
     - 42.8 ps
   * - power (workload, TT, the four slices included)
     - 403.9 mW
   * - top's own cells, cells of all levels
     - 70,447 synthesized, 97,200 placed; 467,074
   * - DRC, router markers
     - 0, 0
   * - mutants caught (top draw)
     - 26 of 30; 19 of 20 in control logic

The drop check feeds each slice's whole power into one node at the slice's
centre (``u_slice_1,VDD,M1,355.3560,353.7000`` is the only row of that
instance in ``ir/VDD.voltage.csv``), and both worst points are those nodes.
In the first run of this grid, on an abstract of the slice's clock-tree
database, the check read 7.49 % and 7.89 % there; the M6 pair through the
slices' middle rows (commit a40c6b8) took it to 3.56 % and 4.37 %. A slice
draws its current through 35 M5 straps of each rail over its whole area, so
the row in ``signoff/pending`` starts with 'tool:', and the flat check,
which places every cell of the slices on their own grids, stands in::

   PASS VDD u_slice_1: worst drop 1.783 % at (440.49, 415.49) um on u_slice_1/u_bond_0.u_ram, at most 3 %
   PASS VSS u_slice_3: worst drop 1.797 % at (440.49, 33.10) um on u_slice_3/u_bond_0.u_ram, at most 3 %
   PASS VDD top: worst drop 1.339 % at (216.37, 370.37) um on u_btt.u_btt_ram.u_ram, at most 2 %
   PASS VSS top: worst drop 1.395 % at (216.37, 369.98) um on u_btt.u_btt_ram.u_ram, at most 2 %

Flat timing on the two runs' netlists and parasitics passes in both modes
(``make flat-timing``): setup +0.2 ps at SS, hold +6.0 ps at SS and +3.1 ps
at FF. Not run here: ``make scan-sim`` and ``make xcheck`` on these
layouts outside CI, and a second whole run of the top after the pending
row's new wording.
