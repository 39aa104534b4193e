Own target checks and flat timing: first runs
=============================================

Sign-off judges each level alone and reads the slices at the top through
their timing views. A few targets of the requirements (section Interfaces and
targets) are therefore ours to check: slice utilization, the SLVT share,
plain channels, clock skew and insertion delay, the split of the static drop
between the levels, clock slew where the constraints limit it, and timing of
the whole block with the slices laid out flat. The checks live in
``tests/targets/`` and run from ``tests/targets/targets.mk``.

How the checks work
-------------------

``level.tcl`` reads one level at one corner and mode in the router's timer and
writes its figures. ``flat_timing.tcl`` links the top's netlist with the
slice's, reads the top's parasitics and the slice's parasitics once for each
of ``u_slice_0`` to ``u_slice_3`` (``read_spef -path``), and reports the worst
setup and hold slack. ``check_targets.py`` holds the figures to their targets
and fails on a missing file, figure or report.

.. list-table::
   :header-rows: 1

   * - target
     - measured as
     - bound
   * - slice utilization
     - cell area (taps included, fill and decap left out) over the core less
       the macros
     - 58 to 64 % in revision A (61 % planned)
   * - SLVT share
     - SLVT cells over all cells with a timing view, each level
     - at most 35 %
   * - plain channels
     - widest gap that is a plain channel (below)
     - at most 12 um
   * - clock skew and insertion delay
     - each register's clock arrival, the mean of early and late; skew is
       their spread for one clock (SRAMs and clock gates left out)
     - reported only, since neither the constraints nor the limits bound it
   * - clock slew
     - worst slew on any cell pin of the clock network, every corner and mode
     - the constraints' ``set_max_transition -clock_path``, if any
   * - static drop
     - ``ir_drop_pct`` of each level's sign-off report
     - the level's share in its limits file (slice 1.0 %, top 2.0 %), and the
       two levels together at most 3.0 %
   * - flat timing
     - worst setup and hold slack at SS and FF, in ``func`` and ``shift``
     - not negative

A *plain channel* is a strip between two facing macro edges, or between a
macro edge and the core edge, with no third macro in it, that is kept for
wires and holds no logic. We take a gap as plain when less than 5 % of its area
lies under logic cells (buffers, inverters, delay cells, taps and fill do not
count as logic), and as placement floor otherwise. The architecture asks for
plain channels of at most 12 um, while floor such as the spine's arms may be
as wide as the floorplan needs.

The clock slew limit is the tightest one in the level's constraints and is
applied to every mode. The top's constraints derate only the SRAMs that the
top holds, so flat timing adds the slice's 10 % derate on its position SRAMs
(``fakeram_256x128``).

What ran
--------

No level had been routed through sign-off yet, so every run used a placement
estimate of the parasitics instead of extracted ones. The slice's databases
were those of the flow after the clock tree (``3_cts.odb``) and after
routing (``4_route.odb``), and the top's was its placed database, which has
no clock tree, so its clocks were ideal::

  make targets-cab_slice FINAL_DB_cab_slice=build/cab_slice/4_route.odb PARASITICS=placement
  make targets-cab FINAL_DB_cab=build/cab/2_place.odb PARASITICS=placement CLOCKS=ideal
  make flat-timing FINAL_DB_cab_slice=build/cab_slice/2_place.odb FINAL_DB_cab=build/cab/2_place.odb \
    PARASITICS=placement CLOCKS=ideal

The Makefile did not include the fragment yet, so these ran as
``make -f Makefile -f tests/targets/targets.mk``. A level's six sessions took
about 20 s, and one flat session of 539,000 cells about 10 s.

.. list-table:: Levels
   :header-rows: 1

   * - figure
     - slice placed
     - slice after the tree
     - slice routed
     - top placed
   * - cells
     - 107,187
     - 110,575
     - 112,977
     - 87,238
   * - utilization
     - 63.3 %
     - 64.7 %
     - 65.2 %
     - 30.6 % (no target)
   * - SLVT share
     - 10.9 %
     - 7.0 %
     - 6.6 %
     - 4.6 %
   * - widest plain channel
     - 12.0 um
     - 12.0 um
     - 12.0 um
     - 37.0 um
   * - clk insertion delay, SS
     -
     - 353 to 369 ps
     - 353 to 369 ps
     -
   * - clk skew, SS / TT / FF
     -
     - 15.8 / 11.5 / 12.8 ps
     - 15.8 / 11.5 / 12.8 ps
     -
   * - clock slew, SS / TT / FF
     -
     - 59.2 / 41.1 / 32.3 ps
     - 59.2 / 41.1 / 32.3 ps
     -

.. list-table:: Flat timing on the placed levels (ideal clocks)
   :header-rows: 1

   * - corner and mode
     - worst setup slack
     - worst hold slack
   * - SS, func
     - 64.8 ps
     - -6.3 ps
   * - SS, shift
     - 3,982.8 ps
     - -6.3 ps
   * - FF, func
     - 202.3 ps
     - -9.1 ps
   * - FF, shift
     - 4,283.0 ps
     - -9.1 ps

The worst hold path runs from ``force_in_data`` into the north pass-through
stage with ideal clocks, ahead of any hold repair, so it says little yet.

Misses
------

The slice grows from 63.3 % at placement to 65.2 % after routing, above the
64 % bound, because the tree and the hold repair add about 5,800 cells. The
outline is frozen for revision B, which adds about 8 % of logic, so this is
worth a look before the outline is relied on.

At the top, the 37 um strips between ``u_slice_0`` and the inbound transit
buffer, and between ``u_slice_2`` and the outbound one, are plain channels by
the rule above: they lie in front of the buffers' pin edges under soft
blockages and hold no logic. They are three times the 12 um of the target.
The floorplan check counts them as floor, because it takes any gap over 20 um
as floor.

Checks that failed on purpose
-----------------------------

Each check was seen to fail once on a bad input:

* tighter bounds on the routed slice's figures (``--slvt-max 5
  --channel-max 10 --max-skew-ps 12 --max-clock-slew-ps 40``) failed 10 items;
* an SDC line ``set_max_transition 45 -clock_path [all_clocks]`` failed the SS
  clock slew of 59.2 ps in both modes;
* a sign-off report whose ``ir`` check had ended in an error failed the
  static drop;
* a missing database, missing parasitics and missing final netlists each
  stopped the run with a non-zero exit.

Not checked yet
---------------

The static drop was not measured. ``signoff run signoff/cab_slice.toml --only
ir`` on the placed DEF ran 12 minutes and ended in an error ("extraction found
no routed net"), so sign-off's own figure is only there once a level is
routed, and the check reads it from each level's sign-off report then. Clock
figures of the top, and flat timing with propagated clocks and extracted
parasitics, wait for the routed top and its sign-off run.
