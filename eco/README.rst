Revision B
==========

Revision B adds the velocity correction to the slice: displacement sums in the
working set and the scaled field on every result. Its specification is the
revision B page of the documentation. Revision A's files stay as they are, and
revision B is kept here as a patch that make applies to a copy of ``rtl/``,
``tb/cab_tb.sv``, ``model/cab_model.py`` and ``tests/gen_cases.py``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``revision_b.patch``
     - unified diff against revision A's files, applied with ``patch -p1``
       in the folder that holds the copy
   * - ``revision_b.mk``
     - make targets for the patched copy, its trial synthesis, its checks,
       its layout at both levels and its sign-off inputs
   * - ``cell_area.py``
     - standard-cell area of a synthesized slice, and its utilization in a
       placed outline
   * - ``revb_design.py``
     - revision B's design description of a level for sign-off, written from
       revision A's with the patched RTL, bench and model and revision B's
       cases

In the RTL the patch changes ``cab_slice``, ``cab_slice_pins``,
``cab_engine``, ``cab_working_set`` and ``cab_scatter``, and adds
``cab_field_scale`` (the multiplier). The slice's port list is revision A's.
A file list for revision B is revision A's with ``cab_field_scale.sv`` added
(``REVB_FILES`` in the make fragment). The model forms each result's field,
the generator writes it into the expected results and sets ``INV_DT`` over
the ring, and the bench compares the whole result.

Targets, with the fragment included by the Makefile:

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``revb-rtl``
     - the patched copy in ``$(BUILD)/revb`` (``rtl/``, ``tb/``, ``model/``,
       ``tests/``), made again when the patch or any file that it patches
       changes
   * - ``revb-cases``
     - revision B's cases in ``$(BUILD)/revb/tests/cases``, from the patched
       generator and model
   * - ``trial-revb``
     - synthesis of revision B's ``cab_slice`` with revision A's script,
       libraries, constraints and parameters, then its cells, cell area and,
       once revision A's slice is placed, its utilization in that outline
   * - ``revb-unit``
     - the unit test of the start positions and the field, in two states
       and in four
   * - ``revb-bench``
     - revision B's top-level testbench under sign-off (``design`` and
       ``bench`` of ``signoff/cab_revb.toml``), every result and field
       against the model
   * - ``revb-floorplan``
     - revision B's slice floorplan in ``$(BUILD)/revb/cab_slice``, from
       revision A's floorplan database (``REVB_SLICE_START``)
   * - ``revb-place``, ``revb-final``, ``revb-views``
     - the slice placed, then routed to DEF and GDS, and its LEF and timing
       views at the slow, typical and fast corners
   * - ``revb-top-final``, ``revb-top-views``
     - the top in ``$(BUILD)/revb/cab``, from revision A's top floorplan
       database (``REVB_TOP_START``) with revision B's slice views, routed to
       DEF and GDS, and its LEF and timing views
   * - ``revb-design``
     - the design descriptions that ``signoff/cab_slice_revb.toml`` and
       ``signoff/cab_revb.toml`` read
   * - ``revb-scan-sim``, ``revb-xcheck``, ``revb-xcheck-init``, ``revb-targets-cab_slice``,
       ``revb-targets-cab``, ``revb-flat-timing``, ``revb-ir-flat``
     - revision A's own checks on revision B's final netlists, RTL, generator,
       layouts and sign-off runs (the slice's utilization held to 63 to
       69 %); ``make signoff`` runs them after the sign-off runs

The layout stage is described in the revision B page of the documentation
(Layout). Its scripts are ``flow/eco_start.tcl`` and ``flow/eco_floorplan.tcl``,
and placement, clock tree, routing and the final stage are revision A's. A
routed ECO stage of each level comes between routing and the final stage
(``flow/eco_setup.tcl`` in the slice, ``flow/eco_repair.tcl`` at the top). Each
start variable names revision A's floorplan database, so that make builds
revision A's floorplan first. To lay out revision B in a folder of its own
from a copy of revision A's database, for example::

   make revb-final BUILD=build/try REVB_SLICE_START=build/try/a/1_floorplan.odb

To change revision B, edit a patched copy and write the patch again from the
parent folder of both trees, for example with ``diff -ruN a b``, where ``a``
holds clean copies of the four patched parts of revision A and ``b`` the
edited ones, each at its path in the repository. Keep the first line of the
patch, which ``patch`` skips. A hunk that no longer applies after a change to
revision A stops ``revb-rtl``, and the patch must then be made again and
checked with ``patch -p1`` on a clean copy.
