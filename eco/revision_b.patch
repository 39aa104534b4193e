Revision B of the slice RTL, a patch on revision A's rtl/ that applies with patch -p1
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
@@ -106,7 +108,9 @@
   logic [65:0]  out_da;
   logic [65:0]  out_db;
 
-  cab_working_set u_working_set (
+  cab_working_set #(
+    .DISP_W (DISP_W)
+  ) u_working_set (
     .clk          (lane_clk),
     .rst_n        (rst_n),
     .load         (turn_open),
@@ -128,7 +132,8 @@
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
+  input  logic [3:0]        in_tag,
+  input  logic [DISP_W-1:0] in_end,
+  input  logic [DISP_W-1:0] in_start,
+  input  logic [31:0]       inv_dt,
+
+  output logic              out_valid,
+  output logic [3:0]        out_tag,
+  output logic [31:0]       out_value
+);
+
+  localparam int PART_W = DISP_W + 17;
+  localparam int FULL_W = DISP_W + 33;
+
+  // Displacement
+  logic              disp_valid;
+  logic [3:0]        disp_tag;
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
+  logic [3:0]               part_tag;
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
@@ -4,11 +4,15 @@
 // turn: a cluster that stays home writes its references and sends its
 // results, and one that leaves is first granted a reservation, then sent as
 // results of kind moved or departed and as a packet, and then freed. The
-// engine gets its credit back once the cluster has left the buffer.
+// engine gets its credit back once the cluster has left the buffer. Each
+// result carries its atom's velocity correction, which one multiplier forms
+// a component at a time while the cluster is in service.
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
@@ -21,10 +25,12 @@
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
@@ -78,9 +84,11 @@
   localparam logic [1:0] KIND_HOME     = 2'd0;
   localparam logic [1:0] KIND_MOVED    = 2'd1;
   localparam logic [1:0] KIND_DEPARTED = 2'd2;
+  localparam int          DISP_ATOM     = 3 * DISP_W;
 
   // Result buffers
   logic [383:0]     buf_pos    [LANES][FIN_DEPTH];
+  logic [4*DISP_ATOM-1:0] buf_start [LANES][FIN_DEPTH];
   logic [CTX_W-1:0] buf_ctx    [LANES][FIN_DEPTH];
   logic             buf_capped [LANES][FIN_DEPTH];
   logic [SLOT_W-1:0] write_slot [LANES];
@@ -101,6 +109,7 @@
       if (!rst_n) begin
         for (int s = 0; s < FIN_DEPTH; s++) begin
           buf_pos[l][s]    <= '0;
+          buf_start[l][s]  <= '0;
           buf_ctx[l][s]    <= '0;
           buf_capped[l][s] <= 1'b0;
         end
@@ -110,6 +119,7 @@
       end else begin
         if (fin_valid[l]) begin
           buf_pos[l][write_slot[l]]    <= fin_pos[384*l +: 384];
+          buf_start[l][write_slot[l]]  <= fin_start[4*DISP_ATOM*l +: 4*DISP_ATOM];
           buf_ctx[l][write_slot[l]]    <= fin_ctx[CTX_W*l +: CTX_W];
           buf_capped[l][write_slot[l]] <= fin_capped[l];
           write_slot[l] <= (32'(write_slot[l]) == FIN_DEPTH - 1) ? '0 : write_slot[l] + 1'b1;
@@ -269,14 +279,103 @@
     end
   end
 
+  // Velocity correction fields
+  // The cluster's components enter the multiplier one a cycle, atom by atom,
+  // from the cycle in which scatter takes the cluster, and one field register
+  // collects the atom whose result is next. A component that comes out while
+  // that result is still refused is dropped, and the multiplier is flushed and
+  // fed again from that component, so no other field is held. INV_DT is taken
+  // once a cluster, so that every component of the cluster uses one value.
+  logic [LANE_W-1:0]      feed_lane;
+  logic [383:0]           feed_pos;
+  logic [4*DISP_ATOM-1:0] feed_start;
+  logic [2:0]             feed_atom;
+  logic [1:0]             feed_comp;
+  logic                   feed_valid;
+  logic [31:0]            scale;
+  logic                   scale_valid;
+  logic [3:0]             scale_tag;
+  logic [31:0]            scale_value;
+  logic [1:0]             next_atom;
+  logic [1:0]             next_have;
+  logic                   field_take;
+  logic                   field_drop;
+  logic [1:0]             field_have;
+  logic [95:0]            field;
+
+  assign feed_lane  = (state == IDLE) ? lane_next : lane;
+  assign feed_pos   = buf_pos[feed_lane][read_slot[feed_lane]];
+  assign feed_start = buf_start[feed_lane][read_slot[feed_lane]];
+  assign feed_valid = (state == IDLE) ? lane_found : (feed_atom < natoms);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      feed_atom <= '0;
+      feed_comp <= '0;
+    end else if (done) begin
+      feed_atom <= '0;
+      feed_comp <= '0;
+    end else if (field_drop) begin
+      feed_atom <= {1'b0, scale_tag[3:2]};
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
+    .flush     (field_drop),
+    .in_valid  (feed_valid),
+    .in_tag    ({feed_atom[1:0], feed_comp}),
+    .in_end    (feed_pos[96*feed_atom[1:0] + 32*feed_comp +: DISP_W]),
+    .in_start  (feed_start[DISP_ATOM*feed_atom[1:0] + DISP_W*feed_comp +: DISP_W]),
+    .inv_dt    (scale),
+    .out_valid (scale_valid),
+    .out_tag   (scale_tag),
+    .out_value (scale_value)
+  );
+
+  assign next_atom  = result_fire ? result_index[1:0] + 2'd1 : result_index[1:0];
+  assign next_have  = result_fire ? 2'd0 : field_have;
+  assign field_take = scale_valid && (scale_tag == {next_atom, next_have});
+  assign field_drop = scale_valid && !field_take;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      field      <= '0;
+      field_have <= '0;
+    end else if (done) begin
+      field_have <= '0;
+    end else begin
+      field_have <= next_have + {1'b0, field_take};
+      if (field_take) begin
+        field[32*scale_tag[1:0] +: 32] <= scale_value;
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
@@ -591,6 +600,7 @@
   // Engines
   logic [LANES-1:0]       fin_valid;
   logic [LANES*384-1:0]   fin_pos;
+  logic [LANES*12*DISP_W-1:0] fin_start;
   logic [LANES-1:0]       fin_capped;
   logic [LANES*CTX_W-1:0] fin_ctx;
   logic [LANES-1:0]       fin_credit;
@@ -599,7 +609,8 @@
   for (genvar l = 0; l < LANES; l++) begin : g_lane
     cab_engine #(
       .CTX_W     (CTX_W),
-      .FIN_DEPTH (FIN_DEPTH)
+      .FIN_DEPTH (FIN_DEPTH),
+      .DISP_W    (DISP_W)
     ) u_engine (
       .clk          (clk),
       .rst_n        (core_rst_n),
@@ -615,6 +626,7 @@
       .stage_ctx    (stage_ctx[CTX_W*l +: CTX_W]),
       .fin_valid    (fin_valid[l]),
       .fin_pos      (fin_pos[384*l +: 384]),
+      .fin_start    (fin_start[12*DISP_W*l +: 12*DISP_W]),
       .fin_capped   (fin_capped[l]),
       .fin_ctx      (fin_ctx[CTX_W*l +: CTX_W]),
       .fin_credit   (fin_credit[l]),
@@ -635,9 +647,11 @@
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
@@ -649,8 +663,10 @@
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
@@ -3,7 +3,11 @@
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
 
@@ -29,7 +33,8 @@
   input  logic [65:0]  acc_db,
 
   input  logic [1:0]   result_group,
-  output logic [383:0] result_pos
+  output logic [383:0] result_pos,
+  output logic [12*DISP_W-1:0] result_start
 );
 
   logic [15:0][95:0] cur;
@@ -148,4 +153,33 @@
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
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      start <= '0;
+    end else if (load) begin
+      for (int s = 0; s < 16; s++) begin
+        if (s[3:2] == load_group) begin
+          for (int c = 0; c < 3; c++) begin
+            start[s][DISP_W*c +: DISP_W] <= load_cur[96*s[1:0] + 32*c +: DISP_W];
+          end
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    for (int i = 0; i < 4; i++) begin
+      result_start[DISP_SLOT*i +: DISP_SLOT] = start[{result_group, i[1:0]}];
+    end
+  end
+
 endmodule
