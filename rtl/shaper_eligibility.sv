// Scheduler pipeline on the state and contract memories: TAT update, E, ceiling and park decision.
module shaper_eligibility
  import shaper_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   running,
  input  logic [2:0]             phase,
  input  logic [15:0]            slot,
  input  logic                   clear_busy,
  input  logic [8:0]             clear_index,

  // issue requests
  input  logic                   dep_pop,            // c0
  input  logic [FLOW_BITS-1:0]   dep_flow,
  input  logic                   lane_a_valid,       // c1
  input  logic [FLOW_BITS-1:0]   lane_a_flow,
  input  logic                   arr_valid,          // c2
  input  logic [FLOW_BITS-1:0]   arr_flow,
  input  op_kind_t               bg_kind,            // c3
  input  logic [FLOW_BITS-1:0]   bg_flow,
  input  logic [15:0]            bg_aux,
  input  logic                   tail_read,          // c4
  input  logic [FLOW_BITS-1:0]   tail_read_flow,

  // decisions from the queue station
  input  logic                   inflight_hit,       // c2, popped flow still in the egress path
  input  logic [5:0]             dep_ahead,          // c2 and c3, descriptors ahead in the egress FIFO
  input  logic                   still_backlogged,   // c3
  input  logic                   arr_activate,       // c4

  // results
  output logic                   dep_next_load,      // c2
  output logic [FLOW_BITS-1:0]   dep_next,
  output logic                   dep_go,             // c3
  output logic [2:0]             dep_class,          // c3
  output logic                   dep_merge,          // c4
  output logic                   dep_idle,           // c4
  output logic                   arr_fast,           // c4, activation merged into the splice
  output logic                   recheck_done,       // c3 lane A, c0 lane B
  output logic                   recheck_lane_b,
  output logic                   recheck_next_valid,
  output logic [FLOW_BITS-1:0]   recheck_next,
  output logic                   tail_load,          // c1
  output logic [TIME_BITS-1:0]   tail_tat_s,
  output logic [TIME_BITS-1:0]   tail_tat_p,
  output logic                   table_state_done,   // c0
  output logic [31:0]            table_state_a,
  output logic [31:0]            table_state_b,
  output logic [31:0]            table_contract0,    // c1, read at c4
  output logic [31:0]            table_contract1,
  output logic [31:0]            table_contract2,

  // wheel unit
  output state_write_t           push_read,          // u = 2
  output state_write_t           push_write,         // u = 0
  input  logic [FLOW_BITS-1:0]   push_link,
  input  logic                   push_link_valid,
  input  logic [FLOW_BITS-1:0]   dep_merge_link,     // c4
  input  logic                   dep_merge_link_valid,
  input  logic [FLOW_BITS-1:0]   arr_merge_link,     // c4
  input  logic                   arr_merge_link_valid,
  input  logic                   tail_write,         // c4
  input  logic [FLOW_BITS-1:0]   tail_write_flow,
  input  logic [TIME_BITS-1:0]   tail_write_tat_s,
  input  logic [TIME_BITS-1:0]   tail_write_tat_p,
  input  logic [FLOW_BITS-1:0]   tail_write_link,
  output logic                   write_valid,
  output logic [FLOW_BITS-1:0]   write_flow,
  output logic [TIME_BITS-1:0]   write_tat_s,
  output logic [TIME_BITS-1:0]   write_tat_p,

  // contract commit and load, c4
  input  logic                   contract_access,
  input  logic                   contract_write,
  input  logic [8:0]             contract_index,
  input  logic [30:0]            contract_word0,
  input  logic [30:0]            contract_word1,
  input  logic [30:0]            contract_word2,

  // memories
  output logic                   state_read_enable,
  output logic [8:0]             state_read_addr,
  input  logic [31:0]            state_a_rdata,
  input  logic [31:0]            state_b_rdata,
  output logic                   state_write_enable,
  output logic [8:0]             state_write_addr,
  output logic [31:0]            state_a_wdata,
  output logic [31:0]            state_b_wdata,
  output logic                   contract_enable,
  output logic                   contract_write_enable,
  output logic [8:0]             contract_addr,
  output logic [31:0]            contract0_wdata,
  output logic [31:0]            contract1_wdata,
  output logic [31:0]            contract2_wdata,
  input  logic [31:0]            contract0_rdata,
  input  logic [31:0]            contract1_rdata,
  input  logic [31:0]            contract2_rdata,

  // parity
  input  logic [4:0]             inject,             // contract 0..2, state A, state B
  output logic [4:0]             inject_done,
  output logic [4:0]             parity_error,
  output logic [FLOW_BITS-1:0]   parity_error_index
);

  // ISSUE
  op_kind_t             issue_kind;
  logic [FLOW_BITS-1:0] issue_flow;
  logic [15:0]          issue_aux;

  always_comb begin
    issue_kind = OP_NONE;
    issue_flow = '0;
    issue_aux = '0;
    if (running) begin
      case (phase)
        3'd0: begin
          if (dep_pop) begin
            issue_kind = OP_DEPART;
            issue_flow = dep_flow;
          end
        end
        3'd1: begin
          if (lane_a_valid) begin
            issue_kind = OP_RECHECK;
            issue_flow = lane_a_flow;
          end
        end
        3'd2: begin
          if (arr_valid) begin
            issue_kind = OP_ACTIVATE;
            issue_flow = arr_flow;
          end
        end
        3'd3: begin
          issue_kind = bg_kind;
          issue_flow = bg_flow;
          issue_aux = bg_aux;
        end
        default: begin
          if (tail_read) begin
            issue_kind = OP_TAIL;
            issue_flow = tail_read_flow;
          end
        end
      endcase
    end
  end

  assign state_read_enable = issue_kind != OP_NONE && issue_kind != OP_TABLE_WHEEL;

  assign state_read_addr = issue_flow;

  // CONTRACT PORT
  // Ops read all three words in one cycle, so a commit between two reads is seen whole or not at all.
  logic contract_read_op;

  assign contract_read_op = issue_kind == OP_DEPART || issue_kind == OP_ACTIVATE || issue_kind == OP_RECHECK ||
                            issue_kind == OP_CORRECT;

  logic [4:0] inject_used;
  logic [4:0] inject_pending;
  logic [2:0] commit_inject;
  logic       commit;

  assign inject_pending = inject & ~inject_used;

  // A commit's write inputs come from flops without reset (the turn, the index and the staged words),
  // so a core reset asserted during the commit lets the three memories finish one whole write.
  always_ff @(posedge clk) begin
    commit_inject <= inject_pending[2:0];
  end

  assign commit = contract_write;

  assign contract_enable = contract_read_op | contract_access;

  assign contract_write_enable = commit;

  assign contract_addr = contract_access ? contract_index : issue_flow;

  assign contract0_wdata = {parity_of(contract_word0) ^ commit_inject[0], contract_word0};

  assign contract1_wdata = {parity_of(contract_word1) ^ commit_inject[1], contract_word1};

  assign contract2_wdata = {parity_of(contract_word2) ^ commit_inject[2], contract_word2};

  // CONTRACT WRITE CHECK
  // The write enable of the contract memories falls only with a rising clock edge. A fall while the
  // clock is low can only come from the asynchronous reset, inside the setup window of the write.
  always @(negedge contract_write_enable) begin
    assert (clk);
  end

  // STAGE 1
  op_kind_t             s1_kind;
  logic [FLOW_BITS-1:0] s1_flow;
  logic [15:0]          s1_aux;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_kind <= OP_NONE;
    end else begin
      s1_kind <= issue_kind;
    end
  end

  always_ff @(posedge clk) begin
    s1_flow <= issue_flow;
    s1_aux <= issue_aux;
  end

  // STAGE 2 REGISTERS
  // Read data arrives after the falling edge of stage 1 and is registered at its end.
  op_kind_t             s2_kind;
  logic [FLOW_BITS-1:0] s2_flow;
  logic [15:0]          s2_aux;
  logic [15:0]          s2_slot;          // slot of stage 3
  logic [15:0]          s2_charge_slot;   // departure: slot of the earliest acceptance
  logic [6:0]           s2_distance_min;  // at most 64
  logic [15:0]          s2_ceiling_base;  // 1 - slot of stage 3
  logic [31:0]          s2_state_a;
  logic [31:0]          s2_state_b;
  logic [31:0]          s2_contract0;
  logic [31:0]          s2_contract1;
  logic [31:0]          s2_contract2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_kind <= OP_NONE;
    end else begin
      s2_kind <= s1_kind;
    end
  end

  // Stage 3 of the ops issued in c2 and c3 falls in the next slot.
  logic [15:0] stage3_slot;

  assign stage3_slot = (phase == 3'd3 || phase == 3'd4) ? slot + 16'd1 : slot;

  always_ff @(posedge clk) begin
    s2_flow <= s1_flow;
    s2_aux <= s1_aux;
    s2_slot <= stage3_slot;
    s2_ceiling_base <= 16'd1 - stage3_slot;
    if (s1_kind == OP_DEPART) begin
      s2_charge_slot <= slot + {10'd0, dep_ahead};
      s2_distance_min <= {1'b0, dep_ahead} + 7'd1;
    end else if (s1_kind == OP_RECHECK) begin
      s2_charge_slot <= stage3_slot;
      s2_distance_min <= 7'd2;
    end else begin
      s2_charge_slot <= stage3_slot;
      s2_distance_min <= 7'd1;
    end
    s2_contract0 <= contract0_rdata;
    s2_contract1 <= contract1_rdata;
    s2_contract2 <= contract2_rdata;
  end

  assign table_contract0 = s2_contract0;

  assign table_contract1 = s2_contract1;

  assign table_contract2 = s2_contract2;

  // WRITE TIMELINE
  // Entry k is the state write due 4 - k cycles from now: 0 to 3 are pending, 4 is written in this
  // cycle, 5 and 6 were written in the two cycles before.
  state_write_t timeline [7];
  state_write_t shifted [7];
  state_write_t current_write;
  state_write_t tail_entry;
  logic [FLOW_BITS-1:0] current_link;
  logic                 current_link_valid;

  always_comb begin
    tail_entry = '0;
    tail_entry.valid = tail_write;
    tail_entry.flow = tail_write_flow;
    tail_entry.tat_s = tail_write_tat_s;
    tail_entry.tat_p = tail_write_tat_p;
    tail_entry.link = tail_write_link;
    tail_entry.link_valid = 1'b1;
    tail_entry.link_owned = 1'b1;
  end

  // The splice's tail write is the only write in c4, so it takes the free position.
  assign current_write = (phase == 3'd4) ? tail_entry : timeline[4];

  assign current_link = current_write.push ? push_link : current_write.link;

  assign current_link_valid = current_write.push ? push_link_valid : current_write.link_valid;

  // The write as it lands, with the link of its push.
  state_write_t written;

  always_comb begin
    written = current_write;
    written.link = current_link;
    written.link_valid = current_link_valid;
    written.push = 1'b0;
  end

  assign push_read = timeline[2];

  assign push_write = timeline[4];

  assign write_valid = current_write.valid;

  assign write_flow = current_write.flow;

  assign write_tat_s = current_write.tat_s;

  assign write_tat_p = current_write.tat_p;

  // FORWARDING
  // Every write presented from the reader's own read cycle on is taken from the timeline, the latest
  // one first; older writes are in the memory. The match is made in stage 1 on the entries as they
  // will stand in stage 2. The op issued one cycle earlier is left out: the schedule never gives it
  // a TAT change for the same flow (departure then recheck, recheck then activation, activation then
  // background op), a kept link follows by the snoop, and the tail register follows the write.
  logic                 forward_hit_next;
  state_write_t         forward_next;
  logic [FLOW_BITS-1:0] forward_link_next;
  logic                 forward_link_valid_next;
  state_write_t         forward_candidates [6];
  state_write_t         candidate;
  logic                 forward_hit;
  logic [TIME_BITS-1:0] forward_tat_s;
  logic [TIME_BITS-1:0] forward_tat_p;
  logic [FLOW_BITS-1:0] forward_link;
  logic                 forward_link_valid;

  // A write that keeps the link takes it from the last push or merge before it only when that one
  // lands, so the link comes from the latest owner of the link still on its way, if any.
  state_write_t link_next;
  logic         link_owner_found;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      forward_candidates[k] = shifted[k];
    end
    forward_candidates[4] = written;
    forward_candidates[5] = timeline[5];
    forward_hit_next = 1'b0;
    forward_next = '0;
    link_owner_found = 1'b0;
    link_next = '0;
    for (int k = 5; k >= 0; k--) begin
      candidate = forward_candidates[k];
      if (candidate.valid && candidate.flow == s1_flow) begin
        forward_hit_next = 1'b1;
        forward_next = candidate;
        if (candidate.link_owned) begin
          link_owner_found = 1'b1;
          link_next = candidate;
        end
      end
    end
    if (!link_owner_found) begin
      link_next = forward_next;
    end
    forward_link_next = link_next.link;
    forward_link_valid_next = link_next.link_valid;
  end

  logic forward_hit_pushed;  // the forwarded entry still waits for its wheel link

  // The TAT fields of the memory words are cleared when a write is forwarded, so stage 2 merges the
  // two TATs with an OR instead of a select that fans out from one register. A table read keeps the
  // words as read.
  logic memory_tat_clear;

  assign memory_tat_clear = forward_hit_next && s1_kind != OP_TABLE_STATE;

  always_ff @(posedge clk) begin
    s2_state_a <= state_a_rdata;
    s2_state_b <= state_b_rdata;
    if (memory_tat_clear) begin
      s2_state_a[23:0] <= '0;
      s2_state_b[23:0] <= '0;
    end
  end

  always_ff @(posedge clk) begin
    forward_hit_pushed <= forward_hit_next && link_next.push && link_next.link_owned;
    forward_hit <= forward_hit_next;
    forward_tat_s <= forward_next.tat_s;
    forward_tat_p <= forward_next.tat_p;
    forward_link <= forward_link_next;
    forward_link_valid <= forward_link_valid_next;
  end

  // STAGE 2 INPUTS
  logic [TIME_BITS-1:0] tat_s;
  logic [TIME_BITS-1:0] tat_p;
  logic [FLOW_BITS-1:0] link;
  logic                 link_valid;
  logic [TIME_BITS-1:0] interval_s;
  logic [TIME_BITS-1:0] interval_p;
  logic [TIME_BITS-1:0] tolerance_s;
  logic [TIME_BITS-1:0] tolerance_p;
  logic [TIME_BITS-1:0] now;
  logic [TIME_BITS-1:0] charge_time;

  assign tat_s = forward_tat_s | s2_state_a[23:0];

  assign tat_p = forward_tat_p | s2_state_b[23:0];

  assign link = forward_hit ? forward_link : {s2_state_b[25:24], s2_state_a[30:24]};

  assign link_valid = forward_hit ? forward_link_valid : s2_state_b[26];

  assign interval_s = {2'b00, s2_contract0[21:0]};

  assign interval_p = {2'b00, s2_contract1[21:0]};

  assign tolerance_s = {4'h0, s2_contract2[10:0], s2_contract0[30:22]};

  assign tolerance_p = {4'h0, s2_contract2[21:11], s2_contract1[30:22]};

  assign now = {s2_slot, 8'h00};

  assign charge_time = {s2_charge_slot, 8'h00};

  // DEPARTURE ARITHMETIC
  // Distances come out in whole slots: 255 is added before the fraction is dropped, which is the
  // ceiling. Stage 1 registers the slot terms 256 - now and 256 + charge time - now, and -tau - 1 is
  // the inverted tolerance, so each limit is a single carry-save sum behind the TAT instead of a
  // chain of adders behind the contract words. A departure's minimum distance is its charge term in
  // slots, and no other op takes the charged limit.
  logic [TIME_BITS-1:0] ceiling_base;
  logic [TIME_BITS-1:0] charge_base;
  logic [15:0]          lead_s;
  logic [15:0]          lead_p;
  logic                 before_s;
  logic                 before_p;
  logic [TIME_BITS-1:0] charged_s;
  logic [TIME_BITS-1:0] charged_p;
  logic [TIME_BITS-1:0] late_limit_s;
  logic [TIME_BITS-1:0] late_limit_p;
  logic [TIME_BITS-1:0] early_limit_s;
  logic [TIME_BITS-1:0] early_limit_p;
  logic [TIME_BITS-1:0] keep_limit_s;
  logic [TIME_BITS-1:0] keep_limit_p;
  logic [TIME_BITS-1:0] margin_s;
  logic [TIME_BITS-1:0] margin_p;
  logic                 eligible_now;
  logic                 go;

  assign ceiling_base = {s2_ceiling_base, 8'h00};

  assign charge_base = {9'd0, s2_distance_min, 8'h00};

  // The charge time has no fraction, so TAT against charge time compares the slot bits only.
  assign lead_s = tat_s[23:8] - s2_charge_slot;

  assign lead_p = tat_p[23:8] - s2_charge_slot;

  assign before_s = lead_s[15];

  assign before_p = lead_p[15];

  // The sums from max(TAT, charge time) are formed for both operands and selected by the compare.
  assign charged_s = before_s ? charge_time + interval_s : tat_s + interval_s;

  assign charged_p = before_p ? charge_time + interval_p : tat_p + interval_p;

  // The limit of a departure charged from its TAT (late) and from its charge time (early).
  assign late_limit_s = tat_s + interval_s + ~tolerance_s + ceiling_base;

  assign late_limit_p = tat_p + interval_p + ~tolerance_p + ceiling_base;

  assign early_limit_s = interval_s + ~tolerance_s + charge_base;

  assign early_limit_p = interval_p + ~tolerance_p + charge_base;

  assign keep_limit_s = tat_s + ~tolerance_s + ceiling_base;

  assign keep_limit_p = tat_p + ~tolerance_p + ceiling_base;

  // Eligible at the charge slot t when TAT - tau <= 256 t for both buckets.
  assign margin_s = tolerance_s + charge_time - tat_s;

  assign margin_p = tolerance_p + charge_time - tat_p;

  assign eligible_now = !margin_s[23] && !margin_p[23];

  assign go = s2_kind == OP_DEPART && !inflight_hit && eligible_now;

  // An activation's charge slot is the next slot, so eligible_now tells whether it joins this splice.
  assign arr_fast = s2_kind == OP_ACTIVATE && arr_activate && eligible_now;

  // CORRECTION AND SWEEP ARITHMETIC
  // A descriptor accepted after its charge slot is charged at its acceptance: TAT = max(TAT, ta + T).
  logic [TIME_BITS-1:0] accepted;
  logic [TIME_BITS-1:0] accepted_s;
  logic [TIME_BITS-1:0] accepted_p;
  logic [TIME_BITS-1:0] corrected_s;
  logic [TIME_BITS-1:0] corrected_p;
  logic [TIME_BITS-1:0] lag_s;
  logic [TIME_BITS-1:0] lag_p;
  logic                 clamp_s;
  logic                 clamp_p;
  logic [TIME_BITS-1:0] floor_time;

  assign accepted = {s2_aux, 8'h00};

  assign accepted_s = accepted + interval_s;

  assign accepted_p = accepted + interval_p;

  assign corrected_s = time_before(tat_s, accepted_s) ? accepted_s : tat_s;

  assign corrected_p = time_before(tat_p, accepted_p) ? accepted_p : tat_p;

  assign lag_s = now - tat_s;

  assign lag_p = now - tat_p;

  assign clamp_s = !lag_s[23] && lag_s > LAG_LIMIT;

  assign clamp_p = !lag_p[23] && lag_p > LAG_LIMIT;

  assign floor_time = now - LAG_LIMIT;

  // STAGE 2 RESULTS
  logic                 new_valid;
  logic                 new_owned;
  logic [TIME_BITS-1:0] new_tat_s;
  logic [TIME_BITS-1:0] new_tat_p;
  logic                 uses_state;
  logic                 uses_contract;

  always_comb begin
    new_valid = 1'b0;
    new_owned = 1'b1;
    new_tat_s = tat_s;
    new_tat_p = tat_p;
    uses_state = 1'b0;
    uses_contract = 1'b0;
    case (s2_kind)
      OP_DEPART: begin
        new_valid = 1'b1;
        uses_state = 1'b1;
        uses_contract = 1'b1;
        if (go) begin
          new_tat_s = charged_s;
          new_tat_p = charged_p;
        end
      end
      OP_ACTIVATE: begin
        new_valid = arr_activate;
        uses_state = arr_activate;
        uses_contract = arr_activate;
      end
      OP_RECHECK: begin
        new_valid = 1'b1;
        uses_state = 1'b1;
        uses_contract = 1'b1;
      end
      OP_CORRECT: begin
        new_valid = 1'b1;
        new_owned = 1'b0;
        new_tat_s = corrected_s;
        new_tat_p = corrected_p;
        uses_state = 1'b1;
        uses_contract = 1'b1;
      end
      OP_SWEEP: begin
        new_valid = clamp_s | clamp_p;
        new_owned = 1'b0;
        if (clamp_s) begin
          new_tat_s = floor_time;
        end
        if (clamp_p) begin
          new_tat_p = floor_time;
        end
        uses_state = 1'b1;
      end
      OP_TAIL: begin
        uses_state = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // SNOOP
  // Ops that keep the link take it from any write of their flow before their own.
  function automatic state_write_t snoop(input state_write_t entry);
    state_write_t result;

    result = entry;
    if (current_write.valid && !entry.link_owned && entry.flow == current_write.flow) begin
      result.link = current_link;
      result.link_valid = current_link_valid;
    end
    return result;
  endfunction

  // NEW ENTRY
  state_write_t created;

  always_comb begin
    created = '0;
    created.valid = new_valid;
    created.flow = s2_flow;
    created.tat_s = new_tat_s;
    created.tat_p = new_tat_p;
    created.link = link;
    created.link_valid = link_valid;
    created.link_owned = new_owned;
    if (s2_kind == OP_ACTIVATE && arr_fast) begin
      created.link = arr_merge_link;
      created.link_valid = arr_merge_link_valid;
    end
    if (s2_kind == OP_TABLE_WHEEL) begin
      created.wheel_read = 1'b1;
      created.target = s2_aux[8:0];
    end
    created = snoop(created);
  end

  // STAGE 3 REGISTERS
  // Each bucket's three distances are registered with the compares that choose among them, so
  // stage 2 ends at the adders and stage 3 makes the selection.
  op_kind_t    s3_kind;
  logic [15:0] s3_late_distance_s;
  logic [15:0] s3_late_distance_p;
  logic [15:0] s3_early_distance_s;
  logic [15:0] s3_early_distance_p;
  logic [15:0] s3_keep_distance_s;
  logic [15:0] s3_keep_distance_p;
  logic        s3_before_s;
  logic        s3_before_p;
  logic [6:0]  s3_distance_min;
  logic        s3_go;
  logic        s3_fast;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_kind <= OP_NONE;
    end else if (new_valid) begin
      s3_kind <= s2_kind;
    end else begin
      s3_kind <= OP_NONE;
    end
  end

  always_ff @(posedge clk) begin
    s3_late_distance_s <= late_limit_s[23:8];
    s3_late_distance_p <= late_limit_p[23:8];
    s3_early_distance_s <= early_limit_s[23:8];
    s3_early_distance_p <= early_limit_p[23:8];
    s3_keep_distance_s <= keep_limit_s[23:8];
    s3_keep_distance_p <= keep_limit_p[23:8];
    s3_before_s <= before_s;
    s3_before_p <= before_p;
    s3_distance_min <= s2_distance_min;
    s3_go <= go;
    s3_fast <= arr_fast;
  end

  // STAGE 3
  logic [15:0] distance_s;
  logic [15:0] distance_p;

  always_comb begin
    distance_s = s3_keep_distance_s;
    distance_p = s3_keep_distance_p;
    if (s3_go) begin
      distance_s = s3_before_s ? s3_early_distance_s : s3_late_distance_s;
      distance_p = s3_before_p ? s3_early_distance_p : s3_late_distance_p;
    end
  end

  // The distance is the largest of the two buckets' and the minimum. Each is first clamped to 0..512
  // (512 standing for any distance that parks), so the three compares are ten bits wide and run side
  // by side; one select then gives the park flag and the wheel slot.
  logic [9:0]  near_s;
  logic [9:0]  near_p;
  logic [9:0]  near_min;
  logic        s_below_p;
  logic        s_below_min;
  logic        p_below_min;
  logic [9:0]  near_sel;
  logic        park;
  logic [8:0]  target;
  logic        merge;
  logic        push;

  function automatic logic [9:0] clamped(input logic [15:0] distance);
    if (distance[15]) begin
      return 10'd0;
    end else if (distance[15:9] != 7'd0) begin
      return 10'd512;
    end else begin
      return {1'b0, distance[8:0]};
    end
  endfunction

  assign near_s = clamped(distance_s);

  assign near_p = clamped(distance_p);

  assign near_min = {3'b000, s3_distance_min};

  assign s_below_p = near_s < near_p;

  assign s_below_min = near_s < near_min;

  assign p_below_min = near_p < near_min;

  always_comb begin
    if (s_below_p) begin
      near_sel = p_below_min ? near_min : near_p;
    end else begin
      near_sel = s_below_min ? near_min : near_s;
    end
  end

  assign park = near_sel[9];

  assign target = park ? slot[8:0] + PARK_OFFSET[8:0] : slot[8:0] + near_sel[8:0];

  assign merge = s3_kind == OP_DEPART && near_sel == 10'd1;

  always_comb begin
    push = 1'b0;
    case (s3_kind)
      OP_DEPART: push = (!s3_go || still_backlogged) && !merge;
      OP_ACTIVATE: push = !s3_fast;
      OP_RECHECK: push = 1'b1;
      default: push = 1'b0;
    endcase
  end

  // DEPARTURE RESULTS
  logic        dep_merge_q;
  logic        dep_idle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dep_merge_q <= 1'b0;
      dep_idle_q <= 1'b0;
    end else begin
      dep_merge_q <= merge && (!s3_go || still_backlogged);
      dep_idle_q <= s3_kind == OP_DEPART && s3_go && !still_backlogged;
    end
  end

  assign dep_merge = dep_merge_q;

  assign dep_idle = dep_idle_q;

  logic       dep_go_q;
  logic [2:0] dep_class_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dep_go_q <= 1'b0;
    end else begin
      dep_go_q <= go;
    end
  end

  always_ff @(posedge clk) begin
    dep_class_q <= s2_contract2[24:22];
  end

  assign dep_go = dep_go_q;

  assign dep_class = dep_class_q;

  // TIMELINE SHIFT
  // Stage 3 sits at entry 0 in c1 (background op, written a cycle later) and at entry 1 otherwise.
  function automatic state_write_t placed(input state_write_t entry);
    state_write_t result;

    result = entry;
    result.push = push;
    result.wheel_read = entry.wheel_read | push;
    result.park = park;
    result.target = target;
    return result;
  endfunction

  function automatic state_write_t merged(input state_write_t entry);
    state_write_t result;

    result = entry;
    result.link = dep_merge_link;
    result.link_valid = dep_merge_link_valid;
    return result;
  endfunction

  always_comb begin
    shifted[0] = snoop(timeline[0]);
    shifted[1] = snoop(timeline[1]);
    shifted[2] = snoop(timeline[2]);
    shifted[3] = snoop(timeline[3]);
    shifted[4] = timeline[4];
    shifted[5] = timeline[5];
    shifted[6] = timeline[6];
    if (phase == 3'd1) begin
      shifted[0] = placed(snoop(timeline[0]));
    end else if (phase != 3'd2) begin
      shifted[1] = placed(snoop(timeline[1]));
    end
    if (phase == 3'd4 && dep_merge_q) begin
      shifted[2] = merged(snoop(timeline[2]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 7; k++) begin
        timeline[k] <= '0;
      end
    end else begin
      timeline[0] <= (phase == 3'd0) ? created : '0;
      timeline[1] <= (phase == 3'd2 || phase == 3'd3 || phase == 3'd4) ? created : shifted[0];
      timeline[2] <= shifted[1];
      timeline[3] <= shifted[2];
      timeline[4] <= shifted[3];
      timeline[5] <= written;
      timeline[6] <= timeline[5];
    end
  end

  // STATE WRITE PORT
  logic [TIME_BITS-1:0] cleared_time;

  assign cleared_time = 24'h00_0000 - LAG_LIMIT;

  always_comb begin
    state_write_enable = 1'b0;
    state_write_addr = current_write.flow;
    state_a_wdata = state_word_a(current_write.tat_s, current_link);
    state_b_wdata = state_word_b(current_write.tat_p, current_link, current_link_valid);
    if (clear_busy) begin
      state_write_enable = 1'b1;
      state_write_addr = clear_index;
      state_a_wdata = state_word_a(cleared_time, '0);
      state_b_wdata = state_word_b(cleared_time, '0, 1'b0);
    end else if (current_write.valid) begin
      state_write_enable = 1'b1;
    end
    state_a_wdata[31] = state_a_wdata[31] ^ inject_pending[3];
    state_b_wdata[31] = state_b_wdata[31] ^ inject_pending[4];
  end

  // PARITY INJECTION
  always_comb begin
    inject_done = '0;
    inject_done[0] = commit & commit_inject[0];
    inject_done[1] = commit & commit_inject[1];
    inject_done[2] = commit & commit_inject[2];
    inject_done[3] = state_write_enable & inject_pending[3];
    inject_done[4] = state_write_enable & inject_pending[4];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_used <= '0;
    end else begin
      inject_used <= (inject_used | inject_done) & inject;
    end
  end

  // PARITY CHECKS
  always_comb begin
    parity_error = '0;
    parity_error_index = s2_flow;
    if (uses_contract) begin
      parity_error[0] = ^s2_contract0;
      parity_error[1] = ^s2_contract1;
      parity_error[2] = ^s2_contract2;
    end
    if (uses_state && !forward_hit) begin
      parity_error[3] = ^s2_state_a;
      parity_error[4] = ^s2_state_b;
    end
  end

  // SCHEDULE ASSUMPTIONS
  // The op one cycle older is not forwarded, so it must never change the TATs of the flow in stage 1.
  // The tail read is the exception: its word only seeds the tail register, which takes the older
  // op's write when that lands.
  assert property (@(posedge clk) disable iff (!running)
    !(new_valid && s1_kind != OP_NONE && s1_kind != OP_TAIL && s2_flow == s1_flow) || (new_tat_s == tat_s && new_tat_p == tat_p));

  // Only pushes and merges own a link that is still unknown, and the ops that read a link never find one.
  assert property (@(posedge clk) disable iff (!running)
    !((s2_kind == OP_DEPART || s2_kind == OP_RECHECK) && forward_hit_pushed));

  // A popped flow never links to itself.
  assert property (@(posedge clk) disable iff (!running)
    !((s2_kind == OP_DEPART || s2_kind == OP_RECHECK) && link_valid && link == s2_flow));

  // OUTPUTS OF STAGE 2
  assign dep_next_load = s2_kind == OP_DEPART;

  assign dep_next = link;

  assign recheck_done = s2_kind == OP_RECHECK;

  assign recheck_lane_b = phase == 3'd0;

  assign recheck_next_valid = link_valid;

  assign recheck_next = link;

  assign tail_load = s2_kind == OP_TAIL;

  assign tail_tat_s = tat_s;

  assign tail_tat_p = tat_p;

  assign table_state_done = s2_kind == OP_TABLE_STATE;

  assign table_state_a = s2_state_a;

  assign table_state_b = s2_state_b;

endmodule
