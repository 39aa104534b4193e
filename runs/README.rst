Runs
====

Each row is one run of the flow that decided something. Slack is setup at the
SS corner with 5 % derates and the functional constraints: with placement
parasitics and ideal clocks for a placement, and on extracted wires with the
clock tree for a routed level (from the flow's final stage; hold there is the
worst of the slow and fast corners once both are loaded, from commit
4b80937). DRC is the router's marker count. Sign-off's own figures are in the
records of the sign-off runs. The records beside this file give the paths and
the reasons.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - first synthesis (``tools/trial_synthesis.rst``)
     - slice, two lanes
     - 2359630
     - synthesis
     - -154 (ideal)
     -
     -
     -
     -
     - 168,924 cells, 31,426 um2
   * - first placement (``placement_first.rst``)
     - slice, two lanes
     - 2359630 (earlier RTL of the same units)
     - placement
     - -132.8
     - -23.8
     -
     - none
     - not routed
     - 227.0 x 227.9 um die, 62.1 %
   * - lane count (``lanes_choice.rst``)
     - slice, one lane
     - 317a2b7
     - placement
     - -168.8
     -
     - -0.9
     - none
     - not routed
     - 99,786 cells, 185.5 x 186.8 um die, 70 %
   * - setup repair in placement (``placement_repair.rst``)
     - slice, one lane
     - 32ee6e0
     - placement
     - +75.5
     - 0
     - -0.9
     - none
     - not routed
     - 185.5 x 186.8 um die, 70 %
   * - top on one-lane slices (``placement_repair.rst``)
     - top
     - 317a2b7
     - placement
     - -608.0
     -
     - -8.4
     - 22 % of the die over capacity, 303 % at the centre
     - not routed
     - 412.3 x 418.0 um die
   * - crossbar with registered heads (``placement_repair.rst``)
     - top
     - ec169b3
     - placement
     - -179.4 (functional paths +34.5)
     -
     -
     -
     - not routed
     - 41 and 44 um arms
   * - weak cells barred, 70 um arms (``placement_repair.rst``)
     - slice
     - 3350c19
     - placement
     - +64.8
     -
     - -7.9
     - none
     - not routed
     - 185.5 x 186.8 um die, 63.3 % of cells over the free core
   * - weak cells barred, 70 um arms (``placement_repair.rst``)
     - top
     - 3350c19
     - placement
     - -702.6
     -
     - +2.1
     - 6.7 % of the die over 100 %, 123 % at most
     - not routed
     - 441.3 x 443.9 um die
   * - integrator-link stages rebuilt (``placement_repair.rst``)
     - top
     - d2cc790
     - placement
     - -271.6
     - -3.3
     - -6.1
     - not read
     - not routed
     - 441.3 x 443.9 um die
   * - slice chains through top flops, west pins on M4 and M6 (``top_scan_and_west_pins.rst``)
     - top
     - 4dc5221
     - placement
     - +89.0
     - 0
     - -6.4
     - not read
     - not routed
     - 441.3 x 443.9 um die
   * - first route (``route_first.rst``)
     - slice
     - 4dc5221
     - GDS
     - +13.0
     - 0
     - +16.1
     - none
     - 0
     - 24,765 um2 design area
   * - first route, buffers against the arm's east side (``route_first.rst``)
     - top
     - 4dc5221
     - detailed route
     -
     -
     -
     - 10 % of the die over 100 %, 136 % at most
     - 14,133
     - 441.3 x 443.9 um die
   * - buffers in the middle of the arm (``route_first.rst``)
     - top
     - e915280
     - GDS
     - +27.5
     - 0
     - +10.2
     - not read
     - 0
     - 161,030 um2 design area
   * - port buffers, fast corner in the stages (``route_first.rst``)
     - slice
     - 4b80937
     - GDS
     - +32.3
     - 0
     - +13.5 (SS and FF)
     - none
     - 0
     - 63.8 % of cells over the free core
   * - port buffers, fast corner in the stages (``route_first.rst``)
     - top
     - 4b80937
     - GDS
     - +72.9
     - 0
     - +11.6 (SS and FF)
     - not read
     - 0
     - 441.3 x 443.9 um die
   * - revision B in the first outline (``revision_b_trial.rst``)
     - slice, revision B
     - 4b80937
     - detailed route, stopped
     - +59.9 (placed)
     -
     -
     -
     - 36 to 76 after 35 minutes
     - 75.8 % of cells over the free core
   * - outline sized for revision B (``revision_b_trial.rst``)
     - slice
     - 1ae4920
     - GDS
     - +14.3
     - 0
     - +12.6 (SS and FF)
     - none
     - 0
     - 196.8 x 197.6 um die, 55.2 % of cells over the free core
   * - outline sized for revision B
     - top
     - 1ae4920
     - GDS
     - +13.7
     - 0
     - +10.4 (SS and FF)
     - not read
     - 0
     - 463.8 x 465.5 um die
   * - first whole sign-off (``signoff_first.rst``)
     - slice
     - 1ae4920
     - sign-off
     - +29.3 (sign-off, SS)
     - 0
     - +12.0 (sign-off, FF)
     - none
     - 0 (DRC 0)
     - 118,674 cells, 17,315 um2
   * - revision B in the new outline (``revision_b_trial.rst``)
     - slice, revision B
     - 1ae4920
     - GDS
     - +14.6
     - 0
     - +12.9 (SS and FF)
     - none
     - 0
     - 65.6 % of cells over the free core
   * - ring segment inside a chain, port names freed (``signoff_first.rst``)
     - top
     - ea5d748
     - GDS
     - +17.6
     - 0
     - +10.1 (SS and FF)
     - not read
     - 0
     - 463.8 x 465.5 um die
   * - port buffers kept, shift constraints between the clocks (``signoff_first.rst``)
     - slice
     - 388d628
     - GDS
     - +21.8
     - 0
     - +12.5 (SS and FF)
     - none
     - 0
     - 196.8 x 197.6 um die
   * - port buffers kept, shift constraints between the clocks (``signoff_first.rst``)
     - top
     - 388d628
     - GDS
     - +16.3
     - 0
     - +8.4 (SS and FF)
     - not read
     - 0
     - 463.8 x 465.5 um die
   * - first whole sign-off, stopped in DRC (``signoff_first.rst``)
     - top
     - 1ae4920
     - sign-off
     - met (func)
     -
     - -193.8 (shift, SS)
     -
     - routing check PASS
     - IR 7.0 %
