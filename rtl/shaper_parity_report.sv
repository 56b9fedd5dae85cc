// Collects the parity errors of one cycle into one report for the error log.
module shaper_parity_report (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [8:0] errors,          // one bit per source, 0..7 memories, 8 arrival descriptor
  input  logic [9:0] index [9],
  output logic       error_valid,
  output logic [3:0] error_source,
  output logic [9:0] error_index,
  output logic       error_multiple,
  output logic       event_memory_error
);

  // LOWEST SOURCE
  logic [3:0] source;
  logic [9:0] first_index;
  logic [3:0] error_count;

  always_comb begin
    source = 4'd0;
    first_index = '0;
    error_count = '0;
    for (int i = 8; i >= 0; i--) begin
      if (errors[i]) begin
        source = 4'(i);
        first_index = index[i];
        error_count = error_count + 4'd1;
      end
    end
  end

  // REPORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_source <= '0;
      error_index <= '0;
      error_multiple <= 1'b0;
      event_memory_error <= 1'b0;
    end else begin
      error_valid <= errors != '0;
      error_source <= source;
      error_index <= first_index;
      error_multiple <= error_count > 4'd1;
      event_memory_error <= errors[7:0] != '0;
    end
  end

endmodule
