Slice in the 36,000 um2 outline
===============================

The specification now limits the slice's die to 36,000 um2, so that revision
A starts at 61 % of the core less the SRAMs. ``flow/floorplan.py`` takes the
largest core on the site and row grid within 27,377 um2 beside the SRAMs
(16,700 / 0.61): 187.272 x 186.840 um, die 189.432 x 189.000 um
(35,802 um2), against 196.776 x 197.640 um before. The netlist, constraints
and scripts were otherwise those of commit 24669f4. Three runs were needed to
route it.

First run: the old stage order
------------------------------

Placement put 16,576 um2 of movable cells in the free core (60.8 %). The tree
stage then found 6,462 hold misses and inserted 6,704 hold buffers (17,259 um2
after the tree, 63.3 %). The router's congestion estimate was 11 % of the die
over what detailed routing can fill, up to 140 % near (106.0, 185.8) um, and
the detailed router went from 3,235 markers to 67 in 35 minutes, then back up
to 135. The run was stopped there.

Of the 6,797 hold cells that the tree stage left, 4,898 drove a scan input
(``SI``) and 368 another hold cell, against 974 on data inputs. The chains
were stitched by location after global placement, before the tree existed,
so that neighbours in a chain hung on different leaf buffers.

Second run: chains gathered by leaf
-----------------------------------

``flow/scan_reorder.tcl`` now runs right after the tree is built. Within each
run of flops that follow one another directly, it gathers the flops by the
net on their clock pin, in the order in which each net first appears, and
keeps both ends of the run in place::

   scan_reorder: 19006 flops in 129 runs, leaf changes along the runs 7277 before and 2156 after
   [INFO RSZ-0046] Found 2864 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3175 hold buffers.

The detailed router then ended its first pass with 59 markers, all at the
south mouths of the SRAMs' pin channels::

   15 at ( 74.88 103.53 ) - ( 75.59 104.67 ): more nets than tracks
   9 at ( 74.16 103.38 ) - ( 74.66 104.67 ): more nets than tracks
   5 at ( 29.23 103.72 ) - ( 29.83 104.00 ): more nets than tracks

Each position SRAM has about 270 pins spread evenly along its 84 um west or
east edge, and the channel between ``u_cur_1`` and ``u_ref_0`` takes two such
edges. With the SRAMs flush with the north core edge, every one of those
wires left the 12 um channel at its south end. The final stage refused the
result (63 markers after the routed repair).

Third run: SRAMs below the north edge
-------------------------------------

The SRAMs now stand 10.8 um below the north core edge, the bond and
descriptor column with them, so that both channels open at both ends. The
strip above them holds logic like the rest of the core. The slice then routed
clean in under two minutes of detailed routing:

.. list-table::
   :header-rows: 1

   * - run
     - hold buffers (tree stage)
     - cells after the tree
     - router markers
     - final setup
     - final hold
   * - first
     - 6,704
     - 17,259 um2 (63.3 %)
     - 67 to 135, stopped
     - not reached
     - not reached
   * - second
     - 3,175
     - 17,022 um2 (62.4 %)
     - 59, then 63 after repair
     - not reached
     - not reached
   * - third (commit c4d115d)
     - 3,507
     - 17,059 um2 (62.6 %)
     - 0
     - +19.9 ps
     - +13.3 ps

The third run places 16,692 um2 of cells (61.2 % by the floorplan check) and
its routed netlist holds 4,528 hold cells, against 8,700 in the old outline.
The slack figures are the flow's final stage (SS for setup, SS and FF for
hold). The floorplan check now holds the position SRAMs 10.8 um below the
north edge and the placed utilization to 58 to 64 %; with one SRAM moved back
to the edge it fails (``macros: u_cur_0.u_ram is not 10.8 um below the north
edge``).

Not tried: the same reorder at the top, whose chains cross two clocks and
pass the slices' chains through top flops.
