Veena-PPE constraints
=====================

Veena-PPE is timed in two modes, each with its own SDC file. Both files
are complete on their own, so you can hand either one to a tool without
the other. Times are in picoseconds and loads in femtofarads, the units of
the ASAP7 Liberty files.

=====  ===================================  ========  ========  ===========  =============
mode   file                                 ``clk``   ``hclk``  ``scan_en``  ``test_mode``
=====  ===================================  ========  ========  ===========  =============
func   ``constraints/veena_ppe_func.sdc``   1000      2500      0            0
shift  ``constraints/veena_ppe_shift.sdc``  10000     10000     1            1
=====  ===================================  ========  ========  ===========  =============

These are the files of the 1.0 GHz base revision. The 1.2 GHz part of the
DDR5-4800 speed grade has a pair of its own (see "DDR5-4800 speed grade"
below). Each part's functional file is also the one that its synthesis and
layout flow read. The two clocks are asynchronous in both modes. Every clock
gets 30 ps of setup and 8 ps of hold uncertainty, and every cell and net a
derate of 5% early and late. The SRAM macros have only a typical view, so their
delays get 10% instead. Figures that rest on the SRAM views are estimates.

Stage budget
------------

A register-to-register path in ``clk`` has this much time for logic at the
slow corner (SS, 0.63 V, 100 C). Flops are counted as ``SDFHx1``, which the
scan swap puts in place of every ``DFFHQNx1``.

=========================================================  ======
item                                                       ps
=========================================================  ======
period                                                     1000
setup uncertainty                                          -30
skew allowance at the leaves of the tree                   -30
derate on the clock paths past their common point          -15
clock to ``QN`` at 3 fF and 40 ps clock slew, derated      -80
setup at ``D``                                             -25
**logic, derated**                                         **820**
logic at nominal delay (820 / 1.05)                        780
=========================================================  ======

The derate on the clock paths assumes that launch and capture share the
tree down to its last 150 ps, since common path pessimism is removed above
that point. A path that starts at an SRAM loses the 218 ps access time plus
its 10% derate instead of the flop's 80 ps, which leaves about 660 ps
(derated) for logic. A path into an SRAM meets a 50 ps setup at the macro
pin, which leaves about 795 ps. The SRAM inputs also need 50 ps of hold,
which the clock tree and hold repair provide.

Port budgets
------------

Port delays count from the mean clock arrival at the registers. The SDC
files source ``/opt/signoff/sdc.tcl`` and take the ``-clock`` and
``-reference_pin`` words from ``at_mean_arrival``. Before the clock tree is
built that gives the ideal clock. After the tree it names the register whose
clock arrives nearest the mean, so the layout flow must read the SDC again
after clock tree synthesis with ``::clock_tree_built`` set to 1. Every
minimum delay is 0. The flops that capture the ``clk`` inputs are clocked
ahead of the mean, within sign-off's window for port registers, so that hold needs
fewer buffers behind the port buffers (backend guide, "Input capture
flops"). The minimum delays are not relaxed for it.

The time left inside the block is the period less the outside delay and
the setup uncertainty.

==================================================  =======  ========  ========  ==========  ===========
ports                                               clock    in (max)  inside    out (max)   inside
==================================================  =======  ========  ========  ==========  ===========
``rd_*`` (read request and read return)             clk      450       520       450         520
``wr_*`` (write)                                    clk      450       520       400         570
``cmd_*``, ``cpl_*``, ``remap_*``, ``free_*``       clk      500       470       500         470
``ahb_*``                                           hclk     1000      1470      1000        1470
``hreset_n``                                        hclk     500       1970
``scan_en``, ``test_mode``                          clk      500       470
``scan_in[6:0]``, ``scan_out[6:0]``                 clk      500       470       500         470
``scan_in[7]``, ``scan_out[7]``                     hclk     500       1970      500         1970
every port in shift mode                            either   2500      7470      2500        7470
==================================================  =======  ========  ========  ==========  ===========

Every data port has a flop at the pin, so its path inside is one port
buffer, a wire and a setup time, or a clock-to-output time and a buffer.
The longest are the ready inputs (``rd_req_ready``, ``wr_ready``,
``cpl_ready``, ``remap_ready``), which load the enables of their channel's
output register, up to 297 flops for ``wr_ready``. Of the 520 ps, about
50 ps go to the port buffer and wire and 25 ps to setup, which leaves
about 445 ps for the buffer tree and the enable multiplexer.

Chain 7 holds the ``hclk`` flops, so ``scan_in[7]`` and ``scan_out[7]`` are
timed against ``hclk`` and the other scan ports against ``clk``. If you
change the stitching, change both SDC files with it.

Each input is driven by a ``BUFx4_ASAP7_75t_L``, clocks included, and each
output drives 10 fF. No maximum transition, capacitance or fanout is set in
the SDC, so the limits of the Liberty files apply.

Crossings and exceptions
------------------------

The only paths between ``clk`` and ``hclk`` are the register bridge and the
AHB reset. The bridge is a four-phase request and acknowledge, each seen by
the other clock through a two-flop ``ppe_sync``. Its write flag, address and
write data are held stable while the request is up, and its read data and
error flag until the request falls. Each is taken only when the synchronized
request or acknowledge allows it. The core sees ``hreset_n`` through a
``ppe_sync`` of its own, and ``rst_n`` enters the core through the two-flop
synchronizer in ``ppe_reset_sync``.

=======================================  ==============================  ===================
from                                     to                              scheme
=======================================  ==============================  ===================
``u_regs.front.request``                 ``u_regs.registers.sync``       synchronizer
``u_regs.front.request_*``               register file and read data     held data
``u_regs.registers.acknowledge``         ``u_regs.front.sync``           synchronizer
``u_regs.registers.acknowledge_*``       AHB response and read data      held data
``hreset_n``                             ``u_regs.registers.sync``       reset synchronizer
``rst_n``                                ``u_reset_sync.sync``           reset synchronizer
=======================================  ==============================  ===================

Each crossing is bounded to one core period, 1000 ps, measured without clock
latency, and has no hold check. The bound on ``hreset_n`` includes its
500 ps port delay. The bounds name their source registers or ports and the
clock of the destination, so a new path between the clocks that the table
does not list stays timed as a synchronous path and shows up as a violation.
The sign-off configuration lists the same crossings with their schemes.

These are all the exceptions, and each has its reason in a comment right
above it in the SDC file.

===========================================  ==========  ===========================================================
exception                                    modes       reason
===========================================  ==========  ===========================================================
``set_case_analysis`` on ``scan_en``         both        the mode's value of the scan enable
``set_case_analysis`` on ``test_mode``       both        the mode's value of the synchronizer bypass
``set_max_delay`` from ``rst_n``             func        asynchronous input that reaches only its synchronizer
``set_max_delay`` from ``hreset_n`` to clk   func        the AHB reset as the core sees it
``set_max_delay`` on the bridge paths         both        held or synchronized, see the table above
``set_false_path -hold`` on each path above  as above    no hold relation between asynchronous clocks
===========================================  ==========  ===========================================================

In shift mode ``test_mode`` bypasses the reset synchronizer, so the tester
drives ``rst_n`` in step with ``clk``, and ``hreset_n`` in step with
``hclk``. Both then have ordinary port delays of 2500 ps, and a bound of
1000 ps that includes such a delay could never be met, so their bounds
apply in functional mode only.

DDR5-4800 speed grade
---------------------

The 1.2 GHz part is timed in the same two modes, with
``constraints/veena_ppe_ddr4800_func.sdc`` and
``constraints/veena_ppe_ddr4800_shift.sdc``. They differ from the base's
files in three points:

* ``clk`` has a period of 833 ps in functional mode. The shift mode keeps
  10 ns on both clocks.
* The functional file computes every core port budget from the period
  (``core_period`` and ``period_share``), so that a share is never rounded.
  40% of 833 ps stays 333.2 ps, which a budget of 333 ps would miss.
* The SRAM derate of 10% names only the macros of this part,
  ``fakeregfile_128x64`` (history RAMs and input buffers) and the two
  ``fakeram7`` macros, because the part has no ``fakeregfile_64x64``.

Uncertainty, derates, driving cells, loads, case analysis and the exceptions
are those of the base. The port budgets keep their share of the period, and
the ports outside the core channels keep their delays in time.

==================================================  =======  ========  ========  ==========  ===========
ports                                               clock    in (max)  inside    out (max)   inside
==================================================  =======  ========  ========  ==========  ===========
``rd_*`` (read request and read return), 45%        clk      374.85    428.15    374.85      428.15
``wr_*`` (write), 45% in and 40% out                clk      374.85    428.15    333.2       469.8
``cmd_*``, ``cpl_*``, ``remap_*``, ``free_*``, 50%  clk      416.5     386.5     416.5       386.5
``ahb_*``                                           hclk     1000      1470      1000        1470
``hreset_n``                                        hclk     500       1970
``scan_en``, ``test_mode``                          clk      500       303
``scan_in[6:0]``, ``scan_out[6:0]``                 clk      500       303       500         303
``scan_in[7]``, ``scan_out[7]``                     hclk     500       1970      500         1970
every port in shift mode                            either   2500      7470      2500        7470
==================================================  =======  ========  ========  ==========  ===========

At 833 ps the deductions of the stage budget above leave 653 ps (derated)
for logic between flops, 622 ps at nominal delay. A path that starts at an
SRAM keeps about 493 ps, and a path into an SRAM about 628 ps. Of the
428.15 ps inside ``wr_ready`` and ``rd_req_ready``, about 353 ps remain for
the buffer tree to their load enables after the port buffer, the wire and
setup, and about 311 ps for ``cpl_ready`` and ``remap_ready``. Sign-off's
window for port registers is 41.6 ps at this period (5% of 833 ps), and the
early input capture flops must stay inside it (backend guide, "Input capture
flops").

The crossings keep their bound of 1.0 ns, the specification's maximum delay
for the register bridge, although it is longer than the 833 ps period. The
held fields still settle before their qualifier has passed the two
synchronizer flops, because the request's fields lead the request by an
``hclk`` cycle, and the acknowledge and its data are taken by ``hclk`` flops,
whose period is 2.5 ns. The bound on ``hreset_n`` includes its 500 ps port
delay as in the base.

ECO revisions
-------------

Each part has an ECO revision for the revised top floorplan, whose memory
controller adds an ECC status check of about 100 ps on its read return and
the same to the write channel's output delay. Its SDC files read the part's
file of the same mode and set only the two raised delays again:

==========================================  ==============================  ================  =================
file                                        raised delays                   read inputs       write outputs
==========================================  ==============================  ================  =================
``veena_ppe_eco_func.sdc``                  45% and 40% of 1,000 ps, plus   550 ps            500 ps
                                            100 ps
``veena_ppe_ddr4800_eco_func.sdc``          45% and 40% of 833 ps, plus     474.85 ps         433.2 ps
                                            100 ps, computed from the       (57.0%)           (52.0%)
                                            period
==========================================  ==============================  ================  =================

The check does not shrink with the clock, so the faster ECO adds 100 ps to
its part's share rather than scaling the 1.0 GHz ECO's figures. Its 474.85
and 433.2 ps cover the 55% and 50% of the period (458.15 and 416.5 ps) that
a controller which scales its check with the clock would need, so that part
also fits such a controller. At 833 ps a read input then keeps 328.15 ps
inside the block after 30 ps of uncertainty, against 420 ps in the 1.0 GHz
ECO, and a write output 369.8 ps. Every other budget is the part's own, and
the shift files read the part's shift file unchanged. Sign-off holds an
ECO level only to its part's locked budgets, so the project's ECO check
compares these two delays with the figures computed from the level's
period (Veena-PPE ECO revision, "Checks").

Synthesis
---------

``make synth`` builds ``build/synth/veena_ppe.v`` from the RTL files listed
in ``design.json`` and copies the functional SDC beside it as
``build/synth/veena_ppe.sdc``. It maps to the LVT cells at the slow corner
and leaves SLVT cells to timing repair. Every flop is a ``DFFHQNx*``, which
has a scan twin, and the clock gates are the ones that the RTL instantiates.
Every register of the RTL keeps its name and polarity. ``make synth
PART=ddr4800`` builds ``build/ddr4800/synth/veena_ppe.v`` in the same way from
``design_ddr4800.json``, with the define ``PPE_INPUT_BUFFER_1K=1`` and the
1.2 GHz part's functional SDC. Without the define the synthesized netlist of
the 1.0 GHz parts is unchanged (MD5 ``520c68e8``).

================  ==============  ===========  ===============
part              cells           registers    cell area (um2)
================  ==============  ===========  ===============
1.0 GHz parts     80,737          18,765       14,109.2
1.2 GHz part      84,580          18,781       14,659.5
================  ==============  ===========  ===============

At 833 ps synthesis estimates the lane parser loop 92 ps short, on the path
from ``parse.read_position`` to ``history.request_count``. Figures of the
routed 1.2 GHz part are given in the run record
``runs/r14_ddr4800_closure.rst``.

``make equivalence`` proves the synthesized netlist equal to the RTL, and
``make equivalence NETLIST=FILE`` does the same for a later netlist, with the
scan outputs left out and ``scan_en`` held at 0. With ``PART=ddr4800`` the
reference is built from the RTL with the part's define. The tools behind both
targets are named in ``tools/``.
