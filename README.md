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

The picture is drawn from the routed DEF of the release 1.3 block (run 038,
rebuilt byte for byte by the release run 039) by `make picture-units`. The
documents are in `doc/` (start at `doc/index.rst`), the run records in
`runs/`, the open sign-off items in `signoff/pending` (empty at the release
run).

## Releases

| release | sources | what it is | release run |
|---|---|---|---|
| 1.3 (current) | fabf834 (documents 3835511) | a new implementation of the 1.2 sources with design fault D7 fixed: a sample domain reset discards every transmit symbol that the core holds (*Julier-BB release 1.3*) | run 039, SIGNOFF PASS under the release bars |
| 1.2 | c32a201 (documents f94cd17) | a new implementation of the 1.0.1 sources with design faults C12, C14, C15 and D1 to D6 fixed (*Julier-BB release 1.2*) | run 037, SIGNOFF PASS under the release bars |
| 1.1 | 13bb988 | 1.0.1 with C12 fixed by a functional ECO on its routed database (*Julier-BB release 1.1*) | run 032, SIGNOFF PASS under the release bars |
| 1.0.1 | af9a7b9 | the signed-off block, hand-off corrected, ready for a 1.25 GHz grade (*Julier-BB release 1.0.1*) | run 029, SIGNOFF PASS |
| 1.0 | 89568a0 | first release (*Julier-BB release 1.0*) | run 022, SIGNOFF PASS |

Release 1.3 is laid out anew from its sources, as release 1.2 was. D7
changes the slot sequencer and the FFT engine and adds a port between
them, and the flow rebuilds the block in 13 minutes with the settings of
1.0.1 and 1.2, so no ECO was made. `rtl/`, `tb/` and `tests/` hold the
sources of 1.2 with the D7 fix and its tests. The ECO scripts, patches
and sign-off configurations of 1.1 and of the second ECO (`eco/`,
`eco/1_2/`, `flow/eco_c12*.tcl`, `flow/eco_1_2*`,
`signoff/julier_bb_eco*.toml`) are no longer built by make or CI, and run
at b34400f. The figures of earlier releases are in their documents.

## Targets and measured results

The release 1.3 block as judged by the sign-off command under the release
bars (run 039, a clean clone of fabf834), with the project's own checks.
Figures that rest on the SRAMs are estimates, because the kit's SRAM macros
have one typical timing view for every corner; the constraints derate
their delays for SS and FF.

| target | limit | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 29 checks passed, record equal to run 038 | run 039 |
| FFT cycles per symbol | at most 1,400 | 1,360 | run 039 |
| window update, smp_clk cycles | at most 16 | 10 | run 039 |
| bench | every run passes, under 40 s | 12 of 12, 22.0 s | run 039 |
| fault cases D1 to D7 | each fails before the mend, passes after, at both grades | 13 of 13 at 0.8888 and 0.800 ns (D1 to D6 failing on 98374fd, run 035; D7 on a38e628, run 038) | run 039 (the test command on fabf834) |
| coverage | 90% of lines and branches | 98.78% lines, 98.04% branches | run 039 |
| mutants | 85% of all, 70% in control | 26 of 30, 19 of 20 at 0.8888 ns and at 0.800 ns (`make function-1250`) | run 039 |
| equivalence, RTL, structure | pass | pass | run 039 |
| setup slack, every mode, SS | at least 0 | +40.3 ps func, +38.7 ps capture, +415.9 ps shift (estimate on SRAM paths) | run 039 |
| hold slack, every mode, FF | at least 0 | +12.9 ps in every mode (estimate on SRAM paths) | run 039 |
| static drop | at most 2.5% | VSS 2.33%, VDD 2.10% (estimate) | run 039 |
| power, functional workload | none | 101.3 mW at TT (estimate) | run 039 |
| routing, DRC, LVS | clean | 0 router violations, 0 judged DRC markers, LVS by tracing | run 039 |
| die area | at most 52,987 um2 | 52,986.8 um2 | run 039 |
| insertion with controller | at most 350 ps | core_clk 266.0 func, 300.4 capture; smp_clk 233.1, 231.4 | run 039 |
| skew, core_clk / smp_clk | at most 80 ps | 13.8 / 8.3 ps | run 039 |
| SLVT share | at most 32% | 0.54% | run 039 |
| scan chains | one domain, at most 600 flops | 40 chains, longest 600 | run 039 |
| gate-level scan, reset, controllers | pass | pass at 888.8 ps, and each fault of check-faults and gatesim-faults caught | run 039 |
| hand-off views | built by make, netlist proved | 21 files equal to `doc/views_manifest.tsv` byte for byte | run 039 |

## Closed and open

Closed: the specification and review table, the bit-accurate model, the
RTL with its unit tests and proofs, the bench with coverage and mutant
bars, the port-level cases of D1 to D7, the constraints of the three
modes, the flow from synthesis to GDS, the project's checks of the routed
database (each seen to fail on a faulty copy), the hand-off views, and the
releases in the table. D7 is closed in release 1.3 (review table).

Open:
- The 1.25 GHz grade has no locked limits file, so `make signoff
  GRADE=1250` is refused, and no layout of the 1.3 RTL has been timed at
  800 ps (the 1.0 database missed setup there, run 023). `make
  function-1250` runs the bench, coverage and mutants of the sources at
  800 ps; on the 1.3 sources it passed, with mutants 26 of 30 and 19 of
  20 (run 039).
- Mutant survivors 10, 12, 19, 20 and 90 are answered outside the
  sign-off bench (runs 027, 031, 036 and 038). 10 and 12 are proved
  equivalent under stated assumptions, and 19 is caught only by a unit
  test.
- Known limits of the checks: DRC on 114 of 570 windows, SRAMs as black
  boxes in GDS and LVS, LVS by tracing metal to pins, static drop only.
  The bench places its C12, C15 and C14 cases by windows found at the
  ports and once by probe (runs 031 and 033), and the D1 to D7 cases from
  slot starts seen at the ports (runs 035 and 038). The fault cases check
  some counts loosely, the D7 case at M = 32 and 0.800 ns has about 20
  samples of margin on the fault's window, and the unit tests do not cover
  a G = 0 disable, an all-zero frame or a core reset inside the slot
  sequencer's test.
- Design limits listed in the specifications: the correlator does not time
  symbols below M = 480, a pilot cut by a loopback delay costs 64-QAM LLR
  signs, a pilot that finds no FFT memory costs its whole slot (a restarted
  slot after a sample reset usually does), a disable copied at a slot's
  end with G = 0 still lets the next slot run (a transmit slot of zeros), a
  UW_DATA write during a core reset is lost (STATUS[3]), and a core reset
  while the sample domain takes a configuration leaves its copy mixed
  until the reload. The hand-off views' limits are in the integration
  notes, section 8.
- Implementation: the core domain's chains hold 17,372 of their 17,400
  flops (chain 28 holds 600, the limit), so at most 28 core flops can be
  added before the domain needs another chain, and the block carries no
  spare cells for a later ECO (*Julier-BB release 1.3*, section 8).

## Test command

```
make -j3 ci
```

`.ci/run` installs what this needs and calls it. It runs the model checks,
the sign-off command's lock, design and bench checks, the port-level fault
cases at both grades (`make bench-faults`), the layout flow through global
placement, the equivalence check of the placed netlist, the sign-off early
check and the floorplan and scan check.

Other targets: `make unit`, `make proofs`, `make bench`,
`make function-1250`, the layout stages (`make synth floorplan pdn place
cts route eco finish gds`), `make paths`, `make views` and
`make views-check`, and `make signoff`, which rebuilds every stage that is
out of date, runs the sign-off command and then the project's checks
(`check-routed`, `check-faults`, `gatesim`, `gatesim-faults`).
`GRADE=1250` selects the 1.25 GHz grade of the flow.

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
| `rtl/` | SystemVerilog RTL, one module per file; wrappers in `rtl/lib/` |
| `tb/` | top-level testbench, its sign-off runs and its fault runs; `tb/models/` cell and SRAM models |
| `tests/` | unit tests, proofs, gate-level simulations and model vectors |
| `model/` | bit-accurate reference model |
| `constraints/` | SDC per mode and the flow SDC |
| `flow/` | layout flow, the ECO stages of releases 1.1 and 1.2, and the project's checks |
| `eco/` | the ECO patches and make files of release 1.1 and, in `eco/1_2/`, of release 1.2 (run at b34400f) |
| `tools/` | tool invocations and notes |
| `signoff/` | sign-off configurations, locked limits, crossings, pending list |
| `doc/` | specification, review, integration notes, release documents |
| `runs/` | run table, run records, sign-off figures, layout pictures |
