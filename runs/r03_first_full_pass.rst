Run 3: first full pass to GDS and sign-off
==========================================

The RTL of commit d3843f2 (four beats of read staging, eight pages in
flight at most) was taken from synthesis to GDS with the flow of commit
94d31db, and the whole sign-off ran on it (``make signoff``).

The layout came through clean. Routing, DRC, LVS, grid, IR drop, power,
electrical, clocks and every functional check passed, with setup met by
87 ps at the slow corner. Three items failed:

* ``slack``, hold in mode ``shift`` at every corner::

    fail hold/shift/SS: -0.008541 ns (at least 0), rst_n to
      u_reset_sync.sync.first_stage$_DFF_P_/D; 1 of 38197 endpoints miss

  Timing repair after the clock tree read only the functional constraints,
  so a path that only shift mode times was never repaired. The repair now
  reads the shift constraints as a second mode.
* ``structure``, two pending rows for the scan ports that no longer failed,
  since the chains are stitched. The rows were removed.
* ``record``, because ``runs/signoff.csv`` did not exist yet.

The project's scan shift simulation also failed to start, because it took
the SRAM models from the bench's file list, which no longer names them. It
now reads them from the sign-off configuration.

An earlier full run, on the RTL before commit d3843f2, had found hold at
-143 ps in shift mode from ``hreset_n`` into the core's synchronizer, and
``wr_ready`` without a port buffer. The shift constraints now leave out
that crossing's hold, as the functional ones do, and every input port that
meets logic keeps a buffer.

=========================  ================  ================
figure                     run 3             earlier full run
=========================  ================  ================
setup WNS, func, SS        +87.3 ps          +97.7 ps
worst hold, all modes      -13.1 ps (shift)  -142.6 ps (shift)
cell area                  14,098 um2        13,642 um2
utilization                52.0%             50.9%
router violations          0                 0
DRC (non-stock rules)      0                 0
power, workload            127.4 mW          not run
bench cycles per page      158.5             162.4
=========================  ================  ================
