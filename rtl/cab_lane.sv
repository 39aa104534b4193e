// Bond correction pipeline of one lane, stages S2 to S9 of the iteration loop
//
// A bond enters with the current and reference positions of its two atoms and
// leaves with the tolerance result three cycles later and the two atoms'
// corrections eight cycles later. The lane has no stall and no feedback, so a
// bond may enter in every cycle. To fit the clock, the wide products are split
// into two partial products that the next stage adds up, and the shift to the
// gains is split into a fine part before the scale product and a coarse part
// after it.
module cab_lane #(
  parameter int TAG_W = 16
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [95:0]      in_pa,
  input  logic [95:0]      in_pb,
  input  logic [95:0]      in_qa,
  input  logic [95:0]      in_qb,
  input  logic [35:0]      in_d2,
  input  logic [11:0]      in_wa,
  input  logic [11:0]      in_wb,
  input  logic [15:0]      in_tol,

  output logic             pass_valid,
  output logic [TAG_W-1:0] pass_tag,
  output logic             pass,

  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [65:0]      out_da,
  output logic [65:0]      out_db
);

  // Valid and tag pipeline
  logic             valid_s [2:9];
  logic [TAG_W-1:0] tag_s   [2:9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 2; stage <= 9; stage++) begin
        valid_s[stage] <= 1'b0;
        tag_s[stage]   <= '0;
      end
    end else begin
      valid_s[2] <= in_valid;
      tag_s[2]   <= in_tag;
      for (int stage = 3; stage <= 9; stage++) begin
        valid_s[stage] <= valid_s[stage-1];
        tag_s[stage]   <= tag_s[stage-1];
      end
    end
  end

  assign pass_valid = valid_s[4];
  assign pass_tag   = tag_s[4];
  assign out_valid  = valid_s[9];
  assign out_tag    = tag_s[9];

  // S2 differences
  logic signed [32:0] s_wide [3];
  logic signed [32:0] r_wide [3];
  logic signed [19:0] s_sat  [3];
  logic signed [19:0] r_sat  [3];

  for (genvar c = 0; c < 3; c++) begin : g_diff
    assign s_wide[c] = $signed({in_pa[32*c+31], in_pa[32*c +: 32]}) - $signed({in_pb[32*c+31], in_pb[32*c +: 32]});
    assign r_wide[c] = $signed({in_qa[32*c+31], in_qa[32*c +: 32]}) - $signed({in_qb[32*c+31], in_qb[32*c +: 32]});
    assign s_sat[c] = sat20(s_wide[c]);
    assign r_sat[c] = sat20(r_wide[c]);
  end

  logic signed [19:0] s_s2 [3];
  logic signed [19:0] r_s2 [3];
  logic [35:0]        d2_s2;
  logic [15:0]        tol_s2;
  logic [11:0]        wa_s2;
  logic [11:0]        wb_s2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        s_s2[c] <= '0;
        r_s2[c] <= '0;
      end
      d2_s2  <= '0;
      tol_s2 <= '0;
      wa_s2  <= '0;
      wb_s2  <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        s_s2[c] <= s_sat[c];
        r_s2[c] <= r_sat[c];
      end
      d2_s2  <= in_d2;
      tol_s2 <= in_tol;
      wa_s2  <= in_wa;
      wb_s2  <= in_wb;
    end
  end

  // S3 partial squares and projections
  // s is split into a signed upper half and an unsigned lower half of ten bits.
  logic signed [9:0]  s_high      [3];
  logic signed [10:0] s_low       [3];
  logic signed [29:0] square_high [3];
  logic signed [30:0] square_low  [3];
  logic signed [29:0] proj_high   [3];
  logic signed [30:0] proj_low    [3];
  logic [43:0]        d2_tol_low;
  logic [43:0]        d2_tol_high;

  for (genvar c = 0; c < 3; c++) begin : g_partial
    assign s_high[c] = s_s2[c][19:10];
    assign s_low[c] = $signed({1'b0, s_s2[c][9:0]});
    assign square_high[c] = s_s2[c] * s_high[c];
    assign square_low[c] = s_s2[c] * s_low[c];
    assign proj_high[c] = r_s2[c] * s_high[c];
    assign proj_low[c] = r_s2[c] * s_low[c];
  end

  assign d2_tol_low  = d2_s2 * tol_s2[7:0];
  assign d2_tol_high = d2_s2 * tol_s2[15:8];

  logic signed [29:0] square_high_s3 [3];
  logic signed [30:0] square_low_s3  [3];
  logic signed [29:0] proj_high_s3   [3];
  logic signed [30:0] proj_low_s3    [3];
  logic signed [19:0] r_s3           [3];
  logic [35:0]        d2_s3;
  logic [43:0]        d2_tol_low_s3;
  logic [43:0]        d2_tol_high_s3;
  logic [11:0]        wa_s3;
  logic [11:0]        wb_s3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        square_high_s3[c] <= '0;
        square_low_s3[c]  <= '0;
        proj_high_s3[c]   <= '0;
        proj_low_s3[c]    <= '0;
        r_s3[c]           <= '0;
      end
      d2_s3          <= '0;
      d2_tol_low_s3  <= '0;
      d2_tol_high_s3 <= '0;
      wa_s3          <= '0;
      wb_s3          <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        square_high_s3[c] <= square_high[c];
        square_low_s3[c]  <= square_low[c];
        proj_high_s3[c]   <= proj_high[c];
        proj_low_s3[c]    <= proj_low[c];
        r_s3[c]           <= r_s2[c];
      end
      d2_s3          <= d2_s2;
      d2_tol_low_s3  <= d2_tol_low;
      d2_tol_high_s3 <= d2_tol_high;
      wa_s3          <= wa_s2;
      wb_s3          <= wb_s2;
    end
  end

  // S4 sums, error and tolerance test
  logic signed [42:0] s2;
  logic signed [42:0] e;
  logic signed [42:0] dot;
  logic signed [59:0] bound_minus_e;
  logic signed [59:0] bound_plus_e;

  assign s2 = (square_high_s3[0] <<< 10) + square_low_s3[0]
            + (square_high_s3[1] <<< 10) + square_low_s3[1]
            + (square_high_s3[2] <<< 10) + square_low_s3[2];
  assign e = $signed({7'b0, d2_s3}) - s2;
  assign dot = (proj_high_s3[0] <<< 10) + proj_low_s3[0]
             + (proj_high_s3[1] <<< 10) + proj_low_s3[1]
             + (proj_high_s3[2] <<< 10) + proj_low_s3[2];

  // Since e is an integer, |e| <= (d2 * tol) >> 16 holds exactly when neither
  // d2 * tol - e * 2^16 nor d2 * tol + e * 2^16 is negative. We take the two
  // signs straight from the partial products, so neither the product nor |e|
  // is formed first.
  assign bound_minus_e = $signed({8'b0, d2_tol_high_s3, 8'b0}) + $signed({16'b0, d2_tol_low_s3})
                       - $signed({e, 16'b0});
  assign bound_plus_e  = $signed({8'b0, d2_tol_high_s3, 8'b0}) + $signed({16'b0, d2_tol_low_s3})
                       + $signed({e, 16'b0});

  logic               pass_s4;
  logic signed [41:0] e_s4;
  logic signed [41:0] dot_s4;
  logic signed [19:0] r_s4 [3];
  logic [11:0]        wa_s4;
  logic [11:0]        wb_s4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_s4 <= 1'b0;
      e_s4    <= '0;
      dot_s4  <= '0;
      for (int c = 0; c < 3; c++) begin
        r_s4[c] <= '0;
      end
      wa_s4 <= '0;
      wb_s4 <= '0;
    end else begin
      pass_s4 <= !bound_minus_e[59] && !bound_plus_e[59];
      e_s4    <= e[41:0];
      dot_s4  <= dot[41:0];
      for (int c = 0; c < 3; c++) begin
        r_s4[c] <= r_s3[c];
      end
      wa_s4 <= wa_s3;
      wb_s4 <= wb_s3;
    end
  end

  assign pass = pass_s4;

  // S5 and S6 reciprocal
  logic [5:0]  lead_zeros_s5;
  logic [15:0] y1_s6;

  cab_lane_recip u_recip (
    .clk        (clk),
    .rst_n      (rst_n),
    .dot        (dot_s4),
    .lead_zeros (lead_zeros_s5),
    .y1         (y1_s6)
  );

  // S5 weighted error
  // The product takes the low word of e, and the result is replaced after
  // the product where e is out of the 32-bit range. The saturated products
  // ((2^31 - 1) * w) >>> 12 and (-2^31 * w) >>> 12 are w * 2^19 - 1 for w > 0
  // and -w * 2^19, so saturation costs a multiplexer and not a stage.
  logic               e_over;
  logic               e_under;
  logic signed [43:0] e_wa;
  logic signed [43:0] e_wb;
  logic signed [31:0] ewa;
  logic signed [31:0] ewb;

  assign e_over  = !e_s4[41] && (e_s4[40:31] != '0);
  assign e_under = e_s4[41] && (e_s4[40:31] != '1);
  assign e_wa = $signed(e_s4[31:0]) * $signed({1'b0, wa_s4});
  assign e_wb = $signed(e_s4[31:0]) * $signed({1'b0, wb_s4});

  always_comb begin
    if (e_over) begin
      ewa = {1'b0, wa_s4, 19'b0} - 32'(wa_s4 != '0);
      ewb = {1'b0, wb_s4, 19'b0} - 32'(wb_s4 != '0);
    end else if (e_under) begin
      ewa = -$signed({1'b0, wa_s4, 19'b0});
      ewb = -$signed({1'b0, wb_s4, 19'b0});
    end else begin
      ewa = e_wa[43:12];
      ewb = e_wb[43:12];
    end
  end

  logic signed [31:0] ewa_s5;
  logic signed [31:0] ewb_s5;
  logic signed [19:0] r_s5 [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ewa_s5 <= '0;
      ewb_s5 <= '0;
      for (int c = 0; c < 3; c++) begin
        r_s5[c] <= '0;
      end
    end else begin
      ewa_s5 <= ewa;
      ewb_s5 <= ewb;
      for (int c = 0; c < 3; c++) begin
        r_s5[c] <= r_s4[c];
      end
    end
  end

  // S6 fine shift
  // With L = 39 - lead_zeros, (P << 7) >>> L covers both cases of the gain
  // shift (right by L-7, left by 7-L). It is split into a left shift of the
  // weighted error by lead_zeros[2:0] here and an arithmetic right shift of
  // the scale by 32 - 8 * lead_zeros[5:3] in S8, which gives the same value.
  logic signed [38:0] ewa_fine_s6;
  logic signed [38:0] ewb_fine_s6;
  logic [2:0]         coarse_s6;
  logic signed [19:0] r_s6 [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ewa_fine_s6 <= '0;
      ewb_fine_s6 <= '0;
      coarse_s6   <= '0;
      for (int c = 0; c < 3; c++) begin
        r_s6[c] <= '0;
      end
    end else begin
      ewa_fine_s6 <= $signed({{7{ewa_s5[31]}}, ewa_s5}) <<< lead_zeros_s5[2:0];
      ewb_fine_s6 <= $signed({{7{ewb_s5[31]}}, ewb_s5}) <<< lead_zeros_s5[2:0];
      coarse_s6   <= lead_zeros_s5[5:3];
      for (int c = 0; c < 3; c++) begin
        r_s6[c] <= r_s5[c];
      end
    end
  end

  // S7 partial scale products
  logic signed [8:0]  y1_high;
  logic signed [8:0]  y1_low;
  logic signed [46:0] scale_a_high_s7;
  logic signed [46:0] scale_a_low_s7;
  logic signed [46:0] scale_b_high_s7;
  logic signed [46:0] scale_b_low_s7;
  logic [2:0]         coarse_s7;
  logic signed [19:0] r_s7 [3];

  assign y1_high = $signed({1'b0, y1_s6[15:8]});
  assign y1_low  = $signed({1'b0, y1_s6[7:0]});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_a_high_s7 <= '0;
      scale_a_low_s7  <= '0;
      scale_b_high_s7 <= '0;
      scale_b_low_s7  <= '0;
      coarse_s7       <= '0;
      for (int c = 0; c < 3; c++) begin
        r_s7[c] <= '0;
      end
    end else begin
      scale_a_high_s7 <= ewa_fine_s6 * y1_high;
      scale_a_low_s7  <= ewa_fine_s6 * y1_low;
      scale_b_high_s7 <= ewb_fine_s6 * y1_high;
      scale_b_low_s7  <= ewb_fine_s6 * y1_low;
      coarse_s7       <= coarse_s6;
      for (int c = 0; c < 3; c++) begin
        r_s7[c] <= r_s6[c];
      end
    end
  end

  // S8 gains
  logic signed [54:0] scale_a;
  logic signed [54:0] scale_b;
  logic signed [20:0] r_neg [3];

  assign scale_a = (scale_a_high_s7 <<< 8) + scale_a_low_s7;
  assign scale_b = (scale_b_high_s7 <<< 8) + scale_b_low_s7;

  for (genvar c = 0; c < 3; c++) begin : g_negate
    assign r_neg[c] = -$signed({r_s7[c][19], r_s7[c]});
  end

  logic signed [23:0] ka_s8;
  logic signed [23:0] kb_s8;
  logic signed [19:0] r_s8     [3];
  logic signed [20:0] r_neg_s8 [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ka_s8 <= '0;
      kb_s8 <= '0;
      for (int c = 0; c < 3; c++) begin
        r_s8[c]     <= '0;
        r_neg_s8[c] <= '0;
      end
    end else begin
      ka_s8 <= gain(scale_a, coarse_s7);
      kb_s8 <= gain(scale_b, coarse_s7);
      for (int c = 0; c < 3; c++) begin
        r_s8[c]     <= r_s7[c];
        r_neg_s8[c] <= r_neg[c];
      end
    end
  end

  // S9 corrections
  // db = -((kb * r) >>> 22) is formed as (kb * -r + 2^22 - 1) >>> 22, the same
  // value, so that no negation follows the product.
  logic signed [43:0] da_full [3];
  logic signed [44:0] db_full [3];

  for (genvar c = 0; c < 3; c++) begin : g_correct
    assign da_full[c] = ka_s8 * r_s8[c];
    assign db_full[c] = kb_s8 * r_neg_s8[c] + 45'sd4194303;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_da <= '0;
      out_db <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        out_da[22*c +: 22] <= da_full[c][43:22];
        out_db[22*c +: 22] <= db_full[c][43:22];
      end
    end
  end

  // Saturation and the coarse gain shift
  function automatic logic signed [19:0] sat20(input logic signed [32:0] value);
    if (value > 33'sd524287) begin
      return 20'sd524287;
    end
    if (value < -33'sd524288) begin
      return -20'sd524288;
    end
    return value[19:0];
  endfunction

  function automatic logic signed [23:0] gain(input logic signed [54:0] scale, input logic [2:0] coarse);
    logic signed [54:0] shifted;
    case (coarse)
      3'd0:    shifted = scale >>> 32;
      3'd1:    shifted = scale >>> 24;
      3'd2:    shifted = scale >>> 16;
      3'd3:    shifted = scale >>> 8;
      default: shifted = scale;
    endcase
    if (shifted > 55'sd8388607) begin
      return 24'sd8388607;
    end
    if (shifted < -55'sd8388608) begin
      return -24'sd8388608;
    end
    return shifted[23:0];
  endfunction

endmodule
