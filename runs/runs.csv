run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,note
p1,2026-12-21,e1956bd,place (repair_design only),-9.27,-12441,-0.51 (fast; ideal clocks),,,1269401,49.7,synthesis mapped with map -B 0.9; 79911 cells
p2,2026-12-21,e1956bd,place (repair_design),-8.20,,,,,,50.1,delay-driven ABC (53522 cells); repair buffers legalized out of the fit fence
p3,2026-12-21,e1956bd,place (repair_design and repair_timing),-1.665,-188.2,,,,1041594,,buffer chains from repair_timing on the sequencer path
