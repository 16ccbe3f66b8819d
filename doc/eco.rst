Veena-PPE ECO revision
======================

The ECO revision is the base block with two changes at its boundary. The
memory controller adds an ECC status check on its read return and takes
longer over the write channel, so the read-channel input delay rises to
550 ps and the write-channel output delay to 500 ps. The translation block
moves, so the 66 remap pins move from the north edge to the lower half of
the east edge. The RTL, the clock tree and the ten macros stay as they are
in the base, and both revisions are handed to chip integration.

The ECO is a script on the routed base database, not a new run of the
flow. It finds every port, net and cell by query, so it runs unchanged
whenever the base is built again.

What changes
------------

========================================  ==============  ==============
item                                      base            ECO
========================================  ==============  ==============
``rd_*`` input delay (``rd_req_ready``,   450 ps          550 ps
``rd_rsp_*``)
``wr_*`` output delay                     400 ps          500 ps
``remap_*`` pins                          north edge,     east edge,
                                          east end        lower half
========================================  ==============  ==============

Every other budget is the base's: read-channel outputs and write-channel
inputs 450 ps, north ports 500 ps, the AHB-Lite slave 1.0 ns, and the scan
shift mode unchanged. The constraints of the ECO are files of their own,
``constraints/veena_ppe_eco_func.sdc`` and
``constraints/veena_ppe_eco_shift.sdc``. Each reads the base file of its
mode and sets only the changed delays again, so a change to a base budget
reaches both revisions.

The order and place of the moved pins are given in the interface
specification, section "ECO revision pin map", which the script reads.
Every other pin keeps its base shape and place.

Running the ECO
---------------

The base must be routed first (``make final``). Then run:

==========================  ============================================================
make target                 result
==========================  ============================================================
``make eco``                ECO database, DEF, GDS and netlist in
                            ``build/flow/results/asap7/veena_ppe/eco``
``make eco-report``         disturbed-cell share against the base
``make eco-check-targets``  ECO budgets, pins and macros, with the base targets
==========================  ============================================================

``make eco`` runs again only when the content of its inputs changes: the
base database and DEF, the ECO scripts and constraints, the base
constraints, the interface specification and the flow settings. The run
takes about a minute. Its log is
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
#. It holds every cell and net that is not on a path between a changed
   port (``rd_*``, ``wr_*``, ``remap_*``) and its register, and every
   clock net, flop and macro. Repair can then not spend the allowance on
   paths that the ECO leaves alone.
#. It removes the fill, repairs slew, capacitance, setup and hold
   (``repair_design`` with a fifth of each slew and capacitance limit in
   hand, then ``repair_timing`` with the base flow's margins of 10 ps setup
   and 5 ps hold), and releases the held objects.
#. It locks every unchanged cell, legalizes the new and resized ones, and
   sets the locked cells back to placed.
#. It takes up the wires of every net whose pins changed or moved, routes
   them incrementally (``global_route -start_incremental`` and
   ``-end_incremental``, then ``detailed_route``), and fills the rows again.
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

At most 2% of the base's logic cells may be added, resized, moved or
removed. Fill, decap and tap cells and the macros are not counted.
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

To see the report fail, run it with a limit of zero::

    python3 eco/disturbed.py --limit 0 \
      --base build/flow/results/asap7/veena_ppe/base/6_final.def \
      --eco build/flow/results/asap7/veena_ppe/eco/6_final.def

A limit given to make instead (``ECO_SHARE_LIMIT=0``) counts as a changed
setting and runs the whole ECO again first.

Checks
------

The sign-off configuration ``signoff/veena_ppe_eco.toml`` takes the same
limits as the base, the ECO's layout and constraints, and a ``[frozen]``
table against the base's final DEF. That table holds the clock tree, the
logic, the ports and the outline. It also bounds each kind of change to
the 2% allowance, while the sum is held by the disturbed-share report.
Sign-off's ``cells_moved`` includes resized cells that moved, as described
under "Disturbed-cell share" above.

``scripts/check_targets.py --revision eco`` (``make eco-check-targets``)
runs the base targets on the ECO layout and adds these checks:

=====================  ===============================================================
check                  rule
=====================  ===============================================================
``eco_input_budget``   every ``rd_*`` input has a maximum input delay of 550 ps or
                       more in the ECO's written constraints
``eco_output_budget``  every ``wr_*`` output has a maximum output delay of 500 ps or
                       more
``remap_pins``         every remap pin is on the east edge, below half the die
                       height, on M4, in the order of the pin map
``other_pins``         every other pin has its base layer, shape and place
``macros``             every macro has its base place and orientation
=====================  ===============================================================

The sign-off limits still hold the base budgets, which bind first, so the
550 ps and 500 ps of the ECO are held by this script. It runs the floorplan
check with ``--revision eco``, which expects the remap pins in the lower
half of the east edge in the order of the pin map, and every other port on
its base edge. A remap pin out of place therefore fails both the floorplan
check's ``pins`` item and ``remap_pins``, and a passing run prints no
``FAIL`` line. ``make eco-check-targets-selftest`` first runs the unchanged
layout, which must pass, and then broken copies of the layout and the
constraints, each of which must fail. Among them are a remap pin moved back
to the north edge, one moved to the upper half of the east edge and two
remap pins swapped.
