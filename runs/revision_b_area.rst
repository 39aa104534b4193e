Revision B: utilization of the slice
====================================

Revision B's slice is held to 66 % of the free core within 3 points. Its
whole sign-off run of commit f6ff289, and the release run of commit 1c37dec,
read 70.0 % routed (67.7 % placed), one point over the bound::

   FAIL  goals   free_core_utilisation_pct/max 69.996 (at most 69)

Three earlier reductions are in ``revision_b_trial.rst`` and
``doc/revision_b.rst``: sums sized from the largest displacement, one
multiplier taking the components in turn, and replay of a refused field.

Cause
-----

The added area was mostly flops that hold data between two loads: the start
positions of the 16 slots (1,488 flops) and scatter's two buffer places,
which revision B widened by the start positions (744 flops) beside revision
A's final positions, context and capped bit. Every flop of the design has a
synchronous reset and, where it loads, an enable. With no enable flop in the
kit, each such flop got its own hold mux with the reset folded in. In the
routed netlist of f6ff289 the 1,488 start flops alone took 552 ``AO32x1``,
417 ``AO21x1``, 306 ``OAI22x1`` and an inverter each on ``QN`` for the hold
path, plus 205 hold buffers on their ``D`` pins.

Fix
---

A slot group's start positions change only when gather loads the group, and
a place of scatter's buffer only when a cluster fills it. Each group and each
place now has its own clock gate (``cab_clock_gate``, with ``scan_en`` as
test enable), open in reset too, so the flops behind it need no hold mux.
The reset clears the load data once, ahead of the flops, so the reset stays
synchronous without a gate at every flop. In scatter the gate covers the
whole place, revision A's part included, since it changes on the same fill.
The unit test and revision B's top-level bench pass on the new RTL, in two
states and in four (``make revb-unit``, ``make revb-bench``).

The first version also gated the working set's reference positions (1,536
flops, revision A's). It saved 202 um2 more in synthesis, but the layout
failed. The router left five shorts (M2 to M4) at the lowest pins of
``u_ref_1``, at (108.6, 93.0), and global routing had warned that 18 % of the
die asked for more than detailed routing can fill, up to 157 % near (103.7,
92.3). The congestion map showed a horizontal band under the SRAM row from
x = 25 to 125 um, densest at that SRAM's corner. Of the cell pins on nets of
``u_ref_1`` (clock, reset and other nets of more than 12 pins aside), 73 %
now lay west of x = 75 um, the reference SRAMs' west edge, against 33 %
before, while that SRAM's pins face east. Their wires ran under the SRAMs and
turned at its corner. The gated reference flops themselves had moved from
x = 78 to x = 45 um on average. A rerouting of the 24 nets around the markers
left 21 markers. With the reference positions back in revision A's form, 29 %
of those pins lie west of x = 75 um, and the slice routed clean.

Figures
-------

Utilization is cell area over the slice core less the SRAMs (27,265.3 um2),
taps and fill aside, read from each stage's database in the same way as
sign-off's goal (69.996 % for the routed database of f6ff289 in both). Slack
is from the flow's final stage (SS setup, hold over SS and FF).

.. list-table::
   :header-rows: 1

   * - figure
     - before (f6ff289)
     - gates on start, reference and scatter places
     - gates on start and scatter places
   * - synthesized cells, cell area
     - 110,790, 16,031 um2
     - 103,301, 15,345 um2
     - 105,596, 15,547 um2
   * - utilization placed, after the tree, routed
     - 67.7 %, 69.4 %, 70.0 %
     - 65.1 %, 67.6 %, 68.0 %
     - 65.8 %, 67.6 %, 67.8 %
   * - router markers
     - 0
     - 5 (shorts at ``u_ref_1``'s pins)
     - 0
   * - setup, hold (ps)
     - +19.1, +13.5
     - not reached
     - +32.4, +11.3

Revision B's top routed clean on the new slice views (final stage: setup
+26.1 ps, hold +10.6 ps), and ``make compare-layouts`` passes at both levels
(1,705 and 2,677 pins, 7 macros each). The sign-off runs on these layouts
are in ``doc/revision_b.rst`` (Sign-off).

Not done: the gated version of the reference positions was not tried with
any change to placement, and the ATPG view of the new gates (their enables in
capture mode) was not studied, since sign-off does not judge test coverage.
