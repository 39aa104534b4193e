Top in the new outline: bump map, grid and the north end of the arm
===================================================================

The outline now holds the die within the specification's 205,000 um2. The
slice is 189.432 x 189.000 um, and ``flow/floorplan.py`` sizes the top to at
most 18 bump pitches a side: the die is 449.928 x 448.200 um (201,659 um2),
with a vertical arm of 71.064 um and a horizontal arm of 70.200 um. We laid
out the top on the slice's routed views of this outline and judged it at
placement, global route and after the final stage. The run below used the
top's synthesized netlist as it was, and its own build folder.

Bump map and grid
-----------------

The bumps stay on the 25 um pitch, but the array is now centred on the die.
With 18 bumps a side its first row and column lie 12.464 um from the west
and east edges and 11.600 um from the south and north edges, inside half a
pitch of every edge. The checkerboard of rails is kept. ``flow/bumps.py``
writes the feed points from the floorplan's DEF (3 points under each pad on
each strap of the pad's rail, 486 a rail), and ``signoff/cab_power.toml`` is
that file, as ``make check-power-sources`` compares.

M8 and M9 carry no signals, so their straps now alternate between VDD and
VSS every 6.25 um over the whole die (1.6 um wide, pitch 12.5 um a rail,
offset 2.0 um), as in the grid study's variant d625o2. Every pad covers a
strap of each rail, and each rail has a strap within 9 um of every edge.
M5, M6, M7 and all via rules are unchanged. Sign-off's grid check passes
(7 of 7 items), and the router left no marker on the new layout.

The north end of the arm
------------------------

The last layout had a 65.6 um plain channel between the bond-type table
and the north edge. The table and the inbound buffer stay where they were
(the buffer beside the north slices' pin registers, the table just north of
it), because a buffer anywhere else leaves 19 um strips beside it with no
pin registers. What was missing was logic at the arm's ends. The north
force-return stage had been spread over the whole arm, each flop hanging
between one pin and one flop of the south stage, and the register block had
been drawn up to the table.

The placement stage now holds the units that belong at the ends of the arm
to the column of the transit buffer at that end: the north force-return
stage between the table and the north edge, and the south stage with the
ring node and register block, beside the ring pins, between the south
buffer and the south edge (``flow/place.tcl``, top only). The regions are
found from the macros by query. Gaps in the arm on the placed database
(``make targets-cab`` with ``PARASITICS=placement``):

.. list-table::
   :header-rows: 1

   * - gap
     - width (um)
     - logic before
     - logic now
   * - table to north edge
     - 65.6 before, 57.0 now
     - 1 %
     - 9 %, floor
   * - south buffer to south edge
     - 111.7 before, 103.0 now
     - 14 %
     - 11 %, floor
   * - west slice to table
     - 18.1 before, 18.6 now
     - 27 %
     - 16 %, floor
   * - table to east slice
     - 35.3 before, 35.8 now
     - 37 %
     - 22 %, floor

The widest plain channel is now the 3.98 um between the inbound buffer and
the table, against the specification's 12 um. The floorplan check passes.
A first try held the north stage alone, which left the south strip at
5.5 % logic, one step from a plain channel. With the register block at the
south end, as the plan places it, every strip has at least 9 %.

Congestion and timing
---------------------

Global route after placement has no overflow on any layer. Its tightest
gcell is at (208.6, 288.4) um, beside the inbound buffer among the north
slices' pin registers, at 120 % of what detailed routing fills, and 3.2 %
of the die is above 100 % (2.6 % in the last layout, whose tightest spot was
the centre of the cross at 121 %). Detailed routing ends with no marker.

.. list-table::
   :header-rows: 1

   * - stage
     - last layout (463.8 x 465.5 um)
     - this run
   * - placed WNS, TNS
     - +57.1 ps, 0
     - +62.3 ps, 0
   * - global route overflow
     - 0
     - 0
   * - router markers
     - 0
     - 0
   * - final WNS, hold
     - +81.0 ps, +11.4 ps
     - +93.0 ps, +10.0 ps

Static drop
-----------

``make ir-flat`` on the top's final DEF and the slice's final DEF of this
outline. The top's power is that of sign-off's power check on this layout
(77.8 mW with its SRAMs). The slice has no power report of its own layout
yet, so each of its instances takes the power of the slice's last sign-off
run, by name, or as the mean of its cell type (64.6 mW with its SRAMs). The
slice figures are estimates until that report exists::

   PASS VDD top: worst drop 1.342 % at (216.37, 370.37) um on u_btt.u_btt_ram.u_ram, at most 2 %
   PASS VDD u_slice_1: worst drop 1.783 % at (440.49, 415.49) um on u_slice_1/u_bond_0.u_ram, at most 3 %
   PASS VSS top: worst drop 1.462 % at (216.37, 369.98) um on u_btt.u_btt_ram.u_ram, at most 2 %
   PASS VSS u_slice_3: worst drop 1.796 % at (440.49, 33.10) um on u_slice_3/u_bond_0.u_ram, at most 3 %

.. list-table::
   :header-rows: 1

   * - area
     - last layout (VDD / VSS, %)
     - this run (VDD / VSS, %)
   * - top
     - 1.56 / 1.61
     - 1.34 / 1.46
   * - NW slice
     - 4.99 / 3.12
     - 1.48 / 1.65
   * - NE slice
     - 4.82 / 5.74
     - 1.78 / 1.74
   * - SW slice
     - 2.22 / 1.99
     - 1.51 / 1.62
   * - SE slice
     - 3.67 / 3.55
     - 1.77 / 1.80

We split the drop at the worst SRAMs by solving the same grid again, on
estimated powers of both levels, with the layers above a level made near
ideal (their resistance times 0.001):

.. list-table::
   :header-rows: 1

   * - part
     - NE slice SRAM, VDD
     - SE slice SRAM, VSS
     - bond-type table, VSS
   * - M8, M9 and the distance to the bumps
     - 0.62 %
     - 0.56 %
     - 0.34 %
   * - the top's M6 and M7
     - 0.53 %
     - 0.59 %
     - 0.48 %
   * - M5 (the slice's straps, or the top's over the table)
     - 0.54 %
     - 0.55 %
     - 0.54 %
   * - the SRAM's M4 pins, fed at one node
     - 0.09 %
     - 0.10 %
     - 0.09 %

The part below M8 is now about 1.2 %, split evenly between the top's M6 and
M7 and the M5 under them, and the SRAM's own pin node adds only 0.1 %. Every
area passes with 1.2 % to spare, so no metal was added below M8.

Sign-off's own drop check of the top (``--only grid,ir``) reads 1.09 % on
VDD and 1.21 % on VSS, at the bond-type table, with the slices at 0 W,
since the slice's own run has not passed on this GDS. An
earlier run of this grid, on an abstract of the slice's clock-tree database, counted each slice
at 81.3 mW from the slice's older run and read 7.49 % and 7.89 % in the
middle of a slice. That check feeds a slice's whole power into the slice's
M5 straps along its middle row, and 4.9 % of the drop was the 5 um run of
0.12 um M5 strap from that row to the nearest top M6 strap, with about
1.5 % more in the single via pair at that crossing. We tried running an M6
pair through the slices' middle rows, which made the flat drop worse at the
south edge and at the corner SRAMs (2.43 %), and took it out again. This
is the open point of the top's drop: sign-off's check of the top will read
far over 2 % once the slice's run counts, whatever the top's grid, unless
its slice power is spread over the slice.

Not run
-------

* The deck's DRC on the top. The M7 to M8 and M8 to M9 via arrays are the
  ones of the last layout, whose DRC passed, but twice as many are made, and
  the top's GDS with the new slice has not been merged and checked.
* Power of the new slice layout, so the slice figures above rest on the
  older report; and a whole sign-off run of the top.
* Flat timing and the top's target checks on the routed layout.
