Second whole sign-off runs
==========================

Both levels were rebuilt from a clean build folder and run whole through
``signoff run`` on four cores, with ``--record``. The full reports stay in
``build/signoff/LEVEL/``; the lines below are copied from the runs' output.

Slice
-----

::

   signoff run -j 4 signoff/cab_slice.toml --record

The run took 80 minutes on the layout of commit b8d855f (the slice's layout
is the same as at commits 388d628 and 557a1c7, and its rebuilt views equal the
committed ones). Every check passed but ``record``::

   PASS  slack        36 of 36 items passed, 803 s
   PASS  clocks       10 of 10 items passed, 3844 s
   PASS  drc          3 of 3 items passed, 4502 s
   PASS  mutants      2 of 2 items passed, 4806 s
           note: survivor 10 (all): rtl/cab_slice_pins.sv:180: bit 4 of a constant inverted in 'if (!core_rst_n) begin', in the logic of u_pins.sts_moves
           note: survivor 22 (all): rtl/cab_scheduler.sv:156: u_ingress.load_mark inverted as the condition of 'blocked[d] <= 1'b0;', in the logic of u_scheduler.blocked
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row cab_slice:record: remove the row
   SIGNOFF FAIL cab_slice (not signed off): 28 passed; failed: record

The run wrote the slice's figures to ``runs/signoff.csv``, so the row that
had kept ``record`` open no longer applied, and it was removed afterwards
(commit bc488f6). The next whole run, with that row gone, passed (below).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (func, SS)
     - +33.1 ps
   * - hold slack (func and shift, FF)
     - +12.7 ps
   * - clock latency, skew, port skew (SS)
     - 346 ps, 35.1 ps, 11.2 ps
   * - clock-pin slew (TT)
     - 43.5 ps
   * - static IR drop
     - 0.56 % (limit 1.0 %)
   * - power (workload, TT)
     - 81.3 mW
   * - placed cells, cell area
     - 119,358; 17,358 um2
   * - DRC, router markers
     - 0, 0
   * - coverage of lines and branches
     - 100 %, 100 %
   * - mutants caught (slice modules)
     - 28 of 30; 20 of 20 in control logic

The two survivors were traced by hand on copies of the RTL. Survivor 10
changes the reset value of the slice's ``sts_moves`` pin flop, which the pin
shows only in the cycle after the slice's reset ends. The top's link register
copies the pin in that cycle, but takes the next value one cycle later, before
the register block can perform a ring read; in the ring-reset runs, 241 reads
of that register (31 of them at the earliest cycle) all read zero with the
mutant in place. Only a bench of the slice alone could see it, and there is
none yet. Survivor 22 changes when descriptor 200 may be polled again while
loads arrive, so it only moves the order of cluster starts and results, which
the specification leaves free; with the mutant in place every run still
passes. Inverting that condition for every descriptor is caught (seven of
nine runs hang).

The slice's second whole run, with that row gone, started at commit c543e7b
on the same layout and GDS and took 62 minutes::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 3424 s
   PASS  mutants      2 of 2 items passed, 3635 s
   SIGNOFF PASS cab_slice: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record

Its figures equal the first run's, and ``runs/signoff.csv`` is unchanged. The
slice is signed off.

Top
---

::

   signoff run -j 4 signoff/cab.toml --record

The run started on the layout of commit a36fe46. Its results::

   PASS  structure    7 of 7 items passed, 39 s
   PASS  crossings    4 of 4 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  rtl          6 of 6 items passed, 201 s
   PASS  gatesim      18 of 18 items passed, 782 s
   PASS  lvs          7 of 7 items passed, 1298 s
   OPEN  electrical   11 of 13 items passed, 1555 s
           fail slew/func/SS: 2 pins over; worst load_slew29779/A 0.3352 ns (at most 0.32), load_slew25688/Y 0.327 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 1564 s
   PASS  clocks       16 of 16 items passed, 3263 s
   FAIL  ir           2 of 3 items passed, 3302 s
           fail pending/*: nothing fails under the pending row cab:ir: remove the row
   PASS  mutants      2 of 2 items passed, 3390 s
   PASS  routing      6 of 6 items passed, 3948 s
   PASS  drc          3 of 3 items passed, 5522 s
           note: the deck ran on 442 of the die's 2209 windows; --seed draws others
   FAIL  levels       0 of 1 items passed, 0 s
           fail cab_slice: no run of its own has judged this GDS; see 'signoff help levels'
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_clusters_per_kcycle: 222 (at least 444)
   SIGNOFF FAIL cab (not signed off): 25 passed; failed: ir, levels; open: electrical, goals

The run took 92 minutes. Its figures (setup +80.7 ps, hold +8.2 ps, 75.96 mW
for the top's own cells) are in ``runs/signoff.csv``.

What follows from each:

* Structure, crossings, equivalence, RTL and shift hold now pass, after the
  RTL changes of commits 9c92900 and b8d855f and the constraint and layout
  changes of the first runs' record (``signoff_first.rst``).
* Electrical: routed hold repair had put a delay cell on a 14 um net that
  sign-off reads at 0.327 ns, 5 % above the router's own extraction. The top's
  route stage now repairs to a slew limit of 0.30 ns (commit c543e7b), and
  ``signoff run --only electrical`` and ``--only slack`` on that layout pass
  (setup +79.3 ps, hold +9.6 ps).
* IR drop and levels: sign-off read 1.2 % here, but with no power in the
  slices: its power report gives each slice instance 0 W, and its note counts
  the slice's power as only what its Liberty states, which is none. A top
  counts each block with its own run's power, and the levels check wants
  that run to have judged the same GDS and to say PASS. The slice's GDS was
  written again by the rebuild of commit a36fe46 (its DEF is the same byte
  for byte), and its run said FAIL on the stale row. The first run, with the
  slices' power, read 7.0 % at the slice centres. The flat analysis below
  stands for the real figure. The slice's next whole run, on the GDS that the
  top merges, is the way out of both.

Flat static drop
----------------

``make ir-flat`` solves the top's grid with each slice's own supply wires,
vias and cells copied in, every cell at its power from the two levels' power
reports, and the bumps of ``signoff/cab_power.toml`` as sources. On the
layouts of commit b8d855f (30 s, 1.7 GB)::

   PASS VDD top: worst drop 1.559 % at (223.28, 379.01) um on u_btt.u_btt_ram.u_ram, at most 2 %
   FAIL VDD u_slice_0: worst drop 4.993 % at (9.44, 443.57) um on u_slice_0/u_bond_0.u_ram, at most 3 %
   FAIL VDD u_slice_1: worst drop 4.817 % at (454.31, 443.57) um on u_slice_1/u_bond_0.u_ram, at most 3 %
   PASS VDD u_slice_2: worst drop 2.222 % at (9.44, 21.91) um on u_slice_2/u_bond_0.u_ram, at most 3 %
   FAIL VDD u_slice_3: worst drop 3.670 % at (454.31, 21.91) um on u_slice_3/u_bond_0.u_ram, at most 3 %
   FAIL VSS u_slice_1: worst drop 5.741 % at (454.31, 443.18) um on u_slice_1/u_bond_0.u_ram, at most 3 %

The average drop is 0.57 %. The worst points are the bond SRAMs in the die's
corners. The bump map starts 12.5 um from the south and west edges but ends
26 um from the east edge and 28 um from the north edge, so the north and
east corners are fed from one side only; the south-west corner, with bumps
on both sides, is the only one within 3 %. The slice's own drop at that SRAM
is 0.15 %. The bump map and the grid at the die's edges are not reworked yet.

Flat timing
-----------

``make flat-timing`` links the top's netlist with four copies of the
slice's, each with its own sign-off parasitics (the top's from the
``--only slack`` run at commit c543e7b)::

   PASS flat ss_func: worst setup slack 21.7 ps (total negative 0.0 ps) over 574656 cells
   FAIL flat ss_func: worst hold slack -2.7 ps (total negative -5.0 ps) over 574656 cells
   PASS flat ff_func: worst hold slack 6.4 ps (total negative 0.0 ps) over 574656 cells
   FAIL flat ss_shift: worst hold slack -2.7 ps (total negative -5.0 ps) over 574656 cells
   flat: 6 passed, 2 failed

The hold misses are three input paths, from ``int_in_data[51]`` and
``int_in_data[59]`` into ``u_int_in`` (-2.7, -2.1 and -0.2 ps). Their external delay counts from the mean clock arrival, which
the constraints take over every register in the design. Flat, that mean is
a slice register at 512.7 ps, while the capturing register's clock arrives
at 610 ps, so the port's data is timed about 100 ps earlier against it than in
the top's own run, where it meets hold. Inside the hierarchy, between the top and the
slices, every path meets setup and hold at both corners. We have not yet
decided whether the flat check should take the top's own mean for its port
budgets, so the miss stays listed.

Own target checks
-----------------

``make targets-cab_slice`` on the slice's whole run and ``make targets-cab
SIGNOFF_OUT_cab=build/so-top-elec`` on the top at commit c543e7b::

   FAIL utilization 57.70 % (17493 um2 of cells), target 58.0 to 64.0 %
   PASS SLVT 14.59 % of 119358 cells, at most 35.0 %
   PASS widest plain channel 12.00 um (u_bond_0.u_ram to u_cur_0.u_ram), at most 12.0 um
   PASS static drop of cab_slice 0.563 %, at most its share of 1.0 %
   cab_slice: 3 passed, 1 failed

   PASS SLVT 3.91 % of 97189 cells, at most 35.0 %
   FAIL widest plain channel 65.64 um (u_btt.u_btt_ram.u_ram to core), at most 12.0 um
   FAIL static drop: build/so-top-elec/report.json holds no measured ir_drop_pct
   cab: 1 passed, 3 failed

The top's channel is the strip between the bond-type table and the north
core edge, inside the vertical arm: the arm is as long as a slice is high,
and its north end holds less logic than its area, so the strip above the
table is left empty (1 % logic). The top's drop could not be judged there,
since the ``--only slack`` run measures none. Clock skew at SS is 35.1 ps in
the slice and 30.0 ps at the top (``ring_clk`` 4.3 ps), with the top's
registers at 560 to 590 ps against the slices' 333 to 368 ps plus their
place in the top's tree; no constraint limits clock-path slew, and sign-off's
clock checks pass at both levels.

Still open
----------

* A whole run of the top after the slice's passing run, in which the slices'
  power counts.
* The drop at the die's north and east corners (above).
* The slice's utilization, 57.7 % against 58 to 64 % (``rtl_freeze.rst``).
* The top's plain channel above the bond-type table (above).
* The workload figure, 222 against 444, with one lane (``lanes_choice.rst``).
* The flat hold misses on ``int_in_data`` (above).
