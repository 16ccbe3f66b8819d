Runs 34 to 39: the 1.0 GHz base under its utilization ceiling
============================================================

The base with spare cells routed at 53.09% utilization with tie cells
counted (run 28), over the floorplan check's ceiling of 53%, and its I/O
ECO revision at 53.17%. Runs 34 to 39 rebuilt the base from the same
synthesized netlist, each with ``make final NUM_CORES=8`` in a scratch copy
of the working tree, and measured each routed layout with ``make
check-targets``. The I/O ECO revision was built with ``make eco
NUM_CORES=8`` on runs 35 and 39. Slack is the flow's worst setup slack in
its final report; sign-off figures of the chosen layout are in the release
record.

What the area is
----------------

Against release 1.3's base, run 28's standard cells had grown by 101 um2:
93.3 um2 of spare islands, 56 um2 more buffers of setup repair after the
tree (1,007 inserted and 690 removed, against 404 and 840), 17 um2 fewer
hold buffers and 26 um2 less in the synthesized cells. Of the 682 tie cells
(30 um2), 512 hold the write-mask pins of the eight lane macros high, one
tie cell a pin, 162 are the spare islands' and 8 drive nothing: the RTL
ties the scan outputs low, and stitching drives them from the chains.

Attempts
--------

================  ===========================================  =========  =====  ========  ======  ========  ============
run               change against run 28                        islands    clock  setup     hold    setup     utilization
                                                                          bufs   inserted  bufs    (flow)
================  ===========================================  =========  =====  ========  ======  ========  ============
28 (reference)    none                                         81         982    1,007     1,763   +39.7     53.09%
34                each macro tie cell shared by 16 pins         78         787    425       1,499   +33.7     52.84%
                  (undone by the repair), 21 um grid
35                21 um grid, idle ties removed                78         774    502       1,752   +40.8     52.95%
36                22 um grid, idle ties removed                72         988    604       2,572   -8.0      53.32%
37                run 35 and tree leaf clusters of 32 sinks     78         990    445       1,907   +37.8     53.12%
38                run 37 and cluster diameter 60 um             78         778    527       1,935   +41.8     53.08%
39                run 35 and the kit's hold buffers in the      78         774    502       1,031   +41.9     52.72%
                  hold repair after the tree
================  ===========================================  =========  =====  ========  ======  ========  ============

Hold buffers count every ``hold*`` cell of the routed layout (the repair
after the tree, global routing's and the routed hold fix).

- Run 34 let each tie cell at a macro serve up to 16 neighbouring pins. The
  placement repair gave every pin its own tie cell again (``RSZ-9912``:
  480 added), since the router's repair keeps one load a tie cell; the
  lower figure came from a different outcome of the repairs, not from the
  ties, and the step was dropped.
- Runs 34 to 38 show how far one netlist spreads: 52.84% to 53.32%. The tree
  builder grouped the ``clk`` sinks into about 700 leaves in runs 34, 35 and
  38 and about 890 in runs 28, 36 and 37 (fanouts near 30 against near 23);
  the setup repair after the tree inserted 425 to 1,007 buffers; the hold
  repair after it 1,358 to 2,440. Run 36 (22 um grid, 72 islands) also
  missed setup by 8 ps. On run 35's placement, a cluster size fixed at 32
  gave the small clusters (run 37), and a 60 um cluster diameter beside it
  the large ones again, but 441 more hold buffers on functional paths than
  run 35 (run 38): neither was kept.
- The hold repair after the tree was the largest class of added cells:
  1,752 buffers in run 35, 1,033 BUFx2 and 719 BUFx4, about 1,300 of them
  on input ports. The platform keeps the kit's hold buffers HB1xp67 to
  HB4xp67 out of repair with every ``xp`` cell. Run 39 repaired setup first
  and then hold with those four allowed (``flow/cts_repair.tcl``,
  ``HOLD_REPAIR_CELLS``): on the same placement, tree and setup repair as
  run 35, the hold repair inserted 1,002 buffers instead of 1,695 (402
  HB1xp67, 176 HB2xp67, 256 HB3xp67, 158 HB4xp67), the routed hold fix 15
  instead of 49, the layout carries 1,031 hold buffers, 71 um2 less, and
  the flow's setup slack is +41.9 ps.

Result
------

Commit 7bfd423 takes run 39's settings for the base: the 21 um spare
grid (78 islands, 858 cells, 89.8 um2), the idle tie cells removed and the
kit's hold buffers in the hold repair after the tree. Its routed base is at
52.72% (spare cells 0.29%, tie cells 0.09%), and its I/O ECO revision, by
its unchanged script, at 52.79% with 0.452% of its cells disturbed; both
target checks pass. Run 35's ECO revision had routed at 53.01%. The faster
part keeps its settings: its utilization has no target.

Not done here: a sign-off run of each attempt. Runs 34 to 38 were read at
the flow's own figures only.
