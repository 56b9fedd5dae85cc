# Savaii-SHP shaper

`shaper` is the per-flow dual-rate cell shaper of a carrier Ethernet access switch. It schedules
every cell bound for the 10 Gb/s uplink: 512 flows, each with a sustained and a peak bucket in
theoretical-arrival-time form, 1,024 cell handles and a 512-slot timing wheel, with one arrival and
one departure in every slot of five `core_clk` cycles (75 MHz, 15 M cells/s each way). The per-flow
and per-handle tables live in nine SRAM macros. The block is implemented flat in sky130hd, RTL to
GDS, in two revisions that share one outline and pin order: the base, and the final revision with
constant-rate catch-up.

![Routed base revision](runs/layout.png)

The picture is the routed base revision (run 16 in [runs/](runs/runs.rst), before its ECO):
contract 0..2 and the queue in the north row, state A, state B, the wheel and the two link memories
in the south row, the scheduler and queue logic in the channel between them.
[runs/congestion.png](runs/congestion.png) is the global router's usage map of run 13, which has
the same floorplan.

## Targets and results

Figures are from run 16 of the base revision unless a row says otherwise. Its stages up to detailed
routing were built by `make gds` from a clean checkout of commit a2b862d, and their scripts,
constraints, RTL and synthesis settings are unchanged through this landing: the later commits touch
the ECO stages, the views target, make signoff, the final revision's flow and configuration,
documents and the bench. No ECO run has finished yet (records 14 and 16), so the routed
database was filled and streamed by hand and judged by a whole `signoff run` with a scratch copy of
the configuration, and by the project's own checks run from their scripts. That run is not the
flow's own `make signoff`, and runs/signoff.csv still holds run 13's figures. Timing at
ss_100C_1v60 rests partly on the SRAMs' typical-only views, so every slack that crosses an SRAM arc
is an estimate.

| target (the specification's) | result | run |
|---|---|---|
| 75 MHz at ss, 1.60 V, 100 C, 0.4 ns setup uncertainty, 5% OCV | extracted, sign-off: WNS -0.697 ns, 147 of 14,141 endpoints, TNS -45.3 ns, from the slot count to the scheduler's write timeline (not met); the ECO's repair reached +0.008 ns on the same parasitics before its routing stopped | run 16 before its ECO |
| hold at every corner, 50 ps uncertainty | extracted, sign-off: -0.058 ns at ff and -0.052 ns at tt on 49 and 17 scan data inputs (not met); the ECO's repair reached +0.051 ns | run 16 before its ECO |
| one departure and one arrival per slot (15.0 per us each) | 15.0 and 15.0 per us | signoff bench, workload run |
| about 33,000 cells (FIFO depth 16..48) | 29,825 standard cells at FIFO depth 48 | synthesis of run 16 |
| 46% utilization (final), about 43% (base), outline about 4:1 | 15.7% at placement in a 4,161.16 x 1,188.64 um core (3.50:1), die 5,038,420 um2 against the goal of 3,900,000 um2: not met (runs 14 and 15, finding R17) | run 16 |
| core clock skew within 0.7 ns, port registers within 0.5 ns of the mean | extracted: 0.842 ns at ss (not met), 0.456 ns at tt, 0.286 ns at ff; port registers within 0.451 ns | `make clock-check` script, run 16 before its ECO |
| clock-pin slew at tt within 150 ps | met on every register clock pin (the tree stage upsizes drivers over 130 ps at tt) | signoff clocks, run 16 |
| static IR drop within 3% per rail, 3 mW per SRAM | 0.65% (11.8 mV) at 78.7 mW on the workload run, fed at the 40 met5 strap ends of each rail (estimate: the SRAMs' power is their Liberty's and the 3 mW each) | signoff ir, run 16 |
| signals on met1 to met4, power on met4 with met5 straps | held by the floorplan check; routing check and LVS pass, DRC has no violation | signoff, run 16 |
| slew, load and antennas on the routed wires | 230 pins over the 1.5 ns slew limit and 34 over their load at ss, 123 nets over the antenna rule (not met); the ECO stage repairs them but did not finish | signoff, run 16 before its ECO |
| pins: buffer manager north, uplink egress south, register port, scan and clocks west, none east | held by the floorplan check | run 16 |
| testbench on RTL | 12 of 12 runs pass | signoff bench |
| mutants (85% of 30, 70% of 20 in control logic) | 30 of 30 and 20 of 20 caught | signoff mutants |
| coverage, 90% of lines and branches | 99.7% of lines, 98.6% of branches | signoff coverage |
| gate-level runs | all 12 runs pass on the synthesized and the routed netlist, from three random starts and from all ones | signoff gatesim, run 16 |
| netlist against the RTL | the rtl check passes (it failed on run 13, record 12) | signoff rtl, run 16 |
| E path at most 80% of the period after placement | 88% into the scheduler's stage 3 (1.195 ns of slack) and 80% from it (not met) | run 16 |
| scan: full scan, chains by location, flushed on the final netlist | 8 chains of 952 to 953 flops on core_clk and 78 on mgmt_clk; the flush passes on run 16's routed netlist | scan flush script |
| no control output unknown after reset (four-state simulation) | 7 of 7 outputs known on run 16's routed netlist | reset check script |

## Status

Nothing here is signed off: no run has given SIGNOFF PASS. The whole sign-off run of run 16's routed
database before its ECO passes every check but slack, electrical, antenna and the die area goal,
which stand in signoff/pending with their figures, together with the project's own misses
(utilization, clock skew and the E path). The final revision has no layout yet.

RTL freeze: the base's RTL was frozen at commit a45f788. Two changes followed, each for a reason
from a report: the registered correction candidate (run 13's setup misses) and synthesis without
state machine recoding and ROM merging (run 13's rtl check). The outline is unchanged: a die of
4,181.40 x 1,204.96 um with a core of 4,161.16 x 1,188.64 um (3.50:1).

Closed since run 13:
- The rtl check's misses, at their cause in synthesis (record 12).
- The flow times and repairs on sign-off's corners and extraction (record 13). Its report of run
  16's routed wires equals sign-off's slack.
- The design-wide slew limit is the cells' own; only the SRAM address and mask pins keep 0.5 ns,
  which took 90,000 um2 of cells out of the routed base (record 11).
- The IR feed points are generated from the grid and checked (`make power-sources-check`), and the
  floorplan check holds utilization to its target and lists the miss.
- The parked-list burst is built by the bench (509 slots of delay at worst, never early) and the
  last surviving mutant is caught (30 of 30 and 20 of 20).
- The hand-off views build from a routed database (`make views`, `make final-views`) and are
  checked, with a bad-input test; on run 16's routed base before its ECO, 59 of 59 items pass.
- The integration notes give what the chip top needs to place the block.

Open:
- The ECO stage: its repair round reaches +0.008 ns of setup and +0.051 ns of hold on sign-off's
  parasitics, but every detailed routing on this block that keeps routed wires holds near 5,000
  violations (record 16). The stage therefore routes every net again: the whole block routed clean
  in 22 passes, and then a routing round for 211 antenna diodes held above 5,000 violations. The
  stage now puts its diodes in at global route only; that run was still routing at this landing.
  Until an ECO run lands, setup, hold, slew, load and antennas stand as the routed database before
  the ECO left them.
- Utilization and outline (design review, finding R17): 15.7% at placement in run 13's outline, and
  the die is 29% over its goal. Two new floorplans at the die bound overflowed at global route
  (runs 14 and 15), so the outline stands.
- Clock skew at ss: 0.842 ns against 0.7 ns before the ECO's balancing of the extracted tree.
- The E path takes 88% of the period after placement against 80%: the 1.5 ns slew limit leaves weak
  drivers on the stage-2 adders, and placement repairs no setup. The final revision's tolerance
  select lies on the same path (84% into stage 3 in its placement at the base's density, 92% at
  0.45).
- A parked list that finds the list queue full waits one more turn of the wheel, up to 576 slots
  past the starvation bound (509 measured), never early.
- Every open item stands in signoff/pending with its figure.

## Final revision

The catch-up is specified (plan, section "Final revision"; interface notes, section "Catch-up"),
modelled (14 model cases), reviewed (design review, R24 to R30) and written as patches in eco/:
`make final-sources` applies the RTL patch and the testbench patch to a copy in build/final/src.
On that copy (patches of commit 5c599f7, unchanged since) `signoff run signoff/shaper_final.toml
--only lock,design,bench,mutants,coverage` passes: 12 of 12 runs, mutants 30 of 30 and 20 of 20,
99.7% of lines and 98.7% of branches. Synthesis gives 33,205 cells (+11% on the base's 29,825).

| target (the specification's) | final revision | run |
|---|---|---|
| about 36,000 cells at synthesis | 33,205 standard cells | final-synth, patches of commit 5c599f7 |
| testbench, mutants, coverage | 12 of 12 runs; 30 of 30 and 20 of 20 mutants; 99.7% of lines, 98.7% of branches | signoff run --only lock,design,bench,mutants,coverage |
| E path at most 80% of the period after placement | 84% into stage 3 and 79% from it at the base's density (run 17), 92% and 86% at 0.45 (run 18): not met | runs 17 and 18 |
| 46% utilization in the base's outline, timing, layout checks | not reached: both layout runs stopped at global routing | runs 17 and 18 |

Its layout runs the base's stages on the final netlist (`make final-droute` and so on) with the
base's floorplan script, and signoff/shaper_final.toml holds the base's outline, pins, pin order
and met5 grid in its [frozen] table. Neither layout run has reached detailed routing (runs 17 and
18, record 15): at the base's placement density global routing overflowed above the state
memories' pins and stopped in its antenna repair (GRT-0232), and at 0.45 the legalization after the
slew repair could not place eight long-wire buffers (DPL-0036). The final revision's sign-off,
views and release are therefore not done. A catch-up flow conforms on the line to its sustained
contract with twice its tolerance (design review, R24), which the customer must confirm.

## Building and testing

Tools the project needs, all on the `chip` machine: `signoff` (the sign-off command; only its
SIGNOFF PASS counts), OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang,
KLayout, Verilator, Icarus Verilog, ImageMagick (`convert`, for the pictures), Python 3 with pytest,
and the sky130A PDK with its SRAM macros ($PDK_ROOT). `build/` holds every generated file and may be
a link to a cache folder. Every layout stage runs at a fixed thread count (4, and 8 for detailed
routing and the ECO), so that runs repeat.

| command | what it does |
|---|---|
| `make ci` | the CI run: model cases, `signoff run --only lock,design,bench,mutants,coverage`, synthesis, floorplan to placement, `signoff run --early` on the placed database, the floorplan and scan check and the IR feed point check, each with its bad-input test |
| `make synth` | ORFS synthesis into build/synth/ |
| `make place`, `cts`, `groute`, `droute`, `eco-repair`, `eco`, `final`, `gds` | the layout stages into build/pnr/, each with its database; a stage runs again only when the content of its inputs changes |
| `make views`, `views-check-bad` | the hand-off views of the base from its routed database into build/pnr/views/, with their check and its bad-input test |
| `make floorplan-check` | the floorplan and scan check on the placed database |
| `make power-sources-check`, `power-sources-update` | the IR feed points of signoff/shaper.toml against the grid database, and their rewrite |
| `make clock-check` | the clock skew and port register check on the final (else the tree's) database |
| `make scan-flush reset-xcheck` | the scan shift simulation through every chain and the four-state reset check |
| `make picture` | runs/layout.png and runs/congestion.png |
| `make signoff` | both revisions to GDS from a clean checkout, the project's own checks (scan flush, reset check, clock check, floorplan and scan check, IR feed points, views), each with its bad-input test, on each revision's final netlist and database, and the whole sign-off run of each with `--record` |
| `make final-sources`, `final-synth`, `final-place` ... `final-gds`, `final-views` | the final revision's patched copy, its synthesis, its layout stages into build/final/pnr/ and its views |

The test command that CI calls is `bash .ci/run`, which runs `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL of the base, one module per file; the top is rtl/shaper.sv |
| eco/ | the final revision's RTL and testbench patches |
| tb/ | the testbench, its register master, SRAM simulation models and the scan and reset benches |
| model/, tests/cases/ | the slot-level reference model and the cases it runs |
| constraints/ | the SDC of each mode |
| flow/ | ORFS synthesis settings and the project's OpenROAD stages |
| scripts/ | the floorplan and scan check, the clock check, the scan flush, the reset check, the pictures and the IR feed points |
| signoff/ | the sign-off configurations of both revisions, the specification's limits and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the table of runs, run records, report excerpts and the pictures |
