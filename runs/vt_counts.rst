.. Written by scripts/vt_counts.py from build/layout/scone_kdt.def, build/layout_2_3/scone_kdt.def

Vt counts
=========

Standard cells by threshold voltage. Fill, decap and tap cells and the SRAM macros are left out. Shares are of the cells in each row. Cells that layout adds (clock tree, hold and repair buffers) have no instance path and count under (top level), and the spare cells with their tie cells count under (spare cells).

======================  =====  ====  =====  =====  ======  =====  =====
Design                  Cells  SLVT    LVT    RVT  SLVT %  LVT %  RVT %
======================  =====  ====  =====  =====  ======  =====  =====
closed                  59698  2681  56820    197     4.5   95.2    0.3
closed without spares   58330  2530  55800      0     4.3   95.7    0.0
shipped                 59698  2065  11528  46105     3.5   19.3   77.2
shipped without spares  58330  1914  10508  45908     3.3   18.0   78.7
======================  =====  ====  =====  =====  ======  =====  =====

closed (build/layout/scone_kdt.def)
-----------------------------------

=============================  =====  ====  =====  ===  ======  =====  =====
Unit                           Cells  SLVT    LVT  RVT  SLVT %  LVT %  RVT %
=============================  =====  ====  =====  ===  ======  =====  =====
(spare cells)                   1368   151   1020  197    11.0   74.6   14.4
(top level)                     7712   399   7313    0     5.2   94.8    0.0
u_core                             4     0      4    0     0.0  100.0    0.0
u_core.g_context[0].u_context   3982   163   3819    0     4.1   95.9    0.0
u_core.g_context[1].u_context   3987   150   3837    0     3.8   96.2    0.0
u_core.g_context[2].u_context   3995   159   3836    0     4.0   96.0    0.0
u_core.g_context[3].u_context   3986   160   3826    0     4.0   96.0    0.0
u_core.g_context[4].u_context   3990   155   3835    0     3.9   96.1    0.0
u_core.g_context[5].u_context   3997   160   3837    0     4.0   96.0    0.0
u_core.g_context[6].u_context   3984   171   3813    0     4.3   95.7    0.0
u_core.g_context[7].u_context   3997   177   3820    0     4.4   95.6    0.0
u_core.g_lane[0].u_lane         4851   209   4642    0     4.3   95.7    0.0
u_core.g_lane[1].u_lane         4917   219   4698    0     4.5   95.5    0.0
u_core.u_bank_arbiter            519   251    268    0    48.4   51.6    0.0
u_core.u_command                1256    40   1216    0     3.2   96.8    0.0
u_core.u_crossbar               1322    40   1282    0     3.0   97.0    0.0
u_core.u_front_end               856     4    852    0     0.5   99.5    0.0
u_core.u_insert                  731    17    714    0     2.3   97.7    0.0
u_core.u_merger                 1028    24   1004    0     2.3   97.7    0.0
u_core.u_result_fifo            1765    21   1744    0     1.2   98.8    0.0
u_core_reset_sync                  7     0      7    0     0.0  100.0    0.0
u_ring                          1437    11   1426    0     0.8   99.2    0.0
u_ring_reset_sync                  7     0      7    0     0.0  100.0    0.0
all units                      59698  2681  56820  197     4.5   95.2    0.3
=============================  =====  ====  =====  ===  ======  =====  =====

Of 154032 components, 94326 fill, decap and tap cells and 8 macros are left out.

shipped (build/layout_2_3/scone_kdt.def)
----------------------------------------

=============================  =====  ====  =====  =====  ======  =====  =====
Unit                           Cells  SLVT    LVT    RVT  SLVT %  LVT %  RVT %
=============================  =====  ====  =====  =====  ======  =====  =====
(spare cells)                   1368   151   1020    197    11.0   74.6   14.4
(top level)                     7712   136   1427   6149     1.8   18.5   79.7
u_core                             4     0      1      3     0.0   25.0   75.0
u_core.g_context[0].u_context   3982   146    663   3173     3.7   16.6   79.7
u_core.g_context[1].u_context   3987   132    667   3188     3.3   16.7   80.0
u_core.g_context[2].u_context   3995   143    636   3216     3.6   15.9   80.5
u_core.g_context[3].u_context   3986   144    649   3193     3.6   16.3   80.1
u_core.g_context[4].u_context   3990   140    742   3108     3.5   18.6   77.9
u_core.g_context[5].u_context   3997   141    661   3195     3.5   16.5   79.9
u_core.g_context[6].u_context   3984   150    670   3164     3.8   16.8   79.4
u_core.g_context[7].u_context   3997   152    646   3199     3.8   16.2   80.0
u_core.g_lane[0].u_lane         4851   157   1411   3283     3.2   29.1   67.7
u_core.g_lane[1].u_lane         4917   184   1397   3336     3.7   28.4   67.8
u_core.u_bank_arbiter            519   170    169    180    32.8   32.6   34.7
u_core.u_command                1256    35    131   1090     2.8   10.4   86.8
u_core.u_crossbar               1322    32    159   1131     2.4   12.0   85.6
u_core.u_front_end               856     2     26    828     0.2    3.0   96.7
u_core.u_insert                  731    13    118    600     1.8   16.1   82.1
u_core.u_merger                 1028    10    194    824     1.0   18.9   80.2
u_core.u_result_fifo            1765    18    104   1643     1.0    5.9   93.1
u_core_reset_sync                  7     0      4      3     0.0   57.1   42.9
u_ring                          1437     9     31   1397     0.6    2.2   97.2
u_ring_reset_sync                  7     0      2      5     0.0   28.6   71.4
all units                      59698  2065  11528  46105     3.5   19.3   77.2
=============================  =====  ====  =====  =====  ======  =====  =====

Of 154032 components, 94326 fill, decap and tap cells and 8 macros are left out.

