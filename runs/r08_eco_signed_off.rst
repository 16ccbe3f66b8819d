Run 8: ECO revision on the base of run 7, signed off
====================================================

``make eco`` ran the ECO script of commit c4b78bc on the routed base, in a
clean checkout that rebuilt the base of run 7 with identical DEF and
netlist, and the whole sign-off of
``signoff/veena_ppe_eco.toml`` then ran on its layout with ``--record``::

    SIGNOFF PASS veena_ppe_eco: 28 passed; not applicable: lock, antenna,
      rebuilt, levels, faults, record

The project's own checks passed on the ECO layout: scan shift through all
eight chains of its routed netlist, its target check (550 ps read-channel
input delay, 500 ps write-channel output delay, the remap pins in the lower
half of the east edge in the pin map's order, every other pin and every
macro in its base place and orientation) and the disturbed-cell report. The
project's equivalence job proved the ECO's routed netlist equal to the RTL
(``make equivalence`` with the ECO netlist: EQUIVALENT, exit 0), as did
sign-off's ``equiv`` and ``rtl`` checks. The same job on the base's routed
netlist also gave EQUIVALENT.

What the ECO changed
--------------------

The script moved the 66 remap pins to the east edge between 2.16 and
64.8 um, took up their wires, gave the 65 moved outputs a ``BUFx4`` port
buffer in place of the base's ``BUFx2``, and repaired only the paths
between the changed ports and their registers under the ECO's constraints,
with a fifth of each slew and capacitance limit in hand. Hold repair, with
the base flow's margin of 5 ps, added buffers on ``rd_rsp_*`` input paths
that were inside that margin before the change. Three unchanged cells next
to upsized port buffers moved by 0.1 to 0.4 um.

=========  =====  ======
change     cells  share
=========  =====  ======
added      25     0.027%
resized    71     0.078%
moved      3      0.003%
removed    0      0.000%
sum        99     0.108%
=========  =====  ======

The share is of the base's 91,316 logic cells, without fill, decap and
taps, against a limit of 2% (1,826 cells). Sign-off's ``frozen`` figures
give 25 added, 71 resized, 0 removed and 202 nets rerouted, but 7 moved
cells where the project's report finds 3. The difference was not traced;
either count is far inside the limit. No flop was added, and the
clock tree, the logic, the ports and the outline stayed as in the base,
which sign-off's ``frozen`` check holds. The target check holds every
macro to its base place and orientation. The incremental route left no
violation.

The first ECO layout on this base kept the base's ``BUFx2`` port buffers
and repaired with no margin. Sign-off's ``electrical`` check then failed
on one pin: ``output1159/Y``, the buffer of ``remap_data[10]``, at 330 ps
of slew against 320 ps at the slow corner in both modes. The router's
estimate of the new wire before routing had shown no miss. A margin of a
fifth alone still left ``output1220/Y`` (``remap_data[8]``) at 333 ps,
so the script now upsizes the moved outputs' buffers, and ``electrical``
passes.

Changed interfaces
------------------

Worst setup and hold slack of each changed interface in the functional
mode, from the router's timing on fresh extraction. The ECO column is the
ECO script's own report. The base column comes from a separate session in
the router that read the base's ``6_final.odb``, extracted it, read
``constraints/veena_ppe_func.sdc`` and ran ``report_interface_timing`` of
``eco/interface_timing.tcl``.

====================  ======  ==========  ==========  ==========  ==========
interface             corner  base setup  ECO setup   base hold   ECO hold
====================  ======  ==========  ==========  ==========  ==========
``rd_*`` inputs       SS      +179.5 ps   +78.8 ps    +39.9 ps    +47.7 ps
``rd_*`` inputs       FF      +340.9 ps   +240.6 ps   +11.2 ps    +17.0 ps
``wr_*`` outputs      SS      +291.7 ps   +183.1 ps   +79.9 ps    +79.4 ps
``wr_*`` outputs      FF      +426.9 ps   +322.9 ps   +37.4 ps    +37.1 ps
``remap_ready``       SS      +263.6 ps   +236.7 ps   +66.6 ps    +91.4 ps
``remap_ready``       FF      +353.9 ps   +337.0 ps   +34.7 ps    +49.0 ps
``remap_*`` outputs   SS      +212.8 ps   +168.2 ps   +95.1 ps    +139.9 ps
``remap_*`` outputs   FF      +314.8 ps   +265.3 ps   +48.9 ps    +88.2 ps
====================  ======  ==========  ==========  ==========  ==========

The worst read-channel input path runs from ``rd_req_ready`` to the
request register's tag, which the ready loads, and it lost the 100 ps that
the budget took. The worst remap output, ``remap_data[33]``, lost 45 ps to
the wire from the tracker in the north band to the east edge, through its
``BUFx4`` port buffer. In the shift mode every changed
interface has more than 7 ns of setup slack.

Sign-off timing
---------------

Sign-off's own timing of the ECO layout, on its extraction, with the ECO's
constraints. TNS is 0 in every mode and corner.

=====  ======  ==========  ==========
mode   corner  setup WNS   hold WNS
=====  ======  ==========  ==========
func   SS      +76.0 ps    +18.8 ps
func   FF      +239.3 ps   +5.3 ps
shift  SS      +190.9 ps   +18.8 ps
shift  FF      +572.1 ps   +5.3 ps
=====  ======  ==========  ==========

Not run: the hand-off views are written by ``make views`` after this run.
