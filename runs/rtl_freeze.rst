RTL freeze
==========

Revision A's RTL is frozen as it stands at commit b8d855f. From here on, a
change to ``rtl/`` needs a reason from a sign-off report, a review finding or
a failing test, written in its commit message and in a run record here.

Last changes before the freeze
------------------------------

Both came from the top's first whole sign-off run (``signoff_first.rst``).

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 9c92900
     - The register block copies the held ring access only in the cycle that
       takes it, under the synchronized request, and performs it in the
       next cycle.
     - sign-off's crossing check: the held address and data were copied every
       cycle, which is not the qualified scheme
   * - b8d855f
     - Each slice's ``scan_in`` is ANDed with ``scan_en`` at the top.
     - sign-off's equivalence and RTL checks: the layout feeds the slices'
       scan inputs from top flops, so 32 slice inputs differed from the RTL

On that RTL, ``make bench-cab`` passed 13 of 13 bench items and caught 26 of
30 mutants (19 of 20 in control logic), the slice's whole sign-off run passed
every check but ``record`` (see ``signoff_second.rst``), and the top's
equivalence, RTL, structure and crossing checks passed.

Outlines
--------

.. list-table::
   :header-rows: 1

   * - outline
     - size
     - source
   * - slice die
     - 196.776 x 197.640 um (core 194.616 x 195.480 um)
     - slice sign-off, placement check
   * - top die
     - 463.752 x 465.480 um
     - top floorplan
   * - revision A in the slice
     - 57.7 % of the core less the macros after routing (cell area
       17,493 um2), against 58 to 64 %
     - ``make targets-cab_slice`` on the routed slice of commit b8d855f
   * - revision B in the slice
     - 65.6 % placed, routed with no marker
     - ``revision_b_trial.rst``, commit 1ae4920

The slice outline was sized so that revision B fits at about 66 %, since
revision B adds 19 % of cells where the plan had 8 %. Revision A therefore
sits 0.3 points under the low end of its own utilization range, which stays
open in the README.
