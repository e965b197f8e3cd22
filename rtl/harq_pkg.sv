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

endpackage
