Run 5: macro spacing and SRAM clocks on the frozen netlist
=========================================================

Run 5 rebuilt the layout of commit 70f4b50 from the floorplan to GDS on the
synthesized netlist of run 4 (the RTL of b340e6a), in a build folder of its
own, to judge two flow changes before the RTL changed again. Sign-off ran
only its ``slack`` and ``electrical`` groups on it.

In run 4 the router reported twelve spacing markers, one on each of M1 to
M3 for each lane, between the blockages of the history RAM and the input
buffer, which stood 8 nm apart against a spacing of 18 nm::

    violation type: Metal Spacing
        srcs: inst:gen_lane\[0\].u_lane.history_buffer.macro inst:gen_lane\[0\].u_lane.input_buffer.macro
        bbox = (51.7040, 57.0720) - (51.7120, 85.0720) on Layer M1

``flow/macros.tcl`` now starts the input buffer at least the widest spacing
of the layers that both macros block east of the history RAM, and the track
step then puts it 56 nm away. The floorplan check reads the blockages from
the LEF and fails on a gap under a layer's spacing. Run on run 4's placed
design it failed on exactly the twelve pairs that the router reported, and
its self-test moves an input buffer back to 8 nm and sees the check fail.

Lane 0's SRAM clocks arrived 4 to 7 ps after their launching flops at the
fast corner in run 4. The clock tree script hung each macro's clock buffer
on the branch net nearest the macro that put the pins 30 ps ahead, but
never on a net driven more than 50 um away, and every net of lane 0's
branch within that reach was late (-35 and -12 ps at the tree stage). The
reach is now passed while the lead is under 15 ps, and lane 0's buffers
hang on the lane's first buffer level.

=======================================  ================  ================
figure                                   run 4             run 5
=======================================  ================  ================
router violations                        12                0
SRAM clock lead, fast corner, final      -7.3 to 27.3 ps   10.1 to 27.6 ps
hold buffers                             5,508             4,991
  scan links                             3,407             3,078
  input ports                            1,502             1,630
  macro inputs                           155               76
  other functional paths                 444               207
setup WNS, func, SS (sign-off)           +75.4 ps          +107.0 ps
worst hold, all modes (sign-off)         +5.2 ps           +3.1 ps
clock skew, slow corner                  26 ps             31.4 ps
SLVT share                               9.3%              12.7%
utilization (project's definition)       52.0%             52.0%
=======================================  ================  ================

The hold buffer counts of run 4 were taken by the new clock report on run
4's final database. Run 5 was not signed off as a whole, and its bench,
equivalence, DRC and LVS were not run. Both changes were kept for the
next base build.
