Top sign-off with the figures renewed
=====================================

The clean-checkout run of commit d2033d8 failed the top's record check,
because ``runs/signoff.csv`` still held the top's figures from before moves
between nodes. We ran the top's whole sign-off again with ``--record`` in the
same clean checkout, moved on to commit 4b5fbfc. Between the two commits
only the testbench (the new tests of ``runs/mutants_second.rst``), the
Makefile and documents changed, so the layouts of that checkout are those of
commit 4b5fbfc. They are also byte for byte the layouts that ``make`` builds
in a second clean checkout (``make handoff`` of commit ed8eefc, whose GDS
files differ only in their date records). The slice's passing run of
d2033d8 on the same GDS and RTL stood under ``build/signoff/cab_slice`` for
the top's levels check::

   signoff run -j 8 signoff/cab.toml --record

The run ended ``SIGNOFF OPEN cab (not signed off): 28 passed; open: ir``, in
86 minutes. The drop check read the same figures as on commit d2033d8, and
its 'tool:' row in ``signoff/pending`` holds it open::

   OPEN  ir           0 of 2 items passed, 4572 s
           fail drop/VDD: 3.5326 % (at most 2), 24.7 mV at u_slice_1 (355.356, 353.7)
           fail drop/VSS: 4.3351 % (at most 2), 30.3 mV at u_slice_3 (355.548, 94.5)
   N/A   record       15 figures were written to runs/signoff.csv, not compared

.. list-table::
   :header-rows: 1

   * - figure
     - old record
     - this run
   * - synthesized cells at the top
     - 70,447
     - 77,761
   * - cell area (um2)
     - 15,595.6
     - 16,806.0
   * - setup slack at SS (ps)
     - +81.8
     - +40.3
   * - hold slack, worst corner (ps)
     - +3.1
     - +12.9 (FF)
   * - timed endpoints
     - 103,570
     - 109,858
   * - excepted endpoints
     - 270
     - 273
   * - wire length (um)
     - 1,820,860
     - 1,927,267
   * - power (mW)
     - 403.9
     - 404.0
   * - workload with rehoming on (clusters per 1,000 cycles)
     - not recorded
     - 205

The other figures of the run: hold at SS +29.3 ps and at TT +21.3 ps, clock
skew 22.1 ps and insertion delay 550 ps at SS, mutants 27 of 30 and 19 of
20, coverage 99.75 % of lines and 99.67 % of branches, 106,814 placed cells
and 474,879 cells over both levels, DRC 0 in the 405 windows that the deck
ran on, and no router markers.

A first attempt, started with every core free to the checks, was killed by
the kernel's out-of-memory handler 55 minutes in, while the exceptions audit
ran. Two mutants runs and a layout build were running beside it, and the
sign-off process itself held 14 GB. The second attempt ran with eight cores
and nothing heavy beside it.

``make targets-cab`` had stopped on its drop item in the run of d2033d8,
because the top's report did not exist then. Run again in the same checkout
on this run's report, it passes its SLVT share (3.60 % of 106,814 cells) and
plain-channel items (3.98 um) and fails on the same drop as sign-off::

   FAIL static drop of cab 4.335 %, at most its share of 2.0 %
   PASS static drop of cab_slice 0.387 %, at most its share of 1.0 %
   FAIL static drop of the levels together 4.723 %, at most 3.0 %
   cab: 3 passed, 2 failed
