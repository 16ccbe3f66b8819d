Run 40: release 1.4
===================

Commit c53c98f was cloned into a fresh folder, with the lock beside it and
nothing built, and ``make signoff SIGNOFF_ARGS=--release`` ran in it once,
from 17:53:15 to 22:06:23 (15,187 s, 4 h 13 min), and ended with ``signoff: PASS`` (the schedule's own line; each step's start, end and peak are in ``runs/r25_release_1_4_steps.tsv``). No run
was restarted. The schedule (``scripts/release_schedule.py`` over
``scripts/release_steps.toml``) admitted its 41 steps by threads (at most
15) and by forecast memory over time (at most 44 GiB); it planned 4 h 33
min at the start. Layouts and ECOs ran on 8 threads, sign-off runs on 4,
the random-start netlist runs on 4, the other own checks on 1.

Layouts
-------

===============================  ============  ===========================
file                             MD5           note
===============================  ============  ===========================
1.0 GHz synthesized netlist      ``520c68e8``  as release 1.1
base routed DEF                  ``de29a5f0``  as run 39
1.0 GHz ECO routed DEF           ``0d9d5a1f``  as run 39
metal ECO routed DEF             ``e4959541``  as run 39
metal ECO routed netlist         ``ddd71f9e``
DDR5-4800 synthesized netlist    ``55ea295d``  as release 1.2
DDR5-4800 routed DEF             ``34e01af3``  see below
DDR5-4800 ECO routed DEF         ``007e84e3``
===============================  ============  ===========================

The faster part's layout is not run 28's (``0911026c``, 25.3% SLVT), which
runs 32 and 33 signed off: the same committed files and synthesized
netlist gave ``34e01af3`` with 19.4% SLVT, here and in two rebuilds in the
working tree on 6 and 8 threads. The cause was not traced; this release
signs off the new layout.

=========================  ========  ==========  ========  =========================================
step                       started   time        peak      result
=========================  ========  ==========  ========  =========================================
``layout-base``            17:53:16  11.5 min    5.7 GiB   passed
``layout-ddr4800``         18:04:45  13.6 min    6.3 GiB   passed
``eco-ddr4800``            18:18:24  1.8 min     3.9 GiB   passed, disturbed share 0.521%
``eco-base``               19:51:34  1.3 min     3.6 GiB   passed, disturbed share 0.452%
``metal-eco``              19:53:06  8.4 min     2.5 GiB   passed, 27 spare cells, 55 nets
=========================  ========  ==========  ========  =========================================

Sign-off
--------

=========================  ========  ==========  ========  =========================================
level                      started   time        peak      verdict
=========================  ========  ==========  ========  =========================================
``veena_ppe``              18:04:50  66.7 min    18.7 GiB  SIGNOFF PASS, 29 passed
``veena_ppe_ddr4800``      18:20:19  75.6 min    18.1 GiB  SIGNOFF PASS, 29 passed
``veena_ppe_ddr4800_eco``  19:22:14  77.4 min    20.7 GiB  SIGNOFF PASS, 30 passed
``veena_ppe_eco``          20:01:29  72.5 min    19.1 GiB  SIGNOFF PASS, 30 passed
``veena_ppe_metal_eco``    20:39:38  79.1 min    19.3 GiB  SIGNOFF PASS, 30 passed
=========================  ========  ==========  ========  =========================================

Each run had the release bars and nothing open or left unrun; the lock
check ran on all five, and the ``record`` check passed 19 of 19 figures on
each against ``runs/signoff.csv``::

    SIGNOFF PASS veena_ppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS veena_ppe_ddr4800: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS veena_ppe_ddr4800_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS veena_ppe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS veena_ppe_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

==============================  ===========  ===========  ===========  ===========  ===========
figure (sign-off)               base         metal ECO    1.0 GHz ECO  DDR5-4800    DDR5-4800
                                                                                    ECO
==============================  ===========  ===========  ===========  ===========  ===========
setup, func, SS                 +52.9 ps     +52.9 ps     +52.8 ps     +29.7 ps     +29.7 ps
hold, func, FF                  +6.0 ps      +6.5 ps      +6.4 ps      +6.6 ps      +6.6 ps
setup, shift, SS                +160.2 ps    +77.8 ps     +160.2 ps    +201.6 ps    +201.6 ps
static IR drop                  2.23%        2.23%        2.23%        1.21%        1.21%
power                           128.3 mW     128.3 mW     128.4 mW     154.2 mW     154.3 mW
port registers about the mean   23.6 ps      23.6 ps      23.8 ps      37.5 ps      37.8 ps
placed cells                    87,765       87,765       87,974       93,919       94,095
frozen changes (sign-off)       n/a          0 cells,     209 added,   n/a          176 added,
                                             55 nets      184 resized,              307 resized,
                                                          11 moved                  11 moved
mutants, all and control        90%, 90%     90%, 90%     90%, 90%     90%, 85%     90%, 85%
==============================  ===========  ===========  ===========  ===========  ===========

The metal ECO's shift setup falls from +160.2 to +77.8 ps because the new
paths start at the bridge's fields, which are bound to 1.0 ns in every
mode (as in run 31). Its [frozen] check found no change in the base
layers, clock tree, ports, pins, pin order, outline and the layers V7 to V9;
``equiv`` and ``rtl`` proved the netlist equal to the patched RTL (18,832
registers' next states). The flow's own timing of the metal ECO read the
whole block's setup at +23.3 ps after routing, against +41.9 ps on the
base with the same script; sign-off read +52.9 ps on both. The cause of the
flow's lower figure was not traced.

Own checks
----------

Every own check of every layout ran inside the same command and passed:

=========================  ===============================================================
part                       checks
=========================  ===============================================================
base                       scan shift, four-state reset check, ``reset_both`` from 12
                           random starts on the RTL, target check (52.72%, 78 islands),
                           spare report (78 spare flops on ``clk``, 60 leaves)
1.0 GHz ECO                scan shift, four-state reset check and ``reset_both`` from 12
                           random starts on the routed netlist (54.9 min), ECO target
                           check (52.79%), clock report (1,240 hold buffers: 176, 871,
                           161, 32), disturbed share 0.452%
metal ECO                  scan shift, four-state reset check and ``reset_both`` from 12
                           random starts on the routed netlist (52.4 min), target
                           check (0 cells changed but spare connections, fill unchanged),
                           spare report (27 used), clock report, GDS mask diff (changed:
                           V1 to M7 but M1; unchanged: M1, V7 to M9, cell layers)
DDR5-4800                  scan shift, four-state reset check, ``reset_both`` from 12
                           random starts, reset sweep (420 cases), target check (19.4%
                           SLVT, LVT flops and clock buffers), spare report
DDR5-4800 ECO              scan shift, four-state reset check and ``reset_both`` from 12
                           random starts on the routed netlist (47.6 min), ECO target
                           check, clock report, disturbed share 0.521%
=========================  ===============================================================

Not run by the target: the self-tests of the own checks, which run in CI
and were run apart when each check was made.
