Placement with one lane, and setup repair
=========================================

We placed both levels again with the one-lane slice (commit 317a2b7). The
slice came out at 99,786 cells, on a 185.5 x 186.8 um die at 70 %
utilization. Its worst paths were the lane's last stage, from the correction
scale registers through the products into ``out_da`` and ``out_db``::

   Startpoint: g_lane[0].u_engine.u_lane.kb_s8[0]
   Endpoint:   g_lane[0].u_engine.u_lane.out_db[18]
   ...        rebuffer1541, load_slew12574, rebuffer10298, rebuffer10299
   -168.82   slack (VIOLATED)

A third of the path was buffering of the scale registers, which drive all six
products. The placement stage ran only the electrical repair. With a setup
repair of 20 ps margin after it (commit 32ee6e0), the same floorplan placed at
+75.5 ps, with hold at -0.9 ps before the clock tree.

.. list-table::
   :header-rows: 1

   * - level
     - before (ps)
     - after (ps)
   * - ``cab_slice``
     - -168.8
     - +75.5

The top, placed on the one-lane slice's views before that change, read
-608 ps. Its worst paths run from a receive FIFO's read pointer in the
rehoming crossbar, through the FIFO read mux and the output select, into the
1024 bits of ``down_data``. Global routing also found the centre of the cross
at three times its capacity::

   [WARNING GRT-9012] 22% of the die asks for more than detailed routing can
   fill, up to 303% near (228.0, 180.1) um.

The top's own logic is about 70,000 cells, over twice its estimate, in arms of
41 and 44 um. The arms are now 70 um (commit 0f3e5e4), and the crossbar is
being restructured so that no wide mux sits behind a high-fanout select. The
top's placed slack stays in ``signoff/pending`` until that run.

A ring-clock flop at the end of a top scan chain also reaches ``scan_out[7]``
in functional mode, at -37 ps against the crossing bound. Scan outputs carry no
functional data, so this belongs in the constraints of the functional mode and
is still open.

Crossbar, wider arms and weak cells
-----------------------------------

The crossbar now keeps each receive FIFO's head in a register and has its own
reset copies. On the 41 and 44 um arms the top then placed at -179.4 ps, with
every functional path met (worst +34.5 ps) and only scan ports failing: a
slice's ``scan_out`` pin reaches the top's ``scan_out`` port over a long wire
against half the shift period, and top chains reach the slices' ``scan_in``.

With 70 um arms the global route estimate falls from 22 % of the die over
capacity to 6.7 % above 100 % (123 % at most). But the first run on them read
-651 ps, on the integrator-link stages, where setup repair had put HB1xp67
delay cells on 50 fF wires. Placement now bars the weak sizes that synthesis
bars, and the delay cells (commit 3350c19). The slice then placed at +64.8 ps,
and the top at -702.6 ps::

   Startpoint: u_reset.top_rst_n[1]
   Endpoint:   u_int_in.skid_data[78]
   ...        sixteen rebuffers, 600 ps
    382.03  981.12 ^ _089473_/Y (NOR2x1_ASAP7_75t_L)
    422.89 1404.01 ^ _104585_/Y (AO32x1_ASAP7_75t_L)
   -702.58   slack (VIOLATED)

The reset and ``int_out_ready`` each fan out to 512-bit registers of the west
stages, and single gates drive the long wires along the wider arm. The next
step is in the RTL of those stages: local reset copies, and a registered
enable beside each group of data registers. It is open, and the top's placed
slack stays in ``signoff/pending``.

Integrator-link stages rebuilt
------------------------------

Both west-edge stages now hold two data entries written in turn, with
registered ready and valid, a registered free flag and a local reset copy for
every 64 bits, and registered read selects for every 8 bits, so that neither
the reset nor a port drives a wide enable (commit d2cc790). The top then
placed at -271.6 ps:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
   * - ``u_slice_1`` to ``scan_out[17]``
     - -271.6
   * - ``u_slice_1`` to ``scan_out[16]``
     - -246.7
   * - ``u_slice_0`` to ``scan_out[9]``
     - -238.9
   * - ``u_int_out.group_read_pointer[63]`` to ``int_out_data[508]``
     - -206.5
   * - ``u_slice_0`` to ``scan_out[8]``
     - -192.7

The scan paths are the slices' ``scan_out`` pins reaching the top's ports
over long wires. The ``int_out_data`` path comes from 16 flops of one entry
group that legalization pushed into one column 150 um from their pins, at
82 % local utilization at the north end of the west arm. Both are open.
