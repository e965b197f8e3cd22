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

  // pending writes, buffer older than write-back
  logic writeback_valid;
  logic [7:0] writeback_address;
  logic [127:0] writeback_data;
  logic buffer_valid;
  logic [7:0] buffer_address;
  logic [127:0] buffer_data;

  logic request_accept;
  logic port_busy;
  logic write_buffer;
  logic write_writeback;
  logic writeback_kept;
  logic buffer_kept;
  logic move_to_buffer;
  logic read_allowed;
  logic write_allowed;
  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_address;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;
  logic hit_writeback;
  logic hit_buffer;
  logic [127:0] result;
  logic writeback_clock;
  logic buffer_clock;

  // Give the port to the access of this cycle, then to the buffer and the write-back
  assign port_busy = access_read | access_xor | access_zero;
  assign write_buffer = !port_busy && buffer_valid;
  assign write_writeback = !port_busy && !buffer_valid && writeback_valid;
  assign ram_ce = port_busy | buffer_valid | writeback_valid;
  assign ram_we = !(access_read | access_xor);

  always_comb begin
    if (port_busy) begin
      ram_address = access_address;
    end else if (buffer_valid) begin
      ram_address = buffer_address;
    end else begin
      ram_address = writeback_address;
    end
  end

  always_comb begin
    if (write_buffer) begin
      ram_wdata = buffer_data;
    end else if (write_writeback) begin
      ram_wdata = writeback_data;
    end else begin
      ram_wdata = '0;
    end
  end

  sram_256x128 u_ram (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_address),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // Forward the youngest pending write of the same word
  assign hit_writeback = writeback_valid && (writeback_address == xor_address);
  assign hit_buffer = buffer_valid && (buffer_address == xor_address);

  always_comb begin
    if (hit_writeback) begin
      read_data = writeback_data;
    end else if (hit_buffer) begin
      read_data = buffer_data;
    end else begin
      read_data = ram_rdata;
    end
  end

  assign result = read_data ^ operand;

  // Accept a low-priority access only if the write-back register and the buffer can still take every update that the
  // rule of two in four cycles allows. The rule relies on the store's order, in which reads and feedback XORs reach one
  // bank at least four cycles apart. A zero write also waits until no write is pending or in flight, because it must
  // land after the last update of its slot.
  assign read_allowed = !(xor_valid && writeback_valid && (buffer_valid || port_busy))
                        && !(access_xor && writeback_valid && buffer_valid);
  assign write_allowed = !xor_valid && !buffer_valid && !(writeback_valid && port_busy);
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

  // Move the write-back entry into the buffer when it could not be written
  assign writeback_kept = writeback_valid && !write_writeback;
  assign buffer_kept = buffer_valid && !write_buffer;
  assign move_to_buffer = xor_valid && writeback_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
      buffer_valid <= 1'b0;
    end else begin
      writeback_valid <= writeback_kept || xor_valid;
      buffer_valid <= buffer_kept || move_to_buffer;
    end
  end

  // Gate the wide registers by their load
  clock_gate u_writeback_gate (
    .clk(clk),
    .enable(xor_valid),
    .scan_en(scan_en),
    .gated_clk(writeback_clock)
  );

  clock_gate u_buffer_gate (
    .clk(clk),
    .enable(move_to_buffer),
    .scan_en(scan_en),
    .gated_clk(buffer_clock)
  );

  always_ff @(posedge writeback_clock) begin
    writeback_address <= xor_address;
    writeback_data <= result;
  end

  always_ff @(posedge buffer_clock) begin
    buffer_address <= writeback_address;
    buffer_data <= writeback_data;
  end

endmodule
