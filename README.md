# Veena-PPE

Veena-PPE is the page promotion engine of a CXL Type 3 memory expander, one
engine per DDR5 channel. It reads a compressed 4 KiB page as four 1 KiB
LZ77 chunks over the memory controller's 256-bit read channel, decodes them in
four parallel lanes at 8 bytes a cycle each, writes the page into a free frame
over the 256-bit write channel, publishes the new mapping to the translation
block, and queues the old compressed slot for reclaim. It is implemented flat
in ASAP7, with ten SRAM macros, in four parts from one RTL:

| part | sign-off configuration | core clock | channel | input buffers | top floorplan |
| --- | --- | --- | --- | --- | --- |
| base revision | `signoff/veena_ppe.toml` | 1.0 GHz | DDR5-4000 | 512 bytes (64x64 macro) | original |
| ECO revision, raised read and write budgets, remap port on the east edge | `signoff/veena_ppe_eco.toml` | 1.0 GHz | DDR5-4000 | 512 bytes | revised |
| DDR5-4800 speed grade | `signoff/veena_ppe_ddr4800.toml` | 1.2 GHz (833 ps) | DDR5-4800 | 1 KiB (128x64 macro) | original |
| DDR5-4800 ECO revision | `signoff/veena_ppe_ddr4800_eco.toml` | 1.2 GHz (833 ps) | DDR5-4800 | 1 KiB | revised |

This is release 1.3, commit 9237549. One `make signoff
SIGNOFF_ARGS=--release` in a fresh clone of it, with nothing built and the
lock beside it, built all four layouts with their recorded checksums, gave
SIGNOFF PASS on all four configurations with nothing open and no run
restarted (base 29, ECO 30, DDR5-4800 29, DDR5-4800 ECO 30 passed, the lock
and record checks among them), and passed the project's own checks on all
four layouts, in 3 h 18 min (`runs/r19_release_1_3.rst`). A first start of
the target from commit 2231891 stopped at once on a missing build folder,
which 9237549 creates. Later commits change documents and records only.
The three parts of release 1.2 are unchanged: the 1.0 GHz synthesized
netlist (`520c68e8`) and the routed DEFs of the base (`3eb6508d`), its ECO
(`3e76e001`) and the faster part (`e0b309c4`) are the same files. Releases
1.2 (commit a29fdde), 1.1 (123dc96) and 1.0 (366df7d) stay buildable from
their commits.

![Routed layout of the DDR5-4800 ECO revision, run 25, at 0.25 um a pixel: standard cells in grey, the ten SRAM macros in green, lanes 0 to 3 from west to east](doc/images/veena_ppe_ddr4800_eco_layout.png)

## Changes since release 1.2

* A fourth part, the ECO revision of the DDR5-4800 speed grade, made by the
  1.0 GHz ECO's script on the faster part's routed database, so that either
  speed grade fits either top floorplan. Its read inputs take 45% of the
  period plus the controller's 100 ps ECC check (474.85 ps) and its write
  outputs 40% plus 100 ps (433.2 ps), which cover the 55% and 50% shares;
  its 66 remap pins stand at the 1.0 GHz ECO's places (`doc/eco.rst`,
  `doc/constraints.rst`, review rows E1 to E4 in `doc/design_review.rst`).
* The ECO script reads what differs between the parts from
  `eco/settings_*.mk`: constraints, repair groups and their order, and a
  hold round on the routed ECO that only the faster part runs. The 1.0 GHz
  ECO's routed layout is unchanged (MD5 `3e76e001`).
* The project's ECO check computes each level's raised delays from its
  period, times the SDC that the level's configuration names, and compares
  the remap pins with the 1.0 GHz ECO's routed DEF; it runs on both ECO
  levels with the reset check on the routed ECO netlist and the clock
  report.
* `make signoff` builds both parts' layouts side by side and runs the four
  sign-off runs two at a time on 4 threads, started 10 minutes apart, after
  a run was measured at 23.2 GiB of peak memory; each run's peak is written
  beside its log.
* `make input-setup-report` gives setup at SS and hold at FF of every input
  and output interface, with a chosen SDC.
* The four-state reset check runs `clk` at the part's period (833 ps for the
  faster parts).
* The four design descriptions are written by
  `scripts/design_descriptions.py`, which CI checks.
* Synthesis runs again only when the content of its inputs changes.
* CI runs `signoff run --early` on all four levels.

## Targets and results

The 1.0 GHz figures are from run 16, which built commit 8cf4e60 from a clean
checkout and signed both revisions off with `--record`
(`runs/r11_recovery_signed_off.rst`); the layouts of this release are the
same files. The faster part's figures are from run 22, which signed off the
routed layout of run 21 (commit 53be570, built on 8 threads) with `--record`
(`runs/r15_ddr4800_signed_off.rst`), and its ECO revision's from run 26,
which signed off the ECO layout of run 25 (commit 3618a4d, built on 8
threads) with `--record` (`runs/r18_ddr4800_eco_signed_off.rst`). Timing is
at SS, 0.63 V, 100 C with 5% OCV for setup and at FF for hold. Figures that
rest on the SRAMs' typical-only views (timing through the macros, power, IR
drop) are estimates.

| target | specification | base, run 16 | ECO, run 16 | DDR5-4800, run 22 | DDR5-4800 ECO, run 26 | checked by |
| --- | --- | --- | --- | --- | --- | --- |
| core clock | 1.0 GHz; 1.2 GHz (833 ps) for the faster parts | setup +48.7 ps (func), +181.9 ps (shift) | +48.6 ps (func), +181.9 ps (shift) | +30.3 ps (func), +205.9 ps (shift) | +30.3 ps (func), +205.9 ps (shift) | sign-off `slack` |
| hold, every mode and corner | met with 8 ps uncertainty | +6.4 ps (FF) | +6.5 ps (FF) | +6.5 ps (FF) | +7.0 ps (FF) | sign-off `slack` |
| setup uncertainty | 30 ps | 30 ps in every SDC | 30 ps | 30 ps | 30 ps | sign-off `sdc` |
| sustained throughput | one page per 160 cycles | 155.2 cycles per page (`test=workload`) | same RTL | 152.7 cycles per page (a cycle-level figure, memory at 53 to 67 ns) | same RTL, 152.7 | sign-off `goals` |
| throughput at the read latency bound | one page per 160 cycles at 74 cycles (1.0 GHz) or 89 cycles = 74 ns (1.2 GHz) | 157.7 (worst order), 158.4 (raw pages) | same RTL | 156.9 (worst order), 144.2 (raw pages), at 89 cycles | same RTL, 156.9 and 144.2 | sign-off `bench`, `goals` |
| SLVT share | at most 28% of cells | 2.0% | 2.0% | 24.3% | 24.2% | `make check-targets`, `make eco-check-targets` |
| flops and clock buffers | LVT (faster parts) | 5 SLVT scan flops, reported | 5, reported | all LVT | all LVT | `make check-targets`, `make eco-check-targets` |
| outline | rectangle, 2:1; at most 32,500 um2 for the faster parts | 254.88 x 127.44 um die | the same die | the same die | the same die | `make check-targets`, sign-off `goals` |
| utilization on the routed layout | 52% (1.0 GHz); reported only (faster parts) | 52.6% (53.1% with taps, as sign-off counts) | 52.7% (53.2% with taps) | 54.8% (55.2% with taps), reported | 54.9% (55.3% with taps), reported | `make check-targets` |
| pin sides and controller port order | as in `doc/interface.rst` | 972 ports, 605 in the controller's order | remap pins in the lower half of the east edge, 906 pins in their base places | 972 ports, 605 in the controller's order | 66 remap pins with the 1.0 GHz ECO's shapes, 906 pins as in run 22 | `make check-targets`, `make eco-check-targets` |
| port budgets | read 45%, write 40% out and 45% in, north 50% of the period, AHB 1.0 ns; ECO read inputs and write outputs raised by the 100 ps ECC check | as specified, from the mean clock arrival | read inputs 550 ps, write outputs 500 ps | 374.85, 333.2 and 416.5 ps, computed from the period | read inputs 474.85 ps, write outputs 433.2 ps, computed from the period | sign-off `sdc`, `clocks`; `make eco-check-targets` |
| port registers about the mean clock arrival | within 5% of the period (50 ps; 41.6 ps at 833 ps) | 38.2 ps at SS | inside 50 ps | 33.2 ps at SS, inside 41.6 ps | 33.3 ps at SS | sign-off `clocks` |
| worst input setup slack | no target | +161.1 ps (`wr_ready`) | +107.6 ps (`rd_req_ready`) | +111.5 ps (`wr_ready`) | +54.7 ps (`rd_req_ready`) | `make input-setup-report` |
| signal layers | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | sign-off `routing` |
| static IR drop | within 3% per rail; 2.1% for the faster parts | 2.23% (15.6 mV) | 2.23% (15.6 mV) | 1.21% (8.5 mV) | 1.21% (8.5 mV) | sign-off `ir` |
| size | about 50,000 cells (estimate) | 80,727 after synthesis, 87,852 placed | 88,085 placed | 84,570 after synthesis, 92,897 placed | 93,146 placed | sign-off `size` (ceiling 100,000) |
| hold buffers | no target | 1,907 (scan links 192, inputs 1,296, macro inputs 78, other 341) | 2,140 (196, 1,522, 78, 344) | 1,818 (155, 1,341, 45, 277) | 2,064 (156, 1,584, 45, 279) | `make clock-report`, `make eco-clock-report` |
| DRC, LVS, routing | clean | 0 router and 0 DRC violations, LVS clean | the same | the same | the same | sign-off `drc`, `lvs`, `routing` |
| ECO: equivalence with the RTL | proved | n/a | proved by sign-off and by the equivalence job | n/a | proved by sign-off and by the equivalence job, with the 1 KiB define | sign-off `equiv`, `rtl`; `make equivalence` |
| ECO: clock buffers and macros | unchanged | n/a | clock tree, logic, ports and outline as in the base; every macro in its base place and orientation | n/a | the same against run 22 | sign-off `frozen`; `make eco-check-targets` |
| ECO: disturbed cells | at most 2% | n/a | 523 cells, 0.595% (233 added, 287 resized, 3 moved) | n/a | 471 cells, 0.504% (249 added, 212 resized, 10 moved) | `make eco-report` |
| full scan | eight chains, `hclk` flops apart | 18,765 scan flops in 8 chains, shift simulated | shift simulated | 18,781 scan flops in 8 chains, shift simulated | shift simulated | `make scan-sim`, `make eco-scan-sim` |
| control outputs after reset | never unknown | none unknown, RTL and netlist; `reset_both` from 12 random start states on the RTL | the same, and both checks on the routed ECO netlist | the same at 833 ps | the same at 833 ps, and both checks on the routed ECO netlist | `make reset-xcheck`, `make eco-reset-xcheck`, `make reset-random-start`, `make eco-reset-random-start` (after the release) |
| resets at their minimum in every `clk` cycle | as in `doc/interface.rst` | n/a | n/a | 420 cases at 833 ps pass | same RTL | `make reset-sweep` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | same RTL | 27 of 30, 17 of 20 | same RTL, 27 and 17 | sign-off `mutants` |
| coverage | 90% lines and branches | 99.6% lines, 98.9% branches | same RTL | 99.5% lines, 98.7% branches | the same | sign-off `coverage` |
| power, workload at the part's clock | no target | 128.4 mW (clock network 10.2, hold buffers 0.56) | 128.5 mW | 154.5 mW at 1.2 GHz (clock network 11.4) | 154.6 mW (clock network 11.5) | sign-off `power` |

## Status

All four configurations are signed off. `signoff run` gave SIGNOFF PASS on
the base and ECO layouts of run 16, on the faster part's layout of run 21
(run 22) and on its ECO layout of run 25 (run 26) with `--record`, the
project's own checks passed on all four, and the release run repeated all
of it with the release bars (run 27). CI (`.ci/run`, which calls `make
ci`) passed in a fresh clone of commit 2602047 with an empty `HOME` on 4
cores: 6 of 6 steps in 2,530 s, the early runs of the four levels among
them (650 s in an earlier clone of eb0650f). Commits after 2602047 change
records, documents and the own checks' random-start step, which CI does not
run. `runs/signoff.csv` holds
the recorded figures and `runs/signoff_excerpt.txt` the report lines of each
part's recorded run.

Open and known weaknesses:

* In the release run, `reset_both` from random start states ran on each
  part's RTL only. Its netlist form was added after the release (commit
  896f43d) and ran apart on the release's routed netlists of both ECO
  revisions, 12 of 12 seeds each (about 55 minutes each on 4 cores), and on
  the faster part's. `make signoff` now runs it in `eco-own-checks`; that
  order has not been run end to end, and adds about two hours to a release
  run.
* A sign-off run peaks at 18 to 20 GiB on 4 threads (23.2 GiB on 6), so the
  release runs two at a time and takes 3 h 18 min from a clean checkout.
* The rate of one page per 160 cycles holds only within the interface's
  read latency bound: 74 cycles at 1.0 GHz, 89 cycles (74 ns) at 1.2 GHz. At
  1.0 GHz and 64 to 112 cycles the worst order gives 162.2 cycles a page
  (C1). One-beat reads need a controller that keeps up to 72 reads
  outstanding at 1.0 GHz and 136 at 1.2 GHz and serves 32-byte reads at full
  rate, which the controller's owner has to confirm (C8).
* The 1.0 GHz lanes' SRAM clocks lead their launching flops by only 10.9 to
  15.7 ps at the fast corner, which does not cover their inputs: 78 hold
  buffers remain at macro inputs (45 in the faster parts). A larger lead would
  need the macros on a clock gate of their own, a change of the netlist that
  was not made.
* 1,296 hold buffers remain at the input ports of the base, 1,341 in the
  faster part and 1,584 in its ECO revision, whose repair of `rd_rsp_*`
  padded 243 endpoints that met hold by a few picoseconds. The early capture
  flops stand up to 38.2 ps ahead of the mean at the slow corner in the
  base, inside sign-off's window of 50 ps, and the window (41.6 ps at
  833 ps) bounds how early they can be clocked.
* The faster ECO's margins are thin where the ECO left them: `rd_req_ready`
  +54.7 ps and the write outputs +32.1 ps of setup by the flow's extraction,
  the remap outputs +61.9 ps at sign-off, and hold +7.0 ps. Moving the remap
  wires east took coupling from nets near the north edge, which the routed
  hold round mended on three endpoints; the 1.0 GHz ECO does not run that
  round and stays as released.
* The released base keeps its setup margin of +48.7 ps on the lane parser
  loop. The trace found the cause (the leaf order's long scan tail), and the
  faster part buffers such tails, but the 1.0 GHz revisions stay as released.
  They also keep 5 SLVT scan flops, which the target check reports.
* Global routing of the faster part left 12 M6 edges over by one track at
  the lane macros' pin sides, where the taller 1 KiB input buffers leave only
  M6 to horizontal wires. Detailed routing cleared them (0 violations).
* The ECOs' shares are 0.595% (1.0 GHz, 523 cells) and 0.504% (faster part,
  471 cells), most of them hold padding from the repair's margin.
* A core reset can still cut a page between its last accepted write and its
  remap (C2). The interface states the exception, and the sweeps check it.
* The synthesized block is 80,727 cells at 1.0 GHz and 84,570 at 1.2 GHz
  against the plan's estimate of about 50,000. Four lanes are kept because
  three give 196 cycles a page (`runs/r01_first_synthesis.rst`).
* Three mutants survive over all modules and two in control logic in the
  1.0 GHz runs, and three and three in the faster parts'
  (`doc/verification.rst`, "Mutants" and "Coverage and mutants"). One of the
  faster parts', the fetch unit's grant spacing counter held running, limits
  the unit to one request in four cycles while every testbench run passes;
  the fetch unit bench catches it, but sign-off's draw counts only the
  locked testbench. The clock-gate check does not run in sign-off's
  gate-level runs, which take the cells from Liberty.
* The input buffer's wrapper follows the define `PPE_INPUT_BUFFER_1K`, so
  the top parameter `INPUT_WORDS` must not be set without it; an assertion
  in each lane stops a simulation where they disagree.
* In the project's simulator the locked bench's `+period_ns=0.833` gives an
  834 ps `clk`, because each half period rounds to 417 ps (sign-off's power
  check notes the same). The four-state reset check builds 833 ps from
  417 and 416 ps halves. CI runs the bench and the reset sweep of the base
  only; the faster parts' run in sign-off.
* The clock report's "furthest port flop" counts every flop of a clock;
  sign-off's `clocks` check is the measure of the port register window.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, and simulation models of the SRAM macros and the clock-gate cell |
| `model/` | reference model and case generator (Python), Murphi models of the tracker |
| `tests/` | generated case sets (`tests/cases/`), unit benches, scan, reset and reset sweep benches |
| `constraints/` | SDC by mode (`func`, `shift`), for the four parts |
| `flow/` | floorplan, macro and pin placement, power grid, scan, clock tree, routing, report and view scripts, and each part's settings (`part_*.mk`) |
| `eco/` | the ECO script on a part's routed database, each part's ECO settings, and the disturbed-cell report |
| `scripts/` | the project's own checks (floorplan, scan and ECO targets, scan shift, four-state reset, random-start reset, reset sweep), the design description generator and the memory sampler |
| `signoff/` | sign-off configurations of the four parts and the locked limits |
| `doc/` | specification (`interface.rst`, `plan.rst`), integration notes, unit documents, review table, test plan |
| `runs/` | table of runs, a record of each run that decided something, and sign-off excerpts |
| `tools/` | the synthesis, layout, simulation and equivalence tools, their settings and versions (see `tools/README.rst`) |

## Building

You need the tools listed in `tools/README.rst`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Python 3, and the `signoff` command, which is the
project's sign-off and the only judge of what is signed off.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model self-tests, unit benches, `signoff run --only lock,design,bench,coverage,mutants` on the base, synthesis of both clocks' netlists and the base flow through global placement with its checks, equivalence of the placed netlist with the RTL, and `signoff run --early` on all four levels |
| `make synth`, `make place`, `make route`, `make final` | the base flow, stage by stage, each restarting only when its inputs' content changes; add `PART=ddr4800` for the faster part, built in `build/ddr4800` |
| `make eco` | the ECO revision, a script on the part's routed database (`PART=ddr4800` for the faster part) |
| `make views` | hand-off views of the four parts: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make signoff` | the four layouts from a clean checkout, the sign-off command on the four configurations two at a time, and the project's own checks on each layout |
| `make input-setup-report`, `make timing-summary`, `make clock-report`, `make eco-clock-report`, `make grid-compare` | reports on a part's databases (`PART=ddr4800` for the faster part); the first gives setup at SS and hold at FF of every interface, with `INPUT_SETUP_SDC` for other constraints |
| `make design-descriptions` | writes the four design descriptions from `scripts/design_descriptions.py` (`make design-descriptions-check` compares) |
| `make model` | the Murphi models of the tracker (needs the `rumur` package), outside CI |

`build/` holds every result and is never committed. The integration notes for
the top level are in `doc/integration.rst`.
