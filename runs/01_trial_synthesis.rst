Trial synthesis and the number of contexts
==========================================

The first full-size synthesis ran at the slow corner with LVT cells first and
SLVT where paths needed them, at four, six and eight contexts (``make synth``
with the parameter overridden for the comparison only).

======== ======== ============ ================== ========
contexts cells    area (um2)   estimate of slack  SLVT
======== ======== ============ ================== ========
4        33,975   5,350        +2 ps              9.4%
6        43,108   6,987        +1 ps              7.7%
8        51,357   8,401        -9 ps              6.9%
======== ======== ============ ================== ========

Eight contexts come nearest the 50,000-cell estimate, so ``NUM_CONTEXTS`` is
8. The estimate of slack holds an extra 5% margin of the synthesis script,
and the -9 ps at eight contexts is against that margin, on the distance
pipeline's final adder (``u_distance/carry_q[1]`` to ``distance_q[34]``).

By unit at eight contexts, contexts and stacks take 32,416 cells (the plan's
16,000 was for six contexts with 19-bit stack entries; each entry also holds
its split dimension, so it is 23 flops), and the two lanes with their distance
pipelines take 9,902 against about 18,500. The total stays near the estimate.
Placed timing later confirmed that no unit needs to move (see the layout
runs).
