Testbench: visit counts, merger waits, strap rule and run time
==============================================================

Mutant ``limit_recent_q`` stuck at 0
------------------------------------

The mutant check of run L4 left one survivor, ``limit_recent_q`` in
``scone_context`` stuck at 0. It only adds visits to a nearest query, and the
specification then left the visit sequence of a nearest query free, so no
test could fail on it. The specification now gives the pruning timing
(section Pruning timing): which cycle a better distance reaches the limit and
threshold codes, and which decisions of later visits use it. With grants four
or five cycles apart, which holds for a query alone, this fixes the visit
count of a nearest query, and the testbench's reference computes it.

The radius run now compares the VISITS counter with that count for lone
nearest queries on a spread and a clustered tree, and runs a stale-push case
(``tests/cases/r2_stale_push.req``) at each insert offset. On a copy of the RTL
with the mutant applied the run fails::

  MISMATCH stale-push case, insert 3 cycles after the query: 37 visits, the pruning rule gives 36

Merger wait
-----------

The insert run used to bound a result's wait at the merger by 64 cycles, a
figure of the testbench's own. The specification now gives the merger's
round-robin order and derives two waits for S = 9 slots with the FIFO not
full: W\ :sub:`slot` = S - 1 = 8 cycles for a result in its slot, and
W\ :sub:`offered` = 2 W\ :sub:`slot` + 1 = 17 cycles for a result offered
while its slot still holds the previous one.

The block testbench checks W\ :sub:`slot` at the result port. A rejected
insert under radius streams from all eight contexts must be answered at most
8 cycles later than one alone. The insert run sees 10 cycles against 5 alone,
within the 13 allowed. A context's offer cannot be seen at the block's ports,
so W\ :sub:`offered` is checked on the merger alone.

In-block monitor, removed
~~~~~~~~~~~~~~~~~~~~~~~~~

Both figures were first checked in every block run by a monitor that read the
ports of the merger instance through hierarchical references from the
testbench top. It followed each result from its first offer to its write and
counted a result when ``res_ready`` was high from the cycle before its offer
to the cycle before its write. To drive the wait to the bound, the insert run
gained twelve rejected inserts back to back under the radius streams, which
keep every slot full. The check was seen to fail on the bound taken one
cycle lower and on a merger whose pointer stays on its last winner. Its
figures, measured on the RTL:

===================  ==============  =======  ========  ===============
Run                  offer to write  in slot  counted   offered to a
                                                        full slot
===================  ==============  =======  ========  ===============
random, seed 1       9               4        914       91
random, seed 11      10              5        1,320     221
radius               14              7        1,886     767
ready                2               1        224       0
insert               17              8        14,127    13,074
clear                15              7        3,859     216
reset, seed 6        2               1        501       0
reset, seed 16       2               1        504       0
ring                 2               1        88        0
workload             2               1        2,058     1
===================  ==============  =======  ========  ===============

The monitor was removed because sign-off's bench must stay at the block's
ports. The same testbench runs on the gate-level netlist and on mutants, and
sign-off's design check refused it::

  fail bench/inside: 8 places where the bench reaches inside the design: tb/scone_kdt_tb.sv:93 dut.u_core, ...

The monitor, its state and its report are gone from the testbench and the
runner, and the design check now reports ``0 places where the bench reaches
inside the design``. The twelve back-to-back rejects stay in the insert run as
stimulus, and the run still checks that they are answered.

Merger unit testbench
~~~~~~~~~~~~~~~~~~~~~

The unit testbench builds ``scone_merger`` with 9 sources, drives every
source and ``fifo_ready`` and checks the merger at its own ports in every
cycle, as the Scone-KDT specification gives in section Testbench. The bounds
are held against the cycles with ``fifo_ready`` high, so they apply in every
phase, including the one in which the FIFO is full most of the time. The figures are reported for
results with ``fifo_ready`` high from the cycle before their offer to their
write. ``tests/run_merger_bench.sh`` builds it in about 7 s and runs three
seeds in 0.3 s::

  PASS seed=1 (0.1 s)
      merger unit: worst 17 cycles offered-to-write, 8 in the slot, over 14398 results (29493 written)

=====  =======  ====================  ==============  =======
Seed   written  fifo_ready high       offer to write  in slot
                throughout
=====  =======  ====================  ==============  =======
1      29,493   14,398                17              8
2      30,182   12,581                17              8
3      28,215   13,006                17              8
=====  =======  ====================  ==============  =======

In the directed phase every slot stays full and every source offers again as
soon as its result moves in. All 358 results of the phase are counted. From
the second turn on each waits exactly 8 cycles in its slot, and from the third
turn on, 342 results in each seed, exactly 17 cycles from its offer. Counted
in cycles with ``fifo_ready`` high, every phase except the sparse one reaches
17 and 8 cycles in every seed. This includes the phase in which the FIFO is
full most of the time, where few results (none for seed 2) see ``fifo_ready``
high throughout. Seeds 1 and 2 give the same figures in the four-state
simulator.

=================================  ======================  ======================
Figure                             in-block monitor        unit testbench
=================================  ======================  ======================
where the waits are seen           merger inside the       merger alone
                                   block, by reference
places inside the design           8                       0
results counted                    25,481 (ten runs)       39,985 (three seeds)
worst offer to write               17 cycles               17 cycles
worst wait in the slot             8 cycles                8 cycles
cycles counted                     ``res_ready`` high      ``fifo_ready`` high
                                   throughout              cycles, any pattern
=================================  ======================  ======================

Checks seen failing
~~~~~~~~~~~~~~~~~~~

Neither run below is part of the repository. For the first, the testbench was
copied outside the repository with the bound taken one cycle lower
(``2 * WAIT_SLOT`` in place of ``2 * WAIT_SLOT + 1`` for ``WAIT_OFFERED``)
and run from the copy::

  $ BENCH_BUILD=$COPY/obj $COPY/tests/run_merger_bench.sh
  FAIL seed=1 (0.0 s, exit 1)
      [40208000 ps] MISMATCH source 4: result 524 not written 17 cycles after its first offer, 17 of them with fifo_ready high, above W_offered = 16
  FAIL seed=2 (0.0 s, exit 1)
      [352000 ps] MISMATCH source 3: result 9 not written 18 cycles after its first offer, 17 of them with fifo_ready high, above W_offered = 16

For the second, a copy of the RTL outside the repository keeps the merger's
pointer on its last winner (``pointer_q <= winner_index``) instead of moving
it past the winner. Every seed stops in its first 25 cycles::

  $ BENCH_RTL=$COPY/rtl tests/run_merger_bench.sh
  FAIL seed=1 (0.0 s, exit 1)
      [72000 ps] MISMATCH source 7: result 0 not written 9 cycles after it filled its slot, 9 of them with fifo_ready high, above W_slot = 8

Each other check was seen to fail on its own copy, at the first message
below (seed 1):

==========================================  =====================================================
Change                                      First failure
==========================================  =====================================================
bound one cycle higher in the testbench     worst case reached 17 cycles offered-to-write and 8
                                            in the slot, not W_offered = 18 and W_slot = 8
winner chosen with ``fifo_ready`` low       wrote 200000090f2e7672 with fifo_ready low
slot not refilled as its result leaves      source 1: result 1 not taken, its slot empties in
                                            this cycle
offer taken into a full slot                source 2: result 1 moved into a slot whose result 0
                                            stays
take without an offer                       source 0: take 1 without an offer
no write when slot 0 wins                   wrote nothing with a full slot and fifo_ready high
slot 1 loads source 0's word                wrote 00000000ae0ba19a, which no full slot holds
slot 8 never chosen                         source 8: result 0 not written 9 cycles after it
                                            filled its slot, 9 of them with fifo_ready high,
                                            above W_slot = 8
slot valid bits not reset                   wrote 000008e0d2ad025c with every slot empty
==========================================  =====================================================

The last one passes the first reset, because the simulator starts every flop
at zero, and fails at the reset that the run applies with every slot full.

The unit testbench holds the merger to its bounds and to its write and refill
rules, but not to the exact slot that wins each write, so a different fair
order within both bounds would pass. It runs at 9 sources only, with
``scan_en`` low. At the block level only W\ :sub:`slot` is checked, and only
for the insert unit's slot.

Station strap
-------------

A port assertion checks that ``ring_station`` changes only while
``ring_rst_n`` is asserted and no sooner than 40 ns after it falls.
A second assertion checks that the strap has held for 10 ns when
``ring_rst_n`` rises. ``tests/run_bench.sh strap`` runs three directed cases
that break the rule (``+strap_fault=open``, ``early`` and ``late``) and passes
only if the assertion stops each on the message of the part that it
breaks::

  Assertion failed in scone_kdt_tb: ring_station changed to 10 with ring_rst_n 1, 240.8 ns after it fell
  Assertion failed in scone_kdt_tb: ring_station changed to 10 with ring_rst_n 0, 10.0 ns after it fell
  Assertion failed in scone_kdt_tb: ring_rst_n released 5.0 ns after ring_station changed

The release half had never fired, because the testbench drives the ring pins
once a ring cycle, so a change of the strap comes at least 10 ns before the
release or at the same time as it. The testbench top can now apply the strap
a set time ahead of the next drive edge. The late case holds ``ring_rst_n``
low for 80 ns and changes the strap 75 ns into the reset, 5 ns before the
release. The assertion as written sees it and needed no change. The runner
used to accept any strap message for every case, and now asks for the open,
early and release messages in turn.

Run time
--------

Figures from ``signoff run --only lock,design,bench,coverage,mutants`` before
and after the change:

===========================  ===============  ===============
Figure                       before           after
===========================  ===============  ===============
ten bench runs (simulation)  27.05 s          14.42 s
lines covered                99.08% (862)     99.08% (862)
branches covered             97.91% (375)     97.91% (375)
mutants caught, all          29 of 30         29 of 30
mutants caught, control      18 of 20         19 of 20 (one set aside)
cycles per visit (workload)  0.7311           0.7359
===========================  ===============  ===============

The random runs take 600 requests in place of 1,400, ring registers are read
in bursts of five flits, and the two reset runs split the sweep of ring-cycle
offsets between them, so each covers half the offsets and both together cover
every one. A lane-0 rounding bit stuck at 0, which only the longer random run
had caught, is caught again by the clustered-tree check. Two mutants still
survive, as they did before, and both give the same port behaviour as the
design for every legal input, by the arguments below. Neither was proved by a
tool.

* The top entry of context 7's stack stuck at 0 in the stack's top-node
  select. A push happens only at a node with two visible children, the stack
  pointer never exceeds the depth of the node visited, and the insert unit
  rejects a node below depth 31. A push therefore writes at most entry 30, and
  entry 31 is never live. The insert run's 32-node chain reaches entry 30 in
  every context.
* ``limit_recent_q`` inverted in the recompute term of context 5. The
  threshold compare is exact for every code (checked for all 512 codes and
  65,536 magnitudes), so only an entry pushed against a stale threshold can
  need killing. The mutant kills it one cycle later than the design, still
  before the context's next select, which comes at least four cycles after the
  push. A lockstep copy of the stack with the mutant's recompute, run beside
  the design over the ten bench runs, saw the same stack at all 346,000
  selects.

Run time with the strap check and the merger unit testbench
-----------------------------------------------------------

The in-block monitor ran at every core edge, and the insert run gained about
110 cycles of rejects. ``tests/run_bench.sh`` was then timed eight times each
before and after the change, alternating, and machine load moved the total
between 15 and 21 s for either build. The best of eight was 15.0 s before and
15.2 s after, the median 16.6 s and 16.3 s, so the difference lay within that
spread.

With the monitor removed, ``tests/run_bench.sh`` was timed three times each
with and without it, alternating. All 13 runs pass in both builds, with the
same ``FIGURE`` lines (``visit_interval_cycles 4.000``, ``cycles_per_visit
0.7359``, ``engine_visits 186765``, ``reference_visits 175433``). The merger
unit testbench adds about 7 s of build and 0.3 s for its three seeds. Sign-off
was run with ``--only design,bench,coverage,mutants`` on both builds:

=============================  ==================  ==================
Figure                         with monitor        monitor removed
=============================  ==================  ==================
all runs, three timings        17.3 to 19.3 s      17.4 to 17.6 s
design check                   fails, 8 places     passes
                               inside the design
ten bench runs (simulation)    18.01 s             14.86 s
lines covered                  99.08% (862)        99.08% (862)
branches covered               97.91% (375)        97.91% (375)
mutants caught, all            bench does not      29 of 30
                               build
mutants caught, control        bench does not      18 of 20
                               build
cycles per visit (workload)    0.7359              0.7359
=============================  ==================  ==================

The mutant check builds the testbench around each mutant, and the
hierarchical references did not build there
(``Can't find definition of 'u_core' in dotted scope/variable: 'dut.u_core'``).
Without them the survivors are the same three as at the commit before the
monitor (eb242bd): the two argued above and ``pending_q`` stuck at 1 in the
clock-gate enable of entry 2 of context 2's stack. That third survivor is not
argued here. The table under Run time gives 19 of 20 control mutants with one
set aside, against 18 of 20 in both of these runs. The simulation times come
from single sign-off runs under different machine load.
