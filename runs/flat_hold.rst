Flat timing: hold at the integrator inputs
==========================================

``make flat-timing`` on the top's sign-off netlist and parasitics of commit
c543e7b and the slice's of commit b8d855f missed hold at SS, in both modes, on
three input paths from the integrator link::

   Startpoint: int_in_data[51] (input port clocked by clk)
   Endpoint: u_int_in.g_group[0].entry_one[51]$_DFFE_PP_
    512.72 ^ u_slice_0/u_scheduler.blocked[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
      0.00  512.72 v input external delay
    610.06 ^ u_int_in.g_group[0].entry_one[51]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -2.73   slack (VIOLATED)

   FAIL flat ss_func: worst hold slack -2.7 ps (total negative -5.0 ps) over 574656 cells
   FAIL flat ss_shift: worst hold slack -2.7 ps (total negative -5.0 ps) over 574656 cells

The other two were ``int_in_data[51]`` into ``entry_zero[51]`` (-2.1 ps) and
``int_in_data[59]`` into ``entry_one[59]`` (-0.2 ps). The top's own sign-off
run meets hold on the same three paths, with +21.3 ps on the first.

Cause
-----

The data path is the same in both runs (113.2 ps from the port to the D pin)
and so is the capture clock (610.1 ps). Only the clock that the port's
external delay counts from differs. The constraints place it on the register
nearest the mean clock arrival. In the top's sign-off that mean is over the
top's own registers, because each slice is its timing view there, and it
falls on ``u_rehome.u_crossbar.body[3065]``, whose early arrival is 536.9 ps.
The flat script read the constraints on the whole netlist, so the mean also
took in the 76,636 registers of the four slices. It also read the
constraints before the parasitics, so the mean was taken on bare wires. We measured both effects in
the flat session at SS:

.. list-table::
   :header-rows: 1

   * - how the mean is taken
     - registers
     - mean (ps)
     - reference register
     - its early arrival (ps)
     - hold on ``int_in_data[51]`` (ps)
   * - all registers, before the parasitics (the old script)
     - 99,389
     - not measured
     - ``u_slice_0/u_scheduler.blocked[0]``
     - 512.7
     - -2.7
   * - all registers, after the parasitics
     - 99,389
     - 555.5
     - ``u_slice_3/...u_issue.ctx[562]``
     - 516.0
     - +0.5
   * - the top's own registers, after the parasitics
     - 22,753
     - 573.9
     - ``u_int_out.g_group[3].entry_zero[27]``
     - 536.2
     - +20.7

The slices' registers account for about 20 ps of the 24 ps, and the reading
order for about 3 ps. The budgets are those of the top's interface and are
signed off with the top, so the flat run should apply exactly those. It
should not move them with the slices' clock trees.

Fix
---

``tests/targets/flat_timing.tcl`` now runs in two steps for each corner and
mode. The first links the top alone with the slices' timing views, reads the
top's parasitics and then the constraints (the order of the top's sign-off),
and writes the constraints out as read (``flat/CORNER_MODE_top.sdc``). The
flat step reads that file in place of the constraints. Before reading it, it
fails if a port delay has no reference pin while the clocks are propagated,
or if a reference lies inside a slice. It also logs the reference of each
clock. No constraint and no layout changed, and no hold margin was added.

The first step runs in the router, whose copy of the budget helper ties
between registers at the mean differently from sign-off's timer. In the flat
session both registers lie within 0.01 ps of the top's mean (573.87 ps at
SS), but the register picked differs. At SS it is
``u_int_out.g_group[3].entry_zero[27]`` (early 536.2 ps) against sign-off's
``u_rehome.u_crossbar.body[3065]`` (536.9 ps). At FF the router picks
``u_int_out.g_group[4].entry_one[7]`` and sign-off picks
``u_rehome.u_crossbar.body[2913]``, and ``ring_clk`` gets a different ring
register in the same way. So the flat run counts the integrator
budgets up to 0.7 ps earlier than the top's sign-off at SS, which is on the
safe side for hold.

Results
-------

``make flat-timing SIGNOFF_OUT_cab=build/so-top-elec`` on the same data,
before and after the change:

.. list-table::
   :header-rows: 1

   * - corner and mode
     - setup before (ps)
     - setup after (ps)
     - hold before (ps)
     - hold after (ps)
   * - SS func
     - +21.7
     - +33.0
     - -2.7
     - +17.7
   * - SS shift
     - +3832.7
     - +3833.8
     - -2.7
     - +17.7
   * - FF func
     - +155.7
     - +155.7
     - +6.4
     - +9.7
   * - FF shift
     - +4218.1
     - +4218.9
     - +6.4
     - +9.7

::

   PASS flat ss_func: worst hold slack 17.7 ps (total negative 0.0 ps) over 574656 cells
   PASS flat ff_func: worst hold slack 9.7 ps (total negative 0.0 ps) over 574656 cells
   flat: 8 passed, 0 failed

The worst hold path at SS is now ``u_rehome.u_crossbar.body[180]`` to
``body[437]`` inside the top (+17.7 ps, +17.8 ps in the top's sign-off),
followed by ``u_slice_1/u_pins.sts_moves[1]`` to ``u_link_1.top_sts_moves[1]``
across the boundary (+18.9 ps, against +20.8 ps through the slice's view in
the top's run). At FF it is ``u_rehome.u_crossbar.down_data[1]`` to
``u_link_0.slice_rho_in_data[1]`` (+9.7 ps). The worst integrator path,
``int_in_data[51]`` into ``entry_one[51]``, reads +20.7 ps at SS. The worst setup path at SS used to be
``u_force_north.q[335]`` to ``scan_out[7]``, whose output budget counted from
the same early slice register. It now reads +67.1 ps, and the worst setup
path lies inside a slice's lane (+33.0 ps).

Bad inputs
----------

We ran the new script on three bad inputs at SS in functional mode, and each
one failed:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the constraints with the integrator's ``-min`` delay at -30 ps, both steps
     - ``FAIL flat ss_func: worst hold slack -9.3 ps (total negative -32.8 ps)``
   * - the written constraints with every ``clk`` reference moved to
       ``u_slice_0/u_scheduler.blocked[0]``
     - stops: the port budgets of clk count from a register inside a slice
   * - the written constraints with the reference taken off one
       ``int_in_data[51]`` delay
     - stops: a port delay has no reference pin

Not run
-------

The flat run with placement parasitics (``PARASITICS=placement``) was not run
after the change. The TT corner is not part of the flat run. The top's
sign-off was not rerun, and the constraints are unchanged, so its figures
stand as they were.

Setup margin at SS
------------------

On the layouts of commits c386af8 (slice) and a40c6b8 (top), the flat run
met setup at SS by only +0.2 ps, on a path inside ``u_slice_1``'s lane
(``r_s8[1][3]`` to ``out_da[36]``), while the slice's own sign-off run had
+62.2 ps on that endpoint and +29.8 ps at its worst. We timed the same path
in a session of the slice alone, with the same libraries, netlist and
parasitics, and compared each stage. Clock arrivals, slews and loads were the
same, and the clock reconvergence credit took the top's tree out exactly. The
difference lay in a few gates whose delay was larger in the flat session with
equal input slew and load, for example::

   remap18652 (AO21x1, B fall to Y fall)   alone 27.41 ps   flat 34.19 ps
   remap18653 (AOI21x1)                    alone 17.11 ps   flat 22.51 ps

The delay calculation of the flat session adds a term for inputs that switch
together (``Inputs that switch together: delay 6.45``), which the session of
the slice alone did not add. The flat session is run in the place-and-route
tool, and we read the term as its timer's model of simultaneous switching.
Why it appears only in the flat session we did not establish; wider arrival
windows through the top's longer clock tree are our guess. Sign-off's timer
does not add the term, so the flat figure is the more pessimistic of the two. We
keep it as the flat check's figure and have not changed the script: the term
is a real effect, and the check passes with it.
