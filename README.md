# Julier-BB

Julier-BB is the baseband of a unique-word DFT-spread OFDM transceiver for a
sub-THz test chip, implemented on ASAP7 as one flat block of about 107,000
cells and eight SRAMs. Transmit and receive slots alternate (TDD) and share
an M-point mixed-radix DFT engine (M = 32, 96, 160, 480) and a 1024-point
radix-4 FFT engine. The core runs at 1.125 GHz and the converter side at
737.28 MHz, with a register ring at 100 MHz and full scan with an at-speed
clock controller in each fast domain.

![Routed layout](runs/layout.png)

The specification is in `doc/` (start at `doc/index.rst`), the run records in
`runs/`, and the open sign-off items in `signoff/pending`.

## Status

RTL freeze: the RTL is frozen at commit fb70386, and with it the outline
(specification, section 9.1.1): a bounding box of 291.168 x 181.980 um
(52,986.8 um2) with a notch of 87.372 x 72.900 um at the northeast corner
(30.0% x 40.1%), 46,617.3 um2 of die. After freeze an RTL change needs a
reason from a report, a review or a failing test.

Nothing is signed off yet: no whole sign-off run of the final sources has
ended. Every check that ended in runs 013 to 015 passed, and the pending
list is empty, but no single run has judged them all:

- Run 013, `make signoff` on a clean checkout of fe5bac9 (the layout
  sources are the same as now), rebuilt the design from its sources and
  passed every check it reached up to DRC (slack in every mode and corner,
  electrical, ir, routing, DRC, LVS, gatesim and the rest). Its ir check
  failed only on a pending row that no longer had anything to fail under.
  The run was stopped after DRC, before mutants, levels, goals, faults and
  record, to give the next run the machine.
- Run 014, the function checks at b529069, passed lock, design, bench and
  coverage, and met both mutant bars (26 of 30, and 17 of 20 in control
  logic). It failed only on the pending row for mutants, which was removed.
- Run 015, the whole sign-off command in the project folder at d321ab7
  (`make signoff SIGNOFF_FLAGS=--record`), passed every check that had ended when the session's time ran out, 2 hours 47 minutes in: lock, size, design, structure, placement, lvs, equiv, crossings, grid, bench, rtl, power, coverage, ir, macros, parasitics, electrical, slack (66 of 66 items), corners, routing, gatesim (24 of 24) and exceptions, with frozen, rebuilt and antenna not applicable. It was still running constrained, clocks, sdc, drc, mutants, levels, goals, faults and record, with the project's scripts after it; those were not judged in it. Run 013 passed constrained, clocks, sdc and drc on the same layout sources.

`runs/signoff.csv` still holds the figures recorded by run 011, because no
run since has ended to record new ones.

The design is flat: one level, timed as a whole from its ports. Flat
timing across a hierarchy (hardened blocks read with their own parasitics)
does not apply, because there is no hardened block and no partition.

| target | limit | measured | source |
|---|---|---|---|
| FFT cycles per symbol | at most 1,400 | 1,360 | sign-off bench, run 011 |
| window update, smp_clk cycles | at most 16 | 10 | sign-off bench, run 011 |
| bench | every run passes | 12 of 12 (30.4 s in Verilator) | sign-off bench, runs 014 and 015 |
| coverage | 90% of lines and branches | 98.94% lines, 98.19% branches (passes again in runs 013 to 015) | sign-off coverage, run 011 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | sign-off mutants, run 014 |
| gate simulation | bench on both netlists | 24 of 24 | sign-off gatesim, runs 011 and 013 (bench of fe5bac9) |
| equivalence, RTL, structure, crossings | pass | pass | sign-off, runs 011, 013 and 015 |
| setup slack, every mode, SS | at least 0 | +15.6 ps (capture), +19.2 ps (func) | sign-off slack, run 011 |
| hold slack, every mode, FF | at least 0 | -2.0 ps (shift) before the ECO stage; met in every mode and corner after it | sign-off slack, run 011 (fail); runs 012, 013 and 015 (pass) |
| hold after the ECO stage, flow's extraction | at least 0 | +13.8 ps | ECO stage, run 012 |
| electrical | every port buffered | smp_rst_n unbuffered in run 011; passes after the ECO stage | sign-off electrical, run 011 (fail); runs 012, 013 and 015 (pass) |
| static drop | at most 2.5% | VSS 2.69% with one strap under each pad; with two straps under each pad VDD 2.09% (14.6 mV), VSS 2.27% (15.9 mV) | sign-off ir, run 011 (fail); runs 013 and 015 (pass; figures read from run 013's voltage files) |
| power, functional workload | none | 101.5 mW (54.4 mW SRAM) | sign-off power, run 011 |
| routing, DRC, LVS, placement, grid, macros | clean | 0 router markers, DRC and LVS pass | sign-off, runs 011 and 013 |
| insertion with controller, core_clk | at most 350 ps | 285.6 func, 309.8 capture (latest sink) | check-routed on run 015's database |
| insertion with controller, smp_clk | at most 350 ps | 219.5 func, 246.7 capture | check-routed on run 015's database |
| skew, core_clk / smp_clk | at most 80 ps | 23.0 / 7.6 ps | check-routed on run 015's database |
| SLVT share of cells | at most 32% | 0.72% | check-routed on run 015's database |
| utilization over the notched core | 54% at the start | 53.96% synthesized, 56.11% with the ECO stage | check-routed on run 015's database |
| at-speed capture, per domain | no unconstrained endpoint | 0; core_clk +13.8 ps, smp_clk +142.9 ps (hold +35.1, +49.8 ps) | check-routed on run 015's database |
| scan chains | one domain, at most 600 flops | 40 chains, 23,078 flops, longest 598 | check-routed on run 015's database |
| scan shift, known outputs, controllers | pass | pass on the final netlist | make gatesim, run 011 |
| cells | planned 50,000 | 106,021 synthesized, 114,579 placed | sign-off size, run 011 |
| die | 1.6:1, notch 30% x 40% | 291.168 x 181.980 um, 52,986.8 um2 bounding box | sign-off placement, run 011 |

Closed: the specification and review table, the bit-accurate model, the RTL
(frozen), its unit tests, the bench with coverage, the constraints of the
three modes and their crossings, and the flow from synthesis to GDS with
four clock trees, repair after the tree in every mode, routing on M2 to M7,
an ECO stage, fill and the GDS merge, with the project's own checks on the
routed database, each seen to fail on a faulty copy (`make check-faults`,
`make gatesim-faults`).

Open (`signoff/pending` is empty):
- No whole sign-off run of the final sources has ended (see above), so
  nothing is signed off, and `runs/signoff.csv` holds run 011's figures.
- Seven mutants survive, within both bars (run 014, with the reason known
  for each in `runs/014-mutant-survivors.rst`). Four of the draw over all
  modules are reached by no input inside the specification as far as a
  reading of the RTL shows: an M bit that every supported M sets, the
  converter's quiet flag, a status crossing's peer_ready, and the SRAM test
  bypass, seen only in test mode. Of the three control survivors, two
  change timing by at most two cycles where no output shows it, and one,
  the enable of the demapper's first-stage last flag, is not explained: a
  bench phase of m_axis stalls near symbol ends did not catch it.
- The block is about twice the planned 50,000 cells (transform engines,
  equalizer and demapper carry two samples a cycle). The locked ceiling of
  100,000 cells no longer describes it; sign-off's size check allows 1.5
  times that, and passes.
- The sign-off DRC ran on 114 of the die's 570 windows and found no
  violation; 77,467 markers in rules that stock blocks also break are not
  judged by it. The SRAMs have no layout in the kit and are black boxes in
  the GDS.
- The lock check reads the limits from outside the project and is not
  applicable in a checkout elsewhere on the machine, as in run 011.

## Test command

```
make -j3 ci
```

`.ci/run` installs what this needs and calls it. It runs the model checks,
the sign-off command's lock, design, bench, coverage and mutant checks, the layout flow
through global placement (which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply), the equivalence check of the placed netlist against the RTL, the
sign-off early check on the placed DEF, and the floorplan and scan check.

Other targets: `make model`, `make unit` (unit tests of every unit),
`make bench` (the twelve bench runs in Verilator), `make synth floorplan pdn
place cts route eco finish gds` (layout stages, each restarted when the
content of its inputs changes, with a database saved after each), and
`make signoff`, which rebuilds everything from a clean checkout, runs the
whole sign-off command (three jobs) and then the project's own checks:
`check-routed` (insertion delay and skew with the controllers, SLVT share,
utilization, at-speed capture timing per domain, floorplan and scan rule on
the routed database), `check-faults` (each of those seen to fail on a
faulty copy), `gatesim` (scan shift through every chain, control outputs
known after reset, both clock controllers, on the final netlist) and
`gatesim-faults`.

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
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
