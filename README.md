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

This is release 1.1, signed off on commit 123dc96: `make signoff` with
`signoff run --release` on both configurations, from a clean checkout, gave
SIGNOFF PASS for the base and the ECO revision with nothing open, and the
project's own checks passed on both layouts (`runs/r12_release_1_1.rst`).
Release 1.0 (commit 366df7d) stays buildable from its commit.

![Routed layout of the base revision, run 16, at 0.25 um a pixel: standard cells in grey, the ten SRAM macros in green, lanes 0 to 3 from west to east](doc/images/veena_ppe_layout.png)

## Changes since release 1.0

* Scan chains are ordered by clock leaf once the tree is built, which left
  802 links between leaves instead of 8,140: hold buffers on scan links
  fell from 3,534 to 192 (`doc/floorplan.rst`, "Scan").
* The flops that capture the `clk` inputs are clocked ahead of the mean
  within sign-off's window, each SRAM clock buffer keeps the net with the
  largest lead, global routing repairs setup only, and the hold misses left
  after detailed routing get one buffer each on the extracted wires
  (`doc/backend.rst`). Hold buffers on the base fell from 5,359 to 1,907 in
  all (`runs/r10_hold_recovery_attempts.rst`).
* The removed buffers left the routed utilization at 50.9%, so the die is
  one 2.16 um step smaller, 254.88 by 127.44 um (52.6% routed).
* The clock report reads the final SPEF. Up to 1.0 it read the routed
  block without wire delay, so its SRAM leads in run 7's record were low.
* The RTL's assertions also wait for `rst_n`, so `reset_both` runs from
  random start states (12 seeds, `make reset-random-start`). The
  synthesized netlist is the same file as before.
* The ECO's floorplan check takes the ECO's pin sides, so a passing ECO log
  holds no `FAIL` line, and the ECO has a design description of its own
  with its constraints. The difference between sign-off's moved-cell count
  and the ECO report's is traced (`doc/eco.rst`).
* `make` runs the flow on 8 threads by default, and `make signoff` runs the
  two configurations side by side.

## Targets and results

Figures are from run 16, which built commit 8cf4e60 from a clean checkout
and signed both revisions off with `--record` (`runs/r11_recovery_signed_off.rst`),
against run 7 (base) and run 8 (ECO) of release 1.0. The release run of
commit 123dc96 rebuilt both layouts with the same checksums. Timing is at
SS, 0.63 V, 100 C with 5% OCV for setup and at FF for hold. Figures that rest
on the SRAMs' typical-only views (timing through the macros, power, IR drop)
are estimates.

| target | specification | base, run 16 | ECO, run 16 | 1.0 (runs 7 and 8) | checked by |
| --- | --- | --- | --- | --- | --- |
| core clock | 1.0 GHz | setup +48.7 ps (func), +181.9 ps (shift) | +48.6 ps (func), +181.9 ps (shift) | +78.7 ps, +76.0 ps (func) | sign-off `slack` |
| hold, every mode and corner | met with 8 ps uncertainty | +6.4 ps (FF) | +6.5 ps (FF) | +5.3 ps | sign-off `slack` |
| setup uncertainty | 30 ps | 30 ps in every SDC | 30 ps | 30 ps | sign-off `sdc` |
| sustained throughput | one page per 160 cycles | 155.2 cycles per page (`test=workload`) | same RTL | 155.2 | sign-off `goals` |
| throughput at the read latency bound | one page per 160 cycles | 157.7 (worst order), 158.4 (raw pages) | same RTL | the same | sign-off `bench` |
| SLVT share | at most 28% of cells | 2.0% | 2.0% | 2.6% | `make check-targets` |
| outline | rectangle, 2:1 | 254.88 x 127.44 um die | the same die | 259.2 x 129.6 um | `make check-targets`, sign-off `goals` |
| utilization on the routed layout | 52% | 52.6% (53.1% with taps, as sign-off counts) | 52.7% (53.2% with taps) | 51.9% | `make check-targets` |
| pin sides and controller port order | as in `doc/interface.rst` | 972 ports, 605 in the controller's order | remap pins in the lower half of the east edge, 906 pins in their base places | the same | `make check-targets`, `make eco-check-targets` |
| port budgets | read 450 ps, write 400/450 ps, north 500 ps, AHB 1.0 ns | as specified, from the mean clock arrival | read inputs 550 ps, write outputs 500 ps | the same | sign-off `sdc`, `clocks`; `make eco-check-targets` |
| signal layers | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | sign-off `routing` |
| static IR drop | within 3% per rail | 2.23% (15.6 mV) | 2.23% (15.6 mV) | 2.08% | sign-off `ir` |
| size | about 50,000 cells (estimate) | 80,727 after synthesis, 87,852 placed | 88,085 placed | 91,316 and 91,341 placed | sign-off `size` (ceiling 100,000) |
| hold buffers | no target | 1,907 (scan links 192, inputs 1,296, macro inputs 78, other 341) | 2,140 | 5,359 and 5,384 | `make clock-report` |
| DRC, LVS, routing | clean | 0 router and 0 DRC violations, LVS clean | 0 router and 0 DRC violations, LVS clean | clean | sign-off `drc`, `lvs`, `routing` |
| ECO: equivalence with the RTL | proved | n/a | proved by sign-off and by the equivalence job | proved | sign-off `equiv`, `rtl`; `make equivalence` |
| ECO: clock buffers and macros | unchanged | n/a | clock tree, logic, ports and outline as in the base; every macro in its base place and orientation | the same | sign-off `frozen`; `make eco-check-targets` |
| ECO: disturbed cells | at most 2% | n/a | 523 cells, 0.595% (233 added, 287 resized, 3 moved) | 99 cells, 0.108% | `make eco-report` |
| full scan | eight chains, `hclk` flops apart | 18,765 scan flops in 8 chains, shift simulated | shift simulated | the same | `make scan-sim`, `make eco-scan-sim` |
| control outputs after reset | never unknown | none unknown, RTL and netlist; `reset_both` from 12 random start states | same RTL and netlist | RTL and netlist | `make reset-xcheck`, `make reset-random-start` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | same RTL | the same | sign-off `mutants` |
| coverage | 90% lines and branches | 99.6% lines, 98.9% branches | same RTL | the same | sign-off `coverage` |
| power, workload at 1 GHz | no target | 128.4 mW (clock network 10.2, hold buffers 0.56) | 128.5 mW | 128.4 mW (clock 9.7, hold buffers 1.00) | sign-off `power` |

## Status

Both revisions are signed off. `signoff run signoff/veena_ppe.toml` and
`signoff run signoff/veena_ppe_eco.toml` gave SIGNOFF PASS on the layouts of
run 16 with `--record`, the project's own checks passed on both, and the
release run repeated all of it with the release bars (run 17).
`runs/signoff.csv` holds the recorded figures and `runs/signoff_excerpt.txt`
the report lines of each run.

Open and known weaknesses:

* The rate of one page per 160 cycles holds only within the interface's
  read latency bound of 74 cycles. At 64 to 112 cycles the worst order gives
  162.2 cycles a page (C1). One-beat reads also need a controller that keeps
  up to 72 reads outstanding and serves 32-byte reads at full rate, which the
  controller's owner has to confirm (C8).
* The SRAM clocks of the lanes lead their launching flops by only 10.9 to
  15.7 ps at the fast corner, which does not cover their inputs: 78 hold
  buffers remain at macro inputs. A larger lead would need the macros on a
  clock gate of their own, a change of the netlist that was not made.
* 1,296 hold buffers remain at the input ports. The early capture flops
  stand up to 38.2 ps ahead of the mean at the slow corner, inside
  sign-off's window of 50 ps (5% of the period) but more than 30 ps, and
  that window, not the setup slack, bounds how early they can be clocked.
* Setup margin fell from +78.7 to +48.7 ps on the same lane parser loop,
  whose logic repair now builds differently. Raw pages at the latency bound
  take 158.4 cycles a page.
* The ECO's share rose to 0.595% (523 cells), because its repair pads
  endpoints that meet hold by only a few picoseconds, which the base now
  has after its hold repair on the routed wires.
* A core reset can still cut a page between its last accepted write and its
  remap (C2). The interface states the exception, and the sweep checks it.
* The synthesized block is 80,727 cells against the plan's estimate of about
  50,000. Four lanes are kept because three give 196 cycles a page
  (`runs/r01_first_synthesis.rst`).
* Three mutants survive over all modules and two in control logic. None can
  change an output that the interface defines (`doc/verification.rst`,
  "Mutants"). The clock-gate check does not run in sign-off's gate-level
  runs, which take the cells from Liberty.
* `design_eco.json` must be kept in step with `design.json` by hand; they
  differ only in the flow constraints.
* The clock report's "furthest port flop" counts every flop of a clock;
  sign-off's `clocks` check is the measure of the port register window.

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
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, four-state reset, random-start reset) |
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
