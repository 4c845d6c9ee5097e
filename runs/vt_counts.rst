.. Written by scripts/vt_counts.py from build/layout/scone_kdt.def, build/layout_recovery/scone_kdt.def

Vt counts
=========

Standard cells by threshold voltage. Fill, decap and tap cells and the SRAM macros are left out. Shares are of the cells in each row. Cells that layout adds (clock tree, hold and repair buffers) have no instance path and count under (top level).

=========  =====  ====  =====  =====  ======  =====  =====
Design     Cells  SLVT    LVT    RVT  SLVT %  LVT %  RVT %
=========  =====  ====  =====  =====  ======  =====  =====
closed     65446  2959  62487      0     4.5   95.5    0.0
recovered  65446  2459   7624  55363     3.8   11.6   84.6
=========  =====  ====  =====  =====  ======  =====  =====

closed (build/layout/scone_kdt.def)
-----------------------------------

=============================  =====  ====  =====  ===  ======  =====  =====
Unit                           Cells  SLVT    LVT  RVT  SLVT %  LVT %  RVT %
=============================  =====  ====  =====  ===  ======  =====  =====
(top level)                    14775  1225  13550    0     8.3   91.7    0.0
u_core                             8     0      8    0     0.0  100.0    0.0
u_core.g_context[0].u_context   4002   117   3885    0     2.9   97.1    0.0
u_core.g_context[1].u_context   3990   114   3876    0     2.9   97.1    0.0
u_core.g_context[2].u_context   3995   100   3895    0     2.5   97.5    0.0
u_core.g_context[3].u_context   4007    98   3909    0     2.4   97.6    0.0
u_core.g_context[4].u_context   3989    99   3890    0     2.5   97.5    0.0
u_core.g_context[5].u_context   3998   116   3882    0     2.9   97.1    0.0
u_core.g_context[6].u_context   3998   110   3888    0     2.8   97.2    0.0
u_core.g_context[7].u_context   4000   104   3896    0     2.6   97.4    0.0
u_core.g_lane[0].u_lane         4845   212   4633    0     4.4   95.6    0.0
u_core.g_lane[1].u_lane         4846   235   4611    0     4.8   95.2    0.0
u_core.u_bank_arbiter            510   270    240    0    52.9   47.1    0.0
u_core.u_command                1270    29   1241    0     2.3   97.7    0.0
u_core.u_crossbar               1349    49   1300    0     3.6   96.4    0.0
u_core.u_front_end               864     7    857    0     0.8   99.2    0.0
u_core.u_insert                  772    29    743    0     3.8   96.2    0.0
u_core.u_merger                 1036    13   1023    0     1.3   98.7    0.0
u_core.u_result_fifo            1777    20   1757    0     1.1   98.9    0.0
u_core_reset_sync                  7     2      5    0    28.6   71.4    0.0
u_ring                          1402     9   1393    0     0.6   99.4    0.0
u_ring_reset_sync                  6     1      5    0    16.7   83.3    0.0
all units                      65446  2959  62487    0     4.5   95.5    0.0
=============================  =====  ====  =====  ===  ======  =====  =====

Of 157636 components, 92182 fill, decap and tap cells and 8 macros are left out.

recovered (build/layout_recovery/scone_kdt.def)
-----------------------------------------------

=============================  =====  ====  ====  =====  ======  =====  =====
Unit                           Cells  SLVT   LVT    RVT  SLVT %  LVT %  RVT %
=============================  =====  ====  ====  =====  ======  =====  =====
(top level)                    14775  1113   617  13045     7.5    4.2   88.3
u_core                             8     0     0      8     0.0    0.0  100.0
u_core.g_context[0].u_context   4002    88   590   3324     2.2   14.7   83.1
u_core.g_context[1].u_context   3990    96   498   3396     2.4   12.5   85.1
u_core.g_context[2].u_context   3995    70   523   3402     1.8   13.1   85.2
u_core.g_context[3].u_context   4007    79   577   3351     2.0   14.4   83.6
u_core.g_context[4].u_context   3989    78   551   3360     2.0   13.8   84.2
u_core.g_context[5].u_context   3998    94   519   3385     2.4   13.0   84.7
u_core.g_context[6].u_context   3998    81   564   3353     2.0   14.1   83.9
u_core.g_context[7].u_context   4000    81   583   3336     2.0   14.6   83.4
u_core.g_lane[0].u_lane         4845   175   924   3746     3.6   19.1   77.3
u_core.g_lane[1].u_lane         4846   193   946   3707     4.0   19.5   76.5
u_core.u_bank_arbiter            510   188   153    169    36.9   30.0   33.1
u_core.u_command                1270    21   148   1101     1.7   11.7   86.7
u_core.u_crossbar               1349    37   203   1109     2.7   15.0   82.2
u_core.u_front_end               864     3     3    858     0.3    0.3   99.3
u_core.u_insert                  772    26    99    647     3.4   12.8   83.8
u_core.u_merger                 1036    12    76    948     1.2    7.3   91.5
u_core.u_result_fifo            1777    15    25   1737     0.8    1.4   97.7
u_core_reset_sync                  7     0     3      4     0.0   42.9   57.1
u_ring                          1402     9    20   1373     0.6    1.4   97.9
u_ring_reset_sync                  6     0     2      4     0.0   33.3   66.7
all units                      65446  2459  7624  55363     3.8   11.6   84.6
=============================  =====  ====  ====  =====  ======  =====  =====

Of 157636 components, 92182 fill, decap and tap cells and 8 macros are left out.

