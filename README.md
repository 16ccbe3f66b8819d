# Veena-PPE

Veena-PPE is the page promotion engine of a CXL Type 3 memory expander, one
engine per DDR5 channel. It reads a compressed 4 KiB page as four 1 KiB LZ77
chunks over the memory controller's 256-bit read channel, decodes them in four
parallel lanes at up to 8 bytes a cycle each, writes the page into a free frame
over the 256-bit write channel, publishes the new mapping to the translation
block, and queues the old compressed slot for reclaim. It is implemented flat
in ASAP7, with ten SRAM macros and spare cell islands for late changes, in five
parts:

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

## Since release 1.4

The work since release 1.4 has not yet been through a release run. Its
figures come from runs 45 to 52, built in the working tree of commit
54d44d1 with the changes that commits 12a9b30 to 20bf39a committed:

* The metal ECO now keeps every old wire. A net that loses a pin is cut
  there (the pin's via and access segment, and behind them only metal under
  the minimum area), and each pin that a net gains is reached by a branch on
  M2 to M4 that ends on the net's old wiring (`doc/eco.rst`, "Routing at the
  lowest layer"). The GDS of the rebuilt metal ECO (run 49) changes only V1,
  M2, V2, M3, V3 and M4 against the base; M1 and V4 up stay as drawn. The
  sign-off `[frozen]` table holds V4 to V9. 55 nets change, 17 stubs of
  29.3 um (5.0 fF, 0.12 uW) stay, and the router's checker finds no new
  marker. Run 50 signed it off (`signoff run
  signoff/veena_ppe_metal_eco.toml --record -j 4`): SIGNOFF PASS, 29
  passed, `frozen` 17 of 17 with V4 to V9, setup +52.9 ps, hold +6.5 ps,
  0 cells changed and 55 nets rerouted (`runs/r28_metal_eco_six_masks.rst`).
* The metal ECO's own timing reads OpenROAD's extraction, since the
  router's extraction read the base 11 ps and release 1.4's ECO 30 ps short
  of sign-off (`runs/r27_metal_eco_timing_trace.rst`). It now reads +52.8 ps
  of setup on the base and on the routed ECO, against sign-off's +52.9 ps.
* The faster part's layout depended on how make was started: a make of the
  base part passed its limited routing repair to the faster part's nested
  build (`runs/r26_ddr4800_layout_trace.rst`). With that fixed, the faster
  part is again the layout of runs 28 and 32 (`0911026c`, 25.3% SLVT), and
  its ECO revision's goal is 2% of that base's cells (1,881). Release 1.3's
  commit still gives its checksum. Runs 51 and 52 signed both layouts off.
* Every routed DEF is checked against `flow/layout_checksums.txt`, and the
  metal ECO stops before its first edit on another base.

## Open

* Release 1.5 (the five configurations in one release run with the new
  metal ECO and the faster part's layout `0911026c`) has not been run.
* The faster part's released layout (1.4) is `34e01af3`, built with the
  base's limited routing repair. The next release returns to `0911026c`
  and its ECO revision `04b0b1a6`. Runs 51 and 52 signed both off outside a
  release run (SIGNOFF PASS, 28 and 29 passed, setup +35.1 ps, the figures
  of runs 32 and 33), without the lock beside them.
* The stubs' power (0.12 uW) assumes 0.1 toggles a cycle and counts wire
  capacitance only.
* The base's utilization spreads by about half a point between builds of
  one netlist, with the tree builder's leaf clustering and the repairs
  after it (`runs/r24_utilization.rst`). The released base has 0.28 points
  below its ceiling; the ECO revision 0.21.
* The flow's own final reports of every part keep the router's extraction
  and read the base about 11 ps below sign-off; only the metal ECO's
  timing changed.
* Two pins of the metal ECO needed directives: a dead end cleared at one
  moved select pin (`eco/metal_clear.txt`) and the terminal layer of one
  branch (`eco/metal_terminals.txt`). They hold for this base only, which
  the checksum check enforces.
* The project's own equivalence job has not proved the routed metal ECO
  netlist: it ended inconclusive twice, once at its 3,600 s budget
  (`runs/r28_metal_eco_six_masks.rst`). Sign-off's `equiv` and `rtl` prove it.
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
table follows at the end. On 15 idle cores, `.ci/run` in a fresh clone of
commit af80e6f with an empty `HOME` ran all twelve steps in 614 s (10 min
14 s; 619 s with the package install), and all passed:

| step | threads | start | time | peak |
| --- | --- | --- | --- | --- |
| model self-tests | 1 | 0:00 | 9 s | 0.0 GiB |
| unit benches | 2 | 0:00 | 155 s | 0.5 GiB |
| sign-off function checks | 8 | 0:00 | 309 s | 2.7 GiB |
| synthesis, 1.0 GHz | 1 | 0:00 | 253 s | 1.0 GiB |
| synthesis, DDR5-4800 | 1 | 0:00 | 328 s | 1.0 GiB |
| base global placement | 4 | 4:14 | 68 s | 1.2 GiB |
| equivalence | 4 | 5:23 | 30 s | 1.7 GiB |
| placement checks | 2 | 5:29 | 88 s | 1.3 GiB |
| early sign-off, base | 6 | 5:23 | 244 s | 5.0 GiB |
| early sign-off, ECO revision | 3 | 5:23 | 221 s | 2.0 GiB |
| early sign-off, DDR5-4800 | 3 | 5:54 | 207 s | 2.2 GiB |
| early sign-off, DDR5-4800 ECO | 3 | 6:58 | 196 s | 2.1 GiB |

| command | what it does |
| --- | --- |
| `make final`, `make eco` | the base layout and its I/O ECO revision; add `PART=ddr4800` for the faster part |
| `make metal-eco` | the metal ECO on the routed base: patched RTL, spare mapping, held routing, GDS and mask list |
| `make own-checks`, `make eco-own-checks`, `make metal-eco-own-checks` | the project's checks of a layout |
| `make views` | hand-off views of the five parts |
| `make signoff` | every layout, the five sign-off runs and every own check, as one schedule; `SIGNOFF_ARGS=--release` for a release |

`build/` holds every result and is never committed.
