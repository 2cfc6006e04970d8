run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth-1,2026-12-23,04a0f22+,synthesis,-1.673,-249.372,,,,549640
synth-2,2026-12-23,04a0f22+,synthesis,-1.352,-12.470,,,,549742
synth-3,2026-12-23,04a0f22+,synthesis,-0.895,-6.539,,,,515429
synth-4,2026-12-23,04a0f22+,synthesis,-1.822,-29.766,,,,550379
synth-5,2026-12-23,04a0f22+,synthesis,-0.928,-24.175,,,,585906
synth-6,2026-12-23,06b166b+,synthesis,-0.750,-3.212,,,,514689
