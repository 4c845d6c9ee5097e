Release 3.0: the derivative outline
===================================

Release 3.0 lays release 2.3's design out again for a second chip, in a
1.25:1 box whose south-east corner (40% of the width by 35% of the height)
belongs to that chip's collision-check engine, with requests on the north
edge, results on the west edge and the ring on the east edge (Scone-KDT
specification, section Derivative outline of release 3.0). Trunk first took
2.3's function: ``rtl/`` and ``tb/`` now hold both 2.3 patches, the design
file lists the ignored-write runs, and 2.3's shipped layout is built on
release 2.2's layout rebuilt from its release commit.

.. image:: ../doc/images/scone_kdt_3_0_layout.png
   :alt: Release 3.0's recovered layout

Trunk takes 2.3's function
--------------------------

``make layout-2-3`` from an empty build folder (run J5) extracted f5c67a9
into ``build/release_2_2``, rebuilt 2.2's recovered layout there with that
commit's own flow, and ran the change list on it in 679 s. The stage read the
start digest d4ced05b..., and the DEF and netlist came out as 2.3's
(0f984ded... and 48fd59eb...). Run J6 repeated it in the working checkout
with the same digests. The metal-only stage now reads 2.2's layout settings
from the rebuilt tree, so the new outline's settings cannot move 2.3. Its
sign-off groups frozen and equiv passed on the rebuilt layout (run J5s), with
trunk's synthesis as the reference, since trunk's netlist now equals 2.3's
(9f3801db...).

With the patches applied, ``make bench`` passed its 15 runs, the two
ignored-write runs among them, ``make bench-broken`` failed all 12 broken
copies of the ignored-write logic in 218 s (run K6), and ``signoff run
--only lock,design,bench`` beside the locked files passed 3, 14 and 16 items
(run K7). ``make bench-broken`` is now a step of CI.

First layouts and review
------------------------

Run X1 was the first layout of the outline, with the 2.x scripts turned into
named settings. Placed, it timed at +41.5 ps against 2.2's +39.4 ps at the
same stage, and it closed at +9.0 ps in the flow with no global-route
overflow. Two faults showed in its logs. All eight memories joined one clock
branch, because the two bank rows' clock pins lie within 20 um in height::

  Clock: row 0 of 8 memories on clknet_0_clk, 2 repeaters over 130 um

and the command unit's spare cluster, placed 48 um behind the ring's, stood
90 um from where the command unit's cells settle. Run X2 split the branches
by macro kind and put the command cluster back in the point banks' channel
by 2.2's rule. X2 closed at +8.8 ps with 1,787 hold buffers, and run X3, the
same scripts in trunk's own build, gave the same DEF (7f856816...). Its
sign-off (X3s) passed 29 checks, and only the record failed, because the
record still held 2.2's figures. Its recovery reached 77.2% RVT.

One reviewer who had no part in the plan worked the section through X2
(design review rows XR1 to XR8). The loop, the port budgets, the crossings
and the drop were sound: the child select kept 28.7 ps, ``req_valid`` 116.7
ps, the results 251 ps, the worst crossing 496 ps, and the reviewer's own
drop analysis 7.9 mV. The findings that changed the layout:

* XR1: the ring's spare clusters stood by the pins, 102 um from the ring's
  core-side registers, which settle by the command port.
* XR2: the corner channel and its loop clusters no longer lay on the loop.
* XR3: from the root, the point banks led the registers by up to 134 ps at
  SS, which left their read data 54 ps of hold.
* XR4 to XR8: spare reach, a stale table, no routed notch check, and the
  interface's edges and ``res_ready`` text.

Fixes at their causes
---------------------

Run X4 moved one ring cluster to the notch's inner corner and spanned the
channel between the bank rows' facing corners. Grid clusters pushed out of
the new channel lined up along its north edge, across the arbiter's place,
and the flow then took SLVT for 10.5% of the cells (4.1% in X2) and closed
at +14.7 ps. Grid points inside the channel are now dropped.

Run X5 stopped at the clock tree on the new lead ceiling::

  Error: cts.tcl, 145 Clock: 2 memories lead the registers by more than 150 ps at ss, first u_core.g_bank[2].u_point_ram.u_macro

The point banks' branch started at the root, 165 um away, and arrived 151 ps
ahead of the registers at SS. Each branch now starts from the net that
reaches its row latest while 50 ps ahead of the registers' mean at FF. In
run X6 the leads fell to 35 to 58 ps at SS, with 2,192 hold buffers.

Run X7 let grid points in the notch move to its edge, which gave the arm
beside the notch two clusters. It placed at +36.9 ps and closed at +17.6 ps
with 2,026 hold buffers and leads of 51 to 61 ps at SS. Run X8 is the same
scripts in trunk's own build (DEF 95c1d493..., equal to X7's) and its
recovery.

=====  ======  ======  =====  =======  ======  ==================================
Run    Placed  Final   Hold   Holds    SLVT    What changed
=====  ======  ======  =====  =======  ======  ==================================
X1     +41.5   +9.0    +9.6   -        4.7%    first layout of the outline
X2     +38.7   +8.8    +9.5   1,787    4.1%    branches by kind, command cluster
X4     +43.8   +14.7   +8.8   2,054    10.5%   ring cluster, channel (XR1, XR2)
X5     +32.1   stop                            lead ceiling reached at the tree
X6     +32.1   +10.1   +9.4   2,192    7.6%    branches aimed at a lead
X7     +36.9   +17.6   +9.0   2,026    9.5%    notch grid points kept
=====  ======  ======  =====  =======  ======  ==================================

Slack is the flow's at SS in ps, hold the worst of SS and FF. X1's hold
buffers were not counted before its folder was built again. X3 and X8 are
X2 and X7 in trunk's own build.

Placement against 2.3's
-----------------------

``make placed-classes`` on X7 against 2.2's placement, the stage that the
floorplan is judged at::

  class                               setup 2.3  setup 3.0  hold 2.3  hold 3.0
  descent loop (contexts and stacks)  42.6       36.9       21.7      25.7
  distance pipeline                   39.4       45.0       22.8      22.5
  crossbar and bank arbiter           64.4       43.9       23.2      22.2
  front end and insert unit           83.5       68.3       30.0      28.6
  merger and FIFO                     96.0       132.8      22.7      22.6
  ports                               127.4      177.9      1.7       2.2

The loop and the crossbar lose 6 and 21 ps, because the node banks are a
little further from the arbiter. The lanes, the merger and the ports gain
from the shorter ways to the contexts and the edges. Every class is positive
at placement, inside 5% of the period, so no second floorplan was needed.

Sign-off in the working checkout
--------------------------------

X8s, the closed layout: 29 checks passed and only the record failed, with
setup +25.1 ps at SS, hold +8.8 ps at FF, 64.20 mW and a static drop of
7.92 mV (1.13%). X8r, the recovery: 29 checks passed and only the record
failed, with setup +11.6 ps, hold +8.0 ps, 63.64 mW and 78.5% RVT. The
record failed because it still held release 2.2's figures, which run F19
renews. ``make release-figures-3-0`` gives the three layouts side by side in
``runs/release_figures_3_0.rst`` (generated, with F18's sign-off for 2.3).
The recovered layout keeps the closed one's 2,026 hold buffers and loses
13.5 ps of setup to the swaps, which take its leakage from 147.5 to
68.4 uW in the cells.

Hand-off against 2.3's views
----------------------------

Run H10 built every view from X8's recovery and 2.3's views from its shipped
layout with the same rules, and read both back (351 s of sessions). The
views agree with the block at every port within 2 ps, but ``rst_n``'s shift
hold as in every release. Against 2.3: the 370 ports are equal in name,
direction and use, the abstract is 215.568 x 172.530 um against 243.972 x
152.550 um, and every pin has moved (198 on the north edge, 66 on the west
edge, 104 on the east edge). Every GDS layer differs. The comparison first
showed 240 ps of change on the result pins' clock-to-output, which was only
the tables' new index points: tables are now compared at the later table's
points with the earlier one interpolated there, and ``res_valid``'s
clock-to-output at the smallest load is 405.6 ps against 405.7 ps.

Release runs
------------

Run F19 (``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
ab7e264, beside the locked files) gave SIGNOFF PASS for ``scone_kdt``,
``scone_kdt_recovery`` and ``scone_kdt_metal_eco``, 29 checks each, with the
own checks and the routed floorplan check passing, in 98 minutes. Its 3.0
DEFs equal the working checkout's (95c1d493... and 66dd3ff3...), 2.2's
database was rebuilt with digest d4ced05b..., and 2.3's DEF and netlist came
out as released. Commit 3d8077f holds its record. Only 3.0's rows of the
record moved; 2.3's figures are unchanged.

Run F20 (``make signoff SIGNOFF_FLAGS=--release`` on 3d8077f): SIGNOFF PASS with
the release bars for all three configurations, 30 checks each, lock and
record included, and the own checks and the routed floorplan check passing,
in 99 minutes. Every figure of its three reports equals F19's but the
simulator's run time::

  SIGNOFF PASS scone_kdt: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS scone_kdt_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS scone_kdt_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run H11 (``make handoff`` in F20's checkout, 262 s) gave views, read-back and
Vt counts equal to H10's, and the comparison with 2.3's views with the
tables compared at common index points (``runs/vt_counts.rst`` is its
generated Vt table). CI passed on 3d8077f in 710 s (run CI9).

What was not done
-----------------

The spare reach is 33.4 to 38.5 um against 2.2's 29.0 to 31.3 um, because
the 9 x 6 grid loses more points to the macros and the channel in this
outline. No metal-only trial was run on 3.0's spares. The reviewer's drop
analysis and the hand-off comparison are the project's own, and the figures
of sign-off stand above them.
