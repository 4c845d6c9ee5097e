First layout at eight contexts and the first whole sign-off
===========================================================

The flow ran from the synthesized netlist to GDS in 1 min 43 s on 8 threads
(``make layout-final``): placed worst setup slack +29.0 ps at SS, routed
+18.7 ps, hold +8.7 ps at FF, no global-route overflow and no router
violations. The first ``signoff run`` on it failed nine checks.

Report lines::

  FAIL  ir    drop/VDD: 4.009 % (at most 2), 28.1 mV at memory_clock_buffer_4 (218.781, 90.99)
  FAIL  drc   gds/wires: 3505764 wires, vias or pins of the database are missing from the GDS
  FAIL  lvs   gds/cells: 256786 cells differ between the GDS and the database
  FAIL  slack hold/shift/FF: -0.007134 ns, rst_n to u_core_reset_sync.u_sync.stage1_q$_DFF_P_/D
  FAIL  sdc   input_delay/func: scan_in[0], ... no [[timing.port]] gives input_ns
  FAIL  crossings unlisted/func: 1650 crossings with no [[crossing]] entry
  FAIL  structure unread_input: req_data[0] ... (9 reserved bits)

Diagnosis and fixes:

- The GDS was left from an earlier six-context layout. The final DEF has no
  recipe of its own in make, so make did not see that it had changed. It now
  has an empty recipe, and the GDS and pictures follow it.
- The drop peaked under the node banks at the east end of the south arm,
  where straps on M7 to M9 stood 21.6 um apart. M5 now has straps every
  5.4 um and M7, M8 and M9 every 10.8 um.
- Scan ports had zero budgets in the functional mode, which the sign-off
  limits do not define. scan_in is now held by case analysis like scan_en,
  and scan_out keeps the shift budget with a false path. Chain 15 is timed on
  the ring clock.
- Shift mode timed the raw reset pins into the bypassed synchronizers. Their
  hold check is dropped there, with its reason.
- The crossings and the reserved request bits were listed with their
  reasons.

======================== ========== ==========
figure                   before     after
======================== ========== ==========
static drop VDD / VSS    4.0 / 4.3% 1.4%
DRC, LVS                 stale GDS  pass
======================== ========== ==========
