// Pseudo-random shift through every scan chain, compared at the far end
module scan_shift_check (
  input  logic                          clk,
  output logic [scan_chains::COUNT-1:0] scan_in,
  input  logic [scan_chains::COUNT-1:0] scan_out,
  output logic                          done
);

  import scan_chains::*;

  // Every bit of the first LONGEST cycles leaves even the longest chain.
  localparam int CYCLES = 2 * LONGEST + 16;

  logic [COUNT-1:0] sent [CYCLES];
  logic [63:0]      state;
  logic [COUNT-1:0] expected;
  longint           checked;
  int               errors;

  initial begin
    scan_in = '0;
    done = 1'b0;
    state = 64'h9e37_79b9_7f4a_7c15;
    checked = 0;
    errors = 0;

    // Inputs change and outputs are sampled at the falling edge, half a
    // period away from every capture.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // Compare
      for (int chain = 0; chain < COUNT; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          expected[chain] = sent[cycle - LENGTH[chain]][chain] ^ INVERT[chain];
          checked++;
          if (scan_out[chain] !== expected[chain]) begin
            errors++;
            if (errors <= 10) begin
              $display("SCAN MISMATCH chain %0d cycle %0d: got %b, expected %b",
                       chain, cycle, scan_out[chain], expected[chain]);
            end
          end
        end
      end

      // Next pattern bits
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      sent[cycle] = state[COUNT-1:0];
      scan_in = state[COUNT-1:0];
    end

    if (errors != 0) begin
      $error("SCAN FAIL: %0d of %0d bits wrong", errors, checked);
    end else begin
      $display("SCAN PASS: %0d bits on %0d chains of up to %0d flops", checked, COUNT, LONGEST);
    end
    done = 1'b1;
  end

endmodule
