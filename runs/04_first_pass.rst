Third whole sign-off: SIGNOFF PASS
==================================

The layout of run L4 (commit with the reset bypass cells, the shift-mode hold
repair, the scan port buffers and the sizing of weak drivers) passed every
check of ``signoff run signoff/scone_kdt.toml`` with ``--record``::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  crossings    8 of 8 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS scone_kdt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================== =================================
figure                     value
========================== =================================
setup slack, func SS       +25.3 ps
hold slack, func/shift FF  +9.2 ps
clock skew, latency        45.1 ps, 203.2 ps
port skew                  30.8 ps
static drop                1.38% (9.6 mV)
power on the workload      60.5 mW, of which 47.4 mW macros
cells placed               59,777 (51,521 after synthesis)
mutants, all and control   29 of 30, 18 of 20
========================== =================================

The macro power is what the SRAM Liberty views state plus the 22 mW of the
specification's estimate, so power and drop are estimates. The own checks
(``make own-checks``) passed on the same layout: 16 chains shift clean,
no control output is unknown after either reset, utilization of the L 56.0%,
SLVT 9.7% and RVT 78.0% of cells.

Not run: the leakage-recovery ECO and its own sign-off, and the hand-off views
other than GDS, DEF, netlist and SPEF.
