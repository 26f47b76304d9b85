run,date,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,note
000,2026-12-19,adccal_tile,synthesis,-,-,-,-,not run,-,"L = 1, 2, 3: 10,705, 14,451 and 17,974 cells; L set to 3"
001,2026-12-19,adccal_tile,global route,11.7,0,-53.7,0,not run,3228,"L = 3, 17,974 cells at synthesis, die 72.306 x 72.360 um; WNS is the worst setup slack; hold at SS without repair"
002,2026-12-19,adccal,placement,-116.0,-131.9,-3.0,not run,not run,47150,"L = 2 tile; chains now start at their pins (was -129.6 ps, an ingress register pulled east by its scan input)"
003,2026-12-19,adccal,placement,72.4,0,-3.0,not run,not run,47146,"L = 2 tile; tile chain pins straight below the tile pins"
004,2026-12-19,adccal,clock tree,30.3,0,-64.2,not run,not run,47246,"L = 2 tile; AXI root delayed by 11 buffers (hold was -210.4 ps)"
005,2026-12-19,adccal,global route,43.3,0,-71.3,2 edges short,not run,not kept,"L = 2 tile; scan ports at zero delay in func, no buffers on nets over the tiles"
006,2026-12-19,adccal,global route,78.9,0,-72.7,30 edges over the reserve,not run,55740,"first run on the L = 3 tile; pins clear of M7 straps; 20,160 cells of the top's own"
007,2026-12-19,adccal,global route,43.6,0,-54.9,26 edges over the reserve,not run,55567,"placement density 50%; fresh final route; first route 7 and 30 edges in two runs"
008,2026-12-19,adccal,global route,45.8,0,-70.2,7 edges over the reserve,not run,55605,"6 um channel between the tile array and the memories"
009,2026-12-20,adccal,global route,36.9,0,-61.5,1 edge over the reserve,not run,55551,"spine 35.10 um from 48% of the horizontal tracks, die 447.39 x 179.82 um"
010,2026-12-20,adccal,global route,29.3,0,-87.0,15 edges over the reserve,not run,55583,"supply pins on M9 only, observation registers held within 20 um; layout check passed"
011,2026-12-20,adccal,placement,-,-,-,-,not run,-,"layout check and placement gate fail on tests/cases/adccal_bad_layout.def (18 and 27 faults)"
012,2026-12-20,adccal,global route,30.8,0,-64.2,"99 edges over the reserve, 75 short",not run,55852,"scan pins 200 ps outside in func and budgets for sign-off; registers moved after placement jam the spine mouth"
013,2026-12-20,adccal,global route,42.3,0,-83.9,5 edges over the reserve,not run,55637,"observation registers placed at their pins first; layout check passed; early sign-off PARTIAL"
014,2026-12-20,both,function,-,-,-,-,-,-,"mutants: tile 30 of 30 and 20 of 20 after the gaps run read every sum, top passed with 3 survivors"
016,2026-12-20,adccal_tile,GDS,28.3,0,8.1,0,0,3304,"sign-off slacks (setup SS, hold FF); 981 hold buffers; sign-off FAIL on gatesim alone, from the all-ones start"
017,2026-12-20,adccal,GDS,57.2,0,2.3,5 edges over the reserve,0,56288,"sign-off slacks (setup SS, hold FF); 8,598 hold buffers, 103 of them right before memory and tile inputs; tiles and memories on their pin tracks; sign-off FAIL on structure, ir (VSS 3.19%) and levels"
018,2026-12-20,adccal_tile,sign-off,28.3,0,8.1,0,0,3304,"whole sign-off with --record: SIGNOFF PASS; gatesim 20 of 20 after the bench fixes"
019,2026-12-20,adccal,GDS,54.6,0,3.2,7 edges over the reserve,0,56287,"flow slacks; M8 and M9 straps of 2 um at 6.25 um; 40 ps clock pin skew on every crossing; first whole sign-off FAIL on electrical (scan_en slew, axi_rst_n bare), fixed at the hold stage"
020,2026-12-20,adccal_tile,sign-off,28.3,0,8.1,0,0,3304,"whole sign-off with --record and the close run: SIGNOFF PASS"
021,2026-12-20,adccal,sign-off,68.9,0,2.9,-,0,-,"whole sign-off with --record: SIGNOFF PASS; drop VDD 0.88%, VSS 1.80%"
022,2026-12-20,adccal,function,-,-,-,-,-,-,"mutants with the new meet run: top 29 of 30 and 19 of 20, the same 2 survivors; tile 30 of 30 and 20 of 20"
023,2026-12-20,adccal_tile,release,28.3,0,8.1,0,0,3281,"signoff run --release: SIGNOFF PASS; DRC on 36 of 64 windows, 60 of 64 with two more draws"
023,2026-12-20,adccal,release,68.9,0,2.9,-,0,6523,"signoff run --release: SIGNOFF PASS; DRC on 162 of 810 windows, 268 of 810 with two more draws"
024,2026-12-20,adccal_tile,sign-off,28.3,0,8.1,0,0,3281,"make signoff from a fresh clone of 5c7f542: SIGNOFF PASS"
024,2026-12-20,adccal,sign-off,68.9,0,2.9,-,0,6523,"make signoff from a fresh clone of 5c7f542: SIGNOFF PASS, every script passes, 48 min 57 s in all"
025,2026-12-20,adccal_tile,measurement,28.3,0,8.1,0,0,3281,"hold census of release 1.0: 981 hold cells (623 on chain hops, 339 at the beat and drain pins, 19 at scan_in)"
025,2026-12-20,adccal,measurement,68.9,0,2.9,-,0,6523,"hold census of release 1.0: 8,646 hold cells, 3,634 on the observation inputs"
026,2026-12-20,adccal_tile,sign-off,24.7,0,4.6,0,0,-,"trial: HB4xp67, chain hops at 5 ps, port budgets, pin registers led by 25 ps (taken out: +0.49 mW); --only slack"
026,2026-12-20,adccal,sign-off,7.6,0,5.1,4,0,6076,"trial, the layout of c507fcb: whole run, every check but gatesim (the testbench row) passes; flat SS setup -1.9 ps, fixed by keeping 15 ps of setup in hold repair"
027,2026-12-20,adccal_tile,sign-off,25.4,0,3.5,0,0,3224,"make signoff from a fresh clone of 66a325a: SIGNOFF PASS, 114 hold cells"
027,2026-12-20,adccal,sign-off,65.3,0,1.6,4,0,6076,"make signoff from a fresh clone of 66a325a: SIGNOFF OPEN on the testbench's power-up row, 2,307 hold cells, 128.16 mW, 39 min 10 s in all"
028,2026-12-20,adccal,sign-off,65.3,0,1.6,4,0,6076,"testbench counts the power-up reset from edge 1; --only bench,gatesim: 24 of 24 at both levels; mutants 11 and 101 still survive, invariants proved"
029,2026-12-20,adccal_tile,sign-off,25.4,0,3.5,0,0,3224,"make signoff from a fresh clone of 311c9d7: SIGNOFF PASS, layout equal to run 027's; --release PASS"
029,2026-12-20,adccal,sign-off,65.3,0,1.6,4,0,6076,"make signoff from a fresh clone of 311c9d7: SIGNOFF PASS, every step passed, 53 min 33 s in all; layout equal to run 027's"
030,2026-12-20,adccal_tile,sign-off,26.4,0,3.9,0,0,3250,"base with 9 spare clusters (243 cells): SIGNOFF PASS, 139 hold cells, 8.035 mW"
030,2026-12-20,adccal,sign-off,52.2,0,6.5,3,0,6068,"base with 10 spare clusters (270 cells): SIGNOFF PASS, 2,287 hold cells, 128.14 mW; flat +22.5 / +4.4 ps"
031,2026-12-20,adccal_eco,sign-off,31.1,0,6.5,0,0,6068,"ECO on the routed base: 8 spares of c1, 26 nets rerouted, [frozen] unchanged; all checks pass but record (no row yet), rows recorded after"
032,2026-12-21,adccal_tile,sign-off,26.4,0,3.9,0,0,3250,"make signoff from a fresh clone of 0a4b63b: SIGNOFF PASS, layout equal to run 030's; --release PASS"
032,2026-12-21,adccal,sign-off,52.2,0,6.5,3,0,6068,"make signoff from a fresh clone of 0a4b63b: base SIGNOFF PASS, layout equal to run 030's; --release PASS"
032,2026-12-21,adccal_eco,sign-off,31.1,0,6.5,3,0,6068,"make signoff from a fresh clone of 0a4b63b: ECO SIGNOFF PASS, every step passed, 88 min 6 s; --release PASS; hand-off of the ECO revision"
033,2026-12-21,adccal_eco,census at 833.3 ps,-33.0,-12538.1,4.4,-,-,-,"release 1.3 layouts timed at the 1.2 GHz grade, flat: 988 of 87,563 endpoints fail (752 accumulator bits, 232 lag-sum terms, 3 bank inputs, 1 register read); hold passes"
034,2026-12-21,adccal_tile_1200,sign-off,25.1,0,3.6,0,0,3281,"1.2 GHz grade, first trial closed: SIGNOFF PASS after its rows were recorded; scan enable inverters sized (SE slew 349 -> 230 ps); core of the 1.125 GHz tile"
034,2026-12-21,adccal_1200,sign-off,13.9,0,9.3,-,0,6062,"1.2 GHz grade top from the ECO's sources: all checks pass but levels (tile's run then FAIL on record); frozen against the 1.125 GHz routed top passes; IR VSS 1.92% at 137.4 mW (placed estimate 1.91%)"
035,2026-12-21,adccal_tile,sign-off,26.4,0,3.9,0,0,3250,"make signoff from a fresh clone of b15ccdd: SIGNOFF PASS, GDS and final DEF equal release 1.3's"
035,2026-12-21,adccal,sign-off,52.2,0,6.5,3,0,6068,"make signoff from a fresh clone of b15ccdd: base SIGNOFF PASS, layout equal to release 1.3's"
035,2026-12-21,adccal_eco,sign-off,31.1,0,6.5,3,0,6068,"make signoff from a fresh clone of b15ccdd: ECO SIGNOFF PASS, layout equal to release 1.3's; hand-off of the 1.125 GHz ECO revision"
035,2026-12-21,adccal_tile_1200,sign-off,25.1,0,3.6,0,0,3281,"make signoff from a fresh clone of b15ccdd: SIGNOFF PASS, layout equal to run 034's; --release PASS"
035,2026-12-21,adccal_1200,sign-off,13.9,0,9.3,-,0,6062,"make signoff from a fresh clone of b15ccdd: SIGNOFF PASS, layout equal to run 034's; --release PASS; 142 min 3 s, two invariant steps failed on their log filter and passed again at 1d78ed1; hand-off of the 1.2 GHz grade"
036,2026-12-21,adccal_1200,power census,-,-,-,-,-,-,"release 1.4's routed levels on the peak and typical windows, both grades: logic power 119.09 / 57.60 mW (1.125 GHz) and 128.38 / 61.88 mW (1.2 GHz); 1.2 GHz VSS drop 2.004% on the peak window"
037,2026-12-21,adccal_tile,sign-off,16.1,0,2.3,0,0,3200,"power recovery: gated terms and split accumulators, leakage recovery; SIGNOFF PASS; 9.92 / 4.39 mW peak / typical"
037,2026-12-21,adccal,sign-off,27.1,0,6.9,6,0,6093,"power recovery from the ECO revision's sources, banks on the VSS bump row; SIGNOFF PASS; logic power 104.02 / 49.68 mW, VSS drop 1.617%"
037,2026-12-21,adccal_tile_1200,sign-off,13.7,0,3.5,0,0,3201,"power recovery, 1.2 GHz grade; SIGNOFF PASS; 10.59 / 4.68 mW peak / typical"
037,2026-12-21,adccal_1200,sign-off,1.8,0,4.2,8,0,6066,"power recovery, 1.2 GHz grade; SIGNOFF PASS; logic power 110.57 / 52.50 mW, VSS drop 1.719%"
038,2026-12-21,adccal_1200,sign-off,1.8,0,4.2,8,0,6066,"make signoff from a fresh clone of c827c3a: four configurations SIGNOFF PASS, every step passed, 225 min; --release PASS on all four; hand-off of both grades; figures equal run 037's"
