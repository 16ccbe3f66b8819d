Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it by reading and arithmetic, and ran no flow. A second reading of the
plan added cases S1 to S3, a review of the changes made during the first implementation added C1 to C4, and a review of the one-beat read pacing, given the interface and the change, added C5 to C9. Each row gives the failing case, its severity, the
fix or the reason for none, and the test or run that covers it. A cover
marked *open* has not passed yet, and the test plan (Veena-PPE verification)
lists its state.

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
