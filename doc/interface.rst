Veena-PPE interface
===================

Controller port order
---------------------

The three south interfaces follow the memory controller's port order, given
here from west to east. Bits of a bus are placed in ascending order, from bit 0
at the west. The pin placement script reads this table.

=====  ==================  =========
order  signal              direction
=====  ==================  =========
1      rd_req_valid        out
2      rd_req_ready        in
3      rd_req_len          out
4      rd_req_tag[2:0]     out
5      rd_req_addr[43:5]   out
6      rd_rsp_valid        in
7      rd_rsp_ready        out
8      rd_rsp_tag[2:0]     in
9      rd_rsp_last         in
10     rd_rsp_error        in
11     rd_rsp_data[255:0]  in
12     wr_valid            out
13     wr_ready            in
14     wr_addr[43:5]       out
15     wr_data[255:0]      out
=====  ==================  =========

Overview
--------

Veena-PPE is one page promotion engine of a CXL Type 3 memory expander and
serves one DDR5-4000 channel. The tiering manager sends a promotion command
for a compressed page. The engine reads the page's four compressed 1 KiB
chunks over the memory controller's 256-bit read channel, decodes them in
parallel lanes, writes the 4 KiB page into a free frame over the 256-bit write
channel, publishes the new mapping (host page to frame) to the translation
block, returns a completion and queues the old compressed slot for reclaim.
A second part, built from the same RTL, serves one DDR5-4800 channel at
1.2 GHz with the same ports and behaviour. Each part has an ECO revision for
the revised top floorplan, with the remap port on the east edge (see "ECO
revision pin map") and the read inputs and write outputs raised by the
controller's 100 ps ECC status check. Where a figure differs by part, this
document gives it for both. The 1.0 GHz base revision also has a metal ECO,
``veena_ppe_metal_eco``, which adds a hold of the last error to the register
map (see "Holding the last error"). Every other part and revision keeps the
released registers.

Every data port is registered next to its pin. No logic stands before an
input flop or after an output flop. Each ready input (``rd_req_ready``,
``wr_ready``, ``cpl_ready``, ``remap_ready``) drives the load enable of its
own channel's output register in the same cycle, so a channel can transfer
in every cycle and never presents one transfer twice. The completion and
remap channels offer a new transfer only while their output register is
empty, so they carry at most one transfer every other cycle, and the command
port takes at most one command every four cycles. These rates are far above
one page per 128 cycles. A transfer takes place at a rising ``clk`` edge
where valid and ready are both high.

Clocks, resets and test ports
-----------------------------

=============  =====  ===========================================================
port           dir    function
=============  =====  ===========================================================
clk            in     core clock, 1.0 GHz
rst_n          in     core reset, active low, asynchronous
hclk           in     AHB clock, 400 MHz, asynchronous to ``clk``
hreset_n       in     AHB reset, active low, released in step with ``hclk``
scan_en        in     scan shift enable, 0 in functional mode
test_mode      in     test mode, bypasses the reset synchronizers, 0 in functional mode
scan_in[7:0]   in     scan chain inputs
scan_out[7:0]  out    scan chain outputs (driven low until the chains are stitched)
=============  =====  ===========================================================

The clock periods and port budgets of each part are below. Port delays count
from the mean clock arrival at the block's registers, and every minimum
delay is 0. The 1.2 GHz part keeps each share of the period, and its
constraints compute each core port budget from the period, so that no
budget is rounded.

=========================================================  =============  =======================
figure                                                     1.0 GHz parts  1.2 GHz part
=========================================================  =============  =======================
``clk`` period                                             1.000 ns       833 ps
``hclk`` period                                            2.5 ns         2.5 ns
``clk`` and ``hclk`` in scan shift                         10 ns          10 ns
``rd_*`` input and output delay (45%)                      450 ps         374.85 ps
``wr_*`` input delay (45%)                                 450 ps         374.85 ps
``wr_*`` output delay (40%)                                400 ps         333.2 ps
ECO revisions: ``rd_*`` input delay (45% plus 100 ps)      550 ps         474.85 ps
ECO revisions: ``wr_*`` output delay (40% plus 100 ps)     500 ps         433.2 ps
``cmd_*``, ``cpl_*``, ``remap_*``, ``free_*`` delay (50%)  500 ps         416.5 ps
``ahb_*`` delay, on ``hclk``                               1.0 ns         1.0 ns
every other port's delay                                   0.5 ns         0.5 ns
port register window about the mean clock arrival (5%)     50 ps          41.6 ps
=========================================================  =============  =======================

Data interfaces
---------------

All signals below are sampled and driven on ``clk``, except the AHB-Lite
slave, which is on ``hclk``. Directions are seen from the engine.

==================================  =====  ==================================================================
signal                              dir    meaning
==================================  =====  ==================================================================
**read request (south)**
rd_req_valid                        out    request valid
rd_req_addr                         out    [43:5] 32-byte block address of the first beat
rd_req_len                          out    beats minus one (0 or 1)
rd_req_tag                          out    [2:0] lane number, which is the chunk's index in its page
rd_req_ready                        in     controller takes the request
**read return (south)**
rd_rsp_valid                        in     beat valid
rd_rsp_data                         in     [255:0] beat, byte ``k`` of the block in bits [8k+7:8k]
rd_rsp_tag                          in     [2:0] tag of the request
rd_rsp_last                         in     last beat of the request
rd_rsp_error                        in     the beat's data is bad (uncorrectable)
rd_rsp_ready                        out    engine takes the beat
**write (south)**
wr_valid                            out    write valid
wr_addr                             out    [43:5] 32-byte block address
wr_data                             out    [255:0] data, byte ``k`` in bits [8k+7:8k]
wr_ready                            in     controller accepts the write
**command (north)**
cmd_valid                           in     command valid
cmd_host_page                       in     [31:0] host page number
cmd_slot                            in     [27:0] compressed slot, a 64-byte granule of the compressed region
cmd_length                          in     [12:0] compressed length of the page in bytes
cmd_chunk_offset                    in     [47:0] four 12-bit chunk offsets, chunk ``i`` in bits [12i+11:12i]
cmd_chunk_raw                       in     [3:0] chunk ``i`` is stored raw
cmd_ready                           out    engine takes the command
**completion (north)**
cpl_valid                           out    completion valid
cpl_host_page                       out    [31:0] host page of the command
cpl_status                          out    [1:0] status code
cpl_ready                           in     manager takes the completion
**remap (north)**
remap_valid                         out    remap valid
remap_data                          out    [63:0] {host page [63:32], frame [31:0]}
remap_ready                         in     translation block takes the remap
**free-frame push (north)**
free_valid                          in     frame push valid
free_frame                          in     [31:0] frame number
free_ready                          out    engine takes the frame
**AHB-Lite slave (west, on hclk)**
ahb_sel                             in     slave select
ahb_addr                            in     [7:0] byte address
ahb_trans                           in     [1:0] transfer type, BUSY is taken as IDLE and SEQ as NONSEQ
ahb_write                           in     write
ahb_size                            in     [2:0] transfer size, must be 2 (word)
ahb_wdata                           in     [31:0] write data
ahb_ready                           in     previous transfer has ended (HREADY)
ahb_readyout                        out    this slave's HREADYOUT
ahb_resp                            out    0 OKAY, 1 ERROR
ahb_rdata                           out    [31:0] read data
==================================  =====  ==================================================================

The controller's side of the read channel
-----------------------------------------

A read request asks for one or two beats of 32 bytes and carries the lane
number as its tag. The engine asks for one beat only (``rd_req_len`` is
always 0) and issues at most one request a cycle, so a controller that takes
a request only every other cycle halves the read bandwidth. The controller returns the
beats of one request back to back, with ``rd_rsp_last`` on the last. Requests
with the same tag return in request order. Requests with different tags may
return in any order, but a request is never overtaken by more than two
requests that were issued after it.

The engine keeps up to 18 one-beat reads of each lane outstanding, 72 in
all, and grants a lane at most one request in four cycles, the rate at which
the lane drains its beats. A controller that serves a 32-byte read as a whole
64-byte burst, or that tracks fewer reads, lowers the read bandwidth below
what raw pages need (0.83 beats a cycle) unless it merges the two halves of
a burst, which arrive four or more requests apart.

The engine sustains one page per 160 cycles in any return order within this
bound, on the workload mix of the reference model (Veena-PPE reference model,
"Workload"), as long as the controller presents the beat of every read within
74 cycles after the edge at which it takes the request. A lane copies at most
one match a cycle and reads one history word a cycle, so pages of short
matches from 64 or more bytes back, such as the workload's text pages, take
longer (about 205 cycles a page). The latency bound follows from the lanes'
credits. A lane has 18 beats of credit (16 in its input buffer and 2 in its
staging), so at most 576 bytes of one lane are in flight. At one page per 160
cycles each lane decodes one chunk per 160 cycles, and a raw chunk that does
not start on a 32-byte boundary takes 33 beats, 6.6 bytes a cycle. A credit
therefore has to come back within 87 cycles of the request that used it. The
engine's own registers, staging and input buffer take 10 of them when the
lane reads each beat at once, and on raw pages the lane's window and the
four-cycle grant spacing add about 2 more, so the rate holds up to 75 cycles
(159.5 cycles a page on raw pages, 160.7 at 76). The bound of 74 keeps one
cycle in hand. In the worst order the bound allows, ``rd_rsp_ready`` can
still be low in up to one cycle in ten, which leaves the channel at 0.9 beats
a cycle, above what raw pages need. With a longer latency the rate falls: at
64 to 112 cycles the worst order gives about 162 cycles a page on the
workload mix (design review C1).

The 1.2 GHz part's input buffers hold 1 KiB, so a lane has 34 beats of
credit (32 in its input buffer and 2 in its staging), 1,088 bytes. A credit
then has to come back within 164 cycles for the 33 beats of an unaligned raw
chunk in 160 cycles, and the credits alone would carry the rate up to about
152 cycles of latency after the engine's own 12. The DRAM's read timing is
fixed in nanoseconds, so the part keeps the 1.0 GHz parts' bound in time.
It sustains one page per 160 cycles in any return order within the order
bound above as long as the controller presents the beat of every read within
89 cycles (74 ns at 833 ps) after the edge at which it takes the request.
The engine keeps up to 34 one-beat reads of each lane outstanding, 136 in
all, and the controller must take that many without holding
``rd_req_ready`` low. On raw pages at the bound about 83 of them are in
flight, 0.83 reads a cycle over a round trip of about 101 cycles, and a
controller that tracks fewer lowers the read bandwidth below what raw pages
need.

=================================================  =======================  =======================
figure                                             1.0 GHz parts            1.2 GHz part
=================================================  =======================  =======================
credits a lane (input buffer and staging)          18 (16 and 2)            34 (32 and 2)
reads outstanding at most                          18 a lane, 72 in all     34 a lane, 136 in all
credit loop at one page per 160 cycles             87 cycles                164 cycles
read latency bound                                 74 cycles (74 ns)        89 cycles (74 ns)
reads in flight on raw pages at the bound          about 71                 about 83
=================================================  =======================  =======================

While ``rst_n`` is low the controller discards every read that the engine has
outstanding and returns none of its beats after ``rst_n`` rises. A write is
accepted at its handshake, and the controller orders later reads behind it.

Addresses
---------

Addresses are 44-bit byte addresses, sent as 32-byte block addresses
(bits [43:5]). A frame is 4 KiB at ``frame * 4096``. Chunk ``i`` of a page
is written to ``frame * 4096 + i * 1024``. The compressed region starts at the
byte address in ``REGION_BASE_HI`` and ``REGION_BASE_LO``. A slot is a 64-byte
granule of the region, so the compressed page of a command starts at
``region_base + cmd_slot * 64``. Frame and address arithmetic wraps at
2^44 bytes.

Commands
--------

Chunk ``i`` of a command occupies bytes ``[offset_i, offset_(i+1))`` of the
slot, and chunk 3 ends at ``cmd_length``. A raw chunk holds exactly 1024
bytes. The command is checked when it is accepted. It is completed with the
command-error status, and causes no memory traffic, no write, no remap and no
reclaim, when any of these holds:

* the offsets do not increase strictly (``offset_0 < offset_1 < offset_2 < offset_3``),
* an offset is not below ``cmd_length``,
* a raw chunk's size is not 1024.

``offset_0`` need not be zero. A failed command still uses a page entry, so
its completion keeps command order.

Compressed format
-----------------

Each chunk decodes to exactly 1024 bytes. A chunk is a sequence of tokens:

#. A token byte. Bits [7:4] are the literal count and bits [3:0] the match
   count (match length minus 4).
#. If the literal count is 15, extension bytes follow. Each adds 0 to 255,
   and a byte of 255 means that another extension byte follows.
#. The literal bytes.
#. A 2-byte little-endian offset. Bits [9:0] are the distance (1 to 1023)
   and bits [15:10] must be zero.
#. If the match count is 15, match extension bytes follow, coded like the
   literal extension.

The match copies ``length`` bytes starting ``distance`` bytes back in the
output, so a distance shorter than the length repeats the last ``distance``
bytes. The last token of a chunk has literals only, with no offset, and ends
exactly at byte 1024 of the output. A token whose literals end exactly at
output byte 1024 is the last token. A chunk may also end with a match that
ends exactly at byte 1024, with no literal-only token after it. These are decode errors:

* a distance of zero,
* a distance beyond the bytes already produced in the chunk,
* nonzero offset bits [15:10],
* output past byte 1024,
* input that ends before byte 1024 of output,
* input left over after byte 1024 of output.

Completion status
-----------------

====  =============  ====================================================
code  name           meaning
====  =============  ====================================================
0     OK             page decoded and written, remap published, slot queued for reclaim
1     DECODE_ERROR   a chunk broke the compressed format
2     COMMAND_ERROR  the command failed the checks under "Commands"
3     READ_ERROR     a read beat of the page came back with ``rd_rsp_error``
====  =============  ====================================================

When a page has both a read error and a decode error, the status is
READ_ERROR. A failed page gets a completion only. Its frame goes back to the
free-frame cache, and no remap or reclaim is made. Some of its writes may
have reached the frame, which holds no valid page.

Ordering
--------

Completions and remaps leave in command order. A clean page's remap is
presented only after all 128 of its writes have been accepted, and within 4
cycles of the page's last accepted write. The remap stays valid until
``remap_ready``. A clean page's last write is held until its remap can be
presented at once, so while a remap waits, the next clean page's last write
waits too. A page's completion follows its remap, or for a failed page
follows the completion of the page before it. The slot of a clean page is
pushed into the reclaim queue in the same order.

A core reset is the one exception. A page whose last write was accepted
before the ports cleared gets no remap and no completion, so the translation
block must end its stall of every page in flight when the engine is reset.

AHB-Lite registers
------------------

The slave takes 32-bit accesses (``ahb_size`` = 2) to word-aligned
addresses. A transfer of another size or an unaligned address gets an ERROR
response. An unmapped address reads as zero and ignores writes, with an OKAY
response. Every register except ``ID`` lives in the core domain and is
reached through a request and acknowledge bridge, so an access takes several
``hclk`` cycles of wait state. While the core domain is in reset, every access
to a core register ends with an ERROR response.

======  ===============  ====  =====  ==========================================================================
offset  name             type  reset  fields
======  ===============  ====  =====  ==========================================================================
0x00    ID               RO    —      0x5050_4501
0x04    CONTROL          RW    0      [0] enable: commands are accepted only while set, [1] ``hold_error`` on the
                                      metal ECO, zero elsewhere, [31:2] zero
0x08    REGION_BASE_LO   RW    0      [31:6] region base address bits [31:6], [5:0] read zero
0x0C    REGION_BASE_HI   RW    0      [11:0] region base address bits [43:32]
0x10    STATUS           RO    0      [3:0] pages in flight (0 to 8)
0x14    FRAME_STATUS     RO    0      [8:0] free-frame cache occupancy (0 to 256), [19:16] frames held by pages
                                      in flight, a clean page's until its remap is taken and the reclaim queue
                                      has room
0x18    RECLAIM_STATUS   RO    0      [6:0] reclaim queue occupancy (0 to 64)
0x1C    RECLAIM_POP      RO    0      [31] valid, [27:0] slot; a read pops the oldest entry, and an empty queue reads zero
0x20    PAGES_DONE       RO    0      number of completions with status OK, wraps
0x24    PAGES_FAILED     RO    0      number of completions with another status, wraps
0x28    LAST_ERROR       RO    0      [1:0] status of the last failed completion, [31] ``held`` on the metal
                                      ECO (write 1 to clear), zero elsewhere, [30:2] zero
0x2C    LAST_ERROR_PAGE  RO    0      host page of the last failed completion
======  ===============  ====  =====  ==========================================================================

``REGION_BASE_LO``, ``REGION_BASE_HI`` and ``CONTROL`` are sampled when a
command is accepted. A write while pages are in flight affects only later
commands. Counters count completions when they are accepted on the
completion port. Write ``CONTROL`` bits [31:2] as zero, and bit 1 as zero
unless you use the hold described below.

Holding the last error
~~~~~~~~~~~~~~~~~~~~~~

``LAST_ERROR`` and ``LAST_ERROR_PAGE`` are read by two accesses, which the
core performs at least 17 ``clk`` cycles apart. On the released registers a
failed completion between them gives you the status of one failure with the
host page of another. The metal ECO of the 1.0 GHz base revision
(``veena_ppe_metal_eco``) can hold the pair until you release it. The base
revision, its ECO revision and both revisions of the 1.2 GHz part do not
have the hold. There ``CONTROL`` bit 1 and ``LAST_ERROR`` bit 31 read zero
and ignore writes.

The hold is enabled by ``CONTROL`` bit 1 (``hold_error``), which a core
reset clears. With ``hold_error`` clear the metal ECO behaves exactly as the
released parts, and ``held`` reads 0. To find out whether a part has the
hold, write ``CONTROL`` with bit 1 set and read it back. Bit 1 reads 1 only
on the metal ECO. Keep bit 0 at the ``enable`` value that you want in the
same write. ``hold_error`` takes effect at the ``clk`` edge that performs
the write, not at the next command. Because a core reset clears it, set it
again together with ``enable`` after every core reset.

While ``hold_error`` is set, the failed completion that loads
``LAST_ERROR`` and ``LAST_ERROR_PAGE`` also sets ``held`` (``LAST_ERROR``
bit 31). While ``held`` is set, a failed completion is counted in
``PAGES_FAILED`` and changes nothing else. A write of ``LAST_ERROR`` with
bit 31 set clears ``held``, and the next failed completion loads the pair
again. A write with bit 31 clear does nothing, and reads have no side
effect. Clearing ``hold_error`` also clears ``held``.

To read a failure with the hold enabled:

#. Read ``LAST_ERROR``. If ``held`` is clear, no pair is held.
#. Read ``LAST_ERROR_PAGE``.
#. Read ``LAST_ERROR`` again. Take the pair only if ``held`` is still set
   and the status is the same as in the first read. Otherwise discard it
   and start again at step 1.
#. Write ``LAST_ERROR`` with bit 31 set to release the pair.

The second read of ``LAST_ERROR`` catches a core reset between the first
two reads. Such a reset clears ``held`` and both registers while the AHB
front end keeps answering, so ``LAST_ERROR_PAGE`` can read 0 with an OKAY
response. The rise of ``PAGES_FAILED`` tells you how many failures were
counted while the pair was held.

The 34 flops of the two registers are loaded by a failed completion while
``held`` is clear, or while ``held`` is set and the same ``clk`` cycle
performs a write of ``LAST_ERROR`` with bit 31 set. A ``CONTROL`` write
takes effect at the edge that performs it, and a failed completion at that
edge sees the setting from before the write. The table gives the outcome
where a failed completion (a failure below) meets an access in one ``clk``
cycle, and the effect of the resets.

==============================================================  ============================================================
case                                                            outcome
==============================================================  ============================================================
failure with the releasing write (``LAST_ERROR`` bit 31 set)    the pair is loaded and ``held`` stays set, so no failure
                                                                after the release is lost
failure with a ``LAST_ERROR`` write of bit 31 clear             with ``held`` set, counted only, and the pair and ``held``
                                                                are kept
failure with the ``CONTROL`` write that sets ``hold_error``     the pair is loaded and ``held`` stays clear. The next
                                                                failure is loaded and sets ``held``
failure with the ``CONTROL`` write that clears ``hold_error``   counted only if ``held`` was set, loaded otherwise.
                                                                ``held`` is clear after the write
``CONTROL`` write of bit 1 set while ``hold_error`` is set      the write leaves ``held`` and the pair as they are, and a
                                                                failure in its cycle is handled as without the write
``LAST_ERROR`` read with a failure                              the read returns the values from before the failure,
                                                                ``held`` included
core reset between the reads                                    ``hold_error``, ``held`` and both registers clear. Accesses
                                                                during the reset end with ERROR and have no effect
AHB reset alone                                                 ``hold_error``, ``held`` and the pair are kept. A cut
                                                                releasing write takes effect once or not at all
==============================================================  ============================================================

Resets
------

``rst_n`` resets the core domain. It is sampled by a two-flop synchronizer
at assertion and at release, and the synchronized reset is distributed as a
registered signal. From the fifth rising ``clk`` edge after ``rst_n`` falls
(the fourth after the first edge that samples it low), every valid and ready
output of the core domain is low. The logic behind the
ports is reset one cycle after the ports, and is released at the same edge
as the ports, so no port accepts a transfer while the logic behind it is in
reset. Transfers completed before the ports clear are real transfers, but
the engine keeps no record of them. A core reset alone leaves the AHB front
end running, and every access to a core register ends with an ERROR response
until the core is out of reset.

``hreset_n`` resets the AHB front end directly. ``ahb_readyout`` is high
during the reset, and a transfer in the first ``hclk`` cycle after it is
taken. An AHB reset alone leaves the core running. A bridge transfer cut by
either reset has no effect, or takes effect exactly once. A read that pops
the reclaim queue counts as taking effect.

In test mode (``test_mode`` = 1) the reset synchronizers are bypassed, and
``rst_n`` clears the ports and the logic at the next ``clk`` edge.

=========  ====================================  ==================================================
reset      1.0 GHz parts                         1.2 GHz part
=========  ====================================  ==================================================
rst_n      16 ``clk`` cycles and 4 ``hclk``      16 ns and 4 ``hclk`` cycles (19.2 ``clk`` cycles)
           cycles
hreset_n   8 ``hclk`` cycles and 16 ``clk``      8 ``hclk`` cycles (20 ns) and 16 ns
           cycles
both       the longer of the two                 the longer of the two (20 ns)
=========  ====================================  ==================================================

Each minimum holds with both clocks running.

The core's 16 cycles cover the synchronizer (3 edges), the port and logic
stages (2), the clock-gate latches (1), and the controller's discard of
outstanding reads. While the core is in reset, the core side of the bridge
answers every request with an error itself, so an ERROR response never comes
with an effect. The four ``hclk`` cycles let a request that was in flight at
the reset's start be answered. ``hreset_n`` must last long enough for the
core side of the bridge to see it through its synchronizer and drop a
request in progress.

The 1.2 GHz part states its minimums in nanoseconds, so that a testbench
whose reset lengths are fixed in nanoseconds tests them exactly. 16 ns is
19.2 ``clk`` cycles at 833 ps, which covers the core's 16 cycles, and the
4 ``hclk`` cycles (10 ns) are inside it.

Requests that meet
------------------

=================================================  ==========================================================
case                                               outcome
=================================================  ==========================================================
the same host page twice in flight                 both commands are processed. Their remaps leave in command order, so the later frame is published last
the same frame pushed twice                        the engine does not check. The frame is handed out twice, so the manager must never do this
push and pop of the free-frame cache in one cycle  both take place. A frame pushed into an empty cache can be taken by a command from the fourth cycle after the push
free push while the cache is full                  cannot happen. ``free_ready`` is high only while occupancy plus frames held by pages in flight, a clean page's until its remap is taken and the reclaim queue has room, plus pushes not yet in the cache, the one in the current cycle included, stays under 256
reclaim pop over AHB while a push arrives          both take place. A pop of an empty queue reads zero even if a push arrives in that cycle
reclaim queue full when a clean page retires       retirement waits until a pop makes room. The remap is not held back by it
an AHB access during a core reset                  ERROR response for core registers, OKAY for ``ID``
an AHB access in the first cycle after a reset     taken and answered normally
a register write while the engine is busy          takes effect for commands accepted after the write completes
a decode error while the chunk's input arrives     the lane stops its output at once, discards the rest of the chunk's input as it arrives, and reports the chunk failed after its last input beat
a read error on a beat                             the page completes with READ_ERROR. The lane decodes the beat as it is
``enable`` cleared while pages are in flight       they complete normally, and no new command is accepted
a failed completion with a register write          independent, except on the metal ECO (see "Holding the last error")
=================================================  ==========================================================

ECO revision pin map
--------------------

In the ECO revision the remap port moves from the north edge to the lower half
of the east edge, next to the translation block's new place. Its 66 pins are
on M4 and spread evenly, on tracks, between the south edge of the core
(2.16 um) and half the die height (63.72 um), about 0.93 um apart. They are
placed from north to south in the order below, and the bits of a bus in
ascending order, from bit 0 at the north. Every other pin keeps its place in
the base revision. The ECO script reads this table.

=====  ================  =========
order  signal            direction
=====  ================  =========
1      remap_valid       out
2      remap_ready       in
3      remap_data[63:0]  out
=====  ================  =========
