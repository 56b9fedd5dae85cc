`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 48;
  localparam logic [PATTERN_BITS-1:0] PATTERN = {32'h3333_3333, 16'h0100};  // 0011 repeated, then a single one

  // CLOCKS
  // Shift mode runs both clocks at 40 ns and in phase.
  logic clk = 1'b0;

  always #20 clk = ~clk;

  // DUT
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  shaper dut (
    .core_clk(clk),
    .mgmt_clk(clk),
    .core_rst_n(1'b1),
    .mgmt_rst_n(1'b1),
    .arrival_valid(1'b0),
    .arrival_ready(),
    .arrival_data(20'd0),
    .free_valid(),
    .free_ready(1'b0),
    .free_handle(),
    .release_valid(1'b0),
    .release_ready(),
    .release_handle(10'd0),
    .depart_valid(),
    .depart_ready(1'b0),
    .depart_data(),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata(),
    .reg_irq(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out));

  // Chain k takes the pattern k cycles late, so that no chain can pass on another chain's data.
  // Its bit t is driven and scan_out is sampled half a cycle ahead of edge t, so a chain of length
  // L must show its bit t - L there (inverted where the chain inverts).
  function automatic logic stream(int k, int t);
    return (t >= k && t - k < PATTERN_BITS) ? PATTERN[PATTERN_BITS - 1 - (t - k)] : 1'b0;
  endfunction

  int lengths[CHAINS];
  bit inverts[CHAINS];
  int errors[CHAINS];
  int first_error[CHAINS];
  int cycles = 0;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      string name;
      int length;
      int invert;
      length = 0;
      invert = 0;
      name = $sformatf("length%0d=%%d", k);
      void'($value$plusargs(name, length));
      name = $sformatf("invert%0d=%%d", k);
      void'($value$plusargs(name, invert));
      lengths[k] = length;
      inverts[k] = invert[0];
      errors[k] = 0;
      first_error[k] = -1;
      if (lengths[k] + PATTERN_BITS + k > cycles) begin
        cycles = lengths[k] + PATTERN_BITS + k;
      end
    end

    // SHIFT AND COMPARE
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        int offset;
        scan_in[k] = stream(k, t);
        offset = t - lengths[k] - k;
        if (lengths[k] > 0 && offset >= 0 && offset < PATTERN_BITS) begin
          if (scan_out[k] !== (stream(k, t - lengths[k]) ^ inverts[k])) begin
            errors[k]++;
            if (first_error[k] < 0) begin
              first_error[k] = t;
            end
          end
        end
      end
      @(posedge clk);
      #20;
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (lengths[k] > 0 && errors[k] == 0) begin
        $display("CHAIN %0d PASS", k);
      end else if (lengths[k] > 0) begin
        $display("CHAIN %0d shift wrong in %0d of %0d bits, first at cycle %0d", k, errors[k], PATTERN_BITS,
                 first_error[k]);
      end
    end
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
