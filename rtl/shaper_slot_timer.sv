// Table clear after reset, then the five-cycle slot phase and the slot count RT.
module shaper_slot_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  output logic        running,
  output logic        clear_busy,
  output logic        clear_last,
  output logic        clear_second,
  output logic [8:0]  clear_index,
  output logic [2:0]  phase,
  output logic [15:0] slot
);

  logic [9:0] clear_count;
  logic       clear_clk;
  logic       slot_clk;
  logic       slot_step;

  // CLEAR
  // Bit 9 of the count marks the end, so the table index is the count itself.
  assign clear_busy = ~clear_count[9];

  assign running = clear_count[9];

  assign clear_last = clear_count == 10'd511;

  // Never true in reset, so a clear of registers on it does not follow the asynchronous assertion.
  assign clear_second = clear_count == 10'd1;

  assign clear_index = clear_count[8:0];

  shaper_clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (clear_busy),
    .test_enable (test_enable),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else begin
      clear_count <= clear_count + 10'd1;
    end
  end

  // PHASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else if (!running || phase == 3'd4) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // SLOT COUNT
  assign slot_step = running & (phase == 3'd4);

  shaper_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_step),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 16'd1;
    end
  end

endmodule
