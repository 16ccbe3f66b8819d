Bench runs of the error hold on the released and the patched RTL
================================================================

These runs check the testbench patch of the metal ECO
(``eco/veena_ppe_tb_hold_error.patch``, MD5 ``c077dbd1``) against the
released register file and against the RTL patch
``eco/ppe_regs_file_hold_error.patch`` (MD5 ``2e539885``). ``make metal-tb``
applied the bench patch to a copy of ``tb/`` with no offset or fuzz. The bench
was built with Verilator as sign-off builds it (``--binary --timing``, the C++
compiled with 4 jobs at ``-O1``), and each run took one thread with
``+verilator+seed+1 +period_ns=1``. Bench seeds are given as ``+seed=N``, 1
where none is named.

The error hold in the errors run
--------------------------------

The first version of the patch added ``hold_error`` as a thirteenth run.
Sign-off's bench check passed all 13 runs on the patched RTL, but its design
check failed::

    fail bench/runs: 13 runs (at most 12)

The metal ECO's design description keeps the twelve released runs, so the
patched ``errors`` run now goes on after its released checks. Both resets are
applied together at their minimum length on the idle engine. The errors set
is then loaded again without the planted read errors and the two pages that
the run appended, the manager and the memory return to the settings of a new
run, and the engine is programmed with a new region base. Every phase of
``hold_error`` follows, with the same tasks and checks. The standalone runs
``hold_error`` and ``hold_error_pair`` stay in the patch for work on the
register file. The released part of ``errors`` is unchanged, and the patch
only adds the call after its last check. A copy of the patched bench that ends
``errors`` at that call printed exactly the lines of the released bench on the
released RTL for seeds 1 to 5, including both summary lines, so the released
part drives the same traffic and makes the same checks. The run fails if the
scoreboard has not seen the core reset before the error hold, and did so on a
copy whose resets lasted 2 ns::

    ERROR cycle 5524: bench: core reset before the error hold not seen by the scoreboard

The fault case on the released RTL
----------------------------------

``hold_error_pair`` runs the driver's sequence of the interface (Veena-PPE
interface, "Holding the last error") four times. A read error is held, the
driver reads ``LAST_ERROR``, a command error completes, and the driver reads
``LAST_ERROR_PAGE`` and ``LAST_ERROR`` again. On the released RTL, with the
patched bench, it fails at the first repetition::

    ERROR cycle 457: LAST_ERROR with an error held reads 00000003, expected 80000003
    ERROR cycle 492: LAST_ERROR_PAGE after a failure between the reads reads 02ade001, expected 40517000
    ERROR cycle 517: LAST_ERROR read again reads 00000002, expected 80000003
    ERROR cycle 517: error pair: LAST_ERROR read 00000003 for page 40517000, but LAST_ERROR_PAGE
      read 02ade001, the page of the failure completed between the reads
    ERROR cycle 517: the driver would reject the pair: LAST_ERROR read 00000003, then 00000002
    12 errors
    BENCH FAIL

The released register file has no hold, so the command error loads both
registers between the two reads. The first read gives the status of the
read error (3, page ``40517000``), and the page read gives the page of the
command error (``02ade001``). A driver of the released parts reads only the
first two, and would report a read error for a page that failed its
command check.

``errors`` passes its released part on the released RTL and fails in the
error hold, at the read-back of ``CONTROL`` and then in the rules of the
hold, before it reaches the fault case. Seed 1 (seeds 2 to 5 fail in the
same checks)::

    errors: both resets, then the error hold
    loaded case set errors: 37 commands
    hold_error: CONTROL read-back
    ERROR cycle 5742: CONTROL after a write of 3 reads 00000001, expected 00000003 under mask ffffffff
    ERROR cycle 5842: CONTROL after a write of 2 reads 00000000, expected 00000002 under mask ffffffff
    ...
    ERROR cycle 8052: LAST_ERROR after a failure with hold_error set reads 00000003, expected 80000003 under mask ffffffff
    ...
    ERROR cycle 8717: LAST_ERROR_PAGE after two more failures while held reads 31909008, expected 75f43006 under mask ffffffff
    10 errors
    BENCH FAIL

Sign-off's bench check with the released RTL and the patched bench (a design
description that is not committed) passed 15 of its 16 items and gave
``fail run/test=errors: BENCH FAIL``. In the four-state simulator ``errors``
fails with the same first checks.

The patched RTL
---------------

With both patches every run passes. The eleven released runs other than
``errors`` print the same lines with the patched bench on the patched RTL as
with the released bench on the released RTL, for seeds 1 to 5, figures
included (155.2, 158.4 and 157.7 cycles a page with seed 1).

=====================================  ==============================  ==============================
run                                    released RTL                    patched RTL
=====================================  ==============================  ==============================
``errors``, seeds 1 to 5               FAIL, 10 errors                 PASS
``errors``, seeds 6 to 12              not run                         PASS
``hold_error``, seeds 1 to 5           FAIL, 10 errors                 PASS
``hold_error_pair``, seeds 1 to 5      FAIL, 12 errors                 PASS
eleven other runs, seeds 1 to 5        PASS (released bench)           PASS, same output
sign-off ``bench``, twelve runs        15 of 16 items, ``errors``      16 of 16 items, 98 s
                                       fails
four-state simulator, ``errors``, 1    FAIL, 10 errors                 PASS
=====================================  ==============================  ==============================

Sign-off's design and bench checks ran on the patched RTL with a
configuration of the base level that names the metal ECO's design
description (not committed)::

    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 98 s

The read sweep of the error hold finds the boundary at the same step with
every seed::

    hold_error: the read misses a completion taken 17 clk edges after its transfer starts, 160 ps after a clk edge
    hold_error: failed completions in the clk cycle of a write: 2 release, 1 bit 31 clear, 1 hold_error set, 1 hold_error clear
    hold_error: 93 failures, 2 release writes in a failure's cycle, 9 back-to-back pairs

In ``errors`` the seeds put the sweep's ``hclk`` edge 160 to 960 ps after a
``clk`` edge, and in ``hold_error`` 60 to 860 ps. The boundary was 17 edges
at each of these phases.

Run time of ``errors``:

===============================  ===============  ===============
figure, seeds 1 to 5             released bench   patched bench
===============================  ===============  ===============
simulated time                   6 us             27 to 28 us
simulator CPU time               0.09 to 0.14 s   0.19 to 0.34 s
===============================  ===============  ===============

The design description allows 40 s a run. In sign-off ``errors`` took 0.61 s
(0.45 s of CPU time) and the twelve runs 2.6 s of simulation together.
``errors`` is now the longest run by simulated time (``reset_core`` takes
23 us).

Broken register files
---------------------

``errors`` was also run on the eleven copies of the patched register file
that are each broken in one rule of the hold (Veena-PPE verification, "Error
hold of the metal ECO"), built at ``-O0``, and failed on every one. Ten fail
first in the same check as ``hold_error``. The copy that sets ``held`` with
``hold_error`` clear fails earlier, in the released part, at its final reads
of ``LAST_ERROR`` and ``LAST_ERROR_PAGE``::

    ERROR cycle 5422: LAST_ERROR reads 80000001, expected 00000001 under mask ffffffff
    ERROR cycle 5447: LAST_ERROR_PAGE reads 49f0941d, expected ffffff00 under mask ffffffff

``hold_error_pair`` alone catches only two of the eleven.

Not run here: the metal ECO's own sign-off configuration, coverage, mutants
and the gate-level runs (``gatesim``), and any run on the ECO's routed
netlist. Over the twelve runs the simulated time rises from 132 to 154 us, so
the gate-level runs of the metal ECO can be expected to take about a sixth
longer than those of the base.
