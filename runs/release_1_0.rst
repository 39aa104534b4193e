Release 1.0: sign-off of both revisions from a clean checkout
=============================================================

Commit 1c37dec was cloned into an empty folder on this machine, and ``make
signoff SIGNOFF_THREADS=12`` ran there with nothing else heavy beside it (CI's
own check of commit b1a2d02 ran in another folder for 15 minutes while the
slice's audit of the constraints held one core). It synthesized both levels
of both revisions, laid them out (floorplan to GDS, the slice's views,
revision B in revision A's floorplan databases), ran a whole ``signoff run -j
12`` on ``cab_slice``, ``cab``, ``cab_slice_revb`` and ``cab_revb`` in that
order, and then the project's own checks. The lines below are copied from
that run's output; the reports stayed in the clone's ``build/signoff/``.

The whole run took 4 h 42 min (10:26 to 15:08) and ended with make's
exit status 2 (see Own checks). The build took 15 minutes (10:26 to 10:41). Its final DEFs and netlists
are byte for byte those of the earlier sign-off runs (d2033d8 and 4b5fbfc for
revision A, f6ff289 and 970db1f for revision B), so the layout pictures in
``runs/`` show these layouts.

The clone has no locked limits beside it, so each run's ``lock`` check says
N/A. ``signoff lock`` in the working folder, whose limits files are the
clone's byte for byte, printed ``LOCK PASS``.

Revision A, slice: SIGNOFF PASS
-------------------------------

52 minutes (10:41 to 11:33). Every check passed::

   PASS  coverage     3 of 3 items passed, 73 s
           note: lines: 99.9% by the design's own bench alone, which is what binds at a release
           note: branches: 99.7% by the design's own bench alone, which is what binds at a release
   PASS  slack        36 of 36 items passed, 594 s
   PASS  drc          3 of 3 items passed, 1141 s
   PASS  mutants      2 of 2 items passed, 1165 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 23 (all): rtl/cab_scheduler.sv:156: u_ingress.load_mark inverted as the condition of 'blocked[d] <= 1'b0;', in the logic of u_scheduler.blocked
           note: control: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed, 1350 s
   PASS  exceptions   3 of 3 items passed, 3149 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS cab_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Revision A, top: SIGNOFF OPEN
-----------------------------

68 minutes (to 12:41). Every check passed but the drop check, which is open on its
'tool:' row in ``signoff/pending``, the same figures as before::

   PASS  mutants      2 of 2 items passed, 771 s
   PASS  drc          3 of 3 items passed, 2057 s
   PASS  clocks       16 of 16 items passed, 3192 s
   OPEN  ir           0 of 2 items passed, 3612 s
           fail drop/VDD: 3.5326 % (at most 2), 24.7 mV at u_slice_1 (355.356, 353.7) [open: tool: ...]
           fail drop/VSS: 4.3351 % (at most 2), 30.3 mV at u_slice_3 (355.548, 94.5) [open: tool: ...]
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN cab (not signed off): 29 passed; open: ir; not applicable: lock, frozen, antenna, faults

Revision B, slice: SIGNOFF OPEN
-------------------------------

62 minutes (to 13:43). Every check passed but the utilization goal, open on its row in
``signoff/pending``; the frozen check found the outline, pins, pin order and
start cells unchanged::

   PASS  frozen       4 of 4 items passed, 292 s
   PASS  mutants      2 of 2 items passed, 1336 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 10 (all): build/revb/rtl/cab_field_scale.sv:74: u_scatter.u_field_scale.part_low[13] stuck at 1 [...]
           note: survivor 25 (all): build/revb/rtl/cab_scheduler.sv:156: u_ingress.load_mark inverted [...]
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 101 (control): build/revb/rtl/cab_scatter.sv:141: u_pins.core_rst_n stuck at 1 [...]
   PASS  ir           2 of 2 items passed, 1468 s
   OPEN  goals        0 of 1 items passed, 0 s
           fail free_core_utilisation_pct/max: 69.996 (at most 69) [open: 70.0 % routed (67.7 % placed) against 66 % within 3 points: ...]
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN cab_slice_revb (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults

Revision B, top: SIGNOFF OPEN
-----------------------------

82 minutes (to 15:05). Every check passed but the drop check, open on its
'tool:' row as for revision A, and the levels check, which is open because
the slice's report says OPEN on an item listed at the slice's level. The
frozen check found the outline, pins, pin order and start cells unchanged::

   PASS  frozen       4 of 4 items passed, 332 s
   PASS  mutants      2 of 2 items passed, 925 s
           note: survivor 22 (all): build/revb/rtl/cab_int_out_stage.sv:100: u_int_out.g_group[7].entry_one[56] stuck at 0 [...]
           note: survivor 25 (all): build/revb/rtl/cab_sram_256x128.sv:11: u_slice_2.u_arbiter.ref_write_data[114] stuck at 0 [...]
           note: survivor 98 (control): build/revb/rtl/cab_slice_rehome.sv:362: 'flit_index != 2'd2' stuck at 0 [...]
   PASS  drc          3 of 3 items passed, 2584 s
   PASS  clocks       16 of 16 items passed, 3914 s
   OPEN  ir           0 of 2 items passed, 4310 s
           fail drop/VDD: 3.7129 % (at most 2), 26 mV at u_slice_1 (355.356, 353.7) [open: tool: ...]
           fail drop/VSS: 4.5564 % (at most 2), 31.9 mV at u_slice_3 (355.548, 94.5) [open: tool: ...]
   OPEN  levels       0 of 1 items passed, 0 s
           fail cab_slice: build/signoff/cab_slice_revb/report.json says OPEN [open: listed at the block's level]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN cab_revb (not signed off): 28 passed; open: ir, levels; not applicable: lock, antenna, rebuilt, faults

The top's survivors are the same mutations as revision A's survivors 21, 24
and 96 (``runs/mutants_second.rst``).

Own checks
----------

``make -k scan-sim xcheck targets-cab_slice targets-cab flat-timing ir-flat``
ran after the four sign-off runs. Every one passed but ``targets-cab``, which
fails on sign-off's drop figure of the top, so ``make signoff`` ended with
``Error 1`` after running every step::

   SCAN PASS: 19301 bits on 8 chains of up to 2396 flops
   SCAN PASS: 147045 bits on 40 chains of up to 3093 flops
   XCHECK PASS: 2304 core cycles and 217 ring cycles checked
   PASS utilization 62.91 % (17152 um2 of cells), target 58.0 to 64.0 %
   PASS widest plain channel 12.00 um (u_bond_0.u_ram to u_cur_0.u_ram), at most 12.0 um
   cab_slice: 4 passed, 0 failed
   PASS widest plain channel 3.98 um (u_rehome.u_inbound.u_ram.u_ram to u_btt.u_btt_ram.u_ram), at most 12.0 um
   FAIL static drop of cab 4.335 %, at most its share of 2.0 %
   FAIL static drop of the levels together 4.723 %, at most 3.0 %
   cab: 3 passed, 2 failed
   PASS flat ss_func: worst setup slack 36.7 ps (total negative 0.0 ps) over 563169 cells
   PASS flat ss_func: worst hold slack 26.5 ps (total negative 0.0 ps) over 563169 cells
   PASS flat ff_func: worst hold slack 10.0 ps (total negative 0.0 ps) over 563169 cells
   flat: 8 passed, 0 failed
   PASS VDD top: worst drop 1.361 % at (216.37, 370.37) um on u_btt.u_btt_ram.u_ram, at most 2 %
   PASS VSS top: worst drop 1.411 % at (216.37, 369.98) um on u_btt.u_btt_ram.u_ram, at most 2 %
   PASS VSS u_slice_3: worst drop 1.797 % at (440.49, 33.10) um on u_slice_3/u_bond_0.u_ram, at most 3 %
   0 failed

In the same folder, after ``git pull`` to commit b1a2d02 (which adds only
that target), ``make revb-ir-flat`` ran the flat drop check on revision B's
layouts with the power of revision B's two sign-off runs above: top cells
1.362 % (VDD) and 1.415 % (VSS) against 2 %, slices 1.797 % at most against
3 %, 0 failed. ``make pictures`` there drew the routed pictures of both
levels again; their pixels equal those committed in ``runs/``, and only the
PNG date records differ, so the committed pictures stand.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off, this run)
     - revision A slice
     - revision A top
     - revision B slice
     - revision B top
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (ir, 'tool:')
     - SIGNOFF OPEN (utilization goal)
     - SIGNOFF OPEN (ir, 'tool:'; levels)
   * - setup slack at SS, func (ps)
     - +41.1
     - +40.3
     - +28.8
     - +83.3
   * - hold slack, worst corner (ps)
     - +10.1 (FF)
     - +12.9 (FF)
     - +11.3 (FF)
     - +7.1 (FF)
   * - clock insertion, skew at SS (ps)
     - 376, 37.2
     - 550, 22.1
     - 344, 29.4
     - 552, 24.8
   * - synthesized cells; placed cells
     - 99,912; 114,080
     - 77,761; 106,814 (top's own)
     - 110,790; 127,560
     - 77,761; 105,712 (top's own)
   * - cell area (um2); utilization of the free core
     - 17,024; 62.4 %
     - 16,806 (top's own)
     - 19,085; 70.0 % (goal 66 % within 3 points)
     - 16,704 (top's own)
   * - power on the workload (mW)
     - 80.8
     - 404.0
     - 84.9
     - 422.2
   * - sign-off's static drop
     - 0.39 % (limit 1 %)
     - 3.53 % VDD, 4.34 % VSS at a slice's terminal node (limit 2 %)
     - 0.50 % (limit 1 %)
     - 3.71 % VDD, 4.56 % VSS at a slice's terminal node (limit 2 %)
   * - mutants caught, all and control (own bench alone)
     - 29 and 20 of 30 and 20 (28 and 20)
     - 27 and 19 of 30 and 20
     - 28 and 19 of 30 and 20 (27 and 19)
     - 28 and 19 of 30 and 20
   * - lines, branches covered
     - 99.9 %, 99.7 %
     - 99.8 %, 99.7 %
     - 99.9 %, 99.7 %
     - 99.8 %, 99.7 %
   * - DRC, router markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

Hand-off views
--------------

In the same folder, after the own checks and the pull to b1a2d02, ``make
handoff`` wrote all 54 hand-off views of both levels and both revisions in 4
minutes (15:11 to 15:15, exit 0). Its four DEFs equal the final DEFs of the
sign-off layouts byte for byte, and the slice's SS timing view equals the
committed one in ``views/cab_slice/``.

Release runs
------------

``signoff run -j 8 signoff/cab_slice.toml --release --out
build/release/cab_slice`` ran in the working folder at commit b1a2d02, whose
layouts equal the release run's byte for byte and whose locked limits were
compared this time. It took 58 minutes (15:05 to 16:03) and ended SIGNOFF
PASS at the release bars. There the slice-alone reset bench does not count,
so mutant 10 (the reset value of the ``sts_moves`` pin flop) survives again,
and the slice's figure is 28 of 30 against at least 85 %::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 85 s
   PASS  rtl          7 of 7 items passed, 1141 s
           note: not a full proof: 854 of 58869 compare points rest on 20000 random cycles (g_lane[0].u_engine.u_lane.d2_tol_high_s3[10], ...)
   PASS  mutants      2 of 2 items passed, 2138 s
           note: survivor 10 (all): rtl/cab_slice_pins.sv:180: bit 4 of a constant inverted in 'if (!core_rst_n) begin', in the logic of u_pins.sts_moves [...]
           note: survivor 23 (all): rtl/cab_scheduler.sv:156: u_ingress.load_mark inverted as the condition of 'blocked[d] <= 1'b0;', in the logic of u_scheduler.blocked
   PASS  exceptions   3 of 3 items passed, 3443 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS cab_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Revision A's top followed in the next session: ``signoff run -j 12
signoff/cab.toml --release --out build/release/cab`` in the working folder at
commit cdb8b67 (the same layouts, locked limits compared), with the slice's
release run above as the run that the levels check reads. It took 63 minutes
(16:22 to 17:25) and ended SIGNOFF FAIL on the drop check alone, whose
'tool:' row the release bars do not accept; every other check passed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 154 s
   PASS  rtl          6 of 6 items passed, 309 s
   PASS  mutants      2 of 2 items passed, 716 s
           note: survivor 21 (all): rtl/cab_int_out_stage.sv:100: u_int_out.g_group[7].entry_one[56] stuck at 0 (Yosys's $dff, pin Q, bit 56 of 64)
           note: survivor 24 (all): rtl/cab_sram_256x128.sv:11: u_slice_2.u_arbiter.ref_write_data[114] stuck at 0 at pin wd_in of u_slice_2.u_ref_0.u_ram
           note: survivor 29 (all): rtl/cab_engine.sv:43: u_slice_2.g_lane[0].u_engine.u_lane.u_recip.rst_n stuck at 0 in '!rst_n', in the logic of u_slice_2.g_lane[0].u_engine.u_gate.enable
           note: survivor 96 (control): rtl/cab_slice_rehome.sv:362: 'flit_index != 2'd2' stuck at 0, in the logic of u_slice_2.u_rehome.flit_done
   PASS  slack        36 of 36 items passed, 1524 s
   FAIL  ir           0 of 2 items passed, 1655 s
           fail drop/VDD: 3.5326 % (at most 2), 24.7 mV at u_slice_1 (355.356, 353.7) [open: tool: ...]
           fail drop/VSS: 4.3351 % (at most 2), 30.3 mV at u_slice_3 (355.548, 94.5) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1998 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL cab (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, faults

The figures equal the release run's (setup +40.3 ps, hold +12.9 ps, 404 mW).

The release runs of revision B's two levels were not made on the layouts of
this record, since revision B's RTL changed after it (the clock gates of
``runs/revision_b_area.rst``). Its whole runs on the new layouts are in
``doc/revision_b.rst`` (Sign-off). On those layouts ``signoff run -j 12
signoff/cab_slice_revb.toml --release --out build/release/cab_slice_revb`` at
commit aef16b6 took 56 minutes (20:34 to 21:30)::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 75 s
   PASS  mutants      2 of 2 items passed, 1117 s
           note: survivor 10 (all): .../cab_field_scale.sv:74: u_scatter.u_field_scale.part_low[13] stuck at 1 [...]
           note: survivor 11 (all): .../cab_slice_pins.sv:184: bit 4 of a constant inverted in 'if (!core_rst_n) begin', in the logic of u_pins.sts_moves [...]
           note: survivor 24 (all): .../cab_scheduler.sv:156: u_ingress.load_mark inverted as the condition of 'blocked[d] <= 1'b0;' [...]
   PASS  rtl          7 of 7 items passed, 1156 s
           note: not a full proof: 1550 of 66429 compare points rest on 20000 random cycles [...]
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS cab_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Revision B's top was not run at the release bars: it has the drop check's
'tool:' row, as revision A's top, which those bars do not accept.
