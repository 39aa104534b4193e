First floorplan and placement of both levels
============================================

This run took the slice's first synthesized netlist through the floorplan,
scan swap, global placement, scan stitch, repair and detailed placement, and
wrote its abstract and SS and FF timing views. The top was placed on those
views with a temporary top netlist of our own (the rehoming engine was not
written yet), so its figures show the floorplan and the spine, not the top's
timing.

Sizes
-----

The first synthesis of the slice gave 170,875 cells and 29,559 registers, with
23,784 um2 of standard cells. Each DFFHQN grows into its SDFH twin, so the
floorplan script counts 26,096 um2. At 61 % of the free core that needs
42,780 um2, and with the 7,725 um2 of SRAM the core is 50,505 um2, or
224.9 x 225.7 um once snapped to whole sites and rows (4 modulo 8 of each, so
that the mirrored copies stay on the top's M4 and M5 tracks). The die adds
1.08 um on every side (227.0 x 227.9 um).

The plan's estimate was 11,000 um2 and a 160 um slice. The netlist has more
than twice that logic, so the slice and the top (495.3 x 500.0 um against about
360 x 370) came out larger. The macro drawing does not change with the size:
the 256x64 column (126 um) stands on the west edge, and the two position pairs
with their two 12 um channels take 107.6 um of the north edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - utilization
     - WNS at SS (ps)
     - TNS (ns)
     - global route estimate
   * - ``cab_slice``
     - 227.0 x 227.9
     - 62.1 %
     - -132.8
     - -23.8
     - no overflow, M4 at 50 %
   * - ``cab`` (temporary netlist)
     - 495.3 x 500.0
     - 26.3 % of the spine
     - -276.4
     - -25.1
     - 11 % of the die over capacity

Slack is from ideal clocks with placement parasitics, 5 % OCV and the
functional constraints. The slice's worst paths run through the lanes, and
the clock tree and timing repair still have to follow.

The top's congestion lies at the crossing of the two arms, where the pins of
all four slices meet the crossbar::

   [WARNING GRT-9012] 11% of the die asks for more than detailed routing can fill,
   up to 184% near (267.9, 217.7) um.

Checks
------

``tests/check_floorplan.py`` passed on both placed DEFs. To see that it fails,
we turned ``u_cur_0`` to E and moved the end of chain 3 onto ``scan_out[4]``
in a copy of the slice's DEF, and it reported both, with the macro overlaps and
keep-out breaches that the turn caused, and exited 1.

Open
----

* The slice is over the size that sign-off takes on this machine (about
  110,000 cells in one level), so the lane count or the logic must come down
  before the outline is frozen. The floorplan follows from the netlist's area,
  and revision B must be run with revision A's figure (``SLICE_CELL_AREA``).
* The top's macro slots name the transit buffers ``inbound`` and ``outbound``,
  which the rehoming engine's RTL must use.
* Static drop, the clock tree and routing were not run. The top's feed points
  for the drop come from ``flow/bumps.py``.
