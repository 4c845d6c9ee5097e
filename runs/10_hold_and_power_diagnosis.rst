Hold buffers, power and hold correlation of release 1.0.1
=========================================================

The closed layout of release 1.0.1 (run F6) carries 9,441 hold-repair buffers
in 65,446 placed cells. The plan had sized them at about five on each of the
720 macro inputs. These runs measure where they are, what the standard cells
draw, and how far the flow's hold slack can be trusted, and they set the
changes of release 1.1.

Runs
----

Run D1 classified every hold buffer of F6's closed layout by the endpoints
that it protects (``scripts/cell_groups.tcl``: forward through logic to the
first register, memory or output port, backward through buffers to an input
port) and summed sign-off's power per instance by cell group
(``scripts/cell_figures.py`` on F6's ``power/instances.tsv``, the workload's
activity at TT).

======================================  ==========  ===================================
Hold buffers protecting                 Buffers     Chains of buffers, by length
======================================  ==========  ===================================
memory inputs                           1,341       246, mostly 4 to 8 long
register D pins, mode ``func``          464         429, 400 of one buffer
scan inputs (SI) and scan ports         7,061       6,317, 5,502 of one buffer
other ports                             575         265, 144 of three
======================================  ==========  ===================================

Three quarters protect scan shift, one buffer on each of 6,317 hops between
flops. The layout logs show where they came from:

==============================  =====================  ============
Stage                           Mode                   Buffers
==============================  =====================  ============
clock tree                      ``func``, ``shift``    5,101, 275
global route                    ``func``               1,287
ECO on the routed design        ``func``, ``shift``    1,446, 1,359
==============================  =====================  ============

Each stage repaired every endpoint under the 5 ps margin again, and most of
the 4,092 buffers after the clock tree went onto scan hops whose slack had
moved by a few picoseconds since. A probe of 1.0.1's placement with the tree
built and nothing repaired (run D3) found 2,114 scan inputs under 5 ps at FF,
607 under 0, and a hop between two clock gates' branches loses up to 25 ps to
their skew. The chains were stitched by location alone, so most hops joined
flops of different clock gates. The memory inputs were worst at -70.8 ps at
FF (median -36 ps), because the memories were clocked with the registers'
latency and need 55 ps of hold and 8 ps of uncertainty.

========================  =======  =========  ==========  ==========
Cell group                Cells    um2        mW at TT    Share
========================  =======  =========  ==========  ==========
clock tree and gates      1,465    361.9      3.521       26.4%
registers                 15,570   5,682.9    3.949       29.6%
hold buffers              9,441    745.7      0.217       1.6%
other logic               38,970   4,018.8    5.652       42.4%
standard cells            65,446   10,809.4   13.340
========================  =======  =========  ==========  ==========

The memories draw 25.4 mW from their view plus the 22 mW estimate, and are
left out. The hold buffers take 7% of the cell area but only 1.6% of the
power, because most sit on scan hops that switch with their flop. The clock
tree takes a quarter: 226 SLVT BUFx12f alone draw 1.98 mW, against 2.87 fJ
per edge for the LVT BUFx12f and 3.44 fJ for the SLVT one at 23 fF (the kit's
TT tables).

Run D2 timed every endpoint in the flow's own view of F6's final layout (its
extraction, both corners loaded, and mode ``shift`` as the flow's shift hold
repair reads it) and compared with sign-off's hold slack at each endpoint
(``make hold-correlation``):

=====  ======  =========  ==============  =====  ====  ======  ======
Mode   Corner  Endpoints  Near (< 30 ps)  Mean   SD    99.9%   Max
=====  ======  =========  ==============  =====  ====  ======  ======
func   SS      32,262     142             +1.58  2.86  +10.7   +13.2
func   FF      32,262     17,281          +0.73  1.61  +5.1    +7.0
shift  SS      31,945     142             +1.57  2.90  +10.9   +21.2
shift  FF      31,945     17,297          +0.73  1.60  +5.2    +15.1
=====  ======  =========  ==============  =====  ====  ======  ======

Figures are flow minus sign-off in ps, so a positive one is the flow reading
hold too kindly. The large ones are memory pins (up to +7.0 ps at ``we_in``,
18.7 ps of sign-off slack) and clock-gate enables far from any repair. On the
17,173 register D and SI pins near the margin at FF the flow reads +0.47 ps
on average, SD 0.67, 99.9% at +2.8 and at most +3.8 ps. At SS only 142
endpoints come near, all within +2.2 ps. 349 endpoints that sign-off times in
mode ``shift`` (the scan outputs) are not timed by the flow there, because
the flow reads the shift constraints on top of the functional ones, which
keep the scan outputs' false path.

Changes that follow
-------------------

- Chains stitched by clock branch: the flops behind one clock gate, or in one
  20 um square of the free clock, one after another.
- Memories clocked ahead of the registers by a branch of their own, sized
  against the write and read slack.
- A hold margin of 4 ps, the largest optimism seen on register pins rounded
  up, in place of 5 ps.
- Setup repaired before hold at each stage, so that the sizing of setup
  repair no longer takes the slack of hold buffers already placed.
- The delay cells HB1xp67 to HB4xp67 (LVT) freed for hold repair alone.
- The clock tree built from LVT buffers to a stated transition limit.

Not measured
------------

D1's power is sign-off's per-instance figure, so it has no glitch power.
D2 compares one layout, so it shows the spread of the flow's reading, not
how it moves between stages.
