# Julier-BB

Julier-BB is the baseband of a unique-word DFT-spread OFDM transceiver for a
sub-THz test chip, implemented on ASAP7 as one flat block of about 105,000
synthesized cells (the corrected plan of about 107,000; ceiling 214,000)
and eight SRAMs. Transmit and receive slots alternate (TDD) and share an
M-point mixed-radix DFT engine (M = 32, 96, 160, 480) and a 1024-point
radix-4 FFT engine. The core runs at 1.125 GHz and the converter side at
737.28 MHz, with a register ring at 100 MHz and full scan with an at-speed
clock controller in each fast domain.

![Routed layout](runs/layout.png)

The specification is in `doc/` (start at `doc/index.rst`), the run records in
`runs/`, and the open sign-off items in `signoff/pending`.

## Status

The RTL was frozen at commit fb70386 and changed after freeze at 01d4c9e,
8bf98ba and 7c72529, each for a finding recorded in the design review
(reset views, held register sets, the payload port after a core reset, and
assertions for two mutant survivors). The outline is unchanged: a bounding
box of 291.168 x 181.980 um (52,986.8 um2) with a notch of 87.372 x 72.900
um at the northeast corner, 46,617.3 um2 of die.

Nothing is signed off yet. The closing run 018, `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of 023ec9d with an empty pending
list, had run 2 hours 23 minutes when the session had to land, and every
check that had ended had passed: lock, size, design, structure, crossings,
LVS, placement, equivalence, RTL, coverage, power, bench, grid, electrical,
parasitics, slack (66 of 66 items), corners, ir, routing, macros and gatesim
(24 of 24), with frozen, rebuilt and antenna not applicable. DRC (44 of 114
windows done), mutants, clocks, sdc, constrained, exceptions, levels, goals,
faults and record had not ended, so the run has no verdict and
`runs/signoff.csv` still holds run 011's figures. Run 017 met both mutant
bars on the same bench and RTL. The project's own checks ran on run 018's
database and all pass (runs/018).

Figures that rest on the SRAMs are estimates: the kit's SRAM macros have one
typical timing view for every corner, and the constraints stand in for the
missing SS and FF corners with a derate of 0.90 early and 1.10 late on their
cell delays (0.95 and 1.05 on the characterised cells). Setup, hold and
capture slack on paths that start or end at an SRAM, and the SRAM share of
the power, are marked "estimate" below.

The design is flat: one level, timed as a whole from its ports. Flat
timing across a hierarchy does not apply, because there is no hardened
block and no partition.

| target | limit | measured | source |
|---|---|---|---|
| FFT cycles per symbol | at most 1,400 | 1,360 | sign-off bench, run 017 |
| window update, smp_clk cycles | at most 16 | 10 | sign-off bench, run 017 |
| bench | every run passes | 12 of 12 (24.8 s in Verilator) | sign-off bench, runs 017 and 018 |
| coverage | 90% of lines and branches | pass | sign-off coverage, run 018 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off mutants, run 017; not reached in run 018 by the landing |
| gate simulation | bench on both netlists | 24 of 24 | sign-off gatesim, run 018 |
| equivalence, RTL, structure, crossings | pass | pass | sign-off, run 018 |
| setup slack, every mode, SS | at least 0 | +41.2 ps func, +39.2 ps capture, +437 ps shift (estimate on SRAM paths) | sign-off slack, run 018 (66 of 66 items) |
| hold slack, every mode, FF | at least 0 | +13.3 ps func, shift and capture (estimate on SRAM paths) | sign-off slack, run 018 |
| electrical | clean | pass (19 of 19) | sign-off electrical, run 018 |
| static drop | at most 2.5% | VDD 2.11% (14.8 mV), VSS 2.38% (16.7 mV) | sign-off ir, run 018 (read from its voltage files) |
| power, functional workload | none | passed (6 of 6); the figure is recorded only when a run ends (SRAM share an estimate) | sign-off power, run 018 |
| routing, DRC, LVS, placement, grid, macros | clean | routing, placement, grid, macros, LVS pass; DRC not ended at the landing (44 of 114 windows) | sign-off, run 018 |
| insertion with controller, core_clk | at most 350 ps | 275.9 func, 303.1 capture (latest sink) | check-routed, run 018's database |
| insertion with controller, smp_clk | at most 350 ps | 224.7 func, 259.6 capture | check-routed, run 018's database |
| skew, core_clk / smp_clk | at most 80 ps | 16.3 / 11.1 ps | check-routed, run 018's database |
| SLVT share of cells | at most 32% | 0.59% | check-routed, run 018's database |
| utilization over the notched core | 54% at the start | 53.95% synthesized, 55.88% with the ECO stage | check-routed, run 018's database |
| at-speed capture, per domain | no unconstrained endpoint | 0; core_clk +33.4 ps, smp_clk +195.2 ps (hold +38.4, +41.3 ps), estimate on SRAM paths | check-routed, run 018's database |
| scan chains | one domain, at most 600 flops | 40 chains, 23,294 flops, longest 599 | check-routed, run 018's database |
| scan shift, known outputs, controllers, ring clock | pass | pass on the final netlist; 18 of 18 faults caught | make gatesim and gatesim-faults, run 018's database |
| cells | at most 214,000 (twice the corrected plan of about 107,000) | 105,651 synthesized, 114,568 placed with the ECO stage (size passes) | sign-off size, run 018 |
| die area | at most 52,987 um2 | 52,986.8 um2 bounding box (frozen outline) | sign-off placement, run 018; the goals check was not reached |

All figures of run 018 come from commit 023ec9d, those of run 017 from 8eea259 (the same sources but for the crossing list).

## Closed and open

Closed: the specification and review table, the bit-accurate model with the
copy rule of the pending set, the RTL with the reset views and the
configuration commit, its unit tests, the bench with coverage and the mutant
bars, the constraints of the three modes and their crossings, and the flow
from synthesis to GDS with four clock trees, repair after the tree in every
mode, routing on M2 to M7, an ECO stage, fill and the GDS merge, with the
project's own checks on the routed database, each seen to fail on a faulty
copy (`make check-faults`, `make gatesim-faults`), and the worst-path report
(`make paths`, run 016).

Open (`signoff/pending` is empty):
- Mutant survivors within both bars (runs 016 and 017): two are answered by
  assertions checked on every bench run (u_fft takes only a supported M;
  u_cnv's quiet flag is redundant at the minimum reset length), one by the
  SRAM wrapper unit test, which the sign-off count does not credit because
  the top-level bench runs in functional mode only; survivor 19 (a status
  launch toward a sample domain in reset) and control survivor 90 (u_fft's
  answered a cycle early) rest on a reading, not a proof; control survivor
  101 (the enable of the demapper's l1_last) is not explained.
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
  bench may not, and was not kept. The bench case for the payload port after
  a core reset (review row C11) is planned.
- The sign-off DRC runs on a sample of the die's windows, and the SRAMs have
  no layout in the kit and are black boxes in the GDS. Timing and power that
  involve the SRAMs are estimates (see above).
- The flow's own two-corner sessions warn that the FF view's XNOR2x2 and
  XOR2x2 A-to-Y arcs are passed by; the project's checks and the worst-path
  report load one corner a session, and sign-off times both corners itself.
- Hand-off views, test deliverables and the release are not built yet.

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
sign-off command (three jobs) and then the project's own checks:
`check-routed` (insertion delay and skew with the controllers, SLVT share,
utilization, at-speed capture timing per domain, floorplan and scan rule on
the routed database), `check-faults` (each of those seen to fail on a
faulty copy), `gatesim` (scan shift through every chain, control outputs
known after reset, both clock controllers and the ring domain's clock in
test mode, on the final netlist) and `gatesim-faults`.

## Tools

The project needs the `signoff` command (sign-off checks; only SIGNOFF PASS
is signed off), Verilator, OpenROAD, Python 3 with NumPy, and the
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
