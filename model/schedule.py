# =============================================================================
# schedule.py  Cycle schedule of the transform engines
# =============================================================================
"""Core-cycle schedule of the FFT and DFT engines per symbol and slot gap.

Run from the project root: python3 model/schedule.py
The exit status is 1 when a budget is missed or the unit models' own cycle
figures cannot be read or disagree with their code.
"""

import math
import re
import sys

import chain
import corr
import dft
import fft

# =============================================================================
# Clocks
# =============================================================================
CORE_HZ       = 1.125e9
SAMPLE_HZ     = 737.28e6
CORE_PER_SMP  = CORE_HZ / SAMPLE_HZ
SYMBOL_CYCLES = chain.FFT_POINTS * CORE_PER_SMP

# =============================================================================
# Budgets
# =============================================================================
FFT_WORDS          = 256
FFT_PASSES         = 5
FFT_PIPELINE_LIMIT = 24
FFT_BUDGET         = FFT_PASSES * (FFT_WORDS + FFT_PIPELINE_LIMIT)
DFT_BUDGET_480     = 4 * 270

# =============================================================================
# Latencies without a unit-model figure
# =============================================================================
# The mapper, demapper, FIFO and port latencies are estimates of this
# schedule: the mapper's UW read and output register, the demapper's result
# read, UW read and LLR stages, the FIFO's two-flop pointer synchronizer
# with its write and read registers, and the converter port registers.
# EQ_PILOT is the planned bound on the pilot weights after the pilot's last
# FFT word.
MAPPER_LATENCY = 4
DEMAP_LATENCY  = 8
FIFO_SYNC      = 3
PORT_SAMPLES   = 2
EQ_PILOT       = 1200
FIFO_DEPTH     = 16

# =============================================================================
# Unit figures
# =============================================================================
def flat(text):
    return " ".join(text.split())


def fft_figures():
    """Pass pipeline and transmit and receive symbol cycles from fft.py."""
    text = flat(fft.__doc__)
    pipeline = re.search(r"a pass takes 256 \+ (\d+) cycles", text)
    totals = re.search(r"symbol takes ([\d,]+) cycles \(transmit\) or ([\d,]+) \(receive", text)
    budget = re.search(r"5 x \(256 \+ 24\) = 1,400", text)
    if not (pipeline and totals and budget):
        raise RuntimeError("fft.py docstring: cycle figures not found")
    transmit, receive = (int(value.replace(",", "")) for value in totals.groups())
    return int(pipeline.group(1)), transmit, receive


def dft_table():
    """M, passes and cycles from the table in dft.py's docstring."""
    text = flat(dft.__doc__)
    rows = re.findall(r"\b(\d+) (\d+) [0-9x+ ]+? = ([\d,]+)", text)
    table = {int(m): (int(passes), int(cycles.replace(",", "")))
             for m, passes, cycles in rows}
    if sorted(table) != list(chain.M_VALUES):
        raise RuntimeError("dft.py docstring: cycle table not found for every M")
    return table


def fft_cycles(direction):
    _, transmit, receive = fft_figures()
    return transmit if direction == "transmit" else receive


def fifth_pass_start():
    pipeline, _, _ = fft_figures()
    return (FFT_PASSES - 1) * (FFT_WORDS + pipeline)


def first_pass_cycles():
    """Transmit pass one, which reads the DFT result."""
    pipeline, transmit, _ = fft_figures()
    return transmit - (FFT_PASSES - 1) * (FFT_WORDS + pipeline)


def fifo_receive():
    """Converter port to the FFT's last sample, through the window delay line."""
    return (PORT_SAMPLES + corr.LINE_DEPTH) * CORE_PER_SMP + FIFO_SYNC


def fifo_transmit():
    """FFT drain into a full FIFO to the converter port."""
    return (FIFO_DEPTH + PORT_SAMPLES) * CORE_PER_SMP + FIFO_SYNC


# =============================================================================
# Schedule
# =============================================================================
def unload_cycles(m, modulation):
    return chain.llr_beats(m, modulation) + DEMAP_LATENCY


def receive_schedule(m, modulation, symbols=8):
    """Steady receive: DFT transform and unload against the symbol period.

    Symbol i's FFT starts at i P. Its fifth pass writes the equalized words
    into the DFT load memory, which must be free at that pass's start (the
    previous transform done). The transform starts when the load and the
    previous unload are both done.
    """
    transform = dft.cycles(m)
    unload = unload_cycles(m, modulation)
    transform_end = -math.inf
    unload_end = -math.inf
    load_slack = math.inf
    start_delay = 0.0
    for index in range(symbols):
        fft_start = index * SYMBOL_CYCLES
        load_start = fft_start + fifth_pass_start()
        load_end = fft_start + fft_cycles("receive")
        load_slack = min(load_slack, load_start - transform_end)
        start = max(load_end, unload_end)
        start_delay = max(start_delay, start - load_end)
        transform_end = start + transform
        unload_end = transform_end + unload
    busy = transform + unload
    return {"transform": transform, "unload": unload, "busy": busy,
            "slack": SYMBOL_CYCLES - busy, "load_slack": load_slack,
            "start_delay": start_delay}


def transmit_schedule(m, symbols=8):
    """Steady transmit: load, transform and the IFFT's first-pass read.

    IFFT i starts at i P and reads the DFT result during its first pass.
    The next load goes to the other memory from the end of the transform on,
    and the next transform needs that pass done.
    """
    transform = dft.cycles(m)
    load = m // 2 + MAPPER_LATENCY
    first_pass = first_pass_cycles()
    slack = math.inf
    transform_end = -first_pass
    for index in range(1, symbols):
        ifft_start = index * SYMBOL_CYCLES
        load_end = transform_end + load
        start = max(load_end, (index - 1) * SYMBOL_CYCLES + first_pass)
        transform_end = start + transform
        slack = min(slack, ifft_start - transform_end)
    return {"load": load, "transform": transform, "first_pass": first_pass,
            "busy": first_pass + transform, "slack": slack}


def receive_drain(m, modulation):
    """Last receive sample at the port to the last LLR beat."""
    return fifo_receive() + fft_cycles("receive") + dft.cycles(m) \
        + unload_cycles(m, modulation)


def transmit_lead(m):
    """First engine use of a transmit slot to its first sample at the port."""
    pilot_load = m // 2 + MAPPER_LATENCY + dft.cycles(m, bypass=True)
    return pilot_load + fft_cycles("transmit") + fifo_transmit()


def minimum_gap_symbols(m):
    """Whole symbols between a receive slot and a transmit slot, 64-QAM."""
    cycles = receive_drain(m, 2) + transmit_lead(m)
    return math.ceil(cycles / SYMBOL_CYCLES)


# =============================================================================
# Report
# =============================================================================
def check():
    faults = []
    table = dft_table()
    for m in chain.M_VALUES:
        passes, cycles = table[m]
        if passes != dft.passes(m) or cycles != dft.cycles(m):
            faults.append(f"dft.py M = {m}: docstring {passes} passes {cycles} cycles, "
                          f"code {dft.passes(m)} passes {dft.cycles(m)} cycles")
    for direction in ("transmit", "receive"):
        if fft_cycles(direction) > FFT_BUDGET:
            faults.append(f"FFT {direction} {fft_cycles(direction)} > {FFT_BUDGET}")
    if fft_figures()[0] > FFT_PIPELINE_LIMIT:
        faults.append(f"FFT pass pipeline {fft_figures()[0]} > {FFT_PIPELINE_LIMIT}")
    if dft.cycles(480) > DFT_BUDGET_480:
        faults.append(f"DFT M = 480 {dft.cycles(480)} > {DFT_BUDGET_480}")
    for m in chain.M_VALUES:
        for modulation in chain.MODULATIONS:
            figures = receive_schedule(m, modulation)
            if figures["slack"] < 0 or figures["load_slack"] < 0 or figures["start_delay"] > 0:
                faults.append(f"receive M = {m} modulation {modulation}: {figures}")
        if transmit_schedule(m)["slack"] < 0:
            faults.append(f"transmit M = {m}: {transmit_schedule(m)}")
    pilot_ready = fft_cycles("receive") + EQ_PILOT
    if pilot_ready > SYMBOL_CYCLES + fifth_pass_start():
        faults.append(f"pilot weights ready at {pilot_ready}, first data pass five at "
                      f"{SYMBOL_CYCLES + fifth_pass_start()}")
    return faults


def report():
    pipeline, transmit, receive = fft_figures()
    lines = [
        f"symbol period        {SYMBOL_CYCLES:8.1f} core cycles",
        f"FFT budget           {FFT_BUDGET:8d}  5 x (256 + {FFT_PIPELINE_LIMIT})",
        f"FFT transmit         {transmit:8d}  5 x (256 + {pipeline}) + {transmit - 5 * (256 + pipeline)}",
        f"FFT receive          {receive:8d}  5 x (256 + {pipeline}) + {receive - 5 * (256 + pipeline)}",
        f"FFT spare            {SYMBOL_CYCLES - fft_cycles('receive'):8.1f}",
        f"pilot weights ready  {fft_cycles('receive') + EQ_PILOT:8d}  "
        f"first data fifth pass at {SYMBOL_CYCLES + fifth_pass_start():.1f}",
        f"receive FIFO path    {fifo_receive():8.1f}  ports, {corr.LINE_DEPTH}-sample window line",
        f"transmit FIFO path   {fifo_transmit():8.1f}",
        "",
        "DFT engine per symbol (receive at 64-QAM, the largest unload)",
        f"{'M':>4} {'passes':>6} {'DFT':>6} {'unload':>6} {'rx busy':>7} {'rx spare':>8} "
        f"{'load':>5} {'IFFT rd':>7} {'tx busy':>7} {'tx spare':>8} {'gap':>4}",
    ]
    for m in chain.M_VALUES:
        rx = receive_schedule(m, 2)
        tx = transmit_schedule(m)
        lines.append(
            f"{m:>4} {dft.passes(m):>6} {dft.cycles(m):>6} {rx['unload']:>6} "
            f"{rx['busy']:>7} {rx['slack']:>8.1f} {tx['load']:>5} {tx['first_pass']:>7} "
            f"{tx['busy']:>7} {tx['slack']:>8.1f} {minimum_gap_symbols(m):>4}")
    lines += ["",
              "Minimum gap from a receive slot to a transmit slot, in symbols",
              f"{'M':>4} {'rx drain':>9} {'tx lead':>8} {'sum':>8} {'symbols':>8}"]
    for m in chain.M_VALUES:
        drain = receive_drain(m, 2)
        lead = transmit_lead(m)
        lines.append(f"{m:>4} {drain:>9.1f} {lead:>8.1f} {drain + lead:>8.1f} "
                     f"{minimum_gap_symbols(m):>8}")
    lines.append("A transmit slot leaves the engines idle when its last sample leaves,")
    lines.append("so the gap from transmit to receive needs no symbol of its own.")
    return "\n".join(lines)


def main():
    try:
        print(report())
        faults = check()
    except (RuntimeError, KeyError) as error:
        print(f"FAIL {error}")
        return 1
    for fault in faults:
        print(f"FAIL {fault}")
    print("schedule " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
