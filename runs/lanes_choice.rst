Lane count from the first synthesis
===================================

The first synthesis of the whole slice, at commit 2359630 with two lanes,
gave 168,924 cells (29,581 registers, 31,426 um2 with the SRAMs, worst slack
-154 ps with ideal clocks). The same RTL with ``LANES = 1`` gave 107,217
cells (19,150 registers, 22,702 um2). A full sign-off run takes about 110,000
synthesized cells in one level on this machine, and the specification's
estimate is 70,000 cells a slice. One lane is the count nearest 70,000 within
the accepted range of 1 to 2, and the only one that fits sign-off, so
``cab_slice`` now defaults to one lane. The synthesis of that RTL in the
placement run gave 99,786 cells.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - registers
     - area (um2, with SRAMs)
     - workload figure (clusters per 1000 cycles)
   * - 2
     - 168,924
     - 29,581
     - 31,426
     - 444 (sign-off bench, commit 2359630)
   * - 1
     - 107,217
     - 19,150
     - 22,702
     - 222 (simulator, same RTL with one lane)

The two engines hold most of the difference: one engine synthesized alone is
about 45,000 to 49,000 cells (the lane about 26,000, the working set about
17,000 to 19,000). The shared control is also larger than planned: the entry
state is about 19,000 to 24,000 cells and gather about 14,000.

The price is the locked throughput goal. With one lane a slice retires one
cluster every 18 cycles, and the workload reads 222 clusters per 1000 cycles,
exactly the limit of one lane, against the goal of 444. The goal stays open in
``signoff/pending`` until the slice's logic is small enough for two lanes to
fit sign-off.
