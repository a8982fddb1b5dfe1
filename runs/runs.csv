run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,record
p1-lane,2026-12-22,working tree before 15bbfca,rpe_lane,detailed placement,-0.594,-6.01,-0.271,not routed,not routed,347933,28527,first-placement.rst
p1-top,2026-12-22,working tree before 15bbfca,rpe_top,detailed placement,-4.263,-97.33,-0.162,not routed,not routed,744162,50220,first-placement.rst
p2-lane,2026-12-22,9f69a87 with the outline of 032a274,rpe_lane,detailed placement,0.780,0.00,-0.650,not routed,not routed,374262,28407,second-placement.rst
p2-top,2026-12-22,9f69a87 with the outline of 032a274,rpe_top,detailed placement,-0.715,-8.90,-0.429,not routed,not routed,781184,50851,second-placement.rst
p3-top,2026-12-22,032a274,rpe_top,detailed placement,-0.570,-3.62,-0.402,not routed,not routed,780207,50899,second-placement.rst
p4-top,2026-12-22,d1429a9,rpe_top,detailed placement,-0.555,-14.14,-0.574,not routed,not routed,774892,50417,second-placement.rst
p5-top,2026-12-22,379f1ee with the outline of e3008f7,rpe_top,detailed placement,0.280,0.00,-0.488,not routed,not routed,775964,49516,first-route.rst
r1-lane,2026-12-22,95cf4c6,rpe_lane,routed (sign-off),0.158,0.00,-0.032,0,0,not kept,not kept,first-route.rst
r2-lane,2026-12-22,e5d5c21,rpe_lane,routed (sign-off),0.313,0.00,-0.031,0,0,401305,29227,first-route.rst
r3-lane,2026-12-22,e3008f7,rpe_lane,routed (sign-off),0.272,0.00,0.036,0,0,401460,29250,first-route.rst
p6-top,2026-12-22,e3008f7,rpe_top,detailed placement,0.090,0.00,-0.598,not routed,not routed,775006,49543,first-route.rst
r4-top,2026-12-22,351d78a,rpe_top,routed (sign-off),-1.852,-11.95,-0.028,0,0,908740,54686,first-route.rst
r4eco-top,2026-12-22,ff4781b on the database of r4,rpe_top,ECO routed (partial sign-off),-1.791,not read,not read,not read,not run,not read,not read,first-route.rst
r5-top,2026-12-22,working tree before ff4781b,rpe_top,global route stopped (overflow),not read,not read,not read,extra iterations,not routed,not read,not read,first-route.rst
r6a-top,2026-12-22,ff4781b,rpe_top,global route stopped (overflow),not read,not read,not read,extra iterations,not routed,not read,not read,first-route.rst
r7-top,2026-12-22,f9875dc,rpe_top,global route stopped (incremental route),-0.281,-1.60,-0.524,0,not routed,not read,not read,first-route.rst
r6-top,2026-12-22,b7ab851,rpe_top,routed (sign-off),-1.093,-9.92,-0.054,0,0,905246,54718,first-route.rst
r6eco-top,2026-12-23,19c9c57 on the database of r6,rpe_top,timing ECO routed (sign-off timing groups),-0.004,-0.006,0.019,0,not run,not read,not read,r6eco/r6eco.rst
r8p-top,2026-12-23,working tree before 19c9c57,rpe_top,detailed placement (platform wire values),-0.294,-2.63,-0.450,not routed,not routed,794070,51256,r8/r8.rst
r8-top,2026-12-23,19c9c57,rpe_top,clock tree repair stopped,-3.913,-177.38,-0.461,not routed,not routed,803950,52001,r8/r8.rst
r9a-top,2026-12-23,working tree after 9c58a1c,rpe_top,detailed placement failed (region check),-3.903,not read,not read,not routed,not routed,not read,not read,r8/r8.rst
r9b-top,2026-12-23,working tree after 9c58a1c,rpe_top,detailed placement,-2.814,-61.80,-0.494,not routed,not routed,806568,52169,r8/r8.rst
r10-top,2026-12-23,working tree after 15c31e9,rpe_top,clock tree repair stopped,-2.344,-98.7,not read,not routed,not routed,791775,51062,r8/r8.rst
e1-top,2026-12-23,working tree after 15c31e9,rpe_top,detailed placement (no clusters),-1.922,not read,-0.350,not routed,not routed,not read,not read,r8/r8.rst
e2-top,2026-12-23,working tree after 15c31e9,rpe_top,detailed placement (no lane output buffers),-4.859,-159.02,-0.491,not routed,not routed,not read,not read,r8/r8.rst
e3-top,2026-12-23,working tree after 15c31e9,rpe_top,detailed placement (slow and fast only),-4.640,-199.71,-0.323,not routed,not routed,not read,not read,r8/r8.rst
r11-top,2026-12-23,working tree after 15c31e9,rpe_top,global route stopped (overflow),-1.49,not read,-0.33,16353 tiles at iteration 25,not routed,not read,not read,r8/r8.rst
r12-top,2026-12-23,b57521b,rpe_top,global placement stopped (RSZ-3006),not read,not read,not read,not routed,not routed,not read,not read,r14/r14.rst
r13-top,2026-12-23,working tree after b57521b,rpe_top,global placement stopped (RSZ-3006),not read,not read,not read,not routed,not routed,not read,not read,r14/r14.rst
r14-top,2026-12-23,1e0dae1,rpe_top,routed,0.002,0.000,-0.019,0,0,not read,not read,r14/r14.rst
r14-eco1-top,2026-12-23,1e0dae1 with the ECO script before c3815ae,rpe_top,timing ECO routed (sign-off extraction; func SDC),0.047,0.000,-0.019,0,0,not read,not read,r14/r14.rst
r14-eco2-top,2026-12-23,1e0dae1 and ECO script c3815ae,rpe_top,timing ECO routed (sign-off),0.047,0.000,0.025,0,see sign-off,not read,not read,r14/r14.rst
r14-eco3a-top,2026-12-23,working tree after c3815ae (named r14-eco3 before),rpe_top,timing ECO routed (sign-off timing groups),0.047,0.000,-0.027,0,not run,not read,not read,r14/r14.rst
r14-eco2-revb-top,2026-12-23,1e0dae1 and ECO script of 1e0dae1,rpe_top revision B,revision B ECO routed (sign-off),see sign-off,see sign-off,see sign-off,0,see sign-off,not read,not read,revb/revb.rst
r14-eco3-top,2026-12-23,7521fb2 on the database of r14-eco2,rpe_top,electrical ECO routed (sign-off groups parasitics slack electrical clocks),0.048,0.000,0.025,0,0,not read,not read,r14/r14.rst
r14-eco3-revb-top,2026-12-23,7521fb2 on the database of r14-eco3,rpe_top revision B,revision B ECO routed (sign-off groups frozen parasitics electrical slack),0.048,0.000,0.025,0,see sign-off,not read,not read,r14/r14.rst
release-top,2026-12-23,7521fb2 clean checkout (make signoff; second invocation at cedfc5b),rpe_top,base-eco3 routed after three ECO rounds (sign-off),0.048,0.000,0.025,0,0,891554,54310,release/release.rst
release-lane,2026-12-23,7521fb2 clean checkout (make signoff; second invocation at cedfc5b),rpe_lane,routed (sign-off),0.272,0.000,0.036,0,0,401461,29249,release/release.rst
release-1.1-top,2026-12-23,1bb2c65 clean checkout (make signoff; second invocation at a1e3744),rpe_top,base-eco4 routed after four ECO rounds (sign-off),0.048,0.000,0.025,0,0,891587,54316,release/release.rst
release-1.1-lane,2026-12-23,1bb2c65 clean checkout (make signoff; second invocation at a1e3744),rpe_lane,routed (sign-off),0.272,0.000,0.036,0,0,401461,29249,release/release.rst
release-1.1-revb,2026-12-23,1bb2c65 clean checkout (make signoff; second invocation at a1e3744),rpe_top revision B,base-eco4-revb routed (sign-off),0.048,0.000,0.025,0,0,891643,54322,release/release.rst
s1-lane,2026-12-24,development tree (flow as committed at b631c43),rpe_lane,base-spares routed with spares and decap (sign-off),0.276,0.000,0.037,0,0,405527,29735,spares/spares.rst
s1-top-grt,2026-12-24,development tree (flow as committed at b631c43),rpe_top,base global route (measured wire values),-0.690,-11.566,-0.633,0,not routed,,,spares/spares.rst
s1-top,2026-12-24,development tree (flow as committed at 7ee44e8),rpe_top,base-spares routed after four ECO rounds with spares and decap (sign-off),0.177,0.000,0.021,0,0,898264,55140,spares/spares.rst
rel12-lane,2026-12-24,1eff581,rpe_lane,base-spares routed with spares and decap (sign-off),0.276,0.000,0.037,0,0,4.055e+05,29735,release-1.2/release.rst
rel12-top,2026-12-24,1eff581,rpe_top,base-spares routed after four ECO rounds with spares and decap (sign-off),0.185,0.000,0.019,0,0,8.985e+05,55183,release-1.2/release.rst
rel12-revb,2026-12-24,1eff581,rpe_top,base-spares-revb metal-only ECO (sign-off run again),0.185,0.000,0.013,0,0,8.985e+05,55183,release-1.2/release.rst
rel12b-lane,2026-12-24,9d02a1d,rpe_lane,base-spares routed with spares and decap (sign-off; make signoff exited 0),0.276,0.000,0.037,0,0,4.055e+05,29735,release-1.2/release.rst
rel12b-top,2026-12-24,9d02a1d,rpe_top,base-spares routed after four ECO rounds with spares and decap (sign-off; make signoff exited 0),0.185,0.000,0.019,0,0,8.985e+05,55183,release-1.2/release.rst
rel12b-revb,2026-12-24,9d02a1d,rpe_top,base-spares-revb metal-only ECO (sign-off; make signoff exited 0),0.185,0.000,0.013,0,0,8.985e+05,55183,release-1.2/release.rst
