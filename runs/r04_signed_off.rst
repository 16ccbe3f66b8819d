Run 4: sign-off pass and RTL freeze
===================================

The flow of commit b340e6a was rebuilt from synthesis to GDS
(``make final``), the whole sign-off ran on it with ``--record``, and the
project's own checks ran on the same layout (``make own-checks``). The
sign-off command gave::

    SIGNOFF PASS veena_ppe: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

and the scan shift simulation (eight chains), the four-state reset check
(RTL and synthesized netlist, four seeds each) and the target check all
passed. ``signoff_excerpt.txt`` beside this file holds the verdict lines,
and ``signoff.csv`` the recorded figures, which the command wrote.

The change from run 3 was in the constraints only. Repair after the clock
tree now reads both modes, which fixed shift-mode hold from ``rst_n``, and
``rst_n`` got an input delay in the functional mode, without which a clean
checkout's CI flow check found the synchronizer's first stage
unconstrained.

=======================================  ================  ================
figure                                   run 3             run 4
=======================================  ================  ================
setup WNS, func, SS                      +87.3 ps          +75.4 ps
setup WNS, shift, SS                     n/a               +150.3 ps
worst hold, all modes and corners        -13.1 ps (shift)  +5.2 ps (FF)
cells after synthesis                    80,677            81,593
cell area, no fill or taps               14,098 um2        14,137 um2
utilization (project's definition)       52.0%             52.0%
SLVT share                               n/a               9.3%
hold buffers                             n/a               5,508
static IR drop, worst rail               n/a               2.08% (14.6 mV)
power, workload at 1 GHz                 127.4 mW          127.6 mW
bench cycles per page                    158.5             158.5
router and DRC violations                0, 0              0, 0
=======================================  ================  ================

The clock tree of ``clk`` reaches 18,615 flops with 26 ps of skew at the
slow corner, and the port registers lie within 14.4 ps of the mean
arrival. The SRAM clocks of lanes 1 to 3 and of both single-port macros
arrive 10 to 27 ps ahead of their launching flops at the fast corner, but
lane 0's arrive 4 to 7 ps after theirs, so hold repair carries the margin
there. Power and IR drop rest on the SRAMs' typical-only views and the
macro power of the specification, so they are estimates.

The RTL is frozen at commit b340e6a. The outline at 52% utilization on the
routed layout is a die of 259.2 by 129.6 um (33,592 um2) with a core of
254.9 by 125.3 um (31,931 um2).

The hand-off views (GDS, LEF, netlist, Liberty and SPEF at three corners,
and the SDC of each mode) were written from this layout by ``make views``.
Not run: the ECO revision.
