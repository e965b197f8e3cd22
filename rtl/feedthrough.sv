// Packetizer feedthrough
module feedthrough (
  input  logic clk,
  input  logic [271:0] ft_in,
  output logic [271:0] ft_out
);

  logic [271:0] ft_stage1;
  logic [271:0] ft_stage2;

  always_ff @(posedge clk) begin
    ft_stage1 <= ft_in;
    ft_stage2 <= ft_stage1;
  end

  assign ft_out = ft_stage2;

endmodule
