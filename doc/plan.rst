Cluster atom buffer: plan
=========================

The cluster atom buffer applies bond-length constraints (SHAKE) to the atoms of
one node tile of the molecular-dynamics accelerator. Each tile has one buffer,
built as four copies of the partition ``cab_slice`` around a cross-shaped
spine that holds the top's own logic. It is implemented in ASAP7 for
1.05 GHz (0.952 ns) at the SS corner (0.63 V, 100 C). What is seen at the
ports and registers is in the interface specification; this page explains how
the design meets its targets, and derives its sizes and margins.

Revision A is built and signed off first. Revision B adds velocity
correction (a net-displacement accumulator per working-set atom, sent as the
96-bit field of each result) in the same outlines, pins, macro places and lane
count. The slice's port list is revision B's from the start, so revision B
changes no pin.


Data flow
---------

A step starts when the integrator sends the positions of all 2048 home
entries, four records a beat. Beat ``k`` goes to slice ``k mod 4``, so the
four slices fill in parallel and each current-position bank is busy with loads
for half of its cycles at most. Inside a slice the data moves as follows.

#. Ingress writes each record into a current-position bank (even entries in
   bank 0, odd in bank 1), marks the entry loaded, or passes an atom that is in
   no cluster straight on as a result.
#. The scheduler picks a descriptor whose atoms are all loaded and a lane with
   a free staging buffer.
#. Gather reads the descriptor, the current and reference records and the
   bond entries into that lane's staging buffer.
#. The engine of the lane takes the staged cluster into one of its four slot
   groups at the turnover cycle, and iterates it.
#. When an iteration is the last, the engine hands the final positions to
   scatter, which writes them back as the next step's reference positions and
   sends the results to the dispatcher.

The dispatcher at the top merges the four result streams into the outgoing
integrator link, two results a beat. Clusters that leave their slice's region
are moved between slices, or to the node router, by the rehoming logic.


Lane loop and throughput
------------------------

A lane retires one bond correction a cycle. Its loop, from the working-set
read through the lane and the accumulate back to the working set, has ten
stages:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S1
     - working-set read and operand select
   * - S2
     - bond vector and reference vector (saturated differences)
   * - S3, S4
     - squares, dot product, error and tolerance test
   * - S5, S6
     - normalisation, reciprocal table and one Newton step
   * - S7
     - correction scale
   * - S8, S9
     - corrections for both atoms
   * - S10
     - accumulate into the slots

A lane issues in four windows of three cycles, one window for each group of
four slots. Bond ``b`` of a group issues in cycle ``b`` of its window and its
correction reaches the accumulate in cycle ``b + 9``. The three bonds of a
methyl group all correct the carbon, so the carbon is complete at the end of
cycle 11 and is read again in cycle 12. The loop is therefore exactly
10 stages plus 2 issue cycles, and no stage may be added: an eleventh stage
would cost a cycle every round. Long paths are cut by moving logic between
stages.

The iteration that ends a cluster is known before its first correction reaches
the accumulate (the cap is known in advance, and the tolerance test is done by
S4). Its sums go to scatter, and the next cluster is written into the group in
the cycle of the last accumulate, so a group turns over without a lost cycle.

For the sustained workload (four-atom, three-bond clusters, six iterations) a
cluster stays in its group for 6 x 12 = 72 cycles. A lane holds four clusters,
so it retires one every 18 cycles, and a two-lane slice one every 9 cycles.
Four slices retire 4000 / 9 = 444 clusters per 1000 cycles, which is the
locked goal. The figure is exactly the lane limit, so every port on the way
must keep up:

.. list-table::
   :header-rows: 1

   * - resource
     - capacity
     - load on the workload
   * - ``int_in_``
     - 4 records a cycle
     - 4 x 4 / 9 = 1.78 records a cycle
   * - ``int_out_``
     - 2 results a cycle
     - 1.78 results a cycle (89 %)
   * - ``dsp_in_`` of a slice
     - 4 credits over a 6-cycle round trip, 0.67 beats a cycle
     - 1 / 9 beats a cycle
   * - ``res_out_`` of a slice
     - 0.67 results a cycle (same credit loop)
     - 4 / 9 results a cycle
   * - current-position bank
     - 1 access a cycle
     - 2 writes and 2 reads per 9 cycles (44 %)
   * - reference bank
     - 1 access a cycle
     - 2 writes and 2 reads per 9 cycles (44 %)
   * - bond bank
     - 1 access a cycle
     - 2 reads per 9 cycles (22 %)

A step of the workload needs 128 x 9 = 1152 cycles of lane time in each slice,
and the integrator can deliver it in 512 cycles, so the link is throttled by
the loaded-entry rule: a load waits until the previous step's cluster has
gathered the entry.


Sizes
-----

The first synthesis replaces these estimates. A lane with its working set is
about 28,000 cells (removing one takes about 40 % off a slice), and ingress,
scheduler, gather, scatter and rehoming about 14,000, so a two-lane slice is
about 70,000 cells and 11,000 um2 of cells. The top's own logic is about
30,000 cells. The whole block is about 310,000 cells with 31 SRAMs.

.. list-table::
   :header-rows: 1

   * - level
     - SRAMs
     - SRAM area
   * - slice
     - four ``fakeram_256x128`` (16.72 x 84 um), three ``fakeram_256x64``
       (16.72 x 42 um)
     - 7,725 um2
   * - top
     - two ``fakeram7_256x256`` (33.25 x 84 um), one ``fakeram_256x64``
     - 6,290 um2

Slice core, as first planned: the logic needs 11,000 / 0.61 = 18,000 um2 of
free core at 61 %, and with the SRAMs 25,760 um2, or about 160 x 160 um.
Revision B adds about 8 % of logic, 11,900 um2, which is 66 % of the same free
area.

Slice core, as built: the one-lane slice synthesizes to about 100,000 cells
and places 16,700 um2 of cells with its scan flops and port buffers.
Revision B's trial adds 19 %, not 8 %, and placed 19,812 um2 of cells in a
first outline sized for revision A at 61 % (75.8 % there, and its detailed
route did not close). Revision B must keep revision A's outline, so the
outline is sized for revision B: 19,812 / 0.66 = 30,018 um2 of free core, and
with the SRAMs 37,743 um2. Snapped to the site and row grid, the core is
194.6 x 195.5 um and the slice 196.8 x 197.6 um with its 1.08 um margin.
Revision A then starts near 55 % rather than 61 %. The outline is drawn from
the macro arrangement below and checked against these figures.

Die: two slices and a 70 um spine arm side by side give 2 x 196.8 + 70 =
464 um in each direction. The arms are 70 um rather than the first plan's
40 um, because the top's own logic is over twice its estimate and narrower
arms left the centre of the cross at three times its routing capacity.


Floorplan
---------

The slice is drawn in its north-west orientation: its outer edges face west
and north, and its spine edges east and south. The other three slices are
mirror images (NE MY, SW MX, SE R180), so every slice faces the spine with the
same two edges. All macros keep their native orientation, so their M4 pins lie
on their west edges.

.. code-block:: text

       north (outer edge)
     +--------------------------------------------+
     | cur0 | cur1 | ref0 | ref1 |                |
     |      |      |      |      |                |
     +------+------+------+------+                |
     | bond0 |                                     |
     | bond1 |   ingress, gather, scatter          |
     | desc  |                                     |
     |-------+      lane 0 bank | lane 1 bank      |
     |                 lanes                       |
     |                              slice ports -->|
     +--------------------------------------------+
       south (spine edge)                 east (spine edge)

The four position SRAMs stand along the north edge, each with a channel of at
most 12 um in front of its pin edge towards ingress and gather. The three
256x64 SRAMs stand in a column flush with the west edge. The two lane banks
and their lanes sit side by side in the centre, with ingress, gather and
scatter between them and the SRAMs. The slice ports lie on the east and south
edges near the inner corner, where the spine's buses arrive.

The top's horizontal arm (about 40 um) carries the integrator links in its
west half and the router links in its east half, with the dispatcher west of
the centre and the rehoming crossbar at the centre. The vertical arm holds
the two transit buffers north and south of the centre, the bond-type table
north of the north buffer, the two force-return stages at its two ends and the
register block at its south end. The 512-bit buses that do not fit in the spine
run on M6 and M7 over the slices, which route only up to M5.


Clocks
------

``clk`` enters at the south edge and runs up the vertical arm to the centre,
where a balanced tree feeds the four slice clock pins at their inner corners
and the top's own sinks. The top's sinks are delayed to match the slices'
insertion delay from their timing views. Inside a slice the tree starts at
its clock pin, and the SRAM clock pins hang on the register tree, so that the
macros are clocked with the flops that talk to them. ``ring_clk`` is local to
the ring node at the south end of the spine.

Every crossing between ``ring_clk`` and ``clk`` is a level of the four-phase
handshake through a two-flop synchronizer, or data held stable while its
level is asserted, and is bounded by one core period.

Clock gates (the kit's integrated clock gate, with ``scan_en`` as test enable)
stop each lane's engine while it holds no cluster.


Slice boundary budgets
----------------------

Every slice port is a flop next to its pin on both sides of the boundary. A
crossing therefore holds one clock-to-output, the wire across the spine and one
setup. The constraints give the outside of the slice 300 ps on each side
(input and output delay), which leaves the pin flop's own path well inside
the rest of the period.


Port budgets
------------

The chip's side of each port of ``cab`` is a budget outside the block,
counted from the mean clock arrival at the block's registers: 380 ps on the
integrator links, 475 ps on the router links, 430 ps on the force-return
pass-through, and 190 ps (a fifth of the period, a register of the chip's
reset tree beside the pin) on ``rst_n``. Each port's path starts or ends
at a register next to its pin, but ``rst_n`` also closes the five link outputs that
carry a transfer (``int_in_ready``, ``int_out_valid``, ``rtr_in_credit``,
``rtr_out_valid``, ``rtr_out_up``) within the cycle, so its path through
the block to those pins has 952 - 30 (clock uncertainty) - 190 - 475 =
257 ps to the router outputs on the east edge and 952 - 30 - 190 - 380 =
352 ps to the integrator outputs on the west edge, for up to 400 um of
buffered wire (about 100 ps at SS). The ``rst_n`` pin therefore stands on
the south edge over the south-east slice, and the five outputs at the south
end of their rows.


Power
-----

A slice has M1 and M2 rails and M5 straps, which are its supply pins. The top
has its own rails in the spine, M6 and M7 straps that reach the slices' M5, and
M8 and M9 straps fed from a bump array over the block. The static drop limit
of 3 % is shared out: 1.0 % in a slice and 2.0 % at the top, since the drops of
the two levels add. Each SRAM is counted at 3 mW (256x128), 2 mW (256x64) or
6 mW (256x256), which gives 18 mW of SRAM power in a slice and 14 mW at the
top.

Cells are LVT, with SLVT on at most 35 % of cells.


Test
----

Every flop is a scan flop with a synchronous reset. Chains are stitched by
location after global placement: eight in each slice and eight in the top,
with lockup latches where a chain changes clock, and no chain ending on a
synchronizer's first stage. In scan shift mode every clock runs at 10 ns and
``scan_en`` is 1.


Moves between nodes
-------------------

The specification's section on moves between nodes replaces the old rule, in
which a packet from the router asked for entries only once it had reached the
destination and then waited there. Most of the change lies in the top, but
the slice needs three changes of behaviour, with its pins as they are:

* Before it asks for a router destination, scatter sends a copy of the
  cluster's packet, marked in its descriptor word. The top has only
  ``rsv_req_count`` at that time, while the router needs atom 0's position to
  route the request and the answer must name atom 0's global id.
* While a router request is out, scatter sets its cluster aside and serves the
  clusters behind it (see below).
* The slice takes a release packet on ``rho_in_`` (three flits, flit 0 marked
  like the copy, with the reservation's descriptor and entries), which clears
  the reservation's taken entries and descriptor without writing the
  memories. Today only a landing packet ends a reservation, and a cancel or a
  takeover with another ``natoms`` must give one back.

The units change as follows.

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - ``cab_reservation``
     - one remote requester per slice (idle, waiting or cancelling, tag, a
       12-bit timer, the held outbound place, and the copy's atom 0 record and
       descriptor bits 0 to 40, kept until the requester is idle again); a
       router request served only once its copy has been taken, each request
       using up one copy; eight live reservations for other nodes' requesters,
       looked up by node and slice; request, answer, cancel and done packets;
       every request refused while ``CTRL.rehome_en`` is 0; the takeover rule;
       live reservations of a slice ended by its slice clear; an answer taken
       in the timeout's cycle wins; release packets to a slice
   * - ``cab_rehome_top``
     - copy packets from the slices go to their requester, not the crossbar,
       and wait at the crossbar input while it is busy; moves leave with the
       header built from the kept bits, the kind and the grant's node; flit 0
       of an arriving move rewritten in bits 63 to 41 and 35 to 0
   * - ``cab_transit_buffer``
     - framing by the kind in each packet's first flit, one flit or three
   * - ``cab_router_link``
     - at a link drop the inbound buffer is drained in order by the
       reservation unit's inbound head, which delivers whole moves with a live
       reservation and drops every other packet; credits once it is empty;
       each outbound packet kept until the router has taken its last flit,
       and every packet that the router did not take whole sent again after
       a drop
   * - ``cab_crossbar``
     - a slice packet marked in bit 51 goes to its slice's requester, only
       while that requester is idle; no new packet starts to the outbound
       buffer while the reservation unit writes a one-flit packet there
   * - ``cab_regs``
     - the ``NODE`` register
   * - ``cab_scatter`` (slice)
     - the copy before a router request; a parked bit in each finished-cluster
       place, and the answer latched while another cluster is served
   * - ``cab_slice_rehome``, ``cab_entry_state`` (slice)
     - the release packet

The message model of the node still lets a router arrival ask for entries at
the inbound head. It is changed together with the RTL, so that a move arrives
with its reservation and only its delivery to the slice is left to check.

Scatter serves one finished cluster at a time, and a request for another
slice is answered within about ten cycles, so it waits for that answer. A
request for the router is answered only after a round trip to another node,
about 150 cycles and up to 4096 after a destination's reset. Scatter
therefore leaves that cluster in its place of the lane's finished-cluster
buffer, marks the place parked, and serves the lane's other place meanwhile.
The engine's credit for the parked place comes back only when the cluster
leaves. The slice has one request on ``rsv_`` at a time, so at most one
cluster is parked, and a cluster behind it that would move anywhere stays home
for that step and asks after its next result, as after a refusal. The answer
pulse is latched, and the parked cluster is served next once scatter is free.
No storage is added, since the cluster keeps the place that it already had.

With one place left, the lane still never waits for scatter at the workload.
Scatter needs about eight cycles for a cluster that stays home (one cycle
each to choose and test it, then four results on the credit link), and the
lane delivers one every 18 cycles. A lane whose clusters finish closer
together than that repeats an iteration marked last, as the specification's
result-space rule says, which costs 12 cycles of that group only while a
cluster is parked.

Throughput. The workload run keeps its steps back to back, which the
specification allows only with rehoming off. With rehoming off, scatter goes
from choosing a cluster straight to sending it, so the copy, the parking and
the top's new units are never entered. The figure of 222 clusters per 1,000
cycles is therefore kept by the same path as today, and the rehoming-off run
is its check. With rehoming on, the integrator sends a step only after every
result of the previous one, so a step's length is the lane time plus the fill
and the drain, and moves can lengthen it only through the last parked cluster
of the step. A slice's lane time is 128 x 18 = 2,304 cycles, and a router round
trip of 150 cycles at the end of a step raises it to at most 2,454, so the
four slices retire about 4 x 128 / 2,454 = 209 clusters per 1,000 cycles
before fill and drain. Without parking, every request stalled the slice after
its two finished places filled, which the review worked out as about 185. A
timeout after a destination's reset delays the end of that step by up to 4,096
cycles, once after each such reset.

The live reservations (eight of 81 bits: requester node and slice, tag, atom 0
id, slice, entries, descriptor and ``natoms``) come to 648 flops. Each of the
four requesters keeps about 186 bits (atom 0 record, descriptor bits 0 to 40,
tag, timer and state), 744 flops. With the held-place count and the inbound
head's control, the top gains about 1,450 flops, or about 4,500 cells with
their multiplexers, 6 % of the top's own 70,447. The slice gains the copy and
release paths and the parked bits, under 1,000 cells. The slice is signed off
at its present RTL, so the slice change needs a new slice run and the top's
runs that use its views.

The testbench cases, each checked against the model of the specification,
are:

.. list-table::
   :header-rows: 1

   * - case
     - what is checked
   * - move to a full node
     - two testbench nodes joined by a router model; the destination refuses,
       the cluster stays home with its results of kind home and its
       references, and asks again after its next result
   * - moves crossing between two nodes
     - both nodes full but one place each, requests crossing on the links;
       every cluster ends with exactly one home at each step boundary
   * - high node numbers
     - moves between nodes 9 and 3 and between 15 and 8, from slice 3 with tag
       1; each slice sees bits 41 to 51 of flit 0 at zero, writes the cluster
       and sends results of kind arrived; the router model checks every header
       field of each kind, the sender's node in answers and dones included
   * - copy behind a busy crossbar
     - a unit test of the rehoming top: a slice's copy held behind its move to
       a slice whose crossbar output is busy, and a refusal at once followed by
       a second request; each request carries its own cluster's atom 0
   * - parked cluster
     - rehoming on, router moves with a round trip of 150 cycles, a full
       destination and a second cluster for the router behind the parked one;
       the lane issues in every cycle while a cluster is parked, the second
       cluster stays home for the step, and the figure is printed
   * - requests during a topology load
     - a destination is reset, its link comes up, and requests arrive during
       its topology load; each is refused, and none is granted before
       ``CTRL.rehome_en`` is set
   * - reservation out across the source's reset
     - the source is reset with a request out, with the grant in its inbound
       buffer, and with the grant still in the router; the destination's
       reservation is released by a returned cancel or taken over by the next
       request, and no move lands twice
   * - slice clear with a live reservation
     - the reservation left by the source's reset, then a slice clear and
       reload at the destination, then the same requester asks again, once
       with the same ``natoms`` and once with another; the new grant takes
       free entries and the reloaded cluster keeps its own
   * - reservation out across the destination's reset
     - the request times out, the cancel is sent again until its done comes
       back, and the slice's next move to that node is served; atom 0 far from
       (0, 0), so the cancel reaches the node only by its kept record
   * - grant lost with the destination's reset
     - the destination is reset with its grant in the router and in the
       source's inbound buffer; the source sends results of kind departed and
       the move, the move is dropped, and the integrator model ends the step
       and loads the cluster again at the destination
   * - stale grant after a timeout
     - the model's counterexample: a request times out, the slice asks for
       another cluster and then for the first again, and the late grant is
       dropped, so no move lands without a reservation
   * - grant in the timeout's cycle
     - the grant at the inbound head one cycle before, in, and one cycle after
       the cycle in which the count reaches 4096; the slice gets exactly one
       answer and exactly one packet uses the held place
   * - stale answers after a reset
     - the counterexamples with tags that start at 0 again: a stale refusal,
       a stale grant returned as a cancel, and rehoming enabled again only at
       a quiet step boundary
   * - takeover
     - a requester asks again while it holds a live reservation, once with the
       same ``natoms`` (same entries granted) and once with another (release
       packet, then a new reservation)
   * - cancel of another cluster's reservation
     - a returned cancel for an old cluster does not release the reservation
       that the next cluster's request took over
   * - link drop with moves inside
     - the router drops the link while the inbound buffer holds a request, a
       whole move with a live reservation and a cut move; the whole move lands
       with results of kind arrived, the rest is dropped, and credits return
       only once the buffer is empty
   * - outbound room
     - the outbound buffer filled with held places and moves; requests wait
       at the inbound head, and no buffer overflows
   * - table full
     - nine requesters from the router model; the ninth is refused
