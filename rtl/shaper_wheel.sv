// Timing wheel: slot list pushes, splice of the next slot onto the eligible list, parked lists.
module shaper_wheel
  import shaper_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   running,
  input  logic [2:0]             phase,
  input  logic [15:0]            slot,
  input  logic                   clear_busy,
  input  logic [8:0]             clear_index,

  // eligible list
  output logic                   eligible_valid,
  output logic [FLOW_BITS-1:0]   eligible_head,
  input  logic                   pop,                // c0
  input  logic                   dep_next_load,      // c2
  input  logic [FLOW_BITS-1:0]   dep_next,

  // pushes of the scheduler pipeline
  input  state_write_t           push_read,
  input  state_write_t           push_write,
  output logic [FLOW_BITS-1:0]   push_link,
  output logic                   push_link_valid,

  // merges into the splice, c4
  input  logic                   dep_merge,
  input  logic                   arr_fast,
  input  logic [FLOW_BITS-1:0]   arr_flow,
  output logic [FLOW_BITS-1:0]   dep_merge_link,
  output logic                   dep_merge_link_valid,
  output logic [FLOW_BITS-1:0]   arr_merge_link,
  output logic                   arr_merge_link_valid,

  // eligible tail word
  output logic                   tail_write,
  output logic [FLOW_BITS-1:0]   tail_write_flow,
  output logic [TIME_BITS-1:0]   tail_write_tat_s,
  output logic [TIME_BITS-1:0]   tail_write_tat_p,
  output logic [FLOW_BITS-1:0]   tail_write_link,
  output logic                   tail_read,
  output logic [FLOW_BITS-1:0]   tail_read_flow,
  input  logic                   tail_load,          // c1
  input  logic [TIME_BITS-1:0]   tail_tat_s,
  input  logic [TIME_BITS-1:0]   tail_tat_p,
  input  logic                   write_valid,
  input  logic [FLOW_BITS-1:0]   write_flow,
  input  logic [TIME_BITS-1:0]   write_tat_s,
  input  logic [TIME_BITS-1:0]   write_tat_p,

  // parked lists
  output logic                   parked_valid,       // c4
  output logic [FLOW_BITS-1:0]   parked_head,
  input  logic                   parked_ready,

  // register read
  output logic                   table_wheel_done,   // c0
  output logic [31:0]            table_wheel_word,

  // memory
  output logic                   wheel_read_enable,
  output logic [8:0]             wheel_read_addr,
  input  logic [31:0]            wheel_rdata,
  output logic                   wheel_write_enable,
  output logic [8:0]             wheel_write_addr,
  output logic [31:0]            wheel_wdata,

  // parity
  input  logic                   inject,
  output logic                   inject_done,
  output logic                   parity_error,
  output logic [8:0]             parity_error_index
);

  // READ PORT
  // The splice reads slot RT + 1 in c2; pushes read their target two cycles before their write.
  logic [8:0] splice_index;

  assign splice_index = slot[8:0] + 9'd1;

  always_comb begin
    wheel_read_enable = 1'b0;
    wheel_read_addr = push_read.target;
    if (running) begin
      if (phase == 3'd2) begin
        wheel_read_enable = 1'b1;
        wheel_read_addr = splice_index;
      end else if (push_read.wheel_read) begin
        wheel_read_enable = 1'b1;
      end
    end
  end

  logic [31:0] wheel_q;

  always_ff @(posedge clk) begin
    wheel_q <= wheel_rdata;
  end

  // WRITE HISTORY
  // Every wheel access is a read two cycles before its write, so the two writes in between are
  // forwarded.
  logic        history_valid [2];
  logic [8:0]  history_index [2];
  logic [31:0] history_word [2];

  logic [8:0]  compose_index;
  logic        compose_hit;
  wheel_word_t compose_old;

  assign compose_index = (phase == 3'd4) ? splice_index : push_write.target;

  always_comb begin
    compose_hit = 1'b0;
    compose_old = wheel_q;
    if (history_valid[1] && history_index[1] == compose_index) begin
      compose_hit = 1'b1;
      compose_old = history_word[1];
    end
    if (history_valid[0] && history_index[0] == compose_index) begin
      compose_hit = 1'b1;
      compose_old = history_word[0];
    end
  end

  // PUSH
  // Lists are pushed at the head, so a push writes only the wheel word and the pushed flow's state.
  wheel_word_t pushed;

  always_comb begin
    pushed = compose_old;
    push_link = compose_old.due_head;
    push_link_valid = compose_old.due_valid;
    if (push_write.park) begin
      pushed.park_head = push_write.flow;
      pushed.park_valid = 1'b1;
      push_link = compose_old.park_head;
      push_link_valid = compose_old.park_valid;
    end else begin
      pushed.due_head = push_write.flow;
      pushed.due_valid = 1'b1;
      if (!compose_old.due_valid) begin
        pushed.due_tail = push_write.flow;
      end
    end
  end

  // SPLICE
  // A departure or activation due in the next slot is too late for the wheel, so it joins the due
  // list here, ahead of the flows already on it.
  logic [FLOW_BITS-1:0] dep_flow;
  logic                 due_any;
  logic [FLOW_BITS-1:0] due_first;
  logic [FLOW_BITS-1:0] due_last;
  wheel_word_t          spliced;
  logic                 splice;

  assign dep_flow = push_read.flow;

  assign splice = running & (phase == 3'd4);

  assign due_any = dep_merge | arr_fast | compose_old.due_valid;

  always_comb begin
    due_first = compose_old.due_head;
    if (arr_fast) begin
      due_first = arr_flow;
    end
    if (dep_merge) begin
      due_first = dep_flow;
    end
  end

  always_comb begin
    due_last = compose_old.due_tail;
    if (!compose_old.due_valid) begin
      due_last = arr_fast ? arr_flow : dep_flow;
    end
  end

  assign dep_merge_link = arr_fast ? arr_flow : compose_old.due_head;

  assign dep_merge_link_valid = arr_fast | compose_old.due_valid;

  assign arr_merge_link = compose_old.due_head;

  assign arr_merge_link_valid = compose_old.due_valid;

  assign parked_valid = splice & compose_old.park_valid;

  assign parked_head = compose_old.park_head;

  // A parked list that finds the recheck queue full stays where it is and comes round again.
  always_comb begin
    spliced = compose_old;
    spliced.due_valid = 1'b0;
    if (parked_ready) begin
      spliced.park_valid = 1'b0;
    end
  end

  // WRITE PORT
  logic inject_used;

  logic push_now;

  assign push_now = running & (phase != 3'd4) & push_write.push;

  always_comb begin
    wheel_write_enable = 1'b0;
    wheel_write_addr = compose_index;
    wheel_wdata = wheel_seal(pushed);
    if (clear_busy) begin
      wheel_write_enable = 1'b1;
      wheel_write_addr = clear_index;
      wheel_wdata = '0;
    end else if (splice) begin
      wheel_write_enable = 1'b1;
      wheel_wdata = wheel_seal(spliced);
    end else if (push_now) begin
      wheel_write_enable = 1'b1;
    end
    wheel_wdata[31] = wheel_wdata[31] ^ (inject & !inject_used);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid[0] <= 1'b0;
      history_valid[1] <= 1'b0;
    end else begin
      history_valid[0] <= wheel_write_enable & ~clear_busy;
      history_valid[1] <= history_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    history_index[0] <= wheel_write_addr;
    history_word[0] <= wheel_wdata;
    history_index[1] <= history_index[0];
    history_word[1] <= history_word[0];
  end

  // PARITY

  assign inject_done = inject & !inject_used & wheel_write_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_used <= 1'b0;
    end else begin
      inject_used <= (inject_used | inject_done) & inject;
    end
  end

  assign parity_error = running & (splice | push_now) & !compose_hit & (^wheel_q);

  assign parity_error_index = compose_index;

  assign table_wheel_done = running & (phase == 3'd0) & push_write.wheel_read & !push_write.push;

  assign table_wheel_word = wheel_q;

  // ELIGIBLE LIST
  logic                 eligible_update;
  logic                 eligible_clk;
  logic                 eligible_valid_next;
  logic [FLOW_BITS-1:0] eligible_head_next;
  logic [FLOW_BITS-1:0] eligible_tail;
  logic [FLOW_BITS-1:0] eligible_tail_next;

  always_comb begin
    eligible_valid_next = eligible_valid;
    eligible_head_next = eligible_head;
    eligible_tail_next = eligible_tail;
    if (pop && eligible_head == eligible_tail) begin
      eligible_valid_next = 1'b0;
    end
    if (dep_next_load && eligible_valid) begin
      eligible_head_next = dep_next;
    end
    if (splice && due_any) begin
      eligible_valid_next = 1'b1;
      eligible_tail_next = due_last;
      if (!eligible_valid) begin
        eligible_head_next = due_first;
      end
    end
  end

  assign eligible_update = pop | dep_next_load | (splice & due_any);

  shaper_clock_gate u_eligible_gate (
    .clk         (clk),
    .enable      (eligible_update),
    .test_enable (test_enable),
    .gated_clk   (eligible_clk)
  );

  always_ff @(posedge eligible_clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible_valid <= 1'b0;
      eligible_head <= '0;
      eligible_tail <= '0;
    end else begin
      eligible_valid <= eligible_valid_next;
      eligible_head <= eligible_head_next;
      eligible_tail <= eligible_tail_next;
    end
  end

  // TAIL WORD
  // The old tail's state word is rewritten whole with its new link, so its TATs are kept here and
  // follow every write of that flow.
  logic [TIME_BITS-1:0] tail_word_s;
  logic [TIME_BITS-1:0] tail_word_p;
  logic                 tail_snoop;
  logic                 tail_word_clk;

  assign tail_write = splice & due_any & eligible_valid;

  assign tail_write_flow = eligible_tail;

  assign tail_write_tat_s = tail_word_s;

  assign tail_write_tat_p = tail_word_p;

  assign tail_write_link = due_first;

  assign tail_read = splice & compose_old.due_valid;

  assign tail_read_flow = compose_old.due_tail;

  assign tail_snoop = write_valid & (write_flow == eligible_tail);

  shaper_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load | tail_snoop),
    .test_enable (test_enable),
    .gated_clk   (tail_word_clk)
  );

  always_ff @(posedge tail_word_clk) begin
    if (tail_load) begin
      tail_word_s <= tail_tat_s;
      tail_word_p <= tail_tat_p;
    end else begin
      tail_word_s <= write_tat_s;
      tail_word_p <= write_tat_p;
    end
  end

endmodule
