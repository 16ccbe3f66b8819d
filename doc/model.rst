Veena-PPE reference model
=========================

The reference model describes in Python what the engine must produce for a
command and how many cycles it should take. It compresses and decodes the
chunk format, checks commands, builds the expected page, completion status
and remap, and counts the cycles of every chunk and of a sustained run under
the lane rules of the plan (Veena-PPE design plan, "Lane pipeline"). It also
writes the testbench's case sets and fixes the workload mix of the sustained
run. It needs Python 3.11 and its standard library only.

============================  =================================================================
file                          contents
============================  =================================================================
``model/ppe_format.py``       compressor and decoder of the chunk format
``model/ppe_model.py``        command checks, chunk addresses, expected pages, status, hex files
``model/ppe_lane_cycles.py``  cycle model of the lanes, fetch unit, read channel and write port
``model/ppe_workload.py``     page generators and the workload mix
``model/gen_cases.py``        writes the case sets in ``tests/cases``
``model/test_model.py``       self-tests
============================  =================================================================

Running the model
-----------------

Run these from the repository root.

===================================================  ==============================================================
command                                              result
===================================================  ==============================================================
``python3 model/test_model.py``                      self-tests, ending with a line ``N passed, N failed``
``python3 -m pytest model``                          the same tests under pytest, where it is installed
``python3 model/gen_cases.py``                       rewrites every set in ``tests/cases``
``python3 model/gen_cases.py --report``              workload figures by page kind
``python3 model/ppe_lane_cycles.py DIR``             cycles per page of a case set, with per-lane stall counts
``python3 model/ppe_lane_cycles.py --speed-grades``  credit loop and rates of both input buffer depths at 89 cycles
===================================================  ==============================================================

``ppe_lane_cycles.py`` also takes these options.

========================  =================================================================
option                    effect
========================  =================================================================
``--chunks``              prints the decode cycles of every chunk
``--latency N``           memory latency in cycles (64, or 89 with ``--speed-grades``)
``--jitter N``            random variation of the latency, up to ``N`` cycles either way
``--seed N``              seed of that variation
``--lanes N``             number of lanes (4)
``--staging N``           beats of return staging per lane (3, or 4 with ``--one-beat``)
``--one-match``           at most one match segment in a copy cycle
``--first N``             measure from the remap of page ``N``
``--input-words N``       input buffer depth of a lane, 64 or 128 words (64)
``--one-beat``            one-beat reads, as the fetch unit issues them
``--order-window N``      the testbench's worst return order, reads up to ``N`` cycles early
``--speed-grades [DIR]``  credit loop and rates of both depths, from the sets in ``DIR``
                          (``tests/cases``)
========================  =================================================================

The sets are generated from fixed seeds, and a self-test regenerates them
and compares them byte for byte with the committed files. After you change a
generator, run ``gen_cases.py`` and commit the sets with it.

Compressed format
-----------------

The decoder follows the format in the interface document (Veena-PPE
interface, "Compressed format") and stops at the first error. It makes its
checks in this order, so a token that breaks two rules is named by the first:

#. token byte present, else the input ran out,
#. literal extension bytes present,
#. literal count within byte 1024, else output past byte 1024, checked before the literals are read,
#. literal bytes present,
#. chunk end if the literals reached byte 1024,
#. both offset bytes present,
#. offset bits [15:10] zero, then distance not zero, then distance not beyond the bytes produced,
#. match extension bytes present,
#. match within byte 1024,
#. after byte 1024, no input left over.

The match count of the last token, whose literals reach byte 1024, is not
used, and the compressor writes it as zero. A chunk may also end with a match
that reaches byte 1024, as the interface allows. The compressor never writes
one, and the directed set holds one.

==========================  ===================================================================
decode error kind           example in the self-tests
==========================  ===================================================================
``distance_zero``           offset bytes ``00 00``
``distance_beyond_output``  distance 5 after 4 literals
``offset_high_bits``        offset ``0x0404`` and ``0x8004``
``output_overflow``         literal count 1051, or a 1024-byte match after one literal
``input_underrun``          empty chunk, chunk cut in the literals, the offset or an extension
``input_leftover``          one byte after the last token
==========================  ===================================================================

The compressor is a greedy LZ77 with hash chains. It hashes the next 4 bytes
into 4096 chains, walks at most 256 earlier positions within 1023 bytes, and
takes the longest match of at least 4 bytes, the nearest one on a tie. No
match may reach byte 1024, so the last token always holds at least one
literal. A chunk whose encoding is 1024 bytes or more is stored raw. The
compressor is deterministic, and a chunk of zeros always encodes as
``1f 00 01 00 ff ff ff ee 10 00``.

Commands and pages
------------------

The model checks a command as the interface document describes (Veena-PPE
interface, "Commands") and completes a failed check with COMMAND_ERROR and no
page. Chunk ``i`` is read from ``region_base + slot * 64 + offset_i`` and
spans up to ``offset_(i+1)``, or up to ``cmd_length`` for chunk 3. A raw chunk
is copied as it is. A clean page is the four decoded chunks in order, and its
remap word is ``{host page, frame}``. The status codes are those of the
interface: 0 OK, 1 DECODE_ERROR, 2 COMMAND_ERROR and 3 READ_ERROR. Read
errors are not part of the case sets, because the testbench's memory model
injects them.

Lane cycle model
----------------

The cycle model runs the whole engine cycle by cycle with four lanes, chunk
``i`` of every page on lane ``i``. In every cycle it evaluates the write
port, then each lane's copy stage, parser, window and input-buffer write, then
the read return, the fetch unit, chunk dispatch and command acceptance. A
value that one unit produces in a cycle is seen by another in the next cycle
unless a rule below says otherwise. The plan leaves the rules below open, and
the model decides them as follows.

==============================  ==============================================================================
item                            rule in the model
==============================  ==============================================================================
input buffer                    Each beat is written one word a cycle, all four words, starting two cycles
                                after the beat is taken at the port. A word can enter the window two cycles
                                after it is written, through the buffer's read register.
window                          24 bytes. It takes the chunk's bytes of one input word in a cycle in which it
                                held at most 16 bytes at the start. Words before the chunk's first byte and
                                after its last are never read.
credit release                  A beat's credit returns when the window takes the beat's last word that the
                                chunk uses, and the fetch unit sees it in the next cycle.
parser                          One step a cycle, when the operation queue (4 entries) had room at the start
                                of the cycle and every byte of the step is in the window. A token with up to 8
                                literals is one step with its offset and match extension. A longer run is
                                split into steps of 8 literals, the first carrying the token byte and literal
                                extension, the last the remaining 1 to 8 literals with the offset and match
                                extension. A raw chunk is 128 steps of 8 literals.
copy                            An operation parsed in a cycle is usable in the next. The copy stage fills the
                                current aligned output word and emits it when all 8 bytes are present. It
                                touches at most two operations (parser steps) a cycle, the tail of one and the
                                head of the next, and literals are always available.
near match                      Distance under 64, from the recent-byte window. A match starts in a cycle only
                                if every source byte that it copies in that cycle was produced in an earlier
                                cycle. A distance under the bytes copied in the cycle (the repeat case) must
                                therefore start at the first byte of the cycle.
far match                       Distance of 64 or more, from the history RAM with one read a cycle. The copy
                                stage keeps the last word read. A piece of a match that needs two words that
                                are not kept costs one cycle, in which the first word is read. In a cycle in
                                which the port would be idle and no far match is in progress, the first source
                                word of the next far match already parsed is read ahead and kept. Two far
                                matches never share a cycle.
history RAM                     A word completed in cycle ``c`` is written in ``c + 1`` and can be read from
                                ``c + 2``. The model stops with an error if a read comes earlier.
pack and write                  A lane holds up to 8 finished words (two 32-byte buffers) and its copy stage
                                stalls when all 8 are held. A buffer filled in cycle ``c`` can be chosen by the
                                round-robin write arbiter from ``c + 2``, is written in the next cycle, and its
                                space returns the cycle after. ``wr_ready`` is always high.
final write                     A page's 128th buffer waits until two cycles after the previous page's remap.
                                The remap follows the 128th accepted write by one cycle.
read requests                   One request a cycle, two beats except a chunk's last beat, in lane rotation
                                among lanes that have a chunk to fetch and credits for the beats (16 a lane).
pacing                          After a request of ``n`` beats a lane's next request waits ``4n`` cycles, the
                                time its staging needs to drain them.
memory                          The first beat comes 64 cycles after the request handshake, which is one
                                cycle after the fetch decision. Beats of a request come back to back, one beat
                                a cycle on the channel. With latency variation, a later request may overtake
                                an earlier one, but never more than two of them.
``rd_rsp_ready``                High in a cycle when every lane held fewer than 3 beats of staging at the end
                                of the previous cycle. A beat counts from its handshake at the port until its
                                fourth word is written.
tracker                         One command accepted a cycle while fewer than 8 pages are in flight, and its
                                chunks dispatched one a cycle in command order from the next cycle. A lane
                                takes a chunk when its two-entry chunk queue has room and every read of its
                                chunks has been issued. A chunk leaves the queue with its last word.
==============================  ==============================================================================

The model reports two figures. The decode cycles of a chunk run from the
cycle that completes its first output word to the cycle that completes its
last, so 128 is the minimum. The sustained figure ``cycles_per_page`` is the
number of cycles from the first remap of a run to the last, divided by the
number of pages after the first, so it leaves out the fill latency of the
first page (225 cycles in the workload set). Only clean commands enter the
cycle model.

Workload
--------

The sustained run uses four kinds of page, each generated from a seeded
pseudo-random generator with no outside data.

================  ==========================================================================  =========
page kind         content                                                                     share
================  ==========================================================================  =========
text              sentences of 5 to 16 words from a list of 208 English and engineering       3 in 16
                  words, common words drawn more often (weight 1/rank), some numbers
structured        log records of 24, 32, 40, 48 or 64 bytes with a fixed header, sequence     6 in 16
                  number, timestamp, state, name and value, fields that repeat from record
                  to record
run-length        runs of 48 to 400 bytes of one byte value or of a pattern of 2 to 7 bytes,  4 in 16
                  with short random pieces between them
incompressible    uniform random bytes, stored as four raw chunks                             3 in 16
================  ==========================================================================  =========

The workload set holds 64 pages of this mix in a shuffled order. The table
gives the model's figures for them (``gen_cases.py --report``). Cycles per
chunk alone are those of a lane with its input already buffered. Cycles per
chunk in the mix include the fetch and write ports, and cycles per page are
those of a run of the workload's pages of one kind.

================  =====  ====================  ====================  ====================  ==============
page kind         pages  stored bytes a page   cycles a chunk alone  cycles a chunk, mix   cycles a page
================  =====  ====================  ====================  ====================  ==============
text              12     3141                  182.9                 183.1                 184.4
structured        24     1474                  133.3                 134.2                 134.3
run-length        16     163                   132.5                 132.4                 133.5
incompressible    12     4096                  128.0                 142.7                 154.0
mix               64     1951                                                              **147.4**
================  =====  ====================  ====================  ====================  ==============

Text pages are slow because most of their matches are short and far, so two
far matches often meet in one output word and an unaligned one pays its
extra read. Incompressible pages are held back by the credit loop, since 16
beats of credit cover about 72 cycles of request, latency and fill at 8 bytes
a cycle only nearly. The write port caps every kind at 128 cycles a page.

The figure depends on the memory model and on choices that the lanes may make
differently. The rows below change one setting at a time on the workload set.

=====================================================================  =============
setting                                                                cycles a page
=====================================================================  =============
as above (latency 64, staging 3, four lanes)                           147.4
latency 64, varying by up to 8 cycles either way                       157.3
latency 64, varying by up to 16 cycles either way                      159.3
staging of 4 beats, latency varying by up to 8 cycles                  150.2
staging of 4 beats, latency varying by up to 16 cycles                 151.9
latency 96                                                             160.7
latency 64 plus 0 to 16 cycles, from the ninth page, as the testbench  155.0
the same with staging of 4 beats                                       151.1
the same with one match segment a copy cycle                           162.7
one match segment a copy cycle (``--one-match``)                       155.1
three lanes                                                            196.5
five lanes                                                             131.4
six lanes                                                              128.0
=====================================================================  =============

Note that latency variation costs more than its mean suggests. When it
reorders returns, two requests of one lane arrive back to back, the lane's
three beats of staging fill, and ``rd_rsp_ready`` drops for every lane. A
fourth beat of staging removes most of that loss. A copy stage that takes at
most one match a cycle loses about 8 cycles a page, less whatever a read-ahead
of far-match words wins back, which the model does not include. Each text
page of the mix that a structured page replaces lowers the figure by about 3
cycles.

Input buffer depth and speed grades
-----------------------------------

The rules above issue the two-beat reads of the first plan, and the figures
above use them. With ``--one-beat`` the model issues reads as the fetch unit
does (Veena-PPE design plan, "Read channel pacing"), and ``--input-words``
sets the input buffer depth, 64 words in the 1.0 GHz parts and 128 in the
1.2 GHz part. Without these options every figure above is unchanged. The
one-beat rules replace those above as follows.

==============================  ==============================================================================
item                            rule with ``--one-beat``
==============================  ==============================================================================
read requests                   One beat a request, one request a cycle, in lane rotation among lanes with a
                                chunk to fetch and a credit. A lane has one credit for each beat of its input
                                buffer and two more for staging.
pacing                          After a request a lane's next request waits 4 cycles.
memory                          The request handshake is three cycles after the grant (the request queue and
                                the output register), and the beat comes the latency after the handshake.
staging                         Four beats a lane. A beat starts into the input buffer only while the buffer
                                holds fewer unreleased beats than its depth.
``rd_rsp_ready``                High in the next cycle when in every lane the words held, less 3, plus 4 if
                                ready is high now, come to at most 12.
worst order                     A due read starts first, oldest first. Otherwise a read due within the
                                window starts early and overtakes, keeping the last lane while it can. No
                                read passes an older one of its own lane or one overtaken twice.
==============================  ==============================================================================

At one page per 160 cycles a lane must take the 33 beats of an unaligned
raw chunk in 160 cycles, so a credit has to come back within
``160 * credits / 33`` cycles, rounded down. The engine's own 10 cycles, and
about 2 more on raw pages for the window and the grant spacing, come off
that loop, and the rest is the longest read latency that keeps the rate
(Veena-PPE interface, "The controller's side of the read channel").
``--speed-grades`` prints this credit loop for both depths, and the rates of
each at 89 cycles of latency, which is 74 ns at 833 ps. Raw pages are the
raw set sent three times with every read at the latency in request order,
and the worst order is the workload set with an order window of 8 cycles.
Both are measured from the ninth page, as the testbench measures them.

===========  =======  ============  ===========  ==================  ============  ====================
input words  credits  credit loop   latency      bound at the        raw pages at  worst order at
                                    bound        part's clock        89 cycles     89 cycles
===========  =======  ============  ===========  ==================  ============  ====================
64           18       87 cycles     75 cycles    75 ns (1.0 GHz)     172.6         149.1
128          34       164 cycles    152 cycles   126.6 ns (1.2 GHz)  137.0         144.4
===========  =======  ============  ===========  ==================  ============  ====================

The self-test ``test_speed_grades_hold_the_rate_at_89_cycles`` computes the same
figures. It holds the 1.2 GHz part to 128 words and 34 credits, both rates
at 89 cycles to 160, and the 64-word buffer above 160 on raw pages, so that
a wrong depth fails it. It was seen to fail with the 1.2 GHz part given 64
words, and with lanes that ignore the depth (raw pages at 172.6 cycles a
page).

The model's figures are a cross-check of the testbench's, not a substitute.
With 64 words at 74 cycles it gives 153.8 cycles a page on raw pages,
against the testbench's 158.4 on the RTL, and it holds 160 up to 79 cycles
against 75 in the RTL, so its credit loop is about four cycles shorter than
the RTL's. With 128 words it holds 160 on raw pages up to 150 cycles. At
89 cycles the 128-word lanes are held by the lanes and the write port
rather than by the credits (136.9 to 137.6 cycles a page at 64 to 100
cycles). The worst order leaves out the completion and remap backpressure
of the testbench's ``order`` run, so its figure is lower than the
testbench's (146.2 against 157.7 with 64 words at 74 cycles).

Case sets
---------

``model/gen_cases.py`` writes each set to ``tests/cases/<set>/`` as three
files. Each file begins with the line
``// generated by model/gen_cases.py, do not edit``, which ``$readmemh``
skips, and holds one hexadecimal word a line.

================  ========================================================================================
file              contents
================  ========================================================================================
``commands.hex``  One 128-bit word a command, in command order, then a line of 32 ``f`` characters.
                  Bits [1:0] expected ``cpl_status``, [5:2] ``cmd_chunk_raw``, [53:6] ``cmd_chunk_offset``
                  (offset ``i`` in bits [12i+17:12i+6]), [66:54] ``cmd_length``, [94:67] ``cmd_slot``,
                  [126:95] ``cmd_host_page``, and bit 127 zero.
``region.hex``    The compressed region as 64-bit words from region byte 0 (slot 0). Byte ``k`` is bits
                  [8(k mod 8)+7 : 8(k mod 8)] of word ``k / 8``. At most 32768 words.
``pages.hex``     The expected page of every command, 512 words each in command order, with the same byte
                  order. The page of a failing command is all zero.
================  ========================================================================================

================  ========  ==================================================================================
set               commands  contents
================  ========  ==================================================================================
``workload``      64        the workload mix above, shuffled, for the sustained run
``directed``      9         pages 0 to 3: every distance 1 to 24 at every output alignment, with three sets of
                            match and literal lengths. Pages 4 to 6: far matches of short tokens with
                            alternating distances, every pair of source and output alignment in each chunk of
                            page 4 (2 literals and a 6-byte match), other shapes and distances up to 907 in
                            pages 5 and 6. Pages 7 and 8: literal runs of 15, 16, 270 and 525 bytes, matches of
                            19, 274, 529 and 1000 bytes, literal-free short matches joined across operations,
                            last tokens of 1 to 525 literals ending at byte 1024, and a chunk that ends with a
                            match reaching byte 1024
``raw``           18        an incompressible page, the 16 patterns of raw and compressed chunks with the page
                            placed 0 to 63 bytes into its slot (``offset_0`` not zero), and another
                            incompressible page
``errors``        37        every even command is clean. The odd ones fail in this order: each decode error
                            kind of the format section, first in chunk 0 and then in chunk 3, then offsets
                            equal, offsets decreasing, an offset equal to the length, an offset beyond it, a
                            raw chunk of 1023 bytes and one of 1025 bytes
``small``         4         one clean page of each kind, for quick runs
================  ========  ==================================================================================

Every set's region stays under 256 KiB and every file under 1.5 MB.
