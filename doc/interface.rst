Cluster atom buffer: interface
==============================

The cluster atom buffer ``cab`` takes the unconstrained positions of one node
tile's 2048 home atoms from the integrator, applies bond-length constraints
(SHAKE) to every cluster of up to four atoms and three bonds, and returns the
constrained positions. It holds four identical slices of the partition
``cab_slice`` (instances ``u_slice_0`` to ``u_slice_3``, placed NW, NE, SW and
SE). Each slice owns 512 home entries. This page gives everything that is
seen at the ports and registers of both levels. The floorplan, clocking and
budgets are in the plan.

Numbers in this page are decimal unless written as Verilog literals
(``8'hFF``). Bit ranges are ``[msb:lsb]``.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - level
     - description
   * - ``clk``
     - both
     - core clock, 0.952 ns (1.05 GHz)
   * - ``rst_n``
     - both
     - core reset, active low, synchronous to ``clk``
   * - ``ring_clk``
     - top
     - register ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - top
     - ring reset, active low, synchronous to ``ring_clk``
   * - ``scan_en``
     - both
     - scan shift enable; 0 in functional mode

Every flop of the design has a synchronous reset, except the two
pass-through stages of the force-return bus and these flops of the ring
handshake, which have none: the held address, data and direction on the ring
side, and the request synchronizer, the acknowledge and the read value on the
``clk`` side.

In functional mode (``func``) ``scan_en`` is 0. In scan shift mode
(``shift``) every clock runs at 10 ns and ``scan_en`` is 1. A slice has eight
scan chains (``scan_in[7:0]``, ``scan_out[7:0]``). The top has 40 chain ports:
bits 7 to 0 are the top's own chains and bits ``8s+15`` to ``8s+8`` are the
chains of slice ``s``. Each slice chain passes one top flop next to the
slice's ``scan_in`` pin and one next to its ``scan_out`` pin, so it is two
flops longer at the top than in the slice, and the long wires to the south
edge run between top flops. Each scan flop's output is inverted (the kit's
scan flop has only QN), so a chain inverts once per flop. In the RTL the scan
outputs are driven low; the chains are stitched after placement.


Data formats
------------

Atom record (128 bits)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[31:0]``
     - x, signed, 1 LSB = 2^-16 length unit
   * - ``[63:32]``
     - y, same format
   * - ``[95:64]``
     - z, same format
   * - ``[119:96]``
     - global atom id
   * - ``[127:120]``
     - mass class; ``8'hFF`` marks an empty entry

Bond entry (64 bits)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[35:0]``
     - ``d2``, squared reference length, unsigned, in LSB^2
   * - ``[47:36]``
     - ``wa``, weight of atom a, unsigned, 1/4096 units
   * - ``[59:48]``
     - ``wb``, weight of atom b, unsigned, 1/4096 units
   * - ``[61:60]``
     - ``pa``, position of atom a in the cluster (0 to 3)
   * - ``[63:62]``
     - ``pb``, position of atom b in the cluster (0 to 3)

The weights are the atoms' inverse masses already normalised:
``wa = 4096 * (1/ma) / (2 * (1/ma + 1/mb))``, rounded, and likewise ``wb``.
The bond-type table at the top holds the same 64-bit word with
``[63:60]`` unused.

Bond ``b`` of a cluster (``b`` = 0 to ``nbonds-1``) is stored at the bond
entry whose index is the entry of the cluster's atom ``b``.

Cluster descriptor (64 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[8:0]``, ``[17:9]``, ``[26:18]``, ``[35:27]``
     - entries of atoms 0, 1, 2 and 3 (unused atoms: 0)
   * - ``[38:36]``
     - ``natoms``, 2 to 4
   * - ``[40:39]``
     - ``nbonds``, 1 to 3, never more than ``natoms``
   * - ``[50:41]``
     - zero
   * - ``[51]``
     - copy or release mark (rehoming flits between a slice and the top only,
       see Moves between nodes), else 0
   * - ``[59:52]``
     - destination descriptor index (rehoming flits only, else 0)
   * - ``[62:60]``
     - destination: slice 0 to 3, or 4 for the router (rehoming flits only)
   * - ``[63]``
     - arrived from the router (rehoming flits only)

The entries of one cluster are all different. A descriptor whose fields break
these rules gives results that are not specified, and never a hang.

Result (224 bits) and tag
~~~~~~~~~~~~~~~~~~~~~~~~~

A result is ``{field[95:0], record[127:0]}``: the atom record with its
constrained position, and a 96-bit field that revision A drives to zero and
revision B fills with the displacement scaled by the inverse time step.

A home tag is 11 bits, ``{slice[1:0], entry[8:0]}``. A result also carries a
kind:

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - meaning
   * - 0
     - home
     - the atom stays at the tag's entry
   * - 1
     - moved
     - the atom's cluster moved within the node; the tag is its new entry
   * - 2
     - departed
     - the atom's cluster left the node through the router; the tag is the
       entry that it left
   * - 3
     - arrived
     - the atom arrived from the router; the tag is its new entry and the
       record holds its reference position

Rehoming packet (three 256-bit flits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - flit
     - bits
     - content
   * - 0
     - ``[63:0]``
     - descriptor, with the destination's entries, descriptor index and
       destination field
   * - 0
     - ``[127:64]``, ``[191:128]``, ``[255:192]``
     - bond entries 0, 1 and 2 (unused: 0)
   * - 1
     - ``[127:0]``, ``[255:128]``
     - reference records of atoms 0 and 1
   * - 2
     - ``[127:0]``, ``[255:128]``
     - reference records of atoms 2 and 3 (unused: 0); ``last`` = 1

Between a slice and the top every packet has exactly three flits. On the
router links a move has three flits and every other kind one (see Moves
between nodes), and ``last`` is set on the final flit of each packet. On
the router links bits 41 to 63 of flit 0 hold the header of Moves between
nodes, and the descriptor's entries are those of the node that sent it. Before
a move from the router goes to a slice, the receiving top rewrites flit 0: the
entries and the descriptor index of the move's reservation, the destination
slice in ``[62:60]``, bit 63 set, and bits 41 to 51 written to zero. So a slice
never sees a router header, and bit 51 reaches it set only in a release packet.


Constraint arithmetic
---------------------

Each slice keeps, for every cluster atom, a current position ``p`` (loaded
this step) and a reference position ``q`` (the constrained position of the
previous step). A bond ``(a, b)`` with entry ``(d2, wa, wb)`` is corrected as
follows. All values are integers; ``>>>`` is an arithmetic shift,
``sat_n(v)`` clamps ``v`` to the signed ``n``-bit range, and ``c`` runs over
x, y and z.

.. code-block:: text

   s_c  = sat_20(p_a.c - p_b.c)
   r_c  = sat_20(q_a.c - q_b.c)
   s2   = s_x^2 + s_y^2 + s_z^2                  (unsigned)
   dot  = s_x*r_x + s_y*r_y + s_z*r_z            (signed)
   e    = d2 - s2                                (signed)
   pass = |e| <= (d2 * tol) >> 16                (tol from the TOL register)

   if dot <= 0:  ka = kb = 0
   else:
     L   = floor(log2(dot))
     m   = dot >> (L-15)  if L >= 15  else  dot << (15-L)      (2^15 <= m < 2^16)
     i   = (m >> 7) & 255
     y0  = floor(2^23 / (256 + i))
     q0  = floor(y0^2 / 2^15)
     y1  = min(2*y0 - ((m * q0) >> 15), 65535)
     ec  = sat_32(e)
     Pa  = ((ec * wa) >>> 12) * y1
     Pb  = ((ec * wb) >>> 12) * y1
     ka  = sat_24(Pa >>> (L-7))  if L >= 7  else  sat_24(Pa << (7-L))
     kb  = likewise from Pb

   da_c = (ka * r_c) >>> 22
   db_c = -((kb * r_c) >>> 22)

``y0`` and ``q0`` come from a 256-entry table and ``y1`` is one Newton step,
so that ``y1 / 2^(15+L)`` approximates ``1/dot`` and ``ka / 2^22``
approximates ``wa * e / (4096 * dot)``.

One iteration of a cluster corrects all its bonds from the positions at the
start of the iteration, and then adds every bond's ``da`` to its atom a and
every ``db`` to its atom b, in 32-bit two's-complement arithmetic (the
corrections of bonds that share an atom add up). An iteration is the last when
every bond of the iteration passed, or when it is the ``CAP``-th iteration
(``CAP`` = 0 counts as 1). The cluster's result is its positions after the
corrections of its last iteration.

In the first step after a descriptor is written, the cluster has no reference
positions, and its current positions serve as references for that step.


Slice operation
---------------

Loads
~~~~~

A position beat for a slice carries four records for entries ``base`` to
``base+3``. For each record, in order:

* The entry is in a cluster and the record is not empty: the record is
  written as the entry's current position, and the entry is marked loaded.
  If the entry is still marked loaded from an earlier beat (its cluster has
  not been gathered yet), the beat waits until it is not.
* The entry is in a cluster or taken by a reservation, and the mass class is
  ``8'hFF``: the record is dropped and no result is produced. This is the
  empty record that the integrator sends to an entry that a reservation took
  before its packet arrived, and the arrived cluster then waits for its own
  atoms in the next step.
* The entry is not in a cluster, not taken by a reservation, and the mass
  class is ``8'hFF``: the entry is marked free, and no result is produced.
* Otherwise the atom is passed on unchanged as a result of kind home, with
  its own tag and the 96-bit field at zero, and the entry is marked occupied.

A cluster is started when its descriptor is valid, all its atoms are loaded,
its previous start has finished (results sent and references written or the
cluster moved), and a lane can take it. Clusters that are ready at once start
in an order that is not specified. A started cluster's entries are no longer
marked loaded once its current positions have been read, so the next step's
loads can enter behind it.

Lanes and iterations
~~~~~~~~~~~~~~~~~~~~

A slice has ``LANES`` lanes (planned 2). Each lane has a working set of 16
slots in four groups of four, and a cluster is bound to one group of one lane
from its start to its result. A lane issues one bond a cycle in a fixed
rotation of four windows of three cycles, one window per group, and a group
issues its bonds in the first ``nbonds`` cycles of its window. So a lane comes
back to a cluster every 12 cycles, and in revision A a two-lane slice with
four-atom, three-bond clusters at six iterations retires a cluster every 9
cycles (revision B's figure is on its own page, under Timing).

The result space is reserved before an iteration marked last adds its first
correction. If there is no space, that iteration's corrections are dropped and
the same iteration runs again 12 cycles later, so a result is the same
whatever the back-pressure on ``res_out_``.

Results and references
~~~~~~~~~~~~~~~~~~~~~~

For a cluster that stays home, the slice writes its results as its new
reference positions and sends one result of kind home for each atom.
Results of every kind (home, moved, departed and arrived) leave in the order
of the descriptor's atoms. The record's id and mass class are those of
the atom's load in this step. Results of different clusters, and pass-on
results, interleave in an order that is not specified. For one entry, results
leave in the order of the loads that caused them.

Rehoming
~~~~~~~~

Rehoming is enabled by ``CTRL.rehome_en``. While it is on, the integrator
sends a step only after it has received every result of the previous step, so
that it knows the new tags of every moved cluster before it sends their next
positions. Steps go back to back only with rehoming off. When a cluster's
result is known,
atom 0's constrained x and y choose its home:

* outside the node (``x < X_LO``, ``x >= X_HI``, ``y < Y_LO`` or
  ``y >= Y_HI``, all signed): the router;
* otherwise the quadrant: NW (slice 0) for ``x < X_MID`` and ``y >= Y_MID``,
  NE (1) for ``x >= X_MID`` and ``y >= Y_MID``, SW (2) for ``x < X_MID`` and
  ``y < Y_MID``, SE (3) otherwise.

If that is the slice itself, or rehoming is off, the cluster stays. Otherwise
the slice asks for a reservation and holds the cluster's results until the
answer. A request for another slice is answered within a few cycles, and
scatter waits for it. A request for the router waits for another node, so
scatter sets that cluster aside in its finished-cluster place and goes on with
the clusters behind it. Only one cluster of a slice is set aside at a time,
because the slice has one request on ``rsv_`` at a time. While it waits, every
other cluster of the slice that would move stays home for this step, as if
refused, and asks again after its next result.

* Granted by another slice: the results leave with kind moved and the
  destination's tags, the cluster goes to the destination as one packet on
  ``rho_out_``, and its entries and descriptor are freed once the packet's
  last flit has been read from the slice's memories. No references are
  written at the source.
* Granted for the router: the results leave with kind departed and the old
  tags, the packet goes to the top, and the entries and descriptor are freed.
  The answer comes only after the destination node has reserved entries (see
  Moves between nodes).
* Refused: the cluster stays home as above, and asks again after its next
  result. A cluster set aside for the router sends its results of kind home
  and writes its references once the refusal comes.

A slice grants a reservation when it has ``natoms`` free entries (neither in a
cluster nor occupied) and a free descriptor. It takes the lowest-numbered free
entries in increasing order and the lowest free descriptor, and marks them
taken within four cycles of its answer. The integrator sends a non-empty
record only to an entry that holds one of its atoms (as told by an earlier
result), so a free entry belongs to the slice, which may give it to a
reservation at any time. When the packet arrives, it writes the descriptor, bonds and
references, and the cluster starts once its atoms are loaded. A packet that
arrived from the router also produces one result of kind arrived per atom.
Reservations are served one at a time in round-robin order over the four
slices and the router's inbound buffer, so two requests never take the same
entries.

A cluster that leaves the node is reserved at the destination node before
the slice lets it go. The flits that do this are described under Moves
between nodes.


Top operation
-------------

Integrator input and home order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In position mode (``CTRL.load_mode`` = 0) the integrator sends a step as 512
beats. Beat ``k`` (0 to 511) goes to slice ``k mod 4`` and fills its entries
``4*(k div 4)`` to ``4*(k div 4)+3``, record ``i`` at
``int_in_data[128i+127:128i]``. The beat count returns to 0 after beat 511,
and when position mode is entered. Every entry is sent in every step, and
an empty one is marked by mass class ``8'hFF``.

In topology mode (``CTRL.load_mode`` = 1) each record of a beat is a command,
taken in the order of ``i``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[127:120]``
     - opcode: ``8'h01`` descriptor write, ``8'h02`` bond write,
       ``8'h03`` slice clear; any other value does nothing
   * - ``[119:118]``
     - slice
   * - ``[116:108]``
     - entry (bond write) or descriptor index in ``[115:108]``
   * - ``[63:0]``
     - descriptor (descriptor write); ``{pb[1:0], pa[1:0], type[7:0]}`` in
       ``[11:0]`` (bond write)

A descriptor write stores the descriptor, marks it valid with no reference
positions, and marks its atoms' entries as in a cluster. A bond write reads
the bond-type table at ``type`` and stores that word with ``pa`` and ``pb``
as the bond entry. A slice clear invalidates every descriptor of the slice and
frees every entry. It also ends every live reservation that the top holds on
that slice for another node (see Moves between nodes), without a release
packet, since the clear has already freed its entries. Topology commands are
meant for an idle buffer, sent at a step boundary with ``CTRL.rehome_en`` at 0;
a command that touches a cluster in flight gives that cluster a result that is
not specified, and never a hang.

Integrator output
~~~~~~~~~~~~~~~~~

Each beat on ``int_out_`` carries up to two results:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - ``[223:0]``
     - result 0
   * - ``[447:224]``
     - result 1
   * - ``[479:448]``
     - sideband 0: ``[0]`` valid, ``[11:1]`` tag, ``[13:12]`` kind, rest 0
   * - ``[511:480]``
     - sideband 1, same layout

Every beat carries result 0, and result 1 is valid only if result 0 is.
Invalid result fields are zero. The
order of results from different slices is not specified.

Pass-through
~~~~~~~~~~~~

``force_out_valid`` and ``force_out_data`` are ``force_in_valid`` and
``force_in_data`` delayed by exactly two ``clk`` cycles, through one flop
stage at each edge, with no reset and no back-pressure.

Router links
~~~~~~~~~~~~

Both links carry rehoming packets as flits with ``valid`` and ``last``, under
credit flow control. The link is up when this block's ``rtr_out_up`` and the
router's ``rtr_in_up`` are both high. ``rtr_out_up`` is low at every ``clk`` edge
at which ``rst_n`` is low (see Resets). When the link comes up and the inbound buffer is
empty, the block returns 256 credits on ``rtr_in_credit``, one a cycle, and
then one for each flit that leaves the inbound buffer. The router does the
same for ``rtr_out_``: the block sends one flit for each credit pulse that it
has received on ``rtr_out_credit`` while the link was up. The transit buffers
frame packets by the kind in the first flit of each packet (one flit or
three, see Moves between nodes), and ``rtr_in_last`` is not read. The inbound
and outbound transit buffers hold 256 flits each.

A flit or a credit pulse on either link counts only in a cycle in which
``rtr_in_up`` is high, and the credits that either side holds lapse when the
link goes down. The block drops a flit on ``rtr_in_`` that comes while
``rtr_in_up`` is low, and the router must drop a flit on ``rtr_out_`` and a
pulse on ``rtr_in_credit`` that it samples while its ``rtr_in_up`` is low. The
block samples ``rtr_in_up`` through a register, so it can still send a flit in
each of the first two cycles in which ``rtr_in_up`` is low, and sends none
after them. ``rtr_in_up`` must therefore stay low for at least two cycles, so
that the block has seen the drop before the router takes flits again.

Each outbound packet stays in the outbound buffer, and keeps its places there,
until the router has taken its last flit, which the block sees two cycles
after that flit was on ``rtr_out_``. After a drop, once the link is up again,
the block sends whole and in their order every packet that the router has not
taken whole: the packet that the drop cut, and any packet whose last flit the
router dropped. They leave ahead of every later packet. The router must do the
same for ``rtr_in_``: it keeps a packet until its last flit has been taken,
sends it whole again after a drop, and drops a packet that a drop cut at its
own input, so that it never delivers part of a packet.

From a drop, the inbound buffer is emptied in order. A whole move (all three
flits in the buffer) whose requester holds a live reservation here is
delivered to its slice, because the router has delivered it and will not send
it again. Every other packet is dropped: a cut move, which the router sends
again, a move with no live reservation, and every one-flit packet. A request
whose slices are being asked at the drop is finished, and its answer waits in
the outbound buffer for the link. The inbound credits come back only once the
buffer is empty.

Moves between nodes
~~~~~~~~~~~~~~~~~~~

A cluster that leaves the node keeps its home in its slice until the
destination node has reserved entries for it. The two tops agree on this with
five packet kinds on the router links. The router only carries them. It
routes a request and a cancel by atom 0's x and y, as it routes a move, and
an answer by the requester's node number. It must deliver the packets from one
node to another in the order that they were sent.

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - flits
     - sent by
     - meaning
   * - 0
     - move
     - 3
     - source top
     - the cluster, after a grant
   * - 1
     - request
     - 1
     - source top
     - asks the destination node for ``natoms`` entries and a descriptor
   * - 2
     - answer
     - 1
     - destination top
     - grant or refusal of one request
   * - 3
     - cancel
     - 1
     - source top
     - gives up a request that has timed out, or a grant that no request
       waits for
   * - 4
     - done
     - 1
     - destination top
     - tells the source that a cancel has been carried out

Every packet starts with the same 64-bit header in ``[63:0]`` of its first
flit. Bits ``[40:0]`` are the descriptor's entries, ``natoms`` and ``nbonds``
(those of the source node), and the rest is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[43:41]``
     - kind
   * - ``[44]``
     - grant (answer), else 0
   * - ``[45]``
     - request tag, alternating for each request that the slice sends to
       the router (a request refused at once uses none), 0 after reset
   * - ``[47:46]``
     - requester slice
   * - ``[51:48]``
     - requester node (``NODE`` register)
   * - ``[55:52]``
     - the sender's ``NODE`` in an answer and a done; in a move, the
       destination node, copied from its grant; 0 in a request and a cancel
   * - ``[62:60]``
     - 4
   * - ``[59:56]``, ``[63]``
     - 0

A request, an answer, a cancel and a done carry atom 0's record in
``[191:64]`` and nothing else. A move keeps the three-flit layout of a
rehoming packet. A top identifies a request by its requester node, slice and
tag together with atom 0's global id, and every answer, cancel and done
repeats all four. The router routes a done like an answer. ``NODE`` is a
register (``8'h0E``, ``[3:0]``, reset 0) that holds the node's number.

Bits 41 to 55 overlap fields of the descriptor word that a slice reads (bit 51
is the copy and release mark there). A top therefore builds the header only
when a packet leaves it for the router, and rewrites flit 0 as described under
Rehoming packet before a move goes to a slice. For example, a move from slice 3
of node 9 with tag 1 reaches the top of node 3 with ``[51:41]`` =
``11'b1001_11_1_0_000``, and slice 0 of node 3 receives it with ``[51:41]`` at
zero.

Operation
^^^^^^^^^

#. A slice whose cluster leaves the node first sends a copy of the cluster's
   packet to the top on ``rho_out_``, marked by bit 51 of its descriptor word,
   and then asks (``rsv_req_dest`` = 4). It keeps the cluster, its entries and
   its results while it waits, and goes on with its other clusters (see
   Rehoming).
#. The source top has one requester for each slice. The requester takes a
   copy from the slice's crossbar input while it is idle, and keeps atom 0's
   record and bits 0 to 40 of the copy's descriptor word until it is idle
   again. While a cancel of the requester waits for its done, the slice has
   already been answered, so its next copy can come. The requester takes that
   copy too but keeps nothing of it, since the cancel is built from the kept
   record, and the request of that copy is refused at once, even if the done
   comes in between. A slice's router request is served only once its copy
   has been taken, and every request uses up exactly the copy in front of it,
   whether it is sent or refused at once. The copy can be a few packets
   behind the request, for example behind a move to a slice whose crossbar
   output is busy, and without these two rules the request would go out with
   the previous cluster's atom 0.
#. The source top sends a request only from a copy that it keeps, while the
   link is up and the outbound buffer has room for the request and for three
   flits more than the places already held. That place is then held for the
   requester's move or cancel. Otherwise it answers the slice with a refusal
   at once and sends nothing to the router.
#. The destination top takes a request from its inbound head only when its
   outbound buffer has room for the answer beyond the places held for moves.
   While its own ``CTRL.rehome_en`` is 0 it refuses every request. Otherwise it
   asks its slices in round-robin order through ``rsv_ask_`` as it does for a
   move inside a node, stops at the first grant or after four refusals, and
   sends the answer with its ``NODE`` in ``[55:52]``. A grant is kept as the
   live reservation of that requester (node and slice), with its slice,
   entries, descriptor, tag and atom 0 id. A requester has at most one live
   reservation at a node. The top keeps eight live reservations and refuses a
   request from a new requester while all eight are in use. If a request comes
   from a requester that already holds one, the same entries are granted again
   when ``natoms`` is the same, and otherwise they are given back to their
   slice and a new reservation is asked.
#. When the answer reaches the source, the top compares it with the waiting
   request. A grant is passed to the slice as ``rsv_ans_grant`` = 1. The slice
   sends its results of kind departed and its packet, as for any move, and
   then frees the entries. The top sends the packet into the held place as a
   move, with the answer's ``[55:52]`` as its destination node. A refusal is
   passed to the slice, which keeps the cluster as a home cluster until its
   next result. The held place is released either way.
#. When the move reaches the destination, the top checks that ``[55:52]`` is
   its own ``NODE`` and sends the move to the slice of its requester's live
   reservation, with flit 0 rewritten as described under Rehoming packet, and
   the reservation ends. The slice writes the cluster and sends results of kind
   arrived. A move for another node, or with no live reservation, is dropped.

A reservation is given back to its slice by a release packet on ``rho_in_``:
three flits, with the mark set in flit 0 and the reservation's entries,
``natoms`` and descriptor index in its descriptor word. The slice frees those
entries and the descriptor without writing its memories, and sends no result.
A slice clear in topology mode ends every live reservation on that slice
without a release packet, and a core reset ends them all.

A move takes its requester's live reservation and not the entries that the
answer named, so that a grant that was taken for a later request of the same
cluster still finds its place. For one cluster the integrator therefore sees
either results of kind home at the source, or results of kind departed at the
source and of kind arrived at the destination. With rehoming on, the step ends
only when both have been received, so every atom has exactly one home at each
step boundary.

Timeouts and cancels
^^^^^^^^^^^^^^^^^^^^

The source top waits at most 4096 cycles for an answer, counted from the last
time that the request left the outbound buffer (after a drop it can leave
again). Then it refuses the slice and sends a cancel for the request in the
held place. The cancel is built from the requester's kept record and header
bits, so the router takes it to the node that the request went to. If an
answer to the waiting request is taken at the inbound head in the cycle in
which the count reaches 4096, the answer wins and the timer stops: the slice
gets that answer alone, and the held place takes the move or nothing, never a
cancel as well. The destination releases the live reservation of that
requester if tag and atom 0 id match, which gives the entries back to their
slice, and sends a done in every case. The requester sends no new request
until the done has arrived, and sends the cancel again if no done has come
4096 cycles later. A router request of its slice whose copy comes before the
done is refused at once, also while the link is down, so the cluster stays
home for the step and asks again after its next result. Because the packets between two nodes stay in order, every
answer to the cancelled request arrives before the done, and is dropped.
Without this wait, a grant can outlive two later requests and be taken for a
third with the same tag.

An answer that matches no waiting or cancelled request is dropped, except
that a grant is sent back as a cancel, and a done that matches nothing is
dropped. The inbound head waits for outbound room for a cancel or done that it
must send. The timeout is there for a destination that was reset and a link
drop that lost a packet. A timeout under heavy load is also safe: it costs
that cluster a step of delay, and the moves of that slice to another node
that come before the done also wait for a later step.

Resets and link drops
^^^^^^^^^^^^^^^^^^^^^

A core reset of the source node clears its requests, held packets and the
clusters that they belong to, like every other cluster of the node. An answer
that was on its way is dropped or sent back as a cancel when it arrives. If
the answer was lost with the reset, the destination's reservation stays until
the same requester asks that node again, which takes it over, or until the
destination's own reset or slice clear. ``CTRL.rehome_en`` is 0 after reset,
and the integrator sets it again only after it has loaded the node's
topology, at a step boundary at which the router links of every node are
quiet. The request tag starts at 0 again after a reset, so an answer from
before the reset could otherwise be taken for a new request of the same
cluster.

A node's link comes up as soon as its reset ends, while every entry of its
slices is still free. Because the node refuses every request while its
``CTRL.rehome_en`` is 0, no grant takes entries that the topology load is
about to use.

A core reset of the destination node clears its live reservations. A request
that it lost times out at the source as above. A move that arrives after the
reset finds no live reservation and is dropped, and its cluster is lost with
the destination node's other clusters. This holds also for a grant that had
already left the destination: the source sends results of kind departed and
the move, and no results of kind arrived follow. The integrator learns of the
loss from the reset itself, which it has ordered. It ends the step without the
arrived results of clusters that departed towards the reset node (known from
atom 0's position in the departed results and the node regions), and loads
them again with that node's topology from the positions in those results.

A link drop without a reset loses no move. A move cut at the source is sent
again whole by the source once the link is up, and one cut at the destination
is dropped there and sent again whole by the router. The destination keeps
the move's live reservation through the drop, so the move lands on it and the
results of kind arrived follow. For example, with the router returning one
credit every eight cycles, a move whose flit 0 has left when ``rtr_in_up`` goes
low for three cycles reaches the router again as three whole flits after the
link comes up, ahead of the request that another slice sent behind it. A
whole move in the inbound buffer at the drop lands during the drain. Requests,
answers, cancels and dones that the drain drops end in the timeout.

Decisions that the protocol model forced
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each rule below was found as a counterexample of the model of moves between
nodes, and each counterexample is a testbench case.

.. list-table::
   :header-rows: 1

   * - rule
     - counterexample without it
   * - After a cancel, no request of the slice is sent before the cancel's
       done.
     - With no reset, a request of cluster 2 (tag 0) times out, cluster 1
       asks (tag 1), cluster 2 asks again (tag 0), and the first grant, still
       on its way, is taken for it, so the move finds no reservation. Once
       cancels wait for nothing, requests and cancels of both nodes also fill
       every buffer and the inbound heads wait for each other for good.
   * - A request that times out is cancelled.
     - The late grant stays live at the destination and is taken for a later
       request, and a move finds no reservation.
   * - A request from a requester that holds a live reservation takes it over.
     - The destination keeps two reservations for one requester, and the
       first is never used.
   * - A request is taken from the inbound head only with outbound room for
       its answer.
     - The answer finds the outbound buffer full of held places and moves.
   * - A request is sent only with an outbound place held for its move or
       cancel.
     - The move or the cancel finds the outbound buffer full of answers.
   * - A slice's router request is served only once its copy has been taken.
     - The previous cluster asked, was answered and has left the requester's
       record register. The next cluster's copy is still on its way when its
       request is served, and the request goes out with the previous
       cluster's atom 0.
   * - Every request uses up its copy, also one refused at once.
     - A request is refused at once for want of outbound room, and its copy
       stays. The slice's next request, for its other cluster, is served from
       that copy.
   * - While a cancel waits for its done, the requester takes its slice's copy
       and the request is refused at once.
     - The link goes down for good while a request is out. The request times
       out, and its cancel waits for a done that cannot come. The slice's next
       cluster for another node sends its copy and asks, the copy is never
       taken and the request never answered, so the step cannot end.
   * - A node refuses every request while its ``CTRL.rehome_en`` is 0.
     - A node is reset with its clusters not yet loaded again, grants a
       request on an entry that the load is about to use, and the load then
       finds the entry taken.
   * - A slice clear ends the live reservations on that slice.
     - The source is reset with its grant on the way, so the reservation
       stays. The destination clears and loads its slices, which frees the
       reserved place, and the source's next request takes over the stale
       reservation without asking a slice. Its move lands on a free place,
       which the next grant or topology load can give to another cluster.
   * - An answer taken in the timeout's cycle wins and stops the timer.
     - With both acting, the cancel and the move both go into the one held
       place, and the outbound buffer overflows.

The model also checks the design as written with each of four further checks
left out: the match of an answer on tag and atom 0 id, the landing of a move on
its requester's live reservation, the match of a cancel on tag and atom 0 id,
and the return of an unmatched grant as a cancel. No counterexample needs
them once the rules above hold. They are kept as cheap checks against a router
that breaks the order between two nodes, which the model does not cover.

The rule that rehoming is enabled again only at a quiet step boundary after a
reset was forced by an earlier form of the model, in which cancels did not wait
for their done. There, the tags started at 0 again, the same clusters asked
again, and answers from before the reset were taken for the new requests. With
the done rule in place, the model without this rule does not finish within five
minutes, so it neither passes nor fails. The rule is kept.

The model checks two nodes of two cluster places each, three clusters (the
first node full), one requesting slice per node, buffers and router queues of
two packets, a timeout at any time, one core reset of either node at any time,
and one slice clear of either node at a quiet step boundary. After a reset or a
clear every place is free until the integrator loads the node's clusters again.
The copy travels from the slice to its requester separately from the request,
so it can arrive late. A cancel is sent again only once it or its done has been
lost, which keeps the run within five minutes. That every step can end is
checked without the reset, since with it the run does not finish within five
minutes. It is checked once more without the reset, with the link going down
for good at a time when no move and no grant is on its way. A request that the
slice makes while a cancel waits for its done is refused in the same step, so
the model leaves out a done that comes while that request's copy is still on
its way. The model does not cover the slices inside a node, the crossbar,
credits, flits within a packet, other link drops without a reset, more than one
requesting slice per node, the parking of a cluster in scatter, a third node
(which would give a requester reservations at two nodes), clusters of different
sizes (so a takeover always keeps its entries), the limit of eight live
reservations, the header fields, or how the integrator loads a cluster lost
with a destination's reset.


Link protocols
--------------

``int_in_`` and ``int_out_`` use valid and ready: a beat moves on a rising
edge with both high. ``valid`` stays high with its data until the beat moves.
``int_in_ready`` and ``int_out_valid`` are low at every ``clk`` edge at which
``rst_n`` is low (see Resets).

Slice stream ports (``dsp_in_``, ``res_out_``, ``rho_in_``, ``rho_out_``) use
credits. The sender's credit count is 0 after reset. After its own reset the
receiver returns one credit a cycle until it has granted its buffer depth, and
then one credit for each entry that leaves its buffer. The sender sends one
transfer for each credit. Every receive buffer has at least four entries.

The reservation ports ``rsv_`` are request and answer pulses. A requester
holds ``rsv_req_valid`` with its destination and count until it sees
``rsv_ans_valid``, has one request at a time, and keeps ``rsv_req_valid`` low
for at least one cycle after each answer. Before a request with destination 4
the slice sends the cluster's copy on ``rho_out_``, and the top does not
answer that request before the copy has reached it. The top serves a requester again
only after it has seen that low cycle, since the request is still seen high
for a few cycles after the answer through the boundary flops. A slice that sees
``rsv_ask_valid`` answers with one ``rsv_give_valid`` pulse within eight
cycles. ``rsv_ask_valid`` is a pulse of one cycle, and the top asks a slice
again only after that slice has marked the entries of its previous give
taken.


Register ring
-------------

The ring is an eight-bit path through the buffers of the 16 node tiles, on
``ring_clk``. An idle ring carries ``8'h00``. A frame is six bytes on
consecutive cycles:

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - header: ``[7]`` 1, ``[6]`` write, ``[5]`` response, ``[4]`` 0,
       ``[3:0]`` hop count
   * - 1
     - register address
   * - 2 to 5
     - data, least significant byte first

Every node passes the ring through one register stage. A request frame
(response = 0) with a hop count above zero leaves with the count less one.
A request frame with hop count zero is taken by the node, which sends no bytes
for it, performs the access, and then sends a response frame: the same header
with response = 1, the address, and the written data or the read value. The
ring master has at most one request outstanding, so a response never meets
another frame. Response frames pass unchanged.

The registers are held on the ``clk`` side. The ring side passes an access
over a four-phase handshake: it holds address, data and direction, raises a
request level, the ``clk`` side performs the access once it sees the
synchronised request with its acknowledge low, and raises the acknowledge; the
ring side takes the read value, drops the request, and waits for the
acknowledge to fall before its next access. Both levels cross through two-flop
synchronizers.

Register map (32 bits; reads of unused bits and addresses give 0, writes to
them do nothing):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - ``8'h00``
     - ``ID``
     - R
     - ``32'h0CAB_000A``
     - the block's identity, the same value in both revisions
   * - ``8'h01``
     - ``CTRL``
     - RW
     - 0
     - ``[0]`` load_mode, ``[1]`` rehome_en
   * - ``8'h02``
     - ``CAP``
     - RW
     - 8
     - ``[7:0]`` iteration cap
   * - ``8'h03``
     - ``TOL``
     - RW
     - 0
     - ``[15:0]`` relative tolerance, 1/65536 units
   * - ``8'h04`` to ``8'h09``
     - ``X_LO``, ``X_MID``, ``X_HI``, ``Y_LO``, ``Y_MID``, ``Y_HI``
     - RW
     - ``LO``: ``32'h8000_0000``, ``MID``: 0, ``HI``: ``32'h7FFF_FFFF``
     - node region and its split, signed
   * - ``8'h0A``
     - ``INV_DT``
     - RW
     - 0
     - inverse time step (read by revision B only)
   * - ``8'h0B``
     - ``BTT_ADDR``
     - RW
     - 0
     - ``[7:0]`` bond-type table address
   * - ``8'h0C``
     - ``BTT_LO``
     - RW
     - 0
     - bits 31 to 0 of the next table word
   * - ``8'h0D``
     - ``BTT_HI``
     - RW
     - 0
     - bits 63 to 32; a write stores ``{BTT_HI, BTT_LO}`` at ``BTT_ADDR`` and
       then increments ``BTT_ADDR``
   * - ``8'h10`` + s
     - ``STS_CLUSTERS``
     - R
     - 0
     - ``[15:0]`` clusters whose iterations end in slice s, whatever kind
       their results leave as, wrapping
   * - ``8'h14`` + s
     - ``STS_CAPPED``
     - R
     - 0
     - ``[15:0]`` of those, the clusters that ended at the cap without
       passing
   * - ``8'h18`` + s
     - ``STS_MOVES``
     - R
     - 0
     - ``[15:0]`` of those, the clusters whose results leave as moved or
       departed; arrivals are not counted in any counter
   * - ``8'h1C``
     - ``STS_LINK``
     - R
     - 0
     - ``[0]`` router link up, ``[1]`` inbound buffer holds a flit

A write reaches the slices within eight cycles of the handshake. ``CAP``,
``TOL``, the region and ``CTRL`` may be written during traffic: each
iteration's decision uses the values present when it is made, and which
clusters see the new value first is not specified. ``CTRL.load_mode`` applies
to beats accepted after the write reaches the dispatcher.


Resets
------

``rst_n`` alone clears every ``clk``-domain flop that has a reset: all
descriptors become invalid, all entries free, every credit count 0, the
registers take their reset values and the router link goes down. The
requesters and live reservations of moves between nodes are cleared, and with
``CTRL.rehome_en`` at 0 the node refuses every request from another node until
the integrator sets it. Memory contents are not cleared. The topology must be
loaded again, since nothing reads the descriptors, bonds and positions before
they are written again. The bond-type table keeps its words across a core
reset and may be used without being written again. No port accepts or offers a
transfer while the logic behind it is in reset: ``int_in_ready``,
``int_out_valid``, ``rtr_in_credit``, ``rtr_out_valid`` and ``rtr_out_up`` are
gated by ``rst_n`` itself and are low at every ``clk`` edge at which ``rst_n``
is low, the first one included. A beat offered on ``int_in_`` across a reset
waits and moves once ``int_in_ready`` rises after it.

A ring access that the ``clk`` side has not acknowledged by the first ``clk``
edge at which ``rst_n`` is low is performed after the reset ends. One that it
has acknowledged was performed before the reset, and a write is then lost
with it. The acknowledge and the read value hold through the reset until the
ring side has dropped its request, so the response to a read carries the
value read before the reset. The ring side is unaffected.

``ring_rst_n`` alone clears the ring node: ``ring_out`` goes idle, a frame in
progress or waiting for its response is dropped, and the request level falls.
The ring master shares ``ring_rst_n`` and sends nothing while it is asserted,
so a frame cut by the reset is never completed after it and no stray byte is
taken as a header.
The ``clk`` side and its registers are unaffected: an access whose request the
``clk`` side had already seen is performed, and its acknowledge falls as
usual. The held address and data are not reset, so a falling request never
shows the ``clk`` side a new access.

Minimum lengths: ``rst_n`` low for 16 ``clk`` cycles, ``ring_rst_n`` low for
4 ``ring_clk`` cycles. The core reset passes a three-stage register pipeline
to the slices, and each synchronizer needs two cycles of its clock; 16 cycles
cover both with margin. The ring reset must outlast the ring side's
acknowledge synchronizer (two cycles) and one register stage of the ring.

Inside the block, a slice's pin registers are reset by the slice's
``rst_n`` delayed one cycle, so a slice drops any input that arrives in the
first cycle after its ``rst_n`` rises. The top's link registers that drive a
slice come out of the same reset stage in the same cycle and hold their reset
value in that cycle, so nothing is sent then. A bench of the slice alone
starts its transfers in the second cycle.

At the start of a reset the pin registers lag in the same way. A slice's
pins still take inputs at the first edge at which its ``rst_n`` is low, and
drive outputs at the first two. The top's link registers of that slice are
reset from that same first edge, because their reset and the slice's
``rst_n`` are copies of one register stage, so they take none of those
outputs. An input that the slice took at that edge is cleared at the next,
together with the logic behind it, and the top's units that sent it are in
reset by then as well.


Ports of ``cab``
----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - south
     - core clock and reset
   * - ``int_in_valid``, ``int_in_data``
     - in
     - 1, 512
     - west
     - position beats or topology commands
   * - ``int_in_ready``
     - out
     - 1
     - west
     -
   * - ``int_out_valid``, ``int_out_data``
     - out
     - 1, 512
     - west
     - results
   * - ``int_out_ready``
     - in
     - 1
     - west
     -
   * - ``rtr_in_valid``, ``rtr_in_last``, ``rtr_in_data``
     - in
     - 1, 1, 256
     - east
     - flits from the router
   * - ``rtr_in_credit``
     - out
     - 1
     - east
     - credit for the inbound buffer
   * - ``rtr_in_up``
     - in
     - 1
     - east
     - router side up
   * - ``rtr_out_valid``, ``rtr_out_last``, ``rtr_out_data``
     - out
     - 1, 1, 256
     - east
     - flits to the router
   * - ``rtr_out_credit``
     - in
     - 1
     - east
     - credit from the router
   * - ``rtr_out_up``
     - out
     - 1
     - east
     - this block up
   * - ``force_in_valid``, ``force_in_data``
     - in
     - 1, 512
     - north
     - force-return bus in
   * - ``force_out_valid``, ``force_out_data``
     - out
     - 1, 512
     - south
     - force-return bus out
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in``
     - in
     - 1, 1, 8
     - south
     - register ring
   * - ``ring_out``
     - out
     - 8
     - south
     -
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 40
     - south
     -
   * - ``scan_out``
     - out
     - 40
     - south
     -


Ports of ``cab_slice``
----------------------

Every port is driven by a flop or captured by a flop next to its pin. The
slice ports lie on the two edges that face the spine.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and the slice's copy of the reset
   * - ``dsp_in_valid``
     - in
     - 1
     - a load or table write
   * - ``dsp_in_kind``
     - in
     - 2
     - 0 position beat, 1 descriptor write, 2 bond write, 3 slice clear
   * - ``dsp_in_index``
     - in
     - 9
     - entry base (beat), descriptor index ``[7:0]`` or bond entry
   * - ``dsp_in_data``
     - in
     - 512
     - four records (beat) or the 64-bit word in ``[63:0]``
   * - ``dsp_in_credit``
     - out
     - 1
     - credit for the receive buffer
   * - ``res_out_valid``, ``res_out_data``, ``res_out_tag``, ``res_out_kind``
     - out
     - 1, 224, 11, 2
     - one result
   * - ``res_out_credit``
     - in
     - 1
     -
   * - ``rho_in_valid``, ``rho_in_last``, ``rho_in_data``
     - in
     - 1, 1, 256
     - arriving rehoming flits
   * - ``rho_in_credit``
     - out
     - 1
     -
   * - ``rho_out_valid``, ``rho_out_last``, ``rho_out_data``
     - out
     - 1, 1, 256
     - departing rehoming flits
   * - ``rho_out_credit``
     - in
     - 1
     -
   * - ``rsv_req_valid``, ``rsv_req_dest``, ``rsv_req_count``
     - out
     - 1, 3, 3
     - reservation request (destination 0 to 3 slice, 4 router)
   * - ``rsv_ans_valid``, ``rsv_ans_grant``, ``rsv_ans_entries``, ``rsv_ans_desc``
     - in
     - 1, 1, 36, 8
     - answer; entry of atom i in ``[9i+8:9i]``
   * - ``rsv_ask_valid``, ``rsv_ask_count``
     - in
     - 1, 3
     - reservation asked of this slice
   * - ``rsv_give_valid``, ``rsv_give_grant``, ``rsv_give_entries``, ``rsv_give_desc``
     - out
     - 1, 1, 36, 8
     - this slice's answer
   * - ``cfg_slice_id``
     - in
     - 2
     - the slice's place (0 NW, 1 NE, 2 SW, 3 SE)
   * - ``cfg_cap``, ``cfg_tol``, ``cfg_rehome_en``
     - in
     - 8, 16, 1
     - from ``CAP``, ``TOL``, ``CTRL``
   * - ``cfg_x_lo``, ``cfg_x_mid``, ``cfg_x_hi``, ``cfg_y_lo``, ``cfg_y_mid``, ``cfg_y_hi``
     - in
     - 32 each
     - region registers
   * - ``cfg_inv_dt``
     - in
     - 32
     - ``INV_DT``, unread in revision A
   * - ``sts_clusters``, ``sts_capped``, ``sts_moves``
     - out
     - 16 each
     - status counters
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 8
     -
   * - ``scan_out``
     - out
     - 8
     -
