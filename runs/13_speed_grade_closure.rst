Release 1.1 at 800 ps, and closure of the 1.25 GHz grade
========================================================

The 1.25 GHz grade keeps the function, ports, outline, limits and testbench
of release 1.1 and shortens ``clk`` from 888.8 to 800 ps. Each layout run
below built the whole layout with four layout threads from a netlist
synthesized at 800 ps, and was judged at placement, the clock tree and global
route before it went on. Sign-off rows come from ``signoff run --only
parasitics,slack,electrical`` on the run's DEF.

Diagnosis (run D4)
------------------

Release 1.1's closed layout (run F8's DEF) was timed by sign-off with the
800 ps constraints, and ``make failing-classes`` classed every endpoint below
0 ps in both modes at SS, TT and FF and traced the worst setup path of each
class on the layout with sign-off's slow-corner parasitics::

  fail setup/func/SS: -0.065836 ns (at least 0), u_core.g_lane[0].u_lane.u_distance.sum_q[0]$_DFF_P_/QN to u_core.g_lane[0].u_lane.u_distance.distance_q[34]$_DFF_P_/D; 335 of 32162 endpoints miss, by 6.523 ns in all

Hold at every corner, setup at TT and FF, and mode ``shift`` passed.

=========================  =========  ======  ======  =====  =====  =====  =====  ====  ======  ================
Class                      Endpoints  Worst   TNS     Cells  Cell   Wire   Clock  CRPR  Fanout  Vt
                                      (ps)    (ns)           (ps)   (ps)   (ps)   (ps)
=========================  =========  ======  ======  =====  =====  =====  =====  ====  ======  ================
distance pipeline          115        -65.8   -1.827  33     807    4      -42    26    3       25 SLVT, 8 LVT
descent loop               163        -58.9   -2.749  23     770    4      -50    13    12      15 SLVT, 8 LVT
crossbar and bank arbiter  50         -56.2   -1.889  28     777    5      -44    13    8       24 SLVT, 4 LVT
front end and insert unit  2          -23.0   -0.023  31     733    5      -48    13    14      27 SLVT, 4 LVT
command counters           5          -10.9   -0.035  22     759    2      -41    41    4       22 LVT
=========================  =========  ======  ======  =====  =====  =====  =====  ====  ======  ================

Endpoints, worst slack and TNS are sign-off's. The other columns describe
the worst path to each class's worst endpoint as the router's timer traced it
on sign-off's parasitics, within 5.3 ps of sign-off's slack there. Clock is
the capture clock's arrival less the launch clock's, both with the 5% derate,
and CRPR is what the common part of the tree gives back.

The worst paths were

- distance pipeline: ``sum_q`` to ``distance_q``, stage 4, a 35-bit carry
  chain of full adders and carry gates, 33 cells deep;
- descent loop: the entry's ``visit_bound_q`` through the bound compare to
  ``drop_q``;
- crossbar and bank arbiter: ``u_command.state_q`` to the arbiter's
  ``pointer_q``, the grant chain;
- front end and insert unit: the insert unit's ``new_node_q`` to the command
  unit's ``visit_count_q``;
- command counters: the 32-bit ``queries_q`` increment.

Wire is 2 to 5 ps on every path, so no class asks for a placement or
floorplan change. The distance pipeline cannot give 66 ps by Vt, because 25
of its 33 cells are already SLVT. The other classes can be met by resizing
and Vt once synthesis rebuilds their logic for 800 ps.

Closure runs
------------

.. csv-table::
   :header: Run, Change, Setup flow (ps), Setup sign-off (ps), Hold sign-off (ps), SLVT, Cells

   F8, "release 1.1 at 888.8 ps", +16.1, +23.0, +8.3, 4.7%, "57,790"
   D4, "F8's layout timed at 800 ps", , -65.8, +8.3, 4.7%, "57,790"
   A1, "1.1's RTL and scripts, synthesized and laid out at 800 ps", +10.3, +19.6, +7.9, 6.9%, "58,770"
   A2, "A1 with mode shift timed as sign-off does", +10.3, +19.6, +7.9, 6.9%, "58,770"
   A3, "A2 with the distance pipeline's add as a prefix tree", +10.1, +17.1, +8.0, 5.1%, "58,707"

A1 met 800 ps on the first attempt. Synthesis at the shorter period rebuilt
the descent loop's compare (17 cells on its worst path) and the stage-4 add
(25 cells), and repair took SLVT where the paths needed it. The worst
classes then kept +17.9 ps (descent loop) and +19.9 ps (distance pipeline)
in sign-off.

A2 changed only how the flow times mode ``shift``: it took back the
functional false path to ``scan_out`` and the exceptions from ``rst_n``,
``ring_rst_n`` and ``ring_station`` before reading the shift constraints.
``make hold-correlation`` on A1's sign-off then found the flow timing 32,294
shift endpoints, as sign-off does, against 31,945 before (349 missing, first
``scan_out[0]``). None of them needed repair, and A2's DEF equals A1's byte
for byte.

A3 writes the stage-4 add as a Kogge-Stone prefix tree of six levels. The
module is proved equal to release 1.1's (``make equiv-modules``), and bench,
coverage and mutants pass with the same two survivors as in 1.1. Synthesis
then estimated -20 ps at 800 ps instead of -45 ps, and the distance
pipeline's worst path moved to stage 2 (19 cells, 2 of them SLVT, +19.7 ps).
SLVT fell from 6.9% to 5.1%, and sign-off setup was 17.1 ps against A1's 19.6,
because the descent loop binds either way. With every class met
and the lower SLVT share, A3 is the design of release 2.0.

On A3's layout sign-off reads 64.23 mW on the workload (60.13 mW in 1.1),
13.99 mW of it in the standard cells, and a static drop of 1.48%. The
recovery ECO swapped 46,381 cells to RVT (79.0%), left SLVT at 3.7% and kept
11.1 ps of setup at SS and 7.9 ps of hold at FF in the flow's timing. It took
back most swaps on paths into the distance lanes' stage registers and the
descent loop's ``drop_q``.

The plan's review (rows U1 to U7 of the design review) found the stage
budget without the clock's share, up to 41 ps on the worst paths after CRPR,
and asked for proof that the ports see the same cycles. Run K2 ran the
workload with release 1.1's RTL and with the new RTL at each period:

========================  ===============  ================  ==================
RTL, period               Cycles a visit   Engine visits     Reference visits
========================  ===============  ================  ==================
1.1, 888.8 ps (run F8)    0.7359           186,765           175,433
2.0, 888.8 ps             0.7359           186,765           175,433
1.1, 800 ps               0.7260           202,737           192,882
2.0, 800 ps               0.7260           202,737           192,882
========================  ===============  ================  ==================

The testbench paces the ring's traffic in nanoseconds, so the counts move
with the period but not with the RTL. The module proof against release 1.1
passes on the committed RTL.

Run P2, ``make signoff`` in the working checkout at commit 502ab3c, rebuilt
A3's layout (DEF equal byte for byte) and signed both configurations off.
The closed design failed on the record alone, since ``runs/signoff.csv``
still holds release 1.1's figures, and passed the 28 other checks and the
own checks::

  fail period_ns: 0.8, recorded as 0.8888 (within 0.0178)
  fail power_mw: 64.23, recorded as 60.129 (within 1.2)
  SIGNOFF FAIL scone_kdt (not signed off): 28 passed; failed: record
  own checks: PASS

Not done
--------

The plan's other attempts (floorplan, clock skew) were not needed. The clock
column above shows up to 37 ps of launch-late, capture-early derate on the
worst paths net of CRPR, which a shallower tree would give back; the tree was
left as in 1.1. The flow's hold at FF read up to 5.0 ps kinder than
sign-off's on register pins near the margin (``make hold-correlation`` on A1),
which is more than the 4 ps hold margin; sign-off hold still ends at +7.9 ps
because the router pads beyond the margin.
