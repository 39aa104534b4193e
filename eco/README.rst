Revision B
==========

Revision B adds the velocity correction to the slice: displacement sums in the
working set and the scaled field on every result. Its specification is the
revision B page of the documentation. Revision A's RTL stays as it is, and
revision B is kept here as a patch that make applies to a copy of ``rtl/``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``revision_b.patch``
     - unified diff against revision A's ``rtl/``, applied with ``patch -p1``
       in the folder that holds the copy
   * - ``revision_b.mk``
     - make targets for the patched copy, its trial synthesis, its checks,
       its layout at both levels and its sign-off inputs
   * - ``cell_area.py``
     - standard-cell area of a synthesized slice, and its utilization in a
       placed outline
   * - ``revb_design.py``
     - revision B's design description of a level for sign-off, written from
       revision A's with the patched RTL and the bench copy that leaves the
       field out

The patch changes ``cab_slice``, ``cab_slice_pins``, ``cab_engine``,
``cab_working_set`` and ``cab_scatter``, and adds ``cab_field_scale`` (the
multiplier). A file list for revision B is revision A's with
``cab_field_scale.sv`` added (``REVB_FILES`` in the make fragment).

Targets, with the fragment included by the Makefile:

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``revb-rtl``
     - the patched copy in ``$(BUILD)/revb/rtl``, made again when the patch or
       any file of ``rtl/`` changes
   * - ``trial-revb``
     - synthesis of revision B's ``cab_slice`` with revision A's script,
       libraries, constraints and parameters, then its cells, cell area and,
       once revision A's slice is placed, its utilization in that outline
   * - ``revb-unit``
     - the unit test of the start positions and the field, in two states
       and in four
   * - ``revb-bench``
     - revision A's top-level testbench on the patched RTL, with the field
       left out of the comparison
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
       ``signoff/cab_revb.toml`` read, once the bench copy has passed

The layout stage is described in the revision B page of the documentation
(Layout). Its scripts are ``flow/eco_start.tcl`` and ``flow/eco_floorplan.tcl``,
and placement, clock tree, routing and the final stage are revision A's. Each
start variable names revision A's floorplan database, so that make builds
revision A's floorplan first. To lay out revision B in a folder of its own
from a copy of revision A's database, for example::

   make revb-final BUILD=build/try REVB_SLICE_START=build/try/a/1_floorplan.odb

Sign-off's design check refuses the bench copy, because it forces
``cfg_inv_dt`` inside each slice. Revision B's sign-off needs a bench that
writes ``INV_DT`` over the ring and a model that forms the field, and neither
is written yet.

To change revision B, edit a patched copy and write the patch again from the
parent folder of both trees, for example with
``diff -ruN a/rtl b/rtl > eco/revision_b.patch``, where ``a/rtl`` is a clean
copy of revision A's ``rtl/``. A hunk that no longer applies after a change to
revision A stops ``revb-rtl``, and the patch must then be made again.
