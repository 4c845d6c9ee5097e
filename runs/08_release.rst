Release 1.0 sign-off
====================

Run F2 is ``make signoff THREADS=10 LAYOUT_THREADS=8 SIGNOFF_FLAGS=--release``
from a clean checkout of commit e452ccd. It rebuilt the block from RTL to
the closed layout and the recovery ECO, ran both sign-off configurations with
the release bars, and ran the own checks on both layouts::

  SIGNOFF PASS scone_kdt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  own checks: PASS
  SIGNOFF PASS scone_kdt_recovery: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  own checks: PASS

The release bars compare the figures with ``runs/signoff.csv``, which run F1
(``SIGNOFF_FLAGS=--record`` on commit bfa37b3) wrote. The two runs cannot be
one, because sign-off refuses to record in a release run. The lock check is
not applicable in a checkout outside the project's working folder, because
the locked limits are not beside it. The checkout's own copy of the limits is
the locked one, which ``signoff lock`` confirms in the working folder.

=====================================  ===============  ===============
Figure                                 scone_kdt        recovery
=====================================  ===============  ===============
setup slack, worst mode and corner     +21.5 ps         +18.9 ps 
hold slack, worst mode and corner      +8.2 ps          +9.9 ps  
power on the workload (TT)             60.76 mW         60.27 mW 
static drop                            1.38%            1.38%
cycles per visit, six contexts         0.7359           0.7359
cells placed                           65,446           65,446
RVT share (own check)                  0.0%             84.6%
SLVT share (own check)                 4.5%             3.8%
=====================================  ===============  ===============

These are the figures in the README, which come from runs L7s and R1s on
the same layouts. Power on the closed design reads 60.76 mW here and in F1
against 60.75 mW in L7s, from the workload's simulation; every other figure
is equal.

The run took 39.2 minutes. ``make handoff`` in the same checkout afterwards
built every view from the recovered layout and read them back (SDC read-back
and the FF-below-SS check of the Liberty views passed), and its Vt table
equals the committed one.
