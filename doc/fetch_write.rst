Fetch and write units
=====================

The fetch unit (``ppe_fetch``) reads each chunk's compressed bytes over the
read channel and fills the lanes' input buffers. The write assembler
(``ppe_write``) packs the lanes' output words into 32-byte writes and tells
the tracker when each write is accepted. Both take the parameter ``LANES``
(3 to 6) and run on ``clk``. Their port registers are reset by
``port_reset`` and the rest of their control by ``reset``. Data registers
have no reset. The signal names at their boundaries are those of the design
plan, section "Connections".

Fetch unit
----------

Chunk dispatch
~~~~~~~~~~~~~~

The tracker presents one chunk at a time on ``dispatch_*``. A dispatch is
taken in the cycle where ``dispatch_valid`` is high and
``dispatch_ready[dispatch_lane]`` is high. Lane ``l`` is ready when all
reads of its previous chunk have been issued, the lane reports
``chunk_room``, and fewer than two of its chunks still have beats to
return. The last condition never binds with a lane that holds two chunks,
but it keeps the unit's own table of chunks in flight from overflowing.

``chunk_valid[l]`` is the dispatch handshake itself, in the same cycle, and
the lane's descriptor (``chunk_page``, ``chunk_index``, ``chunk_length``,
``chunk_raw`` and ``chunk_skip`` = ``dispatch_address[4:0]``) is passed
through unregistered. This keeps ``chunk_room`` and ``dispatch_ready`` in
step, so a third chunk can never be offered to a lane whose queue is full.

Read requests
~~~~~~~~~~~~~

A chunk takes ``ceil((skip + length) / 32)`` beats, starting at the beat
that holds its first byte. Every lane has 18 credits, one for each beat of
its input buffer and two for beats that wait in its staging. At most one
request is issued per cycle, in rotation among the lanes that have beats
left and a credit, and a lane is granted at most one request in four
cycles, the rate at which its staging drains. Every request asks for one beat (``rd_req_len`` = 0) and
carries the lane number as its tag. Its credit is taken when it is issued
and returned by the lane's ``in_release`` pulse. The design plan derives
the request size from the controller's order bound ("Read channel pacing").

Only ``rd_req_ready`` loads the request output register
(``rd_req_valid``, ``rd_req_addr``, ``rd_req_len``, ``rd_req_tag``), so it
reaches 44 load enables and one registered copy. Issued requests wait in a
two-entry queue. From the registered copy the unit knows one cycle later
whether the output register was loaded, and meanwhile the queue already
offers the following request. A request can therefore leave in every cycle,
and none is presented twice.

Read return
~~~~~~~~~~~

The ``rd_rsp_*`` inputs are registered at the pins in every cycle. A beat is
taken when ``rd_rsp_valid`` was high and ``rd_rsp_ready`` was high at the
same edge. The tag steers it into its lane's staging, which holds four
beats and drains one 64-bit word per cycle into the input buffer
(``in_write``, ``in_data``). Words of a beat are written in order, word 0
being bytes 0 to 7. When the staging is empty, word 0 of an arriving beat
goes straight to ``in_data``. Every beat is written whole, including bytes
outside the chunk. The unit counts the beats started into each input
buffer and not yet released. A new beat starts only while that count is
under 16, and a beat once started is written whole. A lane whose buffer is
full therefore keeps up to two beats in its staging, which is all that its
two extra credits allow.

``rd_rsp_ready`` is a register. Let W be the words that lane ``l`` holds
in its staging plus those of a beat for it in the pin register. Before the
next value of ``rd_rsp_ready`` can be lowered, the lane may still receive
the beat that the present value admits and the beat that the next value
admits, and it drains at least min(W, 3) words meanwhile. The next value is
therefore high only while

  max(W - 3, 0) + 4 * ``rd_rsp_ready`` <= 12

holds for every lane. Without the straight path for word 0, a lane would
hold one more word after each beat that reaches an empty staging, and the
ready would fall sooner.

The controller may return up to three requests of one lane in a row (the
interface specification, section "The controller's side of the read
channel"). With one-beat requests that is three beats, which fit, and with
a lane's requests at least four cycles apart a staging never holds more
than 11 words. The ready rule counts an arriving beat before it drains, so
at 8 staged words and a beat arriving (12 words) the ready still falls for
one cycle. In the worst order this happens in up to one cycle in ten, which
leaves the channel at 0.9 beats a cycle. A staging that waits for a full
input buffer holds at most 8 words with nothing more to come, so it never
lowers the ready. Without the four-cycle spacing, a lane fetching alone
could be granted a request in every cycle, and their return in a run would
fill its staging and hold the ready low for the other lanes as well.

Read errors
~~~~~~~~~~~

For every lane, the unit keeps the page and beat count of up to two chunks
in flight, in request order. When a beat arrives with ``rd_rsp_error``,
``read_error_valid`` pulses with the page of the chunk that the beat belongs
to. The pulse is high in the second cycle after the handshake. A chunk with
several bad beats gives several pulses. The beat is still written to the
input buffer, and the lane decodes it as it is.

Fetch unit ports
~~~~~~~~~~~~~~~~

Per-lane signals are packed arrays indexed by lane.

======================  =====  ==========================================
signal                  dir    function
======================  =====  ==========================================
``rd_req_*``            out    read request port, registered at the pins
``rd_req_ready``        in     load enable of the request register
``rd_rsp_*``            in     read return port, registered at the pins
``rd_rsp_ready``        out    from a register, see "Read return"
``dispatch_*``          in     chunk from the tracker
``dispatch_ready``      out    per lane, ready for the next chunk
``chunk_*``             out    per lane, descriptor in the dispatch cycle
``chunk_room``          in     per lane, the chunk queue has an entry free
``in_write``            out    per lane, write ``in_data`` to the input buffer
``in_release``          in     per lane, one beat of the input buffer is free
``read_error_valid``    out    pulse, a beat of ``read_error_page`` was bad
======================  =====  ==========================================

Write assembler
---------------

Packing
~~~~~~~

Each lane has two 32-byte packing buffers, filled and drained in
alternation. A word shifts into the top of the fill buffer, so after four
words word 0 sits in bits 63:0. When the word with ``out_word[1:0]`` = 3 is
taken, the buffer is full and the other buffer becomes the fill buffer.
``out_ready`` is high while the fill buffer is not full. Words must arrive
in order from word 0 of the chunk, which an assertion checks.

An item with ``out_end`` ends the chunk, and ``chunk_done`` pulses for the
lane in the next cycle with the chunk's page, index and error flag. A
failed chunk's partly filled buffer is simply not marked full. The next
chunk's words push its contents out, so it is never written.

Every packing buffer has its own clock gate (``ppe_clock_gate``). Its
enable is a word taken into that buffer, or ``reset``, and its test enable
is ``scan_en``. The full flags are not gated.

Arbiter and page hold
~~~~~~~~~~~~~~~~~~~~~

The arbiter rotates among the lanes whose oldest buffer is full and moves
one buffer per cycle into a two-entry write queue. It counts the writes that
it hands on for each page, and ``page_start`` clears the count. A buffer
that would be the page's 128th write is held until ``page_release`` is set
for that page, while the lane's other buffer keeps filling. This is how the
final write of a clean page waits until its remap may follow at once. A
failed page's release is set as soon as it fails, so nothing of it is held
for long.

The block address of a write is ``{page_frame[page], chunk, word[6:2]}``,
which is ``frame * 4096 + chunk * 1024 + (word / 4) * 32`` as a byte
address. The frame is looked up as the output register loads.

Write port and acceptance
~~~~~~~~~~~~~~~~~~~~~~~~~

Only ``wr_ready`` loads the write output register (``wr_valid``,
``wr_addr``, ``wr_data``), so it reaches 296 load enables and one registered
copy, 297 in all. The write queue works like the request queue of the fetch
unit, so a write can leave in every cycle and none is presented twice. The
page of the write in the output register is tracked from the queue and not
loaded by ``wr_ready``.

``write_accepted`` is the registered copy of ``wr_ready`` and a registered
copy of ``wr_valid``, joined by one gate. ``write_accepted_page`` comes
straight from a register. Both are high in the cycle that follows the
handshake edge, so the tracker registers them one cycle after the
handshake. That one cycle is the write assembler's share of the 4-cycle
bound on the remap.

``write_pending[p]`` is high while page ``p`` has a full packing buffer, an
entry in the write queue or a write in the output register. It is decoded
from registers without delay, so it is already high in the cycle of the
``chunk_done`` that follows a chunk's last full buffer, and it falls in the
cycle of the last ``write_accepted`` for the page.

A lane's last word reaches ``wr_valid`` two cycles after it is taken, when
the queue is empty and ``wr_ready`` is high.

Write assembler ports
~~~~~~~~~~~~~~~~~~~~~

========================================  =====  ==========================================
signal                                    dir    function
========================================  =====  ==========================================
``wr_valid``, ``wr_addr``, ``wr_data``    out    write port, registered at the pins
``wr_ready``                              in     load enable of the write register
``out_*``                                 in     per lane, output items of the lane
``out_ready``                             out    per lane, the fill buffer has room
``write_accepted``                        out    pulse, one for every write handshake
``write_accepted_page``                   out    page of that write
``chunk_done``                            out    per lane, pulse after a chunk's end item
``chunk_done_*``                          out    per lane, page, index and error of it
``write_pending``                         out    per page, a write not yet accepted
``page_frame``                            in     frame of each page
``page_start``                            in     per page, clears the page's write count
``page_release``                          in     per page, lets the final write go
``scan_en``                               in     test enable of the clock gates
========================================  =====  ==========================================

Decisions
---------

These points are not fixed by the specification and were decided here.

* ``chunk_valid`` is the dispatch handshake in the same cycle, so the
  lane's ``chunk_room`` must be a register or decoded from registers.
* Read errors are reported once for every bad beat. The tracker only needs
  the first.
* ``rd_rsp_last`` is not needed to steer beats, because the tag and each
  lane's request order place every beat. It is registered and checked by an
  assertion that the beats of a request come back to back.
* The page count that sets the hold counts writes handed to the queue,
  not buffers as they fill. Writes leave the arbiter one at a time, so
  exactly one buffer is the 128th even when several lanes fill buffers of
  one page in the same cycle.
* A beat with a tag at or above ``LANES``, or a dispatch to such a lane, is
  an error that only assertions report.
* Each lane's staging holds four beats, not the three of the design plan.
  With three beats, the testbench's sustained run measured 161.3 to 162.4
  cycles per page over seeds 1 to 5, against the specification's 160. Two
  requests of one lane that the controller returns back to back filled the
  staging and lowered ``rd_rsp_ready`` for every lane, which starved the
  lanes of raw chunks most. With four beats the same run measures 158.5 to
  159.7 cycles per page, and its ``order`` run 172.8 instead of 178.1. The
  fourth beat costs 1,024 flip-flops and about 4,500 cells with four lanes
  (see "Estimated size").

* Read requests are one beat long, and each lane has two credits beyond
  its input buffer. Three changes to the pacing were measured in the
  testbench, with four beats of staging, in cycles per page:

  ===================================  ============  =========  ==============
  pacing                               ``workload``  ``order``  ``order``,
                                       seeds 1 to 5             64 to 80 cycles
  ===================================  ============  =========  ==============
  two-beat requests, 16 credits        158.5-159.7   172.8      162.1
  one-beat requests, 16 credits        157.9-158.2   166.4      158.9
  one-beat requests, 18 credits        155.3-155.5   168.2      156.1
  18 credits below 8 buffered beats    156.1-157.4   165.7      158.2
  ===================================  ============  =========  ==============

  The last column is the ``order`` run with the workload's latency (64
  cycles plus up to 16) in place of its own 64 plus up to 48. The
  ``order`` run stays above 160 in every row because its mean latency of
  88 cycles lengthens the credit loop of raw chunks. The fourth row uses
  the two extra credits only while the lane's input buffer holds fewer
  than 8 beats. With returns in
  request order, or with at most one later request overtaking, it
  measures 167 to 170 with one-beat requests, so no tighter order bound
  brings it to 160. At 88 cycles of fixed latency and random order the
  third row measures 159.1. The third row is kept for its margin on the
  sustained workload. One-beat requests double the request rate, to one
  request a cycle on a busy channel.
* A lane is granted at most one request in four cycles. A review of the
  one-beat pacing showed that a lane fetching alone got consecutive grants,
  whose return in a run held ``rd_rsp_ready`` low for the other lanes (the
  raw case set, repeated, measured about 170 cycles a page). With the
  spacing the sustained workload measures 155.1 to 155.2 cycles per page
  over seeds 1 to 5, the ``order`` run at 64 to 80 cycles 154.8 to 159.0,
  and at 64 to 112 cycles 162.2.

Assertions
----------

======================  =============================================================
unit                    invariant
======================  =============================================================
fetch                   credits of a lane never exceed 18, and no beat is released that was not given
fetch                   no beat arrives for a lane without a chunk in flight
fetch                   no staging receives a beat that does not fit
fetch                   no input buffer holds more than 16 beats, or a beat not requested
fetch                   the beats of one request arrive back to back
fetch                   the request register never loads from an empty queue
write                   words of a chunk are packed in order, and a clean chunk ends after 128 words
write                   no empty buffer is granted
write                   the write register never loads from an empty queue
write                   no page gets more than 128 writes, and none in the cycle it starts
======================  =============================================================

Verification
------------

Each unit has a testbench under ``tests/unit``, run by the ``run.sh``
beside it for 4, 3 and 6 lanes. Each run prints its progress and ends with
``TEST PASS`` or ``TEST FAIL``.

The fetch testbench models the tracker, the lanes (chunk queue, input
buffer and a consumer that releases beats) and the controller. The
controller returns beats of a request back to back, with a latency of 64
cycles and up to 16 more, and picks any request allowed by the order bound,
or the worst one in ``order``. The bench checks every request against the
expected beat sequence of its lane, every word written to an input buffer
against memory, input-buffer overrun, descriptors, stable requests while
``rd_req_ready`` is low, and the page of every read error.

The write testbench models the lanes and the tracker (allocation, release
and in-order retirement). It checks every write's address and data, that no
write is presented twice or changed while waiting, that ``write_accepted``
follows each handshake by exactly one cycle with the right page, that no
page's 128th write is accepted before its release, that ``write_pending``
covers every waiting write, and that a failed page retires with exactly its
full groups written.

Read channel use with four lanes and consumers that take one word per
cycle, in beats per cycle and the share of cycles with ``rd_rsp_ready``
high. The first two rows use raw chunks. The last row is the ``order`` run,
with compressed chunks and 20 to 60 cycles of latency.

=======================  ======================  ======================
controller order         three beats of staging  four beats of staging
=======================  ======================  ======================
oldest allowed first     0.68, 74%               0.70, 91%
random within the bound  0.59, 60%               0.68, 82%
worst within the bound   0.36, 37%               0.40, 44%
=======================  ======================  ======================

In order, the credit loop limits the rate, to 16 beats per lane in a round
trip of about 90 cycles. With three beats, the gap to the random order
came from runs of one lane that filled its staging, and the fourth beat
closes most of it. The table predates one-beat requests. With them and
18 credits, the four-lane unit runs use 81% of the channel in ``streaming``
and 50% in ``order``, with ``rd_rsp_ready`` high in 98% and 54% of cycles. The write port takes one write per cycle with four or
six lanes streaming, and every cycle in which ``wr_ready`` is high with
writes waiting.

Estimated size
~~~~~~~~~~~~~~

Each unit was synthesized alone, with four lanes, at the slow corner with
LVT cells and 1.0 ns. These figures include an inverter on many flip-flop
outputs, because the library's flip-flops have only an inverted output.

========  ==================  ===============================  =========
unit      cells               cells with inferred clock gates  registers
========  ==================  ===============================  =========
fetch     11,568              8,980                            4,128
write     7,977               7,186                            3,085
========  ==================  ===============================  =========

Both units meet 1.0 ns in the synthesis estimate of the layout, with 150 ps
of input and output delay on their ports. Most of the fetch unit is the
staging and its word select. The figures above are for three beats of
staging (3,072 flip-flops with four lanes). The fourth beat adds 1,024
flip-flops, and in the synthesis of the whole engine it added 4,519 cells
(76,168 to 80,687) and 1,028 registers.
Most of the write assembler is the packing buffers (2,048 flip-flops), the
write queue and the output register.
