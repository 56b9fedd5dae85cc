// Departure unit: pop of the eligible head, dequeue, egress push and the charge at acceptance.
module shaper_departure
  import shaper_pkg::*;
#(
  parameter int FIFO_DEPTH = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   running,
  input  logic [2:0]             phase,
  input  logic [15:0]            slot,

  // pop
  input  logic                   eligible_valid,
  input  logic [FLOW_BITS-1:0]   eligible_head,
  output logic                   pop,
  output logic                   inflight_hit,       // c2
  output logic [5:0]             ahead,              // c2 and c3
  output logic                   still_backlogged,   // c3
  input  logic                   dep_go,             // c3
  input  logic [2:0]             dep_class,          // c3
  input  logic                   dep_idle,           // c4

  // queue and link memories
  output logic                   queue_read,         // c0
  output logic                   queue_write,        // c4
  output logic [8:0]             queue_addr,
  output queue_word_t            queue_wdata,
  input  logic [31:0]            queue_rdata,
  output logic                   link_read,          // c2
  output logic [HANDLE_BITS-1:0] link_read_addr,
  input  logic [15:0]            link_q,             // c4

  // arrival of this slot
  input  logic                   arr_this_slot,      // c2
  input  logic [FLOW_BITS-1:0]   arr_this_flow,
  input  logic                   arr_wrote,          // c4
  input  logic [FLOW_BITS-1:0]   arr_wrote_flow,
  input  queue_word_t            arr_wrote_word,
  input  logic                   arr_appended,
  input  logic [HANDLE_BITS-1:0] arr_old_tail,
  input  logic [HANDLE_BITS-1:0] arr_handle,

  // corrections
  output logic                   corr_valid,
  output logic [FLOW_BITS-1:0]   corr_flow,
  output logic [15:0]            corr_slot,
  input  logic                   corr_take,

  // egress FIFO and south port
  output logic                   egress_push,
  output logic [22:0]            egress_data,
  input  logic [$clog2(FIFO_DEPTH+1)-1:0] egress_count,
  input  logic                   egress_valid,
  output logic                   egress_ready,
  output logic                   depart_valid,
  input  logic                   depart_ready,
  output logic                   event_departure,

  // parity
  output logic                   queue_parity_error, // c2
  output logic                   link_parity_error,  // c4
  output logic [FLOW_BITS-1:0]   queue_error_index,
  output logic [HANDLE_BITS-1:0] link_error_index
);

  localparam int SHADOW = FIFO_DEPTH + 4;
  localparam int POINTER_BITS = $clog2(SHADOW);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(SHADOW - 1);
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);

  // POP
  logic                  room;
  logic [POINTER_BITS:0] shadow_count;

  assign room = (egress_count < COUNT_BITS'(FIFO_DEPTH)) && (shadow_count < (POINTER_BITS + 1)'(SHADOW));

  assign pop = running & (phase == 3'd0) & eligible_valid & room;

  // DEQUEUE
  logic [FLOW_BITS-1:0] flow;
  logic                 flow_clk;
  queue_word_t          queue_q;
  logic                 queue_clk;
  logic                 popped;

  shaper_clock_gate u_flow_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (flow_clk)
  );

  always_ff @(posedge flow_clk) begin
    flow <= eligible_head;
    ahead <= 6'(egress_count);
  end

  logic popped_c1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popped_c1 <= 1'b0;
      popped <= 1'b0;
    end else begin
      popped_c1 <= pop;
      popped <= popped_c1;
    end
  end

  shaper_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (phase == 3'd1),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_q <= queue_rdata;
  end

  assign queue_read = pop;

  assign queue_addr = (phase == 3'd4) ? flow : eligible_head;

  assign link_read = popped;

  assign link_read_addr = queue_q.head;

  assign queue_parity_error = popped & (phase == 3'd2) & (^queue_q);

  assign queue_error_index = flow;

  // BACKLOG
  // An arrival of the same flow in this slot is always an append, because the flow is listed.
  logic backlog_more;
  logic arrival_same;

  assign arrival_same = arr_this_slot & (arr_this_flow == flow);

  assign backlog_more = (queue_q.backlog > 11'd1) | arrival_same;

  always_ff @(posedge clk) begin
    still_backlogged <= backlog_more;
  end

  // QUEUE WRITE
  // The arrival wrote this queue word in c3, after the read of c0, so its word is the base.
  queue_word_t          base;
  logic [HANDLE_BITS-1:0] next_handle;
  logic                 next_forwarded;
  logic                 departing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      departing <= 1'b0;
    end else begin
      departing <= dep_go;
    end
  end

  assign base = (arr_wrote && arr_wrote_flow == flow) ? arr_wrote_word : queue_q;

  assign next_forwarded = arr_wrote && arr_wrote_flow == flow && arr_appended && arr_old_tail == queue_q.head;

  assign next_handle = next_forwarded ? arr_handle : link_q[9:0];

  assign queue_write = running & (phase == 3'd4) & departing;

  always_comb begin
    queue_wdata = base;
    queue_wdata.backlog = base.backlog - 11'd1;
    queue_wdata.head = next_handle;
    if (dep_idle) begin
      queue_wdata.head = '0;
      queue_wdata.tail = '0;
    end
    queue_wdata = queue_seal(queue_wdata);
  end

  assign link_parity_error = queue_write & !dep_idle & !next_forwarded & (^link_q);

  assign link_error_index = queue_q.head;

  // EGRESS
  logic [21:0] descriptor;
  logic        sent;
  logic        transfer;

  assign descriptor = {dep_class, flow, queue_q.head};

  assign egress_push = running & (phase == 3'd3) & dep_go;

  assign egress_data = {^descriptor, descriptor};

  // At most one descriptor leaves in a slot.
  assign depart_valid = egress_valid & ~sent;

  assign egress_ready = depart_ready & ~sent;

  assign transfer = depart_valid & depart_ready;

  assign event_departure = transfer;

  // At most one descriptor leaves in a slot.
  assert property (@(posedge clk) disable iff (!running) !(sent && transfer));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent <= 1'b0;
    end else if (phase == 3'd4) begin
      sent <= 1'b0;
    end else begin
      sent <= sent | transfer;
    end
  end

  // SHADOW OF THE EGRESS PATH
  // One entry per popped descriptor, in FIFO order: flow and pop slot, then the acceptance slot. An
  // entry stays until its correction has been issued, so its flow is not popped again before that.
  logic [POINTER_BITS-1:0] alloc_pointer;
  logic [POINTER_BITS-1:0] accept_pointer;
  logic [POINTER_BITS-1:0] retire_pointer;
  logic [SHADOW-1:0]       entry_valid;
  logic [FLOW_BITS-1:0]    entry_flow [SHADOW];
  logic [15:0]             entry_popped [SHADOW];
  logic [15:0]             entry_accepted [SHADOW];
  logic [SHADOW-1:0]       entry_accept_done;
  logic                    head_accepted;
  logic                    head_late;
  logic                    retire;

  for (genvar i = 0; i < SHADOW; i++) begin : g_shadow
    logic alloc_clk;
    logic accept_clk;

    shaper_clock_gate u_alloc_gate (
      .clk         (clk),
      .enable      (egress_push && alloc_pointer == POINTER_BITS'(i)),
      .test_enable (test_enable),
      .gated_clk   (alloc_clk)
    );

    logic [FLOW_BITS-1:0] popped_flow;
    logic [15:0]          popped_slot;
    logic [15:0]          accepted_slot;

    always_ff @(posedge alloc_clk) begin
      popped_flow <= flow;
      popped_slot <= slot + {10'd0, ahead};
    end

    assign entry_flow[i] = popped_flow;

    assign entry_popped[i] = popped_slot;

    shaper_clock_gate u_accept_gate (
      .clk         (clk),
      .enable      (transfer && accept_pointer == POINTER_BITS'(i)),
      .test_enable (test_enable),
      .gated_clk   (accept_clk)
    );

    always_ff @(posedge accept_clk) begin
      accepted_slot <= slot;
    end

    assign entry_accepted[i] = accepted_slot;
  end

  assign head_accepted = entry_valid[retire_pointer] & entry_accept_done[retire_pointer];

  assign head_late = entry_accepted[retire_pointer] != entry_popped[retire_pointer];

  assign retire = head_accepted & (!head_late | corr_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_accept_done <= '0;
    end else begin
      for (int i = 0; i < SHADOW; i++) begin
        if (egress_push && alloc_pointer == POINTER_BITS'(i)) begin
          entry_valid[i] <= 1'b1;
          entry_accept_done[i] <= 1'b0;
        end
        if (transfer && accept_pointer == POINTER_BITS'(i)) begin
          entry_accept_done[i] <= 1'b1;
        end
        if (retire && retire_pointer == POINTER_BITS'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == LAST) ? '0 : pointer + POINTER_BITS'(1);
  endfunction

  logic pointer_clk;

  shaper_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (egress_push | transfer | retire),
    .test_enable (test_enable),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
      accept_pointer <= '0;
      retire_pointer <= '0;
      shadow_count <= '0;
    end else begin
      if (egress_push) begin
        alloc_pointer <= advance(alloc_pointer);
      end
      if (transfer) begin
        accept_pointer <= advance(accept_pointer);
      end
      if (retire) begin
        retire_pointer <= advance(retire_pointer);
      end
      if (egress_push && !retire) begin
        shadow_count <= shadow_count + 1'b1;
      end else if (retire && !egress_push) begin
        shadow_count <= shadow_count - 1'b1;
      end
    end
  end

  // CORRECTION CANDIDATE
  // The late head is registered before the background engine takes it, so the contract address
  // starts at a flop and not at the retire pointer's selection. A candidate taken in this cycle is
  // cleared, because the pointer moves on and the flops still hold the retired record.
  logic candidate;
  logic candidate_clk;

  assign candidate = head_accepted & head_late;

  shaper_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (candidate),
    .test_enable (test_enable),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    corr_flow <= entry_flow[retire_pointer];
    corr_slot <= entry_accepted[retire_pointer];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= candidate & !corr_take;
    end
  end

  // A valid candidate is the present head record.
  assert property (@(posedge clk) disable iff (!rst_n)
    !corr_valid || (candidate && corr_flow == entry_flow[retire_pointer] && corr_slot == entry_accepted[retire_pointer]));

  // IN-FLIGHT CHECK
  logic hit;

  always_comb begin
    hit = 1'b0;
    for (int i = 0; i < SHADOW; i++) begin
      if (entry_valid[i] && entry_flow[i] == flow) begin
        hit = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    inflight_hit <= hit;
  end

endmodule
