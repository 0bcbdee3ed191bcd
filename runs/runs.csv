run,level,change,stage_reached,wns_clk_ps,wns_fclk_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
T01,ete_engine,first placement; slices as views of an empty slice floorplan; 32 top chains,placed,-470.8,70.9,-603613,-8.5,not run,not run,18283 (synthesis with memories),ete_engine_first_placement.rst
T02,ete_engine,SDC ports by interface; same flow,placed,-595.4,-263.1,-1258888,-2.9,not run,not run,18283 (synthesis with memories),ete_engine_first_placement.rst
T03,ete_engine,global route of T02 at a 75.06 um strip,global route,-1291.2,,,,19.8% of the die over capacity; 753799 gcell-edge overflow,not run,,ete_engine_strip_trial.rst
S01,ete_slice,first synthesis of the complete slice at LANES 32,synthesized,-198 (estimate),,,,,,25583 (10998 cells),ete_slice_first_placement.rst
S02,ete_slice,placement at 149.15 x 296.19 um with setup repair,placed,-2.6,,-2.8,-3.0,not run,not run,28204 placed (65.3% of core),ete_slice_first_placement.rst
T04,ete_engine,S02 views; 75.06 um strip; channel blockages; setup repair after placement; 128 top chains,placed,-363.0,-211.9,-100801,-3.4,not run,not run,,ete_engine_first_placement.rst
C01,ete_engine,floorplan check on a DEF with a turned memory and a moved slice and a config with M8,check,,,,,,,,check_floorplan_bad_input.rst
S03,ete_slice,LANES 8; outline 142.83 x 285.66 um from its synthesis (64257 cells),placed,18.3,,0,3.6,not run,not run,26479 placed (65.1% of core),ete_slice_first_placement.rst
T05,ete_engine,whole slice ports fenced in regions under their slices,global placement failed (GPL-0301),,,,,,,,ete_engine_first_placement.rst
T06,ete_engine,whole slice ports in bands sized for them; 145 um slices; 75.06 um strip,placed,-768.9,76.3,-1601202,-8.3,not run,not run,,ete_engine_first_placement.rst
T07,ete_engine,only registers on slice pins fenced,placed,-721.1,106.0,-522587,-9.8,not run,not run,,ete_engine_first_placement.rst
T07R,ete_engine,global route of T07 at a 75.06 um strip,global route,-1543.3,,,,23.0% of the die over capacity; 808178 gcell-edge overflow,not run,,ete_engine_strip_trial.rst
T08,ete_engine,no fence; same slice views and top RTL as T07,placed,-294.3,26.7,-84448,10.3,not run,not run,,ete_engine_first_placement.rst
S04,ete_slice,slice RTL update (62373 cells),placed,-60.4,,-9537,3.2,not run,not run,,ete_slice_first_placement.rst
S05,ete_slice,slice traded to 1:1.8 at 150.55 x 271.08 um,placed,12.4,,0,3.6,not run,not run,,ete_slice_first_placement.rst
T09,ete_engine,99.90 um strip; 1:1.8 slices; die 638.93 x 375.30 um,placed,-415.3,144.2,-624870,21.6,not run,not run,,ete_engine_first_placement.rst
T09R,ete_engine,global route of T09,global route,-763.1,,,,14.9% of the die over capacity; 234699 gcell-edge overflow,not run,,ete_engine_strip_trial.rst
E01,ete_engine,signoff --early on T09's DEF,early,,,,,,,,ete_engine_first_placement.rst
E02,ete_slice,signoff --early on S03's DEF (partial blockage rewritten as DEF allows),early,,,,,,,,ete_slice_first_placement.rst
S06,ete_slice,CI run at 08:30; setup repair with the cell bar set again; 62124 cells,placed,6.7,,0,3.6,not run,not run,,ete_engine_place_timing.rst
T10,ete_engine,CI run at 08:30; setup repair with the cell bar set again (no delay cells as buffers); 64681 cells,placed,-270.3,114.0,-34519,-3.2,not run,not run,,ete_engine_place_timing.rst
S07,ete_slice,CI run at 09:00 (config comment change re-ran it),placed,6.7,,0,3.6,not run,not run,,ete_engine_place_timing.rst
T11,ete_engine,CI run at 09:00; same inputs as T10 but a new placement of the slice,placed,-200.5,83.5,-54005,-3.2,not run,not run,,ete_engine_place_timing.rst
T12,ete_engine,memories centred in the east half; T11's synthesis and slice views,placed,-151.9,86.9,-88034,4.2,not run,not run,,ete_engine_strip_trial.rst
T12R,ete_engine,global route of T12,global route,-362.9,,,,11.8% of the die over capacity; 125948 gcell-edge overflow,not run,,ete_engine_strip_trial.rst
S08,ete_slice,CI run at 09:25; slice scan ports given the slice-port budget of 200 ps,placed,11.6,,0,3.4,not run,not run,,ete_engine_place_timing.rst
T13,ete_engine,CI run at 09:25; memories centred in the east half; top RTL update (64286 cells),placed,-185.1,80.8,-78348,12.5,not run,not run,,ete_engine_place_timing.rst
S09,ete_slice,clock tree of S08 with repair after the tree,clock tree,-5.7,,-36,4.3,not run,not run,,ete_slice_first_placement.rst
S10,ete_slice,CI run at 10:26 on a clean clone; same slice RTL as S08,placed,11.6,,0,3.4,not run,not run,26440 cells and macros (64.8% of core),ete_engine_place_timing.rst
T14,ete_engine,CI run at 10:26 on a clean clone; lookup window of two; registered strip runs into the fetch and the merge; duplicated crossing resets,placed,-159.6,82.7,-7072,-4.0,not run,not run,,ete_engine_place_timing.rst
T15a,ete_engine,slice output registers fixed 40% of the way to the mean pin in the 40 rows under the slices,placed,-186.8,24.0,-82169,-3.8,not run,not run,,ete_engine_slice_ports.rst
T15b,ete_engine,as T15a at 50% with every register on a slice input at its pin,setup repair stopped,-1006 (repair),,,,not run,not run,,ete_engine_slice_ports.rst
T15c,ete_engine,output registers of fanout 16 or less 45% along and 45% down the strip,placed,-162.9,51.2,-6908,0.9,not run,not run,,ete_engine_slice_ports.rst
T15d,ete_engine,T15c and a buffer at every slice output pin,placed,-109.7,57.6,-3405,6.3,not run,not run,,ete_engine_slice_ports.rst
T15e,ete_engine,T15d with buffers on the scan outputs and the lookup and credit registers at their pins,placed,-112.4,43.4,-16831,5.9,not run,not run,,ete_engine_slice_ports.rst
T16,ete_engine,T15e on the slice RTL with the delta-credit change,placed,-163.7,34.6,-12799,6.7,not run,not run,,ete_engine_slice_ports.rst
T17,ete_engine,T16 with views of a routed slice on a top RTL in progress,placed,-84.6,112.2,-3065,36.1,not run,not run,,ete_engine_slice_ports.rst
T17C,ete_engine,clock tree of T17 with the routed slice's views,clock tree,-234.4,,-16572,-32.4,not run,not run,,ete_engine_slice_ports.rst
S11,ete_slice,clock tree with the memory clock pins hung on the register tree; clock wires estimated as M5; hold margin 10 ps; global route stopped at DRT-0073 (memory pins off the M4 tracks),clock tree,2.1,,0,10.0,not run,not run,,ete_slice_route.rst
S12,ete_slice,memories on the M4 pitch; stock 25% reserve on every layer,global route,-10.0 (global route),,-150,10.0,219 gcell edges over the adjusted capacity,not run,,ete_slice_route.rst
S13,ete_slice,reserve 0.30 0.25 0.20 0.15 0.10 on M2 to M6,detailed route (copy),-8.2 (global route),,-73,10.0,17 gcell edges,436,27531 design (67%),ete_slice_route.rst
S14,ete_slice,reserve 0.25 0.25 0.15 0.15 0.05; memories moved off the M5 tracks; 0.48 um between the hot-store banks,detailed route,-9.0 (global route),,-340,10.0,20 gcell edges,99,27503 design (67%),ete_slice_route.rst
S15,ete_slice,every sketch memory at one offset from the M3 and M5 tracks; sign-off setup -12.5 ps and hold -3.6 ps at SS,GDS,-16.7,,-550,7.9,24 gcell edges,0,27580 design (68%),ete_slice_route.rst
S16,ete_slice,clock tree of LVT buffers,GDS,-7.0,,-138,6.7,5 gcell edges,0,27283 design (67%),ete_slice_route.rst
S17,ete_slice,clock tree of SLVT buffers; flow repairs port hold 15 ps beyond the budgets; sign-off slack passes (SS setup +2.1 ps),GDS,-3.6,,-15,9.8,9 gcell edges,0,27119 design (66%),ete_slice_route.rst
S18,ete_slice,S17 in build/flow with a buffer at every output port; full sign-off found 8 loops through the port buffers,GDS,-2.0,,-4,10.3,6 gcell edges,0,27124 design (66%),ete_slice_route.rst
T18,ete_engine,memories on the M4 grid and the slices' track phase; top RTL with split selects; routed slice views,global route failed (congestion),-55.5,89.7,-894,,17% of the die over; 79878 tracks over on 60962 gcell edges; up to 147% at (346.6 27.4),not run,,ete_engine_slice_ports.rst
T18b,ete_engine,T18 with the memory row at the core's east edge,global route failed (congestion),-70.6,71.1,,,17.5% of the die over; up to 300% at (166.4 214.3),not run,,ete_engine_slice_ports.rst
S19,ete_slice,S18 with the port buffer on the port's own net; in build/flow; full sign-off fails on ir (VDD 1.65% and VSS 2.69% against 1%) and record and passes the rest (SS setup +4.0 ps; hold +9.9 ps at FF),GDS,-2.9,,-6,10.0,6 gcell edges,0,27124 design (66%),ete_slice_route.rst
S20,ete_slice,trial of S19 with M5 straps every 1.35 um over the sketch memories (grid script outside the project; not adopted); ir VDD 1.50% and VSS 1.79% against 1%; slack passes,GDS,-2.0,,-7,,,0,,ete_slice_route.rst
T19,ete_engine,CI run on a clean clone of 751ac11; views of the routed slice,placed (clock tree in the same run),-60.8,96.0,-2188,31.8,not run,not run,140590 cells and 63590 buffers without tap cells,ete_engine_slice_ports.rst
T20a,ete_engine,lookup registers up to 150 um from their pins toward the pu_lk pins; T19's synthesis and slice views,placed,-57.7,82.8,-472,31.9,not run,not run,,ete_engine_place_closure.rst
T20b,ete_engine,T20a; merge ready last for the buffered flag; row-input control registers at their pins; scan output buffers left to repair,placed,-68.8,88.8,-4192,12.7,not run,not run,,ete_engine_place_closure.rst
S21,ete_slice,port buffers moved to their pins and fixed before repair,GDS,1.5,,0,,,0,,ete_engine_place_closure.rst
T20c,ete_engine,T20b without the row-input registers at their pins; slice with its port buffers at the pins,placed,-54.1,95.0,-277,10.2,not run,not run,,ete_engine_place_closure.rst
T20d,ete_engine,T20c; response buffer rows written whatever ready says; place counts kept apart for ready,placed,-33.4,70.9,-532,2.4,not run,not run,,ete_engine_place_closure.rst
T20f,ete_engine,T20d; hot-flag copies with their shares; pu_rsp tag and kind registers at their pins,placed,-33.4,70.7,-126,7.3,not run,not run,,ete_engine_place_closure.rst
T20h,ete_engine,T20f; setup repair after placement closes the ends within reach,placed,21.3,28.0,0,9.5,not run,not run,141657 cells and 64608 buffers without tap cells,ete_engine_place_closure.rst
T20i,ete_engine,T20h; the router's high effort,placed,5.4,7.1,0,9.5,not run,not run,,ete_engine_place_closure.rst
T21,ete_engine,CI run on a clean clone of 6cc5abd (T20h's settings with the tag registers at their pins),placed (clock tree in the same run),-42.5,108.6,-367,1.0,not run,not run,142961 cells and 65797 buffers without tap cells,ete_engine_place_closure.rst
T22,ete_engine,clean clone of da96054 with the tag registers left to the placer and the row input's valid and kind registers up to 150 um from their pins,placed,9.3,37.8,0,9.7,not run,not run,139653 cells and 62771 buffers without tap cells,ete_engine_place_closure.rst
CT20,ete_engine,clock tree of T19 built for the top's registers first with the slices' branch after; chains walked leaf by leaf,global route,-108.6 (clock tree),,-4900,10.3,144156 tracks,not run,5590 hold buffers,ete_engine_clock_tree.rst
CT23,ete_engine,CT20 with enable launches moved up their branches and lowered routing reserves on M2 M4 M6,global route,-105.0 (clock tree),,-12000,2.2,44790 tracks,not run,6458 hold buffers,ete_engine_clock_tree.rst
CT25,ete_engine,CT23 with the chains walked over columns of two chains at a price of 8 for a step east or west,global route,-118.1 (clock tree),,-11900,5.3,31361 tracks; 17.9% of the die over,not run,8502 hold buffers,ete_engine_clock_tree.rst
T22C,ete_engine,clock tree of T22's placement on the committed tree scripts (clean clone of 14332bc with the shared clock-pin procedures),clock tree,-43.2 (clock tree),,-188,10.0,not run,not run,11607 hold buffers; slices' clock pins 166-176 ps,ete_engine_clock_tree.rst
T22G,ete_engine,global routing of T22C with the strip's reserves of 15 5 and 0% on M2 M4 M6,global route failed (congestion),,,,,19% of the die over; up to 317% at (171.0 231.4); 8680 nets must cross x 152.8 to 276.4 over 8640 tracks,not run,,ete_engine_clock_tree.rst
S22,ete_slice,S21 with the tracker's victim select by six parallel compares (trial),GDS,3.8,,0,8.5,,0,,
S23,ete_slice,M5 straps every 2.7 um; memory grid without halo; memory clock buffers on strap pairs; sign-off ir 0.48% VDD and 0.49% VSS,GDS,4.4,,0,9.3,,0,,ete_slice_power_grid.rst
T23,ete_engine,CI run on a clean clone of 37e6923 (slice with its new grid; top as T22),placed (clock tree in the same run),5.3,35.1,0,10.1,not run,not run,140067 cells and 62644 buffers without tap cells,ete_engine_place_closure.rst
T23C,ete_engine,clock tree of T23 in the same CI run,clock tree,-31.7 (clock tree),,-125,10.0,not run,not run,163412 cells and 85611 buffers without tap cells,ete_engine_clock_tree.rst
S24,ete_slice,full sign-off run on a clean clone of 37e6923 (port buffers at the pins; tracker's parallel compares; lanes' element writes; new grid),GDS,11.5,,0,9.0,,0,80163 placed cells; 66.7% of the core,ete_slice_power_grid.rst
S25,ete_slice,recorded full sign-off run (--record) on a clean clone of 9e5c42f; slice netlist as S24; SIGNOFF PASS,GDS,11.5,,0,9.0,,0,80163 placed cells; 66.7% of the core,ete_slice_power_grid.rst
T24,ete_engine,bus outputs of the ports kept as nets and the response bus run from both ends (copy of the CI build of 7399890; strip 99.90 um),global route failed (congestion),5.2,36.2,0,11.7,31077 tracks; 17.6% of the die over; up to 350%,not run,,ete_engine_global_route.rst
T25,ete_engine,strip 123.66 um (458 rows) with T23's buses,global route failed after the stage's repair,22.7,81.2,0,,first route 4306 tracks (11.7% of the die over); 89120 after the repair,not run,,ete_engine_global_route.rst
T26,ete_engine,T24's RTL on the 123.66 um strip,global route failed after the stage's repair,21.2,100.9,0,,first route 149 tracks (9.9% of the die over); 39716 after the repair added 65860 buffers,not run,,ete_engine_global_route.rst
T26G,ete_engine,T26 without the repair at global route,global route,,,,,149 tracks on 153 gcell edges,not run,,ete_engine_global_route.rst
T26R,ete_engine,detailed routing and finish of T26G,GDS,-163.9 (routed; extracted),17.2,-133414,27.1,,0,,ete_engine_route.rst
T26E,ete_engine,repair of T26R's routed design on extracted parasitics (stopped after 6 rounds),routed,-163.7 (routed; extracted),,-137619,9.4,,0,,ete_engine_route.rst
T27,ete_engine,T26 with estimates from the extraction rules and the repair of the routed design,GDS,-52.3 (routed; extracted),40.1,-5698,7.8 (SS) 4.4 (FF),1323 tracks after global route,0,147161 cells and 65801 buffers without fill and taps; 78% of the core,ete_engine_route.rst
T28,ete_engine,CI run on a clean clone of e379e7e (T27's flow),GDS (CI failed on the top's placement check and its equivalence),-52.3 (routed; extracted),40.1,-5698,4.4 (FF),,0,,ete_engine_route.rst
T29,ete_engine,T27 with the memory clocks on their own trees and the test_mode tree repaired also after placement,GDS,-102.2 (routed; extracted; before the routed repair),6.3,-111452,13.4 (SS),,0,,ete_engine_route.rst
T30,ete_engine,flow of 96e2a80: T27's placement; memory clocks on their own trees; routed repair with the test_mode tree,GDS,-25.6 (routed; extracted),56.1,-1127,7.5 (SS) 10.0 (FF),8.9% of the die over after global route,0,148565 cells and 67194 buffers without fill and taps; 78% of the core,ete_engine_route.rst
T30S,ete_engine,full sign-off run (both modes; --record) on T30's routed layout: SIGNOFF FAIL with 22 checks passed; crossings ir slack clocks electrical levels fail,signed off (failed),-26.8 (sign-off; SS),,-957,8.1,,0 (sign-off routing and drc pass),power 974.3 mW; IR 6.37% VDD 6.99% VSS,ete_engine_signoff.rst
P01-P17,ete_engine,grid trials on T30's routed database: the grid rebuilt from a changed pdn.tcl and solved by the router's drop analysis with T30S's powers and bumps,grid trial,,,,,,,VDD 48.4 to 12.3 mV; VSS 57.4 to 13.7 mV,ete_engine_power_grid.rst
S26,ete_slice,full sign-off run (both modes) in the project's build on the slice layout of 96e2a80 (same final DEF as S25); SIGNOFF PASS with 28 checks passed,GDS,11.5,,0,9.0,,0,80163 placed cells,ete_engine_signoff.rst
T31,ete_engine,clock balance after the tree (earlier form of the slice delay) and grid P13,GDS,-112.5 (routed; extracted),41.7,-21170,9.3 (FF),776 tracks after global route,0,155652 cells and 74112 buffers,ete_engine_clock_balance.rst
T32,ete_engine,grid P13 alone on the flow of 96e2a80,GDS,-67.0 (routed; extracted),77.1,-9062,-4.6 (FF),175 tracks after global route,0,153673 cells and 72128 buffers,ete_engine_clock_balance.rst
T33,ete_engine,clock balance of 49858b3 alone on T30's grid,GDS,0.4 (routed; extracted),86.7,0,10.1 (FF),1538 tracks after global route,0,151117 cells and 68528 buffers; flat timing met (setup +0.44 ps; hold +1.16 ps SS and +0.45 ps FF),ete_engine_clock_balance.rst
T34,ete_engine,clock balance and grid P16 (memories' M5 every 1.35 um; M8 and M9 2.0 um),stopped after the routed repair's first extraction,-89.4 (routed; extracted; before the routed repair),,-60862,,641 tracks after global route,,,ete_engine_clock_balance.rst
T35,ete_engine,T33 with the routed repair's setup margin of 5 ps and slew margin of 10% (commits 5a44dae and 2ad35b0),GDS,4.4 (routed; extracted),86.8,0,9.2 (SS) 10.1 (FF),1538 tracks after global route,0,151237 cells and 68648 buffers,ete_engine_clock_balance.rst
T36,ete_engine,clock balance with grid P13's M8 and M9 alone (memories as T30),stopped after the routed repair's first extraction,-87.2 (routed; extracted; before the routed repair),,-54039,,,,,ete_engine_clock_balance.rst
T37,ete_engine,clock balance with grid P16 but the memories' M5 every 2.7 um,stopped after the routed repair's first extraction,-85.1 (routed; extracted; before the routed repair),,-47390,,4408 tracks after global route,,,ete_engine_clock_balance.rst
T35S,ete_engine,full sign-off run (both modes; --record) on T35's routed layout from the project's folder: SIGNOFF FAIL with 21 checks passed; slack and electrical pass every item but their old pending rows; ir fails; clocks sdc exceptions constrained not judged (audit time-out); levels did not find the slice's run,signed off (failed),met (sign-off; SS TT FF),met,0,met,,0 (sign-off routing passes),power 975.7 mW; IR 6.37% VDD 6.99% VSS,ete_engine_signoff.rst
T38,ete_engine,T35's flow and placement with the grid completed after placement (grid P19),GDS,1.9 (routed; extracted),84.6,0,4.2 (FF),,,,ete_engine_power_grid.rst
T39,ete_engine,T38 with M9 every 6 um (grid P21),GDS,-0.2 (routed; extracted; 1 end: scan_out[211]),72.7,-0.2,8.3 (SS),,,,ete_engine_power_grid.rst
T40,ete_engine,T39 with the routed repair aiming 9 ps above zero setup (not adopted),GDS,-54.0 (routed; extracted; 47 ends),71.5,-972.9,8.5 (SS),,,,ete_engine_power_grid.rst
T41,ete_engine,T39 with every net extracted exactly in the routed repair (not adopted),GDS,-0.6 (routed; extracted; 1 end: scan_out[183]),72.1,-0.6,8.5 (SS),,,,ete_engine_power_grid.rst
T42,ete_engine,T39 with the constraints read again in the routed repair: the flow of 0d42e61 (its CI run builds the same final DEF at both levels),GDS,5.8 (routed; extracted),72.1,0,8.4 (SS) 4.6 (FF),150 tracks after global route,0,151069 cells and 68625 buffers; flat setup +3.76 ps; flat hold -0.97 ps (FF),ete_engine_power_grid.rst
S27,ete_slice,full sign-off run (--record) of edd10fe in a clean clone on the build of the CI run of 37c2f94 (slice as T35); SIGNOFF PASS with 27 checks passed,GDS,11.5,,0,9.0,,0,80163 placed cells,ete_engine_signoff.rst
T42S,ete_engine,full sign-off run (both modes; --record) on T42's routed layout from a clean clone of 0d42e61 with S27 in the build: SIGNOFF FAIL with 26 checks passed; ir and levels fail only on stale pending rows; clocks open (clock slew at TT at the 29 moved port registers),signed off (open on clocks),+8.10 (sign-off; SS TT FF),met,0,+7.99 (sign-off),,0 (sign-off drc and routing pass),power 975.5 mW; IR 1.57% VDD 1.72% VSS,ete_engine_signoff.rst
T43,ete_engine,T42's flow with a buffer for each group of late port registers in the tree step (net chosen by arrival plus the leaf stage; not adopted),GDS,-40.2 (routed; extracted; 40 ends),49.8,-675.2,10.7 (SS),,,fclk group 52 ps early against a port skew bar of 45.5 ps,ete_engine_clock_balance.rst
T44,ete_engine,T43 with each group's net chosen by measured arrival (stopped after the tree step),clock tree,,,,,,,no net brings the fclk group within 54 ps of the mean,ete_engine_clock_balance.rst
T45,ete_engine,T42's flow with the clock ECO after the routed repair: 29 registers on upper nets of the tree get chains of clock buffers (commits b45689f and 0153b54; CI run of 0153b54 builds the same final DEF),GDS,1.7 (routed; extracted),92.1,0,10.0 (SS) 4.6 (FF),,0,151073 cells; flat setup +3.76 ps; flat hold -2.33 ps (FF); level skew slice 1 -36.7 ps (SS),ete_engine_clock_balance.rst
T45S,ete_engine,full sign-off run (both modes; --record) on T45's routed layout from a clean clone of 278d268 on T45's build: SIGNOFF FAIL with 28 checks passed; clocks passes (clock slew 42.9 ps against 60 at TT); levels fails only because that build's slice GDS had no run of its own,signed off (failed on levels),+3.80 (sign-off; SS TT FF),met,0,+7.99 (sign-off),,0 (sign-off drc and routing pass),power 975.5 mW; IR 1.57% VDD 1.72% VSS,ete_engine_signoff.rst
T46,ete_engine,T45 with slice 1's clock pin given one BUFx4 by the same ECO (slice clock lag): the layout of commit 6d6b80d,GDS,1.3 (routed; extracted),92.5,0,4.6 (FF),,0,151074 cells; flat setup +3.35 ps; flat hold +1.90 ps (FF); level skew within 30 ps,ete_engine_clock_balance.rst
T46S,ete_engine,full sign-off run (both modes; --record) on T46's routed layout from a clean clone of 6d6b80d in S27's build: SIGNOFF PASS with 29 checks passed,signed off,+3.47 (sign-off; SS TT FF),met,0,+7.99 (sign-off),,0 (sign-off drc and routing pass),power 975.5 mW; IR 1.57% VDD 1.72% VSS; clock slew 42.9 ps (TT),ete_engine_signoff.rst
S28,ete_slice,A1: GPL_KEEP_OVERFLOW = 0 (placement keeps none of its timing-driven buffers) on T46's flow,GDS,1.5 (routed; extracted),,0,6.3 (FF),,,81200 cells (+1037); 6755 hold buffers,cell_breakdown.rst
T47,ete_engine,A1 at the top on T46's slice,detailed routing (not routable),,,,,5483 tracks on 3783 gcell edges (T46: 150),165466 violations; router rests,144864 cells at global routing (-5507),cell_breakdown.rst
S29,ete_slice,A2: hold repair of the tree step may take HB1xp67 to HB4xp67 (RVT and LVT),GDS,22.0 (routed; extracted),,0,7.7 (FF),,0,79428 cells (-735); 2709 delay cells,cell_breakdown.rst
T48,ete_engine,A2 at the top on S29's slice,GDS,-73.9 (routed; extracted),44.4,-17657,-3.6 (FF),334 tracks,0,147930 cells (-3144); misses from clock-gate enables launched 220 ps late in this draw's clock balance,cell_breakdown.rst
T49,ete_engine,A3: A1 and A2 together at the top on S29's slice (stopped in detailed routing),detailed routing (stopped),-7.9 (after the tree),,-11.0,,12804 tracks on 10112 gcell edges,334484 violations in the second iteration,146814 cells at global routing,cell_breakdown.rst
REC1,both,sign-off of record: make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=4 from a clean clone of 63b4300 with an empty build; both levels rebuilt byte for byte as T46; project checks pass (targets only after 7e776db and 3c137e6); both sign-off runs killed by the out-of-memory killer while other runs shared the machine (three tries),GDS; sign-off killed,1.3 (top flow; flat +3.35),92.5,0,4.6 (top FF; flat +1.90),,0 (router reports),slice 27 checks passed then routing killed; top 22 checks passed then killed; ir-check 1.17% VDD 1.52% VSS,signoff_of_record.rst
R01,ete_slice,revision B layout ECO (make revb-eco) on the routed slice of 6d6b80d (T46) with the RTL patch of e8f7b9c: 24 flops and 114 cells added; 12 resized; 2 moved; 32 swept; patch paths repaired at stepped periods,GDS,+3.3 (flow report; compare +4.5 at SS),,0,+8.5 (BC flow report; compare +59.3 at FF),,0,80269 placed cells (80163 + 138 - 32),revision_b_eco.rst
R02,ete_slice,revision B ECO with the new cells at the middle of their neighbours' bounding box (trial): 138 added; 10 resized; 1 moved,GDS,compare -25.4 at SS,,,,,not read,63 pins over the slew limit (worst 381.6 ps),revision_b_slew.rst
R03,ete_slice,revision B ECO with the slew repair ahead of the stepped timing repair (trial): 142 added; 111 resized; 10 moved,GDS,compare +8.6 at SS,,,,,not read,no pin over the slew limit; 253 cells added or resized against 150,revision_b_slew.rst
R04,ete_slice,revision B ECO with the installs flops moved to the middle of their loads (trial): 143 added; 307 resized; 56 moved,GDS,compare +8.8 at SS,,,,,not read,14 pins over the slew limit (worst 325.0 ps),revision_b_slew.rst
R05,ete_slice,revision B ECO with revision A's cells held in the stepped repair and the slew repair after it (trial): 141 added; 0 resized,GDS,compare -16.3 at SS,,,,,not read,1 pin over the slew limit (325.7 ps),revision_b_slew.rst
R06,ete_slice,R05 with a 5% slew margin and a last repair at 680 ps with revision A's cells free at 3 ps margin (trial; 1 4 and 5 ps tried too): 142 added; 9 resized,GDS,compare +6.2 at SS,,,,,not read,no pin over the slew limit; 151 cells added or resized against 150,revision_b_slew.rst
R07,ete_slice,R06 with the last margin at 2 ps (commit 09328b8): 142 added; 6 resized; 0 moved; 32 swept,GDS,+3.3 (flow report; compare +3.3 at SS),,0,+8.5 (BC flow report; compare +58.7 at FF),,0,no pin over the slew limit at SS; equivalent; chains flushed,revision_b_slew.rst
REC2,both,make signoff SIGNOFF_FLAGS=--record from a clean clone of bc69145 with an empty build; both levels rebuilt byte for byte as T46; the slice's routing check killed by the out-of-memory killer while dry runs of make signoff ran sign-off runs beside it; stopped before any verdict,GDS; sign-off killed,,,,,,,slice run lost one routing item (openroad exited with -9),signoff_of_record.rst
REC3,both,sign-off of record: make signoff SIGNOFF_REVISIONS=a SIGNOFF_FLAGS=--record from a clean clone of 5c2ef24 with an empty build (154 min 37 s); both levels rebuilt byte for byte as T46; SIGNOFF PASS at both levels and every project check passed,GDS; SIGNOFF PASS,1.3 (top flow); +3.47 (top sign-off); flat +3.35,92.5,0,4.6 (top FF flow); +7.99 (top sign-off); flat +1.90,,0 (router reports; sign-off drc 0),slice 28 checks passed; top 29 checks passed; ir-check 1.17% VDD 1.52% VSS,signoff_of_record.rst
SB1,ete_slice,sign-off of revision B's slice (signoff run signoff/ete_slice_revb.toml --record) in REC3's build on the ECO of R07 (commit b4a9ea9),GDS; SIGNOFF FAIL,+11.07 (sign-off SS),,0,+8.98 (sign-off FF),,0,design failed alone: 13 testbench runs against 12 (corrected in 909477d); electrical and every other check passed; eco_cells_changed 148,signoff_revb.rst
TB1,ete_engine,sign-off of revision B's top (signoff run signoff/ete_engine_revb.toml --record) in REC3's build (commit 773e32a); stopped before its verdict,GDS; sign-off stopped,+3.5 (sign-off timing report SS),,0,+8.0 (sign-off timing report FF),,,grid failed and ir could not run without supply bumps; frozen refused a start equal to the final layout (both corrected in 8148031),signoff_revb.rst
R08,ete_slice,revision B ECO of 29f9c78 unchanged on the slice laid out again after the lanes' forwarding and the ageing start: 148 added; 4 resized; 0 moved; 25 swept; 14 slew buffers,GDS,compare -109.9 at SS (margin -128.9; read-back -91.2),,,+58.3 (compare at FF),,0,152 cells added or resized against 150; read-back at -746.9 before repair (installs inverter INVxp33 driving 128 um),revision_b_relayout.rst
R09,ete_slice,R08 with the patch taking the equal net driven nearest to the patched register (trial): 138 added; 12 resized; 1 moved,GDS,compare +6.0 at SS (margin +50.9; read-back +34.2),,,,,not read,150 cells added or resized against 150; 4 slew buffers,revision_b_relayout.rst
R10,ete_slice,R08 with each new cell at the least half-perimeter of its nets (trial): 147 added; 4 resized; 0 moved,GDS,compare +11.6 at SS (margin +23.9; read-back +25.8),,,,,not read,151 cells added or resized against 150; 13 slew buffers,revision_b_relayout.rst
R11,ete_slice,R09 and R10 together (commit 0e44e8c): 139 added; 0 resized; 0 moved; 25 swept; 5 slew buffers,GDS,+2.1 (flow report; compare +11.0 at SS),,0,+9.6 (BC flow report; compare +57.8 at FF),,0,no pin over the slew limit at SS; equivalent; chains flushed,revision_b_relayout.rst
B01,ete_engine,RTL of be0827e rebuilt on the replaced machine's programs (reference for the mended RTL),GDS,+1.3 (flow extraction),+92.5,,,127 edges,0,,mended_slice_layout.rst
L01,ete_engine,mended RTL (lanes' forwarding and ageing start) with the flow unchanged,GDS,-133.8 (1008 ends),+29.4,-19096.7,-27.9 (SS),3118 edges,0,,mended_slice_layout.rst
L02,ete_engine,L01 with slice port setup repaired 60 ps beyond the budgets,placed,-27.3 (placed),+48.5 (placed),,,5034 edges,not run,,mended_slice_layout.rst
L03,ete_engine,L01 with slice port setup repaired 100 ps beyond the budgets,GDS,-87.1 (598 ends),+23.5,-12674.2,+29.2 (SS),4928 edges,0,,mended_slice_layout.rst
L04,ete_engine,L03 with top placement density 0.64,GDS,-51.6 (167 ends),+33.7,-2523.9,+15.2 (SS),3181 edges,0,,mended_slice_layout.rst
L05,ete_engine,L03 with top placement density 0.60,GDS,-60.9 (83 ends),+84.2,-1911.6,+20.0 (SS),1258 edges,0,,mended_slice_layout.rst
L06,ete_engine,L04 with the routed repair run again after the clock ECO,GDS,-2.3 (1 end),+33.3,-2.3,+16.1 (SS),3181 edges,0,,mended_slice_layout.rst
L07,ete_engine,L06 with M7 over the slices every 5.4 um (commit dbbe950; the layout of this tree),GDS,-0.1 (1 end),+7.0,-0.1,+10.1 (FF),not read,0,,mended_slice_layout.rst
P23,ete_engine,B01 with M7 over the slices every 5.4 um (drop trial at SS),GDS,,,,,,,,mended_slice_layout.rst
R12,ete_slice,revision B ECO with the slew repair ahead of the stepped repair on L03's slice (commit b78ef01): 140 added; 0 resized; 0 moved; 30 swept,GDS,compare +6.8 at SS (read-back +5.3),,,compare +72.9 at FF,,0,equivalent,revision_b_relayout.rst
SA1,ete_slice,sign-off of revision A's slice at SS (signoff run signoff/ete_slice.toml --record) on L07's slice,GDS; SIGNOFF PASS,+7.7 (sign-off SS),,0,+9.5 (sign-off FF),,0 (sign-off drc),12266.6 cells; drop 0.64%/0.61%; 192.2 mW,mended_slice_layout.rst
TA1,ete_engine,sign-off of revision A's top at SS (signoff run signoff/ete_engine.toml --record) on L07 (configuration of commit 2ea0982),"GDS; 21 checks passed, then ERROR (disk full), no verdict",+0.9 (sign-off SS),,,+8.4 (sign-off FF),,not reached,drop 1.69%/1.94%,mended_slice_layout.rst
TA2,ete_engine,sign-off of revision A's top at SS (signoff run signoff/ete_engine.toml --record) on L07,GDS; SIGNOFF FAIL (28 passed; clocks: port_skew/func/SS/clk 43.5 ps against 34 ps on 2 of 2140 port registers),+0.9 (sign-off SS),,,+8.4 (sign-off FF),,0 (sign-off drc),,mended_slice_layout.rst
L09,ete_engine,L07 with the final stage's port register clock ECO (commit c79c290): 2 clock pins moved onto earlier leaves; no cell added,GDS,-0.1 (1 end),+7.0,-0.1,+10.1 (FF),not read,0,,mended_slice_layout.rst
SB1,ete_slice,sign-off of revision B's slice at SS (signoff run signoff/ete_slice_revb.toml --record) on R12,GDS; SIGNOFF PASS,+6.4 (sign-off SS),,0,+9.5 (sign-off FF),,0 (sign-off drc),192.25 mW,mended_slice_layout.rst
TA3,ete_engine,sign-off of revision A's top at SS (signoff run signoff/ete_engine.toml --record) on L09,GDS; SIGNOFF PASS (29 passed),+0.9 (sign-off SS),,0,+8.4 (sign-off FF),,0 (sign-off drc),drop 1.69%/1.94%; 937.2 mW; port skew 26.2 ps,mended_slice_layout.rst
TB1,ete_engine,sign-off of revision B's top at SS (signoff run signoff/ete_engine_revb.toml --record) on L09's top around R12's slice,GDS; SIGNOFF PASS (29 passed),+0.8 (sign-off SS),,0,+8.3 (sign-off FF),,0 (sign-off drc),drop 1.69%/1.94%; 937.2 mW,mended_slice_layout.rst
L10,ete_engine,L09 with the final stage's input port ECO (commit 8f5d887): the clock gate's enable pair made one OA21x2 fed by a new BUFx6f; 5 BUFx4f clock buffers for short input registers; 9 cells to SLVT; flat setup at SS +2.54 ps (clk) and +11.69 ps (fclk),GDS,+3.0,+20.6,0,+9.1 (FF),not read,0,,mended_slice_layout.rst
TA4,ete_engine,sign-off of revision A's top at SS (signoff run signoff/ete_engine.toml --record) on L10,GDS; SIGNOFF PASS (29 passed),+0.9 (sign-off SS),,0,+8.4 (sign-off FF),,0 (sign-off drc),drop 1.69%/1.94%; 937.2 mW; port skew 26.2 ps,mended_slice_layout.rst
TB2,ete_engine,sign-off of revision B's top at SS (signoff run signoff/ete_engine_revb.toml --record) on L10's top around R12's slice,GDS; SIGNOFF FAIL (28 passed; levels: revision B's slice GDS written again after SB1 judged it),+0.8 (sign-off SS),,0,+8.4 (sign-off FF),,0 (sign-off drc),drop 1.69%/1.94%; 937.2 mW,mended_slice_layout.rst
SB2,ete_slice,sign-off of revision B's slice at SS (signoff run signoff/ete_slice_revb.toml --record) on R12 as written again on 2026-12-27 (GDS sha256 7566e991),GDS; SIGNOFF PASS,+6.4 (sign-off SS),,0,+9.5 (sign-off FF),,0 (sign-off drc),192.2 mW,mended_slice_layout.rst
SB3,ete_slice,sign-off of revision B's slice at SS in make signoff SIGNOFF_REVISIONS=b (commit f48e7d3) on R12 as written in that run (GDS sha256 51a28fad),GDS; SIGNOFF PASS (30 passed),+6.4 (sign-off SS),,0,+9.5 (sign-off FF),,0 (sign-off drc),192.2 mW,mended_slice_layout.rst
TB3,ete_engine,sign-off of revision B's top at SS in the same make signoff SIGNOFF_REVISIONS=b on L10's top around SB3's slice; the run's project checks of revision B passed (SIGN-OFF PASS),GDS; SIGNOFF PASS (30 passed),+0.8 (sign-off SS),,0,+8.4 (sign-off FF),,0 (sign-off drc),drop 1.69%/1.94%; 937.2 mW; port skew 26.2 ps,mended_slice_layout.rst
D01,ete_engine,draft on a copy of L10's build: final stage with the port register ECO's reach at 0 um and the input port ECO's cone moved without a twin,stopped in the final stage (extraction: net3947 open and a short; the cone trial gave its pin back to the wrong net),,,,,,,,mended_slice_layout.rst
D02,ete_engine,D01 with the cone trial mended (commit 2c673ab): one late port register chained and lost_writes_q[4] left 49.1 ps after the mean; the cone moved beside its gate,GDS (draft),+3.0,+20.6,0,+9.1 (FF),not read,0,,mended_slice_layout.rst
