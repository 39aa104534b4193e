Revision B trial synthesis
==========================

Revision B's slice was synthesized before revision A's outline is frozen, to
see whether the velocity correction fits the same outline. Both slices were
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
