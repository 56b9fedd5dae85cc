// Background engine: sweep, overflow rechecks, late-acceptance corrections and register table accesses.
module shaper_background
  import shaper_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 running,
  input  logic [2:0]           phase,

  // background op, c3
  output op_kind_t             bg_kind,
  output logic [FLOW_BITS-1:0] bg_flow,
  output logic [15:0]          bg_aux,
  input  logic                 corr_valid,
  input  logic [FLOW_BITS-1:0] corr_flow,
  input  logic [15:0]          corr_slot,
  output logic                 bg_corr_take,
  input  logic                 lane_b_valid,
  input  logic [FLOW_BITS-1:0] lane_b_flow,

  // register interface
  input  logic                 table_req,
  input  logic [1:0]           table_op,
  input  logic [3:0]           table_select,
  input  logic [9:0]           table_index,
  output logic                 table_ack,
  output logic [31:0]          table_rdata0,
  output logic [31:0]          table_rdata1,
  output logic [31:0]          table_rdata2,

  // table ports
  output logic                 contract_access,    // c4
  output logic                 contract_write,
  output logic [8:0]           contract_index,
  input  logic [31:0]          table_contract0,    // c1
  input  logic [31:0]          table_contract1,
  input  logic [31:0]          table_contract2,
  input  logic                 table_state_done,   // c0
  input  logic [31:0]          table_state_a,
  input  logic [31:0]          table_state_b,
  input  logic                 table_wheel_done,   // c0
  input  logic [31:0]          table_wheel_word,
  output logic                 table_queue_read,   // c2
  input  logic [31:0]          queue_rdata,        // c3
  output logic                 table_link_read,    // c4
  input  logic [15:0]          link_q,             // c1
  output logic [7:0]           table_parity_error
);

  // TABLE REQUEST
  typedef enum logic [2:0] {
    PATH_NONE,
    PATH_CONTRACT,
    PATH_STATE,
    PATH_QUEUE,
    PATH_WHEEL,
    PATH_LINK
  } path_t;

  logic  active;
  logic  issued;
  logic  done;
  path_t path;
  logic  start;
  logic  issue;
  logic  complete;

  always_comb begin
    path = PATH_NONE;
    if (table_op == 2'd0 || table_op == 2'd1) begin
      path = PATH_CONTRACT;
    end else if (table_op == 2'd2) begin
      case (table_select)
        4'd0, 4'd1, 4'd2: path = PATH_CONTRACT;
        4'd3, 4'd4: path = PATH_STATE;
        4'd5: path = PATH_QUEUE;
        4'd6: path = PATH_WHEEL;
        4'd7: path = PATH_LINK;
        default: path = PATH_NONE;
      endcase
    end
  end

  assign start = running & table_req & !active & !done;

  // ACCESSES
  logic       table_op_now;
  logic [8:0] sweep_flow;
  logic [3:0] sweep_wait;
  logic       sweep_due;
  logic       sweep_now;

  // The contract port's turn is registered in c3 by flops without reset, so a core reset asserted
  // during the access in c4 cannot change the write enable while the memories take it.
  logic contract_turn;

  assign contract_turn = running & (phase == 3'd3) & active & !issued & (path == PATH_CONTRACT);

  always_ff @(posedge clk) begin
    contract_access <= contract_turn;
    contract_write <= contract_turn & (table_op == 2'd0);
  end

  assign contract_index = table_index[8:0];

  assign table_queue_read = active & !issued & (path == PATH_QUEUE) & (phase == 3'd2);

  assign table_link_read = active & !issued & (path == PATH_LINK) & (phase == 3'd4);

  assign table_op_now = active & !issued & (path == PATH_STATE || path == PATH_WHEEL) & (phase == 3'd3) & !sweep_due;

  assign issue = contract_access | table_queue_read | table_link_read | table_op_now;

  // COMPLETION
  logic [31:0] queue_raw;
  logic [31:0] result0;
  logic [31:0] result1;
  logic [31:0] result2;

  always_ff @(posedge clk) begin
    queue_raw <= queue_rdata;
  end

  always_comb begin
    complete = 1'b0;
    table_parity_error = '0;
    result0 = '0;
    result1 = '0;
    result2 = '0;
    case (path)
      PATH_CONTRACT: begin
        if (table_op == 2'd0) begin
          complete = issued & (phase == 3'd0);
        end else begin
          complete = issued & (phase == 3'd1);
        end
        if (table_op == 2'd1) begin
          result0 = table_contract0;
          result1 = table_contract1;
          result2 = table_contract2;
          table_parity_error[0] = ^table_contract0;
          table_parity_error[1] = ^table_contract1;
          table_parity_error[2] = ^table_contract2;
        end else if (table_select == 4'd1) begin
          result0 = table_contract1;
          table_parity_error[1] = ^table_contract1;
        end else if (table_select == 4'd2) begin
          result0 = table_contract2;
          table_parity_error[2] = ^table_contract2;
        end else begin
          result0 = table_contract0;
          table_parity_error[0] = (table_op == 2'd2) & (^table_contract0);
        end
      end
      PATH_STATE: begin
        complete = issued & table_state_done;
        result0 = (table_select == 4'd3) ? table_state_a : table_state_b;
        table_parity_error[3] = (table_select == 4'd3) & (^table_state_a);
        table_parity_error[4] = (table_select == 4'd4) & (^table_state_b);
      end
      PATH_QUEUE: begin
        complete = issued & (phase == 3'd4);
        result0 = queue_raw;
        table_parity_error[5] = ^queue_raw;
      end
      PATH_WHEEL: begin
        complete = issued & table_wheel_done;
        result0 = table_wheel_word;
        table_parity_error[6] = ^table_wheel_word;
      end
      PATH_LINK: begin
        complete = issued & (phase == 3'd1);
        result0 = {16'h0000, link_q};
        table_parity_error[7] = ^link_q;
      end
      default: begin
        complete = active;
      end
    endcase
    if (!active || !complete) begin
      complete = 1'b0;
      table_parity_error = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      issued <= 1'b0;
      done <= 1'b0;
      table_ack <= 1'b0;
    end else begin
      table_ack <= complete;
      if (start) begin
        active <= 1'b1;
        issued <= 1'b0;
      end else if (complete) begin
        active <= 1'b0;
        done <= 1'b1;
      end else if (issue) begin
        issued <= 1'b1;
      end
      if (done && !table_req) begin
        done <= 1'b0;
      end
    end
  end

  logic result_clk;

  shaper_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_rdata0 <= '0;
      table_rdata1 <= '0;
      table_rdata2 <= '0;
    end else begin
      table_rdata0 <= result0;
      table_rdata1 <= result1;
      table_rdata2 <= result2;
    end
  end

  // SWEEP
  // The sweep gets at least one background op in 15 slots, so all 512 flows are visited within
  // 7,680 slots.
  logic       sweep_clk;
  logic       bg_slot;

  assign bg_slot = running & (phase == 3'd3);

  assign sweep_due = sweep_wait >= 4'd14;

  shaper_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (bg_slot),
    .test_enable (test_enable),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_flow <= '0;
      sweep_wait <= '0;
    end else if (sweep_now) begin
      sweep_flow <= sweep_flow + 9'd1;
      sweep_wait <= '0;
    end else begin
      sweep_wait <= sweep_wait + 4'd1;
    end
  end

  // ARBITER
  always_comb begin
    bg_kind = OP_NONE;
    bg_flow = sweep_flow;
    bg_aux = '0;
    bg_corr_take = 1'b0;
    sweep_now = 1'b0;
    if (bg_slot) begin
      if (sweep_due) begin
        bg_kind = OP_SWEEP;
        sweep_now = 1'b1;
      end else if (table_op_now) begin
        if (path == PATH_STATE) begin
          bg_kind = OP_TABLE_STATE;
        end else begin
          bg_kind = OP_TABLE_WHEEL;
        end
        bg_flow = table_index[8:0];
        bg_aux = {7'd0, table_index[8:0]};
      end else if (corr_valid) begin
        bg_kind = OP_CORRECT;
        bg_flow = corr_flow;
        bg_aux = corr_slot;
        bg_corr_take = 1'b1;
      end else if (lane_b_valid) begin
        bg_kind = OP_RECHECK;
        bg_flow = lane_b_flow;
      end else begin
        bg_kind = OP_SWEEP;
        sweep_now = 1'b1;
      end
    end
  end

endmodule
