Decode lane
===========

A decode lane (``ppe_lane``) turns one compressed 1 KiB chunk at a time into
128 aligned 8-byte words. The fetch unit writes the chunk's beats into the
lane's input buffer, the lane parses one token per cycle, copies up to 8
output bytes per cycle, and hands each finished word to ``ppe_write`` with its
word index. It also keeps the chunk being rebuilt in its history RAM, from
which matches that reach 64 bytes or more back are read.

The lane has four modules: ``ppe_lane`` (chunk queue, input buffer, history
RAM, clock gate), ``ppe_lane_parse`` (input reads, compressed-byte window,
token parser), ``ppe_lane_copy`` (operation queue, copy stage, recent-byte
window, pack stage, output queue) and ``ppe_lane_history`` (history RAM reads
for far matches).

Ports
-----

All ports are on ``clk``. ``reset`` is the active-high synchronous logic reset.

==================  ===  ====================================================================
port                dir  function
==================  ===  ====================================================================
scan_en             in   test enable of the lane's clock gate
chunk_valid         in   pulse, a chunk is dispatched with the fields below
chunk_page          in   [2:0] page entry, returned as ``out_page``
chunk_index         in   [1:0] chunk of the page, returned as ``out_chunk``
chunk_length        in   [12:0] stored bytes of the chunk
chunk_skip          in   [4:0] bytes before the chunk in its first beat
chunk_raw           in   the chunk is stored raw (1024 bytes)
chunk_room          out  the two-entry chunk queue has a free entry
in_write            in   write ``in_data`` as the next input-buffer word
in_data             in   [63:0] input word, byte ``k`` in bits [8k+7:8k]
in_release          out  pulse, one input beat (four words) is free again
out_valid           out  an output item is presented
out_ready           in   ``ppe_write`` takes the item
out_has_data        out  the item carries a word
out_data            out  [63:0] output word, byte ``k`` in bits [8k+7:8k]
out_word            out  [6:0] word index in the chunk
out_page            out  [2:0] page entry of the item's chunk
out_chunk           out  [1:0] chunk of the item
out_end             out  the item ends the chunk
out_error           out  with ``out_end``, the chunk failed
==================  ===  ====================================================================

A clean chunk ends with word 127, which carries ``out_end``. A failed chunk
ends with an item that has ``out_end`` and ``out_error`` and no data.

Pipeline
--------

============  ==========================================================================================
stage         work
============  ==========================================================================================
input         input-buffer read of the next word into the 32-byte window, one word per cycle
parse         one parser step per cycle from a 12-byte view of the window, into the operation queue
history       far-match words read from the history RAM into a four-word buffer, one read per cycle
copy          up to 8 output bytes from literals, the recent-byte window or the history words
pack          finished aligned word to the output queue and, one cycle later, to the history RAM
============  ==========================================================================================

Input
~~~~~

The input buffer is written in order as a circular buffer of 64 words, and
each chunk starts at a beat boundary. The lane reads the words of a chunk in
order into a window of 32 bytes (four words), indexed by the byte position in
the chunk's beats modulo 32. A chunk's ``skip`` is therefore only the parser's
starting position. A word is read when it has been written in an earlier cycle
and its window slot holds no byte that the parser still needs. Each read of a
beat's fourth word raises ``in_release`` in the next cycle. Once the parser
has finished a chunk, clean or failed, the remaining words of the chunk's
``ceil((skip + length) / 32)`` beats are skipped as they arrive, and their
beats are released the same way.

Parse
~~~~~

The parser sees the 12 bytes at its read position and takes one step per
cycle.

=========================================  ==================================================================
step                                       bytes taken
=========================================  ==================================================================
token with 0 to 8 literals and a match     token, literals, offset, and one match extension byte below 255
token with 0 to 8 literals, last in chunk  token and literals
token or run with more than 8 literals     token (if any) and 8 literals. The rest follow in later steps
literal count of 15                        the token, then one literal extension byte per step
match extension byte of 255                one extension byte per step. The match follows as its own operation
=========================================  ==================================================================

Each step with output pushes one operation: up to 8 literals, already turned
to their output lanes, and an optional match. The parser keeps the output
position, so it checks every decode error in the step that meets it and
precomputes what the copy stage needs: the literal end, the match end, the
first source position, and the distance used after a short match's first
cycle. A raw chunk is parsed as one run of 1024 literals. The operation
queue holds four operations.

Copy
~~~~

The copy stage covers the 8 output positions from its position ``o``, in
aligned lanes (lane ``j`` holds the position whose low three bits are ``j``).
In one cycle it may join the tail of one segment and the head of the next,
where a segment is the literals or the match of an operation, with these
rules:

* at most two segments and at most one match per cycle,
* a match with a distance under 8 starts only at the start of a cycle,
* literals of the next operation join only if they do not finish it, or it has a match.

A match with a distance under 64 reads the recent-byte window, which holds the
last 64 bytes as eight aligned words. For each source lane the word is chosen
from the source position, and the bytes are then turned by the distance, so a
distance of 8 to 15 reads the bytes written in the cycle before. A distance
``d`` under 8 fills its first cycle from the last 8 bytes with a per-lane
select that repeats the last ``d`` bytes, and continues with the smallest
multiple of ``d`` that is at least 8 (8, 9, 10, 12 or 14), which reads the
bytes of the previous cycle like any other near match. The selects depend on
registers only, which keeps the register, select and shift loop to one cycle.

A distance of 64 or more takes the two oldest words of the history buffer, so
a far match produces 8 bytes per cycle while both are present and up to the
end of the first word when only one is. The copy stage drops each word once it
has used its last byte.

Pack
~~~~

A word is finished when the cycle's bytes reach lane 7. The finished word
goes to a two-item output queue with its index, and in the next cycle to the
history RAM at the same index. The copy stage runs only while the output queue
holds at most one item, so ``out_ready`` reaches no logic but the queue.

History reads
~~~~~~~~~~~~~

Each far match pushes its first and last source word into a four-entry
request queue. The reader issues one RAM read per cycle, in order, while the
word buffer, the reads in flight and the words used in this cycle leave room,
the request belongs to the chunk in the copy stage, and the word index is
below the number of words finished in that chunk. The read address is
registered, the RAM samples it in the next cycle, and its data is kept in the
word buffer at the end of the cycle after that. An assertion in ``ppe_lane``
checks every read against the words written in the current chunk, counting a
write at the same edge as not yet written.

Decode errors
-------------

The parser stops at the first error in the chunk. Operations queued before it
are still copied, so the words of the tokens before the error may be sent, and
no word that depends on the failing token is sent. The rest of the chunk's
input is skipped as it arrives. When every beat of the chunk has been
released, the parser queues an error operation, and the copy stage turns it
into the end item with ``out_error``. The partly filled word is dropped.

Chunk queue and clock gate
--------------------------

Each chunk-queue entry is done on the input side when its beats are all
released and on the output side when its end item is queued. The entry leaves
the queue when both are done, so ``chunk_room`` rises one cycle later. The
parser starts the next chunk as soon as the input side of the previous one
is done, while the copy stage may still be finishing it.

The lane's flops and both RAMs run on the output of one ``ppe_clock_gate``.
Its enable is asserted during reset, while a chunk is queued, while the output
queue holds an item, and in any cycle with ``chunk_valid``, ``in_write``, a
release pulse or a history write, so the clock stops only when the lane is
empty. Its test enable is ``scan_en``.

Decisions
---------

These points are not fixed by the plan, or differ from it:

* The compressed-byte window is 32 bytes rather than 24, because a power of two
  lets each input word go to a fixed slot with no shifter.
* Far-match words are read ahead into a four-word buffer instead of being used
  straight from the RAM. This removes the extra read at the start of an
  unaligned match whenever the reader is ahead, and keeps the RAM output off
  the copy stage's paths.
* A cycle never holds two matches, even two near ones, which keeps one
  gather and turn network in the copy stage.
* A chunk whose last match ends exactly at byte 1024 is accepted, as the
  reference decoder accepts it, and its token's match count is not checked
  against the end.

Verification
------------

The lane testbench ``tests/unit/lane/ppe_lane_tb.sv`` feeds chunks from a
vector file, holds the 16-beat input credit, checks the page and chunk tags,
every word index and every word of a clean chunk, checks that each failed
chunk ends with an error item, and prints the cycles from the first to the
last word of each clean chunk. ``tests/unit/lane/lane_vectors.py`` writes the
vector file from a case set (``--set tests/cases/workload``), from its own
directed chunks (``--directed``) or from pages of the workload mix
(``--workload N``). The testbench reads ``+vectors=FILE`` and takes
``+stall=P`` and ``+gap=P`` for random ``out_ready`` and ``in_write`` gaps.
Its sources are listed in ``tests/unit/lane/lane.f``. For example, from the
project root::

   python3 tests/unit/lane/lane_vectors.py build/lane/workload.hex --set tests/cases/workload
   verilator --binary --timing --top-module ppe_lane_tb -Mdir build/lane/obj -f tests/unit/lane/lane.f
   build/lane/obj/Vppe_lane_tb +vectors=build/lane/workload.hex

The run ends with ``LANE TEST PASS`` or ``LANE TEST FAIL``.

=================================  ======  ======  ===========================  ===========================
vectors                            chunks  errors  lane cycles per clean chunk  model decode cycles
=================================  ======  ======  ===========================  ===========================
case set ``directed``              32      0       158.5                        156.1
case set ``workload``              256     0       147.6 (raw chunks 128.0)     144.5 (raw chunks 142.7)
case set ``errors``                124     12      134.8                        not run
case set ``raw``                   72      0       140.4                        not run
own directed chunks                150     15      128.9                        not run
=================================  ======  ======  ===========================  ===========================

Every run passed in the simulator in two-state and four-state modes, also
with 30 to 50% random stalls on both sides. The lane figures are measured with
the input always available, while the model's include the fetch unit and
memory latency, which slow its raw chunks. On compressed chunks the lane is
about 5% slower than the model, because the model also joins a match tail
with the next operation's literals and match head in one cycle.

A trial synthesis of the lane alone at the slow corner, with LVT cells and the
RAMs' typical-only views, gave 11,038 cells (2,033 flops) and met 1000 ps by
an estimate of 4 ps. With clock gates inferred for the enabled registers it
gave 9,160 cells and missed by 8 ps, with the worst path from the parser's
read position through the view, offset and source position to the history
request. Both figures are estimates before placement.
