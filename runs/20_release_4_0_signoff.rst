Release 4.0: sign-off on its own memories' power
================================================

Release 4.0's layouts were built, checked and handed off in runs F21, F22 and
H13 (run record "Release 4.0: the 256x64 point memories"), but sign-off's
power and ir groups stopped on both configurations. The locked limits gave a
macro power to ``fakeram_256x128``, release 3.0's point memory, which 4.0
does not hold (``power.macro_mw: fakeram_256x128 must be a macro of the
layout, with a power above zero``), and a stand-in run of the two groups on a
copy of the limits without that entry gave the power and drop figures.

The limits' ``[power] macro_mw`` now gives ``fakeram7_256x32 = 1.5`` and
``fakeram_256x64 = 2.33`` only. Nothing else in the locked files changed,
and no layout was built again for it: the DEFs of every run below are F21's.

The groups on the new limits
----------------------------

Run P5: the working checkout, on a new machine, rebuilt the closed and
shipped layouts from the committed files with digests equal to F21's
(2f999aae... closed, 003619a6... shipped), and ``signoff run
signoff/scone_kdt.toml --only power,ir`` on the closed layout passed every
item of both groups: 80.654 mW, as the stand-in had given, and a drop of
7.921 mV (1.13%). The only failures were the pending rows ``scone_kdt*:power``
and ``scone_kdt*:ir``, under which nothing failed any more, so both rows left
the pending list, which is now empty. The closed configuration still names
``fakeram_256x128`` under ``[[macro]]``, for the frozen check's start layout,
and the power group accepts that.

``make signoff`` no longer runs the stand-in, and its target left the
Makefile (it runs at 05e87f7). The functional constraints' comment on the
scan outputs now says what they do; no timing changed.

Sign-off and release
--------------------

Run F23, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
8acbaba beside the locked files, rebuilt 3.0 (digest 66dd3ff3...) and 4.0
(2f999aae... closed, 003619a6... shipped) in 86 minutes::

  SIGNOFF PASS scone_kdt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS scone_kdt_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks and the routed floorplan check passed on both, and the check
was again seen failing on a wire in the notch. Every figure equals F21's:

================================  ==================  ==================
Figure                            4.0 closed          4.0 shipped
================================  ==================  ==================
setup at SS                       +13.0 ps            +12.8 ps
hold, worst (FF)                  +8.1 ps             +7.3 ps
power (``power_mw``)              80.654 mW           80.178 mW
of it in the macros               66.827 mW           66.826 mW
leakage (``leakage_power_mw``)    1.676 mW            1.611 mW
drop, worst rail                  7.921 mV (1.13%)    7.920 mV (1.13%)
cell area                         10,266 um2          10,266 um2
coverage                          99.1%, 97.9%        99.1%, 97.9%
mutants                           29/30, 18/20        29/30, 18/20
================================  ==================  ==================

The record (``runs/signoff.csv``) gains ``power_mw`` for both
configurations, which F21's open groups had left out. Commit 9aa6f58 holds
it.

Run F24, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
9aa6f58 beside the locked files, with the release bars, in 94 minutes::

  SIGNOFF PASS scone_kdt: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS scone_kdt_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lock and record passed, the own checks and the routed floorplan check passed
on both, the DEFs are F23's, and every figure equals F23's. Release 4.0 is
signed off at 9aa6f58.

Run H14, ``make handoff`` in F24's checkout, in 342 s: every view check
passed, the views lie within 0.8 ps of the block at every port but
``rst_n``'s shift hold, and against 3.0's views the abstract's size, the 370
ports and every pin's shape are equal, with the obstructions, tables and GDS
layers listed as in run H13.

Release figures
---------------

``make release-figures-4-0`` stopped on release 3.0's column, since trunk's
limits no longer give ``fakeram_256x128`` an estimate. The script now takes
the limits of each release (``--limits`` once a release) and refuses two
files that give one macro different powers. Run J9 made 3.0's column: in
``build/release_3_0``, the checkout of 3.0's release commit that ``make
release-3-0`` builds, ``signoff run signoff/scone_kdt_recovery.toml --only
bench,placement,routing,power,ir,slack,parasitics,clocks`` on the rebuilt
shipped layout (66dd3ff3...) gave SIGNOFF PARTIAL with all eight groups
passing: 63.636 mW, +11.6 ps and +8.0 ps, as F20. Two first tries, without
the routing group and then without the clocks group, lacked the wire length
and the clock arrivals that the table reads. The table
(``release_figures_4_0.rst``) then came from J9 and F23.
Every figure of the table equals the one that F20 and F21 gave.
