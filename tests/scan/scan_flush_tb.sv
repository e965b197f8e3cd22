// Scan flush bench
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam real HALF_PERIOD_NS = 5.0;
  localparam real SAMPLE_NS = 2.0;
  localparam int REPORT_EVERY = 256;

  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rx_fclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic [127:0] rx_data = '0;
  logic [15:0] rx_side = '0;
  logic m_axis_tready = 1'b0;
  logic nack_ready = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_rready = 1'b0;
  logic [271:0] ft_in = '0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;

  wire [127:0] m_axis_tdata;
  wire [15:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire m_axis_tid;
  wire [18:0] m_axis_tuser;
  wire m_axis_tvalid;
  wire [63:0] nack_data;
  wire nack_valid;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire [271:0] ft_out;
  wire [CHAINS-1:0] scan_out;

  harq_rx dut (
    .core_clk(core_clk),
    .ctrl_clk(ctrl_clk),
    .core_rst_n(core_rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .rx_fclk(rx_fclk),
    .rx_rst_n(rx_rst_n),
    .rx_data(rx_data),
    .rx_side(rx_side),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(m_axis_tid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .nack_data(nack_data),
    .nack_valid(nack_valid),
    .nack_ready(nack_ready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .ft_in(ft_in),
    .ft_out(ft_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int cycles;

  // Sequence of each chain: a run of ones, a run of zeros, the chain's own marker, a run of ones, then zeros
  // Long runs keep the toggling of the logic behind the flops low, so the shift simulates quickly.
  function automatic logic sequence_bit(int chain, int cycle);
    logic [31:0] marker;
    marker = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
    if (cycle < 8) begin
      return 1'b1;
    end
    if (cycle < 16) begin
      return 1'b0;
    end
    if (cycle < 48) begin
      return marker[47 - cycle];
    end
    return cycle < 56;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1) begin
      $display("SCAN FLUSH FAIL: give the number of shift cycles as +cycles=N");
      $finish;
    end
    $display("scan: %0d shift cycles at 100 MHz on every clock pin, scan_en high", cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin

      // Drive the next bit of each chain
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sequence_bit(chain, cycle);
      end

      // Record both ends before the rising edge
      #(SAMPLE_NS);
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
      #(HALF_PERIOD_NS - SAMPLE_NS);

      // Pulse every clock pin
      core_clk = 1'b1;
      ctrl_clk = 1'b1;
      rx_fclk = 1'b1;
      #(HALF_PERIOD_NS);
      core_clk = 1'b0;
      ctrl_clk = 1'b0;
      rx_fclk = 1'b0;

      if ((cycle + 1) % REPORT_EVERY == 0) begin
        $display("scan: %0d of %0d shift cycles", cycle + 1, cycles);
      end
    end
    $display("scan: shift done");
    $finish;
  end

endmodule
