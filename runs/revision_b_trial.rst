Revision B trial synthesis
==========================

Revision B's slice was synthesized before revision A's outline is frozen, to
see whether the velocity correction fits the same outline. The first trial
below added 19 % to the slice. The second trial, at the end, cut the
addition and placed revision B in the outline that the specification's die
limit fixed. Both slices were
synthesized by the same script, with the same libraries, constraints and
parameters (one lane), from the same checkout (commit dff8524 with the patch
of this change):

.. code-block:: text

   make -f Makefile synth-slice BUILD=build/revb/a
   make -f Makefile -f eco/revision_b.mk trial-revb BUILD=build/revb/b \
     REVB_OUTLINE=build/cab_slice/geometry.json

Cell area is the synthesized area less the seven SRAMs at their Liberty area.
Utilization is cell area over the core of revision A's slice less the drawn
area of its SRAMs: the core is 183.384 x 184.680 um (33,867.4 um2) and the
SRAMs cover 7,724.6 um2, which leaves 26,142.7 um2.

.. list-table::
   :header-rows: 1

   * - slice
     - cells
     - registers
     - cell area (um2)
     - utilization
     - worst slack, ideal clocks (ps)
   * - revision A
     - 99,786
     - 19,152
     - 14,375.8
     - 55.0 %
     - -144.6
   * - revision B
     - 118,912
     - 22,149
     - 17,230.0
     - 65.9 %
     - -133.7
   * - difference
     - +19,126 (+19.2 %)
     - +2,997
     - +2,854.2 (+19.9 %)
     - +10.9 points
     -

Measured this way, revision B lands on the planned 66 %. The worst paths of
both runs are the same path from scatter's read slot into the entry state, and
synthesis estimates that both meet the clock after layout with 19 ps to spare:

.. code-block:: text

   revision B: 118919 cells, 22149 of them registers, area 24797.7; the clock
   of 952 ps is met with 19 ps to spare, by an estimate of the layout

Where the area goes
-------------------

The registers grow by 2,997: 1,488 for the displacement sums of the 16 slots,
744 for the sums in scatter's two buffer entries, 384 for the four fields of
the cluster in service, 342 in the multiplier and 32 for the pin register of
``cfg_inv_dt``. The multiplier synthesized alone, with only its clock
constrained, gives 5,541 cells and 808.4 um2, so it is about 28 % of the
added area. The rest is the sums' adders and selects beside the working
set's accumulate.

Caveats
-------

Synthesized area is not placed area. Revision A placed at 16,437.1 um2 of
movable cells (the placement log's ``Movable instances area``), 14 % above its
synthesized cell area, which is 62.9 % of the same free core. If revision B
grows by the same factor it will place near 19,700 um2, about 75 %, well
above the 66 % target. Only a placement of revision B in revision A's
floorplan can settle this.

At 118,912 cells revision B's slice is above the 110,000 synthesized cells
that a full sign-off run is known to fit on this machine in one level.

Two changes would cut the addition without losing function, if placement
confirms the problem. With one lane, a single multiplier taking the three
components in turn would still keep up (12 cycles a cluster against 18) and
save about two thirds of the multiplier's 808 um2. But it would halve the
margin with two lanes. Replaying a field that is refused at the result port,
instead of holding four fields, would save the 384 registers.

Placement and routing in the first outline
------------------------------------------

Revision B's trial netlist was then taken through the flow in revision A's
first outline (185.5 x 186.8 um, commit 4b80937), with revision A's planned
cell area given for the outline, which the flow keeps fixed for revision B::

   make place-cab_slice BUILD=build/revbplace \
     SLICE_NETLIST=build/revb/b/revb/cab_slice/synth/synth.v SLICE_CELL_AREA=15772.0

.. list-table::
   :header-rows: 1

   * - slice, first outline
     - placed cell area
     - utilization
     - placed slack (ps)
     - detailed route
   * - revision A
     - 16,689 um2
     - 63.8 %
     - +69.7
     - clean after 4 minutes
   * - revision B
     - 19,812 um2
     - 75.8 %
     - +59.9
     - 36 to 76 markers after 35 minutes; stopped

Revision B placed near the 75 % foreseen above, and its detailed route did
not close, so it does not fit the first outline. Since revision B must keep
revision A's outline, the outline was sized again for revision B at 66 %
(``flow/floorplan.py``, the plan's section on sizes): 30,018 um2 of free core
beside the SRAMs, which puts revision A near 55 %.

In the new outline (commit 1ae4920) revision B's trial netlist went through
the whole flow to GDS::

   make final-cab_slice BUILD=build/revbplace2 \
     SLICE_NETLIST=build/revb/b/revb/cab_slice/synth/synth.v SLICE_CELL_AREA=15772.0

It placed at 65.6 % (19,882 um2 of cells) and +34.7 ps, and routed with no
router marker at +14.6 ps setup and +12.9 ps hold over the SS and FF corners
on extracted wires, against +14.3 and +12.6 ps for revision A in the same
outline.

Not run: equivalence and sign-off of revision B, the comparison of its pins
and pin order with revision A's, and a synthesis with two lanes.


Second trial: start positions, one multiplier, one field
---------------------------------------------------------

The outline is now fixed by the specification's die limit of 36,000 um2: a
die of 189.432 x 189.000 um and a core of 187.272 x 186.840 um, which leaves
27,265.3 um2 beside the SRAMs. Revision A places 16,576 um2 of cells there
(60.8 %), so revision B must stay under about 68 %, aiming at 66 %.

The first trial's addition had three causes. The sums needed two 93-bit
adders, two 16-way selects of the corrected slot and a bypass beside the
accumulate. The multiplier formed all three components at once (808 um2). And
scatter held four fields. The patch now keeps the loaded position's low 31
bits in each slot instead of a sum, and scatter forms the displacement as a
31-bit difference. One multiplier takes one component a cycle, and one field
register serves the next result, with a refused result replayed through the
multiplier. The width stays 31 bits, because no legal input or register
setting can take a step past ``255 * 3 * 2^20`` LSB (the revision B page
derives this). The slice's port list is unchanged.

Commands, on top of commit 56508e4 with this change::

   make trial-revb BUILD=build/revb
   make place-cab_slice BUILD=build/revb/place1 \
     SLICE_NETLIST=build/revb/net1/synth.v SLICE_CELL_AREA=15772.0 PNR_THREADS=4
   make build/revb/place1/cab_slice/3_cts.odb BUILD=build/revb/place1 \
     SLICE_NETLIST=build/revb/net1/synth.v SLICE_CELL_AREA=15772.0 PNR_THREADS=4
   make revb-unit BUILD=build/revb
   make revb-bench BUILD=build/revb

``build/revb/net1/synth.v`` is a copy of the trial netlist. The routing
stage's commands up to its second global route (global route, repairs on
global routes, detailed placement, global route) then ran on the clock-tree
database of each revision from a script outside the repository, with no
detailed route. Revision A's figures are from its own placement and clock
tree in the same outline.

.. list-table::
   :header-rows: 1

   * - slice
     - cells
     - registers
     - cell area (um2)
     - over revision A
     - placed cell area (um2)
     - placed utilization
     - placed worst slack (ps)
   * - revision A
     - 99,786
     - 19,152
     - 14,375.8
     -
     - 16,576.2
     - 60.8 %
     - +28.4
   * - revision B, first trial
     - 118,912
     - 22,149
     - 17,230.0
     - +19.2 % cells, +19.9 % area
     - not placed in this outline
     -
     -
   * - revision B, second trial
     - 111,626
     - 21,672
     - 16,079.8
     - +11.9 % cells, +11.9 % area
     - 18,402.0
     - 67.5 %
     - +59.4

Placed cell area is the placement log's movable area after detailed
placement, and utilization is that over the 27,265.3 um2 of free core::

   [INFO DPL-0007] Movable instances area: 18401.99 um^2
   worst slack max 59.36

After the clock tree and on global routes:

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - worst setup and hold slack after the clock tree (ps)
     - +32.9, +14.5
     - +33.8, +13.9
   * - hold buffers added with the clock tree
     - 6,704
     - 8,664
   * - global route overflow, last pass
     - 0
     - 0
   * - routing usage, M2 to M5
     - 38.95 %
     - 40.28 %
   * - share of the die above what detailed routing can fill, by the
       router's estimate
     - 11.3 %
     - 19.0 %
   * - wirelength (um)
     - 1,235,987
     - 1,294,616
   * - worst setup slack after repairs on global routes (ps)
     - +8.5
     - -12.8 (one path, TNS -0.013 ns)

Revision B's worst path on global routes runs from ingress's ``head``
register to a current-position SRAM, which is revision A's logic. The routing stage's
repairs after detailed routing may recover it, but no detailed route was run.

Where the area goes now, from the working set and scatter synthesized alone
with only their clock constrained (scatter with one lane):

.. list-table::
   :header-rows: 1

   * - module
     - revision A (um2)
     - revision B (um2)
     - added (um2)
   * - working set
     - 2,575.5
     - 3,364.9
     - +789.4
   * - scatter, with the multiplier
     - 839.2
     - 1,610.5
     - +771.3
   * - the multiplier alone
     -
     - 307.0
     - (808.4 in the first trial)

The registers grow by 2,520: 1,488 start positions in the working set, 744 in
scatter's two buffer entries, 96 for the field, 32 for scatter's copy of the
inverse time step, 32 for its pin register, and the multiplier's pipeline and
feed. The 2,232 start flops alone cost about 915 um2 at 0.41 um2 each (a flop
and its enable and reset gate), so with the multiplier the addition cannot come
down to 8 % (1,150 um2) while the displacement stays exact for every legal
setting of ``CAP``.

A variant that gave each slot group and buffer entry a clock gate and dropped
the start flops' enable and reset logic synthesized to 104,444 cells and
15,614.2 um2 (+8.6 %) and placed at 18,043.9 um2 (66.2 %). It was dropped.
With the data going straight from the staging flops into flops on a later
clock, the clock tree stage added 9,987 hold buffers (1,323 more than this
trial). Its global route put 25 % of the die above what detailed routing can
fill, and after the repairs on global routes it kept -193.6 ps and -9.7 ns of
TNS on paths of the lane, whose wires detoured.

Revision B's unit test passes in two states and in four, with the extreme
displacement of 802,160,640 LSB across the wrap of the position, displacements
at and beyond the bound, 340 to 381 replays a run, and a longest service of
16 cycles for back-to-back four-atom clusters. Revision A's top-level
testbench passes all nine tests on the patched RTL, with the workload at 222
clusters per 1,000 cycles as in revision A.

Not run: detailed routing, extraction and routed timing of revision B, its
equivalence and sign-off, a synthesis with two lanes, and a check of the
fields of a whole step against the top-level model, which has no field. At
111,626 cells the slice is still above the 110,000 synthesized cells that a
full sign-off run is known to fit in one level.
