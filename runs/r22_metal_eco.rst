Run 30: the metal-only ECO on the 1.0 GHz base
==============================================

``make metal-eco NUM_CORES=4`` ran in the working tree of commit 6f83664
(scripts) with the make rules of commits c85afc7 and 5ebbf53, on the routed
base of run 28 (DEF MD5 ``aeb79f79``). It synthesized the patched RTL,
mapped ``eco/hold_error_patch.v`` onto spare cells, edited the database,
routed the changed nets on M2 to M4 around every other net, timed the
result and wrote the GDS. The whole target took 7 minutes on 4 threads.
The routed ECO DEF has MD5 ``08452037`` and its netlist ``286475dc``.

Mapping
-------

The mapper found the base signals from the registers that the RTL names and
checked them before any edit::

    start            _037065_ (_099418_, OA331x1_ASAP7_75t_L)
    control select   _055598_ (_117764_, OR3x1_ASAP7_75t_L)
    failure select   _037019_ (_099372_, AO32x1_ASAP7_75t_L)
    reset            _020219_ (_082155_, AO21x1_ASAP7_75t_L)
    control select = !(start & reset_n & write & address == 1), checked over its cut
    failure select is low in reset, over 4 signals of the tracker
    Last-error select pins: 34 hold and 34 load, moved as 68 pins

The 25 gates and 2 flops of the patch took 27 spare cells in 8 islands of
the register unit's corner, all within 35 um of each other
(``build/flow/reports/asap7/veena_ppe/metal_eco/metal_spares.txt``):

=====================  =====  ========================================
master                 used   islands
=====================  =====  ========================================
AO21x1                 6      062, 063, 076, 077, 079, 080
OA21x2                 6      049, 062, 063, 075, 076, 079
NAND2x1                5      063, 075, 076, 079, 080
NOR2x1                 5      062, 063, 075, 079, 080
INVx1                  2      079, 080
BUFx2                  1      080
SDFHx1                 2      063 (``hold_error``), 079 (``held``)
=====================  =====  ========================================

Both spare flops were on ``clk`` leaves and in ``clk`` chains, as the
mapper requires. No spare buffer was needed for hold.

Slack of the patched endpoints
------------------------------

Worst slack in ps over each group of endpoints, on the base with its
extracted wires, after the edit with estimates for the changed nets, and
after routing on extracted wires. The spare flops' ``D`` was tied on the
base and is not timed there.

==========================  ==========  ========  ========  ========
endpoints                   check       base      edited    routed
==========================  ==========  ========  ========  ========
``held``, ``hold_error``    setup, SS   --        +326.1    +309.2
``held``, ``hold_error``    hold, FF    --        +57.1     +63.7
``acknowledge_data[1]``     setup, SS   +576.9    +492.4    +475.6
``acknowledge_data[1]``     hold, FF    +27.4     +53.2     +58.2
``acknowledge_data[31]``    setup, SS   +548.6    +488.6    +481.5
``acknowledge_data[31]``    hold, FF    +33.6     +43.0     +47.3
34 last-error flops         setup, SS   +308.9    +383.7    +346.1
34 last-error flops         hold, FF    +38.3     +38.3     +38.3
==========================  ==========  ========  ========  ========

In shift mode every group has the same slack as in func after the edit,
because the new paths start at the bridge's fields, which are bound to
1.0 ns in every mode. The last-error flops fell from +6,821.1 ps of shift
setup on the base to +346.1 ps for that reason. Over the whole block the
ECO left setup at +39.7 ps (SS) and hold at +7.0 ps (FF) in func, as on
the base, and shift setup at +120.7 ps against +129.9 ps.

Nets and masks
--------------

55 nets changed pins: the 25 new nets of the patch gates, the 2 spare flop
outputs, 8 island low ties and 20 base nets (derived in the ECO guide,
"Nets rerouted"). The held routing kept the wiring of the other 90,343
nets, and its compare found exactly those 55 nets changed::

    Changed layers: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    Unchanged layers: V0 V7 M8 V8 M9 V9 Pad
    PASS: 55 nets differ, all of them listed

The new wires lie on M2 to M4 only. V4 to M7 changed because four of the
20 base nets ran there in the base (the failure select's repeater nets
``net6562`` up to M7, ``net5015`` to M6, ``net3357`` and the address copy
``net1994`` to M5), and taking up their old wires removes those shapes.
Every cell, fill cell and place is as in the base.

Early sign-off
--------------

``signoff run signoff/veena_ppe_metal_eco.toml --only
lock,design,equiv,rtl,frozen,structure,crossings,size -j 2`` on this layout::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 101 s
    PASS  structure    7 of 7 items passed, 117 s
    PASS  design       14 of 14 items passed, 125 s
    PASS  crossings    7 of 7 items passed, 311 s
    PASS  equiv        6 of 6 items passed, 366 s
    PASS  frozen       11 of 11 items passed, 375 s
    PASS  rtl          6 of 6 items passed, 501 s

The netlist is equal to the synthesized patched RTL and to the patched RTL,
and the frozen check found the base layers, clock tree, ports, pins and pin
order unchanged.

What was not run here
---------------------

The full sign-off of the level is run 31. A first attempt of the patch on
an earlier base with the router's full layer range (M2 to M7) changed
every metal layer for the same 55 nets; that layout was not kept.
