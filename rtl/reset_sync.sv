// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic sync_first;
  logic sync_last;

  // Sample the pin as data, so the flops need no asynchronous reset
  always_ff @(posedge clk) begin
    sync_first <= rst_pin_n;
    sync_last <= sync_first;
  end

  assign rst_n = sync_last;

endmodule
