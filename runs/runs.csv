run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth_first,2026-12-23,uncommitted,frb_quarter,synth,-62.5,-380.9,,,,16259.9,30670,32 lanes; ideal clocks before repair; estimate met by 5 ps
synth_first,2026-12-23,uncommitted,frb_replay,synth,-130.4,-169580.0,,,,7117.2,35641,32 lanes; ideal clocks before repair; estimate met by 4 ps
synth_first,2026-12-23,uncommitted,frb_top,synth,32.8,0.0,,,,3392.3,22493,partitions as black boxes; same at 16 lanes
synth_first,2026-12-23,uncommitted,frb_quarter,synth,-44.9,-276.9,,,,15927.3,28862,16 lanes; ideal clocks before repair; estimate met by 3 ps
synth_first,2026-12-23,uncommitted,frb_replay,synth,-111.9,-134314.6,,,,7113.8,34754,16 lanes; ideal clocks before repair; estimate met by 3 ps
flat_placed,2026-12-23,uncommitted,flat,placed,44.0,0.0,-10.9,,,,215176,func; setup at SS and hold at FF; placement estimate per level; ideal clocks; fails on 4 undriven top nets and unstitched chains
flat_placed,2026-12-23,uncommitted,flat,placed,291.4,0.0,-10.9,,,,215176,shift; setup at SS and hold at FF; placement estimate per level; ideal clocks; fails on 4 undriven top nets and unstitched chains
place_first,2026-12-23,uncommitted,frb_quarter,placed,47.9,0.0,29.4,0,,6180.6,32750,first netlist; core 249.696 x 125.280 um; 56.2% utilisation; ideal clocks
place_first,2026-12-23,uncommitted,frb_replay,placed,59.3,0.0,44.4,0,,5850.4,37915,first netlist; core 139.536 x 90.720 um; 63.3% utilisation; ideal clocks
place_first,2026-12-23,uncommitted,frb_top,placed,44.0,0.0,40.7,37652,,6523.6,46226,first top netlist with 4 quarter pins dropped; core 264.384 x 641.520 um
place_fenced,2026-12-23,uncommitted,frb_quarter,placed,29.0,0.0,29.4,0,,6417.1,34095,current RTL; BUFx6f on every output port; core 250.992 x 125.280 um; 56.7%
place_fenced,2026-12-23,uncommitted,frb_replay,placed,34.1,0.0,44.4,0,,5858.1,37846,current RTL; BUFx6f on every output port; 63.3%
place_fenced,2026-12-23,uncommitted,frb_top,placed,72.1,0.0,40.7,,,7602.6,56886,current RTL; fenced columns; drivers kept; 42% of the die over capacity at global route (16407 gcell edges short)
ci_placed,2026-12-23,bf371cb,frb_quarter,placed,29.0,0.0,29.4,,,6417.1,34095,CI clone; ideal clocks; 56.9% utilisation
ci_placed,2026-12-23,bf371cb,frb_replay,placed,49.1,0.0,33.4,,,5881.9,37692,CI clone; ideal clocks; 63.6% utilisation
ci_placed,2026-12-23,bf371cb,frb_top,placed,65.6,0.0,40.7,,,7508.4,54804,CI clone; ideal clocks; partitions as abstracts
ci_placed,2026-12-23,bf371cb,flat,placed,52.8,0.0,33.4,,,,,func SS setup and hold; placement estimate; fails on unstitched scan inputs
route_study,2026-12-23,uncommitted,frb_top,global_route,,,,16407,,7602.6,56886,first fenced top; 20288 repair buffers on lane wires; 42% of the die over capacity
route_study,2026-12-23,uncommitted,frb_top,global_route,,,,1208,,,,trial: first top with the lane repeaters removed; 1524 lane wires over 320 ps
route_study,2026-12-23,uncommitted,frb_top,global_route,63.8,0.0,40.7,649,,5978.4,34252,stretch fences; BUFx12f drivers before placement; repair off lane wires; 1736 lane wires over 320 ps
route_study,2026-12-23,uncommitted,frb_quarter,global_route,31.1,0.0,29.4,0,,6610.8,34018,BUFx16f on output ports
route_study,2026-12-23,uncommitted,frb_top,global_route,57.9,0.0,40.7,2099,,6434.9,36390,one lane repeater over 230 um (1662); 546 lane wires over 320 ps
route_study,2026-12-23,uncommitted,frb_top,global_route,59.2,0.0,40.7,2891,,6811.3,37846,one lane repeater over 170 um (3106); 109 lane wires over 320 ps
route_study,2026-12-23,uncommitted,frb_top,global_route,-98.6,-1345.2,40.7,0,,6725.1,35546,flow now: reset gates fenced; 3853 lane repeaters; 2 lane wires over 320 ps; regrouping link misses setup
route_first,2026-12-23,78c4e99,frb_quarter,final,40.0,0.0,-11.6,0,0,7136.2,40219,whole sign-off run; setup and hold from sign-off; hold miss in shift at scan_in[0]; built before the shift hold repair
route_first,2026-12-23,56ab238,frb_replay,final,7.5,0.0,10.8,0,0,,40882,flow's extracted figures at SS and FF; shift hold repaired in 9_groute
route_first,2026-12-23,56ab238,frb_quarter,detail_route,,,,0,1,,,shift hold repaired in 9_groute; one router violation left after 13 rounds; the route stage now calls the router up to three times
route_first,2026-12-23,56ab238,frb_top,cts,-11.1,-27.8,-43.6,,,8609.7,54584,trunk and trees; insertion 665 ps at SS; 173.9 ps of skew; 11020 hold cells (11.1% of cell area)
route_first,2026-12-23,56ab238,frb_top,global_route,,,,7949,,,,9% of the die over what detailed routing can fill; 2426 nets across the Q2 and Q3 channel against 2118 tracks
top_route,2026-12-24,fbce443,frb_top,final,2.6,0.0,10.1,0,0,9336.4,59388,E11 settings; flow's extraction; sign-off read hold -10.1 ps at FF at the west lane inputs
top_route,2026-12-24,uncommitted,frb_top,global_route,-128.7,,,70555,,,,M8 every 10.8 um and reordered scan chains; overflow after hold repair (GRT-0232); dropped
top_route,2026-12-24,uncommitted,frb_top,detail_route,,,,0,4,,,2.0 um M8 and M9 straps evenly spaced; four M8 spacing violations between supply pieces; dropped
top_route,2026-12-24,uncommitted,frb_top,detail_route,,,,0,3211,,,stacks cut to 4 rows in the grid stage; placement moved; route stopped after 8 passes
top_route,2026-12-24,6c72d03,frb_top,final,-1.6,-1.6,10.1,0,0,,59773,hold stage with FF alone on port paths (385 cells); sign-off hold -5.4 ps at FF
top_route,2026-12-24,uncommitted,frb_top,final,-27.9,-431.9,10.1,0,0,,61663,hold stage with FF alone, margin 15 ps (2275 cells); setup broken; dropped
top_route,2026-12-24,23a43a5,frb_top,final,6.3,0.0,3.5,0,0,9477.5,61066,sign-off figures; hold stage on constraints read after extraction (1678 cells); IR 16.8%
top_closure,2026-12-24,75e8bc9,frb_quarter,final,8.5,0.0,10.1,0,0,7242.1,41666,constraints read on the tree; hold repair without size-down; sign-off setup +29.1 hold +10.1 ps; SIGNOFF PASS
top_closure,2026-12-24,75e8bc9,frb_replay,final,33.6,0.0,11.1,0,0,6425.3,41275,constraints read on the tree; hold repair without size-down; sign-off setup +39.9 hold +11.0 ps; SIGNOFF PASS
top_closure,2026-12-24,f3d3578,frb_top,final,2.4,0.0,-1.1,0,0,9110.6,56636,T1: scan chains as in the RTL; hold cells 12.96%; sign-off setup -7.8 hold -4.0 ps; 43 slew pins
top_closure,2026-12-24,3f44777,frb_top,detail_route,,,,0,23,,,T2: H-tree; groute setup -59.5 hold -41.7 ps; 23 router violations at the west column; stopped
top_closure,2026-12-24,6c2eda1,frb_top,final,1.3,0.0,9.2,0,0,9280.7,58145,T3/T4: hold cells barred in routed repair; ECO splits and clock limit (94d57c5); hold cells 13.90%
power_grid,2026-12-24,uncommitted,frb_top,global_route,-198.1,,-16.2,0,,,,grid C (M8 every 5.4 um; M9 4.4 um every 10.8 um) in the layout flow; stopped in detailed route
