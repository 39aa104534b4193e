// Convergence of one lane: the last-iteration decision and the result credits.
// Each group gathers the tolerance tests of its bonds over an iteration, and in
// cycle 8 of its window count we decide whether the iteration is the last. A last
// iteration takes a result credit or, with none left, is marked to be dropped and
// run again, so its iteration number stays.
module cab_convergence #(
  parameter int FIN_DEPTH = 2
) (
  input  logic       clk,
  input  logic       free_clk,
  input  logic       rst_n,
  input  logic [7:0] cfg_cap,

  input  logic       pass_valid,
  input  logic [1:0] pass_group,
  input  logic [1:0] pass_bond,
  input  logic       pass,

  input  logic       decide_ahead,
  input  logic       turn_now,
  input  logic [1:0] turn_group,
  input  logic [1:0] decide_group,
  input  logic [3:0] group_valid,
  input  logic       take,
  input  logic       fin_credit,

  output logic [3:0] finish,
  output logic [3:0] drop,
  output logic [3:0] capped
);

  localparam int CREDIT_W = $clog2(FIN_DEPTH + 1);

  logic [3:0]          fail;
  logic [3:0][7:0]     iteration;
  logic [CREDIT_W-1:0] credits;

  // Tolerance over the iteration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (pass_valid) begin
      fail[pass_group] <= !pass || (pass_bond != 2'd0 && fail[pass_group]);
    end
  end

  // Decision
  // Every input of the decision is final one cycle early (the last tolerance
  // result arrives in cycle 6), so we register them in cycle 7 and keep the
  // credit count and the group flags short.
  logic [7:0] cap;
  logic       decide_live;
  logic       decide_last;
  logic       decide_fail;
  logic [7:0] decide_count;
  logic       credit_ok;
  logic       credit_take;

  assign cap = (cfg_cap == 8'd0) ? 8'd1 : cfg_cap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_live  <= 1'b0;
      decide_last  <= 1'b0;
      decide_fail  <= 1'b0;
      decide_count <= '0;
    end else begin
      decide_live  <= decide_ahead && group_valid[decide_group];
      decide_last  <= !fail[decide_group] || iteration[decide_group] >= cap;
      decide_fail  <= fail[decide_group];
      decide_count <= iteration[decide_group] + 8'd1;
    end
  end

  assign credit_ok   = (credits != '0);
  assign credit_take = decide_live && decide_last && credit_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish    <= '0;
      drop      <= '0;
      capped    <= '0;
      iteration <= '0;
    end else begin
      if (decide_live) begin
        finish[decide_group] <= decide_last && credit_ok;
        drop[decide_group]   <= decide_last && !credit_ok;
        capped[decide_group] <= decide_fail;
        if (!decide_last) begin
          iteration[decide_group] <= decide_count;
        end
      end
      if (turn_now) begin
        finish[turn_group] <= 1'b0;
      end
      if (take) begin
        iteration[turn_group] <= 8'd1;
      end
    end
  end

  // The credit count runs on the free clock to see every returned credit. It
  // only takes a credit when a group holds a cluster, and the lane clock runs then.
  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(FIN_DEPTH);
    end else begin
      credits <= credits + CREDIT_W'(fin_credit) - CREDIT_W'(credit_take);
    end
  end

endmodule
