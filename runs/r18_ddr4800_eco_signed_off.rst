Run 26: the DDR5-4800 ECO revision signed off
==============================================

``signoff run signoff/veena_ppe_ddr4800_eco.toml --record -j 6`` ran in the
working tree of commit c782a81 on the ECO layout of run 25 (routed DEF MD5
``ecb397d0``), with the lock beside the checkout. The layout was built on 8
threads. The run took 4,120 s and peaked at 23.2 GiB of memory, 526 s in,
when the command's own process held 9.4 GiB and six timer sessions 2.1 to
2.8 GiB each::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 531 s
    PASS  slack        36 of 36 items passed, 1131 s
    PASS  routing      5 of 5 items passed, 1798 s
    PASS  ir           2 of 2 items passed, 2685 s
    PASS  drc          3 of 3 items passed, 3037 s
    PASS  clocks       16 of 16 items passed, 4097 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS veena_ppe_ddr4800_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``frozen`` check found no change to the clock tree, the logic, the
ports or the outline against the faster part's routed DEF, and counted 249
added, 212 resized, 16 moved and no removed cells, each within the 1,868 of
its goal. Sign-off's 16 moved cells are the report's 10 plus the 6 resized
cells that also moved (Veena-PPE ECO revision, "Disturbed-cell share").

Against the faster part and the 1.0 GHz ECO
-------------------------------------------

Run 22 is the faster part's signed-off layout that the ECO starts from.
The 1.0 GHz ECO's figures are sign-off's on the layout of run 16, as the
release run 23 read them again. Interface slacks are the flow's, from
``make input-setup-report``; remap slack is sign-off's worst output at SS.
The clock report gives the hold buffers and the SLVT share.

=================================  ======================  ======================  ======================
figure                             DDR5-4800, run 22       DDR5-4800 ECO, run 26   1.0 GHz ECO, run 16
=================================  ======================  ======================  ======================
setup, func, SS                    +30.3 ps                +30.3 ps                +48.6 ps
setup, shift, SS                   +205.9 ps               +205.9 ps               +181.9 ps
hold, func, FF                     +6.5 ps                 +7.0 ps                 +6.5 ps
hold, shift, FF                    +6.5 ps                 +7.0 ps                 +6.5 ps
read inputs, delay                 374.85 ps               474.85 ps               550 ps
write outputs, delay               333.2 ps                433.2 ps                500 ps
``rd_rsp_*`` setup / hold          +236.6 / +8.5 ps        +119.1 / +17.2 ps       +209.7 / +16.4 ps
``rd_req_ready`` setup / hold      +157.7 / +13.7 ps       +54.7 / +18.1 ps        +107.6 / +19.4 ps
``wr_ready`` setup / hold          +111.5 / +28.7 ps       +108.8 / +27.7 ps       +160.4 / +28.5 ps
``cmd_*`` setup / hold             +209.2 / +8.2 ps        +206.3 / +7.5 ps        +282.6 / +7.6 ps
``cpl_ready`` setup / hold         +207.8 / +8.4 ps        +217.2 / +10.0 ps       +304.6 / +9.9 ps
``remap_ready`` setup / hold       +189.0 / +24.9 ps       +163.3 / +37.6 ps       +207.7 / +57.2 ps
``wr_*`` outputs setup             +131.1 ps               +32.1 ps                +201.6 ps
remap outputs setup (sign-off)     n/r                     +61.9 ps                n/r
remap outputs setup (flow)         +82.7 ps                +37.8 ps                +177.1 ps
disturbed cells                    n/a                     471, 0.504%: 249        523, 0.595%: 233
                                                           added, 212 resized,     added, 287 resized,
                                                           10 moved                3 moved
SLVT share                         24.3%                   24.2%                   2.0%
cell area                          14,236.8 um2            14,261.7 um2            13,788.0 um2
utilization (sign-off)             55.2%                   55.3%                   53.2%
static IR drop, worst rail         1.21% (8.49 mV)         1.21% (8.49 mV)         2.23% (15.6 mV)
power, workload at the part's clk  154.5 mW                154.6 mW                128.5 mW
port registers from the mean, SS   33.2 ps                 33.3 ps                 38.5 ps
hold buffers                       1,818                   2,064                   2,140
  scan links                       155                     156                     196
  input ports                      1,341                   1,584                   1,522
  macro inputs                     45                      45                      78
  other functional paths           277                     279                     344
router and DRC violations          0 and 0                 0 and 0                 0 and 0
=================================  ======================  ======================  ======================

The raised delays took about 100 ps from every read input and write
output, and repair gave back little of it because none of them missed:
the worst of them, ``rd_req_ready`` at +54.7 ps and the write outputs at
+32.1 ps, stay above the block's worst path (+30.3 ps, the lane copy
unit, untouched by the ECO). The remap outputs lost 45 ps on the longer
wires to the east edge and keep +61.9 ps at sign-off. Hold rose from +6.5
to +7.0 ps, because the routed hold round mended the three endpoints below
7 ps; the worst is now a scan link inside the fetch staging. The 243 added
input hold buffers are the repair's padding of ``rd_rsp_*`` endpoints
within its margin. Power and IR drop move by less than 0.2 mW and 0.01
points. The SLVT share fell by 0.1 point, because the added cells are LVT.

The port register window is unchanged in substance (33.3 against 41.65 ps),
since the ECO leaves the clock tree as it is. ``make eco-check-targets
PART=ddr4800`` passed on this layout (raised delays 474.85 and 433.2 ps
from the level's SDC, 66 remap pins with the 1.0 GHz ECO's shapes, 906
other pins and 10 macros as in the start database), and its self-test
caught 17 of 17 broken copies, among them the configuration naming the
part's own SDC and a remap pin one M4 track (48 nm) off::

    FAIL eco_input_budget: 263 of 263 rd_* inputs not at 474.85 ps (45% of 833 ps plus 100 ps), such as rd_req_ready (374.85 ps)
    FAIL remap_shapes: remap_data[5] is M4 ( -42 -12 ) ( 42 12 ) at (254.838, 56.796) um N, the reference M4 ( -42 -12 ) ( 42 12 ) at (254.838, 56.748) um N (1 pin)

The project's equivalence job (``make equivalence PART=ddr4800
NETLIST=...eco/6_final.v``) proved the ECO netlist equivalent to the RTL
with the 1 KiB input buffer define. The four-state reset check passed on
the RTL and on the routed ECO netlist at 833 ps (``scan_out`` not sampled,
since the chains are stitched), and the clock report gave the figures
above. All runs used 8 threads for the layout and 6 for sign-off; the
reports named above used 2.

Not run in this record: the random-start ``reset_both`` on the ECO's
netlist, and the views, which were written but not compared with anything.
