run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001,37bb740,synthesis,0.234,0,-0.015,,,10542,CLASSES 2; ideal clocks after pre-placement buffering; 67961 cells
002,95c2f11,placement,0.188,0,,0,,9725,cell area without macros; ideal clocks; global route overflow 0
003,95c2f11,clock tree,0.0045,0,0.006,,,11311,SS setup and FF hold on placement estimates; 3052 clock buffers; 11082 hold buffers; port registers within 53.4 ps of the mean at SS
004,95c2f11,global route,-0.644,-9.013,-0.022,172,,,before repair; overflow in the pocket west of slice 0's SRAM; pass-through input hold chains over the setup window
ci1,fb9f0bf,placement,0.198,0,,,,9747,make ci in a clean clone with 8 threads; ring node fix included; 68083 cells; start utilization 46.97%
005,0d3ff20,global route,-1.007,-40.918,-0.020,34,,,working tree on 0d3ff20; before repair; stopped in legalization (DPL-0017 in slice 0 intake); 6563 hold buffers; CTS setup +0.051 hold -0.005
006,c7b40a4,global route,-0.1047,-0.227,-0.0145,0,,11124,after repair; SRAM clocks of slices 2 4 6 found on gated leaves by equiv and gatesim on the tree database; register bus path -104.7 ps led to an RTL change
007,96834d6,global route,-0.4986,-45.921,-0.1393,16,,11208,estimates before any repair; overflow in the pocket west of slice 0's SRAM; detailed route first round 67767 violations; tree database passed equiv rtl gatesim crossings structure
007p,96834d6,detailed route (2 rounds),-0.5857,-74.78,-0.1128,,1234,11208,whole sign-off run without --record on a scratch route stopped after two rounds; 29893 router violations; LVS 1159 shorts; IR VDD 5.32% VSS 4.57%; power 77.7 mW
008,8c4e6e4,global route,0.0276,0,-0.0079,0,,11002,intakes unfenced; HB4 hold cells (3023); adjustments M2 0.5 M3 0.45 M4 0.4 M5-M7 0.25; place WNS +186.8 ps; after tree repair setup +51.0 hold +4.0 ps
008s,8c4e6e4,sign-off (detailed route),0.0351,0,-0.0661,0,0,11002,whole signoff run recorded (runs/signoff.csv); routing drc lvs clean; hold -5.9 ps at FF (95) and -66 ps on reset pins in shift; 404 slew misses; 149 unbuffered ports; clock slew 87.9 ps at TT; IR VDD 5.26% VSS 4.52%; 75.1 mW
009,31e0f63,detailed route,0.0425,0,0.0007,0,,11067,new grid (M8/M9 2 um at 3.125 um; M7 stacks over the SRAMs); 2438 port buffers; SRAM clock buffers; repair at global route (90 slew buffers; 204 hold cells); 0 router violations; extracted timing of the finish stage
009s,31e0f63,sign-off (detailed route),0.0401,0,0.0007,0,0,11067,whole signoff run recorded (runs/signoff.csv); every check passes but electrical (208 slew misses at SS; 15 scan_out ports unbuffered); IR VDD 2.59% VSS 2.37%; clock slew 40.8 ps; 75.4 mW
010a,uncommitted,routed repair (run 009 database),0.0459,0,-0.0026,,,,first repair-stage trial: extraction in the repair session; router stopped by hand at 1019363 violations at 30% of its first round; short runs A/B/C then showed extraction as the cause (runs/010)
010b,ccb83eb,routed repair (run 009 database),0.0459,0,-0.0026,,,,second trial with extraction moved to the route stage: 4117 then 118 violations, then DRT-1231 on g_slice[3].u_disp/request_q[56]/D; a second detailed_route in the same session resumed the first one's state and was stopped (6ca8d79 stopped at the same pin, without the retry)
010c,6ca8d79,global route (trial from placement),0.0165,0,0.0044,0,,11245,scratch rebuild with the scan port buffers and the 25% slew margin; stopped during detailed route once the clean-checkout run (011) took the same inputs
010,151d19f,routed repair (run 009 database),0.0459,0,-0.0026,0,0,,repair stage trial on run 009's 5_route.odb at 5 threads: 312 slew buffers + 1 hold cell + 15 resized (342); 528 nets rerouted; round 1 stopped on DRT-1231 after 4173/116 violations; round 2 in a new session 4174/116/70/2/2/0; 79583 of 79837 nets kept their wires; figures are the routed database before repair (flow's own timing)
011,d6becd1,routed repair (clean checkout),0.0292,0,0.0017,0,0,11251,make signoff from a clean checkout; global-route repair with slew margin 25% (1161 buffers in 559 nets); detailed route 0 violations in 43 min; routed slew misses 2 (run 009: 213); routed repair 10 slew buffers + 41 hold cells + 2 resized; 103 nets rerouted in one round (361/4/1/0) in 15 min; 80936 of 80989 nets kept their wires; 80270 cells; extracted timing of the finish stage
012,2f982f4,kit-update ECO (run 011 database),0.0216,0,0.0022,0,0,11252,ECO in a scratch folder at 12 router threads: 0 banned; 6 slew buffers + 2 hold buffers = 8 of 80270 frozen logic cells (0.01%); 16 nets rerouted in one round (127/4/3/0); frozen database with the scaled rules setup +21.7 ps at SS and hold +1.3 ps at FF; figures are the ECO database's own timing sessions (SS setup; FF hold); its sign-off failed hold shift FF -0.2 ps on core_rst_n only; commit not in the history (the machine that held it was replaced before it was pushed)
013,56d648a,sign-off (clean checkout: frozen design),0.0300,0,0.0002,0,0,11251,first release attempt; fresh clone with an empty build; every stage repeats run 011 exactly; signoff --record then --release both SIGNOFF PASS; IR 2.585%/2.368%; 80270 cells; commit not in the history (the machine that held it was replaced before it was pushed)
013e,56d648a,sign-off (clean checkout: kit-update ECO),0.0108,0,0.0022,0,0,11252,first release attempt; ECO on the rebuilt frozen database: 0 banned; 8 buffers added + core_rst_n input buffer to RVT; 18 nets rerouted in one round (125/4/3/0); eco_changed_pct 0.012; signoff --record then --release both SIGNOFF PASS with the scaled rules; commit not in the history (the machine that held it was replaced before it was pushed)
014,f4fdd3b,sign-off (clean checkout: frozen design),0.0300,0,0.0002,0,0,11251,release 1.0; fresh clone with an empty build; every stage repeats runs 011 and 013 exactly (back end 1 h 22 min); signoff --record then --release both SIGNOFF PASS; IR 2.585%/2.368%; 80270 cells
014e,f4fdd3b,sign-off (clean checkout: kit-update ECO),0.0108,0,0.0022,0,0,11252,release 1.0; ECO repeats run 013: 0 banned; 8 buffers added + core_rst_n input buffer to RVT; 18 nets rerouted in one round (125/4/3/0); eco_changed_pct 0.012; signoff --record then --release both SIGNOFF PASS with the scaled rules
015,d4e2e34,timing only (product databases at 1.000 ns),-0.0577,-2.838,,,,,the product's release databases timed for the grade with the scaled RC at SS (flow/clos_sch/path_classes.tcl): placed +60.2 ps; tree -67.2 ps (107 failing); routed -57.7 ps (61 failing) in three classes (reset tree; counter write-back; notice port to entry-gate enable); no layout change
016,7a71dbb,IR (product layout at 1 GHz),,,,,,,signoff --only ir;power on the product's routed database with the grade's limits (2.22 mW per SRAM; 1 ns workload): VDD 2.87% VSS 2.63%; 83.9 mW
017,22f0b78,clock tree (seven trials on the grade's placement),0.0101,0,0.0021,,,11012,grade placement +63.3 ps (netlist and floorplan equal to the product's); tree trials A to G in scratch folders (runs/017); G taken: reset sync second stage 4 levels up; 64 notice entry gates as ICGx3 one level above the leaves; SRAM clock buffers one level up; port registers 45.7 ps from the mean
018,7a71dbb,kit-update ECO test (planted database),0.0113,0,0.0022,,0,11252,make eco-test on a copy of release 1.0's frozen database with 545 SLVT flops and 100 xp5 XOR2/XNOR2 planted; first attempt stopped on EST-0104 after the swap; after the fix 645 swapped 0 left; 654 of 80270 cells changed (0.81%); 1483 nets rerouted in one round; 0 router violations; figures are the stage's own (SS setup on estimates for changed nets; FF hold)
019a,22f0b78,global route (grade: first make build),-0.0230,-0.0742,0.0050,0,,11234,make GRADE=1ghz gds; tree +19.8 ps; global route after repair -23.0 ps on notice paths carrying three HB4xp67 hold cells (332 ps at SS; 73 ps hold slack at FF) and -6.8 ps on core_rst_n; stopped during detailed route; led to plain-buffer hold repair with the setup margin
019,4f998bb,routed (grade: make build),-0.0225,-0.0225,0.0001,0,0,11438,make GRADE=1ghz gds from synthesis (netlist equal to the product's); place +63.3; tree +27.2/+3.3; global route -4.5 (core_clk +30.9) overflow 0; route 0 violations; routed repair 25 cells 48 nets; extracted core_clk group +49.8 ps; only miss core_rst_n bound -22.5 ps (five BUFx2 hold cells); 84140 cells; 18.1% SLVT; 0 banned; 6499 BUFx2 hold cells
019s,4f998bb,sign-off (grade),-0.0224,-0.0224,0.0001,0,0,11438,signoff run signoff/clos_sch_1ghz.toml --record on run 019's database: SIGNOFF FAIL; 29 passed; slack failed on core_rst_n's bound alone (1 of 22607 endpoints); frozen ports/pins/pin order/outline equal to the product's; IR 2.87%/2.63%; 84.8 mW; port registers 47.9 ps; clock slew 45.9 ps; not a clean checkout
020a,e4a5d09,global route (grade: first stage one level up; clean checkout),0.0031,0,0.0048,0,,11430,tree step on run 019's placement by hand: core_rst_n hold at FF -52.1 (leaf) / -35.2 (one level up) / +29.5 (four levels up) ps with the bound +143 to +149 ps; in the clean clone one level up took four hold buffers on the pin and left its bound at +3.1 ps after the global-route repair; stopped in detailed route
020,e39b7be,routed (grade: first stage four levels up; clean checkout),0.0362,0,-0.0009,0,0,11430,make GRADE=1ghz gds views in the clean clone; tree +27.7/+2.8; global route after repair +16.2/+3.6 overflow 0; core_rst_n bound +114.4 at global route and +135.5 extracted with no hold buffer on the pin; route 0 violations; routed repair 12 cells 22 nets; extracted setup +36.2 ps; hold -0.9 ps on one scan path (g_slice[7].u_intake/s1_valid SI); 84027 cells; 18.1% SLVT; 0 banned; 6386 BUFx2 hold cells
020p,e39b7be,sign-off (clean checkout: frozen design and ECO),0.0300,0,0.0002,0,0,11251,fresh clone of e4a5d09 moved to e39b7be (grade settings only); every product stage and the ECO equal release 1.0's reports; clos_sch --record and --release SIGNOFF PASS (29 and 30 passed); clos_sch_eco --record and --release SIGNOFF PASS (30 and 31 passed; the first release run was killed by the OOM killer and rerun); figures equal release 1.0's but port skew 49.2/49.7 ps (runs/014: 45.2/45.6)
021,fd54e18,routed (grade: 6 ps routed hold margin; clean checkout),0.0362,0,0.0043,0,0,11445,make -j3 -k signoff in a clean clone on a new machine; tree +27.7/+2.8 and global route +16.2/+3.6 as run 020; routed repair 235 hold endpoints to +6.0 ps on estimates; 229 cells; 456 nets rerouted with 0 violations; extracted setup +36.2 ps and hold +4.3 ps at FF; core_rst_n bound +135.5 ps; 84244 cells; 6581 BUFx2 hold cells; 18.1% SLVT; 0 banned
021p,59d2da7,sign-off (release 1.1: frozen design, ECO and grade from one clean checkout),0.0362,0,0.0043,0,0,11445,clos_sch / clos_sch_eco / clos_sch_1ghz --record SIGNOFF PASS (29 / 30 / 30 passed) and --release SIGNOFF PASS (30 / 31 / 31 passed); product figures equal release 1.0's including port skew 45.2/45.6 ps; grade hold +4.3 ps FF; IR 2.87/2.63%; 84.8 mW
022a,48803ed,placement (spares placed once at the round points; clean checkout),0.1712,0,,,,10082,37 spare modules of 26 cells (962 cells 112.2 um2) in both grades; largest register distance 26.4 um product and 26.8 um grade (slice 0's intake module split 9 um along its SRAM's hold strip by legalization); build stopped
022b,dc55683,placement (module rows clear of macros and other fences),0.1712,0,,,,10082,largest distance 25.6 um in the product (registers moved by legalization after the modules were placed); build stopped after the tree
022c,ce2e5c2,placement (modules placed again after legalization),0.1712,0,,,,10082,product 23.9 um; grade 25.0 um (g_slice[7].u_cm/bp_q[6] to the ring node's module); build stopped
022,64148ec,routed (spares: local search on the largest distance; clean checkout),0.0307,0,0.0024,0,0,11370,product placed 23.9 um and final 24.7 um; grade placed 23.2 um and final 24.3 um; product tree +46.3/+3.6 global route +15.5/+3.1 routed repair 21 cells 39 nets final +30.7/+2.4; grade tree +58.0/+4.1 global route +21.6/+5.0 routed repair 290 cells 576 nets final +50.7/+5.1; frozen sign-off FAIL on hold/shift/FF -4.6 ps at core_rst_n (first synchronizer stage on a leaf 50 ps after the mean)
022r,7d04342,routed repair (product: BUFx2 SLVT ahead of core_rst_n's first stage),0.0101,0,0.0024,0,0,11370,reset pin hold -4.8 to +5.0 ps and bound +28.0 to +8.6 ps at SS in the flow; 22 cells 41 nets 0 violations; frozen --record SIGNOFF PASS 29 passed (setup +9.2 ps at SS on the core_rst_n bound; hold +2.4 ps at FF)
022p,7d04342,sign-off (release 1.2: frozen design and ECO; grade from 64148ec),0.0092,0,0.0024,0,0,11370,clos_sch --record SIGNOFF PASS 29 passed; clos_sch_eco --record SIGNOFF FAIL setup/func/SS -0.2 ps on core_rst_n's bound (7 cells added 13 nets rerouted 0 banned); clos_sch_1ghz --record SIGNOFF FAIL clock pin slew 60.5 ps at TT (setup +50.7 hold +5.1 ps); the grade's second record run and two ECO routes were OOM-killed; no release run
023,6e4bb50,metal-only ECO tests (release ECO database before the reset-pin step),,,-0.0010,0,0,,change 1: 1 NAND2 1 INV no spare flop 7 nets 0 violations; sign-off 21 passed and slack failed on the start database's hold/shift/FF -0.96 ps; change 3 stopped for 13 XNOR2 near s5r1 as designed; change 2 only on the development database (stopped at -3.9 ps setup)
024,21e28e7,routed (reset synchronizer clock: product first stage two levels up; grade both stages five levels up; clean checkout),0.0379,0,0.0026,0,0,11371,product tree +35.6/+4.1 global route +20.3/+2.7 routed repair 28 cells 51 nets final +37.9/+2.6 with no reset-pin buffer; grade tree +39.7/+3.9 global route +27.2/+5.0 routed repair 379 cells 755 nets final +56.2/+3.9; ECO +29.3/+2.3 in its own timing 7 cells added 14 nets
024p,aa28459,sign-off (release 1.2: frozen design ECO and grade from one clean checkout),0.0294,0,0.0021,0,0,11371,--record: clos_sch SIGNOFF PASS 29 passed; clos_sch_eco and clos_sch_1ghz SIGNOFF FAIL only on their stale pending rows (recorded at 21e28e7); --release at aa28459: SIGNOFF PASS 30 / 31 / 31 passed with record 19/20/19 of 19/20/19; ECO setup +29.4 ps at SS; grade clock slew 41.4 ps
024m,aa28459,metal-only ECO tests (release ECO database),,,0.0023,0,0,,change 1: 1 NAND2 1 INV 7 nets; change 2: 1 SDFH 8 gates 24 nets chain 9 flush passed; both sign-off runs SIGNOFF PARTIAL 22 passed 0 failed with frozen base layers; change 3 stopped for 13 XNOR2 near s5r1 as designed
025,1542021,routed (release 1.3: occupancy reads and enable writes mended in the RTL; kit update scales the signal wire estimate; route fix stage; clean checkout),0.0222,0,0.0019,0,0,11421,product tree +21.0/+4.1 global route +0.9/+5.0 routed repair 43 cells 84 nets final +22.2/+1.9; grade tree +31.8/+4.5 global route +20.4/+5.1 routed repair 586 cells 1165 nets left 2 router violations cleared by the route fix (33 nets) final +26.3/+1.5; ECO +12.9/+2.1 in its own timing 10 cells added 18 nets
025p,0d14e3b,sign-off (release 1.3: frozen design ECO and grade from one clean checkout),0.0129,0,0.0015,0,0,11421,--record at 1542021: SIGNOFF PASS 29 / 30 / 30 passed; --release at 0d14e3b: SIGNOFF PASS 30 / 31 / 31 with record 19/20/19; product setup +22.2 ps ECO +12.9 ps grade +26.3 ps at SS (core reset tree); hold +1.9 / +2.1 / +1.5 ps at FF
025m,0d14e3b,metal-only ECO tests (release 1.3 ECO database; make metal-eco-test as one target),,,,0,0,,change 1: 1 NOR2 5 nets; change 2: 1 SDFH on chain 8 and 8 gates 24 nets scan flush passed; both sign-off runs SIGNOFF PARTIAL 22 passed 0 failed with frozen base layers; change 3 stopped for 13 XNOR2 near s4r1 as designed
026a,0e0a6e8,global route (home pairs; build stopped after global route),0.0092,0,-0.0191,0,,12103,product placed +96.8 (ideal) tree +25.0/+3.4 global route +9.2/-19.1 after repair (legalization moved hold buffers up to 20 um); grade placed +34.5 tree +17.2/+4.1 global route -2.2/+4.0; worst path of both from the plain-clock rotation to accept_link_om (launch clock 62 ps and 154 ps after capture)
026,32bca96,routed (release 1.4: home pairs with the rotation on a gated clock; clean checkout),0.0494,0,0.0021,0,0,12124,start utilization 50.17%; product tree +58.4/+4.1 global route +38.3/+1.9 routed repair 17 cells 34 nets final +49.2/+2.1; grade tree +21.6/-1.8 global route +21.1/+4.1 routed repair 388 cells 773 nets final +14.2/+2.3; ECO +38.2/+2.0 in its own timing 8 cells added 15 nets; grade spare distance 25.1 um
026r,1442157,sign-off recorded (release 1.4: frozen design ECO and grade from one clean checkout of 32bca96),0.0142,0,0.0020,0,0,12124,--record: SIGNOFF PASS 29 / 30 / 30 passed; product setup +49.4 ps ECO +38.1 ps grade +14.2 ps at SS; hold +2.1 / +2.0 / +2.3 ps at FF; grade clock pin slew 50.6 ps and port registers 48.1 ps
026p,1442157,sign-off release runs (release 1.4: frozen design ECO and grade from the build of 32bca96),0.0142,0,0.0020,0,0,12124,--release: SIGNOFF PASS 30 / 31 / 31 passed with record 19/20/19 of 19/20/19; metal-only ECO test started beside the ECO's release run and not finished (change 1: 1 spare NOR2 routed and extracted; its sign-off and changes 2 and 3 not reached)
027,3e68cfb,routed (release 1.5: arrivals first in phases 14 15 and 0; every first-iteration accept moves the pointers; STARVE_LIMIT 2; clean checkout),0.0298,0,0.0020,0,0,12124,start utilization 50.01%; product placed +213.2 tree +64.6/+2.7 global route +18.7/+4.8 routed repair 28 cells 52 nets final +29.8/+2.0; grade placed +60.6 tree +18.4/+4.2 global route +24.0/+4.8 routed repair 206 cells 408 nets final +56.2/+4.9; ECO 9 cells added 16 nets +23.3/+2.0 in its own timing; spare distance product 23.0/23.3 um and grade 22.6/22.4 um placed/final
027r,5fe5831,sign-off recorded (release 1.5: frozen design ECO and grade from the clean-checkout build of 3e68cfb; runs from a checkout of 6b6f483),0.0233,0,0.0020,0,0,12124,--record: SIGNOFF PASS 29 / 30 / 30 passed; product setup +30.4 ps ECO +23.3 ps grade +56.2 ps at SS; hold +2.0 / +2.0 / +4.9 ps at FF; bench latency 37 edges (full notice rate); uniform 62.805 and rotating 63.686 grants per cell time; release runs and the metal-only ECO test not finished
027p,66f19fa,sign-off release run and metal-only ECO test (release 1.5),0.0304,0,0.0020,0,0,12124,--release frozen design: SIGNOFF PASS 30 passed; ECO and grade release runs not made; metal-only ECO test fails: change 1 passes its groups (22 passed) and change 2 stops on shift hold at the spare flop's SI (-1.4 ps at FF behind a spare buffer)
027q,08af464,sign-off release runs (release 1.5: ECO and grade on the clean-checkout build of 3e68cfb),0.0233,0,0.0020,0,0,12126,--release: ECO SIGNOFF PASS 31 passed (setup +23.3 ps hold +2.0 ps); grade SIGNOFF PASS 31 passed (setup +56.2 ps hold +4.9 ps; cell area 12209 um2)
027m,68a1eb0,metal-only ECO test (release 1.5 ECO database; up to three spare buffers ahead of a new scan input),0.0233,0,0.0020,0,0,12126,make metal-eco-test passes: change 1 and change 2 pass their sign-off groups (22 passed each); change 2's spare flop SI -14.0 ps to +13.6 ps behind two spare buffers and the next flop's SI -4.2 ps to +27.3 ps behind one; scan flush 10972 flops; change 3 stops on an out-of-reach spare as it must
028,4ed58cb,routed (core margins 0.54 um west east south and 0 north in the fixed die; branch not on main),0.0198,0,0.0020,0,0,12030,start utilization 47.75%; product placed +171.5 tree +45.4/+4.8 global route +8.3/+5.0 routed repair 64 cells 128 nets final +20.4/+2.0; spare distance 24.2/24.6 um; ECO 16 cells added 32 nets; recorded sign-off frozen SIGNOFF PASS 29 (setup +19.8 ps hold +2.0 ps IR VDD 2.93%) and ECO SIGNOFF PASS 30 (setup +9.2 ps hold +2.1 ps); pins moved along their edges by up to 2.82 um
028g1,4ed58cb,global route (grade on the 0.54 um core; pass-through columns at 45%),,,,356,,,grade placed +51.4 tree +19.9/+4.6; global route overflow 356 gcells (M2 87 M4 148 M6 93) all in the west pass-through column; stage stopped after 55 min
028g,c0b3756,sign-off recorded (grade on the 0.54 um core; pass-through columns at 37.5%),0.0279,0,0.0042,0,0,12215,grade placed +30.3 tree +20.1/+3.8 global route overflow 0 +16.5/-2.9 routed repair 272 cells 542 nets final +27.9/+4.2; spare distance 22.9 um; SIGNOFF FAIL on ir only (29 passed): VDD 3.26% against 3% at slice 1 SRAM; VSS 2.92%
029s,c258cf9,model screen and bench (pointer rule of release 1.6),,,,,,,reference model: sparse links 11 over 40 and 6 at 190 or more; cases (a) (f) (g) 5 9 8 cell times; uniform 62.38 to 62.49 and rotating 62.79 to 63.48 from empty; bench passes on RTL (16 of 16; uniform 62.415 rotating 62.794; starvation cases 5 9 8 and sparse loads 23 17 26 18); function check passes (mutants 93.3% all 95% control; survivors 7 20 101)
029i,10f0bc0,IR of the SRAM grid on run 028's routed grade database (grid regenerated; same instance powers),,,,,,,VDD/VSS drop: released grid 3.26/2.92%; M5 at half pitch 3.19/2.26%; plus SRAM M7 stacks 2.73/2.09%; plus three M8 straps in four VDD 2.55/2.41%; centred SRAM grid (in use) 2.29/2.11%
029,c258cf9,route fix (product; core flush north and south and 0.216 um west and east),0.0423,0,0.0050,0,4,12184,start utilization 47.91%; placed +145.3 tree +53.1/+4.3 global route overflow 0 +42.3/+5.0 (figures after global-route repair); detailed route 4 violations; routed repair 42 cells 81 nets; route fix failed with 4 violations left (M6 shorts and M7 spacing at north pins grant_class[5] grant_class[51] notice_class[101] grant_om[182]); sign-off not run
029g,c258cf9,route fix (grade on the same core),0.0197,0,0.0000,0,4,12336,placed +17.7 tree +17.6/+4.6 global route overflow 0 +19.7/0.0 (after global-route repair); detailed route 4 violations; routed repair 248 cells 490 nets; route fix failed with the same 4 violations; sign-off not run
029p,4f99cc8,sign-off recorded (product; checkout brought forward from 14c76b7; hold fix stage; south rail vias),0.0489,0,0.0020,0,0,12179,placed +147.4 tree +38.7/+4.8 global route overflow 0 +29.6/+3.8 detailed route 0 violations routed repair 28 cells 53 nets hold fix 1 cell (-0.57 ps before) final +49.5/+1.6; spare distance 23.5/24.6 um; 2810 hold cells; 12 of 37 south rail stacks copied; SIGNOFF PASS (29 passed) and release run SIGNOFF PASS (30 passed); earlier recorded runs on the same build failed lvs grid ir (south rail without vias) and then routing (M3 spacing at cfg_im_port[28])
029e,4f99cc8,sign-off recorded (kit-update ECO on 029p),0.0429,0,0.0021,,0,12180,11 cells added (0.01%) 19 nets rerouted 0 router violations; no banned cell; SIGNOFF PASS (30 passed) and release run SIGNOFF PASS (31 passed); IR VDD 2.04% VSS 1.89%; clock pin slew 31.8 ps
029g2,41f7084,global route (grade on the release 1.6 core; pass-through columns at 37.5%),-0.0449,-0.678,-0.0339,,,,after global route -44.9/-33.9 ps; hold repair 878 buffers; 630 new cells found the west column full; incremental global route still in its rip-up loop after an hour and stopped; a full global route in its place left overflow after 30 iterations
029g3,894b76c,placement (grade; columns at 30%; place density 0.62 and in a second build 0.64),,,,,,,global placement diverged (GPL-0323) in both builds and the spare step failed (no register in slice 0)
029g4,aa283ca,hold fix (grade; columns at 33%),0.0299,0,-0.0063,0,0,,placed +79.2 tree +35.0/+1.4 global route overflow 0 +15.4/-9.5 (83 hold buffers; no cell outside a fence) detailed route 0 violations routed repair 295 cells 589 nets (hold -2.0 before; reported +6.0 after) extracted hold -6.3 ps TNS -180.2 ps with 88 endpoints under 1 ps; hold fix stage stopped (limit 20)
030a,f09147f,final (product; routed repair reads the constraints after the SPEF),0.0495,0,0.0023,0,0,12179,routed +49.5/-1.1 (TNS -1.9) before repair; repair 30 cells 57 nets; hold fix 1 cell (-0.6 ps); spare distance 23.5 um placed and 24.6 um final; sign-off not run
030b,f09147f,final (grade; same build),0.0290,0,0.0056,0,0,12457,routed +29.5/-13.5 (TNS -264.6) before repair as the repair now times it (run 029's repair saw -2.0); repair 464 cells 928 nets; hold fix none; spare distance FAIL 25.4 um placed (2 registers) and 28.7 um final (20 registers); signoff run --only clocks FAIL port skew 86.2 ps at SS (206 of 2755 port registers over 50 ps)
030p,28e482f,sign-off recorded (product; make -j2 -k signoff; spare search with the tie rule and FIRM spares),0.0526,0,0.0026,0,0,12181,placed +147.4 tree +36.7/+4.8 global route overflow 0 +30.0/+4.8 detailed route 0 violations routed +54.2/-3.4 repair 34 cells 64 nets hold fix none final +54.4/+2.6; spare distance 23.3/23.3 um; 2815 hold cells; SIGNOFF PASS (29 passed); IR VDD 2.04% VSS 1.89%; clock pin slew 35.6 ps; port registers 40.9 ps at SS
030e,28e482f,sign-off recorded (kit-update ECO on 030p),0.0470,0,0.0022,,0,12183,5 cells added (0.01%) 10 nets rerouted 0 router violations; no banned cell; spare distance 23.3 um; SIGNOFF PASS (30 passed); IR VDD 2.04% VSS 1.89%; clock pin slew 37.4 ps
030g,28e482f,sign-off recorded (grade; same make),0.0330,0,0.0052,0,0,12408,placed +79.2 tree +35.0/+1.3 global route overflow 0 +20.7/-8.9 detailed route 0 violations routed +33.2/-6.9 (TNS -54.6) repair 329 cells 656 nets hold fix none final +33.0/+5.2; spare distance 24.0/24.0 um; 7220 hold cells; SIGNOFF FAIL (29 passed; clocks: port registers 52.6 ps after the mean at SS against 50 ps; 52 of 2755); listed in signoff/pending: the repeated run gives SIGNOFF OPEN (29 passed; clocks open)
031p,ca2726d,sign-off recorded (release 1.7 frozen design; make -j2 -k signoff on a clean checkout with an empty build folder),0.0603,0,0.0020,0,0,12120,start utilization 47.75%; placed +185.8 tree +66.9/+5.0 global route overflow 0 +28.9/+4.1 detailed route 0 violations routed +60.3/-3.7 repair 43 cells 85 nets hold fix none final +60.3/+2.0; spare distance 23.5/23.5 um; 2950 hold cells; SIGNOFF PASS (29 passed); IR VDD 2.04% VSS 1.90%; clock pin slew 32.8 ps; port registers 43.4 ps at SS
031e,ca2726d,sign-off recorded (kit-update ECO on 031p; same make),0.0328,0,0.0021,,0,12122,18 cells added (0.02%) 34 nets rerouted 0 router violations; no banned cell; frozen database with the update's RC +32.8/+1.1 before the ECO; SIGNOFF PASS (30 passed); IR VDD 2.04% VSS 1.90%; clock pin slew 35.3 ps; port registers 44.0 ps at SS
031g,ca2726d,sign-off recorded (grade; same make; entry gates with their own drivers and port registers held to 40 ps at the tree stage),0.0328,0,0.0047,0,0,12252,placed +81.1 tree +16.9/+4.7 (port registers 37.2 ps at SS; 9 gate drivers 12 delay buffers) global route overflow 0 +22.9/+4.7 detailed route 0 violations routed +32.9/-1.3 repair 311 cells 619 nets hold fix none final +32.8/+4.7; spare distance 23.6/23.6 um; 6781 hold cells; SIGNOFF PASS (30 passed); port registers 44.2 ps at SS (limit 50); IR VDD 2.28% VSS 2.10%; clock pin slew 44.3 ps
031r,8d71540,sign-off release runs (release 1.7: frozen design at 0ab2a33; ECO and grade at 8d71540; build of ca2726d),0.0328,0,0.0020,0,0,12120,--release: SIGNOFF PASS 30 / 31 / 31 passed (frozen design / ECO / grade) with the recorded slacks; metal-only ECO test: first change onto one spare nor2 (reroute killed twice by the out-of-memory killer beside two release runs; alone: 5 nets 0 violations and 22 sign-off checks passed); second and third changes not finished
