Cluster atom buffer: integration notes
======================================

The block ``cab`` is the cluster atom buffer of one node tile. It is a
hardened block of 449.928 x 448.200 um (201,658 um2) that holds four copies of
the partition ``cab_slice`` (189.432 x 189.000 um each) in a 2x2 array around a
cross-shaped spine of the top's own logic. The vertical arm is 71.064 um wide
and the horizontal arm 70.200 um. Signals use layers up to M7 at the top and up
to M5 inside the slices. M8 and M9 carry only the power grid, which covers the
whole die, so the chip can route nothing across the block. What the block
does at its ports and registers is in the interface specification. These
notes give what a chip team needs to place it and what has been measured so
far.

The block is not signed off. On the RTL with moves between nodes (commit
d2033d8, built from a clean checkout) the slice has SIGNOFF PASS, and the
top's run passed every check but the drop check, which is listed as open (see
Static drop), and the record of its figures, which predated the RTL change.
These notes describe revision A. Revision B keeps revision A's outline and
pins; its layout was compared pin by pin and macro by macro with revision A's
at both levels and is equal.

Runs behind the figures
-----------------------

Every figure below names one of these runs. A run that predates the present
outlines is marked as such wherever it is used. The figures of the run on the
RTL with moves between nodes (commit d2033d8, ``runs/signoff_fourth.rst``)
have not yet been carried into these notes: its slice setup is +41.1 ps and
hold +10.1 ps, its top setup +40.3 ps and hold +12.9 ps, flat setup +36.7 ps
at SS, and the flat drop at most 1.80 %.

.. list-table::
   :header-rows: 1

   * - name
     - what was run
     - layout
     - record
   * - slice sign-off
     - ``signoff run`` on the slice, SIGNOFF PASS
     - commit c386af8 (present slice outline)
     - ``runs/signoff_third.rst``
   * - slice targets
     - ``make targets-cab_slice`` on the same layout and run
     - commit c386af8
     - not yet in a run record
   * - top outline
     - the top's flow to GDS, and ``make ir-flat``
     - commit 93436b4 (present top outline, without the middle M6 pair)
     - ``runs/top_outline.rst``
   * - top sign-off
     - ``signoff run`` on the top, SIGNOFF OPEN (drop check open)
     - commit a40c6b8 (present top outline and grid)
     - ``runs/signoff_third.rst``
   * - flat checks
     - ``make ir-flat`` and ``make flat-timing`` on both sign-off runs
     - commits a40c6b8 (top) and c386af8 (slice)
     - ``runs/signoff_third.rst``
   * - top targets
     - ``make targets-cab`` on the top sign-off run
     - commit a40c6b8
     - not yet in a run record
   * - shift test
     - ``make scan-sim`` at both levels
     - commit dff8524, before the present outlines
     - ``runs/scan_and_xcheck.rst``


Pins and budgets
----------------

Pins are placed by ``flow/floorplan.py``, each interface centred on the arm
that it serves. The positions below are pin centres along the edge, measured
from the die's south-west corner, and come from the floorplan of the top
outline and top sign-off runs. Pins take every second track, and a west-edge
pin alternates between M4 and M6 so that the 1,028 integrator pins stay within
the horizontal arm.

A budget is the time that the chip has outside the block. It counts from the
mean clock arrival at the block's registers at each corner, not from the
``clk`` pin, so the block's own insertion delay is already accounted for
inside it. For example, an input of ``int_in_data`` may reach its pin up to
380 ps after that mean arrival, and must not change before it. Every input is
constrained with ``-max`` at the budget and ``-min`` at 0, driven by a
``BUFx4_ASAP7_75t_L``, and every output loaded with 10 fF. Sign-off holds the
constraints to the same figures through its port entries (for example
``input_ns = [0.0, 0.380]`` on ``int_in_*``), and every other port to at
least half of its clock's period outside. In scan shift every port instead
has half the 10 ns shift period (5 ns), from the mean arrival of its own clock.

Integrator links, west edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - layer
     - span (y, um)
     - budget, max / min
   * - ``int_in_valid``, ``int_in_data``
     - in
     - 1, 512
     - M4, M6
     - 190.72 to 223.50 (with ``int_in_ready``)
     - 380 / 0 ps input delay
   * - ``int_in_ready``
     - out
     - 1
     - M4, M6
     - in the same group
     - 380 / 0 ps output delay
   * - ``int_out_valid``, ``int_out_data``
     - out
     - 1, 512
     - M4, M6
     - 224.60 to 257.42 (with ``int_out_ready``)
     - 380 / 0 ps output delay
   * - ``int_out_ready``
     - in
     - 1
     - M4, M6
     - in the same group
     - 380 / 0 ps input delay

Router links, east edge
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - layer
     - span (y, um)
     - budget, max / min
   * - ``rtr_in_valid``, ``rtr_in_last``, ``rtr_in_data``, ``rtr_in_up``
     - in
     - 1, 1, 256, 1
     - M6
     - 190.35 to 223.44 (with ``rtr_in_credit``)
     - 475 / 0 ps input delay
   * - ``rtr_in_credit``
     - out
     - 1
     - M6
     - in the same group
     - 475 / 0 ps output delay
   * - ``rtr_out_valid``, ``rtr_out_last``, ``rtr_out_data``, ``rtr_out_up``
     - out
     - 1, 1, 256, 1
     - M6
     - 224.59 to 257.74 (with ``rtr_out_credit``)
     - 475 / 0 ps output delay
   * - ``rtr_out_credit``
     - in
     - 1
     - M6
     - in the same group
     - 475 / 0 ps input delay

The router only carries flits, but it must route them as the interface
specification's section on moves between nodes says. A move, a request and a
cancel go by atom 0's x and y in the packet, and an answer and a done go to
the requester's node (bits 51 to 48 of flit 0). Packets from one node to
another must arrive in the order in which they were sent. Each node's
``NODE`` register (``8'h0E``) must hold its own number before
``CTRL.rehome_en`` is set, and a request that has no answer after 4,096
cycles is cancelled by the block itself.

Force-return pass-through, north to south
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bus passes the block through exactly two flop stages, one at each edge,
with no reset, so ``force_out_`` repeats ``force_in_`` two ``clk`` cycles
later.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge, layer
     - span (x, um)
     - budget, max / min
   * - ``force_in_valid``, ``force_in_data``
     - in
     - 1, 512
     - north, M7
     - 192.14 to 257.68
     - 430 / 0 ps input delay
   * - ``force_out_valid``, ``force_out_data``
     - out
     - 1, 512
     - south, M7
     - 200.08 to 265.62
     - 430 / 0 ps output delay

Clocks, resets, ring and scan, south edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These pins lie on M7 at the south edge, west of the force bus. ``clk``,
``rst_n`` and the ring pins stand just west of the vertical arm, over the
south-west slice.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - span (x, um)
     - budget, max / min
   * - ``clk``
     - in
     - 1
     - 184.14
     - clock, 0.952 ns
   * - ``rst_n``
     - in
     - 1
     - 184.27
     - 476 / 0 ps input delay (half the core period)
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in``
     - in
     - 1, 1, 8
     - 185.42 to 187.60 (with ``ring_out``)
     - ``ring_clk`` 10 ns; inputs 5 / 0 ns from ``ring_clk``
   * - ``ring_out``
     - out
     - 8
     - in the same group
     - 5 / 0 ns output delay from ``ring_clk``
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 40
     - 188.75 to 198.99 (with ``scan_out``)
     - 476 / 0 ps in functional mode, 5 / 0 ns in shift
   * - ``scan_out``
     - out
     - 40
     - in the same group
     - 476 / 0 ps in functional mode, 5 / 0 ns in shift

Slice boundary
~~~~~~~~~~~~~~

The slice pins are inside the block, but the slice's timing views and
abstract are delivered with it, so their budgets are given here. Every slice
pin is a flop next to the pin on both sides of the boundary, and each side has
300 ps outside it (input and output delay, ``-min`` 0). The slice's pins lie on
its two spine edges near the inner corner: ``clk``, ``rst_n``, scan,
``rho_in_``, ``rho_out_``, ``rsv_``, ``cfg_`` and ``sts_`` on M4 of the east
edge (in the north-west orientation), ``dsp_in_`` and ``res_out_`` on M5 of
the south edge. The other three slices are mirror images, so each faces the
spine with the same two edges.


Clocks
------

``clk`` enters at the south edge and runs up the vertical arm to the centre of
the cross, where a balanced tree feeds the four slice clock pins and the
top's own registers. The top's registers are delayed to match the slices'
insertion delay, which the top reads from the slices' timing views. Inside a
slice the tree starts at its clock pin, and the SRAM clock pins hang on the
register tree. Clock gates stop each lane's engine while it holds no cluster,
with ``scan_en`` as their test enable.

The slice's tree is measured from its clock pin. Insertion delay, skew and
network slew come from the slice targets run over its 19,159 clock pins, and
the mean arrival and the spread of its 1,663 port registers from the slice
sign-off run.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay (ps)
     - skew (ps)
     - mean arrival (ps)
     - port registers from the mean (ps)
     - clock network slew (ps)
   * - SS
     - 353.0 to 379.6
     - 26.6
     - 365.3
     - 9.6
     - 62.8
   * - TT
     - 267.0 to 288.8
     - 21.9
     - 277.3
     - 8.3
     - 43.4
   * - FF
     - 217.4 to 237.2
     - 19.7
     - 226.9
     - 8.7
     - 34.0

Sign-off holds the port registers within 47.6 ps (5 % of the period) of the
mean and the clock-pin slew at TT within 60 ps, and reads 43.5 ps there. The
constraints set no limit on clock-path slew.

The top's trees are measured from the block's clock pins. Insertion delay,
skew and network slew come from the top targets run over the top's own 22,753
``clk`` and 61 ``ring_clk`` registers, and the mean arrival and the spread of
the port registers from the top sign-off run.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion delay (ps)
     - skew (ps)
     - mean arrival (ps)
     - port registers from the mean (ps)
     - clock network slew (ps)
   * - ``clk``, SS
     - 513.2 to 542.5
     - 29.2
     - 523.5
     - 18.0
     - 96.4
   * - ``clk``, TT
     - 376.7 to 403.0
     - 26.3
     - 385.6
     - 16.3
     - 69.0
   * - ``clk``, FF
     - 298.5 to 322.9
     - 24.4
     - 306.7
     - 15.4
     - 55.3
   * - ``ring_clk``, SS
     - 95.6 to 97.7
     - 2.1
     - 96.3
     - 1.4
     - as ``clk``
   * - ``ring_clk``, TT
     - 70.3 to 72.1
     - 1.8
     - 70.9
     - 1.2
     - as ``clk``
   * - ``ring_clk``, FF
     - 55.7 to 57.4
     - 1.7
     - 56.3
     - 1.1
     - as ``clk``

The network slew is read over both trees together. Sign-off holds the 3,853
``clk`` port registers within 47.6 ps of the mean and the ``ring_clk`` ones
within 0.5 ns, and reads a clock-pin slew of 42.8 ps at TT. With these trees
the top meets setup by +81.8 ps at SS and hold by +3.1 ps at FF, with the
slices read through their timing views.

The flat checks time the top's netlist with four copies of the slice's, each
with its own parasitics. On the layouts of commit d2033d8, over all 101,005
registers ``clk`` arrives at 525.4 to 564.3 ps at SS (skew 38.9 ps) and at
321.7 to 354.3 ps at FF (skew 32.6 ps). Flat, setup is met by +36.7 ps at SS,
and hold by +26.5 ps at SS and +10.0 ps at FF (``runs/signoff_fourth.rst``).

``ring_clk`` is the register ring's 100 MHz clock, asynchronous to ``clk``.
It clocks only the ring node at the south end of the spine, and the two
clocks meet only in the ring handshake. Its request and acknowledge are
levels that cross through two-flop synchronizers, and the held address,
data, direction and read value are stable for a whole handshake phase when the
far side takes them. The constraints bound every path between the clocks by
one core period (0.952 ns, ``set_max_delay -ignore_clock_latency``) and cut
hold between them. Sign-off's crossing check of the top sign-off run finds
the two synchronized levels and 177 qualified crossings, and no crossing that
the configuration does not list. In shift both clocks are driven at 10 ns in
phase.


Resets
------

Both resets are active low and synchronous to their own clock, so the chip
must release each one in step with that clock.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum low time
     - what it clears
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles
     - every ``clk``-domain flop and the register values; memories keep their
       contents but are not read before they are written again, so the
       topology must be loaded again
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 ``ring_clk`` cycles
     - the ring node only; the registers on the ``clk`` side keep their values

Either reset can be asserted alone. While ``rst_n`` is low the block accepts
no transfer: ``int_in_ready``, ``int_out_valid`` and ``rtr_out_up`` are low,
and no credit is returned. The minimum lengths and the behaviour of a ring
access across either reset are given in the interface specification, section
Resets.

Inside the block, ``rst_n`` passes one shared register stage and then a copy
for each slice and each group of the top's units. In each slice a further flop
next to the ``rst_n`` pin resets the slice's logic and its pin flops, so the
slice's pin flops come out of reset one cycle after its ``rst_n`` pin rises.
An input at a slice pin in the first cycle after that pin's ``rst_n`` rises is
therefore lost. The bench of the slice alone found this, and the top must not
drive a slice in that cycle.

We read ``rtl/cab.sv`` and its units for this, and the top does not drive a
slice in that cycle. Every slice input comes from a flop of that slice's link
(``cab_slice_link``), except ``cfg_slice_id``, which is tied to a constant, and
``scan_in``, which is gated by ``scan_en``. The link flops are reset by a copy
of the same second stage that drives the slice's ``rst_n`` pin, and both
copies rise on the same edge (``cab_reset_pipe``). In the first cycle after
the slice's ``rst_n`` rises, the link flops therefore still hold their reset
value (zero, with no valid, credit or answer), and the first value from the
top's units reaches the slice pins one cycle later, when the slice's pin
flops are already out of reset. This rests on reading the RTL only. No bench
or assertion at the top checks the slice pins in that cycle.


Scan
----

Every flop is a scan flop, and the chains are stitched after placement. The
top has 40 chains, each with its own ``scan_in`` and ``scan_out`` bit. Bits 7
to 0 are the top's own chains, and bits ``8s+15`` to ``8s+8`` are the eight
chains of slice ``s``. Each slice chain passes one top flop before the slice's
``scan_in`` pin and one after its ``scan_out`` pin. Chains that change clock
pass a lockup latch.

.. list-table::
   :header-rows: 1

   * - chains
     - length (flops)
     - run
   * - top's own, bits 7 to 0
     - 2,835 to 2,836, and 2,897 on the chain with the ``ring_clk`` flops
     - shift test, before the present outlines
   * - through a slice, bits 8 to 39
     - 2,396 (a top flop, the slice's 2,394, a top flop)
     - shift test, before the present outlines
   * - a slice's own
     - 2,394 each, 19,152 registers in all
     - shift test; the register count also in the slice sign-off run

To shift, hold ``scan_en`` at 1 and run ``clk`` and ``ring_clk`` at 10 ns
(100 MHz) in phase. ``scan_en`` holds every clock gate open, and the top lets
the slices' scan inputs through only while it is high. ``rst_n`` may stay low
during shift, since every flop then takes its scan input. The kit's scan flop
has only an inverted output, so a chain inverts once per flop, and a chain of
odd length returns its pattern inverted. In functional mode ``scan_en`` must
be held at 0.

The shift test passed at both levels, but only on the layouts before the
present outlines. Capture has been timed only as functional mode, and no
capture pattern has been simulated.


Power grid and bump map
-----------------------

The top's grid is written by ``flow/cab_pdn.tcl`` and the slice's by
``flow/cab_slice_pdn.tcl``. Strap widths and pitches are in um.

.. list-table::
   :header-rows: 1

   * - layer
     - level
     - straps
   * - M1, M2
     - both
     - rails on every cell row (0.54 pitch)
   * - M5
     - slice, and the top's spine
     - VDD and VSS pair every 5.4, 0.12 wide; in a slice these are its supply
       pins
   * - M6
     - top
     - pair every 10.8, 0.288 wide, and one more pair through the middle row
       of each row of slices
   * - M7
     - top
     - pair every 10.8, 0.544 wide
   * - M8, M9
     - top
     - 1.6 wide, alternating VDD and VSS every 6.25 (12.5 per rail) over the
       whole die

The slice offers its supply only as 35 vertical M5 straps of each rail, 0.12
um wide on a 5.4 um pitch, running the full core height (1.071 to 187.929 um).
It has nothing above M5, and the top's M6 straps cross every slice strap with
vias.

The bump map is written by ``flow/bumps.py`` from the floorplan. It is an 18 x
18 array on a 25 um pitch, centred on the die, with the first bump centre at
(12.464, 11.600) um and the last at (437.464, 436.600) um, so a row and a
column lie within half a pitch of every edge. The rails alternate as a
checkerboard. Counting columns and rows from 0 at the south-west corner, a
bump is VDD where the two numbers add up to an even number, so the corner bump
there is VDD. Each rail has 162 bumps with 16 um pads, and every pad covers an
M9 strap of its own rail. The drop checks feed each rail at three points under
each pad on each strap of the rail, 486 points a rail
(``signoff/cab_power.toml``, generated from the same script). The chip's bumps
must stand at these places for the drop figures below to hold.


Static drop
-----------

The limit of 3 % is shared between the levels: 1.0 % inside a slice and 2.0 %
at the top. Percentages are of 0.7 V.

.. list-table::
   :header-rows: 1

   * - what was measured
     - limit
     - VDD / VSS
     - run
   * - a slice on its own grid, ideal supplies at its M5 pins
     - 1.0 %
     - 0.40 % (2.78 mV) / 0.38 % (2.67 mV)
     - slice sign-off
   * - the top's own check, each slice fed at one node at its centre
     - 2.0 %
     - 3.56 % / 4.37 %
     - top sign-off
   * - flat, both grids with every cell: the top's own cells
     - 2.0 %
     - 1.34 % / 1.40 %
     - flat checks
   * - flat, both grids with every cell: the worst slice SRAM
     - 3.0 % for both levels
     - 1.78 % / 1.80 %
     - flat checks

The top's own check feeds each slice's whole power (81.3 mW) into one node at
the slice's centre, while a slice draws its current over all 35 straps of each
rail. Its figure is listed in ``signoff/pending`` as a fault of the check, and
the flat check stands in for it. The flat check takes the power of every cell
from the two sign-off runs. Its worst points are the bond SRAMs in the NE
slice (VDD) and the SE slice (VSS), at the die's east edge, and the bond-type
table at the top.

In the top outline run, on the grid before the M6 pair through the slices'
middle rows was added, we split the drop at the same points by solving the
grid again with the layers above each part made near ideal. That run's flat
figures were within 0.07 % of the present ones.

.. list-table::
   :header-rows: 1

   * - part of the drop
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
   * - the SRAM's M4 pins
     - 0.09 %
     - 0.10 %
     - 0.09 %

The slice's part (its M5 straps and the SRAM's pins) is about 0.6 % and the
top's part (M6 to M9 and the bumps) about 1.2 %, each within its share. For
power planning, the block draws 403.9 mW at TT on the sustained workload (top
sign-off), of which each slice counts with the 81.3 mW of the slice sign-off
run.


Estimates
---------

The SRAM models have one typical view for every corner, and their power is
only the figure given for each macro (3 mW for a 256x128, 2 mW for a 256x64,
6 mW for a 256x256). The following figures rest on them, or on the slice's
abstract and timing views, and are estimates:

* every slack figure on a path through an SRAM, at both levels (the
  constraints give the SRAMs a 10 % derate in place of 5 %);
* every power and static drop figure in these notes;
* the split of the drop, whose slice power came from an older slice run
  (commit b8d855f);
* every timing figure of the top sign-off run, which times each slice
  through its timing views, and the top's own drop check, which sees each
  slice through its abstract.


Open items
----------

* The top has no SIGNOFF PASS. Its drop check fails as above and is listed
  as a fault of the check, with the flat check standing in.
* The scan shift test and the reset X check have not been run on the present
  layouts.
* No bench or assertion at the top checks the slice pins in the first cycle
  after a slice's reset. The rule above rests on reading the RTL.
* Moves between nodes (packet kinds on the router links and the ``NODE``
  register) are in the RTL from commit 1eebe43 on, and the ports did not
  change. The testbench plays the other node. No two copies of the block
  have been simulated together.
