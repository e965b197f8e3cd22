// Parity column bank
module parity_bank_column (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic update_valid,
  input  logic [7:0] update_address,
  input  logic request_read,
  input  logic request_xor,
  input  logic request_zero,
  input  logic [7:0] request_address,
  output logic accept_read,
  output logic accept_xor,
  output logic accept_zero,
  input  logic [127:0] operand,
  input  logic [127:0] feedback_operand,
  input  logic operand_select,
  output logic [127:0] channel_operand,
  input  logic [127:0] row_read_data,
  input  logic read_capture,
  input  logic read_row,
  input  logic read_select,
  input  logic [127:0] readout_in,
  output logic [127:0] readout_out
);

  logic [127:0] read_data;
  logic [127:0] read_word;
  logic read_word_clock;

  // Select the operand of both banks in the channel. Feedback is refused in a channel that takes an update, so the
  // two never meet in one cycle.
  assign channel_operand = operand_select ? feedback_operand : operand;

  parity_bank u_bank (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .update_valid(update_valid),
    .update_address(update_address),
    .request_read(request_read),
    .request_xor(request_xor),
    .request_zero(request_zero),
    .request_address(request_address),
    .accept_read(accept_read),
    .accept_xor(accept_xor),
    .accept_zero(accept_zero),
    .operand(channel_operand),
    .read_data(read_data)
  );

  // Register the channel's read word from either bank
  clock_gate u_read_word_gate (
    .clk(clk),
    .enable(read_capture),
    .scan_en(scan_en),
    .gated_clk(read_word_clock)
  );

  always_ff @(posedge read_word_clock) begin
    read_word <= read_row ? row_read_data : read_data;
  end

  // Merge into the readout chain
  assign readout_out = readout_in | (read_select ? read_word : '0);

endmodule
