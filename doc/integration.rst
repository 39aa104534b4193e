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

The block is not signed off. Release 1.0 was built and run through sign-off
at the release bars by one ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of commit ee4d428, at both levels of both revisions
(``runs/release_1_0_second.rst``); the first release run, of commit 1c37dec,
built revision A's layouts byte for byte the same. Both revisions' slices
have SIGNOFF PASS. Both tops pass every check but the drop check, which is
listed as open (see Static drop), so they end SIGNOFF OPEN at the usual bars
and SIGNOFF FAIL at the release bars. Revision B was laid out again after
the first release run with clock gates that bring its slice under its
utilization goal and a routed ECO of its top (see Revision B).
These notes describe revision A. Revision B keeps revision A's outline, pins
and bump map.

After release 1.0, seven faults were mended in the RTL and the checks
(``runs/repairs_after_1_0.rst``, ``runs/reset_entry.rst``). Both levels of
revision B were laid out again in revision A's floorplans, and both tops
again for the reset gates, with ``rst_n`` and the five gated link outputs on
new pins (see the pin tables) and no other pin, outline or macro moved.
Revision A's slice is unchanged. On the layouts built at commit ea92666,
revision A's slice passes sign-off again, and revision A's top passes every
check of its whole run with ``--record`` but the drop check ('tool:' row),
so it ends SIGNOFF OPEN (setup +26.1 ps at SS, hold +13.0 ps at FF, 404.0 mW
for the block). Revision B's levels, run at commit 18fea70 on the same
layouts, end the same way: the slice SIGNOFF PASS and the top SIGNOFF OPEN on
the drop check alone (see Revision B). The top's figures below that name runs of commit d2033d8 or
4b5fbfc describe the release's layout, and were not measured again on the
current one unless the text says so. The port rules that the repairs
changed (the link outputs at every edge of a core reset, a ring read across
it, the router's rules across a link drop) are given below and in the
interface specification.

Runs behind the figures
-----------------------

Every figure below names one of these runs. Later commits changed only the
testbench, the Makefile and documents, so the layouts are still those of
commit d2033d8: the release run built them again from a clean checkout of
commit 1c37dec byte for byte, and its sign-off runs and own checks gave the
same figures as the runs below, so each figure below holds for the release
too (``runs/release_1_0.rst``). A figure that no newer run replaces keeps the
name of its older run.

.. list-table::
   :header-rows: 1

   * - name
     - what was run
     - layout
     - record
   * - slice sign-off
     - ``signoff run`` on the slice within ``make signoff`` from a clean
       checkout, SIGNOFF PASS
     - commit d2033d8
     - ``runs/signoff_fourth.rst``
   * - top sign-off
     - ``signoff run --record`` on the top, SIGNOFF OPEN (drop check open)
     - commit 4b5fbfc, the layouts of d2033d8
     - ``runs/signoff_top_record.rst``
   * - slice targets
     - ``make targets-cab_slice`` on the slice sign-off run
     - commit d2033d8
     - ``runs/signoff_fourth.rst``, without the clock figures
   * - top targets
     - ``make targets-cab`` on the same layouts, first before the top's
       report existed and again on the report of the top sign-off
     - commit d2033d8, and 4b5fbfc for the drop items
     - ``runs/signoff_fourth.rst``, ``runs/signoff_top_record.rst``
   * - flat checks
     - ``make flat-timing`` and ``make ir-flat`` on the outputs of both
       sign-off runs of d2033d8
     - commit d2033d8
     - ``runs/signoff_fourth.rst``, ``runs/flat_hold.rst``
   * - shift test, X check
     - ``make scan-sim`` on the final netlists of both levels, ``make
       xcheck`` on the RTL
     - commit 36f2ee7
     - ``runs/repairs_after_1_0.rst``
   * - repaired tops' sign-off
     - ``signoff run --record`` on revision A's top (after its slice's PASS
       run of 9cbedcd) and on revision B's top (after its slice's PASS run
       of f564353), both SIGNOFF OPEN (drop check open); then revision B's
       own checks
     - commits 07d467e (revision A, layout of 36f2ee7) and 405889c
       (revision B); own checks at 96aea5e
     - ``runs/repairs_after_1_0.rst``
   * - reset-gated layouts' sign-off
     - the four levels built again on a new machine; ``signoff run
       --record`` on revision A's slice (SIGNOFF PASS) and top (SIGNOFF OPEN,
       drop check open); then revision A's own checks and revision B's shift
       test, X checks and slice targets; at commit 18fea70 (``patience =
       2``) on revision B's slice (SIGNOFF PASS) and top (SIGNOFF OPEN, drop
       check open), then revision B's flat timing, flat drop and top targets
     - commits ea92666 (the layouts and revision A's runs) and 18fea70
       (revision B's runs)
     - ``runs/reset_entry.rst``
   * - hand-off views
     - ``make handoff`` from a clean checkout, both levels and both revisions;
       again in the working folder on the repaired layouts and on the
       reset-gated ones, every DEF and GDS equal to the one that the build's
       final stage wrote and sign-off read
     - commit ed8eefc for the release's layouts; commit 96aea5e for the
       repaired ones; commit ea92666 for the reset-gated ones
     - ``runs/signoff_top_record.rst``, ``runs/repairs_after_1_0.rst``,
       ``runs/reset_entry.rst``
   * - top outline (older)
     - the top's flow to GDS, and ``make ir-flat``, used only for the split of
       the drop
     - commit 93436b4 (present top outline, without the middle M6 pair)
     - ``runs/top_outline.rst``
   * - revision B slice sign-off
     - ``signoff run --record`` on revision B's slice, SIGNOFF FAIL on the
       utilization goal alone (pending row mis-keyed then)
     - commit f6ff289
     - Cluster atom buffer: revision B, section Sign-off
   * - release run
     - ``make signoff`` from a clean checkout: all four levels, SIGNOFF PASS
       at revision A's slice and OPEN at the three others, then the own
       checks (``make targets-cab`` fails on the drop alone); ``make
       revb-ir-flat`` in the same folder afterwards
     - commit 1c37dec, the layouts of d2033d8, f6ff289 and 970db1f
     - ``runs/release_1_0.rst``
   * - revision B sign-off
     - ``signoff run --record`` on revision B's slice (SIGNOFF PASS) and top
       (SIGNOFF OPEN, drop check), then ``make revb-ir-flat``
     - commits 73ea560 and 23eedec (slice run at c0d9b3d, top run at 23eedec)
     - Cluster atom buffer: revision B, section Sign-off
   * - second release run
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout: all
       four levels at the release bars, revision A's slice run killed by the
       machine's memory limit and repeated; revision B's slice SIGNOFF PASS,
       revision B's top SIGNOFF FAIL on the drop check alone, with the same
       figures as the revision B sign-off runs
     - commit ee4d428, the layouts of d2033d8, c0d9b3d and 23eedec
     - ``runs/release_1_0_second.rst``


Pins and budgets
----------------

Pins are placed by ``flow/floorplan.py``, each interface centred on the arm
that it serves, except ``rst_n``, and the five outputs that ``rst_n`` gates
lead the rows of the west and east edges at the south end of the arm. The
positions below are pin centres along the edge, measured from the die's
south-west corner, and were read from the top's abstract in the hand-off
views, whose floorplan is that of the sign-off layouts. Pins take every second
track, and a west-edge pin alternates between M4 and M6 so that the 1,028
integrator pins stay within the horizontal arm.

A budget is the time that the chip has outside the block. It counts from the
mean clock arrival at the block's registers at each corner, not from the
``clk`` pin, so the block's own insertion delay is already accounted for
inside it. For example, an input of ``int_in_data`` may reach its pin up to
380 ps after that mean arrival, and must not change before it. Every input is
constrained with ``-max`` at the budget and ``-min`` at 0, driven by a
``BUFx4_ASAP7_75t_L``, and every output loaded with 10 fF. Sign-off holds the
constraints to the same figures through its port entries (for example
``input_ns = [0.0, 0.380]`` on ``int_in_*``), ``rst_n`` in the functional mode
to at least a fifth of the period (``input_pct = [0.0, 20.0]``), and every
other port to at least half of its clock's period outside. In scan shift every
port instead has half the 10 ns shift period (5 ns), from the mean arrival of
its own clock.

The hand-off constraints are written from the routed database, so each port
delay there counts from the clock pin of one register near the mean arrival
(``-reference_pin``), picked with the SS views. For example,
``int_in_data[51]`` counts from the register ``u_link_0.slice_cfg_x_lo[3]``
in revision A and from ``u_link_2.slice_rho_in_data[10]`` in revision B
(hand-off views written at the commit of the sign-off runs).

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
   * - ``int_in_ready``, ``int_out_valid``
     - out
     - 1, 1
     - M4, M6
     - 190.19, 190.29
     - 380 / 0 ps output delay
   * - ``int_in_valid``, ``int_in_data``
     - in
     - 1, 512
     - M4, M6
     - 191.34 to 224.08
     - 380 / 0 ps input delay
   * - ``int_out_data``
     - out
     - 512
     - M4, M6
     - 225.17 to 257.94 (with ``int_out_ready``)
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
   * - ``rtr_in_credit``, ``rtr_out_valid``, ``rtr_out_up``
     - out
     - 1, 1, 1
     - M6
     - 189.84, 189.97, 190.10
     - 475 / 0 ps output delay
   * - ``rtr_in_valid``, ``rtr_in_last``, ``rtr_in_data``, ``rtr_in_up``
     - in
     - 1, 1, 256, 1
     - M6
     - 191.18 to 224.21
     - 475 / 0 ps input delay
   * - ``rtr_out_last``, ``rtr_out_data``
     - out
     - 1, 256
     - M6
     - 225.36 to 258.26 (with ``rtr_out_credit``)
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

Across a link drop the router must keep the rules of the specification's
section on router links, since the block relies on them to lose no move. It
drops every flit on ``rtr_out_`` and every pulse on ``rtr_in_credit`` that it
samples while its own ``rtr_in_up`` is low, holds ``rtr_in_up`` low for at
least two cycles, keeps each packet that it sends to a node until that node
has taken its last flit and sends it whole again after a drop, and drops a
packet that a drop cut at its own input. The block does the same for its
outbound packets.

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
     - 200.02 to 265.55
     - 430 / 0 ps output delay

Clocks, resets, ring and scan, south edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These pins lie on M7 at the south edge. ``clk`` and the ring pins stand just
west of the vertical arm, over the south-west slice, and the scan pins and the
force bus follow them eastward. ``rst_n`` stands alone over the south-east
slice, since it gates the five link outputs at the south end of the
horizontal arm within the cycle (see Resets): its budget leaves about 180 ps
from the pin to the router outputs and 280 ps to the integrator outputs,
once the clock's derates on the mean arrival are counted, and the pin there
is about 280 um from the first and 550 um from the second.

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
     - 184.21
     - clock, 0.952 ns
   * - ``rst_n``
     - in
     - 1
     - 360.02
     - 190.4 / 0 ps input delay (a fifth of the core period), from a
       register of the chip's reset tree beside the pin
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in``
     - in
     - 1, 1, 8
     - 185.36 to 187.54 (with ``ring_out``)
     - ``ring_clk`` 10 ns; inputs 5 / 0 ns from ``ring_clk``
   * - ``ring_out``
     - out
     - 8
     - in the same group
     - 5 / 0 ns output delay from ``ring_clk``
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 40
     - 188.69 to 198.93 (with ``scan_out``)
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
network slew come from the slice targets run over the 19,170 clock pins of
its registers and SRAMs. The mean arrival and the spread of its 1,662 port
registers come from the clock check of the slice sign-off run. Both runs are
of commit d2033d8.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay (ps)
     - skew (ps)
     - mean arrival (ps)
     - port registers from the mean (ps)
     - clock network slew (ps)
   * - SS
     - 358.0 to 395.2
     - 37.3
     - 375.7
     - 11.8
     - 61.2
   * - TT
     - 270.9 to 300.6
     - 29.7
     - 283.5
     - 10.4
     - 43.2
   * - FF
     - 220.2 to 246.3
     - 26.1
     - 230.6
     - 10.1
     - 38.7

Sign-off's own clock check reads a skew of 37.2 ps at SS. It holds the port
registers within 47.6 ps (5 % of the period) of the mean and the clock-pin
slew at TT within 60 ps, and reads 43.2 ps there. The constraints set no
limit on clock-path slew. With this tree the slice meets setup by +41.1 ps
at SS and hold by +10.1 ps at FF (slice sign-off).

The top's trees are measured from the block's clock pins. Insertion delay,
skew and network slew come from the top targets run of commit d2033d8 over
the top's own 24,325 ``clk`` and 61 ``ring_clk`` registers. The mean arrival
and the spread of the port registers come from the clock check of the top
sign-off run of commit 4b5fbfc, on the same layouts.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion delay (ps)
     - skew (ps)
     - mean arrival (ps)
     - port registers from the mean (ps)
     - clock network slew (ps)
   * - ``clk``, SS
     - 542.3 to 564.3
     - 22.0
     - 549.9
     - 12.6
     - 80.0
   * - ``clk``, TT
     - 403.0 to 418.6
     - 15.6
     - 408.7
     - 8.7
     - 68.9
   * - ``clk``, FF
     - 321.7 to 337.7
     - 16.0
     - 328.5
     - 8.2
     - 64.9
   * - ``ring_clk``, SS
     - 77.9 to 78.9
     - 1.0
     - 78.5
     - 0.6
     - as ``clk``
   * - ``ring_clk``, TT
     - 56.9 to 57.9
     - 1.0
     - 57.5
     - 0.5
     - as ``clk``
   * - ``ring_clk``, FF
     - 44.8 to 46.0
     - 1.2
     - 45.4
     - 0.6
     - as ``clk``

The network slew is read over both trees together. Sign-off's own clock
check reads a skew of 22.1 ps at SS. It holds the 3,851 ``clk`` port
registers within 47.6 ps of the mean and the 61 ``ring_clk`` ones within
0.5 ns, and reads a clock-pin slew of 41.3 ps at TT. With these trees the top
meets setup by +40.3 ps at SS and hold by +12.9 ps at FF, with the slices read
through their timing views (top sign-off).

The flat checks time the top's netlist with four copies of the slice's, each
with its own parasitics. On the layouts of commit d2033d8, over all 101,005
registers ``clk`` arrives at 525.4 to 564.3 ps at SS (skew 38.9 ps) and at
321.7 to 354.3 ps at FF (skew 32.6 ps). Flat, setup is met by +36.7 ps at SS
and +148.0 ps at FF, and hold by +26.5 ps at SS and +10.0 ps at FF. The worst
setup path at SS lies in the lane of ``u_slice_2``, on the same kind of path
as the slice's own worst (+41.1 ps). On the layouts before these,
``runs/flat_hold.rst`` traced such a difference to delay that the flat
session's timer adds for inputs that switch together and sign-off's timer
does not. It has not been traced again on these layouts.

On the reset-gated layouts of commit ea92666 (``make flat-timing``, 563,460
cells), flat setup is met by +5.3 ps at SS and +107.8 ps at FF, and hold by
+22.4 ps at SS and +10.0 ps at FF. The worst setup path at SS runs from
``rst_n`` through its gate to ``int_out_valid``, with both port budgets
counted from the clock arrival of one register of the top. Sign-off of the
top alone reads setup +26.1 ps at SS, hold +13.0 ps at FF, and a ``clk``
skew of 33.2 ps at a mean arrival of 537.9 ps at SS.

``ring_clk`` is the register ring's 100 MHz clock, asynchronous to ``clk``.
It clocks only the ring node at the south end of the spine, and the two
clocks meet only in the ring handshake. Its request and acknowledge are
levels that cross through two-flop synchronizers, and the held address,
data, direction and read value are stable for a whole handshake phase when the
far side takes them. The constraints bound every path between the clocks by
one core period (0.952 ns, ``set_max_delay -ignore_clock_latency``) and cut
hold between them. Sign-off's crossing check of the top sign-off run finds
the two synchronized levels and 185 qualified crossings, and no crossing that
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
     - every ``clk``-domain flop and the register values; the memories keep
       their contents, and the topology must be loaded again while the
       bond-type table may be used without being written again (interface
       specification, section Resets)
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 ``ring_clk`` cycles
     - the ring node only; the registers on the ``clk`` side keep their values

Either reset can be asserted alone. The block accepts and offers no transfer
at any ``clk`` edge at which ``rst_n`` is low: ``int_in_ready``,
``int_out_valid``, ``rtr_out_up``, ``rtr_out_valid`` and ``rtr_in_credit`` are
gated by the ``rst_n`` pin and are low at each such edge, the first one
included. A ring read that the block acknowledged
before a core reset returns the value read before the reset, because the
acknowledge and the read value hold until the ring side drops its request.
The minimum lengths and the behaviour of a ring access across either reset
are given in the interface specification, section Resets.

The reset X check (``make xcheck``, ``make revb-xcheck`` for revision B)
starts with every flop and memory unknown, holds each reset for its minimum
length and then checks the control outputs (``int_in_ready``,
``int_out_valid``, ``rtr_in_credit``, ``rtr_out_valid``, ``rtr_out_last``,
``rtr_out_up``, ``force_out_valid`` and ``ring_out``) every cycle of their
clock. Its traffic loads a topology and runs three position steps of its own
(written at run time by ``tests/xcheck/gen_xcheck.py`` from the case
generator and model), in which every slice starts and finishes clusters and
results of all four kinds leave with ``int_out_ready`` stalled 24 cycles in
64. Every result and router flit that leaves must be fully known as well. In
both revisions it found none unknown over 8,061 core cycles and 765 ring
cycles, with 72 clusters started and finished (18, 19, 18 and 17 by slice)
and 270 results (257 home, 7 moved, 2 departed, 4 arrived). The simulator
reads an unknown ``if`` or ``case`` condition as false, so a register left
without its reset can pass where such a condition hides it (scatter's place
valid bits and state were seen to), and ``force_out_data`` and ``scan_out``
are not checked.

The start-state check (``make xcheck-init``, ``make revb-xcheck-init``) runs
the same bench and traffic in two states from five start values of every
register and memory word that the RTL leaves unset (all zeros, all ones and
three pinned seeds) and requires the same trace of those outputs from each,
cycle by cycle. In both revisions the five traces are alike. It fails where a
copy of the RTL leaves scatter's place valid bits or state without reset,
which the X check passes, but passes where the result merge's turn pointer
is left without reset, which the X check fails, so both stay.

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
flops are already out of reset. The two-node testbench binds an assertion
into every slice that checks the slice's inputs in that cycle, and in its
run on the RTL of commit 79672a9 each of the eight slices reached that cycle
four times without a driven input (``runs/two_nodes.rst``).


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
     - 3,032 to 3,033, and 3,093 on bit 0, which holds the 61 ``ring_clk``
       flops and two lockup latches
     - shift test
   * - through a slice, bits 8 to 39
     - 2,397 to 2,398 (a top flop, the slice's 2,395 or 2,396, a top flop)
     - shift test
   * - a slice's own
     - 2,395 to 2,396, 19,163 registers in all
     - shift test; the register count also in the slice sign-off run

To shift, hold ``scan_en`` at 1 and run ``clk`` and ``ring_clk`` at 10 ns
(100 MHz) in phase. ``scan_en`` holds every clock gate open, and the top lets
the slices' scan inputs through only while it is high. Hold ``rst_n`` low
during shift, as the shift test does: every flop then takes its scan input,
the five link outputs gated by ``rst_n`` stay low, and the shift constraints
set ``rst_n`` to 0, because a path from the ``rst_n`` pin to one of those
outputs cannot meet two half-period budgets in the 10 ns shift period. The kit's scan flop
has only an inverted output, so a chain inverts once per flop, and a chain of
odd length returns its pattern inverted. Buffering on the chains adds
inverters only in pairs, so every traced chain has as many inversions as
flops, or an even number more. In functional mode ``scan_en`` must be held
at 0.

The shift test reads the final netlist of each level. It passed on the
repaired layouts (commit 36f2ee7), shifting 19,301 bits through the slice's 8
chains and 147,186 through the top's 40, where each slice is a stand-in with the chain lengths
and inversions traced in the slice's own netlist. Capture has been timed only
as functional mode, and no capture pattern has been simulated.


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
     - 0.39 % (2.71 mV) / 0.37 % (2.60 mV)
     - slice sign-off
   * - the top's own check, each slice fed at one node at its centre
     - 2.0 %
     - 3.53 % / 4.34 %
     - top sign-off, and the same in the top's run of d2033d8
   * - flat, both grids with every cell: the top's own cells
     - 2.0 %
     - 1.36 % / 1.41 %
     - flat checks
   * - flat, both grids with every cell: the worst slice SRAM
     - 3.0 % for both levels
     - 1.78 % / 1.80 %
     - flat checks

The top's own check feeds each slice's whole power (80.75 mW in the top
sign-off run) into one node at the slice's centre, while a slice draws its
current over all 35 straps of each rail. Its figure is listed in
``signoff/pending`` as a fault of the check, and the flat check stands in for
it. The flat check takes the power of every cell from the two sign-off runs
of commit d2033d8 (80.75 mW a slice and 80.98 mW for the top's own cells).
Its worst points are the bond SRAMs in the NE slice (VDD) and the SE slice
(VSS), at the die's east edge, and the bond-type table at the top.

In the top outline run, on the grid before the M6 pair through the slices'
middle rows was added, we split the drop at the same points by solving the
grid again with the layers above each part made near ideal. That run's flat
figures were within 0.06 % of those of commit d2033d8, and the split has not
been repeated on the present grid.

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
power planning, the block draws 404.0 mW at TT on the sustained workload (top
sign-off), of which each slice counts with the 80.75 mW of the slice sign-off
run.


Hand-off views
--------------

``make handoff`` writes the views of both levels and both revisions under
``build/handoff/``, in one folder for each revision and level. The set
described here was built from a clean checkout of commit ed8eefc. Revision
A's final DEFs of both levels, and the slice's abstract and timing views, are
byte for byte the files of the sign-off runs, and the GDS files differ from
them only in their date records.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.odb``
     - routed database
   * - ``LEVEL.def``, ``LEVEL.gds``
     - final layout
   * - ``LEVEL.v``
     - layout netlist
   * - ``LEVEL.lef``
     - abstract
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing view of each corner
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - parasitics of each corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, as read on the routed database
   * - ``cab_slice_pins.csv``
     - the slice's pin order, with edge, layer and place of each pin (slice
       only)

The timing views carry each level's clock insertion delay as clock-tree
paths. The clock figures in these notes come from the sign-off and targets
runs, not from the views.


Revision B
----------

Revision B adds a velocity correction in the field of each result that
revision A drives to zero (Cluster atom buffer: revision B). It is laid out
in revision A's floorplans with the same outline, pins, pin order and macro
places at both levels, so the pins, budgets, grid and bump map above hold for
it unchanged. The comparison of both revisions' final DEFs passes at both
levels, the hand-off abstracts of both revisions have the same pins, and the
top's configuration of revision B feeds the grid at the same bump points.

Revision B's slice has clock gates on its start positions and buffer places,
and after the repairs a routed ECO stage that closes setup on its SRAM nets;
its top has a routed ECO stage that repairs the scan enable tree's slew and
the hold of the router inputs. Both levels were run whole through sign-off on
the repaired layouts. The slice ended SIGNOFF PASS (commit f564353): it meets
setup by +28.7 ps at SS and hold by +11.1 ps at FF, its clock reaches the
registers at a mean of 391.8 ps at SS with a skew of 34.0 ps, it draws
80.7 mW on the workload, its drop is 0.41 %, and it fills 68.5 % of the free
core. Its whole run at commit 18fea70, on the same layout, ended SIGNOFF
PASS with the same figures.

The top was laid out again for the reset gates, with the pins of revision
A. Its whole sign-off run on that layout (commit 18fea70) ended SIGNOFF OPEN
on the drop check alone, which read 3.53 % and 4.33 % at the slices'
terminal nodes and is listed as a 'tool:' row as for revision A. It meets
setup by +76.5 ps at SS and hold by +9.8 ps at FF with revision B's slice
views, the paths from ``rst_n`` through the gates meet their budgets by
+81.4 ps at least, its clock reaches the top's registers at a mean of
628.3 ps at SS with a skew of 42.8 ps, and the block draws 405.4 mW on the
workload. The flat drop check on revision B's layouts with the power of
these two runs (``make revb-ir-flat``) reads at most 1.349 % (VDD) and
1.408 % (VSS) at the top's cells and 1.792 % in the slices, against 2 % and
3 %. Revision B's earlier layouts, and their runs in the
release runs, are described in the revision B page.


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

* The top has no SIGNOFF PASS. Its whole sign-off in the first release run
  (commit 1c37dec) ends SIGNOFF OPEN on the drop check alone, which is
  listed as a 'tool:' row in ``signoff/pending``, with the flat check
  standing in; at the release bars it ends SIGNOFF FAIL on that row alone,
  for both revisions. ``make targets-cab`` takes sign-off's drop figure and fails on
  it (4.335 % for the top against its share of 2.0 %, and 4.723 % for both
  levels together against 3.0 %, in the release run and again on revision
  A's reset-gated top at commit ea92666; revision B's reset-gated top at
  18fea70: 4.334 % and 4.739 %), and its other three items pass.
* Moves between nodes (packet kinds on the router links and the ``NODE``
  register) are in the RTL from commit 1eebe43 on, and the ports did not
  change. The single-node testbench plays the other node, and the two-node
  testbench runs two copies of the block together through a router model
  (``make two-nodes``, in CI).
* The prover's search on the slice's engine unit does not repeat from run
  to run: it decided 21 of the last 22 runs and left one open at its budget
  (``runs/equivalence_by_unit.rst``), so the engine stays out of CI. The
  slice's layout netlist is proved against its units kept apart in
  synthesis, and every other unit against its RTL.
* No capture pattern has been simulated.
* The tops of both revisions need a routed ECO stage ahead of their final
  stage, since the flow's repairs do not see the scan enable tree's slew or
  the port budgets as sign-off counts them. Revision A's slice has the same
  blind spot and passes sign-off without one, on its margin.
