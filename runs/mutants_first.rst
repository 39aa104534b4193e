First mutant run
================

The mutant check ran with ``signoff run signoff/cab.toml --only mutants`` in
CI's command on a clean checkout of commit 3350c19. With no mutant on, all
eight runs pass on the RTL as Yosys reads it (before the part-select fix they did
not). The testbench caught 21 of the 30 mutants drawn over all modules (26 are needed) and 19 of the 20 drawn in
control logic (14 are needed), so the check stays open. These survived, and each needs a better test rather than a change to the
design:

* all 0: ``rtl/cab_slice_rehome.sv:330: u_slice_2.u_rehome.atom_entry[17] stuck at 0 in 'atom_entry[result_slot]', in the logic of u_slice_2.u_rehome.arrival_tag (Yosys's $mux, pin ``
* all 5: ``rtl/cab_crossbar.sv:153: u_rehome.u_crossbar.owed[0] stuck at 1 in 'owed[i] != 3'd0', in the logic of u_rehome.u_crossbar.up_credit (Yosys's $reduce_bool, pin A, bit 0 of``
* all 9: ``rtl/cab_scheduler.sv:161: the value after 'polling[d] <= 1'b1;' stuck at 0, in the logic of u_slice_2.u_scheduler.polling``
* all 11: ``rtl/cab_regs.sv:149: bit 30 of the value after 'cfg_y_hi <= access_data;' stuck at 1, in the logic of u_regs.cfg_y_hi (Yosys's $mux, pin Y, bit 30 of 32)``
* all 14: ``rtl/cab_entry_state.sv:86: bit 27 of 'mask[index] = enable' stuck at 0, in the logic of u_slice_2.u_state.start_mask (Yosys's $demux, pin Y, bit 27 of 256)``
* all 16: ``rtl/cab_lane_recip.sv:39: u_slice_2.g_lane[0].u_engine.u_lane.u_recip.dot[22] stuck at 1 in 'dot[40:0] != '0', in the logic of u_slice_2.g_lane[0].u_engine.u_lane.u_recip``
* all 20: ``rtl/cab_reservation.sv:273: bit 2 of the value after 'backoff <= backoff - 5'd1;' stuck at 0 in 'if (asker != 3'(ARRIVAL)) begin', in the logic of u_rehome.u_reservation.``
* all 23: ``rtl/cab_sram_256x128.sv:11: u_slice_2.u_arbiter.ref_write_data[114] stuck at 0 at pin wd_in of u_slice_2.u_ref_0.u_ram``
* all 28: ``rtl/cab_engine.sv:43: u_slice_2.g_lane[0].u_engine.u_lane.u_recip.rst_n stuck at 0 in '!rst_n', in the logic of u_slice_2.g_lane[0].u_engine.u_gate.enable``
* control 95: ``rtl/cab_slice_rehome.sv:355: 'flit_index != 2'd2' stuck at 0, in the logic of u_slice_2.u_rehome.flit_done``

Most survivors sit in corners that the runs do not observe: the id and mass bits of stored references, which only a departure packet reads,
a region register bit that no run's positions reach, the arrival path's tag bits of one slice, and the back-off counter of a waiting arrival.

Second run
----------

We then strengthened three runs: rehome reads the region registers back and
sends every regular cluster past ``Y_HI`` or ``Y_LO``, full uses atom ids with
high bits set, lands an arrival at entries with bit 8 set and makes two dot
products exactly zero, and a new run, overlap, runs three steps back to back
with long-cap clusters. On the RTL of commit d2cc790 with these cases the check
caught 24 of 30 over all modules (26 needed) and 19 of 20 in control logic.
The draw moved by one mutant because the link stages had changed.

Still surviving: a data bit of the new integrator-link stage; bit 114 of a
stored reference record (only the position bits of references are ever read,
so no port can show it); the clock-gate enable with the reset stuck, which
looks equivalent; the crossbar's credit return on one input, which needs a
slice whose receive side is slow enough for more than four flits to wait; the
scheduler's poll mark, whose only effect seems to be a repeated poll; and the
back-off counter of a waiting arrival, which changes only when the arrival is
asked again. The last three need cycle-level checks of the bench.
