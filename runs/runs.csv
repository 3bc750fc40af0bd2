run,level,stage,commit,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,core_area_um2,cell_area_um2,cells,note
pair-place-01,port_pair,detailed placement,3138314,160.4,0.0,-12.0,0.0986,,25709.3,9192.9,43899,first placement of the partition RTL; slow setup and fast hold with ideal clocks
pair-place-02,port_pair,detailed placement,3099310 + plain global placement,168.3,0.0,-11.7,0.0983,,25709.3,9001.5,42609,global placement for wire length instead of timing-driven; kept
top-place-01,ramie_xsw,detailed placement,a6d9ef9,-1076.9,-752254.2,-9.9,0.0997,,179448.8,19237.3,150835,first top placement; placement regions lost their flops at the scan swap and left the middle band empty
top-place-02,ramie_xsw,timing repair (stopped),a6d9ef9 + regions after the swap,-1045.3,-1442432.6,,0.0971,,189032.4,,,band region holding the allocator and path state; stopped in setup repair; regions dropped
top-place-03,ramie_xsw,detailed placement,5adb06f,-33.0,-63.8,-11.7,0.0983,,189032.4,16231.1,119554,no placement regions; only scan_in[7:6] to u_pair0 miss; slow setup and fast hold with ideal clocks
top-place-04,ramie_xsw,detailed placement,55ad145,-22.8,-27.0,-13.1,0.0993,,189032.4,16481.8,111182,global placement for wire length instead of timing-driven; kept
top-place-05,ramie_xsw,detailed placement,533bed2,-35.7,-422.6,-18.8,0.0995,,189032.4,14738.3,108015,M5 and M6 straps at 5.4 um for the 2% drop budget; allocator head selection now among the failing ends
top-place-06,ramie_xsw,detailed placement,9009de1,105.4,0.0,-10.3,0.0988,,186277.8,12031.7,76580,PATH_SLOTS = 8 with partition views from the rebuilt partition; every setup end met; allocator and path state at mid-height
pair-cts-01,port_pair,clock tree,8c1176b,14.5,0.0,4.7,,,25082.3,9766.9,50455,port buffers and clock trees with the memories on the register tree behind their own buffers; hold repaired in the functional and shift modes; register spread 37.4 ps slow and 19.4 ps fast
pair-groute-01,port_pair,global route,8c1176b,30.6,0.0,7.2,0,,25082.3,9859.7,52015,no overflow after five rerouting rounds without layer adjustment; bank address paths at -19.3 ps on the first routes repaired
pair-route-01,port_pair,detailed route,8c1176b,51.0,0.0,8.7,0,0,25082.3,9954.1,53639,"extracted; sign-off slack, electrical and clocks pass in both modes at SS TT FF (setup +44.9 ps; hold +7.9 ps); worst end scan_out[7] from a ring_clk flop"
top-cts-01,ramie_xsw,clock tree,75b8d7d,0.3,0.0,5.1,,,186277.8,12161.0,90542,partition views from the routed partition; partition clock pins lead the top's registers by 321-331 ps slow and 189-199 ps fast; banks on their gate's register tree; hold repaired in func and shift
top-groute-01,ramie_xsw,global route,75b8d7d,32.2,0.0,5.0,0,,186277.8,12632.7,96894,no overflow after rerouting rounds; 6284 hold cells as the register tree reads 31 ps longer on the global routes
top-route-01,ramie_xsw,detailed route,75b8d7d,57.0,0.0,5.2,0,4,186277.8,12679.0,97706,extracted; 4 M4 spacing markers between back-to-back banks that no route clears; shift hold +18.8/+5.2 ps
top-route-02,ramie_xsw,detailed route,0c012e0,38.5,0.0,4.9,0,0,186277.8,12700.0,96677,extracted; banks 0.216 um apart; filled and merged to GDS with the partition's layout; partition clk pins lead the top's registers by 312-320 ps slow and 180-189 ps fast; shift hold +11.0/+4.9 ps
top-cts-02,ramie_xsw,clock tree,3b39f4c,-25.0,-313.5,5.0,,,186277.8,12518.4,92020,each partition's ring_clk pin fed by its own buffer from the tree net that lands it nearest 30 ps after its clk pin (fast); offsets +29 to +64 ps fast; scan_out[7] from u_pair0 short of its 300 ps budget
top-groute-02,ramie_xsw,global route,3b39f4c,40.1,0.0,5.1,0,,186277.8,12876.2,97558,no overflow after four extra rounds; scan_out[7] repaired; ring_clk offsets +17 to +49 ps fast
top-route-03,ramie_xsw,detailed route,3b39f4c,44.4,0.0,5.3,0,0,186277.8,12919.0,98308,extracted; filled and merged to GDS; ring_clk pins +13 to +40 ps fast and +14 to +59 ps slow after the clk pins; shift hold +19.1/+5.3 ps; SLVT 10.2%
top-cts-03,ramie_xsw,clock tree,c45235c,-24.9,-169.5,5.0,,,186277.8,12370.8,89917,ring inputs kept 60 ps more hold than the SDC asks; ring_clk feeds as in top-cts-02; scan_out[7] from u_pair0 short of its 300 ps budget
top-groute-03,ramie_xsw,global route,c45235c,29.8,0.0,5.0,0,,186277.8,12494.8,92002,no overflow; scan_out[7] repaired
top-route-04,ramie_xsw,detailed route,c45235c,52.4,0.0,5.1,0,0,186277.8,12680.3,95244,extracted; filled and merged to GDS; ring_clk pins +12 to +39 ps fast after the clk pins; shift hold +19.5/+5.1 ps; SLVT 10.5%; 6 threads
flat-timing-03,ramie_xsw,flat timing,bba45e8,52.8,0.0,5.1,,,,,,top-route-04 with four copies of pair-route-01; func and shift at slow setup and fast hold all pass; shift hold +5.1 ps with the gated registers timed; partition alone +51.0/+8.7 ps
coverage-01,both,coverage,74dddc6,,,,,,,,,sign-off coverage: lines 100% at both levels; branches 99.8% top and 99.7% partition; three exclusions with reasons
netlist-figures-01,both,gate-level bench,6443178,,,,,,,,,workload and latency on the routed netlists of top-route-04 and pair-route-01: 7.372 beats per cycle and 18 cycles as on the RTL
idle-power-01,both,power,6443178,,,,,,,,,FAILS: idle standard-cell power 27.98% of workload (32.1 of 114.7 mW typical) on top-route-04 with every clock gate closed
levels-01,both,level report,92233bd,,,,,,,,,"top-route-04 with pair-route-01: partition 63.3% and spine 50.8% utilization; SLVT 3.5% partition, 10.5% top; clk skew 52.3 ps slow over both levels"
scan-shift-03,ramie_xsw,scan shift,bba45e8,,,,,,,,,all 40 chains of top-route-04 with four copies of pair-route-01 flush after their flop counts
signoff-top-01,ramie_xsw,sign-off,e736b0e,58.3,,4.3,,0,186277.8,12680.3,55367,"top-route-04: SIGNOFF FAIL; 26 checks pass incl. slack, clocks, drc, lvs, routing, levels, crossings, mutants; size open; power and ir stop on the locked fakeram7_64x28 entry"
signoff-top-02,ramie_xsw,sign-off (size power ir),8f23f7e,,,,,,186277.8,12680.3,55367,top-route-04 with the corrected limits: size and power (214.3 mW) pass; drop from the bump points 3.09% VDD and 3.45% VSS at the partitions (limit 2%); the first run fed from the edge pins read 28.3%
pair-route-02,port_pair,detailed route,af4f844 + 51b04c5,2.4,0.0,9.2,0,,25096.3,9685.8,49615,trial of the old RTL at the new outline; chains stitched again by clock leaf and the ring tree delayed to the core's: 3659 hold buffers at the tree (was 6070)
top-route-05,ramie_xsw,detailed route (failed),faa2e7e + trial grid,4.9,0.0,6.5,0,373,173949.3,12626.3,97946,trial of the old RTL at the new outline (die 338.9 x 513.3 um): 373 router violations at the partitions' east edges and V6 cut spacing; shift hold -44.1 ps at global route
pair-route-03,port_pair,detailed route,773c296,11.4,0.0,8.6,0,0,25250.2,9860.2,51063,"root clock gates at the new outline (215.1 x 123.1 um); shift hold -44.6 ps slow and -25.8 ps fast from the tree on; 3,284 hold buffers at the tree"
top-route-06,ramie_xsw,detailed route,773c296,10.5,0.0,7.4,0,0,175446.0,13745.8,104818,"root clock gates at the new outline (341.8 x 513.3 um, spine 118.0 um): routed clean and merged to GDS; shift hold +25.2/+7.4 ps; about 13,300 hold buffers at the tree"
pair-route-04,port_pair,detailed route,773c296 + chain order,101.4,0.0,9.7,0,0,25250.2,9846.3,50615,root clock gates with the ring flops after the first core flop of chain 0: shift hold +27.3/+9.7 ps (was -44.6/-25.8 ps with chains starting on ring flops)
synth-02,port_pair,clock tree,4167b49 + SYNTH_GATE_MIN_BITS=8,75.1,0.0,5.3,,,25712.1,,50866,"trial: a floor of 8 registers per inferred gate gives 1,727 gates (2,258) and 2,064 tree buffers below the root gates (2,336) for 3.5% more cell area, which would take the die over its goal; not adopted"
mutants-02,ramie_xsw,testbench mutants,37b4154,,,,,,,,,"sign-off mutants: 28 of 30 and 17 of 20 caught (27 and 16 at 79aaf9e); survivors 6, 11, 95, 99 and 104 cannot reach an output under the interface rules, 95 proved by induction"
pair-route-05,port_pair,detailed route,4167b49,88.5,0.0,9.7,0,0,25250.2,9709.2,49071,memories hung 20 ps ahead of their registers and 10 ps of extra hold at their inputs: 2169 hold buffers at the tree (3810 in pair-route-04); shift hold +22.8/+9.7 ps
top-route-07,ramie_xsw,detailed route,4167b49,39.7,0.0,7.1,0,0,175501.4,12553.2,91705,on pair-route-05 with the memory clock taps and centred bumps: 4499 hold buffers at the tree (13890 on the flow before); drop 0.93/1.00% without the partitions' power
flat-timing-04,ramie_xsw,flat timing,52170d8,43.6,0.0,-24.3,,,,,,top-route-07 with pair-route-05: func setup +43.6 ps and hold +7.1 ps; shift hold -24.3 ps inside u_pair0 (clk to ring_clk) from the ring pin aim; pin slacks for the one rebudget
signoff-pair-02,port_pair,sign-off,8530aa7,91.4,,9.4,,0,25250.2,9709.2,49071,whole run on pair-route-05: 27 checks pass; crossings (an entry matching no chain end) and record (figures changed by the root gates) fail
idle-power-02,ramie_xsw,idle power,9ac385b,,,,,,,,,idle standard-cell power 8.42% of workload (9.465 of 112.358 mW) on top-route-07 with pair-route-05; passes the 15% limit (27.98% in idle-power-01)
pair-route-06,port_pair,detailed route,308791a,19.6,0.0,5.9,0,0,25250.2,9750.2,49879,release run's partition on the frozen constraint set: shift hold +27.0/+9.4 ps; 2702 hold buffers at the tree
top-route-08,ramie_xsw,detailed route,308791a,75.5,0.0,7.5,0,0,175501.4,12878.8,92509,"release run's top (341.9 x 513.3 um, spine 51.9%): shift hold +21.6/+7.5 ps; 6450 hold buffers at the tree; merged to GDS"
signoff-pair-03,port_pair,sign-off,308791a,59.1,,9.2,,0,25250.2,9750.2,49879,release run (release-01): SIGNOFF PASS with 28 checks; figures recorded in runs/signoff.csv
signoff-top-03,ramie_xsw,sign-off (stopped),308791a,,,,,,,,,release run (release-01): stopped for want of memory after 56 minutes; 21 checks passed and electrical failed on 7 pins of one scan_en net (376 ps against 320)
release-01,both,make signoff,308791a,79.9,,7.5,,,,,,"clean checkout: partition signed off; flat timing +79.9/+7.5 ps func and +4154.2/+7.5 ps shift; 40 chains flush; idle power 8.55%; 7.373 beats per cycle, latency 18; top's sign-off run stopped"
signoff-top-04,ramie_xsw,sign-off (partial),f3b3a28,75.5,,7.5,,,175501.4,12880.2,92565,top with the scan_en tree's slew repaired: electrical passes with 17 more checks; drc clocks exceptions and the rest still running at the time of this row
signoff-pair-04,port_pair,sign-off --release,308791a,,,,,0,,,,"the release run's partition under sign-off's release bars (signoff run --release -j 3): SIGNOFF PASS with 29 checks, record among them against the figures of signoff-pair-03"
signoff-pair-05,port_pair,sign-off,a344b1d,59.1,,9.2,,0,25250.2,9750.2,49879,release run (release-02): SIGNOFF PASS with 28 checks; figures recorded in runs/signoff.csv (commit 2b981f9)
signoff-top-05,ramie_xsw,sign-off,a344b1d,81.2,,7.2,,0,175501.4,12880.2,92565,release run (release-02): SIGNOFF PASS with 30 checks; 156.23 mW; IR drop 1.61%; figures recorded in runs/signoff.csv (commit 2b981f9)
release-02,both,make signoff,a344b1d,79.9,,7.5,,,,,,"clean checkout on a new machine: both levels SIGNOFF PASS; flat timing +79.9/+7.5 ps func and +4154.4/+7.5 ps shift; 40 chains flush; idle power 8.55%; 7.373 beats per cycle, latency 18; level report passed; 1 h 53 min"
signoff-pair-06,port_pair,sign-off --release,2b981f9,59.1,,9.2,,0,25250.2,9750.2,49879,"release-02's partition under sign-off's release bars (-j 6): SIGNOFF PASS with 29 checks, record among them"
signoff-top-06,ramie_xsw,sign-off --release,2b981f9,81.2,,7.2,,0,175501.4,12880.2,92565,"release-02's top under sign-off's release bars (-j 8): SIGNOFF PASS with 31 checks, record among them"
ci-06,both,CI,61de7c9,,,,,,,,,.ci/run on a clean clone with an empty HOME and a bare environment: ci: PASS in 548 s (bench 548 s; pair place 39 s; pair equivalence 46 s; pair constraints 121 s; pair early 208 s; top synth 241 s; top floorplan 79 s; top early 111 s)
power-01,both,power,c275b25,,,,,,,,,workload power over the 2000-cycle window 113.67 mW cells and 95.59 mW macros on release-02's layouts (sign-off's 29.7 mW of cells averaged the whole 17641.8 ns run for want of a power window); idle 8.55%; drop partition 0.67% and top 2.25% VDD against 2%
pair-timing-01,port_pair,timing analysis,c275b25,19.6,,,,,,,,route stage reads outputs 11 to 47 ps below sign-off: the router times the port budgets' reference register at its early clock arrival with pessimism credit; sign-off's timer at its late arrival
pair-route-07,port_pair,detailed route,f83ed73,38.7,0.0,6.5,0,0,25712.1,10108.8,51712,trial of the release 1.1 RTL (short-packets-01)
top-route-09,ramie_xsw,detailed route,cece74c,43.9,0.0,7.4,0,0,179603.4,14140.3,100389,trial of release 1.1 with the M8 and M9 mesh at 6.4 um; place +101.8 ps with the grant loop at +103.6 ps (short-packets-01)
pair-route-08,port_pair,detailed route,ce13338,29.9,0.0,6.5,0,0,25814.8,10153.7,51744,release-03's partition (release 1.1)
top-route-10,ramie_xsw,detailed route,ce13338,36.0,0.0,7.2,0,0,180046.9,13866.5,98780,release-03's top (350.8 x 513.3 um)
signoff-pair-07,port_pair,sign-off,ce13338,30.3,,9.2,,0,25814.8,10153.7,51744,release-03: SIGNOFF OPEN with 27 passed; die-area goal open (27073 um2 against 26600); power at the workload window 47.80 mW; drop 0.86%; mutants 26/30 and 19/20
signoff-top-07,ramie_xsw,sign-off,ce13338,40.5,,7.1,,0,180046.9,13866.5,98780,release-03 (run again after the kernel stopped the first for memory): SIGNOFF FAIL with 27 passed; drop 2.63% at the partitions' M6 pins against 2%; die-area goal open; 313.3 mW at the workload window; mutants 27/30 and 18/20
release-03,both,make signoff,ce13338,46.9,,-1.8,,,,,,release 1.1 from a clean checkout: signoff FAIL (top sign-off stopped for memory and run again alone; flat timing shift hold -1.8 ps on u_pair3's ring node); idle power 8.33%; 7.373 and 7.530 beats per cycle; latency 18; 40 chains flush; level report passed
ci-07,both,CI,8eb8ed7,,,,,,,,,".ci/run on a clean clone with an empty HOME and a bare environment: ci: PASS in 732 s (bench 731 s, pair place 20 s, pair equivalence 26 s, pair constraints 62 s, pair early 120 s, top synth 138 s, top floorplan 46 s, top early 66 s)"
top-route-11,ramie_xsw,detailed route,d1dfa28,51.2,0.0,8.1,0,0,180046.9,14004.5,99542,trial of the partition feed bundle and the ring_clk floor on release-03's partition views: sign-off drop 1.64% VDD and 1.57% VSS (was 2.63% and 2.38%); flat shift hold +8.1 ps (was -1.8)
model-01,model,make model,df41a18 + reduced allocator model,,,,,,,,,"allocator pipeline model on 4 threads: no error in 7,974,992 states, 27,061,347 rules fired, 422 s; write queue of 2 with waits of 1 to 2 cycles, per-path renumbering and single-candidate pointers held at reset; faults whole_head and accepted_refund caught"
signoff-pair-08,port_pair,sign-off,0686cfd,30.3,,9.2,,0,25814.8,10153.7,51744,release-04: SIGNOFF OPEN with 27 passed; die-area goal open (27073 um2 against 26600); power 47.80 mW at the workload window; drop 0.86%; mutants 27/30 and 19/20
signoff-top-08,ramie_xsw,sign-off,0686cfd,58.5,,7.6,,0,180046.9,14004.5,99542,release-04: SIGNOFF OPEN with 28 passed; die-area goal open and levels open on the partition's report; drop 1.64% VDD and 1.57% VSS; 313.25 mW at the workload window; mutants 28/30 and 18/20
release-04,both,make signoff,0686cfd,46.9,,8.1,,,,,,release 1.1 from a clean checkout: signoff PASS (every step); both levels SIGNOFF OPEN on their die-area goals only; flat timing +46.9/+8.1 ps func and +4167.6/+8.1 ps shift; idle power 8.25%; 7.373 and 7.530 beats per cycle; latency 18; 40 chains flush; level report passed; 2 h 24 min
ci-08,both,CI,bd0239d,,,,,,,,,.ci/run on a clean clone with an empty HOME and a bare environment: ci: PASS in 794 s (bench 794 s; pair place 27 s; pair equivalence 28 s; pair constraints 73 s; pair early 159 s; top synth 174 s; top floorplan 60 s; top early 84 s)
pair-route-09,port_pair,detailed route,52b0e7a,36.0,0.0,6.6,0,0,25813.8,10115.5,51622,trial of the least margins (0.432 and 1.08 um) on a 120.96 um core: die 214.3 x 123.1 um (26381 um2 against 26600) (die-area-01)
top-route-12,ramie_xsw,detailed route,52b0e7a,45.3,0.0,7.3,0,0,174503.6,14058.1,101194,trial on pair-route-09 with a 3.456 um west channel: die 340.0 x 513.3 um (174504 um2 against 176000); first global route -74.7 ps repaired to +16.2 ps (die-area-01)
reach-02,both,make model-proofs,de708dd,,,,,,,,,"k-induction proofs that no grant reaches a sleeping partition side and no release, end notice or head message a sleeping allocator section; the parked grant proved under the allocator's grant timing (not proved on the allocator); the enqueue FIFO undecided after a 20-minute bounded search and a 20-minute PDR run; all six proofs and broken variants in 7 min 18 s on three cores"
ci-09,both,CI,d597c30,,,,,,,,,".ci/run on a clean clone with an empty HOME and a bare environment: ci: PASS in 763 s (bench 763 s; pair place 28 s; pair equivalence 33 s; pair constraints 83 s; pair early 150 s; top synth 172 s; top floorplan 66 s; top early 71 s)"
release-05,both,make signoff,de66d26,46.2,,7.3,,,,,,"release 1.1 with the new outline from a clean checkout, --record: signoff FAIL on the top's drc alone (M6.AUX.3 at three points, vias reshaped by the layout merge); port_pair SIGNOFF PASS with 28 passed; every project check passed; figures written to runs/signoff.csv"
signoff-pair-09,port_pair,sign-off,1ad1b2c,44.8,,9.2,,0,25813.8,10115.5,51622,release-06 with the release bars: SIGNOFF PASS with 29 passed; die 26381 um2 against 26600; power 47.69 mW; drop 0.74%; record 25 of 25
signoff-top-09,ramie_xsw,sign-off,1ad1b2c,57.5,,7.0,,0,174503.6,14058.1,101194,release-06 with the release bars: SIGNOFF PASS with 31 passed; die 174504 um2 against 176000; drop 1.30% VDD and 1.49% VSS; 313.49 mW; DRC clean after the merge fix; record 25 of 25
release-06,both,make signoff,1ad1b2c,46.2,,7.3,,,,,,"release 1.1 from a clean checkout with SIGNOFF_RECORD=--release: signoff PASS (every step); both levels SIGNOFF PASS with the release bars; flat timing +46.2/+7.3 ps func and +4175.0/+7.3 ps shift; idle power 8.54%; 7.373 and 7.530 beats per cycle; latency 18; 40 chains flush; level report passed; 1 h 43 min"
ci-10,both,CI,f008422,,,,,,,,,".ci/run on a clean clone with an empty HOME and a bare environment: ci: PASS in 775 s (bench 775 s; pair place 28 s; pair equivalence 30 s; pair constraints 80 s; pair early 156 s; top synth 171 s; top floorplan 56 s; top early 80 s)"
clock-power-01,both,analysis,1ad1b2c,,,,,,,,,"release-06's clock network by level and stage (make clock-stages): partition 9.19 mW of 19.89, top 10.68 of 37.84; a BUFx12f behind each of 1,904 fine gates a partition; 2,326 gates for 934 enables; tree trials on release-06's placement priced with its workload activity"
clock-power-02-a1,both,route,2e67644 with changes,10.6,0.0,2.7,,0,171565.6,13758.8,102856,"attempt 1 (up to 48 registers a gate, leaf gates of up to 8 registers, BUFx4f roots and clusters, no BUFx12f): partition route +34.0/+9.4 ps; workload 98.92 mW of cells, idle 9.20%; top leaf gates with registers up to 200 um apart, 541.6 ps register clock slew at the tree"
clock-power-02-a2,both,route,2e67644 with changes,-372.0,-1984.4,6.6,,0,171565.6,13985.7,104456,"attempt 2 (leaf gates within 20 um): partition insertion 436.9 ps, top 712.6 ps; top misses setup on outputs that the partitions drive through it; workload 100.40 mW, idle 8.90%"
clock-power-02-a3,both,route,7315f81 (same content),-8.0,-42.5,7.3,,0,171565.6,13699.6,102523,"attempt 3 (BUFx12f back in the lists, BUFx12f root at the top), release 1.2's flow: partition route +6.2/+9.4 ps; workload 101.295 mW of cells, idle 9.18%; sign-off --only slack,electrical: top +38.5/+7.0 ps, partition +27.7/+9.0 ps; flat timing func +29.0/+7.3 ps, shift +3841.8/+4.3 ps"
clock-power-02-a4,both,route,0714f0e (same content),,,,,105,171510.2,13886.6,,"attempt 4 (BUFx12f root in the partition): insertion 321.4 and 512.1 ps; partition route +36.2/+5.2 ps; top first route +43.8/+5.8 ps, then 387 padded delay cells and 105 router violations under the M7 straps in the crossbar"
clock-power-02-a5,both,make signoff,0714f0e,,,,,38,171510.2,,,"attempt 5 = commit 0714f0e from a clean checkout: more router calls left 38 violations and the top's layout step failed; the partition's sign-off passed (setup +59.5 ps, hold +8.9 ps, 44.98 mW)"
clock-power-02-a6,ramie_xsw,route,0714f0e with changes,,,,,39,171510.2,,,"attempt 6: no hold padding where every end met the margin; the slew repair's nets alone left 45, then 39 violations"
clock-power-02-a7,ramie_xsw,route,0714f0e with changes,,,,,3722,171510.2,,,"attempt 7: every signal wire taken off and the top routed again: 3,722 violations after one call; stopped"
ci-11,both,CI,0714f0e,,,,,,,,,".ci/run on a clean clone with an empty HOME and a bare environment: ci: PASS in 733 s"
ci-12,both,CI,6d9c5d6,,,,,,,,,".ci/run on a clean clone of release 1.2 with an empty HOME and a bare environment: ci: PASS in 857 s"
signoff-pair-10,port_pair,sign-off,6d9c5d6,27.7,,9.0,,0,25239.0,9579.8,51274,release-07 with --record: SIGNOFF PASS with 28 passed; die 25796 um2 against 26600; power 44.31 mW (47.69); drop 0.74%
signoff-top-10,ramie_xsw,sign-off,6d9c5d6,38.5,,7.0,,0,171565.6,13699.6,102523,release-07 with --record: SIGNOFF PASS with 30 passed; die 171566 um2 against 176000; drop 1.35% VDD and 1.29% VSS; 297.05 mW (313.49); DRC clean
release-07,both,make signoff,6d9c5d6,29.0,,7.3,,,,,,"release 1.2 from a clean checkout with --record: signoff PASS (every step); both levels SIGNOFF PASS; flat timing +29.0/+7.3 ps func and +3841.8/+4.3 ps shift; workload 101.295 mW of cells (117.837), idle 9.18%; 7.373 beats per cycle; latency 18; 40 chains flush; level report passed; 5,615 s; release bars not run"
mends-01,both,testbench,58d43d9,,,,,,,,,"ring_resets, table_race and credit_resync fail on release 1.2 and pass on the mended RTL (ddb541d); each mend alone passes only its own run; the review cases R18 and R20 added at 25e54ca"
ci-13,both,CI,58d43d9,,,,,,,,,".ci/run on a clean clone with an empty HOME and a bare environment: ci: PASS; sign-off's bench, coverage and mutants 1,295 s beside both levels' layouts; mutants 28 of 30, control 16 of 20"
signoff-pair-11,port_pair,sign-off,47e677c,24.4,,9.1,,0,25239.0,9522.1,50397,release-08 with --record: SIGNOFF PASS with 28 passed; hold +26.6 ps at SS; die 25796 um2 against 26600; power 44.09 mW (44.31); drop 0.74%; 2724 s
signoff-top-11,ramie_xsw,sign-off,47e677c,54.5,,6.9,,0,171953.7,13851.7,103110,release-08 with --record: SIGNOFF PASS with 30 passed; hold +23.1 ps at SS; die 171954 um2 against 176000; drop 1.34% VDD and 1.29% VSS; 296.37 mW (297.05); DRC clean; 10664 s
release-08,both,make signoff,47e677c,34.6,,7.2,,,,,,"release 1.3's RTL, constraints and flow in a working tree (not a clean checkout) with --record: signoff PASS (every step); both levels SIGNOFF PASS; flat timing func +34.6 / +23.7 (SS) / +7.2 (FF) ps, shift +4039.6 / +23.7 / +7.2 ps; workload 100.440 mW of cells, idle 8.74%; 7.373 beats per cycle; latency 18; 40 chains flush; level report passed; release bars not run"
ci-14,both,CI,fc78e04,,,,,,,,,".ci/run on a clean clone of release 1.3 with an empty HOME and a bare environment: ci: PASS; sign-off's bench, coverage and mutants 1,235 s"
layout-clean-01,both,GDS,9624e9c,,,,,,,,,"clean clone with an empty build folder, make signoff-pair-layout signoff-top-layout: final.def and final.gds of both levels byte for byte those of release-08; no sign-off run"
model-02,model,make model-murphi and make model-faults,48c6056,,,,,,,,,"path move model on 4 threads: no error in 914,904 states, 5,718,972 rules fired, 31 to 42 s; faults drain_skipped, slot_poll_skipped, early_load, old_map_kept and take_down_map_kept caught; a take-down without steps 3 and 4 passes (3,156,498 states); credit message model 138,000 states in 2 s"
mutants-05,both,testbench mutants,85008da,,,,,,,,,"release-08's ten mutant survivors made by hand in copies of the RTL: all fifteen runs pass on each, port activity unchanged except one cycle of up's rx_ready with partition survivor 26; full_memory fails on top survivor 112 and passes on the RTL; the other nine have no test, with the reasons in the record"
table-spacing-01,ramie_xsw,testbench,03406fb,,,,,,,,,"table_spacing on the RTL: table writes 7 cycles apart after a ring reset and 99 back to back, the racing header entered the slot in 4 of 4 racing rounds, each refused; fails on copies whose register block takes writes 5 cycles apart or whose write rule sees the slot records 6 cycles late, passes with lags of 2 and 5; random +then=table_spacing 1.51 to 1.96 s; sign-off not run"
signoff-pair-12,port_pair,sign-off,a717b84,24.4,,9.1,,0,25239.0,9522.1,50397,release-09 with the release bars: SIGNOFF PASS with 29 passed; record 25 of 25; goals passed; hold +26.6 ps at SS; die 25796 um2 against 26600; power 44.09 mW; drop 0.74%; 2491 s
signoff-top-12,ramie_xsw,sign-off,a717b84,54.5,,6.9,,0,171953.7,13851.7,103110,release-09 with the release bars: SIGNOFF PASS with 31 passed; record 25 of 25; goals passed; hold +23.1 ps at SS; die 171954 um2 against 176000; drop 1.34% VDD and 1.29% VSS; 296.37 mW; DRC clean on 354 windows; 9529 s
release-09,both,make signoff,a717b84,34.6,,7.2,,,,,,"release 1.3 from a clean checkout with an empty build folder and the release bars: signoff PASS (every step) in 12,285 s; both levels SIGNOFF PASS (29 and 31 passed); layouts byte for byte release-08's; flat timing func +34.6 / +23.7 (SS) / +7.2 (FF) ps, shift +4039.6 / +23.7 / +7.2 ps; workload 100.440 mW of cells, idle 8.74%; 7.373 beats per cycle; latency 18; 40 chains flush; level report passed; a first attempt's top sign-off run was killed by the kernel for want of memory beside a CI run"
ci-15,both,CI,b7b4b8a,,,,,,,,,".ci/run on a clean clone with an empty HOME and a bare environment, after release-09: ci: PASS in 998 s; bench runs 51 s in sign-off's bench check; top mutants 28 of 30, control 17 of 20 (survivor 112 now caught by full_memory)"
handoff-09,both,hand-off,a717b84,,,,,,,,,"make handoff in release-09's clean checkout on its layouts: both abstracts pass make lef-check and each of eight broken copies of each fails; the pin order equals doc/pin_order.rst but for its provenance line"
pair-bench-01,port_pair,sign-off bench,b7b4b8a,,,,,,,,,"signoff run signoff/port_pair.toml --only lock,design,bench,coverage,mutants on a clean clone: all five passed in 511 s; bench runs 45 s; lines 99.5%, branches 99.1%; mutants 27 of 30, control 19 of 20, survivors 3, 22, 26 and 105 as before"
