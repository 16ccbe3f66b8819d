Register unit
=============

The register unit (``ppe_regs``) is the engine's AHB-Lite slave. Its front
end (``ppe_regs_ahb``) runs on ``hclk`` and answers ``ID``, unmapped
addresses and malformed transfers itself. Every other register lives in the
register file (``ppe_regs_file``) on ``clk``, which the front end reaches
through a four-phase request and acknowledge bridge. The register map, the
reset values and the minimum reset lengths are specified in the interface
document (Veena-PPE interface, "AHB-Lite registers" and "Resets"). This page
describes how the unit meets them and derives the reset lengths that it
needs itself.

The unit also holds the small wrappers that other units instantiate:
``ppe_sync``, ``ppe_reset_sync`` and ``ppe_clock_gate``.

Front end
---------

Every AHB-Lite input goes straight into a flop, and ``ahb_readyout``,
``ahb_resp`` and ``ahb_rdata`` come straight from flops. The one exception is
the D input of the ``ahb_readyout`` flop, which is computed from
``ahb_sel``, ``ahb_trans[1]`` and ``ahb_ready`` at the pins. A slave whose
inputs are registered learns of a transfer one cycle after its address phase,
so it must drive its first wait state from the pins, or it would end every
data phase after one cycle. The AHB-Lite budget leaves 1.5 ns inside the block
for this gate.

The front end ignores ``ahb_trans[0]``, because it treats BUSY like IDLE and
SEQ like NONSEQ. That input is therefore unread in the netlist.

=====================================  ============  ==========================================
transfer                               wait states   response
=====================================  ============  ==========================================
IDLE, BUSY, or ``ahb_sel`` low         0             OKAY, ignored
``ahb_size`` not 2, or unaligned       1             ERROR, two cycles
``ID``                                 1             OKAY
unmapped address (0x30 to 0xFC)        1             OKAY, reads zero, writes ignored
core register (0x04 to 0x2C)           6 or 7        OKAY, or ERROR while the core is in reset
=====================================  ============  ==========================================

The wait states have an OKAY response. An ERROR response follows them and
takes two more cycles.

The wait states of a core register access are those at the specification's
clocks. A synchronizer that resolves late adds one, and slower clocks add
more, because the access passes two synchronizers.

Bridge
------

The front end holds the address, the write flag and the write data in its own
registers, raises ``request`` one ``hclk`` cycle later, and keeps all of them
stable until the acknowledge arrives. The register file synchronizes
``request`` with a ``ppe_sync``, performs the access in one ``clk`` cycle,
captures the read data and the error flag, and raises ``acknowledge``. It
lowers ``acknowledge`` once it sees ``request`` fall. The front end raises a
new request only after it has seen ``acknowledge`` low, so every access is
taken exactly once.

=================  ===========  ============================================
signal             from         function
=================  ===========  ============================================
request            ``hclk``     an access is waiting
request_write      ``hclk``     the access is a write
request_address    ``hclk``     [3:0] register index (address bits [5:2])
request_data       ``hclk``     [31:0] write data
acknowledge        ``clk``      the access has been performed
acknowledge_error  ``clk``      the core was in reset, and nothing was done
acknowledge_data   ``clk``      [31:0] read data
=================  ===========  ============================================

The held signals cross with no synchronizer of their own. They are stable
from one ``hclk`` cycle before ``request`` rises until the front end sees the
acknowledge, and ``acknowledge_data`` and ``acknowledge_error`` are stable
from the ``clk`` edge that raises ``acknowledge`` until the next request. The
constraints must bound these paths with a maximum delay, so that the data
settles before its qualifier has passed the two synchronizer flops.

Register file
-------------

The register file drives the core's configuration and collects its status.
``CONTROL``, ``REGION_BASE_LO`` and ``REGION_BASE_HI`` are registers of their
own. The status registers read the core's signals at the ``clk`` edge that
performs the access. ``PAGES_DONE`` and ``PAGES_FAILED`` count the tracker's
completion pulses, and a failed completion also loads ``LAST_ERROR`` and
``LAST_ERROR_PAGE``.

==================  ====  ==================================================================
signal              dir   register
==================  ====  ==================================================================
enable              out   ``CONTROL`` bit 0
region_base         out   [43:6] ``REGION_BASE_HI`` [11:0] and ``REGION_BASE_LO`` [31:6]
pages_in_flight     in    [3:0] ``STATUS``
free_count          in    [8:0] ``FRAME_STATUS`` [8:0]
frames_held         in    [3:0] ``FRAME_STATUS`` [19:16]
reclaim_count       in    [6:0] ``RECLAIM_STATUS``
completed_ok        in    pulse, ``PAGES_DONE`` counts up
completed_failed    in    pulse, ``PAGES_FAILED`` counts up and the last error is loaded
failed_status       in    [1:0] ``LAST_ERROR`` with ``completed_failed``
failed_host_page    in    [31:0] ``LAST_ERROR_PAGE`` with ``completed_failed``
reclaim_pop         out   pulse, a ``RECLAIM_POP`` read took the head
reclaim_head_valid  in    the reclaim queue is not empty
reclaim_head        in    [27:0] oldest slot of the reclaim queue
==================  ====  ==================================================================

A ``RECLAIM_POP`` read samples ``reclaim_head_valid`` and ``reclaim_head``
and pulses ``reclaim_pop`` in the same ``clk`` cycle, and only when the head
is valid. The reclaim queue refills its head from its RAM a few cycles after
a push into an empty queue and after each pop, so the register file holds a
``RECLAIM_POP`` read while ``reclaim_count`` is nonzero and the head is not
yet valid. A read therefore returns zero only when the queue is empty in the
cycle that takes it, and a push in that same cycle stays in the queue.

Resets
------

The front end is reset by ``hreset_n`` directly, at the first ``hclk`` edge
that samples it low. ``ahb_readyout`` is high from that edge until a transfer
after the reset begins, and the address phase sampled at the first edge with
``hreset_n`` high is taken.

The register file's registers are reset by the core's logic reset. The
bridge flops on the ``clk`` side are not, because they must answer while the
core is in reset. A request that the register file takes while ``reset`` is
high does nothing and is acknowledged with ``acknowledge_error``, which the
front end turns into an ERROR response. The error flag is sampled with the
access itself, so an ERROR response always means that the access had no
effect. Those flops are reset by ``hreset_n`` seen through a ``ppe_sync`` on
``clk``. While the register file sees the AHB reset, it holds ``acknowledge``
low and takes no request.

A transfer cut by a reset ends as follows.

=================================================  ====================================================
case                                               outcome
=================================================  ====================================================
register file takes the access during ``reset``    ERROR, no effect
register file takes it before or after ``reset``   OKAY, taken once. A write taken before the core
                                                   reset is then cleared by it
``hreset_n`` at any point of the transfer          no response. The access has no effect, or took
                                                   effect once if the register file took it before it
                                                   saw the reset
access in the first cycle after ``hreset_n``       taken and answered normally
access in the first cycle after ``rst_n``          taken and answered normally
=================================================  ====================================================

The last row holds when the ``hclk`` period is longer than the ``clk``
period, as at the specification's clocks. The request reaches the register
file at least three ``hclk`` and two ``clk`` periods after ``rst_n`` rises
(9.5 ns), and the core leaves reset within five ``clk`` periods (5 ns).

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

These are the lengths that the register unit needs, with ``Tc`` the ``clk``
period and ``Th`` the ``hclk`` period. The first sample of a synchronizer may
be metastable and resolve to the old value, so a reset is seen for certain
only if it spans two edges of the sampling clock, which takes two periods.

``rst_n`` is sampled by the two flops of ``ppe_reset_sync``. Once it has been
seen, ``reset`` is high for at least one edge and resets the register file.
Nothing on the ``hclk`` side depends on the core reset, so the register unit
needs ``2 Tc``.

``hreset_n`` resets the front end at its first ``hclk`` edge and drops
``request`` there. The register file must see the AHB reset through its
synchronizer, which takes ``2 Tc``. The fall of ``request`` must also reach
it before its own view of the reset ends, or a stale request could be taken
after the reset. That fall arrives at most ``Th + 3 Tc`` after ``hreset_n``
falls, and the register file's view of the reset ends at least ``Tc`` after
``hreset_n`` rises, so the reset needs ``Th + 2 Tc``. After the reset, the
front end raises its first request four ``hclk`` edges after the release,
and only once it sees ``acknowledge`` low, which covers an acknowledge that
was still high when the reset began.

==========  ======================  =================================  =======
reset       register unit needs     specification, at 1.0 and 2.5 ns   margin
==========  ======================  =================================  =======
rst_n       ``2 Tc`` (2 ns)         16 ``clk`` and 4 ``hclk`` (16 ns)  14 ns
hreset_n    ``Th + 2 Tc`` (4.5 ns)  8 ``hclk`` and 16 ``clk`` (20 ns)  15.5 ns
==========  ======================  =================================  =======

Both specified lengths hold for any ratio of the two clocks. For
``hreset_n``, ``8 Th`` covers ``Th + 2 Tc`` whenever ``Th`` is at least
``2 Tc / 7``, and ``16 Tc`` covers it otherwise. The four ``hclk`` cycles of
``rst_n`` are not needed by this unit, because the front end does not observe
the core reset.

Core reset synchronizer
-----------------------

``ppe_reset_sync`` samples ``rst_n`` with a ``ppe_sync`` and drives two
registered stages, ``reset_first`` and ``reset_second``. ``port_reset`` is
their OR and ``reset`` is ``reset_second``. The ports therefore clear at the
fourth ``clk`` edge after ``rst_n`` falls and the logic at the fifth, and
both are released after the fourth edge after ``rst_n`` rises. With
``test_mode`` high, both outputs follow ``rst_n`` inverted, so that it acts at
the next ``clk`` edge.

Wrappers
--------

``ppe_sync`` is a two-flop synchronizer of ``WIDTH`` bits. Its parameter
``USE_RESET`` adds a synchronous reset to ``RESET_VALUE``. The bridge
synchronizers have no reset, because they must follow the other domain even
while their own domain is in reset.

``ppe_clock_gate`` instantiates the kit's ``ICGx1_ASAP7_75t_L`` (pins ``CLK``,
``ENA``, ``SE`` and ``GCLK``). The cell holds ``ENA | SE`` in a latch that is
open while ``CLK`` is low and gives ``GCLK = CLK & latch``. Gate-level
simulation takes the cell from the kit's Liberty. For RTL simulation you add
``tb/macros/ICGx1_ASAP7_75t_L.v``, a model with the same latch, to the
simulator's file list. It must never reach synthesis, which maps the
instance to the cell itself.

Unit tests
----------

``tests/unit/regs/run.sh`` builds the register unit testbench and the clock
gate testbench with Verilator into ``build/unit/regs`` and runs them. It
prints one line for each run and exits with 1 if any run fails. Every run
starts from random flop values. The register bench runs at the
specification's clocks with three seeds, at the scan shift clocks (10 ns and
10 ns), with a slow ``clk`` (3 ns), with a slow ``hclk`` (8 ns), and once
with both resets cut to the unit's own minimum (2 ns and two ``hclk``
cycles).

=================  ==========================================================================
test               checks
=================  ==========================================================================
power_up           both resets at their minimum length, an ``ID`` read in the first cycle
                   after ``hreset_n``, outputs known and at their reset values
registers          every register read and written, field widths, read-only and unmapped
                   registers, writes to ``ID`` ignored
status             ``STATUS``, ``FRAME_STATUS`` and ``RECLAIM_STATUS`` against the core signals
unmapped           every unmapped address (0x30 to 0xFC) read, then written with zero, while
                   ``CONTROL`` and ``REGION_BASE`` hold nonzero patterns: each access OKAY
                   after one wait state, as for ``ID``, each read zero, and every core
                   register unchanged after them; then the same with ``rst_n`` held, while
                   a core register read and write answer ERROR
counters           ``PAGES_DONE``, ``PAGES_FAILED``, ``LAST_ERROR`` and ``LAST_ERROR_PAGE``
reclaim            pops in push order with pushes beside them, an empty queue reads zero,
                   a slot pushed just before the read is returned even when the model's
                   head arrives up to 24 ``clk`` cycles late
errors             every other size and every unaligned offset at four addresses, ERROR in
                   two cycles, no write taking effect
idle               IDLE and BUSY with zero-wait OKAY, transfers to another slave ignored
traffic            pipelined random accesses checked against a register model
core_reset         a long ``rst_n`` started at twelve points of a core access in mid-traffic:
                   ``ID`` keeps working, core registers end in ERROR without waiting
after_core_reset   ``ID`` and a core register write in the first ``hclk`` cycle after
                   ``rst_n`` rises, at ten phases of ``hclk``
ahb_reset          ``hreset_n`` alone in mid-traffic, core registers kept, a write in the
                   first cycle after the reset
cut                each reset alone and both together, at minimum length, started at 50
                   points across a bridge write, a reclaim pop and a status read: no effect or
                   exactly one, no pop without its data, no ERROR with an effect
test_mode          ``rst_n`` reaches ``reset`` and ``port_reset`` at once in test mode
=================  ==========================================================================

The bench also checks in every cycle that an ERROR response has both of its
cycles, that ``ahb_readyout`` is high during ``hreset_n``, that no data phase
takes more than 16 wait states, that ``port_reset`` leads ``reset`` and is
released with it, and that ``reclaim_pop`` pulses only while the head is
valid.
The clock gate bench changes both enables in both clock phases and compares
``gated_clock`` with a latch model at the middle of every phase.

Metastability is not modelled, so the worst-case lengths above rest on the
derivation, and the runs cover the sampling delays without it.
