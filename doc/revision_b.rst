Cluster atom buffer: revision B
===============================

Revision B adds RATTLE-style velocity correction. The constraint iterations
of a step move every cluster atom by some net displacement, and the
integrator must correct the atom's velocity by that displacement divided by
the time step. Each working-set slot therefore keeps the sum of every
correction applied to its atom during the step, and scatter sends that sum,
multiplied by the inverse time step, in the 96-bit field of the atom's result
that revision A drives to zero.

Nothing else changes. The ports, the pin order, the register map, the result
order and every behaviour in the interface specification stay as they are, so
revision B is built in revision A's outlines, pins, macro places and lane
count. Revision B is kept as a patch on revision A's RTL (see ``eco/``).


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

The integrator owners have not approved this format yet. Both widths are
parameters of ``cab_slice``: ``DISP_W`` (the displacement sums) and
``INV_DT_FRAC`` (the fraction bits of ``INV_DT``, 16 here). The multiplier
splits ``INV_DT`` at bit 16 whatever ``INV_DT_FRAC`` is, so a new fraction
count changes only the final shift.


Displacement sums
-----------------

Each slot holds three signed sums of ``DISP_W = 31`` bits. When gather writes
a slot group, the group's sums are cleared. Whenever the accumulate adds a
correction to a slot's position, it adds the same correction to the slot's
sum in the same cycle. A dropped iteration (one marked last while no result
space was free) adds nothing to either, and its repeat adds once. The sum is
therefore the atom's position change since the load, which would also be
``final - loaded`` in 32-bit arithmetic.

Width of the sums
~~~~~~~~~~~~~~~~~

The width follows from the largest net displacement that one step can give,
not from the 32-bit components of the field.

#. One bond corrects one component of an atom by ``(k * r_c) >>> 22``, where
   ``k`` is ``ka`` or ``kb`` (``sat_24``, so ``|k| <= 2^23``) and ``r_c`` is a
   reference difference (``sat_20``, so ``|r_c| <= 2^19``). Hence
   ``|da_c|, |db_c| <= 2^42 / 2^22 = 2^20`` LSB. The extreme is reached:
   ``k = -2^23`` with ``r_c = -2^19`` gives exactly ``2^20``.
#. A cluster has at most three bonds, so one iteration corrects an atom at
   most three times (the carbon of a methyl group), by at most
   ``3 * 2^20`` LSB.
#. ``CAP`` is an 8-bit register, so a step runs at most 255 iterations
   (``CAP = 0`` counts as one).
#. ``|D_c| <= 255 * 3 * 2^20 = 802,160,640 < 2^30``, which a 31-bit two's
   complement sum holds without wrapping.

A slot thus needs 93 bits against 96 for the field, and a lane's 16 slots
need 1,488. Note that the positions themselves wrap at 32 bits. Because
``|D_c| < 2^31``, the sum is still the exact displacement of an atom whose
position wrapped. With the reset value ``CAP = 8`` a step could not exceed
``24 * 2^20`` and 26 bits would do, but ``CAP`` may be written at any time,
so the sums are sized for 255.

The unit testbench drives 765 corrections of ``+2^20`` into one slot, then of
``-2^20`` into another, and checks that the sums reach exactly
``+-802,160,640``.


Timing
------

The sums sit beside the slots' positions in the working set, and the result
port shows a finishing group's sums with that cycle's corrections added, as it
does for positions. Nothing in the lane reads them, so the 12-cycle iteration
loop is unchanged. When a group turns over, scatter takes its sums into the
same buffer entry as its positions.

Scatter forms the fields while it serves a cluster. In the first cycle after
it takes a cluster, the cluster's atoms start entering a two-stage multiplier,
one atom per cycle (three components at once), and each result waits until
its own field has come out. The first result of a cluster therefore leaves two
cycles later than in revision A, and the others follow at one per cycle. With
one lane a cluster finishes every 18 cycles at most, against about 8 cycles
of scatter service, so the throughput is unchanged (222 clusters per 1,000
cycles in the workload test, as in revision A). With two lanes the margin
would be one cycle in nine.

``INV_DT`` reaches the slice on ``cfg_inv_dt``, where a pin register captures
it. An atom's field uses the value present when the atom enters the
multiplier. ``INV_DT`` may be written during traffic, and which results see
the new value first is not specified.


Verification
------------

The unit test (``tests/unit/revb``) checks the working set's sums and
positions against a model under random corrections, drops and group loads,
and the extreme case above. It checks every result of scatter, record and
field, against the formula of this page at inverse time steps of 1, 500.5,
0, the largest value and a random one, with random back-pressure, and with
rehoming on so that clusters also leave as moved. Two runs with a corrupted
expectation must fail.

Revision A's top-level testbench also runs on the patched RTL, with the field
left out of its comparison and ``INV_DT`` held at 500.5 in every slice. Every
test passes, and the arrived atoms' fields are checked to be zero.
