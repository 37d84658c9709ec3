run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,die_area_um2,cells,commit
lib-01,2026-12-21,library,lib,,,,,,,,375,uncommitted
engine-01,2026-12-21,btc_engine,synthesis,,,,,,7235,,59578,uncommitted
engine-02,2026-12-21,btc_engine,global placement,-50.0,-1104,-14.4,,,8133,,59547,uncommitted
engine-02,2026-12-21,btc_engine,detailed placement,-52.1,-820,-14.3,,,8133,,59547,uncommitted
ci-fail-01,2026-12-21,btc_engine,ci checks,,,,,,,,,uncommitted
engine-03,2026-12-21,btc_engine,global placement,3.2,0,-14.3,,,8062,,58269,uncommitted
engine-03,2026-12-21,btc_engine,detailed placement,0.7,0,-14.5,,,8062,,58269,uncommitted
engine-04,2026-12-21,btc_engine,global placement,-222.4,-11478,-15.0,,,8206,,60013,uncommitted
engine-04,2026-12-21,btc_engine,detailed placement,-73.2,-2471,-15.2,,,8207,,60013,uncommitted
top-01,2026-12-21,btc_top,global placement,-2726,-23616200,-11.7,,,6203,,35789,uncommitted
top-01,2026-12-21,btc_top,detailed placement,-2738,-23813200,-12.0,,,6214,,35789,uncommitted
engine-05,2026-12-21,btc_engine,global placement,-0.9,-0.9,-14.4,,,8168,,59815,uncommitted
engine-05,2026-12-21,btc_engine,detailed placement,-3.6,-3.6,-14.5,,,8168,,59815,uncommitted
engine-06,2026-12-21,btc_engine,global placement,-17.5,-40.0,-14.7,,,8184,,59697,uncommitted
engine-06,2026-12-21,btc_engine,detailed placement,-18.9,-45.1,-14.3,,,8184,,59697,uncommitted
top-01-sta,2026-12-21,btc_top,detailed placement re-timed,-120.2,-1527,,,,6214,,35789,uncommitted
backend-01,2026-12-21,btc_engine,clock tree,-103.2,-143,14.5,,,8937,,68591,uncommitted
backend-01,2026-12-21,btc_engine,global route,-102.4,-137,14.8,0,,8968,,68966,uncommitted
top-02,2026-12-21,btc_top,global placement,-136.5,-1586,-11.9,,,6181,,35313,d3af6cf
top-02,2026-12-21,btc_top,detailed placement,-156.9,-1885,-12.3,,,6192,,35313,d3af6cf
top-03,2026-12-21,btc_top,global placement,-45.9,-1127,-12.0,,,6167,,35313,74e62c1
top-03,2026-12-21,btc_top,detailed placement,-38.9,-718,-12.3,,,6172,,35313,74e62c1
engine-07,2026-12-21,btc_engine,clock tree,-74.9,-122.7,14.7,,,,,,00df94a
engine-07,2026-12-21,btc_engine,global route,-78.4,-81.0,14.1,0,,,,72935,00df94a
engine-07,2026-12-21,btc_engine,detailed route pass 1,,,,,18454,,,,00df94a
top-04,2026-12-21,btc_top,detailed placement on early engine views,-58.9,-977,-52.0,,,6168,,35313,uncommitted
top-04,2026-12-21,btc_top,clock tree A (engines on tree) before repair,-339.4,-54241,-149.3,,,,,,uncommitted
top-04,2026-12-21,btc_top,clock tree B (engine feed) before repair,-292.9,-26015,-97.5,,,,,,uncommitted
top-04,2026-12-21,btc_top,clock tree C (engine and frame store feed) before repair,-296.0,-24118,-69.9,,,,,,uncommitted
top-04,2026-12-21,btc_top,clock tree C after repair,-270.3,-3576,9.8,,,,,,uncommitted
engine-08,2026-12-21,btc_engine,synthesis,,,,,,,,59355,59eabc1
engine-08,2026-12-21,btc_engine,detailed placement,-16.3,-75.2,,,,,,,59eabc1
engine-08,2026-12-21,btc_engine,clock tree,-19.9,-27.4,14.7,,,,,,59eabc1
engine-08,2026-12-21,btc_engine,global route,-34.4,-614.7,14.5,0,,,,,59eabc1
engine-08,2026-12-21,btc_engine,detailed route pass 1,,,,,18324,,,,59eabc1
engine-08,2026-12-21,btc_engine,detailed route,,,,,0,,,72353,59eabc1
engine-08,2026-12-21,btc_engine,hand-off views (extracted slow/fast),-26.5,-395.2,10.8,,0,,,72353,59eabc1
top-05,2026-12-21,btc_top,synthesis,,,,,,,,35496,4d87f8b
top-05,2026-12-21,btc_top,detailed placement,-117.4,-595.7,,,,,,,4d87f8b
top-05,2026-12-21,btc_top,clock tree before repair,-168.9,-20239,-76.8,,,,,,4d87f8b
top-05,2026-12-21,btc_top,clock tree after repair,4.9,0,9.7,,,,,,4d87f8b
top-05,2026-12-21,btc_top,global route (allow congestion; stopped in incremental route GRT-0232),,,,878,,,,,4d87f8b
top-06,2026-12-21,btc_top,detailed placement,-70.2,-106.8,,,,,,,4d87f8b
top-06,2026-12-21,btc_top,clock tree after repair,-89.6,-265,8.6,,,,,,4d87f8b
top-06,2026-12-21,btc_top,global route round 5 (stopped; report capped at 10000 gcells),,,,10000,,,,,4d87f8b
top-07,2026-12-21,btc_top,detailed placement,-119.0,-1699,,,,,,,4d87f8b
top-07,2026-12-21,btc_top,clock tree after repair (hold repair stopped RSZ-0060),-87.0,-14536,,,,,,,4d87f8b
engine-09,2026-12-21,btc_engine,synthesis,,,,,,,,59360,59eabc1
engine-09,2026-12-21,btc_engine,detailed placement,14.0,0,,,,,,,59eabc1
engine-09,2026-12-21,btc_engine,clock tree before repair,-299.2,-10815,-93.2,,,,,,59eabc1
engine-09,2026-12-21,btc_engine,clock tree after repair,-11.6,-404,14.3,,,,,,59eabc1
engine-09,2026-12-21,btc_engine,global route attempt 1 (M5-M6 0.25),,,,67,,,,,59eabc1
engine-09,2026-12-21,btc_engine,global route after repair,5.0,0,14.3,0,,,,72195,59eabc1
top-08,2026-12-21,btc_top,detailed placement,-117.4,-595.7,,,,,,,4d87f8b
top-08,2026-12-21,btc_top,clock tree after repair,-3.8,-3.8,9.7,,,,,,4d87f8b
top-08,2026-12-21,btc_top,global route (no repair),,,,0,,,,,4d87f8b
top-08,2026-12-21,btc_top,detailed route pass 1,,,,,18980,,,,4d87f8b
top-08,2026-12-21,btc_top,detailed route pass 6,,,,,9,,,,4d87f8b
top-08,2026-12-21,btc_top,detailed route,,,,,0,,,,4d87f8b
top-08,2026-12-21,btc_top,final report (no repair after routing),-113.6,-19533,-30.8,,0,128227,,,4d87f8b
top-08,2026-12-22,btc_top,sign-off (renamed copy; SIGNOFF FAIL),-80.7,,-33.2,,8,,173560,35489,4d87f8b
engine-09,2026-12-22,btc_engine,detailed route pass 1,,,,,18724,,,,59eabc1
engine-09,2026-12-22,btc_engine,detailed route pass 2,,,,,2439,,,,59eabc1
engine-10,2026-12-22,btc_engine,detailed placement,14.0,0,,,,,,,5bef9c6
engine-10,2026-12-22,btc_engine,clock tree after repair,-11.6,-404,14.3,,,,,,5bef9c6
engine-10,2026-12-22,btc_engine,global route after repair,4.7,0,15.0,0,,,,72196,5bef9c6
engine-10,2026-12-22,btc_engine,detailed route,,,,,0,,,,5bef9c6
engine-10,2026-12-22,btc_engine,final report,-10.7,-21,,,0,,,,5bef9c6
engine-10,2026-12-22,btc_engine,sign-off (SIGNOFF FAIL; open slack clocks electrical),-10.7,-21,2.4,,0,,28157,59355,5bef9c6
top-09,2026-12-22,btc_top,clock tree after repair,2.6,0,9.7,,,,,,5bef9c6
top-09,2026-12-22,btc_top,global route (no repair),,,,0,,,,,5bef9c6
top-09,2026-12-22,btc_top,detailed route,,,,,0,,,,5bef9c6
top-09,2026-12-22,btc_top,sign-off (SIGNOFF FAIL),-70.4,-5521,-29.6,,4,,173558,,5bef9c6
top-10-trial,2026-12-22,btc_top,clock tree after repair (port registers moved; not routed),-0.9,,9.6,,,,,,bceeeba
engine-11,2026-12-22,btc_engine,final report (routed base),-25.6,-72,,,0,15758,,72195,4f6d799
engine-11,2026-12-22,btc_engine,ECO detailed route (all signal nets),,,,0,0,15854,,73512,2e52b85
engine-11,2026-12-22,btc_engine,sign-off with pending rows (SIGNOFF FAIL),6.5,0,5.9,,0,,28157,73512,2e52b85
top-10-trial,2026-12-22,btc_top,clock tree after repair (new grid; tree-stage engine views),-8.1,-8,9.8,,,,,,52b1bf3
top-10-trial,2026-12-22,btc_top,global route (new grid),,,,0,,,,,52b1bf3
engine-11,2026-12-22,btc_engine,sign-off (SIGNOFF PASS),6.5,0,5.9,,0,,28157,73512,2e52b85
top-10,2026-12-22,btc_top,clock tree after repair (engine-11 views),-50.4,-52,9.9,,,127590,,,7188433
top-10,2026-12-22,btc_top,global route,,,,0,,128248,,,7188433
top-11,2026-12-23,btc_top,detailed route,,,,,0,,,,7188433
top-11,2026-12-23,btc_top,final report (routed base),-39.4,-2063,,,0,128248,,47266,7188433
top-11,2026-12-23,btc_top,sign-off of the routed base (SIGNOFF FAIL),-39.4,-2100,-57.9,,0,,173558,,7188433
top-11,2026-12-23,btc_top,ECO repair at the estimate (incremental route),11.2,0,10.0,,,,,,5c305e8
top-11,2026-12-23,btc_top,ECO incremental detailed route (stopped DRT-1231 in pass 3),,,,,2355,,,,5c305e8
top-11,2026-12-23,btc_top,flat timing func with engine-11,-172.5,-3718,-57.9,,,,,,950d40d
top-11,2026-12-23,btc_top,ECO with every wire taken up: repair at the base's parasitics,11.2,0,10.0,,,,,,34e5224
top-11,2026-12-23,btc_top,ECO detailed route (every wire taken up; script stopped after write_db),,,,,0,,,,34e5224
top-11,2026-12-23,btc_top,sign-off of the ECO result (3 threads),-17.3,,-5.1,,,,173558,49634,ddff2d4
top-11,2026-12-23,btc_top,flat timing func with engine-11 (drivers sorted),-172.5,-3718,-57.9,,,,,,ddff2d4
top-11,2026-12-23,btc_top,flat timing shift with engine-11,434.5,0,-57.9,,,,,,ddff2d4
top-12-dev,2026-12-23,btc_top,global-route estimate of top-11's tree (no repair),-133.8,,-52.7,0,,,,,5c1a699
top-12-dev,2026-12-23,btc_top,global route with repair on top-11's tree (estimate),-30.6,,9.5,0,,128397,,,5c1a699
top-12,2026-12-23,btc_top,clock tree with scan chains reordered by leaf,-28.2,-28,9.8,,,127590,173558,49881,9ac43ba
top-12,2026-12-23,btc_top,global route with repair (estimate),-14.4,,10.0,0,,127811,173558,52544,9ac43ba
engine-12,2026-12-23,btc_engine,clock tree with scan chains reordered by leaf,-12.7,,13.8,,,,,,447d9bb
engine-12,2026-12-23,btc_engine,global route with repair (estimate),-17.0,-17,15.0,0,,,,,447d9bb
top-12,2026-12-23,btc_top,detailed route,,,,,0,,,,9ac43ba
top-12,2026-12-23,btc_top,final report,14.2,0,,,0,,173558,41111,9ac43ba
top-12,2026-12-23,btc_top,sign-off without ECO (SIGNOFF FAIL: slew and one clock pin),14.2,0,0.0,,0,,173558,41111,ddff2d4
top-12,2026-12-23,btc_top,flat timing func with engine-11,-75.8,-1415,0.05,,,,,,ddff2d4
top-12,2026-12-23,btc_top,flat timing shift with engine-11,458.9,0,0.05,,,,,,ddff2d4
engine-13,2026-12-23,btc_engine,clock tree (first clean make signoff),,,,,,,,,4f4fe5d
engine-13,2026-12-23,btc_engine,global route with repair at a 25 ps hold margin (stopped after 90 min),,,17.8,,,,,,4f4fe5d
top-13,2026-12-23,btc_top,clock tree against the engine's tree views (dev build),-78.9,,9.8,,,,,,4f4fe5d
top-13,2026-12-23,btc_top,global route repair at a 15 ps hold margin (stopped on GRT-0116),,,15.0,,,,,,1096391
engine-14,2026-12-23,btc_engine,detailed route (second clean make signoff),,,,,0,,,,1096391
engine-14,2026-12-23,btc_engine,ECO repair at the base's parasitics,11.2,0,15.0,,,,,,1096391
engine-14,2026-12-23,btc_engine,sign-off in make signoff (SIGNOFF FAIL: record only),8.1,0,5.9,,0,,28157,68699,1096391
top-14,2026-12-23,btc_top,global route repair at a 15 ps hold margin (clean build),,,15.0,0,,,,,f440e73
top-14,2026-12-23,btc_top,detailed route (resumed clean build),,,,,0,,,,f440e73
top-14,2026-12-23,btc_top,ECO repair at the base's parasitics,-29.6,,10.2,,,,,,f440e73
top-14,2026-12-23,btc_top,sign-off in make signoff (SIGNOFF FAIL: slack and levels; clocks electrical record open),-49.6,-438.5,8.8,,0,,173558,44416,f440e73
top-14,2026-12-23,btc_top,flat timing with engine-14 (func fails on the load link),-16.2,-189.0,5.85,,,,,,f440e73
eco-inc-01,2026-12-23,btc_engine,incremental ECO route on engine-14's base (stopped on DRT-1231 in pass 2),11.2,,15.0,,521,,,,3e0db67
hold-01,2026-12-23,btc_top,tree and global route with a 100 ps frame-store advance and skew-priced scan hops (dev),-138.0,-857.4,,0,,,,,31a739a
cfglink-01,2026-12-24,btc_top,synthesis and pin placement with kept configuration copies (dev),,,,,,,,35440,ea78702
loadplace-01,2026-12-24,btc_top,detailed placement with the load-link sets fixed at their engines (dev; placed-engine views),-11.48,-12.36,,,,,,,d217ab4
engine-15,2026-12-24,btc_engine,clock tree (third balancing pass; port skew 26.1 ps at SS),5.2,0.0,15.0,,,,,,d83156f
engine-15,2026-12-24,btc_engine,detailed route (1 h 44 min on 12 threads),,,,,0,,,,d83156f
top-15,2026-12-24,btc_top,synthesis,,,,,,,,37582,fa38706
top-15,2026-12-24,btc_top,clock tree with repair (flow estimate),-127.3,-2924.3,9.26,,,,,,362ba7e
topdev-01,2026-12-24,btc_top,global route from a dev placement with the scripts of d83156f (dev),-78.2,-575.3,8.4,0,,,,,d83156f
topdev-01,2026-12-24,btc_top,global route from the same placement with the scan chain ends near the mean (dev),-94.5,-723.6,9.4,0,,,,,9f6185b
top-15,2026-12-24,btc_top,global route with repair (flow estimate; worst on ld_addr),-101.6,-2238.2,15.0,0,,,,,362ba7e
engine-15,2026-12-24,btc_engine,ECO repair figures (route: two incremental attempts stopped on DRT-1231; full reroute at 17 violations when stopped),10.06,,13.07,,17,,,,9740f9b
eco-trace-01,2026-12-24,btc_engine,ECO replay on the routed base up to its first route with the pin access check (dev; no detailed route),10.06,0.0,13.07,,,,,71276,7c3eec4
top15-grt,2026-12-24,btc_top,global route of top-15 (stage estimate with the clock nets from placement),-128.8,-6903.3,14.8,0,,,,,362ba7e
eco-clock-01,2026-12-24,btc_engine,ECO replay on the routed base up to its first route with the fitted clock estimate (dev; no detailed route),10.06,0.0,0.32,,,,,71110,22959ba
release-01,2026-12-24,btc_engine,clock tree (third balancing pass; port skew 26.1 ps at SS),,,,,,,,,e45fdf1
release-01,2026-12-24,btc_top,clock tree with repair (stage constraints; worst on chain 16's new head),-213.0,-1264.0,10.0,,,,,,e45fdf1
linkclock-01,2026-12-24,btc_top,tree database of top-15 with the link feeds (placement estimate; no repair after the change),-166.7,-1021.5,-161.4,,,,,,e5c158d
releasegrt-01,2026-12-24,btc_top,global route of the release run (stage estimate with the clock nets from placement),-124.7,-8600.9,14.99,0,,,,,e45fdf1
release-01,2026-12-24,btc_engine,detailed route (resumed; 0 violations; 84.0 min on 12 threads),,,,,0,,,,e45fdf1
release-01,2026-12-24,btc_top,detailed route (0 violations; 182.1 min on 12 threads),,,,,0,,,,e45fdf1
release-01,2026-12-24,btc_engine,ECO base measure (worst of every corner; 55 slew pins and clock slew 62.89 ps missed),1.59,,7.20,,,,,,e45fdf1
relayout-01,2026-12-25,btc_top,global route (stage estimate with the clock nets from placement; no overflow),-112.6,,15.0,0,,,,,d443bb5
relayout-01,2026-12-25,btc_engine,detailed route (0 violations; 41.2 min on 12 threads),,,,,0,,,,d443bb5
relayout-01,2026-12-25,btc_top,detailed route (0 violations; 108.0 min on 12 threads),,,,,0,,,,d443bb5
relayout-01,2026-12-25,btc_engine,ECO result after its full reroute (15 scan enable slews over the limit),3.58,,9.35,,0,,,,d443bb5
relayout-01,2026-12-25,btc_engine,sign-off with the release bars (SIGNOFF FAIL: clocks and electrical),3.6,,9.4,,0,,,,d443bb5
relayout-01,2026-12-25,btc_top,ECO repair before its route (session ended in the route),-65.10,,10.02,,,,,,d443bb5
relayout-02,2026-12-25,btc_engine,tree (port skew over 379 port registers at SS; 134.1 min on 8 threads),,,,,,,,,719ca50
relayout-02,2026-12-25,btc_top,global route (final report estimate; load link into u_engine3),-90.7,,15.0,0,,,,,4243fbb
relayout-02,2026-12-25,btc_engine,detailed route (0 violations; 39.2 min on 12 threads),,,,,0,,,,4243fbb
relayout-02,2026-12-25,btc_engine,ECO base measure (worst of every corner),-16.21,,11.95,,,,,,4243fbb
relayout-02,2026-12-25,btc_engine,ECO round 1 after its full reroute (7 slew pins over),8.96,,12.06,,0,,,,4243fbb
relayout-02,2026-12-25,btc_engine,sign-off of ECO round 1 with the release bars (SIGNOFF FAIL: electrical; clocks on a stale pending row),9.0,,11.8,,0,,28157,,4243fbb
relayout-02,2026-12-25,btc_engine,ECO round 2 after its full reroute (every figure met by the ECO check; no sign-off yet),12.05,,11.11,,,,,,4243fbb
relayout-02,2026-12-25,btc_engine,sign-off of the final layout with the release bars (SIGNOFF PASS),12.1,,11.1,,0,8908,28157,68037,4243fbb
relayout-02,2026-12-25,btc_top,global route after the tree was built again (final report estimate; load link into u_engine3),-91.3,,15.0,0,,,,,647f4ed
