Runs 24 and 25: the DDR5-4800 ECO revision on the faster part's routed database
================================================================================

Both runs started from the faster part's signed-off routed database of
release 1.2 (run 22, DEF MD5 ``e0b309c4``) and ran ``make eco PART=ddr4800``
on 8 threads. The ECO is the 1.0 GHz ECO's script; what differs between
the parts is in ``eco/settings_base.mk`` and ``eco/settings_ddr4800.mk``.
Figures are the flow's own extraction unless marked as sign-off's. The
interface figures come from ``make input-setup-report`` (setup at SS, hold
at FF, one session a check).

The unedited database under the ECO's constraints
-------------------------------------------------

Before any edit, the routed database was timed with
``INPUT_SETUP_SDC=constraints/veena_ppe_ddr4800_eco_func.sdc``, which
raises the read inputs to 474.85 ps and the write outputs to 433.2 ps.
The same report with the part's own SDC gives the starting point for the
other groups (its worst input is ``wr_ready`` at +111.5 ps, as in run 22).

=================  =========  ==================  ==================  ==============
interface          delay      setup, own SDC      setup, ECO SDC      hold, ECO SDC
=================  =========  ==================  ==================  ==============
``rd_rsp_*`` in    474.9 ps   +236.6 ps           +135.7 ps           +8.6 ps
``rd_req_ready``   474.9 ps   +157.7 ps           +56.8 ps            +13.7 ps
``wr_ready``       374.9 ps   +111.5 ps           +110.6 ps           +28.7 ps
``cmd_*`` in       416.5 ps   +209.2 ps           +208.3 ps           +8.2 ps
``cpl_ready``      416.5 ps   +207.8 ps           +206.9 ps           +8.4 ps
``remap_ready``    416.5 ps   +189.0 ps           +188.1 ps           +24.9 ps
``wr_*`` out       433.2 ps   +131.1 ps           +31.8 ps            +30.5 ps
``remap_*`` out    416.5 ps   +82.7 ps            +83.4 ps            +71.9 ps
=================  =========  ==================  ==================  ==============

Every read-channel input loses about 100 ps, as the delay rises, and no
interface starts with negative slack. ``rd_req_ready`` starts at +56.8 ps,
not at the +16.8 to -10.7 ps that design review E1 estimated from the
1.0 GHz ECO's loss. The remap outputs start at +83.4 ps before their pins
move. Hold does not depend on the raised maximum delays.

Run 24: the groups repaired in order
------------------------------------

Run 24 was made from the working tree before commit 3618a4d, with the
script of that commit less its routed hold round. The settings name four
repair groups in this order: ``rd_rsp_*``,
``rd_req_ready``, ``remap_*`` and ``wr_*``. Each group's repair may change
only the cells between its ports and their registers, and the script
prints setup and hold of the group after its repair. The remap pins were
placed by the same rule as in the 1.0 GHz ECO, between 2.16 and 63.72 um
on the east edge, and the 65 moved outputs got a ``BUFx4`` port buffer::

    Repair of rd_rsp_* may change 1340 cells and 1342 nets
    [INFO RSZ-0032] Inserted 244 hold buffers.
    rd_rsp_* in        fast             220.9       17.1
    Repair of rd_req_ready may change 110 cells and 66 nets
    [INFO RSZ-0032] Inserted 1 hold buffers.
    rd_req_ready in    slow              55.3       47.8
    rd_req_ready in    fast             173.2       17.8
    remap_* out        slow              16.5      168.0
    Cells changed by repair: added 246 resized 212 moved 10 removed 0
    Router violations: 0

No group had a setup violation. The 244 hold buffers on ``rd_rsp_*`` came
from the repair's padding of endpoints within its hold margin (+7.5 ps
before). Setup and hold of each group's endpoints stayed positive after
each group.

After routing, the fast corner's hold fell to +1.2 ps on
``cpl_ready`` to ``u_tracker.cpl_ready_was``, a port that the ECO did not
touch (+8.4 ps on the unedited database). Its route is the same in both
DEFs. Its input net's extracted capacitance fell from 12.9 to 7.5 fF and
its slew from 22.1 to 15.6 ps, since the remap nets that ran beside it
near the north edge now run to the east edge. The same loss of coupling
can reach any net that had remap wires as neighbours, so the fix had to
work on the routed wires rather than on the one path.

Run 25: hold mended on the routed ECO
-------------------------------------

Run 25 is commit 3618a4d (routed DEF MD5 ``ecb397d0``). The faster part's
settings now set ``ECO_ROUTED_HOLD = 1``. After the
ECO's routing, the script extracts the wires and puts a ``BUFx2`` in front
of each endpoint below the routed-hold margin of the base flow
(``HOLD_SLACK_MARGIN`` plus ``HOLD_FIX_GUARD``, 7 ps), where the endpoint
has at least 50 ps of setup slack, then legalizes and routes the changed
nets again. The 1.0 GHz ECO does not run the step, and its routed DEF is
unchanged (``3e76e001``)::

    Routed hold round 1: 3 endpoints below 7 ps
    Routed hold round 2: 0 endpoints below 7 ps
    Router violations after the hold round: 0
    After the ECO, slow: setup 25.4 ps, hold 22.2 ps
    After the ECO, fast: setup 156.7 ps, hold 7.1 ps

The three endpoints were ``u_tracker.cpl_ready_was`` and two scan inputs
(``gen_lane[2].u_lane.copy.items[0][52]``,
``u_write.lane[1].pack.buffer[1].chunk[0]``). By interface, on the ECO's
routed database:

=================  ==============  ==============  ==============  ==============
interface          setup, before   setup, after    hold, before    hold, after
=================  ==============  ==============  ==============  ==============
``rd_rsp_*`` in    +135.7 ps       +119.1 ps       +8.6 ps         +17.2 ps
``rd_req_ready``   +56.8 ps        +54.7 ps        +13.7 ps        +18.1 ps
``wr_ready``       +110.6 ps       +108.8 ps       +28.7 ps        +27.7 ps
``cmd_*`` in       +208.3 ps       +206.3 ps       +8.2 ps         +7.5 ps
``cpl_ready``      +206.9 ps       +217.2 ps       +8.4 ps         +10.0 ps
``remap_ready``    +188.1 ps       +163.3 ps       +24.9 ps        +37.6 ps
``wr_*`` out       +31.8 ps        +32.1 ps        +30.5 ps        +35.0 ps
``remap_*`` out    +83.4 ps        +37.8 ps        +71.9 ps        +96.5 ps
=================  ==============  ==============  ==============  ==============

The remap outputs lost 45.6 ps on the longer wires to the east edge
(``remap_data[47]``), against the 386.5 ps inside that review E3 gives them.
The ECO disturbs 471 cells: 249 added, 212 resized, 10 moved and none
removed, 0.504% of the 93,417 logic cells (``eco/disturbed.py``). The clock
report of the routed ECO counts 2,064 hold buffers (scan links 156, input
ports 1,584, macro inputs 45, other 279) and 24.2% SLVT cells. The 66
remap pins have the same shapes as in the 1.0 GHz ECO's routed DEF, and
the other 908 pins those of the start database.

Not run here: sign-off. Run 26 is the sign-off of this layout.
