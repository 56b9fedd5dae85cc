# Savaii-SHP shaper

`shaper` is the per-flow dual-rate cell shaper of a carrier Ethernet access switch. It schedules
every cell bound for the 10 Gb/s uplink: 512 flows, each with a sustained and a peak bucket in
theoretical-arrival-time form, 1,024 cell handles and a 512-slot timing wheel, with one arrival and
one departure in every slot of five `core_clk` cycles (75 MHz, 15 M cells/s each way). The per-flow
and per-handle tables live in nine SRAM macros. The block is implemented flat in sky130hd, RTL to
GDS, in two revisions that share one outline and pin order: the base, and the final revision with
constant-rate catch-up.

![Routed base revision](runs/layout.png)

The picture is the routed base revision (run 13 in [runs/](runs/runs.rst)): contract 0..2 and the
queue in the north row, state A, state B, the wheel and the two link memories in the south row, the
scheduler and queue logic in the channel between them. [runs/congestion.png](runs/congestion.png)
is the global router's usage map of the same run.

## Targets and results

Figures are from run 13 of the base revision (RTL of commit a45f788, layout stages of commit 879a4a7,
unchanged through commit ad5abf3)
and its whole sign-off run, unless a row says otherwise. Timing at ss_100C_1v60 rests partly on the SRAMs' typical-only views, so every slack
that crosses an SRAM arc is an estimate.

| target (the specification's) | result | run |
|---|---|---|
| 75 MHz at ss, 1.60 V, 100 C, 0.4 ns setup uncertainty, 5% OCV | extracted, sign-off: WNS -0.984 ns, 68 of 14,056 endpoints, TNS -32.0 ns, from the egress shadow's retire pointer to contract 1's address (not met); after global routing -0.349 ns | run 13 |
| hold at the fast corner, 50 ps uncertainty | extracted, sign-off: -0.064 ns at ff and -0.079 ns at tt on 12 and 2 scan data inputs (not met) | run 13 |
| one departure and one arrival per slot (15.0 per us each) | 15.0 and 15.0 per us | signoff bench, workload run |
| about 33,000 cells (FIFO depth 16..48) | 29,702 standard cells at FIFO depth 48, 258,300 um2 | synthesis of commit a45f788 |
| 46% utilization (final), about 43% (base), outline about 4:1 | 22.8% in a 4,161.16 x 1,188.64 um core (3.50:1): not met, see below | run 13, after global routing |
| core clock skew within 0.7 ns, port registers within 0.5 ns of the mean | routed and extracted: 0.986 ns at ss (not met), 0.396 ns at ff; port registers within 0.433 ns of the mean; the tree stage's estimate was 0.685 ns | run 13, `make clock-check` |
| static IR drop within 3% per rail, 3 mW per SRAM | 0.70% (12.6 mV) at 84.0 mW on the workload run, fed at the 38 met5 strap ends of each rail (estimate: the SRAMs' power is their Liberty's and the 3 mW each) | signoff ir, run 13 |
| signals on met1 to met4, power on met4 with met5 straps | held by the floorplan check; routing check, DRC and LVS pass with no violation | signoff routing, drc, lvs, run 13 |
| pins: buffer manager north, uplink egress south, register port, scan and clocks west, none east | held by the floorplan check | run 13 |
| testbench on RTL | 12 of 12 runs pass | signoff bench, run 13 |
| mutants (85% of 30, 70% of 20 in control logic) | 30 of 30 and 19 of 20 caught | signoff mutants, run 13 |
| coverage, 90% of lines and branches | 99.7% of lines, 98.6% of branches, in CI | signoff coverage, run 13 |
| gate-level runs | all 12 runs pass on the synthesized and the final netlist, from three random starts and from all ones | signoff gatesim, run 13 |
| E path at most 80% of the period after placement | 78% (+2.52 ns of slack into the scheduler's stage 3) | run 09, before the contract port change, not measured again |
| scan: full scan, chains by location, flushed on the final netlist | 8 chains of 948 to 950 flops on core_clk and 78 on mgmt_clk; the flush passes on the final netlist of run 13, and fails on two broken copies | `make scan-flush` |
| no control output unknown after reset (four-state simulation) | 7 of 7 outputs known on the final netlist of run 13, and the check fails on a copy without the core reset | `make reset-xcheck` |

## Status

RTL freeze: the RTL of commit a45f788 is frozen for the base revision. The outline at freeze is a
die of 4,181.40 x 1,204.96 um with a core of 4,161.16 x 1,188.64 um (3.50:1), at 22.8%
utilization on the routed base (the floorplan check, run 13). Later RTL changes need a reason from a
report, a review or a failing test.

Closed:
- The specification, interface notes, integration notes and design review table, R1 to R23 (doc/).
- The reference model and its cases (model/, tests/cases/).
- The full RTL and its self-checking testbench. `signoff run --only
  lock,design,bench,mutants,coverage` passes and runs in CI.
- Synthesis, floorplan, power grid, scan replacement and stitching, placement, clock tree, global
  and detailed routing, fill and GDS, each a stage that reruns when the content of its inputs
  changes, with the project's floorplan and scan check, scan flush, four-state reset check and
  clock check.

Open:
- Utilization and outline (design review, finding R17). Global routing of the scheduler channel
  needed a 329 um channel, so the routed base sits at 22.8% in a 3.50:1 core against the 43%
  target. The outline is fixed at freeze with the target unmet.
- Timing on the extracted layout (run 13): setup -0.984 ns at ss on 68 endpoints, from the egress
  shadow's retire pointer to contract 1's address, and hold -0.064 ns at ff on 12 scan data
  inputs. OpenROAD's own extraction shows +2.18 ns of setup on the same database, so the repair on
  the routed wires must read the sign-off parasitics. flow/eco.tcl holds that round; its first
  try, on OpenROAD's extraction, stopped in incremental global routing and is not part of the flow.
- Clock skew: 0.986 ns at ss on the routed tree against 0.7 ns (0.396 ns at ff), and 49 clock pins
  over the 150 ps slew limit at tt.
- Electrical: 567 pins over the 0.5 ns slew limit at ss and two of contract 1's read-data pins
  over their load limit. Antennas: 170 nets over the rule on the routed wires, since the flow
  repairs antennas at global route only.
- The rtl check finds 339 of 6,732 registers and 53 SRAM inputs whose next states differ from the
  RTL over random cycles. The bench passes on the same netlist, and the cause is not found yet.
- The final revision (catch-up) is not implemented yet; its flag bit and registers are reserved.
- One mutant survives: a correction operation that also reads the contract memories. It only adds
  reads whose data nothing uses, so no test at the ports can see it.
- A parked-list burst of about 30 consecutive four-flow lists could fill the list queue and delay
  those flows by 512 slots (never early). No bench run builds such a burst (plan, parked lists).
- The limit file's cell count (66,000) is twice the specification's planned 33,000 cells. It is
  listed in signoff/pending as locked_cells.
- Every open item of the whole sign-off run stands in signoff/pending with its figure.

Nothing here is signed off: no run has given SIGNOFF PASS. The whole sign-off run of run 13, repeated
with the pending list brought to it and with --record (runs/signoff.csv), ends in SIGNOFF OPEN: 24
checks pass, and rtl, antenna, slack, clocks and electrical are open, each a row of signoff/pending
with its figure.

## Building and testing

Tools the project needs, all on the `chip` machine: `signoff` (the sign-off command; only its
SIGNOFF PASS counts), OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang,
KLayout, Verilator, Icarus Verilog, ImageMagick (`convert`, for the pictures), Python 3 with pytest,
and the sky130A PDK with its SRAM macros ($PDK_ROOT). `build/` holds every generated file and may be
a link to a cache folder. Every layout stage runs at a fixed thread count (4, and 8 for detailed
routing), so that runs repeat.

| command | what it does |
|---|---|
| `make ci` | the CI run: model cases, `signoff run --only lock,design,bench,mutants,coverage`, synthesis, floorplan to placement, `signoff run --early` on the placed database, the floorplan and scan check and its bad-input test |
| `make synth` | ORFS synthesis into build/synth/ |
| `make place`, `cts`, `groute`, `droute`, `final`, `gds` | the layout stages into build/pnr/, each with its database |
| `make floorplan-check` | the floorplan and scan check on the placed database |
| `make clock-check` | the clock skew and port register check on the final (else the tree's) database |
| `make scan-flush reset-xcheck` | the scan shift simulation through every chain and the four-state reset check |
| `make picture` | runs/layout.png and runs/congestion.png |
| `make signoff` | every stage to GDS from a clean checkout, the project's own checks on the final netlist and database, each with its bad-input test, and the whole sign-off run |

The test command that CI calls is `bash .ci/run`, which runs `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; the top is rtl/shaper.sv |
| tb/ | the testbench, its register master, SRAM simulation models and the scan and reset benches |
| model/, tests/cases/ | the slot-level reference model and the cases it runs |
| constraints/ | the SDC of each mode |
| flow/ | ORFS synthesis settings and the project's OpenROAD stages |
| scripts/ | the floorplan and scan check, the clock check, the scan flush, the reset check, the pictures and the IR feed points |
| signoff/ | the sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the table of runs, run records, report excerpts and the pictures |
