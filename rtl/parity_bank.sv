// Parity bank pipeline
module parity_bank (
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
  output logic [127:0] read_data
);

  // port access of this cycle
  logic access_read;
  logic access_xor;
  logic access_zero;
  logic [7:0] access_address;

  // read-modify-write in its XOR cycle
  logic xor_valid;
  logic [7:0] xor_address;

  // pending write
  logic writeback_valid;
  logic [7:0] writeback_address;
  logic [127:0] writeback_data;

  logic request_accept;
  logic port_busy;
  logic write_writeback;
  logic writeback_kept;
  logic read_allowed;
  logic write_allowed;
  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_address;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;
  logic hit_writeback;
  logic [127:0] result;
  logic writeback_clock;

  // Give the port to the access of this cycle, then to the write-back
  assign port_busy = access_read | access_xor | access_zero;
  assign write_writeback = !port_busy && writeback_valid;
  assign ram_ce = port_busy | writeback_valid;
  assign ram_we = !(access_read | access_xor);
  assign ram_address = port_busy ? access_address : writeback_address;
  assign ram_wdata = write_writeback ? writeback_data : '0;

  sram_256x128 u_ram (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_address),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // Forward the pending write of the same word
  assign hit_writeback = writeback_valid && (writeback_address == xor_address);
  assign read_data = hit_writeback ? writeback_data : ram_rdata;

  assign result = read_data ^ operand;

  // Accept a low-priority access only if the write-back register is free when the next XOR result comes. This relies
  // on updates reaching one bank at least three cycles apart, and reads and feedback XORs at least four. A zero write
  // also waits until no write is pending or in flight, because it must land after the last update of its slot.
  assign read_allowed = !(xor_valid && writeback_valid && port_busy);
  assign write_allowed = !xor_valid && !(writeback_valid && port_busy);
  assign accept_read = !update_valid && read_allowed;
  assign accept_xor = !update_valid && write_allowed;
  assign accept_zero = !update_valid && write_allowed && !access_xor;
  assign request_accept = (request_read && accept_read) || (request_xor && accept_xor)
                          || (request_zero && accept_zero);

  // Register the next port operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_read <= 1'b0;
      access_xor <= 1'b0;
      access_zero <= 1'b0;
      xor_valid <= 1'b0;
    end else begin
      access_read <= request_accept && request_read;
      access_xor <= update_valid || (request_accept && request_xor);
      access_zero <= request_accept && request_zero;
      xor_valid <= access_xor;
    end
  end

  always_ff @(posedge clk) begin
    access_address <= update_valid ? update_address : request_address;
    xor_address <= access_address;
  end

  // Keep the write-back until the port is free
  assign writeback_kept = writeback_valid && !write_writeback;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= writeback_kept || xor_valid;
    end
  end

  // Gate the write-back register by its load
  clock_gate u_writeback_gate (
    .clk(clk),
    .enable(xor_valid),
    .scan_en(scan_en),
    .gated_clk(writeback_clock)
  );

  always_ff @(posedge writeback_clock) begin
    writeback_address <= xor_address;
    writeback_data <= result;
  end

`ifndef SYNTHESIS
  // Check that a new XOR result never finds the write-back still waiting
  // The bank has no room for a second pending write, so such a result would drop an update that was never written.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(xor_valid && writeback_kept)) else $error("%m: pending write-back overwritten at %t", $time);
    end
  end
`endif

endmodule
