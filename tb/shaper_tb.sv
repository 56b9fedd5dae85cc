`timescale 1ns/1ps

module shaper_tb;

  // CONSTANTS
  localparam int FLOWS = 512;
  localparam int HANDLES = 1024;
  localparam int SLOT_CYCLES = 5;
  localparam longint UNIT = 256;                 // time units in one slot (8 fraction bits)
  localparam longint CLEAR_TAT = -4096 * UNIT;   // both TATs after the clear, relative to slot 0

  localparam logic [11:0] ADDR_REVISION = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h003;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h004;
  localparam logic [11:0] ADDR_PARITY_LOG = 12'h005;
  localparam logic [11:0] ADDR_PARITY_INJECT = 12'h006;
  localparam logic [11:0] ADDR_SLOT = 12'h007;
  localparam logic [11:0] ADDR_ARRIVAL_COUNT = 12'h010;
  localparam logic [11:0] ADDR_DEPARTURE_COUNT = 12'h011;
  localparam logic [11:0] ADDR_DESCRIPTOR_ERROR_COUNT = 12'h012;
  localparam logic [11:0] ADDR_MEMORY_ERROR_COUNT = 12'h013;
  localparam logic [11:0] ADDR_RELEASE_COUNT = 12'h014;
  localparam logic [11:0] ADDR_ISSUE_COUNT = 12'h015;
  localparam logic [11:0] ADDR_RECHECK_COUNT = 12'h016;
  localparam logic [11:0] ADDR_CONTRACT_TS = 12'h020;
  localparam logic [11:0] ADDR_CONTRACT_TP = 12'h021;
  localparam logic [11:0] ADDR_CONTRACT_TAU_S = 12'h022;
  localparam logic [11:0] ADDR_CONTRACT_TAU_P = 12'h023;
  localparam logic [11:0] ADDR_CONTRACT_CLASS = 12'h024;
  localparam logic [11:0] ADDR_CONTRACT_COMMIT = 12'h025;
  localparam logic [11:0] ADDR_CONTRACT_LOAD = 12'h026;
  localparam logic [11:0] ADDR_TABLE_READ = 12'h030;
  localparam logic [11:0] ADDR_TABLE_DATA = 12'h031;
  localparam logic [11:0] ADDR_REANCHOR_LIMIT0 = 12'h040;
  localparam logic [11:0] ADDR_REANCHOR_COUNT0 = 12'h048;

  // handle states seen from the buffer manager
  localparam int HANDLE_FREE = 0;       // in the block, not handed out
  localparam int HANDLE_HELD = 1;       // handed out, not yet sent
  localparam int HANDLE_QUEUED = 2;     // accepted in an arrival with good parity
  localparam int HANDLE_DEPARTED = 3;   // left south, not yet released
  localparam int HANDLE_LOST = 4;       // dropped with a bad descriptor until the next core reset

  // uplink behaviour
  localparam int UPLINK_READY = 0;
  localparam int UPLINK_STALL = 1;
  localparam int UPLINK_PACED = 2;      // one cell per 1.152 slots
  localparam int UPLINK_RANDOM = 3;

  // CLOCKS AND RESETS
  real  period_ns;
  logic core_clk;
  logic mgmt_clk;
  logic core_rst_n;
  logic mgmt_rst_n;

  initial begin
    period_ns = 13.333;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 13.333;
    end
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The odd start offset keeps the two clocks from lining up.
  initial begin
    mgmt_clk = 1'b0;
    #7.37;
    forever #20.0 mgmt_clk = ~mgmt_clk;
  end

  // DUT
  logic        arrival_valid;
  logic        arrival_ready;
  logic [19:0] arrival_data;
  logic        free_valid;
  logic        free_ready;
  logic [9:0]  free_handle;
  logic        release_valid;
  logic        release_ready;
  logic [9:0]  release_handle;
  logic        depart_valid;
  logic        depart_ready;
  logic [22:0] depart_data;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  shaper dut (
    .core_clk       (core_clk),
    .mgmt_clk       (mgmt_clk),
    .core_rst_n     (core_rst_n),
    .mgmt_rst_n     (mgmt_rst_n),
    .arrival_valid  (arrival_valid),
    .arrival_ready  (arrival_ready),
    .arrival_data   (arrival_data),
    .free_valid     (free_valid),
    .free_ready     (free_ready),
    .free_handle    (free_handle),
    .release_valid  (release_valid),
    .release_ready  (release_ready),
    .release_handle (release_handle),
    .depart_valid   (depart_valid),
    .depart_ready   (depart_ready),
    .depart_data    (depart_data),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_irq        (reg_irq),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  shaper_tb_register register_master (
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq)
  );

  // BENCH STATE
  string  test_name;
  bit     failed;
  longint cycle;                 // core_clk rising edges since time 0
  bit     reset_seen;
  bit     aligned;               // slot count known
  longint base_cycle;            // edge of the first free_valid after the last reset
  longint edges_after_release;
  longint alignments;
  longint now_slot;

  // contracts, in 1/256 slot
  longint contract_ts [FLOWS];
  longint contract_tp [FLOWS];
  longint contract_tau_s [FLOWS];
  longint contract_tau_p [FLOWS];
  int     contract_class [FLOWS];
  bit     contract_valid [FLOWS];
  longint alternative_ts [FLOWS];
  longint alternative_tp [FLOWS];
  longint alternative_tau_s [FLOWS];
  longint alternative_tau_p [FLOWS];
  int     alternative_class [FLOWS];
  longint race_until [FLOWS];    // departures up to this slot may use the alternative contract
  longint staged_ts;
  longint staged_tp;
  longint staged_tau_s;
  longint staged_tau_p;
  int     staged_class;
  bit     staged_known;

  // conformance state
  longint tat_s [FLOWS];
  longint tat_p [FLOWS];
  bit     departed_once [FLOWS];

  // queues and handles
  int unsigned flow_queue [FLOWS][$];
  int          handle_state [HANDLES];
  longint      release_cycle [HANDLES];
  longint      taken_slot [HANDLES];  // latest slot in which the arrival unit takes the handle's descriptor
  int          first_release;
  int          second_release;
  int unsigned expected_free [$];
  int unsigned held_pool [$];
  int          backlogged_flows;
  longint      ingress_last_slot;     // latest slot in which the ingress FIFO can hand over its newest entry

  // eligibility and starvation bound
  bit     eligible_known [FLOWS];
  longint eligible_slot [FLOWS];
  bit     deadline_known [FLOWS];
  longint deadline_slot [FLOWS];
  longint wait_slack [FLOWS];
  bit     charged_late [FLOWS];     // last departure may have waited in the egress FIFO
  bit     starvation_check;
  longint late_allowance [FLOWS];   // slots beyond the starvation bound that a flow may take
  longint ready_low_slot;
  bit     egress_may_hold;          // a descriptor may be waiting in the egress FIFO
  bit     reset_arrival_pending;
  bit     busy_check;               // a slot in which a cell was eligible must carry a transfer
  string  busy_what;

  // per-flow departure history
  longint flow_departures [FLOWS];
  longint last_departure_slot [FLOWS];
  longint second_departure_slot [FLOWS];
  longint max_lateness;
  bit     burst_flow [FLOWS];
  longint burst_worst_delay;         // slots beyond E
  longint burst_worst_excess;        // slots beyond the starvation bound
  longint last_any_departure_slot;
  longint previous_departure_slot;

  // totals since the last core reset, for the counters
  longint count_arrivals;
  longint count_bad_arrivals;
  longint count_departures;
  longint count_releases;
  longint count_issues;
  longint count_parked;
  longint count_far;

  // throughput window
  longint window_first_slot;
  longint window_last_slot;
  longint window_departures;
  longint window_arrivals;

  // TRAFFIC CONTROL
  bit          traffic_on;
  int          active_flows [$];
  int          target_backlog [FLOWS];
  int unsigned arrival_skip_percent;
  int unsigned free_skip_percent;
  int unsigned pool_limit;
  int unsigned release_delay_max;
  int          uplink_mode;
  int unsigned uplink_ready_percent;
  longint      uplink_next_ok;        // in 1/25 cycle
  longint      hold_from_cycle;       // first edge with depart_ready held low
  longint      hold_until_cycle;      // first edge after the hold
  int unsigned bad_parity_percent;
  bit          recirculate;           // each departure brings one arrival of the same flow
  int          recirculate_flows [$];
  int          free_ready_force;      // -1 automatic, else the level
  int          bounce_handle;         // handed straight back on release_* when issued
  real         watchdog_ns;
  bit          table_reading;         // a background process keeps reading a state word

  typedef struct packed {
    logic [8:0]  flow;
    logic        bad;
    logic        forced;
    logic [9:0]  handle;
    logic [39:0] not_before;
  } arrival_request_t;

  typedef struct packed {
    logic [9:0]  handle;
    logic [39:0] due;
  } release_request_t;

  arrival_request_t arrival_script [$];
  release_request_t release_queue [$];

  // what the bench is presenting
  bit          present_arrival;
  int          present_flow;
  int          present_handle;
  bit          present_bad;
  bit          present_scripted;
  bit          present_release;
  int          present_release_handle;
  bit          hold_arrival_in_reset;
  int          reset_arrival_flow;

  // previous sampled outputs, for the hold rules
  bit          last_free_offer;
  logic [9:0]  last_free_handle;
  bit          last_depart_offer;
  logic [22:0] last_depart_data;

  logic [63:0] random_state;
  int          trace_flow;            // +trace_flow=N prints that flow's events

  // RANDOM NUMBERS
  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    if (limit == 0) begin
      return 0;
    end
    return random_next() % limit;
  endfunction

  // FAILURE
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (cycle %0d, slot %0d)", test_name, reason, cycle, now_slot);
      $finish;
    end
  endtask

  // TIME HELPERS
  function automatic longint ceil_slot(input longint time_units);
    return (time_units + UNIT - 1) >>> 8;
  endfunction

  function automatic longint max2(input longint a, input longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint next_eligible(input int flow, input longint floor_slot);
    longint limit;

    limit = max2(tat_s[flow] - contract_tau_s[flow], tat_p[flow] - contract_tau_p[flow]);
    return max2(floor_slot, ceil_slot(limit));
  endfunction

  // MODEL RESET
  // Everything the block drops or returns on a core reset, and what the buffer manager and uplink
  // forget with it.
  task automatic reset_model();
    expected_free.delete();
    for (int h = 0; h < HANDLES; h++) begin
      expected_free.push_back(h);
      handle_state[h] = HANDLE_FREE;
      release_cycle[h] = -1000;
      taken_slot[h] = 0;
    end
    held_pool.delete();
    release_queue.delete();
    for (int f = 0; f < FLOWS; f++) begin
      flow_queue[f].delete();
      tat_s[f] = CLEAR_TAT;
      tat_p[f] = CLEAR_TAT;
      departed_once[f] = 1'b0;
      eligible_known[f] = 1'b0;
      deadline_known[f] = 1'b0;
      wait_slack[f] = 0;
      charged_late[f] = 1'b0;
      last_departure_slot[f] = -1;
      race_until[f] = -1;
    end
    backlogged_flows = 0;
    ingress_last_slot = 0;
    count_arrivals = 0;
    count_bad_arrivals = 0;
    count_departures = 0;
    count_releases = 0;
    count_issues = 0;
    count_parked = 0;
    count_far = 0;
    present_release = 1'b0;
    last_free_offer = 1'b0;
    last_depart_offer = 1'b0;
    last_any_departure_slot = -1;
    previous_departure_slot = -1;
    ready_low_slot = -1;
    egress_may_hold = 1'b0;
    first_release = -1;
    second_release = -1;
    staged_known = 1'b0;
    if (hold_arrival_in_reset) begin
      reset_arrival_pending = 1'b1;
      // Held through the reset with handle 0, which the fill counter hands out first.
      present_arrival = 1'b1;
      present_flow = reset_arrival_flow;
      present_handle = 0;
      present_bad = 1'b0;
    end else begin
      present_arrival = 1'b0;
    end
  endtask

  // BUFFER MANAGER ARRIVALS
  function automatic logic [19:0] arrival_word(input int flow, input int handle, input bit bad);
    logic [18:0] body;

    body = {handle[9:0], flow[8:0]};
    return {(^body) ^ bad, body};
  endfunction

  function automatic int pick_flow();
    int count;
    int start;
    int flow;

    count = active_flows.size();
    if (count == 0) begin
      return -1;
    end
    start = random_below(count);
    for (int i = 0; i < count; i++) begin
      flow = active_flows[(start + i) % count];
      if (flow_queue[flow].size() < target_backlog[flow]) begin
        return flow;
      end
    end
    return -1;
  endfunction

  task automatic choose_arrival();
    int flow;

    if (held_pool.size() == 0 && !(arrival_script.size() > 0 && arrival_script[0].forced)) begin
      return;
    end
    if (arrival_script.size() > 0) begin
      if (arrival_script[0].not_before <= cycle) begin
        present_arrival = 1'b1;
        present_scripted = 1'b1;
        present_flow = arrival_script[0].flow;
        present_bad = arrival_script[0].bad;
        if (arrival_script[0].forced) begin
          present_handle = arrival_script[0].handle;
        end else begin
          present_handle = held_pool.pop_front();
        end
        void'(arrival_script.pop_front());
      end
      return;
    end
    if (!traffic_on || random_below(100) < arrival_skip_percent) begin
      return;
    end
    if (recirculate) begin
      if (recirculate_flows.size() == 0) begin
        return;
      end
      flow = recirculate_flows.pop_front();
    end else begin
      flow = pick_flow();
    end
    if (flow < 0) begin
      return;
    end
    present_arrival = 1'b1;
    present_scripted = 1'b0;
    present_flow = flow;
    present_bad = (random_below(1000) < bad_parity_percent);
    present_handle = held_pool.pop_front();
  endtask

  task automatic accept_arrival();
    longint slot;
    longint taken;
    int flow;

    flow = present_flow;
    slot = now_slot;
    taken = max2(slot + 1, ingress_last_slot + 1);
    ingress_last_slot = taken;
    taken_slot[present_handle] = taken;
    if (present_bad) begin
      handle_state[present_handle] = HANDLE_LOST;
      count_bad_arrivals++;
    end else begin
      if (!contract_valid[flow]) begin
        fail($sformatf("bench sent a cell of flow %0d without a contract", flow));
      end
      handle_state[present_handle] = HANDLE_QUEUED;
      flow_queue[flow].push_back(present_handle);
      count_arrivals++;
      if (flow == trace_flow) begin
        $display("trace: slot %0d cycle %0d arrival of flow %0d handle %0d, backlog %0d", slot, cycle, flow, present_handle, flow_queue[flow].size());
      end
      if (flow_queue[flow].size() == 1) begin
        backlogged_flows++;
        eligible_known[flow] = 1'b1;
        eligible_slot[flow] = next_eligible(flow, taken + 1);
        deadline_known[flow] = 1'b0;
        wait_slack[flow] = charged_late[flow] ? 2 : 0;
        if (eligible_slot[flow] - taken > 500) begin
          count_far++;
        end
      end
    end
    if (slot >= window_first_slot && slot <= window_last_slot) begin
      window_arrivals++;
    end
    present_arrival = 1'b0;
  endtask

  // BUFFER MANAGER RELEASES
  task automatic schedule_release(input int handle);
    longint due;

    due = cycle + 1 + random_below(release_delay_max + 1);
    if (release_queue.size() > 0 && release_queue[$].due > due) begin
      due = release_queue[$].due;
    end
    release_queue.push_back({handle[9:0], due[39:0]});
  endtask

  task automatic choose_release();
    if (present_release || release_queue.size() == 0) begin
      return;
    end
    if (release_queue[0].due <= cycle) begin
      present_release = 1'b1;
      present_release_handle = release_queue[0].handle;
      void'(release_queue.pop_front());
    end
  endtask

  // SOUTH PORT CHECKER
  task automatic check_departure(input logic [22:0] data);
    int  handle;
    int  flow;
    int  class_seen;
    bit  use_alternative;
    longint slot;
    longint ts;
    longint tp;
    longint tau_s;
    longint tau_p;

    handle = data[9:0];
    flow = data[18:10];
    class_seen = data[21:19];
    slot = now_slot;

    if (^data !== 1'b0) begin
      fail($sformatf("departure 0x%06x has odd parity", data));
    end
    if (slot == last_any_departure_slot) begin
      fail($sformatf("second departure in slot %0d", slot));
    end
    previous_departure_slot = last_any_departure_slot;
    last_any_departure_slot = slot;
    if (handle_state[handle] != HANDLE_QUEUED) begin
      fail($sformatf("handle %0d of flow %0d departed in state %0d, not queued", handle, flow, handle_state[handle]));
    end
    if (flow_queue[flow].size() == 0) begin
      fail($sformatf("handle %0d departed for flow %0d, which has no cell queued", handle, flow));
    end
    if (flow_queue[flow][0] != handle) begin
      fail($sformatf("flow %0d sent handle %0d, its oldest cell is handle %0d", flow, handle, flow_queue[flow][0]));
    end

    // contract in effect, old or new around a commit
    use_alternative = 1'b0;
    if (slot <= race_until[flow] && class_seen != (contract_class[flow] & 7)) begin
      use_alternative = 1'b1;
    end
    if (use_alternative) begin
      ts = alternative_ts[flow];
      tp = alternative_tp[flow];
      tau_s = alternative_tau_s[flow];
      tau_p = alternative_tau_p[flow];
      if (class_seen != (alternative_class[flow] & 7)) begin
        fail($sformatf("flow %0d left with class %0d, contract gives %0d or %0d", flow, class_seen, contract_class[flow] & 7, alternative_class[flow] & 7));
      end
    end else begin
      ts = contract_ts[flow];
      tp = contract_tp[flow];
      tau_s = contract_tau_s[flow];
      tau_p = contract_tau_p[flow];
      if (class_seen != (contract_class[flow] & 7)) begin
        fail($sformatf("flow %0d left with class %0d, contract gives %0d", flow, class_seen, contract_class[flow] & 7));
      end
    end

    // dual GCRA at the acceptance slot
    if (departed_once[flow]) begin
      if (slot * UNIT < tat_s[flow] - tau_s) begin
        fail($sformatf("flow %0d left at slot %0d before TATs - tau_s = %0.3f", flow, slot, real'(tat_s[flow] - tau_s) / 256.0));
      end
      if (slot * UNIT < tat_p[flow] - tau_p) begin
        fail($sformatf("flow %0d left at slot %0d before TATp - tau_p = %0.3f", flow, slot, real'(tat_p[flow] - tau_p) / 256.0));
      end
    end
    departed_once[flow] = 1'b1;
    // A descriptor that waited is charged at its acceptance only when its correction has been made,
    // which can cost its flow a slot or two.
    charged_late[flow] = egress_may_hold;
    tat_s[flow] = max2(tat_s[flow], slot * UNIT) + ts;
    tat_p[flow] = max2(tat_p[flow], slot * UNIT) + tp;

    // lateness
    if (eligible_known[flow]) begin
      if (slot - eligible_slot[flow] > max_lateness) begin
        max_lateness = slot - eligible_slot[flow];
      end
      if (burst_flow[flow]) begin
        burst_worst_delay = max2(burst_worst_delay, slot - eligible_slot[flow]);
      end
    end
    if (burst_flow[flow] && deadline_known[flow]) begin
      burst_worst_excess = max2(burst_worst_excess, slot - (deadline_slot[flow] - late_allowance[flow]));
    end
    if (starvation_check && deadline_known[flow] && slot > deadline_slot[flow]) begin
      fail($sformatf("flow %0d left at slot %0d, after its bound %0d", flow, slot, deadline_slot[flow]));
    end

    if (flow == trace_flow || trace_flow == FLOWS) begin
      $display("trace: slot %0d cycle %0d departure of flow %0d handle %0d, E was %0d, bound %0d, backlog %0d, flows backlogged %0d", slot, cycle, flow, handle, eligible_slot[flow], deadline_known[flow] ? deadline_slot[flow] : -1, flow_queue[flow].size(), backlogged_flows);
    end
    void'(flow_queue[flow].pop_front());
    handle_state[handle] = HANDLE_DEPARTED;
    schedule_release(handle);
    flow_departures[flow]++;
    last_departure_slot[flow] = slot;
    if (flow_departures[flow] == 2) begin
      second_departure_slot[flow] = slot;
    end
    if (recirculate) begin
      recirculate_flows.push_back(flow);
    end
    count_departures++;
    if (slot >= window_first_slot && slot <= window_last_slot) begin
      window_departures++;
    end

    // next eligible slot of a flow that keeps a backlog
    deadline_known[flow] = 1'b0;
    if (flow_queue[flow].size() > 0) begin
      // A next cell still in the ingress FIFO activates the flow when the arrival unit takes it.
      eligible_known[flow] = 1'b1;
      eligible_slot[flow] = max2(next_eligible(flow, slot + 1), taken_slot[flow_queue[flow][0]] + 1);
      if (eligible_slot[flow] - slot > 511) begin
        count_parked++;
      end
      if (eligible_slot[flow] - slot > 500) begin
        count_far++;
      end
      wait_slack[flow] = charged_late[flow] ? 2 : 0;
    end else begin
      eligible_known[flow] = 1'b0;
      backlogged_flows--;
    end
  endtask

  // Slots that other flows can take ahead of this one: every other flow with cells that was due no
  // later (a flow due later is spliced behind it). A flow charged late was pushed for the E of its
  // pop slot before its correction, so it can also waste one slot at that earlier pop.
  function automatic longint flows_ahead(input int flow);
    longint count;

    count = 0;
    for (int g = 0; g < FLOWS; g++) begin
      if (g != flow && eligible_known[g]) begin
        if (eligible_slot[g] <= eligible_slot[flow]) begin
          count++;
        end
        if (charged_late[g] && eligible_slot[g] <= eligible_slot[flow] + 64) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // Run once per slot: a backlogged flow must leave within its E plus the flows that can be ahead of it.
  task automatic check_starvation();
    bit stalled;

    stalled = (ready_low_slot >= now_slot - 1);

    // A slot with the uplink ready throughout and nothing sent shows an empty egress FIFO.
    if (!stalled && last_any_departure_slot != now_slot - 1 && !(last_any_departure_slot == now_slot && previous_departure_slot == now_slot - 1)) begin
      egress_may_hold = 1'b0;
    end
    for (int f = 0; f < FLOWS; f++) begin
      if (eligible_known[f]) begin
        if (stalled) begin
          deadline_known[f] = 1'b0;
          if (eligible_slot[f] < now_slot) begin
            eligible_slot[f] = now_slot;
          end
        end else if (!deadline_known[f] && now_slot >= eligible_slot[f]) begin
          deadline_known[f] = 1'b1;
          // While the egress FIFO may hold descriptors, a flow still in flight at the head of the
          // eligible list costs a slot, at most once for each descriptor the FIFO can hold.
          deadline_slot[f] = eligible_slot[f] + flows_ahead(f) + wait_slack[f] + (egress_may_hold ? 48 : 0) + late_allowance[f];
        end
        if (starvation_check && deadline_known[f] && now_slot > deadline_slot[f]) begin
          fail($sformatf("flow %0d starved: eligible at slot %0d, bound %0d, backlog %0d", f, eligible_slot[f], deadline_slot[f], flow_queue[f].size()));
        end
      end
    end
  endtask

  // Run once per slot for the slot before. With depart_ready high in it and in the slot before, a
  // slot in which a queued cell was eligible must carry a transfer. Runs turn the check on only where
  // no flow is parked and no stall is recent, because a late recheck or a pop of a flow still in
  // flight may leave a slot empty there.
  task automatic check_busy_slot();
    longint slot;
    int flow;

    slot = now_slot - 1;
    if (!busy_check || last_any_departure_slot == slot || ready_low_slot >= slot - 1) begin
      return;
    end
    flow = -1;
    for (int f = 0; f < FLOWS; f++) begin
      if (eligible_known[f] && eligible_slot[f] <= slot && (flow < 0 || eligible_slot[f] < eligible_slot[flow])) begin
        flow = f;
      end
    end
    if (flow >= 0) begin
      fail($sformatf("slot %0d passed without a transfer with depart_ready high while flow %0d had a cell eligible from slot %0d (%s)", slot, flow, eligible_slot[flow], busy_what));
    end
  endtask

  // CORE SIDE, EVERY EDGE
  logic        next_free_ready;
  logic        next_depart_ready;
  logic        next_arrival_valid;
  logic [19:0] next_arrival_data;
  logic        next_release_valid;
  logic [9:0]  next_release_handle;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (!core_rst_n) begin
      reset_seen = 1'b1;
      if (aligned || edges_after_release != 0 || alignments == 0) begin
        reset_model();
      end
      aligned = 1'b0;
      edges_after_release = 0;
    end else if (reset_seen && !aligned) begin
      edges_after_release++;
    end

    // RESET AND CLEAR
    if (reset_seen && !aligned) begin
      if (depart_valid === 1'b1 || (free_valid !== 1'b1 && (arrival_ready === 1'b1 || release_ready === 1'b1))) begin
        fail($sformatf("port ready or valid during reset or clear (arrival_ready %b release_ready %b depart_valid %b)", arrival_ready, release_ready, depart_valid));
      end
      if (free_valid === 1'b1) begin
        if (!core_rst_n) begin
          fail("free_valid during reset");
        end
        // The reset is always released mid-cycle: two edges through the synchronizer, the 512 cycles of
        // the clear, then cycle 0 of slot 0.
        if (edges_after_release != 2 + 512 + 1) begin
          fail($sformatf("first free_valid %0d cycles after the reset release, expected 515", edges_after_release));
        end
        aligned = 1'b1;
        base_cycle = cycle;
        alignments++;
        last_free_offer = 1'b0;
        last_depart_offer = 1'b0;
      end
    end
    if (aligned) begin
      now_slot = (cycle - base_cycle) / SLOT_CYCLES;
    end

    if (aligned) begin
      // FREE PORT
      if (last_free_offer && (free_valid !== 1'b1 || free_handle !== last_free_handle)) begin
        fail($sformatf("free port withdrew handle %0d before the transfer", last_free_handle));
      end
      if (free_valid === 1'b1) begin
        if (expected_free.size() == 0) begin
          fail($sformatf("free_valid with handle %0d while every handle is out", free_handle));
        end else if (free_handle !== expected_free[0][9:0]) begin
          fail($sformatf("free port offered handle %0d, expected %0d", free_handle, expected_free[0]));
        end
        if ((cycle - base_cycle) / SLOT_CYCLES - (release_cycle[free_handle] - base_cycle) / SLOT_CYCLES < 2) begin
          fail($sformatf("handle %0d offered %0d cycles after its release, less than two slots", free_handle, cycle - release_cycle[free_handle]));
        end
      end
      last_free_offer = (free_valid === 1'b1) && (free_ready !== 1'b1);
      last_free_handle = free_handle;
      if (free_valid === 1'b1 && free_ready === 1'b1) begin
        if (handle_state[free_handle] != HANDLE_FREE) begin
          fail($sformatf("handle %0d handed out twice", free_handle));
        end
        void'(expected_free.pop_front());
        count_issues++;
        if (reset_arrival_pending && free_handle == 0 && present_arrival && present_handle == 0) begin
          handle_state[0] = HANDLE_HELD;
        end else if (free_handle == bounce_handle) begin
          handle_state[free_handle] = HANDLE_HELD;
          release_queue.push_front({free_handle, cycle[39:0]});
          bounce_handle = -1;
        end else begin
          handle_state[free_handle] = HANDLE_HELD;
          held_pool.push_back(free_handle);
        end
      end

      // ARRIVAL PORT
      if (arrival_valid === 1'b1 && arrival_ready === 1'b1) begin
        if (reset_arrival_pending) begin
          if (cycle != base_cycle) begin
            fail($sformatf("arrival held through the reset was taken %0d cycles after the clear", cycle - base_cycle));
          end
          reset_arrival_pending = 1'b0;
          hold_arrival_in_reset = 1'b0;
        end
        accept_arrival();
      end

      // RELEASE PORT
      if (release_valid === 1'b1 && release_ready === 1'b1) begin
        release_cycle[present_release_handle] = cycle;
        if (first_release < 0) begin
          first_release = present_release_handle;
        end else if (second_release < 0) begin
          second_release = present_release_handle;
        end
        expected_free.push_back(present_release_handle);
        handle_state[present_release_handle] = HANDLE_FREE;
        count_releases++;
        present_release = 1'b0;
      end

      // DEPARTURE PORT
      if (last_depart_offer && (depart_valid !== 1'b1 || depart_data !== last_depart_data)) begin
        fail("departure port withdrew or changed its descriptor before the transfer");
      end
      last_depart_offer = (depart_valid === 1'b1) && (depart_ready !== 1'b1);
      last_depart_data = depart_data;
      if (depart_ready !== 1'b1) begin
        ready_low_slot = now_slot;
        egress_may_hold = 1'b1;
      end
      if ((cycle - base_cycle) % SLOT_CYCLES == 0) begin
        check_busy_slot();
        check_starvation();
      end
      if (depart_valid === 1'b1 && depart_ready === 1'b1) begin
        check_departure(depart_data);
        // The uplink buffers one cell, so a late descriptor does not lose its line time.
        uplink_next_ok = max2(uplink_next_ok, cycle * 25 - 144) + 144;
      end

      // NEXT INPUTS
      if (!present_arrival) begin
        choose_arrival();
      end
      choose_release();
      if (free_ready_force >= 0) begin
        next_free_ready = free_ready_force[0];
      end else begin
        next_free_ready = (held_pool.size() < pool_limit) && (random_below(100) >= free_skip_percent);
      end
    end else begin
      next_free_ready = (pool_limit > 0) || reset_arrival_pending;
      if (!reset_arrival_pending) begin
        present_arrival = 1'b0;
      end
    end

    case (uplink_mode)
      UPLINK_STALL: next_depart_ready = 1'b0;
      UPLINK_PACED: next_depart_ready = ((cycle + 1) * 25 >= uplink_next_ok);
      UPLINK_RANDOM: next_depart_ready = (random_below(100) < uplink_ready_percent);
      default: next_depart_ready = 1'b1;
    endcase
    if (cycle + 1 >= hold_from_cycle && cycle + 1 < hold_until_cycle) begin
      next_depart_ready = 1'b0;
    end

    next_arrival_valid = present_arrival;
    next_arrival_data = arrival_word(present_flow, present_handle, present_bad);
    next_release_valid = present_release && aligned;
    next_release_handle = present_release_handle[9:0];
  end

  // Inputs change on the falling edge, away from the edge on which both sides sample.
  always @(negedge core_clk) begin
    arrival_valid = next_arrival_valid;
    arrival_data = next_arrival_data;
    release_valid = next_release_valid;
    release_handle = next_release_handle;
    free_ready = next_free_ready;
    depart_ready = next_depart_ready;
  end

  // REGISTER HELPERS
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    register_master.write_register(address, data);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    register_master.read_register(address, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    register_master.expect_register(address, expected, what);
  endtask

  task automatic stage_contract(input longint ts, input longint tp, input longint tau_s, input longint tau_p, input int class_value);
    if (!staged_known || staged_ts != ts) begin
      write_register(ADDR_CONTRACT_TS, 32'(ts));
    end
    if (!staged_known || staged_tp != tp) begin
      write_register(ADDR_CONTRACT_TP, 32'(tp));
    end
    if (!staged_known || staged_tau_s != tau_s) begin
      write_register(ADDR_CONTRACT_TAU_S, 32'(tau_s));
    end
    if (!staged_known || staged_tau_p != tau_p) begin
      write_register(ADDR_CONTRACT_TAU_P, 32'(tau_p));
    end
    if (!staged_known || staged_class != class_value) begin
      write_register(ADDR_CONTRACT_CLASS, 32'(class_value));
    end
    staged_ts = ts;
    staged_tp = tp;
    staged_tau_s = tau_s;
    staged_tau_p = tau_p;
    staged_class = class_value;
    staged_known = 1'b1;
  endtask

  // Commit of a flow with cells: until shortly after the acknowledge a departure may use either
  // contract, and its class tells which.
  task automatic race_contract(input int flow);
    alternative_ts[flow] = staged_ts;
    alternative_tp[flow] = staged_tp;
    alternative_tau_s[flow] = staged_tau_s;
    alternative_tau_p[flow] = staged_tau_p;
    alternative_class[flow] = staged_class;
    race_until[flow] = 64'd1 << 40;
    write_register(ADDR_CONTRACT_COMMIT, 32'(flow));
    alternative_ts[flow] = contract_ts[flow];
    alternative_tp[flow] = contract_tp[flow];
    alternative_tau_s[flow] = contract_tau_s[flow];
    alternative_tau_p[flow] = contract_tau_p[flow];
    alternative_class[flow] = contract_class[flow];
    take_staged_contract(flow);
    race_until[flow] = now_slot + 2;
  endtask

  task automatic take_staged_contract(input int flow);
    contract_ts[flow] = staged_ts;
    contract_tp[flow] = staged_tp;
    contract_tau_s[flow] = staged_tau_s;
    contract_tau_p[flow] = staged_tau_p;
    contract_class[flow] = staged_class;
    contract_valid[flow] = 1'b1;
  endtask

  // Commit of an idle flow: the model changes with the acknowledge.
  task automatic set_contract(input int flow, input longint ts, input longint tp, input longint tau_s, input longint tau_p, input int class_value);
    if (flow_queue[flow].size() != 0) begin
      fail($sformatf("bench changed the contract of flow %0d while it had cells", flow));
    end
    stage_contract(ts, tp, tau_s, tau_p, class_value);
    write_register(ADDR_CONTRACT_COMMIT, 32'(flow));
    take_staged_contract(flow);
  endtask

  task automatic wait_slots(input longint count);
    longint target_slot;

    target_slot = now_slot + count;
    while (now_slot < target_slot) @(posedge core_clk);
  endtask

  // Holds depart_ready low from c0 of first_slot until c1 of last_slot.
  task automatic hold_uplink(input longint first_slot, input longint last_slot);
    hold_from_cycle = base_cycle + first_slot * SLOT_CYCLES;
    hold_until_cycle = base_cycle + last_slot * SLOT_CYCLES + 1;
  endtask

  task automatic wait_slot(input longint slot);
    while (!aligned || now_slot < slot) @(posedge core_clk);
  endtask

  task automatic wait_aligned();
    longint limit;

    limit = cycle + 4000;
    @(posedge core_clk);
    while (!aligned) begin
      @(posedge core_clk);
      if (cycle > limit) begin
        fail("free_valid never rose after the reset");
      end
    end
  endtask

  function automatic longint total_backlog();
    longint total;

    total = 0;
    for (int f = 0; f < FLOWS; f++) begin
      total += flow_queue[f].size();
    end
    return total;
  endfunction

  // Stops new arrivals and waits until every queued cell has left and been released.
  task automatic drain(input longint slot_limit);
    longint limit;

    traffic_on = 1'b0;
    limit = now_slot + slot_limit;
    while (present_arrival || arrival_script.size() > 0 || total_backlog() > 0 || release_queue.size() > 0 || present_release) begin
      @(posedge core_clk);
      if (now_slot > limit) begin
        fail($sformatf("%0d cells still queued %0d slots after the arrivals stopped", total_backlog(), slot_limit));
      end
    end
    wait_slots(4);
  endtask

  // Counters and error state against the bench's own counts, with the ports quiet.
  task automatic check_counters(input bit expect_no_errors);
    logic [31:0] data;

    pool_limit = 0;
    free_ready_force = -1;
    while (release_queue.size() > 0 || present_release) @(posedge core_clk);
    wait_slots(4);
    expect_register(ADDR_ARRIVAL_COUNT, 32'(count_arrivals), "ARRIVAL_COUNT");
    expect_register(ADDR_DEPARTURE_COUNT, 32'(count_departures), "DEPARTURE_COUNT");
    expect_register(ADDR_DESCRIPTOR_ERROR_COUNT, 32'(count_bad_arrivals), "DESCRIPTOR_ERROR_COUNT");
    expect_register(ADDR_RELEASE_COUNT, 32'(count_releases), "RELEASE_COUNT");
    expect_register(ADDR_ISSUE_COUNT, 32'(count_issues), "ISSUE_COUNT");
    read_register(ADDR_RECHECK_COUNT, data);
    if (count_far == 0 && data != 0) begin
      fail($sformatf("RECHECK_COUNT %0d with no flow scheduled beyond the wheel", data));
    end
    if (data < count_parked) begin
      fail($sformatf("RECHECK_COUNT %0d below the %0d departures that parked their flow", data, count_parked));
    end
    if (expect_no_errors) begin
      expect_register(ADDR_MEMORY_ERROR_COUNT, 32'h0, "MEMORY_ERROR_COUNT");
      expect_register(ADDR_PARITY_LOG, 32'h0, "PARITY_LOG");
      expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    end
  endtask

  // START OF A RUN
  // Each reset starts released for two edges of its clock, so its synchronizer drives a high output
  // and the assertion reaches every flop as an edge, whatever the flops powered up with.
  task automatic assert_resets();
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    fork
      begin
        repeat (2) @(posedge core_clk);
        #1.1;
        core_rst_n = 1'b0;
      end
      begin
        repeat (2) @(posedge mgmt_clk);
        #1.1;
        mgmt_rst_n = 1'b0;
      end
    join
    repeat (6) @(posedge core_clk);

    // A short visit to test mode while both domains are held in reset, which changes nothing there,
    // so the synchronizer bypass and the clock-gate test enable also see their test level.
    #2.0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    repeat (8) @(posedge core_clk);
    #2.0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    repeat (6) @(posedge core_clk);
  endtask

  task automatic power_up();
    assert_resets();
    #3.3;
    mgmt_rst_n = 1'b1;
    repeat (7) @(posedge core_clk);
    #5.1;
    core_rst_n = 1'b1;
    wait_aligned();
  endtask

  task automatic use_flows(input int first, input int count, input int target);
    for (int f = first; f < first + count; f++) begin
      active_flows.push_back(f);
      target_backlog[f] = target;
    end
  endtask

  task automatic clear_flows();
    active_flows.delete();
    for (int f = 0; f < FLOWS; f++) begin
      target_backlog[f] = 0;
    end
  endtask

  task automatic script_arrival(input int flow, input longint not_before, input bit bad);
    arrival_script.push_back({flow[8:0], bad, 1'b0, 10'd0, not_before[39:0]});
  endtask

  function automatic real per_microsecond(input longint count, input longint slots);
    return real'(count) * 1000.0 / (real'(slots) * real'(SLOT_CYCLES) * period_ns);
  endfunction

  // RUNS
  task automatic enable_arrivals();
    write_register(ADDR_CONTROL, 32'h1);
  endtask

  task automatic expect_irq(input bit level, input string what);
    register_master.wait_cycles(8);
    if (reg_irq !== level) begin
      fail($sformatf("reg_irq is %b, expected %b %s", reg_irq, level, what));
    end
  endtask

  // Arrivals for every active flow with the uplink held, until each flow has its target backlog.
  task automatic fill_backlogs(input longint slot_limit);
    longint wanted;
    longint limit;

    wanted = 0;
    foreach (active_flows[i]) begin
      wanted += target_backlog[active_flows[i]];
    end
    uplink_mode = UPLINK_STALL;
    traffic_on = 1'b1;
    limit = now_slot + slot_limit;
    while (total_backlog() < wanted) begin
      @(posedge core_clk);
      if (now_slot > limit) begin
        fail($sformatf("only %0d of %0d cells queued while filling", total_backlog(), wanted));
      end
    end
  endtask

  // WORKLOAD
  // Contracts add up to 1.04 cells per slot. The backlogs are filled first, and from then on every
  // departure brings one arrival of its flow, so each backlog stays put and the block is busy in
  // every slot of the window.
  task automatic run_workload();
    longint window_slots;
    real departures_per_us;
    real arrivals_per_us;

    watchdog_ns = 1.5e6;
    power_up();
    for (int f = 0; f < 96; f++) begin
      set_contract(f, 186 * UNIT + 128, 8 * UNIT, 32 * UNIT, 1 * UNIT, f % 8);
    end
    for (int f = 96; f < 128; f++) begin
      set_contract(f, 124 * UNIT + 64, 4 * UNIT + 96, 16 * UNIT, 2 * UNIT, f % 8);
    end
    for (int f = 128; f < 144; f++) begin
      set_contract(f, 60 * UNIT, 2 * UNIT, 8 * UNIT + 77, 0, f % 8);
    end
    use_flows(0, 144, 6);
    pool_limit = 48;
    release_delay_max = 20;
    enable_arrivals();
    fill_backlogs(2000);

    // Forty arrivals beyond the backlogs keep the ingress FIFO full, so arrivals are taken in step
    // with the arrival unit.
    for (int f = 0; f < 40; f++) begin
      recirculate_flows.push_back(f);
    end
    recirculate = 1'b1;
    uplink_mode = UPLINK_READY;
    window_slots = 6000;
    window_first_slot = now_slot + 400;
    window_last_slot = window_first_slot + window_slots - 1;
    wait_slot(window_last_slot + 2);
    departures_per_us = per_microsecond(window_departures, window_slots);
    arrivals_per_us = per_microsecond(window_arrivals, window_slots);
    $display("FIGURE departures_per_us %0.3f", departures_per_us);
    $display("FIGURE arrivals_per_us %0.3f", arrivals_per_us);
    if (window_departures < window_slots || window_arrivals < window_slots) begin
      fail($sformatf("%0d departures and %0d arrivals in %0d busy slots", window_departures, window_arrivals, window_slots));
    end

    recirculate = 1'b0;
    recirculate_flows.delete();
    drain(3000);
    check_counters(1'b1);
  endtask

  // PEAK
  task automatic run_peak();
    longint first;
    longint count;
    longint expected;
    longint third_bound [2];
    int flow;

    watchdog_ns = 0.5e6;
    power_up();
    set_contract(0, 1 * UNIT, 1 * UNIT, 0, 0, 3);
    set_contract(1, 2 * UNIT, 1 * UNIT, 10 * UNIT, 0, 5);
    set_contract(2, 10 * UNIT, 3 * UNIT + 128, 40 * UNIT, 6 * UNIT + 128, 6);
    set_contract(3, 8 * UNIT, 8 * UNIT, 64 * UNIT, 0, 2);
    set_contract(4, 800 * UNIT, 1 * UNIT, 900 * UNIT, 0, 1);
    set_contract(5, 800 * UNIT, 1 * UNIT, 900 * UNIT, 0, 7);
    enable_arrivals();

    // one cell per slot from a back-to-back burst
    for (int i = 0; i < 160; i++) begin
      script_arrival(0, 0, 1'b0);
    end
    wait_departures(0, 1, 300);
    first = last_departure_slot[0];
    drain(400);
    if (flow_departures[0] != 160 || last_departure_slot[0] - first != 159) begin
      fail($sformatf("peak flow sent %0d cells over %0d slots, expected 160 in consecutive slots", flow_departures[0], last_departure_slot[0] - first + 1));
    end

    // Tp = 1, Ts = 2, tau_s = 10: eleven cells in consecutive slots, then one in two slots
    for (int i = 0; i < 120; i++) begin
      script_arrival(1, 0, 1'b0);
    end
    wait_departures(1, 1, 300);
    first = last_departure_slot[1];
    wait_departures(1, 11, 300);
    if (last_departure_slot[1] - first != 10) begin
      fail($sformatf("burst of flow 1 took %0d slots for 11 cells", last_departure_slot[1] - first + 1));
    end
    drain(600);
    count = flow_departures[1];
    if (count != 120 || last_departure_slot[1] - first != 10 + 2 * 109) begin
      fail($sformatf("flow 1 sent %0d cells, the last at %0d slots after the first", count, last_departure_slot[1] - first));
    end

    // Peak interval 3.5 with a tolerance of 6.5: a short burst, then the peak bucket spaces the cells
    // until the sustained one takes over. Alone, every cell leaves exactly at its E.
    for (int i = 0; i < 40; i++) begin
      script_arrival(2, 0, 1'b0);
    end
    drain(800);
    if (flow_departures[2] != 40) begin
      fail($sformatf("flow 2 sent %0d of 40 cells", flow_departures[2]));
    end

    // Each cell of a flow held by its peak bucket waits three slots at the south port, so every
    // charge is corrected at acceptance. A correction that misses the peak bucket, or is lost, lets
    // the next cell leave before it conforms.
    for (int i = 0; i < 40; i++) begin
      script_arrival(3, 0, 1'b0);
    end
    wait_departures(3, 1, 300);
    for (int i = 1; i < 40; i++) begin
      expected = eligible_slot[3];
      hold_uplink(expected, expected + 3);
      wait_departures(3, i + 1, 100);
    end
    drain(400);

    // A flow allowed a burst sends three cells while its first one is held at the south port, so
    // its second cell is due during the hold and the correction meets that cell's pop. The third
    // cell is due more than 512 slots after the hold and must leave within two slots of its earliest
    // slot. The second trial holds one slot longer. Both start where the corrected TAT_s has bit 14
    // clear, because a forwarded copy with that bit set would delay the flow by 64 slots.
    for (int trial = 0; trial < 2; trial++) begin
      flow = 4 + trial;
      while ((now_slot + 6 + trial + 800) % 128 != 24) @(posedge core_clk);
      count = count_arrivals;
      for (int i = 0; i < 3; i++) begin
        script_arrival(flow, base_cycle + (now_slot + 1) * SLOT_CYCLES, 1'b0);
      end
      while (count_arrivals == count) @(posedge core_clk);
      expected = eligible_slot[flow];
      hold_uplink(expected, expected + 3 + trial);
      wait_departures(flow, 2, 100);
      third_bound[trial] = eligible_slot[flow] + 2;
    end
    for (int trial = 0; trial < 2; trial++) begin
      wait_departures(4 + trial, 3, 900);
      if (last_departure_slot[4 + trial] > third_bound[trial]) begin
        fail($sformatf("flow %0d left at slot %0d after a held cell, bound %0d", 4 + trial, last_departure_slot[4 + trial], third_bound[trial]));
      end
    end
    drain(400);
    held_every_cell();
    check_counters(1'b1);
  endtask

  // Ts = 10 with tau_s = 100 and a fast peak bucket: every cell waits five slots at the south port.
  // Charged at acceptance, TAT_s stays 100 slots ahead and the flow keeps one cell per 10 slots. A
  // correction that adds the wait to TAT_s would give one per 15. Software reads the flow's state
  // meanwhile, so the corrections share the background engine with table reads.
  task automatic held_every_cell();
    localparam int FLOW = 6;
    logic [31:0] data;
    longint expected;
    longint previous;
    longint checked;

    checked = 0;
    set_contract(FLOW, 10 * UNIT, 1 * UNIT, 100 * UNIT, 0, 4);
    for (int i = 0; i < 80; i++) begin
      script_arrival(FLOW, 0, 1'b0);
    end
    table_reading = 1'b1;
    fork
      begin
        while (table_reading) begin
          write_register(ADDR_TABLE_READ, {12'd0, 4'd3, 7'd0, 9'(FLOW)});
          read_register(ADDR_TABLE_DATA, data);
          if (^data !== 1'b0) begin
            fail($sformatf("state word 0x%08x of flow %0d with odd parity", data, FLOW));
          end
        end
      end
    join_none
    wait_departures(FLOW, 1, 300);
    for (int i = 1; i < 80; i++) begin
      expected = eligible_slot[FLOW];
      previous = last_departure_slot[FLOW];
      hold_uplink(expected, expected + 5);
      wait_departures(FLOW, i + 1, 100);
      // Once TAT_s sets E, the correction of the cell before has had four slots or more.
      if (i >= 20 && expected - previous >= 4 && last_departure_slot[FLOW] != expected + 5) begin
        fail($sformatf("cell %0d of flow %0d held five slots left at slot %0d, expected %0d", i, FLOW, last_departure_slot[FLOW], expected + 5));
      end
      if (i >= 20 && expected - previous >= 4) begin
        checked++;
      end
    end
    if (checked < 40) begin
      fail($sformatf("bench: only %0d cells of flow %0d were spaced by TAT_s", checked, FLOW));
    end
    table_reading = 1'b0;
    drain(400);
    register_master.wait_cycles(200);
  endtask

  // PARKED
  // Every flow leaves once per 1,024 slots with E - t = 1,023, so each cell needs two rechecks.
  task automatic run_parked();
    longint start;

    watchdog_ns = 1.5e6;
    power_up();
    for (int f = 0; f < FLOWS; f++) begin
      set_contract(f, 1024 * UNIT, 1 * UNIT, 1 * UNIT, 0, f % 8);
    end
    pool_limit = 64;
    release_delay_max = 8;
    enable_arrivals();

    // One cell for every flow, which leaves at once, then two more each. From then on every
    // departure brings one arrival of its flow, so every flow keeps its backlog.
    start = now_slot;
    for (int f = 0; f < FLOWS; f++) begin
      script_arrival(f, 0, 1'b0);
    end
    wait_slots(600);
    for (int round = 0; round < 2; round++) begin
      for (int f = 0; f < FLOWS; f++) begin
        script_arrival(f, 0, 1'b0);
      end
    end
    recirculate = 1'b1;
    traffic_on = 1'b1;
    wait_slot(start + 600 + 3 * 1024 + 300);
    recirculate = 1'b0;
    recirculate_flows.delete();
    // At the full rate every departure after the second follows the one before by 1,024 slots.
    for (int f = 0; f < FLOWS; f++) begin
      if (flow_departures[f] < 4) begin
        fail($sformatf("parked flow %0d sent only %0d cells", f, flow_departures[f]));
      end
      if (last_departure_slot[f] - second_departure_slot[f] > (flow_departures[f] - 2) * 1024 + 8) begin
        fail($sformatf("parked flow %0d sent %0d cells in %0d slots after its second", f, flow_departures[f] - 2, last_departure_slot[f] - second_departure_slot[f]));
      end
    end
    drain(2300);
    parked_burst();
    check_counters(1'b1);
  endtask

  // PARKED LIST BURST
  // About four flows are parked in each of 40 consecutive slots, more than the two recheck lanes can
  // walk, so the list queue fills and the last lists wait a turn of the wheel. In slots 0 to 39 a
  // departure and an activation park a pair of flows a slot. From slot 504 the lanes recheck the
  // pairs and park them again, while a departure and an activation park two more flows a slot.
  // Every arrival needs a slot of its own, so each group's earlier cells come in a stretch of their
  // own, and each group's interval places its E. Slots below count from the first pair.
  localparam int BURST_LISTS = 40;

  task automatic script_at(input int flow, input longint slot);
    script_arrival(flow, base_cycle + slot * SLOT_CYCLES, 1'b0);
  endtask

  task automatic check_burst_departure(input int flow, input longint expected);
    if (last_departure_slot[flow] < expected - 3 || last_departure_slot[flow] > expected + 3) begin
      fail($sformatf("bench: burst flow %0d left at slot %0d, not near slot %0d, so the parked lists were not built", flow, last_departure_slot[flow], expected));
    end
  endtask

  task automatic parked_burst();
    localparam int FIRST = 100;
    longint interval [4];
    int depart_first;       // parked at 0 by a departure, parked again at 504
    int activate_first;     // parked at 0 by an activation, parked again at 504
    int depart_second;      // parked at 504 by a departure
    int activate_second;    // parked at 504 by an activation
    int flow;
    longint start;

    interval = '{1032, 1736, 568, 1520};
    depart_first = FIRST;
    activate_first = FIRST + BURST_LISTS;
    depart_second = FIRST + 2 * BURST_LISTS;
    activate_second = FIRST + 3 * BURST_LISTS;
    for (int group = 0; group < 4; group++) begin
      for (int j = 0; j < BURST_LISTS; j++) begin
        flow = FIRST + group * BURST_LISTS + j;
        set_contract(flow, interval[group] * UNIT, UNIT, 0, 0, group);
      end
    end

    // every burst flow eligible at its first arrival
    start = now_slot + 1040;
    for (int f = FIRST; f < FIRST + 4 * BURST_LISTS; f++) begin
      start = max2(start, next_eligible(f, 0) + 1040);
      burst_flow[f] = 1'b1;
      // A list that finds the list queue full waits one more turn of the wheel, and a full queue of
      // 16 lists of four flows takes lane A alone 64 slots.
      late_allowance[f] = 512 + 64;
    end

    // first cells, which leave at once and set each flow's TATs
    for (int j = 0; j < BURST_LISTS; j++) begin
      script_at(depart_first + j, start - 1034 + j);
    end
    for (int j = 0; j < BURST_LISTS; j++) begin
      script_at(activate_first + j, start - 702 + j);
    end
    for (int j = 0; j < BURST_LISTS; j++) begin
      script_at(activate_second + j, start - 498 + j);
    end

    // two cells for each departing flow, due within the wheel
    for (int j = 0; j < BURST_LISTS; j++) begin
      script_at(depart_first + j, start - 440 + 2 * j);
      script_at(depart_first + j, start - 439 + 2 * j);
    end
    for (int j = 0; j < BURST_LISTS; j++) begin
      script_at(depart_second + j, start - 66 + j);
    end

    // pairs: one departure and one activation parked in each slot
    for (int j = 0; j < BURST_LISTS; j++) begin
      script_at(activate_first + j, start + j);
    end
    for (int j = 0; j < BURST_LISTS; j++) begin
      script_at(depart_second + j, start + 100 + 2 * j);
      script_at(depart_second + j, start + 101 + 2 * j);
    end

    // fours: the pairs rechecked and parked again, with one departure and one activation a slot
    for (int j = 0; j < BURST_LISTS; j++) begin
      script_at(activate_second + j, start + 504 + j);
    end

    wait_slot(start + BURST_LISTS + 4);
    for (int j = 0; j < BURST_LISTS; j++) begin
      check_burst_departure(depart_first + j, start + j);
    end
    wait_slot(start + 504 + BURST_LISTS + 4);
    for (int j = 0; j < BURST_LISTS; j++) begin
      check_burst_departure(depart_second + j, start + 504 + j);
    end

    // The lists of slots 1,008 to 1,048 come due, and a list left in the wheel a turn later.
    wait_slot(start + 1008 + 512 + 200);
    drain(600);
    $display("FIGURE parked_burst_worst_delay_slots %0d", burst_worst_delay);
    $display("parked burst: worst departure %0d slots after the starvation bound", burst_worst_excess);
    for (int f = FIRST; f < FIRST + 4 * BURST_LISTS; f++) begin
      burst_flow[f] = 1'b0;
      late_allowance[f] = 0;
    end
  endtask

  // STALL AND WRAP
  // A depart_ready stall longer than a 10G PAUSE, then traffic across the wrap of the slot count,
  // with long-interval flows coming back after more than a sweep period idle. Flow 405 comes back
  // last, after more than a whole turn of the slot count.
  task automatic sporadic_burst(input int flow);
    for (int i = 0; i < 1 + random_below(3); i++) begin
      script_arrival(flow, 0, 1'b0);
    end
  endtask

  task automatic check_slot_register();
    logic [31:0] data;
    longint slot_before;
    longint slot_after;

    slot_before = now_slot;
    read_register(ADDR_SLOT, data);
    slot_after = now_slot;
    if (((longint'(data[15:0]) - slot_before) & 65535) > slot_after - slot_before || data[31:16] != 0) begin
      fail($sformatf("SLOT read 0x%08x between slots %0d and %0d", data, slot_before, slot_after));
    end
  endtask

  task automatic run_stall();
    longint next_sporadic;
    longint arrival;
    longint stall_end;
    longint accepted;
    int sporadic;

    watchdog_ns = 5.5e6;
    power_up();
    enable_arrivals();
    long_idle_start();
    for (int f = 0; f < 64; f++) begin
      set_contract(f, (40 + f) * UNIT + 5 * f, (2 + f % 7) * UNIT, (f % 25) * UNIT, (f % 3) * UNIT, f % 8);
    end
    for (int f = 64; f < 82; f++) begin
      set_contract(f, 3000 * UNIT + 17, 2 * UNIT, 4000 * UNIT + 255, 0, 7 - f % 8);
    end
    set_contract(90, 10 * UNIT, 10 * UNIT, 0, 0, 1);
    use_flows(0, 64, 12);
    pool_limit = 32;
    traffic_on = 1'b1;
    sporadic_burst(64);
    sporadic_burst(65);
    script_arrival(80, 0, 1'b0);
    wait_slots(1000);

    // longer than a 10G PAUSE of 50,331 slots
    // Flow 90 (T = 10, no tolerance) has its first cell popped as the stall starts, so that cell waits
    // through the stall and the sweep clamps its TATs on the way. Its second cell is due 10 slots
    // after the first is accepted.
    script_arrival(90, 0, 1'b0);
    script_arrival(90, 0, 1'b0);
    uplink_mode = UPLINK_STALL;
    wait_slots(50400);
    uplink_mode = UPLINK_READY;
    stall_end = now_slot;
    for (int f = 0; f < 64; f++) begin
      flow_departures[f] = 0;
    end
    if (flow_departures[90] != 0) begin
      fail("bench: flow 90 left before the stall");
    end
    wait_departures(90, 1, 100);
    accepted = last_departure_slot[90];
    if (accepted > stall_end + 48) begin
      fail($sformatf("flow 90 left first at slot %0d, %0d slots after the stall, so it never waited in it", accepted, accepted - stall_end));
    end
    wait_departures(90, 2, 300);
    if (last_departure_slot[90] > accepted + 10 + 64 + 48) begin
      fail($sformatf("flow 90 accepted at slot %0d after the stall left again at slot %0d", accepted, last_departure_slot[90]));
    end
    wait_slot(stall_end + 2500);
    for (int f = 0; f < 64; f++) begin
      if (flow_departures[f] < 3) begin
        fail($sformatf("flow %0d sent %0d cells in the 2,500 slots after the stall", f, flow_departures[f]));
      end
    end

    // Alone, a flow idle since before the stall and a flow never used leave two slots after their
    // arrival, with the slot count in the upper half of its range.
    drain(2000);
    for (int f = 80; f < 82; f++) begin
      arrival = now_slot + 1;
      script_arrival(f, base_cycle + arrival * SLOT_CYCLES, 1'b0);
      wait_departures(f, flow_departures[f] + 1, 100);
      if (last_departure_slot[f] != arrival + 2) begin
        fail($sformatf("idle flow %0d arrived in slot %0d and left in slot %0d", f, arrival, last_departure_slot[f]));
      end
    end
    traffic_on = 1'b1;

    // across the wrap
    sporadic = 0;
    next_sporadic = now_slot + 300;
    while (now_slot < 65536 + 1500) begin
      wait_slot(next_sporadic);
      sporadic_burst(64 + sporadic % 16);
      sporadic++;
      if (now_slot > 64000) begin
        next_sporadic = now_slot + 200 + random_below(300);
      end else begin
        next_sporadic = now_slot + 1500 + random_below(1500);
      end
      if (now_slot > 65300 && now_slot < 65800) begin
        check_slot_register();
      end
    end
    check_slot_register();
    drain(9000);
    long_idle_return();
    check_counters(1'b1);
  endtask

  // UPLINK
  // The egress takes one cell per 1.152 slots while the flows ask for twice that.
  task automatic run_uplink();
    longint first;
    longint count;

    watchdog_ns = 1.0e6;
    power_up();
    for (int f = 0; f < 48; f++) begin
      set_contract(f, 40 * UNIT, 40 * UNIT, 0, 0, f % 8);
    end
    for (int f = 48; f < 64; f++) begin
      set_contract(f, 20 * UNIT, 4 * UNIT, 20 * UNIT, 295, f % 8);
    end
    use_flows(0, 64, 8);
    uplink_mode = UPLINK_PACED;
    enable_arrivals();
    traffic_on = 1'b1;
    wait_slots(1500);
    first = count_departures;
    wait_slots(2304);
    count = count_departures - first;
    if (count < 1998 || count > 2002) begin
      fail($sformatf("%0d cells left in 2,304 slots of an uplink that takes 2,000", count));
    end
    wait_slots(1000);
    drain(2000);
    uplink_mode = UPLINK_READY;
    check_counters(1'b1);
  endtask

  // PARITY
  task automatic wait_parity_log(input longint slot_limit, output logic [31:0] data);
    longint limit;

    limit = now_slot + slot_limit;
    data = 0;
    while (data[31] == 1'b0 && now_slot <= limit) begin
      read_register(ADDR_PARITY_LOG, data);
    end
  endtask

  task automatic clear_errors();
    write_register(ADDR_PARITY_LOG, 32'h0);
    write_register(ADDR_IRQ_STATUS, 32'h3);
    write_register(ADDR_MEMORY_ERROR_COUNT, 32'h0);
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    expect_irq(1'b0, "after clearing IRQ_STATUS");
  endtask

  function automatic logic [31:0] contract_word(input int word, input int flow);
    logic [30:0] body;

    logic [63:0] ts;
    logic [63:0] tp;
    logic [63:0] tau_s;
    logic [63:0] tau_p;
    logic [31:0] class_value;

    ts = contract_ts[flow];
    tp = contract_tp[flow];
    tau_s = contract_tau_s[flow];
    tau_p = contract_tau_p[flow];
    class_value = contract_class[flow];
    case (word)
      0: body = {tau_s[8:0], ts[21:0]};
      1: body = {tau_p[8:0], tp[21:0]};
      default: body = {5'b0, class_value[3:0], tau_p[19:9], tau_s[19:9]};
    endcase
    return {^body, body};
  endfunction

  task automatic run_parity();
    logic [31:0] data;
    logic [31:0] expected;

    watchdog_ns = 1.5e6;
    power_up();
    for (int f = 0; f < 16; f++) begin
      set_contract(f, (6 + f) * UNIT, 2 * UNIT, 2 * UNIT, 0, f % 8);
    end
    set_contract(40, 300 * UNIT + 9, 7 * UNIT, 700 * UNIT + 3, 600 * UNIT + 1, 6);
    use_flows(0, 16, 4);
    enable_arrivals();
    write_register(ADDR_IRQ_ENABLE, 32'h3);
    traffic_on = 1'b1;
    wait_slots(300);

    // bad descriptor
    arrival_script.push_back({9'd5, 1'b1, 1'b0, 10'd0, 40'd0});
    wait_arrivals_taken();
    wait_slot(ingress_last_slot + 2);
    expect_register(ADDR_DESCRIPTOR_ERROR_COUNT, 32'h1, "DESCRIPTOR_ERROR_COUNT after one bad descriptor");
    expect_register(ADDR_PARITY_LOG, 32'h8008_0005, "PARITY_LOG after a bad descriptor of flow 5");
    expect_register(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after a bad descriptor");
    expect_irq(1'b1, "with a descriptor error enabled");

    // management reset with reg_irq high
    #3.1;
    mgmt_rst_n = 1'b0;
    repeat (4) @(posedge mgmt_clk);
    #6.7;
    mgmt_rst_n = 1'b1;
    expect_register(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS in the first access after a management reset");
    expect_register(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE after a management reset");
    expect_irq(1'b1, "after a management reset with a descriptor error pending");
    write_register(ADDR_IRQ_STATUS, 32'h1);
    expect_register(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after writing 1 to the other bit");
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    expect_irq(1'b0, "with the descriptor error masked");
    write_register(ADDR_IRQ_ENABLE, 32'h3);
    expect_irq(1'b1, "with the descriptor error unmasked");
    write_register(ADDR_IRQ_STATUS, 32'h2);
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after write-one-to-clear");
    expect_irq(1'b0, "after the clear");
    write_register(ADDR_PARITY_LOG, 32'h0);
    expect_register(ADDR_PARITY_LOG, 32'h0, "PARITY_LOG after its clear");
    expect_register(ADDR_MEMORY_ERROR_COUNT, 32'h0, "MEMORY_ERROR_COUNT before any injection");

    // contract memories, read only by the register port for an idle flow
    for (int source = 0; source < 3; source++) begin
      write_register(ADDR_PARITY_INJECT, 32'(1 << source));
      expect_register(ADDR_PARITY_INJECT, 32'(1 << source), "PARITY_INJECT before the write");
      write_register(ADDR_CONTRACT_COMMIT, 32'd40);
      expect_register(ADDR_PARITY_INJECT, 32'h0, "PARITY_INJECT after the corrupted write");
      expect_register(ADDR_MEMORY_ERROR_COUNT, 32'h0, "MEMORY_ERROR_COUNT before the corrupted word is read");
      write_register(ADDR_CONTRACT_LOAD, 32'd40);
      expect_register(ADDR_MEMORY_ERROR_COUNT, 32'h1, "MEMORY_ERROR_COUNT after CONTRACT_LOAD");
      expect_register(ADDR_PARITY_LOG, 32'h8000_0000 | 32'(source << 16) | 32'd40, "PARITY_LOG after CONTRACT_LOAD");
      expect_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after a memory error");
      expect_irq(1'b1, "with a memory error enabled");
      expect_register(ADDR_CONTRACT_TS, 32'(contract_ts[40]), "CONTRACT_TS loaded from a corrupted word");
      expect_register(ADDR_CONTRACT_TAU_P, 32'(contract_tau_p[40]), "CONTRACT_TAU_P loaded from a corrupted word");
      write_register(ADDR_TABLE_READ, 32'(source << 16) | 32'd40);
      expected = contract_word(source, 40);
      expected[31] = ~expected[31];
      expect_register(ADDR_TABLE_DATA, expected, "TABLE_DATA of the corrupted contract word");
      expect_register(ADDR_MEMORY_ERROR_COUNT, 32'h2, "MEMORY_ERROR_COUNT after the raw read");
      expect_register(ADDR_PARITY_LOG, 32'hC000_0000 | 32'(source << 16) | 32'd40, "PARITY_LOG after a second error");
      write_register(ADDR_CONTRACT_COMMIT, 32'd40);
      write_register(ADDR_TABLE_READ, 32'(source << 16) | 32'd40);
      expect_register(ADDR_TABLE_DATA, contract_word(source, 40), "TABLE_DATA after the rewrite");
      clear_errors();
    end

    // Tables that the traffic writes and reads. A corrupted word that is rewritten before anything
    // reads it reports nothing, so each memory gets up to four injections.
    for (int source = 3; source < 8; source++) begin
      data = 0;
      for (int attempt = 0; attempt < 4 && data[31] == 1'b0; attempt++) begin
        write_register(ADDR_PARITY_INJECT, 32'(1 << source));
        data = 32'hFF;
        for (int i = 0; i < 200 && data != 0; i++) begin
          read_register(ADDR_PARITY_INJECT, data);
        end
        if (data != 0) begin
          fail($sformatf("PARITY_INJECT bit %0d never cleared", source));
        end
        wait_parity_log(1200, data);
      end
      if (data[31] == 1'b0) begin
        fail($sformatf("four injections into source %0d, no parity error logged", source));
      end
      if (data[19:16] != source[3:0] || data[29:20] != 0 || data[15:10] != 0) begin
        fail($sformatf("PARITY_LOG 0x%08x after an injection into source %0d", data, source));
      end
      if (source != 7 && data[9] != 1'b0) begin
        fail($sformatf("PARITY_LOG index %0d out of range for source %0d", data[9:0], source));
      end
      read_register(ADDR_MEMORY_ERROR_COUNT, data);
      if (data == 0) begin
        fail($sformatf("MEMORY_ERROR_COUNT 0 after an error in source %0d", source));
      end
      expect_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after a memory error");
      expect_irq(1'b1, "with a memory error enabled");
      // every later read of the word reports until it is rewritten
      wait_slots(1100);
      clear_errors();
    end

    drain(2000);
    check_counters(1'b0);
    expect_register(ADDR_PARITY_LOG, 32'h0, "PARITY_LOG at the end");
    expect_register(ADDR_MEMORY_ERROR_COUNT, 32'h0, "MEMORY_ERROR_COUNT at the end");
  endtask

  // CORE RESET
  task automatic run_core_reset();
    logic [31:0] data;
    real release_time;
    bit done;

    watchdog_ns = 1.5e6;
    power_up();
    for (int f = 0; f < 32; f++) begin
      set_contract(f, (30 + 2 * f) * UNIT + f, (1 + f % 4) * UNIT, (f % 9) * UNIT, (f % 2) * UNIT, f % 8);
    end
    set_contract(100, 1234 * UNIT + 56, 78 * UNIT + 9, 3000 * UNIT + 1, 2000 * UNIT + 2, 4 | 8);
    use_flows(0, 32, 6);
    uplink_mode = UPLINK_RANDOM;
    uplink_ready_percent = 85;
    enable_arrivals();
    write_register(ADDR_IRQ_ENABLE, 32'h3);
    write_register(ADDR_CONTRACT_TS, 32'h1111);
    traffic_on = 1'b1;
    wait_slots(900);

    // reset in mid-traffic, a read waiting across it and an arrival held through it
    hold_arrival_in_reset = 1'b1;
    reset_arrival_flow = 3;
    #3.7;
    core_rst_n = 1'b0;
    done = 1'b0;
    fork
      begin
        read_register(ADDR_CONTROL, data);
        if ($realtime < release_time) begin
          fail("register read acknowledged during the core reset");
        end
        if (data != 0) begin
          fail($sformatf("CONTROL read 0x%08x after the core reset", data));
        end
        done = 1'b1;
      end
    join_none
    release_time = 1.0e12;
    repeat (40) @(posedge core_clk);
    #4.9;
    release_time = $realtime;
    core_rst_n = 1'b1;
    while (!done) @(posedge core_clk);
    if (aligned) begin
      fail("bench: the clear ended before the checks that belong in it");
    end
    expect_register(ADDR_STATUS, 32'h1, "STATUS during the clear");
    write_register(ADDR_CONTROL, 32'h1);
    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the core reset");
    expect_register(ADDR_CONTRACT_TS, 32'h0, "CONTRACT_TS after the core reset");
    expect_register(ADDR_DEPARTURE_COUNT, 32'h0, "DEPARTURE_COUNT after the core reset");
    wait_aligned();
    expect_register(ADDR_STATUS, 32'h0, "STATUS after the clear");
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after the core reset");
    expect_register(ADDR_PARITY_LOG, 32'h0, "PARITY_LOG after the core reset");
    expect_register(ADDR_PARITY_INJECT, 32'h0, "PARITY_INJECT after the core reset");
    write_register(ADDR_CONTRACT_LOAD, 32'd100);
    expect_register(ADDR_CONTRACT_TS, 32'(contract_ts[100]), "CONTRACT_TS of a contract kept through the reset");
    expect_register(ADDR_CONTRACT_TP, 32'(contract_tp[100]), "CONTRACT_TP of a contract kept through the reset");
    expect_register(ADDR_CONTRACT_TAU_S, 32'(contract_tau_s[100]), "CONTRACT_TAU_S of a contract kept through the reset");
    expect_register(ADDR_CONTRACT_TAU_P, 32'(contract_tau_p[100]), "CONTRACT_TAU_P of a contract kept through the reset");
    expect_register(ADDR_CONTRACT_CLASS, 32'hC, "CONTRACT_CLASS of a contract kept through the reset");
    staged_known = 1'b0;
    bounce_handle = 1;
    wait_slots(900);

    // reset again; the first access after it is a write of CONTROL
    hold_arrival_in_reset = 1'b1;
    reset_arrival_flow = 7;
    #2.3;
    core_rst_n = 1'b0;
    repeat (25) @(posedge core_clk);
    #1.3;
    core_rst_n = 1'b1;
    write_register(ADDR_CONTROL, 32'h1);
    if (aligned) begin
      fail("bench: the clear ended before the CONTROL write");
    end
    wait_aligned();
    wait_slots(800);
    drain(2000);
    check_counters(1'b1);
    commit_under_reset();
  endtask

  // A core reset falls in the low half of the first to sixth c4 cycle after a commit's request, so
  // some tries land in the cycle in which the contract memories take the write. The write inputs
  // must not follow the reset (an assertion in the block checks that), and the contract read back
  // is one whole contract: the old one, the staged one, or the cleared staging that the register
  // crossing commits again after the reset. Flow 301 is never touched.
  task automatic commit_under_reset();
    localparam int FLOW = 300;
    logic [31:0] data;
    logic [31:0] loaded [5];
    logic [31:0] choice [3][5];
    bit acknowledged;
    bit done;
    bit match;
    int found;
    int c4_seen;

    set_contract(FLOW + 1, 777 * UNIT + 7, 33 * UNIT + 3, 2222 * UNIT + 2, 111 * UNIT + 1, 5 | 8);
    set_contract(FLOW, 100 * UNIT, 10 * UNIT, 0, 0, 0);
    for (int offset = 0; offset < 12; offset++) begin
      choice[0] = '{32'(contract_ts[FLOW]), 32'(contract_tp[FLOW]), 32'(contract_tau_s[FLOW]), 32'(contract_tau_p[FLOW]), 32'(contract_class[FLOW])};
      stage_contract((200 + offset) * UNIT + offset, (20 + offset) * UNIT + 1, (offset * 150) * UNIT + 3, (offset * 60) * UNIT + 5, (offset % 8) | ((offset % 2) << 3));
      choice[1] = '{32'(staged_ts), 32'(staged_tp), 32'(staged_tau_s), 32'(staged_tau_p), 32'(staged_class)};
      choice[2] = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
      done = 1'b0;
      fork
        begin
          register_master.access(1'b1, ADDR_CONTRACT_COMMIT, 32'(FLOW), data, acknowledged);
          if (!acknowledged) begin
            fail("commit across a core reset was not acknowledged");
          end
          done = 1'b1;
        end
      join_none
      // The cycle ending at edge n is c4 when (n - base_cycle) % 5 == 4.
      @(posedge reg_req);
      c4_seen = 0;
      while (c4_seen <= offset % 6) begin
        @(posedge core_clk);
        #0.1;
        if ((cycle + 1 - base_cycle) % SLOT_CYCLES == 4) begin
          c4_seen++;
        end
      end
      #(period_ns * 0.75 - 0.1);
      core_rst_n = 1'b0;
      repeat (16) @(posedge core_clk);
      #5.1;
      core_rst_n = 1'b1;
      staged_known = 1'b0;
      while (!done) @(posedge core_clk);
      if (!aligned) begin
        wait_aligned();
      end
      write_register(ADDR_CONTRACT_LOAD, 32'(FLOW));
      read_register(ADDR_CONTRACT_TS, loaded[0]);
      read_register(ADDR_CONTRACT_TP, loaded[1]);
      read_register(ADDR_CONTRACT_TAU_S, loaded[2]);
      read_register(ADDR_CONTRACT_TAU_P, loaded[3]);
      read_register(ADDR_CONTRACT_CLASS, loaded[4]);
      found = -1;
      for (int c = 2; c >= 0; c--) begin
        match = 1'b1;
        for (int w = 0; w < 5; w++) begin
          if (loaded[w] != choice[c][w]) begin
            match = 1'b0;
          end
        end
        if (match) begin
          found = c;
        end
      end
      if (found < 0) begin
        fail($sformatf("flow %0d holds a mixed contract after a reset during its commit (TS 0x%0x, TP 0x%0x, class 0x%0x)", FLOW, loaded[0], loaded[1], loaded[4]));
      end
      contract_ts[FLOW] = loaded[0];
      contract_tp[FLOW] = loaded[1];
      contract_tau_s[FLOW] = loaded[2];
      contract_tau_p[FLOW] = loaded[3];
      contract_class[FLOW] = loaded[4];
      write_register(ADDR_CONTRACT_LOAD, 32'(FLOW + 1));
      expect_register(ADDR_CONTRACT_TS, 32'(contract_ts[FLOW + 1]), "CONTRACT_TS of a flow beside a commit cut by a reset");
      expect_register(ADDR_CONTRACT_TAU_S, 32'(contract_tau_s[FLOW + 1]), "CONTRACT_TAU_S of a flow beside a commit cut by a reset");
      expect_register(ADDR_CONTRACT_CLASS, 32'(contract_class[FLOW + 1]), "CONTRACT_CLASS of a flow beside a commit cut by a reset");
      staged_known = 1'b0;
    end
  endtask

  // MANAGEMENT RESET
  task automatic run_mgmt_reset();
    logic [31:0] data;
    bit acknowledged;
    longint window_slots;

    watchdog_ns = 1.0e6;
    power_up();
    for (int f = 0; f < 64; f++) begin
      set_contract(f, 62 * UNIT, (1 + f % 3) * UNIT, (2 + f % 5) * UNIT, 0, f % 8);
    end
    use_flows(0, 64, 8);
    enable_arrivals();
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    fill_backlogs(1000);
    for (int f = 0; f < 40; f++) begin
      recirculate_flows.push_back(f);
    end
    recirculate = 1'b1;
    uplink_mode = UPLINK_READY;
    wait_slots(200);
    window_first_slot = now_slot;
    window_last_slot = 64'd1 << 40;

    // reset in the middle of a read
    fork
      begin
        register_master.access(1'b0, ADDR_REVISION, 32'h0, data, acknowledged);
        if (acknowledged) begin
          fail("bench: the read finished before the management reset");
        end
      end
    join_none
    @(posedge reg_req);
    #21.3;
    mgmt_rst_n = 1'b0;
    repeat (12) @(posedge mgmt_clk);
    #13.9;
    mgmt_rst_n = 1'b1;
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL in the first access after the management reset");
    expect_register(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after the management reset");

    // reset in the middle of a write, which may or may not land
    fork
      begin
        register_master.access(1'b1, ADDR_IRQ_ENABLE, 32'h3, data, acknowledged);
        if (acknowledged) begin
          fail("bench: the write finished before the management reset");
        end
      end
    join_none
    @(posedge reg_req);
    #47.0;
    mgmt_rst_n = 1'b0;
    repeat (5) @(posedge mgmt_clk);
    #31.1;
    mgmt_rst_n = 1'b1;
    read_register(ADDR_IRQ_ENABLE, data);
    if (data != 1 && data != 3) begin
      fail($sformatf("IRQ_ENABLE 0x%08x after a write aborted by the management reset", data));
    end

    // reset with the port idle, then a write in the first cycle after it
    wait_slots(50);
    #9.1;
    mgmt_rst_n = 1'b0;
    repeat (3) @(posedge mgmt_clk);
    #5.5;
    mgmt_rst_n = 1'b1;
    write_register(ADDR_IRQ_ENABLE, 32'h2);
    expect_register(ADDR_IRQ_ENABLE, 32'h2, "IRQ_ENABLE written in the first access after the management reset");
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL after three management resets");

    window_last_slot = now_slot + 1;
    wait_slots(3);
    window_slots = window_last_slot - window_first_slot + 1;
    if (window_departures != window_slots || window_arrivals != window_slots) begin
      fail($sformatf("%0d departures and %0d arrivals in %0d slots across the management resets", window_departures, window_arrivals, window_slots));
    end
    recirculate = 1'b0;
    recirculate_flows.delete();
    drain(2000);
    check_counters(1'b1);
    aborted_table_read();
  endtask

  // A TABLE_READ of state A waits for the clear after a core reset when a management reset aborts
  // it. The first access after that reset reads a wheel entry, and TABLE_DATA must then hold the
  // wheel word, not the state word that the old access fetches when the clear ends.
  task automatic aborted_table_read();
    logic [31:0] data;
    logic [31:0] wheel_word;
    logic [31:0] state_word;
    bit acknowledged;

    #2.3;
    core_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    #4.4;
    core_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
    fork
      begin
        register_master.access(1'b1, ADDR_TABLE_READ, {12'd0, 4'd3, 7'd0, 9'd5}, data, acknowledged);
        if (acknowledged) begin
          fail("bench: the table read finished before the management reset");
        end
      end
    join_none
    @(posedge reg_req);
    repeat (6) @(posedge mgmt_clk);
    #11.7;
    mgmt_rst_n = 1'b0;
    repeat (5) @(posedge mgmt_clk);
    #7.9;
    mgmt_rst_n = 1'b1;
    if (aligned) begin
      fail("bench: the clear ended before the management reset");
    end
    write_register(ADDR_TABLE_READ, {12'd0, 4'd6, 7'd0, 9'd9});
    read_register(ADDR_TABLE_DATA, data);
    write_register(ADDR_TABLE_READ, {12'd0, 4'd6, 7'd0, 9'd9});
    read_register(ADDR_TABLE_DATA, wheel_word);
    write_register(ADDR_TABLE_READ, {12'd0, 4'd3, 7'd0, 9'd5});
    read_register(ADDR_TABLE_DATA, state_word);
    if (wheel_word == state_word) begin
      fail("bench: the wheel and state words read alike");
    end
    if (data != wheel_word) begin
      fail($sformatf("TABLE_DATA 0x%08x after a table read that followed a management reset, expected the wheel word 0x%08x (state word 0x%08x)", data, wheel_word, state_word));
    end
    wait_aligned();
  endtask

  // REGISTERS
  task automatic expect_read_write(input logic [11:0] address, input logic [31:0] value, input logic [31:0] expected, input string what);
    write_register(address, value);
    expect_register(address, expected, what);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] revision;
    longint slot_before;
    longint slot_after;
    logic [11:0] unmapped [10];
    bit done;

    watchdog_ns = 1.0e6;
    pool_limit = 0;

    // requests during the clear: a plain register is served, a table access waits
    assert_resets();
    #3.3;
    mgmt_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #5.1;
    core_rst_n = 1'b1;
    expect_register(ADDR_STATUS, 32'h1, "STATUS during the clear");
    write_register(ADDR_TABLE_READ, 32'h0005_0003);
    if (!aligned) begin
      fail("TABLE_READ acknowledged during the clear");
    end
    read_register(ADDR_TABLE_DATA, data);
    if (data[30:20] != 0 || ^data != 1'b0) begin
      fail($sformatf("queue word 0x%08x of flow 3 after the clear", data));
    end
    wait_aligned();

    // reset values
    read_register(ADDR_REVISION, revision);
    if (revision != 1 && revision != 2) begin
      fail($sformatf("REVISION 0x%08x", revision));
    end
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after reset");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after the clear");
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    expect_register(ADDR_PARITY_LOG, 32'h0, "PARITY_LOG after reset");
    expect_register(ADDR_PARITY_INJECT, 32'h0, "PARITY_INJECT after reset");
    for (int a = 'h10; a <= 'h16; a++) begin
      expect_register(12'(a), 32'h0, "counter after reset");
    end
    for (int a = 'h20; a <= 'h24; a++) begin
      expect_register(12'(a), 32'h0, "contract staging after reset");
    end
    if (reg_irq !== 1'b0) begin
      fail("reg_irq high after reset");
    end

    // access types
    expect_read_write(ADDR_REVISION, 32'hFFFF_FFFF, revision, "REVISION is read-only");
    expect_read_write(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS is read-only");
    expect_read_write(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL keeps bit 0");
    expect_read_write(ADDR_CONTROL, 32'hFFFF_FFFE, 32'h0, "CONTROL bit 0 clears");
    expect_read_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3, "IRQ_ENABLE keeps bits 1:0");
    expect_read_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFD, 32'h1, "IRQ_ENABLE bit 1 clears");
    expect_read_write(ADDR_IRQ_ENABLE, 32'h0, 32'h0, "IRQ_ENABLE clears");
    expect_read_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS is set only by errors");
    expect_read_write(ADDR_PARITY_INJECT, 32'hFFFF_FF07, 32'h7, "PARITY_INJECT keeps bits 7:0");
    expect_read_write(ADDR_PARITY_INJECT, 32'h0, 32'h0, "PARITY_INJECT clears");
    expect_read_write(ADDR_PARITY_LOG, 32'hFFFF_FFFF, 32'h0, "PARITY_LOG is cleared by a write");
    expect_read_write(ADDR_CONTRACT_TS, 32'hFFFF_FFFF, 32'h003F_FFFF, "CONTRACT_TS keeps 22 bits");
    expect_read_write(ADDR_CONTRACT_TP, 32'hFFFF_FFFF, 32'h003F_FFFF, "CONTRACT_TP keeps 22 bits");
    expect_read_write(ADDR_CONTRACT_TAU_S, 32'hFFFF_FFFF, 32'h000F_FFFF, "CONTRACT_TAU_S keeps 20 bits");
    expect_read_write(ADDR_CONTRACT_TAU_P, 32'hFFFF_FFFF, 32'h000F_FFFF, "CONTRACT_TAU_P keeps 20 bits");
    expect_read_write(ADDR_CONTRACT_CLASS, 32'hFFFF_FFFF, 32'h0000_000F, "CONTRACT_CLASS keeps 4 bits");
    expect_read_write(ADDR_CONTRACT_TS, 32'h0015_A5A5, 32'h0015_A5A5, "CONTRACT_TS pattern");
    expect_read_write(ADDR_CONTRACT_TP, 32'h002A_5A5A, 32'h002A_5A5A, "CONTRACT_TP pattern");
    expect_read_write(ADDR_CONTRACT_TAU_S, 32'h000A_5A5A, 32'h000A_5A5A, "CONTRACT_TAU_S pattern");
    expect_read_write(ADDR_CONTRACT_TAU_P, 32'h0005_A5A5, 32'h0005_A5A5, "CONTRACT_TAU_P pattern");
    expect_read_write(ADDR_CONTRACT_CLASS, 32'h0000_0005, 32'h0000_0005, "CONTRACT_CLASS pattern");
    for (int a = 'h10; a <= 'h16; a++) begin
      expect_read_write(12'(a), 32'hFFFF_FFFF, 32'h0, "counter write clears");
    end
    for (int i = 0; i < 8; i++) begin
      if (revision == 1) begin
        expect_read_write(ADDR_REANCHOR_LIMIT0 + 12'(i), 32'hFFFF_FFFF, 32'h0, "REANCHOR_LIMIT in the base revision");
      end
      expect_read_write(ADDR_REANCHOR_COUNT0 + 12'(i), 32'hFFFF_FFFF, 32'h0, "REANCHOR_COUNT");
    end
    unmapped = '{12'h008, 12'h00F, 12'h017, 12'h01F, 12'h027, 12'h02F, 12'h032, 12'h050, 12'h400, 12'hFFF};
    foreach (unmapped[i]) begin
      expect_read_write(unmapped[i], 32'hFFFF_FFFF, 32'h0, "unmapped address");
    end

    // SLOT, sampled when the read is served
    for (int i = 0; i < 3; i++) begin
      check_slot_register();
      write_register(ADDR_SLOT, 32'h0);
    end

    // contract round trip
    stage_contract(22'h2A_BCDE, 22'h15_4321, 20'hA_BCDE, 20'h5_4321, 5);
    write_register(ADDR_CONTRACT_CLASS, 32'hD);
    write_register(ADDR_CONTRACT_COMMIT, 32'd200);
    contract_ts[200] = 22'h2A_BCDE;
    contract_tp[200] = 22'h15_4321;
    contract_tau_s[200] = 20'hA_BCDE;
    contract_tau_p[200] = 20'h5_4321;
    contract_class[200] = 'hD;
    stage_contract(1, 2, 3, 4, 6);
    write_register(ADDR_CONTRACT_LOAD, 32'd200);
    staged_known = 1'b0;
    expect_register(ADDR_CONTRACT_TS, 32'h002A_BCDE, "CONTRACT_LOAD Ts");
    expect_register(ADDR_CONTRACT_TP, 32'h0015_4321, "CONTRACT_LOAD Tp");
    expect_register(ADDR_CONTRACT_TAU_S, 32'h000A_BCDE, "CONTRACT_LOAD tau_s");
    expect_register(ADDR_CONTRACT_TAU_P, 32'h0005_4321, "CONTRACT_LOAD tau_p");
    expect_register(ADDR_CONTRACT_CLASS, 32'h0000_000D, "CONTRACT_LOAD class and flag");
    for (int word = 0; word < 3; word++) begin
      write_register(ADDR_TABLE_READ, 32'(word << 16) | 32'd200);
      expect_register(ADDR_TABLE_DATA, contract_word(word, 200), "raw contract word");
    end

    // TABLE_DATA keeps the last raw word through writes to other registers
    write_register(ADDR_CONTRACT_TAU_S, 32'h000F_FFFF);
    write_register(12'h0FF, 32'hFFFF_FFFF);
    write_register(ADDR_CONTROL, 32'h000F_0000);
    staged_known = 1'b0;
    expect_register(ADDR_TABLE_DATA, contract_word(2, 200), "TABLE_DATA after writes to other registers");

    // raw words of the cleared tables
    for (int table_select = 3; table_select < 7; table_select++) begin
      write_register(ADDR_TABLE_READ, 32'(table_select << 16) | 32'd300);
      read_register(ADDR_TABLE_DATA, data);
      if (^data != 1'b0) begin
        fail($sformatf("table %0d word 0x%08x has odd parity", table_select, data));
      end
      if (table_select == 4 && data[30:26] != 0) begin
        fail($sformatf("state B word 0x%08x of an idle flow after the clear", data));
      end
      if (table_select == 5 && data[30:20] != 0) begin
        fail($sformatf("queue word 0x%08x of an idle flow after the clear", data));
      end
      if (table_select == 6 && data[30:27] != 0) begin
        fail($sformatf("wheel word 0x%08x of an empty slot", data));
      end
    end

    // counters and the descriptor error under traffic
    for (int f = 0; f < 8; f++) begin
      set_contract(f, (3 + f) * UNIT, UNIT, 0, 0, f);
    end
    use_flows(0, 8, 3);
    pool_limit = 32;
    uplink_mode = UPLINK_RANDOM;
    uplink_ready_percent = 70;
    enable_arrivals();
    traffic_on = 1'b1;
    wait_slots(200);
    arrival_script.push_back({9'd6, 1'b1, 1'b0, 10'd0, 40'd0});
    wait_slots(200);
    drain(1000);
    uplink_mode = UPLINK_READY;
    check_counters(1'b0);

    // The first released handle links to the second on the free list, which the fill counter has not reached.
    write_register(ADDR_TABLE_READ, 32'h0007_0000 | 32'(first_release));
    read_register(ADDR_TABLE_DATA, data);
    if (data[31:16] != 0 || data[14:0] != 15'(second_release) || ^data[15:0] != 1'b0) begin
      fail($sformatf("link word 0x%08x of handle %0d, expected a link to handle %0d", data, first_release, second_release));
    end
    expect_register(ADDR_PARITY_LOG, 32'h8008_0006, "PARITY_LOG after a bad descriptor of flow 6");
    expect_register(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after a bad descriptor");
    expect_register(ADDR_MEMORY_ERROR_COUNT, 32'h0, "MEMORY_ERROR_COUNT");
    if (reg_irq !== 1'b0) begin
      fail("reg_irq high with IRQ_ENABLE clear");
    end
    write_register(ADDR_IRQ_ENABLE, 32'h2);
    expect_irq(1'b1, "with the descriptor error enabled");
    for (int a = 'h10; a <= 'h16; a++) begin
      expect_read_write(12'(a), 32'h0, 32'h0, "counter write clears");
    end
    expect_read_write(ADDR_IRQ_STATUS, 32'h2, 32'h0, "IRQ_STATUS write-one-to-clear");
    expect_irq(1'b0, "after the clear");
  endtask

  // CORNER CASES
  task automatic wait_departures(input int flow, input longint count, input longint slot_limit);
    longint limit;

    limit = now_slot + slot_limit;
    while (flow_departures[flow] < count) begin
      @(posedge core_clk);
      if (now_slot > limit) begin
        fail($sformatf("flow %0d has %0d of %0d departures", flow, flow_departures[flow], count));
      end
    end
  endtask

  task automatic wait_arrivals_taken();
    while (arrival_script.size() > 0 || (present_arrival && present_scripted)) @(posedge core_clk);
    @(posedge core_clk);
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle < target) @(posedge core_clk);
  endtask

  task automatic run_corner();
    longint departure;
    longint expected;
    longint lead;
    int flow_a;
    int flow_b;

    watchdog_ns = 1.5e6;
    power_up();
    set_contract(10, 100 * UNIT, UNIT, 0, 0, 2);
    set_contract(11, 12 * UNIT, UNIT, 0, 0, 4);
    set_contract(60, 20 * UNIT, UNIT, 0, 0, 1);
    set_contract(61, 21 * UNIT, UNIT, 0, 0, 6);
    for (int f = 20; f < 52; f++) begin
      set_contract(f, 16 * UNIT + 4 * f, 2 * UNIT, (f % 4) * UNIT, 0, f % 8);
    end
    set_contract(70, 4 * UNIT, 40 * UNIT, 0, 0, 1);
    enable_arrivals();

    // idle flow re-activated at, just before and just after its eligible slot
    script_arrival(10, 0, 1'b0);
    wait_departures(10, 1, 100);
    for (int offset = 98; offset <= 100; offset++) begin
      departure = last_departure_slot[10];
      script_arrival(10, base_cycle + (departure + offset) * SLOT_CYCLES, 1'b0);
      wait_departures(10, flow_departures[10] + 1, 300);
      expected = max2(departure + 100, departure + offset + 2);
      if (last_departure_slot[10] != expected) begin
        fail($sformatf("flow 10 back from idle at slot %0d left at %0d, expected %0d", departure + offset, last_departure_slot[10], expected));
      end
    end

    // arrival of a one-cell flow around the slot of its departure
    script_arrival(11, 0, 1'b0);
    wait_departures(11, 1, 100);
    script_arrival(11, 0, 1'b0);
    for (int offset = -6; offset <= 9; offset++) begin
      wait_arrivals_taken();
      expected = eligible_slot[11];
      script_arrival(11, base_cycle + (expected - 1) * SLOT_CYCLES + offset, 1'b0);
      wait_departures(11, flow_departures[11] + 1, 100);
      if (last_departure_slot[11] != expected) begin
        fail($sformatf("flow 11 left at %0d, expected %0d", last_departure_slot[11], expected));
      end
    end
    wait_departures(11, flow_departures[11] + 1, 100);

    // two flows due in one slot, pushed from a departure and from an arrival
    flow_a = 60;
    flow_b = 61;
    for (int i = 0; i < 8; i++) begin
      script_arrival(flow_a, 0, 1'b0);
    end
    for (int i = 0; i < 40; i++) begin
      script_arrival(flow_b, 0, 1'b0);
      wait_departures(flow_b, i + 1, 200);
      if (flow_queue[flow_a].size() < 4) begin
        for (int j = 0; j < 4; j++) begin
          script_arrival(flow_a, 0, 1'b0);
        end
      end
      wait_cycle(cycle + 1 + random_below(10));
    end
    drain(800);

    // sparse traffic on 32 flows, many activations meeting departures
    use_flows(20, 32, 2);
    arrival_skip_percent = 85;
    traffic_on = 1'b1;
    wait_slots(3000);
    drain(800);
    clear_flows();
    arrival_skip_percent = 0;

    // contract commits against departures of the same flow
    use_flows(70, 1, 4);
    traffic_on = 1'b1;
    wait_departures(70, 3, 400);
    for (int trial = 0; trial < 30; trial++) begin
      departure = flow_departures[70];
      wait_departures(70, departure + 1, 200);
      if (contract_class[70] == 1) begin
        stage_contract(60 * UNIT, 4 * UNIT, 0, 0, 6);
      end else begin
        stage_contract(4 * UNIT, 40 * UNIT, 0, 0, 1);
      end
      expected = eligible_slot[70];
      lead = 6 + 3 * (trial % 15) + trial / 15;
      wait_cycle(base_cycle + expected * SLOT_CYCLES - lead);
      race_contract(70);
    end
    drain(400);
    clear_flows();

    // idle flows whose TATs or contract changed after their last departure
    idle_after_correction();
    idle_after_narrowing();
    idle_after_widening();

    // every handle out, then a release meeting an issue
    free_ready_force = 1;
    pool_limit = HANDLES;
    expected = cycle + 12 * HANDLES;
    while (expected_free.size() != 0 && cycle < expected) @(posedge core_clk);
    wait_slots(4);
    if (expected_free.size() != 0 || held_pool.size() != HANDLES) begin
      fail($sformatf("bench holds %0d handles, %0d still expected free", held_pool.size(), expected_free.size()));
    end
    free_ready_force = 0;
    wait_slots(20);
    schedule_release(held_pool.pop_front());
    while (free_valid !== 1'b1) @(posedge core_clk);
    @(posedge core_clk);
    // the second release is taken in the cycle in which the first handle is issued
    free_ready_force = 1;
    release_queue.push_back({10'(held_pool.pop_front()), cycle[39:0]});
    wait_slots(20);
    free_ready_force = -1;
    pool_limit = 64;
    while (held_pool.size() > 64) begin
      schedule_release(held_pool.pop_front());
    end
    wait_slots(400);

    check_counters(1'b1);
  endtask

  // IDLE FLOWS AFTER A CHANGE
  // An arrival to an idle flow puts it on the wheel at the E that its TATs and contract give when the
  // cell is taken, however they changed after its last departure. Two burst flows keep every slot
  // busy around the take, so a pop spent on a flow that is not yet eligible shows as an empty slot.
  localparam int BURST_ONE = 401;
  localparam int BURST_TWO = 402;
  localparam int LONG_IDLE_FLOW = 405;
  localparam longint LONG_IDLE = 71869;

  task automatic burst_contracts();
    set_contract(BURST_ONE, 2 * UNIT, UNIT, 0, 0, 5);
    set_contract(BURST_TWO, 2 * UNIT, UNIT, 0, 0, 6);
  endtask

  // Forty cells of BURST_ONE, twenty of BURST_TWO, one of the flow and twenty more of BURST_TWO, one
  // per slot from slot start. The flow's cell is taken in slot start + 61, while the burst flows
  // share every slot from start + 42 until BURST_ONE runs dry at about start + 80.
  task automatic idle_burst(input int flow, input longint start);
    if (now_slot >= start - 1) begin
      fail($sformatf("bench: burst for flow %0d due from slot %0d, set up too late", flow, start));
    end
    for (int i = 0; i < 40; i++) begin
      script_at(BURST_ONE, start + i);
    end
    for (int i = 0; i < 20; i++) begin
      script_at(BURST_TWO, start + 40 + i);
    end
    script_at(flow, start + 60);
    for (int i = 0; i < 20; i++) begin
      script_at(BURST_TWO, start + 61 + i);
    end
  endtask

  task automatic wait_take(input int flow, output longint taken);
    while (flow_queue[flow].size() == 0) @(posedge core_clk);
    taken = taken_slot[flow_queue[flow][0]];
  endtask

  // One cell of the flow with tau_s = old_tolerance, then a commit of new_tolerance while it is idle
  task automatic leave_then_commit(input int flow, input longint ts, input longint old_tolerance,
                                   input longint new_tolerance, input int class_value, output longint last);
    set_contract(flow, ts, UNIT, old_tolerance, 0, class_value);
    script_arrival(flow, 0, 1'b0);
    wait_departures(flow, flow_departures[flow] + 1, 100);
    last = last_departure_slot[flow];
    set_contract(flow, ts, UNIT, new_tolerance, 0, class_value);
  endtask

  // The burst from slot start, whose cell of the flow must be taken from slot first to last and
  // join the wheel at due; then the flow's departure.
  task automatic burst_return(input int flow, input string what, input longint start, input longint first,
                              input longint last, input longint due);
    longint taken;

    busy_what = $sformatf("flow %0d back from idle after %s", flow, what);
    busy_check = 1'b1;
    idle_burst(flow, start);
    wait_take(flow, taken);
    if (taken < first || taken > last || eligible_slot[flow] != due) begin
      fail($sformatf("bench: flow %0d taken in slot %0d with E %0d, expected in slots %0d to %0d with E %0d", flow, taken, eligible_slot[flow], first, last, due));
    end
    wait_departures(flow, flow_departures[flow] + 1, 400);
  endtask

  // Flow 400 (Ts = 1,000) is popped in slot p and its descriptor waits at the south port until
  // p + 20, where the wait correction moves TAT_s to p + 1,020. Its next cell, taken 999 to 1,018
  // slots after the pop, must join the wheel at p + 1,020.
  task automatic idle_after_correction();
    localparam int FLOW = 400;
    longint pop;

    set_contract(FLOW, 1000 * UNIT, UNIT, 0, 0, 3);
    burst_contracts();

    pop = now_slot + 4;
    script_at(FLOW, pop - 2);
    hold_uplink(pop, pop + 20);
    wait_departures(FLOW, flow_departures[FLOW] + 1, 100);
    if (last_departure_slot[FLOW] != pop + 20) begin
      fail($sformatf("bench: flow %0d left at slot %0d, not at the end of its hold in slot %0d", FLOW, last_departure_slot[FLOW], pop + 20));
    end

    burst_return(FLOW, "a wait correction", pop + 939, pop + 999, pop + 1018, pop + 1020);
    drain(200);
    busy_check = 1'b0;
  endtask

  // Flow 403 (Ts = 400) leaves in slot t with tau_s = 300, so its E is t + 100, and a commit then sets
  // tau_s to 0, which moves E to t + 400. Its next cell, taken about t + 200, must wait on the wheel
  // for t + 400.
  task automatic idle_after_narrowing();
    localparam int FLOW = 403;
    longint last;

    burst_contracts();
    leave_then_commit(FLOW, 400 * UNIT, 300 * UNIT, 0, 1, last);

    burst_return(FLOW, "a commit narrowed tau_s", last + 140, last + 200, last + 240, last + 400);
    drain(100);
    busy_check = 1'b0;
  endtask

  // Flow 404 (Ts = 500) leaves in slot t with no tolerance, and a commit then sets tau_s to 1,000.
  // Its next cell, taken in slot t + 134, is eligible at once and must leave in the slot after.
  task automatic idle_after_widening();
    localparam int FLOW = 404;
    longint last;
    longint taken;

    leave_then_commit(FLOW, 500 * UNIT, 0, 1000 * UNIT, 2, last);
    if (now_slot >= last + 132) begin
      fail($sformatf("bench: the commit of flow %0d ended in slot %0d, after its next arrival was due", FLOW, now_slot));
    end

    busy_what = $sformatf("flow %0d back from idle after a commit widened tau_s", FLOW);
    busy_check = 1'b1;
    script_at(FLOW, last + 133);
    wait_take(FLOW, taken);
    if (taken != last + 134 || eligible_slot[FLOW] != taken + 1) begin
      fail($sformatf("bench: flow %0d taken in slot %0d with E %0d, last left in slot %0d", FLOW, taken, eligible_slot[FLOW], last));
    end
    wait_departures(FLOW, flow_departures[FLOW] + 1, 100);
    busy_check = 1'b0;
  endtask

  // Flow 405 has the largest Ts and leaves once early in a run. It comes back 71,869 slots later,
  // when its E lies 55,485 slots in the past and, with the slot count wrapped since, 10,051 slots
  // ahead modulo 2^16. Alone, its cell must leave in the slot after its take.
  task automatic long_idle_start();
    set_contract(LONG_IDLE_FLOW, 22'h3F_FFFF, UNIT, 0, 0, 4);
    script_arrival(LONG_IDLE_FLOW, 0, 1'b0);
  endtask

  task automatic long_idle_return();
    longint last;
    longint taken;

    wait_departures(LONG_IDLE_FLOW, 1, 1000);
    last = last_departure_slot[LONG_IDLE_FLOW];
    if (flow_departures[LONG_IDLE_FLOW] != 1 || now_slot >= last + LONG_IDLE - 1) begin
      fail($sformatf("bench: flow %0d left %0d times, last in slot %0d, and is due back in slot %0d", LONG_IDLE_FLOW, flow_departures[LONG_IDLE_FLOW], last, last + LONG_IDLE - 1));
    end
    wait_slot(last + LONG_IDLE - 1);

    busy_what = $sformatf("flow %0d back from idle after %0d slots", LONG_IDLE_FLOW, LONG_IDLE);
    busy_check = 1'b1;
    script_at(LONG_IDLE_FLOW, last + LONG_IDLE - 1);
    wait_take(LONG_IDLE_FLOW, taken);
    if (taken != last + LONG_IDLE || eligible_slot[LONG_IDLE_FLOW] != taken + 1) begin
      fail($sformatf("bench: flow %0d taken in slot %0d with E %0d, last left in slot %0d", LONG_IDLE_FLOW, taken, eligible_slot[LONG_IDLE_FLOW], last));
    end
    wait_departures(LONG_IDLE_FLOW, 2, 100);
    busy_check = 1'b0;
  endtask

  // One of the cases above alone, for a closer look.
  task automatic run_idle_case();
    watchdog_ns = 5.5e6;
    power_up();
    enable_arrivals();
    case (test_name)
      "idle_correction": idle_after_correction();
      "idle_narrowing": idle_after_narrowing();
      "idle_widening": idle_after_widening();
      default: begin
        long_idle_start();
        long_idle_return();
      end
    endcase
    drain(400);
    check_counters(1'b1);
  endtask

  // MAIN
  initial begin
    longint seed;

    failed = 1'b0;
    cycle = 0;
    reset_seen = 1'b0;
    aligned = 1'b0;
    base_cycle = 0;
    edges_after_release = 0;
    alignments = 0;
    now_slot = 0;
    traffic_on = 1'b0;
    arrival_skip_percent = 0;
    free_skip_percent = 0;
    pool_limit = 64;
    release_delay_max = 12;
    uplink_mode = UPLINK_READY;
    uplink_ready_percent = 100;
    uplink_next_ok = 0;
    hold_from_cycle = 0;
    hold_until_cycle = 0;
    bad_parity_percent = 0;
    recirculate = 1'b0;
    free_ready_force = -1;
    bounce_handle = -1;
    watchdog_ns = 3.0e6;
    table_reading = 1'b0;
    starvation_check = !$test$plusargs("diagnose");
    busy_check = 1'b0;
    busy_what = "";
    egress_may_hold = 1'b0;
    reset_arrival_pending = 1'b0;
    max_lateness = 0;
    burst_worst_delay = 0;
    burst_worst_excess = 0;
    hold_arrival_in_reset = 1'b0;
    reset_arrival_flow = 0;
    present_arrival = 1'b0;
    present_flow = 0;
    present_handle = 0;
    present_bad = 1'b0;
    present_scripted = 1'b0;
    present_release = 1'b0;
    present_release_handle = 0;
    window_first_slot = -1;
    window_last_slot = -2;
    window_departures = 0;
    window_arrivals = 0;
    staged_ts = 0;
    staged_tp = 0;
    staged_tau_s = 0;
    staged_tau_p = 0;
    staged_class = 0;
    staged_known = 1'b0;
    next_free_ready = 1'b0;
    next_depart_ready = 1'b0;
    next_arrival_valid = 1'b0;
    next_arrival_data = '0;
    next_release_valid = 1'b0;
    next_release_handle = '0;
    last_free_handle = '0;
    last_depart_data = '0;
    for (int f = 0; f < FLOWS; f++) begin
      contract_valid[f] = 1'b0;
      contract_ts[f] = 0;
      contract_tp[f] = 0;
      contract_tau_s[f] = 0;
      contract_tau_p[f] = 0;
      contract_class[f] = 0;
      flow_departures[f] = 0;
      second_departure_slot[f] = 0;
      alternative_ts[f] = 0;
      alternative_tp[f] = 0;
      alternative_tau_s[f] = 0;
      alternative_tau_p[f] = 0;
      alternative_class[f] = 0;
      target_backlog[f] = 0;
      eligible_slot[f] = 0;
      deadline_slot[f] = 0;
      late_allowance[f] = 0;
      burst_flow[f] = 1'b0;
    end
    reset_model();

    arrival_valid = 1'b0;
    arrival_data = '0;
    free_ready = 1'b0;
    release_valid = 1'b0;
    release_handle = '0;
    depart_ready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    trace_flow = -1;
    if (!$value$plusargs("trace_flow=%d", trace_flow)) begin
      trace_flow = -1;
    end
    seed = 1;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);

    case (test_name)
      "workload": run_workload();
      "peak": run_peak();
      "parked": run_parked();
      "stall": run_stall();
      "uplink": run_uplink();
      "parity": run_parity();
      "core_reset": run_core_reset();
      "mgmt_reset": run_mgmt_reset();
      "registers": run_registers();
      "corner": run_corner();
      "idle_correction", "idle_narrowing", "idle_widening", "long_idle": run_idle_case();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (!failed && !register_master.failed) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  // Each run sets its own limit of simulated time.
  initial begin
    #1.0;
    forever begin
      #10000.0;
      if ($realtime > watchdog_ns) begin
        fail("watchdog: the run did not finish");
      end
    end
  end

endmodule
