Runs
====

Every run below is of the base revision at full size, timed at ss_100C_1v60 with 5% OCV and
0.4 ns setup uncertainty, with ideal clocks up to run 09 and a built tree from run 10. Slack across
SRAM arcs rests on their typical-only views, so all slacks are estimates. Utilization is the
floorplan check's: cells except fill and decap, taps included, over the core less macros, halos and
hard blockages. Global routing runs on met1 to met4. Hold is given at the fast corner
(ff_n40C_1v95) once the tree is built.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - ends W/E, channel (um)
     - stage reached
     - WNS / TNS placed (ns)
     - WNS / TNS at global route (ns)
     - hold
     - overflow (met1)
     - DRC
     - cell area (um2), utilization
     - record
   * - 01
     - first full RTL, FIFO 32
     - 100/140, 87-94
     - placement, global route stopped
     - -4.42 / -537.8
     - not reached (stopped after 8 min of overflow iterations)
     - not run
     - not reached
     - not run
     - 55.7%
     - `01 First placement`_
   * - 02
     - second RTL, FIFO 32
     - 130/200, 108-115
     - global route trial
     - +0.761 / 0
     - -2.53 / -107.3
     - not run
     - 123,645 (61,843)
     - not run
     - 43.8%
     - `02 Channel height`_
   * - 03
     - second RTL, FIFO 32
     - 130/200, 204-211
     - global route trial
     - +1.036 / 0
     - -2.11 / -32.6
     - not run
     - 21,418 (10,071)
     - not run
     - 30.6%
     - `02 Channel height`_
   * - 04
     - second RTL, FIFO 32, density 0.45, routability-driven
     - 150/240, 155-162
     - global route trial
     - -0.831 / -2.9
     - -3.04 / -266.7
     - not run
     - 102,866 (65,806)
     - not run
     - not recorded
     - `02 Channel height`_
   * - 05
     - second RTL, FIFO 32
     - 200/360, 204-211
     - global route trial
     - +0.627 / 0
     - -2.63 / -15.5
     - not run
     - 26,194 (12,909)
     - not run
     - 26.3%
     - `02 Channel height`_
   * - 06
     - RTL of commit 6f7056c, FIFO 32
     - 200/360, 204-211
     - global route trial
     - +0.822 / 0
     - -1.37 / -11.4
     - not run
     - 19,831 (9,932)
     - not run
     - 374,037, 26.5%
     - `03 Placed base`_
   * - 07
     - RTL of commit e901e63, FIFO 48
     - 200/360, 204-211
     - global route trial
     - -0.235 / -0.493
     - -2.089 / -34.1
     - not run
     - 23,498 (11,831)
     - not run
     - 436,994, 30.9%
     - `03 Placed base`_
   * - 08
     - RTL of commit e901e63, FIFO 48, scan outputs gated with scan_mode
     - 200/360, 204-211
     - global route trial
     - +0.048 / 0
     - -1.466 / -20.0
     - not run
     - 25,706 (12,655)
     - not run
     - 435,515, 30.8%
     - `04 Scan output gate`_
   * - 09
     - RTL of commit a4cf205 (E path shortened), FIFO 48
     - 200/360, 204-211
     - global route trial
     - +0.581 / 0
     - -2.508 / -33.8
     - not run
     - 22,488
     - not run
     - 432,788, 30.6%
     - `05 E path`_
   * - 10
     - RTL of commit b2a606d, FIFO 48
     - 200/381, 255
     - global route (tree with non-default rules), stopped
     - +0.287 / 0
     - -1.23 / not recorded, before repair, rules removed
     - not run
     - 812 with the rules removed, 1,196 at a 280 um channel
     - not run
     - not recorded
     - `06 Channel for routing`_
   * - 11
     - RTL of commit a45f788 (contract port without reset)
     - 200/381, 255
     - global route
     - +0.408 / 0
     - not recorded
     - not run
     - 6,186 (2,757)
     - not run
     - not recorded
     - `06 Channel for routing`_
   * - 12
     - RTL of commit a45f788
     - 200/762, 329
     - detailed route trial, stopped after two passes
     - +0.347 / 0
     - -0.397 / not recorded before repair, -0.221 / -0.81 after
     - +0.023 after repair
     - 0
     - 44,501 after the first pass, 32,547 after the second
     - 467,806, 20.1%
     - `06 Channel for routing`_, `07 Clock tree`_
   * - 13
     - RTL of commit a45f788
     - 200/762, 329
     - GDS and a whole sign-off run
     - -0.211 / not recorded, after the tree (placement estimate)
     - -0.349 / -6.5 after repair; extracted (sign-off, ss): -0.984 / -32.0
     - extracted (sign-off): -0.064 at ff, -0.079 at tt
     - 0 in both passes
     - 0 after 17 passes of the router; sign-off drc: 0
     - 530,391, 22.8%
     - `08 Routed base`_, `09 Sign-off of the routed base`_
   * - 14
     - working tree of 10:46 (registered correction candidate, 1.5 ns slew limit)
     - 60/60, 177-184, central court, die 3,666.66 x 1,058.08
     - global route trial, no tree
     - -0.177 / -0.302
     - -9.20 / -1,479.5 before repair
     - not run
     - 15,720 (13,639 over the SRAMs)
     - not run
     - 349,988, 29.0%
     - `10 Outline at the die bound`_
   * - 15
     - as run 14
     - 200/247, 177-184, unit fences, die as run 14
     - global route trial, no tree
     - -6.00 / -1,287.9
     - -29.33 / -7,451.9 before repair
     - not run
     - 124,773
     - not run
     - 401,366, 33.8%
     - `10 Outline at the die bound`_
   * - 16
     - RTL of commit 1e4b825 (registered correction candidate), synthesis without recoding
     - 200/762, 329
     - detailed route clean; the ECO stage stopped in detailed routing (DRT-1231); sign-off of the
       routed database before the ECO
     - +0.568 / 0
     - -1.151 before repair, -0.065 / -0.065 after; extracted (sign-off, ss): -0.697 / -45.3
     - extracted (sign-off): -0.058 at ff, -0.052 at tt
     - 0 in both passes
     - 0 after 18 passes of the router; sign-off drc: 0
     - 440,087 after global routing
     - `11 Slew limit and cell area`_, `13 Extraction and the flow's timing`_, `14 Routed base after the closure changes`_

The pictures runs/layout.png and runs/congestion.png are generated by ``make picture`` from the
final and global-route databases of run 13.

The logs of runs 01 to 05 were overwritten by later runs. Their figures are the ones written down
when each run ended.

01 First placement
------------------

The first full RTL placed at a WNS of -4.42 ns (TNS -537.8 ns), after +0.91 ns at synthesis with
no wires. The worst paths started at the slot count and phase registers of the slot timer and ended
in the scheduler's stage registers (``u_eligibility.shifted[*]``), about 60 gate levels deep. Each
bit of the slot count drove about 75 loads.

- Cause: the scheduler compared and subtracted full 24-bit times against the slot count in one
  stage, and the area-mapped adders came out as ripple chains.
- Fix: the scheduler registers the slot and the charge slot for its stage 3 (``s2_slot``,
  ``s2_charge_slot``), forms every sum of contract and slot terms beside the forwarding and the
  compare rather than behind them, and works on distances in whole slots in stage 3.
- Result: synthesis slack +4.30 ns, and the next placement (run 02) at +0.761 ns.

The outline of run 01 (87 to 94 um of channel) placed at 55.7% but global routing did not converge
in 8 minutes, so the channel had to grow (record 02).

02 Channel height
-----------------

The nine macros fix the length of the block and, in two rows, most of its height. What is left is
the channel between the rows, where the scheduler, the wheel control, the departure unit and the
queue logic sit. Runs 02 to 05 looked for the channel height that global routing accepts.

.. list-table::
   :header-rows: 1

   * - run
     - channel (um)
     - utilization
     - overflow (met1)
     - WNS at global route (ns)
   * - 02
     - 108-115
     - 43.8%
     - 123,645 (61,843)
     - -2.53
   * - 03
     - 204-211
     - 30.6%
     - 21,418 (10,071)
     - -2.11
   * - 04
     - 155-162, density 0.45, routability-driven placement
     - not recorded
     - 102,866 (65,806)
     - -3.04
   * - 05
     - 204-211, ends 200/360 um
     - 26.3%
     - 26,194 (12,909)
     - -2.63

- At 108 um the channel overflowed along its whole length and the router detoured over the SRAMs,
  where met1 to met4 are obstructed (their LEF blocks met1, met2 and met4 over the whole macro).
- At 204 um the overflow is local, in the middle of the scheduler channel (x 1,000 to 2,000 um,
  beside contract 1 and state B, contract 2 and the wheel), where the scheduler's logic gathers.
- A 40% partial blockage over that spot stalled detailed placement for over 10 minutes and was
  stopped. A target density of 0.45 with routability-driven placement (run 04) made overflow and
  wire length worse (5.3 m).
- We keep the 204 um channel. Widening it took the outline under 3.5:1, so the west and east ends
  grew to 200 and 360 um. The plan's 4,000 x 1,000 um core with a 135 um channel would also place
  at about 26%, with more overflow.

So the channel's routing, not the cell area, sets the outline. The 43% (base) and 46% (final)
utilization targets cannot be met with the nine macros in two rows at this cell count without
overflow in the channel. The outline stays open until RTL freeze (design review, finding R17).

03 Placed base
--------------

Runs 06 and 07 place the RTL as it stands, first at the FIFO depth of 32 and then at 48, the
depth that comes nearest the planned 33,000 cells (29,665 standard cells and 259,300 um2 at
synthesis, with 6,632 flops and 264 clock gates). The outline is that of record 02: a core of
3,759.58 x 1,071.68 um (3.51:1), die 3,779.82 x 1,088.00 um.

Run 07, from the place stage's log::

    worst slack max -0.235
    tns max -0.493
    Total          1074113        399507           37.19%            15 / 12 / 23498
    worst slack max -2.089
    tns max -34.115

and from the floorplan check::

    PASS outline: core 3759.58 x 1071.68 um, aspect 3.51:1 with the long edges north and south
    PASS utilization: 57795 cells of 436994 um2 over 1412178 um2 placeable (core less macros, halos and hard blockages): 30.9%, limit 46.0%
    PASS scan_flops: 6632 scan flops, 0 plain flops
    PASS chains: 8 chains hold 6632 of 6632 scan flops

- The placed slack (-0.235 ns) is within the 5% of the period that this stage allows (-0.67 ns).
- The worst path runs from the egress shadow's retire pointer (``u_departure.retire_pointer``)
  through the choice of the correction operation to the contract memories' address pins, 13.07 ns
  with three long-wire buffers at the end. The correction candidate should be registered one cycle
  earlier in the RTL. It is the next RTL change.
- The timing-driven placer reported a delta area of +30.98% (GPL-1013), and repair added about
  8,300 buffers in run 06, most of them for the design-wide 0.5 ns transition limit that stands in
  for the SRAM pins' 0.04 ns limit.
- At global-route parasitics the slack falls to -2.09 ns and the overflow (23,498, half of it on
  met1) sits in the middle of the scheduler channel. Neither is judged at this stage, and both are
  the first work of the routing stage.
- Not measured: hold (no clock tree), DRC (no routing), the E path against its 80% share of the
  period (record the stage-2 to stage-3 paths of ``u_eligibility`` once the tree is built).

04 Scan output gate
-------------------

The four-state reset check failed on the placed netlist of run 07::

    FAIL scan_out       unknown after reset
    6 passed, 1 failed

Each chain ends on a data flop that the reset does not clear (``u_eligibility.push_read[54]`` on
one, ``u_reg_crossing.mgmt_addr[11]`` on another), and stitching had connected that flop straight
to the port, where the RTL ties ``scan_out`` low.

- Fix: the stitching now puts an and2 with ``scan_mode`` between the last flop of each chain and its
  port (instances ``scan_out_N_gate``), so ``scan_out`` is low in functional use, as in the RTL,
  and carries the chain in test mode. The floorplan check follows the chain through that gate.
- Result (run 08): the reset check gives 7 passed, 0 failed, and the scan flush still shifts
  through all eight chains (8 passed, 0 failed, chains of 936 to 937 flops on ``core_clk`` and 78
  on ``mgmt_clk``). The eight gates moved the placement: placed WNS +0.048 ns, and at global-route
  parasitics -1.466 ns (TNS -20.0 ns) with 25,706 overflowed edges, within the spread of runs 06
  and 07.

05 E path
---------

The plan keeps the scheduler's E path (the stage-2 and stage-3 arithmetic from the registered state
and contract words to the wheel slot) at or under 80% of the period after placement, so that the
final revision's catch-up fits in the five-cycle loop. We measure it as the worst setup slack into
the stage-3 registers ``u_eligibility.s3_*`` and from them into the wheel push target, with
OpenSTA on the placed database (placement parasitics, ss_100C_1v60). 80% of 13.333 ns leaves
2.27 ns of slack after the 0.4 ns uncertainty. In run 08 the slack into ``s3_*`` was +1.48 ns
(86%), from the registered contract word through a chain of adders.

- Cause: stage 2 added the contract terms and the slot terms one after another behind the
  registered words, and a forwarding select of all 48 TAT bits stood ahead of the adders.
- Fix: stage 1 registers the slot terms, so each limit in stage 2 is one sum of at most four
  operands. A forwarded TAT clears the memory word's TAT bits in stage 1 and is ORed in, and the
  choice between the distance from TAT and from the charge slot moves to the start of stage 3.
  The change adds 64 flops (30,455 cells at synthesis).

.. list-table::
   :header-rows: 1

   * - endpoint, worst setup slack (ns)
     - run 08
     - run 09
   * - ``u_eligibility.s3_*``
     - +1.48
     - +2.52
   * - from ``s3_*`` to any register
     - +1.80
     - +2.51
   * - ``u_timing_wheel.*``
     - +3.64
     - +3.87
   * - block, placed
     - +0.048
     - +0.581

The E path now takes 78% of the period. The stage-2 paths into the scheduler's write timeline
(TAT' and the correction) have about +2.0 ns (85%), half of it in wire buffers from the state
memories' read-data registers, and they are the next to shorten. At global-route parasitics the
block is at -2.51 ns (TNS -33.8 ns): that figure moves by about 1 ns between runs with the same
floorplan and is the first work of the routing stage. All twelve bench runs pass, mutants 30 of 30
and 19 of 20, the scan flush shifts through 8 of 8 chains and the reset check gives 7 of 7.

06 Channel for routing
----------------------

Run 09's global-route trial overflowed by 22,488 edges. We read the congestion report by place and
kind before changing anything:

- 12,080 of the overflow sat in tiles of zero capacity, that is routes that the router had pushed
  over the SRAMs (met1 to met4 are blocked there), and 9,564 in the channel itself.
- In the channel nearly all of it was horizontal (9,368 of 9,564), between x = 1,000 and 1,750 um,
  and spread evenly over the channel's height: the horizontal tracks of met1 and met3 across the
  middle of the scheduler station were too few, not a local pile of pins.
- Most of the nets there were unnamed logic and buffers, with the contract and state words of the
  eligibility engine among them.

Trials from the same grid database, each judged at global route:

.. list-table::
   :header-rows: 1

   * - trial
     - overflow (in tiles of zero capacity)
     - WNS at global route (ns)
   * - run 09: density 0.60, adjustments 0.45/0.35/0.1/0.1
     - 22,488 (12,080)
     - -2.51
   * - target density 0.45
     - 25,455 (13,033)
     - -2.98
   * - density 0.60, one site of padding each side
     - 25,562 (13,196)
     - -3.03
   * - density 0.45 and padding
     - 26,190
     - -3.74
   * - run 09's placement, adjustments 0.25/0.25/0.05/0.05
     - 6,382 (3,084)
     - -2.15

Spreading the cells made the wire longer and the overflow larger, which confirmed that the
channel's height, not the cells' density, is short. Lower adjustments leave pin access to the
detailed router and cut the overflow to a quarter, still in the same place.

- Run 10 (RTL of commit b2a606d) grew the channel to 255 um and, to keep 3.5:1, the east end.
  Global routing never finished: FastRoute restarted its 30 extra iterations each time it dropped
  the tree builder's non-default rule from a clock net (GRT-0273). The tree is now built with
  ``-apply_ndr none``. With the rules removed, the same database overflowed by 812 edges at 255 um
  and 1,196 at 280 um (WNS -1.23 and -0.81 ns before repair), again horizontal, at x = 1,500 um.
- Run 11 (RTL of commit a45f788, channel 255 um, adjustments 0.25/0.25/0/0.05) overflowed by 6,186
  edges, 4,817 of them over the SRAMs. The placement of a slightly changed netlist moves the
  overflow by thousands of edges at this height, so 255 um has no margin.
- Run 12 takes the channel to 320 um (324 um between the rows), with the core at 4,161.16 x
  1,188.64 um (3.50:1). The utilization falls to about 20%, further below the 43% target
  (finding R17).

07 Clock tree
-------------

The specification asks for a trunk along the channel, a skew within 0.7 ns over the registers and
SRAM clock pins, and port registers within 0.5 ns of the mean arrival. The project's own script
(scripts/clock_skew.tcl, ``make clock-check``) measures all three at the slow and fast corners, and
fails on a copy of the tree with eight delay cells ahead of the queue SRAM's clock pin.

- The stock tree left the port's buf_4 driving about 1.4 mm of wire to the root: 1.68 ns of slew
  at ``clkbuf_0_core_clk/A`` and 5.4 ns of insertion delay. The tree stage now builds a trunk of
  clkbuf_16, one every 300 um on the line from the port to the tree's roots, each root with a
  buffer of its own at the trunk's end. ``repair_clock_nets`` with a 300 um limit was tried first:
  it buffered 58 nets of the tree as well as the root and left the flops spread over 0.88 ns.
- The tree builder gives macros a tree of their own. Each SRAM clock pin instead gets a clkbuf_8
  at the pin, fed from the net that feeds the leaf buffer of the nearest flop, so it sits at the
  leaves' level.
- Below the trunk, the flops were still spread over 1.2 to 1.3 ns at the slow corner (0.5 to
  0.6 ns at the fast one), mostly from a few heavily loaded upper-level nets.
  ``-distance_between_buffers 100`` made it worse (8.4 to 10.6 ns of latency, 2.2 ns of spread).
  The stage now delays early leaf nets with clkbuf_4 stages, 0.25 ns each, until every sink lies
  within 0.5 ns of the latest (flow/clock_balance.tcl).
- The balancing first used the tree builder's met4 wire and the check the platform's met3 wire,
  which put 1 ns between the two. Both now use met3, the horizontal layer that carries most of the
  tree in this outline.

08 Routed base
--------------

Run 13 takes the RTL of commit a45f788 through every stage to GDS in the outline of record 06. The
placement, tree and global-route databases were made by the stages as committed, the global route
with the same settings from a copy of the stage script, and their stamps match the stage inputs.

Global routing had no overflow in either pass (before and after repair), with met1 to met4 at
23%, 18%, 19% and 3% of their tracks. Adjustments of 0.5 and 0.35 on met1 and met2 overflowed by
164 edges on met3 and gave -2.82 ns of setup and -1.84 ns of hold before repair, and 0.4 and 0.3
routed without overflow but the repair had not finished after 20 minutes, so the stage keeps 0.25.
The repair at global route took setup from -0.684 ns to -0.349 ns (TNS -6.5 ns) and left hold at
+0.024 ns, with some slew misses on nets that antenna diodes joined after the repair.

Detailed routing ran 17 passes in 68 minutes on 8 threads and ended with no violation::

    violations after each pass: 44181 27400 26153 6609 2288 1121 738 531 450 358 186 64 39 28 28 28 0
    Total wire length = 2565120 um.
    Total number of vias = 348679.

A first trial with the earlier tree (run 12) showed where the first passes' 44,000 violations come
from: 22,000 shorts on met1, where global routing had put 40% of the wire. They cleared from the
fourth pass on.

The clock check on the routed database, with the platform's extraction rules, fails at the slow
corner, where the placement estimate of the same tree had passed (0.685 ns)::

    FAIL skew_slow: 0.986 ns (limit 0.7), earliest 6.089 at u_ingress.count[0]$_DFF_PN0_/CLK, latest 7.075 at u_departure.shadow_count[3]$_DFFE_PN0P_/CLK
    PASS port_slow: mean arrival 6.522 ns, worst port register -0.433 ns at u_ingress.count[0]$_DFF_PN0_/CLK (limit 0.5)
    PASS skew_fast: 0.396 ns (limit 0.7), earliest 2.457 at u_ingress.count[0]$_DFF_PN0_/CLK, latest 2.853 at u_state_a.u_macro/clk0
    PASS port_fast: mean arrival 2.604 ns, worst port register +0.148 ns at u_departure.accept_pointer[5]$_DFFE_PN0P_/CLK (limit 0.5)

The balancing of the tree stage works on estimated wires, and the routed clock wires of the east
end (the ingress FIFO) came out shorter than estimated and those of the departure unit longer. The
next step is the same balancing on the extracted tree as an ECO on the routed database
(flow/eco.tcl holds the repair part of such a round, and has not been run yet).

09 Sign-off of the routed base
------------------------------

``signoff run signoff/shaper.toml`` ran whole on run 13's netlist, database and GDS, in both modes
at ss, tt and ff with sign-off's own extraction. Every check that the pending list had held open
for lack of a layout now passes, except those below:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, coverage, mutants, gatesim, equiv, structure, crossings
     - pass (coverage 99.7% of lines and 98.6% of branches, mutants 30 of 30 and 19 of 20, the bench
       on the final netlist from three random starts and all ones)
   * - placement, macros, grid, routing, parasitics, corners, power, ir, drc, lvs
     - pass (routing: no marker from the router's checker, no open or short; drc: no violation
       from the kit's KLayout deck, density not checked; ir: 0.70% at 84.0 mW, an estimate)
   * - sdc, constrained, exceptions
     - pass
   * - slack
     - setup -0.984 ns at ss (68 of 14,056 endpoints), hold -0.064 ns at ff and -0.079 ns at tt
   * - electrical
     - 567 pins over 0.5 ns of slew at ss (worst 0.84 ns), two SRAM read-data pins over 27.56 fF
   * - antenna
     - 170 nets over the rule (worst ratio 681 on met3)
   * - clocks
     - 49 clock pins over 150 ps of slew at tt (worst 229 ps)
   * - rtl
     - 339 of 6,732 registers and 53 SRAM inputs differ from the RTL over random cycles

- The setup misses all end on the contract memories' address pins, from the egress shadow's retire
  pointer through the choice of the correction operation (the path that runs 07 to 09 already
  named). OpenROAD's own extraction gives +2.18 ns on the same database: its rules are far more
  optimistic than sign-off's, so the repair on the routed wires must read sign-off's parasitics.
- The hold misses are scan data inputs, fed straight from a neighbouring flop's output.
- Most slew misses lie on nets where antenna diodes were added after the repair at global route,
  and the antenna misses come from detailed routing, which the flow does not follow with a repair.
- The rtl check's differences are not understood yet. The bench passes on the same netlist, and the
  equivalence of the final netlist to the synthesized one holds, so the difference lies between
  the RTL and synthesis, or in states that the bench never reaches.

Each miss is a row of signoff/pending with its figure. The run took 37 minutes with
8 jobs, 20 of them in the DRC deck. The verdict was SIGNOFF FAIL, only because the earlier
pending rows had nothing left under them. Repeated with the pending list brought to these misses
and with ``--record``, which wrote runs/signoff.csv, it ends::

    SIGNOFF OPEN shaper (not signed off): 24 passed; open: rtl, antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

10 Outline at the die bound
---------------------------

The locked limits now bound the die at 3,900,000 um2, from the cell area of run 13 at 43%
utilization. Runs 14 and 15 try two floorplans of a new kind in a core of 3,646.42 x 1,041.76 um
(3.50:1, die 3,879,620 um2, a channel of 177 to 184 um), with the 1.5 ns transition limit of record
11 already in place. Run 14 gathers the free length of both rows into one court between contract 1
and contract 2 (west and east ends of 60 um, contract 1 turned so that its port-0 pins face the
court). Run 15 keeps the plan's rows and fences each unit's cells next to its memories during global
placement (four regions: west end, scheduler, queue station, east end). The plan's arrangement in the
same core is the reference. Each was judged at the first global-route pass after placement, with
ideal clocks and before repair, so the slacks are estimates. The pictures are
runs/attempt_court_congestion.png and runs/attempt_fence_congestion.png.

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - overflow (routes over the SRAMs)
     - wire (m)
     - WNS / TNS at global route (ns)
     - utilization
   * - reference
     - plan's two rows
     - 10,536 (8,896)
     - 3.92
     - -3.17 / -321.8
     - 29.0%
   * - 14
     - central court
     - 15,720 (13,639)
     - 4.09
     - -9.20 / -1,479.5
     - 29.0%
   * - 15
     - unit fences
     - 124,773
     - 6.22
     - -29.33 / -7,451.9
     - 33.8%

- The court drew the logic into itself, and the channel on either side could not carry the buses in
  (about 2,000 horizontal overflows at x 750 to 1,500 and 2,000 to 2,500 um), so the router went over
  contract 1, state B, contract 2, the queue, the wheel and link lo.
- The fences parted units that exchange signals in every slot. The wire grew by 59% and the whole
  scheduler channel and the west end saturated. The global placer also counts every hard blockage
  of the core against each fence's free area, which forced the scheduler fence to a density of 0.97.
- The reference overflows where runs 02 to 11 did, in the horizontal tracks of the scheduler
  station at x 1,000 to 1,500 um, and then over the SRAMs.

Neither attempt comes nearer the targets than the reference, so the outline of run 13 stands and
finding R17 stays open. With the 1.5 ns limit the placed cells take about 345,000 to 350,000 um2,
so even the 3.88 mm2 die gives 29%, and 43% would need a die of about 3.5 mm2 with a channel that
global routing cannot carry. Routing failed at 3.88 mm2 (a 177 um channel) and succeeded at 5.04
mm2 (329 um). No run tried the sizes between. Together with runs 02 to 13 these attempts took about
four hours of machine time.

11 Slew limit and cell area
---------------------------

Run 13 held every net to 0.5 ns of transition, the SRAM view's default, because the view limits its
address and mask pins to 0.04 ns and no cell meets that. At the slow corner most nets of the cells
exceed 0.5 ns without help, so placement's repair resized 10,351 cells and inserted 9,294 buffers,
and timing-driven placement reported +34% of cell area (GPL-1013). The SRAM pins are the only ones
that need the tight limit.

- Fix: the run-time copy of the SRAM view raises the 0.04 ns limit to 0.5 ns instead of dropping it,
  so the flow's repair holds the nets into the SRAMs to 0.5 ns, and the SDC's design-wide limit is
  the cells' own 1.5 ns at the slow corner. Sign-off holds the listed SRAM pins to the SDC's limit
  (signoff/shaper.toml, ``timing.macro_pin``).
- Result, on the same floorplan (run 16 against a rerun of run 13's stages on its own RTL):

.. list-table::
   :header-rows: 1

   * - figure
     - run 13's stages
     - run 16
   * - buffers inserted by placement's repair
     - 9,294
     - 3,248
   * - cells resized by placement's repair
     - 10,351
     - 1,100
   * - timing-driven delta area (GPL-1013)
     - +34.1%
     - +5.9%
   * - standard-cell area after placement (um2)
     - 467,020
     - 364,885
   * - standard-cell area after global routing (um2)
     - 530,381
     - 440,087

The saving costs the E path its margin at placement, where the flow repairs no setup: the weak
drivers that the tight limit used to upsize stay on the ripple adders of stage 2 (record 14).

12 Comparison with the RTL
--------------------------

Sign-off's rtl check on run 13 found the next states of 339 of 6,732 registers and 53 SRAM inputs
unlike the RTL's, and four registers with no partner, while the bench passed on the same netlist
and the netlist matched the synthesized one. Synthesis log of the same RTL::

    Found FSM state register shaper.u_regs.table_op
    found reset state: 2'01 (guessed from mux tree)

- Cause: Yosys recoded the 2-bit ``u_regs.table_op`` one-hot into three flops that kept the old
  name, so the check paired bits that now meant other things, and it merged the ``table_select``
  register into a decode ROM (``_44403_`` to ``_44405_``, the registers without a partner). In a
  lockstep simulation of the RTL against the netlist no register differed in value over 20,000
  random cycles, so the function was the same and only the pairing failed.
- Fix: synthesis runs with ``-nofsm -nordff`` (flow/synth/config.mk), so every register keeps its
  RTL encoding and name.
- Result, the rtl check alone on netlists of run 13's RTL (floorplan databases, not routed):

.. list-table::
   :header-rows: 1

   * - synthesis
     - rtl check
   * - as in run 13
     - fail: 339 registers, 53 SRAM inputs, 4 without a partner
   * - ``-nofsm``
     - fail: 217 registers, 53 SRAM inputs, 3 without a partner
   * - ``-nofsm -nordff``
     - pass, 7 of 7 items (one point, ``u_regs.table_select[3]``, rests on 20,000 random cycles)

The netlist grows by 28 cells. Run 16 is the first layout of it.

13 Extraction and the flow's timing
-----------------------------------

Run 13's flow reported +2.18 ns of setup on its routed database where sign-off found -0.984 ns. We
compared one path stage by stage on run 16's routed database (before its ECO), from the slot count
``u_slot_timer.slot[1]`` to the scheduler's write timeline ``u_eligibility.timeline[423]``, at
ss_100C_1v60 with the SDC, derates and propagated clocks as sign-off reads them:

.. list-table::
   :header-rows: 1

   * - parasitics
     - launch clock at the flop (ns)
     - data arrival (ns)
     - slack (ns)
     - design WNS / TNS (ns)
   * - kit's calibre max rules, cut resistances set (sign-off's)
     - 6.774
     - 18.886
     - -0.697
     - -0.697 / -45.3
   * - the same rules without cut resistances
     - not reported
     - not reported
     - not reported
     - -0.691 / -44.5
   * - platform's rcx_patterns.rules (run 13's flow)
     - 6.658
     - 18.674
     - -0.575
     - -0.668 / -25.2
   * - placement estimate (platform's layer RC)
     - 6.429
     - 16.740
     - +1.486
     - +0.580 / 0
   * - platform rules extracted in the timing session, no SPEF read
     - not reported
     - not reported
     - +5.409
     - +2.596 / 0

- Cause: the extraction rules account for only 0.12 ns on this path and 0.03 ns of WNS. Run 13's
  +2.18 ns came from its report, which ran ``extract_parasitics`` in the timing session and never
  read the result back, so the timer saw no wire parasitics at all. The same mistake on run 16's
  database reads +2.596 ns.
- Fix: flow/extract.tcl extracts each corner with the kit's calibre rules and the cut resistances
  that sign-off uses, writes SPEF in a session of its own (extraction also rewrites the router's
  wires, which stopped a later detailed route with DRT-1010 on a small routed block), and the ECO
  and the clock check read the three files by corner. The ECO's first report on run 16 gives
  -0.697 ns, the figure of sign-off's rules in a session of its own.
- The placement estimate is 2.2 ns optimistic on this path, mostly in the data wires across the
  scheduler channel (2.1 ns of arrival). The global-route stage repairs with a 0.2 ns margin, which
  does not cover that, so the ECO on extracted wires carries the setup repair.

14 Routed base after the closure changes
----------------------------------------

Run 16 takes commit a2b862d from a clean checkout through every stage with ``make gds``: the
registered correction candidate, synthesis without recoding, the 1.5 ns slew limit, three corners in
every stage and the ECO stage on extracted wires. The outline is run 13's.

.. list-table::
   :header-rows: 1

   * - stage
     - run 13
     - run 16
   * - synthesis
     - 29,702 cells
     - 29,825 cells
   * - placement (estimate, ideal clocks)
     - +0.347 ns
     - +0.568 ns, 364,885 um2 of cells
   * - tree, after repair (estimate)
     - -0.211 ns
     - -0.132 / +0.080 ns (setup / hold)
   * - global route, after repair (estimate)
     - -0.349 / +0.024 ns, overflow 0
     - -0.065 / +0.052 ns, overflow 0, 440,087 um2 of cells
   * - detailed route
     - 17 passes, 68 min at 8 threads
     - 18 passes, 130 min at 8 threads beside other runs, 0 violations, 2.45 m of wire
   * - sign-off of the routed wires before the ECO (ss, tt, ff)
     - setup -0.984 ns, hold -0.064 ns (ff)
     - setup -0.697 ns (147 endpoints, TNS -45.3 ns), hold -0.058 ns (ff, 49 endpoints)

The setup misses of run 13 on the contract addresses are gone. The worst path now runs from the
slot count (``u_slot_timer.slot[1]``) to the scheduler's write timeline, and the hold misses are
scan data inputs again (``u_departure.corr_slot[5]``). Before the ECO, sign-off also finds 230 pins
over the 1.5 ns slew limit at ss (worst 1.83 ns), 34 over their load limit and 123 nets over the
antenna rule (worst ratio 1,417 on met3), all on the routed wires that the flow had not yet
repaired.

The ECO stage did not finish. Its tries, each from the same routed database:

- The clock balancing numbered its buffers from 1, so ``dbNet_create`` met a name of the tree
  stage's and returned NULL. The stage now numbers on from the highest one.
- With every cell unlocked for the legalization, 1,551 nets had to be routed again, and the router
  stopped in its second pass: no access point on the reset pin of ``u_regs.g_counter[2].value[4]``
  (DRT-1231). Only new and resized cells move now, which leaves 745 nets, but the router stops on
  the same pin.
- Three more tries did not remove it: new cells kept one site clear of their neighbours (same
  stop), the reset nets held as routed (same stop), and the registers also held at their size
  (repair_design then stopped with RSZ-3006 on ``table_state_b[13]``). The last two were edits of
  a scratch copy and are not in the flow. A probe of the legalized database shows the flop unmoved
  and none of its nets changed, with their wires in place. So the router stops while it rips up
  and reroutes the unchanged reset net ``net11671`` near an ECO change, and finds no access point
  for that pin in the access points that the database kept from the first routing. The next try is
  to let the router compute pin access afresh, or to keep it from ripping up unchanged nets.

Before it stopped, the repair round took setup from -0.697 to +0.008 ns and hold from -0.058 to
+0.051 ns on the extracted wires (resized 92 cells, inserted 12 buffers and 105 hold buffers,
balanced 13 early leaves and upsized 86 clock drivers; 55 drivers over 140 ps at tt were already at
their largest size).

Since the ECO stage did not finish, the routed database was filled and streamed as the final stage
does (``flow/final.tcl`` and the GDS commands of flow/pnr.mk, run by hand in a folder of their own),
and ``signoff run`` judged it with a scratch copy of signoff/shaper.toml that points ``[files]`` at
it. The project's own checks ran on its netlist and database by their scripts. The figures of
runs/signoff.csv are still run 13's, since this run was not the flow's own.

.. list-table::
   :header-rows: 1

   * - check
     - run 13
     - run 16 before its ECO
   * - lock, design, size, structure, equiv, bench, crossings, coverage, mutants, gatesim
     - pass
     - pass (mutants 30 of 30 and 20 of 20)
   * - rtl
     - 339 registers and 53 SRAM inputs differ
     - pass
   * - clocks (clock-pin slew at tt, port registers)
     - 49 pins over 150 ps
     - pass
   * - slack
     - setup -0.984 ns, hold -0.079 ns (tt)
     - setup -0.697 ns, hold -0.058 ns (ff)
   * - electrical
     - 567 pins over 0.5 ns of slew, 2 over their load
     - 230 pins over 1.5 ns of slew, 34 over their load
   * - antenna
     - 170 nets
     - 123 nets
   * - placement, macros, grid, routing, power, ir, corners, parasitics, sdc, constrained, exceptions, lvs
     - pass
     - pass
   * - drc
     - pass
     - pass (0 violations)
   * - the project's clock check (skew at ss / tt / ff)
     - 0.986 / not measured / 0.396 ns
     - 0.842 / 0.456 / 0.286 ns, port registers within 0.451 ns
   * - scan flush, four-state reset check (final netlist)
     - 8 of 8, 7 of 7
     - 8 of 8 (chains of 952 to 953 flops and 78), 7 of 7

The clock check's skew fell with the drivers that the tree stage upsized and balanced at tt, and the
flow's report of the routed wires before the ECO (-0.697 ns of setup, -0.058 ns of hold) equals
sign-off's to the picosecond. What is left is the ECO stage's own detailed routing.

15 Final revision in the base's outline
---------------------------------------

The final revision runs the base's layout stages on the patched netlist (33,205 cells at
synthesis) in build/final/pnr, with the base's floorplan script, so its outline, pins, macros and
grid are the base's. Two runs have not reached detailed routing. Run 17 is of commit 8a32668 and
run 18 of commit f6cbc25, both with 4 threads up to global routing.

.. list-table::
   :header-rows: 1

   * - run
     - placement density
     - E path after placement (into / from stage 3)
     - tree, after repair (setup / hold, ns)
     - global route
     - stopped at
   * - 17
     - 0.60 (the base's)
     - 84% / 79%
     - +0.158 / +0.076
     - 181 overflows in the first pass (168 on met3), in the channel above ``u_state_b``'s pins
       (x 1,539 to 1,573 um, y 469 to 621 um); the antenna repair put in 468 jumpers and 3,203
       diodes and rerouted 12,147 nets
     - GRT-0232 (congestion too high) in that reroute, after 75 minutes
   * - 18
     - 0.45
     - 92% / 86%
     - -0.093 / +0.081
     - no overflow (20.3% of the resources); setup -2.005 ns before repair, -1.282 ns after the
       slew repair (100 buffers), +0.131 ns after the setup repair; hold +0.032 ns
     - DPL-0036: the legalization after repair could not place 8 of the slew repair's long-wire
       buffers (``wire16074`` to ``wire16146``) within 500 sites and 100 rows

The catch-up logic adds about 3,400 cells to the scheduler beside the state memories, and at the
base's density the placer packs them at the mouth of ``u_state_b``'s pins. Spreading the cells
removed the overflow but lengthened the channel nets, so the slew repair placed buffers where no
free row lies within the legalizer's reach. The stage scripts are the base's and are shared, and a
change to them would rebuild the base from the same stage. The next run adds a soft placement
blockage over the pin mouths of the state memories, or moves the long-wire buffers before the
legalization, in a stage hook that only the final revision sets.

16 ECO routing of run 16
------------------------

The ECO stage is now two stages. ``9_eco_repair`` (flow/eco_repair.tcl) extracts the routed wires,
repairs clock leaves, slew, load, setup and hold on them, legalizes only the new and resized cells,
takes out the wires of every net whose pins changed and saves its database. ``9_eco``
(flow/eco.tcl) routes and reports. The repair is the one of record 14: 745 nets to route again,
+0.008 ns of setup and +0.051 ns of hold on sign-off's parasitics before routing. The route stage
was tried three ways, each from the same repair database.

.. list-table::
   :header-rows: 1

   * - commit
     - routing
     - result
   * - 8a32668
     - detailed routing of the 745 nets with the global-route stage's guides; on DRT-1231 the wires
       of every net on the named cell are taken out and the routing runs again
     - stopped twice on a reset pin without an access point (``u_regs.g_counter[2].value[4]`` in
       pass 1, ``u_free_list.count[0]`` in pass 4), each time routed on after the retry; then held
       at 4,900 to 4,650 violations from pass 5 to pass 14 (2,384 met1 shorts, 707 on met2 and 616
       on met3, 477 met1 spacing), stopped by hand
   * - 94f3877
     - as before, after a global route of the 745 nets among the existing wires (67 overflows),
       so that the new cells' nets have guides
     - the same stop in pass 1 and the same retry, then held at 4,740 violations from pass 4,
       stopped by hand
   * - f6cbc25
     - every signal wire taken out; global route of all nets and its antenna repair with the
       global-route stage's settings; detailed routing of the whole block
     - global route without overflow (17.1% of the resources), 319 jumpers and 1,269 diodes;
       detailed routing from 53,231 violations to none in 22 passes (2 h 50 min on 8 threads, beside
       a second run for an hour). 105 nets then broke the antenna rule. The stage's antenna round put
       in 211 diodes, and its detailed routing began at 12,359 violations and held at 5,425 after
       three passes, so the run was stopped by hand before it wrote its database
   * - 4bbdea4
     - as f6cbc25, with the global-route antenna repair at a 50% margin and no antenna round
       after detailed routing
     - global route without overflow (17.1%); 529 jumpers and 6,007 diodes in five rounds (3,548 in
       the first); detailed routing from 54,055 violations to none, one met1 short between
       ``_04477_`` and ``_04478_`` held from pass 30 to pass 41; 4 h 02 min on 8 threads beside the
       final revision's run. On sign-off's parasitics: setup -1.526 ns (TNS -17.5 ns), hold
       +0.054 ns, 804 pins over a slew or load limit, 102 nets over the antenna rule

Every detailed routing that kept routed wires held near 5,000 violations, mostly met1 shorts: the
745 changed nets with or without fresh guides, and the 211 diodes after a clean routing of the
whole block in the same session. From empty, the same router converged each time (run 16 and the
third try). This points to violations that the router finds in its own wires once they are read
back from the database, since sign-off's DRC found none on run 16's routed database, but the cause
is not found. The ECO's timing therefore rests on new routes of every net, and diodes go in only
before detailed routing.

The last try routed, and left the block worse than the routed database before the ECO (-0.697 ns,
264 slew and load misses). Its worst path ends in ``wire14298`` (``clkbuf_1``), which drives
``u_contract0.u_macro/addr0[8]`` and eleven diodes at 2.82 ns of slew (2.08 ns of delay); the
worst slew is 5.19 ns at ``u_state_a.u_macro/addr1[6]``. The repair round had sized these drivers
for nets without diodes, and the diodes of the new global route at a 50% margin (6,007, against
1,269 at 30%) went in after it, with no repair behind them. The final stage therefore fills the
routed database (``PNR_FINAL_INPUT = 9_droute``), and the ECO stays a target, run by ``make eco``,
until it improves on it. Its next form repairs slew and load after its antenna repair, with the
diodes in place, before detailed routing.

17 Final revision routed in the base's outline
----------------------------------------------

Run 19 is of commit b869d62: the final revision's stages run through flow/stage_hook.tcl, which
moves every movable cell that overlaps an SRAM or a hard blockage, or sticks out of the core, to the
nearest place beside it before each ``detailed_placement`` and ``repair_timing``. Run 18 had stopped
on eight long-wire buffers over an SRAM; a first version of the hook ran only before
``detailed_placement`` and the hold repair, which legalizes by itself, then stopped on seven slew
repair buffers in the 2.3 um strip between the north SRAMs and the core's top edge
(``wire16141`` to ``wire16146`` at y 1,196.8 um), outside every row and 154 rows from the channel.
The hook as committed moved them 421.6 um into the channel. The base's stages run their scripts
directly, so their hashes did not change.

.. list-table::
   :header-rows: 1

   * - stage
     - run 19 (final revision, density 0.45, 4 threads, 8 for detailed routing)
   * - placement
     - hook moved 523 cells (slew repair buffers and logic that the global placer left over SRAMs);
       E path 92% into stage 3 (0.639 ns of slack) and 86% from it
   * - tree, after repair (estimate)
     - -0.093 / +0.081 ns (setup / hold)
   * - global route, first pass
     - no overflow (20.3% of the resources); antenna repair at a 30% margin put in 840 jumpers and
       5,502 diodes; then -1.623 / -0.677 ns
   * - repair on global routes
     - slew repair 104 buffers; setup +0.203 ns; hold repair of 591 endpoints to +0.100 ns with 4
       delay buffers and 5 resized cells
   * - global route, second pass
     - no overflow (21.0%); antenna repair put in 525 jumpers and 1,962 diodes after the timing repair,
       and up to 66 diodes on one net over both rounds; then setup -3.677 ns (TNS -219.0 ns), hold +0.045 ns, and about
       300 pins over their slew limit (worst ``u_contract1.u_macro/din0[15]``, 3.43 ns)
   * - detailed route
     - 0 violations after 12 passes, 1 h 40 min on 8 threads beside the base's ECO; 3.01 m of wire
   * - final stage
     - taken from detailed routing (``PNR_FINAL_INPUT=9_droute``): the ECO round of the base (repair
       on extracted wires and a new routing of every net, about three hours) did not fit in the
       session

The worst setup path after the second pass runs from ``u_slot_timer.clear_count[9]`` through three
of the hold repair's delay cells (4.4 ns between them) into ``u_parity_report.error_index``: the
hold repair put its delay on a net that also feeds setup-critical logic, and the second antenna
round loaded the channel nets with diodes after the repair had seen them. The base's same stage
ended at -0.065 ns with its second round of 1,233 diodes, so the final revision's spread placement
is what lengthens the nets that the diodes load. The project's own checks on the final database:
scan flush 8 of 8 (seven chains of 1,004 flops on ``core_clk`` and 78 on ``mgmt_clk``), reset
check 7 of 7, floorplan and scan check 106 passed with utilization listed (16.8% against 46%), IR
feed points held, views 59 of 59, each bad-input test rejected; the clock check failed: 1.360 ns of
skew at ss (0.808 ns at tt, 0.497 ns at ff) against 0.7 ns, from 5.660 ns at
``u_ingress.g_entry[40].entry[15]`` to 7.020 ns at ``u_state_a.u_macro/clk0``, and one port register
0.700 ns after the mean at ss against 0.5 ns. The base's ECO stage balances the extracted tree's
leaves; the final revision has not had that stage.

18 Sign-off of both revisions by make
-------------------------------------

``make signoff`` is now ``make signoff-base`` and ``make signoff-final``, each the revision's GDS,
its own checks into build/own-checks-REVISION.txt and its whole sign-off run with ``--record``.
``make signoff-base`` ran at commit 3a5dbf2 in a checkout whose stage databases up to detailed
routing had run 16's inputs (each stage reported "inputs unchanged"); the final stage filled
and streamed run 16's routed database. Its run, from the command's log::

    OPEN  antenna      0 of 1 items passed, 406 s
    OPEN  electrical   15 of 19 items passed, 644 s
    OPEN  slack        40 of 45 items passed, 644 s
    PASS  clocks       16 of 16 items passed, 926 s
    PASS  ir           2 of 2 items passed, 981 s
    PASS  rtl          7 of 7 items passed, 1037 s
    PASS  lvs          11 of 11 items passed, 1097 s
    PASS  drc          3 of 3 items passed, 2066 s
    OPEN  goals        2 of 3 items passed, 0 s
    own checks, base: 11 passed, 1 failed
    SIGNOFF OPEN shaper (not signed off): 25 passed; open: antenna, slack, electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

The own check that fails is the clock check (0.842 ns of skew at ss against 0.7 ns). The figures
equal those of the scratch sign-off of run 16 in record 14, as the database is the same.

The final revision's run 19 was signed off by ``signoff run signoff/shaper_final.toml --record`` at
commit 903a04e, after its own checks (``make own-checks-final PNR_FINAL_INPUT=9_droute``, 11
passed, the clock check failed)::

    PASS  frozen       5 of 5 items passed, 337 s
    FAIL  electrical   9 of 19 items passed, 1180 s
    FAIL  slack        44 of 45 items passed, 1181 s
    FAIL  antenna      0 of 1 items passed, 1194 s
    FAIL  clocks       13 of 16 items passed, 1620 s
    PASS  lvs          11 of 11 items passed, 1719 s
    SIGNOFF FAIL shaper_final (not signed off): 25 passed; failed: antenna, slack, clocks, electrical, goals; not applicable: rebuilt, levels, faults, record

Its misses were then listed in signoff/pending with their figures, and the run was repeated at
commit fa9a160 with the final revision's pending rows that commit 75ba5d5 holds, and gave the same
figures (the [frozen] check again against run 16's routed database as
filled by hand for record 14)::

    PASS  frozen       5 of 5 items passed, 299 s
    OPEN  clocks       13 of 16 items passed, 2188 s
    SIGNOFF OPEN shaper_final (not signed off): 25 passed; open: antenna, slack, clocks, electrical, goals; not applicable: rebuilt, levels, faults, record

runs/signoff.csv holds the figures of ``make signoff-base`` (rows ``shaper``) and of the final
revision's second run (rows ``shaper_final``).
