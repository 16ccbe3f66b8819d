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

![Routed metal ECO of run 49 (DEF c8848062, which run 53 rebuilt), at 0.25 um a pixel: standard cells in grey, SRAM macros and the 78 spare cell islands in green, the 55 nets that the patch routed in yellow in the register unit's corner](doc/images/veena_ppe_metal_eco_layout.png)

## Status

The latest release is 1.4, commit c53c98f. One `make signoff
SIGNOFF_ARGS=--release` in a fresh clone of it, with nothing built before
it, rebuilt all five layouts and gave SIGNOFF PASS on all five
configurations with nothing open (run 40, `runs/r25_release_1_4.rst`). What
changed in each release is in `doc/releases.rst`.

Since then the 1.0 GHz parts' static IR drop is held to 2.25% per rail, the
specification's 3% less the top grid's share of 0.75%, and all five
layouts were built again and signed off on a new machine, in a fresh clone
of commit e12ce58 with the lock beside it (runs 53 to 59,
`runs/r29_ir_limit_handoff_summaries.rst`). The figures below are those
runs'. Sign-off figures are at SS for setup and FF for hold. Utilization is
the project's target check (cells without fill and taps, plus macros, over
the core), run on the same layouts.

| target | specification | base | metal ECO | ECO revision | DDR5-4800 | DDR5-4800 ECO |
| --- | --- | --- | --- | --- | --- | --- |
| sign-off (run) | SIGNOFF PASS | PASS, 28 passed (58) | PASS, 29 passed (56) | PASS, 29 passed (55) | PASS, 29 passed (57) | PASS, 30 passed (59) |
| setup, func | met at 1.0 GHz / 833 ps | +52.9 ps | +52.9 ps | +52.8 ps | +35.1 ps | +35.1 ps |
| hold | met | +6.0 ps | +6.5 ps | +6.4 ps | +6.2 ps | +6.7 ps |
| static IR drop, worst rail | within 2.25% (1.0 GHz) and 2.1% (1.2 GHz): 3% less the top grid's share | 2.23% | 2.23% | 2.23% | 1.21% | 1.21% |
| port registers about the mean clock | within 5% of the period | 23.6 ps | 23.6 ps | 23.8 ps | 37.5 ps of 41.65 ps | 37.7 ps of 41.65 ps |
| utilization, tie cells counted | 51% to 53% (1.0 GHz); reported (1.2 GHz) | 52.72% | 52.72% | 52.79% | 55.10% | 55.17% |
| SLVT share; flops and clock buffers | at most 28%; LVT at 1.2 GHz | 2.3% | 2.3% | 2.3% | 25.3%, all LVT | 25.2%, all LVT |
| spare cells | about 75 islands of 11 cells; flops on `clk` | 78 islands, 858 cells | 27 used in 9 islands | as the base | 81 islands, 891 cells | as its base |
| metal ECO changes | no cell added, removed, resized or moved; at most 55 nets rerouted | n/a | 0 cells, 55 nets; masks V1, M2, V2, M3, V3, M4 | n/a | n/a | n/a |
| I/O ECO changes | at most 2% of the base's cells | n/a | n/a | 209 added, 184 resized, 11 moved | n/a | 169 added, 290 resized, 9 moved |
| equivalence | proved | sign-off `equiv`, `rtl` | with the patched RTL: sign-off `equiv`, `rtl` | sign-off `equiv`, `rtl` | sign-off `equiv`, `rtl` | sign-off `equiv`, `rtl` |
| throughput at the latency bound, coverage, mutants | 160 cycles a page; 90%; 26 of 30 and 14 of 20 | 155.2 and 158.4 cycles; 99.65% lines; 93% and 90% | the same; 90% and 90% | the same; 90% and 90% | 152.7 and 144.2 cycles; 99.48% lines; 90% and 85% | the same |
| own checks | pass | target check passes; others not run on this build | target check and GDS mask diff pass | target check passes | target check passes | target check passes |

## Since release 1.4

* The metal ECO keeps every old wire. A net that loses a pin is cut there,
  and each pin that a net gains is reached by a branch on M2 to M4 that
  ends on the net's old wiring (`doc/eco.rst`, "Routing at the lowest
  layer"). Its GDS changes only the masks V1, M2, V2, M3, V3 and M4 of the
  base, and its own timing reads OpenROAD's extraction, as sign-off does.
* The 1.2 GHz part's layout no longer depends on how make is started
  (`runs/r26_ddr4800_layout_trace.rst`), and is again `0911026c`, with its
  ECO revision `04b0b1a6`. Every routed DEF is checked against
  `flow/layout_checksums.txt`.
* The 1.0 GHz parts' IR-drop limit is 2.25% per rail. The base drops
  2.23% on VDD, 0.02 points inside it.
* `make views` writes into each part's hand-off folder the clock report of
  its layout at each corner and `veena_ppe_summary.txt`, with the clock
  tree, the worst slack of each mode and corner, the power and the IR drop
  of each rail from the sign-off run that judged the same DEF and GDS. The
  integration notes take their tables from these files (run 60).
* CI checks the metal ECO level: its patched copies of the RTL and the
  testbench, the patched RTL's synthesis, its early sign-off run and its
  design and bench checks.
* The sign-off testbench's `ahb` run reads and writes every unmapped
  address, 0x30 to 0xFC, once the engine is idle, and its `reset_core` run
  does so while `rst_n` is held. Each access must answer OKAY in the time of
  an `ID` read and each read return zero, and after the `ahb` sweep
  `CONTROL`, `REGION_BASE` and `RECLAIM_STATUS` must be unchanged. The
  register unit's bench makes the same checks at the unit. Both fail on a
  front end that decodes core registers from `ahb_addr[7:3]`, which the
  earlier testbench passed (runs 62, 63 and 66). With this testbench
  sign-off's design and bench checks pass on all five configurations, and
  its coverage and mutant figures on the base are unchanged (runs 65, 67
  and 68, `runs/r31_unmapped_bench.rst`). Sign-off's netlist simulations have not
  run it: they need the layouts, which were not rebuilt.

## Open

* No release run has been made since release 1.4. The layouts above have
  release 1.4's checksums for the 1.0 GHz base and ECO revision, and run
  49's for the metal ECO. Of the own checks, only the target check (run 53)
  and the metal ECO's GDS mask diff (run 60) ran on this build. The scan
  shift, the reset checks, the random-start netlist runs and the spare
  reports passed on the same 1.0 GHz layouts in run 40 and on the metal ECO
  in run 49. No release run has made them on the 1.2 GHz layouts
  `0911026c` and `04b0b1a6`.
* The base's static IR drop is 2.23% against the 2.25% limit. A rebuild
  that moves the layout by half a point of utilization
  (`runs/r24_utilization.rst`) may drop more.
* The hand-off SPEF and Liberty views come from the router's extraction,
  which reads the base's setup about 11 ps below sign-off's. The clock
  reports and summary beside them use OpenROAD's extraction, as sign-off
  does. The flow's own final reports of every part also keep the router's
  extraction.
* The stubs' power in the metal ECO (0.12 uW) assumes 0.1 toggles a cycle
  and counts wire capacitance only.
* The base's utilization spreads by about half a point between builds of
  one netlist (`runs/r24_utilization.rst`). The base has 0.28 points below
  its ceiling and the ECO revision 0.21.
* Two pins of the metal ECO needed directives (`eco/metal_clear.txt`,
  `eco/metal_terminals.txt`). They hold for this base only, which the
  checksum check enforces.
* The project's own equivalence job has not proved the routed metal ECO
  netlist: it ended inconclusive twice, once at its 3,600 s budget
  (`runs/r28_metal_eco_six_masks.rst`). Sign-off's `equiv` and `rtl` prove it.
* The hold is off after reset, but a released driver that writes ones into
  unused `CONTROL` bits would turn it on; the interface asks for zeros.
  Failures reach the register file at most every other cycle, so the bench
  tests back-to-back failures two cycles apart.
* The other three parts do not yet carry the hold (`doc/integration.rst`).
* Sign-off's netlist simulations (`gatesim`) have not run the testbench
  with the unmapped-address sweeps; only its RTL runs have (runs 65 and
  67). The next release run makes them.
* The 160-cycle rate holds on the reference model's workload mix, not on
  pages of short matches from 64 or more bytes back, such as the
  workload's text pages alone (about 205 cycles a page).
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
folder. It runs sixteen steps (model self-tests, unit benches, the sign-off
function checks, both syntheses, the base's global placement with its
checks, equivalence, four early sign-off runs, and for the metal ECO its
patched copies of the RTL and the testbench, their synthesis, its early
sign-off run and its function checks), each as soon as the steps that it
reads have passed and its threads fit into `CI_CORES` (15 by default). Each
step prints its start, end, time and peak memory, and a table follows at
the end. On 15 idle cores, `.ci/run` in a fresh clone of commit 14e533c
with an empty `HOME` ran all sixteen steps in 606 s (10 min 6 s; the
package install was not timed), and all passed (run 68):

| step | threads | start | time | peak |
| --- | --- | --- | --- | --- |
| model self-tests | 1 | 0:00 | 4 s | 0.0 GiB |
| unit benches | 2 | 0:00 | 117 s | 0.5 GiB |
| sign-off function checks | 8 | 0:00 | 260 s | 2.6 GiB |
| synthesis, 1.0 GHz | 1 | 0:00 | 148 s | 1.0 GiB |
| synthesis, DDR5-4800 | 1 | 0:00 | 202 s | 1.1 GiB |
| metal ECO, patched RTL and testbench | 1 | 0:00 | 0 s | not measured |
| metal ECO, synthesis of the patched RTL | 1 | 0:00 | 149 s | 1.0 GiB |
| metal ECO, function checks | 2 | 0:06 | 67 s | 1.7 GiB |
| base global placement | 4 | 2:29 | 54 s | 1.1 GiB |
| equivalence | 4 | 4:21 | 21 s | 1.6 GiB |
| placement checks | 2 | 4:21 | 66 s | 1.3 GiB |
| early sign-off, base | 6 | 3:24 | 221 s | 5.3 GiB |
| early sign-off, ECO revision | 3 | 4:21 | 190 s | 2.0 GiB |
| early sign-off, DDR5-4800 | 3 | 4:44 | 186 s | 2.1 GiB |
| early sign-off, DDR5-4800 ECO | 3 | 5:28 | 180 s | 2.0 GiB |
| early sign-off, metal ECO | 3 | 7:06 | 179 s | 2.0 GiB |

| command | what it does |
| --- | --- |
| `make final`, `make eco` | the base layout and its I/O ECO revision; add `PART=ddr4800` for the faster part |
| `make metal-eco` | the metal ECO on the routed base: patched RTL, spare mapping, held routing, GDS and mask list |
| `make own-checks`, `make eco-own-checks`, `make metal-eco-own-checks` | the project's checks of a layout |
| `make views` | hand-off views of the five parts, with each layout's clock reports and a summary of its timing, power and IR drop; needs the sign-off run of the same layout in `build/signoff` |
| `make signoff` | every layout, the five sign-off runs and every own check, as one schedule; `SIGNOFF_ARGS=--release` for a release |

`build/` holds every result and is never committed.
