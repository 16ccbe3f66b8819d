Runs 53 to 61: the 2.25% IR limit, hand-off summaries and the metal ECO in CI
=============================================================================

The 1.0 GHz parts' locked limits now hold the block's static IR drop to
2.25% per rail, the specification's 3% less the top grid's share of 0.75%
at their current, as the 1.2 GHz parts already split it. The three 1.0 GHz
levels were signed off again against it, and ``make views`` now hands off
each layout's clock reports and a summary of its timing, power and IR drop.
CI now covers the metal ECO level.

Layouts (run 53)
----------------

All five layouts were built in a fresh clone of commit e12ce58 on a new
machine, with nothing built before: the base on 8 threads (7 min 41 s), the
1.2 GHz part on 7 beside it (9 min 27 s), each ECO revision on 4 or 7, and
the metal ECO on 4 (11 min 13 s). Every routed DEF has its checksum in
``flow/layout_checksums.txt``, and the metal ECO changes only the masks
V1, M2, V2, M3, V3 and M4 of the base:

==========================  ============  ==========================
layout                      DEF MD5       as
==========================  ============  ==========================
1.0 GHz base                ``de29a5f0``  release 1.4
1.0 GHz ECO revision        ``0d9d5a1f``  release 1.4
metal ECO                   ``c8848062``  run 49 (netlist ``ddd71f9e``)
1.2 GHz base                ``0911026c``  runs 28 and 51
1.2 GHz ECO revision        ``04b0b1a6``  runs 45 and 52
==========================  ============  ==========================

Sign-off (runs 54 to 59)
------------------------

Each run used 4 threads, at most two at once, in the same clone with the
lock beside it. The clone moved from e12ce58 to 08b9955 at 11:57, while
runs 55 and 56 ran. The commits between them change documents, CI, the
views and the clock report, and none of the files that sign-off reads. A
first start of run 54 with ``--release --record`` was refused at once
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``), so the runs were made without ``--release``. The
1.0 GHz runs used ``--record``, which renewed their rows of
``runs/signoff.csv`` (the base's rows were still those of an older layout,
within the 2% that the record check allows). The 1.2 GHz runs compared
their figures with the record.

====  =========================  =========  ======  ===========  ==========  =======  ========  =========
run   level                      started    time    verdict      setup, SS   hold,    IR drop,  record
                                                                             FF       worst
====  =========================  =========  ======  ===========  ==========  =======  ========  =========
54    ``veena_ppe``              11:04:15   51.8 m  PASS, 28     +52.9 ps    +6.0 ps  2.23%     written
55    ``veena_ppe_eco``          11:05:15   52.4 m  PASS, 29     +52.8 ps    +6.4 ps  2.23%     written
56    ``veena_ppe_metal_eco``    11:56:04   50.2 m  PASS, 29     +52.9 ps    +6.5 ps  2.23%     written
57    ``veena_ppe_ddr4800``      11:57:41   55.2 m  PASS, 29     +35.1 ps    +6.2 ps  1.21%     19 of 19
58    ``veena_ppe``              12:46:39   45.3 m  PASS, 28     +52.9 ps    +6.0 ps  2.23%     written
59    ``veena_ppe_ddr4800_eco``  12:52:55   48.7 m  PASS, 30     +35.1 ps    +6.7 ps  1.21%     19 of 19
====  =========================  =========  ======  ===========  ==========  =======  ========  =========

Each run had nothing open, and ``lock`` passed in each. The metal ECO's
``frozen`` check passed 17 of 17 items and its goals 7 of 7 (0 cells, 55
nets). The I/O ECO revisions changed 209, 0, 184 and 11 cells (added,
removed, resized, moved) on the 1.0 GHz base and 169, 0, 290 and 9 on the
1.2 GHz base. Sign-off lines of runs 55 to 59 are in ``signoff_excerpt.txt``.

The base's drop is 2.2304% on VDD against the new limit of 2.25%, 0.02
points of margin (15.6 mV at the reclaim queue's SRAM). VSS drops 2.02%.

Run 54 signed off the base with the GDS that its layout step wrote. The
first ``make views`` in the clone, at 11:57, was given the final stage's
stamp with ``-o`` by a relative path, which does not match the stamp's
absolute name, so make walked the stage. The clock report script is one
of its inputs and had changed, so the stage ran again and wrote the base's
results anew while runs 55 and 56 read the base's DEF as their frozen
start. The DEF came out the same (``de29a5f0``), and both runs passed
``frozen``. The GDS differed from the one that run 54 judged, and the
summary refused it (below), so run 58 signed the base off again on the
GDS that is handed off. Later ``make`` calls gave the stamps by absolute
paths and walked no stage.

Hand-off summaries (run 60)
---------------------------

``make views`` wrote the five hand-off folders from the clone, each with
its clock report at each corner and ``veena_ppe_summary.txt``. The clock
report had counted every flop as a port flop, because the clock ports are
not marked by the port property that it tested, and it timed the routed
layout on the router's extraction. It now leaves out the clock sources, and
for the hand-off it reads parasitics that OpenROAD extracts with the
platform's via resistances, as sign-off does:

====================================  ====================  ====================  =========
base, ``clk`` at SS                   router's extraction   OpenROAD's            sign-off
====================================  ====================  ====================  =========
insertion delay (ps)                  216.0 to 256.0        220.4 to 260.1
mean arrival (ps)                     242.0                 244.0                 244.1
port flops                            18,719                878                   876
furthest port flop from the mean      26.0 ps               23.6 ps               23.6 ps
====================================  ====================  ====================  =========

Every folder's summary says ``SIGNOFF PASS`` from the run that judged its
DEF and GDS. The clock reports agree with sign-off at every corner within
0.1 ps of mean arrival and port-register spread (878 port flops by the
report's count, 876 by sign-off's). The integration notes take their clock,
timing, power, IR and supply tables from these five files. ``make views``
ran per part with the layout stages given to make as built (``-o``), from
12:01 to 13:47, each part in 2.6 to 4 minutes on 2 threads.

The summary fails unless the sign-off run judged a DEF and GDS with the
layout's SHA-256. It was seen to fail on each bad input tried::

    views summary: FAIL, build/signoff/veena_ppe/report.json judged another 6_final.gds than /work/rel15/build/flow/results/asap7/veena_ppe/base/6_final.gds
    views summary: FAIL, .../report.json judged another 6_final.def than /tmp/fakeroot/build/flow/results/asap7/veena_ppe/base/6_final.def
    views summary: FAIL, .../report.json is of veena_ppe, not of veena_ppe_eco
    views summary: FAIL, .../clock_4_cts_slow.rpt was timed on estimated wires

The first is the base's rewritten GDS against run 54, the second a copy of
the base's DEF with one space added, the third the base's report given for
the ECO revision, the fourth a clock report of the placed design.

CI (run 61)
-----------

CI now writes the metal ECO's patched RTL and testbench, synthesizes the
patched RTL on one thread, runs the metal ECO's early sign-off on that
netlist and its ``design`` and ``bench`` checks on its own configuration.
On a loaded machine the early run took 183 s on 3 threads and the function
checks 62 s on 2.

The patch step was seen to fail in a clone with one line added to the
register file, first inside the first hunk's context and then above it::

    Hunk #1 FAILED at 52.
    1 out of 5 hunks FAILED
    metal-rtl: FAIL, eco/ppe_regs_file_hold_error.patch does not apply cleanly to rtl/

    Hunk #1 succeeded at 53 (offset 1 line).
    metal-rtl: FAIL, eco/ppe_regs_file_hold_error.patch does not apply cleanly to rtl/

The second hunk applies with an offset, which the step refuses, because
the patch was then written against other sources. Run through CI's
scheduler on the four new steps, the failure kept the three that follow it
from running::

    ci: ci-metal-patch FAILED at 11:22:40 after 0 s, peak not measured
    ci: ci-synth-metal not run, because ci-metal-patch failed
    ci: ci-early-veena_ppe_metal_eco not run, because ci-synth-metal failed
    ci: ci-function-metal-eco not run, because ci-metal-patch failed
    ci: 0 of 4 steps passed, 4 failed or not run, in 0 s (0:00) on 4 cores

In a fresh clone of commit 08b9955 with an empty ``HOME``, on 15 idle
cores, ``.ci/run`` ran all sixteen steps in 553 s (558 s with the package
install), and all passed. The metal ECO's early run starts last, at 6:47,
because it waits for the placement and for three free threads, and it ends
the run::

    ci-metal-patch                       1    0:00    0:00      0 s not measured  passed
    ci-synth-metal                       1    0:00    2:44    164 s      1.0 GiB  passed
    ci-function-metal-eco                2    0:06    1:11     65 s      1.7 GiB  passed
    ci-early-veena_ppe                   6    3:29    6:45    196 s      5.3 GiB  passed
    ci-early-veena_ppe_metal_eco         3    6:47    9:13    146 s      2.0 GiB  passed
    ci: 16 of 16 steps passed, 0 failed or not run, in 553 s (9:13) on 15 cores

Not run
-------

Of the own checks, the target check ran on all five layouts (all pass:
utilization 52.72%, 52.79% for the ECO revision, and 55.10% and 55.17%
reported for the 1.2 GHz parts, SLVT 2.3% and 25.3% with every flop and
clock buffer LVT at 1.2 GHz), and ``make views-metal-eco`` ran the metal
ECO's GDS mask diff (``Changed masks: M2 V1 V2 M3 V3 M4``, pass). The scan
shift, the reset checks, the random-start netlist runs and the spare
reports were not run. No release run was made.
