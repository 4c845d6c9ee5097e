Second whole sign-off: crossings, shift hold and slew
=====================================================

The second run passed DRC, LVS, IR (1.38%), power and routing, and failed on
three design faults.

Report lines::

  FAIL  crossings reset/rst_n: ring_rst_n reaches u_ring.u_command_gate.u_cell.ENA, which is no flip-flop (and 1057 more)
  FAIL  slack     hold/shift/SS: -0.058377 ns, scan_in[11] to u_core.g_context[0]...g_entry[14].bound_q[3]$_DFF_P_/SI
  FAIL  electrical slew/func/SS: 11 pins over; worst rebuffer1408/A 0.3565 ns (at most 0.32)
  FAIL  electrical port_buffers: 16 ports meet logic with no buffer: scan_in[0] ...

Diagnosis and fixes:

- Synthesis had merged the test-mode reset bypass into an OA222 of the reset
  logic, so holding test_mode low no longer cut the raw pin off. The bypass
  select is now an AND-OR cell behind the wrapper ``scone_reset_bypass``.
- With scan_in held in the functional constraints, no stage repaired hold
  from scan_in to the first flop of each chain. The clock-tree and ECO stages
  now repair hold under the shift constraints as well (148 hold buffers), and
  scan_in gets port buffers.
- The slews sat on single-strength inverters driving eight inverters. The
  router read 17 ps there where sign-off's timer read 370 ps, while both
  agreed on the 24 fF load, so repair never saw them. The ECO now sizes up
  every single-strength inverter with six or more loads. A first attempt
  that bounded capacitance at 16 fF for the whole block mended the slews but
  cost 163 ps of setup, and was dropped.

======================== ============ ==========
figure                   before       after
======================== ============ ==========
reset crossings unlisted 1,060        0
shift hold at SS         -58 ps       +9 ps
slew over at SS          11 pins      0
setup at SS (sign-off)   +27.4 ps     +23.1 ps
======================== ============ ==========
