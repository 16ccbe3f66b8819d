# Veena-PPE

Veena-PPE is the page promotion engine of a CXL Type 3 memory expander, one
engine per DDR5-4000 channel. It reads a compressed 4 KiB page as four 1 KiB
LZ77 chunks over the memory controller's 256-bit read channel, decodes them in
four parallel lanes at 8 bytes a cycle each, writes the page into a free frame
over the 256-bit write channel, publishes the new mapping to the translation
block, and queues the old compressed slot for reclaim. It is implemented flat
in ASAP7 at 1.0 GHz, with ten SRAM macros, in two revisions: the base, and an
ECO revision with raised read and write channel budgets and the remap port
moved to the east edge.

This is release 1.0, signed off on commit 366df7d: `make signoff` with
`signoff run --release` on both configurations, from a clean checkout, gave
SIGNOFF PASS for the base and the ECO revision with nothing open, and the
project's own checks passed on both layouts (`runs/r09_release.rst`).

![Routed layout of the base revision, run 7, at 0.25 um a pixel: standard cells in grey, the ten SRAM macros in green, lanes 0 to 3 from west to east](doc/images/veena_ppe_layout.png)

## Targets and results

Figures are from run 7 (base, clean checkout of commit 2ff18f7) and run 8
(ECO, clean checkout of commit c4b78bc, whose base layout is identical to
run 7's), each signed off with `--record` (`runs/`). The release run of
commit 366df7d rebuilt both layouts with the same checksums. Timing is at SS,
0.63 V, 100 C with 5% OCV for setup and at FF for hold. Figures that rest on the SRAMs'
typical-only views (timing through the macros, power, IR drop) are
estimates.

| target | specification | base, run 7 | ECO, run 8 | checked by |
| --- | --- | --- | --- | --- |
| core clock | 1.0 GHz | setup +78.7 ps (func), +190.9 ps (shift) | setup +76.0 ps (func), +190.9 ps (shift) | sign-off `slack` |
| hold, every mode and corner | met with 8 ps uncertainty | +5.3 ps (FF) | +5.3 ps (FF) | sign-off `slack` |
| setup uncertainty | 30 ps | 30 ps in every SDC | 30 ps | sign-off `sdc` |
| sustained throughput | one page per 160 cycles | 155.2 cycles per page (`test=workload`) | same RTL | sign-off `goals` |
| throughput at the read latency bound | one page per 160 cycles | 157.7 (worst order), 158.4 (raw pages) | same RTL | sign-off `bench` |
| SLVT share | at most 28% of cells | 2.6% | 2.6% | `make check-targets` |
| outline | rectangle, 2:1 | 259.2 x 129.6 um die | the same die | `make check-targets`, sign-off `goals` |
| utilization on the routed layout | 52% | 51.9% (52.3% with taps, as sign-off counts) | 51.9% (52.4% with taps) | `make check-targets` |
| pin sides and controller port order | as in `doc/interface.rst` | 972 ports, 605 in the controller's order | remap pins in the lower half of the east edge, 906 pins in their base places | `make check-targets`, `make eco-check-targets` |
| port budgets | read 450 ps, write 400/450 ps, north 500 ps, AHB 1.0 ns | as specified, from the mean clock arrival | read inputs 550 ps, write outputs 500 ps | sign-off `sdc`, `clocks`; `make eco-check-targets` |
| signal layers | M1 to M7 | M1 to M7 | M1 to M7 | sign-off `routing` |
| static IR drop | within 3% per rail | 2.08% (14.6 mV) | 2.08% (14.6 mV) | sign-off `ir` |
| size | about 50,000 cells (estimate) | 80,727 after synthesis, 91,316 placed | 91,341 placed | sign-off `size` (ceiling 100,000) |
| DRC, LVS, routing | clean | 0 router and 0 DRC violations, LVS clean | 0 router and 0 DRC violations, LVS clean | sign-off `drc`, `lvs`, `routing` |
| ECO: equivalence with the RTL | proved | n/a | proved by sign-off and by the equivalence job | sign-off `equiv`, `rtl`; `make equivalence` |
| ECO: clock buffers and macros | unchanged | n/a | clock tree, logic, ports and outline as in the base; every macro in its base place and orientation | sign-off `frozen`; `make eco-check-targets` |
| ECO: disturbed cells | at most 2% | n/a | 99 cells, 0.108% (25 added, 71 resized, 3 moved) | `make eco-report` |
| full scan | eight chains, `hclk` flops apart | 18,765 scan flops in 8 chains, shift simulated | shift simulated | `make scan-sim`, `make eco-scan-sim` |
| control outputs after reset | never unknown | none unknown, RTL and netlist | same RTL and netlist | `make reset-xcheck` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | same RTL | sign-off `mutants` |
| coverage | 90% lines and branches | 99.6% lines, 98.9% branches | same RTL | sign-off `coverage` |
| power, workload at 1 GHz | no target | 128.4 mW | 128.5 mW | sign-off `power` |

## Status

Both revisions are signed off. `signoff run signoff/veena_ppe.toml` gave
SIGNOFF PASS on the base layout (run 7) and `signoff run
signoff/veena_ppe_eco.toml` SIGNOFF PASS on the ECO layout (run 8), each
with `--record`, and the project's own checks passed on both layouts
(`make signoff`), and the release run repeated all of it with the release
bars (run 9). `runs/signoff.csv` holds the recorded figures
and `runs/signoff_excerpt.txt` the report lines of each run.

Closed since the base was first signed off (run 4):

* The read pacing: one-beat reads, two more credits a lane and at most one
  grant in four cycles a lane keep one page per 160 cycles in every return
  order that the interface allows, within its latency bound of 74 cycles
  (`doc/design_review.rst`, S3, C1, C5 to C9).
* Each lane's input buffer stands a legal 56 nm from its history RAM, so
  the router reports no violation at all.
* All ten SRAM clocks arrive ahead of their launching flops at the fast
  corner, and the clock report counts hold buffers by class.
* A core reset swept over every cycle from a page's last write to its remap
  (C2), a check that every clock gate is closed while the engine is idle,
  and the tracker's Murphi models rerun on its current rules.
* The ECO revision and the hand-off views of both revisions
  (`doc/integration.rst`).

Open and known weaknesses:

* The rate of one page per 160 cycles holds only within the interface's
  read latency bound of 74 cycles. At 64 to 112 cycles the worst order gives
  162.2 cycles a page (C1). One-beat reads also need a controller that keeps
  up to 72 reads outstanding and serves 32-byte reads at full rate, which the
  controller's owner has to confirm (C8).
* The margins are thin: raw pages at the latency bound take 158.4 cycles a
  page, hold is +5.3 ps at the fast corner, and the input buffers' clocks
  lead their flops by only 1.5 to 4.5 ps.
* A core reset can still cut a page between its last accepted write and its
  remap (C2). The interface states the exception, and the sweep checks it.
* The synthesized block is 80,727 cells against the plan's estimate of about
  50,000. Four lanes are kept because three give 196 cycles a page
  (`runs/r01_first_synthesis.rst`).
* Three mutants survive over all modules and two in control logic. None can
  change an output that the interface defines (`doc/verification.rst`,
  "Mutants"). The clock-gate check does not run in sign-off's gate-level
  runs, which take the cells from Liberty.
* Assertions inside the RTL fire from a random start state before the reset
  has acted, so `reset_both` cannot run from one.
* Utilization on the routed base is 51.9% by the project's count (cells
  without fill and taps, plus macros), a tenth of a point under the 52%
  target, within the target check's tolerance of one point.
* For the ECO, sign-off's frozen figures count 7 moved cells and the
  project's report 3. The difference was not traced.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, and simulation models of the SRAM macros and the clock-gate cell |
| `model/` | reference model and case generator (Python), Murphi models of the tracker |
| `tests/` | generated case sets (`tests/cases/`), unit benches, scan and reset check benches |
| `constraints/` | SDC by mode (`func`, `shift`), for the base and the ECO revision |
| `flow/` | floorplan, macro and pin placement, power grid, scan, clock tree, routing and view scripts |
| `eco/` | the ECO revision's script on the base's routed database, and its disturbed-cell report |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, four-state reset) |
| `signoff/` | sign-off configurations of both revisions and the locked limits |
| `doc/` | specification (`interface.rst`, `plan.rst`), integration notes, unit documents, review table, test plan |
| `runs/` | table of runs, a record of each run that decided something, and sign-off excerpts |
| `tools/` | the synthesis, layout, simulation and equivalence tools, their settings and versions (see `tools/README.rst`) |

## Building

You need the tools listed in `tools/README.rst`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Python 3, and the `signoff` command, which is the
project's sign-off and the only judge of what is signed off.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model self-tests, unit benches, `signoff run --only lock,design,bench,coverage,mutants`, synthesis and the flow through global placement with its checks, equivalence of the placed netlist with the RTL, and `signoff run --early` on the placed design |
| `make synth`, `make place`, `make route`, `make final` | the base flow, stage by stage, each restarting only when its inputs' content changes |
| `make eco` | the ECO revision, a script on the base's routed database |
| `make views` | hand-off views of both revisions: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make signoff` | both revisions from a clean checkout, the sign-off command on both configurations, and the project's own checks on both layouts |
| `make model` | the Murphi models of the tracker (needs the `rumur` package), outside CI |

`build/` holds every result and is never committed. The integration notes for
the top level are in `doc/integration.rst`.
