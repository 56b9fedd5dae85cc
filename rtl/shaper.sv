// Per-flow dual-rate cell shaper: 512 flows, 1,024 cell handles, one arrival and one departure per slot.
module shaper
  import shaper_pkg::*;
#(
  parameter int FIFO_DEPTH = 48
) (
  input  logic        core_clk,
  input  logic        mgmt_clk,
  input  logic        core_rst_n,
  input  logic        mgmt_rst_n,
  input  logic        arrival_valid,
  output logic        arrival_ready,
  input  logic [19:0] arrival_data,
  output logic        free_valid,
  input  logic        free_ready,
  output logic [9:0]  free_handle,
  input  logic        release_valid,
  output logic        release_ready,
  input  logic [9:0]  release_handle,
  output logic        depart_valid,
  input  logic        depart_ready,
  output logic [22:0] depart_data,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // SCAN
  // The chains are stitched by the flow.
  logic unused_scan;

  assign unused_scan = ^scan_in;

  assign scan_out = '0;

  // RESETS
  logic core_reset_n;
  logic mgmt_reset_n;

  shaper_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  shaper_reset_sync u_mgmt_reset_sync (
    .clk       (mgmt_clk),
    .rst_n_in  (mgmt_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (mgmt_reset_n)
  );

  // REGISTER PORT
  logic        core_req;
  logic        core_write;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        core_irq;
  logic        enable;
  logic [7:0]  parity_inject;
  logic [7:0]  parity_inject_done;
  logic        table_req;
  logic [1:0]  table_op;
  logic [3:0]  table_select;
  logic [9:0]  table_index;
  logic [30:0] contract_word0;
  logic [30:0] contract_word1;
  logic [30:0] contract_word2;
  logic        table_ack;
  logic [31:0] table_rdata0;
  logic [31:0] table_rdata1;
  logic [31:0] table_rdata2;
  logic        event_arrival;
  logic        event_departure;
  logic        event_descriptor_error;
  logic        event_memory_error;
  logic        event_release;
  logic        event_issue;
  logic        event_recheck;
  logic        parity_error_valid;
  logic [3:0]  parity_error_source;
  logic [9:0]  parity_error_index;
  logic        parity_error_multiple;

  shaper_reg_crossing u_reg_crossing (
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_reset_n),
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .core_req   (core_req),
    .core_write (core_write),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_done  (core_done),
    .core_rdata (core_rdata),
    .core_irq   (core_irq)
  );

  // SLOT TIMER
  logic        running;
  logic        clear_busy;
  logic        clear_last;
  logic        clear_second;
  logic [8:0]  clear_index;
  logic [2:0]  phase;
  logic [15:0] slot;

  shaper_slot_timer u_slot_timer (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_enable  (scan_en),
    .running      (running),
    .clear_busy   (clear_busy),
    .clear_last   (clear_last),
    .clear_second (clear_second),
    .clear_index  (clear_index),
    .phase        (phase),
    .slot         (slot)
  );

  shaper_regs u_regs (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .scan_en                (scan_en),
    .core_req               (core_req),
    .core_write             (core_write),
    .core_addr              (core_addr),
    .core_wdata             (core_wdata),
    .core_done              (core_done),
    .core_rdata             (core_rdata),
    .core_irq               (core_irq),
    .enable                 (enable),
    .parity_inject          (parity_inject),
    .parity_inject_done     (parity_inject_done),
    .table_req              (table_req),
    .table_op               (table_op),
    .table_select           (table_select),
    .table_index            (table_index),
    .contract_word0         (contract_word0),
    .contract_word1         (contract_word1),
    .contract_word2         (contract_word2),
    .table_ack              (table_ack),
    .table_rdata0           (table_rdata0),
    .table_rdata1           (table_rdata1),
    .table_rdata2           (table_rdata2),
    .clear_busy             (clear_busy),
    .staging_clear          (clear_second),
    .slot_count             (slot),
    .event_arrival          (event_arrival),
    .event_departure        (event_departure),
    .event_descriptor_error (event_descriptor_error),
    .event_memory_error     (event_memory_error),
    .event_release          (event_release),
    .event_issue            (event_issue),
    .event_recheck          (event_recheck),
    .parity_error_valid     (parity_error_valid),
    .parity_error_source    (parity_error_source),
    .parity_error_index     (parity_error_index),
    .parity_error_multiple  (parity_error_multiple)
  );

  // MEMORY PORTS
  logic        state_read_enable;
  logic [8:0]  state_read_addr;
  logic [31:0] state_a_rdata;
  logic [31:0] state_b_rdata;
  logic        state_write_enable;
  logic [8:0]  state_write_addr;
  logic [31:0] state_a_wdata;
  logic [31:0] state_b_wdata;
  logic        contract_enable;
  logic        contract_write_enable;
  logic [8:0]  contract_addr;
  logic [31:0] contract0_wdata;
  logic [31:0] contract1_wdata;
  logic [31:0] contract2_wdata;
  logic [31:0] contract0_rdata;
  logic [31:0] contract1_rdata;
  logic [31:0] contract2_rdata;
  logic        wheel_read_enable;
  logic [8:0]  wheel_read_addr;
  logic [31:0] wheel_rdata;
  logic        wheel_write_enable;
  logic [8:0]  wheel_write_addr;
  logic [31:0] wheel_wdata;
  logic        queue_enable;
  logic        queue_write;
  logic [8:0]  queue_addr;
  logic [31:0] queue_wdata;
  logic [31:0] queue_rdata;
  logic        link_enable;
  logic        link_write;
  logic [9:0]  link_addr;
  logic [15:0] link_wdata;
  logic [15:0] link_rdata;
  logic [31:0] unused_state_a;
  logic [31:0] unused_state_b;
  logic [31:0] unused_wheel;
  logic [31:0] unused_contract0;
  logic [31:0] unused_contract1;
  logic [31:0] unused_contract2;
  logic [31:0] unused_queue;

  // CONTRACT MEMORIES
  shaper_sram_512x32 #(
    .PORT1 (1'b0)
  ) u_contract0 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .p0_enable (contract_enable),
    .p0_write  (contract_write_enable),
    .p0_addr   (contract_addr),
    .p0_wdata  (contract0_wdata),
    .p0_rdata  (contract0_rdata),
    .p1_enable (1'b0),
    .p1_addr   (9'd0),
    .p1_rdata  (unused_contract0)
  );

  shaper_sram_512x32 #(
    .PORT1 (1'b0)
  ) u_contract1 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .p0_enable (contract_enable),
    .p0_write  (contract_write_enable),
    .p0_addr   (contract_addr),
    .p0_wdata  (contract1_wdata),
    .p0_rdata  (contract1_rdata),
    .p1_enable (1'b0),
    .p1_addr   (9'd0),
    .p1_rdata  (unused_contract1)
  );

  shaper_sram_512x32 #(
    .PORT1 (1'b0)
  ) u_contract2 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .p0_enable (contract_enable),
    .p0_write  (contract_write_enable),
    .p0_addr   (contract_addr),
    .p0_wdata  (contract2_wdata),
    .p0_rdata  (contract2_rdata),
    .p1_enable (1'b0),
    .p1_addr   (9'd0),
    .p1_rdata  (unused_contract2)
  );

  // STATE MEMORIES
  // Port 0 writes and port 1 reads, the two words of a flow always together.
  shaper_sram_512x32 #(
    .PORT1 (1'b1)
  ) u_state_a (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .p0_enable (state_write_enable),
    .p0_write  (1'b1),
    .p0_addr   (state_write_addr),
    .p0_wdata  (state_a_wdata),
    .p0_rdata  (unused_state_a),
    .p1_enable (state_read_enable),
    .p1_addr   (state_read_addr),
    .p1_rdata  (state_a_rdata)
  );

  shaper_sram_512x32 #(
    .PORT1 (1'b1)
  ) u_state_b (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .p0_enable (state_write_enable),
    .p0_write  (1'b1),
    .p0_addr   (state_write_addr),
    .p0_wdata  (state_b_wdata),
    .p0_rdata  (unused_state_b),
    .p1_enable (state_read_enable),
    .p1_addr   (state_read_addr),
    .p1_rdata  (state_b_rdata)
  );

  // WHEEL MEMORY
  shaper_sram_512x32 #(
    .PORT1 (1'b1)
  ) u_wheel (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .p0_enable (wheel_write_enable),
    .p0_write  (1'b1),
    .p0_addr   (wheel_write_addr),
    .p0_wdata  (wheel_wdata),
    .p0_rdata  (unused_wheel),
    .p1_enable (wheel_read_enable),
    .p1_addr   (wheel_read_addr),
    .p1_rdata  (wheel_rdata)
  );

  // QUEUE MEMORY
  shaper_sram_512x32 #(
    .PORT1 (1'b0)
  ) u_queue (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .p0_enable (queue_enable),
    .p0_write  (queue_write),
    .p0_addr   (queue_addr),
    .p0_wdata  (queue_wdata),
    .p0_rdata  (queue_rdata),
    .p1_enable (1'b0),
    .p1_addr   (9'd0),
    .p1_rdata  (unused_queue)
  );

  // LINK MEMORIES
  shaper_sram_1024x8 u_link_lo (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .p0_enable (link_enable),
    .p0_write  (link_write),
    .p0_addr   (link_addr),
    .p0_wdata  (link_wdata[7:0]),
    .p0_rdata  (link_rdata[7:0])
  );

  shaper_sram_1024x8 u_link_hi (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .p0_enable (link_enable),
    .p0_write  (link_write),
    .p0_addr   (link_addr),
    .p0_wdata  (link_wdata[15:8]),
    .p0_rdata  (link_rdata[15:8])
  );

  // INGRESS FIFO
  logic        accept_enable;
  logic        ingress_ready;
  logic        ingress_valid;
  logic [19:0] ingress_data;
  logic        ingress_take;

  assign arrival_ready = ingress_ready & accept_enable;

  shaper_fifo #(
    .WIDTH (20),
    .DEPTH (FIFO_DEPTH)
  ) u_ingress (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .in_valid    (arrival_valid & accept_enable),
    .in_ready    (ingress_ready),
    .in_data     (arrival_data),
    .out_valid   (ingress_valid),
    .out_ready   (ingress_take),
    .out_data    (ingress_data),
    .count       ()
  );

  // ARRIVAL UNIT
  logic                   arr_valid;
  logic [FLOW_BITS-1:0]   arr_flow;
  logic                   arr_activate;
  logic                   arr_fast;
  logic                   arr_this_slot;
  logic                   arr_wrote;
  logic [FLOW_BITS-1:0]   arr_wrote_flow;
  queue_word_t            arr_wrote_word;
  logic                   arr_appended;
  logic [HANDLE_BITS-1:0] arr_old_tail;
  logic [HANDLE_BITS-1:0] arr_handle;
  logic                   dep_queue_read;
  logic                   dep_queue_write;
  logic [8:0]             dep_queue_addr;
  queue_word_t            dep_queue_wdata;
  logic                   table_queue_read;
  logic                   arr_link_write;
  logic [HANDLE_BITS-1:0] arr_link_addr;
  logic [HANDLE_BITS-1:0] arr_link_next;
  logic                   descriptor_error;
  logic [FLOW_BITS-1:0]   descriptor_error_index;
  logic                   arr_queue_error;
  logic [FLOW_BITS-1:0]   arr_queue_error_index;

  shaper_arrival u_arrival (
    .clk                          (core_clk),
    .rst_n                        (core_reset_n),
    .test_enable                  (scan_en),
    .running                      (running),
    .enable                       (enable),
    .phase                        (phase),
    .clear_busy                   (clear_busy),
    .clear_index                  (clear_index),
    .accept_enable                (accept_enable),
    .fifo_valid                   (ingress_valid),
    .fifo_data                    (ingress_data),
    .take                         (ingress_take),
    .arr_valid                    (arr_valid),
    .arr_flow                     (arr_flow),
    .arr_activate                 (arr_activate),
    .arr_this_slot                (arr_this_slot),
    .arr_wrote                    (arr_wrote),
    .arr_wrote_flow               (arr_wrote_flow),
    .arr_wrote_word               (arr_wrote_word),
    .arr_appended                 (arr_appended),
    .arr_old_tail                 (arr_old_tail),
    .arr_handle                   (arr_handle),
    .dep_queue_read               (dep_queue_read),
    .dep_queue_write              (dep_queue_write),
    .dep_queue_addr               (dep_queue_addr),
    .dep_queue_wdata              (dep_queue_wdata),
    .table_queue_read             (table_queue_read),
    .table_queue_addr             (table_index[8:0]),
    .queue_enable                 (queue_enable),
    .queue_write                  (queue_write),
    .queue_addr                   (queue_addr),
    .queue_wdata                  (queue_wdata),
    .queue_rdata                  (queue_rdata),
    .link_write                   (arr_link_write),
    .link_write_addr              (arr_link_addr),
    .link_write_next              (arr_link_next),
    .event_arrival                (event_arrival),
    .event_descriptor_error       (event_descriptor_error),
    .descriptor_error_index_valid (descriptor_error),
    .descriptor_error_index       (descriptor_error_index),
    .queue_parity_error           (arr_queue_error),
    .queue_error_index            (arr_queue_error_index),
    .inject                       (parity_inject[5]),
    .inject_done                  (parity_inject_done[5])
  );

  // EGRESS FIFO
  logic                              egress_push;
  logic [22:0]                       egress_data;
  logic [$clog2(FIFO_DEPTH+1)-1:0]   egress_count;
  logic                              egress_valid;
  logic                              egress_ready;

  shaper_fifo #(
    .WIDTH (23),
    .DEPTH (FIFO_DEPTH)
  ) u_egress (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .in_valid    (egress_push),
    .in_ready    (),
    .in_data     (egress_data),
    .out_valid   (egress_valid),
    .out_ready   (egress_ready),
    .out_data    (depart_data),
    .count       (egress_count)
  );

  // DEPARTURE UNIT
  logic                   eligible_valid;
  logic [FLOW_BITS-1:0]   eligible_head;
  logic                   dep_pop;
  logic                   inflight_hit;
  logic [5:0]             dep_ahead;
  logic                   still_backlogged;
  logic                   dep_go;
  logic [2:0]             dep_class;
  logic                   dep_idle;
  logic                   dep_link_read;
  logic [HANDLE_BITS-1:0] dep_link_addr;
  logic [15:0]            link_q;
  logic                   corr_valid;
  logic [FLOW_BITS-1:0]   corr_flow;
  logic [15:0]            corr_slot;
  logic                   bg_corr_take;
  logic                   dep_queue_error;
  logic                   dep_link_error;
  logic [FLOW_BITS-1:0]   dep_queue_error_index;
  logic [HANDLE_BITS-1:0] dep_link_error_index;

  shaper_departure #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_departure (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_enable        (scan_en),
    .running            (running),
    .phase              (phase),
    .slot               (slot),
    .eligible_valid     (eligible_valid),
    .eligible_head      (eligible_head),
    .pop                (dep_pop),
    .inflight_hit       (inflight_hit),
    .ahead              (dep_ahead),
    .still_backlogged   (still_backlogged),
    .dep_go             (dep_go),
    .dep_class          (dep_class),
    .dep_idle           (dep_idle),
    .queue_read         (dep_queue_read),
    .queue_write        (dep_queue_write),
    .queue_addr         (dep_queue_addr),
    .queue_wdata        (dep_queue_wdata),
    .queue_rdata        (queue_rdata),
    .link_read          (dep_link_read),
    .link_read_addr     (dep_link_addr),
    .link_q             (link_q),
    .arr_this_slot      (arr_this_slot),
    .arr_this_flow      (arr_flow),
    .arr_wrote          (arr_wrote),
    .arr_wrote_flow     (arr_wrote_flow),
    .arr_wrote_word     (arr_wrote_word),
    .arr_appended       (arr_appended),
    .arr_old_tail       (arr_old_tail),
    .arr_handle         (arr_handle),
    .corr_valid         (corr_valid),
    .corr_flow          (corr_flow),
    .corr_slot          (corr_slot),
    .corr_take          (bg_corr_take),
    .egress_push        (egress_push),
    .egress_data        (egress_data),
    .egress_count       (egress_count),
    .egress_valid       (egress_valid),
    .egress_ready       (egress_ready),
    .depart_valid       (depart_valid),
    .depart_ready       (depart_ready),
    .event_departure    (event_departure),
    .queue_parity_error (dep_queue_error),
    .link_parity_error  (dep_link_error),
    .queue_error_index  (dep_queue_error_index),
    .link_error_index   (dep_link_error_index)
  );

  // ELIGIBILITY ENGINE
  logic                 lane_a_valid;
  logic [FLOW_BITS-1:0] lane_a_flow;
  logic                 lane_b_valid;
  logic [FLOW_BITS-1:0] lane_b_flow;
  op_kind_t             bg_kind;
  logic [FLOW_BITS-1:0] bg_flow;
  logic [15:0]          bg_aux;
  logic                 tail_read;
  logic [FLOW_BITS-1:0] tail_read_flow;
  logic                 dep_next_load;
  logic [FLOW_BITS-1:0] dep_next;
  logic                 dep_merge;
  logic                 recheck_done;
  logic                 recheck_lane_b;
  logic                 recheck_next_valid;
  logic [FLOW_BITS-1:0] recheck_next;
  logic                 tail_load;
  logic [TIME_BITS-1:0] tail_tat_s;
  logic [TIME_BITS-1:0] tail_tat_p;
  logic                 table_state_done;
  logic [31:0]          table_state_a;
  logic [31:0]          table_state_b;
  logic [31:0]          table_contract0;
  logic [31:0]          table_contract1;
  logic [31:0]          table_contract2;
  state_write_t         push_read;
  state_write_t         push_write;
  logic [FLOW_BITS-1:0] push_link;
  logic                 push_link_valid;
  logic [FLOW_BITS-1:0] dep_merge_link;
  logic                 dep_merge_link_valid;
  logic [FLOW_BITS-1:0] arr_merge_link;
  logic                 arr_merge_link_valid;
  logic                 tail_write;
  logic [FLOW_BITS-1:0] tail_write_flow;
  logic [TIME_BITS-1:0] tail_write_tat_s;
  logic [TIME_BITS-1:0] tail_write_tat_p;
  logic [FLOW_BITS-1:0] tail_write_link;
  logic                 write_valid;
  logic [FLOW_BITS-1:0] write_flow;
  logic [TIME_BITS-1:0] write_tat_s;
  logic [TIME_BITS-1:0] write_tat_p;
  logic                 contract_access;
  logic                 contract_write;
  logic [8:0]           contract_index;
  logic [4:0]           eligibility_errors;
  logic [FLOW_BITS-1:0] eligibility_error_index;

  shaper_eligibility u_eligibility (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .running              (running),
    .phase                (phase),
    .slot                 (slot),
    .clear_busy           (clear_busy),
    .clear_index          (clear_index),
    .dep_pop              (dep_pop),
    .dep_flow             (eligible_head),
    .lane_a_valid         (lane_a_valid),
    .lane_a_flow          (lane_a_flow),
    .arr_valid            (arr_valid),
    .arr_flow             (arr_flow),
    .bg_kind              (bg_kind),
    .bg_flow              (bg_flow),
    .bg_aux               (bg_aux),
    .tail_read            (tail_read),
    .tail_read_flow       (tail_read_flow),
    .inflight_hit         (inflight_hit),
    .dep_ahead            (dep_ahead),
    .still_backlogged     (still_backlogged),
    .arr_activate         (arr_activate),
    .arr_fast             (arr_fast),
    .dep_next_load        (dep_next_load),
    .dep_next             (dep_next),
    .dep_go               (dep_go),
    .dep_class            (dep_class),
    .dep_merge            (dep_merge),
    .dep_idle             (dep_idle),
    .recheck_done         (recheck_done),
    .recheck_lane_b       (recheck_lane_b),
    .recheck_next_valid   (recheck_next_valid),
    .recheck_next         (recheck_next),
    .tail_load            (tail_load),
    .tail_tat_s           (tail_tat_s),
    .tail_tat_p           (tail_tat_p),
    .table_state_done     (table_state_done),
    .table_state_a        (table_state_a),
    .table_state_b        (table_state_b),
    .table_contract0      (table_contract0),
    .table_contract1      (table_contract1),
    .table_contract2      (table_contract2),
    .push_read            (push_read),
    .push_write           (push_write),
    .push_link            (push_link),
    .push_link_valid      (push_link_valid),
    .dep_merge_link       (dep_merge_link),
    .dep_merge_link_valid (dep_merge_link_valid),
    .arr_merge_link       (arr_merge_link),
    .arr_merge_link_valid (arr_merge_link_valid),
    .tail_write           (tail_write),
    .tail_write_flow      (tail_write_flow),
    .tail_write_tat_s     (tail_write_tat_s),
    .tail_write_tat_p     (tail_write_tat_p),
    .tail_write_link      (tail_write_link),
    .write_valid          (write_valid),
    .write_flow           (write_flow),
    .write_tat_s          (write_tat_s),
    .write_tat_p          (write_tat_p),
    .contract_access      (contract_access),
    .contract_write       (contract_write),
    .contract_index       (contract_index),
    .contract_word0       (contract_word0),
    .contract_word1       (contract_word1),
    .contract_word2       (contract_word2),
    .state_read_enable    (state_read_enable),
    .state_read_addr      (state_read_addr),
    .state_a_rdata        (state_a_rdata),
    .state_b_rdata        (state_b_rdata),
    .state_write_enable   (state_write_enable),
    .state_write_addr     (state_write_addr),
    .state_a_wdata        (state_a_wdata),
    .state_b_wdata        (state_b_wdata),
    .contract_enable      (contract_enable),
    .contract_write_enable(contract_write_enable),
    .contract_addr        (contract_addr),
    .contract0_wdata      (contract0_wdata),
    .contract1_wdata      (contract1_wdata),
    .contract2_wdata      (contract2_wdata),
    .contract0_rdata      (contract0_rdata),
    .contract1_rdata      (contract1_rdata),
    .contract2_rdata      (contract2_rdata),
    .inject               (parity_inject[4:0]),
    .inject_done          (parity_inject_done[4:0]),
    .parity_error         (eligibility_errors),
    .parity_error_index   (eligibility_error_index)
  );

  // TIMING WHEEL
  logic                 parked_valid;
  logic [FLOW_BITS-1:0] parked_head;
  logic                 parked_ready;
  logic                 table_wheel_done;
  logic [31:0]          table_wheel_word;
  logic                 wheel_error;
  logic [8:0]           wheel_error_index;

  shaper_wheel u_timing_wheel (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_enable          (scan_en),
    .running              (running),
    .phase                (phase),
    .slot                 (slot),
    .clear_busy           (clear_busy),
    .clear_index          (clear_index),
    .eligible_valid       (eligible_valid),
    .eligible_head        (eligible_head),
    .pop                  (dep_pop),
    .dep_next_load        (dep_next_load),
    .dep_next             (dep_next),
    .push_read            (push_read),
    .push_write           (push_write),
    .push_link            (push_link),
    .push_link_valid      (push_link_valid),
    .dep_merge            (dep_merge),
    .arr_fast             (arr_fast),
    .arr_flow             (arr_flow),
    .dep_merge_link       (dep_merge_link),
    .dep_merge_link_valid (dep_merge_link_valid),
    .arr_merge_link       (arr_merge_link),
    .arr_merge_link_valid (arr_merge_link_valid),
    .tail_write           (tail_write),
    .tail_write_flow      (tail_write_flow),
    .tail_write_tat_s     (tail_write_tat_s),
    .tail_write_tat_p     (tail_write_tat_p),
    .tail_write_link      (tail_write_link),
    .tail_read            (tail_read),
    .tail_read_flow       (tail_read_flow),
    .tail_load            (tail_load),
    .tail_tat_s           (tail_tat_s),
    .tail_tat_p           (tail_tat_p),
    .write_valid          (write_valid),
    .write_flow           (write_flow),
    .write_tat_s          (write_tat_s),
    .write_tat_p          (write_tat_p),
    .parked_valid         (parked_valid),
    .parked_head          (parked_head),
    .parked_ready         (parked_ready),
    .table_wheel_done     (table_wheel_done),
    .table_wheel_word     (table_wheel_word),
    .wheel_read_enable    (wheel_read_enable),
    .wheel_read_addr      (wheel_read_addr),
    .wheel_rdata          (wheel_rdata),
    .wheel_write_enable   (wheel_write_enable),
    .wheel_write_addr     (wheel_write_addr),
    .wheel_wdata          (wheel_wdata),
    .inject               (parity_inject[6]),
    .inject_done          (parity_inject_done[6]),
    .parity_error         (wheel_error),
    .parity_error_index   (wheel_error_index)
  );

  // RECHECK LANES
  shaper_recheck u_recheck (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_enable        (scan_en),
    .running            (running),
    .phase              (phase),
    .parked_valid       (parked_valid),
    .parked_head        (parked_head),
    .parked_ready       (parked_ready),
    .lane_a_valid       (lane_a_valid),
    .lane_a_flow        (lane_a_flow),
    .lane_b_valid       (lane_b_valid),
    .lane_b_flow        (lane_b_flow),
    .recheck_done       (recheck_done),
    .recheck_lane_b     (recheck_lane_b),
    .recheck_next_valid (recheck_next_valid),
    .recheck_next       (recheck_next),
    .event_recheck      (event_recheck)
  );

  // BACKGROUND ENGINE
  logic       table_link_read;
  logic [7:0] table_errors;

  shaper_background u_background (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_enable      (scan_en),
    .running          (running),
    .phase            (phase),
    .bg_kind          (bg_kind),
    .bg_flow          (bg_flow),
    .bg_aux           (bg_aux),
    .corr_valid       (corr_valid),
    .corr_flow        (corr_flow),
    .corr_slot        (corr_slot),
    .bg_corr_take     (bg_corr_take),
    .lane_b_valid     (lane_b_valid),
    .lane_b_flow      (lane_b_flow),
    .table_req        (table_req),
    .table_op         (table_op),
    .table_select     (table_select),
    .table_index      (table_index),
    .table_ack        (table_ack),
    .table_rdata0     (table_rdata0),
    .table_rdata1     (table_rdata1),
    .table_rdata2     (table_rdata2),
    .contract_access  (contract_access),
    .contract_write   (contract_write),
    .contract_index   (contract_index),
    .table_contract0  (table_contract0),
    .table_contract1  (table_contract1),
    .table_contract2  (table_contract2),
    .table_state_done (table_state_done),
    .table_state_a    (table_state_a),
    .table_state_b    (table_state_b),
    .table_wheel_done (table_wheel_done),
    .table_wheel_word (table_wheel_word),
    .table_queue_read (table_queue_read),
    .queue_rdata      (queue_rdata),
    .table_link_read  (table_link_read),
    .link_q           (link_q),
    .table_parity_error (table_errors)
  );

  // FREE-LIST MANAGER
  logic                   free_list_error;
  logic [HANDLE_BITS-1:0] free_list_error_index;

  shaper_free_list u_free_list (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_enable        (scan_en),
    .running            (running),
    .clear_last         (clear_last),
    .phase              (phase),
    .free_valid         (free_valid),
    .free_ready         (free_ready),
    .free_handle        (free_handle),
    .release_valid      (release_valid),
    .release_ready      (release_ready),
    .release_handle     (release_handle),
    .arr_link_write     (arr_link_write),
    .arr_link_addr      (arr_link_addr),
    .arr_link_next      (arr_link_next),
    .dep_link_read      (dep_link_read),
    .dep_link_addr      (dep_link_addr),
    .table_link_read    (table_link_read),
    .table_link_addr    (table_index),
    .link_q             (link_q),
    .link_enable        (link_enable),
    .link_write         (link_write),
    .link_addr          (link_addr),
    .link_wdata         (link_wdata),
    .link_rdata         (link_rdata),
    .event_issue        (event_issue),
    .event_release      (event_release),
    .parity_error       (free_list_error),
    .parity_error_index (free_list_error_index),
    .inject             (parity_inject[7]),
    .inject_done        (parity_inject_done[7])
  );

  // PARITY ERRORS
  logic [8:0] parity_errors;
  logic [9:0] parity_indices [9];

  always_comb begin
    parity_errors = {descriptor_error,
                     free_list_error | dep_link_error,
                     wheel_error,
                     arr_queue_error | dep_queue_error,
                     eligibility_errors};
    parity_errors[7:0] = parity_errors[7:0] | table_errors;
    for (int i = 0; i < 5; i++) begin
      parity_indices[i] = {1'b0, eligibility_error_index};
    end
    parity_indices[5] = arr_queue_error ? {1'b0, arr_queue_error_index} : {1'b0, dep_queue_error_index};
    parity_indices[6] = {1'b0, wheel_error_index};
    parity_indices[7] = free_list_error ? free_list_error_index : dep_link_error_index;
    parity_indices[8] = {1'b0, descriptor_error_index};
    for (int i = 0; i < 8; i++) begin
      if (table_errors[i]) begin
        parity_indices[i] = table_index;
      end
    end
  end

  shaper_parity_report u_parity_report (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .errors             (parity_errors),
    .index              (parity_indices),
    .error_valid        (parity_error_valid),
    .error_source       (parity_error_source),
    .error_index        (parity_error_index),
    .error_multiple     (parity_error_multiple),
    .event_memory_error (event_memory_error)
  );

endmodule
