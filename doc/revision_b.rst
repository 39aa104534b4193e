Cluster atom buffer: revision B
===============================

Revision B adds RATTLE-style velocity correction. The constraint iterations
of a step move every cluster atom by some net displacement, and the
integrator must correct the atom's velocity by that displacement divided by
the time step. Each working-set slot therefore keeps the position at which its
atom was loaded, and scatter sends the difference between the final and the
loaded position, multiplied by the inverse time step, in the 96-bit field of
the atom's result that revision A drives to zero.

The ports, the pin order, the register map, the result order and every
behaviour in the interface specification stay as they are, so revision B is
built in revision A's outlines, pins, macro places and lane count. Inside the
slice, scatter needs more cycles for a cluster than in revision A (see
Timing). Revision B is kept as a patch on revision A's RTL, testbench, model
and case generator (see ``eco/``).


Field format
------------

A result is ``{field[95:0], record[127:0]}`` as in revision A. The field holds
one velocity correction per component:

.. list-table::
   :header-rows: 1

   * - result bits
     - field bits
     - content
   * - ``[159:128]``
     - ``[31:0]``
     - ``vx``, signed, 1 LSB = 2^-16 length unit per time unit
   * - ``[191:160]``
     - ``[63:32]``
     - ``vy``, same format
   * - ``[223:192]``
     - ``[95:64]``
     - ``vz``, same format

For each component ``c``, with ``D_c`` the atom's net displacement in
position LSB (see below):

.. code-block:: text

   v_c = sat_32((D_c * INV_DT) >>> 16)

``INV_DT`` is the register of that name, read as an unsigned number with 16
fraction bits (1 LSB = 2^-16 per time unit). The product is exact, the shift
rounds towards minus infinity, and ``sat_32`` clamps to the signed 32-bit
range. The length unit is that of the positions, and the time unit is the one
in which the integrator states its time step.

For example, with a time step of 0.002 time units the integrator writes
``INV_DT = 500 * 2^16 = 32'h01F4_0000``. An atom that the constraints moved
by ``D_x = 1000`` LSB (0.0153 length units) gets ``vx = 500,000`` LSB, which
is 7.63 length units per time unit.

Which results carry a field:

.. list-table::
   :header-rows: 1

   * - result
     - field
   * - kind home, for an atom of a cluster
     - the atom's velocity correction
   * - kind moved or departed
     - the atom's velocity correction (the step's iterations ran in this
       slice before the cluster left)
   * - kind arrived
     - zero (the record is a reference position, and no iteration ran)
   * - kind home, for an atom passed on unchanged (in no cluster, or not
       constrained in this step)
     - zero

In the first step after a descriptor write, the cluster's current positions
serve as references, and the field is formed from that step's corrections as
usual.

Scatter takes ``INV_DT`` once for each cluster, in the cycle in which it takes
the cluster from its buffer, and every field of that cluster uses that value.
A cluster that parks while it asks another node for a place is taken again
once the answer is there, and its fields use the value of that second take.
``INV_DT`` may be written during traffic, and which clusters see the new value
first is not specified.

The integrator owners have not approved this format yet. Both widths are
parameters of ``cab_slice``: ``DISP_W`` (the displacement) and
``INV_DT_FRAC`` (the fraction bits of ``INV_DT``, 16 here). The multiplier
splits ``INV_DT`` at bit 16 whatever ``INV_DT_FRAC`` is, so a new fraction
count changes only the final shift.


Net displacement
----------------

When gather writes a slot group, each slot also keeps the low ``DISP_W = 31``
bits of every component of the position that it loads (the start position).
When the group finishes, scatter takes the final positions and the start
positions into the same buffer entry, and forms each component's displacement
as a 31-bit difference:

.. code-block:: text

   D_c = signed_31((final_c - start_c) mod 2^31)

No sum is kept. A dropped iteration (one marked last while no result space was
free) changes no position, and its repeat changes it once, so ``D_c`` is the
sum of the corrections that the step applied to the atom.

Largest displacement
~~~~~~~~~~~~~~~~~~~~

The width follows from the largest net displacement that one step can give,
not from the 32-bit components of the field. The figures are those of the
constraint arithmetic and the register map in the interface specification.

#. One bond corrects one component of an atom by ``(k * r_c) >>> 22``, where
   ``k`` is ``ka`` or ``kb`` (``sat_24``, so ``|k| <= 2^23``) and ``r_c`` is a
   reference difference (``sat_20``, so ``|r_c| <= 2^19``). Hence
   ``|da_c|, |db_c| <= 2^42 / 2^22 = 2^20`` LSB, or 16 length units. The
   extreme is reached: ``k = -2^23`` with ``r_c = -2^19`` gives exactly
   ``2^20``.
#. A cluster has at most three bonds, so one iteration corrects an atom at
   most three times (the carbon of a methyl group), by at most
   ``3 * 2^20`` LSB.
#. ``CAP`` is an 8-bit register, and an iteration is the last once its number
   reaches ``CAP`` (``CAP = 0`` counts as one). A cluster's count never passes
   255, even when ``CAP`` is lowered below it during the run, because the next
   decision then ends the run. A step therefore applies at most 255
   iterations.
#. ``|D_c| <= 255 * 3 * 2^20 = 802,160,640 < 2^30`` LSB (12,240 length units).

A signed 31-bit number holds every such ``D_c``, and 31 bits of difference
are enough because ``|D_c| < 2^30``: the difference modulo ``2^31`` has only
one value in the signed range, which is the true displacement. This holds even
where the 32-bit position wraps. For example, a start x of ``32'h7FF0_0000``
moved by ``+802,160,640`` ends at ``32'hAFC0_0000`` (negative as a 32-bit
position), and the 31-bit difference still gives ``+802,160,640``.

No register setting or input that the interface specification allows can take
a step past this bound, so the displacement needs no saturation and no status
bit. A narrower ``DISP_W`` would cover the reset value of ``CAP`` (8
iterations stay below ``2^25``, so 26 bits would do), but it would then have
to clamp and report the displacements of a larger cap, which costs logic and
gives a wrong field for a legal setting. We keep 31 bits. A change that
allowed more iterations, bonds or larger corrections must widen ``DISP_W`` to
match.

Storage
~~~~~~~

A slot needs 93 bits against 96 for the field, a lane's 16 slots 1,488, and
scatter's two buffer entries another 744. These 2,232 flops are the largest
part of revision B. Unlike the sums that they replace, they take nothing from
the accumulate: no adder, no select of the corrected slot and no bypass to the
result port.

The start positions of a slot group change only when gather loads the group,
and a place of scatter's buffer only when a cluster fills it. Each group and
each place therefore has its own clock gate (the kit's integrated clock gate,
with ``scan_en`` as its test enable), which is open in reset as well, so the
flops behind it need no load-enable mux. Their synchronous reset clears the
data once, ahead of the gate's flops, rather than at every flop. In scatter
this covers the whole place (final and start positions, context and capped
bit), since revision A's part of it changes on the same fill. In synthesis
this took revision B's slice from 110,790 cells (16,031 um2) to 105,596 cells
(15,547 um2), against 99,912 (14,403 um2) for revision A. The reference
positions of the working set, which also change only on a load, keep revision
A's form: behind their own gates they saved another 202 um2, but the placer
then drew their logic west of the reference SRAMs, whose pins face east, and
the router left five shorts at those pins (``runs/revision_b_area.rst``).


Timing
------

The start positions sit beside the slots' positions in the working set, and
nothing in the lane reads them, so the 12-cycle iteration loop is unchanged.
When a group turns over, scatter takes its start positions into the same
buffer entry as its final positions.

Scatter forms the fields with one multiplier, one component a cycle. In the
cycle in which scatter takes a cluster, the x component of atom 0 enters,
then its y and z, then atom 1 and so on, whatever the rehoming decision. Each
component takes three stages: the 31-bit difference, the two halves of the
product (the inverse time step split at bit 16), and the sum, shift and clamp
into one 96-bit field register, which holds the field of the next result. A
result leaves once its three components are in that register. Scatter thus
serves a cluster that stays home in ``3 * natoms + 4`` cycles without
back-pressure (16 for four atoms, against ``natoms + 2`` in revision A).

The multiplier reads the final positions through scatter's own select of
the cluster in service, which the patch also points at the cluster being
taken while scatter is idle. Revision A uses that select only outside the
idle state, so one 384-bit read of the buffer serves both. A second read for
the multiplier alone cost 2,566 cells (140 um2) in synthesis.

With one lane at the workload (four atoms, three bonds, six iterations), the
lane finishes a cluster every 18 cycles, so scatter keeps up and the workload
figure stays at 222 clusters per 1,000 cycles. A lane with four busy groups
finishes a cluster every ``3 * iterations`` cycles, so scatter becomes the
limit for clusters that finish in five iterations or fewer. Scatter then
serves a four-atom cluster every 16 cycles, but with steps back to back the
lanes run dry at the start of every second step, because that step's loads
are still waiting on ``int_in_`` when the step before ends. There each lane
is empty for 119 to 135 cycles and each slice's results stop for 168 to 192
cycles. Over steps 2 to 23 of 24 the node then retires 240.8, 240.2 and 239.5
four-atom clusters per 1,000 cycles at two, three and four iterations (every
16 cycles would give 250), and 250.0 at five. Revision A's two-lane slice
retires a workload cluster every 9 cycles, but revision B's one multiplier
does not keep up with two lanes: with steps back to back a two-lane revision
B slice retires a workload cluster every 17.0 cycles over steps 2 to 23
(17.2 over steps 2 to 11), and three multipliers (one for each component)
would be needed to match revision A. These rates come from the simulations
of revision B's RTL in ``runs/revision_b_rates.rst``.

When a result is refused at the result port, the components of the next atom
come out of the multiplier with nowhere to go. Scatter drops the first such
component, flushes the two stages behind it, and feeds the multiplier again
from that component, so only one field is ever held. The next result then
leaves up to three cycles later than it would have, and the fields are the
same whatever the back-pressure. While a moving cluster waits for its
reservation, the same replay repeats until its results may leave.

A cluster bound for another node sends its copy and then parks in its buffer
place, and scatter serves other clusters until the answer comes. Parking ends
the cluster's service as its last result does. At every service end the feed
and the field register start again from atom 0 and the multiplier is
flushed, because components can still be in its two stages then (a parked
cluster's replays). One left there would be taken into the next cluster's
field, and that cluster would then wait for good for a component that the
multiplier never delivers. When the answer is there, scatter takes the parked
cluster again and forms its fields from the start, so the departed (or
refused) results carry the same fields as any other.

A descriptor that breaks the rules of the interface specification gives
results that are not specified, but it must not stop the slice. Scatter feeds
only the atoms that ``natoms`` counts, so a cluster with ``natoms`` 0 feeds
nothing, not even in the cycle in which it is taken. Each component carries
its whole three-bit atom number through the multiplier, so a replay of a
cluster with ``natoms`` 5 to 7 starts again at the dropped atom, and nothing
is fed after the cluster's last result.

``INV_DT`` reaches the slice on ``cfg_inv_dt``, where a pin register captures
it, and scatter's own copy is taken as described under Field format.


Layout
------

Revision B is laid out in revision A's floorplan database of each level, so
its outline, rows, tracks, pins, SRAM and slice places, tap cells, placement
blockages and power grid are revision A's by construction. Nothing in the
stage places a pin or a macro, draws a grid or sizes an outline. The stage
takes two sessions of the router:

#. ``flow/eco_start.tcl`` reads revision A's ``1_floorplan.odb`` and takes out
   revision A's logic, which is every cell that the floorplan leaves unplaced,
   with the nets that reach no port. Port nets stay, because a port goes with
   its net. It writes what is left as ``0_start.def``, and lists the tap cells
   in ``0_start_cells.tcl``.
#. ``flow/eco_floorplan.tcl`` links revision B's netlist, reads the start as a
   floorplan DEF, creates the tap cells at their places and swaps the flops
   for scan flops. It stops if a macro or a signal pin was left without a
   place, or if a supply has no grid.

A floorplan DEF only places cells and ports that the linked netlist already
has. The tap cells are therefore created from the list, and the supply nets
and pins (``VDD``, ``VSS``) are created before the DEF is read, or the grid
and the supply pins would be dropped without an error. Revision A's
placement, clock tree and routing stages then run unchanged on the new
database.

At the top, revision B's RTL is revision A's, and so is the netlist. The top
still goes through the same stage on its own floorplan, with revision B's
slice views, because revision A's top database holds revision A's slice
abstract. The top must be routed around the obstructions of revision B's
slice and timed against its timing views, and the slice's pins are the same,
so no slice moves.

Each level then has a routed ECO stage of its own, and the final stage, the
views and the hand-off start from its database (``4_eco.odb``). At the top,
``flow/eco_repair.tcl`` sizes the drivers of the scan enable tree for slew
and mends hold on extracted wires. In the slice, ``flow/eco_setup.tcl`` calls
the routed repair a second time on the routed database, with the route
stage's margins. The route stage's routed repair aims its later rounds at
every endpoint with less in hand than its margin asks for, and where these
rounds gain too little it undoes them and ends. It can then leave long nets
unbuffered, in particular those into and out of the SRAMs, whose pins share
the 12 um channels beside each SRAM pair and whose wires go round the pairs.
The second call starts from the endpoints under the margin and gives those
nets repeaters. Revision A's levels take no ECO stage.

Two checks hold revision B to revision A's floorplan:

* ``make compare-layouts`` compares the final DEFs of both revisions of each
  level, pin by pin (shape, layer, place and edge order) and macro by macro.
* The sign-off configurations ``cab_slice_revb`` and ``cab_revb`` have a
  ``[frozen]`` table that keeps the outline, the pins, the pin order and the
  place of every cell of the start. The start is ``0_start.def`` rather than
  revision A's whole floorplan, because that database still holds revision
  A's unplaced logic, which the check would count as removed cells.

The configurations share revision A's locked limits and port budgets. The
slice's utilization (cell area over the core less the SRAMs, taps and fill
aside) is held to 66 % within 3 points, as revision A is held to 61 % within
3 points.

``make handoff`` builds the views of both revisions side by side under
``build/handoff/revision_a`` and ``build/handoff/revision_b``. Both revisions
have the same slice pin order, and ``cab_slice_pins.csv`` lists it for each.

Layout figures
~~~~~~~~~~~~~~

Both levels were laid out through this stage, starting from revision A's
current floorplan databases, with revision A's top netlist, at commit 73ea560
(the clock-gated start positions and buffer places). Figures are from the
flow's logs (SS, extracted wires at the final stage, hold over the SS and FF
corners). Utilization is cell area over the slice core less the SRAMs
(27,265.3 um2), taps and fill aside.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A slice
     - revision B slice
     - revision B top
   * - synthesized cells (cell area)
     - 99,912 (14,403 um2)
     - 105,596 (15,547 um2)
     - revision A's netlist
   * - utilization placed, routed
     - 60.9 %, 62.4 %
     - 65.8 %, 67.8 %
     -
   * - setup slack placed, final (ps)
     - +60.7, +30.3
     - +59.6, +32.4
     - final +26.1 (after the routed ECO)
   * - hold slack final (ps)
     - +10.7
     - +11.3
     - +13.6 (after the routed ECO)
   * - router markers, wiring faults
     - 0, 0
     - 0, 0
     - 0, 0

The addition is 1,144 um2 of synthesized cells (7.9 %). The 2,232 start
flops take about 815 um2 of it, the multiplier about 300 um2, and the field
register, feed and selects the rest, less what the gates of scatter's places
saved on revision A's part of them. Routing
adds 2.0 points against 1.5 for revision A, mostly resized cells and hold
buffers. Before the clock gates the slice routed at 70.0 % (110,790 cells,
16,031 um2), one point over the bound (``runs/revision_b_area.rst``). The
comparison of revision B's final DEFs with revision A's (``make
compare-layouts-cab_slice`` and ``compare-layouts-cab``) passes at both
levels: 1,705 and 2,677 pins and 7 macros at each level in the same places.

The slice was then laid out again, in the same floorplan, on the RTL that
flushes the multiplier at every service end (107,069 synthesized cells,
15,646.9 um2). Without its routed ECO stage the final stage reads 61
endpoints short of setup. The ECO adds 104 cells, 103 repeaters and a hold
buffer, and the comparison with revision A's DEF still passes.

.. list-table::
   :header-rows: 1

   * - figure
     - revision B slice, route stage alone
     - revision B slice, after the routed ECO
   * - setup slack final (ps)
     - -31.7
     - +24.7
   * - hold slack final (ps)
     - +11.2
     - +11.2
   * - routed cells, utilization
     - 123,089, 68.47 %
     - 123,193, 68.52 %
   * - router markers, wiring faults
     - 0, 0
     - 0, 0

Revision B's top has not been laid out on the views of this slice.

Verification
------------

The unit test (``tests/unit/revb``) checks the working set's positions and
displacements against a model under random corrections, drops and group
loads, and the extreme case above: 765 corrections of ``+2^20`` into one slot
loaded just below the positive wrap of the position, then of ``-2^20`` into
one loaded just above the negative wrap, which must give exactly
``+-802,160,640``. It checks every result of scatter, record and field,
against the formula of this page at inverse time steps of 1, 500.5, 0, the
largest value, a random one and 2, with displacements at and beyond the bound
set through the start positions, with random back-pressure (which makes
scatter replay fields), and with rehoming on so that clusters also leave as
moved. It then mixes 160 clusters, about one in three with ``natoms`` 0 or 5
to 7, whose results are not checked, with back-pressure and with rehoming
off and on, and every valid cluster's results must still come. It requires
that replays occurred, that nothing leaves the multiplier in the two cycles
after a flush, that the multiplier is empty whenever scatter is idle, that a
cluster feeds only its own atoms and nothing after its last result, and that
40 four-atom clusters back to back take at most 16 cycles each. The test runs
in two states and in four, where an unknown bit in a result or a start
position fails it. Two runs with a corrupted expectation must fail.

Revision B's top-level testbench is revision A's with four changes, all in
the patch: the model adds up every correction of an atom and forms its field
from that sum and ``INV_DT``, the case generator writes the field into each
expected result, the bench compares all 224 bits of every result and reads
its cases from the folder that ``+cases`` names, and the generator marks the
atoms of a descriptor that breaks the rules (bit 239 of an expected result),
whose results the bench then takes in any number and with any content. The
sum is kept independently of the RTL, which takes a difference of positions
instead, and the model stops if a sum passes the bound above. ``INV_DT`` is
written over the register ring like any other register. Every run sets it to
500.5 with its first topology load, and again after each core reset (which
clears it to zero), so every cluster result of every run carries a field
from the model.
``make revb-cases`` generates the cases into the patched copy
(``build/revb/tests/cases``), and they are not committed.

The runs are revision A's twelve, with these additions:

.. list-table::
   :header-rows: 1

   * - run
     - revision B's addition
   * - ``mixed``
     - ``INV_DT`` changed through the ring between steps (4951.6, 1.07, 10 and
       then 2^-16, whose fields round towards minus infinity); hydrogens put
       far too close to their hub under the largest ``INV_DT``, so that 23
       field components clamp, in both directions; a hydrogen carried across
       the positive and the negative wrap of x in one iteration; two clusters
       a slice at the cap of 255 with a tolerance of zero; then descriptors
       that break the rules (below)
   * - ``resets``
     - the write that the ring reset cuts in mid-step goes to ``X_MID``
       (unread while rehoming is off) instead of ``INV_DT``, because a new
       ``INV_DT`` would reach some of the step's clusters and not others
   * - every other run
     - the fields of every result, ``INV_DT`` at 500.5

``INV_DT`` changes only between steps, after the ring is idle and 16 more
cycles, since which cluster sees a new value first is left open. The
step-2 write of ``mixed`` that revision A makes during traffic is therefore
made before that step in revision B.

The last part of ``mixed`` loads descriptors whose ``natoms`` breaks the
rules, with ``CAP`` at 4, ``TOL`` at 300 and ``INV_DT`` at 500.5, and runs
steps back to back with every entry sent:

#. Slice 0 alone holds twelve three-atom clusters and one descriptor with
   ``natoms`` 0, whose entries name four unused entries, for four steps.
#. The same again with new clusters and the zero-atom descriptor's entries
   all zero.
#. Every slice holds sixteen valid clusters of every template and eight
   descriptors with ``natoms`` 5, 6 or 7 over four entries each, all of them
   loaded, with no entry shared and pass-on atoms in every other entry. Four
   steps run with ``int_out_`` always ready and two with it ready about three
   cycles in eight, so that results are refused and their fields replayed.

Every result of a valid cluster and of a pass-on atom must come and match the
model, and every beat must be taken. A hang fails the run, because the bench
waits at most 30,000 cycles for a beat to be taken or for the results before
a barrier. Revision A's RTL takes the same steps (with ``INV_DT`` at 0) and
passes.

Both sign-off configurations run the bench (``--only design,bench``) and pass
every run, in about 20 s of simulation at the top, with the workload at 222
clusters per 1,000 cycles. Each new check was seen to fail on a bad input:
one flipped field bit in the expected results of ``mixed`` fails that run; an
RTL copy whose multiplier does not clamp upwards fails ``mixed``; an RTL
copy in which parking neither ends the service nor flushes the multiplier
fails ``rehome``, ``router``, ``nodes``, ``node_resets`` and ``node_races``;
and an RTL copy that flushes the multiplier only on a replay or at parking
fails ``mixed`` on its first zero-atom descriptor, where no beat is taken for
30,000 cycles and 11,808 results never come.

Sign-off's coverage and mutant checks on the same RTL gave:

.. list-table::
   :header-rows: 1

   * - configuration
     - lines, branches
     - mutants caught, all and control
     - survivors
   * - ``cab_slice_revb``
     - 99.87 %, 99.71 %
     - 28 of 30, 19 of 20
     - 10, 25, 101
   * - ``cab_slice_revb``, whole run on the clock-gated RTL (c0d9b3d)
     - 99.87 %, 99.71 %
     - 28 of 30, 20 of 20
     - 10, 24
   * - ``cab_revb``
     - 99.76 %, 99.68 %
     - 27 of 30, 18 of 20
     - 5, 22, 25, 98, 103
   * - ``cab_revb``, whole run with the tests of ``runs/mutants_second.rst``
     - 99.76 %, 99.68 %
     - 28 of 30, 19 of 20
     - 22, 25, 98
   * - ``cab_revb``, whole run on the clock-gated slice (23eedec)
     - 99.76 %, 99.68 %
     - 28 of 30, 19 of 20
     - 22, 25, 97

Only survivor 10 of the slice lies in revision B's logic. It holds bit 13
of the low partial product at 1 in the multiplier's sum. The high product
enters that sum shifted by 16 bits, so the low 16 bits of the low product
never carry and are dropped by the shift, and no field can change. The
others lie in revision A's scheduler, scatter reset, crossbar, integrator
output stage, SRAM wrapper, rehoming and reservation logic.

Sign-off
--------

Both levels were laid out again on the repaired RTL: the slice after the
multiplier flush, with a routed ECO stage that closes setup on its SRAM nets
(``runs/revision_b_slice_eco.rst``), and the top on the slice's new views,
with its routed ECO stage (4 scan enable drivers upsized, 1,210 cells
changed). The top was then laid out once more for the reset gates, with
``rst_n`` and the five gated outputs on the pins of revision A's floorplan
(``runs/reset_entry.rst``). On a new machine all four levels were built
again at commit ea92666 and run whole with ``--record``, one at a time,
slice before top. Revision B's levels were run at commit 18fea70, whose
sign-off configurations give every tool twice its time-out (``patience =
2``), since at ea92666 the slice's timing audit had run past its one-hour
time-out. The slice ended SIGNOFF PASS with 29 checks. The top ended
SIGNOFF OPEN with 29 checks passed and the drop check open, the 'tool:' row
that revision A's top has as well (see the integration notes, Static drop);
its levels check read the slice's PASS, and its frozen check found the
outline, pins, pin order and start cells unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A slice (ea92666)
     - revision B slice (18fea70)
   * - setup slack at SS (ps)
     - +41.1
     - +28.7
   * - hold slack, worst corner (ps)
     - +10.1 (FF)
     - +11.1 (FF)
   * - clock skew, insertion delay at SS (ps)
     - 37.2, 376
     - 34.0, 392
   * - placed cells, cell area (um2)
     - 114,080, 17,024
     - 123,193, 18,682
   * - utilization of the free core, sign-off's cell area over the core
       less the SRAMs (goal 66 % within 3 points for revision B)
     - 62.4 %
     - 68.5 %
   * - power on the workload (mW)
     - 80.8
     - 80.7
   * - static drop, worst rail (limit 1 %)
     - 0.39 %
     - 0.41 %
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - lines, branches covered
     - 99.9 %, 99.7 %
     - 99.87 %, 99.71 %
   * - DRC, router markers
     - 0, 0
     - 0, 0

The slice's mutant survivors are 10 (bit 13 of the low partial product, as
above) and 24 (the scheduler's release of a blocked start, which only changes
the order of cluster starts). By the design's own bench alone, which is what
counts at a release, the figure is 27 of 30.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A top (ea92666, reset-gated)
     - revision B top (18fea70, reset-gated)
   * - setup slack at SS (ps)
     - +26.1
     - +76.5
   * - hold slack, worst corner (ps)
     - +13.0 (FF)
     - +9.8 (FF)
   * - clock skew, insertion delay at SS (ps)
     - 33.2, 538
     - 42.8, 628
   * - placed cells at the top, cell area (um2)
     - 107,105, 16,845
     - 108,221, 16,905
   * - power on the workload (mW)
     - 404.0
     - 405.4
   * - workload with rehoming on (clusters per 1,000 cycles; descriptors 0
       and 1 of slices 0 and 1, entries 0 to 7, refused by a full node 150
       cycles after their requests in every step, steps 2 to 4 of five)
     - 205
     - 203
   * - sign-off's drop check, VDD and VSS
     - 3.53 %, 4.34 %
     - 3.53 %, 4.33 %
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - lines, branches covered
     - 99.75 %, 99.67 %
     - 99.76 %, 99.68 %
   * - DRC, router markers
     - 0, 0
     - 0, 0

The top's survivors are 22, 25 and 97 of its draw, the same mutations as
revision A's survivors 21, 24 and 96 (``runs/mutants_second.rst``).

On the layouts built at commit ea92666, the shift test (21,819 bits through
the slice's 8 chains, 137,099 through the top's 40), the reset X check and
its start-state check pass, and the slice's targets pass at 68.99 %
utilization. With the whole runs of commit 18fea70, flat timing over both
levels (``make revb-flat-timing``, 601,028 cells) meets setup by +2.0 ps at
SS, on ``rst_n`` to ``int_out_valid``, and hold by +9.9 ps at FF; the flat
drop check (``make revb-ir-flat``) reads at most 1.349 % on VDD and 1.408 %
on VSS at the top's cells and SRAMs (limit 2 %), and 1.780 % on VDD and
1.792 % on VSS in the slices (limit 3 %); and ``make revb-targets-cab``
fails on sign-off's drop figure alone (4.334 % against the top's share of
2.0 %, 4.739 % for both levels against 3.0 %), its SLVT share and channel
width passing.

The own checks on the layouts before the gates (commit 96aea5e) passed but
for ``make revb-targets-cab``, which failed on sign-off's drop figure alone. Flat timing
over both levels (``make revb-flat-timing``, 599,259 cells) met setup by
+28.8 ps at SS and hold by +11.1 ps at FF. The flat drop check of both levels
together (``make revb-ir-flat``, with the power of the two whole runs) read
at most 1.356 % on VDD and 1.413 % on VSS at the top's cells and SRAMs (limit
2 %), and 1.780 % on VDD and 1.792 % on VSS in the slices (limit 3 % for both
levels together). The slice's targets pass at 68.99 % utilization (63 to
69 %), and the shift test and reset X check passed on the final netlists.

Earlier runs
~~~~~~~~~~~~

The layouts before the repairs (commit 73ea560, the clock-gated start
positions and buffer places, with the top's routed ECO from commit 23eedec,
``runs/revision_b_top_eco.rst``) were run whole with ``--record``: the slice
ended SIGNOFF PASS at commit c0d9b3d (setup +46.8 ps, hold +12.8 ps, 80.3 mW,
67.8 % of the free core), and the top SIGNOFF OPEN at commit 23eedec on the
drop check's 'tool:' row alone (setup +70.1 ps, hold +9.1 ps, 404.2 mW). The
slice was then run at the release bars (commit aef16b6) and ended SIGNOFF
PASS with 30 checks, the locked limits compared, with survivor 11 (the reset
value of the ``sts_moves`` pin flop, which only the slice-alone reset bench
catches and which does not count at a release) beside 10 and 24. The second
release run (``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
of commit ee4d428, ``runs/release_1_0_second.rst``) built the same layouts
byte for byte, and gave the slice SIGNOFF PASS with 30 checks and the top
SIGNOFF FAIL on the drop check's 'tool:' row, which the release bars do not
accept. The flat drop check on those layouts read at most 1.351 % and
1.404 % at the top's cells and 1.797 % in the slices, with 80.28 mW a slice.
The top's first run on those slice views, before its routed ECO, failed the
electrical check (slew of the scan enable tree) and the hold check at FF by
0.4 ps on two inputs, and was stopped after 22 checks.

Before the clock gates, revision B's slice was run whole at commit f6ff289
and in the release run (clean checkout of 1c37dec). Every check passed but
the utilization goal, which read 69.996 % (SIGNOFF FAIL at f6ff289, where the
pending row lacked the item's ``/max``, and SIGNOFF OPEN in the release run).
Setup was +28.8 ps at SS, hold +11.3 ps at FF, and the slice drew 84.9 mW.
The top on those slice views (commit 970db1f and the release run) passed
every check but the drop check ('tool:' row, 3.71 % and 4.56 %) and the
levels check that followed the slice's verdict, with setup +83.3 ps and hold
+7.1 ps.

On those layouts the flat drop check read at most 1.362 % and 1.415 % at the
top's cells and 1.797 % in the slices, with 84.89 mW a slice and 422.21 mW in
all.
