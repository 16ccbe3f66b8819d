Runs 18 to 21: the DDR5-4800 speed grade from first placement to its routed layout
===================================================================================

All three runs were made with ``make PART=ddr4800`` on 8 threads, in the
working tree of the commits named below, from the faster part's own
synthesis at 833 ps. Each was judged at placement or global routing before
the next was started. Figures are the flow's own unless marked as sign-off's.

Synthesis at 833 ps
-------------------

Synthesis of the faster part's RTL (the define ``PPE_INPUT_BUFFER_1K``,
128x64 input buffers) at 833 ps gave 84,580 cells by its own report (84,570 by
sign-off's count), 18,781 of them registers,
and 14,659.5 um2 of cell area, against 80,737 cells and 14,109.2 um2 for the
1.0 GHz netlist at 1,000 ps. Its own estimate missed the clock by 92 ps, on
the lane parser loop::

    Path from gen_lane[2].u_lane.parse.read_position[4]$_DFFE_PP_/QN to
      gen_lane[2].u_lane.history.request_count[1]$_DFF_P_/D: starts at 20.344,
      arrives at 893.816, is needed at 801.689, slack -92.126

That estimate counts a clock tree and wires that the placement does not yet
have, and it maps to LVT only. The 1.0 GHz netlist is unchanged (MD5
``520c68e8``).

Run 18: first placement with the base's settings
------------------------------------------------

Run 18 took the base's flow settings unchanged, with the denser grid of the
faster part (M5 straps at 5.4 um, M6 at 3.24 um). ``make timing-summary``
on the legal placement (SS, ideal clocks, estimated wires)::

    Worst setup slack 32.0 ps, TNS 0.0 ps
    Failing endpoints: 0

    Five worst logic paths
         slack levels  startpoint -> endpoint
          32.0     23  gen_lane[3].u_lane.parse.read_position[3] -> gen_lane[3].u_lane.parse.position[10]
          33.7     14  gen_lane[3].u_lane.parse.words_taken[0] -> gen_lane[3].u_lane.entry_index[0][1]
          33.7     14  gen_lane[3].u_lane.parse.words_taken[0] -> gen_lane[3].u_lane.entry_page[0][0]
          34.3     14  gen_lane[3].u_lane.parse.words_taken[0] -> gen_lane[3].u_lane.entry_page[0][2]
          34.4     14  gen_lane[3].u_lane.parse.words_taken[0] -> gen_lane[3].u_lane.entry_page[0][1]

    Five worst paths through SRAM macros
         slack levels  startpoint -> endpoint
         108.5     26  gen_lane[3].u_lane.parse.read_position[1] -> gen_lane[3].u_lane.input_buffer.macro/ren_in
         110.3     24  gen_lane[2].u_lane.parse.read_position[0] -> gen_lane[2].u_lane.input_buffer.macro/ren_in
         112.2     23  gen_lane[1].u_lane.parse.read_position[4] -> gen_lane[1].u_lane.input_buffer.macro/ren_in
         156.2     17  gen_lane[0].u_lane.parse.read_position[3] -> gen_lane[0].u_lane.input_buffer.macro/ren_in
         249.7      7  u_tracker.checked_error -> u_free_frames.u_ram.u_ram/addr_in[2]

No endpoint failed, so there was no unit to list. Placement's timing-driven
repair had already made much of the loop SLVT. All five worst logic paths
are in one lane's parser, and the SRAM paths are the parser's reads of its
input buffer. The loop closed at placement without an RTL change, so none
was made.

After the clock tree, setup repair started 92.8 ps short at
``scan_out[0]`` and ended at +18.6 ps, with 18,280 cells changed in threshold
voltage and 1,607 hold buffers. Global routing ended at +27.8 ps with 9
overflowing edges (8 on M6, 1 on M4), all at the pin sides of the lane
macros. Two faults were found in the result:

* 147 scan flops were SLVT (``SDFHx1``, ``SDFHx2`` and ``SDFHx3``), although
  the flow's cell list bars SLVT flops. Repair's threshold-voltage swap does
  not honour that list. The released base carries 5 such flops for the same
  reason.
* The overflow sat where the lane macros leave only M6 to horizontal wires,
  and the denser M6 straps had taken 12.6% of its capacity.

SLVT cells were 23.6% of the standard cells.

Run 19: wider M6 pitch, flops put back on LVT
---------------------------------------------

Run 19 set the M6 straps to 4.32 um and put every SLVT flop back on its LVT
twin after each repair, followed by a setup repair without threshold swaps.
The setup repair after the tree ended 20.4 ps short at ``scan_out[0]``, the
147 flops went back to LVT, and the repair without swaps then ended 4.9 ps
short on 18 endpoints of lane 0's history request. Global routing repaired
that to +22.1 ps, but 13 M6 edges overflowed. Putting the flops back after
repair cost more than the repair could win back without swaps, and
``scan_out[0]`` was again the endpoint that repair started from, as in
release 1.1 (trace of the parser loop between releases 1.0 and 1.1).

Run 20: flops held, long scan tails buffered, narrower M6
---------------------------------------------------------

Run 20 (commit d2b8488) changed three things, each at its cause:

* Flops and clock gates are put back on LVT when the clock tree stage
  starts, since placement repair had already swapped them, and held at
  their cells while each repair runs (``KEEP_FLOPS_LVT``).
* After the leaf order, wires over 100 um are buffered
  (``LONG_WIRE_MAX``): 263 nets, 303 buffers.
* The M6 straps went to 0.16 um at 4.32 um, so that the lane macros keep
  their M6 tracks.

The setup repair after the tree started 6.1 ps short at ``scan_out[0]``
instead of 92.8 and ended at +3.8 ps. Global routing ended at +23.0 ps
with no flop on SLVT and 8 overflowing M6 edges, each over by one track, at
the pin sides of lanes 1 and 2. Detailed routing ended with 0 violations,
and hold repair on the extracted wires left setup at +24.5 ps and hold at
+7.1 ps (FF). Sign-off's checks that were run on this layout
(``--only slack,electrical,clocks,ir,routing,placement,grid``) gave::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      5 of 5 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.3067 % (at most 2.1), 16.1 mV at u_reclaim.u_ram.u_ram (29.675, 106.944)
            fail drop/VSS: 3.6147 % (at most 2.1), 25.3 mV at u_reclaim.u_ram.u_ram (29.675, 106.56)

Sign-off's worst setup slack was +30.7 ps (func, SS), +200.3 ps in shift,
and its worst hold +5.8 ps (func, FF) and +5.7 ps (shift, FF). The clocks
check had not finished when the run was stopped for the grid change below.
The drop failed at the reclaim queue, a macro 6 um high that the narrow M6
straps of each net crossed only once or twice. The grid comparison on this
part's placement (``make grid-compare PART=ddr4800``, default activity, so
only ratios carry over) showed the cause and the fix:

========================================================  =========  =========
grid (M5 pitch / M6 pitch / M6 width, um)                 VDD drop   VSS drop
========================================================  =========  =========
base grid, 10.8 / 5.4 / 0.288                             2.22%      2.07%
5.4 / 5.4 / 0.288                                         2.22%      1.48%
5.4 / 4.32 / 0.288                                        1.06%      1.53%
run 20, 5.4 / 4.32 / 0.16                                 1.41%      2.36%
run 20 with M6 straps at 1.08 um over the reclaim queue   1.28%      1.29%
5.4 / 4.32 / 0.288 with those straps                      1.06%      1.15%
========================================================  =========  =========

Run 21 takes the last grid. The M6 overflow at the lane macros did not
follow the straps: it was 8 edges with more M6 capacity than the base has
and 13 with less, and detailed routing cleared it in run 20.

Run 21: the signed-off layout
-----------------------------

Run 21 (commit 53be570) is run 20 with the grid of the last row: M6 straps
0.288 um wide at 4.32 um, and M6 straps at 1.08 um over the reclaim queue.
It was built from the floorplan on, and the same commit built again in a
fresh clone gave the same routed DEF (MD5 ``e0b309c4``). Setup repair after
the tree ended at +17.5 ps and global routing at +23.0 ps, with 12 M6 edges
over by one track at the lane macros' pin sides and no SLVT flop. Detailed
routing ended with 0 violations, and hold repair on the extracted wires left
+25.5 ps of setup and +7.0 ps of hold (FF). The flow's own drop analysis
read 1.98% and 2.10% against 2.44% and 2.36% in run 20, and sign-off then
read 1.21% and 1.20% (run 22, ``runs/r15_ddr4800_signed_off.rst``).

=====================================  ========  ========  =====================  =====================
figure                                 run 18    run 19    run 20                 run 21
=====================================  ========  ========  =====================  =====================
setup after the tree (flow)            +18.6     -4.9      +3.8                   +17.5
setup at global routing (flow)         +27.8     +22.1     +23.0                  +23.0
global routing overflow, edges         9         13        8                      12
SLVT flops                             147       0         0                      0
SLVT share of standard cells           23.6%     n/r       25.0%                  24.3%
router violations                      n/a       n/a       0                      0
sign-off setup, func SS                n/a       n/a       +30.7 ps               +30.3 ps (run 22)
sign-off hold, FF                      n/a       n/a       +5.8 ps                +6.5 ps (run 22)
sign-off static drop, VDD and VSS      n/a       n/a       2.31%, 3.61% (fail)    1.21%, 1.20% (run 22)
=====================================  ========  ========  =====================  =====================

Not checked in runs 18 to 20: power, clocks, the bench on the netlists and
the decks; run 22 checked them on run 21's layout.
