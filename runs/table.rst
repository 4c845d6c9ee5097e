Run table
=========

Slack is at SS unless marked, from the flow's own report for layout rows and
from ``signoff run`` for sign-off rows. Hold is the worst over SS and FF and
both modes. Area is standard-cell area without fillers, taps and decaps. Each
run that decided something has a record beside this table.

.. csv-table::
   :header: Run, Change, Stage reached, WNS (ps), TNS (ps), Hold (ps), Overflow, DRC, Area (um2), Record and result

   S1, "first synthesis at 4, 6 and 8 contexts", synthesis, "+2, +1, -9 (estimate)", , , , , "5,350, 6,987, 8,401", "01_trial_synthesis.rst: eight contexts chosen"
   L1, "first layout, six contexts", GDS, +17.8, 0, +10.0, 0, 0, , flow figures only
   L2, eight contexts, GDS, +18.7, 0, +8.7, 0, 0, "10,392", 02_first_layout.rst
   L2s, whole sign-off of L2, sign-off, +28.7, 0, -7.1, 0, stale GDS, "10,392", "FAIL: ir, drc, lvs, slack, sdc, crossings, structure"
   L3, "grid at 10.8 um, scan port constraints", GDS, +19.9, 0, +8.4, 0, 0, "10,309", flow figures only
   L3s, whole sign-off of L3, sign-off, +27.4, 0, -58.4, 0, pass, "10,309", "03_second_signoff.rst: FAIL: crossings, slack, electrical"
   L4, "reset bypass cells, shift hold repair, scan port buffers, weak drivers sized", GDS, +16.8, 0, +9.5, 0, 0, "10,384", flow figures only
   L4s, whole sign-off of L4, sign-off, +25.3, 0, +9.2, 0, pass, "10,384", "SIGNOFF PASS; IR 1.38%; 0.7311 cycles per visit; 04_first_pass.rst"
   L5, "make signoff from a clean checkout of 61b1864", sign-off and own checks, +25.3, 0, +9.2, 0, pass, "10,384", "SIGNOFF PASS, 29 checks including record; own checks PASS"
   L6, "RVT barred in closure", GDS, +18.6, 0, +9.2, 0, 0, , "flow figures; sign-off slack and electrical pass (+30.9 ps, +8.8 ps)"
   L7, "design-rule repair with the test ports free, fanout rule dropped", GDS, +12.7, 0, +8.3, 0, 0, "10,809", "05_vt_plan_closure.rst: SLVT 4.5%, RVT 0%"
   L7s, "sign-off of L7, groups logic, timing, layout, decks", sign-off, +21.5, 0, +8.2, 0, pass, "10,809", "21 checks pass; 60.8 mW; IR 1.38%"
   L8, "L7 rebuilt from the committed scripts", GDS, +12.7, 0, +8.3, 0, 0, "10,809", "same layout as L7; own checks PASS"
   R1, "leakage recovery on L8", GDS, +13.7, 0, +10.0, 0, 0, "10,809", "07_leakage_recovery.rst: RVT 84.6%, SLVT 3.8%"
   R1s, "whole sign-off of R1 (scone_kdt_recovery)", sign-off, +18.9, 0, +9.9, 0, pass, "10,809", "29 checks pass, record had no row yet; 60.27 mW; IR 1.38%"
   H1, "hand-off views of R1", views, , , , , , , "LEF, Liberty SS and FF, SDC, netlist, SPEF, Vt counts; read back"
   F1, "make signoff --record from a clean checkout of bfa37b3", sign-off and own checks, "+21.5, +18.9", 0, "+8.2, +9.9", 0, pass, "10,809", "SIGNOFF PASS for scone_kdt (27 checks) and scone_kdt_recovery (28 checks); own checks PASS on both; 31.5 min after the layouts"
   F2, "make signoff --release from a clean checkout of e452ccd", sign-off and own checks, "+21.5, +18.9", 0, "+8.2, +9.9", 0, pass, "10,809", "08_release.rst: SIGNOFF PASS for scone_kdt (28 checks) and scone_kdt_recovery (29 checks) with the release bars; own checks PASS on both; release 1.0"
