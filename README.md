# Julier-BB

Julier-BB is the baseband of a unique-word DFT-spread OFDM transceiver for a
sub-THz test chip, implemented on ASAP7 as one flat hard block of about
105,000 synthesized cells and eight SRAMs, in a notched outline of
291.168 x 181.980 um. Transmit and receive slots alternate (TDD) and share
an M-point mixed-radix DFT engine (M = 32, 96, 160, 480) and a 1024-point
radix-4 FFT engine. The core runs at 1.125 GHz and the converter side at
737.28 MHz, with a register ring at 100 MHz and full scan with an at-speed
clock controller in each fast domain. It is signed off in three modes:
functional, scan shift and at-speed capture.

![Routed block, standard cells coloured by unit](runs/layout_units.png)

The picture is drawn from the routed DEF of the 1.0.1 block (run 029) by
`make picture-units`. The documents are in `doc/` (start at
`doc/index.rst`), the run records in `runs/`, the open sign-off items in
`signoff/pending`.

## Releases

| release | sources | what it is | release run |
|---|---|---|---|
| 1.1 (current) | 13bb988 | 1.0.1 with design fault C12 fixed by a functional ECO on its routed database (*Julier-BB release 1.1*) | run 032, SIGNOFF PASS under the release bars |
| 1.0.1 | af9a7b9 | the signed-off block, hand-off corrected, ready for a 1.25 GHz grade (*Julier-BB release 1.0.1*) | run 029, SIGNOFF PASS |
| 1.0 | 89568a0 | first release (*Julier-BB release 1.0*) | run 022, SIGNOFF PASS |

Release 1.2 is in preparation: design faults C15 and C14 fixed by a second
functional ECO on the release 1.1 database (`eco/1_2/`), with the rules in
*Julier-BB baseband specification*, sections 3.4 and 5.2. Its RTL patch,
unit tests, proofs and bench cases are done (run 033), and so is the ECO
stage with its equivalence and path checks (run 034). The sign-off command
has judged the 1.2 database in two parts with `--record` (run 034), every
check passing except the goals that each part could not measure. The
release run on a clean clone and *Julier-BB release 1.2* are still to
come, so 1.2 is not signed off.

## Targets and measured results

Release 1.1 as signed off by its release run 032 (sources 13bb988, a clean
clone with an empty build folder). Figures that rest on the SRAMs are
estimates, because the kit's SRAM macros have one typical timing view for
every corner; the constraints derate their delays for SS and FF.

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS julier_bb_eco under the release bars, 30 checks passed | run 032, 13bb988 |
| frozen base | logic, clock tree, placement, pins, outline, ports kept | 8 of 8; logic changes only in the 6 excepted registers | run 032, 13bb988 |
| ECO goals | added at most 50, removed at most 70, moved 0, rerouted at most 60 | 17 added, 0 removed, 0 moved, 40 nets rerouted | run 032, 13bb988 |
| FFT cycles per symbol | at most 1,400 | 1,360 | run 032, 13bb988 |
| window update, smp_clk cycles | at most 16 | 10 | run 032, 13bb988 |
| bench | every run passes, under 40 s | 12 of 12 | run 032, 13bb988 |
| coverage | 90% of lines and branches | 98.96% lines, 98.21% branches | run 032, 13bb988 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | run 032, 13bb988 |
| equivalence, RTL, structure, crossings | pass | pass | run 032, 13bb988 |
| setup slack, every mode, SS | at least 0 | +41.2 ps func, +39.6 ps capture, +437.1 ps shift (estimate on SRAM paths) | run 032, 13bb988 |
| hold slack, every mode, FF | at least 0 | +13.3 ps (estimate on SRAM paths) | run 032, 13bb988 |
| static drop | at most 2.5% | 2.38% (estimate) | run 032, 13bb988 |
| power, functional workload | none | 101.2 mW at TT (estimate) | run 032, 13bb988 |
| routing, DRC, LVS | clean | 0 router violations, 0 judged DRC markers, LVS by tracing | run 032, 13bb988 |
| die area | at most 52,987 um2 | 52,986.8 um2 | run 032, 13bb988 |
| insertion with controller | at most 350 ps | core_clk 275.9 func, 303.1 capture; smp_clk 224.7, 259.6 | run 032, 13bb988 |
| skew, core_clk / smp_clk | at most 80 ps | 16.3 / 11.1 ps | run 032, 13bb988 |
| SLVT share | at most 32% | 0.59% | run 032, 13bb988 |
| scan chains | one domain, at most 600 flops | 40 chains, longest 599 | run 032, 13bb988 |
| gate-level scan, reset, controllers | pass at 888.8 and 800 ps | pass | run 032, 13bb988 |
| hand-off views | built by make, netlist proved | 21 files equal to `doc/views_manifest_1_1.tsv` | run 032, 13bb988 |

The 1.2 database so far (run 034, not a release run): frozen 8 of 8 with
its except list, equivalence pass, setup +38.9 ps and hold +13.3 ps
overall, +37.5 ps and +23.3 ps through the 165 new cells, drop and DRC
passing; 51 cells removed, none moved or resized; chains 19 and 20 at 600
flops; bench 12 of 12, coverage 98.97% and 98.23%, mutants 27 of 30 and
19 of 20 at 0.8888 ns, and the same at 0.800 ns with the 1.25 GHz define
(`make eco12-function-1250`); views in `doc/views_manifest_1_2.tsv`.

## Closed and open

Closed: the specification and review table, the bit-accurate model, the
RTL with its unit tests, the bench with coverage and mutant bars, the
constraints of the three modes, the flow from synthesis to GDS, the
project's checks of the routed database (each seen to fail on a faulty
copy), the hand-off views, and the releases above. Release 1.1 closed C12,
C13 and G4 (review table).

Open:
- C15 and C14 in release 1.1 (review table); fixed in the 1.2 sources,
  not yet released. `make eco-function-1250`, which reads the 1.1 copy,
  fails and stands in `signoff/pending` as a fault of 1.1.
- Release 1.2: its release run and release document.
- The 1.25 GHz grade has no locked limits file, so `make signoff
  GRADE=1250` is refused, and the 1.0 database misses setup at 800 ps
  (run 023).
- Mutant survivors 11, 13, 20 and 90 are answered outside the sign-off
  bench, by assertions, a unit test and proofs (runs 027 and 031).
- Known limits of the checks: DRC on 114 of 570 windows, SRAMs as black
  boxes in GDS and LVS, LVS by tracing metal to pins, static drop only.
  The bench places its C12, C15 and C14 cases by windows found at the
  ports and once by probe (runs 031 and 033).
- Design limits listed in the specifications: the correlator does not time
  symbols below M = 480, a pilot cut by a loopback delay costs 64-QAM LLR
  signs, a UW_DATA write during a core reset is lost (STATUS[3]), and a
  core reset while the sample domain takes a configuration leaves its copy
  mixed until the reload. The hand-off views' limits are in the
  integration notes, section 8.

## Test command

```
make -j3 ci
```

`.ci/run` installs what this needs and calls it. It runs the model checks,
the sign-off command's lock, design and bench checks of the 1.0.1 block,
its design, bench, coverage and mutant checks of the release 1.2 patched
copy, the layout flow through global placement, the equivalence check of
the placed netlist, the sign-off early check and the floorplan and scan
check.

Other targets: `make unit`, `make proofs`, `make bench`, the layout stages
(`make synth floorplan pdn place cts route eco finish gds`), `make paths`,
`make views` and `make views-check`, and `make signoff`, which rebuilds the
1.0.1 block, the 1.1 ECO and the 1.2 ECO, stops unless each base is byte
for byte the one its hashes name, and signs off the 1.2 configuration with
its project checks (`SIGNOFF_BLOCKS` names `julier_bb`, `julier_bb_eco`
or `julier_bb_eco_1_2`, or several). The ECOs' own targets are
`eco-*` for 1.1 (`eco/eco.mk`) and `eco12-*` for 1.2 (`eco/1_2/eco.mk`):
`eco12`, `eco12-equivalence`, `eco12-unit`, `eco12-proofs`,
`eco12-function`, `eco12-function-1250`, `eco12-check-routed`,
`eco12-paths`, `eco12-gatesim`, `eco12-gatesim-faults`, `eco12-chains`,
`eco12-picture`, `eco12-views` and `eco12-views-check`. `GRADE=1250`
selects the 1.25 GHz grade of the flow.

## Tools

The project needs the `signoff` command (sign-off checks; only SIGNOFF PASS
is signed off), Verilator, OpenROAD, Python 3 with NumPy, KLayout's Python
module, ImageMagick, and the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, which also says which tool runs each
step. Everything that names those tools or holds their commands is in
`tools/`. The ASAP7 platform is read from `$FLOW_HOME` (default
`/opt/orfs/flow`).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL of the 1.0.1 block, one module per file; wrappers in `rtl/lib/` |
| `tb/` | top-level testbench and its runs; `tb/models/` cell and SRAM models |
| `tests/` | unit tests, proofs, gate-level simulations and model vectors |
| `model/` | bit-accurate reference model |
| `constraints/` | SDC per mode and the flow SDC |
| `flow/` | layout flow, ECO stages and the project's checks |
| `eco/` | release 1.1's patches and make file; `eco/1_2/` release 1.2's |
| `tools/` | tool invocations and notes |
| `signoff/` | sign-off configurations, locked limits, crossings, pending list |
| `doc/` | specification, review, integration notes, release documents |
| `runs/` | run table, run records, sign-off figures, layout pictures |
