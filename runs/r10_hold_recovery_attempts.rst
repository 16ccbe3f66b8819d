Runs 10 to 15: hold-buffer recovery on the base revision
========================================================

Release 1.0 (run 7) carried 5,359 hold buffers on the routed base: 3,534
on scan links, 1,433 at input ports, 74 at macro inputs and 318 on other
functional paths. Runs 10 to 15 removed them at their causes, one change at
a time, each built from synthesis to the routed layout on 8 threads in a
build folder of its own and read with ``make clock-report``. They led to
the layout that runs 16 and 17 signed off.

Before the first of them, the clock report was found to extract a routed
stage without annotating it, so every latency, skew and SRAM lead that it
gave on ``6_final`` up to run 9 was computed without wire delay. It now reads
the final SPEF. On the layout of run 7 the SRAM leads at the fast corner are
8.9 to 26.4 ps with the wires (the input buffers 8.9 to 13.7 ps), not the
1.5 to 18.5 ps of run 7's record.

Causes found on the layout of run 7
-----------------------------------

* Scan links. 10,678 links join two flops of one clock leaf and carry 40
  hold buffers. The 7,759 links between leaves carry 3,570.
* Input ports. Almost every input has 3 or 4 hold buffers (409 of 427
  ``clk`` inputs). Hold is checked against the early arrival of the
  reference flop and the late arrival of the capture flop, so even a
  capture flop clocked at the mean needs about 30 ps of data delay at the
  fast corner. Global routing's repair then adds more on its own
  parasitics: 1,030 hold buffers in run 7 and 445 in run 10. On run 10's
  layout ``rd_rsp_data[5]`` kept 20.6 ps of hold slack at the fast corner
  against the margin of 5 ps, one of its three buffers being from global
  routing. Without that repair (run 13), 24 endpoints were below the
  margin after routing.
* Macro inputs. On run 10's layout, 48 of the 70 macro-input buffers sit
  on the write data of the input buffers, whose launching flops are the
  fetch unit's ungated staging flops, while the macro is clocked from the
  lane's gated branch.

Runs
----

Hold buffers by class on the routed base, from ``make clock-report`` at the
fast corner. Timing is the flow's own final report unless marked as
sign-off's.

===  ==================================================  =====  =====  =====  =====  =====  ============  =========
run  change                                              scan   input  macro  other  total  setup / hold  util.
===  ==================================================  =====  =====  =====  =====  =====  ============  =========
7    release 1.0                                         3,534  1,433  74     318    5,359  +78.7 / +5.3  51.9%
                                                                                            (sign-off)
10   chains by leaf, early capture flops, best SRAM net  303    1,207  70     469    2,049  +37.2 / +5.6  51.1%
                                                                                            (sign-off)
11   SRAM buffer beside the lane's clock gate, lead 15   291    1,439  61     449    2,240  not read      not read
12   hold repair after routing by the resizer            327    1,371  115    472    2,285  +27.0 / +9.3  not read
13   one buffer for each endpoint left after routing     183    1,029  38     380    1,630  +34.9 / +3.4  50.9%
                                                                                            (sign-off)
14   die 254.88 x 127.44 um, window 18 ps                185    1,243  78     340    1,846  +38.2 / +5.0  52.6%
15   2 ps guard on the hold repair after routing         192    1,296  78     341    1,907  +48.7 / +6.4  52.6%
                                                                                            (sign-off)
===  ==================================================  =====  =====  =====  =====  =====  ============  =========

Run 10. The clock tree stage orders the chains by leaf
(``flow/scan_reorder.tcl``): the links between leaves fall from 8,140 to
802 and the link length from 38,563 to 33,359 um, and the scan links keep
303 hold buffers. The input capture flops move to buffers of their own one
level higher (``flow/port_clocks.tcl``), 461 flops on 63 leaves. Sign-off's
``clocks`` check passed, with the furthest port register 37.0 ps from the
mean at the slow corner (limit 50 ps). The input hold buffers fell by 226 only,
and those on other functional paths rose by 151, which was not traced. Setup fell from +78.7 to +37.2 ps on the
same lane parser path, whose logic repair now builds differently (the clock
paths of both ends are the same within 1 ps), and stays met.

Run 11. The SRAM clock buffer was also tried on the lane clock gate's
output, placed beside the gate. That clocked the macros 7 to 42 ps later
than the branch's first buffer does, since the buffer then drives the long
wire to the macro itself. In run 10's first pass, the same net with the
buffer at the macro pins had made the lanes' flops up to 33 ps later at
the fast corner and was stopped. The gate's output stays out of the
search, which now keeps the net with the largest lead. A lead of 15 ps for
the capture flops gave 232 more input hold buffers than run 10: after
routing, the capture flops stood much nearer the mean than the placement
estimates said, and the input delays count from a different reference
flop. The lead stays 10 ps.

Run 12. Global routing repairs setup only, and hold is repaired after
detailed routing on extracted wires. The routed layout had 24 endpoints
below the margin of 5 ps (worst +2.5 ps), but the resizer's hold repair
inserted 679 buffers and resized 429 cells for them, working on paths that
already met the margin, which left more buffers than run 10. Failed.

Run 13. After routing, one buffer is put in front of each endpoint below
the margin (``flow/hold_fix.tcl``): 24 buffers, 0 router violations, and
1,630 hold buffers in all. Sign-off read hold at +3.4 ps where the flow
read +5.0 ps, on the ``free_frame[29]`` input, and the routed utilization
fell to 50.9%, outside the target check's tolerance of 51 to 53%.

Run 14. The die height went to 127.44 um by the floorplan guide's formula
(52.6% routed), and the slow-corner limit of the capture flops to 18 ps of
estimate, after run 10 had put them up to 37.0 ps ahead of the mean at the
slow corner on the routed layout. 21 endpoints were below the margin after
routing. The routed layout of this setting (run 16) still puts the
furthest capture flop 37.9 ps ahead at the slow corner, inside sign-off's
window of 50 ps but not within 30 ps.

Run 15. The hold repair after routing aims 2 ps above the margin, which
added 82 buffers. Sign-off read setup +48.7 ps and hold +6.4 ps
(``--only slack,electrical``, both passed). This is the layout of run 16.

What was not done
-----------------

* Most of the remaining hold buffers (1,296) are at the input ports. The
  early capture flops are bounded by sign-off's window for port registers
  at the slow corner, where a level of the tree moves them 2.3 times as far
  as at the fast corner, so the early clock removes about one buffer an
  input at most. Delay cells in place of buffers were not tried, because
  the kit's delay cells are barred from repair with the other weak cells.
* The lanes' macros lead their launching flops by 10.9 to 15.7 ps at the
  fast corner, short of what their write-data inputs need (78 macro-input
  buffers). A larger lead would need the macros on a clock gate of their
  own, which is a change of the netlist and was not made.
* Runs 11 and 12 were not read by sign-off, and the clock report's count
  of port flops still counts every flop of the clock, so its "furthest port
  flop" is the furthest flop of all. Sign-off's ``clocks`` check is the
  measure of the window.
