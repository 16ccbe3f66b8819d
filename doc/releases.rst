Veena-PPE releases
==================

Veena-PPE is the page promotion engine of a CXL Type 3 memory expander,
implemented flat in ASAP7 with ten SRAM macros. Every release is built from
one RTL and signed off by one ``make signoff SIGNOFF_ARGS=--release`` from a
clean checkout, which rebuilds every layout and runs the sign-off command
and the project's own checks on each. Each release stays buildable from its
commit, so you can rebuild any of them with ``git checkout`` and ``make
signoff``.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - parts
     - release run
     - sign-off verdicts
   * - 1.0
     - 366df7d
     - base, ECO revision
     - run 9 (``runs/r09_release.rst``)
     - SIGNOFF PASS, 28 and 29 passed
   * - 1.1
     - 123dc96
     - base, ECO revision
     - run 17 (``runs/r12_release_1_1.rst``)
     - SIGNOFF PASS, 28 and 29 passed
   * - 1.2
     - a29fdde
     - base, ECO revision, DDR5-4800 speed grade
     - run 23 (``runs/r16_release_1_2.rst``)
     - SIGNOFF PASS, 28, 29 and 28 passed
   * - 1.3
     - 9237549
     - base, ECO revision, DDR5-4800 speed grade and its ECO revision
     - run 27 (``runs/r19_release_1_3.rst``)
     - SIGNOFF PASS, 29, 30, 29 and 30 passed
   * - 1.4
     - c53c98f
     - base, ECO revision, DDR5-4800 speed grade and its ECO revision, metal ECO of the base
     - run 40 (``runs/r25_release_1_4.rst``)
     - SIGNOFF PASS, 29, 30, 29, 30 and 30 passed

Timing figures are at SS, 0.63 V, 100 C with 5% OCV for setup and at FF for
hold. Figures that rest on the SRAMs' typical-only views (timing through the
macros, power, IR drop) are estimates.

Since release 1.4
-----------------

Not yet released. The metal ECO keeps every old wire and changes only the
six masks V1, M2, V2, M3, V3 and M4, and the faster part's layout no longer
depends on how make is started. The 1.0 GHz parts' static IR drop is held
to 2.25% per rail, the hand-off folders carry each layout's clock reports
and a summary of its timing, power and IR drop, and CI checks the metal
ECO level. The five layouts were built again with these checksums
(``flow/layout_checksums.txt``) and signed off in runs 54 to 59
(``runs/r29_ir_limit_handoff_summaries.rst``):

===============================  ============  ==============================
file                             MD5           note
===============================  ============  ==============================
base routed DEF                  ``de29a5f0``  as release 1.4
1.0 GHz ECO routed DEF           ``0d9d5a1f``  as release 1.4
metal ECO routed DEF             ``c8848062``  run 49
metal ECO routed netlist         ``ddd71f9e``  as release 1.4
DDR5-4800 routed DEF             ``0911026c``  run 28's, not release 1.4's
DDR5-4800 ECO routed DEF         ``04b0b1a6``  on ``0911026c``
===============================  ============  ==============================

Release 1.4
-----------

Release 1.4 puts spare cell islands into every part and adds a fifth part:
a metal-only functional ECO of the 1.0 GHz base, which holds the
``LAST_ERROR`` / ``LAST_ERROR_PAGE`` pair while ``CONTROL`` bit 1
``hold_error`` is set (``doc/interface.rst``, "Holding the last error").

Commit c53c98f was cloned into a fresh folder with the lock beside it and
nothing built, and one ``make signoff SIGNOFF_ARGS=--release`` ran in it
from 17:53:15 to 22:06:23 (15,187 s, 4 h 13 min), on 15 cores within
44 GiB. It built all five layouts, ran the five sign-off runs two at a time
on 4 threads and every own check of every layout beside them, and it gave SIGNOFF PASS on all five
configurations with nothing open, and every own check passed (``signoff: PASS``).
No run was restarted (run 40, ``runs/r25_release_1_4.rst``).

===============================  ============  ===========================
file                             MD5           note
===============================  ============  ===========================
1.0 GHz synthesized netlist      ``520c68e8``  as release 1.1
base routed DEF                  ``de29a5f0``  as run 39
1.0 GHz ECO routed DEF           ``0d9d5a1f``  as run 39
metal ECO routed DEF             ``e4959541``  as run 39
metal ECO routed netlist         ``ddd71f9e``
DDR5-4800 synthesized netlist    ``55ea295d``  as release 1.2
DDR5-4800 routed DEF             ``34e01af3``  not run 28's ``0911026c``
DDR5-4800 ECO routed DEF         ``007e84e3``
===============================  ============  ===========================

Changes since release 1.3:

* Every part carries spare cell islands of 11 cells (two-input NAND and
  NOR, two inverters, AO21, OA21, XOR2, BUFx2, a scan flop on ``clk`` and
  two tie cells), made after the first global placement and before
  stitching (``flow/spare_cells.tcl``, ``doc/floorplan.rst``): 78 islands
  on a 21 um grid on the 1.0 GHz parts, 81 on a 20 um grid on the faster
  ones. ``make spare-report`` gives each spare flop's clock, leaf and chain;
  the floorplan and target checks count the spare cells.
* The fifth sign-off level ``veena_ppe_metal_eco``: ``make metal-eco``
  synthesizes the patched RTL (``eco/ppe_regs_file_hold_error.patch`` on a
  copy of ``rtl/``), maps the changed registers' cones onto 27 spare cells
  of 9 islands, reconnects them without adding, removing, resizing or
  moving a cell, routes only the 55 nets whose pins change around every
  other net held as it was, and writes GDS, the changed masks (V1 to M7
  but M1) and the spare cells used. Its configuration freezes the base's
  layers, clock tree, ports, pins, pin order, outline and the layers V7 to
  V9. The bench's change is ``eco/veena_ppe_tb_hold_error.patch``.
* The 1.0 GHz base's hold repair after the tree may use the kit's hold
  buffers (1,031 hold buffers instead of about 1,750), global routing's
  repair there changes only cells of failing paths, and the tie cells that
  stitching leaves driving nothing are removed. The base routes at 52.72%
  utilization with tie cells counted (runs 34 to 39, ``runs/r24``).
* The faster part's layout came out of the same files as ``34e01af3``,
  with 19.4% SLVT, not run 28's ``0911026c`` (25.3%). It was signed off in
  this release. The cause was traced after the release (runs 41 to 45,
  ``runs/r26_ddr4800_layout_trace.rst``): the base's limited routing
  repair reached the faster part whenever a make of the base part started
  its build, as ``make signoff`` does. Release 1.4's commit gives
  ``34e01af3`` from ``make signoff`` and ``0911026c`` from ``make
  PART=ddr4800 final``.
* The I/O ECO goals are 2% of the new bases' cells (1,755 and 1,878).
* ``make signoff`` is a schedule over ``scripts/release_steps.toml``
  (``scripts/release_schedule.py``) that starts each step once its inputs
  exist and its threads and forecast memory over time fit, and records each
  step's start, end and peak memory. The own checks, the random-start
  netlist runs among them, run beside the sign-off runs.
* CI runs its twelve steps side by side within ``CI_CORES`` and prints each
  step's time.
* The README was shortened; this document holds the history.


Release 1.3
-----------

Release 1.3 adds a fourth part, the ECO revision of the DDR5-4800 speed
grade, so that either speed grade fits either top floorplan.

Commit 9237549 was cloned into a fresh folder with the lock beside it and
nothing built, and one ``make signoff SIGNOFF_ARGS=--release NUM_CORES=8``
ran in it in 3 h 18 min (11,897 s). It built all four layouts with their
recorded checksums and gave SIGNOFF PASS on all four configurations with
nothing open and no run restarted (base 29, ECO 30, DDR5-4800 29,
DDR5-4800 ECO 30 passed, the lock and record checks among them). The
project's own checks passed on all four layouts (run 27). A first start of
the target from commit 2231891 stopped at once, because the target wrote
its layout logs before any step had made the build folder, which 9237549
creates. The commits after it up to 45db34b change documents, records and
the own checks' random-start step only.

Every file of the release run has the checksum of its recorded run, so the
three parts of release 1.2 are unchanged:

===============================  ============  ===========================
file                             MD5           recorded in
===============================  ============  ===========================
1.0 GHz synthesized netlist      ``520c68e8``  release 1.1
base routed DEF                  ``3eb6508d``  run 16
1.0 GHz ECO routed DEF           ``3e76e001``  run 16
DDR5-4800 synthesized netlist    ``55ea295d``  run 21
DDR5-4800 routed DEF             ``e0b309c4``  run 21
DDR5-4800 ECO routed DEF         ``ecb397d0``  run 25
===============================  ============  ===========================

The four sign-off runs went two at a time on 4 threads, each started at
least 10 minutes after the one before, and took 79 to 87 minutes each at
peaks of 18.3 to 20.3 GiB. The 1.0 GHz figures are those of run 16, the
faster part's those of run 22, and its ECO revision's those of run 26,
which signed off the ECO layout of run 25 (commit 3618a4d, built on 8
threads) with ``--record`` (see "Figures by run").

Changes since release 1.2:

* The fourth part is made by the 1.0 GHz ECO's script on the faster part's
  routed database. Its read inputs take 45% of the period plus the
  controller's 100 ps ECC check (474.85 ps) and its write outputs 40% plus
  100 ps (433.2 ps), which cover the 55% and 50% shares. Its 66 remap pins
  stand at the 1.0 GHz ECO's places (``doc/eco.rst``,
  ``doc/constraints.rst``, review rows E1 to E4 in
  ``doc/design_review.rst``).
* The ECO script reads what differs between the parts from
  ``eco/settings_*.mk``. These are the constraints, the repair groups and
  their order, and a hold round on the routed ECO that only the faster part
  runs. The 1.0 GHz ECO's routed layout is unchanged (MD5 ``3e76e001``).
* The project's ECO check computes each level's raised delays from its
  period, times the SDC that the level's configuration names, and compares
  the remap pins with the 1.0 GHz ECO's routed DEF. It runs on both ECO
  levels with the reset check on the routed ECO netlist and the clock
  report.
* ``make signoff`` builds both parts' layouts side by side and runs the four
  sign-off runs two at a time on 4 threads, started 10 minutes apart, after
  a run was measured at 23.2 GiB of peak memory. Each run's peak is written
  beside its log.
* ``make input-setup-report`` gives setup at SS and hold at FF of every
  input and output interface, with a chosen SDC.
* The four-state reset check runs ``clk`` at the part's period (833 ps for
  the faster parts).
* The four design descriptions are written by
  ``scripts/design_descriptions.py``, which CI checks.
* Synthesis runs again only when the content of its inputs changes.
* CI runs ``signoff run --early`` on all four levels.

CI (``.ci/run``, which calls ``make ci``) passed in a fresh clone of commit
2602047, which differs from 9237549 in documents and records only, with an
empty ``HOME`` on 4 cores. Its 6 steps passed in 2,530 s, the early runs of
the four levels among them (650 s in an earlier clone of eb0650f).

After the release, the netlist form of the random-start check was added
(commit 896f43d). Run apart on 4 cores, it passed 12 of 12 seeds on the
release's routed netlists of both ECO revisions (54 and 55 minutes).

Release 1.2
-----------

Release 1.2 adds a third part, the DDR5-4800 speed grade at 1.2 GHz
(833 ps), in the base revision's slot. The two 1.0 GHz revisions are those
of release 1.1. Their synthesized netlist is the same file (``520c68e8``)
and their routed layouts have the same checksums (base ``3eb6508d``, ECO
``3e76e001``).

Commit a29fdde was cloned into a fresh folder. ``make signoff
SIGNOFF_ARGS=--release`` rebuilt all three layouts with the recorded
checksums (faster part ``e0b309c4``, run 21) and gave SIGNOFF PASS on all
three configurations with nothing open (base 28, ECO 29, DDR5-4800 28
passed). The project's own checks passed on all three layouts (run 23). The
target's first attempt ran the three sign-off runs at once, and the
out-of-memory killer ended the ECO's and the faster part's after 13 and 15
minutes. Those two were run again in the same checkout with the target's
command lines, and the target then ran at most two at once (commit 4b213bc,
not run end to end in that release). The base's sign-off run took 3,921 s,
the ECO's about 64 minutes and the faster part's, beside it at ``-j 4``,
about 80 minutes. Later commits changed records, documents and the fetch
unit bench only.

The faster part's figures are from run 22, which signed off the routed
layout of run 21 (commit 53be570, built on 8 threads) with ``--record``.

Changes since release 1.1:

* The third part closes the same RTL at 833 ps in the base revision's die,
  pin places, macro places and M7 straps. Its plan, clocking, budgets
  (computed from the period), 89-cycle (74 ns) latency bound and reset
  minimums in ns are in ``doc/plan.rst`` and ``doc/interface.rst``, and its
  review rows D1 to D6 in ``doc/design_review.rst``.
* The RTL takes the input buffer depth from a top parameter that follows the
  define ``PPE_INPUT_BUFFER_1K``. With it, 1 KiB input buffers on the 128x64
  macro give a lane 34 beats of credit in place of 18. Without the define
  the synthesized netlist is unchanged (MD5 ``520c68e8``).
* ``make PART=ddr4800`` builds the faster part with the base's flow scripts.
  ``flow/part_*.mk`` hold what differs. These are denser M5 and M6 straps
  with M6 straps of their own over the reclaim queue, flops and clock gates
  held at LVT through timing repair, and long wires buffered after the scan
  chains are ordered by leaf (``doc/backend.rst``, ``doc/floorplan.rst``).
* Release 1.1's loss of 30 ps on the lane parser loop was traced to the
  clock tree stage. The leaf order left ``scan_out[0]`` 134 ps short, and
  the repair that mended it rebuilt the loop slower
  (``runs/r13_parser_loop_trace.rst``). The faster part buffers such tails
  before repair.
* New reports are ``make input-setup-report`` (worst input setup slack of
  each interface on the final database, the source of the records'
  figures), ``make timing-summary`` and ``make grid-compare``.
* The own checks serve every part (``--part``), hold the faster part's
  flops and clock buffers to LVT, and add a reset sweep bench at 833 ps
  (``tests/reset_sweep/``). The scan bench adds an all-ones pass, after its
  self-test found a neighbour exchange that a random pattern missed.
* The ECO's disturbed-cell goals are 2% of the current base's 87,852 logic
  cells (1,757).
* ``make signoff`` builds and signs off the three configurations, ``make
  views`` writes the faster part's views too, and CI runs ``signoff run
  --early`` on all three levels.

CI (``.ci/run``) passed in a fresh clone of commit d9527ab with an empty
``HOME``, limited to 4 cores. Its 6 steps passed in 1,778 s, the three
levels' early runs among them.

Three items open at release 1.2 were closed in 1.3. The faster part served
the base revision's top floorplan only (D4), the signoff target's order of
at most two sign-off runs at once had not been run end to end, and
``design_eco.json`` and ``design_ddr4800.json`` were kept in step with
``design.json`` by hand.

Release 1.1
-----------

Release 1.1 recovers hold margin on both 1.0 GHz revisions and shrinks the
die by one step.

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
123dc96, with the flow on 8 threads and the two sign-off configurations
side by side (``-j 6`` each). It gave SIGNOFF PASS on the base (28 passed)
and the ECO revision (29 passed) with nothing open, and the project's own
checks passed on both layouts (run 17). The routed DEFs are the same files
as in run 16 (base ``3eb6508d``, ECO ``3e76e001``). The target took about 88
minutes: about 13 minutes to build, 64 and 71 minutes for the two sign-off
runs side by side (of which the single-threaded ``clocks`` check took 3,922
and 4,307 s), and 4 minutes of own checks.

The figures are from run 16, which built commit 8cf4e60 from a clean
checkout and signed both revisions off with ``--record``
(``runs/r11_recovery_signed_off.rst``).

Changes since release 1.0:

* Scan chains are ordered by clock leaf once the tree is built, which left
  802 links between leaves instead of 8,140. Hold buffers on scan links fell
  from 3,534 to 192 (``doc/floorplan.rst``, "Scan").
* The flops that capture the ``clk`` inputs are clocked ahead of the mean
  within sign-off's window, each SRAM clock buffer keeps the net with the
  largest lead, and global routing repairs setup only. The hold misses left
  after detailed routing get one buffer each on the extracted wires
  (``doc/backend.rst``). Hold buffers on the base fell from 5,359 to 1,907
  in all (``runs/r10_hold_recovery_attempts.rst``).
* The removed buffers left the routed utilization at 50.9%, so the die is
  one 2.16 um step smaller, 254.88 by 127.44 um (52.6% routed).
* The clock report reads the final SPEF. Up to 1.0 it read the routed block
  without wire delay, so its SRAM leads in run 7's record were low.
* The RTL's assertions also wait for ``rst_n``, so ``reset_both`` runs from
  random start states (12 seeds, ``make reset-random-start``). The
  synthesized netlist is the same file as before.
* The ECO's floorplan check takes the ECO's pin sides, so a passing ECO log
  holds no ``FAIL`` line, and the ECO has a design description of its own
  with its constraints. The difference between sign-off's moved-cell count
  and the ECO report's is traced (``doc/eco.rst``).
* ``make`` runs the flow on 8 threads by default, and ``make signoff`` runs
  the two configurations side by side.

Two weaknesses were noted at release 1.1. Setup margin fell from +78.7 to
+48.7 ps on the same lane parser loop, whose logic repair builds
differently. The ECO's share rose to 0.595% (523 cells), because its repair
pads endpoints that meet hold by only a few picoseconds, which the base has
after its hold repair on the routed wires.

Release 1.0
-----------

Release 1.0 is the first, with the base revision and the ECO revision,
whose read and write channel budgets are raised and whose remap port is
moved to the east edge.

``make signoff`` with ``signoff run --release`` on both configurations,
from a clean checkout of commit 366df7d, gave SIGNOFF PASS for the base (28
passed) and the ECO revision (29 passed) with nothing open, and the
project's own checks passed on both layouts (run 9). The base's own checks
are the scan shift, the four-state reset check on the RTL and the
synthesized netlist and the target check, and the ECO's are the scan shift
of its routed netlist, its target check and its disturbed share of 0.108%.
The release run rebuilt both layouts with the checksums of runs 7 and 8.
The same commit passed ``make ci`` in a clean checkout with an empty home
folder, 6 steps in 11 m 26 s on 6 cores while the release run took the
other cores.

The figures are from run 7 (base, clean checkout of commit 2ff18f7) and run
8 (ECO, clean checkout of commit c4b78bc, whose base layout is identical to
run 7's), each signed off with ``--record``.

Closed since the base was first signed off (run 4):

* The read pacing. One-beat reads, two more credits a lane and at most one
  grant in four cycles a lane keep one page per 160 cycles in every return
  order that the interface allows, within its latency bound of 74 cycles
  (``doc/design_review.rst``, S3, C1, C5 to C9).
* Each lane's input buffer stands a legal 56 nm from its history RAM, so
  the router reports no violation at all.
* All ten SRAM clocks arrive ahead of their launching flops at the fast
  corner, and the clock report counts hold buffers by class.
* A core reset swept over every cycle from a page's last write to its remap
  (C2), a check that every clock gate is closed while the engine is idle,
  and the tracker's Murphi models rerun on its current rules.
* The ECO revision and the hand-off views of both revisions
  (``doc/integration.rst``).

Four weaknesses of release 1.0 were taken up in 1.1:

* Hold was +5.3 ps at the fast corner, and the input buffers' clocks led
  their flops by only 1.5 to 4.5 ps by the clock report of that time, which
  read no wire delay. In release 1.1 hold is +6.4 ps, and the SRAM clocks
  lead by 10.9 to 15.7 ps by the final SPEF, which still leaves 78 hold
  buffers at macro inputs.
* Assertions inside the RTL fired from a random start state before the
  reset had acted, so ``reset_both`` could not run from one. In release 1.1
  they wait for ``rst_n``.
* Utilization on the routed base was 51.9% by the project's count (cells
  without fill and taps, plus macros), a tenth of a point under the 52%
  target, within the target check's tolerance of one point. Release 1.1's
  smaller die gives 52.6%.
* For the ECO, sign-off's frozen figures counted 7 moved cells and the
  project's report 3, and the difference was not traced. Release 1.1 traces
  it (``doc/eco.rst``).

Figures by run
--------------

Each column is a recorded sign-off run. The 1.0 GHz columns of runs 7 and 8
are release 1.0's, those of run 16 are releases 1.1 to 1.3's, run 22 is the
DDR5-4800 speed grade of releases 1.2 and 1.3, and run 26 its ECO revision
of release 1.3. "n/r" marks a figure that was not reported for that run.

.. list-table::
   :header-rows: 1

   * - target
     - base, run 7
     - ECO, run 8
     - base, run 16
     - ECO, run 16
     - DDR5-4800, run 22
     - DDR5-4800 ECO, run 26
   * - setup slack (func, shift)
     - +78.7, +190.9 ps
     - +76.0, +190.9 ps
     - +48.7, +181.9 ps
     - +48.6, +181.9 ps
     - +30.3, +205.9 ps
     - +30.3, +205.9 ps
   * - hold slack (FF)
     - +5.3 ps
     - +5.3 ps
     - +6.4 ps
     - +6.5 ps
     - +6.5 ps
     - +7.0 ps
   * - cycles per page, workload
     - 155.2
     - same RTL
     - 155.2
     - same RTL
     - 152.7 (cycle-level, memory at 53 to 67 ns)
     - same RTL, 152.7
   * - cycles per page at the latency bound, worst order and raw pages
     - 157.7, 158.4
     - same RTL
     - 157.7, 158.4
     - same RTL
     - 156.9, 144.2 at 89 cycles
     - same RTL
   * - SLVT share
     - 2.6%
     - 2.6%
     - 2.0%
     - 2.0%
     - 24.3%
     - 24.2%
   * - SLVT flops and clock buffers
     - n/r
     - n/r
     - 5 SLVT scan flops, reported
     - 5, reported
     - none
     - none
   * - die
     - 259.2 x 129.6 um
     - 259.2 x 129.6 um
     - 254.88 x 127.44 um
     - 254.88 x 127.44 um
     - 254.88 x 127.44 um
     - 254.88 x 127.44 um
   * - utilization, routed (with taps, as sign-off counts)
     - 51.9% (52.3%)
     - 51.9% (52.4%)
     - 52.6% (53.1%)
     - 52.7% (53.2%)
     - 54.8% (55.2%), reported
     - 54.9% (55.3%), reported
   * - pins
     - 972 ports, 605 in the controller's order
     - remap pins in the lower half of the east edge, 906 pins in their base places
     - as run 7
     - as run 8
     - 972 ports, 605 in the controller's order
     - 66 remap pins with the 1.0 GHz ECO's shapes, 906 pins as in run 22
   * - port budgets
     - read 450 ps, write 400 and 450 ps, north 500 ps, AHB 1.0 ns
     - read inputs 550 ps, write outputs 500 ps
     - as run 7
     - as run 8
     - 374.85, 333.2 and 416.5 ps, computed from the period
     - read inputs 474.85 ps, write outputs 433.2 ps
   * - port registers about the mean clock arrival
     - n/r
     - n/r
     - 38.2 ps at SS
     - inside 50 ps
     - 33.2 ps at SS
     - 33.3 ps at SS
   * - worst input setup slack
     - n/r
     - n/r
     - +161.1 ps (``wr_ready``)
     - +107.6 ps (``rd_req_ready``)
     - +111.5 ps (``wr_ready``)
     - +54.7 ps (``rd_req_ready``)
   * - signal layers
     - M1 to M7
     - M1 to M7
     - M1 to M7
     - M1 to M7
     - M1 to M7
     - M1 to M7
   * - static IR drop
     - 2.08% (14.6 mV)
     - 2.08% (14.6 mV)
     - 2.23% (15.6 mV)
     - 2.23% (15.6 mV)
     - 1.21% (8.5 mV)
     - 1.21% (8.5 mV)
   * - cells
     - 80,727 synthesized, 91,316 placed
     - 91,341 placed
     - 80,727 synthesized, 87,852 placed
     - 88,085 placed
     - 84,570 synthesized, 92,897 placed
     - 93,146 placed
   * - hold buffers (scan links, inputs, macro inputs, other)
     - 5,359
     - 5,384
     - 1,907 (192, 1,296, 78, 341)
     - 2,140 (196, 1,522, 78, 344)
     - 1,818 (155, 1,341, 45, 277)
     - 2,064 (156, 1,584, 45, 279)
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
   * - ECO equivalence with the RTL
     - n/a
     - proved
     - n/a
     - proved
     - n/a
     - proved, with the 1 KiB define
   * - ECO clock buffers and macros
     - n/a
     - as in the base
     - n/a
     - as in the base
     - n/a
     - as in run 22
   * - ECO disturbed cells (added, resized, moved)
     - n/a
     - 99, 0.108% (25, 71, 3)
     - n/a
     - 523, 0.595% (233, 287, 3)
     - n/a
     - 471, 0.504% (249, 212, 10)
   * - full scan
     - 18,765 scan flops in 8 chains, shift simulated
     - shift simulated
     - as run 7
     - shift simulated
     - 18,781 scan flops in 8 chains, shift simulated
     - shift simulated
   * - control outputs after reset
     - none unknown, RTL and netlist
     - same RTL and netlist
     - the same, and ``reset_both`` from 12 random start states on the RTL
     - same RTL and netlist, and in release 1.3 the four-state check on the routed ECO netlist
     - the same at 833 ps
     - the same at 833 ps, and in release 1.3 the four-state check on the routed ECO netlist
   * - resets at their minimum in every ``clk`` cycle
     - n/a
     - n/a
     - n/a
     - n/a
     - 420 cases at 833 ps pass
     - same RTL
   * - mutants caught (all, control)
     - 27 of 30, 18 of 20
     - same RTL
     - 27 of 30, 18 of 20
     - same RTL
     - 27 of 30, 17 of 20
     - same RTL
   * - coverage (lines, branches)
     - 99.6%, 98.9%
     - same RTL
     - 99.6%, 98.9%
     - same RTL
     - 99.5%, 98.7%
     - same RTL
   * - power, workload at the part's clock
     - 128.4 mW (clock network 9.7, hold buffers 1.00)
     - 128.5 mW
     - 128.4 mW (clock network 10.2, hold buffers 0.56)
     - 128.5 mW
     - 154.5 mW (clock network 11.4)
     - 154.6 mW (clock network 11.5)
