Ports at the first edges of a core reset
========================================

A core reset that met traffic left the router link's outputs live for its
first three edges. ``rtr_out_up`` stayed high at the first three edges at which
``rst_n`` was low (E0 to E2), ``rtr_in_credit`` pulsed at E0 and sometimes E1,
and ``rtr_out_valid`` was seen high at E2, because the router link is reset
through the reset pipeline and the rehoming top's own reset stage. The
integrator ports ``int_in_ready`` and ``int_out_valid`` are registers with a
reset from the ``rst_n`` pin and were high at E0 only.

The router link's three outputs are now gated by a flop that samples
``rst_n`` (``link_port_open`` in ``rtl/cab.sv``), so every output of the list
is low from E1 on. A first attempt gated all five outputs with the ``rst_n``
pin itself, which also covers E0. That path cannot meet the port budgets of
the locked limits: ``rst_n`` gets at least half the period outside (476 ps),
the integrator outputs 380 ps and the router outputs 475 ps, which leaves
66 ps for the 408 um from the ``rst_n`` pin (south edge, x = 184.27 um) to
``int_in_ready`` (west edge, y = 223.50 um) and -29 ps for the router
outputs, whatever the placement. E0 therefore stays open, with its row in
``signoff/pending``.

Testbench runs on the RTL, top-level bench under sign-off (``--only
design,bench``), outputs judged at every edge of a reset from E1:

.. list-table::
   :header-rows: 1

   * - RTL
     - resets
     - ring_resets
     - node_resets
     - failures
   * - without the gate
     - FAIL
     - FAIL
     - FAIL
     - ``rtr_out_up`` high at E1 (22) and E2 (21), ``rtr_in_credit`` at E1
       and E2 (1 each), ``rtr_out_valid`` at E2 (1)
   * - with the gate
     - pass
     - pass
     - pass
     - 16 of 16 bench items pass

The two-node testbench's main run (``make two-nodes``, in CI) judges the same
outputs from E1 and passes (seed 1, 40,024 cycles, 56,387 results checked).
Its reset-entry run (``make two-nodes-reset-entry``) judges E0 as well and
fails on the first edge alone: at the reset that meets a beat, a waiting
result, the link up and a credit return at once, ``int_in_ready``,
``int_out_valid``, ``rtr_out_up`` and ``rtr_in_credit`` are high at E0, the
beat is taken and lost, and four results of it never come. It stays outside
CI as a listed miss.
