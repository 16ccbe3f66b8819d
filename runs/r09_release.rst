Run 9: release 1.0
==================

``make signoff SIGNOFF_ARGS=--release`` ran in a clean checkout of commit
366df7d. It rebuilt both revisions from the committed files, ran
``signoff run --release`` on ``signoff/veena_ppe.toml`` and on
``signoff/veena_ppe_eco.toml``, and the project's own checks on both
layouts. The routed DEF of each revision has the same checksum as in runs
7 and 8, so the release signs off the layouts that those runs recorded.

Both configurations passed with the release bars, and so did every own
check; ``make signoff`` ended with ``signoff: PASS``::

    SIGNOFF PASS veena_ppe: 28 passed; not applicable: lock, frozen, antenna,
      rebuilt, levels, faults
    SIGNOFF PASS veena_ppe_eco: 29 passed; not applicable: lock, antenna,
      rebuilt, levels, faults

The base's own checks (scan shift, the four-state reset check on the RTL
and the synthesized netlist, the target check) and the ECO's (scan shift of
its routed netlist, its target check, the disturbed share of 0.108%) all
passed. The lock check was not applicable in the separate checkout. The
sign-off lines of both runs are in ``signoff_excerpt.txt``.

The release bars allow no open item, and the lists of open items are
empty. The record check compared each run's main figures with
``runs/signoff.csv``.

The same commit also passed ``make ci`` in a clean checkout with an empty
home folder: 6 steps passed, none failed, in 11 m 26 s on 6 cores while the
release run took the other cores.
