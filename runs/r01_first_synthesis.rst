Run 1: first synthesis at full size
===================================

The whole RTL at ``LANES`` = 4 was synthesized at the slow corner with the
LVT cells, every register kept under its own name (``make synth``).

=====================  ===========  ======================
figure                 value        plan
=====================  ===========  ======================
cells                  79,424       about 53,000 before scan
registers              17,711       about 12,500
cell area              11,310 um2   about 9,000 after scan and repair
macro area             2,499 um2    2,500
worst slack (estimate) -202.9 ps    met
=====================  ===========  ======================

Registers by unit: lanes 8,172 (2,043 each), fetch 4,135, write 3,093,
tracker 1,673, registers 299, free-frame cache 239, reclaim queue 118.

The count is 59% over the plan's estimate. The fetch unit's three beats of
staging per lane (3,072 flops) and the write unit's double buffers (2,048
flops) are most of the excess outside the lanes, and ASAP7's flops have only
an inverted output, which adds inverters.

``LANES`` stays at 4. The reference model gives 196.5 cycles a page with
three lanes, against the specification's 160, and three lanes would still
be about 68,000 cells. Five lanes would give 131 cycles a page for about
90,000 cells. Four lanes is the only count that meets the throughput with
the fewest cells, and the locked ceiling of 100,000 cells holds.

The estimated worst slack is by ideal clocks and fan-out wire loads before
any repair. It is judged at placement (run 2).
