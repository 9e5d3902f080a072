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

Nothing is signed off yet. The whole sign-off run (`make signoff` on a clean
checkout of commit 0a433f0, 89 minutes at three jobs, run 011 in `runs/`)
ended SIGNOFF FAIL: 22 checks passed, and slack (hold, by 2.0 ps at FF),
electrical (one unbuffered port), ir (VSS drop 2.69%) and bench (two pending
rows that no longer fail) failed, with mutants open. The three layout
misses were answered afterwards, in commits a1ce30c and later: an ECO stage
on the routed database for hold and the port buffer, and bump feed points
that take both straps under each pad. A sign-off run of slack and electrical
alone on the database with the ECO (run 012) passed both; the drop with the
new feed points has not been judged yet and stays in `signoff/pending`.

The design is flat: one level, timed as a whole from its ports. Flat
timing across a hierarchy (hardened blocks read with their own parasitics)
does not apply, because there is no hardened block and no partition.

| target | limit | measured | source |
|---|---|---|---|
| FFT cycles per symbol | at most 1,400 | 1,360 | sign-off bench, run 011 |
| window update, smp_clk cycles | at most 16 | 10 | sign-off bench, run 011 |
| bench | every run passes | 12 of 12 | sign-off bench, run 011 |
| coverage | 90% of lines and branches | 98.94% lines, 98.19% branches | sign-off coverage, run 011 |
| mutants | 26 of 30, 14 of 20 in control | 24 of 30, 17 of 20 | sign-off mutants, run 011 (open) |
| gate simulation | bench on both netlists | 24 of 24 | sign-off gatesim, run 011 |
| equivalence, RTL, structure, crossings | pass | pass | sign-off, run 011 |
| setup slack, every mode, SS | at least 0 | +15.6 ps (capture), +19.2 ps (func) | sign-off slack, run 011 |
| hold slack, every mode, FF | at least 0 | -2.0 ps (shift), -0.5 ps (capture), -0.2 ps (func) | sign-off slack, run 011 (fail) |
| hold after the ECO stage | at least 0 | met in every mode and corner (+13.8 ps on the flow's extraction) | sign-off slack alone, run 012 |
| electrical | every port buffered | smp_rst_n unbuffered in run 011; passes after the ECO | sign-off electrical, runs 011 and 012 |
| static drop | at most 2.5% | VDD passes, VSS 2.69% (18.8 mV) | sign-off ir, run 011 (fail) |
| power, functional workload | none | 101.5 mW (54.4 mW SRAM) | sign-off power, run 011 |
| routing, DRC, LVS, placement, grid, macros | clean | 0 router markers, DRC and LVS pass | sign-off, run 011 |
| insertion with controller, core_clk | at most 350 ps | 285.7 func, 309.9 capture (latest sink) | check-routed, run 011 |
| insertion with controller, smp_clk | at most 350 ps | 219.5 func, 246.7 capture | check-routed, run 011 |
| skew, core_clk / smp_clk | at most 80 ps | 23.0 / 7.6 ps | check-routed, run 011 |
| SLVT share of cells | at most 32% | 0.72% | check-routed, run 011 |
| utilization over the notched core | 54% at the start | 53.96% synthesized, 56.06% routed | check-routed, run 011 |
| at-speed capture, per domain | no unconstrained endpoint | 0; core_clk +13.9 ps, smp_clk +142.9 ps | check-routed, run 011 |
| scan chains | one domain, at most 600 flops | 40 chains, 23,078 flops, longest 598 | check-routed, run 011 |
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

Open (each in `signoff/pending`):
- Hold at FF, the port buffer of smp_rst_n and the VSS drop failed the whole
  run of commit 0a433f0. With the ECO stage, slack and electrical pass in a
  sign-off run of those checks alone (run 012); the revised feed points
  have not been judged, and no whole run has yet been made of the final
  sources.
- mutants: 24 of 30 over all modules (26 needed). Five survivors are
  reached by no input inside the specification (an M bit that every
  supported M sets, the converter's quiet flag, a transmit FIFO pointer bit
  at the specified clock rates, a status crossing's peer_ready that only a
  reset shorter than the minimum shows, and the SRAM test bypass, seen only
  in test mode); the sixth, an FFT saturation constant, needs a model case
  that saturates the third rotation.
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
