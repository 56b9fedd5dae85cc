# Savaii-SHP shaper

`shaper` is the per-flow dual-rate cell shaper of a carrier Ethernet access switch. It schedules
every cell bound for the 10 Gb/s uplink: 512 flows, each with a sustained and a peak bucket in
theoretical-arrival-time form, 1,024 cell handles and a 512-slot timing wheel, with one arrival and
one departure in every slot of five `core_clk` cycles (75 MHz, 15 M cells/s each way). The per-flow
and per-handle tables live in nine SRAM macros. The block is implemented flat in sky130hd, RTL to
GDS, in two revisions that share one outline and pin order: the base, and the final revision with
constant-rate catch-up.

![Placed base revision](runs/place.png)

The picture is the placed base revision (run 09 in [runs/](runs/runs.rst)): contract 0..2 and the
queue in the north row, state A, state B, the wheel and the two link memories in the south row, the
scheduler and queue logic in the channel between them.

## Targets and results

Figures are from the base revision at commit a4cf205 unless a row says otherwise. Timing at
ss_100C_1v60 rests partly on the SRAMs' typical-only views, so every slack that crosses an SRAM
arc is an estimate.

| target (the specification's) | result | run |
|---|---|---|
| 75 MHz at ss, 1.60 V, 100 C, 0.4 ns setup uncertainty, 5% OCV | placed: WNS +0.581 ns, TNS 0 ns; after global-route parasitics: WNS -2.51 ns, TNS -33.8 ns (estimates) | run 09 |
| one departure and one arrival per slot (15.0 per us each) | 15.0 and 15.0 per us | signoff bench, workload run |
| about 33,000 cells (FIFO depth 16..48) | 30,446 cells at FIFO depth 48, 260,800 um2 of standard cells | synthesis, run 09 |
| 46% utilization (final), about 43% (base), outline about 4:1 | 30.6% in a 3,759.58 x 1,071.68 um core (3.51:1): not met, see below | run 09 |
| core clock skew within 0.7 ns, port registers within 0.5 ns of the mean | not measured: no clock tree yet | |
| hold 50 ps uncertainty, fast corner | not measured: no clock tree yet | |
| static IR drop within 3% per rail, 3 mW per SRAM | not measured: no routed database yet | |
| signals on met1 to met4, power on met4 with met5 straps | held by the floorplan check on the placed database | run 09 |
| pins: buffer manager north, uplink egress south, register port, scan and clocks west, none east | held by the floorplan check | run 09 |
| testbench on RTL | 12 of 12 runs pass | signoff bench on commit a4cf205 |
| mutants (85% of 30, 70% of 20 in control logic) | 30 of 30 and 19 of 20 caught | signoff mutants on commit a4cf205 |
| coverage, 90% of lines and branches | 99.7% of lines, 98.8% of branches (not yet in CI: it joins at RTL freeze) | whole signoff run on commit dfbb433 |
| gate-level runs | all 12 runs pass on the synthesized netlist from three random starts and all ones; the final netlist does not exist yet | whole signoff run on commit dfbb433 |
| E path at most 80% of the period after placement | 78% (+2.52 ns of slack into the scheduler's stage 3) | run 09, OpenSTA on the placed database |

## Status

Closed:
- The specification, interface notes, integration notes and design review table (doc/).
- The reference model and its cases (model/, tests/cases/).
- The full RTL at full size and its self-checking testbench; `signoff run --only
  lock,design,bench,mutants` passes, coverage and the synthesized netlist's gate-level runs pass.
- Synthesis, floorplan, power grid, scan replacement and stitching, and placement, with the
  project's floorplan and scan check.

Open:
- Outline against utilization. The nine macros in two rows fix the core height, and global
  routing of the scheduler channel needs about 200 um of channel height, so the placed base sits at
  30.6% against the 43% target. The outline is fixed at RTL freeze (design review,
  finding R17).
- Timing after global-route parasitics (WNS -2.51 ns) and the global-route overflow in the
  middle of the scheduler channel (22,488 overflowed edges).
- Clock tree, routing and GDS are not built yet. `make signoff` stops where it needs the routed
  database, and a whole sign-off run (on commit dfbb433) fails or stays open on every check that
  needs them.
- The final revision (catch-up) is not implemented yet; its flag bit and registers are reserved.
- One mutant survives: a correction operation that also reads the contract memories. It only adds
  reads whose data nothing uses, so no test at the ports can see it.
- The scheduler's stage-2 paths into its write timeline (TAT' and the correction) take 85% of
  the period at placement, and the paths from the egress shadow's retire pointer to the contract
  address are the worst placed paths. Both are the next RTL changes that the reports call for.
- Every open item of the whole sign-off run stands in signoff/pending with its cause.

Nothing here is signed off: no run has given SIGNOFF PASS.

## Building and testing

Tools the project needs, all on the `chip` machine: `signoff` (the sign-off command; only its
SIGNOFF PASS counts), OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang,
Verilator, Icarus Verilog, Python 3 with pytest, and the sky130A PDK with its SRAM macros
($PDK_ROOT). `build/` holds every generated file and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the CI run: model cases, `signoff run --only lock,design,bench,mutants`, synthesis, floorplan to placement, `signoff run --early` on the placed database, the floorplan and scan check and its bad-input test |
| `make synth` | ORFS synthesis into build/synth/ |
| `make place` | floorplan, scan replacement, power grid and placement into build/pnr/ |
| `make floorplan-check` | the floorplan and scan check on the placed database |
| `make scan-flush reset-xcheck` | the scan shift simulation through every chain and the four-state reset check |
| `make signoff` | every stage to GDS and the whole sign-off run (stops before routing today) |

The test command that CI calls is `bash .ci/run`, which runs `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; the top is rtl/shaper.sv |
| tb/ | the testbench, its register master, SRAM simulation models and the scan and reset benches |
| model/, tests/cases/ | the slot-level reference model and the cases it runs |
| constraints/ | the SDC of each mode |
| flow/ | ORFS synthesis settings and the project's OpenROAD stages |
| scripts/ | the floorplan and scan check, the scan flush and the reset check |
| signoff/ | the sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the table of runs, run records, report excerpts and the layout picture |
