// Lane capture
module rx_capture
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [127:0] rx_data,
  input  logic [15:0] rx_side,
  output logic word_valid,
  output ingress_word_t word
);

  logic [127:0] capture_data;
  logic [15:0] capture_side;
  logic [7:0] parity_fail;
  logic word_error;
  logic packet_error;
  logic error_out;

  // Capture the pins with nothing in front of the flops
  always_ff @(posedge clk) begin
    capture_data <= rx_data;
    capture_side <= rx_side;
  end

  // Check even parity per 16 data bits
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      parity_fail[i] = ^{capture_data[16*i +: 16], capture_side[8 + i]};
    end
  end

  assign word_error = capture_side[3] | (|parity_fail);
  assign error_out = word_error | (packet_error & ~capture_side[1]);

  // Carry an error to the end of its packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_error <= 1'b0;
    end else if (capture_side[0]) begin
      packet_error <= error_out & ~capture_side[2];
    end
  end

  // Decode the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= capture_side[0];
    end
  end

  always_ff @(posedge clk) begin
    word.data <= capture_data;
    word.empty <= capture_side[7:4];
    word.sop <= capture_side[1];
    word.eop <= capture_side[2];
    word.err <= error_out;
  end

endmodule
