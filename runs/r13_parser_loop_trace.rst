Trace of the parser loop between releases 1.0 and 1.1
=====================================================

Release 1.0 signed off the lane parser loop at +78.7 ps and release 1.1 at
+48.7 ps (``func``, SS), from the same synthesized netlist. Most of the 30 ps
is lost in the timing repair at the end of the clock tree stage. The change
behind it is the scan chain reorder by leaf. The reorder puts each chain's
scan-out buffer at the chain's new last flop. In release 1.1 the last flop of
chain 0 is at (7.8, 117.2) um on the west side, and ``scan_out[0]`` is on the
east edge at (254.8, 89.4) um, so the repair starts with ``scan_out[0]``
134.3 ps short of its budget. Because of that one miss, the repair runs its
sequence for a failing design (sizing of every cell, then buffering, then
rebuilding cones of logic) and leaves the loop about 30 ps slower than the
release 1.0 repair, which started with no miss.

The clock is not the cause. Both ends of the loop hang on the same gated lane
branch. Capture less launch, with reconvergence pessimism added back, is -14.9
ps in release 1.0 and -7.0 ps in release 1.1 on the final layouts, which is
7.9 ps in favour of 1.1. The wires are not the cause either. They carry 6 to
32 ps of a data path of 840 to 920 ps at every stage of both releases. The
data path itself is 31.5 ps longer in 1.1 (870.1 against 901.6 ps from the
launch clock pin), and its setup time is 7.4 ps larger. The worst path of 1.1
(lane 3, ``parse.state[0]`` to ``history.request_last_word[0][2]``) has 23 of
its 25 cells placed already at ``3_place``, and 20 of them stay within 0.1 um
(three moved 3.0 to 7.3 um in the clock tree stage and at global routing). The
repair made 2 cells new, a rebuilt AO21 pair, and left 21 of the 25 at LVT,
where placement had 13 of the 23 at SLVT. On the 1.0 layout the same cone is
rebuilt differently and the same pair of flops meets with +103.3 ps.

The smaller die also moves the loop, but not steadily. At placement, with
ideal clocks, the worst loop path is 12.9 ps worse on the 127.44 um die. With
the clock tree stage of 1.0 the smaller die ends 14.0 ps worse after repair,
and with that of 1.1 it ends 10.9 ps better. On the 1.0 placement the clock
tree stage of 1.1 costs 35.7 ps, and 42.5 ps without the early input capture
flops, but it gains 8.7 ps without the reorder. These figures come from
rebuilding only the clock tree stage on the other release's placement (second
table below).

Stage by stage
--------------

Worst setup path from a lane's ``parse`` flops to its ``copy.queue`` or
``history.request`` flops, SS, mode ``func``, in one timing session for each
stage. The parasitics are the flow's own: the placement estimate up to
``4_cts``, the global routing estimate from the stored guides at ``5_1_grt``
and the final SPEF at ``6_final``. Clocks are ideal at ``3_place`` and
propagated after it. Launch and capture are the late and early clock arrivals
at the two flops. Skew is capture less launch, before reconvergence pessimism
(CRPR) is added back. Data is the arrival less the launch latency, and wire is
the share of it in nets.

=========  ==========  ==========  ============  ============  ===========  ===========
stage      slack 1.0   slack 1.1   arrival 1.0   arrival 1.1   data, wire   data, wire
                                                               1.0          1.1
=========  ==========  ==========  ============  ============  ===========  ===========
3_place    +93.4       +80.5       840.0         852.9         840.0, 7.4   852.9, 6.0
4_cts      +64.7       +39.9       1148.8        1166.5        866.7, 18.3  879.6, 9.8
5_1_grt    +56.6       +24.4       1168.4        1214.9        875.5, 32.1  916.8, 11.4
6_final    +69.1       +38.2       1138.5        1165.9        870.1, 11.9  901.6, 9.5
sign-off   +78.7       +48.7       n/r           n/r           n/r          n/r
=========  ==========  ==========  ============  ============  ===========  ===========

Clock of the same paths (ps):

=========  ============  ============  =============  =============  ===========  ===========
stage      launch 1.0    launch 1.1    capture 1.0    capture 1.1    skew, CRPR   skew, CRPR
                                                                     1.0          1.1
=========  ============  ============  =============  =============  ===========  ===========
3_place    ideal         ideal         ideal          ideal          n/a          n/a
4_cts      282.1         286.9         240.7          244.7          -41.4, 25.9  -42.2, 25.8
5_1_grt    292.9         298.1         250.8          258.8          -42.1, 27.1  -39.3, 33.7
6_final    268.4         264.3         229.0          227.7          -39.4, 24.5  -36.6, 29.6
=========  ============  ============  =============  =============  ===========  ===========

With ideal clocks the worst loop path reads +80.3 and +50.9 ps at ``4_cts``,
+69.3 and +33.3 ps at ``5_1_grt``, and +81.4 and +48.1 ps at ``6_final``
(1.0, 1.1). So the whole gap is in the data path from ``4_cts`` on. The loop
is the worst path of the whole design at ``6_final`` in both releases. The
path is lane 2 in 1.0 (``parse.read_position[0]`` to ``copy.queue[2][12]``)
and lane 3 in 1.1. In 1.1 the lane 2 path reads +83.6 ps at ``6_final``,
better than in 1.0. The lane 3 path reads +178.2, +100.7 and +103.3 ps in 1.0
(``3_place``, ``4_cts``, ``6_final``) and +140.0, +41.5 and +38.2 ps in 1.1.
The flow's final extraction reads about 10 ps less than sign-off in both
releases (9.6 and 10.5 ps). The gap is 30.9 ps by the flow and 30.0 ps by
sign-off.

Clock tree stage on the other placement
---------------------------------------

Only the clock tree stage (tree, SRAM clock buffers, and in 1.1 the early
capture flops and the reorder, then repair) was run again, on the placed
database of one release with the scripts and settings of a commit. Each
release's own stage was also rebuilt this way, and both rebuilds gave that
release's ``4_cts.odb`` byte for byte, so the stage is repeatable at this
thread count. Figures are read as in the first table, at ``4_cts``.

==================  ===================================  ==========================  ==========  =============
placement (die)     clock tree stage                     worst before repair (ps)    loop (ps)   loop, ideal
==================  ===================================  ==========================  ==========  =============
1.0 (129.6 um)      1.0 (same file as release 1.0)       +70.7, lane 0 gate enable   +64.7       +80.3
1.1 (127.44 um)     1.0                                  +39.4, lane 0 gate enable   +50.7       +62.5
1.0 (129.6 um)      1.1                                  -84.6, ``scan_out[0]``      +29.0       +51.4
1.0 (129.6 um)      1.1 without the reorder              +68.9, lane 0 gate enable   +73.4       +93.0
1.0 (129.6 um)      1.1 without the early capture flops  -98.1, ``scan_out[0]``      +22.2       +41.9
1.1 (127.44 um)     1.1 (same file as release 1.1)       -134.3, ``scan_out[0]``     +39.9       +50.9
==================  ===================================  ==========================  ==========  =============

In every run that started with ``scan_out[0]`` failing, the first sizing step
made the design worse (27 endpoints below zero in release 1.1, about 1,900 on
the 1.0 placement). Buffering then brought it back to +53 to +59 ps, and the
logic rebuild that followed left it at +25 to +30 ps on lane loop endpoints.
The runs without a miss ended at or above where they started (+70.7 to +70.8,
+39.4 to +52.6 and +68.9 to +81.6 ps by the repair's own figures). The 1.1
repair changed the threshold voltage of 11,708 cells, against 6,728 in 1.0.

Report lines
------------

Release 1.0, ``6_final``, final SPEF::

  268.4 ^ gen_lane[2].u_lane.parse.read_position[0]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
  343.0 ^ gen_lane[2].u_lane.parse.read_position[0]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
  1138.5   data arrival time
  1229.0 ^ gen_lane[2].u_lane.copy.queue[2][12]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
  24.5 1223.5   clock reconvergence pessimism
  -15.9 1207.6   library setup time
  69.1   slack (MET)

Release 1.1, ``6_final``, final SPEF::

  264.3 ^ gen_lane[3].u_lane.parse.state[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
  347.1 v gen_lane[3].u_lane.parse.state[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
  1165.9   data arrival time
  1227.7 ^ gen_lane[3].u_lane.history.request_last_word[0][2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
  29.6 1227.4   clock reconvergence pessimism
  -23.3 1204.1   library setup time
  38.2   slack (MET)

The 1.1 path runs through 24 logic cells, of which 4 are SLVT (a NAND2x1, an
AND3x1 and the rebuilt AO21 pair), against 11 SLVT of 24 on the 1.0 path, where
a BUFx12f and a CKINVDCx16 drive the launching flop's output.

What this means at 833 ps
-------------------------

The plan's section on the DDR5-4800 speed grade puts the loop about 120 ps
short at 833 ps, from the +48.7 ps of run 16. That figure carries the 30 ps
that the repair gave away for an unrelated miss. The same netlist reached
+78.7 ps in release 1.0 and +73.4 ps (flow, ``4_cts``) with the 1.1 scripts
and no reorder on the 1.0 placement, so a repair that starts clean leaves the
loop about 90 ps short (78.7 less 170). That is still too far for sizing at
LVT. SLVT on this cone remains the first step, since 2.0% of cells are SLVT
against the 28% allowed. The loop's clock is not a lever (one gated branch at
both ends), and neither is its wiring. The die height moves it only within the
repair's spread. At 833 ps the flow must start the post-tree repair with no
miss of its own making. One way is to keep each scan-out buffer, or a chain of
buffers, on the way to its port after the reorder. Another is to end each
chain on a flop near its port. The first lines of the repair should then be
read for the worst endpoint before repair. The loop should also be judged on
the placed and post-tree timing with ideal clocks, not on one routed run
alone, because the 2.16 um change in die height moved it by 11 to 14 ps either
way.

What was checked and what was not
---------------------------------

* Release 1.0 was read from a build whose ``flow/``, ``Makefile``,
  ``constraints/`` and ``tools/`` equal commit 366df7d, with netlist MD5
  ``520c68e8`` and a 259.2 by 129.6 um die. No record gives run 7's DEF
  checksum, so its routed DEF (``89a2711d``) was not compared with run 7. Its
  final WNS by the flow (+69.1 ps) is 9.6 ps below sign-off's +78.7 ps, the
  same offset as in 1.1. Release 1.1 was read from the release build, whose
  routed DEF is ``3eb6508d`` as in runs 16 and 17.
* Only SS and mode ``func`` were read, one corner a session, on the flow's
  parasitics. Sign-off's extraction was not run on any stage.
* The runs of the second table stop after the clock tree stage and were not routed,
  extracted or signed off. Their hold, hold buffers and scan-link figures
  were not read. Leaving out the reorder brings back the scan-link hold
  buffers that runs 10 to 15 removed.
* No fix was tried. That covers a scan-out buffer kept toward its port, a
  chain end chosen near its port, and a repair with the scan outputs met
  first.
* Every timing session and rebuild ran on 2 threads, with at most two at a
  time (4 threads).
