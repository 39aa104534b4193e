Revision B's top: slew and hold after the new slice views
========================================================

Revision B's top was laid out again on the slice views of commit 73ea560
(``runs/revision_b_area.rst``). Its netlist is revision A's, and only the
slices' timing views and abstracts changed. The flow's final stage read setup
+26.1 ps and hold +10.6 ps with no router marker. The whole sign-off run
(``signoff run -j 12 signoff/cab_revb.toml --record`` at commit c0d9b3d) was
stopped after 22 of its checks, two of which had failed::

   FAIL  electrical   11 of 13 items passed, 858 s
           fail slew/func/SS: 67 pins over; worst load_slew28509/A 0.3616 ns (at most 0.32), u_rehome.u_crossbar.body[2348]$_DFFE_PP_/SE 0.3615 ns (at most 0.32)
           fail slew/shift/SS: 67 pins over; worst load_slew28509/A 0.3616 ns (at most 0.32), u_rehome.u_crossbar.body[2348]$_DFFE_PP_/SE 0.3615 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed, 866 s
           fail hold/func/FF: -0.000385 ns (at least 0), rtr_in_data[150] to u_rehome.u_link.in_data_q[150]$_DFF_P_/D; 2 of 53704 endpoints miss, by 0.000406 ns in all
           fail hold/shift/FF: -0.000385 ns (at least 0), rtr_in_data[150] to u_rehome.u_link.in_data_q[150]$_DFF_P_/D; 2 of 53736 endpoints miss, by 0.000406 ns in all

Every other check that had run passed, DRC and LVS included. The earlier
layout of revision B's top (commit 970db1f), on the older slice views, had
passed both checks.

Causes
------

Slew. All 67 pins lie on the scan enable tree, behind ``rebuffer149``, a
``BUFx2`` that the routed repair had added and that drives 20 loads over
about 57 fF. The functional constraints hold ``scan_en`` at 0 by case
analysis, so in the flow's sessions that tree is a constant and no repair
measures its slew, while sign-off's electrical check does. With the same
extracted wires and ``scan_en`` free, the flow reads 0.378 ns on those pins;
with ``scan_en`` held it reports 0.091 ns there. The flow's slew aim at the
top is 0.30 ns.

Hold. The constraints place each port budget on the register nearest the
mean clock arrival (``at_mean_arrival``). The route and final stages read the
constraints before the clocks are propagated and the wires extracted, so the
budgets counted from another register than in sign-off: the final stage read
+10.6 ps of hold, and the same database with the constraints read again after
extraction +1.8 ps, against -0.4 ps in sign-off.

Fix
---

A routed ECO stage, ``flow/eco_repair.tcl``, now runs on revision B's top
between the route and final stages (``make revb-top-final``). It extracts the
wires, reads the constraints again, frees ``scan_en`` and sizes up the driving
buffer or inverter of every net over 0.30 ns until none is over (12 drivers in
one round), holds ``scan_en`` at 0 again, repairs hold with the routed hold
margin of 10 ps (2,307 delay cells on 221 endpoints), legalizes, and routes the
4,022 nets of the new, resized or moved cells again. The detailed router
started from 413 violations and ended with none. Revision A's stages are
unchanged, since its top passes both checks.

.. list-table::
   :header-rows: 1

   * - figure
     - route stage
     - after the ECO
   * - pins over 0.30 ns with ``scan_en`` free (flow, extracted)
     - 346
     - 0
   * - hold at the worst corner, budgets from the extracted clocks (flow)
     - +1.8 ps
     - +10.2 ps
   * - setup at SS, final stage
     - +26.1 ps
     - +26.1 ps
   * - router markers, wiring faults
     - 0, 0
     - 0, 0

The whole sign-off run on the new layout is in ``doc/revision_b.rst``
(Sign-off).

Not done: the ECO was not run on revision A's top or on either slice, and
the flow's route and final stages still read the constraints before the
clocks are propagated, so their own hold figures at the top stay optimistic.
