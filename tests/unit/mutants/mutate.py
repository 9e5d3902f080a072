#!/usr/bin/env python3
# ============================================================================
# mutate.py  Copies of the RTL with one drawn mutant applied
# ============================================================================
"""Write the RTL files that one mutant changes into a folder, changed.

python3 mutate.py MUTANT FOLDER [--suffix SUFFIX]

Prints "replace ORIGINAL COPY" or "add COPY" for each file written. With
--suffix, every module of a changed file takes the suffix, so that the copy
and the original can be read together.
"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]

# Each change is the sign-off mutant check's mutant of that number, as it
# acts on the design read by Yosys, written as an edit of the source text

# Hold value of l1_last at 1: a stall sets the flag of the word in stage 1
DEMAP_HOLD = (
    "rtl/demapper.sv",
    "  always_ff @(posedge clk) begin\n"
    "    if (advance) begin\n"
    "      l1_lanes <= axis_lanes;\n"
    "      l1_last  <= axis_last;\n",
    "  always_ff @(posedge clk) begin\n"
    "    l1_last <= advance ? axis_last : 1'b1;\n"
    "    if (advance) begin\n"
    "      l1_lanes <= axis_lanes;\n",
)

# The answer condition of u_fft.answered at 1: answered rises in the cycle
# after the question and stays high until the next question
FFT_ANSWERED = (
    "rtl/fft_engine.sv",
    "      end else if (asking && (rx_go || rx_drop)) begin\n"
    "        asking    <= 1'b0;\n"
    "        answered  <= 1'b1;\n"
    "        answer_go <= rx_go;\n"
    "      end else if (state == STATE_IDLE) begin\n"
    "        answered <= 1'b0;\n"
    "      end\n",
    "      end else begin\n"
    "        answered <= 1'b1;\n"
    "        if (asking && (rx_go || rx_drop)) begin\n"
    "          asking    <= 1'b0;\n"
    "          answer_go <= rx_go;\n"
    "        end\n"
    "      end\n",
)

# A different, non-equivalent change in the same unit: idle with one memory
# still in use, for the proof's failing run
FFT_IDLE = (
    "rtl/fft_engine.sv",
    "  assign idle = !busy && (free_count == 2'd3);\n",
    "  assign idle = !busy && (free_count >= 2'd2);\n",
)

# peer_ready at 1 in the launch of u_regs.u_smp_status only: the status
# source of that instance becomes its own module
STATUS_LAUNCH = (
    "rtl/lib/req_ack_source.sv",
    "  assign launch = start && idle && peer_ready;\n",
    "  assign launch = start && idle;\n",
)
STATUS_INSTANCE = (
    "rtl/reg_file.sv",
    "  req_ack_source u_smp_status (\n",
    "  req_ack_source_smp u_smp_status (\n",
)

MUTANTS = {
    "19": {"edits": [STATUS_INSTANCE], "added": [(STATUS_LAUNCH, "req_ack_source_smp")]},
    "90": {"edits": [FFT_ANSWERED], "added": []},
    "101": {"edits": [DEMAP_HOLD], "added": []},
    "fft_idle": {"edits": [FFT_IDLE], "added": []},
}


# An edit must match exactly once, so that a change of the RTL stops the
# script instead of leaving a copy unmutated
def apply(edit):
    path, old, new = edit
    text = (ROOT / path).read_text()
    if text.count(old) != 1:
        sys.exit(f"mutate.py: the text to change is found {text.count(old)} times in {path}")
    return text.replace(old, new)


def rename_modules(text, suffix):
    return re.sub(r"^module (\w+)", lambda match: f"module {match.group(1)}{suffix}", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("folder")
    parser.add_argument("--suffix", default="")
    args = parser.parse_args()

    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    mutant = MUTANTS[args.mutant]

    for edit in mutant["edits"]:
        text = apply(edit)
        if args.suffix:
            text = rename_modules(text, args.suffix)
        copy = folder / Path(edit[0]).name
        copy.write_text(text)
        print(f"replace {edit[0]} {copy}")

    for edit, module in mutant["added"]:
        text = apply(edit)
        text = re.sub(r"^module \w+", f"module {module}", text, count=1, flags=re.M)
        copy = folder / f"{module}.sv"
        copy.write_text(text)
        print(f"add {copy}")


if __name__ == "__main__":
    main()
