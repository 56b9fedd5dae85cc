// Reset synchronizer with asynchronous assertion and two-flop release.
module shaper_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [1:0] release_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // The reset port drives the flops directly in scan mode, so test controls every reset.
  assign rst_n_out = scan_mode ? rst_n_in : release_stage[1];

endmodule
