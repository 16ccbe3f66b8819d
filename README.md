# Veena-PPE

Veena-PPE is the page promotion engine of a CXL Type 3 memory expander, one
engine per DDR5 channel. It reads a compressed 4 KiB page as four 1 KiB
LZ77 chunks over the memory controller's 256-bit read channel, decodes them in
four parallel lanes at 8 bytes a cycle each, writes the page into a free frame
over the 256-bit write channel, publishes the new mapping to the translation
block, and queues the old compressed slot for reclaim. It is implemented flat
in ASAP7, with ten SRAM macros, in three parts from one RTL:

| part | sign-off configuration | core clock | channel | input buffers |
| --- | --- | --- | --- | --- |
| base revision | `signoff/veena_ppe.toml` | 1.0 GHz | DDR5-4000 | 512 bytes (64x64 macro) |
| ECO revision, raised read and write budgets, remap port on the east edge | `signoff/veena_ppe_eco.toml` | 1.0 GHz | DDR5-4000 | 512 bytes |
| DDR5-4800 speed grade, in the base revision's slot | `signoff/veena_ppe_ddr4800.toml` | 1.2 GHz (833 ps) | DDR5-4800 | 1 KiB (128x64 macro) |

This is release 1.2, commit a29fdde. `make signoff SIGNOFF_ARGS=--release`
from a clean checkout of it rebuilt all three layouts with the recorded
checksums and gave SIGNOFF PASS on all three configurations with nothing
open (base 28, ECO 29, DDR5-4800 28 passed), and the project's own checks
passed on all three layouts (`runs/r16_release_1_2.rst`). The target's first
attempt ran the three sign-off runs at once, and the out-of-memory killer
ended the ECO's and the faster part's; those two were run again in the same
checkout with the target's command lines, and the target now runs at most
two at once (commit 4b213bc, not yet run end to end).
Later commits change records, documents
and the fetch unit bench only. The two 1.0 GHz revisions are those of
release 1.1: their synthesized netlist is the same file and their routed
layouts have the same checksums. Releases 1.1 (commit 123dc96) and 1.0
(commit 366df7d) stay buildable from their commits.

![Routed layout of the DDR5-4800 speed grade, run 21, at 0.25 um a pixel: standard cells in grey, the ten SRAM macros in green, lanes 0 to 3 from west to east](doc/images/veena_ppe_ddr4800_layout.png)

## Changes since release 1.1

* A third part, the DDR5-4800 speed grade, closes the same RTL at 833 ps in
  the base revision's die, pin places, macro places and M7 straps. Its plan,
  clocking, budgets (computed from the period), 89-cycle (74 ns) latency
  bound and reset minimums in ns are in `doc/plan.rst` and
  `doc/interface.rst`, and its review rows D1 to D6 in
  `doc/design_review.rst`.
* The RTL takes the input buffer depth from a top parameter that follows the
  define `PPE_INPUT_BUFFER_1K`: 1 KiB input buffers on the 128x64 macro give
  a lane 34 beats of credit in place of 18. Without the define the
  synthesized netlist is unchanged (MD5 `520c68e8`).
* `make PART=ddr4800` builds the faster part with the base's flow scripts;
  `flow/part_*.mk` hold what differs: denser M5 and M6 straps with M6
  straps of their own over the reclaim queue, flops and clock gates held at
  LVT through timing repair, and long wires buffered after the scan chains
  are ordered by leaf (`doc/backend.rst`, `doc/floorplan.rst`).
* Release 1.1's loss of 30 ps on the lane parser loop was traced to the
  clock tree stage: the leaf order left `scan_out[0]` 134 ps short, and the
  repair that mended it rebuilt the loop slower
  (`runs/r13_parser_loop_trace.rst`). The faster part buffers such tails
  before repair.
* New reports: `make input-setup-report` (worst input setup slack of each
  interface on the final database, the source of the records' figures),
  `make timing-summary` and `make grid-compare`.
* The own checks serve every part (`--part`), hold the faster part's flops
  and clock buffers to LVT, and add a reset sweep bench at 833 ps
  (`tests/reset_sweep/`). The scan bench adds an all-ones pass, after its
  self-test found a neighbour exchange that a random pattern missed.
* The ECO's disturbed-cell goals are 2% of the current base's 87,852 logic
  cells (1,757).
* `make signoff` builds and signs off the three configurations side by
  side, `make views` writes the faster part's views too, and CI runs
  `signoff run --early` on all three levels.

## Targets and results

The 1.0 GHz figures are from run 16, which built commit 8cf4e60 from a clean
checkout and signed both revisions off with `--record`
(`runs/r11_recovery_signed_off.rst`); the layouts of this release are the
same files. The faster part's figures are from run 22, which signed off the
routed layout of run 21 (commit 53be570, built on 8 threads) with `--record` (`runs/r15_ddr4800_signed_off.rst`). Timing is at
SS, 0.63 V, 100 C with 5% OCV for setup and at FF for hold. Figures that rest
on the SRAMs' typical-only views (timing through the macros, power, IR drop)
are estimates.

| target | specification | base, run 16 | ECO, run 16 | DDR5-4800, run 22 | checked by |
| --- | --- | --- | --- | --- | --- |
| core clock | 1.0 GHz; 1.2 GHz (833 ps) for the faster part | setup +48.7 ps (func), +181.9 ps (shift) | +48.6 ps (func), +181.9 ps (shift) | setup +30.3 ps (func), +205.9 ps (shift) | sign-off `slack` |
| hold, every mode and corner | met with 8 ps uncertainty | +6.4 ps (FF) | +6.5 ps (FF) | +6.5 ps (FF) | sign-off `slack` |
| setup uncertainty | 30 ps | 30 ps in every SDC | 30 ps | 30 ps | sign-off `sdc` |
| sustained throughput | one page per 160 cycles | 155.2 cycles per page (`test=workload`) | same RTL | 152.7 cycles per page (a cycle-level figure, memory at 53 to 67 ns) | sign-off `goals` |
| throughput at the read latency bound | one page per 160 cycles at 74 cycles (1.0 GHz) or 89 cycles = 74 ns (1.2 GHz) | 157.7 (worst order), 158.4 (raw pages) | same RTL | 156.9 (worst order), 144.2 (raw pages), at 89 cycles | sign-off `bench`, `goals` |
| SLVT share | at most 28% of cells | 2.0% | 2.0% | 24.3% | `make check-targets` |
| flops and clock buffers | LVT (faster part) | 5 SLVT scan flops, reported | 5, reported | all LVT | `make check-targets` |
| outline | rectangle, 2:1; at most 32,500 um2 for the faster part | 254.88 x 127.44 um die | the same die | the same die | `make check-targets`, sign-off `goals` |
| utilization on the routed layout | 52% (1.0 GHz); reported only (faster part) | 52.6% (53.1% with taps, as sign-off counts) | 52.7% (53.2% with taps) | 54.8% (55.2% with taps), reported | `make check-targets` |
| pin sides and controller port order | as in `doc/interface.rst` | 972 ports, 605 in the controller's order | remap pins in the lower half of the east edge, 906 pins in their base places | 972 ports, 605 in the controller's order | `make check-targets`, `make eco-check-targets` |
| port budgets | read 45%, write 40% out and 45% in, north 50% of the period, AHB 1.0 ns | as specified, from the mean clock arrival | read inputs 550 ps, write outputs 500 ps | 374.85, 333.2 and 416.5 ps, computed from the period | sign-off `sdc`, `clocks`; `make eco-check-targets` |
| port registers about the mean clock arrival | within 5% of the period (50 ps; 41.6 ps at 833 ps) | 38.2 ps at SS | inside 50 ps | 33.2 ps at SS, inside 41.6 ps | sign-off `clocks` |
| worst input setup slack | no target | +161.1 ps (`wr_ready`) | +107.6 ps (`rd_req_ready`) | +111.5 ps (`wr_ready`) | `make input-setup-report` |
| signal layers | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | sign-off `routing` |
| static IR drop | within 3% per rail; 2.1% for the faster part | 2.23% (15.6 mV) | 2.23% (15.6 mV) | 1.21% (8.5 mV) | sign-off `ir` |
| size | about 50,000 cells (estimate) | 80,727 after synthesis, 87,852 placed | 88,085 placed | 84,570 after synthesis, 92,897 placed | sign-off `size` (ceiling 100,000) |
| hold buffers | no target | 1,907 (scan links 192, inputs 1,296, macro inputs 78, other 341) | 2,140 | 1,818 (scan links 155, inputs 1,341, macro inputs 45, other 277) | `make clock-report` |
| DRC, LVS, routing | clean | 0 router and 0 DRC violations, LVS clean | 0 router and 0 DRC violations, LVS clean | 0 router and 0 DRC violations, LVS clean | sign-off `drc`, `lvs`, `routing` |
| ECO: equivalence with the RTL | proved | n/a | proved by sign-off and by the equivalence job | n/a | sign-off `equiv`, `rtl`; `make equivalence` |
| ECO: clock buffers and macros | unchanged | n/a | clock tree, logic, ports and outline as in the base; every macro in its base place and orientation | n/a | sign-off `frozen`; `make eco-check-targets` |
| ECO: disturbed cells | at most 2% | n/a | 523 cells, 0.595% (233 added, 287 resized, 3 moved) | n/a | `make eco-report` |
| full scan | eight chains, `hclk` flops apart | 18,765 scan flops in 8 chains, shift simulated | shift simulated | 18,781 scan flops in 8 chains, shift simulated | `make scan-sim`, `make eco-scan-sim` |
| control outputs after reset | never unknown | none unknown, RTL and netlist; `reset_both` from 12 random start states | same RTL and netlist | the same on its RTL and netlist | `make reset-xcheck`, `make reset-random-start` |
| resets at their minimum in every `clk` cycle | as in `doc/interface.rst` | n/a | n/a | 420 cases at 833 ps pass | `make reset-sweep` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | same RTL | 27 of 30, 17 of 20 | sign-off `mutants` |
| coverage | 90% lines and branches | 99.6% lines, 98.9% branches | same RTL | 99.5% lines, 98.7% branches | sign-off `coverage` |
| power, workload at the part's clock | no target | 128.4 mW (clock network 10.2, hold buffers 0.56) | 128.5 mW | 154.5 mW at 1.2 GHz (clock network 11.4) | sign-off `power` |

## Status

All three configurations are signed off. `signoff run` gave SIGNOFF PASS on
the base and ECO layouts of run 16 and on the faster part's layout of run 21
(run 22) with `--record`, the project's own checks passed on all three, and
the release run repeated all of it with the release bars (run 23).
`runs/signoff.csv` holds the recorded figures and `runs/signoff_excerpt.txt`
the report lines of each part's recorded run.

Open and known weaknesses:

* The signoff target's new order (two sign-off runs at once) has not been
  run end to end; release 1.2's ECO and faster-part runs were restarted by
  hand after three at once ran out of memory.
* The faster part serves the base revision's top floorplan only. Its ECO
  revision (read inputs at 55% and write outputs at 50% of the period, remap
  pins on the east edge) is a later release, so if the revised top floorplan
  is approved before then, only the 1.0 GHz ECO revision fits it (D4).
* The rate of one page per 160 cycles holds only within the interface's
  read latency bound: 74 cycles at 1.0 GHz, 89 cycles (74 ns) at 1.2 GHz. At
  1.0 GHz and 64 to 112 cycles the worst order gives 162.2 cycles a page
  (C1). One-beat reads need a controller that keeps up to 72 reads
  outstanding at 1.0 GHz and 136 at 1.2 GHz and serves 32-byte reads at full
  rate, which the controller's owner has to confirm (C8).
* The 1.0 GHz lanes' SRAM clocks lead their launching flops by only 10.9 to
  15.7 ps at the fast corner, which does not cover their inputs: 78 hold
  buffers remain at macro inputs (45 in the faster part). A larger lead would
  need the macros on a clock gate of their own, a change of the netlist that
  was not made.
* 1,296 hold buffers remain at the input ports of the base and 1,341 in the
  faster part. The early capture flops stand up to 38.2 ps ahead of the mean
  at the slow corner in the base, inside sign-off's window of 50 ps, and the
  window (41.6 ps at 833 ps) bounds how early they can be clocked.
* The released base keeps its setup margin of +48.7 ps on the lane parser
  loop. The trace found the cause (the leaf order's long scan tail), and the
  faster part buffers such tails, but the 1.0 GHz revisions stay as released.
  They also keep 5 SLVT scan flops, which the target check reports.
* Global routing of the faster part left 12 M6 edges over by one track at
  the lane macros' pin sides, where the taller 1 KiB input buffers leave only
  M6 to horizontal wires. Detailed routing cleared them (0 violations).
* The ECO's share rose to 0.595% (523 cells) in release 1.1, because its
  repair pads endpoints that meet hold by only a few picoseconds.
* A core reset can still cut a page between its last accepted write and its
  remap (C2). The interface states the exception, and the sweeps check it.
* The synthesized block is 80,727 cells at 1.0 GHz and 84,570 at 1.2 GHz
  against the plan's estimate of about 50,000. Four lanes are kept because
  three give 196 cycles a page (`runs/r01_first_synthesis.rst`).
* Three mutants survive over all modules and two in control logic in the
  1.0 GHz runs, and three and three in the faster part's
  (`doc/verification.rst`, "Mutants" and "Coverage and mutants"). One of the
  faster part's, the fetch unit's grant spacing counter held running, limits
  the unit to one request in four cycles while every testbench run passes;
  the fetch unit bench now catches it, but sign-off's draw counts only the
  locked testbench. The clock-gate check does not run in sign-off's
  gate-level runs, which take the cells from Liberty.
* The input buffer's wrapper follows the define `PPE_INPUT_BUFFER_1K`, so
  the top parameter `INPUT_WORDS` must not be set without it; an assertion
  in each lane stops a simulation where they disagree.
* In the project's simulator the locked bench's `+period_ns=0.833` gives an
  834 ps `clk`, because each half period rounds to 417 ps. The four-state
  reset check runs `clk` at 1.0 ns for both parts. CI runs the bench and the
  reset sweep of the base only; the faster part's run in sign-off.
* `design_eco.json` and `design_ddr4800.json` must be kept in step with
  `design.json` by hand.
* The clock report's "furthest port flop" counts every flop of a clock;
  sign-off's `clocks` check is the measure of the port register window.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, and simulation models of the SRAM macros and the clock-gate cell |
| `model/` | reference model and case generator (Python), Murphi models of the tracker |
| `tests/` | generated case sets (`tests/cases/`), unit benches, scan, reset and reset sweep benches |
| `constraints/` | SDC by mode (`func`, `shift`), for the base, the ECO revision and the DDR5-4800 speed grade |
| `flow/` | floorplan, macro and pin placement, power grid, scan, clock tree, routing, report and view scripts, and each part's settings (`part_*.mk`) |
| `eco/` | the ECO revision's script on the base's routed database, and its disturbed-cell report |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, four-state reset, random-start reset, reset sweep) |
| `signoff/` | sign-off configurations of the three parts and the locked limits |
| `doc/` | specification (`interface.rst`, `plan.rst`), integration notes, unit documents, review table, test plan |
| `runs/` | table of runs, a record of each run that decided something, and sign-off excerpts |
| `tools/` | the synthesis, layout, simulation and equivalence tools, their settings and versions (see `tools/README.rst`) |

## Building

You need the tools listed in `tools/README.rst`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Python 3, and the `signoff` command, which is the
project's sign-off and the only judge of what is signed off.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model self-tests, unit benches, `signoff run --only lock,design,bench,coverage,mutants` on the base, synthesis of both clocks' netlists and the base flow through global placement with its checks, equivalence of the placed netlist with the RTL, and `signoff run --early` on all three levels |
| `make synth`, `make place`, `make route`, `make final` | the base flow, stage by stage, each restarting only when its inputs' content changes; add `PART=ddr4800` for the faster part, built in `build/ddr4800` |
| `make eco` | the ECO revision, a script on the base's routed database |
| `make views` | hand-off views of the three parts: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make signoff` | the three layouts from a clean checkout, the sign-off command on the three configurations side by side, and the project's own checks on each layout |
| `make input-setup-report`, `make timing-summary`, `make clock-report`, `make grid-compare` | reports on a part's databases (`PART=ddr4800` for the faster part) |
| `make model` | the Murphi models of the tracker (needs the `rumur` package), outside CI |

`build/` holds every result and is never committed. The integration notes for
the top level are in `doc/integration.rst`.
