run,date,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,note
001,2026-12-22,uncommitted,route (stopped),22.8,0.0,10.2,0,-,6590,41649,8 lanes; detailed route found no access to 300 north bank pins off the M4 tracks (001-macro-pin-access.rst)
001b,2026-12-22,uncommitted,route (fill stopped),20.0,0.0,10.0,0,0,-,-,10 lanes; pins on tracks; fill lacked LVT and SLVT fillers (001-macro-pin-access.rst)
002,2026-12-22,uncommitted,route,22.8,0.0,8.4,0,0,7824,48576,sign-off: shift hold -12.3 ps at FF; 3 ports without buffer; flops RVT (002-shift-hold-port-buffers.rst)
003,2026-12-22,uncommitted,route,21.8,0.0,6.4,0,0,7921,50009,both modes timed; ports buffered; LVT flops; sign-off slack +28.3/+6.2 ps and clocks pass (002-shift-hold-port-buffers.rst)
004,2026-12-22,uncommitted,route,15.2,0.0,10.9,0,0,8074,52195,M6 to M9 strap pairs with adjacent-layer vias; empty macro cells in GDS; hold margin 15 ps; sign-off slack +24.1/+11.3 ps and clocks pass (004-grid-vias-macro-pins.rst)
005,2026-12-22,uncommitted,route,13.6,0.0,13.7,0,0,8052,51805,M6/M7 pairs at 8.1 um (IR estimate 0.96/1.07 % at 54 mW); clock gates LVT for the rst_n to core gate enable path; sign-off slack +12.7/+12.8 ps and clocks pass (005-mesh-pitch-root-gate.rst)
006,2026-12-22,e6b2371,sign-off (whole),38.1,0.0,11.0,0,0,-,50792,two slice registers and 10 lanes; every check passed but record; sign-off figures (006-first-whole-signoff.rst)
007a,2026-12-22,e6b2371,route,34.1,0.0,11.0,0,0,8026,50792,run 006's commit rebuilt for the lanes comparison; flow figures (007-three-slice-registers.rst)
007b,2026-12-22,uncommitted,route,6.4,0.0,-0.5,0,0,8874,55297,three slice registers and 9 lanes; not chosen; flow figures (007-three-slice-registers.rst)
007,2026-12-22,30b8bc6,sign-off (whole),14.3,0.0,10.5,0,0,8088,49481,three slice registers and 8 lanes; frozen outline; sign-off figures (007-three-slice-registers.rst)
008,2026-12-22,1c8ec4e,sign-off (whole),14.3,0.0,10.5,0,0,8088,49481,run 007 layout rebuilt from the committed files (same final.def); whole sign-off without record: SIGNOFF PASS (007-three-slice-registers.rst)
009,2026-12-22,edac898,equivalence,-,-,-,-,-,-,-,placed netlist proved equal to the RTL in 43 s once x in the reference is don't care; earlier jobs undecided (009-equivalence.rst)
010,2026-12-22,9e548a1,bench and mutants,-,-,-,-,-,-,-,bursts run catches mutant 91; 28 of 30 and 19 of 20 caught; 11 27 105 survive with reasons (010-mutant-survivors.rst)
011,2026-12-22,9e548a1,sign-off (whole and release),14.3,0.0,10.5,0,0,8088,49481,release 1.0 from a clean checkout: make signoff and signoff --release both SIGNOFF PASS; same final.def as run 007 (011-release.rst)
012a,2026-12-23,uncommitted,sign-off (whole),26.1,0.0,11.9,0,0,8026,49460,1.2 GHz grade; pins placed afresh moved 214 of 219 pins; 28 passed and record missing (012-speed-grade.rst)
012,2026-12-23,8f713e7,sign-off (whole),29.4,0.0,12.6,0,0,8006,49411,1.2 GHz grade with the released pins and hub edge; SIGNOFF PASS at 833 ps with record; SLVT 7.57% (012-speed-grade.rst)
013,2026-12-23,0a46e5a,sign-off (whole and release),29.4,0.0,12.6,0,0,8006,49411,release 1.1 from a clean checkout: make signoff for both grades SIGNOFF PASS (gemv as run 011) and gemv_fast --release SIGNOFF PASS (013-release-1.1.rst)
014a,2026-12-23,uncommitted,ECO stage (stopped),-,-,-,-,-,-,-,ECO 1: the released layout was rebuilt from the patched RTL (exported RTL list); the update found 0 inputs to change (014-eco1.rst)
014b,2026-12-23,uncommitted,ECO stage (flow timing),-638.8,-1227.1,24.6,0,0,-,49524,ECO 1: 46 cells added where the update put them; tag sources 110 um west; FA tree on long wires (014-eco1.rst)
014c,2026-12-23,uncommitted,ECO stage (flow timing),-79.6,-94.1,24.3,0,0,-,49524,ECO 1: inputs moved to the nearest copy and cells started at their pins' mean place; 9 levels behind the tag trunk (014-eco1.rst)
014,2026-12-23,01a65d0,sign-off (whole),12.8,0.0,10.5,0,0,8096,49524,ECO 1 with the cone in LVT: SIGNOFF PASS with record; 46 added 3 removed 0 moved 0 resized 372 nets rerouted (014-eco1.rst)
015,2026-12-23,6a5e9ea,sign-off (whole and release),12.8,0.0,10.5,0,0,8096,49524,release 1.2 from a clean checkout: make signoff for both grades and ECO 1 SIGNOFF PASS (layouts as runs 011 012 014) and gemv_eco1 --release SIGNOFF PASS (015-release-1.2.rst)
016a,2026-12-23,uncommitted,route (flow timing),15.1,0.0,11.2,0,0,-,-,revision B: 64 spare modules of 15 cells; rst_n into the core gate worst (016-revision-b.rst)
016b,2026-12-23,ba0031e,sign-off (whole; record missing),34.3,0.0,10.5,0,0,8263,-,revision B: core gate's enable gate moved to the root; spare reach 20.6 um FAIL (91 cells) (016-revision-b.rst)
016,2026-12-23,4cd0dba,sign-off (whole),20.6,0.0,10.0,0,0,8264,50945,revision B: 88 fixed modules of 13 cells; reach 17.4 um; SIGNOFF PASS with record (016-revision-b.rst)
017,2026-12-23,f0b12c3,sign-off (whole and release),20.6,0.0,10.0,0,0,8264,50945,release 1.3 from a clean checkout: make signoff for gemv gemv_fast gemv_eco1 and gemv_b SIGNOFF PASS (layouts as runs 011 012 014 016) and gemv_b --release SIGNOFF PASS (017-release-1.3.rst)
018,2026-12-23,a441f17,sign-off (whole),20.6,0.0,10.0,0,0,8264,50945,metal-only rehearsal on revision B: 2 spares rewired (inverter and buffer) with the function kept; 0 cells added or moved; base_layers frozen; SIGNOFF PASS (018-metal-rehearsal.rst)
019,2026-12-23,25e48ba,ECO stage and sign-off (frozen goals equiv slack structure),20.6,0.0,10.0,0,0,8264,50945,ECO 2 first version (bit 47 toggled in the output register; 2 spares and 2 AO32 pins): routed clean with 0 cells moved; equiv undecided on u_rob.skid_data[47] which synthesis drops; replaced (019-eco2-first-version.rst)
020,2026-12-23,93e2276,sign-off (whole),20.6,0.0,10.0,0,0,8264,50945,ECO 2 on revision B in metal alone: 3 spares of module 12 and 3 cells rewired; 13 nets routed again; base_layers frozen; SIGNOFF PASS with record; own checks pass (020-eco2.rst)
021,2026-12-23,6fa67e7,sign-off (whole and release),20.6,0.0,10.0,0,0,8264,50945,release 1.4 from a clean checkout: make signoff for gemv_b_eco2 gemv_b gemv gemv_fast gemv_eco1 SIGNOFF PASS (layouts as runs 020 016 011 012 014) and gemv_b_eco2 --release SIGNOFF PASS; make ci 13 passed in 240 s (021-release-1.4.rst)
022a,2026-12-24,uncommitted,global route (flow timing),-25.3,-114.1,33.6,0,-,8297,-,compact derivative first floorplan trial: loop -25.3 ps with lanes pushed into the corners by the released ROB region; rst_n -13.7 ps behind a hold buffer at the port (022-compact-floorplan-trials.rst)
022b,2026-12-24,uncommitted,global route (flow timing),-0.7,-0.7,31.4,0,-,8200,-,compact derivative second trial: smaller ROB region and the enable cut off from the reset tree before repair; rst_n out of the five worst (022-compact-floorplan-trials.rst)
023,2026-12-24,2b63009,sign-off (whole),19.7,0.0,14.6,0,0,8299,51376,compact derivative first full layout: die 18360 um2 (79.65%); SIGNOFF PASS with record; own checks pass; IR 1.22%; loop +48.2 ps (023-compact.rst)
024,2026-12-24,49017ac,sign-off (whole and release),19.7,0.0,14.6,0,0,8299,51376,release 1.5 from a clean checkout: all six layouts rebuilt to their final.def; gemv_compact whole and --release SIGNOFF PASS with own checks; whole runs and own checks of gemv_b gemv_fast gemv_eco1 gemv gemv_b_eco2 SIGNOFF PASS (024-release-1.5.rst)
025a,2026-12-24,uncommitted,global route (flow timing),-0.9,-,-,0,-,-,-,low-power trial: macro clock gates; the slice isolation written as a choice was removed by synthesis; standard cells 16.48 mW at global route against 16.63 for run 023's layout; SRAM models 20.98 against 27.98 mW (025-compact-lp.rst)
025b,2026-12-24,uncommitted,global route (flow timing),-48.2,-89.5,31.9,0,-,-,-,low-power trial: isolation as AND cells in the slice unit fell in the hub; bank 1's arbitration path -48.2 ps; 27 gcell edges over capacity; standard cells 15.22 mW (025-compact-lp.rst)
025c,2026-12-24,uncommitted,global route (flow timing),-1.7,-3.3,31.3,0,-,-,-,low-power trial: AND cells in the ingress unit (band); standard cells 15.28 mW; idle 0.175 mW in a longer ungated root (025-compact-lp.rst)
025d,2026-12-24,uncommitted,global route (flow timing),17.4,0.0,33.2,0,-,-,-,low-power trial: 025c with leaves at 60 ps slew; 798 clock buffers against 1108; standard cells 15.01 mW (025-compact-lp.rst)
025e,2026-12-24,uncommitted,global route (flow timing),-4.9,-4.9,28.7,0,-,-,-,low-power trial: leaves at 80 ps; 645 clock buffers; repair spent 0.34 mW more in logic; standard cells 15.09 mW (025-compact-lp.rst)
025f,2026-12-24,uncommitted,global route (flow timing),16.0,0.0,33.3,0,-,-,-,low-power trial: 025d with power recovery after the tree's repair; no cell changed; 15.02 mW (025-compact-lp.rst)
025g,2026-12-24,uncommitted,global route (flow timing),11.7,0.0,27.8,0,-,-,-,low-power trial: 025d with a non-default rule on the whole tree; 61 gcell edges over capacity; 15.14 mW (025-compact-lp.rst)
025h,2026-12-24,uncommitted,global route (flow timing),5.6,0.0,25.1,0,-,-,-,low-power trial: 025d with an 8 ps hold margin; 1517 fewer hold buffers; 14.83 mW; not used (025-compact-lp.rst)
025i,2026-12-24,uncommitted,global route (flow timing),-39.0,-60.9,31.1,0,-,-,-,low-power trial: 025d with the router's own power options; -39.0 ps and 38 gcell edges; its activity file could not be read for power; not used (025-compact-lp.rst)
025j,2026-12-24,uncommitted,global route (flow timing),4.5,0.0,37.0,0,-,-,-,low-power trial: 025d with Vt recovery at 60 ps (12382 cells to RVT); 2751 hold buffers at the tree; standard cells 14.75 mW and idle 0.144 mW (025-compact-lp.rst)
025,2026-12-24,307c4ce,sign-off (whole),31.7,0.0,15.6,0,0,8133,49403,low-power revision first full layout: power_mw 47.79 (023: 56.65); own standard cells 16.19 mW full load and 0.193 mW idle; IR 0.75%; loop +81.6 ps; all checks but record passed before --record (025-compact-lp.rst)
026,2026-12-24,287f874,sign-off (whole and release),31.7,0.0,15.6,0,0,8133,49403,release 1.6 from a clone beside the lock: all seven layouts rebuilt to their final.def; gemv_compact_lp whole and --release SIGNOFF PASS with own checks after the spare self-test fix; whole runs of gemv gemv_fast gemv_eco1 gemv_b gemv_b_eco2 gemv_compact SIGNOFF PASS with lock (026-release-1.6.rst)
027a,2026-12-24,97f3b30,global route (flow timing),1.5,0.0,33.6,0,-,-,-,parity-protected derivative first layout: 22 gcell edges over adjusted capacity (run 025: 8); placed WNS +24.2 ps ideal clocks (025: +54.2) (027-ras.rst)
027b,2026-12-24,97f3b30,sign-off (whole),12.5,0.0,15.3,0,0,8258,50576,parity-protected derivative trial before the fault phase: 28 passed; frozen failed (start DEF names the 256x32 bank) and record (no row); power_mw 48.13 (027-ras.rst)
027,2026-12-24,223c8b5,sign-off (whole),12.5,0.0,15.3,0,0,8258,50576,parity-protected derivative: SIGNOFF FAIL; 29 passed; faults 62 of 70 (8 stopped by a full disk); record wrote its row; power_mw 48.13; own standard cells 16.54 mW full load and 0.197 mW idle (027-ras.rst)
027c,2026-12-24,b3afe60,sign-off (whole),12.5,0.0,15.3,0,0,8258,50576,parity-protected derivative whole run repeated with disk room: SIGNOFF PASS; 30 passed; faults 70 of 70 in 1418 s; record wrote the same 17 figures (027-ras.rst)
028,2026-12-24,b3afe60,sign-off (whole and release),12.5,0.0,15.3,0,0,8258,50576,release 1.7 from a clone beside the lock: all eight layouts rebuilt to their final.def; gemv_ras whole and --release SIGNOFF PASS (31 checks; faults 70 of 70; record 19 of 19) with own checks but the proof (undecided); whole runs of gemv gemv_fast gemv_eco1 gemv_b gemv_b_eco2 gemv_compact gemv_compact_lp SIGNOFF PASS with lock (028-release-1.7.rst)
027d,2026-12-24,c2e27ef,own proof (against the low-power revision),-,-,-,-,-,-,-,parity-protected derivative proof copy with narrowed stage hints: INCONCLUSIVE twice (1800 s budget at 4 threads; 3600 s at 8 threads); 56914 compare points undecided by the ladder (027-ras.rst)
027e,2026-12-24,4353e09,timing analysis (r_ready setup),12.5,-,-,-,-,-,-,result port path of runs 025 and 027 timed again on sign-off's SS parasitics (+31.7 and +12.5 ps reproduced): cells +27.6 ps (third hold buffer +28.1; split fan-out driver +11.2) and clock reference -10.4 ps; flow +18.6 ps counts from an earlier reference register (027-ras.rst)
029,2026-12-24,4353e09,own proof (module by module),-,-,-,-,-,-,-,parity-protected derivative against the low-power revision: 8 untouched modules identical in text; 21 units EQUIVALENT both ways in about 35 s; self-test finds a changed module and a planted lane term; lane trial with registers paired undecided (029-ras-module-proof.rst)
030,2026-12-24,4353e09,formal proof (skid entry),-,-,-,-,-,-,-,parity-protected derivative: k-induction proves no arrival meets a full skid entry; covers reached; self-test fails on a credit reset to 3; ROB assertion passes the bench 15 of 15 (030-skid-proof.rst)
031a,2026-12-24,44889a6,sign-off (whole),-,-,-,-,-,-,-,release 1.7.1 clone: ECO 2's first whole run stopped by the kernel for memory (exit 137) after 7 checks passed with three whole runs side by side; judged nothing; repeated in 031 (031-release-1.7.1.rst)
031,2026-12-24,44889a6,sign-off (whole and release),12.5,0.0,15.3,0,0,8258,50576,release 1.7.1 from a clone beside the lock: all eight layouts rebuilt to their final.def; gemv_ras whole and --release SIGNOFF PASS (31 checks; faults 70 of 70; record 19 of 19) and make signoff exit 0 with the module proof and skid proof; whole runs of gemv gemv_fast gemv_eco1 gemv_b gemv_b_eco2 gemv_compact gemv_compact_lp SIGNOFF PASS with lock (031-release-1.7.1.rst)
