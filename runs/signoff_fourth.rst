Sign-off from a clean checkout, with moves between nodes
========================================================

This is the first ``make signoff`` from a clean checkout: commit d2033d8 was
cloned into an empty folder, and ``make signoff`` built both levels from the
committed files (synthesis, the slice's layout and views, the top's layout)
and then ran ``signoff run -j 4`` on the slice and on the top, followed by the
project's own checks. The RTL is that of moves between nodes
(``runs/moves_between_nodes.rst``). The slice's layout came out byte for byte
the same as the one built beside it in the working folder, and so did its
views, which the top reads from the committed copy. The lines below are
copied from the run's output; the full reports stayed in the clone's
``build/signoff/LEVEL/``.

Slice
-----

The run took 66 minutes. Every check passed::

   PASS  coverage     3 of 3 items passed, 397 s
           note: lines: 99.9% by the design's own bench alone, which is what binds at a release
           note: branches: 99.7% by the design's own bench alone, which is what binds at a release
   PASS  bench        12 of 12 items passed, 862 s
   PASS  slack        36 of 36 items passed, 1148 s
   PASS  ir           2 of 2 items passed, 1595 s
   PASS  drc          3 of 3 items passed, 3660 s
   PASS  mutants      2 of 2 items passed, 3977 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 23 (all): rtl/cab_scheduler.sv:156: u_ingress.load_mark inverted as the condition of 'blocked[d] <= 1'b0;', in the logic of u_scheduler.blocked
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 114 (control): rtl/cab_slice_rehome.sv:361: '|(result_needed & ~result_done_now)' stuck at 0, in the logic of u_rehome.flit_done
   SIGNOFF PASS cab_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - commit c386af8 (``signoff_third.rst``)
     - commit d2033d8, clean checkout
   * - synthesized cells, routed cells
     - 99,786, 114,729
     - 99,912, 114,080
   * - cell area, routed
     - 17,091 um2
     - 17,024 um2
   * - setup slack (func, SS)
     - +29.8 ps
     - +41.1 ps
   * - hold slack (FF)
     - +13.2 ps
     - +10.1 ps
   * - clock latency, skew, port skew (SS)
     - 365 ps, 26.7 ps, 9.6 ps
     - 376 ps, 37.2 ps, 11.8 ps
   * - static IR drop (limit 1.0 %)
     - 0.40 %
     - 0.39 %
   * - power (workload, TT)
     - 81.3 mW
     - 80.8 mW
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20
   * - wire length
     - 972,156 um
     - 956,099 um

Survivor 23 is the order of cluster starts, which the specification leaves
free, as survivor 22 was before. Survivor 114 is new: with it, a flit of an
arriving packet is taken before its results of kind arrived have been sent.
No run holds the result link back while a packet lands from the router, so
those results always go out in the cycle in which they are due, and the
bench cannot tell. A run with back-pressure on ``res_out_`` during an
arrival is the better test that it needs; it has not been written.

Top
---

The run took 132 minutes; the machine also ran CI and the own checks beside
it for part of that time, and the drop and DRC checks took the longest. Every
check passed but two::

   PASS  bench        16 of 16 items passed, 101 s
   PASS  coverage     3 of 3 items passed, 213 s
   PASS  equiv        6 of 6 items passed, 310 s
   PASS  slack        36 of 36 items passed, 1700 s
   PASS  mutants      2 of 2 items passed, 4774 s
           note: survivor 5 (all): rtl/cab_crossbar.sv:171: u_rehome.u_crossbar.owed[0] stuck at 1 in 'owed[i] != 3'd0', in the logic of u_rehome.u_crossbar.up_credit (Yosys's $reduce_bool, pin A, bit 0 of 3)
           note: survivor 96 (control): rtl/cab_slice_rehome.sv:362: 'flit_index != 2'd2' stuck at 0, in the logic of u_slice_2.u_rehome.flit_done
           note: survivor 101 (control): rtl/cab_reservation.sv:243: 'router_decision && chosen[s]' inverted, in the logic of u_rehome.u_reservation.router_send
   OPEN  ir           0 of 2 items passed, 4820 s
           fail drop/VDD: 3.5326 % (at most 2), 24.7 mV at u_slice_1 (355.356, 353.7) [open: tool: ...]
           fail drop/VSS: 4.3351 % (at most 2), 30.3 mV at u_slice_3 (355.548, 94.5) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 7912 s
   FAIL  record       9 of 16 items passed, 0 s
           fail cell_area_um2: 16806, recorded as 15596 (within 312)
           fail setup_slack_ns: 0.040281, recorded as 0.081792 (within 0.019)
           fail synth_cells: 77761, recorded as 70447 (within 1.41e+03)
   SIGNOFF FAIL cab (not signed off): 28 passed; failed: record; open: ir; not applicable: lock, frozen, antenna, faults

The drop check is the 'tool:' row of ``signoff/pending``, with the same
figures as on the layout before (3.56 % and 4.37 %). The record check
compares the run's main figures with ``runs/signoff.csv``, which still held
the figures recorded before moves between nodes (77,761 cells of the top's
own against 70,447, 16,806 um2 against 15,596, setup +40.3 ps against +81.8
ps, and the new workload figure). The figures moved because the design
changed, and the file had not been renewed, so ``make signoff`` stopped
there with exit 2, before the own checks. We started a run of the checks that
give those figures on the same layout (``--only
size,placement,bench,slack,exceptions,constrained,routing --record``); size,
placement, bench and slack passed, and we stopped it during the exceptions
audit, which had taken 45 minutes in the whole run, so that the work could
land. ``runs/signoff.csv`` is therefore not renewed, and the top's record
check fails until a run with ``--record`` renews it.

Other top figures: hold +12.9 ps (FF), coverage 99.8 % of lines and 99.7 %
of branches, mutants 26 of 30 and 18 of 20, clock skew 22.1 ps and latency
550 ps at SS, port skew 12.6 ps, power 404.0 mW, no DRC or router marker.
The top's survivors 5, 21, 24, 29, 96 and 101 are listed in the README as
needing better tests; 96 and 101 lie in the new logic of moves between nodes.

Own checks
----------

``make signoff`` stopped at the top's run, so the own checks were run by hand
in the same clone, on the same sign-off outputs, with their build folders
moved aside (``TARGETS_BUILD``, ``IR_BUILD``, ``SCAN_BUILD``,
``XCHECK_BUILD`` under ``build/early``); the figures are those that ``make
signoff`` would have taken::

   PASS flat ss_func: worst setup slack 36.7 ps (total negative 0.0 ps) over 563169 cells
   PASS flat ss_func: worst hold slack 26.5 ps (total negative 0.0 ps) over 563169 cells
   PASS flat ff_func: worst hold slack 10.0 ps (total negative 0.0 ps) over 563169 cells
   flat: 8 passed, 0 failed
   PASS VSS u_slice_3: worst drop 1.797 % at (440.49, 33.10) um on u_slice_3/u_bond_0.u_ram, at most 3 %; average 0.453 % over 114087 pins
   PASS VSS top: worst drop 1.411 % at (216.37, 369.98) um on u_btt.u_btt_ram.u_ram, at most 2 %; average 0.378 % over 106817 pins
   PASS utilization 62.91 % (17152 um2 of cells), target 58.0 to 64.0 %
   PASS widest plain channel 12.00 um (u_bond_0.u_ram to u_cur_0.u_ram), at most 12.0 um
   PASS SLVT 3.60 % of 106814 cells, at most 35.0 %
   PASS widest plain channel 3.98 um (u_rehome.u_inbound.u_ram.u_ram to u_btt.u_btt_ram.u_ram), at most 12.0 um
   SCAN PASS: 19301 bits on 8 chains of up to 2396 flops
   SCAN PASS: 147045 bits on 40 chains of up to 3093 flops
   XCHECK PASS: 2304 core cycles and 217 ring cycles checked

``make targets-cab`` was run before the top's report existed and stopped on
its drop item for that reason; with the report it takes sign-off's drop
figure of 4.34 %, which fails its limit, as before. Flat setup at SS is now
+36.7 ps, against +0.2 ps on the layouts before; the flat session's extra
delay for inputs that switch together is described in ``flat_hold.rst``.

Not run
-------

Revision B had no whole sign-off run. The top's record is not renewed (see
above).
