// Shift test of the top's final netlist, with stand-ins for the slices
`timescale 1ns/1ps
module scan_top_tb;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [39:0] scan_in;
  logic [39:0] scan_out;
  logic        done;

  // Shift mode: both clocks at 10 ns
  // The ring clock trails by 2 ns, so the lockup latch between the domains
  // is exercised.
  always #5 clk = ~clk;
  initial begin
    #2;
    forever #5 ring_clk = ~ring_clk;
  end

  cab dut (
    .clk             (clk),
    .rst_n           (1'b0),
    .int_in_valid    (1'b0),
    .int_in_data     (512'd0),
    .int_in_ready    (),
    .int_out_valid   (),
    .int_out_data    (),
    .int_out_ready   (1'b0),
    .rtr_in_valid    (1'b0),
    .rtr_in_last     (1'b0),
    .rtr_in_data     (256'd0),
    .rtr_in_credit   (),
    .rtr_in_up       (1'b0),
    .rtr_out_valid   (),
    .rtr_out_last    (),
    .rtr_out_data    (),
    .rtr_out_credit  (1'b0),
    .rtr_out_up      (),
    .force_in_valid  (1'b0),
    .force_in_data   (512'd0),
    .force_out_valid (),
    .force_out_data  (),
    .ring_clk        (ring_clk),
    .ring_rst_n      (1'b0),
    .ring_in         (8'd0),
    .ring_out        (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  scan_shift_check u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

  initial begin
    wait (done);
    $finish;
  end

endmodule
