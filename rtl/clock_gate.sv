// Clock gate
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
