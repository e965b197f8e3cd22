// Parity store
module parity_store
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic update_valid,
  input  parity_update_t update,
  input  logic readout_valid,
  output logic readout_ready,
  input  readout_cmd_t readout,
  input  logic clear_valid,
  output logic clear_ready,
  input  clear_cmd_t clear,
  output logic clear_done,
  output logic clear_done_set,
  output logic [2:0] clear_done_slot,
  output logic beat1_valid,
  input  logic beat1_ready,
  output egress_beat_t beat1,
  output logic init_busy
);

  localparam int FIFO_DEPTH = 4;

  // readout word buffer entry
  typedef struct packed {
    logic [127:0] data;
    logic [6:0] index;
  } readout_word_t;

  // bank ports, row banks 0 to 3 and column banks 4 to 7
  logic [7:0] bank_update_valid;
  logic [7:0][7:0] bank_update_address;
  logic [7:0] bank_request_read;
  logic [7:0] bank_request_xor;
  logic [7:0] bank_request_zero;
  logic [7:0][7:0] bank_request_address;
  logic [7:0] bank_accept_read;
  logic [7:0] bank_accept_xor;
  logic [7:0] bank_accept_zero;

  // channel operand and readout chain, from channel 0 in the west to channel 3 in the east
  logic [3:0][127:0] channel_operand;
  logic [3:0][127:0] row_read_data;
  logic [3:0] channel_read_capture;
  logic [3:0] channel_read_select;
  logic [3:0][127:0] readout_in;
  logic [3:0][127:0] readout_out;

  // shared incoming word and XOR operand
  logic incoming_valid;
  logic [127:0] incoming_word;
  logic [127:0] operand;
  logic incoming_clock;
  logic operand_clock;

  // feedback word and XOR operand, and the channels that use it
  logic [3:0] channel_update;
  logic [3:0] feedback_channel;
  logic [3:0] feedback_read_channel;
  logic [3:0] feedback_xor_channel;
  logic feedback_word_valid;
  logic [127:0] feedback_word;
  logic [127:0] feedback_operand;
  logic feedback_word_clock;
  logic feedback_operand_clock;

  // reset sweep
  logic sweep_active;
  logic [7:0] sweep_address;
  logic [7:0] sweep_next;
  logic sweep_last;
  logic sweep_step;

  // slot clearing
  logic clear_busy;
  logic clearing_set;
  logic [2:0] clearing_slot;
  logic [3:0][5:0] clear_remaining;
  logic [3:0] clear_request;
  logic [3:0] clear_grant;
  logic clear_accept;
  logic clear_finish;

  // readout engine
  logic readout_busy;
  logic command_set;
  logic [2:0] command_slot;
  logic [15:0] command_seq;
  logic command_feedback;
  logic [2:0] command_feedback_slot;
  logic [6:0] command_final;
  logic readout_accept;
  logic [7:0] read_index;
  logic [6:0] read_final;
  logic read_request;
  logic read_grant;
  logic issue1_valid;
  logic [6:0] issue1_index;
  logic issue2_valid;
  logic [6:0] issue2_index;
  logic issue3_valid;
  logic [6:0] issue3_index;
  logic [7:0] issue3_bank;
  logic [127:0] issue3_data;
  logic [1:0] in_flight;
  logic readout_finish;

  // trim from word 0
  logic length_loaded;
  logic length_known;
  logic [15:0] word0_length;
  logic [11:0] length_beats;
  logic word0_short;
  logic [6:0] word0_final;
  logic [15:0] word0_keep;
  logic packet_short;
  logic [15:0] packet_keep;
  logic send_last;
  readout_word_t issue3_word;

  // word buffer with a send and a feedback pointer
  logic [127:0] fifo_data [FIFO_DEPTH];
  logic [6:0] fifo_index [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_clock;
  logic [2:0] write_pointer;
  logic [2:0] send_pointer;
  logic [2:0] feed_pointer;
  logic [2:0] send_used;
  logic [2:0] feed_used;
  logic [2:0] fifo_used;
  logic fifo_push;
  logic [127:0] send_data;
  logic [6:0] send_index;
  logic [127:0] feed_data;
  logic [6:0] feed_index;
  logic send_pending;
  logic feed_pending;
  logic feedback_request;
  logic feedback_grant;
  logic beat1_load;
  logic beat1_clock;

  // Decode the update into its two banks
  for (genvar k = 0; k < 4; k++) begin : g_update
    assign bank_update_valid[k] = update_valid && update.row_en && (update.index[1:0] == 2'(k));
    assign bank_update_valid[4 + k] = update_valid && update.col_en && (update.index[1:0] == 2'(k));
    assign bank_update_address[k] = {update.row_slot, update.index[6:2]};
    assign bank_update_address[4 + k] = {update.col_slot, update.index[6:2]};
    assign channel_update[k] = bank_update_valid[k] || bank_update_valid[4 + k];
  end

  // Route requests, the readout and feedback before clearing and the sweep
  for (genvar bank = 0; bank < 8; bank++) begin : g_request
    localparam logic SET = 1'(bank / 4);
    localparam int K = bank % 4;

    assign bank_request_read[bank] = read_request && (command_set == SET) && (read_index[1:0] == 2'(K));
    assign bank_request_xor[bank] = feedback_request && (command_set != SET) && (feed_index[1:0] == 2'(K))
                                    && !channel_update[K];
    assign bank_request_zero[bank] = !bank_request_read[bank] && !bank_request_xor[bank]
                                     && (sweep_active || (clear_request[K] && (clearing_set == SET)));

    always_comb begin
      if (bank_request_read[bank]) begin
        bank_request_address[bank] = {command_slot, read_index[6:2]};
      end else if (bank_request_xor[bank]) begin
        bank_request_address[bank] = {command_feedback_slot, feed_index[6:2]};
      end else if (sweep_active) begin
        bank_request_address[bank] = sweep_address;
      end else begin
        bank_request_address[bank] = {clearing_slot, 5'(clear_remaining[K] - 6'd1)};
      end
    end
  end

  // Row banks
  parity_bank u_row_bank [3:0] (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .update_valid(bank_update_valid[3:0]),
    .update_address(bank_update_address[3:0]),
    .request_read(bank_request_read[3:0]),
    .request_xor(bank_request_xor[3:0]),
    .request_zero(bank_request_zero[3:0]),
    .request_address(bank_request_address[3:0]),
    .accept_read(bank_accept_read[3:0]),
    .accept_xor(bank_accept_xor[3:0]),
    .accept_zero(bank_accept_zero[3:0]),
    .operand(channel_operand),
    .read_data(row_read_data)
  );

  // Column banks, each with its channel's operand select and readout stage
  parity_bank_column u_col_bank [3:0] (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .update_valid(bank_update_valid[7:4]),
    .update_address(bank_update_address[7:4]),
    .request_read(bank_request_read[7:4]),
    .request_xor(bank_request_xor[7:4]),
    .request_zero(bank_request_zero[7:4]),
    .request_address(bank_request_address[7:4]),
    .accept_read(bank_accept_read[7:4]),
    .accept_xor(bank_accept_xor[7:4]),
    .accept_zero(bank_accept_zero[7:4]),
    .operand(operand),
    .feedback_operand(feedback_operand),
    .operand_select(feedback_xor_channel),
    .channel_operand(channel_operand),
    .row_read_data(row_read_data),
    .read_capture(channel_read_capture),
    .read_row(!command_set),
    .read_select(channel_read_select),
    .readout_in(readout_in),
    .readout_out(readout_out)
  );

  // Collect grants, each from its own kind of request, because a bank gets at most one kind in a cycle
  assign read_grant = |(bank_accept_read & bank_request_read);
  assign feedback_grant = |(bank_accept_xor & bank_request_xor);

  for (genvar k = 0; k < 4; k++) begin : g_clear_grant
    assign clear_grant[k] = !sweep_active && (clearing_set ? bank_accept_zero[4 + k] && bank_request_zero[4 + k]
                                                          : bank_accept_zero[k] && bank_request_zero[k]);
  end

  // No readout or feedback runs during the sweep, so each bank takes the sweep's zero write whenever it could take
  // any zero write. Stepping on that alone keeps the readout's late requests off the sweep counter.
  assign sweep_step = sweep_active && (&bank_accept_zero);

  // Hold the incoming word for the read, then as the operand for the XOR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incoming_valid <= 1'b0;
    end else begin
      incoming_valid <= update_valid;
    end
  end

  clock_gate u_incoming_gate (
    .clk(clk),
    .enable(update_valid),
    .scan_en(scan_en),
    .gated_clk(incoming_clock)
  );

  clock_gate u_operand_gate (
    .clk(clk),
    .enable(incoming_valid),
    .scan_en(scan_en),
    .gated_clk(operand_clock)
  );

  always_ff @(posedge incoming_clock) begin
    incoming_word <= update.data;
  end

  always_ff @(posedge operand_clock) begin
    operand <= incoming_word;
  end

  // Carry the fed-back word beside the incoming word, with the channel that XORs it two cycles later
  for (genvar k = 0; k < 4; k++) begin : g_feedback_channel
    assign feedback_channel[k] = (bank_accept_xor[k] && bank_request_xor[k])
                                 || (bank_accept_xor[4 + k] && bank_request_xor[4 + k]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feedback_word_valid <= 1'b0;
      feedback_read_channel <= '0;
      feedback_xor_channel <= '0;
    end else begin
      feedback_word_valid <= feedback_grant;
      feedback_read_channel <= feedback_channel;
      feedback_xor_channel <= feedback_read_channel;
    end
  end

  clock_gate u_feedback_word_gate (
    .clk(clk),
    .enable(feedback_grant),
    .scan_en(scan_en),
    .gated_clk(feedback_word_clock)
  );

  clock_gate u_feedback_operand_gate (
    .clk(clk),
    .enable(feedback_word_valid),
    .scan_en(scan_en),
    .gated_clk(feedback_operand_clock)
  );

  always_ff @(posedge feedback_word_clock) begin
    feedback_word <= feed_data;
  end

  always_ff @(posedge feedback_operand_clock) begin
    feedback_operand <= feedback_word;
  end

  // Sweep every address of every bank after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
      sweep_next <= 8'd1;
      sweep_last <= 1'b0;
      init_busy <= 1'b1;
    end else begin
      // step to the next address, counted one ahead so that the late step only selects
      if (sweep_step) begin
        sweep_address <= sweep_next;
        sweep_next <= sweep_next + 8'd1;
        sweep_last <= sweep_next == 8'hff;
        if (sweep_last) begin
          sweep_active <= 1'b0;
        end
      end
      init_busy <= sweep_active;
    end
  end

  // Clear the prefix of a slot, each bank in its own free cycles
  assign clear_accept = clear_valid && clear_ready;
  assign clear_finish = clear_busy && (clear_request == 4'b0);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      clear_request[k] = clear_busy && (clear_remaining[k] != 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      clear_ready <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      if (clear_accept) begin
        clear_busy <= 1'b1;
      end else if (clear_finish) begin
        clear_busy <= 1'b0;
      end
      clear_ready <= !sweep_active && !clear_accept && (!clear_busy || clear_finish);
      clear_done <= clear_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_accept) begin
      clearing_set <= clear.set;
      clearing_slot <= clear.slot;
    end
    if (clear_finish) begin
      clear_done_set <= clearing_set;
      clear_done_slot <= clearing_slot;
    end
    for (int k = 0; k < 4; k++) begin
      if (clear_accept) begin
        clear_remaining[k] <= 6'((9'(clear.words) + 9'd3 - 9'(k)) >> 2);
      end else if (clear_grant[k]) begin
        clear_remaining[k] <= clear_remaining[k] - 6'd1;
      end
    end
  end

  // Accept a readout when idle
  assign readout_accept = readout_valid && readout_ready;
  assign in_flight = 2'(issue1_valid) + 2'(issue2_valid) + 2'(issue3_valid);
  assign readout_finish = readout_busy && length_known && (read_index > {1'b0, read_final}) && (in_flight == 2'd0)
                          && !send_pending && !feed_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_busy <= 1'b0;
      readout_ready <= 1'b0;
    end else begin
      if (readout_accept) begin
        readout_busy <= 1'b1;
      end else if (readout_finish) begin
        readout_busy <= 1'b0;
      end
      readout_ready <= !sweep_active && !readout_accept && (!readout_busy || readout_finish);
    end
  end

  always_ff @(posedge clk) begin
    if (readout_accept) begin
      command_set <= readout.set;
      command_slot <= readout.slot;
      command_seq <= readout.seq;
      command_feedback <= readout.feedback_en;
      command_feedback_slot <= readout.feedback_slot;
      command_final <= 7'(readout.words - 8'd1);
    end
  end

  // Read word 0 alone, then the rest of the packet once its length is known, while the buffer has room for every
  // word in flight
  assign fifo_used = (send_used > feed_used) ? send_used : feed_used;
  assign read_request = readout_busy && (read_index <= {1'b0, read_final})
                        && (4'(fifo_used) + 4'(in_flight) < 4'(FIFO_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue1_valid <= 1'b0;
      issue2_valid <= 1'b0;
      issue3_valid <= 1'b0;
    end else begin
      issue1_valid <= read_grant;
      issue2_valid <= issue1_valid;
      issue3_valid <= issue2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (readout_accept) begin
      read_index <= '0;
    end else if (read_grant) begin
      read_index <= read_index + 8'd1;
    end
    issue1_index <= read_index[6:0];
    issue2_index <= issue1_index;
    issue3_index <= issue2_index;
    issue3_bank <= 8'(1) << {command_set, issue2_index[1:0]};
  end

  // Register the read word in its channel, then select it by a flag for each channel so that the wide select needs
  // no decode. A channel's register holds the word of either bank, and issue3 uses it only in the cycle after it is
  // loaded.
  for (genvar k = 0; k < 4; k++) begin : g_read_channel
    assign channel_read_capture[k] = issue2_valid && (issue2_index[1:0] == 2'(k));
    assign channel_read_select[k] = issue3_bank[k] || issue3_bank[4 + k];
  end

  // Chain the channels west to east
  assign readout_in = {readout_out[2:0], 128'd0};
  assign issue3_data = readout_out[3];
  assign issue3_word.data = issue3_data;
  assign issue3_word.index = issue3_index;

  always_ff @(posedge clk) begin
    if (issue3_valid && (issue3_index == 7'd0)) begin
      word0_length <= issue3_data[15:0];
    end
  end

  // Trim to the length in word 0
  assign length_beats = word0_length[15:4] + 12'(word0_length[3:0] != 4'd0);
  assign word0_short = length_beats > 12'(command_final);
  assign word0_final = word0_short ? command_final : length_beats[6:0];
  assign word0_keep = (word0_length[3:0] == 4'd0) ? 16'hffff : 16'((17'd1 << word0_length[3:0]) - 17'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_loaded <= 1'b0;
      length_known <= 1'b0;
    end else begin
      length_loaded <= issue3_valid && (issue3_index == 7'd0);
      if (readout_accept) begin
        length_known <= 1'b0;
      end else if (length_loaded) begin
        length_known <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (readout_accept) begin
      read_final <= '0;
    end else if (length_loaded) begin
      read_final <= word0_final;
    end
    if (length_loaded) begin
      packet_short <= word0_short;
      packet_keep <= word0_keep;
    end
  end

  // Buffer every word read for the egress and the feedback
  assign fifo_push = issue3_valid;
  assign send_used = write_pointer - send_pointer;
  assign feed_used = write_pointer - feed_pointer;
  assign send_pending = send_used != 3'd0;
  assign feed_pending = feed_used != 3'd0;
  assign send_data = fifo_data[send_pointer[1:0]];
  assign send_index = fifo_index[send_pointer[1:0]];
  assign feed_data = fifo_data[feed_pointer[1:0]];
  assign feed_index = fifo_index[feed_pointer[1:0]];

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    readout_word_t entry;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(fifo_push && (write_pointer[1:0] == 2'(i))),
      .scan_en(scan_en),
      .gated_clk(fifo_clock[i])
    );

    always_ff @(posedge fifo_clock[i]) begin
      entry <= issue3_word;
    end

    assign fifo_data[i] = entry.data;
    assign fifo_index[i] = entry.index;
  end

  // Feed back in word order, which keeps the XORs into one bank at least four cycles apart
  assign feedback_request = readout_busy && command_feedback && feed_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      send_pointer <= '0;
      feed_pointer <= '0;
    end else begin
      if (fifo_push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (beat1_load) begin
        send_pointer <= send_pointer + 3'd1;
      end
      if (!(readout_busy && command_feedback)) begin
        feed_pointer <= write_pointer + 3'(fifo_push);
      end else if (feedback_grant) begin
        feed_pointer <= feed_pointer + 3'd1;
      end
    end
  end

  // Send the recovered packet, marking the last word against the trim
  assign beat1_load = send_pending && length_known && (!beat1_valid || beat1_ready);
  assign send_last = send_index == read_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat1_valid <= 1'b0;
    end else if (beat1_load) begin
      beat1_valid <= 1'b1;
    end else if (beat1_ready) begin
      beat1_valid <= 1'b0;
    end
  end

  clock_gate u_beat1_gate (
    .clk(clk),
    .enable(beat1_load),
    .scan_en(scan_en),
    .gated_clk(beat1_clock)
  );

  always_ff @(posedge beat1_clock) begin
    beat1.data <= send_data;
    beat1.keep <= (send_last && !packet_short) ? packet_keep : 16'hffff;
    beat1.last <= send_last;
    beat1.err <= send_last && packet_short;
    beat1.lost <= 1'b0;
    beat1.recovered <= 1'b1;
    beat1.seq <= command_seq;
  end

endmodule
