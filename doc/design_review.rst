=======================
Scone-KDT design review
=======================

The architecture was reviewed before design work by reviewers who had only
the requirements and the plan, and who reported only faults they could show
with a concrete case. Rows R1 to R12 come from that review, rows S1 to S3
from a second review of the resets, crossings and result entries, and rows T1
to T6 from a review of the clock and hold plan of release 1.1 (memory clock
branches, clock transition limit, hold margin and scan order), worked on a
candidate layout of that plan. Rows U1 to U7 come from a review of the
1.25 GHz grade of release 2.0 (stage budget, failing classes and their fixes,
memory lead, SLVT budget and recovery, static drop), worked on release 1.1's
layout timed at 800 ps and on the candidate layout of run A3. Rows W1 to W6
come from a review of the NODES register and the plan of the functional ECO
of release 2.1, worked on the RTL and on a trial ECO layout (run G2). Rows Y1
to Y8 come from a review of the spare-cell plan and the metal-only ECO stage of
release 2.2, worked on the first layout with spares (run N1). Rows Z1 to Z7
come from a review of release 2.3's ignored-write flag as a metal-only change,
worked on the RTL patch and the first changed layout (run J1), and row Z8
from the writing of its testbench. Rows XR1 to XR8 come from a review of the
derivative outline of release 3.0 (floorplan, pins, loop wires, clock, grid,
scan and spares), worked on its second layout (run X2). Rows MR1 to MR7 come
from a review of release 4.0's memories (the point halves' places, the read
and address ways, clock leads, grid and drop, spares and ports), worked on
its first routed layout (run Q3). Every fix is
part of the Scone-KDT specification. A later change to the architecture is
reviewed the same way and added here. Bench runs are named with their seeds
as the sign-off configuration lists them. The run table is kept in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1. Radius query at (1, 0, ...) over a root at the origin with children at
       (10, 0, ...) and (-10, 0, ...). With one result slot per context the
       first hit waits for its last flag, the next visit cannot issue, and the
       query hangs, or loses a hit once the FIFO is full.
     - serious
     - Result entries per context, one for the latest hit and the rest for
       visits in flight, a visit granted only with a free entry. Four, see
       S3.
     - ``+test=radius +seed=2``: the three-node case with six queries at
       once and ``res_ready`` low for 100 cycles, then random
   * - R2. New stack entries start live with their bound unknown, and pruned far
       children are read anyway: about 1.19 slots per reference visit, 0.82
       to 0.86 cycles per visit against 0.8.
     - serious
     - A far child is pushed only when its rounded bound passes the limit
       code, and every entry is compared again in the two cycles after a
       best update.
     - ``+test=workload +seed=8``: ``FIGURE cycles_per_visit`` and the
       engine's visit count. ``+test=radius +seed=2``: visit counts equal to
       the rounded-bound rule
   * - R3. A registered ``res_ready`` pops a result that was never taken when
       ready goes 1 then 0, and presents one twice when it goes 0 then 1.
     - moderate
     - ``res_ready`` drives the output register enable and FIFO read pointer
       through one gate. The outputs stay on flops.
     - ``+test=ready +seed=3``, and the port timing of ``res_ready`` at SS in
       sign-off
   * - R4. Trusting the request's parent: node 2 at (3, 0, ...) given parent 1 at
       (-10, 0, ...) lands right of node 1, and a nearest query at (4, 0, ...)
       prunes node 1 and misses node 2 at distance 1.
     - serious
     - The insert descends from the root to the first empty slot. The parent
       field is only stored.
     - ``+test=insert +seed=4``: the four-node case. ``+test=random`` with
       seeds 1 and 11: random parents against the reference
   * - R5. A clear waiting for idle contexts never completes under steady
       traffic, and one during an insert's writes is lost or leaves the count
       at 1 with an old root word.
     - serious
     - Stop dispatch, drain, set the count to zero, resume. The outcome
       against traffic is in the Scone-KDT interface, section Where
       requests meet.
     - ``+test=clear +seed=5``: clear under traffic within a bound, in each
       cycle of an insert, against held queries and a full request buffer,
       and a small tree rebuilt afterwards
   * - R6. A core reset during a transfer to the ring clears the held words, and
       the ring reports done with zeros. A 40 ns reset is shorter than the
       42.7 ns round trip, and an old toggle is taken as a new command.
     - moderate
     - Held words have no reset and load only with their toggle, last-seen
       follows the toggle during reset, and the minimum length is derived
       from the crossings (42.7 ns and 62.7 ns), specified as 80 ns.
     - ``+test=reset`` with seeds 6 and 16: ``rst_n`` in each core cycle of
       a node read and a clear, ``ring_rst_n`` in each ring cycle of both,
       and both resets at 80 ns
   * - R7. Points (k, k, k, k, k, k) for k = 0 to 32 form a chain, and the 33rd
       insert is rejected.
     - moderate
     - None is possible with a stack in flops. The depth limit of 31 is
       stated in the Scone-KDT interface and integration notes.
     - ``+test=insert +seed=4``: the 33-point chain, expecting status 3 on
       the last insert
   * - R8. A node with only a far child needs a subtract, a 16-bit square and a
       37-bit compare in the select cycle, 1.0 to 1.2 ns against 888.8 ps.
     - serious
     - Pre-select q[dim] at the grant and p[dim] in the read cycle, and
       compare a 9-bit bound code with a threshold register. The exact
       square stays in the distance pipeline.
     - Placed timing at SS in the run table (lane read register to the
       next-node register and the stack). ``+test=workload +seed=8``: the
       far-only child case just above and just below the best
   * - R9. Exact 32-bit bounds with a comparator per entry take 8,300 flops and
       12,000 to 15,000 comparator cells, 65,000 cells in all.
     - serious
     - Bounds are stored as a 9-bit code, an entry being 23 flops and a
       stack 736.
     - Cell count by unit at every synthesis in the run table, contexts and
       stacks against the plan's 2,700 cells per context
   * - R10. The locked ceiling of 100,000 cells lets the size check pass up to
       150,000 against an estimate of 50,000.
     - serious
     - None to the lock, a ceiling against the swing that synthesis settings
       cause. The project's own count holds the estimate and set
       ``NUM_CONTEXTS`` to 8 (51,357 cells at trial synthesis).
     - Cell count at every synthesis in the run table, against 50,000
   * - R11. The plan gave 800 ps per stage, but the derated period less a scan
       flop's clock-to-output and setup leaves 720 ps, and a 16-bit square
       in one stage has no margin.
     - moderate
     - 720 ps per stage. The square is split into partial products and a
       carry-save tree, with the carry-propagate add in a stage of its own,
       four stages in all.
     - Placed timing at SS on the distance pipeline in the run table
   * - R12. Node macros stacked two high are 84 um tall in a south arm of about
       86 um, and do not fit once the measured cell area is below about
       7,300 um\ :sup:`2`.
     - moderate
     - The four node macros stand in one row, 42 um tall, as two mirrored
       pairs, each facing a common pin channel.
     - ``scripts/check_floorplan.py`` (``make layout-check``, in CI):
       keep-outs, macro orientation and channels, pin sides. The macro check
       of the placement stage
   * - S1. The last-seen toggle followed the other side only during its own
       domain's reset. A ring reset alone returns the command toggle to 0,
       and the core, not in reset, repeats the last command.
     - serious
     - Last-seen follows while either reset is seen, and the toggle is delayed
       two cycles beyond the synchronized remote reset, counted in the
       minimum length.
     - ``+test=reset`` with seeds 6 and 16: ``ring_rst_n`` in each ring cycle
       of a clear, which must be taken once or not at all
   * - S2. With asynchronous assertion, ``rst_n`` just before an edge with
       ``req_valid`` and ``req_ready`` high drops ready inside the source's
       setup window, and the two sides disagree on the transfer. The same
       holds for ``res_valid`` and ``ring_out_valid``.
     - serious
     - Assertion is synchronized, and port flops close one cycle before the
       logic behind them (``port_reset``).
     - ``+test=reset`` with seeds 6 and 16: both resets under random
       stimulus and the first access after release. The reset check of
       ``make own-checks`` and the crossing check of sign-off
   * - S3. Three result entries cannot sustain a radius visit every four cycles.
       With five distance stages an entry is held nine cycles, giving two
       visits every nine cycles.
     - moderate
     - Four entries, derived from the built pipeline (four distance stages,
       compare seven cycles after the grant), recomputed if the depth
       changes.
     - ``+test=radius +seed=2``: ``FIGURE visit_interval_cycles`` of one
       context, at most 4
   * - T1. The lead of the memory clocks was bounded at about 300 ps at SS by
       the write setup alone. The read data's hold binds first, at SS too,
       since the memory view is typical only and gives 196 ps of
       clock-to-read-data at every corner. On the candidate layout
       ``g_bank[2].u_node_ram`` to ``g_lane[1].node_word_q[4]/D`` kept
       68.9 ps of hold at SS with a lead of 143.6 ps over that register, so a
       lead of 300 ps would fail by about 88 ps.
     - serious
     - The bound is taken against the register that captures the read data,
       about 170 ps at either corner, SS first. The flow reports each
       memory's read-data hold slack at SS and FF after the branches are
       built.
     - Sign-off's hold check at SS, TT and FF (run F8). Read-data hold in
       the clock-tree stage's log of the release layout
   * - T2. The derivation took the SS to TT ratio of slew from the buffers'
       tables (1.33 to 1.48). On the built tree a clock pin's ratio runs from
       1.21 to 1.55 (``carry_save_node_q[2]/CLK``: 25.2 ps at SS, 20.8 at
       TT), because wire RC does not scale with the corner, so 60 ps at TT
       allows only about 73 ps at SS, not 80.
     - moderate
     - The table gives the measured ratios. 70 ps at SS leaves at most 58 ps
       at TT, and TT is checked directly (T3).
     - Own clock-tree check at TT on both layouts (run F8)
   * - T3. The clock-tree check read SS and FF only, while the requirements ask
       for every corner and sign-off times TT.
     - moderate
     - The check reads SS, TT and FF in both modes.
     - ``make own-checks`` on both layouts (run F8)
   * - T4. The repeaters of a memory branch were placed at
       ``ceil(length / step)`` on integer database units, which is a floor:
       row 0 ran 153 um with one repeater, two segments of about 77 um
       against the stated 60 um.
     - minor
     - The division is done in floating point, so no segment exceeds 60 um.
     - Clock-tree stage log of the release layout (repeaters per row)
   * - T5. The stated leads (about 100 and 55 ps at SS and FF for the node
       row, 50 and 15 ps for the point row) were below the candidate's own
       report (118 to 123 and 56 to 60 ps, 54 to 64 and 17 to 25 ps).
     - minor
     - The figures are those of the release layout.
     - Clock-tree stage log of the release layout
   * - T6. Delay cells were said to give two to three times a BUFx2's delay
       for their area; at FF with 1 fF and a 20 ps input they give 1.3 to 1.9
       times. The BUFx12f energies are per rise and fall, and LVT saves 16%,
       not a fifth.
     - minor
     - The figures are corrected in the specification.
     - none needed
   * - U1. The 640 ps stage budget left out the clock. On the traced worst
       paths the tree cost 37.0 ps (descent loop, run D4), 35.3 ps (front
       end) and 40.6 ps (descent loop, run A3) after CRPR, about 23 to 29 ps
       of it real skew, nearly all of the front end's 23.4 ps miss. A path
       built to 640 ps fails by about 40 ps.
     - moderate
     - The budget for logic and wire is 600 ps, with the tree's cost derived
       from runs D4 and A3. The claim that skew causes no class is dropped,
       and a latency target for the descent loop's capture registers is
       named as the next step if a later grade needs it.
     - ``make failing-classes`` (clock and CRPR columns) on run A3 and on
       the release layout
   * - U2. No passing proof stood behind "no register moves and no cycle
       changes": the module proof's report in the work folder read
       NOT-EQUIVALENT (out_distance[3]), and the workload's visit counts
       differ between 888.8 and 800 ps with one seed (186,765 against
       202,737).
     - moderate
     - The report was that of the proof's bad input (the sum's XOR made an
       OR). The proof of the committed module passes. The testbench at one
       period gives equal counts with either RTL, and the counts differ
       between periods because the testbench paces the ring in
       nanoseconds. The specification says so.
     - ``make equiv-modules``; run K2; sign-off's equiv and rtl checks on the
       release netlists
   * - U3. Run A3 was timed, powered and recovered but not signed off whole,
       and the recovery's 11.1 ps and 7.9 ps are the flow's figures, starting
       below the recovery's own 15 ps setup margin at 12 endpoints.
     - moderate
     - The recovery figures are marked as the flow's. Both configurations of
       the design are signed off whole (runs P2, F9 and F11). Endpoints under
       the margin before the swaps keep their slack, as the recovery script
       already does.
     - Runs P2, F9 and F11
   * - U4. The memory lead's write row took 348 ps less 88.8 ps as the slack
       before the lead and allowed a lead of about 210 ps. Sign-off reads
       318.1 ps with a 57.8 ps lead (point macros) and 333.0 ps with
       118.4 ps (node macros), about 376 and 451 ps without it.
     - minor
     - The row gives sign-off's figures at 800 ps, and the read row the lane
       read registers' 290.5 ps. Read hold still binds.
     - Sign-off's setup at the macro pins (run A3)
   * - U5. The static drop of 10.3 mV is 1.48% of sign-off's 0.7 V supply,
       1.64% of 0.63 V, so 0.36 points are left, not 0.5. The macros are
       charged 50.24 mW, 28.24 mW of it from their views, not 22 mW.
     - minor
     - Both figures are given on both bases, with the margin in mV.
     - Sign-off's ir and power checks (run A3, release runs)
   * - U6. The speed-grade section quoted 32,277 endpoints, where sign-off
       reports 32,162, and mixed the tracer's slacks with sign-off's (descent
       loop -58.9 ps against -64.2 ps traced; A3 classes at +16.3 ps below a
       sign-off worst of +17.1 ps).
     - minor
     - Endpoint counts, worst slacks and TNS are sign-off's, and the cells,
       delays and Vt are marked as the tracer's.
     - ``make failing-classes``, whose tables take slack from sign-off
   * - U7. The SLVT budget's rows added to 58,685 of 58,707 cells, and 30% of
       58,707 needs 17,613 RVT cells, not 17,612.
     - minor
     - A row for the core glue and reset synchronizers is added, and the
       target is rounded up.
     - ``scripts/vt_counts.py`` on the release layout
   * - W1. On the trial ECO layout chain 6 held 1,032 flops and the other core
       chains 1,009 or 1,010, because all 22 new core registers sit beside
       siblings on chain 6. The project's scan check failed ("core chains
       unbalanced: 1009 to 1032"), so the shift simulation could not run, and
       the documents still gave 1,009 or 1,010 and 405 flops.
     - major
     - The new registers keep their nearest sibling's chain. The scan check
       takes the largest allowed spread of the core chains, 1 for the layouts
       that the flow cuts and 23 for the ECO layout. The specification and the
       integration notes give every chain's length in both layouts.
     - The ECO layout's own checks: scan shift through all 16 chains
   * - W2. Eight ``ring_in_data`` ports whose only load in the start is a hold
       buffer (HB1xp67) were tied straight to new cone cells, one port gained
       a hold buffer on its own net, and hold repair resized the input buffer
       of ``ring_in_data[10]``. Pin loads and input arcs then differ from
       release 2.0's views.
     - moderate
     - The patch ties a cone behind a port's single buffer or hold buffer. The
       ports' nets and the cells on them are closed to repair, and the stage
       fails if any port's connections change.
     - Sign-off's electrical check (port buffers), which failed on the trial
       layout; the stage's port check, seen failing on the old patch (run G4);
       the view comparison with release 2.0
   * - W3. The stage refilled the rows from scratch, and the fill took the RVT
       flavor of its recovered neighbours: 61,112 RVT fill cells against none
       in the start, so the implants changed over most of the die.
     - moderate
     - The start's fill goes back with its own name, master and place wherever
       no new cell stands, and only the gaps are filled.
     - ``scripts/eco_cost.py`` counts the fill kept as it was (run G5)
   * - W4. The list search that keeps XOR2, XNOR2 and HAxp5 out of RVT had its
       arguments reversed and excluded nothing. Four new XNOR2x2 cells went to
       RVT, and the leakage recovery has the same fault, so release 2.0's
       recovered layout holds 314 RVT XOR2 and XNOR2 cells.
     - moderate
     - Both scripts match each pattern against the cell's base name. The RTL's
       own layout is recovered again with the fix. Release 2.0's layout, and
       the ECO built on it, keep their cells: sign-off times each corner in a
       session of its own, where the FF view's arcs are read as written, and
       its hold at FF passed (runs F11 and the ECO's sign-off).
     - The ECO stage's log (229 new cells to RVT, none of them XOR2, XNOR2 or
       HAxp5); sign-off's hold at FF
   * - W5. The interface said that NODES keeps its value after a core reset
       "until the next snapshot reads 0" (three inserts after the reset read
       3) and called NODES the next node id (none is taken at 1,024). The
       specification said the count is loaded for every command (a clear
       loads no data). The hand-off still took the RTL's own recovered layout.
     - minor
     - The sentences are corrected, and ``make handoff`` takes the ECO layout.
     - The block testbench's NODES checks (run K3); ``make handoff``
   * - W6. The 5 ps of hold optimism was said to be measured on release 2.0,
       but it comes from run A1, release 1.1's RTL laid out at 800 ps.
     - minor
     - The specification cites run A1, and the run record compares the flow's
       hold with sign-off's on the ECO's own endpoints.
     - Hold comparison on the ECO layout (run record "Release 2.1: the NODES
       register as a functional ECO")
   * - Y1. The ECO stage's hold repair took every endpoint of the block under
       its 10 ps margin. The base is closed to the flow's 4 ps margin, and on
       run N1 20 scan-in pins already lay between 7.7 and 9.9 ps at FF, six in
       lane 0, so every change would have spent 20 delay spares and rerouted
       20 chain nets that it never touched.
     - major
     - Only endpoints whose hold path runs through a pin of a used spare or a
       moved load are repaired.
     - Trial change of run N6 (one hold fix, on the cloned register's path)
   * - Y2. The plan promised checks that the stage did not make: no antenna
       check, routing violations only counted, the setup margin never read,
       and no scan or clock-tree check on the changed layout. The scan check's
       default spread of one would fail as soon as a spare flop joins a chain.
     - major
     - The stage fails on any routing violation, on an antenna violation and
       on setup through a changed pin under 15 ps (or under the slack that a
       moved load had before). ``make signoff-metal-trial`` runs the project's
       scan, reset, shares and clock-tree checks on the trial layout, with a
       chain spread of two.
     - Trial run N6 and its sign-off N6s
   * - Y3. The ring clusters' XOR2 and XNOR2 spares were RVT, which the Vt
       plan bars because the kit's fast RVT view leaves their A arcs untimed
       (the timer's STA-1122 warning on run N1). A ring change with an XNOR
       would have gone untimed for hold at FF.
     - moderate
     - XOR2 and XNOR2 spares are LVT in every cluster.
     - Spare report of run N5 (no RVT XOR2 or XNOR2)
   * - Y4. A gate added on the descent loop had no SLVT spare nearer than
       14.6 um (median) to 22.2 um from the bank arbiter, and 29 um from the
       middle of the corner channel. At SS a NAND2x1 SLVT takes 17.6 ps at
       1.44 fF and 36 ps at 5.76 fF in the kit's tables, so the detour costs
       20 to 40 ps, more than the loop's slack. The distance table also
       sampled every tenth row and merged the flavors.
     - moderate
     - Two loop clusters of SLVT cells with x2 drives stand at the middle of
       the channel's south and north edges, beside the arbiter and the
       crossbar. The plan states that a gate on the loop's critical paths is
       beyond a metal-only change. ``scripts/spare_report.py`` gives each kind
       and flavor's reach over every row.
     - Spare report of run N5
   * - Y5. The command unit's dense cluster stood 48 um south of the ring
       pins, at (110.0, 104.5), while the unit lands in the east channel of the
       point banks near (80, 90): 59 of its 1,275 cells lay within 15 um. Grid
       points moved out of a macro piled up beside other clusters (2.4 um
       apart at the ring, six in one channel).
     - moderate
     - The command cluster is found in the east channel of the point banks,
       25 um above their south ends, and a grid point within 10 um of an
       earlier cluster with the standard set is dropped.
     - Cluster list of run N5 (``spare_c2`` at (77.4, 91.4), eight grid points
       dropped)
   * - Y6. A ``flop`` change beside a synchronizer stopped the stage with an
       unexplained error, and one beside an unused spare put the new flop on a
       tie net. A new register with its own spare clock gate had no way to take
       the gate's output.
     - minor
     - The stage refuses a register that is no scan flop of the design, and
       ``flop`` takes an optional ``clock NODE``. The plan says that a flop on
       its own gate joins the chain across two clock branches.
     - A change list with a ``flop`` beside ``u_core_reset_sync``'s first
       stage, refused ("is no scan flop of the design"); ``clock`` is not
       exercised by the trial
   * - Y7. Without a flavor, the nearest spare was taken whatever its flavor,
       so ordinary changes (the trial's ring change among them) would use up
       the SLVT cells kept for the loop.
     - minor
     - SLVT spares are taken only when the change list asks for them.
     - Run N6's list of used spares (no SLVT)
   * - Y8. Figures and references: ICGx1 reach, area share, no leakage figure,
       a run name that the run table already used, a run record that did not
       exist, and a search radius that bounds only the row distance.
     - minor
     - The figures come from the spare report of the shipped layout with
       sign-off's power by instance, the runs of release 2.2 are named N1
       onwards, and the plan says what the radius bounds.
     - Spare report of run N5 and its sign-off
   * - Z1. In a standalone timer run with the shift constraints, which hold
       ``scan_en`` at 1 by case analysis, no rising clock edge passed a clock
       gate. Only 304 of the 15,689 SI pins had a hold path, and the new
       flop's SI had none, so the stage's shift hold check would be empty
       behind every gate.
     - major
     - Not seen in the timer that the flow and the stage use. In mode shift
       at FF it times every chained SI pin (15,582 of 15,582) through the
       gates, the flag's SI hop at 20.7 ps and the answer registers' hops at
       24.5 ps and up. The stage now stops when a changed D input (mode
       func) or SI input (mode shift) has no hold path at a corner. The
       constraints stay as they are, since the base layout was built with
       them.
     - Run J3 (a flop fed by a tie cell, refused with "no hold path"); the
       shift check of run J2 (15,582 SI pins timed)
   * - Z2. The plan said that the new flop's chain hop stays on one clock
       leaf. The hop into it comes from the answer register of bit 0 behind
       the station's output gate, on another branch.
     - minor
     - The plan says that the hop into a spare flop is the register's old
       hop across the same branches, and only the hop out stays on one
       branch.
     - Run J2: hop into the flag 20.7 ps at FF in mode shift, 31.2 ps into
       ``done``
   * - Z3. The plan said that every new hold path passes at least three gates.
       Data bit 3 reaches the flag through its input buffer, ``clear_n`` and
       ``next``, two new gates.
     - minor
     - The plan names that path, and the run record gives its slack.
     - Run J2: 18.7 ps at FF, the change's worst hold
   * - Z4. The answer bits took NOR2 and AO22, which left the two ring
       clusters with no NOR2, two NAND2 and one AO22 free, too few for a
       later ring fix of the size that the spare plan promises.
     - moderate
     - Each answer bit is OAI21 of its term with the inverted old D input.
       The ring clusters keep 48 of 64 spares, with two NOR2, two NAND2 and
       three AO22.
     - Run J2, ``make cost-2-3``
   * - Z5. The interface said to read STATUS[3] after a COMMAND write. The
       flag is sticky, so the read means nothing unless the flag was cleared
       first, and a command taken just as the core enters reset is cancelled
       with the flag at 0.
     - minor
     - The interface says to write 0x8 to STATUS, then COMMAND, then read
       STATUS, and that a taken command can still be cancelled by a core
       reset.
     - ``+test=ignored +seed=9`` and ``+seed=19``: the core reset sweep
       accepts either outcome only together with the matching COMMAND value
   * - Z6. The integration notes still gave ID version 0x02 and chain 15 at
       416 flops without inversion.
     - minor
     - The notes have a release 2.3 section and a 2.3 column in the chain
       table (chain 15 at 417 flops, inverting).
     - The own scan check of the changed layout (chain 15 traced at 417
       flops)
   * - Z7. The plan's commit named a testbench patch that was not yet in the
       repository, so a clean checkout of it could not build the patched
       copies.
     - minor
     - The testbench patch is committed, and the release runs start from
       clean checkouts.
     - Runs F17 and F18
   * - Z8. The interface's list of writes that leave the flag included every
       STATUS write, against the clear in the next item. It did not say
       whether a response flit or bits above [1:0] of a COMMAND write count,
       or tie the first cycle after a ring reset to a flit.
     - minor
     - Section Ignored writes says that a STATUS write never sets the flag
       and clears it with bit 3 at 1, that only answered writes count, that
       COMMAND bits [31:2] are ignored, and that the first answered flit
       after a ring reset is handled like any other.
     - ``+test=ignored +seed=9`` and ``+seed=19``
   * - XR1. The ring's two dense spare clusters stood by the ring pins on the
       east edge, but the ring's core-side registers (``done``, snapshot and
       node data) settle beside the command port at (115 to 123, 60 to 72) um,
       145 um from the station. For a change like release 2.3's, the nearest
       ring-flavor spare flop was 102 um from ``done`` and the nearest ring
       ICG 105 um (4 and 7 um on 2.3's base).
     - moderate
     - One ring cluster stays by the station, and the other stands 3 um inside
       the notch's inner corner, between the command unit and the station.
       The spare report gives the nearest spare of each kind from ``done``
       and from the station.
     - Run X8, ``make spare-report``
   * - XR2. The corner channel and its loop clusters still spanned the point
       banks' corner to the notch's corner, where the loop no longer runs. The
       south loop cluster stood 46 um from the nearest arbiter cell, among the
       ring's registers, and the box held 331 ring registers.
     - moderate
     - The channel is the box between the two bank rows' facing corners,
       where the arbiter and the address registers sit, with the loop
       clusters on its edges and no grid cluster inside it. The section's
       account of the loop's wires is rewritten.
     - Run X8, ``make spare-report`` (nearest spares from the arbiter)
   * - XR3. The point banks led the registers by 124 to 134 ps at SS (47 to
       57 ps in 2.3), which left the read data 54 ps of hold against the
       170 ps that the plan allows, and the section did not say so.
     - moderate
     - Each memory branch starts from the net that reaches its row latest
       while 50 ps ahead of the registers at FF, and the clock-tree stage
       stops on a lead above 150 ps at SS (seen in run X5). The section gives
       the leads.
     - Runs X5 and X8, the flow's memory lead report, sign-off hold
   * - XR4. The farthest row point from a spare of each standard kind was
       34.4 to 37.1 um (29.0 to 31.3 um in 2.2), worst along the notch's west
       edge, where the grid points in the notch were dropped.
     - minor
     - A grid point in the notch moves to its edge like one in any other
       keep-out. The section and the README give the 3.0 reach.
     - Run X8, ``make spare-report``
   * - XR5. The section's table of placed slack by class came from run X1,
       whose worst class (41.5 ps) was above the worst slack of run X2
       (38.7 ps).
     - minor
     - The table is made by ``make placed-classes`` on the released layout.
     - Run X8
   * - XR6. Nothing held a routed layout to "no signal wire in the notch".
       The floorplan check ran on the placed DEF only, and on a routed DEF
       it read each patch's offsets as points and reported 9,045 nets in the
       notch.
     - minor
     - Patches are read as offsets, and ``make layout-check-final`` runs the
       check on both routed 3.0 layouts in ``make signoff``, shown failing on
       a wire put into the notch.
     - ``make layout-check-final``
   * - XR7. The interface still gave 2.3's edges, and no reason was written
       for the places of ``ring_clk`` and ``ring_rst_n``.
     - minor
     - The port table gives each port's edge in both releases, and the
       section gives the reason for every group.
     - Document change
   * - XR8. The plan said that ``res_ready`` reaches its registers through
       one gate. Its worst path runs through the input buffer and five gates,
       188 ps at SS, with 162 ps to spare.
     - minor
     - The timing budget table says a short cone of gates and gives the
       figure.
     - Port budgets in sign-off
   * - MR1. The plan counted only the limits' estimates for the memories
       (24.64 mW, 12% over 3.0) and said that the SRAM models carry no power.
       Each view carries 1.345 pJ a clock edge and 128.9 uW of leakage, 3.5 mW
       at 1.25 GHz, which sign-off adds on top. Sign-off's instance power on
       run Q3 gave 42.19 mW for the twelve views, so the memories draw
       66.8 mW against 3.0's 50.2 mW, and the plan's drop estimate rested on
       the wrong current share.
     - major
     - The specification and the integration notes give the memory power as
       view plus estimate, and the block's power with it. The drop is taken
       from sign-off's own analysis, not from the estimate.
     - Sign-off power and drop on both 4.0 layouts
   * - MR2. The plan put every rail within 5.4 um of an M9 strap. The rows at
       the west core edge are 7.2 um from the centre of the nearest VDD
       strap, in 4.0 as in 3.0.
     - minor
     - The section gives 7.2 um at the west edge. The straps stay, because
       they are the block's supply pins, which the drop-in keeps.
     - Sign-off drop on both layouts
   * - MR3. The plan said the M5 macro straps run across both halves of a
       column. Each half has its own, with none over the gap between the
       halves, where the halves' outer M4 supply stripes lie.
     - minor
     - The section describes each half as strapped on its own. Routing and
       the grid check are clean.
     - Sign-off grid and drop
   * - MR4. The point halves led the registers by 4 to 16 ps at FF against
       the planned 50 ps, because the branch's reach model leaves out the
       row trunk's delay (31 to 37 ps at SS). Hold repair put 164 cells on
       the halves' inputs, against 61 on 3.0's point macros.
     - minor
     - Runs Q4 to Q6 tried one driver for each bank and BUFx8 drivers.
       Neither moved the leads, and a shared driver raised the drop, so the
       flow keeps one driver for each macro, a BUFx8. The section states the
       leads, and hold is met (2,099 hold buffers against 3.0's 2,026).
     - The clock-tree stage's lead report, sign-off hold
   * - MR5. The plan said the address wires grow by about 40 um. Routed, they
       grow by 36 to 87 um for banks 0 to 2 and shrink by 36 um for bank 3,
       and the worst address path is bank 1's, +274 ps at SS.
     - minor
     - The section gives the routed figures.
     - Sign-off setup
   * - MR6. The plan said every spare cluster stands where it stood in 3.0.
       49 spares of clusters c2 and c7 stand up to 1.9 um from their 3.0
       places.
     - minor
     - The section says so. The reach is unchanged.
     - ``make spare-report``
   * - MR7. The plan gave its drop estimate as a share of sign-off's 0.7 V,
       where the limit is set against the 0.63 V rail.
     - minor
     - The section gives millivolts and the share of 0.63 V.
     - Document change
