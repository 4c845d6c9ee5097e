===================
Scone-KDT interface
===================

Scone-KDT takes requests and returns results on two valid/ready ports clocked
by ``clk``, and is configured and observed through a register ring on
``ring_clk``. A transfer on the request or result port happens at a rising
edge of ``clk`` where valid and ready are both high. Once you raise
``req_valid``, hold it and ``req_data`` until the transfer. The engine keeps
the same rule on the result port. The design behind this interface is
described in the Scone-KDT specification.


Ports
=====

================  ===  =====  ==========  =========  =========  ==========================================
Port              Dir  Width  Clock       Edge 3.0   Edge 2.3   Description
================  ===  =====  ==========  =========  =========  ==========================================
clk               in   1                  north      south      core clock, 1.25 GHz
rst_n             in   1      clk         north      south      core reset, active low, synchronized inside
req_valid         in   1      clk         north      west       request offered
req_data          in   160    clk         north      west       request, see Request
req_ready         out  1      clk         north      west       request can be taken
res_valid         out  1      clk         west       south      result offered
res_data          out  64     clk         west       south      result, see Result
res_ready         in   1      clk         west       south      result can be taken
ring_clk          in   1                  east       north      ring clock, 100 MHz
ring_rst_n        in   1      ring_clk    east       north      ring reset, active low, synchronized inside
ring_station      in   4      ring_clk    east       north      station number, a strap, see Resets
ring_in_valid     in   1      ring_clk    east       north      flit arriving
ring_in_data      in   48     ring_clk    east       north      arriving flit, see Flits
ring_out_valid    out  1      ring_clk    east       north      flit leaving
ring_out_data     out  48     ring_clk    east       north      leaving flit
scan_en           in   1                  north      south      scan shift enable, 0 in function
test_mode         in   1                  north      south      reset bypass for test, 0 in function
scan_in           in   16     see note    north      south      scan chain inputs
scan_out          out  16     see note    north      south      scan chain outputs
================  ===  =====  ==========  =========  =========  ==========================================

The edges are those of the block's abstract: release 3.0 for the second chip
and release 2.3 for the first, with the same port list. Release 4.0, the
variant with 256x64 point memories, has 3.0's pins exactly. In 3.0 the ``clk``
and ``rst_n`` pins sit at the middle of the north edge, the test pins west of
them, the request pins east of them, the result pins on the west edge above
the point macros, and the ring pins, ``ring_clk`` and ``ring_rst_n`` among
them, on the east edge above the node macros, beside the ring station. In 2.3
the ``clk`` and ``rst_n`` pins sit below the inner corner of the L, the ring
pins west of the notch and the scan pins under the south arm. The Scone-KDT
integration notes give each pin's place. In scan shift, chains 0 to 14 are
clocked by ``clk`` and chain 15 by ``ring_clk``.
``ring_out_data`` is meaningful only while ``ring_out_valid`` is high.


Request
=======

=========  ===========  ==================================================
Bits       Field        Meaning
=========  ===========  ==================================================
159:158    op           0 nearest, 1 radius, 2 insert, 3 reserved
157:142    tag          returned unchanged in every result of the request
141:46     coordinates  coordinate d in [46 + 16d +: 16], two's complement
45:9       argument     radius: squared radius, unsigned.
                        Insert: parent id in [18:9], [45:19] ignored.
                        Nearest: ignored
8:0        reserved     ignored, drive 0
=========  ===========  ==================================================

Coordinate 0 is in [61:46] and coordinate 5 in [141:126]. The engine does not
check tags. Give the requests in flight distinct tags if you need to tell
their results apart.


Result
======

=======  ========  =========================================================
Bits     Field     Meaning
=======  ========  =========================================================
63:48    tag       the request's tag
47:38    node      node id of the hit, or the new node of an insert
37:1     distance  squared distance, unsigned, or the status of an insert
0        last      1 on the final result of a request
=======  ========  =========================================================

The squared distance is the exact sum over the six coordinates of
(q[d] - p[d])\ :sup:`2`. A distance of all ones (2\ :sup:`37` - 1) means "no
point" and never equals a real distance. A node is visible to a request when
its id is below the request's snapshot, the count of nodes when the request
was dispatched.

* Nearest gives one result with ``last`` = 1: the visible node with the
  smallest distance, the lower node id on a tie. An empty tree gives node 0
  with the all-ones distance.
* Radius gives one result for every visible node whose distance is at most
  the squared radius, in the order below, with ``last`` = 1 on the final one.
  No hit gives one result, node 0 with the all-ones distance.
* Insert gives one result with ``last`` = 1: the new node id and status 0 when
  it is accepted, node 0 and a nonzero status when it is rejected. An op of 3
  is answered the same way with status 4.

A nearest query that runs alone (no other request or node read in flight) on
a non-empty tree, with ``res_ready`` high, gives its result 4 V + 10 core
cycles after the edge that accepted it, where V is its visit count.

Result order
------------

A radius query reports its hits in a walk of the tree visible to it that
starts at the root and, at each node, reports the node, then the near child's
subtree, then the far child's. The near child is the left child when
q[dim] < p[dim] in the node's split dimension, else the right child.

Results of different requests may come out in any order and interleave, also
with a radius stream. The hits of one radius stream keep their order.

The contexts and the insert unit take turns at the result port, one result
per cycle, in round-robin order over contexts 0 to ``NUM_CONTEXTS`` - 1 and
then the insert unit. While ``res_ready`` is held high, a result that a
context or the insert unit has ready waits at most ``NUM_CONTEXTS`` cycles
(8 as built) for its turn, or 2 ``NUM_CONTEXTS`` + 1 cycles (17) when the same
requester's previous result is still waiting. The Scone-KDT specification,
section Result merger, derives both figures.

Status codes
------------

An insert is checked for a reserved op first, then for a full tree, then for
its parent id, and after the descent for its depth. The first failing check
gives the status.

======  ==========================================================================
Status  Meaning
======  ==========================================================================
0       inserted
1       tree full, 1,024 nodes
2       parent id not below the count (checked only when the count is above 0)
3       the new node would be deeper than 31
4       reserved op (op = 3)
======  ==========================================================================

The root is at depth 0 and a child is one deeper than its parent. The first
insert into an empty tree becomes node 0 and its parent field is stored as
given. A rejected insert takes no node id.

The depth limit of 31 comes from the 32-entry descent stack. Points
(k, k, k, k, k, k) for k = 0 to 32 form a chain, and the 33rd insert is
rejected with status 3. Trees of 1,024 uniformly random points stay well
inside the limit (up to about 28 levels).


Tree words
==========

The node word (32 bits, node macro):

=======  ============  ===================================================
Bits     Field         Meaning
=======  ============  ===================================================
2:0      dim           split dimension, the node's depth modulo 6
12:3     left          left child id
22:13    right         right child id
23       left valid    left child present
24       right valid   right child present
25       valid         node written
31:26    reserved      0
=======  ============  ===================================================

The point word (128 bits, point macro):

=======  ============  ===================================================
Bits     Field         Meaning
=======  ============  ===================================================
95:0     coordinates   coordinate d in [16d +: 16], two's complement
105:96   parent        the parent id that the insert carried
127:106  reserved      0
=======  ============  ===================================================

A new node's word has its split dimension, both child ids and child valid
bits at 0, and ``valid`` at 1. The
insert sets ``left`` or ``right`` and its valid bit in the parent's word and
leaves the rest of that word unchanged.


Registers
=========

Registers are 32 bits wide at ring word addresses. Bits not listed read 0.
Unmapped addresses read 0. Writes to them and to read-only registers are
ignored but still answered, and they set STATUS[3] (ignored), as the
section Ignored writes below gives.

=======  ==========  ======  ==============  ======================================================
Address  Name        Access  Reset           Fields
=======  ==========  ======  ==============  ======================================================
0x000    ID          RO      0x6B640308      [31:16] 0x6B64, [15:8] version 0x03,
                                             [7:0] ``NUM_CONTEXTS``
0x001    CONTROL     RW      0x00000081      [0] enable, [7:4] active contexts (reset
                                             ``NUM_CONTEXTS``)
0x002    COMMAND     RW      0               [1:0] 1 clear, 2 counter snapshot, 3 node read.
                                             Reads the last command accepted
0x003    STATUS      RO,     busy 0, done 0  [0] core out of reset, [1] busy, [2] done,
                     bit 3   ignored 0       [3] ignored: a write was not performed.
                     W1C                     Writing 1 to bit 3 clears it
0x004    NODE_ADDR   RW      0               [9:0] node id for the node read
0x008    NODE_DATA0  RO      0               node word of the last node read
0x009    NODE_DATA1  RO      0               point word [31:0], coordinate 0 in [15:0]
0x00A    NODE_DATA2  RO      0               point word [63:32], coordinate 2 in [15:0]
0x00B    NODE_DATA3  RO      0               point word [95:64], coordinate 4 in [15:0]
0x00C    NODE_DATA4  RO      0               point word [127:96], parent id in [9:0]
0x010    CYCLES      RO      0               core cycles out of reset
0x011    VISITS      RO      0               node visits
0x012    QUERIES     RO      0               nearest and radius requests dispatched
0x013    INSERTS     RO      0               inserts that wrote a node
0x014    REJECTS     RO      0               rejected inserts and reserved ops
0x015    NODES       RO      0               [10:0] nodes in the tree (0 to 1,024)
=======  ==========  ======  ==============  ======================================================

The five counter registers and NODES hold the values of the last snapshot.
The reset values of ID and CONTROL are those of the block as built, with
``NUM_CONTEXTS`` = 8. Releases up to 2.0 read version 0x01 in ID and had no
NODES register, so 0x015 read 0 there. Releases 2.1 and 2.2 read version 0x02
in ID and STATUS[3] at 0 always, so software that finds version 0x02 or lower
must not rely on STATUS[3].

With CONTROL enable at 0 nothing is dispatched and ``req_ready`` stays low.
Requests already accepted wait, and those already dispatched run to their
results. The core clamps the active contexts to 1 to ``NUM_CONTEXTS``, and the
register reads back the value written. A CONTROL write applies to dispatches and
to ``req_ready`` from at most six core cycles after the ring edge at which its answer leaves,
so before the next ring cycle.

A COMMAND write of 1, 2 or 3 starts that command, sets busy and clears done,
unless busy is 1 or STATUS[0] is 0. Such a write, and a write of 0, is
ignored but still answered and sets STATUS[3]. To see whether a command was
taken, write 0x8 to STATUS to clear the flag, write COMMAND, and read STATUS:
bit 3 at 1 means the write was ignored. A command that was taken can still be
cancelled by a core reset (see Resets). When
the command completes, busy clears, done sets, and a node read or snapshot
loads its registers. A clear loads neither. A snapshot or node read completes
within 8 ring cycles of the edge that takes its COMMAND write.

The core counts in 32 bits and wraps. VISITS counts every node read for a
query visit or an insert descent, but not the ring's node reads. A node whose
subtree is dropped when it is read still counts, and an insert rejected with
status 3 counts the 32 reads of its descent, and one rejected with status 1, 2
or 4 counts none. A nearest query's count depends
on how closely the engine prunes, and it can exceed the count of an exact
search. The Scone-KDT specification, section Pruning timing, gives the rule.
The counters are cleared by a core reset, never by a clear, and a snapshot
takes all five in the same core cycle.

NODES is the count of nodes in the tree. Below 1,024 it is also the id that
the next inserted node will take. It counts the inserts that wrote a node since the last
clear or core reset, so it reads 1,024 (0x400) when the tree is full, and every
further insert is rejected with status 1. The snapshot takes it in the same
core cycle as the five counters, so an insert is either in both NODES and
INSERTS or in neither. Between two snapshots with no clear and no core reset
between them, NODES grows by exactly as much as INSERTS.

Ignored writes
--------------

STATUS[3] (ignored) is a sticky flag in the ring's clock domain. A write
that this station answers (response bit 0, its own station) and does not
perform sets it: one to ID, to a NODE_DATA, counter or NODES register, to an
unmapped address, or one to COMMAND that starts no command (bits [1:0] at 0,
busy at 1, or STATUS[0] at 0). Bits [31:2] of a COMMAND write are ignored.

* A write to CONTROL or NODE_ADDR and a COMMAND write that starts a command
  are performed and leave the flag as it is.
* A write to STATUS never sets the flag. With bit 3 at 1 it clears the flag
  (write one to clear), and with bit 3 at 0 it changes nothing. Bits [2:0] of
  STATUS stay read-only.
* Reads, whatever their address, flits for other stations and flits with the
  response bit set never change the flag.
* A ring reset clears the flag. A core reset alone leaves it.

A write is judged against the registers as a read flit in its place would
see them, and its effect on the flag shows in the next flit's answer. Every
write is still answered with its data unchanged, whether it is performed or
not, and the answer does not tell which.

Flits
=====

======  ========  ====================================================
Bits    Field     Meaning
======  ========  ====================================================
47      response  0 request, 1 response
46      write     1 write, 0 read
45:42   station   the station addressed
41:32   address   register address
31:0    data      write data, or read data in a response
======  ========  ====================================================

Every valid flit leaves on ``ring_out`` exactly one ``ring_clk`` cycle after
it arrives. A flit with response 0 and station equal to ``ring_station`` is
answered. Its response bit is set, a read returns the register value in data,
and a write is performed and returns its data unchanged. Every other flit
passes unchanged. Flits are handled in arrival order, and a read sees every
write that arrived before it.


Where requests meet
===================

Insert and queries on one node
  A query sees exactly the inserts accepted before it. An insert accepted
  after it stays invisible, even while it rewrites a parent word that the
  query reads, because the new id is at or above the query's snapshot.

Two inserts
  Inserts never overlap, and accepted inserts get node ids in acceptance
  order.

Clear against traffic
  The clear takes effect at one point in the acceptance order, where the
  core stops dispatch, not where the command arrives. Requests dispatched
  before it see the old tree, and requests after it see an empty tree plus
  the inserts after the point. Up to two requests that were accepted before
  the command can still wait in the request buffer and fall after the point.
  A clear removes every insert dispatched before it, and those inserts still
  return their results. Where the point falls among the requests accepted
  shortly before the command reaches the core is free, so a scoreboard must
  either wait for every earlier result before it writes the command or accept
  any single cut point. Requests accepted after you have read done in STATUS
  are after it.

Node read against inserts
  The node read takes the node word and the point word in one bank access,
  and an insert's writes to that bank are granted ahead of it. For a node
  that an insert is creating, it returns both words as written, or both as
  they were before. For that insert's parent, it returns the node word with
  or without the new child pointer. A node read of an id at or above the
  count returns whatever the macros hold at that row (a node of an earlier
  tree, or unknown after power-up), and a scoreboard must not check it.

Snapshot against traffic
  The counters and NODES are taken in one core cycle. Where that cycle falls
  among the requests around the command is free, within these bounds:
  NODES counts every insert whose result left with status 0 (inserted)
  before the COMMAND write was answered, and no insert accepted after you
  read done in STATUS.

Snapshot against an insert in flight
  An insert counts in NODES and INSERTS from the core cycle after its last
  write (the parent's node word, or its own node for the first node of a
  tree), which comes before its result leaves ``res_data``. A snapshot in the
  cycle that an insert is dispatched, while it descends or in its last write
  cycle takes the count without it, and one in any later cycle takes the
  count with it, although its result may still be waiting in the merger.

Snapshot against a clear
  Commands run one at a time, so a snapshot accepted after a clear runs after
  the clear's point. It counts only the inserts after that point, from 0. A
  snapshot accepted before a clear counts the tree as it was before it.

Command while one is busy
  The write is ignored and sets STATUS[3], and COMMAND keeps the last
  command accepted.

COMMAND write in the ring cycle in which busy clears
  busy clears at the ring edge after the core's result is seen. A COMMAND
  write that arrives in that cycle still sees busy at 1, as a STATUS read in
  its place would: it is ignored and sets STATUS[3]. A COMMAND write in the
  next cycle starts its command.

COMMAND write around a core reset
  STATUS[0] follows the core's reset through a two-stage synchronizer, so it
  reads 0 from about two ring cycles after the core logic enters reset until
  about two ring cycles after it leaves. A COMMAND write while STATUS[0]
  would read 0 is ignored and sets STATUS[3], and the first one after it
  reads 1 again starts its command. The flag set in the reset stays after it.

Write in the first ring cycle after a ring reset
  Both the ports and the registers leave the ring reset at the same edge,
  and the first flit that the station answers after it is handled like any
  other. A write in it is performed, or is not performed and sets STATUS[3],
  which the reset had cleared.

Ring reset in mid-flit
  A flit is either answered or dropped. A dropped write is neither performed
  nor counted in STATUS[3]. A write answered on the last edge before the
  port closes is performed, or sets STATUS[3], and the reset then clears the
  flag, so STATUS[3] reads 0 after every ring reset.


Resets
======

Hold each reset low for at least 8 ``ring_clk`` cycles (80 ns) with both
clocks running. No port accepts a transfer while the logic behind it is in
reset.

Station strap (``ring_station``)
  ``ring_station`` may change only while ``ring_rst_n`` is asserted, no
  sooner than 40 ns (four ``ring_clk`` cycles) after ``ring_rst_n`` falls, and
  it must then be stable for at least 10 ns (one ``ring_clk`` cycle) before
  ``ring_rst_n`` is released. A ring reset of the minimum 80 ns leaves 30 ns
  for the change. The station can still answer a flit at up to four ring edges
  after the fall, and from the release on the strap decides which flits it
  answers. At power-up, hold ``ring_rst_n`` low until the strap has been
  stable for 10 ns.

Core reset alone (``rst_n``)
  ``req_ready`` and ``res_valid`` go low one cycle before the core logic is
  reset. A request accepted on the last edge with ``req_ready`` high is taken
  and then discarded, and gets no result. A result taken on the last edge
  with ``res_valid`` high counts as delivered. No result appears after the
  reset for a request accepted before it. Afterwards the tree is empty and
  the counters are zero. The ring registers keep their values (NODES too,
  until the next snapshot, which counts the nodes inserted after the reset),
  and the core keeps the active-context count it last took from CONTROL. STATUS[0] reads 0
  while the ring sees the core in reset, and a command in flight is cancelled
  (busy 0, done 0) one ring cycle later, so one STATUS read can show bit 0 at
  0 with busy at 1. Done from a command completed before the reset is kept. STATUS[3] keeps its value, and a COMMAND write while STATUS[0] reads 0
  sets it.

Ring reset alone (``ring_rst_n``)
  ``ring_out_valid`` stays low and arriving flits are dropped, from the cycle
  before the ring logic is reset until the reset ends. A flit is either
  forwarded once or dropped, and a dropped write is not performed. The
  registers return to their reset values (STATUS[3] to 0), and the core sees CONTROL at its
  reset value. A command not yet taken by the core is never taken. One
  already taken completes in the core, with its result dropped. A command
  written after the reset waits until that one has completed, and STATUS
  shows it busy meanwhile. The core keeps its tree, and its traffic runs on.
  NODES and the counter registers read 0 until the next snapshot, which
  returns the tree's count as if the ring reset had not happened. A ring reset
  leaves STATUS[0] as it is.

After either reset, the first transfer offered is taken normally:
``req_ready`` rises at the fourth or fifth ``clk`` edge after ``rst_n`` rises
(with CONTROL enable at 1), and the station answers every flit from the fifth
``ring_clk`` edge after ``ring_rst_n`` rises. Neither
reset starts or repeats a command.
