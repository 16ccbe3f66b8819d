Run 27: release 1.3
===================

Commit 9237549 was cloned into a fresh folder, with the lock beside it and
nothing built, and ``make signoff SIGNOFF_ARGS=--release NUM_CORES=8`` ran
in it once, from 05:44:34 to 09:02:51 (11,897 s, 3 h 18 min), and ended with
``signoff: PASS``. No run was restarted.

A first start from commit 2231891 stopped at once: the target wrote its
layout logs into ``build/`` before any step had made that folder. Commit
9237549 makes the folder first, and the clone was made again from it.

Layouts
-------

The target built both parts side by side, each in a make of its own on 8
threads: synthesis, the flow to GDS and the ECO. Both were done after 16
minutes. Every file has the checksum of its recorded run:

===============================  ============  =================
file                             MD5           recorded in
===============================  ============  =================
1.0 GHz synthesized netlist      ``520c68e8``  release 1.1
base routed DEF                  ``3eb6508d``  run 16
1.0 GHz ECO routed DEF           ``3e76e001``  run 16
DDR5-4800 synthesized netlist    ``55ea295d``  run 21
DDR5-4800 routed DEF             ``e0b309c4``  run 21
DDR5-4800 ECO routed DEF         ``ecb397d0``  run 25
===============================  ============  =================

Sign-off
--------

The four runs went two at a time on 4 threads, each started at least 10
minutes after the one before:

=========================  ========  ==========  ==========  ======================================
level                      started   time        peak        verdict
=========================  ========  ==========  ==========  ======================================
``veena_ppe``              06:00:25  4,717 s     20.3 GiB    SIGNOFF PASS, 29 passed
``veena_ppe_eco``          06:10:25  4,883 s     18.6 GiB    SIGNOFF PASS, 30 passed
``veena_ppe_ddr4800``      07:19:02  5,232 s     18.3 GiB    SIGNOFF PASS, 29 passed
``veena_ppe_ddr4800_eco``  07:31:48  5,157 s     19.6 GiB    SIGNOFF PASS, 30 passed
=========================  ========  ==========  ==========  ======================================

Each run had the release bars and nothing open or left unrun. The lock
check ran and passed on all four, since the lock stood beside the clone,
and the ``record`` check passed 19 of 19 figures on each against
``runs/signoff.csv`` (runs 16, 22 and 26)::

    SIGNOFF PASS veena_ppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS veena_ppe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS veena_ppe_ddr4800: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS veena_ppe_ddr4800_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The peak memory is the proportional set size of each run's process tree,
sampled every 5 s by ``scripts/peak_memory.py``. On 4 threads the peaks
were 18.3 to 20.3 GiB, against 23.2 GiB on 6 threads in run 26, and two
runs at once never ran short. The runs at 4 threads took 79 to 87 minutes
each, against 69 minutes for run 26 on 6 threads, because the clock check
and the gate-level runs share the cores with the other run.

Own checks
----------

The target then ran the project's own checks on the four layouts, and
every one passed:

=========================  ===============================================================
part                       checks
=========================  ===============================================================
base                       scan shift through 8 chains, four-state reset check on the RTL
                           and the synthesized netlist, ``reset_both`` from 12 random start
                           states on the RTL, target check
1.0 GHz ECO                scan shift, four-state reset check on the routed ECO netlist,
                           ECO target check (550 and 500 ps from the SDC that its
                           configuration names, remap pin shapes, other pins, macros),
                           clock report (2,140 hold buffers: 196, 1,522, 78, 344),
                           disturbed share 0.595%
DDR5-4800                  scan shift, four-state reset check at 833 ps, ``reset_both``
                           from 12 random start states, target check with the LVT rule,
                           reset sweep (420 cases)
DDR5-4800 ECO              scan shift, four-state reset check at 833 ps on the routed ECO
                           netlist, ECO target check (474.85 and 433.2 ps, 66 remap pins
                           with the 1.0 GHz ECO's shapes, 906 other pins and 10 macros as
                           in run 22), clock report (2,064 hold buffers: 156, 1,584, 45,
                           279; 24.2% SLVT), disturbed share 0.504%
=========================  ===============================================================

Not run by the target: ``reset_both`` from random start states on the ECO
revisions' routed netlists, and the self-tests of the checks, which were
run apart (runs 25 and 26). The netlist form of the random-start check was
added after the release (commit 896f43d). Run apart on 4 cores, it passed
12 of 12 seeds on the release's routed netlists of both ECO revisions (MD5
``97633630`` and ``c255f393``, the files of this run): 54 and 55 minutes.

CI (``.ci/run``) passed in a fresh clone of commit 2602047, which differs
from 9237549 in documents and records only, with an empty ``HOME`` on 4
cores: 6 of 6 steps in 2,530 s.
