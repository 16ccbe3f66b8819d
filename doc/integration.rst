Veena-PPE integration notes
===========================

Veena-PPE is handed off as a hardened block in two speed grades, each in
two revisions, all four built from the same RTL, and as a metal ECO of the
1.0 GHz base revision with one functional change. This page gives you, as
the owner of the top level, what you need to place, connect, time and power
the block. The port behaviour is specified in the interface specification
(Veena-PPE interface), and the floorplan in the floorplan document
(Veena-PPE floorplan and placement).

Revisions
---------

==========  ==================================================================  ===========================
revision    use it when                                                         built by
==========  ==================================================================  ===========================
base        the original top floorplan, with the translation block north of     ``make final``
            the engine and the controller's original port budgets
ECO         the revised top floorplan is approved, with the translation block   ``make eco``, a script on
            east of the engine and the controller's ECC status check on its     the part's routed database
            read return
==========  ==================================================================  ===========================

Each part fits either top floorplan through one of its revisions:

====================  =====================================  =========================================
part                  original top floorplan                 revised top floorplan
====================  =====================================  =========================================
1.0 GHz (DDR5-4000)   base revision, ``veena_ppe``           ECO revision, ``veena_ppe_eco``
1.2 GHz (DDR5-4800)   base revision, ``veena_ppe_ddr4800``   ECO revision, ``veena_ppe_ddr4800_eco``
====================  =====================================  =========================================

The ECO revision moves the 66 remap pins to the lower half of the east edge,
raises the read channel's input delay by the check's 100 ps to 45% of the
period plus 100 ps (550 ps at 1.0 GHz, 474.85 ps at 1.2 GHz) and the write
channel's output delay to 40% plus 100 ps (500 ps and 433.2 ps), and
repairs only the paths between those ports and their registers. The 1.2 GHz
figures are 57.0% and 52.0% of its period, so they also cover a controller
that scales its check with the clock and needs 55% and 50%. The remap pins
of both ECO revisions are at the same places, so one revised top floorplan
takes either part. Each ECO revision's clock tree, macros, logic and every
other pin are those of its part's base revision, which its sign-off
configuration holds with a frozen table. Against its base, the 1.0 GHz ECO
adds 209 cells, most of them hold padding that its repair gives endpoints
meeting hold by only a few picoseconds, resizes 184 (the moved outputs get
stronger port buffers) and moves 11, and the 1.2 GHz ECO adds 169,
resizes 290 and moves 9 (sign-off, runs 55 and 59).

Metal ECO with the last-error hold
----------------------------------

A fifth part, ``veena_ppe_metal_eco``, is the 1.0 GHz base revision with
the hold of the last error pair (``CONTROL`` bit 1 ``hold_error`` and
``LAST_ERROR`` bit 31 ``held``, see the interface's "Holding the last
error"). It fits the original top floorplan exactly as the base revision
does: the same outline, pins, port budgets, macros, clock tree, cells and
fill, and the same masks for M1 and from V4 up. Only the wiring of 55 nets
differs, on the masks V1, M2, V2, M3, V3 and M4. 27 spare cells of the base
now carry the logic, and the netlist gains the new connections. ``make
views-metal-eco`` writes its views with ``metal_masks_gds.txt`` (the masks
that differ from the base's GDS), ``metal_masks.txt`` (the changed nets)
and ``metal_spares.txt`` (the spare cells used).

The base revision, the 1.0 GHz ECO revision and both 1.2 GHz revisions do
not carry the hold. Their ``CONTROL`` bit 1 and ``LAST_ERROR`` bit 31 read
0 and ignore writes, so software finds the hold by writing ``CONTROL`` bit
1 and reading it back. The same patch on the other three parts is a later
change. Every part carries spare cells for such a change (78 islands of 11
cells on the 1.0 GHz parts and 81 on the faster ones, see the floorplan
document).

Speed grades
------------

The 1.0 GHz parts are the base and ECO revisions of the DDR5-4000 speed
grade. The 1.2 GHz parts serve a DDR5-4800 channel, with 1 KiB input
buffers on the 128x64 macro so that each lane holds 34 beats of credit.
Their ports, pin places and order, die, macro places and orientations, M7
straps and scan ports are those of the 1.0 GHz revision of the same kind,
so you can place either speed grade in either slot.

=====================  ============================  ===================================
figure                 1.0 GHz parts                 1.2 GHz parts
=====================  ============================  ===================================
channel                DDR5-4000                     DDR5-4800
``clk``                1.0 GHz (1.000 ns)            1.2 GHz (833 ps)
revisions              base and ECO                  base and ECO
top floorplan served   original or revised           original or revised
read latency bound     74 cycles = 74 ns             89 cycles = 74 ns
reads outstanding      up to 72                      up to 136
sign-off level         ``veena_ppe``,                ``veena_ppe_ddr4800``,
                       ``veena_ppe_eco``             ``veena_ppe_ddr4800_eco``
=====================  ============================  ===================================

The 1.2 GHz parts' port budgets are the 1.0 GHz shares of their 833 ps
period (read channel 374.85 ps, write outputs 333.2 ps, north ports
416.5 ps), and the ECO revision raises the read inputs to 474.85 ps and the
write outputs to 433.2 ps. Their reset minimums are stated in nanoseconds.
Both are given in the interface specification (Veena-PPE interface, "Clocks,
resets and test ports" and "Resets"). At 833 ps the ECO's read inputs keep
328.15 ps inside the block after 30 ps of uncertainty and its write outputs
369.8 ps. Their slack by mode and corner is given below with the other
parts' under "Timing, power and IR drop".

The specification's 3% per rail is shared between the block and your grid
down to the M7 straps. At the 1.0 GHz parts' current your share is 0.75%,
so the block's limit is 2.25%. In the same slot a 1.2 GHz part draws 1.20
times the 1.0 GHz part's current, which sets your share at 0.9% and the
block's limit at 2.1%. Sign-off holds each part to its limit. The 1.2 GHz
grid has denser M5 and M6 straps and M6 straps of its own over the reclaim
queue, and its M7 straps, which you connect to, are the base's. The table
gives each part's supply current and drop, from the summary in its hand-off
folder (run 60).

=================================  ==========  ==========  ==========  ==========  ==========
supply current and IR share        1.0 GHz     1.0 GHz     metal ECO   1.2 GHz     1.2 GHz
                                   base        ECO                     base        ECO
=================================  ==========  ==========  ==========  ==========  ==========
power, workload                    128.3 mW    128.4 mW    128.3 mW    154.7 mW    154.9 mW
supply current at 0.70 V           183 mA      183 mA      183 mA      221 mA      221 mA
block's static IR drop, VDD        2.23%       2.23%       2.23%       1.21%       1.21%
block's static IR drop, VSS        2.02%       2.02%       2.02%       1.20%       1.20%
block's IR drop limit per rail     2.25%       2.25%       2.25%       2.1%        2.1%
share left to your grid            0.75%       0.75%       0.75%       0.9%        0.9%
=================================  ==========  ==========  ==========  ==========  ==========

Outline, pins and layers
------------------------

The die is 254.88 by 127.44 um in both revisions, with the core inset by
2.16 um on every side. Release 1.0 had a 259.2 by 129.6 um die. Signals use M1 to M7. The abstract (``veena_ppe.lef``)
blocks M1 to M7 over the whole block, so route over it on M8 and M9 only.
North and south pins are on M5, east and west pins on M4, each centred on a
track.

======  =============================================  =================================================
edge    base revision                                  ECO revision
======  =============================================  =================================================
south   ``rd_*`` and ``wr_*`` in the controller's      unchanged
        order (interface, "Controller port order")
north   ``cmd_*`` and ``free_*`` in the west half,     ``cmd_*``, ``free_*``, ``clk``, ``rst_n`` and
        ``clk`` and ``rst_n`` at the middle,           ``cpl_*`` unchanged, the remap pins removed
        ``cpl_*`` then ``remap_*`` in the east half
east    ``scan_en``, ``test_mode``, ``scan_in*``,      scan pins unchanged, and ``remap_valid``,
        ``scan_out*`` in the upper half                ``remap_ready`` and ``remap_data[0]`` to ``[63]``
                                                       from north to south between 63.28 and 2.60 um
                                                       (interface, "ECO revision pin map")
west    ``hclk``, ``hreset_n``, ``ahb_*``              unchanged
======  =============================================  =================================================

Supplies
--------

VDD and VSS are the block's M7 straps, 0.288 um wide, one of each net every
10.8 um across the whole width of the block. Connect them from M8 with vias on
every strap. The SRAM macros take their supply from the block's own grid. The
static IR drop figures below count from the M7 straps, so the top's own drop
down to M7 adds to them, and the specification's 3% per rail is shared between
the two levels.

Clocks and port budgets
-----------------------

``clk`` (1.0 GHz) clocks the core and ``hclk`` (400 MHz) the AHB front end.
The two are asynchronous. Every port delay counts from the mean clock arrival
at the block's registers, so that the top sees the block's clock tree as if
its registers sat at the clock pin with that latency. Give the clock at the
block's ``clk`` pin the insertion delay below when you balance the top's tree.

=============================================  ======  ==============  ===============  =============  ==============
ports                                          clock   base, in (max)  base, out (max)  ECO, in (max)  ECO, out (max)
=============================================  ======  ==============  ===============  =============  ==============
``rd_*`` (read request and read return)        clk     450             450              550            450
``wr_*`` (write)                               clk     450             400              450            500
``cmd_*``, ``cpl_*``, ``remap_*``, ``free_*``  clk     500             500              500            500
``ahb_*``                                      hclk    1000            1000             1000           1000
``hreset_n``                                   hclk    500                              500
``scan_en``, ``test_mode``, ``scan_*[6:0]``    clk     500             500              500            500
``scan_in[7]``, ``scan_out[7]``                hclk    500             500              500            500
every port in shift mode                       either  2500            2500             2500           2500
=============================================  ======  ==============  ===============  =============  ==============

Delays are in picoseconds, and every minimum delay is 0. The constraints of
each mode, as the timer holds them on the routed block with the reference
register resolved, are ``veena_ppe_func.sdc`` and ``veena_ppe_shift.sdc`` in
each revision's hand-off folder.

Each part's hand-off folder holds the clock report of its own layout at
each corner (``veena_ppe_clock_slow.rpt``, ``_typical`` and ``_fast``) and
``veena_ppe_summary.txt``, which sets them beside sign-off's figures. The
reports time the routed layout on the extracted wires, one corner at a
time, and their mean arrival and furthest port register agree with
sign-off's. The skew is mostly the flops that capture the ``clk`` inputs,
which are clocked ahead of the mean on purpose, so that the inputs need
fewer hold buffers. The base revision's tree, from its summary (run 60):

=======  ======  ====================  =========  =========  ===============================
clock    corner  insertion delay (ps)  mean (ps)  skew (ps)  furthest port register from the
                                                             mean (ps)
=======  ======  ====================  =========  =========  ===============================
clk      SS      220.4 to 260.1        244.0      39.7       23.6
clk      TT      163.3 to 193.5        180.4      30.1       17.1
clk      FF      130.3 to 155.3        144.2      25.0       13.9
hclk     SS      52.0 to 53.9          52.9       1.9        1.0
hclk     TT      37.5 to 39.8          38.7       2.3        1.2
hclk     FF      29.4 to 32.0          30.8       2.6        1.4
=======  ======  ====================  =========  =========  ===============================

The ECO revision and the metal ECO keep the base's tree, and the 1.2 GHz
parts have their own. The mean ``clk`` arrival of each part, which is the
latency to give its ``clk`` pin, and its furthest port register against
sign-off's limit of 5% of the period:

==========================  ========  ========  ========  ===========================
part                        SS (ps)   TT (ps)   FF (ps)   furthest port register, SS
==========================  ========  ========  ========  ===========================
1.0 GHz base                244.1     180.4     144.2     23.6 of 50.0 ps
1.0 GHz ECO                 244.2     180.4     144.2     23.8 of 50.0 ps
metal ECO                   244.1     180.4     144.2     23.6 of 50.0 ps
1.2 GHz base                252.7     185.8     147.6     37.5 of 41.6 ps
1.2 GHz ECO                 253.0     186.0     147.7     37.7 of 41.6 ps
==========================  ========  ========  ========  ===========================

Timing, power and IR drop
-------------------------

Worst slack in each mode and corner, from sign-off on extracted wires with
5% OCV, 30 ps of setup and 8 ps of hold uncertainty, as each part's summary
gives it (run 60, from sign-off runs 55 to 59). Slacks are in picoseconds.

=====  ======  ===============  ===============  ===============  ===============  ===============
mode   corner  1.0 GHz base     1.0 GHz ECO      metal ECO        1.2 GHz base     1.2 GHz ECO
               setup / hold     setup / hold     setup / hold     setup / hold     setup / hold
=====  ======  ===============  ===============  ===============  ===============  ===============
func   SS      +52.9 / +22.4    +52.8 / +21.8    +52.9 / +22.4    +35.1 / +7.8     +35.1 / +8.2
func   TT      +223.6 / +12.4   +181.9 / +12.4   +224.6 / +12.4   +137.4 / +9.8    +136.7 / +10.3
func   FF      +282.3 / +6.0    +236.5 / +6.4    +283.2 / +6.5    +170.4 / +6.2    +169.6 / +6.7
shift  SS      +160.2 / +22.4   +160.2 / +21.8   +86.5 / +22.4    +198.8 / +7.8    +198.8 / +8.2
shift  TT      +412.2 / +12.4   +412.2 / +12.4   +367.4 / +12.4   +431.7 / +9.8    +431.7 / +10.3
shift  FF      +554.2 / +6.0    +554.2 / +6.4    +522.1 / +6.5    +558.6 / +6.2    +558.6 / +6.7
=====  ======  ===============  ===============  ===============  ===============  ===============

================================  ==========  ==========  ==========  ==========  ==========
figure                            1.0 GHz     1.0 GHz     metal ECO   1.2 GHz     1.2 GHz
                                  base        ECO                     base        ECO
================================  ==========  ==========  ==========  ==========  ==========
power, workload                   128.3 mW    128.4 mW    128.3 mW    154.7 mW    154.9 mW
of which the SRAM macros          84.0 mW     84.0 mW     84.0 mW     100.2 mW    100.2 mW
leakage                           1.41 mW     1.41 mW     1.41 mW     1.59 mW     1.59 mW
static IR drop, worst rail        2.23%       2.23%       2.23%       1.21%       1.21%
================================  ==========  ==========  ==========  ==========  ==========

The SRAM macros have typical-only timing views, so paths through them, the
block's power and its IR drop are estimates. Power is for the testbench's
sustained workload at the part's clock, at the typical corner.

Resets
------

``rst_n`` resets the core and ``hreset_n`` the AHB front end. Each may be
asserted alone, and each is synchronized inside the block.

=========  ===============================================================
reset      minimum length
=========  ===============================================================
rst_n      16 ``clk`` cycles and 4 ``hclk`` cycles, with both clocks running
hreset_n   8 ``hclk`` cycles and 16 ``clk`` cycles, with both clocks running
both       the longer of the two
=========  ===============================================================

While ``rst_n`` is low the controller must discard every read that the engine
has outstanding.

Exceptions and conditions
-------------------------

* The engine issues one-beat reads, at most one a cycle, and keeps up to 72
  outstanding. It sustains one page per 160 cycles only while the controller
  presents every read's beat within 74 cycles of taking its request and
  serves 32-byte reads at full rate (design review C1 and C8). At 64 to 112
  cycles of latency the worst return order gives about 162 cycles a page.
* A core reset whose ports clear between a page's last accepted write and
  its remap leaves that page with no remap. The translation block must end
  its stall of the page on an engine reset (design review C2).

Rebuilding the views
--------------------

``make views`` builds the views of the five parts into
``build/flow/handoff/base``, ``eco`` and ``veena_ppe_metal_eco``, and
``build/ddr4800/flow/handoff/ddr4800`` and ``ddr4800_eco``. Each ECO folder
also holds the ECO script and its part's settings (``eco/``). Each Liberty
view is written in a session that loads its corner alone, so that no view
takes another corner's delays. The summary needs the sign-off run of the
same layout in ``build/signoff``, and ``make views`` fails if that run
judged another DEF or GDS.

==============================  ==================================================
file                            contents
==============================  ==================================================
``veena_ppe.gds``               layout, with the cells and the SRAM abstracts
``veena_ppe.lef``               abstract: outline, pins and blocked layers
``veena_ppe.v``                 routed netlist
``veena_ppe_slow.lib``          timing model at SS, 0.63 V, 100 C
``veena_ppe_typical.lib``       timing model at TT
``veena_ppe_fast.lib``          timing model at FF
``veena_ppe_CORNER.spef``       extracted parasitics (one set of RC rules serves every corner)
``veena_ppe_func.sdc``          functional constraints on the routed block
``veena_ppe_shift.sdc``         scan shift constraints on the routed block
``veena_ppe_clock_CORNER.rpt``  clock report of the layout at each corner
``veena_ppe_summary.txt``       clock tree, slack by mode and corner, power and
                                IR drop of each rail, with sign-off's figures
==============================  ==================================================
