Top placement: slice scan chains and west-edge pins
===================================================

The top placed at -271.6 ps at commit d2cc790. Two groups of paths failed,
and both came from the layout rather than the logic.

The first were the slices' chains. A slice's ``scan_out`` pin drove the top's
``scan_out`` port at the south edge directly::

   Startpoint: u_slice_1 (rising edge-triggered flip-flop clocked by clk)
   Endpoint:   scan_out[17] (output port clocked by clk)
   -271.63   slack (VIOLATED)

The slice uses up to 652 ps of the period inside its own port budget, and the
top's port leaves 446 ps, so no placement could meet both with the wire
between them. The stitch now puts one top flop beside each slice's ``scan_in``
pin and one beside its ``scan_out`` pin (64 flops, taken from the top's own
chains, which stay eight). The long wires to the south edge then run from a
top flop to a port, and the hop from a slice pin to its neighbour is short.
Each slice chain is two flops longer at the top, which the interface
specification and the scan shift test now say.

The second were ``int_out_data`` bits behind flops that legalization had
moved up to 150 um, some into the north arm. The 1,028 west pins stood one to
every second M6 track, over about 132 um of edge, while the arm is 70 um high. The
placer pulled the stage registers towards pins that face the slices, and global
placement ended at its default overflow of 0.1 with that heap left. The pins
now alternate between M4 and M6, which keeps the whole row within the arm (66.7
um, from 188.6 to 255.2 um), and the top's global placement runs to an overflow of 0.05.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - largest legalization move (um)
   * - before (commit d2cc790)
     - -271.6
     - -3.28
     - not recorded
     - 149.3
   * - both fixes, placed slice views
     - +75.95
     - 0
     - -6.9
     - 88.1

The worst paths now run from ``rst_n`` into the integrator-out stage's read
pointers, with 76 ps to spare. This placement used the placed slice's timing
views, since the routed slice was not done when it ran. The floorplan check
passes, with 40 chains traced and each slice chain showing exactly two top
flops.
