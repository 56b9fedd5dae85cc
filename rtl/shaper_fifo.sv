// Valid/ready descriptor FIFO with a registered head entry.
module shaper_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       in_valid,
  output logic                       in_ready,
  input  logic [WIDTH-1:0]           in_data,
  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [WIDTH-1:0]           out_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  // The head entry is out_data itself, so the ring behind it holds DEPTH - 1 entries.
  localparam int RING = DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(RING);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(RING - 1);
  localparam logic [COUNT_WIDTH-1:0] FULL = COUNT_WIDTH'(DEPTH);

  logic                     push;
  logic                     pop;
  logic                     head_free;
  logic                     ring_empty;
  logic                     ring_push;
  logic                     ring_pop;
  logic                     head_load;
  logic [WIDTH-1:0]         head_next;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [WIDTH-1:0]         ring [RING];
  logic [RING-1:0]          entry_clk;
  logic                     head_clk;
  logic                     write_pointer_clk;
  logic                     read_pointer_clk;

  // TRANSFERS
  assign push = in_valid & in_ready;

  assign pop = out_valid & out_ready;

  assign head_free = ~out_valid | pop;

  // The head is valid whenever the FIFO holds anything, so the ring is empty below two entries.
  assign ring_empty = count <= COUNT_WIDTH'(1);

  assign ring_pop = head_free & ~ring_empty;

  assign ring_push = push & ~(head_free & ring_empty);

  assign head_load = head_free & (push | ~ring_empty);

  assign head_next = ring_empty ? in_data : ring[read_pointer];

  // OCCUPANCY
  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + COUNT_WIDTH'(1);
    end
    if (pop & ~push) begin
      count_next = count - COUNT_WIDTH'(1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      out_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      out_valid <= count_next != '0;
      in_ready <= count_next != FULL;
    end
  end

  // RING ENTRIES
  for (genvar i = 0; i < RING; i++) begin : g_entry
    shaper_clock_gate u_gate (
      .clk         (clk),
      .enable      (ring_push & (write_pointer == POINTER_WIDTH'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= in_data;
    end

    assign ring[i] = entry;
  end

  // HEAD ENTRY
  shaper_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= head_next;
  end

  // POINTERS
  shaper_clock_gate u_write_pointer_gate (
    .clk         (clk),
    .enable      (ring_push),
    .test_enable (test_enable),
    .gated_clk   (write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write_pointer == LAST) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(1);
    end
  end

  shaper_clock_gate u_read_pointer_gate (
    .clk         (clk),
    .enable      (ring_pop),
    .test_enable (test_enable),
    .gated_clk   (read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (read_pointer == LAST) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + POINTER_WIDTH'(1);
    end
  end

endmodule
