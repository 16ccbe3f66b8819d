Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it by reading and arithmetic, and ran no flow. A second reading of the
plan added cases S1 to S3, a review of the changes made during the first implementation added C1 to C4, and a review of the one-beat read pacing, given the interface and the change, added C5 to C9. The DDR5-4800 speed grade was reviewed once before its design work, against the requirements, the rest of the plan and the released figures, which added D1 to D6, and its ECO revision likewise, which added E1 to E4. Each row gives the failing case, its severity, the
fix or the reason for none, and the test or run that covers it. A cover
marked *open* has not passed yet, and the test plan (Veena-PPE verification)
lists its state. Figures of the speed grade's runs that have not been made yet
will come from that grade's run record, and no row gives one before it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With every port registered, a registered ``wr_ready`` makes the output register either present a write twice or drop valid every other cycle (256 cycles a page). The same holds for ``rd_req_``, ``cpl_`` and ``remap_``.
     - high
     - Each ready input drives its own output register's load enable in the same cycle. The rest of the engine sees a registered copy, with a skid register where needed.
     - bench check that no write is presented twice, in every run. ``test=backpressure`` (ready toggling every cycle). ``test=workload`` at one write a cycle. Placed timing of the ready inputs.
   * - R2
     - Retiring a page when issued writes equal accepted writes lets the remap leave while write 128 still sits in a packing buffer behind a low ``wr_ready``.
     - high
     - A clean page retires at exactly 128 accepted writes. A failed page retires once every chunk has ended and no write of it is pending. The tracker's pipeline model includes the packing buffer.
     - tracker pipeline model (``make model``). Bench check that every remap follows 128 accepted writes of its page. ``test=backpressure`` with ``wr_ready`` held low near page ends.
   * - R3
     - A lane that takes a chunk only when idle pays about 72 cycles of request and fill latency on every chunk, so four lanes give a page per 200 to 232 cycles.
     - high
     - Two chunk descriptors per lane. The next chunk is dispatched once the fetch unit has issued the last read of the current one.
     - ``test=workload`` (``FIGURE cycles_per_page``) at 64 cycles of memory latency. Reference model cycles per chunk against the RTL.
   * - R4
     - A 32-byte beat takes four cycles to enter a 64-bit input buffer, so long bursts for one lane block the other lanes' beats.
     - high
     - Requests of one or two beats in lane rotation, staging per lane (four beats as built, since three left the workload at 162 cycles a page), ``rd_rsp_ready`` registered and high while every lane has room.
     - ``test=workload`` with random return order. ``test=order`` with the worst order allowed. ``test=backpressure``.
   * - R5
     - Unaligned far matches and joins of far matches need up to four history words in a cycle, so short tokens with far matches run at about 4.9 bytes a cycle.
     - high
     - One history read a cycle, the last word kept, one extra read for an unaligned start unless the port was idle, no two history sources joined in a cycle, and the workload mix fixed from the model before tuning.
     - ``test=directed`` (alternating far distances at every alignment). Lane assertion that no history word is read before it is written in the chunk. Model cycles against the RTL.
   * - R6
     - The remap bound was measured from the later of the page's last write and the previous remap. With pages finishing out of order, a remap left 120 cycles after its page's last write.
     - high
     - The write unit holds a clean page's final write until the page is the oldest without a remap and no earlier remap waits. The remap then follows that write within 4 cycles.
     - bench check on every page of every run: ``remap_valid`` within 4 cycles of the page's last accepted write. ``test=order`` with lanes finishing pages out of order.
   * - R7
     - One reserved free-frame entry cannot take back the frames of eight failed pages while the manager keeps the cache at 255.
     - high
     - ``free_ready`` is high only while occupancy plus the frames held by pages in flight is under 256.
     - ``test=frames`` (cache kept full, eight failing commands in flight, counts read over AHB).
   * - R8
     - An AHB front end released two ``hclk`` edges after ``hreset_n`` answers a transfer in the first cycle after reset without effect. AHB-Lite also needs HREADYOUT high in reset.
     - high
     - The front end is reset by ``hreset_n`` directly, holds ``ahb_readyout`` high in reset and takes a transfer in the first cycle after it. Each domain sees the other's reset through a synchronizer.
     - ``test=reset_ahb`` and ``test=reset_core`` (access in the first cycle after each reset).
   * - R9
     - Flops behind a clock gate whose enable is low or unknown in reset never see their synchronous reset, so ``wr_valid`` can be unknown after reset.
     - medium
     - Every gate's enable includes its domain's reset, and each reset's minimum length covers the gate latch and the synchronizer.
     - four-state reset check (``make reset-xcheck``) on the RTL and the synthesized netlist, four seeds each. Reset from a random start state in ``test=reset_both``, and sign-off's gate simulation from three random starts and from all ones.
   * - R10
     - The first outline was sized for 52% before scan, hold buffers and repair growth, so the routed block would land at 59 to 66%.
     - high
     - Utilization is measured on the routed layout. The core starts at about 210 by 105 um and is set from the first full pass. Macro clocks arrive slightly early to save hold buffers.
     - runs 1 to 4 (runs/). The routed block is at 52.0% on a 259.2 by 129.6 um die, with 5,300 hold buffers.
   * - R11
     - The 42 um free-frame cache does not fit the north band, and lane macros turned toward the logic are 61.6 um wide against a 45 um column.
     - medium
     - History RAM at R0 and input buffer at MY back to back in each lane column. Free-frame cache at MY in the west column, pins toward the tracker.
     - floorplan script and the floorplan check in CI (orientations, keep-outs). First placement picture.
   * - S1
     - After a core reset alone, old read returns for lane 0 arrive first and are taken as the next raw chunk's data, since the tag is only the lane number.
     - high
     - The controller discards the engine's outstanding reads while ``rst_n`` is low (Veena-PPE interface, "The controller's side of the read channel"), and the minimum reset length allows for it.
     - ``test=reset_core`` with a memory model that keeps running through the reset and drops the engine's reads while ``rst_n`` is low.
   * - S2
     - An asynchronous reset assertion reaching synchronous-reset flops at different times can clear some ``wr_addr`` bits while ``wr_valid`` stays high, and forcing ready outputs low at once needs logic after the output flops.
     - high
     - ``rst_n`` is synchronized at assertion and release and distributed as a registered, timed signal. Port flops clear one cycle before the logic behind them.
     - ``test=reset_core`` and ``test=reset_both`` with the reset swept over a transfer. Timing of the reset distribution in every mode.
   * - S3
     - Three beats of staging cannot keep the read channel moving when the controller returns all of one lane's requests first.
     - high
     - The return order is bounded in the interface: a request is never overtaken by more than two later ones. Reads are one beat, so any three of one lane fit in the staging, and a lane is granted at most one request in four cycles.
     - ``test=order`` with the worst order the bound allows at the interface's latency bound.
   * - C1
     - With staging raised to four beats, the order L0a L0b L0c L1a L2a L3a is still within the bound and hands lane 0 six beats in six cycles. Repeated, it holds the read channel at about two thirds of its rate.
     - medium
     - Reads are one beat with two more credits a lane, and a lane is granted one request in four cycles at most (three pacing changes were measured, Veena-PPE fetch and write units, "Decisions"). The interface bounds the read latency at 74 cycles, since at 64 to 112 cycles the credit loop of raw chunks, not the order, limits the rate.
     - ``test=order`` at the bound. At 64 to 112 cycles (``+order_spread=48``) the worst order still gives 162.2 cycles per page, so the rate is not met beyond the bound (*open* for that latency).
   * - C2
     - A core reset whose ports clear between a page's 128th accepted write and its remap leaves the page with no remap, while the translation block stalls host access to it.
     - medium
     - The interface states the exception, and the translation block must end its stall on an engine reset.
     - ``test=reset_core``: reset in mid-traffic, and a sweep that clears the ports 0 to 7 cycles after a page's last write and checks the outcome of each case.
   * - C3
     - A registered ``free_ready`` that counts only occupancy and held frames lets one or more pushes through after the cache reaches 256.
     - high
     - ``free_ready`` also counts pushes not yet in the cache, the current one included (tracker pipeline model, counterexample P1).
     - ``test=frames`` (cache filled to 256 frames with eight failing pages in flight, and a check in every run that the engine never holds more than 256 frames).
   * - C4
     - If ``rst_n`` falls inside the first edge's setup window, the ports clear at the fifth edge, not the fourth.
     - low
     - The interface now says the fifth edge.
     - ``test=reset_core`` sweeps the reset's start over a transfer.
   * - C5
     - The first latency derivation counted 8 cycles inside the engine and 32 beats a chunk. The credit loop measures latency plus 10 cycles, and an unaligned raw chunk takes 33 beats, so 80 cycles of latency leave raw pages at 160.5 to 165.2 cycles a chunk.
     - medium
     - The interface bound is 74 cycles, derived from 33 beats and the engine's own 10 to 12 cycles. Raw pages in request order at a fixed latency give 158.4 cycles a page at 74, 159.5 at 75 and 160.7 at 76.
     - ``test=raw`` sustained phase on raw pages at the bound.
   * - C6
     - With fewer than four lanes fetching, one lane can be granted consecutive requests, which the controller may return in a run without overtaking anything. The lane's staging fills and the shared ``rd_rsp_ready`` holds the other lanes' beats (a lane alone with 18 requests: ready low three cycles in four for about 55 cycles).
     - medium
     - A lane is granted at most one request in four cycles, its drain rate (a two-bit counter a lane).
     - ``test=raw`` sustained phase. Fetch unit bench at 4, 3 and 6 lanes.
   * - C7
     - In the worst order the ready rule counts an arriving beat before it drains (8 staged words and a beat arriving), so ``rd_rsp_ready`` falls for one cycle in up to ten.
     - low
     - None. The channel still carries 0.9 beats a cycle, above the 0.83 that raw pages need. The documents state the loss.
     - ``test=order`` at the bound.
   * - C8
     - One-beat reads need up to 72 reads outstanding and a controller that serves 32-byte reads at full rate. A controller that tracks fewer reads, or spends a 64-byte burst on each read, cuts the bandwidth for raw pages by up to half.
     - medium
     - The interface states both needs. They stand for the controller's owner to confirm.
     - Integration notes. Not testable in this block.
   * - C9
     - The review records, the test plan and the README still gave the old 172.8 and the old cause after the change.
     - low
     - Updated with the new figures.
     - This table and the test plan.
   * - D1
     - DRAM read timing is fixed in ns (CAS 16.0 ns at DDR5-4000, 16.7 ns at DDR5-4800). A controller that just meets the 1.0 GHz bound of 74 ns takes about 78 to 82 cycles at 1.2 GHz, against the 74 that the interface then gave. 18 credits (576 bytes) over a loop of 90 to 94 cycles give 6.1 to 6.4 bytes a cycle against the 6.6 of an unaligned raw chunk, so raw pages take 165 to 172 cycles.
     - high
     - The 1.2 GHz part keeps the rate up to 74 ns (89 cycles at 833 ps) with 1 KiB input buffers on the 128x64 macro, 34 credits a lane, set by ``INPUT_WORDS`` through ``PPE_INPUT_BUFFER_1K``. The 1.0 GHz parts keep the 64x64 macro and their netlist. The interface states the bound in cycles and ns and the reads outstanding at it (136).
     - ``test=raw`` and ``test=order`` at ``+order_latency=89`` in the 1.2 GHz part's design description, with goals of at most 160 cycles a page: 144.2 cycles a page on raw pages and 156.9 in the worst order at 89 cycles (74.1 ns), run 22. The reference model's credit-loop figure at 89 cycles (``ppe_lane_cycles.py --speed-grades``, self-test ``test_speed_grades_hold_the_rate_at_89_cycles``): 34 credits carry a loop of 164 cycles, a latency bound of 152, and the model gives 137.0 cycles a page on raw pages and 144.4 in the worst order at 89 cycles, against 172.6 and 149.1 with 64 words.
   * - D2
     - The testbench counts latency in cycles (64 plus up to 16, bound 74). Run unchanged at 833 ps it models a memory of 53 to 67 ns, so the 160-cycle goal passes whatever the controller does.
     - high
     - The 1.2 GHz part's raw-page and worst-order runs take ``+order_latency=89``, and its locked goals hold ``bench_raw_cycles_per_page`` and ``bench_order_cycles_per_page`` as well as the workload to 160. The workload figure is called a cycle-level figure.
     - sign-off ``bench`` and ``goals`` of ``veena_ppe_ddr4800``, and the speed grade's run record, which gives each run's latency in cycles and ns (run 22: workload 152.7 at 64 to 80 cycles, 53.3 to 66.6 ns).
   * - D3
     - The bench's core reset of 16.0 ns is 19.2 cycles at 833 ps, so a design that needs 17 to 19 cycles to clear passes. Its sweeps step 1.0 ns, which skips about one ``clk`` cycle in six.
     - medium
     - The 1.2 GHz part's reset minimums are stated in ns (``rst_n`` 16 ns and 4 ``hclk`` cycles, ``hreset_n`` 8 ``hclk`` cycles and 16 ns), so the locked bench tests them exactly. The reset sweep bench sweeps each reset over every ``clk`` cycle of a bridge transfer and of a page's end at 833 ps.
     - the locked bench's reset runs at the stated minimums in sign-off ``bench`` of ``veena_ppe_ddr4800``, and the reset sweep bench at 833 ps (420 cases pass, run 22).
   * - D4
     - If the revised top floorplan is approved, no 1.2 GHz part fits it. Read inputs need 55% of the period (458.15 ps) against 374.85 ps, write outputs 50% (416.5 ps) against 333.2 ps, and the remap pins must be on the east edge.
     - medium
     - The 1.2 GHz part served the base revision's top floorplan only in release 1.2. Release 1.3 adds its ECO revision, the ECO script on its routed database with read inputs at 45% of the period plus the controller's 100 ps check (474.85 ps, 57.0%) and write outputs at 40% plus 100 ps (433.2 ps, 52.0%), which cover the 55% and 50% shares, and the remap pins on the east edge at the 1.0 GHz ECO's places.
     - sign-off of ``veena_ppe_ddr4800_eco`` (run 26, SIGNOFF PASS, 29 passed) and the integration notes (Veena-PPE integration notes, "Revisions"), which give the part for each top floorplan.
   * - D5
     - Figures were rounded up past what is checked. The port register window is 41.65 ps (5% of 833 ps), not 41.7. 74 cycles at 833 ps is 61.64 ns. 40% of 833 ps is 333.2 ps, so an SDC that writes 333 ps fails the budget.
     - low
     - The documents quote 41.6 ps and the bound as 89 cycles (74 ns). The 1.2 GHz part's SDC computes each core port budget from the period.
     - sign-off ``sdc`` and ``clocks`` of ``veena_ppe_ddr4800``: budgets as computed, port registers within 33.2 ps of the mean at SS against 41.65 ps (run 22).
   * - D6
     - The 3% per rail is shared with the top's grid. The base part takes 2.23% and leaves the top 0.77%. In the same slot the 1.2 GHz part draws about 1.2 times the current, so the top's share grows to about 0.9%, and the base grid scaled to 1.2 GHz gives about 2.7%, about 3.6% in all.
     - medium
     - The locked limit of the new level is 2.1% (3% less 0.9%). The M5 and M6 straps are made denser from the start and the M7 straps stay. The integration notes give each part's supply current and IR share.
     - sign-off ``ir`` of ``veena_ppe_ddr4800``: 1.21% (8.5 mV) at 154.5 mW (run 22), and the integration notes, "Speed grades", with each part's supply current.
   * - E1
     - The plan took the read inputs' slack before repair as the faster part's figure less 100 ps, but only the worst interface had been recorded (+111.5 ps, ``wr_ready``), and in the 1.0 GHz ECO ``rd_rsp_*`` lost 127.4 ps for the 100 ps rise. From that bound ``rd_req_ready`` would start between +16.8 and -10.7 ps, with 1,341 input hold buffers and +6.5 ps of hold at FF to trade on a frozen tree.
     - medium
     - The faster part's routed database is timed with the ECO's SDC before any edit, by interface, setup at SS and hold at FF. ``rd_rsp_*`` and ``rd_req_ready`` are repaired as groups of their own, and the script prints setup and hold of each group's ports after its repair.
     - ``make input-setup-report`` with ``INPUT_SETUP_SDC`` on the unedited database (``rd_req_ready`` +56.8 ps, ``rd_rsp_*`` +135.7 ps at SS) and on the ECO (+54.7 and +119.1 ps; hold +18.1 and +17.2 ps at FF), runs 24 and 25; sign-off ``slack`` of ``veena_ppe_ddr4800_eco`` (setup +30.3 ps, hold +7.0 ps, run 26).
   * - E2
     - A repair step that only the faster part needs, added to the shared ECO script, also runs on the 1.0 GHz base and changes its released layout. Sign-off's record check allows 2% on each figure and the goals are maxima, so nothing would show it.
     - medium
     - What differs between the parts (constraints, repair groups and their order, the routed hold round) is in each part's ECO settings, which the one script reads. The 1.0 GHz ECO's routed DEF checksum is compared in the release record.
     - the 1.0 GHz ECO rebuilt with the changed script to the released DEF (MD5 ``3e76e001``, run 25), and the release record's checksums; ``make signoff`` of ``veena_ppe_eco``.
   * - E3
     - The plan gave the remap outputs and ``remap_ready`` 416.5 ps inside, leaving out the 30 ps of uncertainty. They keep 386.5 ps against 470 ps in the 1.0 GHz ECO, over a path up to about 120 um longer, and ``remap_ready`` drives 65 load enables.
     - low
     - The documents quote 386.5 ps. The remap ports' slack was read under the ECO's SDC before repair, and they are a repair group of their own.
     - sign-off ``slack`` of ``veena_ppe_ddr4800_eco``: worst output setup +61.9 ps at ``remap_data[47]`` at SS (run 26); the flow's ``remap_ready`` +163.3 ps setup and +37.6 ps hold, run 25.
   * - E4
     - Sign-off holds an ECO level only to the locked entries, so an ECO SDC that falls back to the faster part's own delays passes with the part 100 ps short. The project's ECO check held the SDC to the fixed 550 and 500 ps, which a correct faster ECO fails, and the remap pins only to the lower half of the east edge, which a pin a track off passes.
     - medium
     - The ECO check computes the raised delays from the level's period, times the SDC that the level's configuration names, compares the 66 remap pin shapes with the 1.0 GHz ECO's routed DEF and every other pin and macro with the start database.
     - ``make eco-check-targets`` of both ECO levels in ``make signoff``, and its self-test: 17 of 17 broken copies caught on the faster ECO, among them the configuration naming the part's own SDC and a remap pin one M4 track off (run 26).

Spare cells and the metal-only ECO
----------------------------------

The plan's section on spare cells and the metal-only ECO of the 1.0 GHz
base was reviewed once before its design work, against the requirements,
the rest of the plan, the register file's RTL and the released figures.
That review numbered its findings S1 to S5 afresh, so they are listed here
in a table of their own.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Release 1.3's four sign-off runs, two at a time, took about 3 hours. A fifth cannot go beside them, and the own checks ran one after another after all of them, with the netlist runs from random start states (about 55 minutes each) never run inside the release command, so five levels would end past 6 hours.
     - high
     - The own checks run beside the sign-off runs on the cores that these leave free, as soon as their layout exists, and the schedule is set from each run's memory over time.
     - the release schedule (``scripts/release_schedule.py``) with its self-test and the memory traces of runs 29 and 32; the release run of five levels with every own check beside the sign-off runs, 4 h 13 min (run 40).
   * - S2
     - Half pitch over both the tracker band and the register unit gives about 144 islands, 1,584 cells and 164 um2, and the routed base at 53.1%, outside the floorplan check's 51% to 53%.
     - medium
     - Half pitch over the register unit only, islands of the smallest cells: on the 1.0 GHz base a 21 um grid, 78 islands, 858 cells and 89.8 um2 (0.29% of the core); on the faster part 20 um, 81 islands. Global routing's repair on the base changes only cells of failing paths, which it had not needed, and the base's hold repair after the tree may use the kit's hold buffers.
     - the target check's spare count and utilization on the routed layouts: base 78 islands and 52.72%, 1.0 GHz ECO revision 52.79% (run 39, runs/r24); the release run's own checks.
   * - S3
     - A spare flop clocked from its nearest leaf can join an ``hclk`` leaf and chain in the register unit's corner, and the ECO could take it for ``held``, which would then see the failure pulse only when an ``hclk`` edge falls in it.
     - medium
     - Each spare flop's clock pin is on the ungated ``clk`` net from its creation, and the ECO takes a spare flop only on ``clk``.
     - ``make spare-report`` (every spare flop on ``clk``, with its leaf and chain); sign-off ``crossings`` of ``veena_ppe_metal_eco`` (run 30); sign-off ``gatesim`` of the patched ``errors`` run, with its back-to-back failures, on the routed ECO netlist (run 31).
   * - S4
     - ``LAST_ERROR`` is read-only in the released interface and ``ID`` stays the same, so a released driver never writes the release, and on a fixed part its first failure would be held until a core reset.
     - medium
     - The hold is enabled by ``CONTROL`` bit 1, which resets to 0 and reads back. With it clear the part behaves as released.
     - the patched bench's ``hold_error`` test: the released driver's sequence with ``hold_error`` clear expecting the released values, and the read-back of ``CONTROL``, on the patched RTL (runs/r21) and in sign-off's ``bench`` (run 31).
   * - S5
     - Software reads ``LAST_ERROR`` with ``held`` set, the core alone is reset, and the ``LAST_ERROR_PAGE`` read returns 0 with OKAY, a valid host page.
     - low
     - The interface gives the sequence ``LAST_ERROR``, ``LAST_ERROR_PAGE``, ``LAST_ERROR`` again, taking the pair only if ``held`` is still set and the status unchanged, then the release write.
     - the ``hold_error`` test's case with ``rst_n`` pulsed between the two reads, and ``hreset_n`` alone keeping the pair (runs/r21, run 31).


Metal ECO on six masks
~~~~~~~~~~~~~~~~~~~~~~

The plan's section on the metal ECO on six masks was reviewed once before
its design work, against the requirements, the rest of the plan, release
1.4's metal ECO scripts and records, and the sign-off command's notes on
the frozen check and on ECOs. Its findings are numbered W1 to W5.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The frozen check files a V1 via under M1 as well as V1 and M2, so ``layers`` with M1 fails although the M1 mask is unchanged. The held routing's own compare counts vias the same way.
     - high
     - ``layers`` holds V4 and every layer above it. The own checks take the mask list from the GDS, layer by layer, and show M1 unchanged.
     - sign-off ``frozen`` of ``veena_ppe_metal_eco`` with V4 to V9 (run 50); ``make metal-eco-mask-diff`` on the GDS and its self-test with one M5 shape moved (run 49).
   * - W2
     - The held routing wrote a changed net with its pins only and replaced its wiring with the router's, so the old wiring was lost and the failure select's runs on M5 to M7 were taken up.
     - high
     - Every old wire is held, each gained pin is routed as a branch net to a terminal on one of the net's old segments on M2 to M4, and the splice appends the branch to the old wiring.
     - ``eco/held_route.py`` ``hold`` and ``splice``, the router's checker around the changed nets before and after (no new marker), and the GDS mask list (run 49); sign-off ``frozen``, ``routing`` and decks (run 50).
   * - W3
     - Trimming a branch's M2 to M4 ends can leave a run on M5 to M7 floating, which the opens check (pins only) does not see, and an M4 left under a V4 via can fall under the minimum area.
     - high
     - A cut removes the pin's via and its access segment, and behind them only metal under the minimum area, or a dead end that shuts in a pin that another net must reach, never a via on V4 or above. A project check traces every shape of each changed net to its driver.
     - ``make metal-eco-connectivity`` on the routed ECO and its self-test with one via of a changed net removed (run 49).
   * - W4
     - The flow's +23.3 ps and +41.9 ps came from different readings, and sign-off read +52.9 ps on both layouts.
     - medium
     - The trace started from the finishing script on the base's own DEF (+41.9 ps) and found the router's extraction as the cause. The ECO now times OpenROAD's extraction with the platform's via resistances.
     - runs 46 and 47 (runs/r27); the ECO's own figures against sign-off's (runs 49 and 50, runs/r28).
   * - W5
     - A rebuilt faster part came out with another DEF from the same files, untraced. A moved base would make the mapper map anew.
     - low
     - The release run compares every rebuilt DEF with the checksum that the project commits for it, and the metal ECO stops before its first edit when the base differs. The faster part's change was traced to a setting of the base that leaked into its nested builds, and the faster part's layout is again the one of runs 28 and 32.
     - ``flow/layout_checksums.txt`` with ``make layout-checksum-*``, its self-test with a base DEF with one cell moved, and ``make metal-eco`` stopping before its first edit on a base with one cell moved (run 49, runs/r28); runs 41 to 45 (runs/r26).
