// Reset distribution stage
module reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n
);

  always_ff @(posedge clk) begin
    rst_n <= rst_in_n;
  end

endmodule
