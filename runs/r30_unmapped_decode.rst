Runs 62 to 64: every unmapped address in the register unit's bench
===================================================================

A one-line fault in the front end's address decode,
``rtl/ppe_regs_ahb.sv`` line 87 with ``addr_q[7:3] <= 6'd11`` in place of
``addr_q[7:2] <= 6'd11``, passed every test of CI. It makes 0x30 to 0x5C
core accesses, which the interface specification (Veena-PPE interface,
"AHB-Lite registers") leaves unmapped: they must read zero, ignore writes
and answer OKAY, also while the core is in reset. The RTL is unchanged; the
register unit's bench has a new test, ``unmapped``.

The fault passes the old tests (run 62)
---------------------------------------

In a clone of commit 53ad257 with the fault applied, sign-off's bench check
(``signoff run signoff/veena_ppe.toml --only bench -j 3``) passed all 16 of
its items in 35 s, and ``tests/unit/regs/run.sh`` passed 16 tests in each of
its seven runs. The sign-off bench's ``ahb`` run reads and writes 0x30, 0x7C
and 0xFC only and counts no wait states. The register bench's random
accesses reach 0x30 to 0x3C, where the fault reads zero, as the model
expects, only slower.

The sign-off bench's ``ahb`` and ``reset_core`` runs were first extended to
read and write every unmapped address. On the fault they failed::

    fail run/test=ahb: BENCH FAIL, after: ERROR cycle 962:  read of unmapped 30 with the core out of reset took 7 wait states, expected 1
    fail run/test=reset_core: BENCH FAIL, after: ERROR cycle 824:  read of unmapped 30 during rst_n answered ERROR

and on the RTL all 16 bench items and the metal ECO's patched bench passed,
but sign-off's ``lock`` check failed (``1 of 10 locked files are missing or
changed: tb/veena_ppe_tb.sv``). The testbench is locked, so the project
does not change it, and that extension was not kept.

The register unit's bench (run 63)
----------------------------------

The new test ``unmapped`` (Register unit, "Unit tests") writes nonzero
patterns into ``CONTROL`` and ``REGION_BASE``, reads every unmapped address
from 0x30 to 0xFC and then writes zero to each, and expects each access to
end OKAY after one wait state, as an ``ID`` read does, each read to return
zero, and every core register to hold its value afterwards. It then holds
``rst_n`` low, sees a core register read and write answer ERROR, and
repeats the sweep and the ``ID`` read, which must answer as before.

``tests/unit/regs/run.sh`` on the RTL: all seven runs passed 17 tests each
(the three seeds at the specification's clocks, the shift clocks, the slow
``clk``, the slow ``hclk`` and the shortest resets), and the clock gate
bench passed, in 29 s on two build threads. Outside the script, seeds 11
to 40 at the specification's clocks, and seeds 11 to 20 with the slow
``clk`` and with the slow ``hclk``, also passed (50 runs of the same build).

On the fault, all seven runs failed at their first check::

    read of 0x30 with the core running took 6 wait states, expected 1

(8 wait states with the shift clocks and the slow ``clk``). The bench stops
at its first error, so run ``nominal_1`` was repeated with Verilator's
error limit raised (``+verilator+error+limit+100000``) to see which checks
fail on the fault. It gave 58 errors:

=====  ==================================================================
count  failure
=====  ==================================================================
24     read and write of 0x30 to 0x5C, core running: 6 wait states
24     read and write of 0x30 to 0x5C, core in reset: ERROR
5      reads of 0x44, 0x48, 0x4C, 0x50 and 0x54 returned ``CONTROL``,
       ``REGION_BASE_LO``, ``REGION_BASE_HI``, ``STATUS`` and
       ``FRAME_STATUS`` (0x1, 0xA5C39E40, 0x5A6, 0x1, 0x80080)
3      ``CONTROL``, ``REGION_BASE_LO`` and ``REGION_BASE_HI`` read zero
       after the sweep, cleared by the writes to 0x44, 0x48 and 0x4C
2      ``enable`` and ``region_base`` at the unit's core outputs changed
=====  ==================================================================

So each part of the test, the wait states, the read data, the core
registers after the writes and the answers in reset, fails on that fault
alone.

CI (run 64)
-----------

In a fresh clone of commit faff9fd with an empty ``HOME``, on 15 idle
cores, ``.ci/run`` ran all sixteen steps in 579 s (584 s with the package
install), and all passed. The unit benches took 113 s on 2 threads, and
the register bench's seven runs passed 17 tests each::

    ci-units                             2    0:00    1:53    113 s      0.4 GiB  passed
    ci-function                          8    0:00    4:10    250 s      2.7 GiB  passed
    ci: 16 of 16 steps passed, 0 failed or not run, in 579 s (9:39) on 15 cores

Not run
-------

Sign-off's ``mutants`` check counts mutants on the locked testbench only,
so the new test adds nothing to its figure, and it was not rerun. None of
the layouts and no sign-off run were made again: no file that synthesis,
the layouts or sign-off read changed.
