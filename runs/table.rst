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
   F3, "make signoff from a clean checkout of 8ce5422, beside the locked limits", sign-off and own checks, , , , , , , "09_release_1_0_1.rst: FAIL for both (design: bench reaches inside the design; mutants, gatesim, power, ir, record could not build it); merger check moved to a unit testbench"
   F4, "make signoff from a clean checkout of 2db0e6f, beside the locked limits", sign-off and own checks, "+21.5, +18.9", 0, "+8.2, +9.9", 0, pass, "10,809", "SIGNOFF PASS for scone_kdt (29 checks) and scone_kdt_recovery (30 checks), lock and record included; own checks PASS on both; bench figures equal the record; 49.6 min"
   F5, "make signoff --release from a clean checkout of 2db0e6f, beside the locked limits", sign-off and own checks, "+21.5, +18.9", 0, "+8.2, +9.9", 0, pass, "10,809", "SIGNOFF PASS with the release bars (29 and 30 checks); own checks PASS on both; 46.5 min; superseded by F6"
   H2, "make handoff in F5's checkout", views, , , , , , , "every view built, read back and compared with the block; PASS"
   V1, "make -k handoff with --keep-latency-exceptions in F5's checkout", views, , , , , , , "view comparison FAIL as expected: views 177.8 ps too kind on rst_n (func SS); a second make took the failed comparison report of func SS as done, which 0cf5024 mends"
   F6, "make signoff --release from a clean checkout of 0cf5024, beside the locked limits (release 1.0.1)", sign-off and own checks, "+21.5, +18.9", 0, "+8.2, +9.9", 0, pass, "10,809", "09_release_1_0_1.rst: SIGNOFF PASS with the release bars for scone_kdt (29 checks) and scone_kdt_recovery (30 checks), lock and record included; own checks PASS on both; 43.0 min; release 1.0.1"
   H3, "make handoff in F6's checkout", views, , , , , , , "every view built and read back; all four timing views within 0.6 ps of the block at every port but the shift hold of rst_n (185.3 ps pessimistic); both bad inputs fail"
   V2, "make -k handoff with --keep-latency-exceptions in F6's checkout", views, , , , , , , "view comparison FAIL as expected at every mode and corner: views up to 177.8 ps too kind (rst_n, func SS) and 148.0 ps (scan_in, shift SS)"
   D1, "hold buffers by endpoint and power by cell group, on F6's closed layout", measurement, , , , , , "10,809", "10_hold_and_power_diagnosis.rst: 7,061 of 9,441 hold buffers on scan hops, 1,341 on memory inputs; clock tree 3.52 of 13.34 mW"
   D2, "flow hold slack against sign-off at every endpoint, F6", measurement, , , , , , , "register pins near the margin: flow at most 3.8 ps kinder at FF; hold margin set to 4 ps"
   D3, "hold before repair on 1.0.1's placement with the tree built", clock tree, , , "-70.8 (FF)", , , , "2,114 scan inputs under 5 ps at FF; memory inputs short by up to 70.8 ps"
   E1, "chains by clock branch, memories on an upper tree net, hold margin 4 ps", GDS, +13.3, 0, +9.1, 0, 0, , "11_clock_and_hold_closure.rst: 3,107 hold buffers, 944 of them on memory inputs"
   E2, "memory clock branches, delay cells, setup before hold", GDS, +16.0, 0, +8.4, 0, 0, "10,263", "2,108 hold buffers; 13.38 mW of cells"
   E3, "E2 with an LVT tree and the 70 ps clock transition limit", GDS, +12.2, 0, +9.1, 0, 0, "10,235", "1,916 hold buffers; 12.87 mW (-3.5%); setup repair took 2,899 delay cells as buffers"
   E4, "E3 with the delay cells for hold repair alone", GDS, "+1.8 (-14.6 at global route)", 0, +9.4, 0, 0, , "shift-mode hold repair padded a functional path"
   E5, "E4 with power recovery at global route", global route, -14.6, -14.6, +7.8, , , , "no cell changed; dropped"
   E6, "setup and hold repaired twice at each stage", GDS, +11.8, 0, +9.1, 0, 0, "10,070", "1,733 hold buffers; 13.07 mW"
   E7, "E6 with a tree of LVT BUFx4 and BUFx8", GDS, +36.5, 0, +9.2, 0, 0, "10,094", "2,208 hold buffers; 12.57 mW (-5.8%); worst clock slew 60.9 ps at SS; the design of release 1.1"
   B1, "make own-checks-bad on E7's closed layout", own checks, , , , , , , "every check fails on its bad input; clock-tree check at a 20 ps limit: 10,416 pins over at FF; the SLVT input was blind on a layout without RVT until 46e1ca0"
   P1, "make signoff in the working checkout at d19cf5c (E7's design)", sign-off and own checks, "+41.7", 0, "+9.0", 0, pass, "10,094", "12_release_1_1.rst: FAIL for both on the record alone (figures of 1.0.1 recorded); 28 and 29 other checks pass; own checks PASS"
   C1, "flow hold slack against P1's sign-off at every endpoint", measurement, , , , , , , "register pins near the margin: flow at most 3.7 ps kinder at FF, inside the 4 ps margin"
   E8, "E7 with the review's fixes: branch repeaters at most 60 um apart, read-data hold reported", GDS, +16.1, 0, +8.4, 0, 0, "10,082", "2,126 hold buffers; 12.61 mW (-5.5%); read data keeps 68.7 ps of hold at SS"
   F7, "make signoff --record from a clean checkout of 36dd72a, beside the locked limits and testbench", sign-off and own checks, "+23.0, +17.4", 0, "+8.3, +8.2", 0, pass, "10,082", "12_release_1_1.rst: SIGNOFF PASS for scone_kdt (28 checks) and scone_kdt_recovery (29 checks); record written; own checks PASS on both; 46.0 min"
   F8, "make signoff --release from a clean checkout of 0a16699, beside the locked limits and testbench (release 1.1)", sign-off and own checks, "+23.0, +17.4", 0, "+8.3, +8.2", 0, pass, "10,082", "12_release_1_1.rst: SIGNOFF PASS with the release bars for scone_kdt (29 checks) and scone_kdt_recovery (30 checks), lock and record included; own checks PASS on both; 48.3 min; release 1.1"
   H4, "make handoff in F8's checkout", views, , , , , , , "every view built, read back and compared; views within 0.8 ps of the block at every port but the shift hold of rst_n (205.2 ps pessimistic); both bad inputs fail"
   M1, "make cell-figures in F8's checkout against F6's build, closed and recovered", measurement, , , , , , "10,082", "hold buffers 2,126 (9,441); standard-cell power 12.608 mW closed (-5.5%), 12.104 mW recovered (-9.3%); PASS"
   D4, "release 1.1's closed layout (F8) timed by sign-off at 800 ps, failing endpoints classed", sign-off (timing), -65.8, "-6,523", +8.3, , , "10,082", "13_speed_grade_closure.rst: 335 endpoints fail in five classes, worst the distance pipeline's stage-4 add (33 cells)"
   A1, "1.1's RTL and scripts synthesized and laid out at 800 ps", GDS, +10.3, 0, +7.9, 0, 0, , "sign-off slack +19.6 ps, hold +7.9 ps; SLVT 6.9%"
   A2, "A1 with mode shift timed in the flow as sign-off does", GDS, +10.3, 0, +7.9, 0, 0, , "DEF equal to A1's; the flow times 32,294 shift endpoints, 31,945 before"
   K1, "bench, coverage and mutants on the RTL with the prefix-tree add", function, , , , , , , "PASS; 0.726 cycles per visit; same two surviving mutants as 1.1"
   A3, "A2 with the distance pipeline's add as a Kogge-Stone prefix tree", GDS, +10.1, 0, +8.0, 0, 0, , "sign-off slack +17.1 ps, hold +8.0 ps; SLVT 5.1%; 64.23 mW; IR 1.48%; recovery 79.0% RVT; the design of release 2.0"
   P2, "make signoff in the working checkout at 502ab3c (A3's design)", sign-off and own checks, "+17.1, +18.4", 0, "+8.0, +7.9", 0, pass, "10,147", "14_release_2_0.rst: FAIL for both on the record alone (1.1's figures recorded); 28 and 29 other checks pass; own checks PASS"
   F9, "make signoff --record from a clean checkout of 046c5ec, beside the locked limits and testbench", sign-off and own checks, "+17.1, +18.4", 0, "+8.0, +7.9", 0, pass, "10,147", "14_release_2_0.rst: SIGNOFF PASS for scone_kdt (28 checks) and scone_kdt_recovery (29 checks); record written; own checks PASS on both; 51.2 min"
   V3, "make -k handoff with --keep-latency-exceptions in F9's checkout", views, , , , , , , "view comparison FAIL as expected at every mode and corner: views up to 207.3 ps too kind (rst_n, func SS) and 203.7 ps (scan_in, shift SS)"
   CI1, "bash .ci/run with an empty home folder in a clean clone of 046c5ec", CI, , , , , , , "PASS in 438 s"
   F10, "make signoff --release from a clean checkout of c99e0fc, beside the locked limits and testbench", sign-off and own checks, +17.1, 0, +8.0, 0, pass, "10,147", "14_release_2_0.rst: stopped by a full disk (mutants: OSError 28; recovery sign-off could not write its database); 28 other checks of scone_kdt passed; repeated as F11"
   F11, "make signoff --release from a clean checkout of c99e0fc, beside the locked limits and testbench (release 2.0)", sign-off and own checks, "+17.1, +18.4", 0, "+8.0, +7.9", 0, pass, "10,147", "14_release_2_0.rst: SIGNOFF PASS with the release bars for scone_kdt (29 checks) and scone_kdt_recovery (30 checks), lock and record included; own checks PASS on both; 51.2 min; release 2.0"
   H5, "make handoff in F11's checkout", views, , , , , , , "every view built, read back and compared; views within 0.7 ps of the block at every port but the shift hold of rst_n (143.4 ps pessimistic); both bad inputs fail"
   M2, "make release-figures in F11's checkout against F8's build, both layouts of both releases", measurement, , , , , , "10,147", "shortest period 782.9 ps (865.8 in 1.1); standard-cell energy 8.127 pJ a visit (8.246); hold buffers 2,689; register skew 41.5 ps at SS"
   CI2, "bash .ci/run with an empty home folder in a clean clone of 22d3de4", CI, , , , , , , "PASS in 408 s"
   K3, "block testbench with the NODES checks, on the 2.1 RTL, and sign-off's function checks", function, , , , , , , "15_release_2_1.rst: 13 runs pass; nine broken RTL copies fail; lines 99.10%, branches 97.93%, mutants 29/30 and 19/20 (2.0's two survivors)"
   Q1, "make equiv-modules against c99e0fc", equivalence, , , , , , , "21 unchanged modules EQUIVALENT; two earlier attempts stopped on the script (memory views, a module without a clock)"
   G1, "first ECO stage: cones copied, setup repaired to 0 ps", GDS, +0.8, 0, +7.9, 0, 0, , "15_release_2_1.rst: the new count_q loads slowed the reject path to -9.5 ps before repair (start 11.1 ps)"
   G2, "G1 with setup repaired to the start's 11.1 ps and 5 ps more hold on new endpoints", GDS, +11.1, 0, +7.9, 0, 0, , "flow figures as in the start; 24 cells added by repair"
   P3, "sign-off of G2's layout in the working checkout, stopped", sign-off, , , , , pass, , "frozen, slack, equiv, rtl, lvs, crossings pass; electrical FAIL: 7 ring_in_data ports meet logic without a buffer"
   G4, "the stage with the port check, on the old patch", ECO stage, , , , , , , "FAIL as it must: 8 ports changed their connections"
   G5, "ECO stage as released: ports, fill and the XOR rule kept", GDS, +11.1, 0, +7.9, 0, 0, "10,168", "233 cells added, 88 removed; 90,497 of 90,781 fill cells kept; 30 s; DEF 70b6c48b"
   G6, "the stage pointed at release 2.0's closed layout", ECO stage, , , , , , , "refused: digest f623fd1c, not the shipped layout's 4cd28577"
   P4, "sign-off of G5's layout in the working checkout", sign-off and own checks, +17.2, 0, +7.9, 0, pass, "10,168", "29 checks pass, record ERROR (no row yet); own checks PASS; frozen: 233 added, 88 removed, 5 resized, 0 moved, 589 nets rerouted"
   C2, "flow hold against P4's sign-off on the 114 endpoints of the ECO's registers", measurement, , , , , , , "flow at most 5.2 ps kinder at FF, 2.8 ps on endpoints under 30 ps; sign-off's worst there +16.0 ps"
   F13, "make signoff --record from a clean checkout of b473b68, beside the locked limits and testbench", sign-off and own checks, "+13.8, +15.3, +17.2", 0, "+8.9, +7.8, +7.9", 0, pass, "10,166; 10,168", "15_release_2_1.rst: SIGNOFF PASS for scone_kdt (28 checks), scone_kdt_recovery (29) and scone_kdt_eco (29); record written; own checks PASS on all three; ECO DEF and figures equal to P4's; 80 min"
   CI3, "bash .ci/run with an empty home folder in a clean clone of 9ae09be", CI, , , , , , , "PASS in 398 s"
   F14, "make signoff --release from a clean checkout of 71ae66a, beside the locked limits and testbench (release 2.1)", sign-off and own checks, "+13.8, +15.3, +17.2", 0, "+8.9, +7.8, +7.9", 0, pass, "10,166; 10,168", "15_release_2_1.rst: SIGNOFF PASS with the release bars for scone_kdt (29 checks), scone_kdt_recovery (30) and scone_kdt_eco (30), lock and record included; own checks PASS on all three; 85 min; release 2.1"
   H6, "make handoff in F14's checkout", views, , , , , , , "views of the ECO layout built, read back and compared with the block (within 1.1 ps but rst_n's shift hold) and with release 2.0's views (size and pins equal; only ring pins and test controls moved)"
   CI4, "bash .ci/run with an empty home folder in a clean clone of 77dd9b2", CI, , , , , , , "PASS in 392 s"
   N1, "first layout with spare cells: 55 clusters, 1,328 spares, 234 tie cells", recovery, "+11.9, +14.1 (flow)", 0, "+7.7, +7.6 (flow)", 0, 0, "10,325", "16_release_2_2.rst: placement check stopped on the spare flops' unclocked clock pins, then passed; RVT 76.7%; reviewed (rows Y1 to Y8)"
   N2, "N1 with the ring clusters' XOR2 and XNOR2 spares at LVT", recovery, "+3.6, +5.3 (flow)", 0, "+9.0, +8.3 (flow)", 0, 0, , "the same clusters; the flow's closed setup moved by 8 ps with two cells' flavor"
   N3, "review fixes: command cluster in the point channel, two SLVT loop clusters, grid points dropped beside others", recovery, "+14.4, +15.0 (flow)", 0, "+8.6, +7.1 (flow)", 0, 0, "10,331", "47 clusters, 1,116 spares; RVT 78.6%"
   N3s, "sign-off of N3's closed layout", sign-off, +22.1, 0, +8.5, 0, pass, "10,331", "FAIL: frozen pins, 262 of 368 signal pins up to 1.3 um from release 2.1's; 29 other checks pass"
   N4, "trial change lists on N3", metal-only ECO, , , , , , , "16_release_2_2.rst: four refused (setup -4,874.8 ps through a repair buffer named from N1; 9.0 ps on the loop's drop_q; block setup 15.0 to 8.5 ps; no hold fix needed); the last used six spares and one HB3xp67"
   N4s, "sign-off of N4's last trial", sign-off, , , , , , , "stopped after 17 checks had passed (frozen base_layers and ports, lvs, slack among them), since N5 replaced the base"
   N5, "frozen pins, loop clusters no longer stand for grid clusters: 49 clusters, 1,162 spares, 206 tie cells", recovery, "+9.6, +9.5 (flow)", 0, "+9.3, +8.0 (flow)", 0, 0, "10,285", "pins equal release 2.1's in every DEF field; RVT 77.2%; recovered digest d4ced05b"
   N5s, "sign-off of N5's closed layout in the working checkout", sign-off and own checks, +13.2, 0, +9.2, 0, pass, "10,285", "SIGNOFF PASS, 30 checks, frozen against 2.1's shipped layout kept; own checks PASS"
   N5r, "sign-off of N5's recovery in the working checkout", sign-off and own checks, +13.1, 0, +7.7, 0, pass, "10,285", "SIGNOFF PASS, 30 checks; own checks PASS; spares 2.2 uW of leakage at TT"
   N6, "the trial change on N5's shipped database", metal-only ECO, +9.5 (flow), 0, +8.0 (flow), 0, 0, "10,285", "16_release_2_2.rst: six spares, one hold fix (-6.4 to +36.0 ps), 19 nets rerouted, no cell changed; 41 s"
   N6s, "make signoff-metal-trial on N6", sign-off and own checks, +13.1, 0, +7.7, 0, pass, "10,285", "27 checks pass (project group left out): frozen base_layers and ports kept, 24 nets rerouted; drc, lvs, equiv, rtl pass; own checks PASS"
   CI5, "bash .ci/run with an empty home folder in a clean clone of 3354c62", CI, , , , , , , "PASS in 412 s; floorplan check passed the spares (1,368 fixed, none in a keep-out)"
   F15, "make signoff --record from a clean checkout of 22f4f91, beside the locked limits and testbench", sign-off and own checks, "+13.2, +13.1", 0, "+9.2, +7.7", 0, pass, "10,285", "16_release_2_2.rst: SIGNOFF PASS for scone_kdt (29 checks) and scone_kdt_recovery (29); record written; own checks PASS on both; figures and recovered digest d4ced05b equal to N5s and N5r; 69 min"
   F16, "make signoff --release from a clean checkout of f5c67a9, beside the locked limits and testbench (release 2.2)", sign-off and own checks, "+13.2, +13.1", 0, "+9.2, +7.7", 0, pass, "10,285", "16_release_2_2.rst: SIGNOFF PASS with the release bars for scone_kdt (30 checks) and scone_kdt_recovery (30), lock and record included; own checks PASS on both; figures equal to F15's; 65 min; release 2.2"
   H7, "make handoff in F16's checkout", views, , , , , , , "views of the shipped layout built, read back and compared with the block (within 0.8 ps but rst_n's shift hold) and with release 2.1's views (size and 370 pins equal; obstructions and timing differ, the block laid out again); 82 s"
   CI6, "bash .ci/run with an empty home folder in a clean clone of dc138bb", CI, , , , , , , "PASS in 398 s"
   J1, "release 2.3's first change list on the shipped layout of 2.2 (digest d4ced05b)", metal-only ECO, +9.5 (flow), 0, "+8.0 (flow, FF)", 0, 0, "10,285", "17_release_2_3.rst: 16 spares, 26 nets destroyed and routed again, no hold fix, wire +258.0 um; reviewed (rows Z1 to Z7)"
   J1s, "sign-off of J1, groups logic, timing, layout, decks", sign-off, +13.1, 0, +7.7, 0, pass, "10,285", "20 checks pass, frozen, equiv, rtl, lvs and drc among them; power and ir ERROR (the patched testbench did not exist yet)"
   J1o, "own checks on J1 with the patched RTL", own checks, , , , , , , "PASS: chain 15 traced at 417 flops, reset from all-X, shares, clock transition at SS, TT and FF"
   J2, "J1 with the answer bits on OAI21 and an inverter (row Z4), and the stage's untimed-endpoint stop", metal-only ECO, +9.5 (flow), 0, "+8.0 (flow, FF)", 0, 0, "10,285", "17_release_2_3.rst: 16 spares (c0 14, c1 2), 24 nets destroyed and routed again, 16 new, no hold fix, wire +242.2 um; 48 of the ring clusters' 64 spares free"
   J3, "tests/cases/metal_eco_no_path.txt on the shipped layout", metal-only ECO, , , , , , , "refused: no hold path to spare_c0_SDFHx1_3/D in mode func at ss"
   J4, "release 2.2's trial list again with the changed stage", metal-only ECO, +9.5 (flow), 0, , 0, 0, , "as N6: 6 spares, one hold fix"
   K4, "release 2.3's testbench patch on the patched RTL, release 2.2's RTL and 12 broken copies", bench, , , , , , , "17_release_2_3.rst: 15 of 15 runs pass; the new test fails on 2.2's RTL and on every broken copy"
   K4s, "make signoff-2-3-function (design, bench, coverage, mutants on the patched copies)", function, , , , , , , "PARTIAL, 4 groups pass: lines 99.11%, branches 97.95%, mutants 29/30 and 18/20 (survivors 25, 101 and 102, none in the new logic)"
   K5, "make bench-2-3-broken: the new test on 12 broken copies of the patched RTL", bench, , , , , , , "all 12 fail; a copy without a change was reported as a survivor, and a case whose text is missing stopped the runner"
   J2s, "signoff run scone_kdt_metal_eco.toml on J2, working checkout", sign-off, +13.1, 0, +7.7, 0, pass, "10,285", "29 checks pass, record had no row yet; frozen base layers, ports, pins, pin order, outline kept, 41 nets rerouted; 63.71 mW; IR 1.48%"
   H8, "make handoff on J2, working checkout", views, , , , , , , "views within 0.8 ps of the block but rst_n's shift hold; against 2.2: size and 370 pins equal, ring ports' arcs moved (setup up to +128.3 ps at SS); GDS: M2 to M7 and V1 to V6 differ, base layers the same"
   CI7, "bash .ci/run with an empty home folder in a clean clone of bdc3b28", CI, , , , , , , "PASS in 498 s, the patched testbench's 15 runs included"
   F17, "make signoff --record from a clean checkout of a39014c, beside the locked limits and testbench", sign-off and own checks, "+13.2, +13.1, +13.1", 0, "+9.2, +7.7, +7.7", 0, pass, "10,285", "17_release_2_3.rst: SIGNOFF PASS for scone_kdt (29 checks), scone_kdt_recovery (29) and scone_kdt_metal_eco (29); own checks PASS on all three; 2.2 digest d4ced05b, 2.3 DEF 0f984ded and netlist 48fd59eb equal the working checkout's; 86 min; record commit fb3d425"
   F18, "make signoff --release from a clean checkout of fb3d425, beside the locked limits and testbench (release 2.3)", sign-off and own checks, "+13.2, +13.1, +13.1", 0, "+9.2, +7.7, +7.7", 0, pass, "10,285", "17_release_2_3.rst: SIGNOFF PASS with the release bars for scone_kdt, scone_kdt_recovery and scone_kdt_metal_eco (30 checks each), lock and record included; own checks PASS on all three; figures equal to F17's; 88 min; release 2.3"
   H9, "make handoff in F18's checkout", views, , , , , , , "as H8: views within 0.8 ps of the block but rst_n's shift hold; against 2.2 size and 370 pins equal, ring ports' arcs moved; GDS: M2 to M7 and V1 to V6 differ, base layers the same; 243 s"
   CI8, "bash .ci/run with an empty home folder in a clean clone of 69dde31", CI, , , , , , , "PASS in 504 s"
   J5, "make layout-2-3 from an empty build folder: release 2.2 rebuilt from f5c67a9, then release 2.3's change list", metal-only ECO, +9.5 (flow), 0, "+8.0 (flow, FF)", 0, 0, "10,285", "18_release_3_0.rst: start digest d4ced05b, DEF 0f984ded and netlist 48fd59eb as release 2.3's; 679 s"
   J5s, "sign-off groups frozen and equiv on J5, with trunk's synthesis as the reference", sign-off, , , , , , , "frozen 5 of 5, equiv 6 of 6 pass"
   J6, "J5 in the working checkout", metal-only ECO, +9.5 (flow), 0, "+8.0 (flow, FF)", 0, 0, "10,285", "same digests as J5"
   K6, "make bench and make bench-broken on trunk with both 2.3 patches applied", bench, , , , , , , "15 of 15 runs pass, the two ignored-write runs among them; all 12 broken copies fail; 218 s"
   K7, "signoff --only lock,design,bench on trunk beside the locked files", sign-off, , , , , , , "lock 3, design 14, bench 16 items pass"
   X1, "first layout of the 1.25:1 outline with a south-east notch", GDS, +9.0, 0, +9.6, 0, 0, , "18_release_3_0.rst: placed +41.5 ps (2.2: +39.4); all eight memories on one clock branch; command spares 90 um from the command unit"
   X2, "memory branches by macro kind, command cluster by 2.2's rule", GDS, +8.8, 0, +9.5, 0, 0, , "1,787 hold buffers; reviewed (rows XR1 to XR8)"
   X3, "X2's scripts in trunk's build, and its recovery", recovery, "+8.8 (flow)", 0, "+9.5 (flow)", 0, 0, , "DEF 7f856816 as X2's; RVT 77.2% after recovery"
   X3s, "sign-off of X3's closed layout", sign-off, +18.4, 0, +9.2, 0, pass, "10,286", "FAIL: record only (2.2's figures); 29 checks pass, frozen ports among them"
   X4, "a ring cluster at the notch's corner, the channel between the bank rows (XR1, XR2)", GDS, +14.7, 0, +8.8, 0, 0, , "grid clusters lined the arbiter's place; SLVT 10.5%; 2,054 hold buffers"
   X5, "grid points in the channel dropped", clock tree, , , , , , , "stopped: 2 memories lead the registers by more than 150 ps at SS (151.0 ps)"
   X6, "memory branches aimed at a 50 ps lead at FF", GDS, +10.1, 0, +9.4, 0, 0, , "leads 35 to 58 ps at SS; 2,192 hold buffers; SLVT 7.6%"
   X7, "grid points in the notch moved to its edge", GDS, +17.6, 0, +9.0, 0, 0, , "placed +36.9 ps; 2,026 hold buffers; leads 51 to 61 ps at SS"
   X8, "X7's scripts in trunk's build, and its recovery", recovery, "+15.0 (flow)", 0, "+8.1 (flow)", 0, 0, "10,254", "DEF 95c1d493 as X7's; RVT 78.5%, SLVT 5.6% after recovery"
   X8s, "sign-off of X8's closed layout", sign-off, +25.1, 0, +8.8, 0, pass, "10,254", "FAIL: record only; 29 checks pass; 64.20 mW; drop 1.13%"
   X8r, "sign-off of X8's recovery", sign-off, +11.6, 0, +8.0, 0, pass, "10,254", "FAIL: record only; 29 checks pass; 63.64 mW"
   H10, "make handoff on X8, working checkout", views, , , , , , , "views within 2 ps of the block but rst_n's shift hold; against 2.3: 370 ports equal, size and every pin moved, every GDS layer differs; 351 s of sessions"
   F19, "make signoff --record from a clean checkout of ab7e264, beside the locked limits and testbench", sign-off and own checks, "+25.1, +11.6, +13.1", 0, "+8.8, +8.0, +7.7", 0, pass, "10,254; 10,285", "18_release_3_0.rst: SIGNOFF PASS for scone_kdt (29 checks), scone_kdt_recovery (29) and scone_kdt_metal_eco (29); own checks and the routed floorplan check PASS; 3.0 DEFs 95c1d493 and 66dd3ff3 equal the working checkout's, 2.2 digest d4ced05b, 2.3 DEF 0f984ded and netlist 48fd59eb; 98 min"
   CI9, "bash .ci/run with an empty home folder in a clean clone of 3d8077f", CI, , , , , , , "PASS in 710 s, the 12 broken copies of the ignored-write logic included"
   H11, "make handoff in F20's checkout", views, , , , , , , "views, read-back and Vt counts as H10; against 2.3: 370 ports equal, size and every pin listed, tables compared at common index points, every GDS layer differs; 262 s"
   F20, "make signoff --release from a clean checkout of 3d8077f, beside the locked limits and testbench (release 3.0)", sign-off and own checks, "+25.1, +11.6, +13.1", 0, "+8.8, +8.0, +7.7", 0, pass, "10,254; 10,285", "18_release_3_0.rst: SIGNOFF PASS with the release bars for scone_kdt, scone_kdt_recovery and scone_kdt_metal_eco (30 checks each), lock and record included; own checks and the routed floorplan check PASS; figures equal to F19's; 99 min; release 3.0"
   CI10, "bash .ci/run with an empty home folder in a clean clone of 3b55d57", CI, , , , , , , "PASS in 633 s"
   J7, "make release-3-0 from an empty folder: 3.0 rebuilt from its release commit 3d8077f", recovery, , , , , , , "19_release_4_0.rst: DEFs 95c1d493 (closed) and 66dd3ff3 (shipped) as released; 621 s"
   J8, "make release-2-3 from an empty folder: 2.3 rebuilt from its release commit fb3d425 with its own metal-only stage", metal-only ECO, , , , , , , "DEF 0f984ded as released; 584 s"
   S2, "synthesis of release 4.0, two 256x64 halves for each point bank", synthesis, "-5 (estimate)", , , , , "8,471", "51,946 cells, SLVT 9.4%"
   K9, "make bench-point-ram and bench-point-ram-broken", testbench, , , , , , , "19_release_4_0.rst: 7 of 7 runs pass; all 10 broken copies of the wrapper fail; 65 s"
   K10, "make bench, make bench-broken and signoff --only lock,design,bench,coverage,mutants on trunk", sign-off, , , , , , , "bench 15 of 15; 12 broken copies fail; lock 3, design 14, bench 16 items pass; lines 99.1%, branches 97.9%; mutants 29/30, control 18/20"
   K11, "make equiv-point-ram: 3.0's wrapper against 4.0's, the kit's and the testbench's memory models", equivalence, , , , , , , "EQUIVALENT in 50 and 59 s after the memory size limit was raised (first try stopped at 4,096 bits); three broken copies NOT-EQUIVALENT"
   K12, "make equiv-modules against 3d8077f, the wrapper a black box in both", equivalence, , , , , , , "25 modules EQUIVALENT in 68 s; make equiv-modules-bad rejects a core with bank 1 on bank 0's enable"
   Q2, "first 4.0 layout: halves stacked, high half mirrored", detailed route, , , , , , , "19_release_4_0.rst: placed +23.3 ps; stopped: DRT-0073, 556 pins of the mirrored halves on no M4 track"
   Q3, "mirrored halves moved to an origin where their pins meet the tracks", GDS, +14.1, 0, +8.0, 0, 0, , "placed +22.2 ps; reviewed (rows MR1 to MR7)"
   Q3s, "sign-off of Q3's closed layout", sign-off, +20.0, 0, +8.0, 0, pass, "10,254", "FAIL: frozen (3.0's memory not named), power and ir (locked fakeram_256x128 entry), record; stand-in 80.85 mW, drop 7.92 mV"
   Q3r, "sign-off of Q3's recovery", sign-off, , , , , pass, , "FAIL: electrical (76 scan-enable pins over 320 ps slew at SS), power, ir, record; stand-in 13.475 mW cells, 69.3 uW leakage"
   Q4, "one BUFx16f memory clock driver for each bank", recovery, "+12.7 (flow)", 0, "+8.4 (flow)", 0, 0, , "sign-off closed +18.6 ps, power and ir open; recovered 13.419 mW cells, 60.6 uW, drop 10.65 mV; electrical failed on 50 scan-enable pins"
   Q5, "one BUFx8 memory clock driver for each bank", recovery, "+9.9 (flow)", 0, "+8.1 (flow)", 0, 0, , "recovered 13.337 mW cells, 60.6 uW, drop 9.86 mV"
   Q6, "one BUFx8 memory clock driver for each memory", recovery, "+9.1 (flow)", 0, "+8.2 (flow)", 0, 0, , "recovered 13.346 mW cells, 57.6 uW, drop 7.92 mV; chosen"
   Q7, "Q6's scripts in trunk's build; recovery keeps the test ports' trees", recovery, "+9.1 (flow)", 0, "+8.2 (flow)", 0, 0, "10,266", "DEF 2f999aae as Q6's; recovery 401 s, 0 limit violations with the test ports free; electrical PASS; own checks PASS"
   H12, "make handoff on Q7, working checkout", views, , , , , , , "view checks PASS; against 3.0: size, 370 ports and every pin's shape equal, obstructions and tables listed"
   CI11, "bash .ci/run with an empty home folder in a clean clone of f71aa5a", CI, , , , , , , "PASS in 915 s, with three sign-off runs beside it"
   F21, "make signoff --record from a clean checkout of c589429, beside the locked limits and testbench", sign-off and own checks, "+13.0, +12.8", 0, "+8.1, +7.3", 0, pass, "10,266", "19_release_4_0.rst: SIGNOFF OPEN for scone_kdt and scone_kdt_recovery, 27 checks pass each, power and ir open (pending list); power stand-ins 80.65 and 80.18 mW, drop 7.92 mV (1.13%); own checks and the routed floorplan check PASS; DEFs 2f999aae and 003619a6 equal the working checkout's; 3.0 rebuilt with digest 66dd3ff3; 81 min"
   F22, "make signoff --release from a clean checkout of 747d9b1, beside the locked limits and testbench (release 4.0)", sign-off and own checks, "+13.0, +12.8", 0, "+8.1, +7.3", 0, pass, "10,266", "19_release_4_0.rst: SIGNOFF FAIL for scone_kdt and scone_kdt_recovery under the release bars, 28 checks pass each (lock and record included), power and ir fail as open items; power stand-ins, own checks and the routed floorplan check PASS; figures equal to F21's; 84 min"
   H13, "make handoff in F22's checkout", views, , , , , , , "views as H12; against 3.0: size, 370 ports and every pin's shape equal, obstructions and tables listed, GDS equal only on the M4 and M5 pins and the V7 to M9 mesh; 200 s"
   CI12, "bash .ci/run with an empty home folder in a clean clone of 700fad8", CI, , , , , , , "PASS in 659 s, the point bank wrapper's testbench and its 10 broken copies included"
   P5, "layouts rebuilt in the working checkout on a new machine; sign-off groups power and ir on the closed layout with limits giving only 4.0's memories", "power, ir", , , , , , "10,266", "20_release_4_0_signoff.rst: DEFs 2f999aae and 003619a6 as F21's; power and ir pass every item, 80.654 mW, 7.921 mV; fail only on the pending rows, then removed"
   F23, "make signoff --record from a clean checkout of 8acbaba, beside the locked limits and testbench", sign-off and own checks, "+13.0, +12.8", 0, "+8.1, +7.3", 0, pass, "10,266", "20_release_4_0_signoff.rst: SIGNOFF PASS for scone_kdt and scone_kdt_recovery, 29 checks each; 80.654 and 80.178 mW, drop 7.92 mV (1.13%); own checks and the routed floorplan check PASS; DEFs 2f999aae and 003619a6; 86 min"
   CI13, "bash .ci/run with an empty home folder in a clean clone of 9aa6f58", CI, , , , , , , "PASS in 951 s, beside F24 and J9"
   J9, "sign-off groups bench, placement, routing, power, ir, slack, parasitics and clocks on 3.0's rebuilt shipped layout, in its release checkout", sign-off (partial), "+11.6", 0, "+8.0", , , "10,254", "SIGNOFF PARTIAL, 8 groups pass; 63.636 mW as F20; 3.0's column of release_figures_4_0.rst"
   F24, "make signoff --release from a clean checkout of 9aa6f58, beside the locked limits and testbench (release 4.0)", sign-off and own checks, "+13.0, +12.8", 0, "+8.1, +7.3", 0, pass, "10,266", "20_release_4_0_signoff.rst: SIGNOFF PASS for scone_kdt and scone_kdt_recovery under the release bars, 30 checks each (lock and record included); own checks and the routed floorplan check PASS; figures and DEFs equal to F23's; 94 min"
   H14, "make handoff in F24's checkout", views, , , , , , , "view checks PASS; views within 0.8 ps of the block but rst_n's shift hold; against 3.0 as H13; 342 s"
   CI14, "bash .ci/run with an empty home folder in a clean clone of 0dcfdc5", CI, , , , , , , "PASS in 917 s"
