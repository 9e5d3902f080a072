.. ============================================================================
.. plan.rst  Julier-BB specification, floorplan and clocking
.. ============================================================================

=====================================
Julier-BB baseband specification
=====================================

Julier-BB is the baseband of a unique-word DFT-spread OFDM transceiver for a
sub-THz test chip, built on ASAP7 as one flat block of about 107,000 cells
(run 001) and eight SRAMs. Transmit and receive slots alternate (TDD) and
share one DFT engine and one FFT engine. The transform core runs at
1.125 GHz, the converter side at 737.28 MHz, and both are closed at SS
(0.63 V, 100 C) with 5% OCV. What is seen at the ports and in the registers
is given in *Julier-BB ports and registers*. This document gives the inside
of the block, its schedule, number formats, clocking, test, floorplan and
timing budgets.

Some figures rest on planning values or on the abstract SRAM models. They
are called estimates where they appear, together with the run that replaces
them. Measured figures name the run record in ``runs/`` or the commit at
which the CI flow measured them.

1. Block
========

1.1 Data flow
-------------

The transmit chain runs west to east. Payload bits arrive on ``s_axis`` and
are buffered whole symbols at a time. The symbol assembler maps them to QPSK,
16-QAM or 64-QAM, frames them with the user's head and tail unique words and
writes the M-point DFT input. The DFT engine spreads the symbol, the FFT
engine places the M outputs on the subcarriers and runs the 1024-point IFFT,
and the result drains sample by sample into the transmit FIFO and out on
``cnv_tx_data``.

The receive chain runs east to west. Samples from ``cnv_rx_data`` enter the
correlator, which finds the unique-word boundary and places the FFT window,
and a sample delay line, at whose output the symbol-start flag is attached.
The receive FIFO carries them to the core. The FFT engine collects 1,024
samples a symbol, runs the FFT and demaps the subcarriers. The equalizer
takes its weights from the pilot symbol and multiplies each data subcarrier
by its weight, the DFT engine runs the M-point IDFT, and the soft demapper
subtracts the known head and tail and sends 8-bit LLRs on ``m_axis``.

1.2 Units
---------

Each unit is one RTL module or a few, at full size from the first synthesis.
The units are listed below in data-flow order.

============== =========================== ====== =========================================================
instance       unit                        clock  function
============== =========================== ====== =========================================================
u_txbuf        payload buffer              core   ``s_axis`` framing, 256x64 SRAM as a payload FIFO
u_mapper       symbol assembler            core   Gray mapping, head and tail from the 256x32 SRAM, pilot
u_dft          DFT engine                  core   M-point DFT and IDFT, radices 2, 3, 4, 5, two 256x64 SRAMs
u_fft          FFT engine                  core   1024-point FFT and IFFT, subcarrier mapping, three 256x128 SRAMs
u_eq           equalizer                   core   pilot channel estimate, MMSE weights in a 256x64 SRAM
u_demap        soft demapper               core   head and tail residual, max-log LLRs, ``m_axis``
u_slot         slot sequencer              core   core shadow, engine starts, receive drop decision
u_fifo_tx      transmit FIFO               both   16 x 33 bits, Gray pointers, core to smp
u_fifo_rx      receive FIFO                both   16 x 33 bits, Gray pointers, smp to core
u_cnv          converter interface         smp    port registers, TDD enable, sample gating
u_corr         unique-word correlator      smp    32-tap sign-pattern correlation, peak compare-and-hold
u_window       window control              smp    search window, timing error, delay line, start flag
u_slot_smp     frame timer                 smp    smp shadow, slot timeline, smp status
u_ring         ring node                   ring   frame decode and forwarding
u_regs         register file               ring   registers, pending set, crossings to core and smp
u_occ_core     clock controller            core   shift clock select, two capture pulses
u_occ_smp      clock controller            smp    shift clock select, two capture pulses
============== =========================== ====== =========================================================

The correlator length is the one sizing parameter, from 32 to 96 taps at
about 150 cells a tap. Counted by unit (low effort, registers kept, run 001),
the block has 111,500 cells at 64 taps and 106,730 at 32 taps, each with the
eight SRAMs, and 22,324 registers at 32 taps. The largest units at 32 taps
are the FFT engine (24,307 cells), the equalizer (21,476), the DFT engine
(20,516), the demapper (14,332), window control (6,331) and the correlator
(4,496). The taps were therefore set to 32, the lower end of the range and
the value nearest the first plan of 50,000 cells, and the planned size is
corrected to about 107,000 cells before scan and repair. The design is
neither padded nor cut. The CI flow at commit f7f9a61 synthesizes 106,193
cells, 23,136 of them registers, and places 116,331 after scan insertion and
repair.

2. Memories
===========

The eight SRAMs are the ASAP7 platform's fakeram macros. Each sits behind a
wrapper with a test bypass, which returns the previous cycle's write data in
test mode, so that at-speed capture covers the logic around it. Every
wrapper is single-port, and its read data is valid only in the cycle after
the read. The memories and their use follow.

=================== ================= ===== ============ ==========================================
memory              macro             count size (um)    use
=================== ================= ===== ============ ==========================================
FFT memories        fakeram_256x128   3     16.72 x 84   four samples a word, one symbol a memory
DFT memories        fakeram_256x64    2     16.72 x 42   two samples a word, up to 512 samples
channel estimate    fakeram_256x64    1     16.72 x 42   two MMSE weights a word
transmit payload    fakeram_256x64    1     16.72 x 42   payload words, about five 64-QAM symbols
unique words        fakeram7_256x32   1     8.36 x 42    four users, head and tail, 32 samples each
=================== ================= ===== ============ ==========================================

The three FFT memories rotate roles each symbol. Two hold the five passes,
and the third collects the next receive symbol from the receive FIFO or drains
the previous transmit symbol into the transmit FIFO. At M = 480 the DFT
memories use 240 of their 256 words, and the channel estimate uses 240. The
payload memory holds 256 words, which is five symbols of 43 words at M = 480
and 64-QAM. The unique-word address is ``{user[1:0], tail, index[4:0]}``.

The SRAM area is 3 x 1,404.5 + 4 x 702.2 + 351.1 = 7,373.5 um2.

3. Transform schedule
=====================

3.1 Symbol period
-----------------

A symbol is 1,024 samples at 737.28 Msps, 1.389 us. In core cycles that is
1,024 x 1,125 / 737.28 = 1,562.5 cycles at 1.125 GHz (``core_clk`` period
0.8888 ns), against which the engine budgets below are set. The 1.25 GHz
grade (0.800 ns) runs the same RTL, and its symbol is 1,736.1 cycles. The
sample domain counts its timeline in ``smp_clk`` cycles, 1,024 a symbol, at
both grades.

The RTL counts one figure in core cycles of the symbol, the gap term of the
transmit deadline (section 5.2). It is G x JULIER_TWO_SYMBOL_CYCLES / 2,
rounded down, where the define JULIER_TWO_SYMBOL_CYCLES is the length of two
symbols in core cycles, rounded down. Each grade's design description sets
the define, and a build without it gets 3,125. The figures at both grades
follow.

======================================= ========================== ==========================
figure                                  1.125 GHz (0.8888 ns)      1.25 GHz (0.800 ns)
======================================= ========================== ==========================
JULIER_TWO_SYMBOL_CYCLES                3,125 (default)            3,472
gap term of G symbols, in core cycles   G x 1,562.5, rounded down  G x 1,736
transmit deadline after a receive slot  G x 1,562.5 - M/2 - 1,440  G x 1,736 - M/2 - 1,440
                                        - D                        - D
deadline at M = 480, 64-QAM and G = 3   1,572 cycles (1,397.2 ns)  2,093 cycles (1,674.4 ns)
======================================= ========================== ==========================

M is the transmit slot's, and D is the receive drain time of the receive
slot's M and modulation (section 5.2), 1,435 cycles at M = 480 and 64-QAM.
At both grades the deadline therefore falls M/2 + 1,440 + D core cycles
before the transmit slot opens: D for the last receive symbol's IDFT and
unload, and M/2 + 1,440 for the pilot. At 1.25 GHz the gap term is about
0.1 cycle a symbol short of the exact 1,736.1, so the deadline comes at
most 1.7 cycles early (G = 15).

The other cycle counts of the RTL are processing times and budgets, and
they are the same number of core cycles at both grades: the FFT's limits of
280 cycles a pass and 1,400 a symbol, its 1,359 and 1,360 cycles a symbol,
the DFT cycle counts of section 3.3, the M/2 + 1,440 cycles of the deadline
and its receive drain times D (section 5.2),
the answer to the pass-five question in the next cycle (section 3.4) and the
phase hold-off of four cycles after a sample domain reset. Their margin
against the symbol grows at 1.25 GHz. The figures of this specification
that follow from the symbol in core cycles, which the RTL does not count,
follow at both grades.

=============================================== ======== =========== ===========
figure                                          section  1.125 GHz   1.25 GHz
=============================================== ======== =========== ===========
symbol period, core cycles                      3.1      1,562.5     1,736.1
FFT spare time a symbol, cycles                 3.2      202.5       376.1
DFT load and unload time at M = 480, cycles     3.3      502.5       676.1
receive spare at M = 480 and 64-QAM, cycles     3.3      156.5       330.1
transmit spare at M = 480, cycles               3.3      227.5       401.1
margin at the drop decision, cycles             3.4      226.5       400.1
sustained ``m_axis`` rate at M = 480, 64-QAM    3.4      1 beat in   1 beat in
                                                         1.46 cycles 1.98 cycles
minimum gap at M = 32, 96, 160, 480, symbols    5.3      2, 3, 3, 3  2, 2, 3, 3
=============================================== ======== =========== ===========

3.2 FFT engine
--------------

The FFT engine works in five radix-4 passes. Each pass reads one 128-bit word
a cycle from one memory, regroups four words through a 4x4 register transpose
into four butterflies, and writes one word a cycle to the other memory. A pass
is budgeted at 256 words plus at most 24 cycles of pipeline, and a symbol
takes at most 5 x (256 + 24) = 1,400 cycles. The engine's pass pipeline is 15
cycles. Transmit pass one adds 4 cycles for the DFT read latency and receive
pass five adds 5 for pairing. A symbol takes 5 x 271 + 4 = 1,359 cycles
(transmit) or 1,360 (receive). The spare time is 1,562.5 - 1,360 = 202.5
cycles a symbol.

In transmit, pass one reads the DFT result directly through the subcarrier
mapping. In receive, pass five streams the demapped bins into the equalizer
in pass order, two bins a word with their address, about M/2 words in the
last 270 cycles of the symbol.

3.3 DFT engine
--------------

The DFT engine runs Stockham passes on its two memories, reading one 64-bit
word (two samples) and writing one word a cycle. A pass takes M/2 cycles
plus its pipeline. M = 480 runs in four passes, one of which is a radix-6
(2x3 prime-factor) kernel, against a budget of 4 x 270 = 1,080 cycles. The
passes and cycle counts follow, counted from start to done. Each count is
the start cycle, the reads of all passes, the first pass's gathering and the
pipeline of each later pass.

==== ============= ====== ==================================== ===========
M    radices       passes cycles                               reads/pass
==== ============= ====== ==================================== ===========
32   4, 4, 2       3      1 + 3 x 16 + 10 + 2 x 20 + 18 = 117  16
96   4, 4, 6       3      1 + 3 x 48 + 14 + 3 x 20 = 219       48
160  4, 4, 2, 5    4      1 + 4 x 80 + 15 + 3 x 20 + 18 = 414  80
480  4, 4, 6, 5    4      1 + 4 x 240 + 19 + 4 x 20 = 1,060    240
==== ============= ====== ==================================== ===========

Both memories belong to a running transform. Loading the next symbol and
unloading the last result share the remaining 1,562.5 - 1,060 = 502.5 cycles
at M = 480.

In receive, the equalizer writes the DFT load memory during FFT pass five, so
the load costs no time of its own. The IDFT then runs, and the demapper
unloads the result in 338 beats plus 8 cycles of pipeline at 64-QAM, which
makes 1,060 + 346 = 1,406 cycles with 156.5 to spare. In transmit, the mapper
loads the next symbol (M/2 + 4 = 244 cycles) while the IFFT's first pass
reads the last result (275 cycles), and the transform follows, which makes
275 + 1,060 = 1,335 cycles with 227.5 to spare.

3.4 Receive timeline
--------------------

The table below follows receive symbol n at M = 480 and 64-QAM, in core
cycles from the moment its 1,024th sample is in its FFT memory. Symbol n + 1
follows 1,562.5 cycles later.

=============================== ============ =================================
step                            cycles       note
=============================== ============ =================================
FFT passes one to four          0 to 1,084   4 x 271
drop decision                   1,084        before pass five
pass five, equalizer, DFT load  1,084-1,360  DFT load memory written
IDFT                            1,360-2,420  1,060 cycles
unload to ``m_axis``            2,420-2,766  338 beats and 8 cycles
symbol n + 1 FFT starts         1,562.5      needs no DFT memory
symbol n + 1 drop decision      2,646.5      DFT free since 2,420
symbol n + 1 IDFT starts        2,922.5      unload of n done at 2,766
=============================== ============ =================================

The drop decision is made just before pass five, because the IDFT of symbol n
holds both DFT memories until 2,420, well after symbol n + 1's FFT has
started. The symbol goes on when the DFT engine is not transforming and no
earlier symbol still waits in the load memory for the demapper to release
the previous result. Otherwise pass five's output is discarded, the symbol
is counted in RX_DROPS, and its FFT memories are released on time. The FFT
does not wait for ``m_axis``. The pilot needs neither memory and is never
dropped at the decision. With ``m_axis_tready`` high there is 226.5 cycles of margin at the
decision and 156.5 at the IDFT start.

Every receive symbol is transformed or dropped and counted. At the end of
pass four the FFT engine asks u_slot for the decision and waits for the
answer, go or drop, which u_slot gives in the next cycle to every question.
The window controller numbers its receive slots modulo 4 and marks each
slot's first symbol, and both travel with the symbol's start flag through
the receive FIFO and with its question. A marked question is the slot's
pilot. It always goes on, and its estimate replaces the one held, with its
slot number. A data symbol goes on only while the estimate held is that of
its own slot. A pilot whose start flag finds no free FFT memory is lost and
counted in RX_DROPS and ends an estimate of the same slot number, so every
data symbol of its slot is dropped and counted, and none is equalized with
another slot's estimate. A pilot is lost in this way only when earlier
symbols hold all three FFT memories, which happens with a gap below the
minimum or after a sample domain reset. A core reset ends the window
controller's slot at once, so none of the cut slot's samples reaches the
core after the release, and the restarted slot's symbols are all its own.

A sample domain reset cuts the receive slot in progress, and the FFT
engine may still hold that slot's symbols: full, in passes one to four, or
still being collected, which the first samples after the release complete.
None of them is taken into the next slot. u_slot counts the receive
symbols whose collection has started and that have not asked yet, and
every question asked during a sample domain reset, and the questions of
the symbols started before it, are answered with a drop and counted in
RX_DROPS, without counting as the next slot's questions. The next slot's
pilot is therefore its own, and its data symbols are equalized with its own
estimate. A symbol of the cut slot that was answered before the reset goes
on with its own slot's estimate and leaves ``m_axis`` whole. An unanswered question
would hold the FFT engine in its answer state and stop the receive path
until a core reset.

The same reset discards every transmit symbol that the core holds, so
that none of its samples reaches the transmit FIFO after the release and
the restarted sequence's first transmit slot opens with its own pilot.
u_slot drops a symbol in the mapper or the DFT when that step ends, and a
DFT result before its hand-over, and shows the reset to the FFT engine.
The FFT engine drops a hand-over that has not started and reports the DFT
result as read, lets a transform in its passes run to its end and frees
both memories without a drain, and stops a drain at once. A transform that
the reset finds in pass one still reads the DFT result, so u_slot starts no
receive IDFT while a transmit result waits for the IFFT to read it.

The IDFT and the unload of a symbol both hold the DFT memories, and over many
symbols the two must fit in one symbol period. At M = 480 the unload may take
1,562.5 - 1,060 = 502.5 cycles on average. At 64-QAM that is 338 beats in
494.5 cycles, one beat every 1.46 cycles, and at 16-QAM 225 beats, one every
2.2 cycles. A master that accepts beats more slowly loses whole symbols,
counted in RX_DROPS. At M = 160 and below, the unload has at least 1,148
cycles, and a beat every four cycles is enough.

The pilot's weights are ready at most 1,200 cycles after its last FFT word.
The equalizer takes two cycles a weight word, and the weights are ready
M + 26 cycles after the pilot's last bin, 506 cycles at M = 480. That is well
before the first data symbol's pass five at 1,562.5 + 1,084 = 2,646.5 cycles
after the pilot's FFT start.

The equalizer's data latency is 11 cycles from a bin pair to its word in the
DFT load memory, and its done flag follows the last word by one cycle. The
IDFT and the unload of each symbol therefore start about 12 cycles later than
the table shows, which the margin at the decision covers.

3.5 Transmit timeline
---------------------

IFFT n starts at n x 1,562.5 cycles. Its first pass reads DFT result n for 275
cycles, while the mapper loads symbol n + 1 into the other DFT memory. The
DFT of n + 1 runs from 275 to 1,335, and IFFT n + 1 starts at 1,562.5. The
IFFT result drains from the third FFT memory into the transmit FIFO at one
sample an ``smp_clk`` cycle during the next symbol period. A transmit data
symbol starts only when its whole payload is buffered. Otherwise the FFT
engine sends 1,024 zeros without reading the DFT, and TX_UNDERRUNS counts
it.

4. Number formats and scaling
=============================

4.1 Samples and rounding
------------------------

A sample is 32 bits, I in [31:16] and Q in [15:0], each signed 16-bit. A
64-bit pair word holds sample k + 1 in [63:32] and sample k in [31:0], with k
even. A rounding point adds half an LSB, shifts right arithmetically and
saturates to the destination width. The bit-accurate model gives each
rounding point, and the RTL matches it bit for bit.

4.2 Constellations
------------------

The constellations use the Gray mapping of 3GPP TS 38.211 (NR physical
channels and modulation), section 5.1, with bit b0 first. The
amplitudes give an rms of about 8192 per complex sample, A = 8192 divided by
the square root of twice the mean squared level of an axis.

========== ====================== =================== =====
modulation levels on each axis    mean square, 2 axes A
========== ====================== =================== =====
QPSK       +-1                    2                   5793
16-QAM     +-1, +-3               10                  2591
64-QAM     +-1, +-3, +-5, +-7     42                  1264
========== ====================== =================== =====

4.3 Unique words
----------------

Head and tail take Nuw = M/32 DFT inputs each, and each spans 32 converter
samples after spreading. M is therefore 32, 96, 160 or 480, giving Nuw = 1,
3, 5 or 15 and Nd = M - 2 Nuw data positions. The DFT input is the head in
x[0] to x[Nuw - 1], data up to x[M - Nuw - 1] and the tail after it. The
unique words are Zadoff-Chu sequences at amplitude 8192, which carry the same
power as the data.

4.4 DFT and IDFT scaling
------------------------

The forward DFT scales by 2^-S and the IDFT by 2^-S', so that
IDFT(DFT(x)) = g_M x with g_M = M / 2^(S + S'). The shifts are spread over
the passes as the DFT engine's model states. The twiddles are powers of
exp(-2 pi i/480), taken from one quarter-wave table of 121 entries.

==== ==== ===== =============== ======================
M    S    S'    g_M             data bin rms / 8192
==== ==== ===== =============== ======================
32   3    2     1               0.71
96   4    3     0.75            0.61
160  4    4     0.625           0.79
480  5    4     0.9375          0.68
==== ==== ===== =============== ======================

The last column is sqrt(M) / 2^S, the rms of a DFT output against its input.
Kernel constants have 14 fraction bits and twiddles are Q1.14 (16,384 =
1.0). The kernel works with two fraction bits, and its largest value stays
below 2^20, which its 21-bit registers hold without saturation.

4.5 FFT scaling and subcarrier mapping
--------------------------------------

Each FFT and IFFT pass shifts right by one with rounding and saturation, and
each transform scales by 1/32. An IFFT followed by an FFT therefore has unit
gain, 1,024/32^2 = 1. Twiddles are Q1.14 from a one-eighth-wave table.
DFT output m sits on bin (k0 + m) mod 1,024, with k0 a multiple of 4, and
the other bins are zero.

A transmit data symbol has an rms of 8192 M / (32 x 2^S) per sample, which is
1,024 at M = 32 and 3,840 at M = 480, 18.6 dB below full scale. The pilot's
rms is 8192 sqrt(M) / 32, which is 5,608 at M = 480.

4.6 Pilot, channel estimate and weight
--------------------------------------

The pilot is the first symbol of each slot. In the DFT output domain it is
P[m] = (1 - 2 c[m]) x 8192, real, with c the PN9 sequence (x^9 + x^5 + 1,
all-ones seed, c[0] first). The mapper writes it into the DFT memory, and the
DFT engine passes it through in one cycle. The receiver never runs the IDFT
on a pilot.

The channel estimate is H[m] = Y[m] (1 - 2 c[m]), a sign flip, so that
H = 8192 at unit channel gain. The MMSE weight is

    W[m] = 8192 conj(H) / (abs(H)^2 + sigma2)

stored as signed 16-bit I and Q with 12 fraction bits (Q3.12), two to a word
at word m/2. The reciprocal is a 64-entry seed and one Newton step on a
normalized 32-bit denominator. W is 0 where the denominator is 0, and each of
its I and Q saturates to the Q3.12 range, -8 to 8 - 2^-12. A fade deeper than
about 18 dB is therefore not fully inverted. The equalized bin is Z = W Y
with rounding at 12 bits.

SIGMA2 is 24 bits and abs(H)^2 is about 2^26 at unit gain, so SIGMA2 covers
signal-to-noise ratios per subcarrier down to 2^26/2^24, 6 dB. A 16-bit field
would have stopped at 30 dB.

4.7 Head and tail removal and LLRs
----------------------------------

After the IDFT the symbol is g_M x. The demapper subtracts round(g_M u) from
each head and tail position and adds the squared residual to UW_RESIDUAL,
saturated at 2^32 - 1. For the data positions it computes the exact max-log
LLR of each bit divided by 4 Ag, with Ag = round(g_M A), then shifts right with
rounding by 6, 5 or 4 (QPSK, 16-QAM, 64-QAM) and saturates to signed 8 bits,
positive for a bit of 0. A noiseless QPSK bit at M = 480 gives an LLR of
about 5,431/64 = 85.

5. Slot structure and timeline
==============================

5.1 Frame timer
---------------

The slot timeline is counted in the sample domain, so that the converter
timing is exact to the sample. A frame is a receive slot of R symbols, a gap
of G symbols, a transmit slot of T symbols and a second gap of G symbols,
repeated while the sample shadow's enable is set. A symbol is 1,024
``smp_clk`` cycles. The frame timer starts the first receive slot when the
enable becomes 1, and the port timing that follows from it is given in
*Julier-BB ports and registers*, section 4.1.

Each part of the frame lasts exactly its number of symbols, and a part of 0
symbols takes no time, so the frame is 1,024 (R + T + 2G) cycles unless
every part is 0. The
enable is read where the frame would enter a transmit or a receive part. A
disable copied at the end of a receive slot therefore stops the frame at the
end of its gap, before the transmit slot, and one copied at the end of a
transmit slot stops it at the end of the second gap. With G = 0 the copy
arrives after the next slot has opened, and that slot runs. When every part has 0
symbols, each part lasts four cycles, so that slot ends still come and a new
SLOT can be copied.

The timer shows its phase to the core as a Gray-coded pair with a running
flag (receive 00, receive gap 01, transmit 11, transmit gap 10), and the
code changes one bit at a time. While the running flag is set, each part's
code is held for the whole part, and a part of 0 symbols is shown for four
``smp_clk`` cycles taken from the start of the part after it, so the core
sees every slot end a few cycles late and never misses one. Four cycles are
longer than the core's two-flop synchronizer needs. When the frame stops,
the running flag falls first and the code then steps to the transmit gap, one
value a cycle. At a start the code steps to receive, one value a cycle, and
receive without the running flag lasts one cycle before the flag rises. The
core does not time slots itself.

5.2 Core reaction
-----------------

At the end of each slot the pending configuration is copied to the core and
sample shadows. The engines work from a second copy, which is held from the
start of a receive slot until its last symbol has left the demapper, so the
receive symbols still in the engines during the gap keep their slot's
configuration. At the end of a receive slot the core lets the last receive
symbols drain and then prepares the transmit slot (pilot, then data symbols),
so that the first samples wait in the transmit FIFO when the slot opens.

The last receive symbols and the transmit pilot share the DFT engine and
its memories: a receive symbol holds them from its IDFT start until the
demapper releases the DFT result after its unload, and the pilot's
transform starts only after that release. An m_axis stall lengthens the
unload. So that neither a receive symbol nor a stall delays the transmit
pilot with ``m_axis_tready`` high, and a stall costs receive symbols rather
than the transmit slot's timing, the core sets a transmit deadline (only
when the frame has a transmit slot) of

    G x JULIER_TWO_SYMBOL_CYCLES / 2 - M/2 - 1,440 - D

core cycles after the receive slot ends, G x 1,562.5 - M/2 - 1,440 - D at
1.125 GHz and G x 1,736 - M/2 - 1,440 - D at 1.25 GHz (section 3.1). M is
the transmit slot's, which the copy at the receive slot's end has put in
the shadow, and M/2 + 1,440 is the pilot's load, bypass, IFFT and FIFO.
D is the receive drain time: the core cycles from a receive symbol's IDFT
start to the demapper's release of the DFT result with ``m_axis_tready``
high, for the M and modulation of the receive slot, which the engines hold
until its last symbol has drained. The IDFT takes the counts of section
3.3, and the unload reads one DFT word a cycle at QPSK and 16-QAM and
sends one beat a cycle at 64-QAM. D is the same number of core cycles at
both grades.

==== ============== ========
M    QPSK, 16-QAM   64-QAM
==== ============== ========
32   150            158
96   284            307
160  512            549
480  1,328          1,435
==== ============== ========

From the deadline no receive symbol goes on to pass five or starts its
IDFT: a symbol whose question comes later, or that waits in the DFT load
memory for the IDFT, is dropped whole and counted in RX_DROPS. The
transmit pilot is loaded while the demapper finishes the last symbol. A
receive symbol that starts its IDFT in the deadline's cycle or before it
releases the DFT result, at full rate, no later than G x
JULIER_TWO_SYMBOL_CYCLES / 2 - M/2 - 1,440 cycles after the receive slot
end, so with ``m_axis_tready`` held high no receive symbol delays the
pilot, for every supported M and modulation of either slot and every gap
at or above the minimum of section 5.3 (which the deadline leaves
unchanged, section 5.3).

Against release 1.1, whose deadline was G symbols less M/2 + 1,440
cycles, the deadline falls D cycles earlier. With ``m_axis_tready`` high
at or above the minimum gap this changes no drop count. In a stall, the
symbols whose IDFT would have started in those D cycles are now dropped
and counted, where release 1.1 started them and delayed the pilot.

The pilot is on time when its transform can start at the latest 1,373
core cycles before the gap ends at 1.125 GHz (G x 1,562.5 rounded down
after the receive slot end) and 1,376 at 1.25 GHz (G x 1,736). The
clock crossing into the sample domain moves this edge by up to 3 cycles,
and the bench measured it between 1,370 and 1,373 cycles at 1.125 GHz and
between 1,375 and 1,376 at 1.25 GHz. A stall therefore delays the pilot
when it holds the demapper's release of the last receive symbol past that
point. At 64-QAM, where every cycle with ``m_axis_tvalid`` high and
``m_axis_tready`` low during an unload delays the release by one cycle, a
symbol whose IDFT started k cycles before the deadline absorbs a stall of
M/2 + 67 + k cycles at 1.125 GHz and M/2 + 64 + k at 1.25 GHz (M of the
transmit slot), and a longer one makes the pilot late. A late pilot makes
the transmit slot open with zero samples, counted as FIFO underruns. The
sample domain pops the transmit FIFO during a transmit slot, one sample a
cycle, and discards what is left in it between the slot's end and the next
receive gap. An empty FIFO in a transmit slot sends a zero sample and counts it
in FIFO_ERRORS. Received samples enter the receive FIFO only during a receive
slot.

5.3 Minimum gap
---------------

The gap after a receive slot must hold the drain of the last receive symbol
and the preparation of the first transmit symbol, because both use the same
engines. The drain runs from the last sample at the port through the port
registers and the 79-sample delay line (81 samples, 123.6 cycles, plus 3 for
the FIFO synchronizer), the FFT (1,360), the IDFT and the unload at 64-QAM.
The preparation is the pilot load (M/2 + 4), its one-cycle bypass, the IFFT
(1,359) and the transmit FIFO and port registers (18 samples, 27.5 cycles,
plus 3). The sums at 1.125 GHz follow, in core cycles, and the gap is the
sum divided by 1,562.5 and rounded up.

==== =========== ========== ========== ========= ===========
M    drain       prepare    sum        symbols   spare
==== =========== ========== ========== ========= ===========
32   1,634.6     1,410.5    3,045.1    2         79.9
96   1,781.6     1,442.5    3,224.1    3         1,463.4
160  2,021.6     1,474.5    3,496.1    3         1,191.4
480  2,892.6     1,634.5    4,527.1    3         160.4
==== =========== ========== ========== ========= ===========

At 1.25 GHz the engine times stay the same in core cycles, the sample parts
take 137.3 + 3 and 30.5 + 3 cycles, and the symbol is 1,736.1 cycles. The
sums and gaps of that grade follow.

==== =========== ========== ========== ========= ===========
M    drain       prepare    sum        symbols   spare
==== =========== ========== ========== ========= ===========
32   1,648.3     1,413.5    3,061.8    2         410.4
96   1,795.3     1,445.5    3,240.8    2         231.4
160  2,035.3     1,477.5    3,512.8    3         1,695.5
480  2,906.3     1,637.5    4,543.8    3         664.5
==== =========== ========== ========== ========= ===========

The transmit deadline of section 5.2 holds the drain's IDFT and unload
to its measured time D, and it leaves these gaps unchanged: at each
minimum gap above, with ``m_axis_tready`` high, the last receive symbol
starts its IDFT before the deadline and is not dropped. The bench measured
its IDFT start about 1,500 cycles after the receive slot end at 1.125 GHz,
against a deadline 11 cycles later at M = 32 and 64-QAM (G = 2) and 69
cycles later at M = 480 and 64-QAM (G = 3), the two smallest margins. With
different M in the two slots, the gap must hold the receive slot's drain
and the transmit slot's preparation, and the same deadline applies.

A transmit slot leaves the engines idle once its last sample has left, so
the gap after a transmit slot needs no time of its own, and G is set by the
receive-to-transmit case. A shorter gap is not refused, and the transmit slot
then starts with zero samples, counted as FIFO underruns. The mapper (4
cycles), demapper (8 cycles) and FIFO (3 cycles) latencies in these sums are
estimates, and the margin at M = 32 (79.9 cycles) is the smallest. The
equalizer's 12 cycles (section 3.4) are not in the drain, and with them the
margin at M = 32 is 67.9 cycles. A bench run at the minimum gap replaces the
estimates with measured drain times.

6. Correlator and window control
================================

6.1 Correlation
---------------

The correlator rounds I and Q to 8 bits and correlates the last CORR_TAPS
samples (32) against the programmed sign pattern (2 bits a tap). The last tap
meets the newest sample, and the nominal peak is at the 32nd head sample. At
32 taps the pattern is the head alone, and at 64 it covers the tail of one
symbol and the head of the next. The magnitude is max(abs(re), abs(im)) +
min/2, at most 384 a tap (12,288 at 32 taps). The adder tree adds two levels a
stage, and the peak compare-and-hold is one ``smp_clk`` cycle with no
multicycle path.

6.2 Search and update
---------------------

Each boundary after the pilot is searched over plus or minus W samples
(1 to 16) around the nominal 32nd head sample, 1,024 samples after the last
symbol start plus 31. The highest magnitude above the threshold wins, the
earliest of equal ones, and the new start is the peak minus 31. A window
without a peak keeps the nominal start. The update takes 6 fixed stages,
ceil(ceil(log2 taps)/2) tree stages and one write, which is 10 cycles at 32
and 64 taps and 11 at 96, against the limit of 16 ``smp_clk`` cycles from the
window's last sample. WINDOW_CYCLES records the worst count.

6.3 Delay line
--------------

The correlation peak appears only at head sample 31, the last one that the
pattern covers. The decision follows at the
end of the search window, up to W samples later, and the update takes up to
16 cycles more. By then the head has already passed. Each sample therefore
runs through a delay line before the receive FIFO, and the symbol-start flag
is attached at its output. A head that starts W samples early is decided
31 + W + W + U samples after its first sample, with U the update time. The
line holds

    31 + 2 x 16 + 16 = 79 samples

for W = 16 and U = 16, with 5 to 6 cycles of margin over the actual update.
The line shifts in each cycle without an enable, because each cycle of a
receive slot carries a sample.

6.4 Flag sequence
-----------------

The flag marks the pilot's first sample, start[0], which is slot sample 0
moved by the offset kept from the last slot, and then each
start[k] = start[k - 1] + 1,024 + e[k], with e[k] from -W to W (0 without a
peak). When the window moves earlier (e < 0), the next flag arrives -e
samples before the open symbol holds 1,024. Those samples belong to both
symbols, and the FFT engine writes them to both memories until the old symbol
is complete. The next memory is free then, because consecutive starts are
at least 1,008 samples apart. The earliest such flag comes 992 samples
(1,513.7 cycles) after the previous FFT started, when two windows in a row
move 16 samples earlier, and that FFT has ended within 1,400 cycles. When
the window moves later (e > 0), the e samples after the open symbol's
1,024th belong to no symbol and are discarded. No words
follow the last symbol's 1,024th sample in a slot.

6.5 Timing within a slot
------------------------

The pilot has no unique words and is taken at the window offset kept from
the previous receive slot, which is 0 after a sample domain reset or a change
of M. A later correction lands on the next symbol in the same slot and puts a
linear phase ramp across the bins of every data symbol after it, which the
pilot's estimate does not hold. Uncompensated, the bit-accurate model shows
sign errors at M = 480 for a loopback delay of 1 to 4 samples. Window control
therefore sends with each symbol-start flag the symbol's window move since
the pilot, d = start[k] - start[0] - 1,024 k, in samples, saturated to -64
to +63 and 0 for the pilot. It travels as bits [39:33] of the receive FIFO
word {d, flag, sample}, and the FFT engine presents it as ``fd_delta``, held
over the symbol's pass-five pairs.

Over a symbol framed by unique words, a window moved later by d samples is a
cyclic shift, so each FFT bin b comes out multiplied by exp(+2 pi i b d /
1024). The equalizer undoes it: for a data symbol with offset d, bin
b = (k0 + m) mod 1024 is multiplied by exp(-2 pi i b d / 1024) = W^e, with
W = exp(-2 pi i / 1024) and e = (b d) mod 1024, read from the FFT's forward
twiddle table (``twiddle(e, inverse=False)`` in model/fft.py, 16,384 for 1,
the FFT engine's eighth-wave ROM). The pairs arrive in pass-five order, so e
is formed from ``fd_addr``: e = ((k0 + 2 fd_addr) d) mod 1024 for the even
bin and e + d for the odd one. The rounding of the product is the
equalizer's own. The sign was checked with the bit-accurate models on data
symbols at M = 480, 160 and 96 and d from -16 to +31: the moved window's bins
equal the nominal ones times exp(+2 pi i b d / 1024) within 0.4% rms at
M = 480 for d up to 16 (1.7% at d = 31, 7% at M = 160), and with the
opposite sign they differ by over 40%. In a slot whose pilot was taken at offset 0, a loopback delay of
1, 4 or 8 samples at M = 480 then gives no wrong LLR sign at QPSK, against
574 to 1,408 of 2,700 without the compensation.

Below M = 480 the unique word spans only 1 to 5 DFT inputs, its peak is about
1,024/M samples wide, and data beside it moves the peak by up to 16 samples at
M = 32. These sizes keep the nominal window, with CORR_THRESHOLD at
0xFFFFFF.

7. Resets and crossings
=======================

7.1 Resets
----------

Each of ``core_rst_n``, ``smp_rst_n`` and ``ring_rst_n`` is asserted
asynchronously, released through a two-flop synchronizer in its own domain and
then used synchronously, because no ASAP7 scan flop has an asynchronous reset.
In test mode the synchronizer is bypassed, so that the tester controls each
reset. A reset of one domain alone clears both sides of every FIFO that it
touches, and each side leaves reset only after both domain resets have been
released. Each side of a request-and-acknowledge pair sees the peer's reset,
so that a cut transfer is finished or abandoned whole.

Logic that keeps running never reads another domain's reset, or a reset
that another domain's raw reset clears, directly: each such view is a reset
synchronizer, which holds a pulse of any length, followed by a two-flop
synchronizer of the reading clock (peer_rst_sync). Every flop that reads a
view then sees the assertion at one edge, the second or third after it, and
the release at the fourth or fifth. Each FIFO side sees both domains' resets
that way, and the Gray pointers cross through three stages, so a pointer that
a reset moves reaches the other side no earlier than that side's reset view,
for any two clock periods. The pending set, the status snapshots and the
clears that travel with a snapshot request have no reset, so a reset of one
side never changes a payload that the other side is taking. The outcome of each reset and the minimum lengths are given
in *Julier-BB ports and registers*, sections 5.2 and 5.3.

7.2 Crossings
-------------

Each signal between clock domains crosses in one of three ways: a two-flop
synchronizer, a Gray-pointer FIFO or a four-phase request-and-acknowledge
pair. Each is constrained by a maximum delay of the faster clock's period,
without clock latency and without a hold check. The crossings follow.

=================== ============== ============================= ===============================
crossing            direction      scheme                        content
=================== ============== ============================= ===============================
u_fifo_rx           smp to core    Gray FIFO, 16 x 40 flops,     samples, start flag, offset
                                   three-stage pointers
u_fifo_tx           core to smp    Gray FIFO, 16 x 33 flops,     samples and start flag
                                   three-stage pointers
pending set         ring to core   request and acknowledge       configuration at a slot end,
                                                                 or the committed set
                                                                 (CFG_COMMIT)
changed flag        ring to core   two-flop synchronizer         pending set written
sample shadow       core to smp    request and acknowledge       smp part of the configuration
slot phase          smp to core    two-flop synchronizer, Gray   phase and running flag
core status         core to ring   request and acknowledge       snapshots, clear requests
smp status          smp to ring    request and acknowledge       snapshots, clear requests
unique-word writes  ring to core   Gray FIFO, 4 x 40 flops       address and sample
peer resets         each pair,     reset and two-flop            reload and abandon, FIFO
                    FIFO sides     synchronizers                 side resets
scan enable         scan to fast   two-flop synchronizer         capture start in each OCC
=================== ============== ============================= ===============================

The window update crosses no clock, because the symbol-start flag travels
with the samples.

8. Clocks and test
==================

8.1 Clocks
----------

The four clocks are asynchronous to each other. ``core_clk`` comes from the
chip PLL at 1.125 GHz (888.8 ps). ``smp_clk`` is forwarded by the converter
PHY at 737.28 MHz (1,356.3 ps). ``ring_clk`` and ``scan_clk`` run at 100 MHz.
``core_clk`` enters on the south edge below the middle of the core domain,
``smp_clk`` at the middle of the notch's south inner edge, and ``ring_clk``
and ``scan_clk`` on the south edge.

8.2 Clock controllers and modes
-------------------------------

Each fast domain has an on-chip clock controller (OCC) at its root, built from
two clock muxes and one pulse gate behind wrapper modules. The functional
clock reaches the domain through one mux and never through the pulse gate. The
ring domain has a plain scan clock mux. The modes follow.

========= ============ ========== ========================================================
mode      test_mode    scan_en    clock of each fast domain
========= ============ ========== ========================================================
func      0            0          functional clock
shift     1            1          ``scan_clk``, while the scan flops shift
capture   1            0          exactly two functional-rate pulses after scan_en falls
========= ============ ========== ========================================================

In capture, ``scan_en`` is synchronized into the domain, and its falling edge
loads a two-bit pulse count whose low bit enables the pulse gate. The count is
not scanned and empties itself within two cycles. The tester holds
``scan_clk`` low while ``scan_en`` changes, and the shift mux then switches
while both of its clocks are low. The sign-off constraints hold ``test_mode``
and ``scan_en`` by case analysis for each mode. The flow's own constraints
leave both free, so that all registers are timed and repaired in placement.
The ring domain runs from ``scan_clk`` in both test modes and captures at the
tester's rate.

8.3 Scan and clock gating
-------------------------

All flops are scanned except the clock controllers' flops, which run on the
free-running master clock, the first stages of synchronizers, and the reset
synchronizers, whose asynchronous clear has no ASAP7 scan flop. Each chain
stays in one clock domain (core, smp or ring) and holds at most 600 flops. The
chain count is K = sum over domains of ceil(flops / 600). At 32 taps the
domains hold about 15,500 core, 4,700 smp and 900 ring scan flops (run 001),
which need 26, 8 and 2 chains. The design package sets K = 40 to leave room
for repair, and run 008 stitched 23,058 scan flops into 40 chains, the
longest of 598 flops. Scan flops are swapped in after the floorplan and
stitched by location after the first global placement. A full load at
``scan_clk`` takes 600 x 10 ns = 6 us.

Functional clock gates are ASAP7 ICG cells behind a wrapper, with SE driven
by ``scan_en``, so that gating is testable, and they drive leaves rather than
add a level of the tree.

9. Floorplan
============

9.1 Outline
-----------

The outline is a 1.6:1 rectangle with its northeast corner notched, 30% of
the width by 40% of the height, for the converter PHY's clock macro. The
notched area is 1.6 H^2 x (1 - 0.3 x 0.4) = 1.408 H^2 for a height H. The
CI flow at commit f7f9a61 synthesizes 22,763 um2 of cells and SRAMs. The
SRAMs' timing models count 7,224 um2 of it, which leaves 15,540 um2 of
cells. The floorplan script counts each flop at the size of its scan flop,
17,221 um2 of cells in all. With the 7,373.5 um2 of the SRAM outlines and
54% starting utilization, the core needs 24,594 / 0.54 = 45,545 um2. The
core sits 1.08 um inside the die on each edge, and the script solves
(1.6 H - 2.16)(H - 2.16) - 0.192 H^2 = 45,545 for H = 181.8 um, rounded up to
whole rows. At commit f7f9a61 that gives a die of 291.2 x 182.0 um and a
notch of 87.4 x 72.9 um, 30.0% of the width by 40.1% of the height, because
the notch's south edge sits on a row boundary. The core has 45,600 um2 and
201.6 um of width west of the notch. The floorplan check of the same run
found the placed cells and SRAMs at 54.9% of the notched core, and 55.2%
with the taps.

The first plan's estimate of 10,000 um2 of cells gave 241.9 x 151.2 um, with
169.3 um west of the notch, and the design review's floorplan figures refer
to it.

9.1.1 Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen, and with it the outline. The frozen RTL synthesizes to
17,230.5 um2 of cells (flops at the size of their scan flops) and 7,373.5 um2
of SRAM outlines, for which 54% starting utilization gives 666 core rows,
the same outline as before:

================================ ==========================================
figure                           value
================================ ==========================================
bounding box                     291.168 x 181.980 um, 52,986.8 um2
notch (northeast corner)         87.372 x 72.900 um (30.0% x 40.1%), from
                                 x 203.796 um and y 109.080 um
die area (bounding box - notch)  46,617.3 um2
core                             1.08 um inside the die on every edge
================================ ==========================================

The floorplan script keeps the 666 rows from now on and reports the row
count that 54% of the cells would need beside it. After freeze, an RTL
change needs a reason from a report, a review or a failing test.

9.2 SRAM row
------------

The SRAMs form one row along the north edge west of the notch, flush with the
edge. The row is five columns 16.72 um wide. From west to east they are the
payload and channel-estimate SRAMs stacked in one column, the two DFT SRAMs
stacked in one column, and the three FFT SRAMs. Each macro has its pins on
one vertical edge, and facing pairs are mirrored so that one channel serves
two columns. The channels lie between columns one and two, between columns
three and four, and between column five and the notch. The unique-word SRAM
sits flush with the south edge below the first column, with its pins in the
first channel. Each macro is turned so that its clock pin is at its south
end, and each keeps a 2 um halo.

The SRAM pins lie on M4, which the router reaches only on its tracks, 48 nm
apart. Each macro therefore sits up to one track pitch below the core's
north edge, at the position that puts its signal pins on tracks, and the
lower macro of each stacked pair keeps two tracks (96 nm) from the upper
one, because their pins and obstructions would otherwise meet at the shared
edge. Columns without a channel between them abut exactly. The ports lie on
the tracks of their layer, and those on the notch's inner edges stand two
tracks inside the die, because the router treats the notch as an
obstruction.

The row needs 5 x 16.72 + 3 x 20 = 143.6 um for channels of 20 um. The
floorplan script checks that it fits within 70% of the width before the
outline is frozen, and it widens the channels up to 24 um. At commit f7f9a61
the core has 201.6 um west of the notch, so the channels are 24 um, the row
takes 5 x 16.72 + 3 x 24 = 155.6 um against the notch, and 46.0 um stays free
west of it. The floorplan check measured 23.8 to 24.1 um in front of each
macro's pins. The row still fits with 20 um channels down to a die width of
(143.6 + 2 x 1.08) / 0.7 = 208 um, which is about 5,500 um2 of cells.

9.3 Regions
-----------

The logic of each unit sits in the band below its memories, 95.8 um high at
the outline of commit f7f9a61. The FFT SRAMs sit nearest the notch, so that
the FFT engine lies between them and the FIFOs at the notch's inner corner. The
channel between the last FFT SRAM and the notch's west edge takes the
transmit FIFO and the routes to the DAC ports. The smp domain fills the east
part below the notch, about 86 x 107 um. Nothing is placed in the notch,
and no wire enters it.

9.4 Pins
--------

Ports are placed by edge as follows.

=============================== ========================= ====== ======
ports                           edge                      layer  count
=============================== ========================= ====== ======
``s_axis_*``                    west, upper half of band  M4     68
``m_axis_*``                    west, lower half of band  M4     75
``cnv_rx_*``, ``smp_clk``       notch, south inner edge   M5     34
``cnv_tx_*``                    notch, west inner edge    M4     34
``ring_*``, ``core_rst_n``      south, west part          M5     37
``core_clk``                    south, core middle        M5     1
test and scan ports             south, east of core_clk   M5     3 + 2K
``smp_rst_n``                   south, below the smp area M5     1
=============================== ========================= ====== ======

The 143 stream ports share the 93.8 um of the west edge below the SRAM row
and its halo, one pin per 0.66 um at commit f7f9a61.

9.5 Keep-outs
-------------

The notch is outside the die polygon and carries a hard placement blockage
over its box, which keeps legalization and repair out of it. Each macro has
a 2 um halo. Signals route on M1 to M7, and M8 and M9 carry only power.
Taps are placed every 25 um.

9.6 Power grid
--------------

The grid runs from the cell rails to the bump layer as follows.

======= ================ ========== ==========================================
layer   width (um)       pitch (um) use
======= ================ ========== ==========================================
M1, M2  0.018            row        cell rails
M5      0.12             5.4        straps shared with signals
M6      0.288            5.4        straps shared with signals
M7      0.544            10.8       straps
M8      1.6              10.0       power only
M9      1.6              10.0       power only, bump connection
======= ================ ========== ==========================================

The grid is fed at the chip's bumps on M9, VDD and VSS each on a 40 um pitch
with 16 um pads. A bump row lies over the SRAM row. With M9 at a 10 um pitch
each pad covers at least one strap of each net, and each bump feeds the
straps under its pad at several points. The SRAM supply pins run on M4
across each macro and join the grid through M5. The static drop must stay
under 2.5% of each rail with 5 mW for each 256x128, 3 mW for each 256x64 and
2 mW for the 256x32, 29 mW of SRAM in all. The logic's share comes from the
workload run's activity.

10. Timing budgets
==================

10.1 Clocks
-----------

The clock periods and uncertainties follow. Hold uncertainty is 10 ps on
all clocks. In scan shift all domains run on ``scan_clk``.

========== ============ ==================
clock      period (ps)  setup uncertainty
========== ============ ==================
core_clk   888.8        25 ps
smp_clk    1,356.3      40 ps
ring_clk   10,000       300 ps
scan_clk   10,000       300 ps
========== ============ ==================

Setup and hold are met in all three modes at SS with 5% OCV, and hold also at
FF. The SRAMs have one timing view for all corners and carry a derate of 10%.

10.2 Ports
----------

Port budgets count from the mean clock arrival at the port registers, with a
minimum delay of 0. The drivers are BUFx4_ASAP7_75t_R, and the loads are
5 fF at the converter and 10 fF elsewhere. Each output leaves from a
register and each input enters one. A budget therefore covers one register
and one wire. The budgets and what they leave inside the block follow.

============= ========== ========= =============== ========================
ports         clock      external  left in block   path
============= ========== ========= =============== ========================
``cnv_rx_*``  smp_clk    540 ps    776 ps          port to register
``cnv_tx_*``  smp_clk    610 ps    706 ps          register to port
``s_axis_*``  core_clk   445 ps    418.8 ps        both directions
``m_axis_*``  core_clk   445 ps    418.8 ps        both directions
``ring_*``    ring_clk   5 ns      4.7 ns          both directions
============= ========== ========= =============== ========================

The figure left in the block is the period less the external delay and the
setup uncertainty, for example 1,356.3 - 540 - 40 = 776 ps. In scan shift the
other ports are held to half of the ``scan_clk`` period. With a minimum delay
of 0 from the mean arrival, an input register whose clock comes late by up to
half the skew needs that much wire or buffer delay for hold.

10.3 Clock tree
---------------

The insertion delay of ``core_clk`` and ``smp_clk``, with their controllers,
is at most 350 ps, and the skew at most 80 ps. In functional mode the
controller adds one clock mux. The root of each tree sits near the middle of
its domain, the trunk runs on M7, the clock buffers are SLVT, and the SRAM
clock pins sit at the south end of each macro, facing the logic. A trial tree
on the placed trial netlist measures insertion delay and skew before the
outline is frozen. The tree builder is held to 60 ps of skew, which leaves
20 ps of the limit for routing and variation. Each controller's cells are
placed beside its own clock port, and in the tree stage the controllers'
muxes and pulse gate take the SLVT flavour, the pulse gate at size x4
(run 004).

The route lengths follow from the outline of commit f7f9a61. From the
``core_clk`` port, the farthest core register can lie about 280 um away
(Manhattan distance), at the north corners of the core domain, and the
farthest SRAM clock pin about 175 um. From ``smp_clk``, the farthest corner
of the sample domain below the notch lies about 150 um away. The core route
is longer than the 247 um case of R4 in *Julier-BB design review*, because
the outline has grown.

The trial tree of run 008 gave the insertion delays below, from the clock
port through the controller to the clock pins of flops and SRAMs. The
controllers' own flops are not counted.

=================== ========= ========= =========
clock and mode      mean (ps) max (ps)  skew (ps)
=================== ========= ========= =========
core_clk, func      281.8     305.7     28.0
smp_clk, func       240.9     246.1     8.8
core_clk, capture   316.8     340.8     28.0
smp_clk, capture    246.1     251.3     8.8
=================== ========= ========= =========

Both trees meet the limits in both modes. The routed tree is not yet
measured.

10.4 Cell flavours
------------------

At most 32% of the cells may be SLVT, about 37,000 of the 116,331 placed
cells (commit f7f9a61). Synthesis maps to RVT and LVT, placement repair keeps
to the flavours that synthesis used, and SLVT is kept for the clock buffers
and the controllers' muxes and pulse gate. The share is therefore the clock
tree's, 0.51% of the cells in run 008, and the rest of it stays in reserve
for critical core paths. Placement met timing without it. Placed at SS after
repair, ``core_clk`` has +35.8 ps and ``smp_clk`` +176.7 ps of setup slack
(CI flow at commit f7f9a61).

Every timing and power figure that involves an SRAM is an estimate. The kit's
SRAM macros have one timing view, typical, for every corner, with no SS or FF
characterisation. The constraints stand in for the missing corners with a
derate of 0.90 early and 1.10 late on the SRAMs' cell delays (0.95 and 1.05
on the characterised cells), so setup and hold slack on paths that start or
end at an SRAM, the capture slack of those paths, and the SRAM share of the
power rest on that view and derate, not on characterised data.

10.5 Exceptions
---------------

The only exceptions are the crossings (section 7.2), the asynchronous reset
inputs and the scan ports. Each synchronizer's asynchronous clear is bounded
by its domain's period from the mean clock arrival, without a hold check,
because the reset is asserted asynchronously and released through the
synchronizer, and its input delay counts from that arrival. The test bypass
paths from ``core_rst_n`` and ``smp_rst_n`` into the logic are bounded by the
``scan_clk`` period in the flow and capture constraints, because the tester
changes a reset only with a scan load and holds it through the capture
pulses. In functional mode the scan ports are bounded by the ``scan_clk``
period without a hold check, because ``scan_en`` is held low.

The clock mux and the reset synchronizer's bypass mux are built from library
cells, an INV on the select and an AO22, because synthesis maps a plain mux
to a hazard-free form whose consensus term case analysis cannot block. Case
analysis on ``test_mode`` then stops the unselected input.
