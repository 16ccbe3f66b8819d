Runs 65 to 68: every unmapped address in the sign-off testbench
================================================================

The sign-off testbench (``tb/veena_ppe_tb.sv``) now reads and writes every
unmapped address, so the address decode fault of runs 62 and 63
(``rtl/ppe_regs_ahb.sv`` line 87 with ``addr_q[7:3] <= 6'd11`` in place of
``addr_q[7:2] <= 6'd11``) fails sign-off's ``bench`` check, not only the
register unit's bench. The file is the locked testbench, taken as it is:
sign-off's ``lock`` check passes on it. No RTL, constraint, flow, layout or
limit changed.

What the testbench adds
-----------------------

A task, ``check_unmapped``, reads ``ID`` and then writes and reads every
unmapped address from 0x30 to 0xFC in turn. Each access must answer OKAY
and take as long as the ``ID`` read (one wait state, Register unit, "Front
end"), and each read must return zero. It is called twice:

* at the end of the ``ahb`` run, once the engine is idle with ``enable`` set
  and ``REGION_BASE`` holding the run's second base, with writes of zero;
  ``CONTROL``, ``REGION_BASE_LO``, ``REGION_BASE_HI`` and
  ``RECLAIM_STATUS`` must then read unchanged. It replaces the earlier
  check of 0x30, 0x7C and 0xFC after reset, which counted no wait states;
* in the ``reset_core`` run while ``rst_n`` is held, with writes of all
  ones, in place of the ``ID`` read there.

The metal ECO's testbench patch (``eco/veena_ppe_tb_hold_error.patch``)
still applies with no offset or fuzz (``make metal-tb``), since the lines
before its hunks keep their count.

The RTL passes (runs 65 and 67)
-------------------------------

On commit abecfd1, 4 to 8 threads a run, two to three runs at once::

    signoff run signoff/veena_ppe.toml --only lock,design,bench,coverage,mutants -j 8

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  coverage     3 of 3 items passed, 38 s
    PASS  bench        16 of 16 items passed, 38 s
    PASS  mutants      2 of 2 items passed, 252 s

Coverage is 99.65% of lines and 98.95% of branches, and the mutant figures
are 93% (all) and 90% (control) with survivors 1, 12, 93 and 94, as before
the change: the mutant draw does not include the decode fault. The bench
figures are unchanged (155.2 cycles a page, 158.4 raw, 157.7 in order).

``signoff run ... --only design,bench`` on the four other configurations
(run 67), the metal ECO's with its patched testbench and RTL from
``make metal-tb metal-rtl``:

=========================  ==========  ===========  ===================
configuration              design      bench        cycles a page
=========================  ==========  ===========  ===================
``veena_ppe_metal_eco``    14 of 14    16 of 16     155.2
``veena_ppe_eco``          14 of 14    16 of 16     155.2
``veena_ppe_ddr4800``      14 of 14    16 of 16     152.7
``veena_ppe_ddr4800_eco``  14 of 14    16 of 16     152.7
=========================  ==========  ===========  ===================

The fault fails (run 66)
------------------------

In a clone of abecfd1 with the fault applied to line 87,
``signoff run signoff/veena_ppe.toml --only bench -j 3``::

    FAIL  bench        14 of 16 items passed, 41 s
            fail run/test=ahb: BENCH FAIL, after: ERROR cycle 3407: write of unmapped 30 with the engine enabled took 22.50 ns, an ID read 7.50 ns
            fail run/test=reset_core: BENCH FAIL, after: ERROR cycle 824: write of unmapped 30 during rst_n answered ERROR

The earlier testbench passed all 16 on the same fault (run 62).

CI (run 68)
-----------

In a fresh clone of commit 14e533c with an empty ``HOME``, on 15 idle
cores, ``.ci/run`` ran all sixteen steps in 606 s, and all passed; the
package install was not timed. The sign-off function step (lock, design,
bench, coverage and mutants on the base) took 260 s on 8 threads, and the
metal ECO's design and bench step 67 s on 2::

    ci-function                          8    0:00    4:20    260 s      2.6 GiB  passed
    ci-function-metal-eco                2    0:06    1:13     67 s      1.7 GiB  passed
    ci: 16 of 16 steps passed, 0 failed or not run, in 606 s (10:06) on 15 cores

Not run
-------

Sign-off's netlist simulations (``gatesim``) and every layout check: they
need the routed layouts, which were not rebuilt on this machine, and no file
that synthesis or the layouts read changed. The next release run simulates
the netlists with this testbench. The reset sweep bench and the unit
benches did not change; CI runs them.
