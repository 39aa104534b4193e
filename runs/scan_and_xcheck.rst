Scan shift and reset X checks
=============================

Two simulations join the checks of the placed levels: a shift test of every
scan chain in the placed netlists (``make scan-sim``, or ``scan-sim-cab_slice``
and ``scan-sim-cab``), and a four-state run of the top's RTL that looks for
unknown control outputs after reset (``make xcheck``). The simulator and its
options are named in ``tools/``.

Shift test
----------

The netlist of each level is written from its placed database and the chains
are traced in it, from each ``scan_out`` port back through the flops' QN and
SI pins, lockup latches, buffers and inverters to the ``scan_in`` port of the
same index. The trace gives each chain's length and its number of inversions.
It fails when a chain is cut, loops, starts at another chain's port, passes
through any other cell, or when a scan flop is on no chain. Nothing about the
order of the chains is assumed, and the top's stitching with a top flop at
each end of a slice's chain traced with no change.

The netlist runs with the kit's behavioural models of the L and SL cells,
rewritten into the build folder with their timing checks taken out and a
50 ps clock-to-output delay on the flops and latches. The clock network has
no delay in these models, and the flop delay keeps every capture ahead of the
data launched by the same edge, also behind the lane clock gates. The clock
gate and the memories use the project's own models.

Both clocks run at 10 ns with ``scan_en`` high, and the ring clock trails the
core clock by 2 ns so that the lockup latch between the domains is used.
Reset is held low, which changes nothing in shift because SI is selected. A
pseudo-random bit goes into every chain each cycle, for twice the longest
chain plus 16 cycles, and each output is compared with the bit sent the
chain's length earlier, inverted when the chain's inversion count is odd.
Every bit of the first pass leaves even the longest chain, so every flop
carries a few thousand random bits. An unknown output counts as wrong.

At the top the four slices are stand-ins: modules of the slice's ports whose
chains are shift registers of the lengths and parities traced in the slice's
own netlist. The slice's chains are proved by its own run, so the top's run
covers its own flops, the lockup latch and the wiring to and from the slice
pins.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - lengths (flops)
     - bits compared
     - result
     - wall time
   * - ``cab_slice``
     - 8
     - 2394 each, all of even parity
     - 19,280
     - pass
     - 9 s
   * - ``cab``
     - 8 own, 32 through slices
     - 2835 to 2836, and 2897 with the ring clock's flops behind the lockup
       latch; 2396 through each slice (a top flop, the slice's 2394, a top
       flop)
     - 132,982
     - pass
     - 12 s

The times are for writing the netlist, tracing and simulating, from an empty
build folder. Both runs used placed databases built from the working tree
on commit dff8524, the top's with its new stitching.

These must fail, and did:

.. list-table::
   :header-rows: 1

   * - input
     - seen
   * - ``SCAN_BREAK=cut`` on the slice (SI of one flop in chain 1 left open)
     - ``SCAN FAIL: 2410 of 19280 bits wrong``, chain 1 unknown
   * - ``SCAN_BREAK=swap`` on the slice (SI of a flop in chain 1 and one in
       chain 2 exchanged)
     - ``SCAN FAIL: 2366 of 19280 bits wrong``
   * - ``SCAN_BREAK=cut`` on the top
     - ``SCAN FAIL: 2974 of 132982 bits wrong``, all of chain 1
   * - ``SCAN_BREAK=swap`` on the top
     - ``SCAN FAIL: 3008 of 132982 bits wrong``
   * - a simulator that is not installed (``SIM=no-such-simulator``)
     - ``scan: cab_slice failed (exit 127)``
   * - a layout tool that is not installed, with no netlist yet
     - ``no-such-pnr: command not found``, make stops
   * - a build folder with no placed database
     - ``scan: .../2_place.odb is missing``, make stops

The pass also needs the line ``SCAN PASS`` in the log, so a run that ends
early without an error still fails.

Reset X check
-------------

The testbench drives every input of ``cab`` to a known value from time zero
(the force bus gets random known beats every cycle) and leaves every flop and
memory of the RTL unknown. ``rst_n`` is low for 16 core cycles and
``ring_rst_n`` for 4 ring cycles, the minimum lengths of the interface
specification (section Resets). From the release of each reset, these outputs
are checked for X or Z every cycle of their clock:

* ``int_in_ready``, ``int_out_valid``, ``rtr_in_credit``, ``rtr_out_valid``,
  ``rtr_out_last``, ``rtr_out_up`` and ``force_out_valid``, at the falling
  edge of ``clk``
* ``ring_out``, at the falling edge of ``ring_clk``

The ports stay idle for 300 cycles. Then the first 24 beats, 6 router flits
and 8 ring writes of the router case go in together, with 8 credits given on
``rtr_out``, and the ports stay idle for 300 more cycles.

.. list-table::
   :header-rows: 1

   * - run
     - seen
   * - normal
     - ``XCHECK PASS: 2304 core cycles and 217 ring cycles checked``, with 52
       results out and 39 non-idle ring bytes
   * - ``XCHECK_ARGS=+skip_reset`` (both resets left high)
     - ``int_in_ready``, ``int_out_valid``, ``rtr_in_credit``,
       ``rtr_out_valid`` and ``rtr_out_last`` unknown from cycle 16, and
       ``XCHECK FAIL``

The whole run takes under a second.

What is not checked
-------------------

* Capture (``scan_en`` low with a pattern loaded) and any shift timing. The
  models have no delays, so hold on the chains is left to the timing checks.
* The slices inside the top: their chains are stand-ins there.
* Data outputs in the X check (``int_out_data``, ``rtr_out_data``,
  ``force_out_data``), whose content follows memories that reset does not
  clear, and ``scan_out``.
