run,rtl,netlist_cells,registers,stage,wns_ns,tns_ns,hold_ns,overflow,drc,utilization_pct,cell_area_mm2,record
S1,before 8f169d3,182045,25785,synthesis,,,,,,,2.680,synth_first.rst
S2,8f169d3 LANES=2,66821,9536,synthesis,,,,,,,,lanes.rst
S3,8f169d3 LANES=3,92979,13353,synthesis,,,,,,,,lanes.rst
P1,before 8f169d3,181096,25805,placement,-3.066,-3317.300,-0.677,,,59,3.255,place_repair.rst
P2,before 8f169d3,180049,25845,placement,-0.563,-23.127,-0.676,,,59,3.278,place_repair.rst
P3,before 8f169d3,123979,17170,placement,-0.551,-4.560,-0.685,,,47,2.170,place_repair.rst
P4,8f169d3,122762,17170,placement,-0.549,-1.764,-0.676,,,46,2.132,place_repair.rst
P5,8f169d3,122762,17170,placement,0.000,0.000,-0.676,,,46,2.134,place_repair.rst
P6,8f169d3,122762,17170,placement,0.000,0.000,-0.685,,,46,2.134,place_repair.rst
C5,8f169d3,122762,17170,clock tree,-1.540,-1.540,0.081,,,48,2.26,clock_tree.rst
R1,8f169d3,122762,17170,detailed route,0.520,0.000,-0.008,579,0,48,2.25,clock_tree.rst
R2,8f169d3,122762,17170,detailed route,-0.153,-1.802,-0.267,1209,0,48,2.26,clock_tree.rst
R3,8f169d3,122762,17170,detailed route,,,-0.065,,0,48,2.26,clock_tree.rst
R4,8f169d3,122762,17170,detailed route,,,-0.143,598,0,48,2.26,clock_tree.rst
R5,8f169d3,122762,17170,detailed route,0.395,0.000,0.038,650,0,48,2.26,clock_tree.rst
F1,8f169d3 (flow 83dc52f),122762,17170,sign-off,0.395,0.000,0.038,,0,48,2.26,signoff_f1.rst
F2,8f169d3 (flow 83dc52f),122762,17170,sign-off,0.395,0.000,0.038,,0,48,2.26,signoff_f1.rst
P7,8f169d3,122762,17170,detailed route,-0.378,-0.756,0.080,3031,0,62.1,2.14,floorplan_rows.rst
P8,8f169d3,122762,17170,global route,0.438,0.000,0.104,744,,62.1,2.14,floorplan_rows.rst
P9,8f169d3,122762,17170,detailed route,0.318,0.000,0.081,971,0,62.1,2.14,floorplan_rows.rst
G10,8f169d3,122762,17170,global route,0.506,0.000,0.100,85,,62.1,2.14,floorplan_rows.rst
P10,8f169d3,122762,17170,clock tree,,,,,,62.1,2.14,floorplan_rows.rst
P11,8f169d3,122762,17170,detailed route,0.282,0.000,0.105,212,0,62.1,2.14,floorplan_rows.rst
P12,8f169d3,122762,17170,detailed route,0.157,0.000,0.097,239,0,62.1,2.14,floorplan_rows.rst
P13,8f169d3,122762,17170,closure after routing,0.115,0.000,0.055,239,0,62.1,2.14,closure_eco.rst
F3,8f169d3,122747,17170,sign-off,0.212,0.000,0.040,239,0,62.1,2.27,signoff_release_1_0.rst
F4,8f169d3,122747,17170,release sign-off,0.212,0.000,0.040,239,0,62.1,2.27,signoff_release_1_0.rst
F5,871a4e1,123396,17171,sign-off,0.109,0.000,0.000,555,0,62.2,2.28,signoff_release_1_1.rst
F6,871a4e1 (flow 343049f),123396,17171,sign-off,0.110,0.000,0.107,555,0,62.2,2.28,signoff_release_1_1.rst
F7,871a4e1 (flow 343049f),123396,17171,release sign-off,0.110,0.000,0.107,555,0,62.2,2.28,signoff_release_1_1.rst
K1,871a4e1 (flow ff187bb draft),123396,17171,clock tree,0.071,0.000,0.078,,,62.2,,clock_tree_1_2.rst
K2,871a4e1 (flow ff187bb),123396,17171,clock tree,-0.472,-4.589,0.070,,,62.2,,clock_tree_1_2.rst
K3,648209b (flow draft),114875,17177,clock tree,0.370,0.000,0.093,,,,,clock_tree_1_2.rst
K4,648209b (flow 8a56311),114875,17177,clock tree,0.515,0.000,0.091,,,,,clock_tree_1_2.rst
K5,648209b (flow e207e0d),114875,17177,closure,0.031,0.000,0.104,,0,62.4,,clock_tree_1_2.rst
F8a,648209b (flow e207e0d),114875,17177,clock report,0.109,0.000,0.083,,,62.4,,signoff_release_1_2.rst
F8,648209b (flow d2fc0a0),114875,17177,sign-off,0.159,0.000,0.104,207,0,61.4,2.20,signoff_release_1_2.rst
F9a,648209b (flow e519ad5),114875,17177,sign-off slack,0.048,0.000,0.096,,0,61.4,,signoff_release_1_2.rst
F9,648209b (flow 303be92),114860,17177,sign-off,0.160,0.000,0.096,,0,61.4,2.19,signoff_release_1_2.rst
F10,648209b (flow b3fb341),114860,17177,sign-off,0.127,0.000,0.105,,0,61.4,2.20,signoff_release_1_2.rst
F11,648209b (flow bb0da20),114860,17177,sign-off,0.127,0.000,0.105,,0,61.4,2.20,signoff_release_1_2.rst
F12,648209b (flow bb0da20),114860,17177,release sign-off,0.127,0.000,0.105,,0,61.4,2.20,signoff_release_1_2.rst
M1,648209b + eco/rtl.patch (first mapping),,,ECO frozen check,,,,,,,,eco1.rst
M2,648209b + eco/rtl.patch,,,ECO extraction,,,,,,,,eco1.rst
M3,648209b + eco/rtl.patch,,,ECO frozen check,,,,,,,,eco1.rst
M4,648209b + eco/rtl.patch (flow 4fa579a),114770,17178,ECO sign-off,0.127,0.000,0.105,,0,61.4,2.20,eco1.rst
F13,648209b + eco/rtl.patch (flow a05804f),114770,17178,sign-off of both levels,0.127,0.000,0.105,,0,61.4,2.20,eco1.rst
F14,648209b + eco/rtl.patch (flow a05804f),114770,17178,release sign-off of ECO 1,0.127,0.000,0.105,,0,61.4,2.20,eco1.rst
D0,648209b + eco/rtl.patch + dual/rtl.patch (LANES=2),61232,9510,synthesis of hakea_ier_dual,,,,,,,,dual.rst
D1,as D0,61232,9510,macro trial of hakea_ier_dual at 2330 x 1665 um,0.152,0.000,0.071,,0,61.0,,dual.rst
D2,as D0,61223,9510,first full sign-off run of hakea_ier_dual at 2310 x 1650 um,0.164,0.000,0.114,129,0,62.1,1.19,dual.rst
D3,as D0 (commit cb6473f),61223,9510,recorded sign-off run of hakea_ier_dual from a clean clone,0.164,0.000,0.114,129,0,62.1,1.19,dual.rst
D4,as D0,61223,9510,global route of D3's floorplan built again,,,,129,,,,dual_closure.rst
D5,as D0,61223,9510,"global route, gaps of 40 and 60 um (dropped)",,,,460,,,,dual_closure.rst
D6,as D0,61223,9510,"global route, region for the survey and quality registers (dropped)",,,,921,,,,dual_closure.rst
D7,as D0,61223,9510,"global route, shared macros at the bottom of the band facing north",0.506,0.000,0.096,8,,,,dual_closure.rst
D8,as D0,61223,9510,"global route, D7 with placement density 0.62 (dropped)",0.414,0.000,0.097,8,,,,dual_closure.rst
D9,as D0,61223,9510,"global route, D7 with gaps of 30 and 40 um",0.183,0.000,0.110,6,,,,dual_closure.rst
D10,as D0,61223,9510,"global route, D9 with the placer aiming at 90% of capacity (dropped)",0.233,0.000,0.093,8,,,,dual_closure.rst
D11,as D0,61223,9510,"global route, D9 with two-column rail vias",0.192,0.000,0.110,0,,,,dual_closure.rst
D12,as D0,61223,9510,closure and sign-off run of hakea_ier_dual,0.236,0.000,0.091,0,0,62.2,1.19,dual_closure.rst
F15,as D0 and release 1.3 (commit c18e1a0),61223,9510,"make signoff of all three levels from a fresh clone, recorded (hakea_ier_dual row)",0.236,0.000,0.091,0,0,62.2,1.19,dual_closure.rst
F16,as F15,61223,9510,release sign-off of hakea_ier_dual,0.236,0.000,0.091,0,0,62.2,1.19,dual_closure.rst
F17,as D0 and release 1.4 (flow 6d0a480),61223,9510,"full DRC deck, extra rules included, on hakea_ier_dual's GDS",,,,,0,,,release_1_5.rst
F18,648209b + eco/rtl.patch (flow 6d0a480),114770,17178,"full DRC deck, extra rules included, on hakea_ier_eco1's GDS",,,,,0,,,release_1_5.rst
B1,648209b + eco/rtl.patch (bench 6d0a480),,,"bench and mutants of hakea_ier_eco1, former bench patch",,,,,,,,release_1_5.rst
B2,648209b + eco/rtl.patch (bench 7c20e96),,,"bench, coverage and mutants of hakea_ier_eco1, new bench patch",,,,,,,,release_1_5.rst
B3,as D0 (bench 7c20e96),,,"bench and mutants of hakea_ier_dual, rebased bench patch",,,,,,,,release_1_5.rst
F19,648209b (commit 7c20e96),114860,17177,"make signoff of all three levels from a fresh clone, recorded (hakea_ier row)",0.127,0.000,0.105,,0,61.4,2.20,release_1_5.rst
F20,as D0 (commit 7c20e96),61223,9510,release sign-off of hakea_ier_dual,0.236,0.000,0.091,0,0,62.2,1.19,release_1_5.rst
H1,648209b + eco/rtl.patch + eco/eco2_rtl.patch,,,"ECO 2 route trial, every hold point gated behind its repeater",-0.928,,0.119,,0,,,eco2.rst
H2,as H1,,,"ECO 2 route trial, gates in front of free repeaters",-0.504,,0.119,,0,,,eco2.rst
H3,as H1,,,"ECO 2 route trial, take copies, bit 11 muxed at D, held area 100 um",-1.147,,0.119,,0,,,eco2.rst
H4,as H1,,,"ECO 2 route trial, one gated OR copy through its start input",-0.290,,0.119,,0,,,eco2.rst
H5,as H1,114949,17180,"ECO 2 route, gated OR copy through its rise input (released)",0.059,0.000,0.119,,0,,,eco2.rst
H6,as H1 (bench 07a8859),114949,17180,sign-off of hakea_ier_eco2 before the release run,0.127,0.000,0.105,,0,61.4,2.20,eco2.rst
D13,as D0 + ECO 2 in dual/rtl.patch,61517,9512,flow of hakea_ier_dual from synthesis,0.231,0.000,0.073,,0,,,eco2.rst
D14,as D13,61517,9512,sign-off of hakea_ier_dual before the release run,0.327,0.000,0.056,,0,62.2,1.19,eco2.rst
F21,648209b + eco/rtl.patch + eco/eco2_rtl.patch (commit 3696291),114949,17180,"make signoff of all four levels from a fresh clone, recorded (hakea_ier_eco2 row)",0.127,0.000,0.105,,0,61.4,2.20,release_1_6.rst
F22,as D13 (commit 3696291),61517,9512,release sign-off of hakea_ier_dual,0.327,0.000,0.056,,0,62.2,1.19,release_1_6.rst
