// Arrival unit: descriptor take, descriptor parity, queue append and activation of an idle flow.
module shaper_arrival
  import shaper_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   running,
  input  logic                   enable,
  input  logic [2:0]             phase,
  input  logic                   clear_busy,
  input  logic [8:0]             clear_index,

  // ingress FIFO
  output logic                   accept_enable,
  input  logic                   fifo_valid,
  input  logic [19:0]            fifo_data,
  output logic                   take,

  // to the scheduler
  output logic                   arr_valid,          // c2
  output logic [FLOW_BITS-1:0]   arr_flow,
  output logic                   arr_activate,       // c4

  // to the departure unit
  output logic                   arr_this_slot,      // c2
  output logic                   arr_wrote,          // c4
  output logic [FLOW_BITS-1:0]   arr_wrote_flow,
  output queue_word_t            arr_wrote_word,
  output logic                   arr_appended,
  output logic [HANDLE_BITS-1:0] arr_old_tail,
  output logic [HANDLE_BITS-1:0] arr_handle,

  // queue memory, shared with the departure unit and the register read
  input  logic                   dep_queue_read,     // c0
  input  logic                   dep_queue_write,    // c4
  input  logic [8:0]             dep_queue_addr,
  input  queue_word_t            dep_queue_wdata,
  input  logic                   table_queue_read,   // c2
  input  logic [8:0]             table_queue_addr,
  output logic                   queue_enable,
  output logic                   queue_write,
  output logic [8:0]             queue_addr,
  output logic [31:0]            queue_wdata,
  input  logic [31:0]            queue_rdata,

  // link write of the append, c3
  output logic                   link_write,
  output logic [HANDLE_BITS-1:0] link_write_addr,
  output logic [HANDLE_BITS-1:0] link_write_next,

  // events and parity
  output logic                   event_arrival,
  output logic                   event_descriptor_error,
  output logic                   descriptor_error_index_valid,
  output logic [FLOW_BITS-1:0]   descriptor_error_index,
  output logic                   queue_parity_error, // c3
  output logic [FLOW_BITS-1:0]   queue_error_index,
  input  logic                   inject,
  output logic                   inject_done
);

  // INGRESS FIFO
  // One descriptor is taken in c0 of every slot.
  assign accept_enable = running & enable;

  assign take = running & (phase == 3'd0);

  // DESCRIPTOR
  logic                   held;
  logic [19:0]            descriptor;
  logic                   descriptor_clk;
  logic                   good;
  logic [FLOW_BITS-1:0]   flow;
  logic [HANDLE_BITS-1:0] handle;

  shaper_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      descriptor <= '0;
    end else begin
      held <= fifo_valid;
      descriptor <= fifo_data;
    end
  end

  assign good = ~^descriptor;

  assign flow = descriptor[8:0];

  assign handle = descriptor[18:9];

  assign arr_valid = held & good;

  assign arr_flow = flow;

  assign arr_this_slot = held & good;

  assign event_descriptor_error = running & (phase == 3'd1) & held & !good;

  assign descriptor_error_index_valid = event_descriptor_error;

  assign descriptor_error_index = flow;

  // QUEUE PORT
  logic inject_used;

  // c0 departure read, c1 arrival read, c2 register read, c3 arrival write, c4 departure write.
  queue_word_t appended;
  logic        append_write;

  always_comb begin
    queue_enable = 1'b0;
    queue_write = 1'b0;
    queue_addr = flow;
    queue_wdata = appended;
    if (clear_busy) begin
      queue_enable = 1'b1;
      queue_write = 1'b1;
      queue_addr = clear_index;
      queue_wdata = '0;
    end else if (running) begin
      case (phase)
        3'd0: begin
          queue_enable = dep_queue_read;
          queue_addr = dep_queue_addr;
        end
        3'd1: begin
          queue_enable = held & good;
        end
        3'd2: begin
          queue_enable = table_queue_read;
          queue_addr = table_queue_addr;
        end
        3'd3: begin
          queue_enable = append_write;
          queue_write = 1'b1;
        end
        default: begin
          queue_enable = dep_queue_write;
          queue_write = 1'b1;
          queue_addr = dep_queue_addr;
          queue_wdata = dep_queue_wdata;
        end
      endcase
    end
    queue_wdata[31] = queue_wdata[31] ^ (inject & !inject_used);
  end

  // APPEND
  queue_word_t queue_q;
  logic        queue_clk;
  logic        idle;

  shaper_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (phase == 3'd2),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_q <= queue_rdata;
  end

  assign idle = queue_q.backlog == 11'd0;

  assign append_write = running & (phase == 3'd3) & held & good;

  always_comb begin
    appended = queue_q;
    if (idle) begin
      appended.head = handle;
      appended.tail = handle;
      appended.backlog = 11'd1;
    end else begin
      appended.tail = handle;
      appended.backlog = queue_q.backlog + 11'd1;
    end
    appended = queue_seal(appended);
  end

  assign link_write = append_write & !idle;

  assign link_write_addr = queue_q.tail;

  assign link_write_next = handle;

  assign event_arrival = append_write;

  assign queue_parity_error = append_write & (^queue_q);

  assign queue_error_index = flow;

  // RESULTS FOR C4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arr_activate <= 1'b0;
      arr_wrote <= 1'b0;
    end else begin
      arr_activate <= append_write & idle;
      arr_wrote <= append_write;
    end
  end

  always_ff @(posedge clk) begin
    arr_wrote_flow <= flow;
    arr_wrote_word <= appended;
    arr_appended <= !idle;
    arr_old_tail <= queue_q.tail;
    arr_handle <= handle;
  end

  // PARITY INJECTION

  assign inject_done = inject & !inject_used & queue_enable & queue_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_used <= 1'b0;
    end else begin
      inject_used <= (inject_used | inject_done) & inject;
    end
  end

endmodule
