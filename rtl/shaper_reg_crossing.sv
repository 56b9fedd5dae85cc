// Register port handshake on mgmt_clk and its crossing into core_clk.
module shaper_reg_crossing (
  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  output logic        core_req,
  output logic        core_write,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata,
  input  logic        core_irq
);

  // MANAGEMENT SIDE
  logic        settled;
  logic [1:0]  settle;
  logic        request;             // crosses to core_clk
  logic        waiting_release;
  logic        acknowledge_synced;
  logic        start;
  logic        finish;
  logic        mgmt_hold_clk;
  logic        read_data_clk;
  logic        mgmt_write;          // held while request is high, crosses to core_clk
  logic [11:0] mgmt_addr;
  logic [31:0] mgmt_wdata;

  // CORE SIDE
  logic        request_synced;
  logic        busy;
  logic        aborted;
  logic        acknowledge;         // crosses to mgmt_clk
  logic        core_start;
  logic        core_hold_clk;
  logic        response_clk;
  logic [31:0] response;            // held while acknowledge is high, crosses to mgmt_clk

  // SETTLING AFTER MANAGEMENT RESET
  // The acknowledge synchronizer holds its reset value for two cycles after a reset, so the release
  // wait below is not left until it shows a real sample of the core side.
  always_ff @(posedge mgmt_clk or negedge mgmt_rst_n) begin
    if (!mgmt_rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // MANAGEMENT HANDSHAKE
  // A reset leaves this side waiting for the core side's acknowledge to be low, as after an access,
  // because the core side may still be acknowledging an access that the reset aborted.
  assign start = reg_req & ~request & ~waiting_release;

  assign finish = request & acknowledge_synced;

  always_ff @(posedge mgmt_clk or negedge mgmt_rst_n) begin
    if (!mgmt_rst_n) begin
      request <= 1'b0;
      waiting_release <= 1'b1;
      reg_ack <= 1'b0;
    end else begin
      request <= start | (request & ~acknowledge_synced);
      waiting_release <= finish | (waiting_release & (acknowledge_synced | ~settled));
      reg_ack <= finish;
    end
  end

  // MANAGEMENT HOLD REGISTERS
  shaper_clock_gate u_mgmt_hold_gate (
    .clk         (mgmt_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (mgmt_hold_clk)
  );

  always_ff @(posedge mgmt_hold_clk) begin
    mgmt_write <= reg_write;
    mgmt_addr <= reg_addr;
    mgmt_wdata <= reg_wdata;
  end

  // READ DATA
  shaper_clock_gate u_read_data_gate (
    .clk         (mgmt_clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge mgmt_rst_n) begin
    if (!mgmt_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= response;
    end
  end

  // SYNCHRONIZERS INTO MGMT_CLK
  shaper_sync u_acknowledge_sync (
    .clk   (mgmt_clk),
    .rst_n (mgmt_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  shaper_sync u_irq_sync (
    .clk   (mgmt_clk),
    .rst_n (mgmt_rst_n),
    .d     (core_irq),
    .q     (reg_irq)
  );

  // SYNCHRONIZER INTO CORE_CLK
  shaper_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // CORE HANDSHAKE
  // A request that drops before its access is done was aborted by a management reset. The access
  // still completes, because the register bank cannot drop a table request, but it is not
  // acknowledged. A request seen high afterwards is then always a new one.
  assign core_start = request_synced & ~busy & ~acknowledge;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_req <= 1'b0;
      busy <= 1'b0;
      aborted <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_req <= core_start;
      busy <= core_start | (busy & ~core_done);
      aborted <= busy & (aborted | ~request_synced);
      acknowledge <= (busy & core_done & ~aborted & request_synced) | (acknowledge & request_synced);
    end
  end

  // CORE HOLD REGISTERS
  // Sampled once the synchronized request is high, two core cycles after the held management
  // registers last changed.
  shaper_clock_gate u_core_hold_gate (
    .clk         (core_clk),
    .enable      (core_start),
    .test_enable (scan_en),
    .gated_clk   (core_hold_clk)
  );

  always_ff @(posedge core_hold_clk) begin
    core_write <= mgmt_write;
    core_addr <= mgmt_addr;
    core_wdata <= mgmt_wdata;
  end

  // RESPONSE
  // Not reset, so that a core reset after the acknowledge cannot change the word that the
  // management side samples.
  shaper_clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (busy & core_done),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response <= core_rdata;
  end

endmodule
