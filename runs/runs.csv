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
