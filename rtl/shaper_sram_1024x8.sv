// Wrapper of the 1024 x 8 SRAM macro, read port unused.
module shaper_sram_1024x8 (
  input  logic       clk,
  input  logic       scan_mode,
  input  logic       p0_enable,
  input  logic       p0_write,
  input  logic [9:0] p0_addr,
  input  logic [7:0] p0_wdata,
  output logic [7:0] p0_rdata
);

  logic       select0_n;
  logic       write0_n;
  logic [7:0] unused_read_data1;

  // PORT 0
  assign select0_n = ~p0_enable | scan_mode;

  assign write0_n = ~p0_write;

  // MACRO
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk),
    .csb0   (select0_n),
    .web0   (write0_n),
    .wmask0 (1'b1),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (10'd0),
    .dout1  (unused_read_data1)
  );

endmodule
