`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int RESET_MGMT_CYCLES = 10;
  localparam int CORE_SETTLE_CYCLES = 530;   // two synchronizer stages, the 512-cycle clear and margin
  localparam int CORE_CHECK_CYCLES = 170;
  localparam int MGMT_SETTLE_CYCLES = 8;

  // CLOCKS
  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;

  always #6.6665 core_clk = ~core_clk;

  // An offset of 7.37 ns keeps the edges of the two clocks apart.
  initial begin
    #7.37;
    forever #20.0 mgmt_clk = ~mgmt_clk;
  end

  // DUT
  logic        core_rst_n = 1'b0;
  logic        mgmt_rst_n = 1'b0;
  logic        arrival_ready;
  logic        free_valid;
  logic [9:0]  free_handle;
  logic        release_ready;
  logic        depart_valid;
  logic [22:0] depart_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic [7:0]  scan_out;

  shaper dut (
    .core_clk(core_clk),
    .mgmt_clk(mgmt_clk),
    .core_rst_n(core_rst_n),
    .mgmt_rst_n(mgmt_rst_n),
    .arrival_valid(1'b0),
    .arrival_ready(arrival_ready),
    .arrival_data(20'd0),
    .free_valid(free_valid),
    .free_ready(1'b0),
    .free_handle(free_handle),
    .release_valid(1'b0),
    .release_ready(release_ready),
    .release_handle(10'd0),
    .depart_valid(depart_valid),
    .depart_ready(1'b1),
    .depart_data(depart_data),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out));

  // MONITORS
  // Each output is sampled at the falling edge of its own clock, and its first unknown sample
  // inside the check window is kept.
  localparam int OUTPUTS = 7;
  string names[OUTPUTS] = '{"arrival_ready", "free_valid", "release_ready", "depart_valid",
                            "reg_ack", "reg_irq", "scan_out"};
  string clocks[OUTPUTS] = '{"core", "core", "core", "core", "mgmt", "mgmt", "core"};
  int    unknown_at[OUTPUTS];
  logic [7:0] unknown_bits[OUTPUTS];
  int    samples[OUTPUTS];
  bit    core_window = 1'b0;
  bit    mgmt_window = 1'b0;
  int    core_cycle = 0;
  int    mgmt_cycle = 0;
  int    core_release = 0;
  int    mgmt_release = 0;
  int    clear_end = -1;

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_at[i] = -1;
      unknown_bits[i] = '0;
      samples[i] = 0;
    end
  end

  function automatic void sample(int index, logic [7:0] value, int cycle);
    samples[index]++;
    for (int b = 0; b < 8; b++) begin
      if ($isunknown(value[b])) begin
        unknown_bits[index][b] = 1'b1;
      end
    end
    if ($isunknown(value) && unknown_at[index] < 0) begin
      unknown_at[index] = cycle;
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_window) begin
      sample(0, {7'd0, arrival_ready}, core_cycle - core_release);
      sample(1, {7'd0, free_valid}, core_cycle - core_release);
      sample(2, {7'd0, release_ready}, core_cycle - core_release);
      sample(3, {7'd0, depart_valid}, core_cycle - core_release);
      sample(6, scan_out, core_cycle - core_release);
    end
  end

  always @(negedge mgmt_clk) begin
    if (mgmt_window) begin
      sample(4, {7'd0, reg_ack}, mgmt_cycle - mgmt_release);
      sample(5, {7'd0, reg_irq}, mgmt_cycle - mgmt_release);
    end
  end

  // The clear is seen to end when free_valid first rises.
  always @(negedge core_clk) begin
    if (free_valid === 1'b1 && clear_end < 0) begin
      clear_end = core_cycle - core_release;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge mgmt_clk) mgmt_cycle <= mgmt_cycle + 1;

  // SEQUENCE
  // Both resets are released together, away from either clock edge.
  int passed = 0;
  int failed = 0;

  initial begin
    repeat (RESET_MGMT_CYCLES) @(posedge mgmt_clk);
    #3;
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    core_release = core_cycle;
    mgmt_release = mgmt_cycle;
    $display("resets released at %0t ps", $time);

    fork
      begin
        repeat (MGMT_SETTLE_CYCLES) @(posedge mgmt_clk);
        mgmt_window = 1'b1;
      end
      begin
        repeat (CORE_SETTLE_CYCLES) @(posedge core_clk);
        core_window = 1'b1;
        repeat (CORE_CHECK_CYCLES) @(posedge core_clk);
        core_window = 1'b0;
        mgmt_window = 1'b0;
      end
    join

    for (int i = 0; i < OUTPUTS; i++) begin
      if (samples[i] == 0) begin
        $display("FAIL %-14s never sampled", names[i]);
        failed++;
      end else if (unknown_at[i] >= 0) begin
        $display("FAIL %-14s unknown at %s cycle %0d after release (bits %b)", names[i], clocks[i],
                 unknown_at[i], unknown_bits[i]);
        failed++;
      end else begin
        $display("PASS %-14s known in all %0d samples", names[i], samples[i]);
        passed++;
      end
    end
    if (clear_end >= 0) begin
      $display("free_valid first high at core cycle %0d after release", clear_end);
    end else begin
      $display("free_valid never high");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
