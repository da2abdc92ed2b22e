run,rtl,lanes,synthesis,stage,logic_cells,flip_flops,cell_area_um2,utilization_pct,wns_slow_ns,tns_slow_ns,wns_fast_ns,hold_ns,overflow,drc,record
lanes4-synth,76efbb7,4,stock,synthesis,59050,6004,785015,,,,,,,,trial_synthesis.rst
lanes2-synth,76efbb7,2,stock,synthesis,44825,5415,623411,,,,,,,,trial_synthesis.rst
lanes4-noabc-synth,76efbb7,4,-noabc,synthesis,62977,6014,823998,,,,,,,,trial_synthesis.rst
lanes2-noabc-synth,76efbb7,2,-noabc,synthesis,48362,5425,661643,,,,,,,,trial_synthesis.rst
base-abc-chains,76efbb7,4,stock,detailed placement,59050,6004,1057400,69,-1.755,-656.8,0.000,-0.019,,,first_placement.rst
base-abc,76efbb7,4,stock,detailed placement,59050,6004,1062200,69,-1.369,-332.3,0.000,-0.019,,,first_placement.rst
base-scan-free,76efbb7,4,-noabc,detailed placement,62977,6014,1045100,69,-0.146,-2.9,0.000,-0.002,,,first_placement.rst
base,76efbb7,4,-noabc,detailed placement,62977,6014,1045100,69,-0.723,-2.0,0.000,0.002,,,first_placement.rst
base-revision-sta,76efbb7,4,-noabc,detailed placement,62977,6014,1045100,69,-0.723,-7.5,0.000,0.002,,,revision_timing.rst
base-cts-chains,76efbb7,4,-noabc,clock tree,62977,6014,1134700,72,-2.811,-112.3,0.000,0.023,,,first_placement.rst
base-cts,76efbb7,4,-noabc,clock tree,62977,6014,1133200,72,-0.746,-64.8,0.000,0.023,,,first_placement.rst
m1,1cf06e0,4,-noabc,detailed placement,72858,6918,1154800,53,0.000,0.000,0.000,0.002,,,m1_placement.rst
m2,a901cbf,4,-noabc,global route (failed),72858,6918,1241074,56,0.000,0.0,0.000,0.008,986,,route_m2.rst
m3,a901cbf,4,-noabc,final (GDS; sign-off run),72858,6918,1244105,56,-2.406,-243.6,0.000,-0.306,323,0,route_m2.rst
m4,a901cbf,4,-noabc,final (GDS),72858,6918,1249233,51.8,-2.476,-190.8,0.000,-0.126,37,0,route_m4.rst
m4r,a901cbf,4,-noabc,route repair of m4 (GDS),72858,6918,1252716,51.9,-1.248,-37.3,0.000,0.000,,0,route_m4.rst
m5,a901cbf,4,-noabc,final (GDS; density 0.74),72858,6918,,,-2.865,,0.000,-0.087,0,0,route_m4.rst
m5r,a901cbf,4,-noabc,route repair of m5 (stopped in round 2),72858,6918,,,-0.541,,0.000,0.014,,,route_m4.rst
m6,fb3f282,4,-noabc,final (GDS),72968,6962,1243835,51.6,-1.467,,0.000,-0.229,0,0,route_m6.rst
m6r,fb3f282,4,-noabc,route repair of m6 (GDS; whole sign-off run),72968,6962,1251551,51.9,-0.442,-4.5,0.000,0.000,0,0,route_m6.rst
m6rr,fb3f282,4,-noabc,second route repair (GDS; whole sign-off run),72968,6962,1252515,51.9,-0.237,-0.74,0.000,0.000,0,0,route_m6.rst
e1,fb3f282,4,-noabc,I/O ECO of m6rr (GDS; timing and frozen sign-off),72968,6962,,,-0.234,-0.75,0.000,0.051,,,eco_trial.rst
t1,dbcf53b,2,-noabc,detailed placement,53987,6127,908229,50.0,0.000,0.000,0.000,-0.511,,,route_t3.rst
t2,dbcf53b,2,-noabc,detailed placement (failed: DPL-0033 in the zones beside the bank row),53987,6127,,,,,,,,,route_t3.rst
t3,dbcf53b,2,-noabc,final (GDS),53987,6127,1000226,52.8,-1.595,-102.5,0.000,-0.109,0,0,route_t3.rst
t3r,dbcf53b,2,-noabc,route repair of t3 with W-row crossing buffers (GDS; whole sign-off run),53987,6127,1005800,52.9,-1.962,-33.2,0.000,0.048,,0,route_t3.rst
t3rr,dbcf53b,2,-noabc,second route repair (failed: GRT-0703),53987,6127,,,,,,,,,route_t3.rst
t5,dbcf53b,2,-noabc,global placement with band regions (failed: FLW-0024),53987,6127,,,,,,,,,route_t3.rst
t3q,dbcf53b,2,-noabc,route repair of t3 (GDS; whole sign-off run),53987,6127,1005181,52.9,-0.880,-11.94,0.000,0.039,,0,route_t3.rst
e2,dbcf53b,2,-noabc,I/O ECO of t3r (failed: own clock check after routing),53987,6127,,,,,,,,,eco_trial.rst
e3,dbcf53b,2,-noabc,I/O ECO of t3q (GDS; timing and frozen sign-off),53987,6127,,,-0.899,-11.58,0.000,,,,eco_trial.rst
f1,dbcf53b,2,-noabc,placement and global route (turned W; before tie sharing),53987,6127,,50.1,0.114,0.000,0.000,0.031,0,,route_f3.rst
f3,dbcf53b,2,-noabc,GDS (turned W),53987,6127,,49.7,0.056,0.000,0.000,0.042,0,0,route_f3.rst
f3r,dbcf53b,2,-noabc,route repair of f3 (GDS; whole sign-off run),53987,6127,992243,52.5,-0.175,-0.66,0.000,-0.013,,0,route_f3.rst
f3rr,dbcf53b,2,-noabc,route repair of f3r (GDS; sign-off timing),53987,6127,,,-0.279,-0.54,0.000,,,,route_f3.rst
f3rs,dbcf53b,2,-noabc,route repair of f3rr with sizing step (GDS; sign-off timing),53987,6127,,,-0.114,-0.11,0.000,0.050,,,route_f3.rst
f3rt,dbcf53b,2,-noabc,route repair of f3rs (GDS; sign-off timing),53987,6127,,,-0.040,-0.04,0.000,0.050,,,route_f3.rst
f3ru,dbcf53b,2,-noabc,route repair of f3rt (GDS; whole sign-off run),53987,6127,993901,52.6,0.217,0.000,0.000,0.051,,0,route_f3.rst
f4rr,dbcf53b,2,-noabc,make signoff rebuild at b2a1311 (GDS; sign-off timing),53987,6127,,,-0.364,-0.64,0.000,0.040,,,route_f3.rst
f4rrr,dbcf53b,2,-noabc,third route repair of the rebuild f4 (GDS; sign-off timing),53987,6127,,,0.190,0.000,0.000,0.051,,,route_f3.rst
rel,dbcf53b,2,-noabc,make signoff in a clean checkout at 7c639a8 (GDS; flow timing of the extracted database),,6168,,,0.086,,,-0.020,0,,release_1_0_1.rst
relr,dbcf53b,2,-noabc,route repair round 1 of rel (GDS; flow timing),,6168,,,0.233,,,0.050,,,release_1_0_1.rst
relrr,dbcf53b,2,-noabc,route repair round 2 (GDS; flow timing),,6168,,,0.235,,,0.050,,,release_1_0_1.rst
relrrr,dbcf53b,2,-noabc,route repair round 3 (GDS; flow timing),,6168,,,0.240,,,0.050,,,release_1_0_1.rst
relf,dbcf53b,2,-noabc,pin buffer stage of relrrr (GDS; sign-off run stopped in DRC after failing shift-mode setup from scan_en),,6168,,,0.240,,,0.050,,,release_1_0_1.rst
rels,dbcf53b,2,-noabc,scan enable stage of relf (GDS; whole sign-off run),54453,6168,992753,,0.212,0.000,0.000,0.047,,0,release_1_0_1.rst
rele,dbcf53b,2,-noabc,revision B ECO on rels (GDS; whole sign-off run),54453,6168,,,0.097,0.000,0.000,0.048,,0,release_1_0_1.rst
r12,4e5c165,2,-noabc,make signoff in a clean checkout at 4e5c165 on twelve threads (GDS; flow timing of the extracted database),,6184,,,-0.127,,,-0.020,0,,release_1_2.rst
r12r,4e5c165,2,-noabc,route repair round 1 of r12 (GDS; flow timing; rounds 2 and 3 and the pin stage found nothing and kept it),,6184,,,0.090,,,0.042,,,release_1_2.rst
r12s,4e5c165,2,-noabc,scan enable stage of r12f (GDS; flow timing),,6184,,,0.128,,,0.045,,,release_1_2.rst
r12t,4e5c165,2,-noabc,clock stage of r12s (GDS; sign-off timing and layout with --record),54289,6184,1013220,53.157,0.128,0.000,0.000,0.028,,,release_1_2.rst
r12e,4e5c165,2,-noabc,revision B ECO on r12t (GDS; sign-off timing and layout with --record),54289,6184,1013230,53.158,0.128,0.000,0.000,0.014,,,release_1_2.rst
r12b,4e5c165,2,-noabc,make signoff in a clean checkout at 66b387c (scan chains end on staged settings) on twelve threads (GDS; flow timing of the extracted database),,6184,,,-0.048,,,-0.061,0,,release_1_2.rst
r12br,4e5c165,2,-noabc,route repair round 1 of r12b (GDS; flow timing),,6184,,,0.146,,,0.016,,,release_1_2.rst
r12brr,4e5c165,2,-noabc,route repair round 2 (GDS; flow timing),,6184,,,0.237,,,0.026,,,release_1_2.rst
r12brrr,4e5c165,2,-noabc,route repair round 3 (GDS; flow timing),,6184,,,0.237,,,0.048,,,release_1_2.rst
r12bf,4e5c165,2,-noabc,pin buffer stage of r12brrr (GDS; flow timing),,6184,,,0.237,,,0.048,,,release_1_2.rst
r12bs,4e5c165,2,-noabc,scan enable stage of r12bf (GDS; flow timing),,6184,,,0.237,,,0.044,,,release_1_2.rst
r12bt,4e5c165,2,-noabc,clock stage of r12bs (GDS; sign-off timing and layout with --record),54289,6184,998900,52.73,0.236,0.000,0.000,0.011,,,release_1_2.rst
r12be,4e5c165,2,-noabc,revision B ECO on r12bt (GDS; sign-off timing and layout with --record),54289,6184,998910,52.73,0.237,0.000,0.000,0.011,,,release_1_2.rst
r121b,4e5c165,2,-noabc,make signoff in two clean checkouts of f19b4c2 (tie cells freed in name order) on twelve threads (GDS; flow timing of the extracted database),,6184,,,-0.124,,,-0.038,0,,release_1_2_1.rst
r121br,4e5c165,2,-noabc,route repair round 1 of r121b (GDS; flow timing),,6184,,,0.202,,,0.030,,,release_1_2_1.rst
r121brr,4e5c165,2,-noabc,route repair round 2 (GDS; flow timing),,6184,,,0.202,,,0.028,,,release_1_2_1.rst
r121brrr,4e5c165,2,-noabc,route repair round 3 (GDS; flow timing),,6184,,,0.167,,,0.028,,,release_1_2_1.rst
r121bf,4e5c165,2,-noabc,pin buffer stage of r121brrr (GDS; flow timing),,6184,,,,,,0.031,,,release_1_2_1.rst
r121bs,4e5c165,2,-noabc,scan enable stage of r121bf (GDS; flow timing),,6184,,,0.156,,,0.039,,,release_1_2_1.rst
r121bt,4e5c165,2,-noabc,clock stage of r121bs with pin buffers at 7c4b2bd (GDS; sign-off timing and layout with --record),54289,6184,996010,52.64,0.157,0.000,0.000,0.024,,,release_1_2_1.rst
r121be,4e5c165,2,-noabc,revision B ECO on r121bt (GDS; sign-off timing and layout with --record),54289,6184,996030,52.65,0.147,0.000,0.000,0.024,,,release_1_2_1.rst
