run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
part_stub_bringup,steq_part,global_place,,,,,,9680,,stand-in with the real ports; placed-design check failed on unconnected supplies of placement buffers
node_synth,steq_node,synth,,,,,,3674,16093,partitions as black boxes; SLVT 15.7%; early sign-off PARTIAL after the shift-mode link budgets were fixed
part_synth,steq_part,synth,,,,,,12030,54228,RTL of 07:25; 6479 flops; SLVT 16.4%; 1.9 times the planned 29000 cells
part_gp_first,steq_part,global_place,-92.6,-40134,7.7,,,13343,65374,outline 163.6 x 143.6 um; utilization 58.4% failed the floorplan check
part_synth_hier,steq_part,synth,,,,,,,,SYNTH_HIERARCHICAL=1 netlist unreadable by OpenSTA (STA-0171 on signed ports); flat kept
part_gp_outline,steq_part,global_place,-90.7,-36584,7.4,0.194,,13323,65261,outline 167.9 x 148.0 um with 10% placement growth; utilization 55.1%; both checks and early sign-off pass
part_gp_abc,steq_part,global_place,-175.4,-106705,7.7,,,13235,64541,SYNTH_ARGS without -noabc: 52943 cells at synthesis but twice the negative slack; -noabc kept
node_synth_0820,steq_node,synth,,,,,,3734,16434,RTL of 08:20; SLVT 25.7%; early sign-off PARTIAL (sdc constrained exceptions pass)
part_gp_0820,steq_part,global_place,-334.5,-102131,7.9,0.194,,12383,57523,RTL of 08:20: 46621 cells at synthesis; outline 161.7 x 141.8 um; utilization 55.6%; worst path an unbuffered 29 fF net
part_resize_0820,steq_part,resize,-198.1,-89658,7.9,,,12394,,after repair_design; worst paths are logic depth of 26 to 35 cells
part_resize_head,steq_part,resize,-214.7,-84261,7.7,,,12363,57203,trimmed RTL at 5ade914: 46484 cells at synthesis; SLVT 8.2%; worst an update product of the lane; 19-bit adds mapped as ripple carries
part_resize_booth,steq_part,resize,-99.0,-20036,8.0,,,12327,56588,same RTL with SYNTH_ARGS -noabc -booth -arith_tree: 47687 cells at synthesis; SLVT 11.6%; lane netlist matches its golden model
part_resize_pipe,steq_part,resize,-19.9,-2953,7.5,,,12392,54525,pipeline stages in lane; normalization and rotators: 49986 cells at synthesis; SLVT 11.7%; write-back word late at two lanes so not kept
part_resize_pipe_lanes,steq_part,resize,-59.7,-4075,7.5,,,12438,55360,tap add and saturation in one stage; bench and unit regression at one and two lanes pass; gradient stage mapped 40 ps slower
part_resize_final,steq_part,resize,-15.7,-95,7.6,,,12273,53157,gradient in slices; outline with 3% placement growth (161.5 x 141.8 um; utilization 55.1%); 49024 cells at synthesis; SLVT 12.3%; floorplan and placed checks pass
node_gp_first,steq_node,global_place,-743.3,-219721,16.5,,,,,views of the partition of 08:31; die 352.6 um square; first grid stopped at PDN-0179 and the first placement failed the placed-design check on VSS and VDD_SW; functional mode -199.1 ps
node_gp,steq_node,global_place,-355.4,-165897,8.9,0.192,,2702,16918,views of the partition of 09:30 (164.5 x 144.7 um); die 358.1 x 358.0 um; functional mode -355.4 ps and -18359 ps; checks fail on VDD_SW islands and one combiner cell in a channel
node_resize,steq_node,resize,39.6,0,8.5,,,,17251,views of part_resize_final (161.5 x 141.8 um); die 352.2 x 352.1 um; functional and mbist modes +39.6 ps at SS after repair_design; shift +3773 ps; flow SDC with scan_en free -215.7 ps; VDD_SW islands fail the placed check
part_cts_first,steq_part,cts,-2.7,-5.1,10.0,,,12705,57121,slow and fast corners; BUFx12 tree with M5 clock wires; SRAM clocks on leaf nets; SDC read again after the tree; fast setup +137.8 ps; hold +24.3 slow and +10.0 fast; 1866 hold buffers
part_grt_first,steq_part,global_route,-31.2,-365.3,10.0,0,,12759,57693,M2 to M6 at 17.9% use; repair on global-route parasitics from -68.6 ps; 27 endpoints left on lane logic depth; fast setup +94.9 ps; hold +29.4 slow and +10.0 fast
part_route_first,steq_part,detailed_route,,,,0,14793,12759,57693,stopped after the first pass (23 min on 6 threads); markers mostly M2 end-of-line and shorts; no routed database
node_cts_trial,steq_node,global_route,,,,,,,,views from the placed partition; DPL-0036 on 985 cells until repair buffers were moved off the partitions; tree across the partitions (strip registers within 57 ps) and the partitions on a branch of their own; global route stopped by hand in its 27th extra iteration with overflow left
part_route,steq_part,detailed_route,-15.5,-487.1,,0,2,,,66 min on 10 threads; two M4 spacing markers where SRAMs of a column abut; flow report on one SPEF read
part_signoff_base,steq_part,signoff,-5.7,-11.5,3.7,,2,7380,53825,full sign-off run on the routed partition: 22 checks pass; rtl structure routing slack electrical record fail; power 50.3 mW; drop 0.35%; lines 99.0% and branches 98.9%
part_eco,steq_part,eco,-24.6,-184.0,,0,2,,,scan_out ports buffered; 12 cells resized and 3 cloned for setup; 231 hold buffers; 479 nets routed again in 64 passes; flow report on one SPEF read
part_signoff_eco,steq_part,signoff,-24.6,-109,9.8,,2,,54063,full sign-off run with --record after the ECO: 23 checks pass; rtl structure routing slack fail; electrical passes; power 50.3 mW; drop 0.35%
node_route,steq_node,global_route,,,,32977,,,,error store on the centre line: tree balanced to 8 ps with 3 delay buffers; 1735 hold buffers; global route overflow (probe with 3 extra iterations) between x 150 and 200 um where the partitions' buses enter the strip
node_route_2,steq_node,global_route,-41.7,-131752,,16249,,,,error-store SRAMs beside the north partitions' pins: horizontal overflow gone; vertical overflow on M3 and M5 over the north partitions with M7 3.6% used; flow SDC with scan_en free after the tree
node_route_3,steq_node,global_route,2.5,0,9.8,0,,,,views of part_eco; M8 at zero capacity as the router's top layer so that M7 stays open over the partitions; flow SDC gives test_mode and scan_en the whole period; 538 hold buffers; hold +21.9 slow and +9.8 fast
part_freeze_grt,steq_part,global_route,-16.2,-46.6,10.0,0,,,,RTL of b0d4b5f (frozen) with the SRAM spacing of L3; 1856 hold buffers after the tree; 924 endpoints repaired from -41.4 ps; fast setup +119.0 ps
part_freeze_route,steq_part,detailed_route,3.5,0,,0,0,,,53 min on 10 threads; no marker; five slew misses up to 2.5 ps over 320 ps; flow report on one SPEF read
part_freeze_eco,steq_part,eco,2.6,0,,0,0,,,scan_out ports buffered; 1 cell pin-swapped for setup; 197 hold buffers; 400 nets routed again clean in 4 passes; flow report on one SPEF read
part_signoff_freeze,steq_part,signoff,2.6,0,9.3,,0,,,full sign-off run on part_freeze after its ECO: 23 checks pass; structure routing slack fail only on pending rows with nothing left under them; repeated without those rows: 26 pass and rtl open; power 50.2 mW; drop 0.34% VDD and 0.38% VSS; 49092 cells at synthesis
node_freeze_grt,steq_node,global_route,14.9,0,10.0,0,,,,views of part_freeze; layer adjustment 0.15 on M2-M7 with M8 at zero capacity (0.25 left 17 overflows on M6 after 30 extra iterations); 67 setup endpoints repaired and 415 hold buffers; clk group +53.7 ps slow; tree 0.7 ps between the partitions' registers and the top's
node_freeze_route,steq_node,detailed_route,,,,0,1,,,12 threads; markers 6666 790 423 10 5 then 1 to the end of 64 passes: an M6 short of edge_err_valid[0] 0.25 um into u_part2's edge
node_signoff_freeze,steq_node,signoff,-30.2,-49.2,-5.5,,1,,21641,first full sign-off run on a routed node (drc had not reported when recorded): 20 checks pass; crossings electrical slack routing ir fail (gatesim only on a stale pending row); top drop 6.40% VDD; slew 55 pins over at SS; flat timing func SS -75.7 ps on scan paths
ir_pad,steq_node,signoff,,,,,,,,signoff --only ir on node_signoff_freeze's layout with each bump as rows of points along the straps under its pad: drop 5.49% VDD 3.43% VSS 2.71% VDD_SW (6.40 5.76 3.53 with one point a pad)
node_grid_grt,steq_node,global_route,0.2,0,10.0,0,,,22334,third M9 track carries VDD across the partitions; partition inputs limited to 150 ps in the views (1377 placement buffers); layer adjustment 0.05 (0.15 left 63 overflows at the north partitions' inner edges and 0.10 two); 334 hold buffers
node_grid_route,steq_node,detailed_route,-67.1,-161.9,,0,11,,,14 threads 50 min; route stopped after 6 passes (7154 894 588 36 13 13 11); 11 shorts with u_part2's obstruction at its east edge from repair buffers' nets; setup from the flow's extraction on u_part0 scan_out[3] to the port in func
node_grid_signoff,steq_node,signoff,-6.5,-32.8,-3.9,,11,,22334,full sign-off run on node_grid without ECO (42 min): 23 pass incl. drc lvs gatesim rtl mutants; open crossings (scan-in setup false path; fixed and re-run clean) electrical (84 slew pins) slack routing (11 shorts) ir (1.64% VDD 3.16% VSS 2.56% VDD_SW); power 221.2 mW; flat timing setup -6.5 hold -11.2 ps
views_hold,steq_node,study,,,,,,,,flat hold -11.2 ps at FF on node_grid from the node's sample registers into u_part3 where the node against the partition's FF view met it (+3.7 ps); the view's 92.6 ps hold leaves out the 5% derates and the clock slew; views get 70 56 and 50 ps of clk slew at SS TT and FF and the node's implementation SDC 25 ps of hold uncertainty on the partition clock pins; no STA-1111 at FF with one corner a session
ir_layers,steq_node,study,,,,,,,,node_grid's drop taken apart layer by layer in OpenROAD's analysis with sign-off's resistances and powers (sign-off's figures within 0.1 mV); M8 and M9 take 11.5 of 17.9 mV on VDD_SW and 11.6 of 22.1 mV on VSS; two pairs of 1.36 um M8 straps a pitch: VSS 3.16% to 2.56%; MY copies get a grid of their own; own check scripts/top_drop.sh spreads each partition's current over its 416 landings
part_keep_route,steq_part,detailed_route,,,,0,0,,,RTL with keep attributes on the merged registers; 59 min; no marker
part_keep_eco,steq_part,eco,,,,0,0,,,345 cells new or resized; 675 nets routed again; no marker
part_keep_signoff,steq_part,signoff,0.7,,9.1,,0,22925,49199,full sign-off run: 28 pass incl. rtl (7 of 7); clocks fail: 70.2 ps clock slew at TT on 3 of 6814 pins (limit 60) behind a leaf that carried two SRAMs; power 50.29 mW; build folder lost with its machine
part_sram_leaf,steq_part,global_route,-27.3,-129.7,,0,,,,each SRAM on a leaf buffer of its own at its clock pin; SRAM clock pins 20.8 to 22.6 ps and register clock pins at most 17.8 ps at TT on global-route estimates (82.9 ps at the ring SRAM with the buffer beside the leaf); fast setup +125.9 ps
part_sram_leaf_signoff,steq_part,signoff,-27.4,-34.3,8.7,,0,22925,49199,full sign-off: 26 pass incl. clocks and rtl; slack fails after an ECO clone (-3.35 ps before the ECO); ir 0.55% VDD and 0.52% VSS at an SRAM clock buffer at the end of a rail between SRAM columns; power 50.31 mW
part_closure,steq_part,eco,-1.5,-1.5,8.3,0,0,22925,49199,SRAM clock buffers on their row's M5 strap; ECO without clones: 390 cells and 756 nets; sign-off 28 pass incl. clocks ir rtl; slack -1.5 ps on one endpoint; drop 0.33% VDD and 0.37% VSS; 50.31 mW
node_closure_trial,steq_node,detailed_route,,,,0,33,,,partition views from a globally routed partition; 33 shorts at u_part2's east edge after six passes from via stacks in GCells straddling the edge; with M7 closed within 1 um of the east and west edges: 0
node_closure,steq_node,signoff,2.4,,0.9,0,0,124340,16728,after its ECO: 23 pass incl. routing slack drc lvs rtl gatesim mutants; clocks fail (port skew 62 ps; one clock pin 102 ps at TT); electrical 2 slew pins and 2 scan_out ports unbuffered; ir VDD 2.14% VSS 1.20%; levels and record fail
part_closure2,steq_part,signoff,15.0,0,8.3,0,0,22925,49199,ECO delays the clock of two registers short of 5 ps of setup (first_positive[31] clocked 39 ps before its launch); flow -2.60 -> +2.18 ps; sign-off 28 pass and slack fails only on its stale pending row; drop 0.37%; 50.31 mW
node_closure2,steq_node,eco,,,,0,0,,,diagnosis build on the first part_closure2 views: port registers 405 to 486 ps after the tree; after the ECO's port-clock step 414 to 461 ps at SS; 4 registers on trunk nets with up to 77.6 ps clock slew at TT; ECO repair buffer moved off u_part3 left tap_wr_antenna[1] at 292 ps
ir_channel_ties,steq_node,study,,,,,,,,south half of the centre channel hung on 146 um of M7 once supplies_join replaced every VDD stub; on node_closure2's placed database (VDD only and no partition load) ties on every fourth VDD_SW M8 track take the south half from 11.22 to 9.03 mV; the M9 join to 8.50 mV broke M9.W.5 in node_closure4 and was taken out
node_closure3,steq_node,global_route,,,,2,,,,trunk registers to leaves and port clocks after the tree; 1 um corner extension of the M7 closure; stopped with 2 overflows on M6 inside u_part2's east edge
node_closure4,steq_node,detailed_route,,,,0,0,,,centre-channel VDD ties; M7 closed only in the straddling GCell column (2 overflows with two columns and none with one); 0 markers after 5 passes; first ECO stopped with DRT-1231 and was run again with the access retry
node_closure4_signoff,steq_node,signoff,10.4,0,0.1,0,8,124340,22758,after its ECO: 26 pass incl. slack clocks routing lvs levels; electrical fails (tap_wr_antenna[1] 205 ps); drc fails M9.W.5 on the joined centre-channel VDD strap (join taken out since); ir VDD 2.00% VSS 2.56%; 222.0 mW
ir_channel_straps,steq_node,study,,,,,,,,east-side rails of the centre channel 4.4 um from their M5 strap; M9 bridges and a south-half M5 strap with the rails' stacks; worst VDD 13.37 -> 9.71 mV in OpenROAD's analysis with sign-off powers
clean1,steq_node,eco,-11.9,-20.9,-16.5,0,0,,23157,from an empty build at a815640 (+8bd1a38 7b1a644 82e2ce0 before their stages); slack before the ECO under the flow constraints; ECO routed to 0 markers; electrical-only sign-off found u_part1/tap_wr_data[23] at 155.1 ps behind an ECO BUFx6f; stopped
clean2,steq_part,signoff,15.0,0,8.3,0,0,22925,53921,SIGNOFF PASS 27 checks; same figures as part_closure2
clean2,steq_node,signoff,19.7,0,0.3,0,0,124341,23157,make signoff again at b4157b3 after the ECO buffer change; SIGNOFF OPEN 27 pass; ir open on VSS 2.56% at u_part1's load point; VDD 1.63% VDD_SW 1.80%; 222.1 mW
t1,steq_node,signoff,43.2,0,6.7,0,0,124341,,node rebuilt from synthesis at 75 ps setup uncertainty on the partition clock pins (flow constraints) on clean2's partition; ECO sized 30 and added 387 hold buffers; slack electrical clocks routing drc lvs pass; flat timing passes (+15.0/+6.7 ps); power and ir not valid (no partition run in its folder)
clean4,steq_part,signoff,15.0,0,8.3,0,0,22925,53921,make signoff from empty at 790a750 in one go (2 h 39 min at 13 threads); SIGNOFF PASS 27; hand-off reports in handoff_clean4.rst
clean4,steq_node,signoff,43.2,0,6.7,0,0,124340,22869,same run; SIGNOFF OPEN 27 pass; ir open on VSS 2.56% (tool: row); VDD 1.61% VDD_SW 1.80%; flat timing passes; own top drop VSS 1.12%; 222.0 mW; hand-off reports in handoff_clean4.rst
ir_retry_1.6d,steq_node,signoff,,,,,,,,signoff 1.6d run again on 2026-12-23 with --only on power and ir on clean4's node in its clone (out folder outside the build); same result as clean4: power 221.99 mW; ir OPEN on VSS 2.5644% at u_part1 (262.071 78.837) 18 mV; VDD and VDD_SW pass
ecotest,steq_node,eco,,,,0,0,,22869,make eco-node FLOW_CORES=8 at 9e25b23 (ECO access retry changed) on a copy of clean4's build; final and eco stages redone; ECO log equal to clean4's apart from paths and threads (415 cells; 751 nets; 0 markers); 6_final.def and 6_final.v identical
grid18,steq_node,ir-study,,,,,,,,top_drop.sh lumped and spread on clean4's final node with the grid rebuilt by the old and new pdn.tcl and supplies_join.tcl (M7 pair at partition middles; MY M9 offset); lumped VDD/VDD_SW/VSS 1.61/1.80/2.56% old and 1.61/1.46/1.69% new; spread 1.61/1.36/1.21% old and 1.61/1.30/1.17% new; 1.52 um M8 variant left VDD_SW unconnected (PSM-0069) and was not taken
libfix,steq_node,views,,,,,,,,handoff_timing_model.tcl with full clock-tree latency on clean4's database: SS clk max 204.90 -> 461.43 ps (rise) and 218.16 -> 499.27 ps (fall) above min 343.69/373.83; FF unchanged (SRAM is the latest pin); check_clock_tree_arcs.py fails on clean4's old SS view
trial18,steq_node,eco,15.1,0,,0,0,,,make eco-node FLOW_CORES=5 at f5ae92c (M7 pair; MY M9 offset) on a copy of clean4's build; grt 0 overflow (M7 1.62%); route and ECO 0 violations; signoff 1.6d --only power ir: VDD 1.61% VDD_SW 1.46% VSS 1.69% pass; 221.99 mW
clean6,steq_part,signoff,15.0,0,8.3,0,0,22925,53921,release 1.0: make signoff from empty at d5426e7 in one go (3 h 06 min at 13 threads); SIGNOFF PASS 27; --release SIGNOFF PASS 28; drop VSS 0.37% VDD 0.33%; 50.31 mW; mutants 26/30 all and 18/20 control
clean6,steq_node,signoff,43.2,0,6.3,0,0,124341,22869,release 1.0: same run; SIGNOFF PASS 28; --release SIGNOFF PASS 29; drop VDD 1.61% VDD_SW 1.46% VSS 1.69%; own top drop spread 1.61/1.30/1.17% and lumped 1.61/1.46/1.69%; flat +15.0/+6.3 ps; 222.0 mW; cells 238553 open
mutants_survivors,steq_node,mutants,,,,,,,,signoff 1.6d --only lock design bench mutants after the bist run gained a supply trip in the 256x64 March and a clean run after it; all 26 -> 27 of 30 (86.7 -> 90%); control 18 of 20 (90%) unchanged; mutant 11 caught by test=bist; 4 21 26 98 100 survive and are equivalent at the ports; bench passes at both levels
mutants_partition,steq_part,mutants,,,,,,,,signoff 1.6d mutation check with the new run smoothing (STEP 0x804): all 27 of 30 (90.0%) and control 18 of 20 (90.0%) against 26 of 30 (86.7%) and 18 of 20 on clean6; mutant 28 caught; 6 11 16 91 107 survive since no specified input shows them at the node's ports with fault-free memories
clean7,steq_part,signoff,5.0,0,1.5,0,0,22925,,release 1.1 candidate: make signoff at 7522ca4; SIGNOFF PASS 27; --release PASS 28; 34.69 mW; drop 0.37%
clean7,steq_node,signoff,47.0,0,-4.3,0,0,124341,,same run; SIGNOFF FAIL on slack (hold psum_in_data[17] to u_comb.in_data[17] at FF); 154.07 mW; VDD 1.40% VDD_SW 1.01% VSS 1.16%
clean8,steq_part,signoff,6.1,0,9.0,0,0,22925,54097,release 1.1 at 2c9e9cb; SIGNOFF PASS 27; --release PASS 28; 34.69 mW; drop 0.37%; mutants 27/30 18/20
clean8,steq_node,signoff,45.9,0,9.7,0,0,124341,23643,release 1.1; SIGNOFF PASS 28; --release PASS 29; 154.16 mW; VDD 1.43% VDD_SW 1.01% VSS 1.16%; cells 240031 open
window_trial,steq_part,power,,,,,,,,signoff power and ir of release 1.1's partition over the full-rate window (passes 1 to 6): 41.33 mW and 0.377% against 34.69 mW and 0.37% over the run; goals restated at 45.0 and 200.0 mW
clean9,steq_part,signoff,6.0,0,1.3,0,0,22925,57984,release 1.2 candidate: six makes in one clone (ECO closing passes mended between them); sixth at 5c60316: SIGNOFF PASS 27; --release PASS 28; 42.37 mW; drop 0.45%; utilization 58.9% open
clean9,steq_node,signoff,32.2,0,2.9,0,0,124341,24262,sixth make SIGNOFF FAIL on clocks (sample_data_late[27] on trunk net7838; 97.6 ps slew at TT); seventh at d718ee4 SIGNOFF PASS 28 and --release PASS 29; 187.33 mW; VDD 1.83% VDD_SW 1.23% VSS 1.42%
clean10,steq_part,signoff,6.0,0,1.3,0,0,22925,57984,release 1.2: make signoff from empty (6b2ecaa then 47d53f4 before sign-off); SIGNOFF PASS 27; --release PASS 28; 42.37 mW; drop 0.45%; mutants 27/30 18/20; utilization 58.9% open
clean10,steq_node,signoff,32.2,0,2.9,0,0,124341,24262,release 1.2; SIGNOFF PASS 28; --release PASS 29; 187.33 mW; VDD 1.83% VDD_SW 1.23% VSS 1.42%; mutants 27/30 18/20; own checks pass but targets (cells 256198; utilization); 3 h 27 min at 13 threads
gp_keep,steq_part,cts,-56.6,-11165.3,,,,22925,,placement with GPL_KEEP_OVERFLOW 0 at db67180: cell area 7611.0 against 7672.2 after the clock tree; 622 endpoints failing setup against 2; not routed
clean11,steq_part,signoff,4.0,0,9.8,0,0,22925,56594,RTL with F7 mended at 0c2c333 then db67180 before sign-off; SIGNOFF PASS 27; --release PASS 28; 41.98 mW; drop 0.40%; mutants 27/30 18/20; utilization 58.3% open
clean11,steq_node,eco,,,,,848,124341,,node ECO stops on DRT-1231 (u_store.g_store[0].u_sram.read_compare/SE); access retry leaves 848 router markers in three makes (0c2c333; a9b5e10 with padding; 94e60ec); pass 2 setup +3.62 ps hold +9.85 ps and 1 slew that repair left; stopped in pass 3; no node sign-off
eco_session,steq_node,eco,,,,,0,,,clean11's routed node at c2e463d with 8 threads: the ECO's first route stops on DRT-1231 in a new session too; a second detailed_route in that session starts from the stopped run's 848 markers; a new session with the 300 nets near the cell destroyed routes to 0 markers in six iterations
clean11,steq_node,signoff,10.2,0,10.0,0,0,124341,24280,release 1.3 at c2dde76 (fourth make of the clone); ECO session 1 after DRT-1231 routed to 0 markers; SIGNOFF PASS 28; 185.49 mW; VDD 1.72% VDD_SW 1.22% VSS 1.41%; mutants 27/30 18/20; own checks pass but targets (cells 250656; utilization 58.3%)
clean12,steq_node,signoff,10.2,0,10.0,0,0,124341,24280,release 1.3 at c2dde76 in one make from an empty build/ (02:23 to 05:57); same verdicts and figures as clean11 (report.json differs only in rtl_simulation_s); partition and node --release PASS 28 and 29; targets check misses cells 250656 and utilization 58.3%
