Run 2: first placement of the full design
=========================================

The netlist of run 1 was floorplanned, scan-swapped, placed globally,
stitched into eight chains, repaired and legalized (``make place``) on a die
of 259.2 by 129.6 um. The outline was enlarged from the plan's 210 by 105 um
core, because cells and macros took 66% of that core before the tree,
hold buffers and repair (Veena-PPE floorplan).

=======================  ==============
figure                   value
=======================  ==============
setup WNS, slow, func    +65.6 ps
setup TNS                0
hold WNS (ideal clocks)  -9.9 ps
standard-cell area       13,156 um2
utilization              49.1%
placement overflow       0.099
=======================  ==============

Setup is met with ideal clocks, so no RTL change is needed for the
placement goal of worst slack no worse than -50 ps. The first CI flow
check failed on one constraint fault: ``rst_n`` had a maximum delay but no
input delay, so ``check_setup`` reported an input without delay and the
first stage of its synchronizer as unconstrained. The constraint was
fixed in run 4.

The picture shows the lane macros back to back in their columns and the
free-frame cache in the west column, as planned. The outline is set again
from the first routed run, where utilization is measured.
