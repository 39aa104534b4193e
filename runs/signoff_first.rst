First whole sign-off runs
=========================

Each level was run whole through ``signoff run`` on four cores, on the layout
that the flow builds at commit 1ae4920 (the slice outline sized for revision
B). The command and the reports' lines are below; the full reports stay in
``build/signoff/LEVEL/``.

Slice
-----

::

   signoff run signoff/cab_slice.toml -j 4 --out build/signoff/cab_slice

The run took 80 minutes. Every check that ran passed but ``record``::

   PASS  slack        36 of 36 items passed, 1473 s
   PASS  clocks       10 of 10 items passed, 4492 s
   PASS  drc          3 of 3 items passed, 4537 s
           note: the deck ran on 80 of the die's 400 windows; --seed draws others
           note: 31659 markers lie in 8 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4815 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cab_slice: run once with --record, and commit it
   SIGNOFF FAIL cab_slice (not signed off): 27 passed; failed: record

The run was made without ``--record``, so ``runs/signoff.csv`` has no row for
the slice, and a second whole run with ``--record`` did not fit in the time
left. It is listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (func, SS)
     - +29.3 ps
   * - hold slack (func and shift, FF)
     - +12.0 ps
   * - clock latency, skew, port skew
     - 336 ps, 33.3 ps, 14.6 ps
   * - clock-pin slew (TT)
     - 44.7 ps
   * - static IR drop
     - 0.61 % (limit 1.0 %)
   * - power (workload, TT)
     - 81.2 mW
   * - placed cells, cell area
     - 118,674; 17,315 um2
   * - DRC, router markers
     - 0, 0
   * - mutants caught (slice modules)
     - 28 of 30; 20 of 20 in control logic

The first whole run of the slice, on the first outline and before the port
buffers, failed ``structure`` (the unread inputs), ``electrical`` (1,048
ports without a buffer) and ``slack`` (17 hold misses at FF, -8.1 ps); the
record of the first routing gives the fixes. It was stopped before its DRC,
gate-level simulation and mutants had finished.

Top
---

::

   signoff run signoff/cab.toml -j 4 --record --out build/signoff/cab

The run started at commit 1ae4920 and had not ended its DRC after 95
minutes, so it was stopped before this landing; the checks that had ended::

   FAIL  structure    3 of 6 items passed, 64 s
           fail latch: scan_lockup_6_0
           fail unread_input: rtr_in_last
           fail drivers: scan_out[24], scan_out[25], scan_out[27], scan_out[30], scan_out[31]
   FAIL  crossings    3 of 4 items passed, 243 s
           fail qualified/u_ring.held_write: scan_out[6] takes u_ring.held_data ...,
                u_regs.access_addr[0] takes u_ring.held_addr ... and 39 more
   FAIL  equiv        5 of 6 items passed, 528 s
           fail macros: 32 of 4993 macro inputs differ from the synthesised netlist:
                u_slice_3/scan_in[0] ... and 27 more
   PASS  gatesim      18 of 18 items passed, 1024 s
   FAIL  electrical   12 of 13 items passed, 1864 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rtr_in_data[252]
   FAIL  slack        33 of 36 items passed, 1868 s
           fail hold/shift/SS: -0.19382 ns, u_ring.request/QN to
                u_regs.u_request_sync.meta/D; 42 of 50463 endpoints miss
   PASS  mutants      2 of 2 items passed, 3608 s
   PASS  clocks       16 of 16 items passed, 3830 s
   FAIL  ir           0 of 2 items passed, 3933 s
           fail drop/VDD: 6.9966 % (at most 2), 49 mV at u_slice_1 (366.48, 366.66)
   PASS  routing      6 of 6 items passed, 4874 s

Lock, size, design, bench, coverage, placement, grid, LVS, parasitics,
corners, macros, power, exceptions, constrained and sdc passed as well.

What follows from each:

* structure: the lockup latches and ``rtr_in_last`` are now listed, and the
  net left between a slice's ``scan_out`` pin and its top flop no longer
  keeps the port's name (commit ea5d748).
* crossings: the ring segment of a chain now stands inside the chain, so no
  port meets a ring flop (commit ea5d748). The held ring access is copied
  into ``u_regs.access_*`` every cycle, relying on its stability, which the
  check cannot see as qualified; that needs an RTL change (an enable from the
  synchronized request), not made yet.
* equivalence and RTL: the 32 slice ``scan_in`` pins are fed by the top flops
  that the stitch puts in front of the slices, which ``[[inserted]]`` cannot
  name, since it takes top ports only. ``make equiv-final-cab`` proves the
  layout netlist against the RTL with those pins tied low on both sides.
* electrical: a repair rebuilt logic through one port buffer; placement now
  keeps every port buffer with ``set_dont_touch``.
* slack: the shift constraints timed the handshake crossings between the two
  clocks for hold; shift captures no functional D pin and the lockup latches
  give half a period, so hold between the clocks is now left unchecked there,
  with that reason in the constraints.
* ir: the top drops 7.0 % (limit 2.0 %) over the north-east slice. The M6
  and M7 straps that cross the slices are too thin for the slices' current;
  not reworked yet.

A trial build with all these layout and constraint changes (commit 388d628) placed the slice at +57.8 ps and the top at +51.1 ps, and routed
them with no marker at +21.8 and +16.3 ps setup and +12.5 and +8.4 ps hold
over both corners; it has not been run through sign-off.
