Release 1.0, second release run: every level at the release bars
=================================================================

Revision B changed after the first release run (``runs/release_1_0.rst``,
commit 1c37dec): clock gates on its start positions and buffer places
(commit 73ea560) and a routed ECO stage at its top (commit 23eedec). Commit
ee4d428 was therefore cloned into an empty folder on this machine, with
its ``build/`` a link to an empty folder, and ``make signoff
SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release`` ran there. It built both levels
of both revisions and ran ``signoff run -j 12 --release`` on ``cab_slice``,
``cab``, ``cab_slice_revb`` and ``cab_revb`` in that order, then the own
checks. The clone sat beside the locked limits, so each run's lock check
compared them. The lines below are copied from that run's output.

The build took 17 minutes (21:53 to 22:10). Every final DEF and layout
netlist it wrote equals, byte for byte, the one in the working folder that
the earlier whole runs judged: revision A's of the first release run, and
revision B's of commits c0d9b3d (slice) and 23eedec (top, after its ECO).

Revision A's slice run was killed
---------------------------------

Four minutes into revision A's slice run (22:15), the kernel's
out-of-memory killer ended it (``Killed``, an 8.5 GB process of sign-off's). We had started CI's
own check of the same commit in another folder beside it (it passed, in 26
minutes), and its layout steps took the rest of the machine's 47 GB. The run left no report. The top's run
that followed had no slice run to read, so it failed its levels check and
took the slices' power as zero::

   FAIL  levels       0 of 1 items passed, 0 s
           fail cab_slice: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 80.985, recorded as 404 (within 8.08)
   SIGNOFF FAIL cab (not signed off): 29 passed; failed: levels, record; not applicable: frozen, antenna, faults

Its drop check passed there at 1.10 %, with no slice current in the grid, so
that figure says nothing about the block. Its timing, clock and layout
figures equal the first release run's (setup +40.3 ps at SS, hold +12.9 ps
at FF, skew 22.1 ps, insertion 550 ps, 0 DRC). Nothing else ran beside the
later runs.

``make targets-cab`` took that 1.10 % and passed its item, and failed only
for want of the slice's report. The check now refuses a drop from a run
whose levels check failed (commit 6f026c9), and it failed on this run's
report::

   FAIL static drop of cab: its levels check is fail, so the power of the blocks below it may be missing

Revision B, slice: SIGNOFF PASS
-------------------------------

56 minutes (23:17 to 00:13). Every check passed, with the locked limits
compared and the frozen check finding the outline, pins, pin order and start
cells unchanged::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 232 s
   PASS  rtl          7 of 7 items passed, 1171 s
           note: not a full proof: 1550 of 66429 compare points rest on 20000 random cycles [...]
   PASS  mutants      2 of 2 items passed, 1211 s
           note: survivor 10 (all): .../cab_field_scale.sv:74: u_scatter.u_field_scale.part_low[13] stuck at 1 [...]
           note: survivor 11 (all): .../cab_slice_pins.sv:184: bit 4 of a constant inverted in 'if (!core_rst_n) begin', in the logic of u_pins.sts_moves [...]
           note: survivor 24 (all): .../cab_scheduler.sv:156: u_ingress.load_mark inverted as the condition of 'blocked[d] <= 1'b0;' [...]
   PASS  ir           2 of 2 items passed, 1514 s
   PASS  exceptions   3 of 3 items passed, 3320 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cab_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Revision B, top: SIGNOFF FAIL on the drop check's 'tool:' row
-------------------------------------------------------------

80 minutes (00:13 to 01:33). Every check passed but the drop check, whose
'tool:' row the release bars do not accept. This is the first run of
revision B's top at the release bars::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 299 s
   PASS  mutants      2 of 2 items passed, 814 s
           note: survivor 22 (all): .../cab_int_out_stage.sv:100: u_int_out.g_group[7].entry_one[56] stuck at 0 [...]
           note: survivor 25 (all): .../cab_sram_256x128.sv:11: u_slice_2.u_arbiter.ref_write_data[114] stuck at 0 [...]
           note: survivor 97 (control): .../cab_slice_rehome.sv:362: 'flit_index != 2'd2' stuck at 0 [...]
   PASS  drc          3 of 3 items passed, 2234 s
   FAIL  ir           0 of 2 items passed, 3618 s
           fail drop/VDD: 3.512 % (at most 2), 24.6 mV at u_slice_1 (355.356, 353.7) [open: tool: ...]
           fail drop/VSS: 4.3097 % (at most 2), 30.2 mV at u_slice_3 (355.548, 94.5) [open: tool: ...]
   PASS  clocks       16 of 16 items passed, 4030 s
   PASS  routing      6 of 6 items passed, 4755 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL cab_revb (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

Own checks
----------

``make -k scan-sim xcheck targets-cab_slice targets-cab flat-timing
ir-flat`` ran after the four runs (the two-node testbench came in after
commit ee4d428 and was not part of this run). The scan shift simulation, the
reset X check and flat timing passed. The slice's and the top's target
checks passed every item but the drop, for which they found no slice
report, and the flat drop check stopped for want of the slice's instance
power::

   SCAN PASS: 19301 bits on 8 chains of up to 2396 flops
   SCAN PASS: 147045 bits on 40 chains of up to 3093 flops
   XCHECK PASS: 2304 core cycles and 217 ring cycles checked
   PASS utilization 62.91 % (17152 um2 of cells), target 58.0 to 64.0 %
   PASS widest plain channel 12.00 um (u_bond_0.u_ram to u_cur_0.u_ram), at most 12.0 um
   FAIL static drop: build/signoff/cab_slice/report.json does not exist
   PASS widest plain channel 3.98 um (u_rehome.u_inbound.u_ram.u_ram to u_btt.u_btt_ram.u_ram), at most 12.0 um
   PASS flat ss_func: worst setup slack 36.7 ps (total negative 0.0 ps) over 563169 cells
   PASS flat ff_func: worst hold slack 10.0 ps (total negative 0.0 ps) over 563169 cells
   flat: 8 passed, 0 failed
   ir-flat: no build/signoff/cab_slice/power/instances.tsv

``make signoff`` ended with ``Error 2`` after 3 h 42 min (21:53 to 01:35).

Revision A, slice: SIGNOFF PASS, run again
------------------------------------------

After ``make signoff`` had ended, the slice's run was started again in the
same folder with the same command (``signoff run -j 12 --release
signoff/cab_slice.toml``), with nothing else running. It took 64 minutes
(01:41 to 02:46) and ended SIGNOFF PASS at the release bars, with the locked
limits compared and the figures of the first release run (setup +41.1 ps at
SS, hold +10.1 ps at FF, 80.75 mW, drop 0.39 %)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 80 s
   PASS  slack        36 of 36 items passed, 818 s
   PASS  rtl          7 of 7 items passed, 1373 s
   PASS  drc          3 of 3 items passed, 1483 s
   PASS  mutants      2 of 2 items passed, 1522 s
           note: survivor 10 (all): rtl/cab_slice_pins.sv:180: bit 4 of a constant inverted in 'if (!core_rst_n) begin', in the logic of u_pins.sts_moves [...]
           note: survivor 23 (all): rtl/cab_scheduler.sv:156: u_ingress.load_mark inverted as the condition of 'blocked[d] <= 1'b0;' [...]
   PASS  ir           2 of 2 items passed, 1838 s
   PASS  exceptions   3 of 3 items passed, 3844 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS cab_slice: 30 passed; not applicable: frozen, antenna, levels, faults

``make targets-cab_slice`` then passed all four items in that folder::

   PASS utilization 62.91 % (17152 um2 of cells), target 58.0 to 64.0 %
   PASS widest plain channel 12.00 um (u_bond_0.u_ram to u_cur_0.u_ram), at most 12.0 um
   PASS static drop of cab_slice 0.387 %, at most its share of 1.0 %
   cab_slice: 4 passed, 0 failed

Revision A's top was not run again: a whole run of it takes over an hour,
and the release record had to be closed before one could end. Its verdict at the release bars is
that of commit cdb8b67 on the same layouts, SIGNOFF FAIL on the drop check's
'tool:' row alone with all 30 other checks passed (``runs/release_1_0.rst``,
Release runs), and revision A's flat drop check (``make ir-flat``) is that of
the first release run. Both rest on runs of other commits whose revision A
inputs are the same: from commit b1a2d02 to ee4d428 only revision B's ECO
stage, the hand-off make include, the pending list's revision B rows and the
Makefile's options changed.

Hand-off views
--------------

In the same folder, right after the slice's run, ``make handoff`` wrote all
54 hand-off views of both levels and both revisions in 2 minutes (02:46 to
02:48, exit 0). Its four DEFs equal the final DEFs of the sign-off layouts
byte for byte, revision B's top among them from its database after the
routed ECO.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off, this run)
     - revision A slice
     - revision B slice
     - revision B top
   * - verdict at the release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF FAIL (ir, 'tool:')
   * - setup slack at SS, func (ps)
     - +41.1
     - +46.8
     - +70.1
   * - hold slack at FF (ps)
     - +10.1
     - +12.8
     - +9.1
   * - clock insertion, skew at SS (ps)
     - 376, 37.2
     - 371, 27.0
     - 586, 43.6
   * - placed cells; cell area (um2)
     - 114,080; 17,024
     - 120,885; 18,487 (67.8 % of the free core)
     - 108,860 (top's own); 16,967
   * - power on the workload (mW)
     - 80.8
     - 80.3
     - 404.2
   * - sign-off's static drop
     - 0.39 %
     - 0.59 %
     - 3.51 % VDD, 4.31 % VSS at a slice's terminal node
   * - mutants, all and control (own bench alone)
     - 28 and 20 of 30 and 20
     - 27 and 20 of 30 and 20
     - 28 and 19 of 30 and 20
   * - lines, branches covered
     - 99.9 %, 99.7 %
     - 99.9 %, 99.7 %
     - 99.8 %, 99.7 %
   * - DRC, router markers
     - 0, 0
     - 0, 0
     - 0, 0
