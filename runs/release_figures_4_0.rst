.. Written by make release-figures-4-0 (scripts/release_figures.py) from the sign-off runs J9 (3.0 shipped, its rebuilt layout) and F23 (4.0 closed and recovered)

Release figures, 3.0 shipped against 4.0
========================================

=================================================================  =============  =============  =============
figure                                                               3.0 shipped     4.0 closed  4.0 recovered
=================================================================  =============  =============  =============
signed-off period, ps                                                      800.0          800.0          800.0
setup slack in func at SS, ps                                               11.6           13.0           12.8
shortest period at SS, ps                                                  788.4          787.0          787.2
fastest clock at SS, GHz                                                   1.268          1.271          1.270
hold slack, worst at SS and FF, ps                                           8.0            8.1            7.3
hold slack at SS, ps                                                        18.5           23.3           19.8
hold slack at TT, ps                                                        13.4           13.7           12.7
hold slack at FF, ps                                                         8.0            8.1            7.3
sign-off power_mw, mW                                                     63.636         80.654         80.178
standard-cell power at TT, mW                                             13.436         13.827         13.352
leakage power at TT, mW                                                   1.0996         1.6757         1.6111
standard-cell leakage at TT, mW                                           0.0684         0.1289         0.0643
cycles per node visit                                                     0.7260         0.7260         0.7260
node visits, millions per s                                              1,721.8        1,721.8        1,721.8
standard-cell energy per visit, pJ                                         7.804          8.031          7.755
power_mw energy per visit, pJ                                             36.960         46.844         46.567
standard-cell area, um2                                                 10,254.4       10,265.9       10,265.9
macro area, um2                                                          7,022.4        7,022.4        7,022.4
SRAM macros                                                                    8             12             12
SRAM macro power estimate, mW                                              22.00          24.64          24.64
notch corner                                                          south-east     south-east     south-east
core area less the notch, um2                                           31,270.5       31,270.5       31,270.5
utilization of the L, %                                                     55.2           55.3           55.3
hold buffers                                                               2,026          2,099          2,099
standard cells                                                            59,294         58,967         58,967
spare cells                                                                1,341          1,341          1,341
SLVT share of cells, %                                                       5.6            6.0            4.9
LVT share of cells, %                                                       15.9           93.7           19.0
RVT share of cells, %                                                       78.5            0.3           76.1
SLVT share without spares, %                                                 5.4            5.9            4.8
LVT share without spares, %                                                 14.6           94.1           17.7
RVT share without spares, %                                                 80.0            0.0           77.5
routed wire on M1, um                                                        0.0            0.0            0.0
routed wire on M2, um                                                   71,310.5       69,622.3       69,622.3
routed wire on M3, um                                                  115,678.7      116,862.6      116,862.6
routed wire on M4, um                                                  103,496.8      103,469.5      103,469.5
routed wire on M5, um                                                   64,383.6       61,338.3       61,338.3
routed wire on M6, um                                                   76,373.7       70,093.0       70,093.0
routed wire on M7, um                                                   23,226.8       18,943.0       18,943.0
routed wire, all layers, um                                            454,470.0      440,328.8      440,328.8
IR drop, worst rail                                                          VDD            VDD            VDD
IR drop of the worst rail, %                                               1.132          1.132          1.131
IR drop of the worst rail, mV                                               7.92           7.92           7.92
registers on clk at SS                                                    15,181         15,181         15,181
clk arrival at SS, min, ps                                                 216.2          222.5          222.4
clk arrival at SS, mean, ps                                                228.4          241.7          241.4
clk arrival at SS, max, ps                                                 247.5          259.3          259.1
clk register skew at SS, ps                                                 31.2           36.8           36.7
sign-off clk mean arrival at SS, ps                                        228.5          241.8          241.5
registers on clk at FF                                                    15,181         15,181         15,181
clk arrival at FF, min, ps                                                 124.0          128.7          128.5
clk arrival at FF, mean, ps                                                134.0          141.2          141.0
clk arrival at FF, max, ps                                                 146.7          153.9          153.5
clk register skew at FF, ps                                                 22.6           25.1           25.1
sign-off clk mean arrival at FF, ps                                        134.0          141.2          141.0
registers on ring_clk at SS                                                  423            423            423
ring_clk arrival at SS, min, ps                                            160.0          145.9          145.8
ring_clk arrival at SS, mean, ps                                           167.1          154.7          154.4
ring_clk arrival at SS, max, ps                                            172.0          157.2          157.0
ring_clk register skew at SS, ps                                            11.9           11.4           11.1
sign-off ring_clk mean arrival at SS, ps                                   167.1          154.7          154.4
registers on ring_clk at FF                                                  423            423            423
ring_clk arrival at FF, min, ps                                             96.4           86.4           86.3
ring_clk arrival at FF, mean, ps                                           102.9           94.9           94.7
ring_clk arrival at FF, max, ps                                            104.9           97.0           96.7
ring_clk register skew at FF, ps                                             8.5           10.6           10.3
sign-off ring_clk mean arrival at FF, ps                                   102.9           94.9           94.7
setup slack, crossings and resets, ps                                       38.5          204.2           33.2
path wire, crossings and resets, um                                        390.0          335.7          298.3
setup slack, SRAM read, ps                                                  none           none           none
path wire, SRAM read, um                                                    none           none           none
setup slack, SRAM write, ps                                                281.6          303.5          205.1
path wire, SRAM write, um                                                  142.0          166.4          179.3
setup slack, ports, ps                                                      89.1          132.0           42.7
path wire, ports, um                                                        34.4           62.0           61.5
setup slack, scan inputs, ps                                               252.2          399.0          267.4
path wire, scan inputs, um                                                 214.2          120.7          120.7
setup slack, descent loop (contexts and stacks), ps                         18.6           14.8           16.4
path wire, descent loop (contexts and stacks), um                          138.2           21.2           21.2
setup slack, distance pipeline, ps                                          11.6           13.0           12.8
path wire, distance pipeline, um                                           448.3           14.1           14.2
setup slack, merger and FIFO, ps                                            24.8          108.5           30.3
path wire, merger and FIFO, um                                             133.2          120.7           93.1
setup slack, crossbar and bank arbiter, ps                                  22.3           34.0           24.2
path wire, crossbar and bank arbiter, um                                    58.1           56.3           46.9
setup slack, front end and insert unit, ps                                  24.0           67.6           28.0
path wire, front end and insert unit, um                                   280.8          253.4          196.0
setup slack, ring registers, ps                                             34.8          396.0           45.5
path wire, ring registers, um                                              231.2          176.2          125.3
setup slack, other, ps                                                      21.3           21.0           20.5
path wire, other, um                                                        59.4           31.1           82.0
wire of 3.0 shipped's crossings and resets path, um                        390.0          151.0          151.0
wire of 3.0 shipped's SRAM write path, um                                  142.0           none           none
wire of 3.0 shipped's ports path, um                                        34.4           27.3           27.3
wire of 3.0 shipped's scan inputs path, um                                 214.2           none           none
wire of 3.0 shipped's descent loop (contexts and stacks) path, um          138.2          109.9          109.9
wire of 3.0 shipped's distance pipeline path, um                           448.3          291.7          293.4
wire of 3.0 shipped's merger and FIFO path, um                             133.2          113.5          104.0
wire of 3.0 shipped's crossbar and bank arbiter path, um                    58.1           51.8           51.2
wire of 3.0 shipped's front end and insert unit path, um                   280.8          199.0          199.0
wire of 3.0 shipped's ring registers path, um                              231.2          192.3          192.3
wire of 3.0 shipped's other path, um                                        59.4           26.3           26.3
=================================================================  =============  =============  =============

The shortest period is the signed-off period less sign-off's setup slack in mode func at SS
(setup_slack_func_SS_ns). Each hold slack is the worse of modes func and shift. Standard-cell power
is sign-off's instance power on the workload at TT without the SRAM macros, and fill, tap and decap
cells count with what they carry. Leakage power is sign-off's leakage_power_mw, SRAM macros
included. Energy per visit is a power times the signed-off period times the cycles per visit.

The utilization of the L is sign-off's standard-cell and macro area over the core less the notch.
The core is the box of the DEF's rows, and the notch is the placement blockage, or failing that the
routing obstruction, that holds a corner of the die. Spare cells are the instances named spare_*.
Routed wire is the length of the signal nets' wires in the DEF, vias left out.

A clock arrival is midway between the early and the late arrival, as sign-off takes it, at every
rising-edge register of the clock in mode func with sign-off's parasitics, and the skew is the
spread of these arrivals.

The worst setup path of a class is the worst of sign-off's endpoints in mode func at SS whose path
falls in it, by the classes of worst_paths.py, and none means that no endpoint's worst path does.
Its wire is the whole routed length of every net that the path drives, branches to other loads
included. The first layout's worst path of each class is traced between the same startpoint and
endpoint on every layout, and none means that the layout has no such path, as where scan stitching
linked other flops.

Worst setup path of each class, 3.0 shipped
-------------------------------------------

==================================  =========  ==============================================================  ==============================================================  ============================  ============
class                               slack, ps  startpoint                                                      endpoint                                                        longest net                   its wire, um
==================================  =========  ==============================================================  ==============================================================  ============================  ============
crossings and resets                38.5       u_core_reset_sync.reset_q$_DFF_P_/QN                            u_core.g_context[3].u_context.read_pointer_q[0]$_SDFFE_PP0P_/D  u_core.u_bank_arbiter._0518_  135.1
SRAM write                          281.6      u_core.u_crossbar.bank_write[1]$_DFF_P_/QN                      u_core.g_bank[1].u_point_ram.u_macro/we_in                      net617                        59.4
ports                               89.1       req_data[48]                                                    u_core.u_front_end.head_q[39]$_DFF_P_/D                         net99                         28.1
scan inputs                         252.2      u_core.g_lane[1].u_lane.target_q[9]$_DFF_P_/QN                  u_core.g_lane[1].u_lane.query_q[19]$_SDFF_PP0_/SI               net4078                       64.3
descent loop (contexts and stacks)  18.6       u_core.g_context[5].u_context.u_stack.live_q[23]$_SDFF_PP0_/QN  u_core.g_context[5].u_context.next_node_q[8]$_DFF_P_/D          net2482                       35.8
distance pipeline                   11.6       u_core.u_crossbar.g_lane[0].read_node_q[1]$_DFF_P_/QN           u_core.g_lane[0].u_lane.point_dim_q[8]$_DFF_P_/D                u_core._3115_                 115.1
merger and FIFO                     24.8       u_core.u_merger.slot_valid_q[1]$_SDFF_PP0_/QN                   u_core.u_result_fifo.g_entry[15].entry_q[31]$_DFF_P_/D          net6894                       28.8
crossbar and bank arbiter           22.3       u_core.u_insert.state_q[0]$_SDFFE_PP0P_/QN                      u_core.u_crossbar.bank_row[19]$_DFFE_PP_/D                      u_core.u_crossbar._0322_      4.5
front end and insert unit           24.0       u_core.u_front_end.count_q[5]$_SDFF_PP0_/QN                     u_core.u_command.u_rejects_gate.u_cell/ENA                      u_core._2225_                 83.2
ring registers                      34.8       u_ring.u_command_port.cmd_valid$_SDFF_PP0_/QN                   u_core.u_command.cmd_data[64]$_DFF_P_/D                         u_core.u_command._0990_       79.7
other                               21.3       u_core.u_command.inserts_q[0]$_SDFF_PP0_/QN                     u_core.u_command.inserts_q[31]$_SDFF_PP0_/D                     u_core.u_command._0760_       27.6
==================================  =========  ==============================================================  ==============================================================  ============================  ============

Worst setup path of each class, 4.0 closed
------------------------------------------

==================================  =========  =========================================================  ============================================================  =========================================  ============
class                               slack, ps  startpoint                                                 endpoint                                                      longest net                                its wire, um
==================================  =========  =========================================================  ============================================================  =========================================  ============
crossings and resets                204.2      u_core_reset_sync.reset_q$_DFF_P_/QN                       u_ring.u_command_port.u_result_sender.u_held_gate.u_cell/ENA  net4301                                    150.4
SRAM write                          303.5      u_core.u_crossbar.bank_row[23]$_DFFE_PP_/QN                u_core.g_bank[2].u_point_ram.u_low/addr_in[7]                 net1809                                    52.4
ports                               132.0      res_ready                                                  u_core.u_result_fifo.read_pointer_q[2]$_SDFFE_PP0P_/D         net153                                     31.9
scan inputs                         399.0      u_core.g_context[1].u_context.radius_q$_DFF_P_/QN          u_core.g_context[0].u_context.radius_q$_DFF_P_/SI             net876                                     50.5
descent loop (contexts and stacks)  14.8       u_core.g_context[3].u_context.visit_bound_q[3]$_DFF_P_/QN  u_core.g_context[3].u_context.drop_q$_DFF_P_/D                u_core.g_context[3].u_context._1295_       5.6
distance pipeline                   13.0       u_core.g_lane[1].u_lane.u_distance.carry_q[0]$_DFF_P_/QN   u_core.g_lane[1].u_lane.u_distance.distance_q[32]$_DFF_P_/D   u_core.g_lane[1].u_lane.u_distance._0749_  1.5
merger and FIFO                     108.5      u_core.u_merger.slot_valid_q[0]$_SDFF_PP0_/QN              u_core.u_result_fifo.g_entry[15].entry_q[2]$_DFF_P_/D         u_core.u_merger._0690_                     28.5
crossbar and bank arbiter           34.0       u_core.u_insert.state_q[2]$_SDFFE_PP0P_/QN                 u_core.u_crossbar.point_enable[1]$_DFF_P_/D                   u_core.u_bank_arbiter._0017_               4.5
front end and insert unit           67.6       u_core.u_front_end.head_q[1]$_DFF_P_/QN                    u_core.u_command.u_rejects_gate.u_cell/ENA                    u_core._2627_                              107.5
ring registers                      396.0      u_ring.u_command_port.cmd_op[1]$_SDFF_PP0_/QN              u_core.u_command.state_q[1]$_SDFFE_PP0P_/D                    net5473                                    66.8
other                               21.0       u_core.u_command.queries_q[0]$_SDFF_PP0_/QN                u_core.u_command.queries_q[31]$_SDFF_PP0_/D                   u_core.u_command._0570_                    5.4
==================================  =========  =========================================================  ============================================================  =========================================  ============

Worst setup path of each class, 4.0 recovered
---------------------------------------------

==================================  =========  =========================================================  =================================================================  =========================================  ============
class                               slack, ps  startpoint                                                 endpoint                                                           longest net                                its wire, um
==================================  =========  =========================================================  =================================================================  =========================================  ============
crossings and resets                33.2       u_core_reset_sync.reset_q$_DFF_P_/QN                       u_core.g_context[2].u_context.u_stack.pointer_q[1]$_SDFFE_PP0P_/D  net5646                                    96.5
SRAM write                          205.1      u_core.u_crossbar.bank_row[21]$_DFFE_PP_/QN                u_core.g_bank[2].u_point_ram.u_low/addr_in[5]                      u_core.u_crossbar._0026_                   53.2
ports                               42.7       res_ready                                                  u_core.u_result_fifo.read_pointer_q[3]$_SDFFE_PP0P_/D              net153                                     31.9
scan inputs                         267.4      u_core.g_context[1].u_context.radius_q$_DFF_P_/QN          u_core.g_context[0].u_context.radius_q$_DFF_P_/SI                  net876                                     50.5
descent loop (contexts and stacks)  16.4       u_core.g_context[3].u_context.visit_bound_q[3]$_DFF_P_/QN  u_core.g_context[3].u_context.drop_q$_DFF_P_/D                     u_core.g_context[3].u_context._1295_       5.6
distance pipeline                   12.8       u_core.g_lane[1].u_lane.u_distance.carry_q[1]$_DFF_P_/QN   u_core.g_lane[1].u_lane.u_distance.distance_q[32]$_DFF_P_/D        u_core.g_lane[1].u_lane.u_distance._0002_  1.6
merger and FIFO                     30.3       u_core.u_merger.pointer_q[2]$_SDFFE_PP0P_/QN               u_core.u_result_fifo.g_entry[4].entry_q[54]$_DFF_P_/D              net6237                                    30.5
crossbar and bank arbiter           24.2       u_core.u_insert.state_q[2]$_SDFFE_PP0P_/QN                 u_core.u_crossbar.point_enable[1]$_DFF_P_/D                        net6195                                    4.2
front end and insert unit           28.0       u_core.u_front_end.count_q[7]$_SDFF_PP0_/QN                u_core.u_command.u_rejects_gate.u_cell/ENA                         u_core.u_command._0447_                    83.0
ring registers                      45.5       u_ring.u_command_port.cmd_valid$_SDFF_PP0_/QN              u_core.u_command.cmd_data[159]$_DFF_P_/D                           u_core.u_command._0356_                    62.7
other                               20.5       u_core.u_command.visit_count_q[0]$_SDFF_PP0_/QN            u_core.u_command.visits_q[31]$_SDFF_PP0_/D                         u_core.u_command._0033_                    49.6
==================================  =========  =========================================================  =================================================================  =========================================  ============
