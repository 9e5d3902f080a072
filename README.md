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
byte, in the release run 022) by `make picture-units`; the routing view is
`runs/layout.png` (`make picture`).
The specification is in `doc/` (start at `doc/index.rst`; the datasheet for
chip integration is *Julier-BB integration notes*), the run records in
`runs/`, and the open sign-off items in `signoff/pending` (empty). Release
1.0 is named by the commit of its sources, 89568a0, and of its documents,
fccf9ec; `doc/release.rst` (*Julier-BB release 1.0*) says what it contains
and how to rebuild it from that commit.

## Targets and measured results

Run 022 is the release run: on a clean checkout of commit 89568a0, `make
views` and then `make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`, whose
`signoff run --release` ended in **SIGNOFF PASS** under the release bars
(29 checks passed; frozen, antenna, rebuilt, levels and faults not
applicable), followed by the project's own checks on the same database, all
passing. Its rebuilt DEF and netlist are byte for byte those of run 019 (the
closing run of 00dd790, also SIGNOFF PASS), and every figure below is the
same in both runs; `runs/signoff.csv` was written by run 019 and the
release run's record check found its figures equal. Commit 89568a0 differs
from 00dd790 in the bench (the case of review row C11), the views scripts
and documents, and no input of a layout stage.

Figures that rest on the SRAMs are estimates: the kit's SRAM macros have one
typical timing view for every corner, and the constraints stand in for the
missing SS and FF corners with a derate of 0.90 early and 1.10 late on their
cell delays (0.95 and 1.05 on the characterised cells). Setup, hold and
capture slack on paths that start or end at an SRAM, the power and the
static drop are marked "estimate" below.

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 29 of 29 checks that apply | sign-off, run 022, 89568a0 |
| FFT cycles per symbol | at most 1,400 | 1,360 | sign-off bench, run 022, 89568a0 |
| window update, smp_clk cycles | at most 16 | 10 | sign-off bench, run 022, 89568a0 |
| bench | every run passes | 12 of 12 (25.5 s in Verilator) | sign-off bench, run 022, 89568a0 |
| coverage | 90% of lines and branches | 98.9% of lines, 98.2% of branches | sign-off coverage, run 022, 89568a0 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off mutants, run 022, 89568a0 |
| gate simulation | bench on both netlists | 24 of 24 | sign-off gatesim, run 022, 89568a0 |
| equivalence, RTL, structure, crossings | pass | pass | sign-off, run 022, 89568a0 |
| setup slack, every mode, SS | at least 0 | +41.2 ps func, +39.2 ps capture, +437.1 ps shift (estimate on SRAM paths) | sign-off slack, run 022, 89568a0 |
| hold slack, every mode, FF | at least 0 | +13.3 ps func, shift and capture (estimate on SRAM paths) | sign-off slack, run 022, 89568a0 |
| electrical | clean | pass (19 of 19) | sign-off electrical, run 022, 89568a0 |
| static drop | at most 2.5% | VDD 2.11% (14.8 mV), VSS 2.38% (16.7 mV) (estimate) | sign-off ir, run 022, 89568a0 |
| power, functional workload | none | 101.2 mW at TT, of which 54.4 mW in the SRAMs (estimate) | sign-off power, run 022, 89568a0 |
| routing, DRC, LVS | clean | 0 router violations; 0 judged DRC markers on 114 of 570 windows; LVS by tracing, SRAMs as black boxes | sign-off, run 022, 89568a0 |
| die area | at most 52,987 um2 | 52,986.8 um2 bounding box (frozen outline) | sign-off goals, run 022, 89568a0 |
| cells | at most 214,000 | 105,643 synthesized (sign-off count), 114,568 placed with the ECO stage | sign-off size, run 022, 89568a0 |
| insertion with controller, core_clk | at most 350 ps | 275.9 func, 303.1 capture (latest sink) | check-routed, run 022, 89568a0 |
| insertion with controller, smp_clk | at most 350 ps | 224.7 func, 259.6 capture | check-routed, run 022, 89568a0 |
| skew, core_clk / smp_clk | at most 80 ps | 16.3 / 11.1 ps | check-routed, run 022, 89568a0 |
| SLVT share of cells | at most 32% | 0.59% | check-routed, run 022, 89568a0 |
| utilization over the notched core | 54% at the start | 53.95% synthesized, 55.88% with the ECO stage | check-routed, run 022, 89568a0 |
| at-speed capture, per domain | no unconstrained endpoint | 0; setup core_clk +33.4 ps, smp_clk +195.2 ps; hold SS +38.4 / +41.3 ps, FF +13.8 / +14.6 ps (estimate on SRAM paths) | check-routed and views reports, run 022, 89568a0 |
| scan enable at speed | margin at least 0 | +2,086.3 ps core_clk, +3,326.9 ps smp_clk | views reports, run 022, 89568a0 |
| scan chains | one domain, at most 600 flops | 40 chains, 23,294 flops, longest 599 | check-routed, run 022, 89568a0 |
| scan shift, known outputs, controllers, ring clock | pass | pass on the final netlist; two full-width pulses per capture in each fast domain; every fault caught | make gatesim and gatesim-faults, run 022, 89568a0 |
| hand-off views | built by make, netlist proved | 21 files with SHA-256; final.v proved equal to the RTL | make views, run 022, 89568a0 |

## Closed and open

Closed: the block is signed off under the release bars (run 022, and run
019 before it), and release 1.0 is named by its sources' commit 89568a0
(`doc/release.rst`).
Also closed: the specification and review table, the bit-accurate model, the RTL with its unit tests, the
bench with coverage and the mutant bars, the constraints of the three modes
and their crossings, the flow from synthesis to GDS with an ECO stage, the
project's own checks on the routed database, each seen to fail on a faulty
copy (`make check-faults`, `make gatesim-faults`), the worst-path report
(`make paths`), the hand-off views (`make views`) with the at-speed capture
and scan-enable reports, and the integration notes with generated pin and
chain tables (`make pins chains doc-check`).

Open (`signoff/pending` is empty; none of these is a sign-off miss):
- Mutant survivors within both bars (runs 017, 019 and 022: 11, 13, 19,
  20, 90, 101): two are answered by assertions checked on every bench run (u_fft
  takes only a supported M; u_cnv's quiet flag is redundant at the minimum
  reset length), one by the SRAM wrapper unit test, which the sign-off count
  does not credit because the top-level bench runs in functional mode only;
  survivor 19 (a status launch toward a sample domain in reset) and control
  survivor 90 (u_fft's answered a cycle early) rest on a reading, not a
  proof; control survivor 101 (the enable of the demapper's l1_last) is not
  explained.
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
- The flow's own two-corner sessions warn that the FF view's XNOR2x2 and
  XOR2x2 A-to-Y arcs are passed by; the project's checks and the worst-path
  report load one corner a session, and sign-off times both corners itself.

## Test command

```
make -j3 ci
```

`.ci/run` installs what this needs and calls it. It runs the model checks,
the sign-off command's lock, design, bench, coverage and mutant checks, the
layout flow through global placement (which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the equivalence check of the placed netlist against the
RTL, the sign-off early check on the placed DEF, and the floorplan and scan
check.

Other targets: `make model`, `make unit` (unit tests of every unit, the SRAM
wrappers' test bypass among them), `make bench` (the twelve bench runs in
Verilator), `make synth floorplan pdn place cts route eco finish gds`
(layout stages, each restarted when the content of its inputs changes, with
a database saved after each), `make paths` (worst setup paths at SS and hold
paths at FF of each domain and mode, one corner a session), and `make
signoff`, which rebuilds everything from a clean checkout, runs the whole
sign-off command (three jobs by default; runs 019 and 022 used
`SIGNOFF_JOBS=4`)
and then the project's own checks:
`check-routed` (insertion delay and skew with the controllers, SLVT share,
utilization, at-speed capture timing per domain, floorplan and scan rule on
the routed database), `check-faults` (each of those seen to fail on a
faulty copy), `gatesim` (scan shift through every chain, control outputs
known after reset, both clock controllers and the ring domain's clock in
test mode, on the final netlist) and `gatesim-faults`.

Hand-off: `make views` proves the routed netlist equal to the RTL and then
builds into `build/views/` the GDS, the abstract LEF, Liberty models of the
functional and capture modes at SS and FF, the netlist with and without
supply pins, the SPEF, the three sign-off SDCs, the at-speed capture and
scan-enable reports and a manifest with each file's SHA-256
(`tools/README.rst`, section Views). `make pins chains` writes the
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
