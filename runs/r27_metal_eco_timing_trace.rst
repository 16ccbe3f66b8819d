Runs 46 and 47: the flow's timing of the metal ECO against sign-off
===================================================================

Release 1.4's metal ECO read the whole block's setup at +23.3 ps after its
held routing (finishing script on the spliced DEF) and +41.9 ps on the base
(first script on the base's database), while sign-off read +52.9 ps on
both. The ECO's decisions rest on the flow's figure, so the gap was traced
before the routing was changed.

Run 46 rebuilt the 1.0 GHz base and its I/O ECO revision in the working
tree of commit 54d44d1, whose flow is release 1.4's, with ``make PART=base
NUM_CORES=4 final`` and ``make PART=base NUM_CORES=4 eco``. Both DEFs came
out as released (``de29a5f0``, ``0d9d5a1f``). ``signoff run
signoff/veena_ppe.toml --only slack -j 3`` then read the base in 16 minutes.
Run 47 read the same layouts in single sessions of the router and of
OpenROAD on 2 threads, and rebuilt release 1.4's metal ECO from commit
c53c98f on that base (``make metal-eco NUM_CORES=2`` in a clone), which gave
its released DEF ``e4959541`` and netlist ``ddd71f9e``.

Readings
--------

Setup is at SS in mode ``func``, hold at FF.

=================================================================  ===========  ==========
reading                                                            setup (ps)   hold (ps)
=================================================================  ===========  ==========
base, sign-off (run 46)                                            +52.89       +5.96
base, the ECO's first script on the database                       +41.9        +7.0
base, the ECO's finishing script on the DEF                        +41.9        +7.0
base, router's extraction and timing, SDC before or after SPEF,    +41.88
  with or without the platform's via resistances, one corner
base, OpenROAD's extraction and timing, one corner                 +52.89
base, router's timing on OpenROAD's extraction                     +52.79
base, OpenROAD's timing on the router's extraction                 +42.02
base, the ECO's scenes (both modes, both corners) on OpenROAD's    +52.8        +6.6
  extraction, from the DEF or the database
release 1.4 metal ECO, the finishing script                        +23.3        +7.0
release 1.4 metal ECO, OpenROAD's extraction, one corner           +52.89
release 1.4 metal ECO, sign-off (run 40)                           +52.9        +6.5
=================================================================  ===========  ==========

Shift setup read +148.1 ps with the router's extraction and +160.2 ps with
OpenROAD's, where sign-off reads +160.19 ps.

Cause
-----

The figures follow the extraction, not the timer, the order of reading or
the way the layout is read. The router's extraction gives more wire
capacitance than OpenROAD's with the same rules file (the metal ECO's
``eco_error_load`` net 6.53 fF against 5.92 fF), which costs 11 ps on the
base's worst path. On release 1.4's metal ECO the worst path under the
router's extraction was a new one, from ``u_reclaim.head_valid`` through
the request-start gate and the patch's spare gates, to
``last_error_page[1]``. There the spare inverter ``spare_077_inverter_a``
(INVx1) drives the new load select into 23 fF at a 285 ps slew, and the
extra capacitance along that weak, slow path cost another 34 ps: +23.30 ps
against +57.68 ps on OpenROAD's extraction. The same path is not the
worst at sign-off.

A session that extracts without the platform's resistance settings also
reads the vias at a fraction of an ohm (0.56 ohm against 17.2 ohm for V2)
and gave the base +59.2 ps, so the extraction must read the platform's
via resistances, as sign-off does.

Fix
---

The metal ECO now extracts the base and the routed ECO with OpenROAD
(``eco/extract.tcl``: the platform's RC settings, one process corner,
the platform's rules file), and both ECO scripts time that SPEF in their
scenes as before. Its SPEF equals the one of the single-session reading
above byte for byte but for the date. After the change the ECO's own timing
read the routed ECO of run 49 at +52.8 ps of setup and +6.6 ps of hold,
where sign-off read +52.9 ps and +6.5 ps (run 50, runs/r28).

Not changed
-----------

The flow's own reports of every part keep the router's extraction, so the
base's final report reads +41.88 ps against sign-off's +52.89 ps. Only the
metal ECO's decisions rest on its timing, and only its scripts changed.
