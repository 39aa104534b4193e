Revision B of the slice RTL, with its testbench, model and case generator, a patch on revision A's files that applies with patch -p1
diff -ruN a/model/cab_model.py b/model/cab_model.py
--- a/model/cab_model.py
+++ b/model/cab_model.py
@@ -5,6 +5,11 @@
 an order of its own, so the allocation here matches it only while one
 reservation per destination is in progress at a time.
 
+Each cluster result carries the velocity correction of revision B, the net
+displacement that the step's corrections gave the atom times INV_DT. The
+displacement is kept as the sum of the corrections, and INV_DT is the value
+held when the cluster is evaluated.
+
 Moves between nodes are modelled at the packets of the router links. The
 other node is not modelled here: its packets come in through router_packet,
 and the ones for it leave in packets_out. A request waits until the caller
@@ -77,6 +82,11 @@
 DONE = 4
 PACKET_FLITS = {MOVE: 3, REQUEST: 1, ANSWER: 1, CANCEL: 1, DONE: 1}
 
+# Velocity correction: fraction bits of INV_DT, and the bound on a net
+# displacement (255 iterations of three corrections of at most 2^20 LSB)
+INV_DT_FRAC = 16
+DISPLACEMENT_BOUND = 255 * 3 * (1 << 20)
+
 LIVE_RESERVATIONS = 8
 TIMEOUT_CYCLES = 4096
 
@@ -145,12 +155,14 @@
     return wa, wb
 
 
-def solve_cluster(positions, references, bonds, cap, tol):
+def solve_cluster(positions, references, bonds, cap, tol, displacement=None):
     """Iterates one cluster. bonds holds (pa, pb, d2, wa, wb).
 
-    Returns (final positions, iterations, passed at the last iteration).
+    Returns (final positions, iterations, passed at the last iteration). A
+    displacement list, if given, receives each atom's sum of corrections.
     """
     current = [list(p) for p in positions]
+    moved = [[0, 0, 0] for _ in positions]
     limit = max(cap, 1)
     iteration = 0
     while True:
@@ -166,10 +178,23 @@
             for c in range(3):
                 current[pa][c] = wrap32(current[pa][c] + da[c])
                 current[pb][c] = wrap32(current[pb][c] + db[c])
+                moved[pa][c] += da[c]
+                moved[pb][c] += db[c]
         if all_passed or iteration == limit:
+            if displacement is not None:
+                displacement[:] = [tuple(d) for d in moved]
             return [tuple(p) for p in current], iteration, all_passed
 
 
+def velocity_field(displacement, inv_dt):
+    """The 96-bit field of a result: each component's displacement times INV_DT, clamped."""
+    word = 0
+    for c, d in enumerate(displacement):
+        assert abs(d) <= DISPLACEMENT_BOUND, "displacement %d beyond the bound" % d
+        word |= (sat((d * inv_dt) >> INV_DT_FRAC, 32) & 0xFFFFFFFF) << (32 * c)
+    return word
+
+
 # Formats
 
 def pack_record(x, y, z, atom_id, mass_class):
@@ -297,11 +322,12 @@
 
 
 class Result:
-    def __init__(self, kind, slice_index, entry, record, last=False):
+    def __init__(self, kind, slice_index, entry, record, last=False, field=0):
         self.kind = kind
         self.last = last
         self.tag = make_tag(slice_index, entry)
         self.record = record
+        self.field = field
 
     @property
     def atom_id(self):
@@ -501,7 +527,9 @@
         for b in range(cluster.nbonds):
             pa, pb, d2, wa, wb = unpack_bond(s.bond[cluster.entries[b]])
             bonds.append((pa, pb, d2, wa, wb))
-        final, _, passed = solve_cluster(positions, references, bonds, self.regs[REG_CAP], self.regs[REG_TOL])
+        displacement = []
+        final, _, passed = solve_cluster(positions, references, bonds, self.regs[REG_CAP], self.regs[REG_TOL], displacement)
+        fields = [velocity_field(d, self.regs[REG_INV_DT]) for d in displacement]
         records = []
         for (x, y, z), load in zip(final, loads):
             _, atom_id, mass_class = unpack_record(load)
@@ -514,17 +542,17 @@
         destination = self.home_of(final[0]) if self.regs[REG_CTRL] & 2 else s.index
         if destination != s.index and self.parked[s.index] is None:
             if destination == ROUTER:
-                if self.ask_router(s, index, records):
+                if self.ask_router(s, index, records, fields):
                     return
-            elif self.rehome(s, index, destination, records):
+            elif self.rehome(s, index, destination, records, fields):
                 return
-        self.stay_home(s, index, records)
+        self.stay_home(s, index, records, fields)
 
-    def stay_home(self, s, index, records):
+    def stay_home(self, s, index, records, fields):
         cluster = s.descriptor[index]
-        for n, (entry, record) in enumerate(zip(cluster.entries, records)):
+        for n, (entry, record, word) in enumerate(zip(cluster.entries, records, fields)):
             s.reference[entry] = record
-            self.results.append(Result(KIND_HOME, s.index, entry, record, n == len(records) - 1))
+            self.results.append(Result(KIND_HOME, s.index, entry, record, n == len(records) - 1, word))
         cluster.has_reference = True
 
     def home_of(self, position):
@@ -539,7 +567,7 @@
             return 1 if east else 0
         return 3 if east else 2
 
-    def rehome(self, s, index, destination, records):
+    def rehome(self, s, index, destination, records, fields):
         cluster = s.descriptor[index]
         bond_words = [s.bond[cluster.entries[b]] for b in range(cluster.nbonds)]
         target = self.slices[destination]
@@ -550,9 +578,9 @@
         target.write_descriptor(new_index, entries, cluster.nbonds, has_reference=True)
         for b, word in enumerate(bond_words):
             target.bond[entries[b]] = word
-        for n, (entry, record) in enumerate(zip(entries, records)):
+        for n, (entry, record, word) in enumerate(zip(entries, records, fields)):
             target.reference[entry] = record
-            self.results.append(Result(KIND_MOVED, destination, entry, record, n == len(records) - 1))
+            self.results.append(Result(KIND_MOVED, destination, entry, record, n == len(records) - 1, word))
         s.moves += 1
         s.release(index)
         return True
@@ -566,18 +594,18 @@
         cluster = s.descriptor[index]
         return pack_descriptor(cluster.entries, cluster.nbonds) & ((1 << 41) - 1)
 
-    def ask_router(self, s, index, records):
+    def ask_router(self, s, index, records, fields):
         """A cluster for the router parks and asks, or is refused at once and stays."""
         requester = self.requesters[s.index]
         if requester.state != "idle" or not (self.link_up and self.outbound_room):
             return False
-        self.parked[s.index] = (index, records)
+        self.parked[s.index] = (index, records, fields)
         self.send_request(s.index)
         return True
 
     def send_request(self, slice_index):
         requester = self.requesters[slice_index]
-        index, records = self.parked[slice_index]
+        index, records, _ = self.parked[slice_index]
         requester.header = pack_header(REQUEST, self.source_bits(self.slices[slice_index], index), requester.tag, slice_index, self.node())
         requester.record = records[0]
         requester.state = "waiting"
@@ -611,27 +639,27 @@
                 self.dropped.append(("answer", fields))
             return
         s = self.slices[slice_index]
-        index, records = self.parked[slice_index]
+        index, records, velocities = self.parked[slice_index]
         requester = self.requesters[slice_index]
         if fields["grant"]:
             cluster = s.descriptor[index]
             bond_words = [s.bond[cluster.entries[b]] for b in range(cluster.nbonds)]
             move_header = with_fields(requester.header, kind=MOVE, sender=fields["sender"])
             self.packets_out.append(pack_packet(move_header, bond_words, records))
-            for n, (entry, result) in enumerate(zip(cluster.entries, records)):
-                self.results.append(Result(KIND_DEPARTED, s.index, entry, result, n == len(records) - 1))
+            for n, (entry, result, word) in enumerate(zip(cluster.entries, records, velocities)):
+                self.results.append(Result(KIND_DEPARTED, s.index, entry, result, n == len(records) - 1, word))
             s.moves += 1
             s.release(index)
         else:
-            self.stay_home(s, index, records)
+            self.stay_home(s, index, records, velocities)
         self.finish_request(slice_index)
 
     def timeout(self, slice_index):
         """The requester's 4096 cycles ran out: refuse the slice and cancel."""
         requester = self.requesters[slice_index]
         assert requester.state == "waiting"
-        index, records = self.parked[slice_index]
-        self.stay_home(self.slices[slice_index], index, records)
+        index, records, velocities = self.parked[slice_index]
+        self.stay_home(self.slices[slice_index], index, records, velocities)
         self.parked[slice_index] = None
         requester.state = "cancelling"
         self.send_cancel(slice_index)
diff -ruN a/rtl/cab_engine.sv b/rtl/cab_engine.sv
--- a/rtl/cab_engine.sv
+++ b/rtl/cab_engine.sv
@@ -5,7 +5,8 @@
 // staged cluster in the same cycle, so the lane loses no cycle at a turnover.
 module cab_engine #(
   parameter int CTX_W     = 192,
-  parameter int FIN_DEPTH = 2
+  parameter int FIN_DEPTH = 2,
+  parameter int DISP_W    = 31
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -23,6 +24,7 @@
 
   output logic             fin_valid,
   output logic [383:0]     fin_pos,
+  output logic [12*DISP_W-1:0] fin_start,
   output logic             fin_capped,
   output logic [CTX_W-1:0] fin_ctx,
   input  logic             fin_credit,
@@ -106,9 +108,12 @@
   logic [65:0]  out_da;
   logic [65:0]  out_db;
 
-  cab_working_set u_working_set (
+  cab_working_set #(
+    .DISP_W (DISP_W)
+  ) u_working_set (
     .clk          (lane_clk),
     .rst_n        (rst_n),
+    .scan_en      (scan_en),
     .load         (turn_open),
     .load_group   (turn_group),
     .load_cur     (stage_cur),
@@ -128,7 +133,8 @@
     .acc_da       (out_da),
     .acc_db       (out_db),
     .result_group (turn_group),
-    .result_pos   (fin_pos)
+    .result_pos   (fin_pos),
+    .result_start (fin_start)
   );
 
   // Lane
diff -ruN a/rtl/cab_field_scale.sv b/rtl/cab_field_scale.sv
--- a/rtl/cab_field_scale.sv
+++ b/rtl/cab_field_scale.sv
@@ -0,0 +1,90 @@
+// Velocity correction of one component: the net displacement times the inverse time step
+// The displacement is the difference of the end and start positions' low
+// DISP_W bits. The product is split at bit 16 of the inverse time step, so that
+// each of the two cycles holds one 16-bit-wide product, and the output logic
+// adds the halves, drops FRAC fraction bits and clamps to 32 bits.
+module cab_field_scale #(
+  parameter int DISP_W = 31,
+  parameter int FRAC   = 16
+) (
+  input  logic              clk,
+  input  logic              rst_n,
+  input  logic              flush,
+
+  input  logic              in_valid,
+  input  logic [4:0]        in_tag,
+  input  logic [DISP_W-1:0] in_end,
+  input  logic [DISP_W-1:0] in_start,
+  input  logic [31:0]       inv_dt,
+
+  output logic              out_valid,
+  output logic [4:0]        out_tag,
+  output logic [31:0]       out_value
+);
+
+  localparam int PART_W = DISP_W + 17;
+  localparam int FULL_W = DISP_W + 33;
+
+  // Displacement
+  logic              disp_valid;
+  logic [4:0]        disp_tag;
+  logic [DISP_W-1:0] disp;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      disp_valid <= 1'b0;
+      disp_tag   <= '0;
+      disp       <= '0;
+    end else begin
+      disp_valid <= in_valid && !flush;
+      disp_tag   <= in_tag;
+      disp       <= in_end - in_start;
+    end
+  end
+
+  // Partial products
+  logic signed [16:0]       inv_dt_high;
+  logic signed [16:0]       inv_dt_low;
+  logic signed [PART_W-1:0] part_high;
+  logic signed [PART_W-1:0] part_low;
+  logic                     part_valid;
+  logic [4:0]               part_tag;
+
+  assign inv_dt_high = {1'b0, inv_dt[31:16]};
+  assign inv_dt_low  = {1'b0, inv_dt[15:0]};
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      part_high  <= '0;
+      part_low   <= '0;
+      part_valid <= 1'b0;
+      part_tag   <= '0;
+    end else begin
+      part_high  <= $signed(disp) * inv_dt_high;
+      part_low   <= $signed(disp) * inv_dt_low;
+      part_valid <= disp_valid && !flush;
+      part_tag   <= disp_tag;
+    end
+  end
+
+  // Sum, scale and clamp
+  logic signed [FULL_W-1:0] full;
+  logic signed [FULL_W-1:0] scaled;
+
+  assign full      = (FULL_W'(part_high) <<< 16) + FULL_W'(part_low);
+  assign scaled    = full >>> FRAC;
+  assign out_valid = part_valid;
+  assign out_tag   = part_tag;
+  assign out_value = clamp(scaled);
+
+  function automatic logic [31:0] clamp(input logic signed [FULL_W-1:0] value);
+    if (value > FULL_W'(64'sh7FFF_FFFF)) begin
+      return 32'h7FFF_FFFF;
+    end
+    if (value < -FULL_W'(64'sh8000_0000)) begin
+      return 32'h8000_0000;
+    end
+    return value[31:0];
+  endfunction
+
+endmodule
diff -ruN a/rtl/cab_scatter.sv b/rtl/cab_scatter.sv
--- a/rtl/cab_scatter.sv
+++ b/rtl/cab_scatter.sv
@@ -2,14 +2,19 @@
 // turn, and sends each one home or to its new slice. A cluster that leaves the
 // node first sends a copy of its packet and asks the top for a place. It then
 // stays parked in its buffer place while we serve the rest, and is served
-// again once the latched answer is there.
+// again once the latched answer is there. Each result carries its atom's
+// velocity correction, which one multiplier forms a component at a time while
+// the cluster is in service.
 module cab_scatter #(
-  parameter int LANES     = 2,
-  parameter int CTX_W     = 177,
-  parameter int FIN_DEPTH = 2
+  parameter int LANES       = 2,
+  parameter int CTX_W       = 177,
+  parameter int FIN_DEPTH   = 2,
+  parameter int DISP_W      = 31,
+  parameter int INV_DT_FRAC = 16
 ) (
   input  logic                   clk,
   input  logic                   rst_n,
+  input  logic                   scan_en,
 
   input  logic [1:0]             slice_id,
   input  logic                   rehome_en,
@@ -19,10 +24,12 @@
   input  logic [31:0]            y_lo,
   input  logic [31:0]            y_mid,
   input  logic [31:0]            y_hi,
+  input  logic [31:0]            inv_dt,
 
   // engines
   input  logic [LANES-1:0]       fin_valid,
   input  logic [LANES*384-1:0]   fin_pos,
+  input  logic [LANES*12*DISP_W-1:0] fin_start,
   input  logic [LANES-1:0]       fin_capped,
   input  logic [LANES*CTX_W-1:0] fin_ctx,
   output logic [LANES-1:0]       fin_credit,
@@ -79,6 +86,8 @@
 
   localparam logic [2:0] DEST_ROUTER = 3'd4;
 
+  localparam int DISP_ATOM = 3 * DISP_W;
+
   // First set bit at or after a place, in ring order
   function automatic logic [SLOT_W-1:0] ring_first(input logic [FIN_DEPTH-1:0] bits,
                                                    input logic [SLOT_W-1:0] from);
@@ -101,6 +110,7 @@
   // behave as a FIFO. A parked place is skipped by both pointers until its
   // cluster leaves.
   logic [383:0]         buf_pos    [LANES][FIN_DEPTH];
+  logic [4*DISP_ATOM-1:0] buf_start [LANES][FIN_DEPTH];
   logic [CTX_W-1:0]     buf_ctx    [LANES][FIN_DEPTH];
   logic                 buf_capped [LANES][FIN_DEPTH];
   logic [FIN_DEPTH-1:0] full       [LANES];
@@ -128,22 +138,14 @@
 
     always_ff @(posedge clk) begin
       if (!rst_n) begin
-        for (int s = 0; s < FIN_DEPTH; s++) begin
-          buf_pos[l][s]    <= '0;
-          buf_ctx[l][s]    <= '0;
-          buf_capped[l][s] <= 1'b0;
-        end
         full[l]       <= '0;
         parked[l]     <= '0;
         write_slot[l] <= '0;
         read_slot[l]  <= '0;
       end else begin
         if (fin_valid[l]) begin
-          buf_pos[l][fill_slot]    <= fin_pos[384*l +: 384];
-          buf_ctx[l][fill_slot]    <= fin_ctx[CTX_W*l +: CTX_W];
-          buf_capped[l][fill_slot] <= fin_capped[l];
-          full[l][fill_slot]       <= 1'b1;
-          write_slot[l]            <= ring_next(fill_slot);
+          full[l][fill_slot] <= 1'b1;
+          write_slot[l]      <= ring_next(fill_slot);
         end
         if (park) begin
           parked[l][place] <= 1'b1;
@@ -155,6 +157,34 @@
         end
       end
     end
+
+    // Place contents
+    // A place changes only when a cluster fills it, so each place has its own
+    // clock gate, open in reset too. The reset clears the lane's input once
+    // for all places, which saves a hold mux and a reset gate on every one of
+    // these flops.
+    logic [384+4*DISP_ATOM+CTX_W:0] fill_data;
+
+    assign fill_data = rst_n ? {fin_pos[384*l +: 384], fin_start[4*DISP_ATOM*l +: 4*DISP_ATOM],
+                                fin_ctx[CTX_W*l +: CTX_W], fin_capped[l]} : '0;
+
+    for (genvar s = 0; s < FIN_DEPTH; s++) begin : g_place
+      logic                           place_clk;
+      logic [384+4*DISP_ATOM+CTX_W:0] place_data;
+
+      cab_clock_gate u_gate (
+        .clk         (clk),
+        .enable      ((fin_valid[l] && fill_slot == SLOT_W'(s)) || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (place_clk)
+      );
+
+      always_ff @(posedge place_clk) begin
+        place_data <= fill_data;
+      end
+
+      assign {buf_pos[l][s], buf_start[l][s], buf_ctx[l][s], buf_capped[l][s]} = place_data;
+    end
   end
 
   // Parked cluster
@@ -190,8 +220,10 @@
   logic [7:0]       desc;
   logic [127:0]     ident;
   logic [127:0]     record [4];
+  logic [LANE_W-1:0] pos_lane;
+  logic [SLOT_W-1:0] pos_slot;
 
-  assign pos     = buf_pos[lane][place];
+  assign pos     = buf_pos[pos_lane][pos_slot];
   assign ctx     = buf_ctx[lane][place];
   assign capped  = buf_capped[lane][place];
   assign entries = ctx[35:0];
@@ -363,14 +395,134 @@
     end
   end
 
+  // Velocity correction fields
+  // The cluster's components enter the multiplier one a cycle, atom by atom,
+  // from the cycle in which scatter takes the cluster, and one field register
+  // collects the atom whose result is next. A component that comes out while
+  // that result is still refused is dropped, and the multiplier is flushed and
+  // fed again from that component, so no other field is held. INV_DT is taken
+  // once a cluster, so that every component of the cluster uses one value.
+  // Every service end (the last result or parking) flushes the multiplier as
+  // well. A parked cluster's replays are still in flight then, and a component
+  // left over would be taken into the next cluster's field, which would then
+  // wait for good. The tag holds the whole atom number, so that the replay of
+  // a descriptor with more than four atoms starts again at the dropped atom.
+  logic                   service_end;
+  logic [4*DISP_ATOM-1:0] feed_start;
+  logic [2:0]             feed_natoms;
+  logic [2:0]             feed_atom;
+  logic [1:0]             feed_comp;
+  logic                   feeding;
+  logic                   feed_valid;
+  logic [31:0]            scale;
+  logic                   scale_valid;
+  logic [4:0]             scale_tag;
+  logic [31:0]            scale_value;
+  logic [2:0]             next_atom;
+  logic [1:0]             next_have;
+  logic                   field_take;
+  logic                   field_drop;
+  logic [1:0]             field_have;
+  logic [95:0]            field;
+
+  assign service_end = done || parking;
+
+  // While scatter is idle, the cluster select already points at the cluster
+  // being taken, so the feed and the records share one read of the buffer.
+  // A cluster without atoms feeds nothing, also in the cycle of its take.
+  always_comb begin
+    if (state != IDLE) begin
+      pos_lane = lane;
+      pos_slot = place;
+      feeding  = 1'b1;
+    end else if (answered) begin
+      pos_lane = parked_lane;
+      pos_slot = parked_slot;
+      feeding  = 1'b1;
+    end else begin
+      pos_lane = lane_next;
+      pos_slot = serve_slot[lane_next];
+      feeding  = lane_found;
+    end
+  end
+
+  assign feed_start  = buf_start[pos_lane][pos_slot];
+  assign feed_natoms = buf_ctx[pos_lane][pos_slot][38:36];
+  assign feed_valid  = feeding && (feed_atom < feed_natoms);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      feed_atom <= '0;
+      feed_comp <= '0;
+    end else if (service_end) begin
+      feed_atom <= '0;
+      feed_comp <= '0;
+    end else if (field_drop) begin
+      feed_atom <= scale_tag[4:2];
+      feed_comp <= scale_tag[1:0];
+    end else if (feed_valid) begin
+      feed_atom <= (feed_comp == 2'd2) ? feed_atom + 3'd1 : feed_atom;
+      feed_comp <= (feed_comp == 2'd2) ? 2'd0 : feed_comp + 2'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      scale <= '0;
+    end else if (state == IDLE) begin
+      scale <= inv_dt;
+    end
+  end
+
+  cab_field_scale #(
+    .DISP_W (DISP_W),
+    .FRAC   (INV_DT_FRAC)
+  ) u_field_scale (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .flush     (field_drop || service_end),
+    .in_valid  (feed_valid),
+    .in_tag    ({feed_atom, feed_comp}),
+    .in_end    (pos[96*feed_atom[1:0] + 32*feed_comp +: DISP_W]),
+    .in_start  (feed_start[DISP_ATOM*feed_atom[1:0] + DISP_W*feed_comp +: DISP_W]),
+    .inv_dt    (scale),
+    .out_valid (scale_valid),
+    .out_tag   (scale_tag),
+    .out_value (scale_value)
+  );
+
+  assign next_atom  = result_fire ? result_index + 3'd1 : result_index;
+  assign next_have  = result_fire ? 2'd0 : field_have;
+  assign field_take = scale_valid && (scale_tag == {next_atom, next_have});
+  assign field_drop = scale_valid && !field_take;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      field      <= '0;
+      field_have <= '0;
+    end else if (service_end) begin
+      field_have <= '0;
+    end else begin
+      field_have <= next_have + {1'b0, field_take};
+      // Each component is written through its own constant part-select. A
+      // select at 32 * tag becomes a negative-offset select in the Yosys
+      // netlist that the mutant check simulates, where y and z read as zero.
+      for (int c = 0; c < 3; c++) begin
+        if (field_take && (scale_tag[1:0] == 2'(c))) begin
+          field[32*c +: 32] <= scale_value;
+        end
+      end
+    end
+  end
+
   // Results
   logic [8:0] result_entry;
   logic [8:0] moved_entry;
 
   assign result_entry = entries[9*result_index[1:0] +: 9];
   assign moved_entry  = dest_entries[9*result_index[1:0] +: 9];
-  assign res_valid    = (state == SEND) && !results_sent;
-  assign res_data     = {96'd0, record[result_index[1:0]]};
+  assign res_valid    = (state == SEND) && !results_sent && (field_have == 2'd3);
+  assign res_data     = {field, record[result_index[1:0]]};
   assign res_tag      = (kind == KIND_MOVED) ? {dest[1:0], moved_entry} : {slice_id, result_entry};
   assign res_kind     = kind;
 
diff -ruN a/rtl/cab_slice.sv b/rtl/cab_slice.sv
--- a/rtl/cab_slice.sv
+++ b/rtl/cab_slice.sv
@@ -71,6 +71,12 @@
   localparam int CTX_W     = 177;
   localparam int FIN_DEPTH = 2;
 
+  // Velocity correction formats
+  // A net displacement is at most 255 iterations x 3 bonds x 2^20 LSB, below
+  // 2^30, so 31 bits hold it. INV_DT is unsigned with 16 fraction bits.
+  localparam int DISP_W      = 31;
+  localparam int INV_DT_FRAC = 16;
+
   // The chains are stitched after placement.
   assign scan_out = '0;
 
@@ -117,6 +123,7 @@
   logic [31:0]  y_lo;
   logic [31:0]  y_mid;
   logic [31:0]  y_hi;
+  logic [31:0]  inv_dt;
   logic [15:0]  count_clusters;
   logic [15:0]  count_capped;
   logic [15:0]  count_moves;
@@ -197,6 +204,7 @@
     .cfg_y_lo         (cfg_y_lo),
     .cfg_y_mid        (cfg_y_mid),
     .cfg_y_hi         (cfg_y_hi),
+    .cfg_inv_dt       (cfg_inv_dt),
     .slice_id         (slice_id),
     .cap              (cap),
     .tol              (tol),
@@ -207,6 +215,7 @@
     .y_lo             (y_lo),
     .y_mid            (y_mid),
     .y_hi             (y_hi),
+    .inv_dt           (inv_dt),
     .sts_clusters     (sts_clusters),
     .sts_capped       (sts_capped),
     .sts_moves        (sts_moves),
@@ -593,6 +602,7 @@
   // Engines
   logic [LANES-1:0]       fin_valid;
   logic [LANES*384-1:0]   fin_pos;
+  logic [LANES*12*DISP_W-1:0] fin_start;
   logic [LANES-1:0]       fin_capped;
   logic [LANES*CTX_W-1:0] fin_ctx;
   logic [LANES-1:0]       fin_credit;
@@ -601,7 +611,8 @@
   for (genvar l = 0; l < LANES; l++) begin : g_lane
     cab_engine #(
       .CTX_W     (CTX_W),
-      .FIN_DEPTH (FIN_DEPTH)
+      .FIN_DEPTH (FIN_DEPTH),
+      .DISP_W    (DISP_W)
     ) u_engine (
       .clk          (clk),
       .rst_n        (core_rst_n),
@@ -617,6 +628,7 @@
       .stage_ctx    (stage_ctx[CTX_W*l +: CTX_W]),
       .fin_valid    (fin_valid[l]),
       .fin_pos      (fin_pos[384*l +: 384]),
+      .fin_start    (fin_start[12*DISP_W*l +: 12*DISP_W]),
       .fin_capped   (fin_capped[l]),
       .fin_ctx      (fin_ctx[CTX_W*l +: CTX_W]),
       .fin_credit   (fin_credit[l]),
@@ -637,12 +649,15 @@
   logic         depart_done;
 
   cab_scatter #(
-    .LANES     (LANES),
-    .CTX_W     (CTX_W),
-    .FIN_DEPTH (FIN_DEPTH)
+    .LANES       (LANES),
+    .CTX_W       (CTX_W),
+    .FIN_DEPTH   (FIN_DEPTH),
+    .DISP_W      (DISP_W),
+    .INV_DT_FRAC (INV_DT_FRAC)
   ) u_scatter (
     .clk                 (clk),
     .rst_n               (core_rst_n),
+    .scan_en             (scan_en),
     .slice_id            (slice_id),
     .rehome_en           (rehome_en),
     .x_lo                (x_lo),
@@ -651,8 +666,10 @@
     .y_lo                (y_lo),
     .y_mid               (y_mid),
     .y_hi                (y_hi),
+    .inv_dt              (inv_dt),
     .fin_valid           (fin_valid),
     .fin_pos             (fin_pos),
+    .fin_start           (fin_start),
     .fin_capped          (fin_capped),
     .fin_ctx             (fin_ctx),
     .fin_credit          (fin_credit),
diff -ruN a/rtl/cab_slice_pins.sv b/rtl/cab_slice_pins.sv
--- a/rtl/cab_slice_pins.sv
+++ b/rtl/cab_slice_pins.sv
@@ -87,6 +87,7 @@
   input  logic [31:0]  cfg_y_lo,
   input  logic [31:0]  cfg_y_mid,
   input  logic [31:0]  cfg_y_hi,
+  input  logic [31:0]  cfg_inv_dt,
   output logic [1:0]   slice_id,
   output logic [7:0]   cap,
   output logic [15:0]  tol,
@@ -97,6 +98,7 @@
   output logic [31:0]  y_lo,
   output logic [31:0]  y_mid,
   output logic [31:0]  y_hi,
+  output logic [31:0]  inv_dt,
 
   // status
   output logic [15:0]  sts_clusters,
@@ -146,6 +148,7 @@
       y_lo         <= '0;
       y_mid        <= '0;
       y_hi         <= '0;
+      inv_dt       <= '0;
     end else begin
       dsp_valid    <= dsp_in_valid;
       dsp_kind     <= dsp_in_kind;
@@ -172,6 +175,7 @@
       y_lo         <= cfg_y_lo;
       y_mid        <= cfg_y_mid;
       y_hi         <= cfg_y_hi;
+      inv_dt       <= cfg_inv_dt;
     end
   end
 
diff -ruN a/rtl/cab_working_set.sv b/rtl/cab_working_set.sv
--- a/rtl/cab_working_set.sv
+++ b/rtl/cab_working_set.sv
@@ -3,9 +3,14 @@
 // accumulate adds a bond's two corrections into their slots in the cycle they
 // leave the lane, and a staged cluster overwrites its whole group in one cycle.
 // The result port shows a group's positions with that cycle's corrections added.
-module cab_working_set (
+// Every slot also keeps its atom's position as loaded, from which scatter forms
+// the net displacement and the velocity correction.
+module cab_working_set #(
+  parameter int DISP_W = 31
+) (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
 
   input  logic         load,
   input  logic [1:0]   load_group,
@@ -29,7 +34,8 @@
   input  logic [65:0]  acc_db,
 
   input  logic [1:0]   result_group,
-  output logic [383:0] result_pos
+  output logic [383:0] result_pos,
+  output logic [12*DISP_W-1:0] result_start
 );
 
   logic [15:0][95:0] cur;
@@ -148,4 +154,50 @@
     end
   end
 
+  // Start positions
+  // A slot keeps the low DISP_W bits of each component as loaded. The net
+  // displacement is the position's change since the load, and since it stays
+  // below 2^(DISP_W-1) in magnitude, the DISP_W-bit difference of the low bits
+  // is exact even where the 32-bit position wraps.
+  localparam int DISP_SLOT = 3 * DISP_W;
+
+  logic [15:0][DISP_SLOT-1:0] start;
+
+  // Start loads
+  // A group's start positions change only when a cluster is loaded into it,
+  // so each group has its own clock gate, open in reset too. The reset clears
+  // the load data once for all four groups, which saves a hold mux and a
+  // reset gate on every one of these flops.
+  logic [3:0]   group_clk;
+  logic [383:0] load_cur_clear;
+
+  assign load_cur_clear = rst_n ? load_cur : '0;
+
+  for (genvar g = 0; g < 4; g++) begin : g_group
+    logic [3:0][DISP_SLOT-1:0] group_start;
+
+    cab_clock_gate u_gate (
+      .clk         (clk),
+      .enable      ((load && load_group == 2'(g)) || !rst_n),
+      .test_enable (scan_en),
+      .gated_clk   (group_clk[g])
+    );
+
+    always_ff @(posedge group_clk[g]) begin
+      for (int i = 0; i < 4; i++) begin
+        for (int c = 0; c < 3; c++) begin
+          group_start[i][DISP_W*c +: DISP_W] <= load_cur_clear[96*i + 32*c +: DISP_W];
+        end
+      end
+    end
+
+    assign start[4*g +: 4] = group_start;
+  end
+
+  always_comb begin
+    for (int i = 0; i < 4; i++) begin
+      result_start[DISP_SLOT*i +: DISP_SLOT] = start[{result_group, i[1:0]}];
+    end
+  end
+
 endmodule
diff -ruN a/tb/cab_tb.sv b/tb/cab_tb.sv
--- a/tb/cab_tb.sv
+++ b/tb/cab_tb.sv
@@ -113,6 +113,7 @@
   // Run set-up
 
   string test_name;
+  string case_folder;
   real period_ns;
   longint max_cycles;
   int sweep_step;
@@ -138,6 +139,9 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
+    if (!$value$plusargs("cases=%s", case_folder)) begin
+      case_folder = "tests/cases";
+    end
     if (!$value$plusargs("period_ns=%f", period_ns)) begin
       period_ns = 0.952;
     end
@@ -261,6 +265,10 @@
   int pending_by_group [int];
   int check_mode = 1;
   int results_received = 0;
+  int fields_seen = 0;
+  int clamped_seen = 0;
+  bit unspecified_ids [int];
+  int unspecified_seen = 0;
   int quiet = 0;
   longint step_first [int];
   int step_clusters [int];
@@ -313,7 +321,12 @@
     int step;
     results_received++;
     if (value[223:128] != '0) begin
-      fail($sformatf("result field not zero: %s", describe(value)));
+      fields_seen++;
+    end
+    for (int c = 0; c < 3; c++) begin
+      if (value[128 + 32 * c +: 32] == 32'h7FFF_FFFF || value[128 + 32 * c +: 32] == 32'h8000_0000) begin
+        clamped_seen++;
+      end
     end
     if (quiet > 0) begin
       fail($sformatf("result while none may arrive: kind %0d tag %03h %s", kind, tag, describe(value)));
@@ -322,6 +335,10 @@
       return;
     end
     id = int'(value[119:96]);
+    if ((!exp_index_by_id.exists(id) || exp_index_by_id[id].size() == 0) && unspecified_ids.exists(id)) begin
+      unspecified_seen++;
+      return;
+    end
     if (!exp_index_by_id.exists(id) || exp_index_by_id[id].size() == 0) begin
       fail($sformatf("unexpected result: kind %0d tag %03h %s", kind, tag, describe(value)));
       return;
@@ -947,6 +964,10 @@
     end
     if (missing > 0) fail($sformatf("%0d expected results never arrived", missing));
     if (missing_packets > 0) fail($sformatf("%0d expected packets never left on rtr_out_", missing_packets));
+    $display("run %s: %0d results with a velocity field, %0d clamped components", test_name, fields_seen, clamped_seen);
+    if (unspecified_ids.num() > 0) begin
+      $display("run %s: %0d results of %0d atoms whose results are not specified", test_name, unspecified_seen, unspecified_ids.num());
+    end
     $display("run %s: %0d cycles, %0d results, %0d flits in, %0d flits out, %0d ring accesses, %0d force beats checked, %0d answers from the peer (%0d grants)", test_name, cycle, results_received, flits_sent, flits_received, ring_accesses, force_checked, peer_answers, peer_grants);
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -961,7 +982,7 @@
   // Stimulus player
 
   function automatic string case_file(input string name);
-    return $sformatf("tests/cases/%s/%s", test_name, name);
+    return $sformatf("%s/%s/%s", case_folder, test_name, name);
   endfunction
 
   task automatic load_cases();
@@ -972,6 +993,13 @@
     $readmemh(case_file("expected.hex"), expected);
     $readmemh(case_file("flits.hex"), flits_expected);
     while (exp_count < EXP_DEPTH && expected[exp_count][255:240] != 16'hFFFF) begin
+      // An atom of a descriptor that breaks the rules may give any results, or none.
+      if (expected[exp_count][239]) begin
+        unspecified_ids[int'(expected[exp_count][119:96])] = 1'b1;
+        exp_done[exp_count] = 1'b1;
+        exp_count++;
+        continue;
+      end
       exp_index_by_id[int'(expected[exp_count][119:96])].push_back(exp_count);
       exp_done[exp_count] = 1'b0;
       if (!pending_by_group.exists(int'(expected[exp_count][255:240]))) pending_by_group[int'(expected[exp_count][255:240])] = 0;
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -16,6 +16,9 @@
 
 CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
 UNIT = 1 << 16
+
+# INV_DT for a run that sets no other, 500.5 with 16 fraction bits
+INV_DT_DEFAULT = 0x01F48000
 HEADER = "// Generated by tests/gen_cases.py (python3 tests/gen_cases.py); do not edit"
 
 # Stimulus opcodes, shared with the testbench
@@ -136,6 +139,7 @@
         self.packet_mark = 0
         self.wildcard = False
         self.loose = set()
+        self.unspecified = set()
         self.packets = []
         self.peer_on = False
         self.peer_hold = False
@@ -158,7 +162,8 @@
             results = self.model.results[self.result_mark:]
             self.result_mark = len(self.model.results)
             for result in results:
-                self.expected.append((result, self.group, self.step, self.wildcard or result.atom_id in self.loose))
+                self.expected.append((result, self.group, self.step, self.wildcard or result.atom_id in self.loose,
+                                      result.atom_id in self.unspecified))
                 self.follow(result)
             packets = self.model.packets_out[self.packet_mark:]
             self.packet_mark = len(self.model.packets_out)
@@ -383,6 +388,8 @@
         self.topology_commands(commands, ctrl_after)
 
     def topology_commands(self, commands, ctrl_after=0):
+        if self.model.regs[m.REG_INV_DT] == 0:
+            self.ring_write(m.REG_INV_DT, INV_DT_DEFAULT)
         self.ring_write(m.REG_CTRL, 1 | (ctrl_after & 2))
         self.ring_sync()
         self.idle(16)
@@ -460,12 +467,13 @@
                 out.write(hexword(word, 576) + "\n")
         with open(os.path.join(folder, "expected.hex"), "w") as out:
             out.write(HEADER + "\n")
-            for result, group, step, wildcard in self.expected:
-                word = result.record
+            for result, group, step, wildcard, unspecified in self.expected:
+                word = result.record | (result.field << 128)
                 word |= result.tag << 224
                 word |= result.kind << 235
                 word |= int(result.last) << 237
                 word |= (1 if wildcard else 0) << 238
+                word |= (1 if unspecified else 0) << 239
                 word |= group << 240
                 word |= step << 256
                 out.write(hexword(word, 288) + "\n")
@@ -608,11 +616,13 @@
     case.step_beats()
     case.barrier()
 
-    # step 2: a tolerance above zero, with INV_DT and table writes during the step
+    # step 2: a tolerance above zero, with table writes during the step
+    # INV_DT changes only between steps, since which cluster takes a new value
+    # first is left open.
     case.ring_write(m.REG_TOL, 300)
-    case.ring_sync()
-    case.perturb()
     case.ring_write(m.REG_INV_DT, 0x00012345)
+    case.settle()
+    case.perturb()
     case.ring_write(m.REG_BTT_ADDR, 0xF0)
     case.ring_write(m.REG_BTT_LO, 0xDEADBEEF)
     case.ring_write(m.REG_BTT_HI, 0x0BADF00D)
@@ -626,15 +636,17 @@
     # step 3: cap change between steps, a larger tolerance
     case.ring_write(m.REG_CAP, 3)
     case.ring_write(m.REG_TOL, 2000)
-    case.ring_sync()
+    case.ring_write(m.REG_INV_DT, 0x000A0000)
+    case.settle()
     case.perturb(0.05)
     case.step_beats()
     case.barrier()
 
-    # step 4: cap 0 counts as 1
+    # step 4: cap 0 counts as 1, and the smallest INV_DT, whose fields round down
     case.ring_write(m.REG_CAP, 0)
     case.ring_write(m.REG_TOL, 0)
-    case.ring_sync()
+    case.ring_write(m.REG_INV_DT, 1)
+    case.settle()
     case.perturb()
     case.step_beats()
     case.barrier()
@@ -661,9 +673,152 @@
             case.step_beats()
             case.barrier()
     case.ring_sync()
+    velocity_limits(case)
+    broken_descriptors(case)
     case.write()
 
 
+def velocity_limits(case):
+    """Fields that clamp, displacements across the wrap of a position, and the cap of 255."""
+    rng = case.rng
+    case.load_btt()
+
+    # Hydrogens put far too close to their hub are pushed out by about half a
+    # length unit in the first iteration, and the largest INV_DT takes such a
+    # displacement past 32 bits, both ways.
+    case.clear_slices()
+    clusters = []
+    for slice_index in range(4):
+        for n, template in enumerate(["ch", "hydroxyl", "water", "amine", "methyl", "ch"]):
+            molecule = case.molecule(template, quadrant_centre(rng, slice_index))
+            hub = molecule.atoms[0].position
+            for atom in molecule.atoms[1:]:
+                atom.position = tuple(c + rng.choice([-1, 1]) * int(round(rng.uniform(0.05, 0.15) * UNIT)) for c in hub)
+            clusters.append((slice_index, 8 + n, [16 * n + i for i in range(len(molecule.atoms))], molecule))
+    case.ring_write(m.REG_CAP, 2)
+    case.ring_write(m.REG_TOL, 0)
+    case.ring_write(m.REG_INV_DT, 0xFFFFFFFF)
+    case.settle()
+    case.load_topology(clusters)
+    case.step_beats()
+    case.barrier()
+
+    # One iteration carries an atom just below the positive end across the
+    # wrap, and one just above the negative end the other way.
+    case.clear_slices()
+    clusters = []
+    for slice_index, edge in [(0, 0x7FFFFFFF), (1, -0x80000000), (2, 0x7FFFFFFF), (3, -0x80000000)]:
+        molecule = case.molecule("ch", (0, 0, 0))
+        inward = -1 if edge > 0 else 1
+        hydrogen = edge + inward * (1 << 14)
+        molecule.atoms[1].position = (hydrogen, 0, 0)
+        molecule.atoms[0].position = (hydrogen + inward * int(0.3 * UNIT), int(0.1 * UNIT), 0)
+        clusters.append((slice_index, 200, [300, 301], molecule))
+    case.ring_write(m.REG_CAP, 1)
+    case.ring_write(m.REG_INV_DT, 0x00010000)
+    case.settle()
+    case.load_topology(clusters)
+    case.step_beats()
+    case.barrier()
+
+    # The cap of 255 with a tolerance of zero, the most corrections a step has
+    case.clear_slices()
+    clusters = random_clusters(case, 2, ["methyl", "water"], in_quadrant=True)
+    case.ring_write(m.REG_CAP, 255)
+    case.ring_write(m.REG_INV_DT, 0x7FFFFFFF)
+    case.settle()
+    case.load_topology(clusters)
+    case.perturb(0.3)
+    case.step_beats()
+    case.barrier()
+
+
+def broken_commands(case, broken):
+    """Descriptor and bond writes of clusters whose natoms breaks the rules.
+
+    broken: list of (slice, descriptor index, entries, natoms, molecule or None). The
+    molecule's atoms are loaded at the entries, and their results are not specified.
+    """
+    commands = []
+    for slice_index, index, entries, natoms, molecule in broken:
+        nbonds = molecule.nbonds if molecule else 3
+        word = m.pack_descriptor(entries, nbonds) & ~(0x7 << 36)
+        commands.append(m.pack_command(0x01, slice_index, index, word | (natoms << 36)))
+        if molecule is None:
+            continue
+        for b, (pa, pb, type_index) in enumerate(molecule.bond_types):
+            commands.append(m.pack_command(0x02, slice_index, entries[b], (pb << 10) | (pa << 8) | type_index))
+        for atom, entry in zip(molecule.atoms, entries):
+            atom.place = (slice_index, entry)
+            case.places[atom.place] = atom
+            case.unspecified.add(atom.atom_id)
+    return commands
+
+
+def broken_descriptors(case):
+    """Descriptors with natoms 0 and 5 to 7 among valid clusters, whose results must all come."""
+    rng = case.rng
+    case.ring_write(m.REG_INV_DT, INV_DT_DEFAULT)
+
+    # Slice 0 alone: twelve three-atom clusters and one descriptor without
+    # atoms, whose entries name four unused entries and then are all zero.
+    for zero_entries in (None, [0, 0, 0, 0]):
+        case.clear_slices()
+        used = {0}
+        indices = rng.sample(range(256), 13)
+        clusters = []
+        for n in range(12):
+            molecule = case.molecule(rng.choice(["water", "amine"]), quadrant_centre(rng, 0))
+            clusters.append((0, indices[n], cluster_entries(rng, 3, used), molecule))
+        entries = zero_entries or cluster_entries(rng, 4, used)
+        case.load_btt()
+        case.ring_write(m.REG_CAP, 4)
+        case.ring_write(m.REG_TOL, 300)
+        case.settle()
+        case.load_topology(clusters)
+        case.topology_commands(broken_commands(case, [(0, indices[12], entries, 0, None)]))
+        for _ in range(4):
+            case.perturb()
+            case.step_beats()
+        case.barrier()
+
+    # Every slice: eight descriptors with natoms 5 to 7 over four loaded
+    # entries each, among sixteen valid clusters. Pass-on atoms fill the other
+    # entries, and then int_out_ holds results back, so that scatter's results
+    # are refused and their fields replayed.
+    case.clear_slices()
+    clusters = []
+    broken = []
+    for slice_index in range(4):
+        used = set()
+        indices = rng.sample(range(256), 24)
+        valid = [True] * 16 + [False] * 8
+        rng.shuffle(valid)
+        for index, is_valid in zip(indices, valid):
+            centre = quadrant_centre(rng, slice_index)
+            if is_valid:
+                molecule = case.molecule(rng.choice(["methyl", "water", "amine", "ch", "hydroxyl", "chain"]), centre)
+                clusters.append((slice_index, index, cluster_entries(rng, len(molecule.atoms), used), molecule))
+            else:
+                molecule = case.molecule(rng.choice(["methyl", "chain"]), centre)
+                broken.append((slice_index, index, cluster_entries(rng, 4, used), rng.choice([5, 6, 7]), molecule))
+    case.load_btt()
+    case.load_topology(clusters)
+    case.topology_commands(broken_commands(case, broken))
+    for slice_index in range(4):
+        case.fill_pass_on(slice_index, quadrant_centre(rng, slice_index))
+    for _ in range(4):
+        case.perturb()
+        case.step_beats()
+    case.barrier()
+    case.op(OP_READY_MODE, 1, 96)
+    for _ in range(2):
+        case.perturb()
+        case.step_beats()
+    case.barrier()
+    case.op(OP_READY_MODE, 0)
+
+
 def frame(header, address, data):
     value = header | (address << 8)
     for i in range(4):
@@ -1203,15 +1358,17 @@
     case.barrier()
 
     # ring reset alone during a ring write in mid-step: no result may change
+    # The cut write goes to X_MID, which no result reads while rehoming is
+    # off, because a new INV_DT would reach some of the step's clusters.
     case.ring_write(m.REG_INV_DT, 0x1111)
-    case.ring_sync()
+    case.settle()
     case.perturb()
     case.op(OP_RING_RESET, 4, 60)
-    case.op(OP_RING_WRITE, m.REG_INV_DT, 0x2222)
+    case.op(OP_RING_WRITE, m.REG_X_MID, 0x2222)
     case.step_beats()
     case.barrier()
     case.ring_sync()
-    case.ring_read(m.REG_INV_DT, alternative=0x2222)
+    case.ring_read(m.REG_X_MID, alternative=0x2222)
     case.ring_read(m.REG_CAP)
 
     # both resets together in mid-step: the ring side released first, then the core released first
