Run 23: release 1.2
===================

Commit a29fdde was cloned into a fresh folder. The clone built synthesis,
the base flow to GDS and the ECO (``make final eco NUM_CORES=8``, 33
minutes), then the DDR5-4800 speed grade (``make ddr4800-final
NUM_CORES=8``, 26 minutes), and ``make signoff SIGNOFF_ARGS=--release
NUM_CORES=8`` ran in it afterwards, finding every stage up to date. All
three routed DEFs are the same files as in the recorded runs: base MD5
``3eb6508d`` and ECO ``3e76e001`` (runs 16 and 17), faster part
``e0b309c4`` (run 21). The 1.0 GHz synthesized netlist is the same file as
in release 1.1 (``520c68e8``).

The target started the three sign-off runs side by side with ``-j 5`` each.
After 13 and 15 minutes the machine's out-of-memory killer ended the ECO's
and the faster part's runs, whose logs stop after ``crossings``, and the
target ended with ``signoff: FAIL`` once the base's run and every own check
had finished. The two runs were then started again by hand in the same
checkout with the target's command lines, the ECO's with ``-j 5`` at once
and the faster part's with ``-j 4`` when the base's run had ended, and the
target now starts the faster part's run only after the base's (commit
4b213bc). That change was not run end to end.

Verdicts::

    SIGNOFF PASS veena_ppe: 28 passed; not applicable: lock, frozen, antenna,
      rebuilt, levels, faults
    SIGNOFF PASS veena_ppe_eco: 29 passed; not applicable: lock, antenna,
      rebuilt, levels, faults
    SIGNOFF PASS veena_ppe_ddr4800: 28 passed; not applicable: lock, frozen,
      antenna, rebuilt, levels, faults

The ``record`` check passed on each (19 of 19 figures within 2% of ``runs/signoff.csv`` for the base and the ECO,
and those of run 22 for the faster part), nothing was open, and
the lock check was not applicable in the separate checkout. The project's
own checks, run by the target, passed on all three layouts: scan shift
through all eight chains of each routed netlist (with the all-ones pass),
the four-state reset check and ``reset_both`` from 12 random start states
on each part's RTL and netlist, the target checks (the ECO's with its own
pin sides, the faster part's with its LVT rule and without a utilization
target), the ECO's disturbed share (0.595%) and the faster part's reset
sweep (420 cases). Figures are those of runs 16 and 22.

The base's sign-off run took 3,921 s. The ECO's run again took about 64 minutes (``clocks`` 3,562 s), and the
faster part's, at ``-j 4`` beside it, about 80 minutes (``clocks`` 4,359 s).

CI (``.ci/run``, which calls ``make ci``) passed in a fresh clone of commit
d9527ab with an empty ``HOME``, limited to 4 cores: 6 of 6 steps in 1,778 s,
including the three levels' early runs. Later commits change the sign-off
records, documents, the fetch unit bench (whose runs passed, 58 of 58 unit
tests) and the order of the signoff target's runs.
