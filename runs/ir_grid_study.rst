Top grid and bump map against the flat drop
===========================================

The flat check (``make ir-flat``) of the top, with the slices' own grids and
cells, puts up to 5.74 % of drop on each slice's corner SRAM
(``u_bond_0.u_ram``) against 3.0 % for both levels together. That SRAM sits
9.4 um from two die edges. In the south-west slice it lies 3 um inside the
first bump row and column and reads 2.22 %; in the north-east slice it lies
16.8 um beyond the last bump column (437.5 um), the corner bump there is VDD,
and VSS reads 5.74 %.

We rebuilt the top's grid on its routed DEF (commit b8d855f) for each variant
below, with copies of ``flow/cab_pdn.tcl`` and ``flow/bumps.py``, and ran the
flat check on the result with ``IR_TOP_DEF`` and ``IR_SOURCES`` pointed at
the variant. With the committed scripts this reproduced the committed wires,
``signoff/cab_power.toml`` and the drop figures exactly. The grid of
variant d625o2 went into the flow with the next outline of the top, together
with a centred bump map (see below).

Cause
-----

Taking one change at a time, the north-west VDD drop (4.99 %) splits as
follows:

* About 0.9 % is the M7 run north of the last VDD M8 strap, 24 um from the
  north edge. One added VDD M8 strap at the edge took it to 4.10 %.
* About 1.4 % is the spreading in M8 and M9 from the nearest bump. Straps of
  both rails every 6.25 um, in place of a pair every 25 um, took it to
  3.64 % (and the north-east VSS from 5.74 % to 4.34 %).
* About 1.4 % to 1.9 % is the distance to the nearest bump of the rail. A
  last bump row and column on the die edge took the worst to 2.54 %.
* The rest, 1.5 % to 1.8 %, is seen at the south-west corner too and lies
  below M8: the SRAM's current enters at one pin node, through the slice's M5
  straps and the top's M6 and M7. It was not split further.

Results
-------

Worst drop in % (VDD / VSS), limits 2.0 % for the top and 3.0 % for a slice:

.. list-table::
   :header-rows: 1

   * - variant
     - M8 and M9 straps
     - bump map
     - top
     - NW
     - NE
     - SW
     - SE
     - fails
   * - base
     - pairs, 25 um
     - 25 um from (12.5, 12.5)
     - 1.56 / 1.61
     - 4.99 / 3.12
     - 4.82 / 5.74
     - 2.22 / 1.99
     - 3.67 / 3.55
     - 6
   * - centre
     - pairs, 25 um, under the map
     - centred
     - 1.60 / 1.55
     - 4.51 / 3.77
     - 3.25 / 5.99
     - 3.39 / 2.96
     - 3.94 / 3.12
     - 7
   * - extra
     - base and a VDD M8 at 463.2 um
     - base
     - 1.56 / 1.61
     - 4.10 / 3.12
     - 3.91 / 5.74
     - 2.22 / 1.99
     - 3.67 / 3.55
     - 6
   * - d625
     - every 6.25 um, offset 8.5 um
     - base
     - 1.37 / 1.31
     - 3.64 / 2.54
     - 3.63 / 4.34
     - 1.65 / 1.74
     - 2.93 / 2.57
     - 3
   * - d625o2
     - every 6.25 um, offset 2.0 um
     - base
     - 1.32 / 1.30
     - 3.04 / 2.67
     - 3.64 / 4.10
     - 1.45 / 1.76
     - 2.92 / 2.37
     - 3
   * - d625c
     - every 6.25 um, offset 8.5 um
     - centred
     - 1.33 / 1.35
     - 3.08 / 2.71
     - 2.52 / 3.36
     - 1.45 / 2.52
     - 2.38 / 1.94
     - 2
   * - d625o2c
     - every 6.25 um, offset 2.0 um
     - centred
     - 1.38 / 1.17
     - 3.23 / 2.17
     - 2.66 / 3.00
     - 1.88 / 1.77
     - 2.54 / 1.64
     - 1
   * - d625e
     - every 6.25 um, offset 8.5 um
     - base and edge row and column
     - 1.37 / 1.31
     - 2.26 / 2.31
     - 2.54 / 2.49
     - 1.65 / 1.74
     - 1.73 / 1.84
     - 0
   * - proposal (d625o2e)
     - every 6.25 um, offset 2.0 um
     - base and edge row and column
     - 1.32 / 1.30
     - 1.98 / 2.46
     - 2.24 / 2.50
     - 1.45 / 1.76
     - 1.65 / 1.67
     - 0

The variants' grids and results were built outside the repository and not
kept. With the proposal the grid script gave no PDN warning, ``check_power_grid`` and the flat check's
solver found every shape on both nets connected, and the worst drop is
2.50 % (17.5 mV) on VSS at the NE SRAM. The proposed ``bumps.py`` stops on
the base grid's DEF, because the VDD M9 straps there end at 442.3 um and the
new edge row has none under its pads.

In the flow
-----------

The study left two points open: the edge row and column broke the 25 um
bump pitch, and the centred map on the old die failed by 0.23 %. The next
outline holds the die to at most 18 pitches a side (449.928 x 448.200 um),
so the centred 18 x 18 array on the 25 um pitch now has its first row and
column 11.6 um to 12.5 um from every edge, about as close as the south-west
corner here, which read 1.45 % and 1.76 %. The flow takes the M8 and M9
straps of d625o2 and that map, ``flow/bumps.py`` writes the feed points from
the floorplan, and ``signoff/cab_power.toml`` is its output. On that
layout the flat check reads at most 1.80 % at a slice's SRAM and 1.45 % at
the top's own cells, and sign-off's grid check passes; the figures, the
split of the drop below M8 and what was not checked are in
``runs/top_outline.rst``.
