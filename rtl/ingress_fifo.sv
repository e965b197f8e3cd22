// Ingress FIFO
module ingress_fifo
  import harq_pkg::*;
(
  input  logic write_clk,
  input  logic write_rst_n,
  input  logic in_valid,
  input  ingress_word_t in_word,
  input  logic read_clk,
  input  logic read_rst_n,
  input  logic scan_en,
  output logic word_valid,
  output ingress_word_t word,
  output logic word_closing,
  output logic overflow_event,
  output logic reset_cut_event
);

  localparam int DEPTH = 16;

  typedef struct packed {
    logic overflow;
    ingress_word_t word;
  } entry_t;

  typedef enum logic {
    READ_STOP,
    READ_RUN
  } read_state_t;

  entry_t [DEPTH-1:0] entry;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;

  // write side
  logic read_run_write;
  logic [4:0] read_gray_write;
  logic [4:0] read_bin_write;
  logic write_run;
  logic write_stop;
  logic echo;
  logic in_packet;
  logic whole_drop;
  logic [4:0] write_bin;
  logic [4:0] write_gray;
  logic [4:0] write_bin_next;
  logic [4:0] fill;
  logic room;
  logic write_now;
  logic in_packet_next;
  logic whole_drop_next;
  entry_t write_entry;

  // read side
  logic [4:0] write_gray_read;
  logic write_stop_read;
  logic echo_read;
  read_state_t read_state;
  logic [11:0] stop_history;
  logic [4:0] read_bin;
  logic [4:0] read_gray;
  logic [4:0] read_bin_next;
  logic open;
  logic empty;
  logic read_now;
  logic close_now;
  entry_t read_entry;

  function automatic logic [4:0] gray_to_bin(input logic [4:0] gray);
    logic [4:0] bin;
    bin[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      bin[i] = bin[i + 1] ^ gray[i];
    end
    return bin;
  endfunction

  // Bring the read side's state into the write clock
  sync_2ff #(.WIDTH(1)) u_read_run_sync (
    .clk(write_clk),
    .d(read_state == READ_RUN),
    .q(read_run_write)
  );

  sync_2ff #(.WIDTH(5)) u_read_pointer_sync (
    .clk(write_clk),
    .d(read_gray),
    .q(read_gray_write)
  );

  always_ff @(posedge write_clk) begin
    read_bin_write <= gray_to_bin(read_gray_write);
  end

  // Stop writing on an rx reset until the read side has stopped once
  always_ff @(posedge write_clk) begin
    if (!read_run_write) begin
      write_stop <= 1'b0;
    end else if (!write_rst_n && write_run) begin
      write_stop <= 1'b1;
    end
    write_run <= write_rst_n & read_run_write & ~write_stop;
  end

  // Acknowledge a stopped read side once the pointer is zero
  always_ff @(posedge write_clk) begin
    echo <= read_run_write | (|write_gray);
  end

  // Keep one entry free for the word that closes a cut packet
  assign fill = write_bin - read_bin_write;
  assign room = fill < 5'd15;

  // Accept, drop or close
  always_comb begin
    write_now = 1'b0;
    write_entry.overflow = 1'b0;
    write_entry.word = in_word;
    in_packet_next = in_packet;
    whole_drop_next = whole_drop;
    if (write_run && in_valid) begin
      if (in_packet) begin
        write_now = 1'b1;
        if (room) begin
          in_packet_next = ~in_word.eop;
        end else begin
          write_entry.overflow = 1'b1;
          write_entry.word.sop = 1'b0;
          write_entry.word.eop = 1'b1;
          write_entry.word.err = 1'b1;
          in_packet_next = 1'b0;
          whole_drop_next = whole_drop | in_word.sop;
        end
      end else if (in_word.sop) begin
        if (room) begin
          write_now = 1'b1;
          write_entry.overflow = whole_drop;
          in_packet_next = ~in_word.eop;
          whole_drop_next = 1'b0;
        end else begin
          whole_drop_next = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (!write_rst_n || !write_run) begin
      in_packet <= 1'b0;
      whole_drop <= 1'b0;
    end else begin
      in_packet <= in_packet_next;
      whole_drop <= whole_drop_next;
    end
  end

  // Advance the write pointer, or zero it while the read side is stopped
  // Zeroing only then keeps the read side from ever seeing the Gray pointer jump.
  assign write_bin_next = write_bin + 5'd1;

  always_ff @(posedge write_clk) begin
    if (!read_run_write) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write_now) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // Store words behind one clock gate per entry
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      entry_write[k] = write_now && (write_bin[3:0] == k[3:0]);
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    clock_gate u_entry_gate (
      .clk(write_clk),
      .enable(entry_write[k]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[k])
    );

    entry_t stored;

    always_ff @(posedge entry_clk[k]) begin
      stored <= write_entry;
    end

    assign entry[k] = stored;
  end

  // Bring the write side's state into the read clock
  sync_2ff #(.WIDTH(5)) u_write_pointer_sync (
    .clk(read_clk),
    .d(write_gray),
    .q(write_gray_read)
  );

  sync_2ff #(.WIDTH(1)) u_write_stop_sync (
    .clk(read_clk),
    .d(write_stop),
    .q(write_stop_read)
  );

  sync_2ff #(.WIDTH(1)) u_echo_sync (
    .clk(read_clk),
    .d(echo),
    .q(echo_read)
  );

  assign empty = read_gray == write_gray_read;
  assign read_now = (read_state == READ_RUN) && !write_stop_read && !empty;
  assign read_bin_next = read_bin + 5'd1;
  assign read_entry = entry[read_bin[3:0]];
  assign close_now = (read_state == READ_RUN) && write_stop_read && open;

  // Sequence the read side
  // A stopped read side waits 12 cycles before it trusts the echo, which covers both
  // synchronizers and the write side's response, so a stale echo cannot restart it.
  always_ff @(posedge read_clk) begin
    stop_history <= {stop_history[10:0], read_state == READ_STOP};
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_state <= READ_STOP;
    end else if (read_state == READ_STOP) begin
      if (&stop_history && !echo_read && !write_stop_read) begin
        read_state <= READ_RUN;
      end
    end else if (write_stop_read) begin
      read_state <= READ_STOP;
    end
  end

  // Advance the read pointer, or zero it while stopped
  always_ff @(posedge read_clk) begin
    if (!read_rst_n || read_state == READ_STOP) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (read_now) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // Deliver words, and close a packet that an rx reset cut
  // The word that closes a packet cut by an overflow or an rx reset holds no frame bytes. An overflow entry without
  // sop is such a word, while one with sop starts a frame and only counts the frames dropped before it.
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      word_valid <= 1'b0;
      word_closing <= 1'b0;
      open <= 1'b0;
      overflow_event <= 1'b0;
      reset_cut_event <= 1'b0;
    end else if (read_now) begin
      word_valid <= 1'b1;
      word_closing <= read_entry.overflow && !read_entry.word.sop;
      open <= read_entry.word.sop | open;
      if (read_entry.word.eop) begin
        open <= 1'b0;
      end
      overflow_event <= read_entry.overflow;
      reset_cut_event <= 1'b0;
    end else if (close_now) begin
      word_valid <= 1'b1;
      word_closing <= 1'b1;
      open <= 1'b0;
      overflow_event <= 1'b0;
      reset_cut_event <= 1'b1;
    end else begin
      word_valid <= 1'b0;
      word_closing <= 1'b0;
      overflow_event <= 1'b0;
      reset_cut_event <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_now) begin
      word <= read_entry.word;
    end else if (close_now) begin
      word.data <= '0;
      word.empty <= '0;
      word.sop <= 1'b0;
      word.eop <= 1'b1;
      word.err <= 1'b1;
    end
  end

endmodule
