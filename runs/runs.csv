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
