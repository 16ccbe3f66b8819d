Runs 28, 29, 32 and 33: the first layouts with spare cells
==========================================================

Run 28 built every part's layout with spare cells from the flow of commits
26d58a2 and fad0daa: ``make final NUM_CORES=8`` for the 1.0 GHz base,
``make PART=ddr4800 final NUM_CORES=6`` for the faster part, and ``make
eco`` for both I/O ECO revisions with their unchanged scripts (8 and 6
threads). Run 29 signed the base off with ``signoff run
signoff/veena_ppe.toml --record -j 4``, on the working tree of commit
6f83664 (flow and constraints as in fad0daa), and run 32 the faster part
with ``signoff run signoff/veena_ppe_ddr4800.toml --record -j 4`` on the
working tree of commit 1bb7b28.

Spare cells
-----------

``flow/spare_cells.tcl`` placed the same islands in both parts, since both
have the same die, rows and macros::

    Register unit flops: 299, box 3.1 97.5 48.1 120.3 um
    Spare cells: 81 islands, 891 cells, 93.3 um2

``make spare-report`` found all 81 spare flops on ``clk`` through five clock
buffers, on 57 distinct leaves and in chains 0 to 6 (16, 10, 9, 12, 9, 9 and
16 flops), none on ``hclk`` or behind a clock gate.

The first base run stopped in the clock tree stage, because repair had
shared chain 2's tail repeaters with the logic so that no cut between the
chain and ``scan_out[2]`` kept its inversions even
(``FLW-0863``). The scan reorder now gives such a port a buffer of its own.
The second run routed at 53.2% utilization (tie cells left out, as release
1.3 counted), over the 53% ceiling. Its global routing had met the setup
margin (+23.3 ps against 10 ps) and then resized 2,939 cells on met paths,
+0.4% of cell area. With the base's global-routing repair limited to cells
of failing paths (commit 26d58a2) it resized 2 cells, and the base routed at
53.0%. Running that repair on the faster part too was not tried, because
that part misses its margin at global routing and needs the full pass.

Against the released layouts
----------------------------

Timing is sign-off's, at SS for setup and FF for hold. Utilization now counts tie cells (0.10 points), which the
released figures left out (marked "no ties").

===========================  ===============  ============  =================  =================
figure                       base, run 16     base, run 29  DDR5-4800, run 22  DDR5-4800, run 32
===========================  ===============  ============  =================  =================
setup, func                  +48.7 ps         +48.2 ps      +30.3 ps           +35.1 ps
hold                         +6.4 ps          +6.3 ps       +6.5 ps            +6.2 ps
placed cells, sign-off       87,852           89,508        92,897             94,074
utilization                  52.6% (no ties)  53.09%        54.8% (no ties)    55.10%, no target
SLVT share                   2.0%             2.2%          24.3%              25.3%
hold buffers (clock report)  1,907            1,763         1,818              1,585
static IR drop               2.23%            2.23%         1.21%              1.21%
power                        128.4 mW         128.4 mW      154.5 mW           154.7 mW
port skew                    38.2 ps          36.7 ps       33.2 ps            37.5 ps
===========================  ===============  ============  =================  =================

The hold buffers of run 29 are scan links 233, input ports 1,303, macro
inputs 28 and other paths 199; the faster part's are 186, 1,084, 44 and
271. The base's routed hold round put 391 buffers in front of endpoints
below 7 ps after detailed routing, against 82 in release 1.3, where the
clock tree stage's repair had inserted 1,771 against 1,358 now.

The I/O ECO revisions, with their unchanged scripts on the new bases:

==============================  ======================  ======================
figure                          1.0 GHz ECO             DDR5-4800 ECO
==============================  ======================  ======================
setup after the ECO (flow)      +39.3 ps                +29.1 ps
hold after the ECO (flow)       +5.3 ps                 +7.1 ps
disturbed cells                 562, 0.628%             463, 0.492%
added, resized, moved           209, 346, 7             169, 290, 4
remap pins                      66 on the east edge     66 with the 1.0 GHz
                                                        ECO's shapes
utilization, ties counted       53.17%                  reported, no target
==============================  ======================  ======================

Equivalence with tied spare flops
---------------------------------

Before any sign-off run of the new base, ``signoff run signoff/veena_ppe.toml
--only equiv,rtl -j 4`` read whether the tied spare flops, which match no
register of the RTL, stop the proofs. They do not::

    PASS  equiv        6 of 6 items passed, 142 s
    PASS  rtl          6 of 6 items passed, 296 s
    SIGNOFF PARTIAL veena_ppe (not signed off): 2 passed

Sign-off of the base
--------------------

Run 29 took 5,570 s on 4 threads and peaked at 17.0 GiB, 2,982 s in (the
memory trace is from ``scripts/peak_memory.py --trace``)::

    PASS  lock  size  structure  design  equiv  rtl  crossings  placement
    PASS  macros  grid  routing  power  ir  drc  lvs  corners  parasitics
    PASS  slack  clocks  electrical  sdc  constrained  exceptions  bench
    PASS  coverage  mutants  gatesim  goals
    SIGNOFF PASS veena_ppe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Coverage was 99.65% of lines and 98.95% of branches, 90% of mutants were
killed in all and in control, and the deck found no violation (25,377
markers in the 12 rules that stock blocks break too, as before).

Sign-off of the faster part
---------------------------

Run 32 took 5,432 s on 4 threads beside run 29 and peaked at 17.8 GiB,
2,593 s in::

    SIGNOFF PASS veena_ppe_ddr4800: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup came out at +35.1 ps against +30.3 ps in run 22, hold at +6.2 ps, the
port registers within 37.5 ps of the mean against the 41.65 ps window,
coverage at 99.47% of lines and 98.74% of branches, and 90% and 85% of the
mutants killed. The deck found no violation.

Sign-off of the DDR5-4800 ECO revision
--------------------------------------

Run 33 (``signoff run signoff/veena_ppe_ddr4800_eco.toml --record -j 4``,
working tree of commit 6532bfb) signed off the faster part's ECO revision,
built by its unchanged script on the part of run 28::

    PASS  frozen       4 of 4 items passed, 702 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS veena_ppe_ddr4800_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +35.1 ps, hold +6.7 ps, IR 1.21%, 154.9 mW and the port registers
within 37.7 ps, against +30.3 ps, +7.0 ps, 1.21%, 154.6 mW and 33.3 ps in
run 26. Sign-off counted 169 added, 290 resized, 9 moved and no removed
cells, each within the 1,881 of its goal. The 1.0 GHz ECO revision was not
signed off on its new base in this work.

Open
----

The routed base is at 53.09% with tie cells counted, 0.09 points over the
ceiling, and the 1.0 GHz ECO revision at 53.17%, so their target checks
fail on utilization. The spare islands take 0.30 points and the clock
tree stage's setup repair inserted 1,007 buffers against 404 in release
1.3. Three attempts in a scratch build (3 to 6 threads) did not win the
area back, so none was kept:

=======================================================  ===================  ================
attempt                                                  design area          setup (flow)
=======================================================  ===================  ================
the base as built (run 28)                               16,465 um2           +39.9 ps
power recovery at global routing (``RECOVER_POWER``)     no cell changed      as built
clock tree stage's repair on failing paths only          16,534 um2           +57.4 ps
long wires buffered before that repair (as the faster    16,458 um2           +34.8 ps
part does, ``LONG_WIRE_MAX`` 100 um)
=======================================================  ===================  ================

With the long wires buffered the clock tree stage's repair inserted 344
buffers instead of 1,007, but the long-wire repair added 265 and the
routed hold round 406, so the area stayed within 7 um2.
