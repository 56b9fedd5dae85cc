// Register bank of the core clock domain.
module shaper_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_req,
  input  logic        core_write,
  input  logic [11:0] core_addr,
  input  logic [31:0] core_wdata,
  output logic        core_done,
  output logic [31:0] core_rdata,
  output logic        core_irq,
  output logic        enable,
  output logic [7:0]  parity_inject,
  input  logic [7:0]  parity_inject_done,
  output logic        table_req,
  output logic [1:0]  table_op,
  output logic [3:0]  table_select,
  output logic [9:0]  table_index,
  output logic [30:0] contract_word0,
  output logic [30:0] contract_word1,
  output logic [30:0] contract_word2,
  input  logic        table_ack,
  input  logic [31:0] table_rdata0,
  input  logic [31:0] table_rdata1,
  input  logic [31:0] table_rdata2,
  input  logic        clear_busy,
  input  logic        staging_clear,
  input  logic [15:0] slot_count,
  input  logic        event_arrival,
  input  logic        event_departure,
  input  logic        event_descriptor_error,
  input  logic        event_memory_error,
  input  logic        event_release,
  input  logic        event_issue,
  input  logic        event_recheck,
  input  logic        parity_error_valid,
  input  logic [3:0]  parity_error_source,
  input  logic [9:0]  parity_error_index,
  input  logic        parity_error_multiple
);

  // ADDRESSES
  localparam logic [11:0] REVISION_ADDR = 12'h000;
  localparam logic [11:0] CONTROL_ADDR = 12'h001;
  localparam logic [11:0] STATUS_ADDR = 12'h002;
  localparam logic [11:0] IRQ_STATUS_ADDR = 12'h003;
  localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h004;
  localparam logic [11:0] PARITY_LOG_ADDR = 12'h005;
  localparam logic [11:0] PARITY_INJECT_ADDR = 12'h006;
  localparam logic [11:0] SLOT_ADDR = 12'h007;
  localparam logic [11:0] COUNTER_BASE = 12'h010;
  localparam logic [11:0] CONTRACT_TS_ADDR = 12'h020;
  localparam logic [11:0] CONTRACT_TP_ADDR = 12'h021;
  localparam logic [11:0] CONTRACT_TAU_S_ADDR = 12'h022;
  localparam logic [11:0] CONTRACT_TAU_P_ADDR = 12'h023;
  localparam logic [11:0] CONTRACT_CLASS_ADDR = 12'h024;
  localparam logic [11:0] CONTRACT_COMMIT_ADDR = 12'h025;
  localparam logic [11:0] CONTRACT_LOAD_ADDR = 12'h026;
  localparam logic [11:0] TABLE_READ_ADDR = 12'h030;
  localparam logic [11:0] TABLE_DATA_ADDR = 12'h031;

  localparam logic [31:0] REVISION = 32'h0000_0001;

  localparam int COUNTERS = 7;

  // TABLE OPERATIONS
  localparam logic [1:0] OP_COMMIT = 2'd0;
  localparam logic [1:0] OP_LOAD = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;

  logic                write_access;
  logic                write_control;
  logic                write_irq_status;
  logic                write_irq_enable;
  logic                write_parity_log;
  logic                write_parity_inject;
  logic                write_commit;
  logic                write_load;
  logic                write_table_read;
  logic                unknown_table;
  logic                table_start;
  logic                table_waiting;
  logic                table_done;
  logic                load_done;
  logic                read_done;
  logic [1:0]          table_op_next;
  logic [3:0]          table_select_next;
  logic [9:0]          table_index_next;
  logic                table_request_clk;
  logic [31:0]         table_data;
  logic                table_data_clk;
  logic [1:0]          irq_status;
  logic [1:0]          irq_enable;
  logic                log_valid;
  logic                log_overflow;
  logic [3:0]          log_source;
  logic [9:0]          log_index;
  logic                log_clear;
  logic                log_clk;
  logic [COUNTERS-1:0] events;
  logic [31:0]         counter [COUNTERS];
  logic [21:0]         staged_ts;
  logic [21:0]         staged_tp;
  logic [19:0]         staged_tau_s;
  logic [19:0]         staged_tau_p;
  logic [3:0]          staged_class;     // catch-up flag, class[2:0]
  logic                ts_clk;
  logic                tp_clk;
  logic                tau_s_clk;
  logic                tau_p_clk;
  logic                class_clk;
  logic [31:0]         read_data;
  logic                read_data_clk;
  logic                unused_bits;      // parity, zero and upper write-data bits

  // WRITE DECODE
  assign write_access = core_req & core_write;

  assign write_control = write_access & (core_addr == CONTROL_ADDR);

  assign write_irq_status = write_access & (core_addr == IRQ_STATUS_ADDR);

  assign write_irq_enable = write_access & (core_addr == IRQ_ENABLE_ADDR);

  assign write_parity_log = write_access & (core_addr == PARITY_LOG_ADDR);

  assign write_parity_inject = write_access & (core_addr == PARITY_INJECT_ADDR);

  assign write_commit = write_access & (core_addr == CONTRACT_COMMIT_ADDR);

  assign write_load = write_access & (core_addr == CONTRACT_LOAD_ADDR);

  assign write_table_read = write_access & (core_addr == TABLE_READ_ADDR);

  // Tables 8 to 15 do not exist. Such a read is answered at once with TABLE_DATA = 0, so the
  // scheduler never sees a table number it does not decode.
  assign unknown_table = write_table_read & core_wdata[19];

  assign table_start = write_commit | write_load | (write_table_read & ~core_wdata[19]);

  // CONTROL AND INTERRUPTS
  // Registers of one or two bits keep a hold term instead of a clock gate, because the gate cell is
  // larger than the logic it would save.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      irq_enable <= 2'b00;
      irq_status <= 2'b00;
      core_irq <= 1'b0;
    end else begin
      enable <= write_control ? core_wdata[0] : enable;
      irq_enable <= write_irq_enable ? core_wdata[1:0] : irq_enable;
      irq_status <= (irq_status & ~({2{write_irq_status}} & core_wdata[1:0])) | {event_descriptor_error, event_memory_error};
      core_irq <= |(irq_status & irq_enable);
    end
  end

  // PARITY INJECTION
  // Each bit clears on its own done pulse, so the byte has no common enable to gate. A write wins
  // over a done pulse in the same cycle, so a newly requested injection is kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_inject <= '0;
    end else if (write_parity_inject) begin
      parity_inject <= core_wdata[7:0];
    end else begin
      parity_inject <= parity_inject & ~parity_inject_done;
    end
  end

  // PARITY LOG
  // An error in the cycle of a clearing write becomes the first entry of the new log.
  assign log_clear = write_parity_log;

  shaper_clock_gate u_log_gate (
    .clk         (clk),
    .enable      (log_clear | (parity_error_valid & ~log_valid)),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  always_ff @(posedge log_clk or negedge rst_n) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
      log_source <= '0;
      log_index <= '0;
    end else begin
      log_valid <= parity_error_valid;
      log_source <= parity_error_source & {4{parity_error_valid}};
      log_index <= parity_error_index & {10{parity_error_valid}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_overflow <= 1'b0;
    end else begin
      log_overflow <= (parity_error_valid & (parity_error_multiple | (log_valid & ~log_clear))) | (log_overflow & ~log_clear);
    end
  end

  // COUNTERS
  // An event in the cycle of a clearing write is counted, so the counter restarts at one.
  assign events = {event_recheck, event_issue, event_release, event_memory_error, event_descriptor_error, event_departure, event_arrival};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        clear;
    logic        counter_clk;
    logic [31:0] value;

    assign clear = write_access & (core_addr == COUNTER_BASE + 12'(i));

    shaper_clock_gate u_gate (
      .clk         (clk),
      .enable      (events[i] | clear),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= {31'd0, events[i]};
      end else begin
        value <= value + 32'd1;
      end
    end

    assign counter[i] = value;
  end

  // CONTRACT STAGING
  // Each staging register loads from its own write or from a contract load. The staging words and the
  // table index feed the contract memories during a commit, so they have no asynchronous reset. The
  // staging words are cleared in the second cycle of the clear instead, which a register access
  // after the reset cannot reach first.
  assign load_done = table_done & (table_op == OP_LOAD);

  shaper_clock_gate u_ts_gate (
    .clk         (clk),
    .enable      (staging_clear | load_done | (write_access & (core_addr == CONTRACT_TS_ADDR))),
    .test_enable (scan_en),
    .gated_clk   (ts_clk)
  );

  always_ff @(posedge ts_clk) begin
    if (staging_clear) begin
      staged_ts <= '0;
    end else begin
      staged_ts <= load_done ? table_rdata0[21:0] : core_wdata[21:0];
    end
  end

  shaper_clock_gate u_tp_gate (
    .clk         (clk),
    .enable      (staging_clear | load_done | (write_access & (core_addr == CONTRACT_TP_ADDR))),
    .test_enable (scan_en),
    .gated_clk   (tp_clk)
  );

  always_ff @(posedge tp_clk) begin
    if (staging_clear) begin
      staged_tp <= '0;
    end else begin
      staged_tp <= load_done ? table_rdata1[21:0] : core_wdata[21:0];
    end
  end

  shaper_clock_gate u_tau_s_gate (
    .clk         (clk),
    .enable      (staging_clear | load_done | (write_access & (core_addr == CONTRACT_TAU_S_ADDR))),
    .test_enable (scan_en),
    .gated_clk   (tau_s_clk)
  );

  always_ff @(posedge tau_s_clk) begin
    if (staging_clear) begin
      staged_tau_s <= '0;
    end else begin
      staged_tau_s <= load_done ? {table_rdata2[10:0], table_rdata0[30:22]} : core_wdata[19:0];
    end
  end

  shaper_clock_gate u_tau_p_gate (
    .clk         (clk),
    .enable      (staging_clear | load_done | (write_access & (core_addr == CONTRACT_TAU_P_ADDR))),
    .test_enable (scan_en),
    .gated_clk   (tau_p_clk)
  );

  always_ff @(posedge tau_p_clk) begin
    if (staging_clear) begin
      staged_tau_p <= '0;
    end else begin
      staged_tau_p <= load_done ? {table_rdata2[21:11], table_rdata1[30:22]} : core_wdata[19:0];
    end
  end

  shaper_clock_gate u_class_gate (
    .clk         (clk),
    .enable      (staging_clear | load_done | (write_access & (core_addr == CONTRACT_CLASS_ADDR))),
    .test_enable (scan_en),
    .gated_clk   (class_clk)
  );

  always_ff @(posedge class_clk) begin
    if (staging_clear) begin
      staged_class <= '0;
    end else begin
      staged_class <= load_done ? table_rdata2[25:22] : core_wdata[3:0];
    end
  end

  // CONTRACT WORDS
  assign contract_word0 = {staged_tau_s[8:0], staged_ts};

  assign contract_word1 = {staged_tau_p[8:0], staged_tp};

  assign contract_word2 = {5'd0, staged_class, staged_tau_p[19:9], staged_tau_s[19:9]};

  // TABLE REQUEST
  // A request made during the clear waits for its end before table_req rises.
  always_comb begin
    table_op_next = OP_READ;
    table_select_next = core_wdata[19:16];
    table_index_next = core_wdata[9:0];
    if (write_commit) begin
      table_op_next = OP_COMMIT;
      table_select_next = '0;
      table_index_next = {1'b0, core_wdata[8:0]};
    end
    if (write_load) begin
      table_op_next = OP_LOAD;
      table_select_next = '0;
      table_index_next = {1'b0, core_wdata[8:0]};
    end
  end

  shaper_clock_gate u_table_request_gate (
    .clk         (clk),
    .enable      (table_start),
    .test_enable (scan_en),
    .gated_clk   (table_request_clk)
  );

  always_ff @(posedge table_request_clk) begin
    table_op <= table_op_next;
    table_select <= table_select_next;
    table_index <= table_index_next;
  end

  assign table_done = table_req & table_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_waiting <= 1'b0;
      table_req <= 1'b0;
    end else begin
      table_waiting <= (table_start | table_waiting) & clear_busy;
      table_req <= (table_req & ~table_ack) | ((table_start | table_waiting) & ~clear_busy);
    end
  end

  // TABLE DATA
  assign read_done = table_done & (table_op == OP_READ);

  shaper_clock_gate u_table_data_gate (
    .clk         (clk),
    .enable      (read_done | unknown_table),
    .test_enable (scan_en),
    .gated_clk   (table_data_clk)
  );

  always_ff @(posedge table_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_data <= '0;
    end else begin
      table_data <= table_rdata0 & {32{read_done}};
    end
  end

  // READ DATA
  // Writes return zero. Write-only and reserved addresses read zero.
  always_comb begin
    read_data = '0;
    if (!core_write) begin
      case (core_addr)
        REVISION_ADDR: read_data = REVISION;
        CONTROL_ADDR: read_data = {31'd0, enable};
        STATUS_ADDR: read_data = {31'd0, clear_busy};
        IRQ_STATUS_ADDR: read_data = {30'd0, irq_status};
        IRQ_ENABLE_ADDR: read_data = {30'd0, irq_enable};
        PARITY_LOG_ADDR: read_data = {log_valid, log_overflow, 10'd0, log_source, 6'd0, log_index};
        PARITY_INJECT_ADDR: read_data = {24'd0, parity_inject};
        SLOT_ADDR: read_data = {16'd0, slot_count};
        COUNTER_BASE + 12'd0: read_data = counter[0];
        COUNTER_BASE + 12'd1: read_data = counter[1];
        COUNTER_BASE + 12'd2: read_data = counter[2];
        COUNTER_BASE + 12'd3: read_data = counter[3];
        COUNTER_BASE + 12'd4: read_data = counter[4];
        COUNTER_BASE + 12'd5: read_data = counter[5];
        COUNTER_BASE + 12'd6: read_data = counter[6];
        CONTRACT_TS_ADDR: read_data = {10'd0, staged_ts};
        CONTRACT_TP_ADDR: read_data = {10'd0, staged_tp};
        CONTRACT_TAU_S_ADDR: read_data = {12'd0, staged_tau_s};
        CONTRACT_TAU_P_ADDR: read_data = {12'd0, staged_tau_p};
        CONTRACT_CLASS_ADDR: read_data = {28'd0, staged_class};
        TABLE_DATA_ADDR: read_data = table_data;
        default: read_data = '0;
      endcase
    end
  end

  shaper_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (core_req),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    core_rdata <= read_data;
  end

  assign unused_bits = ^{core_wdata[31:22], table_rdata1[31], table_rdata2[31:26]};

  // DONE
  // Table operations finish with their acknowledge, every other access in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_done <= 1'b0;
    end else begin
      core_done <= (core_req & ~table_start) | table_done;
    end
  end

endmodule
