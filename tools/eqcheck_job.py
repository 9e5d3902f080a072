#!/usr/bin/env python3
# ============================================================================
# eqcheck_job.py  Equivalence of a julier_bb netlist and the RTL
# ============================================================================

import argparse
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

TOP = "julier_bb"
CLOCKS = ["core_clk", "smp_clk", "ring_clk", "scan_clk"]
SCAN_OUTPUTS = ["scan_out"]
CONSTANTS = {"scan_en": 0, "test_mode": 0}

# Same releases as tools/synth.tcl. SLVT is read too, for the clock tree's
# buffers in netlists after the layout's clock stage.
LIBRARY_RELEASES = {"SEQ": "220123", "INVBUF": "220122", "SIMPLE": "211120", "AO": "211120", "OA": "211120"}
FLAVOURS = ["RVT", "LVT", "SLVT"]
MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"]

OUTPUTS = ["job.yaml", "ref.log", "run.log", "eqcheck.log", "report.json", "difference.vcd", "proved.sha256"]

EXIT_MEANINGS = {
    0: "equivalent",
    1: "NOT equivalent",
    2: "no answer (budget or search ran out)",
    3: "the netlist was refused",
    4: "the job, a library or the reference was refused",
    5: "eqcheck could not run",
}


def fail(message):
    print(f"eqcheck: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def run(command, log_path, cwd=None):
    with open(log_path, "w") as log:
        return subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT).returncode


def tail(path, lines=20):
    with open(path, errors="replace") as file:
        return "".join(file.readlines()[-lines:])


# ============================================================================
# Libraries
# ============================================================================
def library_files(platform_dir):
    lib_dir = os.path.join(platform_dir, "lib", "NLDM")
    files = []
    for flavour in FLAVOURS:
        for group, release in LIBRARY_RELEASES.items():
            pattern = os.path.join(lib_dir, f"asap7sc7p5t_{group}_{flavour}_SS_nldm_{release}.lib*")
            found = sorted(glob.glob(pattern))
            if len(found) != 1:
                fail(f"expected one library for {pattern}, found {len(found)}")
            files.append(found[0])
    for macro in MACROS:
        path = os.path.join(lib_dir, f"{macro}.lib")
        if not os.path.isfile(path):
            fail(f"missing macro library {path}")
        files.append(path)
    return files


# ============================================================================
# Netlist without scan outputs
# ============================================================================
# The RTL ties the scan outputs low and the layout connects them to the
# chains, so both sides lose them. Each port becomes a wire in the copy, which
# keeps every driver in place.
def strip_scan_outputs(source, text, destination):
    header = re.search(rf"\bmodule\s+{TOP}\s*\((.*?)\);", text, re.S)
    if header is None:
        fail(f"no module {TOP} in {source}")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in SCAN_OUTPUTS]
    if len(kept) != len(ports) - len(SCAN_OUTPUTS):
        fail(f"{source} lacks one of the ports {', '.join(SCAN_OUTPUTS)}")
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in SCAN_OUTPUTS:
        body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?{port}\s*;)", r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            fail(f"no output declaration of {port} in {source}")
    new_header = f"module {TOP} (" + ",\n    ".join(kept) + ");"
    with open(destination, "w") as file:
        file.write(text[:header.start()] + new_header + body + text[body_end:])


# ============================================================================
# Job file
# ============================================================================
def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(path, libraries, threads, wall_seconds):
    constants = ", ".join(f"{name}: {value}" for name, value in CONSTANTS.items())
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        # Four asynchronous clocks: the rule against pulses and crossings
        # that the RTL lacks cannot hold, so glitches and crossings stay
        # unchecked here and are left to the crossing check of sign-off.
        "control_rule: off",
        f"constants: {{{constants}}}",
        "hints: ['in/stages']",
        f"threads: {threads}",
        f"budget_wall_s: {wall_seconds}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Prove a julier_bb netlist equal to its RTL.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="folder of synthesis -stages")
    parser.add_argument("--work", required=True, help="working folder; in/ and earlier results are replaced")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=900, help="budget in seconds")
    parser.add_argument("rtl", nargs="+")
    arguments = parser.parse_args()

    for tool in ("gatesyn", "eqcheck"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    for path in [arguments.netlist, *arguments.rtl]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if not os.path.isfile(os.path.join(arguments.stages, "hints.lec")):
        fail(f"{arguments.stages} holds no synthesis stages (hints.lec); synthesize with -stages")
    libraries = library_files(arguments.platform)

    # eqcheck refuses a path through a symbolic link and inputs in its own
    # folder, so it runs in the real folder with the inputs in in/.
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    for name in OUTPUTS:
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    os.makedirs(inputs)

    started = time.monotonic()
    shutil.copytree(os.path.realpath(arguments.stages), os.path.join(inputs, "stages"))
    # The netlist is read once, and its hash is kept as proved on a pass
    with open(arguments.netlist, "rb") as file:
        netlist_bytes = file.read()
    netlist_sha256 = hashlib.sha256(netlist_bytes).hexdigest()
    strip_scan_outputs(arguments.netlist, netlist_bytes.decode(), os.path.join(inputs, "netlist.v"))

    # Reference
    reference = [
        "gatesyn", "ref", "--top", TOP,
        *[word for library in libraries for word in ("--lib", library)],
        *[word for port in SCAN_OUTPUTS for word in ("--remove-port", port)],
        "--findings", os.path.join(inputs, "ref.findings"),
        "-o", os.path.join(inputs, "ref.v"),
        *[os.path.abspath(path) for path in arguments.rtl],
    ]
    if run(reference, os.path.join(work, "ref.log")) != 0:
        print(tail(os.path.join(work, "ref.log")), file=sys.stderr)
        fail("the reference could not be written (see ref.log)")
    reference_seconds = time.monotonic() - started

    # Open values of the RTL, which golden_x: free holds the netlist to
    with open(os.path.join(inputs, "ref.findings")) as file:
        for line in file:
            if line.split(" ", 1)[0] in ("x", "undriven", "full_case", "parallel_case"):
                print(f"eqcheck: reference finding: {line.strip()}")

    # Proof
    write_job(os.path.join(work, "job.yaml"), libraries, arguments.threads, arguments.wall)
    result = run(["eqcheck", "--config", "job.yaml"], os.path.join(work, "run.log"), cwd=work)
    proof_seconds = time.monotonic() - started - reference_seconds

    print(tail(os.path.join(work, "run.log"), 12))
    meaning = EXIT_MEANINGS.get(result, "unknown exit code")
    summary = f"exit {result}, {meaning}; reference {reference_seconds:.0f} s, proof {proof_seconds:.0f} s; log {work}/eqcheck.log"
    if result != 0:
        fail(summary)
    with open(os.path.join(work, "proved.sha256"), "w") as file:
        file.write(f"{netlist_sha256}  {os.path.abspath(arguments.netlist)}\n")
    print(f"eqcheck: PASS: {summary}; netlist sha256 {netlist_sha256}")


if __name__ == "__main__":
    main()
