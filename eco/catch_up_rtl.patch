diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -10,6 +10,7 @@
     "rtl/shaper_fifo.sv",
     "rtl/shaper_free_list.sv",
     "rtl/shaper_parity_report.sv",
+    "rtl/shaper_reanchor.sv",
     "rtl/shaper_recheck.sv",
     "rtl/shaper_sync.sv",
     "rtl/shaper_reg_crossing.sv",
diff -ruN a/rtl/shaper.sv b/rtl/shaper.sv
--- a/rtl/shaper.sv
+++ b/rtl/shaper.sv
@@ -92,6 +92,13 @@
   logic [3:0]  parity_error_source;
   logic [9:0]  parity_error_index;
   logic        parity_error_multiple;
+  logic        event_reanchor_limit;
+  logic        reanchor_access;
+  logic        reanchor_write;
+  logic [3:0]  reanchor_addr;
+  logic [15:0] reanchor_wdata;
+  logic        reanchor_done;
+  logic [15:0] reanchor_rdata;
 
   shaper_reg_crossing u_reg_crossing (
     .mgmt_clk   (mgmt_clk),
@@ -175,7 +182,14 @@
     .parity_error_valid     (parity_error_valid),
     .parity_error_source    (parity_error_source),
     .parity_error_index     (parity_error_index),
-    .parity_error_multiple  (parity_error_multiple)
+    .parity_error_multiple  (parity_error_multiple),
+    .event_reanchor_limit   (event_reanchor_limit),
+    .reanchor_access        (reanchor_access),
+    .reanchor_write         (reanchor_write),
+    .reanchor_addr          (reanchor_addr),
+    .reanchor_wdata         (reanchor_wdata),
+    .reanchor_done          (reanchor_done),
+    .reanchor_rdata         (reanchor_rdata)
   );
 
   // MEMORY PORTS
@@ -480,6 +494,7 @@
   logic                   still_backlogged;
   logic                   dep_go;
   logic [2:0]             dep_class;
+  logic                   reanchored;
   logic                   dep_idle;
   logic                   dep_link_read;
   logic [HANDLE_BITS-1:0] dep_link_addr;
@@ -487,6 +502,7 @@
   logic                   corr_valid;
   logic [FLOW_BITS-1:0]   corr_flow;
   logic [15:0]            corr_slot;
+  logic                   corr_reanchored;
   logic                   bg_corr_take;
   logic                   dep_queue_error;
   logic                   dep_link_error;
@@ -510,6 +526,7 @@
     .still_backlogged   (still_backlogged),
     .dep_go             (dep_go),
     .dep_class          (dep_class),
+    .dep_reanchored     (reanchored),
     .dep_idle           (dep_idle),
     .queue_read         (dep_queue_read),
     .queue_write        (dep_queue_write),
@@ -530,6 +547,7 @@
     .corr_valid         (corr_valid),
     .corr_flow          (corr_flow),
     .corr_slot          (corr_slot),
+    .corr_reanchored    (corr_reanchored),
     .corr_take          (bg_corr_take),
     .egress_push        (egress_push),
     .egress_data        (egress_data),
@@ -553,6 +571,7 @@
   op_kind_t             bg_kind;
   logic [FLOW_BITS-1:0] bg_flow;
   logic [15:0]          bg_aux;
+  logic [7:0]           suspended;
   logic                 tail_read;
   logic [FLOW_BITS-1:0] tail_read_flow;
   logic                 dep_next_load;
@@ -618,10 +637,13 @@
     .still_backlogged     (still_backlogged),
     .arr_activate         (arr_activate),
     .arr_fast             (arr_fast),
+    .corr_reanchored      (corr_reanchored),
+    .suspended            (suspended),
     .dep_next_load        (dep_next_load),
     .dep_next             (dep_next),
     .dep_go               (dep_go),
     .dep_class            (dep_class),
+    .reanchored           (reanchored),
     .dep_merge            (dep_merge),
     .dep_idle             (dep_idle),
     .recheck_done         (recheck_done),
@@ -683,6 +705,27 @@
     .parity_error_index   (eligibility_error_index)
   );
 
+  // RE-ANCHOR LIMITS AND COUNTS
+  // The class register of stage 3 holds the class of a departure in c3 and of a correction in c1,
+  // the cycles in which each one's re-anchor is registered.
+  shaper_reanchor u_reanchor (
+    .clk              (core_clk),
+    .rst_n            (core_reset_n),
+    .test_enable      (scan_en),
+    .running          (running),
+    .phase            (phase),
+    .reanchored       (reanchored),
+    .reanchored_class (dep_class),
+    .suspended        (suspended),
+    .limit_reached    (event_reanchor_limit),
+    .access           (reanchor_access),
+    .access_write     (reanchor_write),
+    .access_addr      (reanchor_addr),
+    .access_wdata     (reanchor_wdata),
+    .access_done      (reanchor_done),
+    .access_rdata     (reanchor_rdata)
+  );
+
   // TIMING WHEEL
   logic                 parked_valid;
   logic [FLOW_BITS-1:0] parked_head;
diff -ruN a/rtl/shaper_departure.sv b/rtl/shaper_departure.sv
--- a/rtl/shaper_departure.sv
+++ b/rtl/shaper_departure.sv
@@ -20,6 +20,7 @@
   output logic                   still_backlogged,   // c3
   input  logic                   dep_go,             // c3
   input  logic [2:0]             dep_class,          // c3
+  input  logic                   dep_reanchored,     // c3
   input  logic                   dep_idle,           // c4
 
   // queue and link memories
@@ -46,6 +47,7 @@
   output logic                   corr_valid,
   output logic [FLOW_BITS-1:0]   corr_flow,
   output logic [15:0]            corr_slot,
+  output logic                   corr_reanchored,
   input  logic                   corr_take,
 
   // egress FIFO and south port
@@ -217,8 +219,9 @@
   end
 
   // SHADOW OF THE EGRESS PATH
-  // One entry per popped descriptor, in FIFO order: flow and pop slot, then the acceptance slot. An
-  // entry stays until its correction has been issued, so its flow is not popped again before that.
+  // One entry per popped descriptor, in FIFO order: flow, pop slot and whether the pop counted a
+  // re-anchor, then the acceptance slot. An entry stays until its correction has been issued, so its
+  // flow is not popped again before that.
   logic [POINTER_BITS-1:0] alloc_pointer;
   logic [POINTER_BITS-1:0] accept_pointer;
   logic [POINTER_BITS-1:0] retire_pointer;
@@ -226,6 +229,7 @@
   logic [FLOW_BITS-1:0]    entry_flow [SHADOW];
   logic [15:0]             entry_popped [SHADOW];
   logic [15:0]             entry_accepted [SHADOW];
+  logic [SHADOW-1:0]       entry_reanchored;
   logic [SHADOW-1:0]       entry_accept_done;
   logic                    head_accepted;
   logic                    head_late;
@@ -244,17 +248,21 @@
 
     logic [FLOW_BITS-1:0] popped_flow;
     logic [15:0]          popped_slot;
+    logic                 popped_reanchored;
     logic [15:0]          accepted_slot;
 
     always_ff @(posedge alloc_clk) begin
       popped_flow <= flow;
       popped_slot <= slot + {10'd0, ahead};
+      popped_reanchored <= dep_reanchored;
     end
 
     assign entry_flow[i] = popped_flow;
 
     assign entry_popped[i] = popped_slot;
 
+    assign entry_reanchored[i] = popped_reanchored;
+
     shaper_clock_gate u_accept_gate (
       .clk         (clk),
       .enable      (transfer && accept_pointer == POINTER_BITS'(i)),
@@ -351,6 +359,7 @@
   always_ff @(posedge candidate_clk) begin
     corr_flow <= entry_flow[retire_pointer];
     corr_slot <= entry_accepted[retire_pointer];
+    corr_reanchored <= entry_reanchored[retire_pointer];
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -363,7 +372,8 @@
 
   // A valid candidate is the present head record.
   assert property (@(posedge clk) disable iff (!rst_n)
-    !corr_valid || (candidate && corr_flow == entry_flow[retire_pointer] && corr_slot == entry_accepted[retire_pointer]));
+    !corr_valid || (candidate && corr_flow == entry_flow[retire_pointer] && corr_slot == entry_accepted[retire_pointer] &&
+                    corr_reanchored == entry_reanchored[retire_pointer]));
 
   // IN-FLIGHT CHECK
   logic hit;
diff -ruN a/rtl/shaper_eligibility.sv b/rtl/shaper_eligibility.sv
--- a/rtl/shaper_eligibility.sv
+++ b/rtl/shaper_eligibility.sv
@@ -28,12 +28,15 @@
   input  logic [5:0]             dep_ahead,          // c2 and c3, descriptors ahead in the egress FIFO
   input  logic                   still_backlogged,   // c3
   input  logic                   arr_activate,       // c4
+  input  logic                   corr_reanchored,    // c3, the correction's cell was counted at its pop
+  input  logic [7:0]             suspended,          // catch-up of each class suspended
 
   // results
   output logic                   dep_next_load,      // c2
   output logic [FLOW_BITS-1:0]   dep_next,
   output logic                   dep_go,             // c3
-  output logic [2:0]             dep_class,          // c3
+  output logic [2:0]             dep_class,          // c3, and c1 for a correction
+  output logic                   reanchored,         // c3 departure, c1 correction
   output logic                   dep_merge,          // c4
   output logic                   dep_idle,           // c4
   output logic                   arr_fast,           // c4, activation merged into the splice
@@ -197,6 +200,7 @@
   op_kind_t             s1_kind;
   logic [FLOW_BITS-1:0] s1_flow;
   logic [15:0]          s1_aux;
+  logic                 s1_reanchored;    // read only by a correction, issued in c3 from the candidate
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -209,6 +213,7 @@
   always_ff @(posedge clk) begin
     s1_flow <= issue_flow;
     s1_aux <= issue_aux;
+    s1_reanchored <= corr_reanchored;
   end
 
   // STAGE 2 REGISTERS
@@ -216,6 +221,7 @@
   op_kind_t             s2_kind;
   logic [FLOW_BITS-1:0] s2_flow;
   logic [15:0]          s2_aux;
+  logic                 s2_reanchored;
   logic [15:0]          s2_slot;          // slot of stage 3
   logic [15:0]          s2_charge_slot;   // departure: slot of the earliest acceptance
   logic [6:0]           s2_distance_min;  // at most 64
@@ -242,6 +248,7 @@
   always_ff @(posedge clk) begin
     s2_flow <= s1_flow;
     s2_aux <= s1_aux;
+    s2_reanchored <= s1_reanchored;
     s2_slot <= stage3_slot;
     s2_ceiling_base <= 16'd1 - stage3_slot;
     if (s1_kind == OP_DEPART) begin
@@ -400,6 +407,7 @@
   logic                 link_valid;
   logic [TIME_BITS-1:0] interval_s;
   logic [TIME_BITS-1:0] interval_p;
+  logic                 catch_up;
   logic [TIME_BITS-1:0] tolerance_s;
   logic [TIME_BITS-1:0] tolerance_p;
   logic [TIME_BITS-1:0] now;
@@ -417,7 +425,12 @@
 
   assign interval_p = {2'b00, s2_contract1[21:0]};
 
-  assign tolerance_s = {4'h0, s2_contract2[10:0], s2_contract0[30:22]};
+  // A flagged flow of a class that is not suspended keeps its schedule plus tau_s in TAT_s, so its
+  // sustained bucket takes 2 tau_s. Every op that reads the contract takes the same select, which
+  // lies ahead of the sums beside the OR of the forwarded TATs.
+  assign catch_up = s2_contract2[25] & ~suspended[s2_contract2[24:22]];
+
+  assign tolerance_s = catch_up ? {3'h0, s2_contract2[10:0], s2_contract0[30:22], 1'b0} : {4'h0, s2_contract2[10:0], s2_contract0[30:22]};
 
   assign tolerance_p = {4'h0, s2_contract2[21:11], s2_contract1[30:22]};
 
@@ -498,6 +511,7 @@
   logic [TIME_BITS-1:0] accepted;
   logic [TIME_BITS-1:0] accepted_s;
   logic [TIME_BITS-1:0] accepted_p;
+  logic                 accepted_later_s;
   logic [TIME_BITS-1:0] corrected_s;
   logic [TIME_BITS-1:0] corrected_p;
   logic [TIME_BITS-1:0] lag_s;
@@ -512,7 +526,9 @@
 
   assign accepted_p = accepted + interval_p;
 
-  assign corrected_s = time_before(tat_s, accepted_s) ? accepted_s : tat_s;
+  assign accepted_later_s = time_before(tat_s, accepted_s);
+
+  assign corrected_s = accepted_later_s ? accepted_s : tat_s;
 
   assign corrected_p = time_before(tat_p, accepted_p) ? accepted_p : tat_p;
 
@@ -526,6 +542,25 @@
 
   assign floor_time = now - LAG_LIMIT;
 
+  // RE-ANCHOR
+  // A departure of a flow that catches up re-anchors when it is charged from its charge slot. A
+  // correction counts its cell only when the pop did not and the acceptance slot sets TAT_s. The
+  // decision is registered, and the count follows in the next cycle.
+  logic reanchor_pop;
+  logic reanchor_correct;
+
+  assign reanchor_pop = go && catch_up && before_s;
+
+  assign reanchor_correct = s2_kind == OP_CORRECT && catch_up && accepted_later_s && !s2_reanchored;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reanchored <= 1'b0;
+    end else begin
+      reanchored <= reanchor_pop | reanchor_correct;
+    end
+  end
+
   // STAGE 2 RESULTS
   logic                 new_valid;
   logic                 new_owned;
diff -ruN a/rtl/shaper_reanchor.sv b/rtl/shaper_reanchor.sv
--- a/rtl/shaper_reanchor.sv
+++ b/rtl/shaper_reanchor.sv
@@ -0,0 +1,124 @@
+// Re-anchor limits, counts and suspension bits of the eight classes.
+module shaper_reanchor (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        test_enable,
+  input  logic        running,
+  input  logic [2:0]  phase,
+
+  // re-anchors from the eligibility engine
+  input  logic        reanchored,         // c3 departure, c1 correction
+  input  logic [2:0]  reanchored_class,
+  output logic [7:0]  suspended,
+  output logic        limit_reached,
+
+  // register access, one cycle after the register bank took it
+  input  logic        access,
+  input  logic        access_write,
+  input  logic [3:0]  access_addr,        // [3] count, [2:0] class
+  input  logic [15:0] access_wdata,
+  output logic        access_done,
+  output logic [15:0] access_rdata
+);
+
+  // ACCESS
+  // An access is served at the end of c4. A re-anchor is decided in c2 or c0 and counted in the next
+  // cycle, so no write can fall between the decision and the count, and each write lands wholly
+  // before or after every charge. The clear has no charges and serves an access at once.
+  logic waiting;
+  logic serve;
+
+  assign serve = (access | waiting) & (!running | phase == 3'd4);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      waiting <= 1'b0;
+      access_done <= 1'b0;
+    end else begin
+      waiting <= (access | waiting) & ~serve;
+      access_done <= serve;
+    end
+  end
+
+  // CLASSES
+  logic [15:0] limit [8];
+  logic [15:0] count [8];
+  logic [7:0]  reached;
+
+  for (genvar c = 0; c < 8; c++) begin : g_class
+    logic        increment;
+    logic        limit_write;
+    logic        count_clear;
+    logic [15:0] limit_next;
+    logic [15:0] count_base;
+    logic [15:0] count_next;
+    logic        class_clk;
+    logic [15:0] limit_value;
+    logic [15:0] count_value;
+    logic        suspended_value;
+
+    assign increment = reanchored && reanchored_class == 3'(c);
+
+    assign limit_write = serve && access_write && access_addr == {1'b0, 3'(c)};
+
+    assign count_clear = serve && access_write && access_addr == {1'b1, 3'(c)};
+
+    assign limit_next = limit_write ? access_wdata : limit_value;
+
+    assign count_base = count_clear ? 16'd0 : count_value;
+
+    assign count_next = (increment && count_base != 16'hFFFF) ? count_base + 16'd1 : count_base;
+
+    // An increment leaves the count at 1 or more, so it can only meet a nonzero limit.
+    assign reached[c] = increment && count_next == limit_next;
+
+    shaper_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (increment | limit_write | count_clear),
+      .test_enable (test_enable),
+      .gated_clk   (class_clk)
+    );
+
+    always_ff @(posedge class_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        limit_value <= '0;
+        count_value <= '0;
+        suspended_value <= 1'b0;
+      end else begin
+        limit_value <= limit_next;
+        count_value <= count_next;
+        suspended_value <= limit_next != 16'd0 && count_next >= limit_next;
+      end
+    end
+
+    assign limit[c] = limit_value;
+
+    assign count[c] = count_value;
+
+    assign suspended[c] = suspended_value;
+  end
+
+  // INTERRUPT
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      limit_reached <= 1'b0;
+    end else begin
+      limit_reached <= |reached;
+    end
+  end
+
+  // READ DATA
+  logic read_clk;
+
+  shaper_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (serve & ~access_write),
+    .test_enable (test_enable),
+    .gated_clk   (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
+    access_rdata <= access_addr[3] ? count[access_addr[2:0]] : limit[access_addr[2:0]];
+  end
+
+endmodule
diff -ruN a/rtl/shaper_regs.sv b/rtl/shaper_regs.sv
--- a/rtl/shaper_regs.sv
+++ b/rtl/shaper_regs.sv
@@ -37,7 +37,14 @@
   input  logic        parity_error_valid,
   input  logic [3:0]  parity_error_source,
   input  logic [9:0]  parity_error_index,
-  input  logic        parity_error_multiple
+  input  logic        parity_error_multiple,
+  input  logic        event_reanchor_limit,
+  output logic        reanchor_access,
+  output logic        reanchor_write,
+  output logic [3:0]  reanchor_addr,
+  output logic [15:0] reanchor_wdata,
+  input  logic        reanchor_done,
+  input  logic [15:0] reanchor_rdata
 );
 
   // ADDRESSES
@@ -59,8 +66,9 @@
   localparam logic [11:0] CONTRACT_LOAD_ADDR = 12'h026;
   localparam logic [11:0] TABLE_READ_ADDR = 12'h030;
   localparam logic [11:0] TABLE_DATA_ADDR = 12'h031;
+  localparam logic [11:0] REANCHOR_BASE = 12'h040;
 
-  localparam logic [31:0] REVISION = 32'h0000_0001;
+  localparam logic [31:0] REVISION = 32'h0000_0002;
 
   localparam int COUNTERS = 7;
 
@@ -90,8 +98,8 @@
   logic                table_request_clk;
   logic [31:0]         table_data;
   logic                table_data_clk;
-  logic [1:0]          irq_status;
-  logic [1:0]          irq_enable;
+  logic [2:0]          irq_status;
+  logic [2:0]          irq_enable;
   logic                log_valid;
   logic                log_overflow;
   logic [3:0]          log_source;
@@ -112,6 +120,8 @@
   logic                class_clk;
   logic [31:0]         read_data;
   logic                read_data_clk;
+  logic                reanchor_request;
+  logic                reanchor_clk;
   logic                unused_bits;      // parity, zero and upper write-data bits
 
   // WRITE DECODE
@@ -145,13 +155,13 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       enable <= 1'b0;
-      irq_enable <= 2'b00;
-      irq_status <= 2'b00;
+      irq_enable <= 3'b000;
+      irq_status <= 3'b000;
       core_irq <= 1'b0;
     end else begin
       enable <= write_control ? core_wdata[0] : enable;
-      irq_enable <= write_irq_enable ? core_wdata[1:0] : irq_enable;
-      irq_status <= (irq_status & ~({2{write_irq_status}} & core_wdata[1:0])) | {event_descriptor_error, event_memory_error};
+      irq_enable <= write_irq_enable ? core_wdata[2:0] : irq_enable;
+      irq_status <= (irq_status & ~({3{write_irq_status}} & core_wdata[2:0])) | {event_reanchor_limit, event_descriptor_error, event_memory_error};
       core_irq <= |(irq_status & irq_enable);
     end
   end
@@ -381,6 +391,32 @@
     end
   end
 
+  // RE-ANCHOR REGISTERS
+  // The limits and counts sit beside the eligibility engine, which serves an access in c4 of a slot.
+  // The access is registered on its way there, and its read data and done pulse on the way back.
+  assign reanchor_request = core_req & (core_addr[11:4] == REANCHOR_BASE[11:4]);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reanchor_access <= 1'b0;
+    end else begin
+      reanchor_access <= reanchor_request;
+    end
+  end
+
+  shaper_clock_gate u_reanchor_gate (
+    .clk         (clk),
+    .enable      (reanchor_request),
+    .test_enable (scan_en),
+    .gated_clk   (reanchor_clk)
+  );
+
+  always_ff @(posedge reanchor_clk) begin
+    reanchor_write <= core_write;
+    reanchor_addr <= core_addr[3:0];
+    reanchor_wdata <= core_wdata[15:0];
+  end
+
   // READ DATA
   // Writes return zero. Write-only and reserved addresses read zero.
   always_comb begin
@@ -390,8 +426,8 @@
         REVISION_ADDR: read_data = REVISION;
         CONTROL_ADDR: read_data = {31'd0, enable};
         STATUS_ADDR: read_data = {31'd0, clear_busy};
-        IRQ_STATUS_ADDR: read_data = {30'd0, irq_status};
-        IRQ_ENABLE_ADDR: read_data = {30'd0, irq_enable};
+        IRQ_STATUS_ADDR: read_data = {29'd0, irq_status};
+        IRQ_ENABLE_ADDR: read_data = {29'd0, irq_enable};
         PARITY_LOG_ADDR: read_data = {log_valid, log_overflow, 10'd0, log_source, 6'd0, log_index};
         PARITY_INJECT_ADDR: read_data = {24'd0, parity_inject};
         SLOT_ADDR: read_data = {16'd0, slot_count};
@@ -410,12 +446,15 @@
         TABLE_DATA_ADDR: read_data = table_data;
         default: read_data = '0;
       endcase
+      if (reanchor_done) begin
+        read_data = {16'd0, reanchor_rdata};
+      end
     end
   end
 
   shaper_clock_gate u_read_data_gate (
     .clk         (clk),
-    .enable      (core_req),
+    .enable      (core_req | reanchor_done),
     .test_enable (scan_en),
     .gated_clk   (read_data_clk)
   );
@@ -427,12 +466,13 @@
   assign unused_bits = ^{core_wdata[31:22], table_rdata1[31], table_rdata2[31:26]};
 
   // DONE
-  // Table operations finish with their acknowledge, every other access in the next cycle.
+  // Table operations finish with their acknowledge, re-anchor registers with their done pulse, and
+  // every other access in the next cycle.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       core_done <= 1'b0;
     end else begin
-      core_done <= (core_req & ~table_start) | table_done;
+      core_done <= (core_req & ~table_start & ~reanchor_request) | table_done | reanchor_done;
     end
   end
 
