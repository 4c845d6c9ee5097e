Closure at the Vt plan, and flow timing against sign-off
=========================================================

Vt mix by stage
---------------

The routed design of run L4 held 78.0% RVT and 9.7% SLVT before any leakage
recovery. Counting cells by Vt after every stage showed where the mix changed.
Synthesis maps only LVT and SLVT, and the scan swap keeps each flop's flavor,
so the RVT cells came from placement: with RVT cells loaded and not barred,
design-rule repair and setup repair sized about 42,000 cells to RVT cells of
the same area.

The fix bars every ``*_ASAP7_75t_R`` cell in the closure stages
(``dont_use_cells`` in ``flow/settings.tcl``), so that RVT comes only from the
leakage recovery. Run L6 was the first layout with the bar. Run L7 adds the
repair of the test nets described below. Cells by Vt after each stage, from
the stage reports (taps, fillers and decaps left out):

=========  =======================  =======================
Stage      L4 SLVT / LVT / RVT      L7 SLVT / LVT / RVT
=========  =======================  =======================
3_scan     4,422 / 47,099 / 0       4,422 / 47,099 / 0
5_place    3,735 / 9,084 / 42,169   3,562 / 51,742 / 0
6_cts      4,593 / 8,325 / 44,591   3,521 / 57,832 / 0
7_groute   5,773 / 7,406 / 45,669   2,959 / 59,682 / 0
8_route    5,773 / 7,406 / 45,669   2,959 / 59,682 / 0
9_eco      5,773 / 7,406 / 46,598   2,959 / 62,487 / 0
10_final   5,773 / 7,406 / 46,598   2,959 / 62,487 / 0
=========  =======================  =======================

By unit at the last stage of L7 (``scripts/vt_counts.py``), SLVT is 2.4 to 2.9%
in each context, 4.4 to 4.8% in the distance pipelines, 52.9% in the bank
arbiter, and under 2% in the merger, FIFO, front end and ring. Cells that
layout adds (clock tree, hold and repair buffers) hold 8.3% SLVT.

Before and after, both from ``signoff run``:

==========================  ==================  ==================
Figure                      L4                  L7
==========================  ==================  ==================
setup slack, func SS        +25.3 ps            +21.5 ps
hold slack, worst corner    +9.2 ps             +8.2 ps
power on the workload (TT)  60.5 mW             60.8 mW
leakage at TT               not recorded        1.21 mW
static drop                 1.38%               1.38%
SLVT share                  9.7%                4.5%
RVT share                   78.0%               0.0%
cells placed                59,777              65,446
cell area                   10,384 um2          10,809 um2
==========================  ==================  ==================

Power and drop are estimates, because the SRAM models carry no power and the
specification's figures stand in for it. Run L7 was signed off with
``--only logic,timing,layout,decks`` (21 checks passed, none failed), since the
testbench was being changed at the same time.

Slew on the scan-enable tree
----------------------------

In run L4 the ECO sized every single-strength inverter with six or more loads,
because the flow's timer read about 17 ps of slew on such nets where sign-off
read 370 ps at SS. One such net, ``net3809`` of the L4 routed design, driven by
``rebuffer3809`` (INVx1) with eight loads, was timed in the flow with the same
netlist, libraries and constraints. Both timers read the same Liberty files
(sign-off's copy of the sequential files differs only in the clock gates'
``when`` conditions), neither applies a derate to slew, and both hold the
0.32 ns limit from Liberty.

==========================================  ==========  ===================
Flow timer on ``rebuffer4756/A`` at SS      flow SPEF   sign-off's SPEF
==========================================  ==========  ===================
wire capacitance of ``net3809``             9.32 fF     8.63 fF
slew with the functional case values        19.0 ps     19.3 ps
slew with scan_en and test_mode free        380.9 ps    369.9 ps
sign-off's slew on the same pin             369.9 ps    (its own SPEF)
==========================================  ==========  ===================

The net is a branch of the buffer tree of ``scan_en``. The functional
constraints hold ``scan_en``, ``scan_in`` and ``test_mode`` by case analysis,
and the timer gives a held net no slew, so the flow never repaired it.
Sign-off reads slew on every net, as the tree switches whenever the mode
changes. With the same SPEF the two timers agree to 0.1 ps. The rest of the
difference is extraction: the flow's own SPEF carries about 8% more wire
capacitance on this net than sign-off's.

The flow now runs design-rule repair and its stage reports with those ports
free (``repair_design_rules`` in ``flow/setup.tcl``), and the fanout rule is
gone. Sign-off of L7 found no slew, capacitance or fanout violation.

Correlation
-----------

``make timing-correlation`` on L7 (against sign-off run ``l7_se``) times
sign-off's 20 worst setup endpoints at SS and hold endpoints at FF in the
flow. The flow reads setup 3.3 to 17.0 ps worse than sign-off, and hold 0.0
to 1.7 ps better. First rows of each table (ps)::

  Setup at SS                                                   flow  sign-off
  u_core.g_lane[0].u_lane.u_distance.magnitude_q[4][15]/D      18.0   21.5
  u_core.g_context[7].u_context.next_bound_q[0]/D               13.8   23.7
  u_core.g_context[0].u_context.next_bound_q[0]/D               16.9   24.3
  u_core.g_context[7].u_context.limit_code_q[0]/D               12.7   25.4
  Hold at FF
  u_core.g_lane[1].u_lane.u_distance.distance_q[7]/SI           8.3    8.2
  u_core.g_context[0].u_context.u_stack.g_entry[26].node_q[9]/SI 9.9   8.8
  u_core.g_context[7].u_context.g_entry[0].entry_q[51]/SI       9.8    8.8

The setup difference is largest on the descent loop's bound registers
(``next_bound_q`` and ``limit_code_q``, up to 14 ps). That fits the flow's
extraction carrying more wire capacitance, as on the scan-enable net above,
but was not traced path by path. The leakage recovery keeps 15 ps of setup and
5 ps of hold in the flow's timing. Since the flow reads setup worse and hold
at most 1.7 ps better than sign-off, both margins hold at sign-off. Only the
worst slew pin is listed by either timer once nothing is over the limit:
``distance_q[2]/D`` at 249.9 ps in the flow and 252.5 ps in sign-off. One ring
endpoint (``cmd_op[1]``) reads 459 ps better in the flow, where sign-off times
it against a maximum delay of the crossing.

Worst paths
-----------

Sign-off's worst slack by path class on L7 (``scripts/worst_paths.py`` on run
``l7_full``):

==================================  =====================  ====================
Path class                          setup, func SS (ps)    hold, func FF (ps)
==================================  =====================  ====================
distance pipeline                   +21.5                  +14.2
descent loop (contexts and stacks)  +23.7                  +14.0
crossbar and bank arbiter           +35.1                  +15.3
merger and FIFO                     +108.4                 +13.1
front end and insert unit           +129.8                 +15.7
ports                               +189.6                 +8.9
ring registers                      +236.0                 +16.5
crossings and resets                +254.2                 +9.8
SRAM write                          +348.2                 +11.9
scan inputs                         +403.9                 +8.2
SRAM read                           +410.5                 (none under 15)
==================================  =====================  ====================

The period is bounded by two paths of about equal slack. In the distance
pipeline the square-sum stage ripples through 14 full adders
(``magnitude_q``, 0.79 ns of data path). In the descent loop the bound
compare feeds ``next_bound_q`` from the lane's point register. The next
change would split the ripple of the square-sum stage into carry-save form
ahead of its register, which the pipeline's latency allows, and then
place the bound registers of each context nearer its lane. Hold is bounded by
scan shift paths between neighbouring flops and by the ring's feed-through
ports, both padded to about 8 ps.

Worst setup path, func at SS (sign-off run ``l7_full``, shortened)::

  Startpoint: u_core.g_lane[0].u_lane.query_q[64]$_SDFF_PP0_
  Endpoint: u_core.g_lane[0].u_lane.u_distance.magnitude_q[4][15]$_DFF_P_
    0.2162 ^ u_core.g_lane[0].u_lane.query_q[64]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
    0.3804 ^ u_core.g_lane[0].u_lane.u_distance._7126_/CON (FAx1_ASAP7_75t_L)
    ... 13 more FAx1 carry stages ...
    0.8762 ^ u_core.g_lane[0].u_lane.u_distance._7150_/CON (FAx1_ASAP7_75t_SL)
    1.0062 ^ u_core.g_lane[0].u_lane.u_distance.magnitude_q[4][15]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
    slack (MET) 0.0215

Worst hold path, func at FF: ``distance_q[6]`` to ``distance_q[7]/SI`` of
lane 1, a scan shift neighbour, +8.2 ps.
