// Reciprocal of the bond projection, stages S5 and S6
//
// S5 normalises dot to a 16-bit mantissa m with its leading one at bit 15 and
// looks up the seeds y0 and q0 from the eight bits below the leading one. S6
// takes one Newton step, so that y1 / 2^(15+L) approximates 1/dot with
// L = 39 - lead_zeros. A dot at or below zero gives y1 = 0, which zeroes both
// gains further down.
module cab_lane_recip (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [41:0] dot,
  output logic [5:0]         lead_zeros,
  output logic [15:0]        y1
);

  // S5 normalise
  logic [39:0] norm_32;
  logic [39:0] norm_16;
  logic [39:0] norm_8;
  logic [39:0] norm_4;
  logic [39:0] norm_2;
  logic [39:0] norm_1;
  logic [5:0]  zeros;
  logic        positive;

  assign zeros[5] = (dot[39:8] == '0);
  assign norm_32 = zeros[5] ? {dot[7:0], 32'b0} : dot[39:0];
  assign zeros[4] = (norm_32[39:24] == '0);
  assign norm_16 = zeros[4] ? {norm_32[23:0], 16'b0} : norm_32;
  assign zeros[3] = (norm_16[39:32] == '0);
  assign norm_8 = zeros[3] ? {norm_16[31:0], 8'b0} : norm_16;
  assign zeros[2] = (norm_8[39:36] == '0);
  assign norm_4 = zeros[2] ? {norm_8[35:0], 4'b0} : norm_8;
  assign zeros[1] = (norm_4[39:38] == '0);
  assign norm_2 = zeros[1] ? {norm_4[37:0], 2'b0} : norm_4;
  assign zeros[0] = !norm_2[39];
  assign norm_1 = zeros[0] ? {norm_2[38:0], 1'b0} : norm_2;

  assign positive = !dot[41] && (dot[40:0] != '0);

  // S5 seed table
  logic [15:0] seed_y0;
  logic [15:0] seed_q0;

  cab_lane_recip_table u_table (
    .index (norm_1[38:31]),
    .y0    (seed_y0),
    .q0    (seed_q0)
  );

  logic [15:0] m_s5;
  logic [15:0] y0_s5;
  logic [15:0] q0_s5;
  logic        positive_s5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_s5        <= '0;
      y0_s5       <= '0;
      q0_s5       <= '0;
      lead_zeros  <= '0;
      positive_s5 <= 1'b0;
    end else begin
      m_s5        <= norm_1[39:24];
      y0_s5       <= seed_y0;
      q0_s5       <= seed_q0;
      lead_zeros  <= zeros;
      positive_s5 <= positive;
    end
  end

  // S6 Newton step
  logic [31:0] m_q0;
  logic [17:0] newton;
  logic [15:0] y1_clamped;

  assign m_q0 = m_s5 * q0_s5;
  assign newton = {1'b0, y0_s5, 1'b0} - {1'b0, m_q0[31:15]};

  // The clamp at 65535 never acts, since y1 stays within 16385 to 32768 for
  // every mantissa. It is kept as a mask rather than a branch, so that no
  // unreachable arm is left for coverage.
  assign y1_clamped = newton[15:0] | {16{newton[16]}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y1 <= '0;
    end else begin
      y1 <= positive_s5 ? y1_clamped : 16'd0;
    end
  end

endmodule
