Veena-PPE floorplan and placement
=================================

The block is a 2:1 rectangle with its long edges north and south. The read
and write channels enter on the south edge, the lanes stand side by side in
columns across the middle, and the tracker runs along the north edge beside
the command, completion and remap ports. Data flows up from the read pins into
the lanes and back down to the write pins. The scripts that build this layout
are in ``flow/``, and they find every macro and port by query, so you never
edit an instance path in them.

Outline
-------

The outline is set by one variable, ``DIE_HEIGHT`` in ``flow/config.mk``. The
die is twice as wide as it is high, and the core is inset by ``CORE_MARGIN``
(2.16 um) on every side. Keep both values on multiples of 2.16 um, which is
eight rows of 0.27 um and a whole number of M4 and M5 track pitches, so that
rows, tracks and macros line up with the outline.

Utilization is counted as the area of the standard cells without fill and
taps, plus the macros, over the core. It must be 52% on the final routed
layout. The core area follows from the standard-cell area A that the routed
layout will hold:

.. math::

   (2H - 2m)(H - 2m) = \frac{A + 2499\ \mu m^2}{0.52}

where H is the die height and m the core margin. Solve for H and round it up
to a multiple of 2.16 um. The plan's first estimate of A, 8,900 um2, gave a
216 by 108 um die. The first synthesis of the lanes, fetch, write and register
units gave 10,300 um2 of standard cells, about 11,900 um2 once scan flops and
port buffers are placed, and with 15% more for the clock tree, repair and hold
buffers the routed layout is expected to hold 13,700 um2. That sets H to
129.6 um, a 259.2 by 129.6 um die and a 254.88 by 125.28 um core (31,931 um2),
on which releases up to 1.0 were built.

Once a full pass has been routed, take A from it and set ``DIE_HEIGHT`` again,
for example ``make floorplan DIE_HEIGHT=127.44`` while you try it out. Release
1.1 removed about 3,450 hold buffers, and its routed layout held A = 13,750
um2 on the old die, 50.9%, outside the target check's tolerance of one point
around 52%. The formula then gives H = 128.3 um. Of the two steps around it,
127.44 um gave 52.6% on the routed layout against 50.9% for 129.6 um, so the
die is now 254.88 by 127.44 um, with a 250.56 by 123.12 um core (30,849 um2).

========================  ==================  ==============  ======  ==========
macro                     role                size (um)       count   area (um2)
========================  ==================  ==============  ======  ==========
``fakeregfile_128x64``    history RAM         8.36 x 33.60    4       1,123.6
``fakeregfile_64x64``     input buffer        8.36 x 28.00    4       936.3
``fakeram7_256x32``       free-frame cache    8.36 x 42.00    1       351.1
``fakeram7_64x28``        reclaim queue       14.63 x 6.00    1       87.8
total                                                         10      2,498.8
========================  ==================  ==============  ======  ==========

The DDR5-4800 speed grade keeps this die, the pin places and the macro
places and orientations. Its input buffers are ``fakeregfile_128x64`` (8.36
by 33.60 um), 5.6 um taller than the 64x64 ones, and each is centred on the
same point, so it reaches 2.8 um further north and south. Its ten macros
take 2,686.1 um2. The macro script tells a lane's two macros apart by
instance name (``input_buffer`` and ``history_buffer``), because in this
part both have the same master. Its utilization is reported, without a
target, since the outline is the base's.

Macros
------

Every macro of these kits has its pins on the west edge, on M4, and blocks M1
to M4 over its whole area. The placement turns each one so that its pins face
the logic that uses them:

========================  ===========  ==========  ================================================
macro                     orientation  pins face   place
========================  ===========  ==========  ================================================
history RAM               R0           west        middle of its lane column, west half
input buffer              MY           east        back to back with the history RAM, east half
free-frame cache          MY           east        west core edge, centred on the lane band
reclaim queue             MY           east        west end of the tracker band
========================  ===========  ==========  ================================================

The lane columns share the core width east of a west column of
``WEST_COLUMN_WIDTH`` (20.16 um), which holds the AHB logic and the free-frame
cache. With four lanes each column is 57.6 um wide. A lane's two macros take
16.73 um in its middle, so about 20 um of rows remain on either side. The copy
and pack logic sits west of the pair and the window and parser east of it, each
next to the pins of its own macro. The lane number of a macro is the first
index after ``lane`` in its instance name (``gen_lane[2].u_lane...`` or
``u_lane_2/...``), and lane 0 is at the west.

The lane band is centred at ``LANE_BAND_CENTER`` (0.55) of the core height,
which leaves the south band (about 50 um) for the beat staging of the fetch
unit and the packing buffers of the write unit, the two largest groups of
flops, and the north band (about 39 um) for the tracker. The reclaim queue
stands in the north band at ``RECLAIM_BAND_CENTER`` (0.85).

Each macro origin is moved up to the next point where its first pin is centred
on an M4 track and an M5 track. The input buffer starts at least the spacing of
the layers that both macros block (18 nm on M1 to M3) east of its history RAM,
and the track step then sets the gap to 56 nm. The router checks the
blockages of two macros against each other, so a smaller gap gives a spacing
marker on each of those layers, and the floorplan check fails on it.

Keep-outs
---------

Rows are cut ``MACRO_ROWS_HALO_X`` and ``MACRO_ROWS_HALO_Y`` (1.08 um) around
every macro. On the pin side a soft placement blockage extends a further
``MACRO_PIN_KEEPOUT`` (4.32 um), so that global placement leaves room for pin
access and for the hold buffers that the macro inputs will need, while repair
and hold buffers may still be placed there.

A row piece narrower than 14 um beside a macro gets no tap cell. The floorplan
is sized so that none arises: the narrowest piece beside a lane macro is about
20 um (half a column less half the pair and the 1.08 um halo), and lane columns
stay wide enough down to a die height of 106 um. The tap script drops any piece
under ``MIN_ROW_PIECE`` (14 um) anyway, and the floorplan check fails when a
gap of that kind exists.

Pins
----

North and south pins are on M5, east and west pins on M4. Each group is spread
evenly over its stretch of edge, on tracks, and pins keep clear of any stretch
of edge that a macro stands against.

======  ==================================================  ==============================================
edge    ports, in order                                     stretch
======  ==================================================  ==============================================
south   ``rd_*`` and ``wr_*`` in the controller's order     whole edge, west to east, bit 0 first
north   ``cmd_*``, ``free_*``                               west half
north   ``clk``, ``rst_n``                                  2 um at the middle
north   ``cpl_*``, then ``remap_*``                         east half, remap at the east end
west    ``hclk``, ``hreset_n``, ``ahb_*``                   north of the free-frame cache, from the corner
east    ``scan_en``, ``test_mode``, ``scan_in*``,           upper half; the lower half stays empty for the
        ``scan_out*``                                       remap pins of the ECO revision
======  ==================================================  ==============================================

The south order is read from the table "Controller port order" in the
interface specification every time the floorplan is built, so you change it
there and nowhere else. The pin script stops if a ``rd_`` or ``wr_`` port is
missing from that table or the table names a port that the design lacks.

Power grid
----------

The grid carries VDD and VSS on M1 to M7, and its M7 straps are the block's
supply pins, which the top level reaches from M8.

=====  ===========  ============  =============================  ==================================
layer  width (um)   pitch (um)    role                           vias
=====  ===========  ============  =============================  ==================================
M1     0.018        row           rails on the cell rows         to M2
M2     0.018        row           rails on the cell rows         stacked to M5
M5     0.12         10.8          straps over the rows           to M6
M5     0.12         2.16          straps over each macro         to the macro's M4 pins and to M6
M6     0.288        5.4           straps                         to M7, cuts at 0.08 um
M7     0.288        10.8          straps and supply pins
=====  ===========  ============  =============================  ==================================

The pitch is that of one net, and the VSS strap of each layer sits half a pitch
from the VDD strap. The M6 pitch is small enough that both nets cross the
6 um high reclaim queue wherever it stands. The vias between M6 and M7 get a
cut pitch of 0.08 um, because the default arrays break the V6 spacing rule.

The grid is sized for 150 mW at 0.70 V: 36 mW in the macros (4 mW in each
two-port and 2 mW in each single-port macro) and a bound of 114 mW in the
logic. Spread over the rows of a 216 by 108 um outline that is 8.6 uA/um2,
more than any larger outline sees. The placed design, with the default
activity and without a clock tree, gave an estimate of 38 mW of logic at the
slow corner and 59 mW at the fast one. The static drop on each rail then adds up as
follows, for a strap fed at both ends and loaded evenly:

==========================================  ========
part                                        drop
==========================================  ========
M1 and M2 rails between M5 straps           0.9 mV
M5 straps between M6 straps                 1.3 mV
M6 straps between M7 straps, logic          0.9 mV
M6 straps between M7 straps, a macro        3.6 mV
M5 macro straps between M6 straps           0.6 mV
total                                       7.3 mV
==========================================  ========

That is about 1.0% of the supply against the block's limit of 2.25% per
rail, which is the specification's 3% less the top grid's share of 0.75% at
this part's current. Sign-off measures the drop on the routed layout with
the workload's activity.

Grid of the DDR5-4800 speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.2 GHz part draws about 1.2 times the base's current in the same slot,
so the top's share of the 3% per rail grows to 0.9% and the block must hold
its own drop within 2.1%. The base grid measured 2.23% at 1.0 GHz (run 16),
which scales to about 2.7% at 1.2 GHz, so the faster part's grid is denser
from the start. Its M7 straps, which are the top's connection, are the
base's.

=====  ===========  ============  ===============================================
layer  width (um)   pitch (um)    change from the base
=====  ===========  ============  ===============================================
M5     0.12         5.4           half the base's pitch
M6     0.288        4.32          0.8 of the base's pitch
M6     0.288        1.08          over the reclaim queue only, in a grid of its own
=====  ===========  ============  ===============================================

Most of the drop in the hand estimate above lies in the rails between M5
straps and in the M5 straps between M6 straps, so the M5 pitch is halved
first, which quarters the rails' share. The drop at a macro, however, comes
through the M6 straps that cross it. The reclaim queue is 6 um high and
meets only one or two core M6 straps of each net, and it was the worst place
of both rails on the first routed layout of this part (VDD 2.31% and VSS
3.61%, run 20, with 0.16 um M6 straps). It therefore gets its own M6 straps
at 1.08 um. The settings were compared on the part's placement with
``make grid-compare PART=ddr4800``, which builds each grid again and reports
the worst drop of each rail with the default activity. Only the ratios
between its rows carry over to sign-off:

=========================================================  =========  =========
grid (M5 pitch / M6 pitch / M6 width, um)                  VDD drop   VSS drop
=========================================================  =========  =========
base grid, 10.8 / 5.4 / 0.288                              2.22%      2.07%
5.4 / 4.32 / 0.16 (run 20)                                 1.41%      2.36%
5.4 / 4.32 / 0.16 with M6 at 1.08 over the reclaim queue   1.28%      1.29%
5.4 / 4.32 / 0.288 with M6 at 1.08 over the reclaim queue  1.06%      1.15%
=========================================================  =========  =========

Scaled by the last row, run 20's sign-off figures become about 1.7% on
either rail. Sign-off's figure on the signed-off layout is in the run
record of that layout. The M6 straps take 13% of the M6 tracks, against 11%
in the base. Global routing overflowed by one track on 8 to 13 M6 edges at
the lane macros' pin sides whatever the M6 straps were, because the 1 KiB
input buffers are 5.6 um taller and leave only M6 to horizontal wires over
them, and detailed routing cleared those edges.

Scan
----

Synthesis maps every flop to ``DFFHQNx*``. After the floorplan,
``flow/scan_swap.tcl`` rebuilds each one as the ``SDFHx*`` of the same drive
under the same name, because the flow's own scan replacement crashes on this
kit. SDFH has only the inverted output, as DFFHQN has, so the functional
connections do not move, but each stage of a chain inverts. No scan flop has
an asynchronous reset, and the RTL uses synchronous resets only.

After a first global placement without timing, ``flow/scan_stitch.tcl``
stitches eight chains by location. The flops of the clock with the most
registers (``clk``) are split into seven chains by vertical strips of equal
count, and those of every other clock (``hclk``) form a chain of their own, the
last one. Within a chain the order snakes through bands 5.4 um high from north
to south. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and its last
output reaches ``scan_out[i]`` through a new buffer, which replaces the
constant driver of the RTL. A chain never ends on the first stage of a
synchronizer, which is a flop whose data comes only from ``rst_n``,
``hreset_n`` or flops of the other clock. Every ``SE`` pin is on ``scan_en``,
whose buffer tree is built by placement repair.

This first order is written to ``build/flow/scan_stitch.txt``, which the
floorplan and scan check reads on the placed design. It only serves until
the clock tree exists. Stitched by location, 8,140 of the 18,757 links join
flops on different clock leaves, and in shift mode such a link misses hold
at the fast corner by the skew between the two leaves and the derates on
their separate branches. Release 1.0 carried 3,534 hold buffers on scan
links for that reason. Once the tree is built, ``flow/scan_reorder.tcl``
(sourced by ``flow/cts_repair.tcl``, before timing repair) orders each
clock's flops again by leaf:

* the leaves of ``clk`` are sorted by the x of their centre and cut into
  seven pieces of the stitched chain lengths, a leaf on a cut being split
  by x, and ``hclk`` keeps its one chain;
* each chain starts at its northernmost piece and goes on to the piece
  that costs least, counted as the distance in um plus
  ``SCAN_ORDER_PENALTY`` (2 um) for each ps by which the next leaf is
  clocked later than the current one at the fast corner, so that a link
  between leaves runs towards an earlier leaf where the wire allows it;
* within a piece the flops follow each other by nearest neighbour from
  the one nearest the previous flop.

The scan ports and the chain lengths stay as stitched, a chain still never
ends on a synchronizer's first stage, and the end of each chain is hung on
the cells that lead to its ``scan_out`` alone. Cells that fed nothing but
scan inputs are removed. The reorder prints the links between leaves and
the summed link length before and after, and writes the final order to
``build/flow/scan_chains.txt`` for the scan shift simulation and the target
check. Each line after the header holds the chain, the position counted
from ``scan_in``, the clock and the instance name as in the netlist,
without escapes::

   # chain position clock instance
   0 0 clk u_fetch.staging_data[17]$_DFF_P_

A bit shifted in at ``scan_in[i]`` is inverted once by each flop that it passes.

Spare cells
-----------

Every part carries spare cells, so that a late functional change can be made
in metal alone. ``flow/spare_cells.tcl`` places them after the first global
placement, in the same hook as the scan stitching and ahead of it. It finds
the rows, the taps, the macros and the placement blockages by query, lays a
grid of ``SPARE_PITCH`` over the core (21 um on the 1.0 GHz parts, 20 um on
the faster part), and adds the points of a grid
of half that pitch over the register unit, whose box it takes from the 5% and
95% quantiles of the ``u_regs`` flops after that placement. Each point gets an
island in the free row span nearest to it, within half its pitch, so a point
over a macro with no row near it gets none. An island is one row of fixed
cells, the smallest of each kind that the control logic uses most:

===================  ====================  ===========
kind                 cell                  width (um)
===================  ====================  ===========
``nand2``            NAND2x1               0.324
``nor2``             NOR2x1                0.324
``inverter_a``, _b   INVx1 (two)           0.324
``and_or``           AO21x1                0.324
``or_and``           OA21x2                0.378
``xor2``             XOR2x1                0.648
``buffer``           BUFx2                 0.270
``flop``             SDFHx1                1.350
``tie_low``, _high   TIELOx1, TIEHIx1      0.324
island               11 cells              4.266
===================  ====================  ===========

An island is 4.266 um by one row (0.27 um), 1.152 um2. BUFx2 is the buffer
that repair inserts most often (2,308 of the released base's buffers). The
core is 250.56 x 123.12 um. On the 1.0 GHz base the 21 um grid has 12
columns and 6 rows, 72 points, and the half pitch adds 6 points over the
register unit (8 points, 2 of them on the coarse grid); every point has a
row near it, so the base gets 78 islands, 858 cells and 89.8 um2, 0.29% of
its 30,849 um2 core, close to the 75 islands and 85 um2 of review S2. Every
point of the rows lies within about 15 um of an island. The faster part
keeps the 20 um grid of its signed-off layout: 13 columns and 6 rows, 78
points, 6 more over the register unit, 3 over macros, so 81 islands, 891
cells and 93.3 um2 (0.30%). Its utilization has no target.

Cells are named ``spare_NNN_KIND`` after their island, and the island's tie
nets ``spare_NNN_low`` and ``spare_NNN_high``, so that every report can count
them. Every gate input and the flop's ``D`` are on the low tie, the high tie
is left for a patch that needs a constant one, and gates and ties are
``dont_touch``. The flop is left free, because a ``dont_touch`` flop stops the
clock tree builder, and its clock pin is on the ungated ``clk`` net from the
start. The tree then puts it on a ``clk`` leaf, and the stitcher into a
``clk`` chain, even in the register unit's corner, where ``hclk`` flops stand
among the ``clk`` ones. A spare flop that a patch takes has therefore already
joined a leaf and a chain, and ``make spare-report`` lists each spare flop's
clock, leaf and chain.

The islands cost the routed base 0.3 points of utilization, which left
little room for repair growth under the 53% ceiling. On the first layout
with spares, global routing's repair resized 2,939 cells on paths that
already met their margin, and the base routed at 53.2% with tie cells left
out. That repair now changes only cells of failing paths on the base, and
the base routed at 53.09% with tie cells counted, 0.09 points over
(runs/r20). Builds of the same netlist then spread from 52.84% to 53.32%
with the tree builder's leaf clustering and the repairs after it, and the
largest class of added cells was the hold repair after the tree: 1,750
buffers of BUFx2 and BUFx4, 140 um2. The base's hold repair there now may
use the kit's hold buffers HB1xp67 to HB4xp67, which give more delay for
their area and which the platform otherwise keeps out of repair; setup is
repaired first, as before. On the same placement and tree that took the
hold buffers to 1,031 and the routed base to 52.72% (runs/r24). The base
also loses the 8 tie cells that the RTL's scan-output constants leave
driving nothing after stitching (``flow/tie_cleanup.tcl``); the floorplan
step gives every other constant pin a tie cell of its own, and the repair
keeps it so. Before repair the floorplan check holds the utilization under
the 53% ceiling, and not under the 52% target as before, because the
islands take their 0.3 points from the start.

Running the flow
----------------

The flow runs on OpenROAD-flow-scripts with the project's own scripts as hooks
(``flow/config.mk``), and the tools behind each step are listed in
``tools/``. Each stage keeps its database under ``build/flow/`` and runs
again only when the content of its inputs changes, or a setting given on the
make command line.

======================  ================================================================================
target                  result
======================  ================================================================================
``make synth``          netlist and constraints in ``build/synth/``
``make floorplan``      outline, macros, pins, scan flops, taps and power grid
``make place``          global placement with the chains stitched, then repair and detailed placement
``make ci-flow``        global placement and the checks below, as CI runs them
``make check-place``    the floorplan and scan check on the legal placement
``make picture``        ``build/flow/views/veena_ppe_placed.png``
======================  ================================================================================

``make cts``, ``make route`` and ``make final`` run the later stages of the
stock flow on the same stamps, and take their hooks from ``flow/config.mk``.

Checks
------

``make ci-flow`` fails on any of these, in each mode (``func`` and ``shift``)
on the globally placed database:

* a warning or error while the mode's constraints are read, such as a
  constraint that matches nothing;
* any finding of ``check_setup``, and any unconstrained endpoint;
* a supply pin that is not on a supply net, a break in either grid, or a macro
  supply pin without a via of the grid on it.

It then runs ``scripts/check_floorplan.py`` on the placed DEF and the flow's
settings:

==================  ============================================================================
check               holds
==================  ============================================================================
aspect              die width over height is 2.0 within 0.5%
utilization         42% to 52% after placement, leaving room for the clock tree, hold and
                    repair, and 51% to 53% on the final layout
slvt_share          at most 28% of standard cells are SLVT
macro_legality      macros fixed, inside the core, on the manufacturing grid, pins on tracks,
                    no overlaps
macro_plan          orientations as above, each lane's pair back to back, lanes west to east,
                    the free-frame cache at the west edge, the reclaim queue north of the lanes
keepouts            no row in a macro keep-out, no row piece under 14 um beside a macro, and
                    from detailed placement on, no cell in a keep-out
pins                every port on its edge and layer, the south order equal to the specification's
                    table, clock and reset in the middle of the north edge, remap at the east end,
                    nothing in the lower half of the east edge
layers              signals and ports on M1 to M7 only
chains              eight chains, every scan flop in exactly one, one clock each, ``hclk`` in one
                    chain, and each link traced in the netlist from ``scan_in`` to ``scan_out``
scan_enable         every ``SE`` pin driven from ``scan_en``, and after detailed placement no net
                    of its tree with over 128 loads, which would mean that no tree was built
==================  ============================================================================

Run it with ``--selftest`` to see it fail on broken copies of its inputs: a
flipped history RAM, a history RAM moved onto its input buffer, two swapped
south pins, a flop left out of the chains, M8 allowed for signals and an
outline that is no longer 2:1. CI runs the self-test after the check.
