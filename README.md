# Julier-BB

Julier-BB is the baseband of a unique-word DFT-spread OFDM transceiver for a
sub-THz test chip, implemented on ASAP7 as one flat block of about 107,000
cells and eight SRAMs. Transmit and receive slots alternate (TDD) and share
an M-point mixed-radix DFT engine (M = 32, 96, 160, 480) and a 1024-point
radix-4 FFT engine. The core runs at 1.125 GHz and the converter side at
737.28 MHz, with a register ring at 100 MHz and full scan with an at-speed
clock controller in each fast domain.

![Placed layout](runs/layout.png)

The specification is in `doc/` (start at `doc/index.rst`), the run records in
`runs/`, and the open sign-off items in `signoff/pending`.

## Status

The figures below come from the CI flow at commit f7f9a61 (synthesis to
global placement at SS, with scan flops, clock gates, 5% OCV and setup
uncertainty, after repair), from the bench runs of the sign-off command at the
same commit (the bench and mutant figures come from the bench at commit
67336bd), and from the trial clock tree of run 008 (`runs/`). Nothing is
routed yet, so nothing is signed off.

| target | limit | measured | source |
|---|---|---|---|
| FFT cycles per symbol | at most 1,400 | 1,360 | bench workload |
| window update, smp_clk cycles | at most 16 | 10 | bench workload |
| placed setup WNS, core_clk | no worse than -44 ps | +35.8 ps | CI flow, placement |
| placed setup WNS, smp_clk | no worse than -68 ps | +176.7 ps | CI flow, placement |
| AXI4-Stream port paths (445 ps) | met | +72.2 ps in, +173.3 ps out | CI flow, placement |
| converter port paths (540 / 610 ps) | met | +506.2 ps in, +419.8 ps out | CI flow, placement |
| insertion delay with controller, core_clk | at most 350 ps | 306 ps func, 341 ps capture (latest register) | run 008 |
| insertion delay with controller, smp_clk | at most 350 ps | 246 ps func, 251 ps capture | run 008 |
| skew, core_clk / smp_clk | at most 80 ps | 28 / 9 ps | run 008 |
| SLVT share of cells | at most 32% | 0.51% | run 008 |
| starting utilization over the notched core | 54% | 54.9% (55.2% with taps) | CI floorplan check |
| outline | 1.6:1, notch 30% x 40% | 291.2 x 182.0 um, notch 30.0% x 40.1% | CI floorplan check |
| scan chains | one domain, at most 600 flops | 40 chains, longest 598 | CI floorplan check |
| cells | planned 50,000 | 106,193 synthesized, 116,331 placed | CI flow |
| bench | every run passes | 10 of 12 pass (delay and registers fail, see below), 11 s of simulation | bench at commit 67336bd |
| mutants | 26 of 30, 14 of 20 in control | 23 of 30, 18 of 20 on the bench before its two new checks; not run on the final bench | sign-off mutants, measurement copy |
| equivalence of placed netlist and RTL | proved | equivalent | CI |
| constraints before routing | early check | sdc, constrained, exceptions pass | sign-off early |

Closed: the specification and review table, the bit-accurate model, the RTL
at full size with its unit tests, the top-level bench, the constraints of the
three modes, and the flow through placement within the placed timing target,
with the trial tree inside the insertion and skew budgets.

Open (in `signoff/pending` where the sign-off command judges it):
- Two bench runs fail on the RTL, by checks added against surviving mutants:
  in `delay`, `s_axis_tready` stays high during a sample-domain reset alone
  (u_txbuf sees only the core reset), and in `registers`, `s_axis` accepts a
  16th complete symbol where the specification lowers `s_axis_tready` at 15.
  A fix of both in u_txbuf was tried and made `reset_ring` fail (a transmit
  slot of 4,096 samples where 2,048 are expected), so it was not kept.
- mutants: the check cannot run while the bench fails. On the bench without
  the two new checks it caught 23 of 30 over all modules (26 needed) and 18
  of 20 in control logic. Four survivors are reached by no input inside the
  specification (an M bit that every supported M sets, a transmit-FIFO
  pointer bit at the specified clock rates, the converter's quiet flag and a
  status-crossing ready that only a reset shorter than the minimum shows), and
  the SRAM test bypass is seen only in test mode.
- The block is about twice the planned 50,000 cells. The correlator is at the
  lower end of its range (32 taps), and the transform engines, equalizer and
  demapper, which carry two samples a cycle, hold about 80,000 cells (run 001).
  The specification's planned size is corrected to about 107,000 cells.
- Not yet run: timing repair after the tree, routing, fill, GDS, the full
  sign-off run in the three modes, the IR-drop check and the project's own
  scripts on a routed database (scan shift through every chain, four-state
  control outputs after reset, insertion and skew on the routed tree). The
  zero-delay simulation of the clock controllers is in `tests/unit/ctrl`.
- The design is flat, so flat timing across a hierarchy does not apply: there
  is one level, timed as a whole.

## Test command

```
make -j3 ci
```

`.ci/run` installs what this needs and calls it. It runs the model checks,
the sign-off command's lock, design, bench and mutant checks, the layout flow
through global placement (which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply), the equivalence check of the placed netlist against the RTL, the
sign-off early check on the placed DEF, and the floorplan and scan check.

Other targets: `make model`, `make unit` (unit tests of every unit),
`make bench` (the twelve bench runs in Verilator), `make synth floorplan pdn
place cts` (layout stages, each restarted when its inputs change).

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
| `flow/` | layout flow: floorplan, power grid, placement, scan, clock tree, checks |
| `tools/` | tool invocations and notes |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
