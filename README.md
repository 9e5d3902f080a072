# Julier-BB

Julier-BB is the baseband of a unique-word DFT-spread OFDM transceiver for a
sub-THz test chip, implemented on ASAP7 as one flat hard block of about
105,600 synthesized cells (the corrected plan of about 107,000; ceiling
214,000) and eight SRAMs, in a notched outline of 291.168 x 181.980 um.
Transmit and receive slots alternate (TDD) and share an M-point mixed-radix
DFT engine (M = 32, 96, 160, 480) and a 1024-point radix-4 FFT engine. The
core runs at 1.125 GHz and the converter side at 737.28 MHz, with a register
ring at 100 MHz and full scan with an at-speed clock controller in each fast
domain. It is signed off in three modes: functional, scan shift and at-speed
capture.

![Routed block, standard cells coloured by unit; the SRAM row along the north edge with logic channels between its columns, the notch at the northeast corner, port groups marked on their edges](runs/layout_units.png)

The picture is drawn from the routed DEF of run 019 (the same, byte for
byte, in the release runs 022 and 029) by `make picture-units`; the routing view is
`runs/layout.png` (`make picture`).
The specification is in `doc/` (start at `doc/index.rst`; the datasheet for
chip integration is *Julier-BB integration notes*), the run records in
`runs/`, and the open items in `signoff/pending` (one row, the 1.25 GHz
grade's bench, below).

The current release is 1.1, named by the commit of its sources, 13bb988
(13bb98804b88910eee34ecf0d6fee7fe8d54b58e), and of its documents,
f3894f5; *Julier-BB release 1.1* (`doc/release_1_1.rst`) says what changed
since 1.0.1, what the release contains, the ECO's change list and frozen
figures, its open items and how to rebuild 1.0.1 and 1.1 by commit. It is
the 1.0.1 block with design fault C12 fixed by a functional ECO on its
routed database (next section), with the bench cases that the 1.25 GHz
grade will be held to. Its release run 032, on a clean clone of 13bb988,
ended in **SIGNOFF PASS julier_bb_eco** under the release bars, and `make
eco-views-check` found its 21 views equal to `doc/views_manifest_1_1.tsv`.

Release 1.0.1 (sources af9a7b9, documents 61207a5, *Julier-BB release
1.0.1*, `doc/release_1_0_1.rst`) corrected the 1.0 hand-off (release named
by commit, views reproducible by checksum against the committed manifest
`doc/views_manifest.tsv`, checks that fail on INF and NaN, the abstract's
supply pins compared with the drop's feed points, answers to three mutant
survivors) and made the bench, constraints and flow ready for a 1.25 GHz
grade of the same RTL and outline (`GRADE=1250`), with the routed block of
release 1.0 byte for byte. Its sources are unchanged in 1.1, and its
release run 029 stands for the base of 1.1. Release 1.0 (sources 89568a0,
documents fccf9ec) is described in `doc/release.rst`.

## Release 1.1: functional ECO for C12

u_slot never answered a pass-five question asked in the first cycle of a
receive slot, and the receive path then stopped until a core reset (review
row C12). The fix is an RTL patch (`eco/rtl.patch`): such a question is the
slot's first. The 1.0.1 sources stay as they are, and `make` rebuilds the
1.0.1 block from them and stops unless its DEF and netlist are run 022's.
`eco/eco.mk` then copies the sources into `build/eco/source`, applies the
patches of `eco/` (RTL, bench and tests), synthesizes the patched RTL with
the flow's own step, and runs the scripted ECO stage `flow/eco_c12.tcl` on
the routed 1.0.1 database: 17 cells on free sites beside the slot
sequencer's registers, 60 fillers taken out under them, the 40 nets on
them routed again, and no base cell moved or resized (runs 030 and 031).
The block carries no spare cells, so the change could not be metal-only.

![The ECO's 17 cells (red) over the base's cells and fillers, with the wires of the 40 nets that touch them, by layer](runs/layout_eco.png)

The picture is drawn from the ECO's DEF by `make eco-picture` (run 030;
the DEF of runs 031 and 032 is the same, byte for byte). Run 031 signed off
the ECO database with `--record`, and run 032, the release run, on a clean
clone of 13bb988 with an empty build folder, rebuilt the 1.0.1 block and
the ECO and signed it off with the release bars; every figure below is the
same in both runs. The 1.0.1 block's own figures in the next section are
unchanged.

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off of the ECO | SIGNOFF PASS | SIGNOFF PASS under the release bars, 30 checks passed (antenna, rebuilt, levels, faults not applicable); record 17 of 17 equal to run 031's | sign-off, run 032, 13bb988 |
| frozen base | logic, clock tree, placement, pins, pin order, outline, ports kept | 8 of 8 items; logic changes only in the 6 excepted registers | sign-off frozen, run 032, 13bb988 |
| ECO goals | cells added at most 50, removed at most 70, moved 0, nets rerouted at most 60 | 17 added, 0 removed, 0 resized, 0 moved, 40 nets rerouted | sign-off goals, run 032, 13bb988 |
| equivalence | the ECO netlist equal to the patched RTL resynthesized | pass (equiv and rtl); eqcheck of final.v: equivalent | sign-off and `make eco-equivalence`, runs 030 to 032 |
| bench of the patched copy | every run passes, under 40 s | 12 of 12 at 0.8888 ns (20.9 s in Verilator in run 031; 35.2 s in run 032 with other checks running beside it under `-j 4`) | sign-off bench, runs 031 and 032 |
| coverage | 90% of lines and branches | 98.96% of lines, 98.21% of branches | sign-off coverage, run 032, 13bb988 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20; survivors 11, 13, 20, 90 | sign-off mutants, run 032, 13bb988 |
| gate simulation | bench on both netlists | 24 of 24 | sign-off gatesim, run 032, 13bb988 |
| setup slack, SS | at least 0 | +41.2 ps func, +39.6 ps capture, +437.1 ps shift; +118.3 ps through the ECO's cells | sign-off slack and `make eco-paths`, run 032, 13bb988 |
| hold slack, FF | at least 0 | +13.3 ps in every mode; +52.8 ps through the ECO's cells | sign-off slack and `make eco-paths`, run 032, 13bb988 |
| static drop | at most 2.5% | 2.38% (16.7 mV) (estimate) | sign-off ir, run 032, 13bb988 |
| power | none | 101.2 mW at TT (estimate) | sign-off power, run 032, 13bb988 |
| routing, DRC, LVS | clean | 0 router violations; 0 judged DRC markers on 114 of 570 windows; LVS by tracing | sign-off, run 032, 13bb988 |
| clock, cells, capture, scan | as for 1.0.1 | the 1.0.1 figures: insertion 275.9 / 224.7 ps, skew 16.3 / 11.1 ps, SLVT 0.59%, 114,585 logic cells, 40 chains with the longest at 599 | `make eco-check-routed`, run 032, 13bb988 |
| hand-off views of the ECO database | built by make, netlist proved | 21 files equal to `doc/views_manifest_1_1.tsv` by SHA-256; final.v proved equal to the patched RTL; the LEF and SDCs equal 1.0.1's | `make eco-views-manifest`, run 030; `make eco-views-check`, run 032, 13bb988 |
| base of the ECO | the 1.0.1 sources unchanged, the 1.0.1 block rebuilt byte for byte | 76 source paths equal to af9a7b9 (`make eco-base-sources`); DEF and netlist run 022's | runs 031 and 032 |

Runs 031 and 032 also ran the project's checks on the ECO database and on
the patched copy, every one passing: see `runs/031-eco-signoff.rst` and
`runs/032-release-1.1.rst` for each and its result.

## Targets and measured results

Run 029 is the release run of 1.0.1: on a clean checkout of commit
af9a7b9 with an empty build folder, `make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=4` rebuilt the block and its `signoff run --release` ended in
**SIGNOFF PASS** under the release bars (29 checks passed; frozen, antenna,
rebuilt, levels and faults not applicable), followed by the project's own
checks on the same database, all passing, and `make views-check`, which
found the 21 views equal to the committed manifest. Its rebuilt DEF and
netlist are byte for byte those of release 1.0's run 022 and of run 019
(the closing run of 00dd790), and every figure below is the same in the
three runs; `runs/signoff.csv` was written by run 019 and run 029's record
check found its 17 figures equal, so it was not renewed.

Figures that rest on the SRAMs are estimates: the kit's SRAM macros have one
typical timing view for every corner, and the constraints stand in for the
missing SS and FF corners with a derate of 0.90 early and 1.10 late on their
cell delays (0.95 and 1.05 on the characterised cells). Setup, hold and
capture slack on paths that start or end at an SRAM, the power and the
static drop are marked "estimate" below.

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 29 of 29 checks that apply | sign-off, run 029, af9a7b9 |
| FFT cycles per symbol | at most 1,400 | 1,360 | sign-off bench, run 029, af9a7b9 |
| window update, smp_clk cycles | at most 16 | 10 | sign-off bench, run 029, af9a7b9 |
| bench | every run passes | 12 of 12 (23.5 s in Verilator) | sign-off bench, run 029, af9a7b9 |
| coverage | 90% of lines and branches | 98.9% of lines, 98.2% of branches | sign-off coverage, run 029, af9a7b9 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off mutants, run 029, af9a7b9 |
| gate simulation | bench on both netlists | 24 of 24 | sign-off gatesim, run 029, af9a7b9 |
| equivalence, RTL, structure, crossings | pass | pass | sign-off, run 029, af9a7b9 |
| setup slack, every mode, SS | at least 0 | +41.2 ps func, +39.2 ps capture, +437.1 ps shift (estimate on SRAM paths) | sign-off slack, run 029, af9a7b9 |
| hold slack, every mode, FF | at least 0 | +13.3 ps func, shift and capture (estimate on SRAM paths) | sign-off slack, run 029, af9a7b9 |
| electrical | clean | pass (19 of 19) | sign-off electrical, run 029, af9a7b9 |
| static drop | at most 2.5% | VDD 2.11% (14.8 mV), VSS 2.38% (16.7 mV) (estimate) | sign-off ir, run 029, af9a7b9 |
| power, functional workload | none | 101.2 mW at TT, of which 54.4 mW in the SRAMs (estimate) | sign-off power, run 029, af9a7b9 |
| routing, DRC, LVS | clean | 0 router violations; 0 judged DRC markers on 114 of 570 windows; LVS by tracing, SRAMs as black boxes | sign-off, run 029, af9a7b9 |
| die area | at most 52,987 um2 | 52,986.8 um2 bounding box (frozen outline) | sign-off goals, run 029, af9a7b9 |
| cells | at most 214,000 | 105,643 synthesized (sign-off count), 114,568 placed with the ECO stage | sign-off size, run 029, af9a7b9 |
| insertion with controller, core_clk | at most 350 ps | 275.9 func, 303.1 capture (latest sink) | check-routed, run 029, af9a7b9 |
| insertion with controller, smp_clk | at most 350 ps | 224.7 func, 259.6 capture | check-routed, run 029, af9a7b9 |
| skew, core_clk / smp_clk | at most 80 ps | 16.3 / 11.1 ps | check-routed, run 029, af9a7b9 |
| SLVT share of cells | at most 32% | 0.59% | check-routed, run 029, af9a7b9 |
| utilization over the notched core | 54% at the start | 53.95% synthesized, 55.88% with the ECO stage | check-routed, run 029, af9a7b9 |
| at-speed capture, per domain | no unconstrained endpoint | 0; setup core_clk +33.4 ps, smp_clk +195.2 ps; hold SS +38.4 / +41.3 ps, FF +13.8 / +14.6 ps (estimate on SRAM paths) | check-routed and views reports, run 029, af9a7b9 |
| scan enable at speed | margin at least 0 | +2,086.3 ps core_clk, +3,326.9 ps smp_clk | views reports, run 029, af9a7b9 |
| scan chains | one domain, at most 600 flops | 40 chains, 23,294 flops, longest 599 | check-routed, run 029, af9a7b9 |
| scan shift, known outputs, controllers, ring clock | pass | pass on the final netlist; two full-width pulses per capture in each fast domain; every fault caught | make gatesim and gatesim-faults, run 029, af9a7b9 |
| hand-off views | built by make, netlist proved | 21 files equal to `doc/views_manifest.tsv` by SHA-256; final.v proved equal to the RTL | make views-check, run 029, af9a7b9 |

Changes of 1.0.1 since release 1.0, and the runs that show them:

| item | result | run |
|---|---|---|
| rebuild of the 1.125 GHz block with the grade flow | DEF and netlist byte for byte those of run 022 (be2e9f78..., f84e9f4a...) | runs 028 and 029 |
| bench with coverage at 0.8888 and 0.800 ns | pass at both, 1,360 FFT cycles and 10 window cycles, 98.9% lines, 98.2% branches at both; BENCH FAIL at any other period | run 024 |
| gate-level scan, reset and controller simulations at 888.8 and 800 ps | pass at both; gatesim-faults 20 of 20 caught at both | run 024 |
| constraints as the timer reads them | grade 1125 equal to release 1.0 line for line in every mode | run 023 |
| views | 21 files with equal SHA-256 in three builds; `make views-check` passes against `doc/views_manifest.tsv` | runs 025, 028 and 029 |
| feed points against the abstract's supply pins | 259 of 259 inside a pin of their net | runs 025 and 029 |
| project checks on the rebuilt database | check-routed with run 022's figures; check-faults, each check failing as it must | runs 026, 028 and 029 |
| floorplan check's utilization band from the grade's starting target | 52% to 58% for the 1.125 GHz block as before; fails with a target of 50% and with none | run 029 |
| release run of the 1.0.1 sources | SIGNOFF PASS under the release bars, figures equal to run 022's | run 029 |
| 1.0 database timed at 800 ps | baseline for the grade, not closed | run 023 |

## Closed and open

Closed: the block is signed off under the release bars on the 1.0.1
sources (run 029; runs 022 and 019 before it on the 1.0 sources), and
release 1.0.1 is named by its sources' commit af9a7b9
(`doc/release_1_0_1.rst`), release 1.0 by 89568a0 (`doc/release.rst`).
Also closed: the specification and review table, the bit-accurate model, the RTL with its unit tests, the
bench with coverage and the mutant bars, the constraints of the three modes
and their crossings, the flow from synthesis to GDS with an ECO stage, the
project's own checks on the routed database, each seen to fail on a faulty
copy (`make check-faults`, `make gatesim-faults`), the worst-path report
(`make paths`), the hand-off views (`make views`) with the at-speed capture
and scan-enable reports, and the integration notes with generated pin and
chain tables (`make pins chains doc-check`).

Closed in release 1.1 (runs 030 to 032; release run 032 on a clean clone
of 13bb988, SIGNOFF PASS under the release bars): design fault
C12, fixed by the ECO above and proved (`make eco-proofs`:
slot_every_question proved without a bound, and failing on the 1.0.1
sequencer), with a unit test and the bench run reset_smp, both failing on
the 1.0.1 RTL; C13, where the specification was wrong (the first snapshot
after a sample reset with R = 0 and G = 0 reads real underruns, 21 in the
bench); G4, the transmit deadline's symbol length set per grade by the
define JULIER_TWO_SYMBOL_CYCLES in the grade's design description
(`eco/design_1125.json`, `eco/design_1250.json`), timed by the bench at
both periods; port-level bench cases for mutant survivors 19 and 101,
both now caught by the sign-off mutant check; the gate-level reset bench
at the 40 ns minimum.

Open (`signoff/pending` holds one row, the 1.25 GHz grade's bench; none of
the 1.125 GHz block):
- Review row C15: the transmit deadline drops receive symbols that have
  not started their IDFT M/2 + 1,440 cycles before the transmit slot, but a
  symbol whose IDFT starts just before it still delays the transmit pilot.
  At 800 ps with the 1.25 GHz define, the bench run backpressure fails
  (the transmit slot opens with 1,024 zero samples, RX_DROPS 1 against 4
  payload symbols missing); `make eco-function-1250` fails and stands in
  `signoff/pending`. At 1.125 GHz that run's stall ends after the deadline
  and passes, but the same window exists. The fix is an RTL change.
- Review row C14: after a sample reset the FFT engine still holds the cut
  slot's symbols, so a question in the new slot's first cycle makes the old
  slot's data symbol its pilot. The counts balance; the slot's channel
  estimate is wrong. Open, an RTL change.
- Mutant survivors within both bars: 11, 13, 20 and 90 in run 031 (runs
  017 to 029 also had 19 and 101, which the new bench cases catch). 11 and
  13 are answered by assertions checked on every bench run (u_fft takes
  only a supported M; u_cnv's quiet flag is redundant at the minimum reset
  length), 20 by the SRAM wrapper unit test, and 90 by two proofs: it
  changes no output while every pass-five question is answered in the next
  cycle (fft_answered), and with the fix u_slot answers every question in
  the next cycle (slot_every_question). The sign-off count credits none of
  these, because it runs only the top-level bench.
- For the 1.25 GHz grade: the 1.0 database misses setup at 800 ps (run
  023); the grade has no locked limits file, so `make signoff GRADE=1250`
  is refused; C15 above.
- The correlator does not time symbols below M = 480: the unique word is
  one to five samples long there, and CORR_THRESHOLD stays at its maximum
  (baseband specification, section 6.5).
- A pilot taken at offset 0 and cut by a loopback delay costs 64-QAM LLR
  signs: at M = 480 and a delay of 8 samples, 12 to 16 wrong signs of
  2,700 per data symbol, 1 to 3 at a delay of 4 and none at 1
  (`python3 model/cut_pilot.py`).
- A UW_DATA write during a core reset finds the unique-word FIFO in reset,
  is lost and sets STATUS[3] (interface specification, 6.3).
- A core reset that falls while the sample domain takes the forwarded
  configuration can leave the sample copy mixed until the reload; the timeline
  stays stopped until then (interface specification, 5.1). A separate
  payload bank would have needed a 41st scan chain (run 016).
- The bench checks the reset rules with each reset at the minimum length,
  stepped one cycle against the other clock, and twelve sample resets over
  transmit slots; a finer sweep across every phase of the other clocks during
  each kind of transfer was tried but read the design's inside, which the
  bench may not, and was not kept. The case for the payload port after a
  core reset (review row C11) was added to the bench after run 019; it
  passes in run 021 (function checks) and in the release run 022, whose
  gate-level simulations ran it on both netlists. It sees the reload only
  through the framing at the ports, and covers one configuration (M = 96,
  16-QAM) at the minimum reset length.
- The sign-off DRC runs on 114 of the die's 570 windows, the SRAMs have no
  layout in the kit and are black boxes in the GDS and LVS, and LVS traces
  metal to pins without device extraction. Timing, power and drop that
  involve the SRAMs are estimates (see above). The drop is static.
- The hand-off abstract blocks every routing layer over the notch, so the
  converter PHY meets the notch-edge ports by abutment; the timing models
  leave out the exceptions with `-to` or `-through` points and are tighter
  there; one SPEF serves both corners, because the kit's extraction rules
  hold one model (integration notes, section 8).
- Some guards are read, not seen to fail on a figure that the timer
  made: the per-path slack guards of check_capture and the worst-path
  report (the timer refused every INF or NaN input tried; the report's
  fault edits a report file), and the NaN branches of the views' capture
  report (run 026, run 025). The GDS dates are written as 0, which some
  readers may warn about.
- The bench's C12 case places its 49 sample resets in a window that a
  probe of the design's inside located once (a probe copy, not kept); the
  committed bench reads only the ports, and the window has about 11 core
  cycles of margin on each side.
- The floorplan script reports the core rows that 54% would need from its
  own figure of 54%, beside the frozen outline that it keeps; the report
  line alone reads it, and no judged band or layout step does.
- The flow's own two-corner sessions warn that the FF view's XNOR2x2 and
  XOR2x2 A-to-Y arcs are passed by; the project's checks and the worst-path
  report load one corner a session, and sign-off times both corners itself.

## Test command

```
make -j3 ci
```

`.ci/run` installs what this needs and calls it. It runs the model checks,
the sign-off command's lock, design and bench checks of the 1.0.1 block,
its design, bench, coverage and mutant checks of the release 1.1 patched
copy (the 1.0.1 RTL and bench are frozen, so their coverage and mutant
results cannot change), the layout flow through global placement (which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the equivalence check of the placed netlist against the
RTL, the sign-off early check on the placed DEF, and the floorplan and scan
check.

Other targets: `make model`, `make unit` (unit tests of every unit, the SRAM
wrappers' test bypass among them, and the tests of mutant survivors 19, 90
and 101), `make proofs` (the proofs for survivor 90 on the 1.0.1 RTL; it fails on
review row C12, which release 1.1 fixes), `make bench` (the twelve bench runs in
Verilator; `BENCH_PERIOD_NS` sets the core_clk period), `make synth floorplan pdn place cts route eco finish gds`
(layout stages, each restarted when the content of its inputs changes, with
a database saved after each), `make paths` (worst setup paths at SS and hold
paths at FF of each domain and mode, one corner a session), `make units`
(failing setup and hold endpoints by unit with worst and total negative
slack, each mode at SS and FF, one session each, on `CHECK_DB`; with
`GRADE=1250` and the 1.0 database it gives run 023's figures), and `make
signoff`, which rebuilds everything from a clean checkout, runs the whole
sign-off command (three jobs by default; runs 019 and 022 used
`SIGNOFF_JOBS=4`)
and then the project's own checks:
`check-routed` (insertion delay and skew with the controllers, SLVT share,
utilization, at-speed capture timing per domain, floorplan and scan rule on
the routed database), `check-faults` (each of those seen to fail on a
faulty copy), `gatesim` (scan shift through every chain, control outputs
known after reset, both clock controllers and the ring domain's clock in
test mode, on the final netlist; `GATE_CORE_PERIOD_PS` sets the core_clk
period) and `gatesim-faults`.

Release 1.1 ECO (`eco/eco.mk`, `tools/README.rst`): `make eco` (the patched
copy, its synthesis, the ECO stage on the routed 1.0.1 block, finish and
GDS in `build/eco`), `make eco-equivalence`, `make eco-unit eco-proofs`
(the copy's unit tests and proofs), `make eco-function` (bench, coverage
and mutants of the copy), `make eco-function-1250` (the same at 800 ps;
fails, review row C15), `make eco-check-routed eco-paths eco-gatesim
eco-gatesim-faults`, `make eco-views-check` (against
`doc/views_manifest_1_1.tsv`) and `make eco-picture`. `make signoff` signs
off both configurations, the 1.0.1 block and the ECO, each followed by its
project checks; `SIGNOFF_BLOCKS=julier_bb` or `julier_bb_eco` runs one.

Speed grades: `GRADE` selects a grade, 1125 (the default, the 1.125 GHz
block in `build/flow`) or 1250 (core_clk at 800 ps, in
`build/grade_1250/flow`). Each grade's settings stand in
`flow/grade_GRADE.mk`, its core_clk period in `constraints/grade_GRADE.sdc`
and its design description in `design.json` or `design_1250.json`. `make
check-grades` compares each grade's period with its design description, and
`make constraints-dump` writes every mode's constraints of each grade as
the timer reads them. `make function GRADE=1250` runs the bench, coverage
and mutant checks at 800 ps.

Hand-off: `make views` proves the routed netlist equal to the RTL and then
builds into `build/views/` the GDS, the abstract LEF, Liberty models of the
functional and capture modes at SS and FF, the netlist with and without
supply pins, the SPEF, the three sign-off SDCs, the at-speed capture and
scan-enable reports and a manifest with each file's SHA-256
(`tools/README.rst`, section Views). `make views-manifest` writes that
manifest into `doc/views_manifest.tsv`, `make views-check` builds the views
again and fails on any file that differs from it, and `make views-faults`
shows the views' own checks failing on faulty inputs. `make pins chains` writes the
integration notes' pin and chain tables from the routed database, and
`make doc-check` fails where they differ from it. `make picture-units`
draws the picture above.

## Tools

The project needs the `signoff` command (sign-off checks; only SIGNOFF PASS
is signed off), Verilator, OpenROAD, Python 3 with NumPy,
KLayout's Python module (the GDS steps), ImageMagick (the pictures), and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step. Everything
that names those tools or holds their commands is in `tools/`. The ASAP7
platform of OpenROAD-flow-scripts is read from `$FLOW_HOME`
(default `/opt/orfs/flow`).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; wrappers in `rtl/lib/` |
| `tb/` | top-level testbench and its runs; `tb/models/` own cell and SRAM models |
| `tests/unit/` | unit tests against the bit-accurate model |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `model/` | bit-accurate reference model of the whole chain |
| `constraints/` | sign-off SDC per mode (func, shift, capture) and the flow SDC |
| `flow/` | layout flow: floorplan, power grid, placement, scan, clock tree, routing, ECO, GDS, checks |
| `tests/gate/` | gate-level scan shift, reset and clock-controller simulations |
| `tools/` | tool invocations and notes |
| `signoff/` | sign-off configuration, locked limits, crossing list, pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
