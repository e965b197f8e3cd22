// HARQ receiver types
package harq_pkg;

  // sizing
  localparam int SLOTS = 16;
  localparam int SET_SLOTS = SLOTS / 2;
  localparam int SLOT_WORDS = 128;
  localparam int WINDOW = 1024;
  localparam int TICK_CYCLES = 64;

  // packet kinds
  localparam logic [1:0] KIND_MEDIA = 2'd0;
  localparam logic [1:0] KIND_ROW_FEC = 2'd1;
  localparam logic [1:0] KIND_COL_FEC = 2'd2;

  // parity sets
  localparam logic SET_ROW = 1'b0;
  localparam logic SET_COL = 1'b1;

  // one word from the ingress FIFO
  typedef struct packed {
    logic [127:0] data;
    logic [3:0] empty;
    logic sop;
    logic eop;
    logic err;
  } ingress_word_t;

  // parsed header, one cycle ahead of the packet's word 0
  typedef struct packed {
    logic [1:0] kind;
    logic [15:0] seq;
    logic [15:0] snbase;
    logic [7:0] offset;
    logic [7:0] na;
    logic [15:0] length;
    logic too_long;
  } packet_header_t;

  // realigned record word: word 0 holds the recovery fields
  typedef struct packed {
    logic [127:0] data;
    logic [6:0] index;
    logic last;
    logic err;
  } record_word_t;

  // parity update for one word in both sets
  typedef struct packed {
    logic [127:0] data;
    logic [6:0] index;
    logic row_en;
    logic [2:0] row_slot;
    logic col_en;
    logic [2:0] col_slot;
  } parity_update_t;

  // recovery readout command
  typedef struct packed {
    logic set;
    logic [2:0] slot;
    logic [7:0] words;
    logic [15:0] seq;
    logic feedback_en;
    logic [2:0] feedback_slot;
  } readout_cmd_t;

  // slot clear command
  typedef struct packed {
    logic set;
    logic [2:0] slot;
    logic [7:0] words;
  } clear_cmd_t;

  // egress beat, either stream
  typedef struct packed {
    logic [127:0] data;
    logic [15:0] keep;
    logic last;
    logic err;
    logic lost;
    logic recovered;
    logic [15:0] seq;
  } egress_beat_t;

  // loss marker for a run of sequence numbers
  typedef struct packed {
    logic [15:0] seq;
    logic [10:0] count;
  } loss_marker_t;

  // tid 0 packet outcome at its end
  typedef struct packed {
    logic [15:0] seq;
    logic good;
    logic delivered;
  } egress_end_t;

  // NACK request
  typedef struct packed {
    logic [15:0] pid;
    logic [15:0] blp;
  } nack_req_t;

  // configuration as the core applies it
  typedef struct packed {
    logic enable;
    logic [15:0] media_port;
    logic [31:0] media_ssrc;
    logic [3:0] retry_limit;
    logic [3:0] rtt_factor;
    logic [19:0] rtt_initial;
    logic [19:0] rtt_floor;
    logic [15:0] loss_window;
    logic [15:0] loss_threshold_1;
    logic [15:0] loss_threshold_2;
    logic [15:0] loss_threshold_3;
    logic [15:0] matrix_level_0;
    logic [15:0] matrix_level_1;
    logic [15:0] matrix_level_2;
    logic [15:0] matrix_level_3;
  } config_t;

  // largest group, in members
  localparam int MEMBERS = 20;

  // sequence table operations
  localparam logic [2:0] OP_DECIDE = 3'd0;
  localparam logic [2:0] OP_END = 3'd1;
  localparam logic [2:0] OP_RECOVER = 3'd3;
  localparam logic [2:0] OP_NACK = 3'd4;
  localparam logic [2:0] OP_LOSE = 3'd5;
  localparam logic [2:0] OP_SWEEP = 3'd6;
  localparam logic [2:0] OP_FLUSH = 3'd7;

  // sequence table outcomes
  localparam logic [2:0] OUTCOME_DONE = 3'd0;
  localparam logic [2:0] OUTCOME_NONE = 3'd1;
  localparam logic [2:0] OUTCOME_DUPLICATE = 3'd2;
  localparam logic [2:0] OUTCOME_OUTSIDE = 3'd3;
  localparam logic [2:0] OUTCOME_FAR = 3'd4;
  localparam logic [2:0] OUTCOME_WAIT = 3'd5;
  localparam logic [2:0] OUTCOME_RESOLVED = 3'd6;

  // packet kinds in the controller's packet queue
  localparam logic [1:0] PACKET_MEDIA = 2'd0;
  localparam logic [1:0] PACKET_ROW_FEC = 2'd1;
  localparam logic [1:0] PACKET_COL_FEC = 2'd2;
  localparam logic [1:0] PACKET_FAR = 2'd3;

  // group lookup purposes
  localparam logic [1:0] LOOKUP_MEDIA = 2'd0;
  localparam logic [1:0] LOOKUP_FEC = 2'd1;
  localparam logic [1:0] LOOKUP_RECOVERY = 2'd2;
  localparam logic [1:0] LOOKUP_LOST = 2'd3;

  // controller request to the sequence table
  typedef struct packed {
    logic [2:0] op;
    logic [15:0] seq;
    logic good;
    logic delivered;
    logic named;
  } seq_op_t;

  // outcome of a sequence table operation
  typedef struct packed {
    logic [2:0] op;
    logic [15:0] seq;
    logic [2:0] outcome;
    logic stored;
    logic lost;
    logic [15:0] lost_seq;
    logic ahead;
  } seq_result_t;

  // request mark from the NACK builder, with the tag that its result returns
  typedef struct packed {
    logic [15:0] seq;
    logic named;
    logic [5:0] tag;
  } mark_op_t;

  typedef struct packed {
    logic [5:0] tag;
    logic done;
  } mark_result_t;

  // expired entry found by the scanner
  typedef struct packed {
    logic lose;
    logic [15:0] seq;
    logic [15:0] mask;
    logic pid_marked;
    logic [15:0] marked;
  } expiry_t;

  // matrix in force, as the decision maps packets
  typedef struct packed {
    logic valid;
    logic [1:0] generation;
    logic [15:0] base;
    logic [15:0] protect_start;
    logic protect_all;
    logic [4:0] columns;
    logic [4:0] rows;
    logic [8:0] size;
    logic [11:0] size_reciprocal;
    logic [13:0] column_reciprocal;
  } matrix_t;

  // one group named by a lookup
  typedef struct packed {
    logic valid;
    logic [15:0] base;
    logic [4:0] stride;
    logic [4:0] size;
    logic [4:0] member;
  } group_key_t;

  // packet at the decision's last mapping stage, one cycle ahead of its group lookup
  typedef struct packed {
    logic valid;
    logic [1:0] purpose;
    logic too_long;
    logic [7:0] words;
    logic skip_set;
    logic [15:0] map_seq;
    logic [4:0] offset;
    logic [4:0] na;
    logic [2:0] outcome;
    logic init_drop;
    logic stored;
    logic map_ok;
    logic [1:0] generation;
    logic fec_far;
    logic fits;
    logic [15:0] row_base;
    logic [15:0] column_base;
    logic [4:0] row;
    logic [4:0] column;
  } lookup_ahead_t;

  // group lookup from the decision
  typedef struct packed {
    logic [1:0] purpose;
    logic may_open;
    logic may_xor;
    logic too_long;
    logic [7:0] words;
    logic skip_set;
    group_key_t row;
    group_key_t col;
    lookup_ahead_t ahead;
  } group_lookup_t;

  // Form a group lookup from its packet and the matrix in force
  function automatic group_lookup_t lookup_from(lookup_ahead_t packet, matrix_t matrix);
    group_lookup_t lookup;
    logic mapped;
    logic accepted;
    mapped = packet.map_ok && (packet.generation == matrix.generation);
    accepted = (packet.outcome == OUTCOME_DONE) && !packet.init_drop;
    lookup = '0;
    lookup.purpose = packet.purpose;
    lookup.too_long = packet.too_long;
    lookup.words = packet.words;
    lookup.skip_set = packet.skip_set;
    lookup.row.base = packet.row_base;
    lookup.row.stride = 5'd1;
    lookup.row.size = matrix.columns;
    lookup.row.member = packet.column;
    lookup.col.base = packet.column_base;
    lookup.col.stride = matrix.columns;
    lookup.col.size = matrix.rows;
    lookup.col.member = packet.row;
    case (packet.purpose)
      LOOKUP_MEDIA: begin
        lookup.row.valid = mapped && accepted && !packet.stored;
        lookup.col.valid = mapped && accepted && !packet.stored;
        lookup.may_open = 1'b1;
        lookup.may_xor = !packet.too_long;
      end
      LOOKUP_FEC: begin
        lookup.may_open = matrix.valid && packet.fits && packet.map_ok;
        lookup.may_xor = !packet.too_long;
        if (packet.skip_set) begin
          lookup.col.valid = !packet.init_drop && !packet.fec_far;
          lookup.col.base = packet.map_seq;
          lookup.col.stride = packet.offset;
          lookup.col.size = packet.na;
          lookup.col.member = '0;
        end else begin
          lookup.row.valid = !packet.init_drop && !packet.fec_far;
          lookup.row.base = packet.map_seq;
          lookup.row.stride = packet.offset;
          lookup.row.size = packet.na;
          lookup.row.member = '0;
        end
      end
      default: begin
        lookup.row.valid = mapped;
        lookup.col.valid = mapped;
      end
    endcase
    return lookup;
  endfunction

  // group lookup result, one cycle later
  typedef struct packed {
    logic [1:0] purpose;
    logic row_found;
    logic row_xor;
    logic [2:0] row_slot;
    logic [4:0] row_member;
    logic col_found;
    logic col_xor;
    logic [2:0] col_slot;
    logic [4:0] col_member;
    logic duplicate;
  } group_result_t;

  // packet that left the decision, for the controller
  typedef struct packed {
    logic [1:0] kind;
    logic [15:0] seq;
    logic [4:0] offset;
    logic [4:0] na;
    logic mismatch;
    logic row_xor;
    logic [2:0] row_slot;
    logic [4:0] row_member;
    logic col_xor;
    logic [2:0] col_slot;
    logic [4:0] col_member;
  } packet_start_t;

endpackage
