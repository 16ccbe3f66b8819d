Run 7: base revision with one-beat read pacing, signed off
==========================================================

The base revision of commit 2ff18f7 was built from a clean checkout by
``make signoff`` (synthesis, the flow to GDS and the ECO on its database),
and the whole sign-off then ran on it with ``--record``::

    SIGNOFF PASS veena_ppe: 27 passed; not applicable: lock, frozen, antenna,
      rebuilt, levels, faults, record

The lock check was not applicable in that separate checkout, and it passed
in the working checkout. The project's own checks passed
on the same layout: scan shift through
all eight chains, the four-state reset check on the RTL and the
synthesized netlist (four seeds each), and the target check. The routed
DEF and netlist of this clean build are identical to those of the working
build that was checked group by group before it (same checksums), so a
rebuild from the committed files gives this layout again.

What changed since run 4
------------------------

The fetch unit now issues one-beat reads with two credits a lane for its
staging and grants a lane at most one request in four cycles, and the
interface bounds the read latency at 74 cycles (design review S3, C1, C5
to C9). The input buffer of each lane stands a legal 56 nm from its
history RAM, which cleared the router's twelve spacing markers, and the
SRAM clock buffer may pass its reach while the lead is under 15 ps, which
brought lane 0's macros ahead of their flops (run 5).

==========================================  =================  =================
figure                                      run 4              run 7
==========================================  =================  =================
setup WNS, func, SS                         +75.4 ps           +78.7 ps
setup WNS, shift, SS                        +150.3 ps          +190.9 ps
worst hold, every mode and corner           +5.2 ps (FF)       +5.3 ps (FF)
cells after synthesis                       81,593             80,727
placed cells                                92,760             91,316
cell area, no fill or taps                  14,137 um2         14,100 um2
utilization (sign-off, with taps)           52.5%              52.3%
SLVT share                                  9.3%               2.6%
hold buffers                                5,508              5,359
router violations                           12 (not counted)   0
DRC violations                              0                  0
static IR drop, worst rail                  2.08%              2.08% (14.6 mV)
power, workload at 1 GHz                    127.6 mW           128.4 mW
bench, workload                             158.5 cycles/page  155.2 cycles/page
bench, worst order at the latency bound     172.8 (64-112)     157.7 (74 cycles)
bench, raw pages at the latency bound       n/a                158.4 cycles/page
mutants, all and control                    26/30, 18/20       27/30, 18/20
line and branch coverage                    99.5%, 98.7%       99.6%, 98.9%
clock skew, slow corner (clock report)      26 ps              37.3 ps
==========================================  =================  =================

Worst paths
-----------

Setup in the functional mode at the slow corner, from sign-off's
``timing/func/SS/setup.rpt``. All five start at a lane parser's read
position and run through the token decode (27 logic levels, about 860 ps)
into the copy stage's operation queue or the history reader, the one-token-
a-cycle loop of the plan's lane pipeline.

======  =============================================  =================================================
slack   start                                          end
======  =============================================  =================================================
+78.7   ``gen_lane[2].u_lane.parse.read_position[0]``  ``gen_lane[2].u_lane.copy.queue[2][12]``
+79.4   ``gen_lane[2].u_lane.parse.read_position[0]``  ``gen_lane[2].u_lane.history.request_last_word[3][4]``
+79.8   ``gen_lane[3].u_lane.parse.read_position[3]``  ``gen_lane[3].u_lane.copy.queue[0][65]``
+80.2   ``gen_lane[2].u_lane.parse.read_position[0]``  ``gen_lane[2].u_lane.history.request_last_word[1][6]``
+81.1   ``gen_lane[2].u_lane.parse.read_position[0]``  ``gen_lane[2].u_lane.history.request_last_word[0][6]``
======  =============================================  =================================================

Setup in the shift mode at the slow corner. The worst paths are the 1 ns
``set_max_delay`` of the register bridge, from the ``hclk`` side's request
address into the reclaim queue's counters, which the constraint holds in
both modes (20 logic levels including a carry chain).

======  =========================================  ===============================
slack   start                                      end
======  =========================================  ===============================
+190.9  ``u_regs.front.request_address[3]``        ``u_reclaim.ram_count[6]``
+204.2  ``u_regs.front.request_address[3]``        ``u_reclaim.staging_count[1]``
+222.6  ``u_regs.front.request_address[3]``        ``u_reclaim.ram_count[5]``
+254.4  ``u_regs.front.request_address[3]``        ``u_reclaim.reclaim_room``
+257.3  ``u_regs.front.request_address[3]``        ``u_reclaim.ram_count[4]``
======  =========================================  ===============================

Hold at the fast corner, the same in both modes. The worst are AHB write
data inputs, whose minimum input delay is 0 against the mean ``hclk``
arrival. Hold repair stops at its margin of 5 ps, which is what limits
them.

======  ===================  ================================
slack   start                end
======  ===================  ================================
+5.3    ``ahb_wdata[25]``    ``u_regs.front.wdata_q[25]``
+5.6    ``ahb_wdata[28]``    ``u_regs.front.wdata_q[28]``
+5.6    ``ahb_wdata[30]``    ``u_regs.front.wdata_q[30]``
+5.6    ``ahb_wdata[31]``    ``u_regs.front.wdata_q[31]``
+5.7    ``ahb_wdata[3]``     ``u_regs.front.wdata_q[3]``
======  ===================  ================================

Clock tree and hold buffers
---------------------------

``make clock-report`` on the final layout gives the lead of each SRAM clock
over the mean clock arrival at the flops that launch into it, at the fast
corner. All ten are ahead. The input buffers lead by only 1.5 to 4.5 ps,
because their launching flops now arrive about 6 ps earlier than in run 5
and their clock already hangs on the highest net of the lane's branch.

======================================  ==========
SRAM clock                              lead (ps)
======================================  ==========
lane 0 history RAM                      10.2
lane 0 input buffer                     4.5
lane 1 history RAM                      9.7
lane 1 input buffer                     3.4
lane 2 history RAM                      10.3
lane 2 input buffer                     3.2
lane 3 history RAM                      9.5
lane 3 input buffer                     1.5
free-frame cache                        18.5
reclaim queue                           14.6
======================================  ==========

==========================  =====  =====
hold buffers by class       run 4  run 7
==========================  =====  =====
scan links                  3,407  3,534
input ports                 1,502  1,433
macro inputs                155    74
other functional paths      444    318
total                       5,508  5,359
==========================  =====  =====

Flow stage times
----------------

Wall time of each stage in the clean build, on 8 threads, from the stamp
files of the build.

================================================  ========
stage                                             time
================================================  ========
synthesis                                         1 m 49 s
floorplan, macros, pins, taps, power grid         17 s
global placement with scan stitching              23 s
repair and detailed placement                     20 s
clock tree, repair and clock report               77 s
global routing and repair                         14 s
detailed routing and fill                         18 s
extraction, final report, GDS and clock report    53 s
ECO revision                                      65 s
================================================  ========

Not run on this layout: the four-state simulator on the new bench, and
the hand-off views until ``make views`` after this run.
