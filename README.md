# Veena-PPE

Veena-PPE is the page promotion engine of a CXL Type 3 memory expander, one
engine per DDR5 channel. It reads a compressed 4 KiB page as four 1 KiB
LZ77 chunks over the memory controller's 256-bit read channel, decodes them in
four parallel lanes at 8 bytes a cycle each, writes the page into a free frame
over the 256-bit write channel, publishes the new mapping to the translation
block, and queues the old compressed slot for reclaim. It is implemented flat
in ASAP7, with ten SRAM macros and spare cell islands for late changes, in
five parts:

| part | sign-off configuration | core clock | input buffers | top floorplan |
| --- | --- | --- | --- | --- |
| base revision | `signoff/veena_ppe.toml` | 1.0 GHz (DDR5-4000) | 512 bytes | original |
| ECO revision: raised read and write budgets, remap port on the east edge | `signoff/veena_ppe_eco.toml` | 1.0 GHz | 512 bytes | revised |
| DDR5-4800 speed grade | `signoff/veena_ppe_ddr4800.toml` | 1.2 GHz (833 ps) | 1 KiB | original |
| DDR5-4800 ECO revision | `signoff/veena_ppe_ddr4800_eco.toml` | 1.2 GHz | 1 KiB | revised |
| metal ECO of the base: hold of the last error pair (`CONTROL` bit 1) | `signoff/veena_ppe_metal_eco.toml` | 1.0 GHz | 512 bytes | original |

![Routed metal ECO, run 30, at 0.25 um a pixel: standard cells in grey, SRAM macros and the 81 spare cell islands in green, the 55 nets that the patch routed in yellow in the register unit's corner](doc/images/veena_ppe_metal_eco_layout.png)

## Status

The latest release is 1.3, commit 9237549: one `make signoff
SIGNOFF_ARGS=--release` from a fresh clone signed off the first four parts
(run 27). Its figures and the history of every release are in
`doc/releases.rst`.

Release 1.4 is in progress and not released. The figures below come from
the layouts of commit 5ebbf53 (flow of commits 26d58a2 and fad0daa) in
runs 28 to 33 (`runs/r20_spare_cells.rst` to `runs/r23_metal_eco_signed_off.rst`).
Every part now carries 81 spare islands (891 cells, 93.3 um2), and the metal
ECO makes the last-error hold with 27 of them, moving no cell and keeping
the wiring of every other net. Sign-off figures are at SS for setup and FF
for hold; "flow" marks the flow's own extraction where the part has not been
signed off on its new base.

| target | specification | base | metal ECO | ECO revision | DDR5-4800 | DDR5-4800 ECO |
| --- | --- | --- | --- | --- | --- | --- |
| sign-off | SIGNOFF PASS | PASS, 28 passed (run 29) | PASS, 29 passed (run 31) | not yet run on the new base | PASS, 28 passed (run 32) | PASS, 29 passed (run 33) |
| setup, func | met at 1.0 GHz / 833 ps | +48.2 ps | +48.2 ps | +39.3 ps (flow) | +35.1 ps | +35.1 ps |
| hold | met | +6.3 ps | +6.3 ps | +5.3 ps (flow) | +6.2 ps | +6.7 ps |
| utilization, tie cells counted | 51% to 53% (1.0 GHz); reported (1.2 GHz) | **53.09%, over by 0.09** | 53.09%, the base's cells | **53.17%, over** | 55.10% | reported |
| SLVT share, flops and clock buffers | at most 28%; LVT at 1.2 GHz | 2.2% | 2.2% | as the base | 25.3%, all LVT | all LVT |
| spare cells | 20 um grid, half pitch over the register unit; flops on `clk` | 81 islands, all 81 flops on `clk` leaves | 27 used in 8 islands | as the base | 81 islands, flops on `clk` | as its base |
| metal ECO changes | no cell added, removed, resized or moved; at most 55 nets rerouted | n/a | 0 cells, 55 nets, masks V1 to M7 except M1 | n/a | n/a | n/a |
| equivalence | proved | sign-off `equiv`, `rtl` | with the patched RTL: sign-off `equiv`, `rtl` | not yet run | sign-off `equiv`, `rtl` | sign-off `equiv`, `rtl` |
| static IR drop | within 3%; 2.1% at 1.2 GHz | 2.23% | 2.23% | not yet run | 1.21% | 1.21% |
| port registers about the mean clock | within 5% of the period | 36.7 ps | 36.7 ps | not yet run | 37.5 ps of 41.65 ps | 37.7 ps of 41.65 ps |
| ECO disturbed cells | at most 2% | n/a | n/a | 562, 0.628% | n/a | 463, 0.492%; sign-off: 169 added, 290 resized, 9 moved |
| throughput at the latency bound, coverage, mutants | 160 cycles a page; 90%; 26 of 30 and 14 of 20 | 155.2 and 158.4 cycles; 99.65% lines; 90% and 90% | the same, hold phases in `errors`; 99.65% lines; 90% and 90% | same RTL as the base | 152.7 and 144.2 cycles; 99.47% lines; 90% and 85% | same RTL as its base |
| own checks run on the new layouts | pass | scan shift, X check, spare and clock reports pass; target check fails on utilization | all seven pass but the target check (utilization); `reset_both` from 12 random starts on the netlist passes | scan shift, X check, clock and disturbed-cell reports pass; target check fails on utilization | scan shift, X check, spare report and target check pass | target check, scan shift, X check and disturbed-cell report pass |

## Open

* Release 1.4 has not been made: `make signoff SIGNOFF_ARGS=--release` of
  the five levels from a fresh clone has not run. Its schedule plans 4 h 36
  min with release 1.3's step times (`doc/backend.rst`, "Release run
  schedule"); no run has gone through it end to end.
* The 1.0 GHz base routes at 53.09% with tie cells counted, 0.09 points
  over its 53% ceiling, and its ECO revision at 53.17%, so their target
  checks fail (`runs/r20_spare_cells.rst`). The spare islands take 0.30
  points. Until 1.3 the check left tie cells (0.10 points) out.
* The 1.0 GHz ECO revision has not been signed off on its new base.
  `reset_both` from random start states has run this time only on the
  metal ECO's netlist, and the DDR5-4800 reset sweep not at all.
* The metal ECO's first sign-off attempt failed `frozen` and `goals`
  because an own-check target rebuilt the ECO under it (the layout came
  out the same); the second, alone, passed (`runs/r23`).
* The metal ECO keeps the wiring of every other net, but 4 of the 20 base
  nets that it must route again ran on M5 to M7, so the masks V1 to M7 change
  (M1 and V7 up stay as drawn). Keeping those masks would need a patch that
  trims only the branches to the moved pins.
* The hold is off after reset, but a released driver that writes ones into
  unused `CONTROL` bits would turn it on; the interface now asks for zeros.
  Failures reach the register file at most every other cycle, so the bench
  tests back-to-back failures two cycles apart.
* Carried from 1.3 (`doc/releases.rst`): the rate beyond the read latency
  bound (C1), the controller's outstanding reads (C8), the reset cut (C2),
  the lane SRAM clock leads, about 1,300 input-port hold buffers a part,
  80,727 synthesized cells against the plan's 50,000, mutant survivors, and
  the 834 ps bench clock.

## Building

You need the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with their versions, the stock flow in
`$FLOW_HOME`, Python 3 with KLayout's module, and the machine's `signoff`
command, which is the project's sign-off and the only judge of what is
signed off.

`make ci` is the test command, and `.ci/run` calls it in an empty build
folder. It runs twelve steps (model self-tests, unit benches, the sign-off
function checks, both syntheses, the base's global placement with its
checks, equivalence and four early sign-off runs), each as soon as the
steps that it reads have passed and its threads fit into `CI_CORES` (15 by
default). Each step prints its start, end, time and peak memory, and a
table follows at the end. In a fresh clone of commit c0c8274 with an empty `HOME`, `make ci
CI_CORES=6` ran all twelve steps in 1,263 s (21 min) beside two sign-off
runs, and all passed; on 15 idle cores it has not been timed.

| command | what it does |
| --- | --- |
| `make final`, `make eco` | the base layout and its I/O ECO revision; add `PART=ddr4800` for the faster part |
| `make metal-eco` | the metal ECO on the routed base: patched RTL, spare mapping, held routing, GDS and mask list |
| `make own-checks`, `make eco-own-checks`, `make metal-eco-own-checks` | the project's checks of a layout |
| `make views` | hand-off views of the five parts |
| `make signoff` | every layout, the five sign-off runs and every own check, as one schedule |

`build/` holds every result and is never committed.
