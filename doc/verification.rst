Veena-PPE verification
======================

The top-level testbench ``veena_ppe_tb`` drives the engine as the tiering
manager, the memory controller and the AHB host would, and checks every port
against the interface specification (Veena-PPE interface). It was written from
the specification alone, without reading the RTL. It instantiates
``veena_ppe`` once as ``dut`` with its default parameters, reaches nothing
inside it, and reads its stimulus and expected results from the case sets in
``tests/cases/``, which the reference model writes. The one internal signal it
sees is the gated clock of each clock gate cell, which the cell's simulation
model counts (see "Clock gates").

=============================  ==============================================================
file                           contents
=============================  ==============================================================
tb/veena_ppe_tb_pkg.sv         register map, case-set storage, random numbers, frame numbering
tb/veena_ppe_read_memory.sv    memory controller model of the read channel
tb/veena_ppe_tb.sv             clocks, resets, manager, AHB-Lite master, checks and runs
=============================  ==============================================================

Running the bench
-----------------

Each run is selected by plusargs, ``+test=NAME`` and optionally ``+seed=N``
(default 1). ``+period_ns`` sets the ``clk`` period (default 1 ns), and
sign-off adds it to every run with the period of the first clock in the
design description. ``hclk`` runs at 2.5 ns with a phase of 0.31 ns plus 0.1
ns for each unit of the seed modulo 9, so the two clocks never share an edge
and their relation changes from cycle to cycle. Every run starts with both
resets asserted at time zero for their shared minimum length of 20 ns, from
whatever state the simulator starts in, and ends with the line ``BENCH PASS``
or ``BENCH FAIL``. A run stops early after ten errors or after 400,000
``clk`` cycles, and a run that makes no progress for 30,000 cycles fails with
a summary of what is in flight.

Sign-off builds the bench with Verilator (``--binary --timing``) from the
project's root and runs each entry of the bench's plusargs list. The bench
also runs in the project's four-state simulator (see ``tools/README.rst``),
where control outputs that are unknown after reset fail the run. Stimulus
comes from the bench's own seeded generator, so both simulators drive the same
sequence.

Runs
----

=================  ===========  ======================================================================  ==========
run                case set     what it does                                                            findings
=================  ===========  ======================================================================  ==========
``workload``       workload     64 pages of the workload mix, every ready high, memory latency of 64     R1, R3, R4
                                to 80 cycles with random order between tags. Measures the sustained
                                rate and gives the activity for power.
``directed``       directed     every match distance at every alignment, far matches with alternating    R5
                                distances, extension bytes, chunks ending in a match. Random ready on
                                the write, completion and remap ports.
``raw``            raw          raw chunks in every combination, with the region placed 16 KiB below     C1
                                2^44 so that reads wrap through address zero. Then the set three
                                more times with every ready high and every read at the latency
                                bound of 74 cycles, in request order. Fails above 160 cycles per
                                page.
``errors``         errors       every decode error kind in chunk 0 and chunk 3, every command error,
                                and read errors planted in every third command that reads, half of
                                them with corrupted data. Completion ready is random. Then two pages
                                that the bench builds (see below): input that ends at a token
                                boundary in all four chunks, and the same chunks complete.
``backpressure``   workload     24 pages with every ready input toggling each cycle, ``wr_ready`` held   R1, R2, R4
                                low for up to 40 cycles when a frame has 123 or more writes, gaps in
                                the read returns and in the commands and frame pushes.
``order``          workload     64 pages with the worst return order the bound allows (the memory        R4, R6, S3,
                                keeps returning one lane while it may), every read at the latency        C1
                                bound of 74 cycles or up to 8 cycles earlier when it overtakes an
                                older one, and ``remap_ready`` low for stretches of 10 to 200 cycles.
                                Fails above 160 cycles per page.
``frames``         small        eight failing pages on the only eight frames with completions held,     R7
                                then eight clean pages that must reuse those frames, a command on an
                                empty cache, then a full cache (256 frames) with eight failing pages
                                in flight while a push is offered every cycle.
``reclaim_full``   workload     128 clean pages without popping until the reclaim queue holds 64, then
                                popping every 6 ``hclk`` cycles until every page is done.
``ahb``            small        reset values, field widths, read-only registers, ERROR on other sizes   R8
                                and unaligned addresses, IDLE and BUSY transfers, another slave's wait
                                states, pipelined transfers, ``enable`` and ``REGION_BASE`` changed
                                while pages are in flight, and at the end every unmapped address (0x30
                                to 0xFC) read and written with zero, each OKAY in the time of an
                                ``ID`` read, with ``CONTROL``, ``REGION_BASE`` and ``RECLAIM_STATUS``
                                unchanged after.
``reset_core``     small        ``rst_n`` alone in mid-traffic at the minimum length, a long reset      R8, S1, S2,
                                with AHB accesses during it (every unmapped address read and written    C2
                                with all ones, each OKAY in the time of an ``ID`` read), a sweep of
                                the reset's start over a bridge read, one ``clk`` cycle per step, a
                                sweep of the port clear over the end of a page (see below), and a last
                                reset in mid-traffic with ``test_mode`` set.
``reset_ahb``      workload     ``hreset_n`` alone during a reclaim pop, then a sweep of its start      R8
                                over reclaim pops and register writes, one ``clk`` cycle per step.
                                The workload's slots are all different, so a pop that a cut read
                                took is seen as a gap in the slots.
``reset_both``     small        both resets together at their minimum length, their start swept over    R9, S2
                                a bridge read or write one ``clk`` cycle per step.
=================  ===========  ======================================================================  ==========

Every run ends by reading ``STATUS``, ``FRAME_STATUS``, ``PAGES_DONE``,
``PAGES_FAILED``, ``LAST_ERROR``, ``LAST_ERROR_PAGE`` and ``RECLAIM_STATUS``
once the engine is idle, and by draining the reclaim queue through
``RECLAIM_POP``.

The ``errors`` run appends two pages of its own to the case set, because no
case set has a short input in chunks 1 and 2. Each chunk is one token with 15
to 64 literals and a match at the literal count's distance, coded with literal
and match extensions. In the first page every chunk's input ends at a token
boundary, 333 to 905 bytes into the output, and the byte after it is 0xFF,
which reads as a token with a literal extension. That page must complete with
DECODE_ERROR. The second page carries the same chunks at full length and must
complete with OK and the expected data.

The page end sweep of ``reset_core`` runs one clean page at a time with
``wr_ready`` held low under its last write and ``remap_ready`` held low until
its remap has been presented for three cycles. A first page without a reset
gives the cycles from the last write to the remap handshake (6 on the current
RTL, with the remap presented 3 cycles after the write). Each later step
releases the last write at a planned edge and starts ``rst_n`` so that the
ports clear at that edge plus 0, 1, and so on up to one cycle after the
handshake. In each step the bench checks the outcome that the interface
specification gives:

* When the ports clear at the last write, the write is not taken, and the page
  gets no remap.
* When the ports clear later but before the remap handshake, the page gets
  no remap and no completion, before or after the reset.
* The remap is presented within 4 cycles of the last write whenever the ports
  stay up that long, and a presented remap stays valid until the ports clear.
* When the ports clear after the handshake, the remap was real and nothing of
  the page appears after the reset.

The page is then sent again and must complete with OK, so the frame that it
lost is never written or published again. The run fails unless each of these
cases, and a remap presented but not taken, occurred at least once.

The last phase of ``reset_core`` sets ``test_mode`` while pages are in flight,
lets one page complete, applies ``rst_n`` at its minimum length with the
first-cycle accesses described below, and clears ``test_mode`` after two more
pages have completed.

Each reset run checks an access in the first cycle after the reset. After
``rst_n`` the bench writes ``REGION_BASE_LO`` with the address phase sampled
at the first ``hclk`` edge after the release, and a command is already valid
on the first ``clk`` edge. After ``hreset_n``, and after both resets, the first
transfer is sampled at the first ``hclk`` edge out of reset. Each sweep
step ends with the engine reprogrammed and at least one more page finished,
so the engine is seen to work after every reset.

Memory model
------------

The read channel model takes a request when ``rd_req_ready`` is high. A
read's latency is counted from the ``clk`` edge that takes the request to the
edge from which its first beat is valid, so the engine can take the beat one
cycle after its latency. Most runs use 64 cycles plus a random 0 to 16,
``directed`` adds 0 to 32, and ``errors`` and the first phase of ``raw`` add
0 to 24. Beats of a request return back to back. Requests with the same tag
return in order. A request may start only when no older request is waiting
with the same tag and no older request has already been overtaken twice, so
no request is overtaken by more than two later ones. Among the requests whose
latency is up and that may start, the model draws one at random.

The worst-order mode, used by ``order`` and by the second phase of ``raw``,
holds reads at the latency bound instead. A read whose latency is up starts
first, oldest first. Otherwise the model may start a later read up to 8
cycles early, but only when it overtakes an older one, and it keeps to the
last tag while it can, so that one lane's beats come in runs. With no early
window every read returns exactly at its latency and in request order, which
is what the ``raw`` phase uses. A read that starts after its latency, because
``rd_rsp_ready`` was low, is counted, and every run that measures the rate
prints the count with the longest latency seen. You can change the mode's settings for both runs with
these plusargs:

=====================  =========================================================  ==========================
plusarg                meaning                                                    default
=====================  =========================================================  ==========================
``+order_latency=N``   latency of every read in cycles                            74
``+order_spread=N``    random 0 to N cycles added to each read's latency          0
``+order_window=N``    cycles by which a read may start early to overtake         8 (``order``), 0 (``raw``)
=====================  =========================================================  ==========================

For example, ``+order_latency=64 +order_spread=48`` explores 64 to 112 cycles.

Beat data comes from the region image at every base that the run maps. A beat
waits while ``rd_rsp_ready`` is low. An error beat has ``rd_rsp_error`` set,
and its data is corrupted when its block address is odd. The model keeps
running through a core reset. At every ``clk`` edge with ``rst_n`` low it
drops every outstanding read and the beat that it is presenting, so no beat of
an old read reaches the engine after the reset.

Checks
------

=========================================================================  ================================
check                                                                      rule
=========================================================================  ================================
every write goes to a frame that was pushed, is not published and was      Ordering, Requests that meet
not lost in a core reset
the 32 bytes of every write match a clean page in flight at that offset,   Data interfaces
unless a failing page is in flight
at the first cycle of each remap the frame holds exactly 128 writes of     Ordering (R2)
the page since its command was accepted, one per 32-byte block, each
equal to the expected page
no block of a page is written twice before its remap                       Overview (R1)
``remap_valid`` is high at one of the four ``clk`` edges after the edge    Ordering (R6)
that accepted the page's last write, on every page of every run
``remap_valid`` and ``remap_data`` are held until ``remap_ready``, unless   Ordering, Resets
the ports clear in a core reset
a page whose last write was taken before the ports cleared gets no         Ordering (C2)
remap and no completion, and its remap was presented within 4 cycles of
that write if the ports stayed up that long
remaps carry the host page of the oldest clean page without one, so        Ordering
they leave in command order
completions come in command order with the expected host page and status   Completion status, Ordering
a clean page's completion is presented only after its remap was taken      Ordering
every read request lies inside the compressed bytes of a page in flight,   Commands, Addresses
at the region base sampled when its command was accepted, and a command
error causes no read
at most eight pages are in flight                                          Requirements
no command is accepted while ``CONTROL.enable`` is clear                   AHB-Lite registers
the engine never holds more than 256 frames (pushed and not published)     Requests that meet (R7)
every valid and ready output is low from the fourth ``clk`` edge after     Resets
``rst_n`` falls until it rises, and from the first edge in test mode
no control output, and no data field of a valid transfer, is unknown       Resets (R9)
once reset has acted
``ahb_readyout`` is high from the second ``hclk`` edge in ``hreset_n``     Resets (R8)
an ERROR response takes two cycles, IDLE and BUSY transfers get a          AHB-Lite registers
zero-wait OKAY, and an unselected transfer is ignored
``RECLAIM_POP`` gives the slots of clean pages in the order of their       Ordering, AHB-Lite registers
remaps, a slot only after its remap, and zero when empty
counters, ``LAST_ERROR``, ``STATUS``, ``FRAME_STATUS`` and                 AHB-Lite registers
``RECLAIM_STATUS`` agree with the bench once the engine is idle
the workload sustains one page per 160 cycles or better, and so do the     Requirements (R3), The
worst return order and raw pages at the latency bound                      controller's side of the read
                                                                           channel (C1)
every clock gate passes no edge while the engine is idle                   Decode lane, "Chunk queue and
                                                                           clock gate", Fetch and write
                                                                           units, "Packing"
=========================================================================  ================================

The bench does not assume the order in which the free-frame cache hands out
frames. It keeps every accepted write in a log and judges a page's writes
when its remap names the frame. Only writes accepted after the page's command
count for it, because a page holds its frame from acceptance to retirement. A
failed page's writes are not compared with anything, since its frame holds no
valid page, and they are dropped once every page older than them has
finished.

Decisions where the specification is silent
-------------------------------------------

* Only the fields that the register table defines are compared. Reserved bits
  of ``CONTROL``, ``REGION_BASE_HI``, ``STATUS``, ``FRAME_STATUS`` and
  ``RECLAIM_STATUS`` are not checked.
* A write that gets an ERROR response must not change the register.
* A write to a read-only register must leave it unchanged, and a write to
  ``RECLAIM_POP`` must not pop. Its response is not checked.
* An access to a core register whose address phase is in the first ``hclk``
  cycle after ``rst_n`` rises must end OKAY and take effect.
* A write cut by a reset may take effect, but not after a later write to the
  same register.
* A clean page's completion may not be presented in the same cycle as its
  remap's handshake or earlier.
* A reclaim pop cut by ``hreset_n`` may have popped one entry, so the next
  valid pop may skip exactly one slot.

Sustained throughput
--------------------

The ``workload`` run sends its 64 commands back to back with every ready high
and frames always available. ``FIGURE cycles_per_page`` is the number of
``clk`` cycles between the completion handshakes of the ninth and the last
page, divided by the pages completed in between (55), which leaves out the
first eight pages while the page table fills. ``FIGURE cycles`` is the
number of cycles from the first command handshake to the last completion.
The run fails above 160 cycles per page. The ``order`` run prints the same
measure for the worst return order as ``FIGURE order_cycles_per_page``. The
second phase of ``raw`` sends the raw set three times (54 pages) with every
ready high and every read at 74 cycles, and prints the same measure from the
ninth page of the phase to its last (45 pages) as ``FIGURE
raw_cycles_per_page``. Both are held to the same 160 cycles. With
``+order_latency=112`` both runs fail this bar (162.6 and 210.1 cycles per
page with seed 1).

Clock gates
-----------

Each lane and each packing buffer has its own clock gate. A lane's gate
opens only while the lane holds a chunk or output, and a packing buffer's
only when it takes a word (Decode lane, Fetch and write units), so every gate
is closed while the engine is idle. A gate that stays open changes no port,
so the bench watches the gated clocks through the cell model in
``tb/macros/ICGx1_ASAP7_75t_L.v``. Each
instance of the model adds itself to the package ``clock_gate_activity`` at
time zero, under its instance path, and counts the rising edges of its gated
clock there. The bench takes no instance name from the RTL. Every run ends
with the idle register reads, 40 cycles after the last completion, and the
bench fails the run when any gate counted an edge during those reads (225 to
1676 cycles, depending on the run), or when no gate counted an edge in the
whole run.

The check holds wherever the model is simulated. That is the RTL and the
netlist of sign-off's mutant runs, which keeps the twelve gate cells as
instances. Sign-off's gate-level runs build the cells from Liberty, so the
model is compiled but not used. The bench then prints that the check is not
made. A netlist with clock gates that synthesis inferred would put them under
the same check, and a gate on registers that load while the engine is idle
would then fail it.

Results on the RTL
------------------

The results in this section are those of the 1.0 GHz parts. The 1.2 GHz
part's follow under "DDR5-4800 speed grade". All twelve runs pass on the
current RTL with seeds 1 to 5. The ``raw`` phase draws no random numbers, so
every seed gives the same figure. At the interface's bound of 74 cycles it
gives 158.4 cycles per page, at 75 cycles 159.5 and at 76 cycles 160.7
(``+order_latency=N``), so the bound leaves one cycle in hand. The worst
order with reads moved up to 8 cycles early gives about 159.3 on the same
pages at 76 cycles, so returns in request order at the full latency are the
harder case for raw chunks. With seed 1 the twelve runs take 1.4 s of
simulation together in Verilator, and the longest, ``reclaim_full``, takes
0.26 s. In the four-state simulator all twelve runs pass with seed 1 from the
normal start.

================  =================================================================
run               note
================  =================================================================
``workload``      155.2 cycles per page (155.1 to 155.2 over five seeds)
``order``         157.7 cycles per page with the worst return order at 74 cycles
                  (155.1 to 158.3)
``raw``           158.4 cycles per page with every read at 74 cycles in request
                  order, with every seed
``reset_core``    remap presented 3 cycles after the last write, handshake after 6,
                  so the port clear is swept over 8 cycles
================  =================================================================

``reset_both`` also passes from random start states with all 12 seeds (1 to
12) of the check that ``make reset-random-start`` runs (Veena-PPE own sign-off
checks, "Random start check"). The assertions inside the RTL are
checked only while ``rst_n`` is high and the synchronized reset is released.
The synchronized reset is a register and holds a random value at the first
``clk`` edges, so assertions gated by it alone fired there on random state in
6 of the 12 seeds (for example ``lane 1 has 30 credits`` in the fetch unit).
The gating reaches no logic, and the synthesized netlist is the same file as
before the change (MD5 ``520c68e8bd19b5b48a5deebaa1ec65e2``).

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
counts a mutant as caught when a run fails or hangs. You can repeat a single
mutant with the ``.cmd`` file beside its log. With the runs above, 27 of 30
are caught over all modules and 18 of 20 in control logic in run 7. In a
quieter run the proof that the lane 1 history reader's reset mutant changes
no output finished within its minute and replaced it, which gave 28 of 30. The clock gate
check catches lane 3's gate enable held at 1 and its inverted test enable,
which ``directed`` and ``order`` fail on the mutants' netlist. The
``test_mode`` phase of ``reset_core`` catches a fetch port reset that stays
asserted in test mode. The short input page of ``errors`` catches a lane 1
parser that misses its input running out while the window holds a byte that
reads as a token. Line coverage is 99.6% and branch coverage 98.9%.

The survivors cannot change any output that the interface specification
(Veena-PPE interface) defines, so no run can catch them:

======================================================  ============================================================
mutant                                                  why no output changes
======================================================  ============================================================
lane 3 parser, bit 10 of the bytes present in the       The window holds 32 bytes, so the difference between the
window stuck at 0                                       bytes loaded and the read position lies between -31 and 32.
                                                        Bit 10 never decides the result there, because the sign bit
                                                        already makes a negative value read as no bytes.
lane 1 history reader's next word without its reset     The next word of a far match is written in every cycle that
                                                        marks the match as started, and it is read only while it is
                                                        started, which its own reset clears.
lane 3 history read address loaded in every cycle,      The history RAM samples an address only with its read or
lane 0 history write address loaded in every cycle      write enable, and in those cycles the address equals the one
                                                        the unchanged logic would load.
lane 1 staging counts a beat into its input buffer      Every beat drains all four words without a pause, so the
when word 1 drains instead of word 0                    count rises one cycle later by the same amount. It is read
                                                        only when the next beat's word 0 drains, at least three
                                                        cycles later, and is then the same.
======================================================  ============================================================

Faults in the front end's address decode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification (Veena-PPE interface, "AHB-Lite registers")
leaves 0x30 to 0xFC unmapped: they read zero, ignore writes and answer OKAY
after the one wait state of ``ID``, also while the core is in reset. A front
end that decodes its core registers from ``ahb_addr[7:3] <= 11`` instead of
``ahb_addr[7:2] <= 11`` sends 0x30 to 0x5C over the bridge, where each takes
six or more wait states, 0x44 to 0x5C reach ``CONTROL`` to ``RECLAIM_POP``,
and all twelve answer ERROR while the core is in reset.

Two benches catch that fault:

* The testbench's ``ahb`` and ``reset_core`` runs read ``ID`` and then
  write and read every unmapped address (task ``check_unmapped``): each
  access must answer OKAY, take as long as the ``ID`` read and, for a
  read, return zero. In ``ahb`` this comes after the engine has gone idle
  with ``enable`` set and ``REGION_BASE`` holding the run's second base,
  with writes of zero, and ``CONTROL``, ``REGION_BASE_LO``,
  ``REGION_BASE_HI`` and ``RECLAIM_STATUS`` must read unchanged after it.
  In ``reset_core`` it runs while ``rst_n`` is held, with writes of all
  ones. On the fault, sign-off's ``bench`` check fails these two runs of
  its sixteen ("write of unmapped 30 with the engine enabled took
  22.50 ns, an ID read 7.50 ns" and "write of unmapped 30 during rst_n
  answered ERROR", run 66). The testbench before it read and wrote only
  0x30, 0x7C and 0xFC, counted no wait states and passed the fault
  (run 62).
* The register unit's bench, test ``unmapped`` (Register unit, "Unit
  tests"), does the same at the unit with the core running and in reset,
  and fails on the fault in all seven of its runs, on the wait states, the
  data of 0x44 to 0x54, the changed ``CONTROL`` and ``REGION_BASE``, and
  the ERROR responses in reset (run 63).

Sign-off's mutant draw did not include this fault, and its figures on the
new testbench are those of the old one (93% and 90%, run 65).

DDR5-4800 speed grade
---------------------

The same testbench and case sets run on the 1.2 GHz parts through their own
design descriptions, ``design_ddr4800.json`` and ``design_ddr4800_eco.json``,
which differ only in their flow constraints. The RTL is compiled with the
define ``PPE_INPUT_BUFFER_1K``, so ``dut`` has 1 KiB input buffers, and
sign-off gives every run ``+period_ns=0.833``. The bench counts read
latency in ``clk`` cycles, so each latency stands for less time at 833 ps. The ``raw``
and ``order`` runs therefore take ``+order_latency=89``, the interface's
bound for this part (74 ns), and the other runs keep their latencies in
cycles. The workload figure is then a cycle-level figure, at a memory of 53
to 67 ns, and the rate at the latency bound is measured by ``raw`` and
``order``.

Runs at 833 ps
~~~~~~~~~~~~~~

All twelve runs pass on the RTL with seed 1 through the sign-off command
(``signoff run signoff/veena_ppe_ddr4800.toml --only design,bench``). The
table gives the read latency of each run in cycles and at 833 ps, and the
1.0 GHz figures of the same runs.

===================  ================  ===============  ===============  ==========================
run                  latency (cycles)  at 833 ps (ns)   cycles a page    1.0 GHz parts
===================  ================  ===============  ===============  ==========================
``workload``         64 to 80          53.3 to 66.6     152.7            155.2 at 64 to 80 cycles
``raw``, 2nd phase   89                74.1             144.2            158.4 at 74 cycles
``order``            81 to 89          67.5 to 74.1     156.9            157.7 at 74 cycles
``raw``, 1st phase   64 to 88          53.3 to 73.3     pass
``errors``           64 to 88          53.3 to 73.3     pass
``directed``         64 to 96          53.3 to 80.0     pass
every other run      64 to 80          53.3 to 66.6     pass
===================  ================  ===============  ===============  ==========================

In ``order`` every read is held to 89 cycles and may start up to 8 cycles
earlier only to overtake an older one. The larger input buffers give each
lane 34 beats of credit, which carries the rate at 89 cycles. The bench fails
each of the three measured runs above 160 cycles a page, and the level's
goals hold ``bench_cycles_per_page``, ``bench_raw_cycles_per_page`` and
``bench_order_cycles_per_page`` to the same 160. The level's ``goals``, ``coverage``, ``mutants`` and
gate-level runs (``gatesim``) ran with the routed part (runs 22 and 26, run
records ``runs/r15_ddr4800_signed_off.rst`` and
``runs/r18_ddr4800_eco_signed_off.rst``), with the same figures on both
revisions, since their RTL and bench are the same.

Reset sweep at 833 ps
~~~~~~~~~~~~~~~~~~~~~

The 1.2 GHz part states its reset minimums in nanoseconds, so the bench's
fixed reset lengths of 16 and 20 ns test them exactly. Its sweeps over a
bridge transfer and over a page end step 1.0 ns, however, which is one
``clk`` cycle at 1.0 GHz but skips about one cycle in six at 833 ps (design
review D3). The reset sweep, a bench of its own, covers every cycle. It runs
the 1.2 GHz part's RTL with ``clk`` at exactly 833 ps and asserts each reset
at its minimum length in every ``clk`` cycle of three windows, with a margin
of cycles on both sides:

=============  =============================================================  ==================
window         cycle 0 to the end of the window                               cycles swept
=============  =============================================================  ==================
bridge write   first ``clk`` edge after the ``hclk`` edge that samples the     -2 to 22
               address phase of a write of ``REGION_BASE_LO``, to the edge
               that ends its data phase
bridge pop     the same for a read of ``RECLAIM_POP`` with two slots in the   -2 to 22
               reclaim queue
page end       the edge that takes the page's 128th write, to the edge that   -6 to 13
               takes its completion
=============  =============================================================  ==================

``rst_n`` is held low for exactly 16.000 ns. ``hreset_n`` rises at the first
``hclk`` edge at least 20 ns after it fell, so it is low for 20.0 to
22.5 ns and at least 8 ``hclk`` edges. With both resets, both fall at once
and ``rst_n`` rises after exactly 20.000 ns. Every sweep runs twice, with the
reset 200 ps into its ``clk`` cycle and seed 1, and 700 ps into it and seed
2. After each case the bench checks the ports in reset, the registers after
it, an access in the first ``hclk`` cycle after it, the outcome of the cut
transfer or page that the interface specification gives, and a further page
with the expected data.

============  ==============  ==============  ==============  ======
reset         bridge write    bridge pop      page end        total
============  ==============  ==============  ==============  ======
``rst_n``     2 x 25 cases    2 x 25 cases    2 x 20 cases    140
``hreset_n``  2 x 25 cases    2 x 25 cases    2 x 20 cases    140
both          2 x 25 cases    2 x 25 cases    2 x 20 cases    140
============  ==============  ==============  ==============  ======

All 420 cases pass in 12 simulations on the 1.2 GHz part's RTL. After
``rst_n`` alone the first read went out in the first ``hclk`` cycle after
the reset in 37 of the 50 bridge cases. In the other 13 the cut transfer was
still in its data phase when ``rst_n`` rose, and the read followed it. The
guide beside the bench ("DDR5-4800 reset sweep") lists every check.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

On the 1.2 GHz part's RTL (run 22) the runs cover 99.5% of lines and 98.7%
of branches, and catch 27 of 30 mutants over all modules and 17 of 20 in
control logic. Five survivors are of the kinds in the table above (lane 3's
window bit 10, a history reader's reset, history addresses loaded outside
their enables, the staging count). The sixth holds the fetch unit's
condition ``lane_spacing[l] != 2'd0`` at 1, so every lane's spacing counter
cycles from reset on, all in step, and the unit grants at most one request
in four cycles. Every run of the testbench still passes with it at 833 ps,
since it checks data and the rate only. The fetch unit's own bench
(``tests/unit/fetch``, runs ``pacing`` and ``pacing_credits``) now checks
that each request leaves in the first cycle its lane may be granted, and it
fails on that mutant in all four of its configurations.

Place among the checks
~~~~~~~~~~~~~~~~~~~~~~

The reset sweep is one of the project's own checks (Veena-PPE own sign-off
checks, "Reset sweep"). ``make PART=ddr4800 own-checks`` runs it with the
part's other own checks, and ``make signoff`` runs those after the sign-off
command. CI runs the testbench of the base level only, so neither the
1.2 GHz part's bench runs nor the reset sweep run in CI.

==================================================  ====================  ===========================================
check on the 1.2 GHz part                           review rows           state
==================================================  ====================  ===========================================
sign-off ``design`` and ``bench``, twelve runs      D1, D2, D3 (lengths)  pass on the RTL
sign-off ``goals``                                  D1, D2                4 of 4 pass (run 22)
sign-off ``coverage``, ``mutants`` and ``gatesim``                        pass (run 22), see below
reset sweep at 833 ps                               D3 (every cycle)      420 of 420 cases pass
``reset_both`` from random start states             R9                    12 of 12 seeds pass on the RTL
four-state reset check                              R9                    PASS on the RTL and the synthesized netlist
==================================================  ====================  ===========================================

Error hold of the metal ECO
---------------------------

The metal ECO (``veena_ppe_metal_eco``) adds ``CONTROL.hold_error`` and
``LAST_ERROR.held`` to the register file (Veena-PPE interface, "Holding the
last error"). Its bench is this testbench with
``eco/veena_ppe_tb_hold_error.patch`` applied. ``make metal-tb`` copies
``tb/`` to ``build/metal_eco/tb`` and applies the patch there, so ``tb/``
stays the released bench of the other parts.

Sign-off takes at most twelve runs, and the metal ECO's design description
keeps the twelve released ones, so the error hold runs inside ``errors``. In
the patched bench ``errors`` first makes all of its released checks, on the
same traffic as the released bench. It then applies both resets together at
their minimum length to the idle engine, loads the errors set again without
its planted read errors and its two appended pages, returns the manager and
the memory to the settings of a new run, and programs the engine with a new
region base. Every phase of ``hold_error`` follows. A failure in the hold
phases therefore fails the metal ECO's sign-off, and the other parts never
run them.

The patch also adds the runs ``hold_error`` and ``hold_error_pair``, which
are not in any design description. You select them like the others, for
example ``+test=hold_error +seed=3``, on the patched copies of the RTL and
the bench, to work on the register file without the released traffic.

In the patched bench the scoreboard also keeps ``hold_error`` as last written
and the ``held`` bit that it expects. A failed completion loads the bench's
last error only while no error is held, and sets ``held`` when
``hold_error`` is set. The writes that program the engine keep
``hold_error``, and a core reset clears it with ``held``. Every run reads
``LAST_ERROR`` with bit 31 at its end. With ``hold_error`` clear, each of
the twelve released runs therefore expects exactly the released values. The
manager can also hold a completion at the port and take it at one planned
``clk`` edge.

Each failure is a copy of a command of the ``errors`` set under a new host
page. There are three kinds: a decode error, a command error, and a clean
page with a read error planted in one of its blocks. A status and a host page
therefore name exactly one failure.

=====================  ==========  ============================================================
run                    case set    what it does
=====================  ==========  ============================================================
``errors``             errors      the released run, then both resets and every phase of
                                   ``hold_error``
``hold_error``         errors      every phase in the table below, with 93 failures
``hold_error_pair``    errors      the failure between the two reads of the driver's sequence
                                   alone, four times. It fails on the released RTL.
=====================  ==========  ============================================================

======================  =====================================================================  ======
phase                   checks                                                                 review
======================  =====================================================================  ======
CONTROL read-back       ``CONTROL`` reads 1 after the reset and the ``enable`` write, then     S4
                        reads back exactly each of 3, 1, 2, 0 and 3 written to it
released driver         with ``hold_error`` clear, a failure of each status loads both         S4
                        registers and ``held`` reads 0. A failure between the reads of
                        ``LAST_ERROR`` and ``LAST_ERROR_PAGE`` gives the released values,
                        the page of the later failure
hold rules              a release write with ``hold_error`` clear does nothing. The first
                        failure after ``hold_error`` is set is held. Reads, a ``LAST_ERROR``
                        write with bit 31 clear and two later failures leave the pair, and
                        ``PAGES_FAILED`` counts every failure. Clearing ``hold_error`` clears
                        ``held``. Pages taken before ``hold_error`` is set and failing after
                        it are held
fault case              four times: a held read or decode error, the first read of
                        ``LAST_ERROR``, a command error taken 2 to 12 cycles after that read
                        ends, then ``LAST_ERROR_PAGE`` and ``LAST_ERROR`` again. The pair
                        must be the held one, and the driver must take it
back to back            four failures held at the port and then taken at once, with            S3
                        ``hold_error`` set, clear, and set with an error already held
sweeps                  a read and four kinds of write, each swept over a failed completion
                        one ``clk`` edge at a time (see below)
core reset              ``rst_n`` between the first two reads, once before the read of         S5
                        ``LAST_ERROR_PAGE`` (OKAY, zero) and once during it (ERROR). The
                        second read of ``LAST_ERROR`` reads zero, so the driver rejects the
                        pair. ``CONTROL`` reads zero after the reset
AHB reset               ``hreset_n`` alone between the first two reads keeps
                        ``hold_error``, ``held`` and the pair
======================  =====================================================================  ======

The completion port carries at most one transfer every other cycle, so two
failed completions are never closer than two cycles. The back-to-back phase
fails unless some failures were taken exactly two cycles apart.

Sweeps over a failed completion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench sees only the ports, so it first finds the ``clk`` edge that
performs a register access. Each step of the read sweep holds a command
error at the completion port and starts a read of ``PAGES_FAILED`` from an
``hclk`` edge that lies a fixed time after a ``clk`` edge. It then takes the
completion a chosen number of ``clk`` edges after that ``clk`` edge, one more
in each step. The first step whose read no longer counts the failure is the
boundary. Its failure is counted at the edge that performs the read, because
a read in the cycle of a failure returns the values from before it. Every
later transfer starts at the same time after a ``clk`` edge, so the bridge
performs it at the same edge. The read sweep fails if a read counts a
failure that was taken later than one it missed.

The writes are then swept over the boundary, each step with a freshly
loaded pair. The outcome that the bench expects depends on where the
failure lies against the write's cycle:

===========================================  =========================  =========================  =========================  =====
write                                        failure before             failure in the same cycle  failure after              steps
===========================================  =========================  =========================  =========================  =====
``LAST_ERROR``, bit 31 set (0x8000_0000      held pair kept, ``held``   new pair, ``held`` set     new pair, ``held`` set     2 x 5
and 0xFFFF_FFFF)                             clear
``LAST_ERROR``, bit 31 clear (0x7FFF_FFFF)   held pair, ``held`` set    held pair, ``held`` set    held pair, ``held`` set    3
``CONTROL`` setting ``hold_error``           new pair, ``held`` clear   new pair, ``held`` clear   new pair, ``held`` set     3
``CONTROL`` clearing ``hold_error``          held pair, ``held`` clear  held pair, ``held`` clear  new pair, ``held`` clear   3
===========================================  =========================  =========================  =========================  =====

A step at the boundary that passes is a failure in the ``clk`` cycle of the
write. The run counts them and fails unless every kind of write met one.
This rests on the register file performing a read and a write of the same
timing at the same ``clk`` edge, as the bridge does (Register unit,
"Bridge"). The bench cannot see that edge itself.

Results
~~~~~~~

``errors``, ``hold_error`` and ``hold_error_pair`` pass on the patched RTL
with bench seeds 1 to 12 in Verilator, built as sign-off builds the bench,
and with seed 1 in the four-state simulator. Sign-off's bench check passes
the twelve runs of the metal ECO's design description on the patched RTL.
The patched ``errors`` simulates about 28 us against the released run's 6 us
and takes well under a second, against the 40 s that the design description
allows a run. At the specification's clocks the boundary is 17 ``clk`` edges after the
``clk`` edge before the sweep's ``hclk`` edge, at every phase that the seeds
give (60 to 960 ps after a ``clk`` edge). Each pass through the phases meets
two release writes, one write of bit 31 clear, one setting and one clearing
of ``hold_error`` in the cycle of a failure, and nine pairs of failures two
cycles apart.

The eleven other released runs with the patched bench on the patched RTL
print the same lines as the released bench on the released RTL with seeds 1
to 5, and so does ``errors`` up to its resets before the error hold. On the
released RTL ``errors`` passes its released part and fails in the error hold,
and ``hold_error_pair`` fails with the page of the later failure in the pair
(run record ``runs/r21_hold_error_fault_case.rst``).

``errors`` and ``hold_error`` also fail on each of these broken copies of the
patched register file, and ``hold_error_pair`` on two of them:

=====================================================  ==================================================
broken copy                                            first failing check
=====================================================  ==================================================
a failure with the release write is not loaded         release sweep, failure in the write's cycle
a failure with the release write leaves ``held``       release sweep, failure in the write's cycle
clear
any ``LAST_ERROR`` write releases, bit 31 ignored      write with bit 31 clear
a read of ``LAST_ERROR`` releases                      reads keep the pair
clearing ``hold_error`` keeps ``held``                 hold rules
``held`` set with ``hold_error`` clear                 released driver, in ``errors`` its released part
a failure with the write that sets ``hold_error``      ``CONTROL`` sweep, failure in the write's cycle
sees the new setting
a failure with the write that clears ``hold_error``    ``CONTROL`` sweep, failure in the write's cycle
is loaded while ``held``
``LAST_ERROR_PAGE`` loaded while ``held``              hold rules, page of a later failure
``CONTROL`` bit 1 not read back                        read-back
``hold_error`` not cleared by a core reset             core reset, ``CONTROL`` reads 2
=====================================================  ==================================================

Not covered by these runs:

* A releasing write cut by ``hreset_n``. The AHB reset is applied only with
  no transfer in flight.
* Wrap-around of ``PAGES_FAILED`` while a pair is held.
* The sweeps at another ``clk`` period. The metal ECO exists only at 1.0 GHz.

Not covered
-----------

* Scan shift is held at zero, and ``test_mode`` is set only in the last phase
  of ``reset_core``. The scan chains have their own shift simulation.
* Counter wrap-around of ``PAGES_DONE`` and ``PAGES_FAILED``.
* ``LANES`` other than 4, because the bench does not override parameters.
* The lane's assertion that no history word is read before it is written
  (R5) belongs to the lane and is not repeated here.
* The same frame pushed twice, which the specification leaves to the manager.
* A write to a frame that sits in the free-frame cache is caught only when its
  data matches no page in flight.
* Clock gates in sign-off's gate-level runs, whose cells do not use the
  bench's model (see "Clock gates").
* On the 1.2 GHz part, the rate at the latency bound is measured only by
  ``raw`` and ``order``. The workload runs at 53 to 67 ns of memory latency.
* The testbench makes each half period of ``clk`` from ``+period_ns``, and
  with its 1 ps resolution 0.4165 ns rounds to 417 ps. With
  ``+period_ns=0.833`` the bench therefore runs at an 834 ps ``clk`` in the
  simulator of the own checks, which is the case in the random start check
  of the 1.2 GHz part. The reset sweep runs at exactly 833 ps.
* The reset sweep does not model metastability, so a synchronizer resolves
  at its first sample. It applies no reset in test mode or from a random
  start state.
