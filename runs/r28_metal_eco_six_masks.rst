Runs 48 to 50: the metal ECO on six masks
=========================================

Release 1.4's metal ECO took up the whole wiring of the 19 base nets whose
pins changed, and four of them ran on M5 to M7, so twelve masks changed.
Runs 48 to 50 made the same fix on the same base (``de29a5f0``, run 46)
with every old wire kept, cut at the pins that a net loses and joined by
a branch to each pin that it gains. All runs used 4 threads, in the
working tree of commit 54d44d1 with the changes that commits cf6290a,
33c7d57 and 20bf39a then made.

Routing attempts (run 48)
-------------------------

Each attempt ran the held routing alone (``make held-route`` with the
metal ECO's inputs, about 6 minutes) on the patched DEF of the mapper's
edits, which were the same throughout: 27 spare cells in 9 islands, 235
pin changes on 55 nets, the 68 select pins moved as 49.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - attempt
     - what it showed
     - change for the next
   * - 1
     - Cutting only the V1 via left two spare flops' tie nets with 630 nm2 of M3 (minimum area 666 nm2).
     - Trim behind a cut what falls under the minimum area, up to the next via.
   * - 2
     - A spare flop's output gained three pins and had two segments, one terminal each.
     - Pins whose nearest segment is the same share one branch net.
   * - 3
     - No access point for five moved select pins, shut in by the old nets' access segments.
     - Remove the pin-access segment with the via, as the plan's cut does.
   * - 4
     - One pin still shut in: the access segment's RECT patch touched only the via's pad, not its centre.
     - Start each trim from the removed via's pad.
   * - 5
     - 177 violations, 173 of them between branches and their own nets at the terminals. Four were real: the new load select against net3357 at _113298_/A3, whose way up was shut by a dead end of _037020_.
     - Leave the branch violations to the router's checker on the spliced layout, around the changed nets, before and after. Clear the dead end at that pin (eco/metal_clear.txt).
   * - 6, 7
     - The checker's box was given in microns, and the clear ran before the second cut that made the M3 a dead end.
     - Give the box in DEF units, and clear after every cut of the net is made.
   * - 8
     - The checker found one new marker, V3 cut spacing where a branch's via landed beside its net's via at a segment's end.
     - Terminals keep 72 nm from each end of their segment, and the ends are held as fixed wire.
   * - 9
     - No segment of _037364_ was long enough for the margin.
     - Fall back to the whole segment.
   * - 10, 11
     - Two violations of a branch's net against a cell where the terminal split the wire, then one new marker, an M4 line end of _000643_'s branch against a VDD shape.
     - Count cells like held wires there. The new marker is real.
   * - 12, 13
     - A preference for terminals of four tracks or more chose the same 72 nm terminal, the only one near.
     - Restrict _000643_'s terminals to M2 (eco/metal_terminals.txt).
   * - 14
     - No violation outside the branches, no new marker, 55 nets changed.
     - Kept.

One full run after attempt 14 was stopped in its extraction, when the
extraction without the platform's RC settings was found to read vias at
0.56 ohm (runs/r27).

The metal ECO (run 49)
----------------------

``make metal-eco NUM_CORES=4`` took 12.5 minutes. The routed DEF has MD5
``c8848062``, and the netlist is release 1.4's (``ddd71f9e``), since the
cells and their connections are the same.

======================================================  =========================================
item                                                    run 49
======================================================  =========================================
nets rerouted (goal 55)                                 55
new nets routed whole on M2 to M4                       25
nets cut only: 9 island ties, 2 failure select copies   11
nets with branches only: 14 base nets, 2 spare outputs  16
nets cut and with branches                              3
branch nets                                             22, to 30 gained pins
router's checker around the changed nets                213 markers before, 1 after, 0 new
connectivity of the 55 nets                             pass, 837.1 um of wire
stubs that stay                                         17, 29.29 um, 26 vias
stub capacitance and switching power                    5.04 fF, 0.12 uW
changed masks in the GDS                                V1 M2 V2 M3 V3 M4
unchanged masks                                         M1, V4 and every layer above, base layers
======================================================  =========================================

The stubs lie 3.51 um on M2, 13.30 um on M3, 11.32 um on M4 and 1.16 um on
M5, the last behind V4 vias that stay. The power assumes 0.1 toggles per
cycle at 0.7 V and 1.0 GHz, wire capacitance only; the failure select's
copies toggle only on failed completions.

The GDS mask diff, layer by layer::

    V2         25/0   differs         209  0.0677
    M3         30/0   differs         222  4.3508
    V3         35/0   differs         271  0.1171
    M4         40/0   differs         123  6.6057
    V4         45/0   same              0  0.0000
    M5         50/0   same              0  0.0000
    Changed masks: M2 V1 V2 M3 V3 M4
    Unchanged masks: well fin Gate GCut Active Nselect Pselect LIG LISD V0 M1 V4 M5 V5 M6 V6 M7 SDT SLVT LVT BOUNDARY

Timing of the new paths
-----------------------

Worst slack in ps of each group of patched endpoints, from the ECO's own
timing on OpenROAD's extraction: on the base before the edit, after the
edit with estimates for the changed nets, after routing, and release
1.4's layout (run 40's DEF, rebuilt in run 47) read the same way.

=============================  ==========  =======  ======  =======  ==========
endpoints                      check       base     edited  routed   run 40
=============================  ==========  =======  ======  =======  ==========
``held``, ``hold_error``       setup, SS   --       +293.8  +278.9   +273.1
``held``, ``hold_error``       hold, FF    --       +47.4   +49.1    +48.9
``acknowledge_data[1]``        setup, SS   +538.5   +470.3  +468.7   +465.7
``acknowledge_data[1]``        hold, FF    +26.5    +42.8   +45.0    +43.4
``acknowledge_data[31]``       setup, SS   +517.3   +451.7  +453.1   +453.0
``acknowledge_data[31]``       hold, FF    +34.3    +43.9   +43.4    +43.3
34 last-error flops            setup, SS   +371.7   +89.6   +85.9    +77.1
34 last-error flops            hold, FF    +31.0    +31.0   +30.9    +30.9
=============================  ==========  =======  ======  =======  ==========

Shift mode gives the same slack after the edit, since the new paths start
at the bridge's fields, bound to 1.0 ns in every mode. The whole block
reads setup +52.8 ps (SS) and hold +6.6 ps (FF) in func after routing, as
on the base, and shift setup +85.9 ps. No spare buffer was needed for
hold.

Own checks (run 49)
-------------------

``make -k -j3 metal-eco-own-checks`` with the self-tests, beside the
sign-off run of run 50:

=========================================  ==============================================
check                                      result
=========================================  ==============================================
scan shift on the routed netlist           pass, 8 chains
reset X check, RTL and netlist             pass, 4 seeds each
``reset_both`` from random start states    pass, 12 seeds on the patched RTL and 12 on
                                           the routed netlist
target check against the base              pass; its self-test passes every case
spare report                               pass, both spare flops on ``clk``; its
                                           self-test passes
GDS mask diff                              pass, V1 M2 V2 M3 V3 M4 changed
mask diff self-test (one M5 shape moved)   the diff fails as it must
connectivity of the 55 nets                pass
connectivity self-test                     3 of 3 cases (a via between wiring layers
                                           removed, a pin's V1 via removed, a pin cut
                                           off as the ECO cuts)
checksum self-test                         5 of 5 cases, one with a base cell moved
                                           by one site
clock report                               written at the three corners
=========================================  ==============================================

The checks ran from 00:56:54 to 01:46:52 (50 min), the random-start
netlist runs being the longest. The whole target exited 0.

The metal ECO stops on a changed base before its first edit. In a clone
of commit 5ea8994 with a routed base of release 1.4's files, one cell of
the base DEF (``_081267_``) was moved by one site and ``make metal-eco``
run::

    Checksum of .../base/6_final.def (base part, base revision) against flow/layout_checksums.txt
      expected de29a5f0d63d3e50dfee6c96d8bd828d (release 1.4, commit c53c98f)
      found    1ff962fba21ad703cf840b2173876f20
    layout checksum: FAIL, the base part's base revision differs from its released layout
    make: *** [tools/metal_eco.mk:43: .../stamps/metal_eco.done] Error 2

The mapper did not start. The DEF was then put back.

Sign-off (run 50)
-----------------

``signoff run signoff/veena_ppe_metal_eco.toml --record -j 4`` ran from
00:56:52 to 02:06:40 (70 minutes) beside the own checks::

    PASS  frozen       17 of 17 items passed, 565 s
    PASS  equiv        6 of 6 items passed, 816 s
    PASS  rtl          6 of 6 items passed, 1042 s
    PASS  routing      5 of 5 items passed, 1802 s
    PASS  drc          3 of 3 items passed, 3716 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS veena_ppe_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

======================================  ==========  ==========  ==========
figure                                  run 40      run 50      flow, run 49
======================================  ==========  ==========  ==========
setup, func SS (ps)                     +52.9       +52.9       +52.8
hold, func FF (ps)                      +6.5        +6.5        +6.6
setup, shift SS (ps)                    n/r         +86.5       +85.9
cells added, removed, resized, moved    0           0           0
nets rerouted (goal 55)                 55          55          55
router violations                       0           0           0
static IR drop                          2.23%       2.23%
port registers about the mean clock     23.6 ps     23.6 ps
mutants killed, all and control         90%, 90%    90%, 90%
======================================  ==========  ==========  ==========

The frozen check held the base's layers, clock tree, ports, pins, pin order
and outline, and the layers V4, M5, V5, M6, V6, M7, V7, M8, V8, M9 and V9.
The flow's own timing of the routed ECO now lies within 0.6 ps of sign-off
in both modes. ``runs/signoff.csv`` holds the row that ``--record`` wrote.

Not run
-------

- The project's own equivalence job (``make equivalence`` with the
  patched RTL, its synthesis and the routed netlist) did not prove the
  routed metal ECO netlist. With the job of the synthesized netlists it
  ended INCONCLUSIVE after 6 minutes, with the spare flops and 30 further
  registers without partner. With ``rst_n`` and ``hreset_n`` as resets
  and ``test_mode`` held it ended INCONCLUSIVE when its 3,600 s budget ran
  out (42 minutes). Sign-off's ``equiv`` and ``rtl`` prove the netlist
  (run 50).
- The release run of these layouts (release 1.5).
