// Word layouts, widths and parity shared by the scheduler units.
package shaper_pkg;

  // SIZES
  localparam int FLOW_BITS = 9;
  localparam int HANDLE_BITS = 10;
  localparam int TIME_BITS = 24;
  localparam int SLOT_BITS = 16;

  // A parked flow waits on the list of this slot ahead of the current one, so it is rechecked
  // several slots before its E even when its list holds a few flows.
  localparam logic [SLOT_BITS-1:0] PARK_OFFSET = 16'd504;

  // Clamp distance of the sweep and the cleared TAT, 4,096 slots in 1/256 slot.
  localparam logic [TIME_BITS-1:0] LAG_LIMIT = 24'h10_0000;

  // OPERATIONS OF THE SCHEDULER PIPELINE
  typedef enum logic [3:0] {
    OP_NONE        = 4'd0,
    OP_DEPART      = 4'd1,
    OP_ACTIVATE    = 4'd2,
    OP_RECHECK     = 4'd3,
    OP_CORRECT     = 4'd4,
    OP_SWEEP       = 4'd5,
    OP_TABLE_STATE = 4'd6,
    OP_TABLE_WHEEL = 4'd7,
    OP_TAIL        = 4'd8
  } op_kind_t;

  // One state write on its way to the state memories, kept two cycles after the write for forwarding.
  typedef struct packed {
    logic                 valid;       // writes the state word
    logic [FLOW_BITS-1:0] flow;
    logic [TIME_BITS-1:0] tat_s;
    logic [TIME_BITS-1:0] tat_p;
    logic [FLOW_BITS-1:0] link;
    logic                 link_valid;
    logic                 link_owned;  // the link comes from a push or a splice merge, never from a snoop
    logic                 push;        // pushes the flow on a wheel list at the write
    logic                 park;        // the list is the parked list of the target slot
    logic [8:0]           target;      // wheel index of the push
    logic                 wheel_read;  // reads the wheel at u = 2 (push or register read)
  } state_write_t;

  // PARITY
  function automatic logic parity_of(input logic [30:0] data);
    return ^data;
  endfunction

  // STATE WORDS
  function automatic logic [31:0] state_word_a(
    input logic [TIME_BITS-1:0] tat_s,
    input logic [FLOW_BITS-1:0] link
  );
    logic [30:0] data;

    data = {link[6:0], tat_s};
    return {parity_of(data), data};
  endfunction

  function automatic logic [31:0] state_word_b(
    input logic [TIME_BITS-1:0] tat_p,
    input logic [FLOW_BITS-1:0] link,
    input logic                 link_valid
  );
    logic [30:0] data;

    data = {4'b0000, link_valid, link[8:7], tat_p};
    return {parity_of(data), data};
  endfunction

  // WHEEL WORD
  typedef struct packed {
    logic                 parity;
    logic [1:0]           zero;
    logic                 park_valid;
    logic                 due_valid;
    logic [FLOW_BITS-1:0] park_head;
    logic [FLOW_BITS-1:0] due_tail;
    logic [FLOW_BITS-1:0] due_head;
  } wheel_word_t;

  function automatic wheel_word_t wheel_seal(input wheel_word_t word);
    wheel_word_t sealed;

    sealed = word;
    sealed.zero = 2'b00;
    sealed.parity = parity_of(sealed[30:0]);
    return sealed;
  endfunction

  // QUEUE WORD
  // An idle flow keeps the E of its last departure in the head and tail fields.
  typedef struct packed {
    logic                   parity;
    logic [10:0]            backlog;
    logic [HANDLE_BITS-1:0] tail;
    logic [HANDLE_BITS-1:0] head;
  } queue_word_t;

  function automatic queue_word_t queue_seal(input queue_word_t word);
    queue_word_t sealed;

    sealed = word;
    sealed.parity = parity_of(sealed[30:0]);
    return sealed;
  endfunction

  // LINK WORD
  function automatic logic [15:0] link_word(input logic [HANDLE_BITS-1:0] next);
    return {^next, 5'b00000, next};
  endfunction

  // TIME COMPARISONS
  // Times are compared modulo 2^24 within half the range.
  function automatic logic time_before(
    input logic [TIME_BITS-1:0] a,
    input logic [TIME_BITS-1:0] b
  );
    logic [TIME_BITS-1:0] difference;

    difference = a - b;
    return difference[TIME_BITS-1];
  endfunction

endpackage
