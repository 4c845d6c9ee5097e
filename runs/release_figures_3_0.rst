.. Written by make release-figures-3-0 (scripts/release_figures.py) from the sign-off runs F18 (2.3 shipped), X8s and X8r (3.0 closed and recovered, equal to run F19)

Release figures, 2.3 shipped against 3.0
========================================

===================================================  =============  =============  =============
figure                                                 2.3 shipped     3.0 closed  3.0 recovered
===================================================  =============  =============  =============
signed-off period, ps                                        800.0          800.0          800.0
setup slack in func at SS, ps                                 13.1           25.1           11.6
shortest period at SS, ps                                    786.9          774.9          788.4
fastest clock at SS, GHz                                     1.271          1.291          1.268
hold slack, worst at SS and FF, ps                             7.7            8.8            8.0
hold slack at SS, ps                                          23.9           21.2           18.5
hold slack at TT, ps                                          15.0           13.9           13.4
hold slack at FF, ps                                           7.7            8.8            8.0
sign-off power_mw, mW                                       63.713         64.201         63.636
standard-cell power at TT, mW                               13.470         14.000         13.436
leakage power at TT, mW                                     1.0891         1.1787         1.0996
standard-cell leakage at TT, mW                             0.0579         0.1475         0.0684
cycles per node visit                                       0.7260         0.7260         0.7260
node visits, millions per s                                1,721.8        1,721.8        1,721.8
standard-cell energy per visit, pJ                           7.823          8.131          7.804
power_mw energy per visit, pJ                               37.004         37.288         36.960
standard-cell area, um2                                   10,285.4       10,254.4       10,254.4
macro area, um2                                            7,022.4        7,022.4        7,022.4
notch corner                                            north-east     south-east     south-east
core area less the notch, um2                             31,281.0       31,270.5       31,270.5
utilization of the L, %                                       55.3           55.2           55.2
hold buffers                                                 2,346          2,026          2,026
standard cells                                              59,698         59,294         59,294
spare cells                                                  1,368          1,341          1,341
SLVT share of cells, %                                         3.5            9.5            5.6
LVT share of cells, %                                         19.3           90.2           15.9
RVT share of cells, %                                         77.2            0.3           78.5
SLVT share without spares, %                                   3.3            9.4            5.4
LVT share without spares, %                                   18.0           90.6           14.6
RVT share without spares, %                                   78.7            0.0           80.0
routed wire on M1, um                                          0.0            0.0            0.0
routed wire on M2, um                                     72,957.8       71,310.5       71,310.5
routed wire on M3, um                                    116,378.9      115,678.7      115,678.7
routed wire on M4, um                                    107,384.9      103,496.8      103,496.8
routed wire on M5, um                                     55,531.0       64,383.6       64,383.6
routed wire on M6, um                                     80,516.8       76,373.7       76,373.7
routed wire on M7, um                                     18,985.7       23,226.8       23,226.8
routed wire, all layers, um                              451,755.2      454,470.0      454,470.0
IR drop, worst rail                                            VDD            VDD            VDD
IR drop of the worst rail, %                                 1.475          1.132          1.132
IR drop of the worst rail, mV                                10.33           7.92           7.92
registers on clk at SS                                      15,181         15,181         15,181
clk arrival at SS, min, ps                                   226.5          216.5          216.2
clk arrival at SS, mean, ps                                  245.0          228.7          228.4
clk arrival at SS, max, ps                                   266.6          247.6          247.5
clk register skew at SS, ps                                   40.1           31.1           31.2
sign-off clk mean arrival at SS, ps                          245.1          228.8          228.5
registers on clk at FF                                      15,181         15,181         15,181
clk arrival at FF, min, ps                                   133.1          124.3          124.0
clk arrival at FF, mean, ps                                  145.7          134.2          134.0
clk arrival at FF, max, ps                                   157.1          146.9          146.7
clk register skew at FF, ps                                   24.0           22.6           22.6
sign-off clk mean arrival at FF, ps                          145.7          134.2          134.0
registers on ring_clk at SS                                    423            423            423
ring_clk arrival at SS, min, ps                              116.5          160.1          160.0
ring_clk arrival at SS, mean, ps                             123.9          167.4          167.1
ring_clk arrival at SS, max, ps                              129.5          172.2          172.0
ring_clk register skew at SS, ps                              13.0           12.0           11.9
sign-off ring_clk mean arrival at SS, ps                     123.9          167.4          167.1
registers on ring_clk at FF                                    423            423            423
ring_clk arrival at FF, min, ps                               67.4           96.4           96.4
ring_clk arrival at FF, mean, ps                              73.5          103.1          102.9
ring_clk arrival at FF, max, ps                               75.9          105.1          104.9
ring_clk register skew at FF, ps                               8.5            8.6            8.5
sign-off ring_clk mean arrival at FF, ps                      73.5          103.1          102.9
setup slack, crossings and resets, ps                         35.8          169.6           38.5
path wire, crossings and resets, um                          304.3          390.0          390.0
setup slack, SRAM read, ps                                    none           none           none
path wire, SRAM read, um                                      none           none           none
setup slack, SRAM write, ps                                  190.0          374.5          281.6
path wire, SRAM write, um                                    191.4          142.0          142.0
setup slack, ports, ps                                        24.8          134.5           89.1
path wire, ports, um                                          36.9           49.8           34.4
setup slack, scan inputs, ps                                 277.4          370.0          252.2
path wire, scan inputs, um                                   196.5          214.2          214.2
setup slack, descent loop (contexts and stacks), ps           18.9           25.1           18.6
path wire, descent loop (contexts and stacks), um            102.4           27.8          138.2
setup slack, distance pipeline, ps                            13.1           26.6           11.6
path wire, distance pipeline, um                              61.2           40.6          448.3
setup slack, merger and FIFO, ps                              31.2          123.7           24.8
path wire, merger and FIFO, um                               157.7          141.2          133.2
setup slack, crossbar and bank arbiter, ps                    22.8           30.0           22.3
path wire, crossbar and bank arbiter, um                      68.3           67.0           58.1
setup slack, front end and insert unit, ps                    28.3           53.2           24.0
path wire, front end and insert unit, um                     290.2           76.4          280.8
setup slack, ring registers, ps                               44.2          533.6           34.8
path wire, ring registers, um                                261.0           61.3          231.2
setup slack, other, ps                                        18.7           77.3           21.3
path wire, other, um                                          31.8           84.5           59.4
===================================================  =============  =============  =============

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
included.
