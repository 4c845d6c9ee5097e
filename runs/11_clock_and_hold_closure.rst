Clock tree, memory clocks and hold repair for release 1.1
=========================================================

Release 1.1 keeps the RTL, outline and limits of 1.0.1 and changes how the
layout is clocked and how hold is repaired (run record "Hold buffers, power
and hold correlation of release 1.0.1" gives the reasons). Each run below
built the whole layout from the same netlist with four layout threads, and
each was judged at the clock tree and global route before it went on.
Standard-cell power is sign-off's per-instance figure on the workload at TT
(``signoff run ... --only power`` on the run's DEF, summed by
``scripts/cell_figures.py``), against 13.340 mW for 1.0.1.

Memory clock probes
-------------------

Three probes on one placement tried ways to clock the memories ahead of the
registers, read with the lead over the mean register arrival at FF:

========================================================  ==========================
Memory clock                                              Lead at FF
========================================================  ==========================
copy of a tree buffer on an upper net of the nearest      -30 to +37 ps
register's branch, long wires buffered by the tree
repair (run E1)
one branch a row from the tree net that reaches the row   -17 to +70 ps
earliest, one driver for the four memories of a row
the same with one driver at each memory's clock pin       +28 to +64 ps
========================================================  ==========================

The first put all eight memories on one level-2 net and left the tree's wire
repair to add a BUFx2 on the way to the point row. The second showed a 50 ps
spread inside each row, from one driver's resistive wire to four 25 fF clock
pins. The third is the plan. The point row lies 148 um from the nearest early
net, so it leads by less than the node row.

Closure runs
------------

.. csv-table::
   :header: Run, Change, Hold cells, Clock cells, Cell area (um2), Power (mW), Setup (ps), Hold (ps)

   F6, release 1.0.1, "9,441", "1,465", "10,809.4", 13.340, +12.7, +8.3
   E1, "chains by clock branch, memories on an upper tree net, hold margin 4 ps", "3,107", "1,193", , , +13.3, +9.1
   E2, "memory branches, delay cells, setup before hold", "2,108", "1,143", "10,263.0", 13.381, +16.0, +8.4
   E3, "E2 with an LVT tree (BUFx4, BUFx8, BUFx12f) and the 70 ps clock transition limit", "1,916", 915, "10,235.1", 12.871, +12.2, +9.1
   E4, "E3 with the delay cells for hold repair alone", , , , , "-14.6 at global route", +7.8
   E5, "E4 with power recovery at global route", , , , , "no cell changed", 
   E6, "E4 with setup and hold repaired twice", "1,733", 997, "10,069.7", 13.068, +11.8, +9.1
   E7, "E6 with a tree of LVT BUFx4 and BUFx8 alone", "2,208", "1,331", "10,094.1", 12.568, +36.5, +9.2
   E8, "E7 with the review's fixes", "2,126", "1,333", "10,081.8", 12.608, +16.1, +8.4

Slack is the flow's at its final stage (setup at SS, hold the worst of SS and
FF). F6's slack is its flow figure from 1.0.1's layout.

E1 cut the scan-hop buffers from 7,061 to 865, but left 944 on memory inputs.
E2 brought those to 216 with the memory branches. E3's setup repair had taken
2,899 HB1xp67 as weak buffers in place of inverter pairs, so E4 frees the
delay cells only inside hold repair. E4 then failed setup at global route:
hold repair under the shift constraints padded a functional path of the
distance pipeline with two HB1xp67, since it sees 10 ns of setup slack
there::

  7_groute: worst setup slack -14.6 ps, TNS -14.6 ps at ss
  hold7315/Y (HB1xp67_ASAP7_75t_L)  hold7350/Y (HB1xp67_ASAP7_75t_L)
  u_core.g_lane[0].u_lane.u_distance.distance_q[33]$_DFF_P_/D

E6 repairs setup, hold, shift hold, then setup and hold once more at each
stage. E5's power recovery ran as a setup pass and changed nothing, so it was
dropped. The clock tree's power moved by 0.5 mW between E3 and E6 with the
same cells, and E7's tree of BUFx4 and BUFx8 drew 2.88 mW against 3.35 in E6,
with the worst clock slew 60.9 ps at SS and 40.2 ps at FF against the 70 ps
limit. E7 is the design of release 1.1, with the fixes of the plan's review
(run E8 in the run table): the branch repeaters are spaced at most 60 um
apart, which put two repeaters on each row, and the flow reports the read
data's hold. E8 gave 2,126 hold buffers, 10,081.8 um2 and 12.608 mW.

Not done
--------

Power recovery by sizing was tried once (E5) and did nothing with the
router's repair, so no sizing pass for power stands in the flow. The ICGs
end as ICGx5 and mostly SLVT after the tree is built (303 of 423 in E7),
which their enables' timing asks for. A tree of BUFx4 and BUFx8 was the only
buffer set tried beside E3's.
