Page tracker, free-frame cache and reclaim queue
================================================

The page tracker (``ppe_tracker``) is the engine's control unit. It takes
promotion commands, checks them, gives each one a page-table entry and a
frame, dispatches the four chunks to the lanes, counts the writes of each
page and retires pages in command order with a remap, a completion and a
reclaim push. The free-frame cache (``ppe_free_frames``) holds the frames
that the manager pushes, and the reclaim queue (``ppe_reclaim``) holds the
slots of promoted pages until the registers pop them. The port behaviour is
specified in the interface document (Veena-PPE interface), and the
connections between units in the design plan (Veena-PPE design plan,
"Connections" and "Retirement"). This document describes how the three
units meet those rules, what their neighbours must guarantee, and what the
ordering models found.

Command intake
--------------

Every command input is registered at its pin, and ``cmd_ready`` comes from a
flop. Because the tracker cannot see ``cmd_valid`` before its input
register, ``cmd_ready`` is high for one cycle at a time, and only while the
intake is empty, fewer than eight pages are in flight, a frame is available
and ``enable`` is set. A command taken at an edge is checked in the next
cycle and held in the checked-command register until it gets a page entry.
The tracker then accepts at most one command every four cycles, which is far
above the page rate of one every 128 cycles.

The check computes the four chunk sizes and flags a command error as the
interface document defines it. The compressed page's base address
(``region_base + cmd_slot * 64``) is formed in the same cycle, so
``REGION_BASE`` and ``CONTROL`` are sampled in the cycle after the
handshake. A command-error command takes an entry but no frame and sends no
chunk. Note that a command is taken only while a frame is available, even
one that later fails its check.

========================  =============================================================
cycle after handshake     action
========================  =============================================================
1                         command checked, sizes and base address computed
2 or later                entry allocated at the tail, frame popped, ``page_start`` set
3 or later                first chunk offered to the fetch unit
========================  =============================================================

Chunk dispatch
--------------

The dispatch register holds one command's chunks. It is loaded at
allocation, and a command waits in the checked-command register while the
previous command still has chunks to send. Each chunk goes to the lane under
the rotation pointer, so with four lanes chunk ``i`` always goes to lane
``i``. A chunk leaves at an edge where ``dispatch_valid`` and
``dispatch_ready[dispatch_lane]`` are both high. Command-error pages send
nothing, so the rotation is not disturbed.

Page table and retirement
-------------------------

The page table is a ring of eight entries in command order. Each entry
holds the host page, slot, frame, a done bit for each chunk, the decode
and read error flags, the count of accepted writes, the release bit and the
remap state. Three pointers walk the ring: the tail allocates, the remap
stage follows the oldest page without a remap, and the head retires.

The remap stage looks at one entry at a time.

* A page that has failed (command error, decode error or read error) is
  passed at once. It never gets a remap, so it does not hold back younger
  remaps.
* A clean page (every chunk done without error) gets its release bit. The
  write unit then lets its final write go.
* When the page's 128th write is accepted, the remap is loaded into the
  remap output register. The tracker counts the write that is arriving in
  the same cycle, so ``remap_valid`` rises at the second edge after the edge
  that accepted the write (see "Timing" below).
* The stage moves on when the remap has been taken.

Because the stage releases only the page that it is looking at, and stays
there until the remap is taken, a clean page's final write is never
presented while an older remap is still waiting (review findings R2 and
R6). A failed page's release bit is set as soon as it is known to have
failed, so a held write of that page drains.

The head retires pages in order, one every other cycle at most.

===================  =============================================  ======================================
page                 retires when                                   outputs
===================  =============================================  ======================================
clean                its remap has been taken and the reclaim       completion OK, reclaim push of the slot
                     queue has room
failed               every chunk is done and ``write_pending``      completion with the error status,
                     is clear for it                                frame returned to the cache
command error        its turn comes                                 completion COMMAND_ERROR
===================  =============================================  ======================================

A page counts as in flight from its allocation until the manager accepts
its completion. The count (``pages_in_flight``, read as ``STATUS``) falls in
the cycle after the completion handshake, not when the head retires the
page. A retired page whose completion still waits in the output register
therefore keeps its place, so with ``cpl_ready`` held low the tracker holds
at most seven pages in the ring and one in the register, and takes no ninth
command.

A clean page's completion is loaded only after its remap has been taken, so
the manager never sees a completion before the translation block has the
mapping. A younger clean page's remap may leave before an older failed
page's completion, because remaps and completions are each in command
order, but not merged. READ_ERROR takes priority over DECODE_ERROR.

Remap and completion ports
--------------------------

Both ports follow review finding R1. The output register's valid flop
loads from ``remap_ready`` (or ``cpl_ready``) in the same cycle, and the
rest of the tracker sees a registered copy. The tracker offers a new remap
or completion only while the output register is empty, so a transfer is
never presented twice. Each port therefore carries at most one transfer
every other cycle. The completion counters in the registers are pulsed in
the cycle after the handshake (``completed_ok`` or ``completed_failed``,
with ``failed_status`` and ``failed_host_page`` taken from the output
register, which still holds the completion in that cycle).

Free-frame cache
----------------

The cache keeps its frames in the 256x32 single-port RAM as a ring, with a
prefetched head register that the tracker pops. Pushes from the port and
frames returned by failed pages enter a four-entry staging queue in front
of the RAM. In each cycle the RAM port either refills the head (when it has
been popped and the RAM holds frames) or writes the oldest staged frame.
When the RAM is empty, a staged frame goes straight to the head. The order
in which frames are handed out is not specified.

``free_ready`` follows review finding R7. It is high for one cycle at a
time, and only while the occupancy, the frames held by pages in flight, a
push taken at the last edge and a returned frame on its way back sum to
less than 256, and fewer than two frames are staged. A frame returned by a
failed page therefore always has room.

=====================================  ============================================================
case                                   outcome
=====================================  ============================================================
push into an empty cache               ``frame_available`` rises in the third cycle after the handshake
push and pop in one cycle              both take place
frames held by pages in flight         counted from the pop until the page retires
occupancy (``free_count``)             frames in the head, the staging and the RAM
=====================================  ============================================================

Reclaim queue
-------------

The reclaim queue uses the same structure on the 64x28 single-port RAM, with
a two-entry staging queue, and keeps first-in first-out order. The tracker
pushes the slot of each clean page one cycle after the page retires. The
registers pop with ``reclaim_pop``, which is ignored while
``reclaim_head_valid`` is low. After a pop the head is refilled from the RAM
two cycles later, so the registers must leave at least two cycles between
pops (the clock-crossing bridge leaves many more). ``reclaim_room`` is
registered, which is exact because pushes are at least two cycles apart.

What the neighbours must guarantee
----------------------------------

The tracker's rules hold only if the units around it keep these timing
contracts. The models assume them, and the testbench should check them.

=============================  ==============================================================================
signal                         contract
=============================  ==============================================================================
``write_accepted``             one pulse for each accepted write, in the cycle after the accepting edge
                               (one more register is allowed; two break the remap bound)
``write_pending[p]``           high from the cycle in which a full buffer of page ``p`` exists until the cycle
                               of the ``write_accepted`` pulse of its write
``chunk_done``                 sent once every word of the chunk is packed, without waiting for its writes
``read_error_valid``           at most one a cycle, and before the ``chunk_done`` of the chunk that the beat
                               belongs to
final write hold               the buffer that makes 128 full buffers of a page waits for ``page_release[p]``
``page_start[p]``              clears the write unit's count of full buffers of page ``p``
``page_frame[p]``              stable from ``page_start[p]`` until the page retires
=============================  ==============================================================================

Timing
------

Every input from the fetch and write units is registered at the tracker,
because they come from across the core. A page's last write, accepted at
edge 0, reaches the write unit's pulse in cycle 1, the tracker's input
register at edge 1, and the remap register at edge 2, so the translation
block samples ``remap_valid`` at edge 3. The requirement is edge 4, which
leaves one cycle for a register in the write unit. The widest logic is the
8:1 selection of the entry under each pointer and the 44-bit chunk address
add in the dispatch register.

Resets
------

Port valid and ready flops (``cmd_ready``, the command input valid, the
remap and completion valid flops and their registered copies,
``free_ready`` and the push input valid) are reset by ``port_reset``.
Everything else is reset by ``reset``, one cycle later. The RAM enables are
held low during ``reset``. A reset drops every page in flight without a
completion, and the cache and the reclaim queue come out of reset empty.

Ordering models
---------------

The ordering rules were checked in Murphi before the tracker's RTL was
written, and the models were later brought in line with the RTL's in-flight
count. Run them with
``make model``, which builds and runs each model under ``build/model``. A
model passes only when its search finishes within five minutes with no
error, no deadlock, no failed invariant and every cover point hit. Set
``THREADS`` to choose the thread count (two by default).

The models work at the smallest size at which requests collide. Two page
entries stand for the RTL's eight. Two is the smallest count at which a
younger page can finish, fail or be released while an older one is still in
flight, and at which a completion can wait in the output register while
another page is in the ring. The in-flight limit has the RTL's form. A page
counts from its allocation until the tracker sees its completion taken, so
with ``cpl_ready`` held low a model holds one page in the ring and one in the
completion register, as the RTL holds seven and one. Two lanes stand for
four, two chunks a page for four and two writes per chunk for 32. The
free-frame cache holds two frames against the RTL's 256, so that the frames
held by two pages in flight can fill it, as eight held frames fill the RTL's
cache when it holds 248. A third frame lets the manager offer a push while
the other two are held or cached. ``free_ready`` rises only while
the occupancy, a push not yet in the cache, a frame on its way back and the
frames held sum to less than the cache size, which is the rule of the RTL
and of design review case C3.

=================================  ===========================================================  =========  ======
model                              what it covers                                               states     time
=================================  ===========================================================  =========  ======
message model                      tracker, lanes, packing buffers, write port, remap and       8,330,680  63 s
                                   completion ports, free-frame cache and reclaim queue, with
                                   any delay on each message. A message that a state does not
                                   expect is an error.
pipeline model, two chunks a page  the tracker cycle by cycle with its page table, the          486,082    210 s
                                   packing buffers, the final-write hold and release rule,
                                   both output registers, the in-flight count, frames held
                                   and ``free_ready``
pipeline model, one chunk a page   as above, with pages on alternate lanes, so a younger        62,044     30 s
                                   page can finish first
=================================  ===========================================================  =========  ======

The times are for four threads on the project's build machine. The search
of the two-chunk pipeline model takes about 25 s, and the rest of its time
is spent proving that every page can drain, which runs on one thread, so
more threads do not shorten it.

Both models check that no remap is presented before every write of its
page is accepted, that remaps and completions leave in command order, that
no failed page is remapped or reclaimed, that no frame is handed out twice
or lost, that no write lands in a frame that its page no longer holds, that
a page counts as in flight until its completion is taken, and that no state
deadlocks. The pipeline model also checks that the remap is presented
within four cycles of its page's last accepted write, that no remap is
presented twice, and that every page can drain.

Each model undefines the fields of an idle entry, buffer or message, and the
write counts of a retired page, so that two states differ only in what the
hardware holds. The pass rule was seen to fail on copies of the models with
one rule broken. With ``free_ready`` blind to the push on its way in, the
message model breaks the cache size in 20 states and the one-chunk pipeline
model overflows the cache in 489. With the in-flight count taken from the
ring alone, the message model takes a third page while a command-error
completion waits in the register, which is the ninth command of the RTL at
full size. A run cut off by the five-minute limit also fails.

Counterexamples and cases for the testbench
-------------------------------------------

Each counterexample below was found by a model while it was written, some
with a rule taken out to see that the model notices. Each one is a case for
the testbench.

=====  ===========================================================  ============================================  ==========================================
case   counterexample                                               design answer                                 testbench case
=====  ===========================================================  ============================================  ==========================================
M1     A read error arrived after the ``chunk_done`` of its chunk,  The read error is sent before the chunk can   Read error on the last beat of a chunk,
       so the page looked clean and could be released and           end, and both reach the tracker with the      with the lane fast: status READ_ERROR,
       remapped.                                                    same delay.                                   no remap, no reclaim.
M2     A failed page retired while its last accepted write was      ``write_pending`` stays high until that       Failed page whose last write is accepted
       still on its way to the tracker. The entry was reused and    write's accepted pulse is sent.               just before it retires, followed at once
       the late pulse was counted for the new page.                                                               by a command in the same entry.
M3     With ``chunk_done`` sent only after the chunk's writes were  ``chunk_done`` follows the packing of the     A page whose final write is held while
       accepted, the held final write waited for the release, the   last word, not its write.                     another lane is still decoding.
       release for the page to be clean, and the page for
       ``chunk_done``: a deadlock.
M4     The translation block took a remap, the host freed the       Not a fault: the older page has no write      Manager that pushes a mapped frame back
       frame and pushed it back, and a new command got it while     left. ``page_frame`` of a remapped page may   as soon as its remap is taken.
       the old entry still named it.                                equal another entry's.
P1     The tracker dropped ``frames_held`` at retirement, and the   ``free_ready`` counts the returned frame on   Cache kept full while failed pages
       cache counted the returned frame a cycle later, so           its way back.                                 retire back to back.
       ``free_ready`` rose for a push that overflowed the cache.
P2     With ``free_ready`` ignoring the frames held, two failed     The R7 rule.                                  Eight failing commands in flight with
       pages returned their frames into a full cache.                                                             the cache at 255.
P3     Retiring a page when its issued writes equal its accepted    A clean page's remap waits for 128 accepted   ``wr_ready`` low near the end of a page,
       writes published the remap while the last write sat in a     writes (R2).                                  with the last buffer still packing.
       packing buffer.
P4     Letting a clean page's final write go as soon as the page    Only the page at the remap stage is           ``remap_ready`` low for a long time while
       was clean made its remap leave more than four cycles after   released (R6).                                younger pages finish.
       the write, behind an older remap.
P5     Two lanes started chunks with read errors in one cycle, and  One read error a cycle, because the read      Read errors on two chunks of different
       one error was lost.                                          channel brings one beat a cycle.              pages in consecutive beats.
=====  ===========================================================  ============================================  ==========================================

What the models leave out
-------------------------

Both models leave out the sizes of the RTL. The eight-entry ring, the
128-write count, counter widths and the 256-frame cache are not checked.
They treat the fetch unit and the lanes as sources of chunk ends and read
errors with any timing that the contracts above allow, and the memory
channels, byte data, frame addresses and write data are not modelled.
Resets are not modelled, so a reset in mid-traffic is left to the
testbench.

The message model has no clock. Every message can take any delay, so it
checks order and ownership but not the remap bound. Each command carries
its outcome from the start, a read error always falls on lane 0's chunk and
a decode error on lane 1's, and each lane has a single packing buffer. It
checks that no state deadlocks but not that every page can drain, because
its state space is too large for that proof.

The pipeline models take the checked-command register as part of the
intake, send a page's chunks to the lane queues at allocation in place of
the dispatch register, and model the free-frame cache by its occupancy, not
by its RAM, staging and head. Because of that, ``cmd_ready`` and
``free_ready`` may each stay low in any cycle, which stands for ``enable``,
the head refill and the staging term of the RTL, so every port timing of
the RTL is one that the models allow. They do not model the reclaim queue,
so a clean page retires as if the queue always had room. Each command
carries its outcome from the start, a read error comes with the first word
of chunk 0, and a decode error ends the last chunk after its first word. The
write unit's accepted pulse comes in the cycle after the accepting edge,
without the further register that the contract allows. In the two-chunk
model every page uses both lanes, so a younger page cannot finish before an
older one, and the one-chunk model, with pages on alternate lanes, covers
that case.

These parts are left to the testbench.

Unit testbench
--------------

``tests/unit/tracker/run.sh`` builds a testbench of the three units in
Verilator, with a stand-in for the fetch unit, the lanes and the write unit
that follows the contracts above. It runs 96 commands in three phases
(mixed commands, failing commands with the cache kept full and the
completion port stalled, and long ``remap_ready`` stalls) and checks the
order and status of completions, remap timing and order, reclaim order,
frame ownership on every write, and that the page table and the cache both
fill. Set ``SEED`` to change the random sequence.
