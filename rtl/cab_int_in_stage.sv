// West-edge register stage of int_in_. Beats are written into two entries in
// turn and read out in the same order, and the ready is registered, so the
// port's valid reaches only a few control flops. Each 64-bit group of data has
// its own copies of the read pointer, the free flags and the reset.
module cab_int_in_stage #(
  parameter int WIDTH = 512,
  parameter int GROUP = 64,
  parameter int SELECT_GROUP = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int GROUPS = WIDTH / GROUP;
  localparam int SELECTS = WIDTH / SELECT_GROUP;

  // Control
  logic       read_pointer;
  logic       write_pointer;
  logic [1:0] entry_valid;
  logic       push;
  logic       pop;
  logic [1:0] entry_valid_next;
  logic       read_pointer_next;

  assign push = in_valid & in_ready;
  assign pop  = out_valid & out_ready;

  always_comb begin
    entry_valid_next = entry_valid;
    if (pop) begin
      entry_valid_next[read_pointer] = 1'b0;
    end
    if (push) begin
      entry_valid_next[write_pointer] = 1'b1;
    end
  end

  assign read_pointer_next = read_pointer ^ pop;

  // Copies of each entry's free flag for every 64 data bits, and of the read
  // pointer for every 8 output bits. The output select is copied more finely
  // because it starts the path to the pins, which has only the time that the
  // port's output delay leaves.
  logic [SELECTS-1:0] group_read_pointer;
  logic [1:0][GROUPS-1:0] group_free;

  // Control, also cleared by the port's own reset. At the first edge of a
  // reset the registered ready is still high behind the gate at the pin
  // (in cab), so the stage may take a beat there that the integrator did not
  // see move. The clear at that same edge leaves the stage empty.
  // The ports reach only these few flops, never a data enable.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      read_pointer       <= 1'b0;
      write_pointer      <= 1'b0;
      entry_valid        <= '0;
      out_valid          <= 1'b0;
      in_ready           <= 1'b0;
      group_read_pointer <= '0;
      group_free[0]      <= '1;
      group_free[1]      <= '1;
    end else begin
      read_pointer       <= read_pointer_next;
      write_pointer      <= write_pointer ^ push;
      entry_valid        <= entry_valid_next;
      out_valid          <= |entry_valid_next;
      in_ready           <= !(&entry_valid_next);
      group_read_pointer <= {SELECTS{read_pointer_next}};
      group_free[0]      <= {GROUPS{!entry_valid_next[0]}};
      group_free[1]      <= {GROUPS{!entry_valid_next[1]}};
    end
  end

  // Data, with a local reset copy for each group
  logic [GROUPS-1:0] data_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_rst_n <= '0;
    end else begin
      data_rst_n <= '1;
    end
  end

  // A free entry follows the input, so in_valid gates no enable and an idle
  // port shows the data of the previous cycle.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP-1:0] entry_zero;
    logic [GROUP-1:0] entry_one;

    always_ff @(posedge clk) begin
      if (!data_rst_n[g]) begin
        entry_zero <= '0;
        entry_one  <= '0;
      end else begin
        if (group_free[0][g]) begin
          entry_zero <= in_data[g*GROUP +: GROUP];
        end
        if (group_free[1][g]) begin
          entry_one <= in_data[g*GROUP +: GROUP];
        end
      end
    end

    for (genvar s = 0; s < GROUP / SELECT_GROUP; s++) begin : g_select
      localparam int LOW = s * SELECT_GROUP;
      localparam int SELECT = (g * GROUP + LOW) / SELECT_GROUP;

      assign out_data[g*GROUP+LOW +: SELECT_GROUP] = group_read_pointer[SELECT] ? entry_one[LOW +: SELECT_GROUP] : entry_zero[LOW +: SELECT_GROUP];
    end
  end

endmodule
