.. Written by scripts/vt_counts.py from build/layout/scone_kdt.def, build/layout_recovery/scone_kdt.def

Vt counts
=========

Standard cells by threshold voltage. Fill, decap and tap cells and the SRAM macros are left out. Shares are of the cells in each row. Cells that layout adds (clock tree, hold and repair buffers) have no instance path and count under (top level), and the spare cells with their tie cells count under (spare cells).

======================  =====  ====  =====  =====  ======  =====  =====
Design                  Cells  SLVT    LVT    RVT  SLVT %  LVT %  RVT %
======================  =====  ====  =====  =====  ======  =====  =====
closed                  59294  5613  53487    194     9.5   90.2    0.3
closed without spares   57953  5465  52488      0     9.4   90.6    0.0
shipped                 59294  3292   9453  46549     5.6   15.9   78.5
shipped without spares  57953  3144   8454  46355     5.4   14.6   80.0
======================  =====  ====  =====  =====  ======  =====  =====

closed (build/layout/scone_kdt.def)
-----------------------------------

=============================  =====  ====  =====  ===  ======  =====  =====
Unit                           Cells  SLVT    LVT  RVT  SLVT %  LVT %  RVT %
=============================  =====  ====  =====  ===  ======  =====  =====
(spare cells)                   1341   148    999  194    11.0   74.5   14.5
(top level)                     7223   810   6413    0    11.2   88.8    0.0
u_core                            11     4      7    0    36.4   63.6    0.0
u_core.g_context[0].u_context   3993   376   3617    0     9.4   90.6    0.0
u_core.g_context[1].u_context   3994   394   3600    0     9.9   90.1    0.0
u_core.g_context[2].u_context   3988   401   3587    0    10.1   89.9    0.0
u_core.g_context[3].u_context   3991   350   3641    0     8.8   91.2    0.0
u_core.g_context[4].u_context   3999   364   3635    0     9.1   90.9    0.0
u_core.g_context[5].u_context   3988   380   3608    0     9.5   90.5    0.0
u_core.g_context[6].u_context   3999   409   3590    0    10.2   89.8    0.0
u_core.g_context[7].u_context   3994   442   3552    0    11.1   88.9    0.0
u_core.g_lane[0].u_lane         4954   400   4554    0     8.1   91.9    0.0
u_core.g_lane[1].u_lane         4946   438   4508    0     8.9   91.1    0.0
u_core.u_bank_arbiter            480   388     92    0    80.8   19.2    0.0
u_core.u_command                1292    91   1201    0     7.0   93.0    0.0
u_core.u_crossbar               1338    94   1244    0     7.0   93.0    0.0
u_core.u_front_end               848     6    842    0     0.7   99.3    0.0
u_core.u_insert                  744    39    705    0     5.2   94.8    0.0
u_core.u_merger                  959    46    913    0     4.8   95.2    0.0
u_core.u_result_fifo            1769    23   1746    0     1.3   98.7    0.0
u_core_reset_sync                  8     1      7    0    12.5   87.5    0.0
u_ring                          1427     9   1418    0     0.6   99.4    0.0
u_ring_reset_sync                  8     0      8    0     0.0  100.0    0.0
all units                      59294  5613  53487  194     9.5   90.2    0.3
=============================  =====  ====  =====  ===  ======  =====  =====

Of 153694 components, 94392 fill, decap and tap cells and 8 macros are left out.

shipped (build/layout_recovery/scone_kdt.def)
---------------------------------------------

=============================  =====  ====  ====  =====  ======  =====  =====
Unit                           Cells  SLVT   LVT    RVT  SLVT %  LVT %  RVT %
=============================  =====  ====  ====  =====  ======  =====  =====
(spare cells)                   1341   148   999    194    11.0   74.5   14.5
(top level)                     7223   324  1259   5640     4.5   17.4   78.1
u_core                            11     1     3      7     9.1   27.3   63.6
u_core.g_context[0].u_context   3993   221   513   3259     5.5   12.8   81.6
u_core.g_context[1].u_context   3994   244   490   3260     6.1   12.3   81.6
u_core.g_context[2].u_context   3988   240   506   3242     6.0   12.7   81.3
u_core.g_context[3].u_context   3991   224   513   3254     5.6   12.9   81.5
u_core.g_context[4].u_context   3999   215   561   3223     5.4   14.0   80.6
u_core.g_context[5].u_context   3988   230   520   3238     5.8   13.0   81.2
u_core.g_context[6].u_context   3999   253   515   3231     6.3   12.9   80.8
u_core.g_context[7].u_context   3994   260   538   3196     6.5   13.5   80.0
u_core.g_lane[0].u_lane         4954   252  1182   3520     5.1   23.9   71.1
u_core.g_lane[1].u_lane         4946   256  1271   3419     5.2   25.7   69.1
u_core.u_bank_arbiter            480   224   116    140    46.7   24.2   29.2
u_core.u_command                1292    67    97   1128     5.2    7.5   87.3
u_core.u_crossbar               1338    56   158   1124     4.2   11.8   84.0
u_core.u_front_end               848     3     0    845     0.4    0.0   99.6
u_core.u_insert                  744    29   121    594     3.9   16.3   79.8
u_core.u_merger                  959    18    47    894     1.9    4.9   93.2
u_core.u_result_fifo            1769    18     6   1745     1.0    0.3   98.6
u_core_reset_sync                  8     1     4      3    12.5   50.0   37.5
u_ring                          1427     8    32   1387     0.6    2.2   97.2
u_ring_reset_sync                  8     0     2      6     0.0   25.0   75.0
all units                      59294  3292  9453  46549     5.6   15.9   78.5
=============================  =====  ====  ====  =====  ======  =====  =====

Of 153694 components, 94392 fill, decap and tap cells and 8 macros are left out.

