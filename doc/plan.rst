===============================
Savaii-SHP shaper specification
===============================

The shaper schedules the cells bound for the 10 Gb/s uplink of the access switch. It keeps 512
flows, each with a dual-rate contract, queues up to 1,024 cell handles, and releases each flow's
cells so that the stream seen at its south port conforms to each flow's contract. It takes one
arrival and gives one departure in each slot of five ``core_clk`` cycles (75 MHz, so 15 M slots/s
and 15 M cells/s each way).

The block is one flat level, ``shaper``, in sky130hd with nine SRAM macros. The per-flow and
per-handle tables live in the macros, and the logic around them is a set of short pipelines that
share the macro ports in a fixed schedule of five cycles. The buffer manager is on the north edge,
the uplink egress on the south edge, and the register port, clocks, resets and scan on the west
edge.

The base revision is described here. The final revision adds constant-rate catch-up for flagged
flows in the same outline and pins (see `Final revision`_).

The port-level behaviour and the register map are in the interface notes. The
integration notes give pins, straps and hand-off views, and the design review
table lists the faults found in the plan and the runs that cover them.


Function
========

Flows, cells and handles
------------------------

- A cell is known to the shaper only by its handle (10 bits, 1,024 handles) and its flow (9 bits,
  512 flows). The cell body stays in the buffer manager.
- The buffer manager takes a free handle from ``free_*``, stores the cell under it and sends the
  arrival descriptor {parity, handle, flow}. The shaper appends the handle to the flow's queue.
- When the flow may send, the shaper sends the departure descriptor {parity, class, flow, handle}
  south. The uplink egress transmits the cell and the handle comes back on ``release_*``.
- Each flow has a contract: sustained interval Ts, peak interval Tp, burst tolerance tau_s, delay
  variation tolerance tau_p, a class (3 bits, copied into each departure descriptor) and the
  catch-up flag (stored, without effect in the base).

Intervals and tolerances are in slots, the line's cell time as seen by the shaper, with 8 fraction
bits. A flow with Ts = 4.0 may send one cell in four slots on average.

The slot and the slot count
---------------------------

A slot is five ``core_clk`` cycles, c0 to c4. The slot count ``RT`` has 16 bits and wraps every
65,536 slots (4.37 ms). After the clear that follows a core reset, ``RT`` = 0 starts with the first
cycle in which ``free_valid`` is high, so the testbench can count slots from that cycle.

Dual-bucket conformance
-----------------------

We use the dual leaky bucket GCRA(Tp, tau_p; Ts, tau_s) of "An ATM shaping multiplexer" (departure
event driven traffic shaping), section 2, in theoretical-arrival-time form. Each flow keeps two
theoretical arrival times, TAT_s and TAT_p. A departure at slot t conforms when

- t >= TAT_s - tau_s and t >= TAT_p - tau_p,

and then charges both buckets:

- TAT_s' = max(TAT_s, t) + Ts and TAT_p' = max(TAT_p, t) + Tp.

This is the continuous-state bucket of the reference with bucket level X = TAT - t, so no division
is needed and the drain of one unit per slot is implicit in the comparison with t.

The algorithm is the departure event driven shaping of the same document, section 3. The buckets
advance only when a cell leaves, so each flow still conforms after the multiplexing. At a
departure of flow f at slot t we compute the next eligible slot

- E = max(t + 1, ceil(max(TAT_s' - tau_s, TAT_p' - tau_p))).

This is equation (7) of section 3.3 written in theoretical-arrival-time form. The tentative slot
t + 1 of equation (5) is the lower bound, and the larger of the two excesses over the tolerances is
the delay. The ceiling gives the integer slot of the reference's footnote on rounding up, while the
TATs keep their fractions.

An arrival to an idle flow (no cell queued) does not touch the TATs, which already hold the charge
of that flow's last departure. The arrival unit takes at most one descriptor per slot from the
ingress FIFO, and an arrival taken in slot ``RT`` puts its flow on the wheel, with the TATs and
contract in force when the activation reads them in that slot, at

- E = max(``RT`` + 1, ceil(max(TAT_s - tau_s, TAT_p - tau_p))).

This is the write-in procedure of section 4.2 (the larger of the arrival slot and the rounded-up
precalculated slot). The plan's first form charged the buckets again at this point and so added
one interval on each change from idle to active (finding R4).

A flow with a backlog is always on one list of the scheduler: a slot list of the wheel, a parked
list, or the eligible list. A flow without a backlog is on none.

Time arithmetic and its bounds
------------------------------

Times are stored modulo 2^24 with 16 integer and 8 fraction bits (16.8). Two times are compared by
the sign of their 24-bit difference, which is correct while they lie within half the range, 32,768
slots, of each other. We keep each compared quantity within that window of 256 x ``RT`` as
follows.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - quantity
     - bound
     - reason
   * - Ts, Tp (22 bits, 14.8)
     - 1/256 to 16,383.996 slots
     - field width
   * - tau_s, tau_p (20 bits, 12.8)
     - 0 to 4,095.996 slots
     - field width
   * - lead of a TAT over ``RT``
     - below 20,528 slots
     - a flow is charged at t only when TAT - tau <= t, so TAT' < t + 4,096 + 16,384, and t is at
       most ``FIFO_DEPTH`` (48) slots after ``RT``
   * - sweep period
     - at most 8,192 slots
     - 512 flows, one sweep step in at least one slot in 16 (the design gives one in 15, 7,680)
   * - clamp
     - TAT lagging ``RT`` by more than 4,096 slots is set to ``RT`` - 4,096
     - above the largest tolerance, so no eligibility changes
   * - lag of a TAT behind ``RT``
     - at most 12,288 slots
     - 4,096 after a clamp plus 8,192 until the next visit
   * - TAT - tau against ``RT``
     - -16,384 to +20,528 slots
     - inside the half range of 32,768, with more than 12,000 slots to spare

The clamp is invisible to the algorithm. A TAT that lags ``RT`` by more than 4,096 slots gives
TAT - tau < ``RT``, so the flow is eligible now with or without the clamp, and a departure at
t >= ``RT`` takes max(TAT, t) = t either way.

Without the clamp a flow that waits through a long ``depart_ready`` stall has its TAT fall behind by
the length of the stall. A 10G PAUSE can last 50,331 slots, and a lag beyond 32,768 slots reads as
a lead, which parks the flow for up to 1.7 ms (finding R2). The sweep therefore visits listed flows
as well as idle ones.

The eligibility engine compares each TAT - tau with 256 x t (or 256 x ``RT``) as a signed 24-bit
difference. By the table above these differences lie between -16,384 and +20,528 slots.

After the clear both TATs of each flow are ``RT`` - 4,096 = 0xF0_0000, so the first cell of every
flow is eligible at once.

The timing wheel and the eligible list
--------------------------------------

The wheel has 512 entries, one per slot modulo 512. Entry s holds the head and tail of the due
list of slot s and the head of its parked list. Flows are linked through the link field of their
own state words.

- A push of flow f for slot E with E - ``RT`` <= 511 puts f at the head of the due list of E. A push
  writes only f's state word and the wheel entry.
- In slot ``RT`` the due list of slot ``RT`` + 1 is spliced whole onto the tail of the eligible
  list, so a flow due in the next slot is found by that slot's departure decision. The splice is
  the only write of another flow's link (that of the eligible tail).
- A push made in slot ``RT`` for slot ``RT`` + 1, from any pipeline, is in that splice.
- The eligible list is served from its head, one flow per slot, in the order of the splices. Within
  one due list the order is the reverse of the pushes, which the specification leaves free.

Parked flows and the recheck lanes
----------------------------------

A flow whose E is more than 511 slots ahead is pushed on the parked list of slot ``RT`` + 504. The
splice of slot s - 1 hands the parked list of slot s to a queue of up to 16 lists, and two recheck
lanes walk them one flow at a time. Each recheck reads the flow's state and contract, computes E as
for an arrival to an idle flow, and pushes the flow again, to a due list or parked once more. A
recheck's push is written too late for the next slot's splice, so it goes to ``RT`` + 2 at the
earliest.

A flow is parked only when E - t >= 512, so when its list comes due E is at least 8 slots ahead.
Rechecks can fall up to 6 slots behind before any flow leaves late (finding R14).

A flow parked at t + 504 whose E lies k parkings ahead needs k rechecks, one per 504 slots at most.
Its recheck rate is then below 1/504 per slot, so 512 flows need at most 512/504 = 1.016 rechecks
per slot. The worst case of finding R3 is close to this bound: 512 flows with Ts = 1,024 and
E - t = 1,023 need two rechecks per cell, 512 x 2 / 1,023 = 1.001 per slot.

- Lane A does one recheck in each slot, in the c1 operation of the scheduler.
- Lane B takes a second list when lane A is busy, and does its rechecks in background operations
  not needed by the sweep (at least 14 in 15), a register table access or a wait correction.
- Parked lists are never chained. The splice hands each list's head to the list queue, and the last
  flow of a list has its link-valid bit clear, so a lane finds the end of a list without a tail
  pointer and writes no other flow's link. The four pushes of one slot (departure, activation and
  both lanes) can park four flows on one list, and the next slot's list is queued behind it while
  the lanes still walk the first (finding R22).
- Corrections and register table accesses come only with back-pressure at the south port or with
  software reading the tables, at most about 0.42 per slot for the register port. The capacity is
  then at least 1 + 14/15 - 0.42 = 1.51 rechecks per slot against a need of 1.016.
- A parked list that finds the list queue full stays in the wheel and comes round again 512 slots
  later. Its flows then leave late, but never early, and none is lost. The average demand above
  never fills the queue, but a burst can. Lists of four flows due in about 30 consecutive slots
  leave more than 16 lists pending at 1.9 rechecks per slot, and such a burst needs more than a
  hundred long-interval flows parked within those slots. The bench run parked builds one, and a
  queue sized for the worst burst (about 70 lists, or more while corrections take lane B's
  operations) is not provided.

Departure and egress acceptance
-------------------------------

In each slot the departure unit takes the eligible list's head f (the pop) and reads f's state and
contract.

- The unit confirms that f is eligible at the charge slot t with its present TATs and contract
  (256 t >= TAT - tau for both buckets), and that f has no descriptor in the egress path whose
  correction is still to be made. If either fails, because a wait correction or a new contract moved its slot or its last
  descriptor still waits, f is pushed for its present E (at least ``RT`` + 1) and sends nothing
  (finding R13).
- Otherwise it dequeues f's head cell, computes TAT' and E with t = the charge slot (below),
  writes them, sends the descriptor to the egress FIFO and pushes f for E if f still has a backlog.

A flow popped from the wheel at the E computed by its last departure or its activation is always
eligible while nothing changes its TATs or contract in between. With ``depart_ready`` high the
confirmation therefore never pushes such a flow back and costs no throughput.

The block charges the buckets at the slot in which the south port accepts the descriptor
(``depart_valid`` and ``depart_ready`` high), not at the pop (finding R5).

- The south port passes at most one descriptor per slot, so a descriptor popped in slot p behind a
  descriptors in the egress FIFO (counted in c0) is accepted in slot p + a at the earliest. The pop
  charges it at that slot, t = p + a, and E is at least t + 1.
- With an empty egress FIFO and ``depart_ready`` high the descriptor is offered in c4 of slot p and
  accepted in slot p, so t = p.
- When the descriptor is accepted in a later slot t_a, both TATs of its flow are corrected to
  max(TAT', 256 t_a + T) before the flow's next cell can leave (the wait correction). This is
  exactly max(TAT, t_a) + T, the charge at t_a, because t_a is not earlier than t.
- A flow has at most one descriptor in the egress path.
- The egress FIFO holds ``FIFO_DEPTH`` descriptors, and the departure unit pops only while it has
  room.

Conformance at the south port follows because each charge is made at the real acceptance slot,
and a flow is popped only when it is eligible with all charges made so far.

The correction is made by the scheduler as an operation of its own, which reads the flow's state
and contract and writes both TATs. The state ports have no free cycle for it, so it is a background
operation, and the state word has no room for the wait either (finding R20).

- A record of each descriptor in the egress path (flow, charge slot, acceptance slot) is kept beside
  the egress FIFO in FIFO order. It holds ``FIFO_DEPTH`` + 4 records, and the departure unit pops
  only while it has room, so corrections can never pile up beyond it.
- A descriptor accepted at its charge slot (w = 0) needs no correction, and its record is freed at
  the acceptance.
- The oldest record, once it is accepted with w > 0, is copied into a candidate register, and the
  next background operation that the sweep's forced step and a register table access leave free
  issues it as a correction. Corrections come before recheck lane B, so they get at least 14
  background operations in 15, less the register port's table accesses (below 0.25 per slot).
- A record appears in the candidate two cycles after its acceptance, or after the record ahead of
  it was freed, whichever is later. A record accepted in c2, or whose predecessor is freed in c2,
  therefore waits for the background operation of the next slot. The register takes the selection
  among the records out of the path to the contract macros' address, which is too long for one
  cycle at the slow corner with it.
- The candidate is cleared in the cycle after its issue, when its record has been freed, and shows
  the next late record from the cycle after that (c0 for an issue in c3). Each late record is
  therefore issued once and in FIFO order, and a core reset clears the candidate with the records.
- The flow counts as in flight until its correction has been issued. A pop of a flow in flight is
  pushed back. A pop after the issue reads the corrected TATs, because the correction's write is
  forwarded to every later read of that flow until it lands.

If corrections fall behind, the records fill up and the pops pause, so the cost is throughput under
back-pressure, never an early cell or a lost charge. With the uplink taking one cell per 1.152
slots, at most 0.87 corrections per slot are needed.

An earlier form of the correction moved both TATs by the wait w = t_a - t. That is an upper bound
of the exact charge and also conforms, but it over-charges a flow whose descriptor waits by up to
min(w, tau), and it needs the opposite sweep rule (see `The sweep`_). We use the exact form. For
example, with Ts = 10, tau_s = 100 and a fast peak bucket, a backlogged flow popped at slot 0 with
TAT_s = 100 gets TAT_s' = 110. If its descriptor is accepted at slot 5, the exact form keeps
max(110, 5 + 10) = 110 and the flow keeps one cell per 10 slots. The wait form would give 115, and
one cell per 15 slots if every cell waits 5 slots (finding R18).

The uplink takes one 96-byte cell (768 bits) every 76.8 ns at 10 Gb/s, that is every 1.152 slots,
or 13.0 M cells/s. Behind the south port a flow's cells can see up to one uplink cell time of
variation, so strict conformance on the line needs tau_p of at least 1.152 slots (295 in the 12.8
field). That is the specification's least tau_p for conformance on the line. At the south port
itself each flow conforms with any tau_p.

Note that a stall of ``depart_ready`` under a load of one cell per slot or more leaves the egress
FIFO full afterwards, because pops and acceptances then both run at one per slot. Since the pop
charges each cell at its earliest acceptance slot, the full FIFO adds no charge to any flow. Only the descriptors that waited through the stall itself are corrected, and in the
model the order of departures follows the flows' eligible slots again within 250 slots of the end
of the stall.

The sweep
---------

The background engine gives the sweep at least one operation in 15 slots (see `Background
engine`_). A sweep step reads one flow's state and, if a TAT lags ``RT`` by more than 4,096 slots,
writes it back as ``RT`` - 4,096. It visits the flows 0 to 511 in turn, listed or not, so each flow
is visited within 7,680 slots, inside the specification's 8,192.

The sweep clamps any flow, including one whose descriptor waits in the egress path. Without the
clamp that TAT would lag by more than half the range during a long stall, and the correction's
maximum would read it as a lead. The clamped value still lags the acceptance slot, so the
correction gives max(TAT, t_a) + T all the same. The earlier form of the correction, which adds the
whole wait to the TAT of the pop, would instead need the sweep to leave such a flow alone, because a
clamp in between would be counted twice. Model cases show both faults (finding R16).

For example, a flow with T = 10 and no tolerance is popped at slot 0 (TAT' = 10), and
``depart_ready`` stays low until slot 30,000. The sweep visits it at slot 24,000 and clamps the TAT
to 19,904. The exact correction at acceptance gives max(19,904, 30,000 + 10) = 30,010, the charge
at slot 30,000. Adding the wait would give 49,904 and block the flow for 19,904 slots, and after a
stall of 50,000 slots with a visit at 48,000 it would give a TAT 43,904 slots ahead of ``RT``,
which reads as a lag (finding R19).

The clamp writes a state word that other pipelines also write. It is ordered against the
departure's write of the same flow and against the registered copy of the eligible tail's word,
which would otherwise write the stale TAT back (see `Read-after-write rules`_).

Free handles
------------

- After each core reset a fill counter hands out the handles 0, 1, ..., 1,023 once, in that order.
  No table needs initialising for this.
- After that, handles come from the free list in the order they were released. The free list is
  linked through the link memories, with its head and tail in registers.
- A prefetch buffer holds the next handles for ``free_*``. A released handle can be handed out two
  slots after its release at the earliest.
- Releases enter a small buffer that accepts one per cycle, and one is appended per slot. The
  order of releases is kept.


Memories
========

Each macro sits behind a wrapper. Read data appears after the falling edge, so a read whose address
is presented in cycle n is registered at the end of cycle n + 1. A write completes in the cycle in
which it is presented. A read and a write of one address in one cycle on the two ports give undefined
read data, so the logic forwards instead of relying on either order.

.. list-table::
   :header-rows: 1
   :widths: 18 22 36 24

   * - instance
     - macro
     - contents per entry
     - ports
   * - u_contract0..2
     - 32x512
     - contract words 0, 1 and 2 of a flow
     - port 0 only
   * - u_state_a, u_state_b
     - 32x512
     - TAT_s, TAT_p, list link, flags
     - port 1 reads, port 0 writes
   * - u_queue
     - 32x512
     - head, tail, backlog
     - port 0 only
   * - u_wheel
     - 32x512
     - due head and tail, parked head
     - port 1 reads, port 0 writes
   * - u_link_lo, u_link_hi
     - 8x1024
     - next handle (cell queue or free list), 16-bit word over both
     - port 0 only

The byte write mask is not used. Every write is a whole word built from a read of that word in the
same pipeline or from a registered copy of it. With per-field parity the state words would need 10
byte lanes and have 8 (finding R8), so each 32-bit word carries one even parity bit in bit 31 and
two writers of one word in one slot are ordered and forwarded.

Word layouts
------------

Bit 31 of each 32-bit word is its parity: the XOR of all 32 bits is 0. The link word has its parity
in bit 15.

.. list-table:: Contract words (one per macro, address = flow)
   :header-rows: 1
   :widths: 16 16 68

   * - word
     - bits
     - field
   * - 0
     - [21:0]
     - Ts, 14.8 slots
   * - 0
     - [30:22]
     - tau_s[8:0]
   * - 1
     - [21:0]
     - Tp, 14.8 slots
   * - 1
     - [30:22]
     - tau_p[8:0]
   * - 2
     - [10:0]
     - tau_s[19:9]
   * - 2
     - [21:11]
     - tau_p[19:9]
   * - 2
     - [24:22]
     - class
   * - 2
     - [25]
     - catch-up flag
   * - 2
     - [30:26]
     - zero

.. list-table:: State words (address = flow), written and read as a pair
   :header-rows: 1
   :widths: 16 16 68

   * - word
     - bits
     - field
   * - A
     - [23:0]
     - TAT_s, 16.8 slots
   * - A
     - [30:24]
     - link[6:0], next flow on the same list
   * - B
     - [23:0]
     - TAT_p, 16.8 slots
   * - B
     - [25:24]
     - link[8:7]
   * - B
     - [26]
     - link valid (the flow is not the last on its list)
   * - B
     - [30:27]
     - zero

A flow's list membership is not stored. It follows from the lists themselves, and whether a flow
has a descriptor in the egress path is kept beside the egress FIFO (see `Departure and egress
acceptance`_).

.. list-table:: Queue word (address = flow)
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - [9:0]
     - head handle, 0 while the backlog is 0
   * - [19:10]
     - tail handle, 0 while the backlog is 0
   * - [30:20]
     - backlog, 0 to 1,024
   * - [31]
     - parity

A departure that empties the queue writes head and tail as 0, as the clear does, so an idle flow
keeps nothing in its queue word but the backlog of 0. Its activation finds E from the TATs and the
contract alone (see `Arrival pipeline`_).

.. list-table:: Wheel word (address = slot modulo 512)
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - [8:0]
     - due-list head
   * - [17:9]
     - due-list tail
   * - [26:18]
     - parked-list head
   * - [27]
     - due list not empty
   * - [28]
     - parked list not empty
   * - [30:29]
     - zero
   * - [31]
     - parity

.. list-table:: Link word (address = handle)
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - [9:0]
     - next handle (same flow's queue, or free list)
   * - [14:10]
     - zero
   * - [15]
     - parity
   * - [7:0] in u_link_lo, [15:8] in u_link_hi
     - the two macros are written and read together

Contract words are written through three staging words and committed to all three macros in one
cycle, so a pipeline never reads half of a new contract.


Pipelines and port schedule
===========================

The scheduler is one pipeline on the state and contract memories. It issues one operation per
cycle, each in its own cycle of the slot, so the five cycles of the state read port carry five
kinds of work. An operation reads the flow's state (and contract) in its issue cycle, has the data
registered in the next, computes in the two after, and writes the state word back six cycles after
the read (seven for the background operation), together with its wheel push. A push reads the
wheel entry two cycles before it writes it. Writes therefore come in issue order, one per cycle on
each port.

The five-cycle loop
-------------------

The loop from a departure decision to that flow's new eligible slot standing in the wheel is the
critical path of the design. A flow at full peak rate (E = t + 1) must be found by the next slot's
departure decision, so the loop cannot be longer than one slot.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - cycle
     - scheduler station (state, contract, wheel)
     - queue station (queue, link)
   * - c0
     - eligible head f popped, state(f) and contract(f) reads presented
     - queue(f) read presented
   * - c1
     - read data after the falling edge, registered, with its TAT fields cleared where a pending
       write of f will be forwarded, and the slot terms of c2 (1 - ``RT`` and the charge slot's
       offset)
     - queue word registered
   * - c2
     - the forwarded or stored TAT, TAT', and for each bucket the distances from TAT and from the charge slot, each one sum of
       at most four terms (TAT or t, T, the negated tolerance, the slot term), eligibility
       confirmed, splice read of slot ``RT`` + 1 presented
     - link(head) read presented, in-flight check of f
   * - c3
     - max(TAT, t) as the choice between the two distances, ceiling, E, slot s or park,
       descriptor to the egress FIFO if f leaves
     - backlog after the departure sent west
   * - c4
     - f merged into the splice if E = ``RT`` + 1, else wheel(s) read presented
     - queue(f) written with the new head and backlog, ``depart_valid`` rises
   * - c1 of the next slot
     - state(f) written with TAT' and its link, wheel(s) written with f at the head
     -

The wheel read of c4 gives its data in the first half of the next c0, at the macro's port-1 edge,
up to 2 mm from the state macros' data inputs (finding R7). A push for ``RT`` + 1 would be too late
for the splice of that slot, so the splice takes it instead: the splice word, read in c2 and
registered, gets f as its new head in c4, and f's state link is the old due head. For s of
``RT`` + 2 or later the push completes in c1 of the next slot, ahead of that slot's splice read in
c2. The E path (c2 and c3) is held at or under 80% of the period after placement, so the catch-up
logic of the final revision fits without lengthening the loop.

Port schedule
-------------

.. list-table:: Use of each port in the five cycles of a slot
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - port
     - c0
     - c1
     - c2
     - c3
     - c4
   * - state read (p1), contract read (p0)
     - departure
     - recheck lane A
     - arrival activation
     - background operation
     - eligible tail (state only), contract commit or load
   * - state write (p0)
     - background operation of two slots before
     - departure of the slot before
     - recheck of the slot before
     - activation of the slot before
     - link of the old eligible tail (splice)
   * - wheel read (p1)
     - push of a lane A recheck
     - push of an activation
     - splice of slot ``RT`` + 1
     - push of a background recheck
     - push of a departure
   * - wheel write (p0)
     - push of a background recheck
     - push of a departure
     - push of a recheck
     - push of an activation
     - splice (due list cleared, parked list handed to the recheck lanes)
   * - queue (p0)
     - departure read
     - arrival read
     - register read
     - arrival write
     - departure write
   * - link lo, hi (p0)
     - release append (write)
     - free-list prefetch read
     - departure read of link(head)
     - arrival append (write)
     - register read

A port serves at most one access in each of its five cycles, and the state, wheel and contract
ports are full. The wait correction therefore has no cycle of its own and is a background
operation (see `Departure and egress acceptance`_). A register read of the state or wheel is a
background operation, and a register read of the contract uses the c4 cycle.

During the clear, port 0 of each cleared macro writes entry i of its table in cycle i, and no
operation is issued.

Read-after-write rules
----------------------

A table that two pipelines touch in one slot has a rule: either the order of the accesses
already gives the reader the new word, or the writer's word is forwarded to the reader.

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - table
     - pair
     - rule
   * - state
     - any two operations on one flow (departure, activation, recheck, correction, sweep, eligible
       tail)
     - forward. The pipeline keeps each state write from four cycles before it is written until two
       cycles after, and an operation takes the latest of these for its flow instead of the memory
       word. An operation that keeps the link takes it from any earlier write of its flow, so a
       push or splice that changed the link is never undone.
   * - state
     - splice link write of the old eligible tail, and any write of that flow
     - forward. The tail's TATs are held in a register that follows each write of that flow, and
       the splice writes the whole word from it in c4. The sweep's clamp reaches the memory and the
       register alike.
   * - state
     - sweep clamp and a departure of the same flow
     - forward. The clamp is computed from the departure's TAT' when it is newer than the memory,
       and then changes nothing, because TAT' is never behind ``RT``.
   * - queue
     - arrival and departure of one flow in one slot
     - order and forward. The departure reads in c0 and the arrival in c1, so the arrival sees the
       departing cell still queued and only appends. The arrival writes in c3, and the departure's
       write in c4 starts from the arrival's word.
   * - link
     - arrival append and departure of a flow with one cell
     - forward. The departure reads link(head) in c2 and the arrival writes link(tail) in c3. When
       the arrival appended to the departing head, the departure takes the arriving handle as the
       new head.
   * - link
     - release append and free-list prefetch
     - order. The release writes link(old tail) in c0 and the prefetch reads link(head) in c1, so a
       free list of one handle already holds its link. A handle appended in c0 is handed out from
       the next slot on.
   * - wheel
     - two pushes to one slot within two cycles
     - forward. A push reads two cycles before it writes, and the two writes in between are
       kept and forwarded, so a later push takes the earlier push's flow as its old head. Both
       flows end on the list, in an order the specification leaves free.
   * - wheel
     - push for ``RT`` + 1 and the splice
     - forward. A departure or an activation due in the next slot joins the registered splice word
       in c4 instead of writing the wheel.
   * - contract
     - commit and a departure of that flow
     - order. An operation reads all three words in one cycle, and the commit writes all three
       in c4. A pipeline that read before it uses the whole old contract, one that reads after it
       the whole new one.

Arrival pipeline
----------------

- c0: the head of the ingress FIFO is taken and its parity checked.
- c1: queue(flow) read. c2: the activation operation is issued to the scheduler, which reads the
  flow's state and contract.
- c3: queue(flow) written with the new tail and backlog, and link(old tail) written with the handle
  if the flow had cells.
- c4: if the flow was idle, the activation tests from its TATs (forwarded where a write of the flow
  is pending) and its contract whether it is eligible at ``RT`` + 1, that is
  256 (``RT`` + 1) >= TAT - tau for both buckets. If it is, the flow joins the splice. Otherwise
  the scheduler computes E from the same TATs in c0 of the next slot, at least ``RT`` + 2, and the
  flow is pushed for it (wheel read c1, write c3). The splice of that slot is composed in c4 and
  takes the push from the wheel's two-write history.

A descriptor transferred on the north port in slot a is taken in slot a + 1 at the earliest,
because the ingress FIFO registers it. So a cell of an idle flow leaves in slot a + 2 at the
earliest.

Background engine
-----------------

One operation per slot, issued in c3, in this order of priority:

- a sweep step, once 14 slots have passed without one,
- a pending register access to the state or wheel (TABLE_READ),
- a pending wait correction,
- a recheck on lane B,
- otherwise a sweep step.

The sweep thus visits each flow within 512 x 15 = 7,680 slots, inside the specification's 8,192.
Register accesses to the queue and link memories use the register cycle of those ports, and
contract commits and loads the c4 cycle of the contract port, so they need no background
operation.

Reset and clear
===============

Each domain has its own reset, asserted asynchronously and released through a two-flop synchronizer
in its own domain (bypassed in scan mode).

Core reset
----------

The SRAMs power up with arbitrary contents, and a core reset alone in mid-traffic would leave old
lists behind a restarted ``RT`` and fill counter (finding R1). After each core reset the block
therefore clears the queue, state and wheel tables.

- The clear takes 512 cycles, from the first cycle after the internal reset is released. It writes
  entry i of the queue, state A, state B and wheel macros in cycle i through port 0, with good
  parity, empty lists, backlog 0 and both TATs at 0xF0_0000 (``RT`` - 4,096 with ``RT`` = 0).
- ``RT`` is held at 0 during the clear. The cycle after the last clear write is c0 of slot 0.
- During reset and clear ``arrival_ready``, ``free_valid``, ``release_ready`` and ``depart_valid``
  are low. ``free_valid`` and ``release_ready`` rise in c0 of slot 0, and ``arrival_ready`` rises
  then if CONTROL.enable is 1, else when it is set.
- A core reset drops every queued cell and returns all 1,024 handles (the fill counter restarts).
  The buffer manager and the uplink egress must be reset with the core for that reason.
- Contracts survive. They are undefined after power-up, and arrivals are taken only after software
  sets CONTROL.enable.
- The core reset also clears CONTROL, IRQ_STATUS, IRQ_ENABLE, PARITY_LOG, PARITY_INJECT, the counters
  and the contract staging words.

The contracts must survive a core reset that is asserted at any moment, also during a commit. An
asynchronous reset of the flops that drive the contract macros would change their write enable,
address or data inside the setup window of the write, so a macro could write a mixed address or
only some of the three macros could take the write, each word with good parity (finding R21).

- The contract port's turn and write enable are registered in c3 for the access in c4, by flops
  without reset. Their inputs drop with ``running`` when the reset is asserted, so no new access
  starts, and an access whose turn is registered finishes whole.
- The table index and the staging words have no asynchronous reset. The staging words are cleared
  in the second cycle of the clear instead, which no register access after the reset can reach
  first, and the parity injection bits of a commit are registered with its turn.
- The register crossing repeats an access that the core reset cut off, so a commit in flight then
  writes the cleared staging words once the clear has ended. After a core reset during a commit the
  flow's contract is therefore the old one, the staged one or all zero, and software stages and
  commits it again.

Static timing does not cover the asynchronous assertion of a reset, so an assertion in the RTL
checks that the contract write enable falls only with a rising clock edge.

Management reset
----------------

A management reset alone aborts the register access in flight on the ``mgmt_clk`` side, and that
access gets no acknowledge. The crossing uses a four-phase level handshake, so neither reset alone
can leave it waiting. The core keeps running and its registers keep their values.

The core side may still be serving the aborted access, for example a table read that waits for
the background engine or for the clear. Its answer must never be taken for the next access.

- The held command registers on the ``mgmt_clk`` side (write, address, write data) have no reset,
  so the reset cannot change them while the core side samples them.
- The core side samples the command once, when it starts an access. An access whose request level
  falls before it is done is marked aborted, finishes without an acknowledge, and the core side
  then takes the next request as a new access.
- After the reset the ``mgmt_clk`` side waits two cycles for its acknowledge synchronizer to show
  the core side, and then until that acknowledge is low, before it raises a new request. An access
  made in the first cycle after the reset is therefore served after the old one has finished, and
  gets its own answer (finding R23).


Parity
======

Each memory word carries even parity, generated on write and checked whenever a read's data is
used, by the traffic or by a register read of the table.
The arrival descriptor carries even parity over its 20 bits, and the block generates parity on the
departure descriptor.

- A memory parity error is logged (first error, with source and index), counted once per cycle in
  MEMORY_ERROR_COUNT and sets IRQ_STATUS[0]. The block carries on with the data as read.
- A descriptor with bad parity is accepted, dropped and counted, and sets IRQ_STATUS[1]. Its handle
  is neither queued nor returned to the free list.
- PARITY_INJECT makes the next write to a chosen memory store inverted parity with correct data, so
  the traffic is unaffected and each later read of that word reports until it is rewritten.

Sources, indices and the outcome for each memory are listed in the interface notes.


Register port
=============

The register port runs on ``mgmt_clk`` (25 MHz) with a request and acknowledge handshake. A crossing
carries each access into ``core_clk`` as a level request with the address and data held, and the
register bank in the core domain serves it. Table accesses go to the scheduler's background engine
and wait for it. The map is in the interface notes.


Scan
====

All flops are scan flops. There are eight chains: 0 to 6 on ``core_clk`` and 7 on ``mgmt_clk``.
Chains do not mix clock domains, so no lockup latch is needed. In the ``shift`` mode both clocks run
at 40 ns with ``scan_en`` = 1.

- ``scan_mode`` = 1 bypasses the reset synchronizers, so the tester controls both resets directly,
  and holds the chip selects of the SRAMs inactive.
- ``scan_en`` = 1 enables the clock gates (their test enable).
- The SRAMs are not tested through the chains. Their outputs are seen by scan flops, and their
  inputs are captured by the flops that drive them.
- ``scan_out`` is tied low in the RTL. The flow stitches the chains and the project's flush test
  shifts a pattern through each.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - clock
     - period
     - reaches
   * - ``core_clk``
     - 13.333 ns
     - the core flops, clock gates and SRAM clock pins (clk0, and clk1 of the three dual-port macros)
   * - ``mgmt_clk``
     - 40 ns
     - the register port's handshake and crossing flops only, in the west end

- ``core_clk`` enters at the west edge at the height of the channel. A trunk of buffers, one every
  300 um, runs east along the channel to the roots of the tree, which the tree builder balances
  below it. The skew across the block, measured at the registers and SRAM clock pins, is within
  0.7 ns, because the tree spans the 4 mm outline. Leaf nets that arrive early are delayed by
  buffer stages until every sink lies within 0.5 ns of the latest at the slow corner.
- Flops on port paths stay within 0.5 ns of the mean clock arrival. The port budgets count from
  that mean.
- The SRAM clock pins are on the same tree as the flops, so the read data that is registered in
  the cycle after each read is timed from the same edge. Each pin has a buffer of its own at the
  level of the leaf buffers, fed from the net that feeds the leaf buffer of the nearest flop.
- The clocks are asynchronous. The crossings are the register request level (to ``core_clk``),
  the acknowledge level (to ``mgmt_clk``), the held address, write data and read data, the interrupt
  level and the two reset releases. Each level crosses through a two-flop synchronizer behind a
  wrapper. Data crosses held, and is sampled only after the synchronized level says it is stable.
  Each crossing data path gets a maximum delay of one ``core_clk`` period and no hold check, because
  the data is stable for at least two receiving cycles before it is sampled.
- Clock gates (sky130_fd_sc_hd__sdlclkp, behind a wrapper) gate every register group with an enable:
  FIFO entries, staging and control registers, counter banks and pipeline stages. ``scan_en``
  drives their test enable.

.. list-table:: Port budgets (the specification's)
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - input delay
     - output delay
     - internal budget
   * - buffer manager (``arrival_*``, ``free_*``, ``release_*``)
     - 6.0 ns
     - 6.0 ns
     - 6.93 ns each way
   * - uplink egress (``depart_*``)
     - 5.3 ns
     - 6.7 ns
     - 7.63 ns in, 6.23 ns out
   * - register port (``reg_*``)
     - 20 ns
     - 20 ns
     - 19.6 ns each way
   * - scan ports, and every port in ``shift``
     - 50%
     - 50%
     - 19.6 ns each way

The internal budget is the period less the external delay and the 0.4 ns setup uncertainty.
Outputs are flops or a gate of a few flops, with no path from an input, and each input reaches a
flop through at most a shallow decision (``depart_ready`` and ``free_ready`` to the FIFO pop,
``arrival_valid`` to the push), so the budgets hold with margin at the slow corner. Inputs are
driven by sky130_fd_sc_hd__buf_4 and outputs load 20 fF.


Power
=====

- Standard cells are fed by met1 rails. Vertical met4 stripes join the rails.
- The SRAM's ``vccd1`` ring lies inside its ``vssd1`` ring, and met1 to met3 are obstructed at its
  edge, so ``vccd1`` can only be reached through via4 from met5 (finding R6). The block therefore
  carries horizontal met5 straps at the chip's strap pitch and positions. They join each SRAM ring
  through via4, and the met4 stripes, and continue the chip's own straps at the block edge. They
  are the block's power pins. Signals stay on met1 to met4.
- The strap pitch and positions are given in the integration notes. Each macro is crossed by at
  least six pairs of straps.
- Static IR drop stays within 3% per rail, with each SRAM at 3 mW on top of its Liberty power
  (27 mW for the nine), at the workload's activity. It is measured from the met5 strap ends at the
  block edge. The block is this project's only level and holds the whole 3%. The chip's drop up to
  the block edge is the chip's budget (finding R10).


Floorplan
=========

The outline is a rectangle of about 4:1 with the long edges north and south. Its stations follow
the data flow from west to east, so only narrow tokens cross between them: a flow id and a handle
each way, and the backlog result. The loop's SRAM read data stays inside the scheduler station.

.. list-table:: Stations, west to east
   :header-rows: 1
   :widths: 20 14 66

   * - station
     - length
     - contents
   * - west end
     - 200.1 um
     - register port, crossing, counters, reset synchronizers and scan entry, beside the west pins
   * - scheduler
     - 2,228.7 um
     - contract 0..2 in the north row, state A, state B and wheel in the south row, eligibility
       engine, wheel and departure control in the channel
   * - queue
     - 970.4 um
     - queue in the north row, link lo and hi in the south row, arrival and queue logic in the
       channel
   * - east end
     - 360.4 um
     - ingress and egress FIFOs and the free-list manager, under the north pins and over the south
       pins

Macro placement
---------------

Port 0 of each macro has its pins on the bottom edge (din0, dout0, wmask0) and the left edge (addr0,
csb0, web0, clk0). Port 1 has its pins on the top edge (dout1, clk1, addr1 in part) and the right
edge. Each macro has its port-0 edge facing the channel.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - macros
     - orientation
     - placement
   * - u_contract0..2, u_queue
     - R0 (N)
     - north row, top edge at the north core edge, bottom edge to the channel
   * - u_state_a, u_state_b, u_wheel
     - MX (FS)
     - south row, above a port-1 strip of nine rows (24.5 um, seven outside the halo) at the south
       core edge, bottom edge (port 0) to the channel, top edge (port 1) to the strip
   * - u_link_lo, u_link_hi
     - MX (FS)
     - south row, top edge at the south core edge, bottom edge to the channel

- The port-1 pins ``dout1`` may drive at most 27.6 fF and lie up to 340 um from the macro's corner
  (about 58 fF of wire), so they need cells near them (finding R9). The three dual-port macros get
  the port-1 strip, with taps and rails, for the read data registers and buffers.
- Macros at the core edge leave their unused port-1 inputs (``clk1``, ``addr1[1:0]`` on the top
  edge) without room for a tie-off route, so the die extends 8.16 um beyond the core on both long
  edges (finding R11).
  Rows narrower than 14 um get no taps, which is why these macros sit at the core edge rather than
  a few um in.
- Each macro's top edge in its own frame lies 0.8 um above a multiple of 6.9 um, where the router
  reaches every SRAM pin, and its origin is on the manufacturing grid. So a macro at the core edge
  lies within one row (2.72 um) of it.
- Neighbouring macros of a row are 59.8 um apart, for the side pins of both (addr0, csb0, web0,
  clk0 on one, addr1 and csb1 on the other). Such a gap, a dead end far from the channel, gets a
  hard placement blockage. Any other blockage is justified by the routing demand of global route.
- The halo around each macro is two sites by two rows (5.52 x 5.44 um).
- No signal crosses an SRAM. The LEF obstructs met1, met2 and met4 over the whole macro and met3
  over nearly all of it, and the GDS has met4 shapes spread over the macro but no met5. Only the
  met5 straps cross the macros.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 26 34

   * - item
     - value
     - derivation
   * - 32x512 macro
     - 683.1 x 416.54 um
     - kit
   * - 8x1024 macro
     - 455.3 x 446.46 um
     - kit
   * - macro area
     - 2.398 mm2
     - 7 x 0.2845 + 2 x 0.2033
   * - scheduler channel height
     - 328.7 um
     - between the state and contract rows; the least height at which global routing of the
       base had no overflow (runs 02 to 13)
   * - queue channel height
     - 321.8 um
     - between the link and queue rows
   * - core height
     - 1,188.64 um
     - two macro rows (833.1 um), port-1 strip (24.6 um) and channel (328.7 um), on the macros'
       6.9 um grid and the row grid
   * - macro span, west to east
     - 3,199.1 um
     - 3 x (683.1 + 59.8) + 2 x 455.3 + 59.8
   * - core
     - 4,161.16 x 1,188.64 um, 3.50:1
     - 200.1 + 3,199.1 + 762.0, the east end grown to keep 3.5:1; die 4,181.40 x 1,204.96 um
   * - placeable area
     - 2.330 mm2
     - core (4.946) less macros (2.398), halos and gap blockages (0.218)
   * - standard-cell area of the base at synthesis
     - 0.258 mm2 (29,702 cells)
     - RTL of commit a45f788, FIFO depth 48, typical library, before scan, layout buffering and
       clock tree
   * - standard-cell area of the base after global routing
     - 0.530 mm2 (74,237 cells, taps included)
     - run 13: scan flops, tree, balance and repair buffers, antenna diodes and taps
   * - utilization of the base after global routing
     - 22.8%
     - run 13
   * - final outline
     - die 4,181.40 x 1,204.96 um, core 4,161.16 x 1,188.64 um
     - fixed at RTL freeze

Utilization is the standard-cell area (every placed cell except fill and decap) over the placeable
core, which is the core less the macro footprints, their halos and the hard blockages. The core
height is fixed by the two macro rows and the channel, so each um of length adds 1,188.64 um2 of
core, and for a length W in um

- placeable = 1,188.64 W - 2.616 mm2.

The outline is bound by the macros and the channel's routing, not by the cells:

- The base routed globally without overflow only with a channel of 329 um (runs 10 to 13). Up to
  255 um the middle of the scheduler channel overflowed on its horizontal tracks.
- For 43% in the base (0.530 mm2 after global routing) W would be 3,240 um, 40 um more than the
  two macro rows alone and a ratio of 2.7:1.
- The east end therefore keeps the outline at 3.5:1, and the base sits at about 23%.

The specification's 4:1 outline and 46% utilization can therefore not both be met with two rows of
macros and a channel that routes. The outline above is fixed at RTL freeze, and the utilization
target stays unmet (finding R17).

Pins by edge
------------

- North, over the east end, next to the FIFOs and the free-list manager: ``arrival_*``,
  ``free_*``, ``release_*`` (46 pins on met2).
- South, under the east end: ``depart_*`` (25 pins on met2).
- West (102 pins on met3): ``reg_*`` beside the south macro row, the clocks, resets and
  ``scan_mode`` and ``scan_en`` at the height of the channel, where the ``core_clk`` trunk enters,
  and ``scan_in`` and ``scan_out`` beside the north macro row.
- East: none.

The order along each edge is given in the integration notes.


Final revision
==============

The final revision adds constant-rate catch-up for flows whose contract has the catch-up flag (bit
25 of contract word 2, CONTRACT_CLASS[3]). For such a flow the sustained schedule advances from its
own theoretical time rather than from the departure, so contention delay is not carried forward.
Catch-up is bounded by the flow's burst tolerance and by a re-anchor limit and count per class,
which sit behind the register port. REVISION reads 2. Outline, pins, memories, the peak bucket of
every flow and all behaviour of unflagged flows stay as in the base.

Catch-up in normal operation
----------------------------

In the base a cell that leaves after its flow's TAT_s moves the sustained schedule to the
departure, TAT_s' = max(TAT_s, 256 t) + Ts. A constant-rate flow that loses contention for more
than its tolerance therefore sends every later cell late by the excess, and with repeated
contention the lateness only grows.

A flagged flow keeps a schedule X of its own, in the same 16.8 format. At each charge slot t

- the cell conforms when 256 t >= X - tau_s, as in the base,
- and X' = max(X, 256 t - tau_s) + Ts.

A cell may thus leave up to tau_s ahead of its schedule and fall up to tau_s behind it before the
schedule moves. While it stays within tau_s, each cell advances the schedule by exactly Ts, and
the cells after a held cell may leave closer together until the flow is back on schedule. A cell
that leaves more than tau_s behind moves the schedule to tau_s behind its charge slot. That move is
a re-anchor, and it is counted for the flow's class.

For example, take Ts = 10 and tau_s = 4, with cells ready at slots 100, 110 and 120 and a schedule
of 100, 110 and 120. If contention holds the first cell until 104, the schedule keeps 110 and the
next cell leaves at 110. If it holds the first cell until 106, the schedule becomes 112 (a
re-anchor), and the next cells still leave at 110 and 120, because they may go from 108 and 118.
Under the base rule with the same contract the hold until 106 gives TAT_s = 116, and the later
cells leave at 112, 122 and so on, two slots late from then on.

The peak bucket is unchanged, TAT_p' = max(TAT_p, 256 t) + Tp, so a flow that catches up never
exceeds its peak rate.

Stored form
-----------

We store X + tau_s in the TAT_s field of a flagged flow. With TAT_s = X + tau_s the two rules become

- 256 t >= TAT_s - 2 tau_s, the base's test with twice the tolerance,
- TAT_s' = max(TAT_s, 256 t) + Ts, the base's charge,

and a re-anchor is a charge with 256 t > TAT_s, the case in which the base takes the charge slot
over TAT_s. In hardware the catch-up is therefore the base's sustained bucket with the tolerance
doubled for a flagged flow. Every operation that uses tau_s takes 2 tau_s for such a flow: the
confirmation at the pop, the E of a departure, an activation and a recheck. The wait correction
and the sweep do not use tau_s and are unchanged.

The same substitution settles what a flagged flow looks like on the line. Its sustained stream
conforms exactly to GCRA(Ts, 2 tau_s) and its peak stream to GCRA(Tp, tau_p), so a policer behind
the shaper must allow a burst tolerance of 2 tau_s for such a flow. No cell leaves more than tau_s
ahead of its own schedule. A stricter promise is not possible. The base's test is GCRA(Ts, tau_s)
itself, applied to the same departures, so any cell that the base would still hold and catch-up
lets go fails that GCRA.

A flagged flow therefore leaves in exactly the slots of an unflagged flow whose tolerance is
2 tau_s, and its burst tolerance on the line is 2 tau_s. Software programs half of the burst
tolerance of the flow's traffic contract as tau_s of a flagged flow, which keeps catch-up within the
flow's burst tolerance on the line, and a policer behind the uplink is set to 2 tau_s. With the
whole contracted tolerance programmed instead, a flow with Tp = 1, Ts = 2, tau_s = 10 and
tau_p = 0 sends 21 cells in consecutive slots after idle where the base sends 11, and a policer
at GCRA(2, 10) discards 5 of them (finding R24).

A flow that has been idle past its TAT_s re-anchors with its next cell, which is counted. The flow
may then send a burst like that of the base with twice its tolerance (with tau_p = 0, up to
1 + floor(2 tau_s / (Ts - Tp)) cells at the peak rate, after "An ATM shaping multiplexer" (departure
event driven traffic shaping), section 2). The flag is meant for constant-rate flows such as
circuit emulation, which are not idle, and the count of a class includes the restarts of its
flows.

Re-anchor limit and count
-------------------------

Each class c has a 16-bit limit REANCHOR_LIMITc and a 16-bit count REANCHOR_COUNTc. Class c
catches up while its limit is 0 or its count is below its limit. Otherwise it is suspended, and
its flagged flows are charged and judged exactly as unflagged ones. A class whose flows keep losing
their schedule is overbooked, and the limit stops the catch-up bursts of such a class.

- A re-anchor is counted once per cell, for the class in the contract that charged it, and only
  while that class catches up.
- The count saturates at 65,535 and never wraps. With a limit L other than 0 it stops at L,
  because the class is suspended from the next charge on.
- When a count reaches its nonzero limit by counting, IRQ_STATUS[2] is set.
- Software resumes a suspended class by clearing its count (any write to REANCHOR_COUNTc) or by
  writing a limit above the count, or 0. A limit written at or below the count suspends the class
  at once, without the interrupt.
- A limit or count write takes effect at the end of c4 (see `Position in the pipeline`_), so each
  charge of that class uses the old or the new values whole, and a re-anchor in the slot of a count
  write is counted before or after it. The register map and the outcome of each write are in the
  interface notes.
- A write applies to the pops and corrections that follow it. A descriptor taken from the eligible
  list before the write and accepted after it was judged, and counted if its pop re-anchored, with
  the old limit and count. At most ``FIFO_DEPTH`` + 4 such descriptors exist, and the checker
  accepts either value for them (finding R27).

A flow that keeps its rate re-anchors too. Its first charge after the clear or after idle leaves
its schedule tau_s ahead of its next cell, so each later hold that is longer than all earlier ones
re-anchors again, from one slot up, although none of its cells is late while its holds stay within
2 tau_s. A constant-rate flow can thus add up to 1 + 2 tau_s re-anchors (tau_s in whole slots) to
its class's count after each start. A limit meant to suspend only an overbooked class must allow
that many for each of its flagged flows. A lower limit suspends a class whose flows keep their
rate, and they then fall back to the base's rule, which carries their holds forward (finding R25).

A suspension, a resumption, and a commit that sets or clears a flow's flag all change the
tolerance of the flow's next operation that reads the contract. TAT_s is kept in every case. A
flow already on the wheel keeps the slot that its old tolerance gave, so after a change to 2 tau_s
it may leave later than the new rule allows, never earlier. After a change to tau_s its pop
confirms eligibility with tau_s and pushes it back if it is no longer eligible (finding R13). A flow
whose flag is cleared takes its stored X + tau_s as a plain TAT_s, which is tau_s stricter than its
schedule.

A suspension therefore costs departure slots even with ``depart_ready`` high. Each flagged flow of
the class that waits for a slot that 2 tau_s gave and is not eligible with tau_s sends nothing in
the slot of its pop. That is at most one slot for each flagged flow of the class with cells queued,
before its next departure. For example, 64 such flows at their sustained rate (Ts = 128,
tau_s = 300) lose 64 slots within the 130 slots after the suspension, and unflagged cells wait up
to 16 slots behind the empty slots. After a resumption the same flows keep the slots of tau_s. The
starvation rule in the interface notes allows for both (finding R26).

Wait correction
---------------

The wait correction of a flagged flow at its acceptance slot t_a is the base's,
TAT_s = max(TAT_s', 256 t_a + Ts) and TAT_p = max(TAT_p', 256 t_a + Tp). For the schedule this reads
X = max(X', 256 t_a - tau_s + Ts), the charge at the acceptance slot, so a wait within tau_s is made
up like any other contention delay and only the part beyond tau_s moves the schedule. Adding the
wait to X instead would carry it forward (finding R18). TAT_p keeps the base's correction, so the
peak bucket holds at the south port.

Each cell is counted once, whether its re-anchor shows at the pop or only at the acceptance.

- The pop counts the cell when 256 t > TAT_s at its charge slot t, and the cell's record beside the
  egress FIFO keeps that decision in one more bit, which the correction candidate carries with the
  record (see `Departure and egress acceptance`_).
- A correction counts the cell when that bit is clear, its flow catches up, and its second term
  wins, 256 t_a + Ts > TAT_s'.
- A cell accepted at its charge slot (w = 0) has no correction and was counted, if at all, at its pop.

So an accepted cell is counted exactly when its charge at the acceptance slot is a re-anchor. The
correction takes the flag, class and suspension as it reads them, like the rest of the contract.
A commit made while a descriptor waits at the south port therefore applies to that descriptor's
correction. The correction charges it with the new intervals and counts its re-anchor for the new
class and flag, while the descriptor carries the class of its pop. The corrected TAT is never below
the smaller of the charges under the two contracts, and the checker accepts either contract for
such a descriptor (finding R28).

Sweep, resets and parity
------------------------

- The sweep's clamp is unchanged. A charge leaves TAT_s at least Ts ahead of the charge slot, so a
  flagged flow's TAT_s falls behind ``RT`` only while the flow has no charge, like any TAT. A clamp
  changes neither eligibility nor the next charge, which is a re-anchor with or without it, and the
  clamp itself is not counted.
- A core reset keeps the contracts and their flags, and clears the limits, the counts and
  IRQ_STATUS[2] with the other registers, so after it every class catches up without a limit. The
  clear sets every TAT_s to ``RT`` - 4,096, so the first charge of each flagged flow after it is a
  re-anchor and is counted.
- A management reset alone changes nothing in the core, and the limits and counts keep their values.
- Catch-up adds no memory and no parity source. The flag lies under the parity of contract word 2.
  A parity error there is logged as source 2, and the flag is used as read, like the other contract
  fields. The limits, counts and suspension bits are flops without parity, like the other registers.

Time arithmetic of flagged flows
--------------------------------

The doubled tolerance widens two rows of the bounds in `Time arithmetic and its bounds`_. Every
compared difference still lies inside the half range of 32,768 slots.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - quantity
     - bound
     - reason
   * - sustained tolerance of a flagged flow
     - 0 to 8,191.992 slots
     - 2 tau_s, a 21-bit operand (tau_s shifted left by one bit)
   * - lead of TAT_s over ``RT``
     - below 24,624 slots
     - charged only when TAT_s - 2 tau_s <= 256 t, so TAT_s' < t + 8,192 + 16,384, and t is at most
       ``FIFO_DEPTH`` (48) slots after ``RT``
   * - lag of TAT_s behind ``RT``
     - at most 12,288 slots
     - as in the base: no lag right after a charge, then the clamp and the sweep period
   * - TAT_s - 2 tau_s against ``RT``
     - -20,480 to +24,624 slots
     - more than 8,000 slots to spare
   * - TAT_s' against 256 t_a + Ts in a correction
     - -28,672 to +24,624 slots
     - lag of 12,288 and an interval of 16,384 below, the lead above, 4,096 to spare

Position in the pipeline
------------------------

The change lies in the second stage of the scheduler's operations, inside the five-cycle loop.

- c1: contract word 2, with the flag and the class, is registered with the rest of the contract, as
  in the base.
- c2: the flow catches up when its flag is set and the suspension bit of its class is clear. That
  bit is one of eight flops beside the eligibility engine, selected by the class field. The
  sustained tolerance operand is tau_s or 2 tau_s, selected ahead of the sums that take it (the
  confirmation margin and the three distance limits). The select runs beside the forwarding select
  of TAT_s, ahead of the same carry-save sums, and adds no adder.
- c3: unchanged. The re-anchor of a departure is its existing choice of the charge slot over
  TAT_s, in a departure that leaves, of a flow that catches up.
- The count and the suspension bit are updated in the cycle after the decision. A departure decides
  in c2 and a correction in c0, so two operations that can re-anchor are at least two cycles apart,
  each sees every earlier count, and a count never passes its limit.
- A write of a limit or a count, registered on its way from the register bank, is applied beside
  the eligibility engine at the end of c4, the only edge at which no count is updated and no
  re-anchor has been decided but not yet counted. A write that landed between a decision and its
  count would mix the two orders of write and charge. For example, a limit of 5 written to 4 at
  the end of c2, while a departure of a class with a count of 4 re-anchors, would leave a count of
  5 and a suspended class without the interrupt (finding R29).

The E path of the final revision must close within the period at the slow corner after placement,
with the loop unchanged at five cycles. The base holds c2 and c3 at or under 80% of the period to
leave room for the select (see `The five-cycle loop`_). The limits, counts and suspension bits sit
in the scheduler station so that the select reads local flops, and the register bank reaches them
over a registered path.

Verification of the final revision
----------------------------------

The reference model carries the rule behind a revision switch (base by default), with the limits,
counts and IRQ_STATUS[2]. With the switch at base every earlier case gives the same result line as
before. The port checker of model/run_cases.py judges a flagged flow of a class that catches up
with 2 tau_s, keeps its own count and limit per class, and compares them with the model's
REANCHOR_COUNT at the end of each run and before each core reset. The testbench's checker follows
the same rules.

.. list-table:: Model cases of the final revision (depart_ready high unless noted)
   :header-rows: 1
   :widths: 24 46 30

   * - case
     - what it shows
     - result
   * - catch_up_contention
     - a flagged constant-rate flow (Ts = 10, tau_s = 4) among 32 backlogged flows at 0.95 of the
       line
     - no cell held more than 12 slots (worst 9), conforms
   * - catch_up_contention_base
     - as above under the base's rule
     - fails: cells held up to 74 slots
   * - catch_up_wait
     - a flagged backlogged flow (Ts = 10, tau_s = 3) whose cells wait up to 5 slots at the south
       port (R18)
     - one cell per 10 slots, counted once
   * - catch_up_wait_base
     - as above under the base's rule
     - fails: 0.95 of the sustained rate
   * - catch_up_limit
     - a limit of 3 in class 4, cleared and lowered to 1 in mid-traffic, bursts of 10 cells
       (Ts = 10, tau_s = 30)
     - departure slots as worked out by hand: 7 cells back to back while the class catches up, 4
       while suspended, interrupt set, other classes and unflagged flows unaffected
   * - catch_up_unflagged
     - the corner case in the final revision without flags
     - the base's departure slots, nothing counted
   * - catch_up_flag_change
     - flags set, cleared and moved to another class in mid-traffic
     - conforms to the contract in force, counts match
   * - catch_up_wrap
     - re-anchors at the pop and at the correction across the wrap of ``RT``, a swept idle flow
       restarting at ``RT`` = 0
     - counts match the checker's plain integers
   * - catch_up_stall
     - ``depart_ready`` low for 50,400 slots, classes 1, 3 and 5 flagged
     - every flow leaves twice within 1,000 slots of the end, counts match
   * - catch_up_uplink
     - one acceptance per 1.152 slots, classes 2 and 6 flagged
     - 13.02 departures per us, counts match with re-anchors at pops and corrections
   * - catch_up_core_reset
     - class 1 suspended at its limit of 20, then a core reset
     - count of 20 with the interrupt before the reset, and no limit, count or interrupt after it
   * - catch_up_unbounded
     - the schedule without the re-anchor bound
     - fails: non-conforming departure
   * - reanchor_limit_ignored
     - catch_up_limit with the limit ignored
     - fails: non-conforming departure
   * - reanchor_counted_twice
     - catch_up_uplink with corrections counting cells their pops counted
     - fails: count above the checker's

The bench runs of the final revision add a flagged flow whose every cell waits at the south port
(it must keep its contracted rate and be counted once), a flagged flow held through a stall longer
than a sweep period, a class that reaches its limit with ``depart_ready`` high (suspension,
interrupt, count held at the limit, resumption after the count is cleared), and a limit and a
count written in the slot of a re-anchor of that class, where the bench accepts the outcome of
either order. Each run ends by reading REANCHOR_COUNT0..7 against the checker's counts.

Findings R24 to R30 of the design review add model cases and bench checks that do not exist yet: a
flagged flow at the peak contract, a constant-rate flow with limits just below and at 1 + 2 tau_s,
a suspension and a resumption of a class with many flagged flows at their sustained rate, limit and
count writes and commits while descriptors wait after a stall, a limit write repeated at each cycle
of a re-anchor's slot, and a flagged flow whose descriptor waits 20 slots.


Verification
============

The reference model (model/shaper_model.py) follows this specification at slot level: the ingress
FIFO and one arrival per slot, activation of idle flows, the wheel with due and parked lists and
the recheck lanes, the eligible list in the order of the splices, one pop and one acceptance per
slot, the charge at the earliest acceptance slot and the wait correction in both forms, the sweep, the free list and 24-bit modular times with the
16-bit slot count. It leaves out the register port, parity of the memories and the cycle schedule
inside a slot.

model/run_cases.py drives the model from the cases in tests/cases/ through a simple buffer manager
and uplink, and judges what crosses the ports with the same properties as the testbench: per-flow
conformance at the south port with plain integers, conservation and order of cells and handles,
throughput, the starvation rule, and figures that a case names. It prints one line per case and
ends with the count passed and failed. A case marked to fail must fail, so each checker is seen to
fail on a bad model.

.. list-table:: Model cases and results (depart_ready high unless noted)
   :header-rows: 1
   :widths: 24 46 30

   * - case
     - what it shows
     - result
   * - workload
     - 512 flows, contracts adding up to 1.25 cells per slot, queues filled by a stall of 1,200
       slots at the start
     - 15.000 departures and 15.000 arrivals per us over slots 4,000 to 20,000, starvation rule
       met
   * - workload_underload
     - 512 flows adding up to 0.9, arrivals at 0.7 per slot
     - starvation rule met, no cell later than its earliest slot plus the flows ahead
   * - peak
     - Tp = 1, Ts = 2, tau_s = 10 (R7)
     - 11 departures in consecutive slots, then one in two
   * - parked
     - 512 flows with Ts = 1,024, two rechecks per cell (R3)
     - each flow at its sustained rate, 35,991 rechecks
   * - wrap
     - 140,000 slots, intervals and tolerances up to the specification's limits (the testbench
       crosses the wrap in its stall run)
     - conforms across two wraps of ``RT``
   * - stall, stall_shift
     - ``depart_ready`` low for 50,400 slots (R2, R16), exact and shift correction
     - each flow leaves twice within 1,000 slots of the end, starvation rule met (exact form)
   * - uplink, uplink_shift
     - one acceptance per 1.152 slots (R5, R13)
     - 13.02 departures per us with either form, the uplink's full rate
   * - corner
     - reactivation at the eligible slot (R4), largest and smallest intervals, tau_p = 0.5
     - departure slots as computed by hand
   * - parity
     - one descriptor in seven with bad parity
     - dropped and counted, handles never leave
   * - core_reset
     - core reset at slot 5,003 in mid-traffic (R1)
     - fill counter restarts at 0, traffic resumes
   * - registers
     - contracts tightened and loosened in mid-traffic
     - conforms to the old or new contract in the commit slot
   * - activation_charges_twice
     - the plan's first activation rule (R4)
     - fails: the flow leaves 100 slots late
   * - egress_charged_at_pop
     - no wait correction (R5)
     - fails: non-conforming departure
   * - correction_without_confirm
     - correction but no confirmation at the pop (R13)
     - fails: non-conforming departure
   * - stall_without_clamp
     - no sweep clamp (R2)
     - fails: flows stop after the stall
   * - exact_skip_in_flight, shift_clamp_in_flight
     - the wrong sweep rule for each form of the correction (R16)
     - fail: flows stop, or leave early
   * - wait_every_cell
     - Ts = 10, tau_s = 100, each cell waiting up to 5 slots at the south port (R18)
     - one cell per 10 slots
   * - wait_every_cell_shift
     - as wait_every_cell with the wait added to the TATs (R18)
     - fails: one cell per 14 slots

There is no model case for the management reset, which does not change the traffic, or for memory
parity errors, which leave the data intact. The testbench covers both. Its runs are listed against
the findings in the design review table.

Some bench runs end with directed checks of findings R18 to R23:

- peak: a flow (Ts = 10, tau_s = 100, Tp = 1) whose every cell is held five slots at the south
  port must leave exactly five slots after each E once TAT_s sets it, while software keeps reading
  its state word.
- stall: a flow with T = 10 and no tolerance waits through the stall with its first cell and must
  leave again within 122 slots of that cell's acceptance.
- core_reset: a core reset falls in the low half of each of the first six c4 cycles after a commit
  request, twice. The contract read back must be the old, the staged or the cleared one, whole,
  and the neighbouring flow's contract unchanged.
- mgmt_reset: a TABLE_READ that waits for the clear is aborted by a management reset, and the
  access in the first cycle after it must get its own data.
- parked: after the steady run, about four flows are parked in each of 40 consecutive slots (a
  departure, an activation and both lanes' rechecks), so the list queue fills (R22). Every flow
  must conform and leave, at most 576 slots after its starvation bound (one more turn of the wheel,
  and a full queue of 16 four-flow lists walked by lane A alone). The run prints the worst delay
  beyond E as parked_burst_worst_delay_slots.

The corner and stall runs also bring idle flows back after a change to their TATs or contract: a
wait correction, a commit that narrows tau_s and one that widens it (corner), and 71,869 idle
slots with the largest Ts, across a wrap of ``RT`` (stall). Each cell must join the wheel at the E that the
interface notes give under Arrivals, and while the checks run, a slot with ``depart_ready`` high must
carry a transfer whenever a queued cell is eligible. Each check also runs alone (``+test=``
idle_correction, idle_narrowing, idle_widening, long_idle).

In every run the simulation model of the 32x512 macro reports an error when its port 0 reads in
ten consecutive cycles. Only the contract and queue memories read on port 0, and one cycle of
their slot serves the register port alone, which never serves two accesses within one slot.
