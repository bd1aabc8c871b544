run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,notes
001,2026-12-21,34992b8,synthesis,,,,,,10776,first full synthesis: 72262 cells (36 macros) at LANES=8; SLVT 17.4%
002,2026-12-21,34992b8,place,-77.7,-1566,7.1,,,,first placement without repair_timing; core 338.7 x 211.7 um; 66.2% after placement
003,2026-12-21,cee788a,place,-23.3,-357,5.5,,,,synthesis with 80 ps setup margin; 77048 cells; SLVT 24.2%
004,2026-12-21,cee788a,place,-49.4,-619,7.1,,,,synthesis with 80 ps margin and high effort; 75809 cells; SLVT 21.2%
005,2026-12-21,d17f32c,place,-34.8,-698,6.8,,,,lane/map/weighting RTL fixes plus 60 ps synthesis margin; 76863 cells; SLVT 20.8% (40 ps margin: -40.1 ps; 17.4%)
006,2026-12-21,36ad7d0,place,21.7,0,-7.3,,,47659,netlist of 34992b8; setup repair sizing within each Vt (with Vt swaps +26.9 ps but SLVT 29.6%); hold with ideal clocks
007,2026-12-21,c3d6537,cts,-7.4,-7,5.1,,,48475,"tree builder alone, SLVT x8-x24 buffers, SRAMs kept in the tree; clk flops 326-356 ps, SRAMs 302-342 ps; hold buffers 4.0%; trunk try spread 276 ps"
008,2026-12-21,ce0ccf6,route,12.3,0,1.7,0,0,48894,"first routed layout, netlist of 34992b8; sign-off setup +15.7 SS, hold +0.5 FF, slack and clocks pass, port_buffers fail (axi_rst_n); hold buffers 5.8%"
009,2026-12-21,e5f64e4,route,8.3,0,5.8,0,0,49132,"netlist of d17f32c with the 60 ps margin (76863 cells) to GDS in 7 min; sign-off setup +13.8 SS, hold +2.6 FF, slack, electrical and clocks pass (clock skew 34 ps); hold buffers 5.3%; clk 305-347 ps, SRAMs 293-327 ps, spread 54 ps"
010,2026-12-21,e5f64e4,signoff,13.8,0,2.6,0,0,49132,"first full sign-off, 91 min: 18 checks pass; rtl/structure/crossings/equiv/power/ir/gatesim/parasitics fail on a duplicated name; drc 332 M6.W.2 + 45 V7.M7.EN.1 at grid via stacks; record has no figures"
011,2026-12-21,2b5da82,signoff,28.4,0,1.9,0,0,49113,"second full sign-off, stopped in drc after 85 min: slack, clocks, power, gatesim, ir (VDD 1.67%), routing, lvs, equiv, rtl pass; structure, crossings (config), port_buffers on scan_out fail"
012,2026-12-21,47bc547,gds,18.4,0,3.9,0,0,49035,"grid via stacks held to 8 cuts and M8 straps at 8.64 um per net; KLayout deck M5-V9 on the whole die: M6.W.2 1528 to 0, V7.M7.EN.1 0 to 0 (2 to 0 in each of 8 cut windows); sign-off and IR drop not run"
013,2026-12-21,3f04c2e,signoff,23.0,0,3.7,0,0,49035,"layout of 47bc547 rebuilt; whole sign-off with --record, 62 min: 28 checks pass (slack, electrical, drc 0, lvs, ir VDD 1.26%, clocks skew 32.5 ps, gatesim, mutants 30/30 and 17/20, coverage 100%/99.1%); record fails only on its own pending row, which was removed"
014,2026-12-21,621077f,signoff,23.0,0,3.7,0,0,49035,"whole sign-off of the run 013 layout, 60 min: SIGNOFF PASS, 29 checks pass, record 19 of 19 within 2%; drc on 154 of 770 windows; final netlist proved equal to the RTL"
015,2026-12-21,8995491,checks,,,,,,,"own checks on bad inputs: check_slack, vt_share, check_floorplan, scan_shift (SI tied low), reset_xcheck, clock_report each fail once; scan_shift passed a chain file with two flops swapped, and now traces each link in the netlist and fails it"
016,2026-12-21,a351b83,checks,,,,,,,"hand-off read-back on bad inputs: a renamed reference pin, the project's own SDC, a renamed LEF pin and an SDC naming the slow library at FF each fail; a removed M1-M2 via array stopped the grid count with an error, now counted as 1; a removed M9 strap is not counted"
017,2026-12-21,62fd330,signoff,23.0,0,3.7,0,0,49035,"clean clone, make signoff, 74 min: final DEF equal to run 014's; SIGNOFF OPEN, 27 pass, goals open on the locked outline_aspect (no figure width_um); record 19 of 19; own checks and hand-off read-back pass"
018,2026-12-21,658629c,release,23.0,0,3.7,0,0,49035,"signoff run --release on the run 017 build, 57 min: SIGNOFF FAIL, 28 pass, goals fails on the locked outline_aspect (no figure width_um), so release 1.0 is not signed off; lock passes"
019,2026-12-21,cf45d4a,release,23.0,0,3.7,0,0,49035,"release 1.0.1: signoff run --release on the run 017 build with the corrected locked outline goal; first attempt (47e0e8f) SIGNOFF FAIL on record alone (outline_aspect not yet recorded), recorded with --only bench,placement,goals; second attempt SIGNOFF PASS, 29 passed, record 20 of 20"
020,2026-12-21,8fd3319,hold classes,23.0,0,3.7,0,0,49035,"hold buffers of the release 1.0.1 layout by path: 9,449 of 12,692 on scan hops between clock gates, 0 within a leaf net; 650 SRAM inputs, 37 ports, 2,556 functional"
021,2026-12-21,27ecfed,eco,23.8,0,6.7,0,0,48507,"chains ordered on the clock tree, branches by arrival: hold buffers 3,792 (1.81%), 93 on scan hops; power 225.15 mW (+0.06); scan hops 64,845 um; sign-off slack, power, clocks, electrical, parasitics, corners pass"
022,2026-12-21,ef10933,eco,27.4,0,4.0,0,0,48494,"tree order with a local walk, leaves at most 3 ps later: hold buffers 3,770 (1.80%), 110 on scan hops; power 225.08 mW; scan hops 55,613 um; wire 790,462 um; figures recorded with --only ... --record"
023,2026-12-22,d620215,signoff,27.4,0,4.0,0,0,48494,"clean clone, empty build and cache, make signoff, 41 min: flow figures equal run 022's; SIGNOFF PASS, 28 pass (lock n/a outside the checkout); record 20 of 20; own checks and hand-off read-back pass; physical netlist check (added later) passes, 840,018 instances"
024,2026-12-22,4673738,release,27.4,0,4.0,0,0,48494,"release 1.1: signoff run --release on the run 023 build, 33 min: SIGNOFF PASS, 29 passed, lock passes, record 20 of 20; hold buffers 1.80%, hold +4.0 ps, power 225.08 mW"
025,2026-12-22,e536894,hold classes,27.4,0,4.0,0,0,48494,"release 1.0.1 rebuilt from its tag and its hold buffers classed against run 023's: the functional rise (2,556 to 2,992) is no change of class; 557 on drivers with no hold buffer before, 154 gone; scan flop arrivals at FF moved by -3.7 to +4.0 ps; wire +4,172 um: +1,572 on nets into SI pins or hold buffers, +350 clock, +2,250 other"
026,2026-12-22,8c8c0a8,flow,27.4,0,4.0,0,0,48494,"stage scripts after the tree share their opening, repair and report procedures (and 6a84f7d); stitch stage one nearest-item procedure: clean rebuild, final DEF equal byte for byte to run 023's, hold-buffer classes equal"
027,2026-12-22,c52ef51,eco signoff,21.3,0,4.0,0,0,48523,"release 1.1 rebuilt from an empty build with the shortened script openings: DEF SHA-256 unchanged; ECO plan estimate 416 cells added, 241 swept, 1,055 nets with changed pins; first ECO layout 469 added, 0 moved, 867 nets routed again; ECO sign-off SIGNOFF FAIL: equiv and rtl on erased_event (leaf below a clock gate), record not yet written; the patched bench had read the frozen cases"
028,2026-12-22,808c3fb,eco signoff,21.1,0,4.0,0,0,48522,"second ECO layout; signoff --record on the ECO configuration, 29 min: SIGNOFF PASS, 29 passed; frozen 467 added, 241 removed, 0 moved, 1,122 nets rerouted; ECO own checks pass; clk 292.1-346.0 ps (53.9), hold buffers 1.80%, power 225.09 mW"
029,2026-12-22,f189b90,signoff,21.1,0,4.0,0,0,48522,"clean clone, empty build, make signoff, 69 min: both final DEFs equal runs 023 and 028 byte for byte; datca_cim SIGNOFF PASS (29 passed, record 20 of 20), datca_cim_eco SIGNOFF PASS (30 passed, record 20 of 20); own checks of release 1.1 pass; the ECO's clock report failed on a folder nothing made, fixed in f72ad46, then all six ECO own checks pass in the same build"
030,2026-12-22,f72ad46,release,21.1,0,4.0,0,0,48522,"signoff run --release on run 029's build: datca_cim SIGNOFF PASS (29 passed, lock, record 20 of 20), 32 min; datca_cim_eco SIGNOFF PASS (30 passed, lock, frozen, goals, record 20 of 20), 29 min"
031,2026-12-22,41a2c0c,signoff,21.1,0,4.0,0,0,48522,"clean clone of the release 1.2 commit, empty build, make signoff, 69 min: exit 0; both final DEFs equal runs 023 and 028 byte for byte; datca_cim and datca_cim_eco SIGNOFF PASS (29 and 30 passed, record 20 of 20 each); all own checks of both layouts pass; CI at the same commit 11 of 11 in 16 min"
032,2026-12-22,79a9cdd,spare signoff,21.1,0,4.0,0,0,14694,"release 1.3: 90 spare groups (2,070 cells, 1.518% of cell area) placed into release 1.2's routed layout, 0 start cells moved, 90 tie nets routed with 0 overflow and 0 router DRC; signoff --record on datca_cim_spare: SIGNOFF PASS, 29 passed, 29 min; worst register 27.05 um from a complete group; power 225.09 mW"
033,2026-12-22,6784e70,metal signoff,21.0,0,4.0,0,0,14694,"release 1.3.1: PARAM revision and ERRORS saturation in metal only on release 1.3; 33 spares in 7 groups rewired (estimate 33), 87 nets rerouted by the stage, 98 by sign-off (goal 174), 0 cells added, removed, moved or resized; signoff --record on datca_cim_metal: SIGNOFF PASS, 29 passed, 29 min; own checks pass; power 225.094 mW"
034,2026-12-22,440a33a,signoff,21.0,0,4.0,0,0,14694,"clean clone, empty build, make signoff THREADS=8 SIGNOFF_THREADS=12, 120 min, exit 0: all four final DEFs equal runs 023, 028, 032 and 033 byte for byte; datca_cim, datca_cim_eco, datca_cim_spare, datca_cim_metal SIGNOFF PASS (29, 30, 30, 30 passed); all own checks pass; CI beside it 20 of 20 in 26 min at 4 threads"
035,2026-12-22,5ded3b7,release,21.0,0,4.0,0,0,14694,"signoff run --release on run 034's build: datca_cim_spare SIGNOFF PASS (30 passed, lock, frozen, goals, record), 22 min; datca_cim_metal SIGNOFF PASS (30 passed, lock, frozen, goals, record), 22 min"
036,2026-12-22,47c80df,retime,-35.7,-6457,4.9,,,14694,"release 1.3.1's routed layout timed at 625 ps by flow/retime.tcl (no sign-off): 700 endpoints fail, sequencer residue from the AXI domain -35.7 ps, estimator lanes -33.0 ps on 601 endpoints; hold unchanged"
037,2026-12-22,a822aa2,eco,0.2,0,2.13,0,0,14938,"first layout at 625 ps: synthesis at high effort with 30 ps extra margin (77,121 cells, 21.4% SLVT; 60 ps gave 25.9 to 28.8%); setup and hold met by the flow's extraction, but clk spread 64.9 ps against 60 (nine SRAMs lifted a level)"
038,2026-12-22,180031f,eco,2.48,0,1.81,0,0,14996,"SRAMs lifted only when 15 ps after the flop mean: none lifted, clk spread 56.6 ps; worst path an axi_clk to clk crossing through pci % 6 at +2.48 ps (86 ps between launch and capture), no room for axi_clk's phase at the pins; sign-off stopped for run 039"
039,2026-12-22,94c0504,signoff,3.7,0,3.8,0,0,14823,"residue in the AXI domain and a 20 ps phase window for axi_clk: flow +7.32 / +6.08 ps, clk spread 47.5 ps, SLVT 19.1%, hold buffers 1.48%, 89 spare groups; signoff --record at 1.6 GHz SIGNOFF PASS (28 passed, setup +3.7 ps, hold +3.8 ps, 244.66 mW); 1.475 GHz failed power, ir and sdc on its workload period and target, fixed in fd175db"
040,2026-12-22,fd4d619,release,3.7,0,3.8,0,0,14823,"signoff run --release on run 039's layout: datca_cim_fast SIGNOFF PASS (29 passed, lock, record 20 of 20), 31 min; datca_cim SIGNOFF PASS (29 passed, lock, record 20 of 20; setup +56.6 ps), 32 min; power-check +2.7%; CI in a fresh clone 9 of 9 in 13 min at 4 threads, same final DEF"
041,2026-12-22,ef30bc2,metal probe,7.32,0,6.08,0,0,14823,"scratch patch (LAYOUT_REVISION 1, not kept) through the metal-only flow on release 2.0's layout: 2 spares in 2 groups, 8 nets rerouted, 0 overflow and router DRC, slack unchanged; no sign-off"
042,2026-12-22,55a7b97,signoff,3.7,0,3.8,0,0,14823,"clean clone of the release commit, empty build, make signoff THREADS=8 SIGNOFF_THREADS=12, 49 min, exit 0: final DEF equals run 039 byte for byte; datca_cim_fast and datca_cim SIGNOFF PASS (29 passed each); power-check +2.7%; all own checks pass"
043,2026-12-23,f8f0208,mutants,,,,,,,"signoff --only bench,mutants at both grades, release 2.0's RTL with the new neighbors run (8 runs, 11.2 s): bench 12 of 12, mutants 30/30 and 17/20 at both grades, survivors 96, 104 and 105 as in run 040, each worked through as unobservable at the ports; neighbors fails on RTL that keeps a disabled neighbor's maps valid (126 checks) or drops the enable from the hit decode (201)"
044,2026-12-23,fc41af2,bench,,,,,,,"tests of BYPASS as patches on a copy: bench 14 of 14 (10 runs, 21 s), mutants 30/30 and 18/20 (96, 104 alive; 100, 105 set aside); 14 bad RTL copies each failed a check, the bit taken one stage early only the weighting unit bench"
045,2026-12-23,06ed3d1,bench,,,,,,,"bypass rules at the ports tightened to 15 old elements and an exact change-over while dm_ready stayed high since the core reset; the bit taken one stage early now fails the top-level bypass run"
046,2026-12-23,451d824,metal layout,7.30,0,6.08,0,0,14823,"BYPASS in metal on release 2.0's layout: 7 spares in 3 groups, 21 nets, spare flop spare_g029_sdfh_0 on u_axi_regs._0069_ at 339.9 ps (estimate 329.2), scan enable on net463 after the design review; change paths +111.5 ps setup and +27.8 ps hold at worst; proof EQUIVALENT with the register named, INCONCLUSIVE without; M2-M7 and V1-V6 changed; hold repair probe +27.8 to +48.1 ps, setup buffer probe lost 23.6 ps and stopped"
047,2026-12-23,451d824,signoff,3.1,0,3.84,0,0,14823,"signoff --record on run 046's layout: datca_cim_metal_fast SIGNOFF PASS (29 passed, setup +3.10 ps, 0.6 ps below release 2.0 from another port reference register) and datca_cim_metal SIGNOFF PASS (29 passed, setup +56.0 ps); 22 nets rerouted, 0 cells changed; power-check +2.7%; all metal own checks pass"
048,2026-12-23,f759ad2,release,3.1,0,3.84,0,0,14823,"signoff run --release on run 046's layout: datca_cim_metal_fast SIGNOFF PASS (30 passed, lock, record 20 of 20), 23 min; datca_cim_metal SIGNOFF PASS (30 passed), 25 min; CI in a fresh clone with an empty home, 4 threads: 12 of 12 in 15 min, both final DEFs equal the 8-thread build's"
049,2026-12-23,bff2ac0,signoff,3.1,0,3.84,0,0,14823,"clean clone, empty build and home, make signoff THREADS=8 SIGNOFF_THREADS=12, 119 min, exit 0: release 2.0 and 2.0.1 final DEFs equal the signed-off ones; all four configurations SIGNOFF PASS (lock N/A outside the project folder); both power checks, every own check of both layouts and the metal proof pass"
050,2026-12-23,b416010,route,22.41,0,6.86,0,0,,"compact floorplan (321.408 x 200.880 um, 8.64 um channels, 4.32 um field gap) tried on release 2.0's RTL synthesized at 677.9 ps, outside the build: routes with no overflow or router violation; clk spread 58.1 ps with SRAM leaves 16 ps ahead of the flops; placement ceiling made an outline setting"
051,2026-12-23,b416010,route,17.79,0,0.90,0,0,,"first layout of release 3.0's rolled-in netlist (73,295 cells, 73.5% starting utilization): spare plan grid 5 to 2.5 um for registers deep in the channels; routed hold +0.9 ps on pilot store wd_in pins, left by the last repair at margin 0; congestion worst 25.1% horizontal, 39.7% vertical of tracks (release 2.0: 23.9%, 44.4%)"
052,2026-12-23,b416010,eco,17.79,0,8.95,0,0,14779,"last repair with a 5 ps hold margin: 410 nets rerouted, hold buffers 2.41%; preview sign-off failed electrical on one HB1xp67 driving two SRAM write-data pins (0.336 ns slew); power 224.56 mW, IR 1.33% / 1.18%"
053,2026-12-23,7027e66,signoff,23.7,0,8.77,0,0,14778.8,"repair_design after hold repair in the last repair (412 nets); signoff --record SIGNOFF PASS (28 passed); standard cells 31.37 mW (-4.2% against release 2.0); clk 288.7-332.2 ps, spread 43.5 ps; every own check and both outlines' floorplan checks pass"
054,2026-12-23,f759ad2,gds,,,,,,,"release 2.0 rebuilt from its release commit with an empty build: final DEF equal to the signed-off one (a9cf5fdd...); lock check there LOCK FAIL on the compact limits and the locked testbench"
055,2026-12-23,47493db,ci,17.79,0,8.95,0,0,,"fresh clone, empty home, THREADS=4 .ci/run beside the release run: 11 of 11 steps in 898 s; final DEF equal to the 8-thread build's (f70aaca2...); both outlines' floorplan checks, scan shift, spare check and the proof pass"
056,2026-12-23,ce94ec7,release,23.7,0,8.77,0,0,14778.8,"signoff run --release at ce94ec7 on run 053's layout: SIGNOFF PASS (29 passed, lock, record 20 of 20), 25 min"
057,2026-12-23,ce94ec7,signoff,23.7,0,8.77,0,0,14778.8,"clean clone of ce94ec7, empty build and home, make signoff THREADS=8 SIGNOFF_THREADS=12: exit 0 in 27 min; SIGNOFF PASS (28 passed, lock N/A outside the project folder), power check and every own check pass; final DEF equal to run 053's (f70aaca2...)"
058,2026-12-23,48cbff8,metal probe,17.79,0,8.95,0,0,,"metal-only flow on release 3.0's layout with a throwaway patch (PARAM layout revision 1), in a clone outside the repository: 1 spare (OR2 of spare_g008), 4 nets rerouted, no cell changed, proof EQUIVALENT; no sign-off"
059,2026-12-23,1b1183d,signoff preview,24.8,0,2.9,0,0,,"repaired sequencer and buffer laid out in a separate work tree as a probe: flow +20.7/+6.7 ps; --only slack,electrical,clocks pass; seg_reset, seg_queue, retire, table_full fail on v3.0's RTL and pass on the repaired RTL"
060,2026-12-23,93fb20a,timing probe,23.7,0,-4.85,0,0,,"release 3.0's layout with scan_en timed in shift mode: hold from scan_en -4.85 ps at FF (SE pin beside the scan pins); flow SDC for scan_en hold, trial layout +22.75 ps; ECO stage's router count fails on a planted marker and passes once restored"
061,2026-12-23,ff724ee,signoff,,,,0,0,15129.8,"first sign-off of release 3.1's layout, stopped: design check failed on 14 bench runs (at most 12); lock, size, bench, placement, structure, coverage, grid, crossings and equiv passed before the stop"
062,2026-12-23,e433806,signoff,26.0,0,8.28,0,0,15129.8,"release 3.1's layout (commit ff724ee) with the repair cases joined into two runs: signoff run --record SIGNOFF PASS (28 passed), power check and every own check pass; clk spread 54.3 ps, IR VDD 1.85%"
063,2026-12-23,d29a774,ci,22.4,0,8.39,0,0,,"fresh clone, empty home, THREADS=4 .ci/run: 11 of 11 steps in 30 min (mutant check 13 min); final DEF equal to the 8-thread build's (6f94ed87...)"
064,2026-12-23,ec6d863,release,26.0,0,8.28,0,0,15129.8,"signoff run --release at ec6d863 on run 062's layout: SIGNOFF PASS (29 passed, lock, record 20 of 20), 41 min"
065,2026-12-23,4f85cdd,layout probe,10.78,0,9.38,0,0,,"mended sequencer: records' third part fails on v3.1's RTL (SKIPPED 2 for 1 at cycle 336006, both simulators) and all 12 bench runs pass on the mend; first layout with the pin placer moved 478 of 554 pins, not signed off; the pin file fails on a missing and an unknown pin"
066,2026-12-23,f184b41,signoff,28.1,0,4.6,0,0,15060.1,"release 3.2's layout with release 3.1's pins (LEF byte for byte 3.1's): signoff run --record SIGNOFF PASS (28 passed), power check (std cells 32.60 mW, -0.4%) and every own check pass; clk spread 43.5 ps, IR VDD 1.57%"
067,2026-12-24,f184b41,ci,21.66,0,5.69,0,0,,"fresh clone, empty home, THREADS=4 .ci/run: 11 of 11 steps in 32 min (mutant check 694 s); final DEF equal to run 066's 6-thread build (7df7cdeb...)"
068,2026-12-24,1a68af3,release,28.1,0,4.6,0,0,15060.1,"signoff run --release at 1a68af3 (v3.2) on run 066's layout: SIGNOFF PASS (29 passed, lock, record 20 of 20), 33 min"
