Run 22: the DDR5-4800 speed grade, signed off
=============================================

``signoff run signoff/veena_ppe_ddr4800.toml --record -j 6`` ran on the
routed layout of run 21 (commit 53be570, flow on 8 threads, routed DEF MD5
``e0b309c4``) in the working tree, and wrote the part's rows of
``runs/signoff.csv`` (commit a29fdde)::

    SIGNOFF PASS veena_ppe_ddr4800: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

The run took 3,923 s, most of it in the single-threaded ``clocks`` check.
The project's own checks passed on the same layout (``make PART=ddr4800
own-checks``): scan shift through all eight chains of the routed netlist,
the four-state reset check on its RTL and synthesized netlist (four seeds
each), ``reset_both`` from 12 random start states, the target check
(utilization reported, SLVT share, flops and clock buffers LVT, pin sides,
macro orientations, chains, layers) and the reset sweep (420 cases). Their
self-tests caught every broken copy once the scan bench had its all-ones
pass (``tests/scan/scan_shift_tb.sv``). ``make views-ddr4800`` wrote
the part's views (GDS, LEF, netlist, Liberty and SPEF of each corner, one
session a corner, and the SDC of each mode).

Bench runs and their latencies
------------------------------

Every run passed on the RTL and on both netlists from random starts. The
bench counts read latency in ``clk`` cycles. Sign-off passes
``+period_ns=0.833``, and the simulator rounds each half period to 417 ps,
so the runs' ``clk`` is 834 ps, which the power check notes.

======================  =============================  =======================  ====================
run                     read latency                   at 833 ps                figure
======================  =============================  =======================  ====================
``test=workload``       64 to 80 cycles                53.3 to 66.6 ns          152.7 cycles a page
``test=raw``, bound     89 cycles, in request order    74.1 ns                  144.2 cycles a page
``test=order``          89 cycles, up to 8 less for    74.1 ns                  156.9 cycles a page
                        a read that overtakes
======================  =============================  =======================  ====================

The goals hold all three figures to 160 cycles a page. The workload figure
is a cycle-level figure, since its memory is faster in time than the
interface's bound. Coverage was 99.5% of lines and 98.7% of branches.
Mutants: 27 of 30 caught over all modules and 17 of 20 in control logic.
Five of the six survivors are of the kinds that the test plan explains for
the 1.0 GHz runs (a window bit that never decides, a history reader's reset
and RAM addresses loaded outside their enables, a staging count). The sixth,
the fetch unit's grant spacing counter running on without a grant
(``rtl/ppe_fetch.sv``, survivor 109), limits the unit to one request in four
cycles, which no run of the testbench checks. The fetch unit bench now
checks each request's cycle and fails on it (Veena-PPE test plan,
"Coverage and mutants").

Against run 16
--------------

=========================================  ================================  ================================
figure                                     run 16, base at 1.0 GHz           run 22, faster part at 1.2 GHz
=========================================  ================================  ================================
setup WNS, func, SS                        +48.7 ps                          +30.3 ps
setup WNS, shift, SS                       +181.9 ps                         +205.9 ps
worst hold, func and shift                 +6.4 ps (FF)                      +6.5 ps (FF)
worst input setup slack                    +161.1 ps (``wr_ready``)          +111.5 ps (``wr_ready``)
synthesized cells                          80,727                            84,570
placed standard cells                      87,852                            92,897
cell area, no fill or taps                 13,763 um2                        14,237 um2
utilization, project's count               52.6%                             54.8% (reported, no target)
utilization, sign-off (with taps)          53.1%                             55.2%
SLVT share of standard cells               2.0%                              24.3%
SLVT flops and clock buffers               5 flops                           none
power, workload, total                     128.4 mW                          154.5 mW
  clock network                            10.2 mW                           11.4 mW
  macros                                   84.0 mW                           100.2 mW
supply current at 0.70 V                   183 mA                            221 mA
static IR drop, worst rail                 2.23% (15.6 mV)                   1.21% (8.5 mV), limit 2.1%
clock skew, SS (sign-off)                  48.1 ps                           50.6 ps
port registers from the mean, SS           38.2 ps (window 50 ps)            33.2 ps (window 41.6 ps)
hold buffers (clock report)                1,907                             1,818
  scan links                               192                               155
  input ports                              1,296                             1,341
  macro inputs                             78                                45
  other functional paths                   341                               277
lane SRAM clock lead, FF                   10.9 to 15.7 ps                   9.6 to 23.5 ps
router violations, DRC                     0, 0                              0, 0
wire length                                591,646 um                        620,117 um
=========================================  ================================  ================================

The worst setup paths are the lane loops, as at 1.0 GHz: ``make
timing-summary`` on the final database read +25.4 ps at the flow's
extraction, from lane 2's copy position to its source register, and +31.0
ps on lane 0's parser loop (``parse.read_position`` to
``history.request_last_word``), 24 to 28 levels. The loop closed by
implementation alone (SLVT where repair put it, sizing, and a repair that
no longer starts from a long scan tail), so the RTL is unchanged for timing.
The hold buffers of the input ports remain the largest class; their early
capture flops stand 33.2 ps from the mean at SS, inside the 41.6 ps window.

What was not checked
--------------------

The lock check ran in this working tree. The faster part has no ECO
revision. Power and the drop rest on the macros' typical-only views and the
specification's macro power; sign-off's DRC ran its deck on a sample of
windows, as for the other parts.
