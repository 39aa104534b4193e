// Dispatcher: routes integrator beats to the slices over their dsp_in_ links.
// In position mode beat k goes to slice k mod 4 in the cycle it is taken,
// whenever that slice holds a credit. In topology mode the four records of a
// beat are taken one a cycle into a command register, and a bond write reads
// the bond-type table on the way so that its entry leaves one cycle later.
module cab_dispatcher #(
  parameter int CREDIT_WIDTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load_mode,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,

  output logic         btt_read_en,
  output logic [7:0]   btt_read_addr,
  input  logic         btt_read_grant,
  input  logic [63:0]  btt_read_data,

  input  logic [3:0]   dsp_credit,
  output logic [3:0]   dsp_valid,
  output logic [1:0]   dsp_kind,
  output logic [8:0]   dsp_index,
  output logic [511:0] dsp_data
);

  localparam logic [7:0] OP_DESCRIPTOR = 8'h01;
  localparam logic [7:0] OP_BOND       = 8'h02;
  localparam logic [7:0] OP_CLEAR      = 8'h03;

  logic [CREDIT_WIDTH-1:0] credit_count [4];
  logic [3:0]              credit_ok;
  logic [3:0]              credit_take;

  logic [8:0]   beat_count;
  logic [1:0]   record_index;
  logic         topology;
  logic         position_go;

  logic [127:0] record;
  logic [7:0]   opcode;
  logic [1:0]   record_slice;
  logic         record_command;
  logic         record_bond;
  logic         record_ok;
  logic         record_advance;
  logic         record_issue;

  logic         command_valid;
  logic [1:0]   command_slice;
  logic [1:0]   command_kind;
  logic [8:0]   command_index;
  logic         command_bond;
  logic [63:0]  command_word;
  logic [63:0]  command_data;

  // Credits, one counter per slice
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      credit_ok[s] = credit_count[s] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        credit_count[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (dsp_credit[s] && !credit_take[s]) begin
          credit_count[s] <= credit_count[s] + 1'b1;
        end else if (!dsp_credit[s] && credit_take[s]) begin
          credit_count[s] <= credit_count[s] - 1'b1;
        end
      end
    end
  end

  // Mode of the beat at the head; a topology beat keeps it until its last record
  assign topology = load_mode | (record_index != 2'd0);

  // Position beats leave at once, but never beside a command in the register
  assign position_go = !topology & in_valid & !command_valid & credit_ok[beat_count[1:0]];

  // Topology record in the order of i
  assign record         = in_data[128*record_index +: 128];
  assign opcode         = record[127:120];
  assign record_slice   = record[119:118];
  assign record_command = (opcode == OP_DESCRIPTOR) | (opcode == OP_BOND) | (opcode == OP_CLEAR);
  assign record_bond    = opcode == OP_BOND;
  assign record_ok      = !record_command | (credit_ok[record_slice] & (!record_bond | btt_read_grant));
  assign record_advance = topology & in_valid & record_ok;
  assign record_issue   = record_advance & record_command;

  assign btt_read_en   = topology & in_valid & record_bond & credit_ok[record_slice];
  assign btt_read_addr = record[7:0];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      credit_take[s] = (position_go & (beat_count[1:0] == s[1:0])) | (record_issue & (record_slice == s[1:0]));
    end
  end

  assign in_ready = position_go | (record_advance & (record_index == 2'd3));

  // Beat and record counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count   <= '0;
      record_index <= '0;
    end else begin
      if (topology) begin
        beat_count <= '0;
      end else if (position_go) begin
        beat_count <= beat_count + 1'b1;
      end
      if (record_advance) begin
        record_index <= record_index + 1'b1;
      end
    end
  end

  // Command register; its fields follow the record while in topology mode, so
  // that credits and the table grant only steer the valid bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_slice <= '0;
      command_kind  <= '0;
      command_index <= '0;
      command_bond  <= 1'b0;
      command_word  <= '0;
    end else begin
      command_valid <= record_issue;
      if (topology) begin
        command_slice <= record_slice;
        command_kind  <= opcode[1:0];
        command_bond  <= record_bond;
        if (record_bond) begin
          command_index <= record[116:108];
          command_word  <= {record[11:10], record[9:8], 60'd0};
        end else if (opcode == OP_DESCRIPTOR) begin
          command_index <= {1'b0, record[115:108]};
          command_word  <= record[63:0];
        end else begin
          command_index <= '0;
          command_word  <= '0;
        end
      end
    end
  end

  // The table word arrives in the cycle after its read, beside pb and pa
  assign command_data = command_bond ? {command_word[63:60], btt_read_data[59:0]} : command_word;

  // Shared bus to the four links
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      dsp_valid[s] = (position_go & (beat_count[1:0] == s[1:0])) | (command_valid & (command_slice == s[1:0]));
    end
  end

  assign dsp_kind  = command_valid ? command_kind : 2'd0;
  assign dsp_index = command_valid ? command_index : {beat_count[8:2], 2'b00};
  assign dsp_data  = command_valid ? {448'd0, command_data} : in_data;

endmodule
