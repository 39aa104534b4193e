Revision B's slice: setup after the multiplier flush
====================================================

Revision B's slice was laid out again in revision A's floorplan database on
the RTL of commit 1de6b37, whose scatter flushes the field multiplier at every
service end and carries two more tag flops (107,069 synthesized cells against
105,596). The flow's final stage read setup -31.70 ps at SS and hold
+11.23 ps, with 61 endpoints short. The layout before that change had closed
at +32.4 ps in the flow and +46.8 ps in sign-off. The worst path::

   Startpoint: u_ingress.head[1]$_SDFF_PP0_
   Endpoint: u_cur_0.u_ram (rising edge-triggered flip-flop clocked by clk)
     55.43  808.32 v _167592_/Y (OAI21x1_ASAP7_75t_SL)
     37.91  846.22 v rebuffer27010/Y (BUFx12f_ASAP7_75t_SL)
    436.00 1282.23 v u_cur_0.u_ram/wd_in[55] (fakeram_256x128)
           1250.52   data required time
            -31.70   slack (VIOLATED)

The same layout through sign-off's corners, parasitics and slack checks
failed on an SRAM's read data::

   FAIL  slack        33 of 36 items passed, 682 s
           fail setup/func/SS: -0.035961 ns (at least 0), u_bond_0.u_ram/rd_out[63] to u_rehome.bond_word[2][63]$_SDFFE_PP0P_/D; 23 of 44148 endpoints miss, by 0.3389 ns in all

Cause
-----

Net ``net23817`` runs from ``rebuffer27010`` at (137.6, 88.2) um to
``wd_in[55]`` of both current-position SRAMs, at (63.2, 148.2) on the east
edge of ``u_cur_1`` (mirrored) and at (29.8, 148.2) on the west edge of
``u_cur_0``. The two SRAMs stand back to back, so their pins face opposite
channels, and the only way from one to the other is under the pair. The
router took 411 um for it, where the shortest way under the pair is about
225 um. It turned down to y = 65.6 um below the driver, and went up the
channel between ``u_cur_1`` and ``u_ref_0`` to y = 174.5 um and back to its
pin. The mouths of both channels were the most crowded places of the die:
global routing found up to 140 % of the tracks asked for at (27.4, 91.2) um,
and the detailed router's last violations gathered at (29.4, 92.4) and
(108.1, 92.2) um. The net
had no repeater, so its wire took 436 ps and its slew at the pin was 982 ps.

Eleven of the 18 failing registers end on such a net, into or out of an SRAM
whose pins share those channels. The router's own estimate puts their wires
at a fifth of what they took:

.. list-table::
   :header-rows: 1

   * - end
     - slack (ps)
     - wire on the path (ps)
     - with ideal repeaters (ps)
   * - ``u_cur_0.u_ram/wd_in[55]``
     - -31.7
     - 523.7
     - 101.5
   * - ``u_bond_1.u_ram/addr_in[3]``
     - -22.4
     - 404.0
     - 87.9
   * - ``u_rehome.bond_word[0][63]`` (from ``u_bond_0``'s read data)
     - -20.9
     - 598.4
     - 82.8
   * - ``u_bond_0.u_ram/wd_in[0]``
     - -19.1
     - 379.7
     - 97.1
   * - ``u_gather.back_ident[0][118]`` (from ``u_cur_0``'s read data)
     - -12.1
     - 581.8
     - 76.4

Two logic paths went through slow slew buffers of the routed repair: a
``BUFx2`` (``load_slew29441``, 131.8 ps) on the scheduler's polling
registers, and a delay cell, ``HB1xp67`` (``load_slew29449``, 141.6 ps), on
``u_state.in_flight[140]``. The route stage frees the delay cells for its
routed repair's hold fixes, and its slew repair took one too.

Revision A's slice has the same net shape (``u_cur_0.u_ram/wd_in[25]``, 423 ps
of wire, +31.8 ps), so the wire structure is the floorplan's. In revision B's
placement that path runs 234 um from start to end, against 193 um.

The routed repair of the route stage ran six rounds. The first three took it
from -159 ps to -31.7 ps, by resizing and nine buffers. From the third on, it
aimed at about 1,130 endpoints, 963 of which met setup with less in hand than
it asked for. Its later rounds gained too little on that set and were undone,
so the call ended with the long SRAM nets unbuffered. Its message that further
steps gained less than their area suggests a higher price of area, but the
price was not the limit, since a second call with the same prices buffers
those nets (the router's log excerpts are in the tools folder, Routed repair
of revision B's slice).

Fix
---

``flow/eco_setup.tcl`` is a routed ECO stage of revision B's slice alone,
between its route and final stages (``eco/revision_b.mk``). It reads the
routed database, extracts the wires and calls the routed repair again with
the route stage's margins (10 ps of setup and hold), with the delay cells
barred. The final stage, the views and the hand-off read its database. The
call starts from the 193 endpoints under the margin. Its first round adds
100 buffers, 79 of them where the wires went round, and reaches -7.5 ps.
Its second resizes 169 cells, adds three buffers and one hold buffer, and
reaches +24.7 ps. ``net23817`` is now 29.7 um long, and a chain of four
inverters carries ``wd_in[55]`` to ``u_cur_0`` with +135.2 ps. Revision A's
stages and files are unchanged, and its slice's DEF, GDS, netlist, views and
databases keep their checksums.

Other tries, each on the same routed database:

* ``repair_timing -setup`` on the extracted wires, then hold repair and an
  incremental route of every changed net: 915 buffers and 567 hold buffers,
  4,609 resized cells and 6,245 nets routed again, with 758 router
  violations left. Dropped.
* The routed repair without trying faster layers for the late nets, which the
  route stage had tried and undone: +3.2 ps after four rounds and a change of
  the clock tree. Dropped.
* The routed repair making rounds for any gain, or without the constraints
  read again after extraction: the same database byte for byte, so the stage
  uses neither.
* The routed repair with the delay cells free, as in the route stage:
  +30.4 ps. Not kept, because of the delay cell that the route stage made a
  slew buffer.

Figures
-------

Flow figures are from the final stage (SS setup, hold over SS and FF).
Sign-off's are from ``signoff run -j 4 signoff/cab_slice_revb.toml --only
corners,parasitics,slack,clocks,electrical --out build/so-slack``, and before
the ECO from the same layout written again by the final stage from the route
stage's database (the DEF byte for byte the same) with ``--only
corners,parasitics,slack``. Utilization is cell area over the core less the
SRAMs, taps and fill aside.

.. list-table::
   :header-rows: 1

   * - figure
     - route stage alone
     - after the routed ECO
   * - setup at SS, flow (ps)
     - -31.70 (61 endpoints, -584 ps in all)
     - +24.68
   * - hold, flow (ps)
     - +11.23
     - +11.23
   * - setup, sign-off, functional mode, SS, TT, FF (ps)
     - -36.0, -11.9, -4.6
     - +28.7, +49.2, +53.5
   * - setup, sign-off, shift mode, SS (ps)
     - +4,348
     - +4,348
   * - hold, sign-off, FF, SS, TT, both modes (ps)
     - +11.2, +33.3, +20.3
     - +11.1, +33.3, +20.4
   * - clock skew, insertion delay, clock-pin slew, sign-off
     - not run
     - 34.0 ps, 391.8 ps, 46.2 ps
   * - electrical check (slew, capacitance)
     - not run
     - 13 of 13 items pass
   * - routed cells, SLVT share
     - 123,089, 15.8 %
     - 123,193, 15.9 %
   * - cell area, utilization (sign-off's goal: at most 69 %)
     - 18,667.3 um2, 68.47 %
     - 18,682.0 um2, 68.52 % (sign-off: 68.519 %)
   * - router markers, wiring faults
     - 0, 0
     - 0, 0

The after column's sign-off run passed all five checks, and the frozen check
(``--only frozen``) passed on the same layout::

   PASS  slack        36 of 36 items passed, 828 s
   PASS  clocks       10 of 10 items passed, 3536 s
   figures: period_ns=0.952 setup_slack_ns=0.028722 hold_slack_ns=0.011101
   PASS  frozen       4 of 4 items passed, 92 s

``make compare-layouts-cab_slice`` passes (1,705 pins and 7 macros in the
same places). Run times: route stage 19 minutes, ECO stage 4 minutes, final
stage and GDS half a minute, views half a minute, sign-off's five checks
59 minutes (the clock check alone 59 minutes, beside another sign-off run),
the partial run before the ECO 11 minutes, the frozen check 1.5 minutes.

Sign-off's worst path now starts at ``u_bond_0.u_ram/rd_out[54]``, which
still has no repeater (eight loads, 80 fF, 602 ps through the wire and the
next gate). Sign-off
reads it 8.7 ps worse than the flow (+28.7 ps against +37.4 ps), as it read
``rd_out[63]`` 17 ps worse before the ECO. Not done: the whole sign-off of
the slice, and the layout of revision B's top on the new slice views. The
utilization is 0.48 points under its bound.
