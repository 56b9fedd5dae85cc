`timescale 1ns/1ps

module shaper_tb_register (
  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_irq
);

  int unsigned timeout_cycles;     // longest wait for one acknowledge
  longint      mgmt_cycle;
  longint      last_ack_cycle;
  longint      accesses;
  bit          reset_seen;
  bit          failed;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    timeout_cycles = 20000;
    mgmt_cycle = 0;
    last_ack_cycle = -10;
    accesses = 0;
    reset_seen = 1'b0;
    failed = 1'b0;
  end

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL register port: %s (at %0.1f ns)", reason, $realtime);
      $finish;
    end
  endtask

  // The master is reset with its own domain, so a request in flight is dropped at once.
  always @(negedge mgmt_rst_n) begin
    reg_req = 1'b0;
  end

  // The reset is asserted asynchronously, so reg_irq must be low well before the next clock edge.
  always @(negedge mgmt_rst_n) begin
    #1.0;
    if (!mgmt_rst_n && reg_irq !== 1'b0) begin
      fail("reg_irq high just after the management reset was asserted");
    end
  end

  // PROTOCOL MONITOR
  always @(posedge mgmt_clk) begin
    mgmt_cycle = mgmt_cycle + 1;
    if (!mgmt_rst_n) begin
      reset_seen = 1'b1;
    end
    if (reset_seen) begin
      if (!mgmt_rst_n && reg_ack) begin
        fail("reg_ack high during the management reset");
      end
      if (!mgmt_rst_n && reg_irq !== 1'b0) begin
        fail("reg_irq high during the management reset");
      end
      if (mgmt_rst_n && reg_ack) begin
        if (!reg_req) begin
          fail("reg_ack without a request in flight");
        end
        if (last_ack_cycle == mgmt_cycle - 1) begin
          fail("reg_ack high for more than one cycle");
        end
        if (reg_write && reg_rdata != 32'h0) begin
          fail($sformatf("reg_rdata 0x%08x on a write acknowledge", reg_rdata));
        end
        last_ack_cycle = mgmt_cycle;
      end
    end
  end

  // ACCESS
  // The master drives on the falling edge and samples on the rising edge, so its changes never
  // race the block's own registers. Returns with acknowledged = 0 when the management reset
  // aborts the access.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data, output bit acknowledged);
    int unsigned waited;

    read_data = '0;
    acknowledged = 1'b0;
    @(negedge mgmt_clk);
    if (!mgmt_rst_n) begin
      return;
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write_data;
    waited = 0;
    forever begin
      @(posedge mgmt_clk);
      if (!mgmt_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack) begin
        read_data = reg_rdata;
        acknowledged = 1'b1;
        accesses = accesses + 1;
        @(negedge mgmt_clk);
        if (mgmt_rst_n) begin
          reg_req = 1'b0;
        end
        return;
      end
      waited = waited + 1;
      if (waited > timeout_cycles) begin
        fail($sformatf("no acknowledge for address 0x%03x within %0d cycles", address, timeout_cycles));
      end
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acknowledged;

    access(1'b1, address, data, unused, acknowledged);
    if (!acknowledged) begin
      fail($sformatf("write of 0x%03x aborted outside a management reset test", address));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit acknowledged;

    access(1'b0, address, 32'h0, data, acknowledged);
    if (!acknowledged) begin
      fail($sformatf("read of 0x%03x aborted outside a management reset test", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;

    read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: address 0x%03x read 0x%08x, expected 0x%08x", what, address, data, expected));
    end
  endtask

  task automatic wait_cycles(input int unsigned count);
    repeat (count) @(posedge mgmt_clk);
  endtask

endmodule
