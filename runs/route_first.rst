First routing of both levels
============================

The flow now goes on from placement to a clock tree (``flow/cts.tcl``),
routing with repair on global and extracted wires (``flow/route.tcl``), and a
final stage that adds fillers, checks wiring and supplies, and writes the DEF
and netlist (``flow/final.tcl``). The GDS is merged from the DEF and the
cells' own layouts by ``flow/gds_merge.py``.

Clock trees
-----------

The slice's tree has 19,152 sinks, 11 to 13 levels and 362 to 383 ps of
insertion delay at SS, with 20.9 ps of skew and 59.9 ps of clock slew at the
registers (the tree aims at 60 ps at SS, since sign-off allows 60 ps at the
typical corner). The tree builder hangs the SRAM clock pins on leaves of the
register tree, and the stage fails if an SRAM is clocked more than the skew
limit apart from the registers (the SRAMs came at 393 to 401 ps, against
registers at 380 to 402 ps with placement parasitics).

A first try took the SRAM clock pins off before the tree and joined each to
the nearest register leaf afterwards, as the OpenROAD tree builder needs. Here
that put six SRAMs on one leaf net 87 um long and clocked them at 893 ps,
which cost 12,228 hold buffers. The stage now leaves the SRAMs to the tree
builder and only checks them.

The port budgets count from the tree's mean arrival, which the constraints
compute only once the tree exists, so the stages after the tree read the
constraints again. Before that, every port path read 360 ps worse than it was
(``scan_out[1]`` at -232 ps, then +116 ps).

At the top the tree clocks each slice pin at 183 ps, so that the slice's own
360 ps of insertion lands its registers near the top's (up to
608 ps; the top's SRAMs at 600 to 605 ps), and
``ring_clk`` gets a local tree of 15 buffers for its 61 registers.

Routing
-------

.. list-table::
   :header-rows: 1

   * - level
     - setup (ps)
     - hold (ps)
     - router markers
     - design area
   * - ``cab_slice``, first route
     - +12.8
     - +18.1
     - 2 (M4 spacing)
     - 
   * - ``cab_slice``, SRAMs two rows apart
     - +13.0
     - +16.1
     - 0
     - 24,765 um2
   * - ``cab``, buffers against the arm's east side
     - 
     - 
     - 14,133 after the first start
     - 
   * - ``cab``, buffers in the middle of the arm
     - +27.5
     - +10.2
     - 0
     - 161,030 um2 (slices included)

Slack is at SS on extracted wires, from the final stage. The slice's two
markers sat where the stacked 256x64 SRAMs abutted: a wire to a pin next to
the shared edge came too close to the other SRAM's pin. Rerouting those two
nets alone left both markers, so the stack now keeps two rows between SRAMs.

The top's first route ended with markers in the vertical arm, most of them
at x = 255 um::

   71 at ( 255.64 270.73 ) - ( 255.83 272.14 ): pins or wires hemmed in by
      obstructions or supply wires

The transit buffers and the bond-type table stood flush against the arm's
east side, which is the west edge of the two east slices, and covered their
pins. They now stand in the middle of the arm with 18 um on each side.

Hold repair added 5,400 buffers in the slice and 3,500 at the top, and the
repair on global routes added 13,191 buffers at the top on nets that run over
the slices, whose input pins set slew limits. Each level ran in about five
minutes from placement to the final stage on eight threads.

Port buffers and the fast corner
--------------------------------

The slice's first whole sign-off run (on the layout above) failed three
checks, among them::

   fail port_buffers: 1048 ports meet logic with no buffer or pad between
   fail hold/func/FF: -0.00812 ns, u_gather.front_ctx[0][5] to
        g_lane[0].u_engine.u_issue.ctx[551]/SI; 17 of 38980 endpoints miss

Placement now buffers every port (``scan_en``, which case analysis hides
from the port buffering, by its own buffer), and the placement, tree and
routing stages load the FF libraries beside the SS ones, so that hold is
repaired where it is tightest. The timing views still load one corner each.
The third failure was revision B's unread ``cfg_inv_dt`` and the unread
``rho_in_last`` of count-framed packets, now listed with their reasons in the
slice's sign-off configuration. In the same outline the slice then routed at
+32.3 ps setup and +13.5 ps hold over both corners, and the top at +72.9 and
+11.6 ps, with no router marker at either level. That run was stopped before
its DRC, gate-level simulation and mutants had finished, and the outline was
then sized again for revision B (``revision_b_trial.rst``).
