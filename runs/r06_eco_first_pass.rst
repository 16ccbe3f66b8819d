Run 6: ECO revision, first pass on the base of run 4
===================================================

The ECO script ``eco/eco.tcl`` of commit 5d31d3a ran through ``make eco`` on
the base database of run 4 (``base/6_final.odb``, 92,760 logic cells without
fill, decap and taps). It moved the 66 remap pins to the lower half of the east edge,
repaired, legalized and routed incrementally, and the stock final report and
GDS steps wrote the ``eco`` variant. The whole target took 67 seconds.

Timing
------

The ECO constraints were timed on the base layout before any change, and
the raised delays cost 100 ps on the read-channel inputs and the
write-channel outputs, which both kept more than 120 ps. The remap outputs
lost about 58 ps to the long wires from the tracker in the north band to
the east edge. Their output buffers (``BUFx2`` and ``BUFx3``, placed next to
the tracker by the base flow) drive the new wires alone, and repair found
no slew, capacitance or setup miss to mend on them.

The table gives the router's own timing, on fresh extraction, at the slow
(SS) and fast (FF) corners in the functional mode. Base figures are with the
base constraints, ECO figures with the ECO constraints.

==========================  ===========  ===========  ===========  ===========
interface, worst path       base setup   ECO setup    base hold    ECO hold
==========================  ===========  ===========  ===========  ===========
``rd_*`` inputs, SS         +225.0 ps    +125.0 ps    +24.5 ps     +38.9 ps
``rd_*`` inputs, FF         +358.6 ps    +258.6 ps    +8.0 ps      +14.7 ps
``wr_*`` outputs, SS        +303.0 ps    +196.2 ps    +75.4 ps     +75.4 ps
``wr_*`` outputs, FF        +428.4 ps    +328.3 ps    +35.4 ps     +35.4 ps
``remap_ready``, SS         +232.8 ps    +212.4 ps    +93.2 ps     +111.4 ps
``remap_ready``, FF         +339.7 ps    +325.7 ps    +44.5 ps     +56.9 ps
``remap_*`` outputs, SS     +142.4 ps    +84.7 ps     +102.4 ps    +152.1 ps
``remap_*`` outputs, FF     +295.5 ps    +255.7 ps    +54.9 ps     +99.0 ps
whole block, SS             +69.0 ps     +69.0 ps     +18.9 ps     +17.9 ps
whole block, FF             +279.9 ps    +255.7 ps    +3.7 ps      +3.1 ps
==========================  ===========  ===========  ===========  ===========

The worst read-channel input path is ``rd_req_ready`` to
``u_fetch.rd_req_tag[2]``, and the worst remap output path is
``u_tracker.remap_data[43]`` to its pin at the south end of the stretch.
The whole block's worst setup path is unchanged by the ECO. In the shift
mode every changed interface has more than 7 ns of setup slack, and hold is
as in the functional mode.

Sign-off timing
---------------

``signoff run signoff/veena_ppe_eco.toml --only timing`` was run on the ECO
layout, with its own extraction. The groups parasitics, electrical, slack
and corners passed, and no path fails in either mode at either corner
(TNS 0). The figures match the base's sign-off run (+75.4 ps setup and
+5.2 ps hold), because the worst paths of the block lie outside the ECO.

=====  ======  ==========  ==========
mode   corner  setup WNS   hold WNS
=====  ======  ==========  ==========
func   SS      +75.4 ps    +22.3 ps
func   FF      +258.2 ps   +5.2 ps
shift  SS      +150.3 ps   +22.3 ps
shift  FF      +543.8 ps   +5.2 ps
=====  ======  ==========  ==========

Repair and disturbed cells
--------------------------

Repair was limited to the paths between the changed ports and their
registers. It mended no setup or electrical miss. Hold repair, with the
base flow's margin of 5 ps, worked on ``rd_rsp_*`` input paths that were
already within that margin in the base, and it added 18 hold buffers and
upsized 8 buffers there. The endpoint that it reported,
``u_tracker.cpl_ready_was``, lies outside the ECO's paths and kept its
+3.7 ps at the fast corner (RSZ-0064).

=======  =====  ======
change   cells  share
=======  =====  ======
added    18     0.019%
resized  8      0.009%
moved    0      0.000%
removed  0      0.000%
sum      26     0.028%
=======  =====  ======

The limit is 2%, or 1,855 cells. The report failed, as it must, when it was
run with a limit of 0. ``signoff run signoff/veena_ppe_eco.toml --only
frozen,goals`` gave the same counts (18 added, 8 resized, none moved or
removed, 120 nets rerouted), passed the frozen table (clock tree, logic,
ports and outline against the base DEF) and the four goals on the counts.
The two goals of the limits file that rest on the bench and the placement
had no figure in that partial run.

Routing
-------

The first try stopped in extraction: with the wires of the moved pins taken
up, RCX refused the whole layout (RCX-0577, 66 open nets). The script now
extracts the base before it moves any pin, and reads that extraction back
without the moved nets, whose parasitics are then estimated.

The incremental route left no violation on a wire. The detailed router
reports 12 spacing items on M1 to M3 between each history RAM and its input
buffer, whose obstructions stand 8 nm apart. The base route reports the same
12 (``5_route_drc.rpt``), and the script counted them apart. Run 5 cleared
them in the base floorplan, and the script now stops on any violation.

What was not checked
--------------------

Only the timing group and the frozen table of the sign-off configuration
were run. Equivalence, routing, antennas, DRC, LVS, IR drop and the rest
waited for a whole sign-off run of ``signoff/veena_ppe_eco.toml`` on the
rebuilt base (run 8).
