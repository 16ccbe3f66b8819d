Veena-PPE design plan
=====================

Veena-PPE decodes compressed pages for one DDR5-4000 channel of a CXL Type 3
memory expander. It is implemented flat in ASAP7 at 1.0 GHz. The ports,
register map and compressed format are specified in the interface document
(Veena-PPE interface). This document covers the units, their connections,
the lane pipeline, clocking and resets. A faster part at 1.2 GHz, built from
the same RTL for DDR5-4800 channels, is described under "Speed grades".

Units
-----

============================  =====================================================================================  ============
unit                          function                                                                               owns ports
============================  =====================================================================================  ============
``ppe_tracker``               8-entry page table, command checks, frame allocation, chunk dispatch, write counting,   ``cmd_``, ``cpl_``, ``remap_``
                              in-order retirement (remap, completion, reclaim push)
``ppe_fetch``                 one-beat read requests in lane rotation against each lane's credits (input buffer and    ``rd_req_``, ``rd_rsp_``
                              staging), return steering by tag into four beats of staging per lane
``ppe_lane`` (``LANES``)      two-entry chunk queue, input buffer, byte window, token parser, copy stage,
                              history RAM
``ppe_write``                 per-lane 32-byte packing with double buffers, round-robin write arbiter,                ``wr_``
                              frame addressing, hold of each page's final write
``ppe_free_frames``           256-entry free-frame cache with a prefetched head                                       ``free_``
``ppe_reclaim``               64-entry reclaim queue, drained by AHB reads
``ppe_regs``                  AHB-Lite slave in ``hclk``, request and acknowledge bridge, register file in ``clk``    ``ahb_``
============================  =====================================================================================  ============

Wrappers hide every macro and special cell: ``ppe_ram_2p_128x64``
(``fakeregfile_128x64``), ``ppe_ram_2p_64x64`` (``fakeregfile_64x64``),
``ppe_ram_1p_256x32`` (``fakeram7_256x32``), ``ppe_ram_1p_64x28``
(``fakeram7_64x28``), ``ppe_clock_gate`` (``ICGx1_ASAP7_75t_L``),
``ppe_sync`` (two-flop synchronizer) and ``ppe_reset_sync``.

Conventions
-----------

* One clock per module port list (``clk``, or ``hclk`` in the AHB front end).
  Every flop uses a synchronous reset, because ASAP7's scan flops have no
  asynchronous reset. Internal resets are active high: ``reset`` for logic
  and ``port_reset`` for the port registers (see "Resets").
* A page is named by its page-table entry (``page``, 3 bits), a chunk by its
  index in the page (``chunk``, 2 bits), a lane by its number (``lane``,
  equal to the read tag).
* Handshakes inside the engine are valid and ready, with a transfer at the
  edge where both are high, unless a signal is called a pulse.
* ``LANES`` (3 to 6, planned 4) is a parameter of ``veena_ppe`` passed down.
  Chunks are dispatched in command order to lanes in rotation, so with four
  lanes chunk ``i`` of every page goes to lane ``i``.

Connections
-----------

Tracker to fetch (chunk dispatch)
  ``dispatch_valid``, ``dispatch_lane``, ``dispatch_page``, ``dispatch_chunk``,
  ``dispatch_address[43:0]`` (byte address of the chunk's first byte),
  ``dispatch_length[12:0]`` (bytes), ``dispatch_raw``, and from the fetch unit
  ``dispatch_ready[LANES-1:0]``. A lane is ready when the fetch unit has issued
  every read of that lane's previous chunk and the lane's chunk queue has room.

Fetch to lane (per lane)
  ``chunk_valid`` (pulse, the dispatch cycle), ``chunk_page``, ``chunk_index``,
  ``chunk_length[12:0]``, ``chunk_skip[4:0]`` (bytes before the chunk in its
  first beat), ``chunk_raw``, and from the lane ``chunk_room`` (the two-entry
  queue has a free entry). ``in_write`` and ``in_data[63:0]`` write the next
  word of the lane's input buffer, which the lane fills in order as a circular
  buffer of 64 words. Each chunk starts at a beat boundary of the buffer and
  takes ``ceil((skip + length) / 32)`` beats. The lane pulses ``in_release``
  once for every beat (four words) that it no longer needs, the unused tail
  of a chunk's last beat included.

Fetch to tracker
  ``read_error_valid`` (pulse) and ``read_error_page``: a beat of that page's
  chunk came back with ``rd_rsp_error``.

Lane to write (per lane)
  ``out_valid``, ``out_ready``, ``out_has_data``, ``out_data[63:0]``,
  ``out_word[6:0]`` (word index in the chunk), ``out_page``, ``out_chunk``,
  ``out_end`` (the item ends the chunk) and ``out_error`` (with ``out_end``,
  the chunk failed). A clean chunk sends 128 words, the last with
  ``out_end``, or followed by an item with ``out_end`` and no data. A failed
  chunk sends any number of words and then an item with ``out_end`` and
  ``out_error``.

Write to tracker
  ``write_accepted`` (pulse) and ``write_accepted_page``, one for every
  accepted ``wr_`` handshake, from the registered copy of ``wr_ready``.
  ``chunk_done[LANES-1:0]`` (pulses), with ``chunk_done_page``,
  ``chunk_done_chunk`` and ``chunk_done_error`` per lane, sent once every word
  of the chunk has been packed. ``write_pending[7:0]``: page ``p`` has a full
  packing buffer or a write in the output register that is not yet accepted.

Tracker to write
  ``page_frame`` (eight 32-bit frames, stable while a page is in flight),
  ``page_start[7:0]`` (pulse when an entry is allocated, to clear the page's
  write count) and ``page_release[7:0]``. ``ppe_write`` counts the full
  buffers of each page, and holds the one that makes 128 until the page's
  release bit is set. A failed chunk's partly filled buffer is dropped.

Tracker and free-frame cache
  ``frame_available``, ``frame_head[31:0]`` (prefetched head), ``frame_pop``
  (pulse), ``frame_return`` (pulse) with ``frame_return_value[31:0]``, and
  ``frames_held[3:0]`` from the tracker for the ``free_ready`` rule.

Tracker and reclaim queue
  ``reclaim_push`` (pulse) with ``reclaim_push_slot[27:0]``, and ``reclaim_room``.

Registers and core
  ``enable``, ``region_base[43:6]`` from the registers. ``pages_in_flight``,
  ``frames_held``, ``free_count[8:0]``, ``reclaim_count[6:0]``, and the
  pulses ``completed_ok`` and ``completed_failed`` with ``failed_status`` and
  ``failed_host_page`` into the registers. ``reclaim_pop`` (pulse) with
  ``reclaim_head_valid`` and ``reclaim_head[27:0]`` between the registers and
  the reclaim queue.

Retirement
----------

The tracker keeps the pages in command order. A page is clean when all its
chunks have ended without error and no read error was reported for it. The
tracker sets a clean page's release bit when the page is the oldest page
without a remap and no earlier remap is still waiting for ``remap_ready``.
Its remap is loaded into the remap output register when the 128th write is
accepted, which is within 4 cycles of that write. The completion and the
reclaim push then follow in order, waiting for ``cpl_ready`` and for room in
the reclaim queue. A failed page's release bit is set as soon as it is known
to have failed. It retires once every chunk has ended and ``write_pending``
is clear for it, with a completion only, and its frame returns to the cache.
A command-error page holds no frame and retires in its turn.

Read channel pacing
-------------------

The fetch unit issues one-beat read requests, one a cycle at most, in
rotation among the lanes that have data left and a credit, and grants a lane
at most one request in four cycles. A lane has 18 credits: 16 for the beats
of its input buffer and 2 for beats that wait in its staging while the
buffer is full. Each lane has four beats of staging, which drain into its
input buffer at one word a cycle, so a lane takes a quarter of the channel
and the four lanes take all of it. ``rd_rsp_ready`` is registered and is
high while every lane has room for two more beats after the beats that can
arrive in the current cycle.

Request size is set by the controller's order bound (a request is never
overtaken by more than two later requests). Whatever the issue order, the
bound lets any three requests of one lane return back to back. As two-beat
requests, they bring six beats (24 words) in six cycles, and the staging
(16 words) overflows even from empty. As one-beat requests they bring 12
words in three cycles, which fit. At any moment the returned requests are
every request before the oldest one still waiting plus at most two later
ones. With a lane's requests at least four cycles apart, a lane gets at most
``ceil(n/4) + 2`` of any ``n`` consecutive returns, and its staging holds at
most ``4 * (ceil(n/4) + 2) - n <= 11`` words, with the worst case reached in
the order k, k+4, k+8, k+3, k+12 (four beats of one lane in five cycles).
The spacing matters when fewer than four lanes are fetching: without it a
lane alone could be granted a request in every cycle, and their return in a
run would fill its staging and hold the shared ready low for the others.
The ready rule counts an arriving beat before it drains, so it still falls
for a cycle at 8 staged words and a beat arriving. In the worst order that
costs up to one cycle in ten, and the channel still carries 0.9 beats a
cycle, more than the 0.83 that raw pages need. No per-lane limit on beats
outstanding is used, because the staging (five beats back to back from
empty) would then cap a lane at five beats in a round trip of about 80
cycles, a quarter of the rate that a raw chunk needs.

The two extra credits cannot hold ``rd_rsp_ready`` low. A staging waits only
while its input buffer holds 16 unreleased beats, and then at most two beats
of the lane are in the staging or still to come, 8 words in all, which the
ready rule always admits.

In the 1.2 GHz part a lane has 34 credits, 32 for the beats of its 128-word
input buffer and 2 for staging. The staging, the grant spacing and the ready
rule are those of the 1.0 GHz parts, so the two extra credits still cannot
hold ``rd_rsp_ready`` low.

The credits set the latency that the rate allows. A raw chunk that does not
start on a 32-byte boundary takes 33 beats in 160 cycles, 6.6 bytes a cycle,
so the 576 bytes of 18 credits must come back within 87 cycles. The
engine's registers, staging and input buffer take 10 to 12 of them, and
the interface asks the controller to return every read within 74 cycles. With
64 to 112 cycles of latency the worst order gives about 162 cycles a page
on the workload mix (Veena-PPE fetch and write units, "Decisions").

Lane pipeline
-------------

============  ====================================================================================
stage         work
============  ====================================================================================
input         input-buffer read, 24-byte window of compressed bytes, advance by the bytes consumed
parse         one token per cycle into a short operation queue, history read address one cycle ahead
copy          8 output bytes from literals, the recent-byte window or the history RAM
pack          aligned 8-byte word to the history RAM write port and to ``ppe_write``
============  ====================================================================================

The copy stage emits 8 bytes per cycle whenever its sources have them, and
may join the tail of one operation and the head of the next in one cycle. A
match whose source includes bytes produced in the same cycle starts in the
next cycle. The recent-byte window holds the last 64 bytes produced. A match
with a distance under 64 copies from it: a distance of 8 to 15 reads bytes
produced in the previous cycle, and a distance under 8 repeats the last
``d`` bytes with a phase that advances each cycle. A longer distance reads
the history RAM, one 64-bit word per cycle. Its read address (write pointer
minus distance) is registered one cycle before the RAM samples it. The copy
stage keeps the last word read, so a long match needs one new word per
cycle, and an unaligned match costs one extra read at its start unless the
port was idle in the cycle before. Two history sources are never joined in
one cycle. The history RAM's word ``w`` holds output bytes ``8w`` to
``8w+7`` of the current chunk, so the RAM never reads a word before the pack
stage has written it in the same chunk.

Clocks and resets
-----------------

``clk`` drives everything except the AHB front end on ``hclk``. The only
crossings are the register bridge and the reset synchronizers.

``ppe_reset_sync`` samples ``rst_n`` with two flops, at assertion and at
release, so the reset that the logic sees is synchronous to ``clk`` and is
timed like any other path. Its output drives two registered stages: the
first (``reset_first``) and the second (``reset``). Port registers are reset
by either stage (``port_reset``), and the logic by the second alone, so the
ports clear one cycle before the logic behind them and are released with
it. ``test_mode`` selects ``rst_n`` in place of the second registered
stage, so in test mode the reset acts on the next ``clk`` edge.

Each lane and each packing buffer in ``ppe_write`` has a clock gate
(``ppe_clock_gate``, test enable tied to ``scan_en``). Every gate's enable
includes ``reset``, so gated flops see their synchronous reset.

The AHB front end is reset by ``hreset_n`` directly, and the core sees
``hreset_n`` through a ``ppe_sync`` in ``clk``. The front end does not see
the core reset. While the core is in reset, the core side of the bridge
answers each request with an error itself, so the only signals that cross
between the clocks are the bridge's request, acknowledge and their held
fields, and the AHB reset.

Speed grades
------------

The block is built in two speed grades from the same RTL and testbench. The
1.0 GHz parts serve DDR5-4000 channels in two revisions, the base and the ECO
revision. The 1.2 GHz parts serve DDR5-4800 channels, whose 38.4 GB/s the
256-bit port matches at that clock. The 1.2 GHz base revision is signed off
as a level of its own (``veena_ppe_ddr4800``), with its own constraints,
synthesis and layout, on the 1.0 GHz base revision's die, pin places and
order, macro places and orientations, M7 supply straps and scan ports, so
the top level can place either part in the slot of the base revision's top
floorplan. Its ECO revision (``veena_ppe_ddr4800_eco``) is the same ECO
script on its routed database, with the remap pins at the 1.0 GHz ECO's
places, so either speed grade also fits the revised top floorplan. Modes, clock
names and port prefixes are the same in every part.

==============================  ======================================  ========================================
figure                          1.0 GHz parts                           1.2 GHz part
==============================  ======================================  ========================================
sign-off levels                 ``veena_ppe``, ``veena_ppe_eco``        ``veena_ppe_ddr4800``,
                                                                        ``veena_ppe_ddr4800_eco``
``clk`` period                  1.000 ns                                833 ps (the exact period rounded down)
``hclk`` period                 2.5 ns                                  2.5 ns
both clocks in scan shift       10 ns                                   10 ns
input buffer                    ``fakeregfile_64x64``, 64 words         ``fakeregfile_128x64``, 128 words (1 KiB)
``INPUT_WORDS``                 64                                      128
credits a lane                  18 (16 beats in the buffer, 2 staged)   34 (32 beats in the buffer, 2 staged)
port register window            50 ps                                   41.6 ps
read latency bound              74 cycles (74 ns)                       89 cycles (74 ns)
reads outstanding at most       72 (18 a lane)                          136 (34 a lane)
``rst_n`` minimum               16 ``clk`` and 4 ``hclk`` cycles        16 ns and 4 ``hclk`` cycles
``hreset_n`` minimum            8 ``hclk`` and 16 ``clk`` cycles        8 ``hclk`` cycles and 16 ns
==============================  ======================================  ========================================

``INPUT_WORDS`` is a parameter of ``veena_ppe`` that follows the define
``PPE_INPUT_BUFFER_1K``, which the 1.2 GHz part's design description sets.
The define also selects each lane's input buffer wrapper
(``ppe_ram_2p_128x64`` in place of ``ppe_ram_2p_64x64``) under the same
instance name, so set the depth by the define and not by the parameter
alone. Each lane asserts that the depth it is given is its wrapper's. The
1.0 GHz parts keep the 64x64 macro, and their synthesized netlist does not
change. The 128x64 macro is 5.6 um taller than the 64x64 one and stands in
the same place and orientation.

The DRAM's read timing is fixed in nanoseconds, so the 1.2 GHz part keeps
the 1.0 GHz parts' latency bound in time. 74 ns is 88.8 cycles at 833 ps,
so the bound is 89 cycles. Note that 74 cycles at 833 ps would be only
61.64 ns. The reset minimums of the 1.2 GHz part are stated in nanoseconds,
so that the testbench's fixed lengths of 16 and 20 ns test them exactly, and
16 ns is 19.2 ``clk`` cycles at 833 ps. The interface specification derives
the bound and the reads outstanding from the credits and gives the reset
rules (Veena-PPE interface, "The controller's side of the read channel" and
"Resets").

Port budgets keep their share of the period in every part. The 1.2 GHz
part's functional SDC computes each core port budget from the period, so
that 40% of 833 ps stays 333.2 ps and is not rounded. Delays are in
picoseconds from the mean clock arrival at the block's registers, and every
minimum delay is 0.

=============================================  ==========  ======  =========  =======  =======
ports                                          direction   clock   share      1.0 GHz  1.2 GHz
=============================================  ==========  ======  =========  =======  =======
``rd_*`` (read request and read return)        in and out  clk     45%        450      374.85
``wr_*`` (write)                               in          clk     45%        450      374.85
``wr_*`` (write)                               out         clk     40%        400      333.2
``cmd_*``, ``cpl_*``, ``remap_*``, ``free_*``  in and out  clk     50%        500      416.5
``ahb_*``                                      in and out  hclk    1.0 ns     1000     1000
every other port                               in and out  either  0.5 ns     500      500
every port in scan shift                       in and out  either  2.5 ns     2500     2500
=============================================  ==========  ======  =========  =======  =======

Setup uncertainty stays 30 ps and hold uncertainty 8 ps. The registers on
port paths must stand within 5% of the period of the mean clock arrival,
which is 50 ps at 1.0 GHz and 41.6 ps at 833 ps. The early input capture
flops of release 1.1 stand up to 38.2 ps ahead of the mean at the slow
corner, inside both windows, so the faster part leaves them little room.
