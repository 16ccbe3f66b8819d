Runs
====

``signoff.csv`` is written by ``signoff run CONFIGURATION --record`` for
each configuration and is not edited by hand.

One row per run that decided something. Figures are at the slow corner
(SS, 0.63 V, 100 C) in mode ``func``. Before the clock tree, clocks are
ideal. Figures that rest on the SRAMs' typical-only timing views are
estimates. Each run has a short record beside this file. Runs 18 onwards
are of the DDR5-4800 speed grade at 833 ps, built with ``make PART=ddr4800``
on 8 threads, and runs 24 to 26 of its ECO revision. Runs 28 onwards have
spare cells, runs 30, 31, 48 to 50 and 56 are of the metal ECO, and their utilization
counts tie cells. Runs 10 to 15 were read from the flow's own reports, and from sign-off's ``slack`` check
where marked; "n/r" marks a figure that was not read in that run, and
their utilization is the project's count, without taps.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
     - record
   * - 1
     - 29e0571
     - synthesis
     - -202.9
     - -323,846
     - n/a
     - n/a
     - n/a
     - 11,310
     - n/a
     - ``r01_first_synthesis.rst``
   * - 2
     - 29e0571
     - detailed placement
     - +65.6
     - 0
     - -9.9
     - 0.099 (placement)
     - n/a
     - 13,156
     - 49.1%
     - ``r02_first_placement.rst``
   * - 3
     - 94d31db
     - sign-off
     - +87.3
     - 0
     - -13.1
     - 0
     - 0
     - 14,098
     - 52.0%
     - ``r03_first_full_pass.rst``
   * - 4
     - b340e6a
     - sign-off (PASS)
     - +75.4
     - 0
     - +5.2
     - 0
     - 0
     - 14,137
     - 52.0%
     - ``r04_signed_off.rst``
   * - 5
     - 70f4b50
     - route (sign-off ``slack`` and ``electrical`` only)
     - +107.0
     - 0
     - +3.1
     - 0
     - 0 (router)
     - n/a
     - 52.0%
     - ``r05_macro_spacing_and_clocks.rst``
   * - 6
     - 5d31d3a
     - ECO on the base of run 4 (sign-off ``timing``, ``frozen`` and ``goals`` only)
     - +75.4
     - 0
     - +5.2
     - n/a
     - 0 on wires
     - n/a
     - 52.0%
     - ``r06_eco_first_pass.rst``
   * - 7
     - 2ff18f7
     - sign-off
     - +78.7
     - 0
     - +5.3
     - 0
     - 0
     - 14,100
     - 52.3% (with taps)
     - ``r07_base_closure.rst``
   * - 8
     - c4b78bc
     - sign-off of the ECO revision
     - +76.0
     - 0
     - +5.3
     - 0
     - 0
     - 14,103
     - 52.4% (with taps)
     - ``r08_eco_signed_off.rst``
   * - 9
     - 366df7d
     - release 1.0, both revisions with ``--release``
     - +78.7 (base), +76.0 (ECO)
     - 0
     - +5.3
     - 0
     - 0
     - 14,100 (base)
     - 52.3% (with taps)
     - ``r09_release.rst``
   * - 10
     - working tree before 8cf4e60
     - routed, flow report; sign-off slack and clocks
     - +37.2 (sign-off)
     - 0
     - +5.6 (sign-off)
     - n/r
     - n/r
     - n/r
     - 51.1%
     - ``r10_hold_recovery_attempts.rst``
   * - 11
     - working tree before 8cf4e60
     - routed, flow report
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - ``r10_hold_recovery_attempts.rst``
   * - 12
     - working tree before 8cf4e60
     - routed, flow report
     - +27.0 (flow)
     - n/r
     - +9.3 (flow)
     - n/r
     - 0
     - n/r
     - n/r
     - ``r10_hold_recovery_attempts.rst``
   * - 13
     - working tree before 8cf4e60
     - routed, flow report; sign-off slack
     - +34.9 (sign-off)
     - 0
     - +3.4 (sign-off)
     - n/r
     - 0
     - n/r
     - 50.9%
     - ``r10_hold_recovery_attempts.rst``
   * - 14
     - working tree before 8cf4e60
     - routed, flow report
     - +38.2 (flow)
     - n/r
     - +5.0 (flow)
     - 1 track, 0 edges short
     - 0
     - n/r
     - 52.6%
     - ``r10_hold_recovery_attempts.rst``
   * - 15
     - 8cf4e60 (same layout)
     - routed, flow report; sign-off slack
     - +48.7 (sign-off)
     - 0
     - +6.4 (sign-off)
     - 1 track, 0 edges short
     - 0
     - n/r
     - 52.6%
     - ``r10_hold_recovery_attempts.rst``
   * - 16
     - 8cf4e60
     - sign-off of both revisions with ``--record``
     - +48.7 (base), +48.6 (ECO)
     - 0
     - +6.4 (base), +6.5 (ECO)
     - 1 track, 0 edges short
     - 0
     - 13,763 (base), 13,788 (ECO)
     - 53.1% (with taps)
     - ``r11_recovery_signed_off.rst``
   * - 17
     - 123dc96
     - release 1.1, both revisions with ``--release``
     - +48.7 (base), +48.6 (ECO)
     - 0
     - +6.4 (base), +6.5 (ECO)
     - 1 track, 0 edges short
     - 0
     - 13,763 (base), 13,788 (ECO)
     - 53.1% (with taps)
     - ``r12_release_1_1.rst``
   * - 18
     - 6d99acc (DDR5-4800)
     - global routing, flow report
     - +32.0 placed, +27.8 routed globally
     - 0
     - n/r
     - 9 edges (M6 8, M4 1)
     - n/a
     - n/r
     - n/r
     - ``r14_ddr4800_closure.rst``
   * - 19
     - working tree of 6d99acc (DDR5-4800)
     - global routing, flow report
     - -4.9 after the tree, +22.1 routed globally
     - 0 at global routing
     - n/r
     - 13 edges (M6)
     - n/a
     - n/r
     - n/r
     - ``r14_ddr4800_closure.rst``
   * - 20
     - d2b8488 (DDR5-4800)
     - routed; sign-off slack, electrical, routing, grid, ir
     - +30.7 (sign-off)
     - 0
     - +5.8 (sign-off)
     - 8 edges (M6)
     - 0 router
     - n/r
     - 54.9%
     - ``r14_ddr4800_closure.rst``
   * - 21
     - 53be570 (DDR5-4800)
     - routed, flow report
     - +25.5 (flow)
     - 0
     - +7.0 (flow)
     - 12 edges (M6)
     - 0 router
     - n/r
     - 54.8%
     - ``r14_ddr4800_closure.rst``
   * - 22
     - 53be570 (DDR5-4800 layout of run 21), a29fdde records it
     - sign-off with ``--record``
     - +30.3
     - 0
     - +6.5
     - 12 edges (M6)
     - 0
     - 14,237
     - 55.2% (with taps)
     - ``r15_ddr4800_signed_off.rst``
   * - 23
     - a29fdde
     - release 1.2, the three configurations with ``--release``
     - +48.7 (base), +48.6 (ECO), +30.3 (DDR5-4800)
     - 0
     - +6.4 (base), +6.5 (ECO), +6.5 (DDR5-4800)
     - as in runs 16 and 21
     - 0
     - 13,763, 13,788, 14,237
     - 53.1%, 53.2%, 55.2% (with taps)
     - ``r16_release_1_2.rst``
   * - 24
     - working tree before 3618a4d (DDR5-4800 ECO, no routed hold round)
     - ECO routed
     - +25.4 (flow)
     - 0
     - +1.2 (flow, FF)
     - n/r
     - 0
     - n/r
     - n/r
     - ``r17_ddr4800_eco_closure.rst``
   * - 25
     - 3618a4d (DDR5-4800 ECO)
     - ECO routed
     - +25.4 (flow)
     - 0
     - +7.1 (flow, FF)
     - n/r
     - 0
     - n/r
     - n/r
     - ``r17_ddr4800_eco_closure.rst``
   * - 26
     - c782a81 (DDR5-4800 ECO layout of run 25)
     - sign-off with ``--record``
     - +30.3
     - 0
     - +7.0
     - n/r
     - 0
     - 14,262
     - 55.3% (with taps)
     - ``r18_ddr4800_eco_signed_off.rst``
   * - 27
     - 9237549
     - release 1.3, the four configurations with ``--release``
     - +48.7 (base), +48.6 (ECO), +30.3 (DDR5-4800), +30.3 (DDR5-4800 ECO)
     - 0
     - +6.4, +6.5, +6.5, +7.0
     - as in runs 16, 21 and 25
     - 0
     - 13,763, 13,788, 14,237, 14,262
     - 53.1%, 53.2%, 55.2%, 55.3% (with taps)
     - ``r19_release_1_3.rst``
   * - 28
     - fad0daa
     - routed, every part and I/O ECO (flow)
     - +39.9 (base), +29.3 (DDR5-4800)
     - 0
     - +7.0, +7.0
     - 3 edges, free tracks
     - 0
     - 13,880 (base)
     - 53.09% (base)
     - ``r20_spare_cells.rst``
   * - 29
     - 6f83664
     - sign-off of the base, ``--record``
     - +48.2
     - 0
     - +6.3
     - n/a
     - 0
     - 13,880
     - 53.09%
     - ``r20_spare_cells.rst``
   * - 30
     - 5ebbf53
     - metal ECO routed (flow)
     - +39.7
     - 0
     - +7.0
     - n/a
     - 0
     - 13,880
     - 53.09%
     - ``r22_metal_eco.rst``
   * - 32
     - 1bb7b28
     - sign-off of the DDR5-4800 part, ``--record``
     - +35.1
     - 0
     - +6.2
     - n/a
     - 0
     - 14,313
     - 55.10%
     - ``r20_spare_cells.rst``
   * - 33
     - 6532bfb
     - sign-off of the DDR5-4800 ECO revision, ``--record``
     - +35.1
     - 0
     - +6.7
     - n/a
     - 0
     - 14,334
     - reported
     - ``r20_spare_cells.rst``
   * - 31
     - 112fa7a
     - sign-off of the metal ECO, ``--record`` (second attempt)
     - +48.2
     - 0
     - +6.3
     - n/a
     - 0
     - 13,880
     - 53.09%
     - ``r23_metal_eco_signed_off.rst``
   * - 34
     - 0faba7d + tie sharing
     - routed base (flow), tie cells shared then split again
     - +33.7
     - 0
     - n/a
     - 4 tracks, none short
     - 0
     - 13,802
     - 52.84%
     - ``r24_utilization.rst``
   * - 35
     - 0faba7d + 21 um grid
     - routed base and I/O ECO (flow)
     - +40.8
     - 0
     - n/a
     - 2 tracks, none short
     - 0
     - 13,836
     - 52.95%
     - ``r24_utilization.rst``
   * - 36
     - 0faba7d + 22 um grid
     - routed base (flow)
     - -8.0
     - n/a
     - n/a
     - 6 tracks, none short
     - 0
     - 13,950
     - 53.32%
     - ``r24_utilization.rst``
   * - 37
     - run 35 + cluster size 32
     - routed base (flow)
     - +37.8
     - 0
     - n/a
     - 2 tracks, none short
     - 0
     - 13,888
     - 53.12%
     - ``r24_utilization.rst``
   * - 38
     - run 37 + cluster diameter 60
     - routed base (flow)
     - +41.8
     - 0
     - n/a
     - 1 track, none short
     - 0
     - 13,876
     - 53.08%
     - ``r24_utilization.rst``
   * - 39
     - 7bfd423
     - routed base, I/O ECO and metal ECO (flow); sign-off slack and electrical groups of the base: setup +52.9, hold +6.0
     - +41.9
     - 0
     - +6.0 (sign-off)
     - 2 tracks, none short
     - 0
     - 13,765
     - 52.72%
     - ``r24_utilization.rst``
   * - 40
     - c53c98f
     - release 1.4, the five configurations with ``--release``
     - +52.9 (base), +52.8 (ECO), +29.7 (DDR5-4800), +29.7 (DDR5-4800 ECO), +52.9 (metal ECO)
     - 0
     - +6.0, +6.4, +6.6, +6.6, +6.5
     - as in runs 39 (1.0 GHz parts)
     - 0
     - 13,766, 13,785, 14,230, 14,252, 13,766
     - 52.72%, 52.79%, 54.84%, 54.91%, 52.72%
     - ``r25_release_1_4.rst``
   * - 41
     - fad0daa
     - routed DDR5-4800 part (flow), ``make PART=ddr4800 final``, 4 threads: DEF ``0911026c``
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 25.3% SLVT
     - ``r26_ddr4800_layout_trace.rst``
   * - 42
     - 9237549
     - routed DDR5-4800 part of release 1.3 (flow), 4 threads: DEF ``e0b309c4`` as released
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 24.3% SLVT
     - ``r26_ddr4800_layout_trace.rst``
   * - 43
     - c53c98f
     - routed DDR5-4800 part (flow), built directly: ``0911026c``
     - +29.1
     - n/r
     - n/r
     - n/r
     - n/r
     - 17,113 (design area)
     - 25.3% SLVT
     - ``r26_ddr4800_layout_trace.rst``
   * - 44
     - c53c98f
     - routed DDR5-4800 part (flow), ``make ddr4800-final``: ``34e01af3``
     - +23.9
     - n/r
     - n/r
     - n/r
     - n/r
     - 17,031 (design area)
     - 19.4% SLVT
     - ``r26_ddr4800_layout_trace.rst``
   * - 45
     - 12a9b30 (working tree)
     - routed DDR5-4800 part and ECO revision (flow), nested make with the fix: ``0911026c``, ``04b0b1a6``
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - ``r26_ddr4800_layout_trace.rst``
   * - 46
     - 54d44d1
     - routed base and I/O ECO (flow), DEFs as released; sign-off ``slack`` of the base
     - +52.9 (sign-off), +41.9 (flow)
     - n/r
     - +6.0 (sign-off)
     - n/r
     - n/r
     - n/r
     - n/r
     - ``r27_metal_eco_timing_trace.rst``
   * - 47
     - 54d44d1, c53c98f
     - timing readings of the base and release 1.4's metal ECO
     - +41.9 / +52.9 (router's / OpenROAD's extraction); +23.3 / +52.9 (1.4 metal ECO)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - ``r27_metal_eco_timing_trace.rst``
   * - 48
     - 54d44d1 (working tree)
     - held routing attempts of the metal ECO
     - n/r
     - n/r
     - n/r
     - n/r
     - 0 after attempt 14
     - n/r
     - n/r
     - ``r28_metal_eco_six_masks.rst``
   * - 49
     - 20bf39a (working tree)
     - metal ECO routed (flow), own checks
     - +52.8
     - 0
     - +6.6
     - n/r
     - 0 new markers
     - as the base
     - as the base
     - ``r28_metal_eco_six_masks.rst``
   * - 50
     - 20bf39a (working tree)
     - sign-off of the metal ECO, ``--record``
     - +52.9
     - 0
     - +6.5
     - n/r
     - 0
     - as the base
     - as the base
     - ``r28_metal_eco_six_masks.rst``
   * - 51
     - 8df7887 (configurations)
     - sign-off of the DDR5-4800 part ``0911026c``
     - +35.1
     - 0
     - +6.2
     - n/r
     - 0
     - n/r
     - n/r
     - ``r26_ddr4800_layout_trace.rst``
   * - 52
     - 8df7887 (configurations)
     - sign-off of the DDR5-4800 ECO revision ``04b0b1a6``
     - +35.1
     - 0
     - +6.7
     - n/r
     - 0
     - n/r
     - n/r
     - ``r26_ddr4800_layout_trace.rst``
   * - 53
     - e12ce58 (fresh clone)
     - the five layouts rebuilt on a new machine, DEF checksums as ``flow/layout_checksums.txt``
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 52.72% (base)
     - ``r29_ir_limit_handoff_summaries.rst``
   * - 54
     - e12ce58 (fresh clone)
     - sign-off of the base at the 2.25% IR limit, ``--record``
     - +52.9
     - 0
     - +6.0
     - n/r
     - 0
     - 13,766
     - 53.09% (sign-off)
     - ``r29_ir_limit_handoff_summaries.rst``
   * - 55
     - e12ce58 (fresh clone)
     - sign-off of the ECO revision, ``--record``
     - +52.8
     - 0
     - +6.4
     - n/r
     - 0
     - 13,785
     - 53.16% (sign-off)
     - ``r29_ir_limit_handoff_summaries.rst``
   * - 56
     - 08b9955 (the same clone)
     - sign-off of the metal ECO, ``--record``
     - +52.9
     - 0
     - +6.5
     - n/r
     - 0
     - as the base
     - as the base
     - ``r29_ir_limit_handoff_summaries.rst``
   * - 57
     - 08b9955 (the same clone)
     - sign-off of the DDR5-4800 part ``0911026c``
     - +35.1
     - 0
     - +6.2
     - n/r
     - 0
     - n/r
     - 55.48% (sign-off)
     - ``r29_ir_limit_handoff_summaries.rst``
   * - 58
     - 08b9955 (the same clone)
     - sign-off of the base again, on the GDS that the final stage wrote again, ``--record``
     - +52.9
     - 0
     - +6.0
     - n/r
     - 0
     - 13,766
     - 53.09% (sign-off)
     - ``r29_ir_limit_handoff_summaries.rst``
   * - 59
     - 08b9955 (the same clone)
     - sign-off of the DDR5-4800 ECO revision ``04b0b1a6``
     - +35.1
     - 0
     - +6.7
     - n/r
     - 0
     - n/r
     - 55.54% (sign-off)
     - ``r29_ir_limit_handoff_summaries.rst``
   * - 60
     - 08b9955 (the same clone)
     - ``make views`` of the five parts, with clock reports and summaries
     - as the sign-off runs
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - ``r29_ir_limit_handoff_summaries.rst``
   * - 61
     - 08b9955 (fresh clone)
     - CI on 15 idle cores, empty ``HOME``
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - ``r29_ir_limit_handoff_summaries.rst``
   * - 62
     - 53ad257 (clone with a decode fault)
     - sign-off bench and register unit bench on a front end decoding ``addr[7:3] <= 11``: both pass
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - ``r30_unmapped_decode.rst``
   * - 63
     - 53ad257 and the new bench
     - register unit bench with the ``unmapped`` test: 7 of 7 runs pass on the RTL, 7 of 7 fail on the fault
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - ``r30_unmapped_decode.rst``
   * - 64
     - faff9fd (fresh clone)
     - CI on 15 idle cores, empty ``HOME``: 16 of 16 steps in 579 s
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - ``r30_unmapped_decode.rst``
   * - 65
     - abecfd1
     - sign-off lock, design, bench, coverage and mutants on the base with the unmapped-address sweeps: all pass, 93% and 90% mutants
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - ``r31_unmapped_bench.rst``
   * - 66
     - abecfd1 (clone with the decode fault)
     - sign-off bench on a front end decoding ``addr[7:3] <= 11``: ``ahb`` and ``reset_core`` fail, 14 of 16
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - ``r31_unmapped_bench.rst``
   * - 67
     - abecfd1
     - sign-off design and bench on the metal ECO, ECO revision and both DDR5-4800 parts: all pass
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - ``r31_unmapped_bench.rst``
   * - 68
     - 14e533c (fresh clone)
     - CI on 15 idle cores, empty ``HOME``: 16 of 16 steps in 606 s
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - ``r31_unmapped_bench.rst``
