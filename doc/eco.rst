Veena-PPE ECO revision
======================

The ECO revision is the routed block with two changes at its boundary. The
memory controller adds an ECC status check on its read return and takes
longer over the write channel, so the read-channel input delay and the
write-channel output delay rise. The translation block moves, so the 66
remap pins move from the north edge to the lower half of the east edge.
The RTL, the clock tree and the ten macros stay as they are, and both
revisions of each part are handed to chip integration.

Each part has its ECO revision: the 1.0 GHz revision on the base's routed
database, and the DDR5-4800 revision on the faster part's. Both are made by
the same script, not by a new run of the flow. It finds every port, net and
cell by query, so it runs unchanged whenever a part is built again, and
what differs between the parts is in that part's settings
(``eco/settings_base.mk`` and ``eco/settings_ddr4800.mk``).

What changes
------------

========================================  ==============  ==============  ==============  ==============
item                                      1.0 GHz base    1.0 GHz ECO     DDR5-4800       DDR5-4800 ECO
========================================  ==============  ==============  ==============  ==============
``rd_*`` input delay (``rd_req_ready``,   450 ps          550 ps          374.85 ps       474.85 ps
``rd_rsp_*``)
``wr_*`` output delay                     400 ps          500 ps          333.2 ps        433.2 ps
``remap_*`` pins                          north edge,     east edge,      north edge,     east edge,
                                          east end        lower half      east end        lower half
========================================  ==============  ==============  ==============  ==============

The controller's ECC status check is logic of about 100 ps, which does not
shrink with the clock period, so each ECO adds 100 ps to the part's share:
45% of the period for read inputs and 40% for write outputs. At 1.0 GHz
that gives 550 and 500 ps. At 833 ps it gives 374.85 + 100 = 474.85 ps
(57.0% of the period) and 333.2 + 100 = 433.2 ps (52.0%). These cover the
55% and 50% shares (458.15 and 416.5 ps) that a controller scaling its
check with the clock would need, so the faster ECO also fits such a
controller. The faster part's SDC computes both figures from the period.

Every other budget is the part's own: read-channel outputs and
write-channel inputs at 45%, north ports at 50%, the AHB-Lite slave at
1.0 ns, and the scan shift mode unchanged. The constraints of each ECO are
files of their own (``constraints/veena_ppe_eco_*.sdc`` and
``constraints/veena_ppe_ddr4800_eco_*.sdc``). Each reads its part's file of
the same mode and sets only the raised delays again, so a change to a
part's budget reaches both of its revisions.

The order and place of the moved pins are given in the interface
specification, section "ECO revision pin map", which the script reads.
One revised top floorplan takes either part, so both ECOs put the remap
pins at the same places: the script places them by the same rule on the
same die, and the faster part has no macro within reach of the east edge
that would shorten the stretch. The ECO check compares the faster ECO's
remap pins with the 1.0 GHz ECO's routed DEF. Every other pin keeps its
place.

Part settings
-------------

=======================  ===========================  ==============================================
setting                  1.0 GHz                      DDR5-4800
=======================  ===========================  ==============================================
``ECO_FUNC_SDC``,        ``veena_ppe_eco_*.sdc``      ``veena_ppe_ddr4800_eco_*.sdc``
``ECO_SHIFT_SDC``
``ECO_REPAIR_GROUPS``    ``{rd_* wr_* remap_*}``      ``{rd_rsp_*} {rd_req_ready} {remap_*} {wr_*}``
``ECO_ROUTED_HOLD``      not set                      1
``ECO_CONFIG``           ``veena_ppe_eco.toml``       ``veena_ppe_ddr4800_eco.toml``
=======================  ===========================  ==============================================

The 1.0 GHz ECO repairs all its changed ports in one group, as it did when
it was released. The faster part repairs the read data inputs first, then
``rd_req_ready``, which drives the read request register's load enables
in the same cycle, then the moved remap ports and the write channel. The
script prints setup and hold of each group's ports after its repair,
because the frozen clock tree leaves no clock to move for a hold miss.

``ECO_ROUTED_HOLD`` adds a hold round on the routed ECO. Nets that ran
beside the remap wires near the north edge lose coupling capacitance once
those wires go east, and on the faster part that took ``cpl_ready`` from
+8.4 to +1.2 ps of hold at the fast corner, with its route unchanged (run
24). The round is a setting of the faster part only, so that the 1.0 GHz
ECO's layout stays the released one. A change to the script that alters
the 1.0 GHz ECO's routed DEF makes that revision be built and signed off
again.

Running the ECO
---------------

``make eco`` builds the part's routed layout first if it is missing. Add
``PART=ddr4800`` for the faster part, whose results are under
``build/ddr4800``.

==========================  ============================================================
make target                 result
==========================  ============================================================
``make eco``                ECO database, DEF, GDS and netlist in
                            ``build/flow/results/asap7/veena_ppe/eco``
``make eco-report``         disturbed-cell share against the part's routed database
``make eco-check-targets``  ECO budgets, pins and macros, with the part's targets
``make eco-own-checks``     every own check of the ECO layout
``make picture-eco``        picture of the routed ECO in the views folder
==========================  ============================================================

``make eco`` runs again only when the content of its inputs changes: the
part's database and DEF, the ECO scripts, settings and constraints, the
part's constraints, the interface specification and the flow settings.
The run takes a few minutes. Its log is
``build/flow/logs/asap7/veena_ppe/eco/6_eco.log``.

``eco/eco.tcl`` takes these steps in the router:

#. It reads the routed base ``6_final.odb`` and notes the master and place
   of every logic cell.
#. It extracts the routed base, before anything moves.
#. It moves the remap pins onto M4 tracks of the east edge, in the order of
   the pin map, and takes up the wires of their nets.
#. It reads the ECO constraints of both modes at the slow and the fast
   corner, with the base extraction for every net but the moved ones,
   which are estimated.
#. It gives every moved output a port buffer of ``PORT_BUFFER``'s strength
   (``BUFx4``). The remap outputs' wires now run from the tracker in the
   north band to the east edge, and with the base's ``BUFx2`` one of them
   was 10 ps over the slew limit at sign-off, which the router's estimate
   before routing did not show.
#. For each repair group in the part's order, it holds every cell and net
   that is not on a path between one of the group's ports and its
   register, and every clock net, flop and macro. Repair can then not
   spend the allowance on paths that the ECO leaves alone.
#. It removes the fill before the first group, repairs slew, capacitance,
   setup and hold (``repair_design`` with a fifth of each slew and
   capacitance limit in hand, then ``repair_timing`` with the base flow's
   margins of 10 ps setup and 5 ps hold), releases the held objects and
   prints the group's timing.
#. It locks every unchanged cell, legalizes the new and resized ones, and
   sets the locked cells back to placed.
#. It takes up the wires of every net whose pins changed or moved, routes
   them incrementally (``global_route -start_incremental`` and
   ``-end_incremental``, then ``detailed_route``).
#. With ``ECO_ROUTED_HOLD``, it extracts the routed wires, puts a
   ``HOLD_FIX_BUFFER`` in front of each endpoint below the base flow's
   routed-hold margin (``HOLD_SLACK_MARGIN`` plus ``HOLD_FIX_GUARD``, 7 ps)
   that has at least 50 ps of setup slack, legalizes the new cells and
   routes their nets.
#. It fills the rows again.
#. It times the result on fresh extraction, prints the worst setup and
   hold of each changed interface in every scene, and writes
   ``6_1_fill.odb`` with its constraints.

The stock final report and GDS steps of the flow then run on the
``eco`` variant and write ``6_final.def``, ``6_final.gds``, ``6_final.v``
and ``6_final.spef``.

The script stops if the detailed router reports any violation.

If the router stops with DRT-1231 (a pin without an access point) on a net
that the ECO did not touch, take up that net's wire as well in the step
that takes up the changed nets, and run ``make eco`` again.

Disturbed-cell share
--------------------

At most 2% of the logic cells of the database that the ECO starts from
may be added, resized, moved or removed: 1,757 of 87,852 at 1.0 GHz and
1,868 of 93,417 for the faster part (sign-off counts 92,897 there, without
the 520 tie cells). Fill, decap and tap cells and the macros are not counted.
``eco/disturbed.py`` compares the final DEF of the ECO with the base's and
prints each count, their sum and the share. ``make eco`` runs it after
every ECO, and ``make eco-report`` runs it alone. It fails when the share
is over the limit (``ECO_SHARE_LIMIT``, 2%) or when a flop or clock gate
was added, and lists every changed cell in
``build/flow/reports/asap7/veena_ppe/eco/eco_disturbed_cells.txt``.

The report counts every changed cell once. A cell whose master changed
counts as resized even when it also moved, and the report names such cells
below its table (``Resized cells that also moved``) and adds them to the
moved ones (``Cells moved, resized or not``). Sign-off's ``frozen`` check
counts a resized cell that moved under both ``cells_resized`` and
``cells_moved``, so its ``cells_moved`` equals that last line, not the
table's ``moved`` row. Neither count includes fill, decap or tap cells, and
neither counts a change of placement status alone.

Note that the cells moved by the ECO are moved by the router's timing
repair (``repair_timing``), not by the final legalization. The port buffers
that the script widens to ``BUFx4`` (from ``BUFx2`` or ``BUFx3``) are left
where they stood, overlapping their neighbours. ``repair_timing``
legalizes them, and in doing so moves some of them and a few cells nearby
by up to 0.4 um, some also to the next row. This happens before the unchanged cells
are locked, so the lock does not prevent it. In the ECO of release 1.0 four
widened port buffers (``output1176``, ``output1197``, ``output1211`` and
``output1216``) and three unchanged cells near them (``input742``,
``hold9954`` and ``_112831_``, on the ``free_frame[16]`` and ``free_valid``
input paths) moved. The report gives 3 moved cells and sign-off 7.

On the base of release 1.1 the same script, unchanged, added 233 cells,
resized 287 and moved 3, with 5 more of the resized cells also moved: 523
cells, 0.595% of the base's logic cells. Most of the additions are not on
the raised budgets. The base of 1.1 mends its last hold misses after
detailed routing to 2 ps above the margin, and the resizer pads endpoints
that meet hold by only a few picoseconds, so the ECO's repair padded 623
such endpoints within the open part of the design. The raised budgets
themselves left no setup miss before repair.

On the faster part's base of release 1.2 the script added 249 cells,
resized 212 and moved 10: 471 cells, 0.504% (run 25). 244 of the additions
are hold buffers that the repair of ``rd_rsp_*`` put on endpoints within
its hold margin, and 3 come from the routed hold round.

To see the report fail, run it with a limit of zero::

    python3 eco/disturbed.py --limit 0 \
      --base build/flow/results/asap7/veena_ppe/base/6_final.def \
      --eco build/flow/results/asap7/veena_ppe/eco/6_final.def

A limit given to make instead (``ECO_SHARE_LIMIT=0``) counts as a changed
setting and runs the whole ECO again first.

Checks
------

Each ECO level has its sign-off configuration:
``signoff/veena_ppe_eco.toml`` includes the base's limits, and
``signoff/veena_ppe_ddr4800_eco.toml`` the faster part's, unchanged. Each
names the ECO's layout and constraints and a ``[frozen]`` table against
its part's final DEF. That table holds the clock tree, the logic, the
ports and the outline. It also bounds each kind of change to the 2%
allowance, while the sum is held by the disturbed-share report.
Sign-off's ``cells_moved`` includes resized cells that moved, as described
under "Disturbed-cell share" above.

Sign-off holds an ECO level only to its part's locked budgets, which any
delay at or above 45% and 40% of the period passes, so the project's own
ECO check carries each level's targets.
``scripts/check_targets.py --revision eco`` (``make eco-check-targets``,
with ``PART=ddr4800`` for the faster level) runs the part's targets on the
ECO layout and adds these checks:

=======================  =============================================================
check                    rule
=======================  =============================================================
``eco_input_budget``     every ``rd_*`` input has a maximum input delay of 45% of the
                         level's period plus 100 ps (550 or 474.85 ps)
``eco_output_budget``    every ``wr_*`` output has 40% plus 100 ps (500 or 433.2 ps)
``read_output_budget``   every ``rd_*`` output has 45% of the period
``write_input_budget``   every ``wr_*`` input has 45% of the period
``remap_pins``           every remap pin is on the east edge, below half the die
                         height, on M4, in the order of the pin map
``remap_shapes``         every remap pin has the layer, rectangle, place and
                         orientation of the 1.0 GHz ECO's routed DEF
``other_pins``           every other pin has its layer, shape and place in the start
                         database
``macros``               every macro has its place and orientation in the start
                         database
=======================  =============================================================

The period comes from the design description that the level's
configuration names, and the delays from timing that configuration's
functional SDC on the ECO database (``flow/eco_sdc_delays.tcl``), to
0.01 ps. The check also runs the floorplan check with ``--revision eco``,
which expects every other port on its base edge. ``make
eco-check-targets-selftest`` first runs the unchanged layout, which must
pass, and then 17 broken copies of the layout and the constraints, each of
which must fail. Among them are a configuration that names the part's own
SDC (no raised delays), a remap pin one M4 track off, one moved back to the
north edge, one in the upper half of the east edge and two remap pins
swapped.

Metal-only functional ECO
-------------------------

The fifth sign-off level, ``veena_ppe_metal_eco``, is the 1.0 GHz base
revision with a functional change made in metal alone: the hold of the
last error pair (``CONTROL`` bit 1 ``hold_error`` and ``LAST_ERROR`` bit 31
``held``, specified in the interface under "Holding the last error"). Every
cell, fill cell and place stays as in the routed base. Spare cells (see the
floorplan guide) are reconnected, and only the nets whose pins change are
edited, on M2 to M4 and the V1 vias of their pins, so that M1 and every
mask from V4 up stay as in the base and at most the six masks V1, M2, V2,
M3, V3 and M4 change. The other parts keep the released behaviour.

The change is made in three files under ``eco/``:

==================================  ==========================================================
file                                content
==================================  ==========================================================
``ppe_regs_file_hold_error.patch``  the RTL change, applied to a copy of ``rtl/``
``veena_ppe_tb_hold_error.patch``   the testbench change, applied to a copy of ``tb/``
``hold_error_patch.v``              the same change as 25 gates and 2 flops of the spare
                                    masters, with ports named for the base signals it reads
==================================  ==========================================================

``make metal-rtl metal-tb`` write the patched copies into
``build/metal_eco``, and ``make metal-synth`` synthesizes the patched RTL
as the reference for equivalence. ``make metal-eco`` then runs these steps
on the base's routed database:

#. ``eco/metal_map.py`` reads the routed base's netlist and DEF. It finds
   the base signals by query from the registers that the RTL names: the
   select of the last-error flops, the CONTROL write select, the request
   strobe, the core reset, and the bridge's address, write and data flops.
   It checks the CONTROL write select's function over its inputs by
   simulating its cone and that the failure select is low in reset, so a
   base whose logic differs stops here. It places each patch cell on the
   nearest free spare of its master, counting each base signal at its
   repeater copy nearest the register unit, and takes a spare flop only on
   the clock of the registers that it joins (``clk``). It writes the edit
   list and the report of spare cells used by type and island.
#. ``eco/extract.tcl`` extracts the base's routed DEF in OpenROAD, with the
   platform's via resistances and one process corner, as sign-off does.
   The router's own extraction gives more wire capacitance and read the
   base 11 ps short of sign-off (runs/r27).
#. ``eco/metal_eco.tcl`` times the patched endpoints on the base with that
   extraction, applies the edits, times the endpoints again on estimates
   for the changed nets, and writes the patched DEF, the list of changed
   nets and the list of pins that each of them loses or gains. Every wire
   stays as it was.
#. The held routing (``eco/held_route.py``, ``eco/held_route.tcl`` and
   ``eco/held_check.tcl``) makes the routing at the lowest layer that
   serves, described below, splices it into the patched DEF, whose other
   bytes stay as written, and runs the router's checker around the
   changed nets on the patched DEF and on the result. The result may add
   no marker.
#. ``eco/extract.tcl`` extracts the routed ECO, and ``eco/metal_finish.tcl``
   times it in both modes at both corners, stops on a hold miss at a
   patched endpoint, and writes the database and netlist. The flow's merge
   writes the GDS, and the held routing's compare writes the list of
   changed nets and layers of the DEF (``metal_masks.txt`` in the ECO's
   reports).

Before its first edit the ECO compares the base's routed DEF with its
checksum in ``flow/layout_checksums.txt`` and stops when the two differ,
because the mapper would map anew on another base and the goals below
would no longer hold.

Routing at the lowest layer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each changed base net keeps its wiring and is edited where it meets the
pins that change:

* A net that loses a pin is cut there. The via that lands on the pin and
  the pin-access segment behind it are removed, and then only metal that
  would fall under its layer's minimum area, up to the next via. A via on
  V4 or above is never removed, so no run on M5 to M7 can be cut loose.
  Where the rest of a dead end shuts in a pin that another net must reach,
  the pin is listed in ``eco/metal_clear.txt`` and the dead end is removed
  up to its junction, once every cut of the net is made. Everything else
  of the old wiring stays as a stub of the net.
* A net that gains a pin gets a branch. Every old wire of the block is
  held as a fixed shape, and each gained pin is routed, as a branch net of
  its own, to a terminal on the net's nearest old segment on M2 to M4.
  Pins whose nearest segment is the same share one branch net. A terminal
  keeps 72 nm from each end of its segment, away from the vias there, and
  a segment of at least four tracks is preferred to a shorter one up to
  20 um further away. ``eco/metal_terminals.txt`` restricts the terminal
  layers of a net where the router could not land on the nearest one. The
  splice appends each branch to its net's old wiring.
* The patch's new nets have no old wiring and are routed whole on M2 to M4.

A branch meets its own net only at the terminal, so the router reports
the line ends and spacing there against the net's held wires, which the
splice then joins. Those violations are left to the router's checker on
the spliced layout, which judges each place again. ``make
metal-eco-connectivity`` traces every shape of each changed net from its
driver and reports the stubs that stay, with their capacitance and
switching power (see the guide to the own checks).

The 34 last-error flops load through a mux in their ``D`` cone whose
select is the failed-completion strobe. The patch gives them a new hold
(``error_hold``, the old hold or ``held`` while no release is written, out
of reset) through a spare AO21 and buffer, and its complement as the new
load. The 68 select pins move as 49 pins: where every load of a repeater
of the old select is one of these pins in the same polarity, the
repeater's input is re-driven instead of its loads, which leaves its
output net and wiring as they are. Read data bits 1 and 31 get an AO21 in front of their
``acknowledge_data`` flops, which adds ``hold_error`` and ``held`` while
CONTROL or LAST_ERROR is read.

Nets rerouted
~~~~~~~~~~~~~

A net counts as rerouted when its wiring changes, which is every net whose
pins change, a net that is only cut included:

================================================================  =====  ================
nets                                                              count  wiring
================================================================  =====  ================
driven by the 25 patch gates (new nets)                           25     routed whole
spare flop outputs that gain the patch's loads                    2      branches
island low ties that lose the inputs of used spares               9      cut
base nets read by the patch                                       14     branches
base nets that lose select pins (failure select copies)           2      cut
base nets that lose pins and gain others                          3      cut and branches
total, the goal ``nets_rerouted``                                 55
================================================================  =====  ================

The base nets are the outputs of the bridge's address, write and data flops
or their repeater copies, the request strobe, a copy of the core reset,
both polarities of the CONTROL write select, the failure select's copies
that fed the last-error flops, the handshake net from which the status
bits load, and the old ``D`` nets of the two read data flops. The 30
gained pins of the 19 nets with old wiring are reached by 22 branch nets.
The count holds for the base ``de29a5f0``, where the 27 cells come from 9
islands, and ``make metal-eco`` prints it. The checksum check keeps the
ECO from running on any other base.

Masks
~~~~~

The mask list is taken from the GDS, layer by layer, against the base's
(``make metal-eco-mask-diff``, ``metal_masks_gds.txt`` in the ECO's
reports, handed off by ``make views``). The own checks fail on any change
outside V1, M2, V2, M3, V3 and M4. The sign-off ``[frozen]`` table holds
V4 and every layer above it. M1 is not listed there: its mask stays as
drawn, but the frozen check and the DEF compare count the M1 enclosure of
every added or removed V1 via.
