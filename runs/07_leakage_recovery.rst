Leakage recovery
================

The recovery ECO (``make layout-recovery``, ``flow/recovery.tcl``) starts
from the routed, filled database of the closed design and swaps cells in
place to a higher Vt where slack allows. Run R1 started from the closed
layout of run L8, which repeats L7 exactly (+12.7 ps setup, +8.3 ps hold in
the flow, 65,446 cells). It took 306 s on 8 threads.

Candidates are taken in the order of the specification's Vt plan, in batches
of 2,000 with timing updated between them, in three sweeps. After a batch
every swap on a path that keeps less than 15 ps of setup or 5 ps of hold, in
either mode at SS, TT or FF, is taken back. Where a miss shows no swapped
cell on its path, the batch is put back by halves. Clock-tree cells (1,465),
synchronizer flops (22), tie cells, the macros and the XOR2, XNOR2 and HAxp5
cells keep their flavor (the specification, section Vt plan, gives the
reasons).

====================  ==========  ==========  =======
Group                 candidates  swapped     kept
====================  ==========  ==========  =======
hold buffers          9,441       9,441       0
stacks                13,981      13,270      711
merger and FIFO       2,753       2,689       64
front end             861         858         3
ring                  1,373       1,373       0
insert unit           768         648         120
context registers     4,342       4,092       250
rest of the logic     30,316      23,257      7,059
====================  ==========  ==========  =======

The cells that keep LVT or SLVT lie mostly on the descent loop and the
distance pipelines, as the specification expects: their paths end at
``next_bound_q``, ``limit_code_q`` and the lanes' ``magnitude_q`` and
``distance_q`` registers, within 15 ps of the clock.

No wire changes: the L, SL and R views of each cell have the same pins and
obstructions, which the script checks for every master pair it uses, so the
ECO needs no routing, only a new GDS. Sign-off's frozen check compares the
recovered layout with the closed one on ports, logic, clock tree, placement,
pins, pin order, outline and every layer from M1 to M9.

Before and after
----------------

Flow figures are from runs L8 and R1, sign-off figures from runs L7s (whose
layout L8 repeats) and R1s. Sign-off's leakage is at TT on the workload and
includes 1.03 mW of the SRAMs' views, so the cells' share fell from 0.18 to
0.10 mW.

=====================================  ==============  ==============
Figure                                 closed          recovered
=====================================  ==============  ==============
SLVT                                   2,959 (4.5%)    2,459 (3.8%)
LVT                                    62,487 (95.5%)  7,624 (11.6%)
RVT                                    0               55,363 (84.6%)
setup, func SS, flow                   +12.7 ps        +13.7 ps
hold, func FF, flow                    +8.3 ps         +10.0 ps
setup, func SS, sign-off               +21.5 ps        +18.9 ps
hold, worst corner, sign-off           +8.2 ps         +9.9 ps
power on the workload (TT), sign-off   60.75 mW        60.27 mW
leakage on the workload (TT), sign-off 1.21 mW         1.13 mW
static drop, sign-off                  1.38%           1.38%
=====================================  ==============  ==============

The router's leakage and total power (its default activity, not the
workload's) at each corner, in mW. The SRAMs' 1.03 mW of leakage from their
views is the same at every corner:

======  ==================  ==================  ===============
Corner  leakage, all        leakage, cells      total
======  ==================  ==================  ===============
SS      2.367 to 1.751      1.336 to 0.720      93.10 to 86.89
TT      1.194 to 1.126      0.163 to 0.095      104.06 to 100.08
FF      1.125 to 1.089      0.094 to 0.058      129.49 to 123.18
======  ==================  ==================  ===============

The cells' leakage falls by 46% at SS and 42% at TT. The worst setup slack
moved by a few picoseconds in opposite directions in the flow (up 1.0 ps) and
in sign-off (see the table), on endpoints whose own cells were not swapped.
The cause was not traced.

Not run here: the recovery with other margins. A setup margin of 15 ps in
the flow's figures is more than the correlation asks (the flow reads setup
3 to 17 ps worse than sign-off), so a smaller margin would swap more cells,
but the share is already far above the 30% goal.
