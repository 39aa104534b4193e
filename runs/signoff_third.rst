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
