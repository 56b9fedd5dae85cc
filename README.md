# Savaii-SHP shaper

`shaper` is the per-flow dual-rate cell shaper of a carrier Ethernet access switch. It schedules
every cell bound for the 10 Gb/s uplink: 512 flows, each with a sustained and a peak bucket in
theoretical-arrival-time form, 1,024 cell handles and a 512-slot timing wheel, with one arrival and
one departure in every slot of five `core_clk` cycles (75 MHz, 15 M cells/s each way). The per-flow
and per-handle tables live in nine SRAM macros. The block is implemented flat in sky130hd, RTL to
GDS, in two revisions that share one outline and pin order: the base, and the final revision with
constant-rate catch-up.

![Routed base revision](runs/layout.png)

The picture is run 20's routed base revision of the present RTL after its ninth ECO round
(`make picture` on the final stage's database at commit 192890d; runs, record 28;
[runs/](runs/runs.rst)). The picture shows contract 0..2 and the queue in the north row, state A, state B,
the wheel and the two link memories in the south row, the scheduler and queue logic in the channel
between them. [runs/congestion.png](runs/congestion.png) is the global router's usage map of the
global-route stage.

## Targets and results

The figures below are of the present RTL (commit f03f7f7, where an idle flow's activation takes
its E from its TATs and contract as the scheduler reads them in the take slot; runs, record 26).
The base's layout is run 20 after nine ECO rounds, each routing only what it changed among the
kept wires (the first three, the fifth to eighth and the ninth, which trims the clock tree's ends;
`9_eco9`). Its figures come from its own checks (`make own-checks-base`) and its sign-off run
(`signoff run signoff/shaper.toml ... --record`) at commit 192890d, SIGNOFF OPEN with the die
area goal as the only open item (record 28); the rows of the testbench, mutants, coverage and the
E path are record 26's. Timing at ss_100C_1v60 rests partly on the SRAMs' typical-only views, so
every slack that crosses an SRAM arc is an estimate, as are power and IR drop.

| target (the specification's) | base | run |
|---|---|---|
| 75 MHz at ss, 1.60 V, 100 C, 0.4 ns setup uncertainty, 5% OCV | met: WNS +0.108 ns (estimate across SRAM arcs; the flow's extraction -0.051 ns on a path from `depart_ready`, see Open) | signoff slack, record 28 |
| hold at every corner, 50 ps uncertainty | met: +0.054 ns at ff, +0.122 ns at tt, +0.321 ns at ss | signoff slack, record 28 |
| one departure and one arrival per slot (15.0 per us each) | 15.0 and 15.0 per us | signoff bench, workload run, record 28 |
| about 33,000 cells (FIFO depth 16..48) | 28,650 standard cells at synthesis at FIFO depth 48 | signoff size, record 28 |
| 46% utilization (final), about 43% (base), outline about 4:1 | 15.5% at placement in a 4,161.16 x 1,188.64 um core (3.50:1), die 5,038,420 um2 against the goal of 3,900,000 um2: not met (runs 14 and 15, finding R17) | floorplan check and signoff goals, record 28 |
| core clock skew within 0.7 ns, port registers within 0.5 ns of the mean | met: skew 0.660 ns at ss, 0.395 ns at tt, 0.263 ns at ff; port registers within 0.240 ns of the mean at ss, 0.161 ns at tt, 0.099 ns at ff | `make clock-check` and signoff clocks, record 28 |
| clock-pin slew at tt within 150 ps | met on every register clock pin (worst 138.9 ps) | signoff clocks, record 28 |
| static IR drop within 3% per rail, 3 mW per SRAM | 0.650% (11.7 mV) on VDD and 0.634% on VSS at 78.9 mW on the workload run, fed at the 40 met5 strap ends of each rail (estimate: the SRAMs' power is their Liberty's and the 3 mW each) | signoff ir and power, record 28 |
| signals on met1 to met4, power on met4 with met5 straps | held by the floorplan check; DRC, routing check and LVS pass | signoff, record 28 |
| slew, load and antennas on the routed wires | met: no pin over a slew, load or fanout limit at any corner, no net over the antenna rule | signoff electrical and antenna, record 28 |
| pins: buffer manager north, uplink egress south, register port, scan and clocks west, none east | held by the floorplan check | floorplan check, record 28 |
| testbench on RTL | 16 of 16 items pass, with the idle flows' activation cases in the corner and stall runs | signoff bench, records 26 and 28 |
| mutants (85% of 30, 70% of 20 in control logic) | all caught (100% and 100% in control logic) | signoff mutants, records 26 and 28 |
| coverage, 90% of lines and branches | 99.7% of lines, 98.6% of branches | signoff coverage, records 26 and 28 |
| gate-level runs | 24 of 24 items pass: all runs on the synthesized and the routed netlist | signoff gatesim, record 28 |
| netlist against the RTL | the rtl check passes (7 of 7) | signoff rtl, record 28 |
| E path at most 80% of the period after placement | 84% into the scheduler's stage 3 (1.726 ns of slack) and 84% from it (not met); the activation's test into the splice 84% (1.755 ns) | run 20, record 26 |
| scan: full scan, chains by location, flushed on the final netlist | 7 chains of 949 to 950 flops on core_clk and 78 on mgmt_clk; the flush passes (8 of 8) | `make scan-flush`, record 28 |
| no control output unknown after reset (four-state simulation) | 7 of 7 outputs known | `make reset-xcheck`, record 28 |
| hand-off views | GDS, LEF, Liberty at ss, tt and ff (one corner a session), netlists with and without supplies, SPEF per corner, SDC per mode and pin file build; 59 of 59 checks | `make views`, record 28 |

## Status

Nothing is signed off: no run has given SIGNOFF PASS. On the present RTL both revisions are in
SIGNOFF OPEN with the die area goal as the only open item: the base from commit 192890d, the
final revision from commit 94719a1 against the base's present final database (record 28; its
figures equal record 27's). Own checks: 12 of 12 on the base, 11 of
12 on the final revision, whose clock check fails on skew.

The present RTL (commit f03f7f7) mends the activation of an idle flow, whose E kept in the queue
word went stale after a wait correction, a commit or a wrap of the slot count, so that a departure
slot was lost or the flow left a slot late. The testbench brings idle flows back after each of
those (the corner and stall runs); each case fails on the RTL before the mend, in both revisions
and at FIFO depth 16, and passes now. Bench, mutants and coverage pass on both revisions, and CI
builds and tests both (runs, record 26). Both revisions were laid out again from this RTL (runs 20
and 21) with the ECO rounds that closed the earlier layouts.

Base (run 20, record 28): its chain runs the rounds eco to eco3 and eco5 to eco9 (commits 6618c62
and 192890d), since each of its ECO routings took 15 to 80 minutes; its ninth round trims the
clock tree's ends and mended the one pin that the seventh round had left over its slew and load
limits. Sign-off at commit 192890d passes 28 groups: setup +0.108 ns at ss, hold +0.054 ns
(estimates across SRAM arcs), electrical, antenna, DRC, LVS, clocks, bench, gate-level runs. Its
own clock check gives 0.660 ns of skew at ss. The stages that the base's path to its final stage
no longer takes stay in the flow: its diode stage and fourth round ran in the closing run of commit
0ed356a, its tenth and eleventh rounds (a second and third clock trim) in a scratch run on a copy
of that run's `9_eco8` (record 25).

Final revision (run 21, record 27): sign-off at commit 94719a1 passes 29 groups (setup +0.016 ns,
hold +0.050 ns, frozen 5 of 5 against the base's final database of record 28). An earlier run of
it at commit 88235ad, beside the base's release run, failed the rtl check on 59 registers and 11
macro inputs; that check alone on the same inputs passed 7 of 7, and the cause was not found
(record 28). Its second to
thirteenth rounds leave out repair_timing -setup, which stopped with signal 11; its eighth and
ninth rounds upsize the slow stages of setup misses, and its tenth to thirteenth rounds mend one
slew pin, contract 1's tie nets and a register data net over the antenna rule. Its own clock check
fails on skew: 1.192 ns at ss and 0.730 ns at tt against 0.7 ns.

On the RTL before the mend (commit 0ed356a, record 25) both revisions ended in SIGNOFF OPEN with
the die area goal as the only open item (base: 28 checks pass; final revision: 29). On each, setup
and hold were met at every corner, no pin was over a slew, load or fanout limit, no net broke the
antenna rule, every port register lay within 0.5 ns of the mean clock arrival and every register
clock pin within 150 ps of slew at tt. The project's own checks passed 11 of 12 on each; the clock
check failed on skew (base 1.055 ns at ss; final revision 1.402 ns at ss and 0.867 ns at tt,
against 0.7 ns). The release runs (`signoff run ... --release`) ended in SIGNOFF FAIL on the die
area goal alone (base 29 checks pass, final revision 30).

RTL freeze: the base's RTL was frozen at commit a45f788. Two changes followed, each for a reason
from a report: the registered correction candidate (run 13's setup misses) and synthesis without
state machine recoding and ROM merging (run 13's rtl check). The outline is unchanged: a die of
4,181.40 x 1,204.96 um with a core of 4,161.16 x 1,188.64 um (3.50:1).

Closed since run 13:
- The rtl check's misses, at their cause in synthesis (record 12).
- The flow times and repairs on sign-off's corners and extraction (record 13). Its report of each
  routed database lay within 30 ps of sign-off's slack (record 23: +0.038 ns against +0.065 ns);
  on the base of record 28 it gives -0.051 ns on an input port's path against sign-off's +0.108 ns
  (see Open).
- The design-wide slew limit is the cells' own; only the SRAM address and mask pins keep 0.5 ns,
  which took 90,000 um2 of cells out of the routed base (record 11).
- The IR feed points are generated from the grid and checked (`make power-sources-check`), and the
  floorplan check holds utilization to its target and lists the miss.
- The parked-list burst is built by the bench (509 slots of delay at worst, never early) and the
  last surviving mutant is caught (30 of 30 and 20 of 20).
- The hand-off views build from each revision's routed database and are checked, with a bad-input
  test, and each Liberty view is written in a session with its own corner alone.
- The integration notes give what the chip top needs to place the block.
- Routing an ECO's changed nets among the kept wires converges on both revisions, once each attempt
  starts in a fresh process from the repair's database (record 20).
- Setup and hold on the base at every corner (record 21 on; +0.065 ns of setup at ss after the
  seventh round, record 23).
- Electrical on the base: no pin over a slew, load or fanout limit since the fifth round buffered
  the SRAM read data pins near their load limit (records 22 and 23).
- Port registers on the base: within 0.352 ns of the mean at ss (from 0.529 ns) since the fifth
  round's clock delay cells ahead of early port registers (records 22 and 23).
- Antennas on the base from 24 nets to 1: the sixth round's diodes at the pins that the antenna
  report marks and the seventh round's buffers at the pins still over the rule, in place of
  repair_antennas, which stopped with signal 11 (record 23).
- Antennas on the base to none: the eighth round routes the last tie net with its long run on met2
  and a met4 jumper at the pin (record 24).
- The closing run from an empty build/ as one unattended `make signoff` (record 25; record 24's
  base chain had stopped in the eighth round).
- The final revision's setup, slew pin and late port registers (record 25): its eighth and ninth
  rounds give a setup miss on a hold delay cell a faster one, the launch of a setup miss an earlier
  clock, a slew-missing net a buffer at its driver, and each late port register its clock from one
  or two tree levels higher (a leaf moved up, or a clock tap beside the register); sign-off then
  passes slack (+0.077 ns), electrical and clocks. The own port-register list counts the scan ports,
  as sign-off does (1,126 registers).
- The base's layout of the present RTL (record 28): its ninth round mended the last pin over a
  slew and load limit and trimmed the skew at ss from 0.705 ns to 0.660 ns; SIGNOFF OPEN on the die
  area goal alone, own checks 12 of 12.

Open:
- CI took 1,386 s (23 minutes) in its run on commit f6c9e18, over its 20-minute aim: the final
  revision's bench models take 12 minutes or more each to compile.
- Utilization and outline (design review, finding R17): 15.5% at placement on the base (run 20,
  record 28) in run 13's outline, and the die is 29% over its goal. Two new floorplans at the die bound overflowed at global route
  (runs 14 and 15), so the outline stands.
- Clock skew of the final revision (run 21, record 27): 1.192 ns at ss and 0.730 ns at tt against
  0.7 ns (0.461 ns at ff); its latest sink is contract 0's SRAM clock pin, which no round moves, and
  its chain has no clock trim round. The spread grows with the 6 to 7 ns insertion delay of the
  trunk along the channel. The base meets the skew since its ninth round (0.660 ns at ss, record
  28).
- The flow's report of the base's last round (record 28) gives -0.051 ns on the path from
  `depart_ready` to the clock gate of `u_egress.g_entry[15]`, whose input delay it launches at
  6.678 ns, the late clock arrival at the reference register that the SDC's `at_mean_arrival`
  chose in the flow's session; sign-off's session chose another reference register, and its worst
  setup on that database is +0.108 ns elsewhere. The two launches were not compared further.
- One sign-off run of the final revision (commit 88235ad, beside the base's release run) failed its
  rtl check, which passed alone on the same netlist and sources and in the next whole run (record
  28). The cause was not found, so sign-off runs are best made one at a time.
- The E path takes 84% of the period after placement on the base and 90% on the final revision
  against 80% (record 26; 88% and 92% in runs 16 and 19): the 1.5 ns slew limit leaves weak
  drivers on the stage-2 adders, and placement repairs no setup. The final revision's tolerance
  select lies on the same path.
- A parked list that finds the list queue full waits one more turn of the wheel, up to 576 slots
  past the starvation bound (509 measured), never early.
- OpenROAD's repair_timing -setup stopped with signal 11 on the final revision's fifth-round
  database in every move (record 23), and on its second-round database of the present RTL in a pin
  swap (record 26), so its second to thirteenth rounds repair setup only by their own edits (launch clocks one level
  up, faster delay cells, upsizing, record 27).
- Every open item stands in signoff/pending with its figure.

## Final revision

![Routed final revision](runs/final_layout.png)

The catch-up is specified (plan, section "Final revision"; interface notes, section "Catch-up"),
modelled (14 model cases), reviewed (design review, R24 to R30) and written as patches in eco/:
`make final-sources` applies the RTL patch and the testbench patch to a copy in build/final/src.
Its layout runs the base's stage scripts on the final netlist (`make final-droute` and so on) with
the base's floorplan script, at a placement density of 0.45, through flow/stage_hook.tcl, which
moves cells off the SRAMs and into the core before each legalization (record 17). On the present
RTL (run 21, records 26 and 27) its second to thirteenth rounds leave out repair_timing -setup,
which stopped with signal 11 in OpenROAD; its eighth and ninth rounds give setup misses earlier
launch clocks, faster delay cells and larger drive strengths on their slowest stages, slew misses a
buffer and late port registers an earlier clock (flow/eco_repair_late.tcl); its tenth round buffers
the pins over the antenna rule, its eleventh routes contract 1's unused read-port ties with a met4
jumper at the pin, its twelfth puts diodes and its thirteenth buffers at the pins still over the
rule. The final stage fills the thirteenth round's database. The figures below marked record 27
are of that database, from its own checks (`make own-checks-final`) and its sign-off run with
`--record` at commit 54357ae, repeated with the same figures at commit 94719a1 on the base's present
database (SIGNOFF OPEN, die area alone; record 28); the others are record 25's, on the RTL before the
activation's mend. The picture above is run 21's final database (`make final-picture`, record 27).
[runs/final_congestion.png](runs/final_congestion.png) is the usage map of run 21's global-route
stage.

| target (the specification's) | final revision | run |
|---|---|---|
| about 36,000 cells at synthesis | 30,373 standard cells | signoff size, record 27 |
| testbench, mutants, coverage | every bench run passes (16 of 16 items, the base's runs with the idle flows' activation cases and the catch-up runs); all mutants caught; coverage passes | signoff bench, mutants, coverage, record 27 |
| the base's outline, pins, pin order and met5 grid | [frozen] 5 of 5 against the base's final database | signoff frozen, records 27 and 28 |
| 75 MHz at ss | met: WNS +0.016 ns (estimate across SRAM arcs; flow's extraction +0.016 ns; fifth round -0.281 ns) | signoff slack, record 27 |
| hold at every corner | met: +0.050 ns worst | signoff slack, record 27 |
| slew, load, antennas | met: no pin over a slew, load or fanout limit at any corner, no antenna net | signoff electrical and antenna, record 27 |
| clock skew, port registers, clock-pin slew | sign-off clocks pass (16 of 16); clock check: skew 1.192 ns at ss and 0.730 ns at tt (not met), 0.461 ns at ff; port registers within 0.399 ns of the mean at ss | signoff clocks and `make clock-check`, record 27 |
| 46% utilization in the base's outline | 16.8% (not met, finding R17) | floorplan check, run 19 |
| E path at most 80% of the period after placement | 90% into stage 3 (0.962 ns of slack) and 84% from it (not met); the activation's test into the splice 87% (1.398 ns) | run 21, record 26 |
| DRC, LVS, rtl, gate-level runs, IR drop | pass (gate-level 24 of 24); power 79.4 mW on the workload run (estimate, as for the base) | signoff, record 27 |
| scan flush, reset check, views | 8 of 8, 7 of 7, views pass; own checks 11 of 12 (the clock check fails) | own checks, record 27 |

The release is not done: neither revision signs off, and no commit is tagged v1.0. The base's
release run on its present database (`signoff run ... --release` at commit 88235ad, runs, record 28) ends in SIGNOFF
FAIL on the die area goal alone, with 29 checks passing; the final revision's release run was last
made on the RTL before the mend (record 25: SIGNOFF FAIL on the die area goal alone, 30 checks
passing). A catch-up flow conforms on the line to its sustained contract with twice its
tolerance (design review, R24), which the customer must confirm.

## Building and testing

Tools the project needs, all on the `chip` machine: `signoff` (the sign-off command; only its
SIGNOFF PASS counts), OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang,
KLayout, Verilator, Icarus Verilog, ImageMagick (`convert`, for the pictures), Python 3 with pytest,
and the sky130A PDK with its SRAM macros ($PDK_ROOT). `build/` holds every generated file and may be
a link to a cache folder. Every layout stage runs at a fixed thread count (4, and 8 for detailed
routing and the ECO), so that runs repeat.

| command | what it does |
|---|---|
| `make ci` | the CI run of both revisions, in six lanes side by side, each with its log in build/ci-LANE.log, and the count in build/ci-summary.txt. For the base: the model cases, `signoff run --only lock,design,bench,mutants,coverage`, synthesis, floorplan to placement, `signoff run --early` on the placed database, the floorplan and scan check and the IR feed point check, each with its bad-input test. For the final revision: the patched copy, the lock, design and bench groups, the coverage group and the mutants group of signoff/shaper_final.toml as three sign-off runs side by side, its synthesis and placement, and `signoff run --early` on its placed database |
| `make synth` | ORFS synthesis into build/synth/ |
| `make place`, `cts`, `groute`, `droute`, `eco-repair`, `eco-route`, `eco`, `eco2-repair`, `eco2-route`, `eco2`, `clock-round`, `eco3-repair`, `eco3-route`, `eco3`, `diodes`, `eco4-repair`, `eco4-route`, `eco4`, `eco5-repair`, `eco5-route`, `eco5`, `diodes2`, `eco6-repair`, `eco6-route`, `eco6`, `eco7-repair`, `eco7-route`, `eco7`, `eco8-repair`, `eco8-route`, `eco8`, `eco9` ... `eco11`, `final`, `gds` | the layout stages into build/pnr/, each with its database; a stage runs again only when the content of its inputs changes; the ECO rounds repair on the extracted wires of the database before them and route what they changed among the kept wires: the clock stage copies or moves slow clock drivers, the diode stage puts in diodes after routing, the fourth round repairs on calibrated wire estimates, the fifth first delays early port registers' clocks, buffers SRAM read data pins near their load limit and copies clock drivers still over their slew limit, the sixth puts diodes at the pins that the antenna report marks, the seventh a buffer and a diode at each pin still over the rule, and the eighth routes each tie net still over the rule with a met4 jumper at the pin (`diodes2`, on which repair_antennas stops with signal 11, is not on the way to the final stage); the base's ninth round trims the clock tree's ends (its tenth and eleventh, which trim it again after diodes, are not on the way to its final stage); the final revision's eighth and ninth give setup misses faster delay cells and earlier launch clocks, slew misses a buffer and late port registers an earlier clock; the final revision's eighth and ninth also upsize the slowest stages of setup misses, and its tenth to thirteenth buffer antenna pins, route tie nets with a jumper, and put diodes and then buffers at pins still over the rule; the base's chain runs eco to eco3 and eco5 to eco9 (`PNR_ECO5_INPUT`), and the final stage fills the base's ninth round's database and the final revision's thirteenth (`PNR_FINAL_INPUT`) |
| `make views`, `views-check-bad` | the hand-off views of the base from its routed database into build/pnr/views/, with their check and its bad-input test |
| `make floorplan-check` | the floorplan and scan check on the placed database |
| `make power-sources-check`, `power-sources-update` | the IR feed points of signoff/shaper.toml against the grid database, and their rewrite |
| `make clock-check` | the clock skew and port register check on the final (else the tree's) database |
| `make activation-path`, `final-activation-path` | the worst path through the activation's test into the splice on the placed database, with its share of the period |
| `make scan-flush reset-xcheck` | the scan shift simulation through every chain and the four-state reset check |
| `make picture`, `final-picture` | runs/layout.png and runs/congestion.png, and the final revision's runs/final_layout.png and runs/final_congestion.png |
| `make signoff` | both revisions to GDS from a clean checkout, their layouts side by side, then for each revision, the two side by side: the project's own checks (scan flush, reset check, clock check, floorplan and scan check, IR feed points, views), each with its bad-input test, on its final netlist and database, and its whole sign-off run with `--record`; `make signoff-base` and `signoff-final` do one revision, `make own-checks-base` and `own-checks-final` only its own checks |
| `make final-sources`, `final-synth`, `final-place` ... `final-eco`, `final-eco2`, `final-eco3`, `final-diodes`, `final-eco4`, `final-eco5`, `final-diodes2`, `final-eco6`, `final-eco7`, `final-eco8`, `final-eco9` ... `final-eco13`, `final-gds`, `final-views`, `final-early`, `ci-signoff-final-bench`, `ci-signoff-final-coverage`, `ci-signoff-final-mutants` | the final revision's patched copy, its synthesis, its layout stages into build/final/pnr/ (run through flow/stage_hook.tcl), its views, its `--early` run on the placed database and its three CI sign-off runs |

The test command that CI calls is `bash .ci/run`, which runs `make ci`. On a clean clone at commit
335d8da it passed 17 of 17 steps in 24 minutes, over the 20-minute aim, while two layouts were
routed on the same machine. The final revision's bench, coverage and mutant models set that time,
since each takes 12 minutes or more to compile on one core; CI leaves nothing out for it.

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
