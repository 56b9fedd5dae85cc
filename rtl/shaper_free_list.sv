// Free-list manager: fill counter, free list through the link memories, free and release ports.
module shaper_free_list
  import shaper_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   running,
  input  logic                   clear_last,
  input  logic [2:0]             phase,

  // north ports
  output logic                   free_valid,
  input  logic                   free_ready,
  output logic [HANDLE_BITS-1:0] free_handle,
  input  logic                   release_valid,
  output logic                   release_ready,
  input  logic [HANDLE_BITS-1:0] release_handle,

  // link memory users
  input  logic                   arr_link_write,     // c3
  input  logic [HANDLE_BITS-1:0] arr_link_addr,
  input  logic [HANDLE_BITS-1:0] arr_link_next,
  input  logic                   dep_link_read,      // c2
  input  logic [HANDLE_BITS-1:0] dep_link_addr,
  input  logic                   table_link_read,    // c4
  input  logic [HANDLE_BITS-1:0] table_link_addr,
  output logic [15:0]            link_q,

  // link memories
  output logic                   link_enable,
  output logic                   link_write,
  output logic [HANDLE_BITS-1:0] link_addr,
  output logic [15:0]            link_wdata,
  input  logic [15:0]            link_rdata,

  // events and parity
  output logic                   event_issue,
  output logic                   event_release,
  output logic                   parity_error,       // c3
  output logic [HANDLE_BITS-1:0] parity_error_index,
  input  logic                   inject,
  output logic                   inject_done
);

  // RELEASE BUFFER
  logic                   buffer_ready;
  logic                   buffer_valid;
  logic [HANDLE_BITS-1:0] buffer_handle;
  logic                   append;

  assign release_ready = buffer_ready & running;

  assign event_release = release_valid & release_ready;

  assign append = running & (phase == 3'd0) & buffer_valid;

  shaper_fifo #(
    .WIDTH (HANDLE_BITS),
    .DEPTH (4)
  ) u_release (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (release_valid & running),
    .in_ready    (buffer_ready),
    .in_data     (release_handle),
    .out_valid   (buffer_valid),
    .out_ready   (append),
    .out_data    (buffer_handle),
    .count       ()
  );

  // FREE LIST
  // A handle appended in c0 is counted as available two slots later, so a released handle is never
  // offered within two slots of its release.
  logic [HANDLE_BITS-1:0] head;
  logic [HANDLE_BITS-1:0] tail;
  logic [10:0]            count;
  logic                   appended_now;
  logic                   appended_before;
  logic                   take;
  logic                   take_c2;
  logic                   take_c3;
  logic                   follow;
  logic                   follow_c2;
  logic                   follow_c3;
  logic [10:0]            available;
  logic                   filling;
  logic [10:0]            fill;
  logic                   prefetch_valid;
  logic [HANDLE_BITS-1:0] prefetch_handle;

  assign available = count - {10'd0, appended_now} - {10'd0, appended_before};

  assign take = running & !filling & (phase == 3'd1) & !prefetch_valid & (available != 11'd0);

  assign follow = count > 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      appended_now <= 1'b0;
      appended_before <= 1'b0;
      take_c2 <= 1'b0;
      take_c3 <= 1'b0;
    end else begin
      appended_now <= (phase == 3'd4) ? 1'b0 : (appended_now | append);
      appended_before <= (phase == 3'd4) ? appended_now : appended_before;
      take_c2 <= take;
      take_c3 <= take_c2;
    end
  end

  always_ff @(posedge clk) begin
    follow_c2 <= follow;
    follow_c3 <= follow_c2;
  end

  logic list_clk;
  logic list_update;

  assign list_update = append | take | (take_c3 & follow_c3);

  shaper_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (list_update),
    .test_enable (test_enable),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (append) begin
        tail <= buffer_handle;
        if (count == 11'd0) begin
          head <= buffer_handle;
        end
      end
      if (take_c3 && follow_c3) begin
        head <= link_q[9:0];
      end
      if (append && !take) begin
        count <= count + 11'd1;
      end else if (take && !append) begin
        count <= count - 11'd1;
      end
    end
  end

  assign parity_error = take_c3 & follow_c3 & (^link_q);

  assign parity_error_index = prefetch_handle;

  // LINK PORT
  logic inject_used;

  // c0 release append, c1 prefetch read, c2 departure read, c3 arrival append, c4 register read.
  always_comb begin
    link_enable = 1'b0;
    link_write = 1'b0;
    link_addr = head;
    link_wdata = link_word(buffer_handle);
    if (running) begin
      case (phase)
        3'd0: begin
          link_enable = append & (count != 11'd0);
          link_write = 1'b1;
          link_addr = tail;
        end
        3'd1: begin
          link_enable = take & follow;
        end
        3'd2: begin
          link_enable = dep_link_read;
          link_addr = dep_link_addr;
        end
        3'd3: begin
          link_enable = arr_link_write;
          link_write = 1'b1;
          link_addr = arr_link_addr;
          link_wdata = link_word(arr_link_next);
        end
        default: begin
          link_enable = table_link_read;
          link_addr = table_link_addr;
        end
      endcase
    end
    link_wdata[15] = link_wdata[15] ^ (inject & !inject_used);
  end

  always_ff @(posedge clk) begin
    link_q <= link_rdata;
  end

  // PARITY INJECTION

  assign inject_done = inject & !inject_used & link_enable & link_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_used <= 1'b0;
    end else begin
      inject_used <= (inject_used | inject_done) & inject;
    end
  end

  // PREFETCH AND FREE PORT
  // The fill counter hands out 0 to 1023 once after reset; the first one is ready in the last
  // clear cycle so that free_valid rises with slot 0.
  logic output_load;
  logic output_clk;
  logic prefetch_clk;
  logic prefetch_update;

  assign filling = !fill[10];

  assign event_issue = free_valid & free_ready;

  assign output_load = clear_last | (running & (!free_valid | free_ready));

  shaper_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_handle <= '0;
      fill <= '0;
    end else if (filling) begin
      free_valid <= 1'b1;
      free_handle <= fill[9:0];
      fill <= fill + 11'd1;
    end else begin
      free_valid <= prefetch_valid;
      free_handle <= prefetch_handle;
    end
  end

  assign prefetch_update = take | (output_load & !filling & prefetch_valid);

  shaper_clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (prefetch_update),
    .test_enable (test_enable),
    .gated_clk   (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_valid <= 1'b0;
      prefetch_handle <= '0;
    end else begin
      prefetch_valid <= take;
      if (take) begin
        prefetch_handle <= head;
      end
    end
  end

endmodule
