Equivalence of the slice by unit
================================

The slice's layout netlist was proved only against its synthesized netlist,
and the prover could not take the synthesized slice on to its RTL. The flat
netlist has 99,786 cells and 19,152 registers, and the prover looks for a
relation between all of them at once. We ran that proof again at commit
24669f4, on the netlist that the layout uses today, with the RTL reference
without ``scan_out``, ``scan_en`` at 0 and ``rst_n`` low for 16 cycles. It
ended with no answer when its budget of 1,200 s ran out (1,163 s of search,
20 minutes in all): no relation between the registers was found, and 31
registers of the reference had no partner. Earlier runs had ended the same
way after 1,414 s and 2,335 s.

Synthesis with the units kept
-----------------------------

We split the proof along the slice's own hierarchy. A second synthesis
(``make synth-slice-units``) keeps the seven largest units apart, each with
the ports of its RTL and nothing optimised across its border: ``cab_engine``,
``cab_entry_state``, ``cab_gather``, ``cab_scatter``, ``cab_slice_rehome``,
``cab_ingress`` and ``cab_scheduler``. The pin registers, the SRAM arbiter,
the memory wrappers and the result mux are small and stay flattened into
``cab_slice``. The libraries, constraints, barred cells and register policy
are those of the flat run. The setting that keeps the units is off by
default, and with it off both levels synthesized again to the same netlists,
byte for byte, as those that the layout uses.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - registers
     - area (um2, with SRAMs)
     - slack by the layout estimate
     - WNS, ideal clocks
     - TNS, ideal clocks
   * - flat (the layout's input)
     - 99,793
     - 19,152
     - 21,943.5
     - +19 ps
     - -144.6 ps
     - -73.3 ns
   * - units kept
     - 107,103
     - 19,153
     - 22,202.0
     - +9 ps
     - -128.5 ps
     - -34.6 ns

The units cost 7.3 % more cells and 1.2 % more area, mostly in AO gates and
inverters, and 10 ps of estimated slack. At 107,103 cells the slice would
also sit close to the 110,000 cells that one sign-off run fits on this
machine. The extra register is ``u_pins.arrive_last``: the rehome unit has it
as an input port but never reads it, which the flat run can see and the
hierarchical one can't.

Proofs
------

Each unit is proved against its own RTL, with the parameters that
``cab_slice`` gives it, and ``cab_slice`` is proved against its RTL with the
seven units as black boxes that are compared at their pins (``make
equiv-units``). Then the layout netlist is proved against the hierarchical
netlist with the registers paired by name (``make equiv-final-units``). Both
syntheses name their registers after the RTL, and the prover flattens the
kept units with the same names as the flat run, so 19,153 registers paired
and only ``u_pins.arrive_last`` was left over. The layout itself still starts
from the flat netlist and needs no change. The layout netlist used here is
the slice's routed netlist built from today's flat netlist, which first
passed against that netlist register by register in 2 s.

.. list-table::
   :header-rows: 1

   * - proof
     - cells
     - registers
     - result
     - time
   * - ``cab_engine`` against its RTL
     - 46,868
     - 7,019
     - equivalent three times, no answer once
     - 137 s to 169 s, and 1,791 s
   * - ``cab_entry_state``
     - 15,988
     - 2,560
     - equivalent twice
     - 1 s to 10 s
   * - ``cab_slice_rehome``
     - 9,543
     - 1,418
     - equivalent twice
     - 1 s to 6 s
   * - ``cab_ingress``
     - 8,523
     - 2,104
     - equivalent twice
     - 1 s to 6 s
   * - ``cab_gather``
     - 7,816
     - 2,361
     - equivalent twice
     - 1 s to 6 s
   * - ``cab_scheduler``
     - 6,551
     - 795
     - equivalent twice
     - 1 s to 5 s
   * - ``cab_scatter``
     - 6,164
     - 1,235
     - equivalent twice
     - 16 s to 30 s
   * - ``cab_slice``, units as black boxes
     - 5,650
     - 1,661
     - equivalent twice, 14 boxes (7 units, 7 SRAMs)
     - 1 s to 5 s
   * - layout netlist against the hierarchical one
     - 107,103 in the golden
     - 19,153 paired
     - equivalent
     - 8 s
   * - flat slice against its RTL (before)
     - 99,786
     - 19,152
     - no answer, budget used up
     - 1,163 s

All ran on four threads, some beside a routing run of eight, with the
machine's load between 3 and 20. The unit proofs hold ``rst_n`` low for 16
cycles and ``scan_en`` at 0 where the unit has it (the engine's clock gate).
The netlist against netlist step holds ``scan_en`` at 0, removes
``scan_out`` from both sides and does not look for glitches on clocks and
resets, as the proof of the layout against the flat synthesis already does.

The engine is the open part. The same job on the same inputs passed three
times in under three minutes, and the fourth time it used up its budget of
1,800 s with 22 compare points undecided, all in bits 44 to 51 of the lane's
correction product ``out_da``. The prover's search therefore does not repeat
from run to run, and a CI step on the engine would fail at random. The other
units and the slice's own logic passed in every run, in seconds.

The pieces join as follows. Every unit takes ``core_rst_n``, which the pin
registers drive one cycle behind ``rst_n``, so a unit sees the same 16 cycles
of reset that the slice gets (the minimum of the interface specification,
section Resets). A unit's proof leaves all its other inputs free, and the
proof of ``cab_slice`` compares every pin that drives a unit, so each unit
netlist sees the inputs that its RTL would see and answers as its RTL would.
This argument is written here and is not a proof that the prover checked as
a whole.

What was tried on the engine
----------------------------

* The first runs gave the prover the inner stages of the hierarchical
  synthesis as hints. The prover read none of them, because they describe the
  whole slice and match no unit's ports, so the unit jobs now take no hints.
  Without hints the engine passed once in 137 s and failed once as above.
* The lane kept apart as an eighth unit (107,424 cells and 19,198 registers,
  45 more than with the engine whole). The engine with the lane as a black
  box passed in 4 s, but the lane alone (``TAG_W`` = 8) used up a budget of 900 s
  twice, run side by side, with 5 compare points undecided in bits 0 to 4 of
  the same ``out_da``. Keeping the lane apart makes the product no easier.
* The prover's own settings, and the lane alone once more, are in the next
  section. Not tried: a longer budget, and a split of the lane's product
  stages.

Where the engine's proof stalls
-------------------------------

We ran the engine's job again with the prover's search printed, on a copy of
the RTL of commit 731a30b, whose engine and sub-units are those of the runs
above. The hierarchical synthesis of that copy gave the same netlist, byte for
byte. In all runs the relation between the registers was found within a
second, and all but a few hundred compare points closed in seconds. What is
left lies in the lane's correction products ``ka_s8 * r_s8[c]`` (24 by 20
bits) and ``kb_s8 * r_neg_s8[c]`` (24 by 21 bits), of which ``out_da`` and
``out_db`` keep bits 22 to 43. The prover first tries to close each product as
one word. Where that fails, the kept bits go to the bit-level search, with a
cone of 6,000 to 12,000 gates over 44 or 45 inputs for each bit. That search
closed them in 39 s to 121 s in the runs that passed. In the runs that failed it
had not closed them when the budget ran out, and once the sum that forms
``e_s4`` stayed open beside them. Which product is left over changes from run
to run.

.. list-table::
   :header-rows: 1

   * - job
     - runs
     - result
     - time
   * - engine, the job that ``make equiv-unit-cab_engine`` writes
     - 3
     - equivalent twice; no answer once, with 51 points open, among them
       ``out_da`` bits 22 to 37 and six bits of ``e_s4``
     - 101 s, 298 s; 893 s (budget 900 s)
   * - engine, one thread
     - 2
     - equivalent twice, with different search figures
     - 244 s, 306 s
   * - engine, the search budget counted in steps instead of seconds
     - 1
     - no answer, budget used up
     - 900 s
   * - engine, with the inner stages of a synthesis of the engine alone as
       hints
     - 1
     - stopped with 62 of 74 points open in the step from sums to cells of
       the product ``e_wa``
     - about 450 s
   * - lane kept apart as a second level, the lane alone
     - 1 (3 with the earlier runs)
     - no answer, the same five points as before (``out_da`` bits 0 to 4)
     - 592 s (budget 600 s)

The runs shared the machine with other jobs at a load of 6 to 15. Reading the
golden's word cells as gates needs another form of golden than the reference
that synthesis writes, so it was not run.

Neither idea gives a proof that ends decided every time. The products are the
same gates in the flat and the hierarchical netlist (the layout netlist pairs
with the hierarchical one in 8 s), so no split of the hierarchy makes them
easier. The lane alone has stalled in every run so far, while the engine with
the lane as a black box passes in seconds. Of the prover's settings, one
thread made the passing runs slower without making them repeat exactly, and a
budget in steps took the products one at a time and ran out. The hints of a
synthesis of the engine alone only moved the hard step to the mapping of
another product.
The engine therefore stays outside CI. A separate proof of the lane's product
gates against plain multipliers, which the unit proof could then take as
given, was not tried.

Bad inputs
----------

Each new target was run once on a netlist with one AND2 made an OR2:

.. list-table::
   :header-rows: 1

   * - target
     - change
     - result
     - time
   * - ``equiv-unit-cab_scatter``
     - a gate in ``cab_scatter``
     - not equivalent (exit 1)
     - 10 s
   * - ``equiv-unit-cab_slice``
     - a gate in the slice's own logic
     - not equivalent (exit 1)
     - 6 s
   * - ``equiv-final-units``
     - a gate in the layout netlist
     - no answer (exit 2)
     - 29 s
   * - ``equiv-unit-cab_engine``
     - a gate in ``cab_engine``
     - no answer (exit 2), budget used up
     - 1,210 s

In the layout case the unpaired register keeps the prover from calling the
difference a fault, although it names the register whose input differs. In
the engine the prover found neither a proof nor a difference. Each target
fails either way, since only exit 0 passes.

Open and not run
----------------

* The layout was not run from the hierarchical netlist, because the proof
  chain does not need it. Its register names would also carry a ``/`` at
  each unit border, which sign-off's lists of registers would have to follow.
* With two lanes the engine appears twice and could come out in variants.
  The synthesis target then fails rather than leave one unproved. Two lanes
  were not tried.
* The chain rests on both syntheses keeping the same registers under the same
  names. A change of the RTL that lets the flat run join or drop registers
  across a unit border would leave more of them unpaired, and the last step
  would end with no answer. Giving the hierarchical run the flat netlist's
  registers as its list was not tried.
* Neither the whole ``make ci`` nor sign-off was run with the new targets.
  Until the engine's proof repeats, the chain from the layout netlist to the
  RTL is complete only in the runs where the engine passed.

In CI
-----

From commit 473c092 on, CI runs ``make synth-slice-units`` and ``make
equiv-units-decided``: every unit but the engine against its RTL, the slice's
own logic with the units as black boxes, and the layout netlist against the
kept units. On the RTL with moves between nodes these took under a minute
together, synthesis included (``cab_scatter`` 18 s to 21 s, the others 1 s to
3 s, the layout netlist 6 s), in the working folder and in a CI run on a clean
checkout. The engine's proof stays out of CI, so CI does not prove the whole
slice against its RTL.

The engine's proof again, with longer budgets
---------------------------------------------

At commit 79672a9, with the engine's RTL and the hierarchical netlist of the
runs above (neither changed since commit 731a30b), we ran ``make
equiv-unit-cab_engine`` 22 more times in the working folder while a whole
sign-off run of twelve threads went on beside it (load 3 to 8). Budgets of
1,800 s and 3,600 s were not tried before.

.. list-table::
   :header-rows: 1

   * - threads
     - budget
     - runs
     - result
     - time
   * - 4
     - 1,800 s
     - 17 (6 of them three at a time)
     - equivalent in all
     - 22 s to 85 s
   * - 1
     - 3,600 s
     - 2
     - equivalent in both
     - 25 s
   * - 1
     - 1,800 s
     - 3
     - equivalent twice, no answer once (budget used up, 6 points open in
       one product word, bits 46 and 61 to 65)
     - 124 s, 712 s; 1,790 s

On four threads the proof ended decided every time here, where three of the
earlier runs on four threads had not, beside a routing run of eight at loads
up to 20. The search still does not repeat from run to run, and one thread
left it open once, so one run of CI could still end with no answer. We keep
the engine out of CI for that reason, and the chain from the layout netlist
to the RTL stays complete only in the runs in which the engine passed: 21 of
these 22.
