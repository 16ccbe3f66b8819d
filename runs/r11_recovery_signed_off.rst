Run 16: recovered base and its ECO, signed off
==============================================

Commit 8cf4e60 was cloned into a fresh folder and built by ``make signoff
SIGNOFF_ARGS=--record NUM_CORES=8 SIGNOFF_JOBS=8``: synthesis, the flow to
GDS on 8 threads, the ECO on its database, and sign-off of the base. The
ECO's sign-off ran with ``--record`` in the same checkout beside it
(``-j 6``), and the ECO's own checks, its equivalence job and ``make
views`` ran afterwards in that checkout::

    SIGNOFF PASS veena_ppe: 27 passed; not applicable: lock, frozen, antenna,
      rebuilt, levels, faults, record
    SIGNOFF PASS veena_ppe_eco: 28 passed; not applicable: lock, antenna,
      rebuilt, levels, faults, record

The project's own checks passed on both layouts: scan shift through all
eight chains of each routed netlist with the chain file of the clock tree
stage, the four-state reset check (RTL and netlist, four seeds each),
``reset_both`` from random start states (12 of 12 seeds), the target check,
and for the ECO its target check with the ECO pin sides and its
disturbed-share report. Neither log holds a ``FAIL`` line. The equivalence
job proved the ECO's routed netlist equal to the RTL. The lock check was
not applicable in the separate checkout. The routed base DEF is the same
file as in run 15 (MD5 ``3eb6508d``), and so is the ECO's (``3e76e001``).

What changed since run 7
------------------------

Runs 10 to 15 give the causes and the attempts. In short: the chains are
ordered by clock leaf after the tree is built, the input capture flops are
clocked ahead of the mean within sign-off's window, each SRAM clock buffer
keeps the net with the largest lead, global routing repairs setup only and
the last hold misses get one buffer each on the extracted wires, and the
die is one step smaller, 254.88 by 127.44 um. The RTL change of this
release only gates its assertions and leaves the netlist as it was.

=========================================  =================  =================  =================  =================
figure                                     run 7 (base)       run 16 (base)      run 8 (ECO)        run 16 (ECO)
=========================================  =================  =================  =================  =================
setup WNS, func, SS                        +78.7 ps           +48.7 ps           +76.0 ps           +48.6 ps
setup WNS, shift, SS                       +190.9 ps          +181.9 ps          +190.9 ps          +181.9 ps
worst hold, every mode and corner          +5.3 ps (FF)       +6.4 ps (FF)       +5.3 ps (FF)       +6.5 ps (FF)
hold buffers (clock report)                5,359              1,907              5,384              2,140
  scan links                               3,534              192                n/r                n/r
  input ports                              1,433              1,296              n/r                n/r
  macro inputs                             74                 78                 n/r                n/r
  other functional paths                   318                341                n/r                n/r
placed cells                               91,316             87,852             91,341             88,085
cell area, no fill or taps                 14,100 um2         13,763 um2         14,103 um2         13,788 um2
die                                        259.2 x 129.6 um   254.88 x 127.44    259.2 x 129.6 um   254.88 x 127.44
utilization, project's count               51.9%              52.6%              51.9%              52.7%
utilization, sign-off (with taps)          52.3%              53.1%              52.4%              53.2%
SLVT share                                 2.6%               2.0%               2.6%               2.0%
power, workload, total                     128.4 mW           128.4 mW           128.5 mW           128.5 mW
  clock network                            9.7 mW             10.2 mW            n/r                10.2 mW
  hold buffers                             1.00 mW            0.56 mW            n/r                0.67 mW
static IR drop, worst rail                 2.08%              2.23% (15.6 mV)    2.08%              2.23%
clock skew, SS (sign-off)                  n/r                48.1 ps            n/r                48.3 ps
router violations, DRC                     0, 0               0, 0               0, 0               0, 0
ECO cells added, resized, moved            n/a                n/a                25, 71, 3          233, 287, 3
=========================================  =================  =================  =================  =================

Power is sign-off's ``power`` on ``test=workload`` at the typical corner;
the hold-buffer power is the sum over the cells named ``hold*`` in its
instance table. Run 7's power figures were taken again for this table on
a rebuild of run 7's layout (same DEF checksum), with ``--only power``. The
ECO's hold buffers count its 233 added cells, which its repair named so.
"n/r" marks a figure that was not read for that run. The clock report
counts hold buffers and SLVT at the fast corner on ``6_final``.

The clock skew grew from about 24 ps (run 7's layout, clock report at the
slow corner with wires) to 48 ps, because the input capture flops are now
clocked up to 38 ps ahead of the mean at the slow corner on purpose. The
furthest port register stands 38.2 ps from the mean at the slow corner in
sign-off's ``clocks`` check, whose limit at 1 GHz is 50 ps.

Worst input setup slack at SS in mode ``func``, from a timing session on
each revision's ``6_final.odb`` with its final SPEF and SDC (the flow's
extraction, read by hand for this table with no committed script; run 7
and 8 read again on a rebuild of their layouts):

=================  ==============  ===============  ==============  ===============
inputs             run 7 (base)    run 16 (base)    run 8 (ECO)     run 16 (ECO)
=================  ==============  ===============  ==============  ===============
``rd_rsp_*``       +320.6 ps       +337.1 ps        +231.6 ps       +209.7 ps
``rd_req_ready``   +168.0 ps       +208.6 ps        +78.8 ps        +107.6 ps
``wr_ready``       +175.7 ps       +161.1 ps        +185.9 ps       +160.4 ps
``cmd_*``          +283.5 ps       +283.6 ps        +294.3 ps       +282.6 ps
=================  ==============  ===============  ==============  ===============

Worst paths
-----------

Setup in mode ``func`` at SS (sign-off's ``timing/func/SS/setup.rpt``),
all in lane 3's parser and copy stage, the one-token-a-cycle loop:

======  =============================================  ==========================================================
slack   start                                          end
======  =============================================  ==========================================================
+48.7   ``gen_lane[3].u_lane.parse.state[0]``          ``gen_lane[3].u_lane.history.request_last_word[0][2]``
+49.9   ``gen_lane[3].u_lane.parse.state[0]``          ``gen_lane[3].u_lane.history.request_last_word[1][2]``
+50.4   ``gen_lane[3].u_lane.parse.state[0]``          ``gen_lane[3].u_lane.history.request_last_word[3][2]``
+57.7   ``gen_lane[3].u_lane.copy.position[2]``        ``gen_lane[3].u_lane.copy.items[0][30]``
+57.9   ``gen_lane[1].u_lane.parse.read_position[3]``  ``gen_lane[1].u_lane.copy.queue[1][27]``
======  =============================================  ==========================================================

Setup in mode ``shift`` at SS is the register bridge's 1 ns maximum delay,
as in run 7 (+181.9 ps, ``u_regs.front.request_address[3]`` to
``u_reclaim.ram_count[6]``).

Hold at FF, the same in both modes. These are the endpoints that the hold
repair after routing brought to its margin and guard:

======  ================================================  ==============================================
slack   start                                             end
======  ================================================  ==============================================
+6.4    ``u_fetch.staging[0].lane_staging.in_write``      ``gen_lane[0].u_lane.input_buffer.macro``
+6.5    ``u_tracker.command_host_page[26]``               ``u_tracker.checked_host_page[26]``
+6.8    ``u_fetch.staging[1].lane_staging.slot[3][180]``  ``u_fetch.staging[1].lane_staging.slot[0][180]``
+6.8    ``u_write.lane[2].pack.buffer[1].data[248]``      ``u_write.lane[0].pack.buffer[1].data[80]``
+6.9    ``u_tracker.command_host_page[18]``               ``u_tracker.checked_host_page[18]``
======  ================================================  ==============================================

SRAM clock leads
----------------

From ``make clock-report`` on ``6_final``, with the final SPEF, ahead of
the mean arrival at the flops that launch into each macro:

======================  ========  ========  ========
SRAM clock              SS (ps)   TT (ps)   FF (ps)
======================  ========  ========  ========
lane 0 history RAM      19.0      14.1      11.5
lane 0 input buffer     14.0      12.2      10.9
lane 1 history RAM      21.7      16.5      13.8
lane 1 input buffer     16.7      14.2      12.5
lane 2 history RAM      23.4      18.4      15.7
lane 2 input buffer     18.2      15.2      13.1
lane 3 history RAM      22.5      16.6      13.5
lane 3 input buffer     22.1      16.5      13.2
free-frame cache        79.1      56.6      43.7
reclaim queue           68.2      49.9      39.3
======================  ========  ========  ========

The lanes' macros lead by 10.9 to 15.7 ps at the fast corner, which does
not cover their inputs: 78 hold buffers remain at macro inputs, most of
them on the input buffers' write data (runs 10 to 15). The inputs of
run 7's layout read 8.9 to 13.7 ps by the same report.

ECO revision
------------

The ECO script ran unchanged on the new base. It found no setup or hold
miss before repair (its own interface report gives the read inputs
+107.6 ps of setup at SS after the ECO), and its repair padded 623 endpoints that met hold by only
a few picoseconds, which gave 233 added and 287 resized cells, 3 moved and
5 of the resized also moved: 523 cells, 0.595% of the base's logic cells,
against 99 (0.108%) in run 8. Sign-off's ``frozen`` figures count the
resized cells that moved under both kinds, as ``doc/eco.rst`` explains
(``cells_moved`` 8 against the report's 3). Equivalence was proved by
sign-off's ``equiv`` and ``rtl`` and by ``make equivalence`` on the ECO's
routed netlist.

Not run or not read
-------------------

* The hand-off views were written by ``make views`` in the same checkout
  but were not read by any tool here.
* The ECO's hold buffers were not sorted by class.
* ``make ci`` ran on commit 8cf4e60 in a fresh clone with an empty HOME and
  passed (6 of 6 steps in 26 minutes on 4 cores, beside this run); later
  commits change documents, records and the sign-off target only.
