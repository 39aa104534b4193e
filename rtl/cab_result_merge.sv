// Result merge: four res_out_ receivers feeding the int_out_ stage.
// Each slice's results land in a small buffer that returns credits once the
// top is out of reset. Every beat takes the first waiting buffer in
// round-robin order as result 0 and the next waiting one as result 1, so two
// slices share a beat whenever two have results.
module cab_result_merge #(
  parameter int DEPTH = 4
) (
  input  logic           clk,
  input  logic           rst_n,

  input  logic [3:0]     res_valid,
  input  logic [895:0]   res_data,
  input  logic [43:0]    res_tag,
  input  logic [7:0]     res_kind,
  output logic [3:0]     res_credit,

  output logic           out_valid,
  input  logic           out_ready,
  output logic [511:0]   out_data
);

  localparam int ENTRY  = 237;
  localparam int PTR    = $clog2(DEPTH);
  localparam int COUNT  = $clog2(DEPTH + 1);

  logic [ENTRY-1:0] buffer      [4][DEPTH];
  logic [PTR-1:0]   write_ptr   [4];
  logic [PTR-1:0]   read_ptr    [4];
  logic [COUNT-1:0] fill        [4];
  logic [COUNT-1:0] owed        [4];
  logic [ENTRY-1:0] head        [4];
  logic [3:0]       head_valid;
  logic [3:0]       pop;
  logic [3:0]       send_credit;

  logic [1:0]       turn;
  logic [3:0]       first_select;
  logic [3:0]       second_select;
  logic             first_found;
  logic             second_found;
  logic [1:0]       last_taken;
  logic             take;
  logic [ENTRY-1:0] first_entry;
  logic [ENTRY-1:0] second_entry;
  logic [255:0]     first_part;
  logic [255:0]     second_part;

  // Receive buffers
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      head[s]       = buffer[s][read_ptr[s]];
      head_valid[s] = fill[s] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        write_ptr[s] <= '0;
        read_ptr[s]  <= '0;
        fill[s]      <= '0;
        for (int e = 0; e < DEPTH; e++) begin
          buffer[s][e] <= '0;
        end
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (res_valid[s]) begin
          buffer[s][write_ptr[s]] <= {res_kind[2*s +: 2], res_tag[11*s +: 11], res_data[224*s +: 224]};
          write_ptr[s]            <= (write_ptr[s] == PTR'(DEPTH - 1)) ? '0 : write_ptr[s] + 1'b1;
        end
        if (pop[s]) begin
          read_ptr[s] <= (read_ptr[s] == PTR'(DEPTH - 1)) ? '0 : read_ptr[s] + 1'b1;
        end
        if (res_valid[s] && !pop[s]) begin
          fill[s] <= fill[s] + 1'b1;
        end else if (!res_valid[s] && pop[s]) begin
          fill[s] <= fill[s] - 1'b1;
        end
      end
    end
  end

  // Credit return: the whole depth after reset, then one per entry that leaves
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      send_credit[s] = (owed[s] != '0) | pop[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        owed[s] <= COUNT'(DEPTH);
      end
      res_credit <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (owed[s] != '0 && !pop[s]) begin
          owed[s] <= owed[s] - 1'b1;
        end
      end
      res_credit <= send_credit;
    end
  end

  // Round-robin choice of two buffers as one-hot selects, counted from the
  // turn. The selects fan out to every result bit, so they are kept shallow.
  function automatic logic [3:0] first_from(input logic [3:0] waiting, input logic [1:0] start);
    logic [3:0] choice;
    choice = '0;
    for (int j = 3; j >= 0; j--) begin
      if (waiting[2'(start + j)]) begin
        choice = 4'b0001 << 2'(start + j);
      end
    end
    return choice;
  endfunction

  assign first_select  = first_from(head_valid, turn);
  assign second_select = first_from(head_valid & ~first_select, turn);
  assign first_found   = first_select != '0;
  assign second_found  = second_select != '0;
  assign take          = first_found & out_ready;
  assign pop           = take ? (first_select | second_select) : '0;

  // The next turn starts after the last buffer taken
  always_comb begin
    last_taken = '0;
    for (int s = 0; s < 4; s++) begin
      if ((second_found ? second_select[s] : first_select[s])) begin
        last_taken = 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (take) begin
      turn <= last_taken + 1'b1;
    end
  end

  // Beat: two results, then a 32-bit sideband for each
  always_comb begin
    first_entry  = '0;
    second_entry = '0;
    for (int s = 0; s < 4; s++) begin
      first_entry  = first_entry | ({ENTRY{first_select[s]}} & head[s]);
      second_entry = second_entry | ({ENTRY{second_select[s]}} & head[s]);
    end
  end

  assign first_part  = {18'd0, first_entry[236:235], first_entry[234:224], first_found, first_entry[223:0]};
  assign second_part = {18'd0, second_entry[236:235], second_entry[234:224], second_found, second_entry[223:0]};

  assign out_valid = first_found;
  assign out_data  = {second_part[255:224], first_part[255:224], second_part[223:0], first_part[223:0]};

endmodule
