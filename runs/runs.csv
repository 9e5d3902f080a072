run,date,state,stage,core_wns_ps,smp_wns_ps,tns_ns,hold_wns_ps,overflow,drc,cells,utilization_pct,notes
001,2026-12-23,RTL with 64 and 32 taps,synthesis,,,,,,,106730,,first count by unit; correlator set to 32 taps
002,2026-12-23,2dee1f1 with working tree (RTL of 06:33),placed without timing repair,-30.0,16.9,-259.3,-2.5,0.0987,,,48.6,worst -250.8 ps on reset bypass paths under set_max_delay; cell count not kept
003,2026-12-23,2dee1f1 with working tree (RTL of 06:53),placed with repair,43.7,163.0,0,6.0,0.0996,,116689,48.7,reset bypass bounded by scan_clk period; slew and load margin 20%; setup repair after legalization
004,2026-12-23,2dee1f1 with working tree (RTL of 06:57),trial clock tree without repair,-29.2,113.6,-0.03,-59.7,,,116758,48.7,controllers beside their ports: smp_clk func insertion 362 to 241 ps max; SLVT controller cells then core_clk capture 379 to 353 ps max
005,2026-12-23,2dee1f1 with working tree (RTL of 06:57),checks on bad inputs,,,,,,,,,each flow check stopped the stage once on a bad input
006,2026-12-23,2dee1f1 with working tree (RTL of 07:06),trial clock tree without repair,6.1,170.0,0,-38.2,0.0983,,115478,48.7,placed core 34.7 smp 182.0 hold 4.8; tree insertion max core 303/339 smp 229/263 ps (func/capture); SLVT 0.45%
007,2026-12-23,2dee1f1 with working tree (RTL of 07:11),trial clock tree without repair,18.2,147.2,,-19.6,0.0989,,,,port registers beside their pins except those serving input and output ports: s_axis after the tree +41.5 ps (functional view) against +22.6 ps without the move on the same netlist
008,2026-12-23,2dee1f1 with working tree (RTL of 07:26),trial clock tree without repair,15.3,149.7,0,-39.7,0.0994,,115884,48.9,placed core 31.0 smp 161.6; tree insertion max core 306/341 smp 246/251 ps (func/capture); SLVT 0.51%; make place 80 s; floorplan check 11 min 49 s to 7 s
009,2026-12-23,f7f9a61 (clean checkout; CI),placed with repair,35.8,176.7,0,-2.1,,,116331,54.9,over the notched core (48% over the bounding core as rows 002-008 give it); reset bypass built from cells; CI flow in 8 min 24 s with bench and mutants alongside; equivalence proved; early check passes
010,2026-12-23,working tree equal to 0a433f0 (RTL fb70386),routed,17.3,142.9,0,-1.8,6,0,114579,56.1,first routed database; earlier attempts stopped on SRAM pins off the M4 tracks and 243 markers at the notch ports; flow 7 min 50 s from the floorplan; overflow is gcell edges after global route
011,2026-12-23,0a433f0 (clean checkout; make signoff),routed and signed off in three modes,15.6,142.9,0,-2.0,6,0,114579,56.1,whole sign-off run 89 min: 22 pass; hold -2.0 ps at FF; smp_rst_n unbuffered; VSS drop 2.69%; mutants 24 of 30; project's checks pass but the floorplan check (stacked SRAM gap fixed in a later commit)
012,2026-12-23,a1ce30c and later (working tree),routed with ECO stage,17.3,142.9,0,13.8,,0,,,ECO: 297 hold buffers and 51 resized cells routed again with no marker; smp_rst_n port buffer; sign-off --only slack electrical passes on it; bump feed points on two straps a pad (VSS 115 points) not yet judged
013,2026-12-23,fe5bac9 (clean checkout; make signoff --record),routed with ECO stage and signed off in three modes,,,,,,0,,,whole sign-off run stopped after DRC: every check reached passes; ir fails only on its stale pending row (VDD 2.09% and VSS 2.27% read from its voltage files); mutants not reached
014,2026-12-23,b529069 (project folder),function checks,,,,,,,,,lock design bench coverage pass; mutants 26 of 30 and 17 of 20 in control meet both bars after a model case at k0 = 512 and sample resets in transmit slots; stale pending row removed
015,2026-12-23,d321ab7 (project folder; make signoff --record),routed with ECO stage and signed off in three modes,13.8,142.9,0,35.1,,,114877,56.1,"whole sign-off run not ended at the session's end: the 22 checks that ended pass (slack in every mode and corner, electrical, ir, routing, gatesim); constrained, clocks, sdc, drc, mutants, levels, goals, faults, record not reached; figures from check-routed on its database"
016,2026-12-23,01d4c9e RTL with ba681d5 layout sources (project folder; make gds check-routed paths),routed with ECO stage,36.9,165.0,0,14.1,,0,114313,55.9,reset views and CFG_COMMIT: first synthesis needed 41 scan chains (forwarding bank of 124 core flops) and was taken back; check-routed passes (insertion 276.0/310.8 and 247.5/246.0 ps; skew 16.9/9.3 ps; SLVT 0.57%; utilization 53.89%); slack figures are the flow's; mutants 25 of 30 with the bench of ba681d5
017,2026-12-24,8eea259 (project folder; --only lock design bench mutants),function checks,,,,,,,,,mutants 26 of 30 and 18 of 20 in control meet both bars; survivor 17 caught by twelve sample resets over transmit slots
018,2026-12-24,023ec9d (clean checkout; make signoff --record),routed with ECO stage and signed off in three modes,39.2,,0,13.3,,,114568,55.9,whole sign-off run stopped at the landing after 2 h 23 min: the 21 checks that ended pass (slack 66 of 66; gatesim 24 of 24; crossings after the reset bypass entry was restored in a first attempt); drc mutants clocks sdc constrained exceptions levels goals faults record not ended; project's scripts pass on its database
019,2026-12-24,00dd790 (clean checkout; make signoff --record SIGNOFF_JOBS=4),routed with ECO stage and signed off in three modes,39.2,,0,13.3,,0,114568,55.9,SIGNOFF PASS: 28 checks passed (frozen antenna rebuilt levels faults record not applicable) in 3 h 2 min after an 18 min rebuild identical to run 018's; mutants 26 of 30 and 18 of 20; DRC 0 judged markers on 114 windows; power 101.2 mW; project's scripts pass; runs/signoff.csv written
020,2026-12-24,7e7b211 views scripts on run 019's database (make views),hand-off views,33.4,195.2,0,13.8,,,114568,55.9,make views passes: final.v proved equal to the RTL and copied; GDS LEF Liberty (func capture x SS FF) netlists SPEF SDC and capture reports with 0 unconstrained endpoints; scan-enable margin +2086.3 ps core_clk and +3326.9 ps smp_clk; pin and chain tables unchanged
021,2026-12-24,C11 bench case on the sources of run 019 (project folder; --only lock design bench coverage mutants),function checks,,,,,,,,,C11 case in reset_core passes (first symbol after each core reset taken whole with the running configuration; FRAME_ERRORS 0); mutants 26 of 30 and 18 of 20 with the same survivors; gatesim not run on the new bench
022,2026-12-24,89568a0 (clean checkout; make views then make signoff --release SIGNOFF_JOBS=4),release 1.0: views and release sign-off,39.2,,0,13.3,,0,114568,55.9,SIGNOFF PASS under the release bars: 29 checks passed (frozen antenna rebuilt levels faults not applicable; record 17 of 17 against runs/signoff.csv) in 2 h 35 min after a 17 min rebuild identical to runs 018 and 019; first whole run with the C11 bench case; make views 21 files with final.v proved; project scripts pass
023,2026-12-24,database of run 022 with the constraints of ce7bf21 at grade 1250 (timing sessions only; make units and constraints-dump),timing baseline at 800 ps,-55.4,,-18.8,13.8,,,114568,55.9,not closed: func SS setup -55.4 ps TNS -18752.5 ps 903 failing endpoints (u_eq 302 u_fft 222 u_dft 152 u_demap 90 u_mapper 68 u_txbuf 58 u_slot 11); capture SS -55.4 ps; FF setup positive; hold +38.4 SS +13.8 FF no misses; grade 1125 constraints equal to release 1.0 line for line
024,2026-12-24,bench of a45806b at both grades (signoff --only bench coverage with and without -D design=design_1250.json; make bench; make gatesim and gatesim-faults on the run 022 netlist at 888.8 and 800 ps),function checks at both periods,,,,,,,,,"bench 18 of 18 items and coverage 98.9% lines 98.2% branches at 0.8888 and 0.800 ns; FFT 1360 cycles, window 10; gate scan xcheck occ pass at both; gatesim-faults 20 of 20 at both; BENCH FAIL at 0.85 0.70 0.7919 0.8978 nan inf; before: a wrong period was reported and the run passed at 0.8888 ns"
025,2026-12-24,views scripts of 83783ee on a copy of run 022's database (make views-manifest; views-check; views-faults),hand-off views reproducible,33.4,195.2,0,13.8,,,114568,55.9,"three builds with equal SHA-256 for all 21 views; GDS dates 0; no build path in any view; 259 of 259 feed points in supply pins of their net; each new check fails on its faulty input"
026,2026-12-24,checks of the commit that records this run on the database of run 022 (project folder; make check-clocks check-cells check-capture check-floorplan check-faults paths with -o on the stage files),checks on bad inputs,,,,,,,,,each check that reads figures fails on one driven to INF or NaN (clock_edge setup_lost no_cells no_die paths_inf); before: capture check and paths join passed and floorplan check ended on a Tcl error; release figures unchanged (insertion 275.9/303.1 ps core_clk; skew 16.3/11.1 ps; SLVT 0.59%; start 53.95%)
027,2026-12-24,unit tests and proofs for mutant survivors 19 90 101 on the RTL of 0f4f50b (make unit; make proofs),mutant survivors,,,,,,,,,"19 and 101: unit tests pass on the RTL and fail on the mutant; 90: proved in context (PDR 47 s) and FFT unit test fails on it; proof seen to fail twice on changed miters; slot_every_question fails: design fault C12 (open)"
028,2026-12-24,fa8e65f (empty build folder; make gds; check-routed; check-faults; views-manifest; views-check; views-faults; make unit),rebuild of the 1.125 GHz block with the 1.0.1 sources,33.4,195.2,0,13.8,,,114568,55.9,"DEF and netlist byte for byte those of run 022 in 22 min 48 s; check-routed with run 022 figures; check-faults pass; views-check 21 of 21 equal to doc/views_manifest.tsv; views-faults pass"
029,2026-12-24,af9a7b9 (clean checkout; make signoff --release SIGNOFF_JOBS=4 then make views-check),release 1.0.1: release sign-off and views,39.2,,0,13.3,,0,114568,55.9,SIGNOFF PASS under the release bars: 29 checks passed (frozen antenna rebuilt levels faults not applicable; record 17 of 17 equal to runs/signoff.csv) in 2 h 5 min after an 18 min 49 s rebuild whose DEF and netlist are those of run 022 byte for byte; project checks pass; views-check 21 of 21 equal to doc/views_manifest.tsv; floorplan band from the grade seen to fail at a target of 50%
030,2026-12-24,6ddb746 and working tree (make eco on the run 029 base; eco-equivalence; frozen equiv rtl trial; eco-check-routed; eco-paths; eco-views-manifest),release 1.1 functional ECO for C12 on the routed 1.0.1 block,33.4,195.2,0,13.8,,0,114585,55.9,"17 cells added on free sites, 60 fillers out and 4 back, 40 nets rerouted, no base cell moved; a first layout that gated rx_count's loads missed setup by 138.6 ps and was not kept; final.v proved equal to the patched RTL; frozen logic names exactly the 6 registers the fix changes"
031,2026-12-25,346e285 (make signoff SIGNOFF_BLOCKS=julier_bb_eco SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4),sign-off of the release 1.1 ECO database,39.6,,0,13.3,,0,114585,55.9,"SIGNOFF PASS julier_bb_eco: 29 passed; frozen 8 of 8 with 6 excepted registers; mutants 27 of 30 and 19 of 20; coverage 98.96/98.21; project checks, gate-level runs at 888.8 and 800 ps, unit tests and proofs pass; 2 h 26 min; not a release run"
032,2026-12-25,13bb988 (clean clone; make signoff SIGNOFF_BLOCKS=julier_bb_eco SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4 then make eco-views-check),release 1.1: release sign-off of the ECO database and views,39.6,,0,13.3,,0,114585,55.9,"SIGNOFF PASS julier_bb_eco under the release bars: 30 checks passed (antenna rebuilt levels faults not applicable; record 17 of 17 equal to run 031) in 2 h 12 min after a 16 min 35 s rebuild of the 1.0.1 block whose DEF and netlist are those of run 022 byte for byte; ECO DEF byte for byte that of runs 030 and 031; eco-base-sources 76 paths equal to af9a7b9; ECO project checks pass; eco-views-check 21 of 21 equal to doc/views_manifest_1_1.tsv"
033,2026-12-25,eco12-src worktree on 6ced90c (the 1.1 copy) with the 1.2 RTL patch; bench budget by signoff --only bench on the 1.1 copy,"release 1.2 rules: drain times and pilot edge measured on the 1.1 RTL; unit tests, proofs and bench cases",,,,,,,,,"1.1 bench alone 34.6 s before the cases; D table and the pilot's latest start (1,373 / 1,376 cycles) from a probe copy not kept; unit tests and proofs pass, each new test and property failing on the 1.1 sequencer; bench cases (a) to (d), starve deadline and C14 pass at 0.8888 and 0.800 ns and fail on the 1.1 RTL where the fault reaches them"
034,2026-12-25,402f727 and working tree (make eco12-layout eco12 eco12-equivalence eco12-paths eco12-check-routed eco12-gatesim; signoff --record in two parts),release 1.2 functional ECO for C15 and C14 on the release 1.1 database,33.4,195.2,0,13.8,,0,114699,55.9,"165 cells added (126 deadline term with 20 from repair of new cells, 35 for C14, 4 scan flops), 51 removed, none moved or resized, 464 fillers out, 320 nets rerouted; final.v proved equal to the 1.2 RTL; +37.5 / +23.3 ps through the new cells; frozen 8 of 8; not a release run"
035,2026-12-25,b02784f (clean clone; make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4; signoff --only crossings at 7525137; make function-1250 and bench-faults in the project folder),release 1.2: D1 to D6 mended and the block laid out anew,36.5,130.3,0,13.4,0,0,115451,56.2,"SIGNOFF FAIL: 26 passed, mutants 25 of 30 (83.3%, bar 85%; survivors 10 12 16 19 20), crossings 13 of 15 until the FIFO entry named the collector's new registers (then 15 of 15); setup +42.2/+41.2/+477.4 ps, hold +8.5 ps; layout 11 min 22 s, rebuilt byte for byte; fault cases 11 of 11 at both grades, each failing on 98374fd; function-1250 pass; not a release run"
036,2026-12-25,91ed1d5 (clean clone; signoff --only design bench coverage mutants -j 4; make function-1250),mutant survivors of the mended 1.2 sources,,,,,,,,,"mutants 26 of 30 and 19 of 20 at 0.8888 and 0.800 ns (16 caught by a new reset_smp check); 10 and 12 proved equivalent under stated assumptions, 19 caught by a unit test; bench 18 of 18, coverage 98.94/98.20; pending row removed"
037,2026-12-26,"c32a201 (clean clone; make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4 then make views-check; then doc-check, bench-faults, unit, proofs and function-1250 in the same clone)",release 1.2: release sign-off run and views of the new implementation,36.5,130.3,0,13.4,0,0,115451,56.2,"SIGNOFF PASS julier_bb under the release bars: 29 passed (record 17 of 17 equal to run 035) in 1 h 28 min after an 11 min 22 s rebuild whose DEF and netlist are run 035's byte for byte; setup +42.2/+41.2/+477.4 ps, hold +13.3 ps func and capture, +8.5 ps shift; mutants 26 of 30 and 19 of 20 at 0.8888 and 0.800 ns; views-check 21 of 21 equal to doc/views_manifest.tsv; project checks, fault cases at both grades, unit tests and proofs pass"
038,2026-12-26,7a0ec20 to 3c37248 with the working tree (project folder; make gds; make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4; make views-manifest pins chains),D7 mended and the block laid out anew,34.4,180.3,0,13.6,0,0,114061,56.0,"SIGNOFF FAIL: 27 passed, mutants 25 of 30 (83.3%, bar 85%; survivor 16 no longer caught by reset_smp); record written (setup +40.3/+38.7/+415.9 ps, hold +12.9 ps, power 101.25 mW); layout 13 min 1 s; project checks pass; fault runs pilot_reset_m160 and pilot_reset_m32 fail on a38e628 and pass mended at both grades; not a release run"
039,2026-12-26,"fabf834 (clean clone; make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4; make views-check; doc-check commands; beside it in the project folder: .ci/run on a clean clone, unit, proofs, function-1250)",release 1.3: release sign-off run and views of the new implementation,34.4,180.3,0,13.6,0,0,114061,56.0,"SIGNOFF PASS julier_bb under the release bars: 29 passed (record 17 of 17 equal to run 038) in 1 h 26 min after a 13 min 50 s rebuild whose DEF and netlist are run 038's byte for byte; setup +40.3/+38.7/+415.9 ps, hold +12.9 ps; mutants 26 of 30 and 19 of 20 at 0.8888 and 0.800 ns (16 caught by the starve pilot edge); views-check 21 of 21; CI 12 min 51 s; unit, proofs 26 of 26 and function-1250 pass"
