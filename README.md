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

![Routed metal ECO of release 1.4 (run 40), at 0.25 um a pixel: standard cells in grey, SRAM macros and the 78 spare cell islands in green, the 55 nets that the patch routed in yellow in the register unit's corner](doc/images/veena_ppe_metal_eco_layout.png)

## Status

The latest release is 1.4, commit c53c98f. One `make signoff
SIGNOFF_ARGS=--release` in a fresh clone of it, with nothing built before
it, rebuilt all five layouts and gave SIGNOFF PASS on all five
configurations with nothing open and no run restarted, and every own check
of every layout passed inside the same command, which took 4 h 13 min (run 40,
`runs/r25_release_1_4.rst`). What changed since release 1.3 (commit
9237549), and the history of every release, is in `doc/releases.rst`.

The figures below are those of run 40. Sign-off figures are at SS for
setup and FF for hold; utilization is the project's target check (cells
without fill and taps, plus macros, over the core).

| target | specification | base | metal ECO | ECO revision | DDR5-4800 | DDR5-4800 ECO |
| --- | --- | --- | --- | --- | --- | --- |
| sign-off | SIGNOFF PASS | PASS, 29 passed | PASS, 30 passed | PASS, 30 passed | PASS, 29 passed | PASS, 30 passed |
| setup, func | met at 1.0 GHz / 833 ps | +52.9 ps | +52.9 ps | +52.8 ps | +29.7 ps | +29.7 ps |
| hold | met | +6.0 ps | +6.5 ps | +6.4 ps | +6.6 ps | +6.6 ps |
| utilization, tie cells counted | 51% to 53% (1.0 GHz); reported (1.2 GHz) | 52.72% | 52.72% | 52.79% | 54.84% | 54.91% |
| SLVT share; flops and clock buffers | at most 28%; LVT at 1.2 GHz | 2.3% | 2.3% | as the base | 19.4%, all LVT | all LVT |
| spare cells | about 75 islands of 11 cells; flops on `clk` | 78 islands on a 21 um grid, all 78 flops on `clk` | 27 used in 9 islands | as the base | 81 islands on a 20 um grid, flops on `clk` | as its base |
| metal ECO changes | no cell added, removed, resized or moved; at most 55 nets rerouted | n/a | 0 cells, 55 nets; masks V1 to M7 but M1 | n/a | n/a | n/a |
| equivalence | proved | sign-off `equiv`, `rtl` | with the patched RTL: sign-off `equiv`, `rtl` | sign-off `equiv`, `rtl` | sign-off `equiv`, `rtl` | sign-off `equiv`, `rtl` |
| static IR drop | within 3%; 2.1% at 1.2 GHz | 2.23% | 2.23% | 2.23% | 1.21% | 1.21% |
| port registers about the mean clock | within 5% of the period | 23.6 ps | 23.6 ps | 23.8 ps | 37.5 ps of 41.65 ps | 37.8 ps of 41.65 ps |
| ECO disturbed cells | at most 2% | n/a | n/a | 397, 0.452% | n/a | 489, 0.521% |
| throughput at the latency bound, coverage, mutants | 160 cycles a page; 90%; 26 of 30 and 14 of 20 | 155.2 and 158.4 cycles; 99.65% lines; 90% and 90% | the same, hold phases in `errors`; 90% and 90% | same RTL as the base | 152.7 and 144.2 cycles; 99.48% lines; 90% and 85% | same RTL as its base |
| own checks | pass | all pass | all pass, with the GDS mask diff | all pass | all pass, with the reset sweep | all pass |

## Open

* The metal ECO keeps the wiring of every other net, but three of the 19
  base nets that it routes again ran on M5, one of them up to M7, so the
  masks V1 to M7 change (M1 and V7 up stay as drawn). Keeping those masks would need a
  patch that trims only the branches to the moved pins.
* The faster part's layout came out of the committed files different from
  the one that runs 32 and 33 had signed off (19.4% SLVT against 25.3%);
  the cause was not traced. Release 1.4 signs off the new one.
* The base's utilization spreads by about half a point between builds of
  one netlist, with the tree builder's leaf clustering and the repairs
  after it (`runs/r24_utilization.rst`). The released base has 0.28 points
  below its ceiling; the ECO revision 0.21.
* The flow's own timing of the metal ECO read the whole block's setup at
  +23.3 ps after the held routing, where sign-off read +52.9 ps; not
  traced.
* The hold is off after reset, but a released driver that writes ones into
  unused `CONTROL` bits would turn it on; the interface asks for zeros.
  Failures reach the register file at most every other cycle, so the bench
  tests back-to-back failures two cycles apart.
* The other three parts do not yet carry the hold (`doc/integration.rst`).
* Carried from 1.3 (`doc/releases.rst`): the rate beyond the read latency
  bound (C1), the controller's outstanding reads (C8), the reset cut (C2),
  the lane SRAM clock leads, about 700 to 1,100 input-port hold buffers a
  part, 80,727 synthesized cells against the plan's 50,000, mutant
  survivors, and the 834 ps bench clock.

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
runs, and all passed; on 15 idle cores it has not been timed here.

| command | what it does |
| --- | --- |
| `make final`, `make eco` | the base layout and its I/O ECO revision; add `PART=ddr4800` for the faster part |
| `make metal-eco` | the metal ECO on the routed base: patched RTL, spare mapping, held routing, GDS and mask list |
| `make own-checks`, `make eco-own-checks`, `make metal-eco-own-checks` | the project's checks of a layout |
| `make views` | hand-off views of the five parts |
| `make signoff` | every layout, the five sign-off runs and every own check, as one schedule; `SIGNOFF_ARGS=--release` for a release |

`build/` holds every result and is never committed.
