// Wrapper of the 512 x 32 dual-port SRAM macro.
module shaper_sram_512x32 #(
  parameter bit PORT1 = 1'b1
) (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        p0_enable,
  input  logic        p0_write,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_enable,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic        select0_n;
  logic        write0_n;
  logic        select1_n;
  logic        clock1;
  logic [8:0]  address1;
  logic [31:0] read_data1;

  // PORT 0
  assign select0_n = ~p0_enable | scan_mode;

  assign write0_n = ~p0_write;

  // PORT 1
  if (PORT1) begin : g_port1
    assign select1_n = ~p1_enable | scan_mode;
    assign clock1 = clk;
    assign address1 = p1_addr;
    assign p1_rdata = read_data1;
  end else begin : g_port1_tied
    logic unused_port1;  // inputs of the unused port, kept for lint only

    assign unused_port1 = ^{p1_enable, p1_addr, read_data1};

    assign select1_n = 1'b1;
    assign clock1 = 1'b0;
    assign address1 = '0;
    assign p1_rdata = '0;
  end

  // MACRO
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (select0_n),
    .web0   (write0_n),
    .wmask0 (4'b1111),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (clock1),
    .csb1   (select1_n),
    .addr1  (address1),
    .dout1  (read_data1)
  );

endmodule
