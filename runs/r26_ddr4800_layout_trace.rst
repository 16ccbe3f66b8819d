Runs 41 to 45, 51 and 52: where the faster part's two layouts come from
=======================================================================

Release 1.4 (run 40) rebuilt the DDR5-4800 speed grade from committed files
and got the routed DEF ``34e01af3`` with 19.4% SLVT, where run 28 had built
``0911026c`` with 25.3% SLVT from the flow of commits 26d58a2 and fad0daa,
and runs 32 and 33 had signed that layout off. Runs 41 to 44 rebuilt the
part from an empty build folder, synthesis included, each in a fresh clone
of its commit on 4 threads, two builds side by side.

Cause
-----

The two layouts come from the same files. They differ in how make is
started. ``tools/route.mk`` exports the router's limited global-routing
repair option (``GLOBAL_ROUTE_REPAIR_ARGS``) when ``PART`` is ``base``,
which is the default. A make of the base part exports it into the
environment of every command it runs, and a make of the faster part started
from there inherits it, since its own ``ifeq`` sets nothing and does not
clear the inherited value. The faster part then gets the base's repair,
which the comment in ``tools/route.mk`` and the message of commit 26d58a2
keep from it.

These targets start the faster part from a make of the base part, and so
build it with the limited repair:

- ``make signoff``, which at c53c98f runs the release schedule, whose
  ``layout-ddr4800`` step is ``make PART=ddr4800 NUM_CORES=8 final``
  (run 40), and at fad0daa ran ``make PART=ddr4800 eco``
- ``make ddr4800-final`` and ``make ddr4800-eco`` (the kept log of a
  rebuild on 6 threads that gave ``34e01af3`` begins with the nested ``make
  --no-print-directory PART=ddr4800 final``)
- ``make views-ddr4800`` and ``make views-ddr4800-eco``

``make PART=ddr4800 final`` typed at the shell, as in run 28, gives the
full pass and ``0911026c``. No commit between fad0daa and c53c98f changes
the faster part's layout. The diffs confirm this. Commit 7bfd423 sets the
base's spare pitch, tie cleanup and hold cells in ``flow/part_base.mk``,
which only the flow's own make reads with ``PART=base``, and the new code
in ``flow/cts_repair.tcl`` and ``flow/scan_stitch.tcl`` runs only where
those variables are set. The metal ECO's commits add new targets only.
``GLOBAL_ROUTE_REPAIR_ARGS`` is the only variable that the top Makefile and
its includes export for one part alone.

Run 28 was built in the working tree before commit fad0daa. The flow
changes that fad0daa then committed did not touch the faster part, and the
scan reorder's own buffer for a scan port (``FLW-0863``) acts only on a
chain with no usable cut. The faster part has none, and no build of it
added such a buffer. Run 28's flow log
and run 41 give the same database checksum at every stage. The tree and
global routing were run again in that working tree after a change to the
tree stage's inputs, and gave the same checksums too.

Results
-------

=====  ========  ===============================  =======  ============  ============  ======  ============  =========
run    commit    command                          threads  synthesized   routed DEF    SLVT    expected      wall time
                                                           netlist
=====  ========  ===============================  =======  ============  ============  ======  ============  =========
41     fad0daa   ``make PART=ddr4800 final``      4        ``55ea295d``  ``0911026c``  25.3%   ``0911026c``  1,005 s
42     9237549   ``make PART=ddr4800 final``      4        ``55ea295d``  ``e0b309c4``  24.3%   ``e0b309c4``  970 s
43     c53c98f   ``make PART=ddr4800 final``      4        ``55ea295d``  ``0911026c``  25.3%   ``34e01af3``  1,191 s
44     c53c98f   ``make ddr4800-final``           4        ``55ea295d``  ``34e01af3``  19.4%   ``34e01af3``  1,200 s
=====  ========  ===============================  =======  ============  ============  ======  ============  =========

Every command had ``NUM_CORES=4``. Runs 41 and 42 ran side by side, then
runs 43 and 44. The synthesized netlist is release 1.2's and run 21's in
all four. The SLVT share is the last line of the clock report of
``6_final``. Run 42 reproduced release 1.3 exactly, on 4 threads against
release 1.3's 8.

The flow prints the SHA-1 of each stage's database. Runs 28, 41 and 43
agree at every stage, and so do run 44 and the rebuild of run 40's files
on 6 threads. The two groups part at global routing:

================  ============  ============  ============  ============  ==============
stage             run 28        run 41        run 43        run 44        run 40's files
                  (6 threads)                                             (6 threads)
================  ============  ============  ============  ============  ==============
``3_5_place_dp``  ``a5dbecf7``  ``a5dbecf7``  ``a5dbecf7``  ``a5dbecf7``  ``a5dbecf7``
``4_1_cts``       ``1db7d1bc``  ``1db7d1bc``  ``1db7d1bc``  ``1db7d1bc``  ``1db7d1bc``
``5_1_grt``       ``f994d581``  ``f994d581``  ``f994d581``  ``4750bb37``  ``4750bb37``
``5_2_route``     ``aac886ba``  ``aac886ba``  ``aac886ba``  ``de8c74d9``  ``de8c74d9``
``6_1_fill``      ``5b05cf87``  ``5b05cf87``  ``5b05cf87``  ``312b3ee0``  ``312b3ee0``
================  ============  ============  ============  ============  ==============

The global-routing repair of run 43, as in run 28::

    repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
    [INFO RSZ-0059] Removed 736 buffers.
    [INFO RSZ-0040] Inserted 892 buffers.
    [INFO RSZ-0051] Resized 12352 instances: 5729 up, 0 up match, 782 down, 5841 VT

and of run 44, where the same command carried the router's option that
limits the repair to cells of failing paths::

    [INFO RSZ-0051] Resized 485 instances: 183 up, 0 up match, 50 down, 252 VT

The final rows of the two repairs read +22.5 and +19.9 ps against the
10 ps margin. The flow's final report reads +29.1 ps of setup for run 43
and +23.9 ps for run 44, at 17,113 and 17,031 um2 of design area. Both
leave the clock tree stage at 19.2% SLVT, and the full pass then makes
5,841 threshold swaps against 252.

Tools
-----

Each version was read from the program's own version option. Synthesis,
the router and OpenROAD are at the versions that ``tools/README.rst`` lists
at 9237549, fad0daa and c53c98f, and KLayout at the one it lists at
c53c98f:

===========  ======================================================
tool         version
===========  ======================================================
synthesis    0.19.0, source ``058d8684d804``
router       0.25.0, source ``a6fef608b6be`` (also in the logs of
             run 28 and of release 1.2's faster part)
OpenROAD     26Q2
Yosys        0.69+post
KLayout      0.30.8
===========  ======================================================

Commands
--------

In a fresh clone of each commit, with nothing built::

    make PART=ddr4800 final NUM_CORES=4     # runs 41, 42 and 43
    make ddr4800-final NUM_CORES=4          # run 44
    md5sum build/ddr4800/synth/veena_ppe.v \
      build/ddr4800/flow/results/asap7/veena_ppe/base/6_final.def

Fix
---

The faster part is meant to keep the full pass, as the comment in
``tools/route.mk`` and commit 26d58a2 say, and runs 32 and 33 signed off
that layout. ``tools/route.mk`` now sets the variable empty for every part
but the base, so that the layout no longer depends on how make is started.
Run 45 checked this in a copy of the working tree with the fix, from an
empty build folder on 4 threads, with the nested target of run 44::

    make ddr4800-final NUM_CORES=4
    0911026c866c3b985fb5a9ec2617a68e  build/ddr4800/flow/results/asap7/veena_ppe/base/6_final.def

Its ECO revision, built next with ``make ddr4800-eco NUM_CORES=4`` in the
same folder, came out as ``04b0b1a6385156c9f15ea1ebaf2af76c``, the same DEF
that a direct ``make PART=ddr4800 eco`` gave on ``0911026c`` in another
clone. Its disturbed-cell report counts 94,074 cells on that base (1,881
at 2%).

The 1.0 GHz base is built with ``PART=base`` and keeps the limited repair
and its DEF ``de29a5f0``. The faster part's released layout changes from
release 1.4's ``34e01af3`` back to ``0911026c``, and its ECO revision is
built on that layout again, so its DEF differs from release 1.4's
``007e84e3``. Both changes have this cause. The ECO revision's goal is
derived again from the cell count of ``0911026c``.

Sign-off of the two layouts (runs 51 and 52)
--------------------------------------------

Runs 51 and 52 signed off ``0911026c`` and ``04b0b1a6`` from run 45's build
folder, with the configurations of commit 8df7887, side by side on 4
threads each (02:22 to 03:47). No lock lay beside that folder, so the
``lock`` check did not apply; the release run compares it::

    SIGNOFF PASS veena_ppe_ddr4800: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS veena_ppe_ddr4800_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

=====================================  ==============  ==============
figure                                 DDR5-4800       DDR5-4800 ECO
=====================================  ==============  ==============
setup, func SS                         +35.1 ps        +35.1 ps
hold, func FF                          +6.2 ps         +6.7 ps
static IR drop                         1.21%           1.21%
port registers about the mean clock    37.5 ps         37.7 ps
cells added, resized, moved, removed   n/a             169, 290, 9, 0
mutants killed, all and control        90%, 85%        90%, 85%
record against ``runs/signoff.csv``    19 of 19        19 of 19
=====================================  ==============  ==============

Every figure equals those of runs 32 and 33, the ECO revision's cell
counts included, so run 33 most likely signed off the same ECO layout,
whose checksum it did not record.

Not run
-------

- a bisection over the commits between fad0daa and c53c98f, since both
  ends give ``0911026c`` when built directly
- ``make signoff`` itself, for which run 44 stands in with the same nested
  make
- the nested make at fad0daa
- the own checks of these layouts; they run in the release
