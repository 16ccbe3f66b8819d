# Veena-PPE

Veena-PPE is the page promotion engine of a CXL Type 3 memory expander, one
engine per DDR5-4000 channel. It reads a compressed 4 KiB page as four 1 KiB
LZ77 chunks over the memory controller's 256-bit read channel, decodes them in
four parallel lanes at 8 bytes a cycle each, writes the page into a free frame
over the 256-bit write channel, publishes the new mapping to the translation
block, and queues the old compressed slot for reclaim. It is implemented flat
in ASAP7 at 1.0 GHz, with ten SRAM macros.

![Routed layout, run 4](doc/images/veena_ppe_layout.png)

## Targets and results

Figures are from run 4 (`runs/r04_signed_off.rst`), on commit b340e6a, at
SS, 0.63 V, 100 C with 5% OCV for setup and at FF for hold. Figures that rest
on the SRAMs' typical-only views (timing through the macros, power, IR drop)
are estimates.

| target | specification | measured | checked by |
| --- | --- | --- | --- |
| core clock | 1.0 GHz | setup +75.4 ps (func), +150.3 ps (shift) | sign-off `slack` |
| hold, every mode and corner | met with 8 ps uncertainty | +5.2 ps (FF) | sign-off `slack` |
| setup uncertainty | 30 ps | 30 ps in both SDCs | sign-off `sdc` |
| sustained throughput | one page per 160 cycles | 158.5 cycles per page (`test=workload`) | sign-off `goals` |
| SLVT share | at most 28% of cells | 9.3% | `make check-targets` |
| outline | rectangle, 2:1 | 259.2 x 129.6 um die | `make check-targets` |
| utilization on the routed layout | 52% | 52.0% (52.5% with taps, as sign-off counts) | `make check-targets` |
| pin sides and controller port order | as in `doc/interface.rst` | 972 ports, 605 in the controller's order | `make check-targets` |
| port budgets | read 450 ps, write 400/450 ps, north 500 ps, AHB 1.0 ns | as specified, from the mean clock arrival | sign-off `sdc`, `clocks` |
| signal layers | M1 to M7 | M1 to M7 | sign-off `routing` |
| static IR drop | within 3% per rail | 2.08% (14.6 mV) | sign-off `ir` |
| size | about 50,000 cells (estimate) | 81,593 after synthesis, 92,760 placed | sign-off `size` (ceiling 100,000) |
| DRC, LVS, routing | clean | 0 router and 0 DRC violations, LVS clean | sign-off `drc`, `lvs`, `routing` |
| full scan | eight chains, `hclk` flops apart | 18,739 scan flops in 8 chains, shift simulated | `make scan-sim` |
| control outputs after reset | never unknown | none unknown, RTL and netlist | `make reset-xcheck` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off `mutants` |
| coverage | 90% lines and branches | 99.5% lines, 98.7% branches | sign-off `coverage` |


## Status

The base revision is signed off: `signoff run signoff/veena_ppe.toml` gave
SIGNOFF PASS on the layout of commit b340e6a (28 checks passed, none open),
and the project's own checks passed on the same layout. The RTL is frozen at
that commit, with the outline above. `runs/signoff.csv` holds the recorded
figures.

Open:

* The ECO revision (raised read and write channel budgets, remap pins moved
  to the east edge) has not been started, so it has no configuration, script
  or results yet.
* The synthesized block is 81,593 cells against the plan's estimate of about
  50,000. Four lanes are kept because three give 196 cycles a page
  (`runs/r01_first_synthesis.rst`).
* The throughput margin is small (158.5 to 159.7 cycles per page over five
  seeds), and with the worst read-return order that the interface allows
  the workload takes about 173 cycles a page (`doc/design_review.rst`, C1).
* A core reset can cut a page between its last accepted write and its
  remap (`doc/design_review.rst`, C2). The interface states the exception.
* Lane 0's SRAM clocks arrive 4 to 7 ps after their launching flops at the
  fast corner instead of ahead of them, and hold repair covers the margin.
* Twelve spacing markers between each lane's two macros' blockages on M1 to
  M3 are reported by the router but are not counted by sign-off's routing
  and DRC checks.
* Four mutants survive over all modules. Each cannot change an output that
  the interface defines (`doc/verification.rst`, "Mutants").
* The Murphi models were not rerun after the tracker's in-flight count
  changed. Their rule is the RTL's with one condition fewer
  (`doc/tracker.rst`).


## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, and simulation models of the SRAM macros and the clock-gate cell |
| `model/` | reference model and case generator (Python), Murphi models of the tracker |
| `tests/` | generated case sets (`tests/cases/`), unit benches, scan and reset check benches |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, macro and pin placement, power grid, scan, clock tree, routing and view scripts |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, four-state reset) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification (`interface.rst`, `plan.rst`), unit documents, review table, test plan |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the synthesis, layout, simulation and equivalence tools, their settings and versions (see `tools/README.rst`) |

## Building

You need the tools listed in `tools/README.rst`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Python 3, and the `signoff` command, which is the
project's sign-off and the only judge of what is signed off.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model self-tests, unit benches, `signoff run --only lock,design,bench`, synthesis and the flow through global placement with its checks, equivalence of the placed netlist with the RTL, and `signoff run --early` on the placed design |
| `make synth`, `make place`, `make route`, `make final` | the flow, stage by stage, each restarting only when its inputs' content changes |
| `make views` | hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make signoff` | the whole sign-off and the project's own checks |
| `make model` | the Murphi models of the tracker (needs the `rumur` package), outside CI |

`build/` holds every result and is never committed.
