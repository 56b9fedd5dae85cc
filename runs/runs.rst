Runs
====

Every run below is of the base revision at full size, timed at ss_100C_1v60 with 5% OCV and
0.4 ns setup uncertainty, ideal clocks (no tree yet). Slack across SRAM arcs rests on their
typical-only views, so all slacks are estimates. Utilization is the floorplan check's: cells except
fill and decap, taps included, over the core less macros, halos and hard blockages. The global-route
trial runs on met1 to met4 after detailed placement. No run has reached the clock tree, so hold and
DRC are not measured yet.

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
