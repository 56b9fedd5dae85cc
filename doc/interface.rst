===========================
Savaii-SHP shaper interface
===========================

The shaper has four interfaces. The buffer manager on the north edge sends arrival descriptors,
takes free handles and returns released handles. The uplink egress on the south edge takes
departure descriptors. Software reaches contracts, counters and the error log through a register
port on its own clock at the west edge, where the clocks, resets and scan ports also are. This
note gives everything seen at these ports, with the outcome wherever two requests can meet.

Times below are in slots of five ``core_clk`` cycles, and ``RT`` is the 16-bit slot count.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 58

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 75 MHz (13.333 ns)
   * - ``mgmt_clk``
     - in
     - 1
     -
     - register port clock, 25 MHz (40 ns), asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``mgmt_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``arrival_valid``
     - in
     - 1
     - core
     - arrival descriptor offered
   * - ``arrival_ready``
     - out
     - 1
     - core
     - arrival descriptor taken
   * - ``arrival_data``
     - in
     - 20
     - core
     - {parity, handle[9:0], flow[8:0]}
   * - ``free_valid``
     - out
     - 1
     - core
     - free handle offered
   * - ``free_ready``
     - in
     - 1
     - core
     - free handle taken
   * - ``free_handle``
     - out
     - 10
     - core
     - free handle
   * - ``release_valid``
     - in
     - 1
     - core
     - released handle offered
   * - ``release_ready``
     - out
     - 1
     - core
     - released handle taken
   * - ``release_handle``
     - in
     - 10
     - core
     - released handle
   * - ``depart_valid``
     - out
     - 1
     - core
     - departure descriptor offered
   * - ``depart_ready``
     - in
     - 1
     - core
     - departure descriptor taken
   * - ``depart_data``
     - out
     - 23
     - core
     - {parity, class[2:0], flow[8:0], handle[9:0]}
   * - ``reg_req``
     - in
     - 1
     - mgmt
     - access request
   * - ``reg_write``
     - in
     - 1
     - mgmt
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - mgmt
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - mgmt
     - write data
   * - ``reg_ack``
     - out
     - 1
     - mgmt
     - access done, one cycle
   * - ``reg_rdata``
     - out
     - 32
     - mgmt
     - read data, valid with ``reg_ack``
   * - ``reg_irq``
     - out
     - 1
     - mgmt
     - interrupt, level
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of the clock gates
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode: reset synchronizers bypassed, SRAM chip selects inactive
   * - ``scan_in``
     - in
     - 8
     -
     - chains 0 to 6 on ``core_clk``, chain 7 on ``mgmt_clk``
   * - ``scan_out``
     - out
     - 8
     -
     - chain outputs, tied low in the RTL until the chains are stitched

Parity on both descriptors is even over the whole word: the XOR of all 20 (arrival) or 23
(departure) bits, parity bit included, is 0. The block checks arrival parity and generates
departure parity.


Transfers
=========

The core ports use valid and ready.

- A transfer takes place in a ``core_clk`` cycle in which valid and ready are both high at the
  rising edge.
- The source holds valid and its data until the transfer.
- Valid never depends combinationally on ready. Ready may be high without valid.
- Each output of the block is a flop or a gate of a few flops, and never depends combinationally on
  an input.


Start of operation
==================

After a core reset (and after power-up) the block clears its queue, state and wheel tables.

- The clear takes 512 cycles and starts in the first cycle after the internal core reset is
  released, two rising edges of ``core_clk`` after ``core_rst_n`` rises.
- During reset and clear ``arrival_ready``, ``free_valid``, ``release_ready`` and ``depart_valid``
  are low, and STATUS[0] reads 1.
- The clear ends with cycle 0 of slot ``RT`` = 0. That is the first cycle in which ``free_valid`` is
  high, and ``release_ready`` rises in the same cycle. ``free_valid`` rises at the 514th rising edge
  of ``core_clk`` after ``core_rst_n`` rises, or at the 512th with ``scan_mode`` = 1, which bypasses
  the synchronizer.
- ``arrival_ready`` rises in that cycle if CONTROL.enable is 1, else in the cycle after enable is
  set. A core reset clears enable, so software sets it after each core reset.

The testbench aligns its slot count to the first ``free_valid`` cycle: slot = (cycle - first
``free_valid`` cycle) / 5, rounded down. Slot numbers below are counted that way.

After the clear the theoretical arrival times of all flows stand at ``RT`` - 4,096 slots, so the
first cell of any flow is eligible at once.


North port: arrivals, free handles, releases
============================================

Arrivals
--------

- The ingress FIFO (``FIFO_DEPTH`` entries, 32 by default, 16 to 48 allowed) takes one descriptor
  per cycle while it has room. ``arrival_ready`` is low while it is full and while CONTROL.enable
  is 0.
- The arrival unit takes one descriptor per slot from the FIFO, in order. A descriptor transferred
  in slot a is taken in slot a + 1 at the earliest, and in slot max(a + 1, previous take + 1)
  when the FIFO holds others. So at most 15 M arrivals/s are sustained.
- A descriptor with good parity is queued at the tail of its flow (ARRIVAL_COUNT counts it). If the
  flow had no backlog, the flow joins the wheel at
  E = max(take slot + 1, ceil(max(TAT_s - tau_s, TAT_p - tau_p))), with the TATs and the contract
  in force in the take slot.
- A descriptor with bad parity is accepted, dropped and counted in DESCRIPTOR_ERROR_COUNT. It sets
  IRQ_STATUS[1] and is logged as source 8 with its flow field as the index. Its handle is neither
  queued nor returned to the free list.
- The block does not check that the handle was handed out. The buffer manager sends only handles it
  holds, each once.

Free handles
------------

- After each core reset a fill counter hands out the handles 0, 1, ..., 1,023 once, in that order.
  After that, handles come from the free list in the order they were released.
- When the fill counter is done and the free list is empty, ``free_valid`` is low until a release
  has been appended, and rises at the latest at the 17th rising edge of ``core_clk`` after the edge
  that transfers that release. A released handle is handed out two slots after its release at the
  earliest. The exact latency is free.
- ISSUE_COUNT counts the transfers.

Releases
--------

- ``release_ready`` is high whenever the core is out of reset and clear. A small buffer takes one
  release per cycle, and one is appended to the free list per slot. If the buffer fills,
  ``release_ready`` drops until it has room.
- The order of releases is kept. RELEASE_COUNT counts the transfers.
- The block does not check that the handle is held. A handle released while free, or twice, breaks
  the free list.


South port: departures
======================

- At most one descriptor is transferred per slot.
- The descriptor carries the handle at the head of the flow's queue, the flow and the class from
  the flow's contract.
- A flow has at most one descriptor in the egress path (egress FIFO or port) at a time.
- Cells of one flow leave in the order they arrived.
- The block charges a flow's buckets at the slot in which its descriptor is transferred.
- With ``depart_ready`` high and the egress FIFO empty, a descriptor is offered in the last cycle
  (c4) of the slot in which its flow was taken from the eligible list, and is transferred in that
  slot.
- A descriptor taken behind a others in the egress FIFO is charged as if transferred a slots
  later, the earliest it can leave. If it is transferred later still, it is charged at its own
  transfer slot all the same.
- DEPARTURE_COUNT counts the transfers.

Conformance
-----------

The testbench judges each transfer with a GCRA checker per flow. Times are in 1/256 slot and t is
the slot of the transfer.

- The first departure of a flow after a core reset always conforms.
- Any other departure must satisfy 256 t >= TAT_s - tau_s and 256 t >= TAT_p - tau_p.
- Then TAT_s = max(TAT_s, 256 t) + Ts and TAT_p = max(TAT_p, 256 t) + Tp.

In the final revision a flow that catches up is judged with 2 tau_s in place of tau_s in the
sustained test (see `Catch-up`_). Its charges and its peak bucket are as above.

The checker may use plain integers. It uses the contract in force when the cell was taken from the
eligible list, which with ``depart_ready`` high is the slot of the transfer. For a departure in the
slot of a contract commit either the whole old or the whole new contract is used, and the checker
accepts either. A commit made while ``depart_ready`` is low applies to the descriptors taken after
it.

Strict conformance on the line, behind the uplink's own serialization of one 96-byte cell per
1.152 slots, needs tau_p of at least 1.152 slots (295 in the 12.8 field). At the south port
any tau_p is met.

Throughput and starvation
-------------------------

- With a backlog of eligible cells of flows that are not parked, and ``depart_ready`` high in the
  last 512 slots, one descriptor leaves in each slot, 15 M/s. A flow is parked when it is put on the
  wheel for an E more than 511 slots ahead.
- A commit that narrows the contract of a flow on the wheel, or of an idle flow in the slot that
  takes its cell, can leave the slot of that flow's next pop without a transfer. For the cells of
  other flows that wait in that slot, the allowance of two slots in the starvation rule grows by
  one.
- With ``depart_ready`` high and the contracts of the flows with cells queued adding up to less than
  one cell per slot, a flow with a cell waiting is not starved. Let e be the earliest slot its head
  cell may leave: the latest of the slot after the arrival unit took it, the slot after the flow's
  previous departure, and the first slot that conforms. The cell leaves by slot e + n + 2, where n
  is the number of departures of other flows, in slots e up to its own, whose own earliest slot is
  not later than e. The two slots cover a parked flow's recheck queued behind others.
- After a stall of ``depart_ready`` the rule applies to cells whose earliest slot is 512 slots or
  more after the end of the stall. Before that, the descriptors that waited through the stall and
  the corrections of their flows change the order (the model needs 250 slots).
- A parked list that finds the list queue full waits one more turn of the wheel (see the plan,
  parked lists). This needs more than 16 parked flows. Its flows may then leave up to 576 slots
  after the bound above, 512 for the turn and 64 for a full queue of 16 four-flow lists walked by
  one lane. The bench run parked measures 509 slots for a burst of lists of four flows in 40
  consecutive slots.

Egress acceptance under back-pressure
-------------------------------------

- ``depart_ready`` may stay low for any length of time, including a 10G PAUSE of 50,331 slots. The
  sweep keeps the TATs within range meanwhile, so each flow's next departure after the
  stall is judged against its contract as above.
- While the egress FIFO is full, no flow is popped and nothing is charged.


Register port
=============

Protocol
--------

- The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds all
  four until it samples ``reg_ack`` high.
- ``reg_ack`` is high for one ``mgmt_clk`` cycle per access. ``reg_rdata`` is valid in that cycle,
  and 0 for writes.
- The master drops ``reg_req`` in the cycle after it samples ``reg_ack``, and may raise it again one
  cycle later for the next access.
- The latency from ``reg_req`` to ``reg_ack`` is not fixed, because the access crosses into
  ``core_clk`` and back, and a table access waits for a background slot and for the clear. Outside a
  core reset, its clear and the first access after a management reset, ``reg_ack`` follows
  ``reg_req`` within 13 ``mgmt_clk`` cycles.
- An unmapped address reads 0, ignores writes and is acknowledged.
- ``reg_irq`` is high while (IRQ_STATUS & IRQ_ENABLE) is nonzero, within three ``mgmt_clk`` cycles
  after the core sets it (synchronized into ``mgmt_clk``).

Register map
------------

Word addresses on ``reg_addr[11:0]``, 32-bit registers. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 24 14 50

   * - address
     - name
     - access
     - fields
   * - 0x000
     - REVISION
     - ro
     - 0x0000_0001 in the base revision, 0x0000_0002 in the final revision
   * - 0x001
     - CONTROL
     - rw
     - [0] enable: arrivals accepted. Descriptors already in the ingress FIFO are still taken.
   * - 0x002
     - STATUS
     - ro
     - [0] clear in progress
   * - 0x003
     - IRQ_STATUS
     - rw1c
     - [0] memory parity error, [1] descriptor parity error, [2] a re-anchor count reached its limit
       (final revision only, see `Catch-up`_)
   * - 0x004
     - IRQ_ENABLE
     - rw
     - [2:0] as IRQ_STATUS. Bit 2 reads 0 and ignores writes in the base revision.
   * - 0x005
     - PARITY_LOG
     - ro, write clears
     - [31] valid, [30] overflow (a further error after the first), [19:16] source, [9:0] index of
       the first error since cleared
   * - 0x006
     - PARITY_INJECT
     - rw
     - [7:0] one bit per memory source 0 to 7. While a bit is set, the next write to that memory
       stores inverted parity, and the bit then clears itself.
   * - 0x007
     - SLOT
     - ro
     - [15:0] ``RT``, sampled when the read is served
   * - 0x010
     - ARRIVAL_COUNT
     - ro, write clears
     - cells queued
   * - 0x011
     - DEPARTURE_COUNT
     - ro, write clears
     - descriptors transferred at the south port
   * - 0x012
     - DESCRIPTOR_ERROR_COUNT
     - ro, write clears
     - arrival descriptors dropped for parity
   * - 0x013
     - MEMORY_ERROR_COUNT
     - ro, write clears
     - ``core_clk`` cycles with a memory parity error
   * - 0x014
     - RELEASE_COUNT
     - ro, write clears
     - handles released
   * - 0x015
     - ISSUE_COUNT
     - ro, write clears
     - handles handed out on ``free_*``
   * - 0x016
     - RECHECK_COUNT
     - ro, write clears
     - parked-flow rechecks, by the recheck lane and the background engine
   * - 0x020
     - CONTRACT_TS
     - rw
     - [21:0] Ts, 14.8 slots
   * - 0x021
     - CONTRACT_TP
     - rw
     - [21:0] Tp, 14.8 slots
   * - 0x022
     - CONTRACT_TAU_S
     - rw
     - [19:0] tau_s, 12.8 slots
   * - 0x023
     - CONTRACT_TAU_P
     - rw
     - [19:0] tau_p, 12.8 slots
   * - 0x024
     - CONTRACT_CLASS
     - rw
     - [2:0] class, [3] catch-up flag (stored, without effect in the base revision, see `Catch-up`_)
   * - 0x025
     - CONTRACT_COMMIT
     - wo
     - [8:0] flow. Writes the five staging registers to the flow's three contract words in one
       cycle, then acknowledges.
   * - 0x026
     - CONTRACT_LOAD
     - wo
     - [8:0] flow. Reads the flow's contract into the five staging registers, then acknowledges.
   * - 0x030
     - TABLE_READ
     - wo
     - [19:16] table (0 to 2 contract 0 to 2, 3 state A, 4 state B, 5 queue, 6 wheel, 7 link),
       [9:0] index. Reads the raw word into TABLE_DATA, then acknowledges.
   * - 0x031
     - TABLE_DATA
     - ro
     - raw word of the last TABLE_READ, parity bit included (link: [15:0])
   * - 0x040 to 0x047
     - REANCHOR_LIMIT0..7
     - rw
     - [15:0] re-anchor limit of class 0 to 7, 0 for none (final revision only, see `Catch-up`_).
       The base reads 0 and ignores writes.
   * - 0x048 to 0x04F
     - REANCHOR_COUNT0..7
     - ro, write clears
     - [15:0] re-anchors of class 0 to 7, saturating at 65,535 (final revision only, see
       `Catch-up`_). The base reads 0 and ignores writes.

- Counters have 32 bits and wrap, except REANCHOR_COUNT0..7. A write of any value clears a counter.
- A write-only register reads 0.
- TABLE_READ of a table number 8 to 15 gives 0 in TABLE_DATA. For the 512-entry tables index[9] is
  ignored.
- The word layouts behind CONTRACT_* and TABLE_DATA are in the plan (section Word layouts).
  The staging registers map to the contract words as follows: word 0 = {tau_s[8:0], Ts},
  word 1 = {tau_p[8:0], Tp}, word 2 = {5'b0, flag, class, tau_p[19:9], tau_s[19:9]}, each with its
  parity in bit 31.


Catch-up
========

In the final revision a flow whose contract has the catch-up flag makes up contention delay within
its burst tolerance. The plan (section Final revision) derives the rule, and this section gives what
is seen at the ports and registers. In the base revision the flag has no effect and the registers
below read 0.

Judging a flow that catches up
------------------------------

A flow catches up when the catch-up flag is set in the contract in force and its class is not
suspended. Times are in 1/256 slot, t is the slot of the transfer, and TAT_s and TAT_p are the
checker's, as in `Conformance`_.

- A departure of a flow that catches up must satisfy 256 t >= TAT_s - 2 tau_s and
  256 t >= TAT_p - tau_p.
- Every departure, flagged or not, then charges TAT_s = max(TAT_s, 256 t) + Ts and
  TAT_p = max(TAT_p, 256 t) + Tp.
- A departure of a flow that catches up is a re-anchor of its class when 256 t > TAT_s before the
  charge. The first departure of such a flow after a core reset is always one.
- Every other flow, including a flagged flow of a suspended class, is judged as in `Conformance`_.

A flow that catches up thus leaves in exactly the slots of an unflagged flow with a tolerance of
2 tau_s, and its burst tolerance on the line is 2 tau_s. After idle, with tau_p = 0, it can send
1 + floor(2 tau_s / (Ts - Tp)) cells at the peak rate, 21 for Tp = 1, Ts = 2 and tau_s = 10.
Software therefore programs half of the burst tolerance of the flow's traffic contract as tau_s of
a flagged flow, and a policer behind the uplink is set to 2 tau_s. While its class is suspended
such a flow is held to tau_s, half of its contracted tolerance.

Re-anchor registers
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 8 42

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x040 + c
     - REANCHOR_LIMITc
     - rw
     - 0
     - [15:0] limit of class c, 0 for none
   * - 0x048 + c
     - REANCHOR_COUNTc
     - ro, write clears
     - 0
     - [15:0] re-anchors of class c
   * - 0x003
     - IRQ_STATUS
     - rw1c
     - 0
     - [2] a count reached its nonzero limit
   * - 0x004
     - IRQ_ENABLE
     - rw
     - 0
     - [2] passes IRQ_STATUS[2] to ``reg_irq``

- Bits [31:16] read 0 and ignore writes. A read returns the value in the cycle in which it is
  served.
- Class c is suspended while REANCHOR_LIMITc is not 0 and REANCHOR_COUNTc >= REANCHOR_LIMITc.
- REANCHOR_COUNTc counts each re-anchor of class c and saturates at 65,535. A suspended class makes
  no re-anchor, so a count never passes a nonzero limit by counting.
- A flagged flow that keeps a constant rate also re-anchors. After its first departure following
  idle or a core reset, each hold longer than all its earlier ones is a re-anchor, from one slot up,
  so it can add up to 1 + 2 tau_s (tau_s in whole slots) to the count after each start while none of
  its cells is late. A limit meant to suspend only an overbooked class allows that many for each
  flagged flow of the class.
- IRQ_STATUS[2] is set in the cycle in which an increment brings a count to its nonzero limit. A
  limit written at or below the count suspends the class without setting it.
- A suspended class catches up again after its count is cleared or its limit is written above the
  count or to 0.
- A write of any value to REANCHOR_COUNTc clears it. The block applies a write of a limit or a
  count in the last cycle of a slot, where no charge of the class is half done, so a re-anchor in
  the slot of the write is counted wholly before or after it.
- A core reset clears the limits, the counts and IRQ_STATUS[2], so every class then catches up
  without a limit. A management reset alone leaves them as they are.

Changes in mid-traffic
----------------------

- A commit that sets or clears the flag, and the suspension or resumption of a class, apply from
  the flow's next pop, activation or recheck. The checker keeps TAT_s across each change.
- A flow already on the wheel keeps the slot that its old rule gave. It may leave later than the
  new rule allows, never earlier, and a pop that finds it no longer eligible sends nothing and puts
  it back on the wheel.
- A suspension can therefore leave slots empty with ``depart_ready`` high, at most one for each
  flagged flow of the class with cells queued, before that flow's next transfer. After a
  suspension, a resumption or a commit that changes a flag, the starvation rule of
  `Throughput and starvation`_ judges the next cell of each flow concerned from the later of the
  earliest slots that the old and the new rule give. For the cells of other flows whose earliest
  slot lies between a suspension and the next transfer of every flagged flow of that class that had
  cells queued at it, the allowance of two slots grows by the number of those flows.
- A write of REANCHOR_LIMITc or REANCHOR_COUNTc applies to the flows taken from the eligible list,
  and to the wait corrections made, after it. A descriptor taken before the write and transferred
  after it was judged, and counted if it re-anchored when taken, under the old values. For the
  flagged flows of class c among the ``FIFO_DEPTH`` + 4 transfers after the write, the checker
  accepts the rule in force before or after the write and counts each of their re-anchors before or
  after it.
- A commit made while the flow's descriptor waits at the south port applies to that descriptor's
  wait correction, which counts its re-anchor for the class and flag of the new contract although
  the descriptor carries the old class. The checker accepts either contract for the count of such a
  descriptor.

Descriptors that wait at the south port
---------------------------------------

- Each transferred descriptor is counted at most once, before its flow's next departure. Whether
  the block counts it at the pop or at its wait correction is not visible at the ports, except
  through a write of the limit or the count of its class, or a commit, while it waits (see
  `Changes in mid-traffic`_).
- While no class reaches a nonzero limit, REANCHOR_COUNTc read with the egress path empty equals
  the checker's count of re-anchors of class c. With ``depart_ready`` high and the egress FIFO empty
  the count is made in the slot of the transfer. After a stall the egress FIFO can stay full with
  ``depart_ready`` high, and each re-anchor is then counted up to ``FIFO_DEPTH`` slots before its
  transfer.
- The block applies a suspension in the order of its pops and corrections, which differs from the
  order of the transfers while descriptors wait. When a class reaches its limit with descriptors
  waiting, the checker accepts either rule for the flagged flows of that class in the next
  ``FIFO_DEPTH`` + 4 transfers after its own count reaches the limit, and the count ends at the
  limit.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - arrival and departure of one flow in one slot
     - The arriving cell is appended behind the departing one. If the departing cell was the last
       one queued, the flow stays listed for the E that the departure computes. The arriving cell
       never leaves in the slot it is taken.
   * - two arrivals of one flow in consecutive slots
     - Both are appended in order. Only the first can activate the flow.
   * - contract commit and a departure of that flow in one slot
     - The departure uses either the whole old or the whole new contract (class included). Which
       one is free.
   * - contract commit and an activation or recheck of that flow in one slot
     - As for a departure. The flow's TATs are kept, so the new contract applies from the next
       charge, and the pop confirms eligibility with the contract it reads.
   * - release and free of one handle
     - Cannot meet. A handle is either free or held by the buffer manager.
   * - release of a handle and the prefetch of the free list in one slot
     - The released handle is appended behind the handles already free. With an empty free list it
       is handed out two slots after its release at the earliest.
   * - two pushes to one wheel slot in one slot
     - Both flows are on the slot's list. Their order is free.
   * - a push for ``RT`` + 1 and the splice of slot ``RT`` + 1
     - The flow is in the splice and can leave in slot ``RT`` + 1.
   * - a flow taken from the eligible list while its last descriptor still waits at the south port
     - Nothing is sent. The flow goes back on the wheel for its present E and is taken again after
       the descriptor has been transferred and its charge corrected.
   * - an arrival to an idle flow whose last descriptor still waits at the south port
     - The flow is activated as usual. If it reaches the head of the eligible list before the
       descriptor leaves, it is sent back as above.
   * - sweep clamp and a departure of the same flow
     - The departure's TAT' is kept. The clamp changes no eligibility in any case.
   * - register access to a table during the clear
     - Waits until the clear ends, then is served. STATUS and other registers are served during
       the clear.
   * - register access during a core reset
     - An access made during the reset is acknowledged only after it ends. A read then returns the
       value after reset. A table access also waits for the clear. An access that the core served
       before the reset may still be acknowledged during it, with its outcome from before the
       reset.
   * - register access during a management reset
     - Aborted on the ``mgmt_clk`` side without acknowledge. A write that had already crossed may
       take effect, so software repeats it.
   * - counter write and a counted event in one cycle
     - The counter is cleared and the event counted, so it reads 1. This holds for REANCHOR_COUNT
       as well, and with a limit of 1 its class is suspended again.
   * - REANCHOR_LIMIT or REANCHOR_COUNT write and a charge of that class in one slot
     - A charge in the cycle of the write uses the old limit and count, later charges the new ones.
       Because the register port's latency is not fixed, the checker accepts the outcome of either
       order for the charges of that slot.
   * - contract commit that sets or clears the catch-up flag, and a pop of that flow
     - As for any commit, the pop uses the whole old or the whole new contract, flag included. A
       flow already on the wheel keeps its slot, and its pop confirms eligibility with the contract
       it reads.
   * - PARITY_LOG write and a parity error in one cycle
     - The log is cleared and the new error logged (valid, no overflow).
   * - IRQ_STATUS write of 1 and a new event of that bit in one cycle
     - The bit stays set.
   * - PARITY_INJECT write and the self-clear of a bit in one cycle
     - Bits written as 1 stay set, the others are cleared.
   * - two parity errors in one cycle (any sources, descriptor included)
     - The lowest source is logged (if the log is empty) and overflow is set. MEMORY_ERROR_COUNT
       counts the cycle once if a memory is among them.


Resets
======

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own
domain. No port takes a transfer while the logic behind it is in reset.

Core reset alone
----------------

``core_rst_n`` low while ``mgmt_rst_n`` is high:

- All queued cells are dropped and all 1,024 handles return (the fill counter restarts). The buffer
  manager and the uplink egress are reset with the core, because handles they hold are handed out
  again.
- CONTROL (enable = 0), IRQ_STATUS, IRQ_ENABLE, PARITY_LOG, PARITY_INJECT, the counters,
  REANCHOR_LIMIT0..7 and the contract staging registers are cleared. The contracts in the SRAMs
  survive, catch-up flags included.
- The clear then runs as in `Start of operation`_. The first transfers are possible in the first
  ``free_valid`` cycle (free handle, release).
- A register access made during the core reset is acknowledged after the reset ends.

Management reset alone
----------------------

``mgmt_rst_n`` low while ``core_rst_n`` is high:

- ``reg_ack`` stays low during the reset, and ``reg_irq`` is low.
- An access in flight is aborted on the ``mgmt_clk`` side and gets no acknowledge. A write that had
  already crossed may take effect.
- The core keeps running. Traffic, counters and registers are unaffected.
- An access whose ``reg_req`` is high at the first rising edge of ``mgmt_clk`` after ``mgmt_rst_n``
  rises is served normally. Its acknowledge may come later than usual.


Parity errors
=============

A memory word that the traffic reads is checked when it is used. A word replaced by a forwarded
newer copy is not checked, because its data is not used. The block logs the error, counts the
cycle, sets IRQ_STATUS[0] and carries on with the data as read. PARITY_INJECT stores inverted
parity with correct data, so traffic is unaffected and each later use of the word reports until it
is rewritten.

Register reads of the tables (TABLE_READ, CONTRACT_LOAD) return the raw words with their parity
bits and report an error like any other read, with the table index as the index. A load checks all
three contract words.

.. list-table::
   :header-rows: 1
   :widths: 8 20 14 58

   * - source
     - memory
     - index
     - read by
   * - 0 to 2
     - contract 0 to 2
     - flow
     - departure, activation, recheck, wait correction, CONTRACT_LOAD, TABLE_READ. A contract word
       is rewritten only by a commit.
   * - 3, 4
     - state A, state B
     - flow
     - departure, activation, recheck, wait correction, sweep, eligible tail, TABLE_READ
   * - 5
     - queue
     - flow
     - arrival, departure, TABLE_READ
   * - 6
     - wheel
     - slot modulo 512
     - pushes, splice, TABLE_READ
   * - 7
     - link lo and hi (one parity bit over the 16-bit word)
     - handle
     - departure, free-list prefetch, TABLE_READ
   * - 8
     - arrival descriptor
     - flow field
     - arrival unit. The descriptor is dropped (see `Arrivals`_) and IRQ_STATUS[1] is set.

A clear write does not report, because it reads nothing. Writes made while a PARITY_INJECT bit is
set (the clear's included) take the inverted parity once.


Scan and test
=============

- ``scan_mode`` = 1 bypasses both reset synchronizers and holds the SRAM chip selects inactive.
- ``scan_en`` = 1 shifts the chains and enables the clock gates.
- In the ``shift`` mode both clocks run at 40 ns.
- In functional use both are 0.


Timing budgets
==============

Budgets are the specification's. They count from the mean clock arrival over the clock's
registers, and the port flops lie within 0.5 ns of it. Minimum delays are 0 ns. Inputs are driven by sky130_fd_sc_hd__buf_4 and
outputs load 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 16 16

   * - ports
     - clock
     - mode
     - input delay
     - output delay
   * - ``arrival_*``, ``free_*``, ``release_*`` (buffer manager)
     - ``core_clk``
     - func
     - 6.0 ns
     - 6.0 ns
   * - ``depart_*`` (uplink egress)
     - ``core_clk``
     - func
     - 5.3 ns
     - 6.7 ns
   * - ``reg_*`` (register port)
     - ``mgmt_clk``
     - func
     - 20 ns
     - 20 ns
   * - ``scan_*``
     - both
     - func, shift
     - 50% of period
     - 50% of period
   * - all ports
     - both
     - shift
     - 50% of period
     - 50% of period
