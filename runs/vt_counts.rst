.. Written by scripts/vt_counts.py from build/layout/scone_kdt.def, build/layout_recovery/scone_kdt.def

Vt counts
=========

Standard cells by threshold voltage. Fill, decap and tap cells and the SRAM macros are left out. Shares are of the cells in each row. Cells that layout adds (clock tree, hold and repair buffers) have no instance path and count under (top level).

=========  =====  ====  =====  =====  ======  =====  =====
Design     Cells  SLVT    LVT    RVT  SLVT %  LVT %  RVT %
=========  =====  ====  =====  =====  ======  =====  =====
closed     58707  3005  55702      0     5.1   94.9    0.0
recovered  58707  2172  10154  46381     3.7   17.3   79.0
=========  =====  ====  =====  =====  ======  =====  =====

closed (build/layout/scone_kdt.def)
-----------------------------------

=============================  =====  ====  =====  ===  ======  =====  =====
Unit                           Cells  SLVT    LVT  RVT  SLVT %  LVT %  RVT %
=============================  =====  ====  =====  ===  ======  =====  =====
(top level)                     8179   634   7545    0     7.8   92.2    0.0
u_core                             8     0      8    0     0.0  100.0    0.0
u_core.g_context[0].u_context   3971   205   3766    0     5.2   94.8    0.0
u_core.g_context[1].u_context   3981   167   3814    0     4.2   95.8    0.0
u_core.g_context[2].u_context   3969   193   3776    0     4.9   95.1    0.0
u_core.g_context[3].u_context   3974   164   3810    0     4.1   95.9    0.0
u_core.g_context[4].u_context   3994   162   3832    0     4.1   95.9    0.0
u_core.g_context[5].u_context   3973   173   3800    0     4.4   95.6    0.0
u_core.g_context[6].u_context   3982   205   3777    0     5.1   94.9    0.0
u_core.g_context[7].u_context   3975   175   3800    0     4.4   95.6    0.0
u_core.g_lane[0].u_lane         4930   247   4683    0     5.0   95.0    0.0
u_core.g_lane[1].u_lane         4938   217   4721    0     4.4   95.6    0.0
u_core.u_bank_arbiter            430   283    147    0    65.8   34.2    0.0
u_core.u_command                1276    46   1230    0     3.6   96.4    0.0
u_core.u_crossbar               1353    71   1282    0     5.2   94.8    0.0
u_core.u_front_end               858     7    851    0     0.8   99.2    0.0
u_core.u_insert                  735    22    713    0     3.0   97.0    0.0
u_core.u_merger                 1006    11    995    0     1.1   98.9    0.0
u_core.u_result_fifo            1770    14   1756    0     0.8   99.2    0.0
u_core_reset_sync                  7     0      7    0     0.0  100.0    0.0
u_ring                          1391     9   1382    0     0.6   99.4    0.0
u_ring_reset_sync                  7     0      7    0     0.0  100.0    0.0
all units                      58707  3005  55702    0     5.1   94.9    0.0
=============================  =====  ====  =====  ===  ======  =====  =====

Of 153828 components, 95113 fill, decap and tap cells and 8 macros are left out.

recovered (build/layout_recovery/scone_kdt.def)
-----------------------------------------------

=============================  =====  ====  =====  =====  ======  =====  =====
Unit                           Cells  SLVT    LVT    RVT  SLVT %  LVT %  RVT %
=============================  =====  ====  =====  =====  ======  =====  =====
(top level)                     8179   269   1490   6420     3.3   18.2   78.5
u_core                             8     0      1      7     0.0   12.5   87.5
u_core.g_context[0].u_context   3971   168    645   3158     4.2   16.2   79.5
u_core.g_context[1].u_context   3981   146    685   3150     3.7   17.2   79.1
u_core.g_context[2].u_context   3969   166    667   3136     4.2   16.8   79.0
u_core.g_context[3].u_context   3974   141    674   3159     3.5   17.0   79.5
u_core.g_context[4].u_context   3994   142    728   3124     3.6   18.2   78.2
u_core.g_context[5].u_context   3973   148    644   3181     3.7   16.2   80.1
u_core.g_context[6].u_context   3982   162    636   3184     4.1   16.0   80.0
u_core.g_context[7].u_context   3975   149    663   3163     3.7   16.7   79.6
u_core.g_lane[0].u_lane         4930   196   1250   3484     4.0   25.4   70.7
u_core.g_lane[1].u_lane         4938   170   1359   3409     3.4   27.5   69.0
u_core.u_bank_arbiter            430   182    125    123    42.3   29.1   28.6
u_core.u_command                1276    36    128   1112     2.8   10.0   87.1
u_core.u_crossbar               1353    44    185   1124     3.3   13.7   83.1
u_core.u_front_end               858     5      6    847     0.6    0.7   98.7
u_core.u_insert                  735    15    102    618     2.0   13.9   84.1
u_core.u_merger                 1006    10    123    873     1.0   12.2   86.8
u_core.u_result_fifo            1770    14     15   1741     0.8    0.8   98.4
u_core_reset_sync                  7     0      4      3     0.0   57.1   42.9
u_ring                          1391     9     22   1360     0.6    1.6   97.8
u_ring_reset_sync                  7     0      2      5     0.0   28.6   71.4
all units                      58707  2172  10154  46381     3.7   17.3   79.0
=============================  =====  ====  =====  =====  ======  =====  =====

Of 153828 components, 95113 fill, decap and tap cells and 8 macros are left out.

