.. Written by scripts/vt_counts.py from build/layout/scone_kdt.def, build/layout_recovery/scone_kdt.def

Vt counts
=========

Standard cells by threshold voltage. Fill, decap and tap cells and the SRAM macros are left out. Shares are of the cells in each row. Cells that layout adds (clock tree, hold and repair buffers) have no instance path and count under (top level).

=========  =====  ====  =====  =====  ======  =====  =====
Design     Cells  SLVT    LVT    RVT  SLVT %  LVT %  RVT %
=========  =====  ====  =====  =====  ======  =====  =====
closed     57790  2713  55077      0     4.7   95.3    0.0
recovered  57790  1922   7749  48119     3.3   13.4   83.3
=========  =====  ====  =====  =====  ======  =====  =====

closed (build/layout/scone_kdt.def)
-----------------------------------

=============================  =====  ====  =====  ===  ======  =====  =====
Unit                           Cells  SLVT    LVT  RVT  SLVT %  LVT %  RVT %
=============================  =====  ====  =====  ===  ======  =====  =====
(top level)                     7371   263   7108    0     3.6   96.4    0.0
u_core                             5     0      5    0     0.0  100.0    0.0
u_core.g_context[0].u_context   3982   185   3797    0     4.6   95.4    0.0
u_core.g_context[1].u_context   3982   224   3758    0     5.6   94.4    0.0
u_core.g_context[2].u_context   3990   183   3807    0     4.6   95.4    0.0
u_core.g_context[3].u_context   3986   264   3722    0     6.6   93.4    0.0
u_core.g_context[4].u_context   3993   174   3819    0     4.4   95.6    0.0
u_core.g_context[5].u_context   3992   169   3823    0     4.2   95.8    0.0
u_core.g_context[6].u_context   3998   206   3792    0     5.2   94.8    0.0
u_core.g_context[7].u_context   3992   202   3790    0     5.1   94.9    0.0
u_core.g_lane[0].u_lane         4817   196   4621    0     4.1   95.9    0.0
u_core.g_lane[1].u_lane         4838   224   4614    0     4.6   95.4    0.0
u_core.u_bank_arbiter            494   271    223    0    54.9   45.1    0.0
u_core.u_command                1236    36   1200    0     2.9   97.1    0.0
u_core.u_crossbar               1337    46   1291    0     3.4   96.6    0.0
u_core.u_front_end               838     0    838    0     0.0  100.0    0.0
u_core.u_insert                  751    24    727    0     3.2   96.8    0.0
u_core.u_merger                 1006    15    991    0     1.5   98.5    0.0
u_core.u_result_fifo            1772    21   1751    0     1.2   98.8    0.0
u_core_reset_sync                  7     0      7    0     0.0  100.0    0.0
u_ring                          1396    10   1386    0     0.7   99.3    0.0
u_ring_reset_sync                  7     0      7    0     0.0  100.0    0.0
all units                      57790  2713  55077    0     4.7   95.3    0.0
=============================  =====  ====  =====  ===  ======  =====  =====

Of 149431 components, 91633 fill, decap and tap cells and 8 macros are left out.

recovered (build/layout_recovery/scone_kdt.def)
-----------------------------------------------

=============================  =====  ====  ====  =====  ======  =====  =====
Unit                           Cells  SLVT   LVT    RVT  SLVT %  LVT %  RVT %
=============================  =====  ====  ====  =====  ======  =====  =====
(top level)                     7371   101  1548   5722     1.4   21.0   77.6
u_core                             5     0     1      4     0.0   20.0   80.0
u_core.g_context[0].u_context   3982   139   430   3413     3.5   10.8   85.7
u_core.g_context[1].u_context   3982   148   442   3392     3.7   11.1   85.2
u_core.g_context[2].u_context   3990   131   443   3416     3.3   11.1   85.6
u_core.g_context[3].u_context   3986   183   393   3410     4.6    9.9   85.5
u_core.g_context[4].u_context   3993   131   468   3394     3.3   11.7   85.0
u_core.g_context[5].u_context   3992   134   463   3395     3.4   11.6   85.0
u_core.g_context[6].u_context   3998   151   489   3358     3.8   12.2   84.0
u_core.g_context[7].u_context   3992   143   438   3411     3.6   11.0   85.4
u_core.g_lane[0].u_lane         4817   169   995   3653     3.5   20.7   75.8
u_core.g_lane[1].u_lane         4838   187  1056   3595     3.9   21.8   74.3
u_core.u_bank_arbiter            494   188   140    166    38.1   28.3   33.6
u_core.u_command                1236    28   114   1094     2.3    9.2   88.5
u_core.u_crossbar               1337    31   165   1141     2.3   12.3   85.3
u_core.u_front_end               838     0     5    833     0.0    0.6   99.4
u_core.u_insert                  751    19    75    657     2.5   10.0   87.5
u_core.u_merger                 1006    13    52    941     1.3    5.2   93.5
u_core.u_result_fifo            1772    17     6   1749     1.0    0.3   98.7
u_core_reset_sync                  7     0     3      4     0.0   42.9   57.1
u_ring                          1396     9    20   1367     0.6    1.4   97.9
u_ring_reset_sync                  7     0     3      4     0.0   42.9   57.1
all units                      57790  1922  7749  48119     3.3   13.4   83.3
=============================  =====  ====  ====  =====  ======  =====  =====

Of 149431 components, 91633 fill, decap and tap cells and 8 macros are left out.

