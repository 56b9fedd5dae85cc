# Savaii-SHP shaper

`shaper` is the per-flow dual-rate cell shaper of a carrier Ethernet access switch. It schedules
every cell bound for the 10 Gb/s uplink: 512 flows, each with a sustained and a peak bucket in
theoretical-arrival-time form, 1,024 cell handles and a 512-slot timing wheel, with one arrival and
one departure in every slot of five `core_clk` cycles (75 MHz, 15 M cells/s each way). The per-flow
and per-handle tables live in nine SRAM macros. The block is implemented flat in sky130hd, RTL to
GDS, in two revisions that share one outline and pin order: the base, and the final revision with
constant-rate catch-up.

![Routed base revision](runs/layout.png)

The picture is the routed base revision that `make signoff-base` signs off: run 16's layout after
its fourth ECO round (`make picture` on `9_eco4`, runs, record 21; [runs/](runs/runs.rst)):
contract 0..2 and the queue in the north row, state A, state B, the wheel and the two link memories
in the south row, the scheduler and queue logic in the channel between them.
[runs/congestion.png](runs/congestion.png) is the global router's usage map of run 16's global-route
stage.

## Targets and results

Base figures are from the sign-off run (`signoff run signoff/shaper.toml --record`) and the own
checks (`make own-checks-base`) of the base's fourth ECO round (`9_eco4`), rebuilt by make's stages
from an empty build/ on a new machine (runs, record 22): run 16's routed database after four repair
rounds on its extracted wires, a clock stage and a diode stage, each routing only what it changed
among the kept wires. Every stage of that rebuild gave the figures of records 14 to 21 again, and
the sign-off and own checks were run on its result at commit d5b2cb4. The own checks
rebuilt the hand-off views from it; the figures of the integration notes are still run 16's,
before the rounds.
Timing at ss_100C_1v60 rests partly on the SRAMs' typical-only views, so every slack that crosses an
SRAM arc is an estimate.

| target (the specification's) | base | run |
|---|---|---|
| 75 MHz at ss, 1.60 V, 100 C, 0.4 ns setup uncertainty, 5% OCV | met: WNS +0.046 ns (first ECO round: -0.606 ns; run 16: -0.697 ns) | signoff slack, fourth ECO round of run 16 |
| hold at every corner, 50 ps uncertainty | met: +0.046 ns at ff, +0.085 ns at tt, +0.262 ns at ss (run 16: -0.058 ns at ff) | signoff slack, fourth ECO round of run 16 |
| one departure and one arrival per slot (15.0 per us each) | 15.0 and 15.0 per us | signoff bench, workload run |
| about 33,000 cells (FIFO depth 16..48) | 29,816 standard cells at FIFO depth 48 | signoff size, run 16 |
| 46% utilization (final), about 43% (base), outline about 4:1 | 15.7% at placement in a 4,161.16 x 1,188.64 um core (3.50:1), die 5,038,420 um2 against the goal of 3,900,000 um2: not met (runs 14 and 15, finding R17) | floorplan check and signoff goals, run 16 |
| core clock skew within 0.7 ns, port registers within 0.5 ns of the mean | 1.056 ns at ss (not met; first ECO round 0.827 ns), 0.546 ns at tt, 0.334 ns at ff; port registers up to 0.529 ns from the mean at ss (not met, 39 of 1,126 in sign-off; first ECO round 0.461 ns), 0.283 ns at tt | `make clock-check` and signoff clocks, fourth ECO round of run 16 |
| clock-pin slew at tt within 150 ps | met on every register clock pin (worst 137.5 ps) | signoff clocks, fourth ECO round of run 16 |
| static IR drop within 3% per rail, 3 mW per SRAM | 0.660% (11.9 mV) at 79.2 mW on the workload run, fed at the 40 met5 strap ends of each rail (estimate: the SRAMs' power is their Liberty's and the 3 mW each) | signoff ir, fourth ECO round of run 16 |
| signals on met1 to met4, power on met4 with met5 straps | held by the floorplan check; DRC, routing check and LVS pass | signoff, fourth ECO round of run 16 |
| slew, load and antennas on the routed wires | no pin over a slew limit; one over its load at ss (`u_contract2.u_macro/dout0[9]`, 28.3 fF against 27.56 fF); 24 nets over the antenna rule (not met; first ECO round: 6, 2 and 136; run 16: 230, 34 and 123) | signoff, fourth ECO round of run 16 |
| pins: buffer manager north, uplink egress south, register port, scan and clocks west, none east | held by the floorplan check | run 16 |
| testbench on RTL | 12 of 12 runs pass | signoff bench |
| mutants (85% of 30, 70% of 20 in control logic) | 30 of 30 and 20 of 20 caught | signoff mutants |
| coverage, 90% of lines and branches | 99.7% of lines, 98.6% of branches | signoff coverage |
| gate-level runs | all 12 runs pass on the synthesized and the routed netlist, from three random starts and from all ones | signoff gatesim, fourth ECO round of run 16 |
| netlist against the RTL | the rtl check passes | signoff rtl, fourth ECO round of run 16 |
| E path at most 80% of the period after placement | 88% into the scheduler's stage 3 (1.195 ns of slack) and 80% from it (not met) | run 16 |
| scan: full scan, chains by location, flushed on the final netlist | 8 chains of 952 to 953 flops on core_clk and 78 on mgmt_clk; the flush passes | `make scan-flush`, fourth ECO round of run 16 |
| no control output unknown after reset (four-state simulation) | 7 of 7 outputs known | `make reset-xcheck`, fourth ECO round of run 16 |
| hand-off views | GDS, LEF, Liberty at ss, tt and ff, netlists with and without supplies, SPEF per corner, SDC per mode and pin file build; 59 of 59 checks | `make views`, fourth ECO round of run 16 |

## Status

Nothing is signed off: no run has given SIGNOFF PASS. The base's sign-off of its fourth ECO round,
rebuilt from an empty build/ (runs, record 22, at commit d5b2cb4), ends in SIGNOFF OPEN: 25 checks
pass, setup is met (+0.046 ns at ss) and hold at every corner (+0.046 ns at ff), and the four that
fail are all listed in signoff/pending with their figures: antenna (24 nets), electrical (one SRAM
output 0.7 fF over its load at ss), clocks (39 port registers up to 0.529 ns from the mean at ss,
against 0.5 ns) and the die area goal. Every figure equals that of the same round in the earlier
checkout (record 21). The project's own checks pass 11 of 12 on the base; the clock check fails at ss (skew
1.056 ns, port registers 0.529 ns), listed with the project's other misses (utilization and the E
path). The final revision is routed in the base's outline and pins (run 19 and four ECO rounds)
and its sign-off is open (section "Final revision").

RTL freeze: the base's RTL was frozen at commit a45f788. Two changes followed, each for a reason
from a report: the registered correction candidate (run 13's setup misses) and synthesis without
state machine recoding and ROM merging (run 13's rtl check). The outline is unchanged: a die of
4,181.40 x 1,204.96 um with a core of 4,161.16 x 1,188.64 um (3.50:1).

Closed since run 13:
- The rtl check's misses, at their cause in synthesis (record 12).
- The flow times and repairs on sign-off's corners and extraction (record 13). Its report of each
  routed database equals sign-off's slack.
- The design-wide slew limit is the cells' own; only the SRAM address and mask pins keep 0.5 ns,
  which took 90,000 um2 of cells out of the routed base (record 11).
- The IR feed points are generated from the grid and checked (`make power-sources-check`), and the
  floorplan check holds utilization to its target and lists the miss.
- The parked-list burst is built by the bench (509 slots of delay at worst, never early) and the
  last surviving mutant is caught (30 of 30 and 20 of 20).
- The hand-off views build from each revision's routed database and are checked, with a bad-input
  test: 59 of 59 on each.
- The integration notes give what the chip top needs to place the block.
- Routing an ECO's changed nets among the kept wires converges on both revisions, once each attempt
  starts in a fresh process from the repair's database (record 20).
- Setup and hold on the base: met at every corner after its fourth ECO round (+0.046 ns of setup
  at ss, +0.046 ns of hold at ff; record 21). The repair's placement estimates of new and changed
  nets ran 20 to 43% below the extracted wire capacitance; the fourth round's repair scales them
  (flow/eco_repair_rc.tcl), and its slack held through routing (+0.034 ns in the repair, +0.046 ns
  extracted).
- Diodes after routing: the diode stage (flow/eco_diodes.tcl) routes along the repair's guides and
  routes again any net that a retry after DRT-1231 left open (record 21).

Open:
- Antennas: 24 nets on the base and 15 on the final revision (flow check) after the diode stage
  and one more repair round; the diode stage took the base from 139 to 20 and the final revision
  from 238 to 2 before that round.
- The final revision's setup: -0.547 ns after its fourth round (flow extraction), where the
  calibrated repair had reached -0.002 ns; its second round had reached -0.293 ns (record 21).
- Utilization and outline (design review, finding R17): 15.7% at placement in run 13's outline, and
  the die is 29% over its goal. Two new floorplans at the die bound overflowed at global route
  (runs 14 and 15), so the outline stands.
- Clock skew at ss: 1.056 ns against 0.7 ns on the base (0.827 ns after its first round), with
  port registers up to 0.529 ns from the mean against 0.5 ns; the clock stage and the later hold
  repairs moved arrivals, and no stage balances them after.
- The E path takes 88% of the period after placement against 80%: the 1.5 ns slew limit leaves weak
  drivers on the stage-2 adders, and placement repairs no setup. The final revision's tolerance
  select lies on the same path (92% into stage 3 and 86% from it at its density of 0.45).
- A parked list that finds the list queue full waits one more turn of the wheel, up to 576 slots
  past the starvation bound (509 measured), never early.
- The base's figures come from make's stages run from an empty build/ (record 22: 3 h 30 min from
  synthesis to the streamed fourth round, with the final revision's stages beside it), followed by
  `make own-checks-base` and the sign-off run by hand, not from one unattended `make signoff`: the
  first `make signoff-base` ran beside another make on the same folder and was stopped (record 22).
- The fifth ECO round (flow/eco_repair_edits.tcl: clock delay cells ahead of early port registers,
  buffers at SRAM read data pins near their load limit, clock driver copies split along both sides,
  then a second diode stage; `make eco5 diodes2`) is written and was tested in scratch sessions on
  this rebuild's tree and global-route databases. Run with the scripts of commit dce7c07, its repairs gave +0.014 ns on the base (41 port
  registers delayed, 14 SRAM pins buffered) and +0.068 ns on the final revision, whose port
  registers spread both ways (476 more than 0.40 ns early at some corner, 61 late, which a delay
  cell cannot mend). Routed and extracted by the flow (not signed off): the base at +0.002 ns of setup, hold
  +0.047 ns, no pin over a limit, 21 antenna nets, and port registers within 0.355 ns of the mean
  at ss in the clock check (from 0.529 ns); the final revision at -0.020 ns of setup (from -0.547
  ns) but -0.049 ns of hold, 1 pin, 20 antenna nets. The second diode stage had not finished, and
  the final stage of both revisions still fills the fourth round (record 22).
- Every open item stands in signoff/pending with its figure.

## Final revision

![Routed final revision](runs/final_layout.png)

The catch-up is specified (plan, section "Final revision"; interface notes, section "Catch-up"),
modelled (14 model cases), reviewed (design review, R24 to R30) and written as patches in eco/:
`make final-sources` applies the RTL patch and the testbench patch to a copy in build/final/src.
Its layout runs the base's stage scripts on the final netlist (`make final-droute` and so on) with
the base's floorplan script, at a placement density of 0.45, through flow/stage_hook.tcl, which
moves cells off the SRAMs and into the core before each legalization (record 17). Run 19 (commit
b869d62) routed it in the base's outline. Its first ECO round (`make final-eco`, record 20)
repaired on run 19's extracted wires and routed the changed nets among run 19's kept wires, and
the final stage filled that database for the sign-off below. Three more rounds followed (record
21): the second took its setup to -0.293 ns; a clock stage copied 62 slow leaf drivers beside
their sinks (register clock pins over 150 ps at tt from 583 to 45); a diode stage took its antenna
nets from 238 to 2; the fourth round's repair, on calibrated estimates, left setup at -0.547 ns,
hold +0.051 ns, 8 pins over a limit and 15 antenna nets (flow extraction). Its final stage now
fills that fourth round's database, whose sign-off had not finished when the machine was replaced;
the table below is still the first round's. The rebuild from an empty build/ (record 22, scripts of commit d5b2cb4) gave the
final revision's figures of records 17 to 21 again through its fourth round (-0.547 ns, 8 pins, 15
antenna nets in the flow's extraction); it was not signed off again. The picture above is the first round's database (`make
final-picture` at commit 85ea5c8). [runs/final_congestion.png](runs/final_congestion.png) is the usage map of run 19's
global-route stage. Its sign-off (`signoff run signoff/shaper_final.toml --record` at commit
c26d843, the figures below, with the own checks of `make own-checks-final`) ends in SIGNOFF OPEN:
open are slack, electrical, antenna, clocks and the die area goal, each listed in signoff/pending.

| target (the specification's) | final revision | run |
|---|---|---|
| about 36,000 cells at synthesis | 33,196 standard cells | signoff size, commit c26d843 |
| testbench, mutants, coverage | every bench run passes (16 of 16 items, the base's runs and the catch-up runs); 30 of 30 and 20 of 20 mutants; 99.7% of lines, 98.7% of branches | signoff, commit c26d843 |
| the base's outline, pins, pin order and met5 grid | [frozen] 5 of 5 against the base's filled routed database (run 16) | signoff frozen, commit c26d843 |
| 75 MHz at ss | WNS -0.904 ns, 49 of 14,852 endpoints, TNS -15.71 ns, from the slot timer's clear count to the parity report's error index through four hold buffers of the global-route stage (not met; run 19 before the ECO: -4.349 ns) | signoff slack, first ECO round of run 19 |
| hold at every corner | met (+0.057 ns at ff, +0.114 ns at tt) | signoff slack, first ECO round of run 19 |
| slew, load, antennas | 16 slew and 4 load misses at ss, 220 antenna nets (not met; run 19: 605, 60 and 198) | signoff, first ECO round of run 19 |
| clock skew, port registers, clock-pin slew | sign-off: 1.347 ns of skew at ss, 48 of 1,126 port registers over 0.5 ns from the mean at ss (worst 0.796 ns), 576 clock pins over 150 ps at tt (worst 216 ps) (not met); clock check: 1.349 ns at ss and 0.799 ns at tt (not met), 0.493 ns at ff, port registers up to 0.693 ns from the mean at ss (not met) | signoff clocks and `make clock-check`, first ECO round of run 19 |
| 46% utilization in the base's outline | 16.8% (not met, finding R17) | floorplan check, run 19 |
| E path at most 80% of the period after placement | 92% into stage 3 and 86% from it (not met) | run 19 |
| DRC, LVS, rtl, gate-level runs, IR drop | pass; IR drop 0.654% (11.8 mV) at 81.2 mW on the workload run (estimate, as for the base) | signoff, first ECO round of run 19 |
| scan flush, reset check, views | 8 of 8 (seven chains of 1,004 flops and 78), 7 of 7, 59 of 59 (views rebuilt from this database); own checks 11 of 12 (the clock check fails) | own checks, first ECO round of run 19 |

The release is not done: neither revision signs off, and no commit is tagged v1.0. A catch-up
flow conforms on the line to its sustained contract with twice its tolerance (design review,
R24), which the customer must confirm.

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
| `make place`, `cts`, `groute`, `droute`, `eco-repair`, `eco-route`, `eco`, `eco2-repair`, `eco2-route`, `eco2`, `clock-round`, `eco3-repair`, `eco3-route`, `eco3`, `diodes`, `eco4-repair`, `eco4-route`, `eco4`, `eco5-repair`, `eco5-route`, `eco5`, `diodes2`, `final`, `gds` | the layout stages into build/pnr/, each with its database; a stage runs again only when the content of its inputs changes; the ECO rounds repair on the extracted wires of the database before them and route what they changed among the kept wires, the clock stage copies or moves slow clock drivers, the diode stage puts in diodes after routing, the fourth round repairs on calibrated wire estimates, and the fifth first delays early port registers' clocks, buffers SRAM read data pins near their load limit and copies clock drivers still over their slew limit, and is followed by a second diode stage; the final stage of both revisions fills the fourth round's database (`PNR_FINAL_INPUT=9_eco4`) |
| `make views`, `views-check-bad` | the hand-off views of the base from its routed database into build/pnr/views/, with their check and its bad-input test |
| `make floorplan-check` | the floorplan and scan check on the placed database |
| `make power-sources-check`, `power-sources-update` | the IR feed points of signoff/shaper.toml against the grid database, and their rewrite |
| `make clock-check` | the clock skew and port register check on the final (else the tree's) database |
| `make scan-flush reset-xcheck` | the scan shift simulation through every chain and the four-state reset check |
| `make picture`, `final-picture` | runs/layout.png and runs/congestion.png, and the final revision's runs/final_layout.png and runs/final_congestion.png |
| `make signoff` | both revisions to GDS from a clean checkout, the project's own checks (scan flush, reset check, clock check, floorplan and scan check, IR feed points, views), each with its bad-input test, on each revision's final netlist and database, and the whole sign-off run of each with `--record`; `make signoff-base` and `signoff-final` do one revision, `make own-checks-base` and `own-checks-final` only its own checks |
| `make final-sources`, `final-synth`, `final-place` ... `final-eco`, `final-eco2`, `final-eco3`, `final-diodes`, `final-eco4`, `final-eco5`, `final-diodes2`, `final-gds`, `final-views` | the final revision's patched copy, its synthesis, its layout stages into build/final/pnr/ (run through flow/stage_hook.tcl) and its views |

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
