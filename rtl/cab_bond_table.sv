// Bond-type table: written from the registers, read by the dispatcher
module cab_bond_table (
  input  logic        clk,

  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,

  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic        read_grant,
  output logic [63:0] read_data
);

  logic       ram_enable;
  logic [7:0] ram_addr;

  // Fixed priority: a register write wins, and the dispatcher repeats its read
  // in the next cycle. Writes come at most once per ring access, so a read
  // waits one cycle at most.
  assign read_grant = read_en & !write_en;
  assign ram_enable = write_en | read_en;
  assign ram_addr   = write_en ? write_addr : read_addr;

  cab_sram_256x64 u_btt_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_en),
    .addr       (ram_addr),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule
