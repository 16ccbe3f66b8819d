Veena-PPE own sign-off checks
=============================

The sign-off command judges timing, the layout, the testbench and
equivalence. Four short scripts of the project cover what it does not: a scan
shift through every chain of the routed netlist, a four-state simulation of
the resets, the testbench's ``reset_both`` run from random start states, and
the targets of the specification that the command does not measure. The
1.2 GHz part of the DDR5-4800 speed grade adds a fifth, a sweep of its resets
over every ``clk`` cycle at 833 ps. You run them with ``make own-checks``
once the layout is finished, and with ``make PART=ddr4800 own-checks`` on the
1.2 GHz part (see "DDR5-4800 speed grade"). ``make signoff`` runs the checks
of the base, the ECO revision and the 1.2 GHz part after the command.

Each script prints its progress and ends with a line that says ``PASS`` or
``FAIL``. Only exit status 0 passes. A check that cannot run fails, for
example when an input file is missing, the netlist cannot be read or no
simulator command is given. The simulator and its options are set in
``tools/`` (see ``tools/README.rst``), and the scripts take the command from
there through the environment.

======================  =================================  ==========================================
make target             script                             inputs
======================  =================================  ==========================================
``scan-sim``            ``scripts/scan_shift_sim.py``      routed netlist ``6_final.v``, chain file
``reset-xcheck``        ``scripts/reset_xcheck.py``        RTL of the part's design description,
                                                           synthesized netlist
``reset-random-start``  ``scripts/reset_random_start.py``  RTL of the part's design description,
                                                           testbench
``check-targets``       ``scripts/check_targets.py``       routed DEF ``6_final.def``, flow settings,
                                                           chain file
``reset-sweep``         ``scripts/reset_sweep.py``         RTL of ``design_ddr4800.json``, sweep
                                                           bench
======================  =================================  ==========================================

Every script also has a self-test (``--selftest``), which first runs the
unchanged inputs, which must pass, and then broken copies, each of which
must fail. ``make own-checks-selftest`` runs those of the first four, and
``make reset-sweep-selftest`` that of the reset sweep.

The metal ECO adds two checks of its layout to ``make metal-eco-own-checks``,
and every layout is compared with its released checksum.

=====================================  =================================  ====================================
make target                            script                             inputs
=====================================  =================================  ====================================
``metal-eco-connectivity``             ``scripts/net_connectivity.py``    metal ECO's routed DEF, its list of
                                                                          changed nets, LEF files, the
                                                                          platform's ``setRC.tcl``
``metal-eco-mask-diff``                ``scripts/mask_diff.py``           GDS of the base and of the metal
                                                                          ECO, the platform's ``asap7.lyp``
``layout-checksum-NAME``,              ``scripts/layout_checksums.py``    a routed DEF, the table
``metal-base-checksum``                                                   ``flow/layout_checksums.txt``
=====================================  =================================  ====================================

Their self-tests have targets of their own: ``make
metal-eco-connectivity-selftest`` and ``make metal-eco-mask-diff-selftest``,
which ``make metal-eco-own-checks`` runs as well, and ``make
layout-checksum-selftest``.

Scan shift simulation
---------------------

The bench ``tests/scan/scan_shift_tb.sv`` instantiates the routed netlist in
shift mode: ``scan_en`` and ``test_mode`` are 1, ``clk`` and ``hclk`` run in
phase at the 10 ns shift period, both resets are inactive and every other
input is low. The script reads the chain file written by the clock tree
stage, which orders the chains for the last time (``build/flow/scan_chains.txt``),
and generates ``scan_chains.svh`` beside the run, with the length of each
chain and a reference to every flop that it names.

A random pattern is shifted into every chain for the length of the longest
chain plus 64 cycles. Each SDFH flop has only an inverted output, so a chain
of ``L`` flops inverts ``L`` times. After ``n`` rising edges, ``scan_out[c]``
must equal the bit presented ``n - L`` edges earlier, inverted when ``L`` is
odd. This is checked from edge ``L`` on, so every chain gets at least 65
compared bits. A chain that is one flop longer shows an unknown value at edge
``L``, because the simulation starts with every flop unknown. After the last
edge, the output of every flop is compared with the bit that its position in
the chain file predicts. This catches two flops exchanged within a chain,
which keeps the length and the parity unchanged, but with a random pattern
only where the two bits differ: on the faster part's first routed layout the
self-test's exchange of three neighbouring flops passed with seed 1. The
bench therefore shifts a second pass of all ones after the random one. Every
flop inverts, so the values then alternate along each chain, and a flop moved
by one place always reads wrong.

The cells are simulated with the kit's typical RVT models, copied at run time
under the LVT and SLVT names. Their only delays are in the timing blocks,
which the gate-level runs leave out. The copy therefore gives every register
output a delay of 20 ps, to avoid a race in which a flop behind a clock gate
or a clock buffer samples the new value of a flop clocked a delta cycle
earlier. The macros use the bench's models, and the kit's own clock gate model
replaces the bench's.

The check fails when the chain file lacks one of the eight chains, names a
chain without a scan port, or names an instance that is not a scan flop of
the netlist, and on any output or order mismatch.

Four-state reset check
----------------------

The bench ``tests/xcheck/reset_xcheck_tb.sv`` runs the RTL listed in the
part's design description, with its defines and the macro models of the
testbench, and then the part's synthesized netlist with the cell models
described above. The simulator runs in four states, so every flop and RAM
word starts unknown. Every input is driven to a known value, data buses to
random values, and no transfer is requested. The run has three phases:

#. Both resets are low from time zero for the minimum lengths of the
   interface specification (``rst_n`` 16 ``clk`` and 4 ``hclk`` cycles,
   ``hreset_n`` 8 ``hclk`` and 16 ``clk`` cycles). ``hreset_n`` is released
   0.1 ns after a rising ``hclk`` edge and ``rst_n`` at a random time. 400
   idle ``clk`` cycles follow.
#. ``rst_n`` alone, at its minimum length, then 400 idle cycles.
#. ``hreset_n`` alone, at its minimum length, then 400 idle cycles.

====================================================  ============================================
outputs                                               known on every falling edge
====================================================  ============================================
``rd_req_valid``, ``rd_rsp_ready``, ``wr_valid``,     from the fourth ``clk`` edge of a core reset
``cmd_ready``, ``cpl_valid``, ``remap_valid``,        on, and after the first release
``free_ready``
``cpl_status``, ``scan_out``                          of ``clk``, after the first release
``ahb_readyout``, ``ahb_resp``                        of ``hclk``, after the first release
====================================================  ============================================

Four seeds move the clock phases and the release times. The ready inputs are
held high with seeds 1 and 3 and low with seeds 2 and 4. The low runs are
needed because a valid register without a reset loads a known value at the
first edge where its ready input is high, and so hides its missing reset
after the port clear. This covers review finding R9, since a clock gate whose
enable is unknown in reset leaves its registers unknown.

``clk`` runs at the period of ``clk`` in the part's design description,
which the script gives the bench as ``+clk_period_ns``, and ``hclk`` at
2.5 ns. The bench splits the period into whole picoseconds (417 ps high and
416 ps low at 833 ps), because the simulator would round each half of
0.833 ns up to 417 ps. It reports both periods as measured between its first
and last rising edges, and a seed fails when the report is missing or a
period differs from the description's by more than 0.5 ps. The self-test
adds one run of the unchanged RTL with ``clk`` 0.1 ns longer than the
description's, which must fail on its period.

Random start check
------------------

``scripts/reset_random_start.py`` runs the testbench's ``reset_both`` run on
the RTL listed in the part's design description, with its defines and the
testbench's macro models, once for each seed from 1 to 12. The bench gets
the period of the description's first clock as ``+period_ns``. The simulator
runs ``veena_ppe`` in two states, from a start state drawn at random from
the seed, and the bench gets the same seed (``+seed=N``), which moves the
``hclk`` phase through all nine of its values.
As in every bench run, both resets are asserted at time zero, so the engine
must reach a known state from the reset alone. The script needs no
synthesis or layout, so you can run ``make reset-random-start`` at any time.
It takes about a second a seed.

A seed passes when the simulator exits with 0, no line of its output starts
with ``ERROR`` (the bench's own errors and the RTL's failed assertions), and
the last line is ``BENCH PASS``. A run that takes more than 600 s fails. The
script prints one line for each seed as it runs and ends with the number of
seeds that passed. All 12 pass on the current RTL.

The RTL's assertions are checked only while ``rst_n`` is high and the
synchronized reset is released. The synchronized reset is a register, so it
is random at the first ``clk`` edges after power-up, and an assertion gated by
it alone can fire before the reset has acted. The self-test takes ``rst_n``
out of that condition in a copy of every RTL file that has it, and expects at
least one seed to fail.

With ``--netlist`` the script runs the same 12 seeds on a gate-level netlist
after the RTL, with the same bench run and pass conditions. The netlist runs
with the cell models of the scan shift simulation, except that the
testbench's clock gate model stands in for the kit's, as in the RTL run,
because the testbench counts the edges that each gate passes. Fill, decap and
tap cells are empty models. The simulator's two-state mode for ``veena_ppe``
also reaches the cells: a flop's state is the sequential table of its cell
model, which two-state mode draws from the seed like any register, and every
word of the SRAM models is drawn as well. The same seed gives the same start
state in every run.

The script shows this on every run. It wraps the testbench in a module
(``random_start_top``) that reads the output of every flop and every register
of the SRAM and clock gate models 0.1 ns after time zero, which is after the
20 ps output delay of the cell models and before the first clock edge. A
seed fails when one of these bits is unknown (the wrapper then ends the run),
when every flop starts at one value, or when every bit of a RAM does. After
the last seed, each two consecutive seeds must differ in 25% to 75% of the
flops and of the model bits, no RAM may start the same in every seed, and at
most three times the number of flops expected by chance (2\ :sup:`1-n` of
them over n seeds) plus 10 may keep one value over every seed. The script
prints each seed's share of ones and the values of 16 flops spread over the
netlist.

A netlist seed takes 13 to 22 minutes, because the simulator runs two-state
mode at its plain pace (a four-state run of the same netlist takes under a
minute). ``--jobs 4`` runs four seeds at once.

==============================================  ======  ============  ===========
routed netlist                                  flops   seeds passed  wall time
==============================================  ======  ============  ===========
1.2 GHz part                                    18,781  12 of 12      45 min
1.2 GHz part, with fill, decap and tap cells    18,781  12 of 12      52 min
1.2 GHz part, ECO revision                      18,781  12 of 12      55 min
1.0 GHz ECO revision                            18,765  12 of 12      54 min
==============================================  ======  ============  ===========

In every run each seed starts with 49% to 51% of the flops at 1, two
consecutive seeds differ in 49% to 51% of the flops, and 12 flops keep one
value over the 12 seeds, against 9.2 expected by chance. Note that the
simulator draws each value from the seed, the instance name and the cell,
so the same 12 flops keep their value in every netlist, a flop on the same
cell starts at the same value in every netlist that has it, and the fill,
decap and tap cells leave the start state unchanged.

With ``--netlist`` the self-test adds three netlist cases:
seeds 1 to 4 on the unchanged netlist, which must pass, a copy in which the
write port's valid flop (``u_write.wr_valid``) holds its value through the
port reset instead of clearing, where a seed must fail in the testbench, and
seed 1 in four states, where every flop starts unknown, which must fail on
the start state.

Reset sweep
-----------

``scripts/reset_sweep.py`` runs the bench
``tests/reset_sweep/reset_sweep_tb.sv`` on the RTL of
``design_ddr4800.json`` with its define, the SRAM models of that part's
sign-off configuration and the testbench's clock gate model. It always checks the 1.2 GHz
part's RTL, whatever ``PART`` is. ``make PART=ddr4800 own-checks`` runs it,
and since it needs no synthesis or layout you can run ``make reset-sweep``
at any time.

The bench asserts each reset at the 1.2 GHz part's minimum length in every
``clk`` cycle of a register bridge write, a bridge read of ``RECLAIM_POP``
and a page end, and checks after each case what the interface specification
gives (Veena-PPE verification, "Reset sweep at 833 ps", lists the cases).
``clk`` runs at exactly 833 ps, 417 ps high and 416 ps low, and ``hclk`` at
2.5 ns. Each reset and window is simulated twice, with the reset 200 ps into
its ``clk`` cycle and seed 1, and 700 ps into it and seed 2, which makes 12
simulations. The guide beside the bench ("DDR5-4800 reset sweep") gives the
windows and the checks in full.

The script prints a line for each simulation as it runs, then a table of the
cases by reset, window, seed and offset with the ``clk`` cycles that each
window covered, and ends with ``Reset sweep: PASS`` or ``FAIL``. A
simulation fails when one of its cases fails, when its output does not end
with ``RESET SWEEP PASS``, when a line starts with ``ERROR``, when it swept
no case, or when the simulator does not start or runs longer than 300 s.
The bench itself fails when a reset falls in another ``clk`` cycle than
planned or when a cycle of the window has no case.

The self-test runs the unchanged RTL on the bridge sweeps of ``rst_n`` and
``hreset_n``, which must pass. It then runs three broken copies of
``ppe_regs_file.sv`` and a sweep that leaves out ``clk`` cycle 3 of the page
end, each of which must fail.

Targets outside the sign-off command
------------------------------------

``check_targets.py`` runs the floorplan check (``scripts/check_floorplan.py``)
at its final stage on the routed DEF and takes the specification's targets
from it. It then measures the remaining ones itself.

=============================================  ==================  =====================================
target                                         measured by         pass condition
=============================================  ==================  =====================================
outline 2:1                                    floorplan check     die width over height within 0.005 of 2
rectangle                                      own                 ``DIEAREA`` is a rectangle
utilization 52%                                floorplan check     51% to 53% (1.0 GHz parts only)
SLVT at most 28% of standard cells             floorplan check     share of LEF class ``CORE`` cells
pin edges and the controller's port order      floorplan check     every port on its edge, south pins in
                                                                   the order of the interface
                                                                   specification
signals on M1 to M7                            floorplan check     no signal wire or pin above M7
full scan                                      own                 every flop and latch is an SDFH flop
clock gating                                   own                 at least two clock gates per lane
sequential cells and clock buffers LVT         own                 every flop, latch, clock gate and
                                                                   clock buffer on an LVT cell (1.2 GHz
                                                                   part only)
=============================================  ==================  =====================================

Utilization counts standard cells without fill, decap and tap cells (LEF
classes ``CORE SPACER`` and ``CORE WELLTAP``), plus the macros, over the core
area. The sign-off command's own figure includes the taps, so the two differ
by about 0.4 points. Failures of the floorplan check's other items (macro
plan, keep-outs, chains, scan enable) are printed as notes here, because the
floorplan check holds them itself on the placed design.

For an ECO level (``make eco-check-targets``, with ``PART=ddr4800`` for the
faster part) the script takes the level's sign-off configuration
(``--config``) and passes ``--revision eco`` to the floorplan check, which
then expects the remap pins in the lower half of the east edge, from north
to south in the order of the interface specification's ECO pin map, and
every other port on its base edge. The script adds these checks.

======================  ============================================================
check                   pass condition
======================  ============================================================
``eco_input_budget``    every ``rd_*`` input at 45% of the period plus 100 ps
``eco_output_budget``   every ``wr_*`` output at 40% of the period plus 100 ps
``read_output_budget``  every ``rd_*`` output at 45% of the period
``write_input_budget``  every ``wr_*`` input at 45% of the period
``remap_pins``          the remap pins on M4 in the lower half of the east edge, in
                        the order of the pin map
``remap_shapes``        the 66 remap pins with the layer, rectangle, place and
                        orientation of the 1.0 GHz ECO's routed DEF
                        (``--reference-def``)
``other_pins``          every other pin as in the DEF of the database that the ECO
                        starts from (``--base-def``)
``macros``              every macro with its place and orientation in that DEF
======================  ============================================================

The period is that of ``clk`` in the design description that the
configuration names, so the raised delays are 550 and 500 ps at 1.0 GHz and
474.85 and 433.2 ps at 833 ps. Each delay must match to 0.01 ps. The
functional SDC of the configuration's ``func`` mode sources the part's SDC
and the sign-off command's helper, so the timer evaluates it.
``flow/eco_sdc_delays.tcl`` reads it on the ECO's routed database (``--odb``)
and writes the constraints as the timer holds them, and the script runs that
step in the flow at the slow corner (``--timer``). A port without a delay, a
delay line that can't be read, a group with no ports, a ``clk`` period that
differs from the design description and a failed timer run all fail. One
revised top floorplan takes either part, so the faster part's remap pins are
compared with the 1.0 GHz ECO, which must be built first.

``make check-targets`` passes the part to the script (``--part base`` or
``--part ddr4800``), and the script passes it on to the floorplan check.
Both tell each lane's history RAM and input buffer apart by instance name
(``history_buffer`` and ``input_buffer``), because both are
``fakeregfile_128x64`` in the 1.2 GHz part.

==========================================  =====================  ======================
item                                        ``--part base``        ``--part ddr4800``
==========================================  =====================  ======================
input buffer macro                          ``fakeregfile_64x64``  ``fakeregfile_128x64``
utilization                                 51% to 53%             reported, no target
flops, latches, clock gates, clock buffers  reported only          must all be LVT
``--revision eco``                          ECO targets at 1.0 ns  ECO targets at 833 ps
==========================================  =====================  ======================

The 1.2 GHz part keeps the base outline with larger input buffers and
upsized cells, so its utilization has no target. The plan keeps flops and
clock buffers at LVT, and on this part the check fails any flop, latch,
clock gate or clock buffer that is not, because timing repair's threshold
voltage swap ignores the cell list's bar on SLVT flops (backend guide,
"DDR5-4800 speed grade"). Clock buffers are found by
instance name (``clkbuf_``, ``macro_clock_buffer`` and
``port_clock_buffer``). On the 1.0 GHz parts the same count is printed as
information only, since release 1.1 has 5 SLVT scan flops. A target that the
floorplan check judges by the other part's rule fails the target check. In
the chain trace of every part, the clock inverters (``CKINVDC``) and hold
buffers (``HB``) that repair puts on scan links count as buffers.

The self-test of the target check adds a copy with one scan flop made SLVT,
which runs on the 1.2 GHz part only. On that part it leaves out the copy
with every second logic cell removed, because its utilization has no
target. The floorplan check's self-test adds an input buffer on the other
part's macro. On an ECO level the self-test adds broken copies of the
constraints and the layout: a copy of the configuration whose ``func`` mode
names the part's own functional SDC, which the timer evaluates again, a read
input and a write output delay at the part's share, a read output delay
removed, a write input delay that can't be read, a remap pin out of place or
order, a remap pin moved by one M4 track, a command pin moved, and a macro
moved or flipped.

DDR5-4800 speed grade
---------------------

``make PART=ddr4800 own-checks`` runs the checks on the 1.2 GHz part in
``build/ddr4800``. The Makefile exports the part's design description and
sign-off configuration (``DESIGN_JSON`` and ``PART_CONFIG``), and the scripts
take the RTL files, the defines and the SRAM models from them. Each define
becomes a line ``+define+NAME=VALUE`` of the file list, here
``+define+PPE_INPUT_BUFFER_1K=1``. The scan shift runs on the part's routed
netlist and chain file, the four-state check on its RTL and synthesized
netlist, the random start check with ``+period_ns=0.833``, and the target
check with ``--part ddr4800``. The reset sweep is added for this part only.

==========================  ===================================================
check                       result on the 1.2 GHz part
==========================  ===================================================
``reset-random-start``      12 of 12 seeds pass on the RTL
``reset-xcheck``            PASS on the RTL and the synthesized netlist at 833 ps
``reset-sweep``             420 cases in 12 simulations, all pass
``scan-sim``,               on the routed layout, see the run record
``check-targets``           ``runs/r14_ddr4800_closure.rst``
==========================  ===================================================

Note that the testbench makes each half period of ``clk`` from
``+period_ns``, and at its 1 ps resolution 0.4165 ns rounds to 417 ps, so the
random start runs see an 834 ps ``clk`` in the simulator of the own checks.
The reset sweep and the four-state check set their clock in picoseconds and
run at 833 ps.

Metal ECO connectivity
----------------------

The metal ECO keeps the old wiring of every base net whose pins change. A
net that loses a pin is cut there, by removing the V1 via and the
pin-access segment of that pin, and a net that gains a pin gets a new
branch on M2 to M4 that ends on its old wiring. ``net_connectivity.py``
shows that each net of the ECO's list (``metal_nets.txt``) is still one
piece that joins its driver, and reports the stubs that the cuts leave.

The script reads the routed DEF and the LEF files that the flow settings
name (``3_place.settings.json``). It draws each listed net from its regular
wiring: every path segment with the layer's width, or the width of the
net's rule, and a half-width extension unless the point gives its own,
every ``RECT`` patch, and every via, from the DEF's ``VIAS`` section
(rectangles or a via rule's cut array) or from the technology LEF. Each pin
of a cell is its LEF port, turned by the cell's orientation and placed, and
each port is its shape in ``PINS``. Shapes on one layer that overlap or
share an edge are joined, and a via joins its two metal shapes through its
cut. Shapes that meet only at a corner stay apart. The trace starts at the
driver, the pin whose LEF direction is ``OUTPUT`` or an input port.

A net fails when it has no driver, when one of its pins is not reached from
the driver, or when a piece of its wiring floats. The report gives each
floating piece with its layers and its bounding box in um. A net of the
list that the DEF lacks, a via or cell master that no file defines, and
wiring that the script can't read stop the check (exit 2). The report is
written to ``metal_connectivity.txt`` in the ECO's reports.

Stubs are found on a graph of points. Every wire segment is split at the
vias and wire ends that lie on it, vias join their two layers, and a point
on a pin of the net is a terminal. Points that end a branch and hold no pin
are then pruned until none is left, and what is pruned leads to no pin. A
pruned branch with a via, or of 0.1 um or more, is a stub. Shorter dead ends
without a via are the router's own wire ends and are counted apart. The
report gives each net's stubs with their length by layer, their vias, their
capacitance and their switching power, and the totals. Lengths follow the
wire centre lines, and the capacitance is that of ``set_layer_rc`` in the
platform's ``setRC.tcl``:

=====  ======  ======  ======  ======  ======  ======
layer  M2      M3      M4      M5      M6      M7
=====  ======  ======  ======  ======  ======  ======
fF/um  0.1845  0.1540  0.1894  0.1716  0.1761  0.1470
=====  ======  ======  ======  ======  ======  ======

M1 is set to 1e-10 fF/um there, so M1 adds nothing. The switching power of
the stubs is P = 0.5 a C V\ :sup:`2` f, with ``a`` = 0.1 toggles per
``clk`` cycle on every listed net (the timer's default activity, an
assumption, since the failure select toggles only on failed completions),
V = 0.7 V (the kit's nominal supply) and f the ``clk`` frequency of
``design_metal_eco.json`` (1.0 GHz). Vias, coupling and pin capacitance are
left out.

Release 1.4's metal ECO, which takes up the old wiring and routes each
changed net whole, passes with 55 nets, 774.1 um of wire and no stub. As a
test of the reader on other nets, all 90,371 nets of a routed base were
traced once: every one passes, with no stub.

``make metal-eco-connectivity-selftest`` first runs the unchanged DEF,
which must pass. It then takes the listed net with the most pins and writes
three copies of the DEF:

#. one V2 or V3 via of the net removed, which must fail the net,
#. the V1 via on one of its load pins removed, which must fail the net,
#. the same V1 via removed and that pin taken off the net, as the ECO cuts
   a net, which must pass with a stub on the net.

Masks of the metal ECO
----------------------

``make metal-eco-mask-diff`` compares the GDS of the base and of the metal
ECO layer by layer, as KLayout regions of the whole hierarchy, and prints a
line for each layer that either file holds with the count and area of the
difference. Drawing layers are named from ``asap7.lyp``, so M1 (19/0)
appears by name, and the report ends with the changed and the unchanged
masks. It fails when a mask outside ``METAL_ECO_MASKS`` changes
(``eco/settings_metal.mk``: V1, M2, V2, M3, V3 and M4). This is the
project's mask list, written to ``metal_masks_gds.txt`` in the ECO's
reports, and it shows M1 unchanged because each V1 lands inside its cell
pin. The comparison takes about 8 minutes.

The self-test (``make metal-eco-mask-diff-selftest``) writes a copy of the
ECO's GDS in which one signal wire on M5 of the top cell is moved by
0.072 um, and compares the ECO's GDS with that copy. It passes only when M5
alone differs and the allowed list fails it. An allowed list that names M5
fails the self-test at once.

The target check (``make metal-eco-check-targets``) compares the DEFs of
the base and of the ECO net by net and files a changed via under its cut
and both its metal layers. Its allowed list (``METAL_ALLOWED_LAYERS`` in
``scripts/checks.mk``) is therefore M1, V1, M2, V2, M3, V3 and M4, since
every new spare output and every cut adds or removes a V1 via with its M1
enclosure. The script itself fails a change on V4 or any layer above it,
and an allowed list that names one, whatever the list says. Its self-test
adds a copy in which a listed net gets a wire on M5.

Layout checksums
----------------

The metal ECO maps its patch onto the released 1.0 GHz base, and the other
four layouts are to stay as released. ``flow/layout_checksums.txt`` holds
the MD5 of each released routed DEF (``6_final.def``) by part and revision,
with the release in the comment of each row. ``layout_checksums.py record``
writes a row only from a rebuilt DEF whose MD5 begins with the prefix in
the release record, which gives the full checksum.

``make layout-checksum-NAME`` compares a DEF with its row, where NAME is
``base``, ``eco``, ``ddr4800`` or ``ddr4800-eco``. A name of the other part
runs make again with that part, and the target reads the DEF as it is and
builds nothing. A missing table, row or DEF and a different MD5 fail.
``make metal-base-checksum`` checks the base's DEF and is the first step of
``make metal-eco``, so the ECO stops before its first edit on a changed
base. The release run checks each DEF in a step of its own as soon as its
layout is built, and the metal ECO's step waits for the base's.

The self-test (``make layout-checksum-selftest``) moves one standard cell
of the part's base DEF by one site (54 units) in a copy. The unchanged DEF
must pass against a table of its own MD5, and the copy must fail against
that table and against the release table. A table without the row and a
missing DEF must fail too.

Hand-off summary
----------------

``make views`` writes ``veena_ppe_summary.txt`` into each part's hand-off
folder with ``scripts/views_summary.py``. It takes the slack, power and IR
figures from the ``report.json`` of the level's sign-off run, so it first
checks that the report is of that level, is not an early run, and lists
the layout's DEF and GDS with their SHA-256. A missing report, another
level, another DEF or GDS, a clock report timed on estimated wires and a
missing figure or item fail.

=====================================================  ==================================================================
broken input                                           result
=====================================================  ==================================================================
the base's GDS written again after its sign-off run    ``judged another 6_final.gds than .../base/6_final.gds``
copy of the base's DEF with one space added            ``judged another 6_final.def than .../6_final.def``
the base's report given for the ECO revision           ``report.json is of veena_ppe, not of veena_ppe_eco``
a clock report of the placed design                    ``clock_4_cts_slow.rpt was timed on estimated wires``
=====================================================  ==================================================================

Seen to fail
------------

Each check was run once on a broken input and failed as shown. The runs used
an earlier layout of the block with 8 chains, 7 of 2314 flops and one of 124.

=====================================================  ==================================================================
broken input                                           result
=====================================================  ==================================================================
chain file with the last flop of chain 0 removed       ``chain 0 after 2313 edges: scan_out is x, expected 0``, 33 of
                                                       66 bits wrong, exit 1
chain file without chain 3                             ``chains [3] are missing from the chain file``
netlist with two neighbouring flops of chain 0         ``chain 0 position 1157: QN is 1, expected 0``, output bits
exchanged in the wiring                                all correct, exit 1
netlist with the scan inputs of one flop in chain 0    chain 1 shows ``x`` from edge 2314 on, 65 of 65 bits wrong,
and one in chain 1 swapped                             exit 1
netlist file without ``module veena_ppe``              ``the netlist can't be read``
no simulator command                                   ``no simulator command given``
RTL with the port reset of ``wr_valid`` removed        ``UNKNOWN wr_valid`` from the fourth ``clk`` edge of reset, and
(``ppe_write.sv``)                                     for the whole run with the ready inputs low, exit 1
synthesized netlist whose ``cpl_status`` register      ``UNKNOWN cpl_status`` from the first release on, all four
had no reset                                           seeds, exit 1
RTL with the assertions gated by the synchronized      6 of 12 seeds of ``reset_both`` fail at the first ``clk`` edge
reset alone, as before the change                      (``lane 1 has 30 credits``), exit 1
half of the LVT cells made SLVT                        ``55.8% of cells are SLVT``
every second logic cell removed                        ``utilization 37.0% is outside 42 to 52% at this stage`` (run
                                                       at the placed stage)
one scan flop made a ``DFFHQNx1``                      ``full_scan``: 1 flop is not a scan flop
a notch cut into the outline                           ``rectangle``: the outline is a polygon of 6 points
clock gates replaced by buffers                        ``clock_gates``: 0 clock gates, fewer than the 8 of 4 lanes
routed layout at 47.6% utilization                     ``utilization 47.6% is outside 51 to 53%``
ECO layout with ``remap_data[5]`` raised by 64.8 um,   ``port remap_data[5] is in the upper half of the east edge`` and
into the upper half of the east edge                   ``remap_data[5] is not in the lower half of the east edge``,
                                                       ``Target check: FAIL (remap_pins, pins)``, exit 1
ECO layout with ``remap_data[5]`` back on the north    ``port remap_data[5] is on the north edge, not the east``
edge (self-test)
ECO layout with ``remap_data[0]`` and ``[1]`` swapped  ``east pins leave the ECO pin map's order at position 3``
(self-test)
=====================================================  ==================================================================

The three ECO rows were run on the ECO layout of release 1.0.

The reset sweep's self-test failed as follows on the RTL of the 1.2 GHz part.
The three RTL faults were made in a copy of ``ppe_regs_file.sv``.

=====================================================  ==================================================================
broken input                                           result
=====================================================  ==================================================================
``CONTROL.enable`` kept through the core reset         every ``rst_n`` case fails (``register 04 after a core reset reads
                                                       00000001``)
core registers answering OKAY in the core reset        the pops with ``rst_n`` in cycles -2 to 5 fail (``RECLAIM_POP cut
                                                       by rst_n answered OKAY with 00000000``), the writes pass
the core taking a bridge request in the AHB reset      the pops with ``hreset_n`` in cycles 8 to 18 fail, popping twice
                                                       (``RECLAIM_STATUS reads 0 after a cut pop from two entries``)
the sweep leaving out ``clk`` cycle 3 of the page end  ``clk cycle 3 of the page end window was never swept``
=====================================================  ==================================================================

The checks of the metal ECO and the layout checksums failed as follows.
The metal ECO was release 1.4's (DEF MD5 ``e4959541``), built again from
commit c53c98f's flow on its base (``de29a5f0``). It takes up the old
wiring of the changed nets, so it fails the new lists of allowed layers.

=====================================================  ==================================================================
broken input                                           result
=====================================================  ==================================================================
metal ECO DEF with the VIA34 of ``net4928`` at         ``pin _117994_/B not reached from rebuffer4928/Y`` and a
(35.433, 119.100) um removed (self-test)               ``floating piece of 6 shapes on M1 V1 M2 V2 M3 V3 M4``
                                                       from (34.117, 119.083) to (35.445, 119.165) um
metal ECO DEF with the V1 via on ``_120403_/B``        ``pin _120403_/B not reached from rebuffer4928/Y``
removed (self-test)
copy of the metal ECO's GDS with one M5 wire moved     ``Changed masks: M5`` and
by 0.072 um (self-test)                                ``masks outside the allowed list changed: M5``
release 1.4's metal ECO, GDS against the base's        ``M1 19/0 same`` and
                                                       ``masks outside the allowed list changed: V4 M5 V5 M6 V6 M7``
release 1.4's metal ECO, DEF against the base's        ``metal_masks``: V4, M5, V5, M6, V6 and M7 changed, outside
                                                       the allowed M1 to M4, ``Target check: FAIL (metal_masks)``
the base's DEF with a listed net given a wire on M5    ``metal_masks``: ``M5 changed, and every layer from V4 up must``
                                                       ``stay as in the base``
base DEF with ``_081267_`` moved by one site           ``found 1ff962fba21ad703cf840b2173876f20`` and
(``make metal-base-checksum`` on the copy)             ``layout checksum: FAIL``
DDR5-4800 DEF of ``make PART=ddr4800 final``, against  ``found 0911026c866c3b985fb5a9ec2617a68e`` and
release 1.4's row (``34e01af3``)                       ``layout checksum: FAIL``
=====================================================  ==================================================================
