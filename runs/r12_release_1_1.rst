Run 17: release 1.1
===================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
123dc96, with the flow on 8 threads and the two sign-off configurations
side by side (``-j 6`` each). It rebuilt synthesis, the base flow to GDS
and the ECO, and the routed DEFs are the same files as in run 16 (base
MD5 ``3eb6508d``, ECO ``3e76e001``)::

    SIGNOFF PASS veena_ppe: 28 passed; not applicable: lock, frozen, antenna,
      rebuilt, levels, faults
    SIGNOFF PASS veena_ppe_eco: 29 passed; not applicable: lock, antenna,
      rebuilt, levels, faults
    signoff: PASS

The ``record`` check passed on both (19 of 19 figures within 2% of
``runs/signoff.csv`` from run 16), nothing was open, and the lock check was
not applicable in the separate checkout. The project's own checks passed on
both layouts: scan shift through all eight chains of each routed netlist,
the four-state reset check, ``reset_both`` from 12 random start states, the
target checks (the ECO's with its own pin sides) and the ECO's disturbed
share (0.595%). Figures are those of run 16.

The whole target took about 88 minutes from the clone: about 13 minutes to build, 64
and 71 minutes for the base and the ECO sign-off side by side (the
single-threaded ``clocks`` check took 3,922 and 4,307 s of it), and 4
minutes of own checks. Run 16's two sign-offs, which overlapped for about
half their time, took 52 and 57 minutes.

``make views`` was run in the checkout of run 16 and wrote both revisions'
views. It was not run again here, and no tool read the views.
