run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth-1,2026-12-23,04a0f22+,synthesis,-1.673,-249.372,,,,549640
synth-2,2026-12-23,04a0f22+,synthesis,-1.352,-12.470,,,,549742
synth-3,2026-12-23,04a0f22+,synthesis,-0.895,-6.539,,,,515429
synth-4,2026-12-23,04a0f22+,synthesis,-1.822,-29.766,,,,550379
synth-5,2026-12-23,04a0f22+,synthesis,-0.928,-24.175,,,,585906
synth-6,2026-12-23,06b166b+,synthesis,-0.750,-3.212,,,,514689
closure-1,2026-12-23,d949def+,final,1.146,0.000,0.008,0,0,670305
closure-2,2026-12-23,d949def+,final,1.120,0.000,0.065,0,0,674404
closure-3,2026-12-23,673d556+,final,1.004,0.000,0.066,0,0,672662
closure-4,2026-12-23,408fc17+,final,1.074,0.000,0.069,0,0,672778
layout-1,2026-12-23,d90a905,final,0.590,0.000,0.030,0,0,667159
signoff-full1,2026-12-23,1f7bde2,sign-off,0.319,0.000,-0.048,0,0,667159
signoff-full3,2026-12-23,bc6f587,sign-off,1.082,0.000,0.077,0,0,672792
signoff-ref1 (slack only),2026-12-23,7a58630,sign-off,1.048,0.000,0.001,0,,
signoff-full5,2026-12-23,65bbf26,sign-off,1.188,0.000,0.076,0,0,676002
eco1 (slack only),2026-12-23,72f1461+,sign-off,1.188,0.000,0.118,0,,
ecoA margin 0.09 (slack only),2026-12-23,72f1461+,sign-off,1.188,0.000,0.125,0,,
ecoB (slack only),2026-12-23,72f1461+,sign-off,1.140,0.000,0.075,0,,681496
ecoC margin 0.10 (slack only),2026-12-23,72f1461+,sign-off,1.094,0.000,0.058,0,,
ecoA margin 0.12 (slack only),2026-12-23,72f1461+,sign-off,1.188,0.000,0.150,0,,679293
ecoC margin 0.12 (slack only),2026-12-23,72f1461+,sign-off,1.093,0.000,0.149,0,,689830
signoff-ecoC,2026-12-23,72f1461+,sign-off,1.093,0.000,0.149,0,0,689830
release-1.0,2026-12-23,114b589,sign-off,1.093,0.000,0.149,0,0,689829
dens0 release 1.0 layout (drc with density only),2026-12-23,9e87cf8+,sign-off,,,,,15,689829
t5 area trial (slack electrical clocks),2026-12-23,9e87cf8+,sign-off,1.195,0.000,0.068,0,,
t13 area trial (slack electrical clocks power),2026-12-23,9e87cf8+,sign-off,1.141,0.000,0.059,0,,
l1 working layout,2026-12-23,9e87cf8+,sign-off,1.162,0.000,0.058,0,15,656140
fillwork r1 release 1.0 layout filled (drc lvs),2026-12-23,9e87cf8+,sign-off,,,,,1,
l2 working layout filled,2026-12-23,2fb6d9a,sign-off,1.162,0.000,0.058,0,1,656140
release-1.1,2026-12-23,2fb6d9a,sign-off,1.162,0.000,0.058,0,1,656140
mut-before mutants only (release 1.1 sources),2026-12-23,7eccff3,sign-off,,,,,,
rehearsal psm-fill (all checks and density),2026-12-23,6524961,sign-off,1.162,0.000,0.058,0,1,656140
rehearsal psm --release,2026-12-23,6524961,sign-off,1.162,0.000,0.058,0,0,656140
r10-ir release 1.0 rebuilt (power ir),2026-12-23,114b589,sign-off,,,,,,
release-1.1.1 psm-fill,2026-12-24,4f21793,sign-off,1.162,0.000,0.058,0,1,656140
release-1.1.1 psm --release,2026-12-24,4f21793,sign-off,1.162,0.000,0.058,0,0,656140
int1 register-file lines without the grouped bus (power ir),2026-12-24,185f092+,sign-off,,,,,,
int2 grouped write bus (power ir),2026-12-24,3aa158e,sign-off,,,,,,
int3 twiddle table and write data (power ir),2026-12-24,f947d38,sign-off,,,,,,
trial1 rotators without half-product register (power),2026-12-24,33dd2fe,sign-off,,,,,,
int4 new clock gates and SRAM selects (power ir),2026-12-24,1a7e561,sign-off,,,,,,
int-full psm-fill on the 1a7e561 layout,2026-12-24,1a7e561,sign-off,1.133,0.000,0.061,0,1,622847
psm-record psm --record,2026-12-24,a6407f3,sign-off,1.133,0.000,0.061,0,0,622847
release-1.2 psm-fill,2026-12-24,97873b4,sign-off,1.133,0.000,0.061,0,1,622847
release-1.2 psm --release,2026-12-24,97873b4,sign-off,1.133,0.000,0.061,0,0,622847
spares-1.3 psm-fill,2026-12-24,b85d02a,sign-off,1.056,0.000,0.052,0,1,631418
eco-trigger-1.3 psm-eco-fill,2026-12-24,b85d02a,sign-off,1.056,0.000,0.052,0,1,631418
layout-maxwire-200,2026-12-24,26ac767+,final,0.92,0.000,0.05,0,0,
layout-grt-0.5-0.35,2026-12-24,26ac767+,final,1.15,0.000,0.06,0,0,
layout-grt-0.4-0.25,2026-12-24,26ac767+,final,1.15,0.000,0.06,0,0,
layout-eco-hold-0.08,2026-12-24,8c1306c+,final,1.15,0.000,0.08,0,0,
record-1.3 psm --record --only,2026-12-24,797ed47,sign-off,1.150,0.000,0.055,0,,632915
release-1.3 psm-fill,2026-12-24,797ed47,sign-off,1.150,0.000,0.055,0,1,632915
release-1.3 psm --release,2026-12-24,797ed47,sign-off,1.150,0.000,0.055,0,0,632915
release-1.3 psm-eco-fill,2026-12-24,797ed47,sign-off,1.150,0.000,0.055,0,1,632915
release-1.3 psm-eco --release,2026-12-24,797ed47,sign-off,1.150,0.000,0.055,0,0,632915
grade-sta-1.3 at 8.138 ns,2026-12-24,797ed47,sign-off,-0.430,-63.250,,,,
grade-1,2026-12-24,8dc15c1,eco,-0.330,,,,,
grade-2 psm-122mhz,2026-12-24,fd9c840+,sign-off,0.154,0.000,0.078,,,
grade-3 psm-122mhz,2026-12-24,33f831f+,sign-off,0.198,0.000,0.078,,,
grade-3r psm-122mhz --only slack,2026-12-24,33f831f+,sign-off,0.198,0.000,0.078,,,
grade-4 psm-122mhz --only slack,2026-12-24,33f831f+,sign-off,0.200,0.000,0.080,,,
sm-a,2026-12-24,9ea3f7f+,groute,0.14,0.000,,,,
sm-c,2026-12-24,9ea3f7f+,groute,0.13,0.000,,,,
sm-b1,2026-12-24,9ea3f7f+,groute,0.31,0.000,,,,
sm-b2,2026-12-24,9ea3f7f+,groute,0.41,0.000,,,,
sm-b3,2026-12-24,9ea3f7f+,groute,0.42,0.000,,,,
sm-b4,2026-12-24,9ea3f7f+,groute,0.38,0.000,,,,
sm-b5,2026-12-24,9ea3f7f+,groute,0.42,0.000,,,,
sm-b5 psm-122mhz --only slack,2026-12-24,9ea3f7f+,sign-off,0.411,0.000,0.072,,,
record-2.0 psm --record --only,2026-12-24,73f297c,sign-off,1.990,0.000,0.072,0,,630740
record-2.0 psm-122mhz --record,2026-12-25,73f297c,sign-off,0.411,0.000,0.072,0,0,630740
record-2.0 psm-fill --record,2026-12-25,73f297c,sign-off,1.990,0.000,0.072,0,1,630740
base-1 psm-122mhz --only slack,2026-12-25,24f31e1+,sign-off,0.452,0.000,0.076,,,
base-2 psm-122mhz --only slack,2026-12-25,6b4dc20+,sign-off,0.410,0.000,0.078,,,
base-4 tree stage,2026-12-25,bc4a45b+,cts,0.23,0.00,0.00,,,
base-5 psm-122mhz --only slack,2026-12-25,7f58483,sign-off,0.401,0.000,0.078,,,
compact-1 global route,2026-12-25,7f58483+,groute,0.52,0.00,-0.03,0,,
compact-1 psm-compact --only slack,2026-12-25,7f58483+,sign-off,0.495,0.000,0.079,,0,
record-2.1 psm --record --only,2026-12-25,59ff978,sign-off,2.017,0.000,0.077,0,,629700
record-2.1 psm-122mhz --record --only,2026-12-25,59ff978,sign-off,0.437,0.000,0.077,0,,629700
record-2.1 psm-compact --record --only,2026-12-25,59ff978,sign-off,0.495,0.000,0.077,0,,629790
record-2.1 psm-fill --record --only,2026-12-25,59ff978,sign-off,2.017,0.000,0.077,0,,629700
record-2.1 psm-compact-fill --record --only,2026-12-25,59ff978,sign-off,0.495,0.000,0.077,0,,629790
release-2.1 psm --release,2026-12-25,183e11c,sign-off,2.017,0.000,0.077,0,0,629700
release-2.1 psm-122mhz --release,2026-12-25,183e11c,sign-off,0.437,0.000,0.077,0,0,629700
release-2.1 psm-fill,2026-12-25,183e11c,sign-off,2.017,0.000,0.077,0,1,629700
release-2.1 psm-compact --release,2026-12-25,183e11c,sign-off,0.495,0.000,0.077,0,0,629795
release-2.1 psm-compact-fill,2026-12-25,183e11c,sign-off,0.495,0.000,0.077,0,1,629795
rc-1 tree stage,2026-12-25,18bdfa8+,cts,,,,,,
rc-2 tree stage,2026-12-25,18bdfa8+,cts,,,,,,
rc-3 placement,2026-12-25,18bdfa8+,repair,0.69,0.00,,,,
rc-3 tree stage,2026-12-25,18bdfa8+,cts,0.43,0.00,,,,
rc-3 global route,2026-12-25,18bdfa8+,groute,0.53,0.00,,0,,
rc-3 compact placement,2026-12-25,18bdfa8+,repair,0.70,0.00,,,,
rc-3 compact tree stage,2026-12-25,18bdfa8+,cts,0.56,0.00,,,,
rc-4 compact tree stage,2026-12-25,18bdfa8+,cts,,,,,,
rc-5 placement,2026-12-25,9251616,repair,0.69,0.00,,,,
rc-5 tree stage,2026-12-25,9251616,cts,0.47,0.00,,,,
rc-5 global route,2026-12-25,9251616,groute,0.55,0.00,,0,,
rc-5 compact placement,2026-12-25,9251616,repair,0.70,0.00,,,,
rc-5 compact tree stage,2026-12-25,9251616,cts,0.49,0.00,,,,
rc-5 compact global route,2026-12-25,9251616,groute,0.47,0.00,,0,,
rc-5 psm-122mhz --only slack,2026-12-25,9251616,sign-off,0.453,0.000,0.079,,,
rc-5 psm-compact --only slack,2026-12-25,9251616,sign-off,0.399,0.000,0.077,,,
record-2.2 psm --record --only,2026-12-25,9d19c6d,sign-off,2.032,0.000,0.079,0,,631168
record-2.2 psm-122mhz --record --only,2026-12-25,9d19c6d,sign-off,0.453,0.000,0.079,0,,631168
record-2.2 psm-compact --record --only,2026-12-25,9d19c6d,sign-off,0.399,0.000,0.077,0,,627775
record-2.2 psm-fill --record --only,2026-12-25,9d19c6d,sign-off,2.032,0.000,0.079,0,,631168
record-2.2 psm-compact-fill --record --only,2026-12-25,9d19c6d,sign-off,0.399,0.000,0.077,0,,627775
release-2.2 psm --release,2026-12-25,ec82924,sign-off,2.032,0.000,0.079,0,0,631168
release-2.2 psm-122mhz --release,2026-12-25,ec82924,sign-off,0.453,0.000,0.079,0,0,631168
release-2.2 psm-fill,2026-12-25,ec82924,sign-off,2.032,0.000,0.079,0,1,631168
release-2.2 psm-compact --release,2026-12-25,ec82924,sign-off,0.399,0.000,0.077,0,0,627775
release-2.2 psm-compact-fill,2026-12-25,ec82924,sign-off,0.399,0.000,0.077,0,1,627775
rf-1 tree stage,2026-12-25,0798b5b,cts,,,,,,
rf-1 compact placement,2026-12-25,0798b5b,repair,0.57,0.00,,,,
rf-1 compact tree stage,2026-12-25,0798b5b,cts,0.43,0.00,,,,
rf-1 compact global route,2026-12-25,0798b5b,groute,0.40,0.00,,0,,
rf-2 placement,2026-12-25,0798b5b+,repair,0.69,0.00,,,,
rf-2 tree stage,2026-12-25,0798b5b+,cts,0.29,0.00,,,,
rf-2 global route,2026-12-25,0798b5b+,groute,0.34,0.00,,0,,
rf-3 placement,2026-12-25,63ba127+,repair,0.70,0.00,,,,
rf-3 tree stage,2026-12-25,63ba127+,cts,0.21,0.00,,,,
rf-3 global route,2026-12-25,63ba127+,groute,0.34,0.00,,0,,
rf-3 compact tree stage,2026-12-25,63ba127+,cts,,,,,,
rf-4 placement,2026-12-25,63ba127+,repair,0.63,0.00,,,,
rf-4 tree stage,2026-12-25,63ba127+,cts,0.08,0.00,,,,
rf-4 global route,2026-12-25,63ba127+,groute,0.22,0.00,,0,,
rf-5 placement,2026-12-25,b5f439a,repair,0.70,0.00,,,,
rf-5 tree stage,2026-12-25,b5f439a,cts,0.32,0.00,,,,
rf-5 global route,2026-12-25,b5f439a,groute,0.41,0.00,,0,,
rf-5 compact placement,2026-12-25,b5f439a,repair,0.70,0.00,,,,
rf-5 compact tree stage,2026-12-25,b5f439a,cts,0.38,0.00,,,,
rf-5 compact global route,2026-12-25,b5f439a,groute,0.40,0.00,,0,,
rf-5 psm-122mhz --record,2026-12-25,b5f439a,sign-off,0.370,0.000,0.079,,,
rf-5 psm-compact --record,2026-12-25,b5f439a,sign-off,0.347,0.000,0.079,,,
rf-6 tree stage,2026-12-25,9fa8086,cts,0.40,0.00,,,,
rf-6 global route,2026-12-25,9fa8086,groute,0.46,0.00,,0,,
rf-6 post-route,2026-12-25,9fa8086,eco,0.31,0.00,,,,
rf-6 compact tree stage,2026-12-25,9fa8086,cts,0.44,0.00,,,,
rf-6 compact global route,2026-12-25,9fa8086,groute,0.50,0.00,,0,,
rf-6 compact post-route,2026-12-25,9fa8086,eco,0.10,0.00,,,,
rf-6 psm-122mhz --record,2026-12-25,9fa8086,sign-off,0.426,0.000,0.077,,,
rf-6 psm-compact --record,2026-12-25,9fa8086,sign-off,0.087,0.000,0.079,,,
rf-7 compact post-route,2026-12-25,4a485d2,eco,0.40,0.00,,,,
rf-7 psm-compact --record,2026-12-25,4a485d2,sign-off,0.475,0.000,0.079,,,
rf-8 global route,2026-12-25,65f1a02+,groute,,,,,,
rf-8 compact post-route,2026-12-25,65f1a02+,eco,,,,,,
rf-9 placement,2026-12-25,65f1a02+,repair,0.70,0.00,,,,
rf-9 tree stage,2026-12-25,65f1a02+,cts,0.41,0.00,,,,
rf-9 global route,2026-12-25,65f1a02+,groute,0.45,0.00,,0,,
rf-9 post-route,2026-12-25,65f1a02+,eco,0.39,0.00,,,,
rf-10 placement,2026-12-25,65f1a02+,repair,0.70,0.00,,,,
rf-10 tree stage,2026-12-25,65f1a02+,cts,0.35,0.00,,,,
rf-10 global route,2026-12-25,65f1a02+,groute,0.40,0.00,,0,,
rf-10 post-route,2026-12-25,65f1a02+,eco,0.35,0.00,,,,
rf-10 compact placement,2026-12-25,65f1a02+,repair,0.70,0.00,,,,
rf-10 compact tree stage,2026-12-25,65f1a02+,cts,0.44,0.00,,,,
rf-10 compact global route,2026-12-25,65f1a02+,groute,0.48,0.00,,0,,
rf-10 compact post-route,2026-12-25,65f1a02+,eco,0.20,0.00,,,,
rf-11 tree stage,2026-12-25,65f1a02+,cts,,,,,,
rf-11 compact tree stage,2026-12-25,65f1a02+,cts,,,,,,
rd-1 placement,2026-12-26,e20d809+,repair,0.70,0.00,,,,
rd-1 tree stage,2026-12-26,e20d809+,cts,,,,,,
rd-1 compact placement,2026-12-26,e20d809+,repair,0.70,0.00,,,,
rd-1 compact tree stage,2026-12-26,e20d809+,cts,0.53,0.00,,,,
rd-1 compact global route,2026-12-26,e20d809+,groute,0.53,0.00,,0,,
rd-1 compact post-route,2026-12-26,e20d809+,eco,0.23,0.00,,,,
rd-2 tree stage,2026-12-26,e20d809+,cts,0.38,0.00,,,,
rd-2 global route,2026-12-26,e20d809+,groute,0.38,0.00,,0,,
rd-2 post-route,2026-12-26,e20d809+,eco,0.41,0.00,,,,
rd-3 tree stage,2026-12-26,e20d809+,cts,0.48,0.00,,,,
rd-3 global route,2026-12-26,e20d809+,groute,0.54,0.00,,0,,
rd-3 post-route,2026-12-26,e20d809+,eco,0.51,0.00,,,,
rd-4 placement,2026-12-26,05e30d3,repair,0.70,0.00,,,,
rd-4 tree stage,2026-12-26,05e30d3,cts,0.48,0.00,,,,
rd-4 global route,2026-12-26,05e30d3,groute,0.53,0.00,,0,,
rd-4 post-route,2026-12-26,05e30d3,eco,0.52,0.00,,,0,
rd-4 compact placement,2026-12-26,05e30d3,repair,0.70,0.00,,,,
rd-4 compact tree stage,2026-12-26,05e30d3,cts,0.53,0.00,,,,
rd-4 compact global route,2026-12-26,05e30d3,groute,0.54,0.00,,0,,
rd-4 compact post-route,2026-12-26,05e30d3,eco,0.44,0.00,,,0,
rd-4 psm-122mhz --only slack,2026-12-26,05e30d3,sign-off,0.511,0.000,0.072,,,
rd-4 psm-compact --only slack,2026-12-26,05e30d3,sign-off,0.524,0.000,0.076,,,
record-2.4 psm --record --only,2026-12-26,991a42c,sign-off,2.091,0.000,0.072,0,,635691
record-2.4 psm-122mhz --record --only,2026-12-26,991a42c,sign-off,0.511,0.000,0.072,0,,635691
record-2.4 psm-compact --record --only,2026-12-26,991a42c,sign-off,0.524,0.000,0.076,0,,638805
record-2.4 psm-fill --record --only,2026-12-26,991a42c,sign-off,2.091,0.000,0.072,0,,635691
record-2.4 psm-compact-fill --record --only,2026-12-26,991a42c,sign-off,0.524,0.000,0.076,0,,638805
release-2.4 psm --release,2026-12-26,991a42c,sign-off,2.091,0.000,0.072,0,0,635691
release-2.4 psm-122mhz --release,2026-12-26,991a42c,sign-off,0.511,0.000,0.072,0,0,635691
release-2.4 psm-fill,2026-12-26,991a42c,sign-off,2.091,0.000,0.072,0,1,635691
release-2.4 psm-compact --release,2026-12-26,991a42c,sign-off,0.524,0.000,0.076,0,0,638805
release-2.4 psm-compact-fill,2026-12-26,991a42c,sign-off,0.524,0.000,0.076,0,1,638805
