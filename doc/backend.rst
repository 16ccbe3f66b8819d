Veena-PPE clock tree, routing and hand-off
==========================================

This guide covers the layout from the legal placement to the GDS and the
views that go to chip integration. The floorplan, the power grid, scan and
placement are described in the floorplan guide. Every step keeps its
database under ``build/flow/results/asap7/veena_ppe/base``, and the settings
are in ``flow/config.mk``, grouped by stage. The 1.2 GHz part of the
DDR5-4800 speed grade is built by the same targets with ``PART=ddr4800``
(see "DDR5-4800 speed grade" below).

===========================  ==============================================================================
target                       result
===========================  ==============================================================================
``make cts``                 clock tree, SRAM clock buffers, early input capture flops, scan chains ordered
                             by leaf, timing repair at both corners (``4_cts``)
``make global_route``        global routes and setup repair on their parasitics (``5_1_grt``)
``make route``               detailed routes, hold repair on the extracted wires, fill cells (``5_route``)
``make final``               extraction, final report, ``6_final.def``, ``6_final.gds``, clock report
``make views``               hand-off views of every part and revision (see "Hand-off views")
``make picture``             pictures of the placed and the routed layout in ``build/flow/views``
``make clock-report``        clock report of a stage at each corner (``CLOCK_REPORT_STAGE=4_cts``)
``make timing-summary``      setup slack, failing endpoints by unit and the worst paths of a stage
                             at the slow corner (``TIMING_SUMMARY_STAGE=3_place``)
``make input-setup-report``  worst input setup slack of each input interface at the slow corner
                             (``INPUT_SETUP_STAGE=6_final``)
``make grid-compare``        static drop of other M5 and M6 strap settings on the placed design
``make signoff``             every layout, the sign-off command on the five levels and the own checks of
                             every layout, as one schedule (see "Release run schedule")
===========================  ==============================================================================

Judge a change at global routing before you start detailed routing. The
global router should end with no overflow, or only on edges that still have
free tracks, and setup should be met on the global-route parasitics.

Clock tree
----------

Both clocks get a buffered tree of LVT buffers (``BUFx4``, ``BUFx8`` and
``BUFx12``), and the clock wires are estimated on M5, the layer that the
trunks take. ``clk`` enters at the middle of the north edge and reaches
17,587 flops in five or six levels, through the twelve clock gates of the
lanes and the packing buffers. The tree builder balances each gated branch
against the free-running flops, so a flop behind a gate sees the same
latency as one beside it. ``hclk`` enters on the west edge and drives the
124 flops of the AHB front end through one level of five buffers.

Every flop is timed against the mean arrival of its clock, because the port
budgets count from there. The sign-off limits on the tree are these:

=============================================  ============================================
item                                           limit
=============================================  ============================================
flops on port paths, at every corner           within 5% of the period of the mean (50 ps,
                                               41.6 ps in the 1.2 GHz part)
slew at the clock pins, typical corner         60 ps
=============================================  ============================================

The tree builder aims at a leaf slew of about 33 ps at the slow corner,
which keeps the typical corner well inside its limit.

SRAM clocks
~~~~~~~~~~~

Each SRAM input needs 50 ps of hold in its Liberty view. With 8 ps of hold
uncertainty and a hold margin of 5 ps, a flop that drives a macro pin
directly (clock to ``QN`` about 28 ps at the fast corner, and an inverter of
about 15 ps) falls short by about 20 ps when the macro and the flop are
clocked together. The macro clock must therefore arrive about 20 to 30 ps
ahead of its launching flops, or hold repair adds buffers on each of the
1,200 or so macro inputs.

``flow/cts_prepare.tcl`` takes the clock pins of all ten macros off their
nets before the tree is built. Left on, they would be balanced as sinks of
their own, and each pin loads its net with 25 fF, as much as 50 flops.
After the tree is built, ``flow/cts_repair.tcl`` gives each macro one
``BUFx12`` beside its clock pins. It finds the leaf of the macro's own
branch that ends nearest the macro, behind the macro's own clock gate, and
walks up that branch until the macro pins arrive ``MACRO_CLOCK_LEAD``
(30 ps) ahead of the mean arrival at the flops that launch into the macro,
timed at the fast corner. It passes a net whose driver stands more than
``MACRO_CLOCK_REACH`` (50 um) from the macro only while the lead is still
under ``MACRO_CLOCK_MIN_LEAD`` (15 ps), because the long wire blunts the
edge at the buffer input, but a macro clocked after its flops costs a hold
buffer on every input. Of the nets it tries it keeps the one that gives the
largest lead. It never takes the clock gate's own output, whose ``ICGx1``
would slow the whole lane: hung there with the buffer at the macro pins, the
long wire on the gate output made the lane's flops up to 33 ps later at
the fast corner, and with the buffer beside the gate the macros were
clocked 7 to 42 ps later than from the branch's first buffer. Each net tried
and the lead that it gives are printed for each macro, and the rest is left
to hold repair.
In run 5 only lane 0's macros passed the reach: every net of their branch
within 50 um clocked them 11 to 35 ps after their flops. On the routed block the
lanes' macros lead their launching flops by about 10 to 14 ps at the fast
corner, a little less than the estimates at this step.

Input capture flops
~~~~~~~~~~~~~~~~~~~

Every input has a minimum delay of 0 from the mean clock arrival, and hold
is checked against the early arrival of the reference flop and the late
arrival of the capture flop, so a capture flop clocked at the mean already
needs about 30 ps of data delay at the fast corner. After the macro clocks,
``flow/port_clocks.tcl`` finds the flops that each input reaches through
buffers alone (461 flops on 63 leaves), and moves the capture flops of each
leaf to a buffer of their own on a net higher in the same branch. The
buffer and the net are stepped from the latest candidate to earlier ones
(``PORT_CLOCK_BUFFERS`` from the weakest to the strongest on each net) until
the flops arrive ``PORT_CLOCK_LEAD`` (10 ps) ahead of the mean at the fast
corner, but never more than ``PORT_CLOCK_WINDOW`` (18 ps) ahead at the slow
corner. A group that leaves that window even on the latest candidate goes
back to its leaf. The slow corner binds: a level of the tree moves the slow
corner about 2.3 times as far as the fast one, and the routed layout puts
these flops up to twice as far from the mean as the placement estimates
do. With the limit of 18 ps, the furthest capture flop stands 37.9 ps ahead
of the mean at the slow corner and 20.0 ps at the fast corner on the routed
base (run 16). Sign-off's window for port registers is 50 ps at 1 GHz (5%
of the period). The constraints are read again afterwards, so that the port
delays count from the mean of the changed tree. The ``AHB`` inputs are left
as they are, since ``hclk`` has a single level of buffers.

Timing repair
-------------

The constraints count port delays from the mean clock arrival, which only
exists once the tree is built. ``flow/cts_repair.tcl`` therefore sets
``clock_tree_built`` and reads the functional constraints again, from the
path in ``CONSTRAINTS_SDC``, before it repairs setup and hold at the slow
and the fast corner together. On the 1.0 GHz base it repairs setup first
and then hold, with the kit's hold buffers ``HB1xp67`` to ``HB4xp67``
allowed for the hold repair alone (``HOLD_REPAIR_CELLS``); the platform
keeps every ``xp`` cell out of repair. They give more delay for their
area than the ``BUFx2`` and ``BUFx4`` that the repair took before: on one
placement and tree the repair inserted 1,002 hold buffers instead of 1,695,
and the routed base fell from 52.95% to 52.72% utilization (runs/r24).
The faster part keeps the single repair. The scan shift constraints are read as a
second mode with scenes of their own at both corners, so the same repair
also mends hold on paths that only shift mode checks, such as ``rst_n``
into its synchronizer, which the tester drives in step with ``clk``.

Global routing repairs setup once more on its own parasitics, but not hold
(``flow/route_prepare.tcl``). Its hold repair added 445 to 1,030 buffers
on its own parasitics (runs 7 and 10), and without it only 24 endpoints
were below the margin after detailed routing (run 13). After
detailed routing, ``flow/hold_fix.tcl`` extracts the routed wires and puts
one buffer (``HOLD_FIX_BUFFER``) in front of each endpoint that is still
below the hold margin in any mode and corner, repeating until none is left.
It then legalizes the new buffers around the locked cells, routes their nets
and fails on any router violation. The resizer's own hold repair, tried at
this point first, inserted 679 buffers for 24 such endpoints.

==========================  ========  ======================================================
setting                     value     reason
==========================  ========  ======================================================
``SETUP_SLACK_MARGIN``      10 ps     room for the change from estimated to extracted wires
``HOLD_SLACK_MARGIN``       5 ps      the same, for hold at the fast corner
SLVT                        repair    flops, clock gates and clock buffers are meant to
                                      stay LVT (see below)
==========================  ========  ======================================================

Before the repair, every input port whose net meets logic directly gets a
``BUFx4`` of its own, marked so that repair keeps it. Sign-off wants a
buffer at each switching port, and repair at placement can take the port
buffer out of a critical path, as it did on ``wr_ready``, whose net drives
the load enables of the write channel's output register.

Each ``QN`` drives the next ``SI`` directly, and a scan link between two
flops of different leaves misses hold at the fast corner by the skew
between the leaves and the derates on their separate branches. The chains
are therefore ordered by leaf after the tree is built (floorplan guide,
"Scan"), which leaves about 800 links between leaves. Most hold buffers now
sit on the inputs, which need two to four each against the early arrival
of the reference flop. Check the SLVT share after each run, since repair
swaps cells to SLVT freely. It must stay at or below 28% of the standard
cells.

Repair's threshold voltage swap does not honour the cell list's bar on SLVT
flops. Release 1.1 of the base has 5 SLVT scan flops, which the target check
reports without failing. The 1.2 GHz part holds its flops and clock gates
at LVT during repair (see "DDR5-4800 speed grade"), and its target check
fails any that is not LVT.

Routing
-------

Signals are routed on M2 to M7 and clocks on M4 to M7, with a quarter of
each layer's tracks held back in global routing. The SRAM pins are on M4 at
the macro edge, and in the history RAM (``fakeregfile_128x64``) its M4
supply strips begin 24 nm inside the pins, which is the M4 spacing. A via
dropped onto such a pin breaks that spacing, and neighbouring pins then
share one M5 track, so ``flow/route_prepare.tcl`` puts an M5 obstruction
over the pin column of every macro. The router then enters each pin on M4
from the side. The final DEF drops routing obstructions, so sign-off never
sees them.

After detailed routing, filler and decap cells fill the rows, all LVT, and
the tap cells stay in place. The fakeregfile macros have no GDS of their own,
so ``GDS_ALLOW_EMPTY`` lets the GDS merge leave them as empty cells.

Hand-off views
--------------

``make views`` writes the views of each of the five parts to a folder of
its own: ``build/flow/handoff/base`` for the base,
``build/flow/handoff/eco`` for the ECO revision,
``build/flow/handoff/veena_ppe_metal_eco`` for the metal ECO,
``build/ddr4800/flow/handoff/ddr4800`` for the 1.2 GHz part and
``build/ddr4800/flow/handoff/ddr4800_eco`` for its ECO revision. ``make
views-base``, ``views-eco``, ``views-metal-eco``, ``views-ddr4800`` and
``views-ddr4800-eco`` write one of them. Each folder holds these files, each
ECO folder the ECO script and its part's settings in ``eco/``, and the
metal ECO's folder its lists of changed masks and spare cells:

====================================  ==================================================================
file                                  content
====================================  ==================================================================
``veena_ppe.gds``                     the routed block, with fill cells
``veena_ppe.lef``                     abstract: outline, pins and blocked layers
``veena_ppe.v``                       routed netlist without fill, decap and tap cells
``veena_ppe_slow.lib``                timing model at the slow corner (SS, 0.63 V, 100 C)
``veena_ppe_typical.lib``             timing model at the typical corner (TT, 0.70 V, 0 C)
``veena_ppe_fast.lib``                timing model at the fast corner (FF, 0.77 V, 25 C)
``veena_ppe_CORNER.spef``             extracted parasitics, one file for each corner
``veena_ppe_func.sdc``                functional constraints as timed on the routed block
``veena_ppe_shift.sdc``               scan shift constraints as timed on the routed block
``veena_ppe_clock_CORNER.rpt``        clock report of the layout at each corner
``veena_ppe_summary.txt``             clock tree, worst slack by mode and corner, power and static IR drop
====================================  ==================================================================

Each corner is written in a session of its own with only that corner's
Liberty loaded, because a timing model written with several corners loaded
takes the slow corner's clock-to-output delays. The models are written from
the functional constraints without their ``set_driving_cell`` lines. A
driving cell on ``clk`` would be counted into every arc, about 25 ps, and
the top level would read hold from the block that much better than it is.
The kit has one set of extraction rules, so the three SPEF files hold the
same parasitics under each corner's name. The SDC files are written after
the mode's constraints are read on the routed block, so the mean clock
arrival that each port delay refers to is resolved to a named flop.

The clock reports time the layout on parasitics that OpenROAD extracts with
the platform's via resistances, as sign-off extracts them, because the
router's own extraction reads the base's ``clk`` tree 2 to 4 ps shorter at
SS and its furthest port flop 2.4 ps further from the mean. ``scripts/views_summary.py`` then writes the
summary. It takes the clock tree from those reports, and the worst slack of
each mode and corner, the power and the static IR drop from the
``report.json`` of the level's sign-off run in ``build/signoff``
(``VIEWS_SIGNOFF_DIR``). It fails unless that run judged a DEF and GDS with
the same SHA-256 as the layout's, so run the sign-off of a new layout
before its views.

Clock report
------------

``make clock-report`` reads a stage in three sessions, one for each corner,
and prints for each clock the insertion delay at its flops, the skew, the
furthest port flop from the mean, the worst slew in the clock network, the
lead of each SRAM clock over its launching flops, the number of hold
buffers and the SLVT share. It sorts the hold buffers by the path that
each one delays: a chain that ends on a scan input is a scan link, one
that ends on a macro pin serves a macro input, one that starts at an input
port serves that port, and the rest are other functional paths. On a routed
stage it reads the SPEF of the final report, or the one that
``CLOCK_REPORT_SPEF`` names, and fails without it, and before that it uses
placement estimates. Up to release 1.0 it extracted the
routed stage in its own session, which left every net unannotated, so its
leads and latencies were computed without wire delay. The reports go to
``build/flow/reports/asap7/veena_ppe/base/clock_STAGE_CORNER.rpt``.

Timing summary
--------------

``make timing-summary`` reads one stage at the slow corner and prints its
worst setup slack and total negative slack, the failing endpoints counted by
unit, the five worst paths through logic alone and the five worst through an
SRAM macro, each with its number of cell levels. Set the stage with
``TIMING_SUMMARY_STAGE`` (``3_place`` by default). A unit is the hierarchy of
the endpoint with the lane index left out (``gen_lane[*].u_lane.parse``), so
the four lanes are counted together. Clocks are ideal until the tree is
built and propagated after it. A routed stage is timed on its SPEF, and the
report fails without one. Earlier stages are timed on placement estimates.
The report goes to
``build/flow/reports/asap7/veena_ppe/base/timing_summary_STAGE_slow.rpt``.

Interface timing report
-----------------------

``make input-setup-report`` times the inputs and outputs of a stage, with
setup at the slow corner and hold at the fast corner, one session for each
check and each revision of the part (``INPUT_SETUP_REVISIONS``, ``base
eco`` by default). Set the stage with ``INPUT_SETUP_STAGE`` (``6_final`` by
default). ``INPUT_SETUP_SDC`` names constraints to read in place of the
stage's own, for example the ECO's SDC on the part's unedited routed
database. The inputs and outputs are grouped by interface:

=================  ==================================================
group              ports
=================  ==================================================
``rd_rsp_*``       read return (``rd_rsp_ready`` among the outputs)
``rd_req_ready``   read request ready (``rd_req_*`` among the outputs)
``wr_ready``       write ready (``wr_*`` among the outputs)
``cmd_*``          command (``cmd_ready`` among the outputs)
``free_*``         free-frame push (``free_ready`` among the outputs)
``cpl_ready``      completion ready (``cpl_*`` among the outputs)
``remap_ready``    remap ready (``remap_*`` among the outputs)
``ahb_*``          AHB-Lite slave
=================  ==================================================

For each group the report gives the number of ports, the port delay as the
timer applied it, the worst slack, and the start and end of that path. It
ends each table with the worst group and lists any port outside the groups.
``INPUT_SETUP_GROUPS`` and ``INPUT_SETUP_OUTPUT_GROUPS`` replace the groups.
A routed stage is timed on its SPEF, and stages before the clock tree with
ideal clocks. The report fails when a routed stage has no SPEF or leaves
more than 1% of its drivers without parasitics, when the worst path of a
group passes such a driver, when a group matches no port or has no timed
path, when the SDC cannot be read, and when it cannot read the timer's own
report of a path. On the databases of run 16 it gives the slacks of the
table that was read by hand for that run to within 0.1 ps. The reports go to
``build/flow/reports/asap7/veena_ppe/REVISION/input_setup_STAGE_slow.rpt``
and ``input_hold_STAGE_fast.rpt``.

Grid comparison
---------------

``make grid-compare`` reads a placed stage (``GRID_COMPARE_STAGE``,
``3_place`` by default), builds its M5 and M6 straps again with each setting
of ``GRID_SETTINGS`` in turn, and prints the worst static drop of VDD and VSS
for each. A setting is written as M5 pitch, M6 pitch and M6 width in um,
separated by slashes (``5.4/4.32/0.16``), and each pitch holds one VDD and one
VSS strap. The default list holds the base grid (``10.8/5.4/0.288``), the
1.2 GHz part's grid (``5.4/4.32/0.16``) and four others. The power comes from
the default switching activity and not from the workload, so only the ratios
between settings carry over to sign-off. Use it to choose a part's straps
before you route. The report goes to
``build/flow/reports/asap7/veena_ppe/base/grid_compare_STAGE.rpt``.

DDR5-4800 speed grade
---------------------

``make PART=ddr4800`` builds the 1.2 GHz part with the base's scripts, and
every target of this guide takes the same setting. The part's databases,
reports and views are then under ``build/ddr4800/flow`` in place of
``build/flow``. The build reads ``design_ddr4800.json``, which sets the define
``PPE_INPUT_BUFFER_1K=1`` and ``clk`` at 0.833 ns, and its own constraints
(constraints guide, "DDR5-4800 speed grade"). ``flow/config.mk`` includes
``flow/part_base.mk`` or ``flow/part_ddr4800.mk`` ahead of its own settings,
and these two files hold all that differs between the parts. Any other value
of ``PART`` stops make. ``make ddr4800-final`` builds the part to its final
stage whatever ``PART`` is, and ``make signoff`` runs it first. The base
rebuilt with these scripts gives the same routed DEF as release 1.1 (MD5
``3eb6508d``), and its synthesized netlist is unchanged (MD5 ``520c68e8``).

The part has the base's die, pin places, macro places and orientations, M7
straps and scan ports. Its input buffers are 128x64 macros like the history
RAMs, so ``flow/macros.tcl`` tells the two apart by instance name
(``history_buffer`` and ``input_buffer``) and stops on a lane macro that is
neither.

================  ===============================  ==================  ==================
stage             setting                          base                1.2 GHz part
================  ===============================  ==================  ==================
floorplan         M5 straps (``PDN_M5_PITCH``)     0.12 um, 10.8 um    0.12 um, 5.4 um
                                                   pitch               pitch
floorplan         M6 straps (``PDN_M6_WIDTH``,     0.288 um, 5.4 um    0.16 um, 4.32 um
                  ``PDN_M6_PITCH``)                pitch               pitch
timing repair     ``KEEP_FLOPS_LVT``               not set             1
clock tree        ``LONG_WIRE_MAX``                not set             100 um
================  ===============================  ==================  ==================

The 1.2 GHz part must hold its static drop within 2.1% per rail, and the
base grid at this part's current was estimated at about 2.7% (design review
D6).
The M5 pitch is therefore halved, and the M6 straps are closer. The M7
straps stay as they are, because they are the top level's connection. Over
the lane macros, which block M1 to M4, horizontal wires have only M6, so the
M6 straps are also made narrower to leave those tracks free. With 0.288 um
M6 straps at the 4.32 um pitch, global routing ended with 13 overflows.

With ``KEEP_FLOPS_LVT`` set, ``flow/flop_vt.tcl`` puts every SLVT flop, latch
and clock gate back on its LVT twin before the repair after the clock tree,
because placement repair may have swapped some. It then marks all of them
do-not-touch while repair runs, so that repair neither sizes nor swaps them.
If any still ends up SLVT, it is put back on LVT and setup is repaired once
more without threshold voltage swaps. The setup repair at global routing
does the same. In a first run of this part without the setting, repair made
147 scan flops SLVT. The base sets neither ``KEEP_FLOPS_LVT`` nor
``LONG_WIRE_MAX``, and it rebuilds release 1.1 unchanged.

With ``LONG_WIRE_MAX`` set, ``flow/cts_repair.tcl`` buffers every wire longer
than 100 um once the chains are ordered by leaf, and legalizes the buffers
before it counts the hold misses and repairs timing. The new order can end a
chain in the west on a flop far from its scan output on the east edge. In
this part such a tail started setup repair 93 to 134 ps short. A repair that
starts with a miss gives slack away on the lane parser loop while it mends
the miss, and the run record "Trace of the parser loop between releases 1.0
and 1.1" traces release 1.1's loss of 30 ps on that loop to this cause.

CI synthesizes the 1.2 GHz part in ``ci-synth-ddr4800`` but does not place
it. The ``ci-early-*`` steps run the early sign-off checks of four levels
beside each other: the base on its globally placed DEF, the ECO revision on
the base's synthesized netlist, and the 1.2 GHz part and its ECO revision on
the faster part's synthesized netlist. The metal ECO has no early run in CI,
since its reference is the patched RTL that ``make metal-rtl`` writes. An early run peaks at about 2.4 GiB
(``veena_ppe_ddr4800_eco``, 188 s on 4 threads).

Figures of the routed 1.2 GHz part (setup, hold, power, IR drop and cell
counts) are given in the run record ``runs/r14_ddr4800_closure.rst``.

Release run schedule
--------------------

``make signoff`` builds the layouts of both parts and of their ECO
revisions, runs the sign-off command on the five levels and runs the
project's own checks of every layout, all as steps of one schedule. The
steps, what each waits for and its thread count are listed in
``scripts/release_steps.toml``, and ``scripts/release_schedule.py`` runs
them. A step starts once the steps that it waits for have passed and it fits
on the machine. It fits when the threads of the running steps and its own
stay at or below 15 and their forecast memory stays within 44 GiB for the
whole time that it is expected to run. Every step runs even if another one
failed. A step that waits for a failed one is not run, and so is a step that
could never fit. The target fails if any step failed or was not run. A
sign-off run passes only if its log holds a line that starts with
``SIGNOFF PASS``.

===============================  ==========================  =======  ===================
steps                            wait for                    threads  expected minutes
===============================  ==========================  =======  ===================
base and 1.2 GHz layouts         nothing                     8        13 and 15
I/O ECO of each part             that part's layout          8        2
metal ECO                        the base's I/O ECO          8        10 (estimate)
sign-off run of each level       its layout                  4        79 to 88
random-start netlist run of      its layout (the metal       4        56
each ECO revision                ECO's also its testbench)
other own checks                 their layout, or nothing    1        1 to 2
                                 for the RTL checks
===============================  ==========================  =======  ===================

The reset sweep of the 1.2 GHz part takes 4 threads. The expected minutes
are release 1.3's (run 27), and the layouts keep the 8 threads with which
the released layouts were built. The metal ECO waits for the base's I/O ECO
only because both run make in the base part's folder. Each step after a
layout passes that layout's stamps to make with ``-o``, so that it reads the
layout and never walks its stages. Two makes that walk the same stages at
once can both rewrite a stage's input list, and each then rebuilds the
layout under the steps that read it. The ECO target check and the clock
report of one part both run the router's timer in the part's ECO folder, so
they never run at the same time.

Memory profiles
~~~~~~~~~~~~~~~

The forecasts come from ``scripts/release_profiles.json``, which
``scripts/release_schedule.py profile`` writes from traces of
``scripts/peak_memory.py``. The sampler adds up the proportional set size of
a process tree every 5 s, so that shared pages count once. Two steps were
measured side by side on the layouts of release 1.3:
``signoff run signoff/veena_ppe_eco.toml -j 4`` and the random-start check
of the ECO revision as ``make eco-reset-random-start`` runs it (4 jobs).

===============================  ================  ================
figure                           sign-off run      random start
===============================  ================  ================
time                             104.5 min         71.5 min
peak                             20.8 GiB          5.3 GiB
peak reached at                  61 min            47 min
time above 10 GiB                65 min            never
time above 15 GiB                12.8 min          never
time above 18 GiB                3.2 min           never
mean                             11.9 GiB          5.1 GiB
mean busy cores                  3.4               3.4
===============================  ================  ================

The sign-off command's own process grows to 8 GiB over its first 12 minutes
and holds it to the end, and the timer sessions come and go above it. The
run therefore has no single peak. It stays under 10 GiB for about 8 minutes,
rises to 18.5 GiB between its 10th and 17th minutes, stays between 8 and 21
GiB up to about 70% of its time and under 11 GiB over its last 20 minutes.
The random-start check holds four simulator processes of 1.3 GiB each (5.3
GiB) from its first minute to its last round. Both ran on a machine that
other work kept at a load of 15 to 24, and each took 1.3 times its release
1.3 time.

The profile of the sign-off run is raised to the peaks of release 1.3's four
runs (18.3 to 20.3 GiB, at 10% to 48% of their time), because three of them
peaked within the first 14% of their time, where the measured run stayed
lower. The layouts are taken at 6 GiB (the clock tree step's 5.6 GiB in
release 1.3), and the other own checks at 1 to 3 GiB (a simulator process on
the routed netlist takes 1.3 GiB, the router's timer 1.6 GiB).

Two copies of the measured sign-off trace started 2 to 56 minutes apart
reach 34 to 39 GiB together, 41.5 GiB if they start at once, and at most
31.4 GiB from 58 minutes apart on. Three runs at once ran out of memory in
release 1.2.

Admission
~~~~~~~~~

A step's forecast is its profile stretched to its expected time. Each minute
of the forecast takes the highest value of the profile within 15% of that
minute's share of the run, widened by 3 minutes. Release 1.3's runs lasted
79 to 87 minutes, so a run that goes 15% faster or slower than expected
still stays under its forecast. The 3 minutes keep a short spike of the
timer sessions from slipping past the forecast by a small shift in time.
With this forecast a sign-off run of 82 minutes counts 9 to 12 GiB over its
first 4 minutes, 16 to 21 GiB from then to about three quarters of its time
and 11 to 14 GiB after that.

The budget is 44 GiB of the machine's 47.2 GiB. The rest is left to the
kernel, the page cache and the make and scheduler processes. Two sign-off
runs in their middle parts take 42 GiB and leave room only for the short own
checks. A random-start check (5.3 GiB) therefore runs beside one sign-off
run at any time, and beside two only while one of them is in its first
minutes or its last quarter. A running step that uses more than its forecast
is counted with the excess for the rest of its run. Memory that other
processes hold (the machine's total, less what is available and less what
the steps use) is taken off the budget, with 1 GiB to spare, so a step that
fits its forecast can still wait for work outside the release run. A step
that waits so for 10 minutes while no step of the run is running is not run.

A step that does not fit reserves the earliest time at which it fits, and a
later step starts only if it leaves that reservation intact. The order of
the long steps (4 threads or more, or 10 minutes or more) decides much of
the total time. The scheduler plans the rest of the run from the forecasts
in the order of the longest remaining paths and in 24 fixed shuffled orders,
keeps the order that ends first, and plans again whenever a long step ends.

Planned time
~~~~~~~~~~~~

``make signoff RELEASE_SCHEDULE_ARGS=--dry-run`` plans the run from the
profiles and the expected minutes and runs nothing. With release 1.3's step
times it ends 4 h 33 min after the start:

===============================  ======  ======
long step                        start   end
===============================  ======  ======
base layout                      0:00    0:13
base I/O ECO                     0:13    0:15
1.2 GHz layout                   0:16    0:31
metal ECO                        0:32    0:42
``veena_ppe``                    0:14    1:33
``veena_ppe_eco``                0:42    2:04
random start, 1.0 GHz ECO        1:13    2:09
``veena_ppe_metal_eco``          1:39    3:07
1.2 GHz I/O ECO                  2:09    2:11
``veena_ppe_ddr4800_eco``        2:11    3:37
``veena_ppe_ddr4800``            3:04    4:32
random start, 1.2 GHz ECO        3:15    4:11
random start, metal ECO          3:37    4:33
===============================  ======  ======

Two sign-off runs go side by side for most of the run. The random-start
checks take the third group of 4 threads whenever one of the two runs is in
its first minutes or its last quarter, and the short own checks run on the
remaining 3 threads as soon as their layout exists. With every step 10%
slower than in release 1.3 the plan ends at 5 h 0 min, and 20% slower at 5 h
28 min. The 5-hour limit therefore holds only while the steps take at most
about 1.1 times release 1.3's times. On a machine shared with other work, as
the measured runs were, it does not hold.

Record and self-test
~~~~~~~~~~~~~~~~~~~~

The run writes ``build/release/record.tsv`` with each step's result, start,
end, minutes, threads, peak memory and mean busy cores, and prints the same
table after the sign-off logs and the own checks' logs. Each step's log is
in ``build/release/logs``, except the sign-off runs', which stay in
``build/signoff`` beside their reports. ``build/release/memory`` holds the
memory trace of every step and one of the whole run, so you can write new
profiles from a release run::

    python3 scripts/release_schedule.py profile --name signoff \
      --trace build/release/memory/signoff-veena_ppe.csv --source "release run, veena_ppe"

``python3 scripts/release_schedule.py selftest`` runs short fake steps on a
table of 8 cores and 1.2 GiB (dependencies, two memory bursts that must not
peak together, two wide steps, a failing step, a missing verdict, a step too
wide and one too large for the machine) and checks the record. It then plans
the release table and fails if the plan ends later than 5 hours.
