Veena-PPE own sign-off checks
=============================

The sign-off command judges timing, the layout, the testbench and
equivalence. Four short scripts of the project cover what it does not: a scan
shift through every chain of the routed netlist, a four-state simulation of
the resets, the testbench's ``reset_both`` run from random start states, and
the targets of the specification that the command does not measure. You run
all four with ``make own-checks`` once the layout is finished, and ``make
signoff`` runs them after the command.

Each script prints its progress and ends with a line that says ``PASS`` or
``FAIL``. Only exit status 0 passes. A check that cannot run fails, for
example when an input file is missing, the netlist cannot be read or no
simulator command is given. The simulator and its options are set in
``tools/`` (see ``tools/README.rst``), and the scripts take the command from
there through the environment.

======================  =================================  ===========================================
make target             script                             inputs
======================  =================================  ===========================================
``scan-sim``            ``scripts/scan_shift_sim.py``      routed netlist ``6_final.v``, chain file
``reset-xcheck``        ``scripts/reset_xcheck.py``        RTL of ``design.json``, synthesized netlist
``reset-random-start``  ``scripts/reset_random_start.py``  RTL of ``design.json``, testbench
``check-targets``       ``scripts/check_targets.py``       routed DEF ``6_final.def``, flow settings,
                                                           chain file
======================  =================================  ===========================================

Every script also has a self-test (``--selftest``, or ``make
own-checks-selftest`` for all four), which first runs the unchanged inputs,
which must pass, and then broken copies, each of which must fail.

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
which keeps the length and the parity unchanged.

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

The bench ``tests/xcheck/reset_xcheck_tb.sv`` runs the RTL listed in
``design.json`` with the macro models of the testbench, and then the
synthesized netlist with the cell models described above. The simulator runs
in four states, so every flop and RAM word starts unknown. Every input is
driven to a known value, data buses to random values, and no transfer is
requested. The run has three phases:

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

Random start check
------------------

``scripts/reset_random_start.py`` runs the testbench's ``reset_both`` run on
the RTL listed in ``design.json``, with the testbench's macro models, once for
each seed from 1 to 12. The simulator runs ``veena_ppe`` in two states, from
a start state drawn at random from the seed, and the bench gets the same seed
(``+seed=N``), which moves the ``hclk`` phase through all nine of its values.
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
utilization 52%                                floorplan check     51% to 53%
SLVT at most 28% of standard cells             floorplan check     share of LEF class ``CORE`` cells
pin edges and the controller's port order      floorplan check     every port on its edge, south pins in
                                                                   the order of the interface
                                                                   specification
signals on M1 to M7                            floorplan check     no signal wire or pin above M7
full scan                                      own                 every flop and latch is an SDFH flop
clock gating                                   own                 at least two clock gates per lane
=============================================  ==================  =====================================

Utilization counts standard cells without fill, decap and tap cells (LEF
classes ``CORE SPACER`` and ``CORE WELLTAP``), plus the macros, over the core
area. The sign-off command's own figure includes the taps, so the two differ
by about 0.4 points. Failures of the floorplan check's other items (macro
plan, keep-outs, chains, scan enable) are printed as notes here, because the
floorplan check holds them itself on the placed design.

For the ECO revision (``make eco-check-targets``) the script passes
``--revision eco`` to the floorplan check, which then expects the remap pins
in the lower half of the east edge, from north to south in the order of the
interface specification's ECO pin map, and every other port on its base
edge. The pin target is held on the ECO layout as on the base, so a remap
pin out of place fails it.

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
