// Recheck lanes: parked lists due in the next slot are queued and walked one flow at a time.
module shaper_recheck
  import shaper_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 running,
  input  logic [2:0]           phase,

  // parked lists from the splice, c4
  input  logic                 parked_valid,
  input  logic [FLOW_BITS-1:0] parked_head,
  output logic                 parked_ready,

  // lane A on the c1 op, lane B on the background op
  output logic                 lane_a_valid,
  output logic [FLOW_BITS-1:0] lane_a_flow,
  output logic                 lane_b_valid,
  output logic [FLOW_BITS-1:0] lane_b_flow,
  input  logic                 recheck_done,
  input  logic                 recheck_lane_b,
  input  logic                 recheck_next_valid,
  input  logic [FLOW_BITS-1:0] recheck_next,
  output logic                 event_recheck
);

  // LIST QUEUE
  logic                 list_valid;
  logic [FLOW_BITS-1:0] list_head;
  logic                 list_take;
  logic                 take_a;
  logic                 take_b;

  shaper_fifo #(
    .WIDTH (FLOW_BITS),
    .DEPTH (16)
  ) u_lists (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (parked_valid),
    .in_ready    (parked_ready),
    .in_data     (parked_head),
    .out_valid   (list_valid),
    .out_ready   (list_take),
    .out_data    (list_head),
    .count       ()
  );

  // Lane A takes lists in c0, lane B in c2, so they never take the same one.
  assign take_a = running & (phase == 3'd0) & !lane_a_valid & list_valid;

  assign take_b = running & (phase == 3'd2) & !lane_b_valid & lane_a_valid & list_valid;

  assign list_take = take_a | take_b;

  assign event_recheck = recheck_done;

  // LANE A
  logic lane_a_update;
  logic lane_a_clk;
  logic step_a;

  assign step_a = recheck_done & !recheck_lane_b;

  assign lane_a_update = take_a | step_a;

  shaper_clock_gate u_lane_a_gate (
    .clk         (clk),
    .enable      (lane_a_update),
    .test_enable (test_enable),
    .gated_clk   (lane_a_clk)
  );

  always_ff @(posedge lane_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_a_valid <= 1'b0;
      lane_a_flow <= '0;
    end else if (take_a) begin
      lane_a_valid <= 1'b1;
      lane_a_flow <= list_head;
    end else begin
      lane_a_valid <= recheck_next_valid;
      lane_a_flow <= recheck_next;
    end
  end

  // LANE B
  logic lane_b_update;
  logic lane_b_clk;
  logic step_b;

  assign step_b = recheck_done & recheck_lane_b;

  assign lane_b_update = take_b | step_b;

  shaper_clock_gate u_lane_b_gate (
    .clk         (clk),
    .enable      (lane_b_update),
    .test_enable (test_enable),
    .gated_clk   (lane_b_clk)
  );

  always_ff @(posedge lane_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_b_valid <= 1'b0;
      lane_b_flow <= '0;
    end else if (take_b) begin
      lane_b_valid <= 1'b1;
      lane_b_flow <= list_head;
    end else begin
      lane_b_valid <= recheck_next_valid;
      lane_b_flow <= recheck_next;
    end
  end

endmodule
