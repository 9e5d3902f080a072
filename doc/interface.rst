.. ============================================================================
.. interface.rst  Julier-BB ports, registers and interface behaviour
.. ============================================================================

=================================
Julier-BB ports and registers
=================================

Julier-BB is a unique-word DFT-spread OFDM baseband for time-division duplex
operation. Payload bits enter on a 64-bit AXI4-Stream and leave the block as
32-bit I/Q samples towards the converter. Received samples return from the
converter and leave as 8-bit log-likelihood ratios (LLRs) on a second
AXI4-Stream. A daisy-chained register ring configures the block. This section
gives what is seen at the ports and in the registers, including the outcome
wherever two requests can meet on one address or resource.

1. Ports
========

1.1 Port list
-------------

The block has the ports below. All outputs leave from registers clocked by the
port's own clock. Widths are in bits. ``SCAN_CHAINS`` is a parameter of the
design package, 32 until the first synthesis sets it.

======================== ===== ============= =========== ==================================================
port                     dir   width         clock       meaning
======================== ===== ============= =========== ==================================================
``core_clk``             in    1             --          transform and stream clock, 1.125 GHz
``smp_clk``              in    1             --          converter sample clock, 737.28 MHz
``ring_clk``             in    1             --          register ring clock, 100 MHz
``scan_clk``             in    1             --          scan shift clock, 100 MHz
``core_rst_n``           in    1             async       core domain reset, active low
``smp_rst_n``            in    1             async       sample domain reset, active low
``ring_rst_n``           in    1             async       ring domain reset, active low
``test_mode``            in    1             static      scan and at-speed test mode
``scan_en``              in    1             scan_clk    scan shift enable
``scan_in``              in    SCAN_CHAINS   scan_clk    scan chain inputs
``scan_out``             out   SCAN_CHAINS   scan_clk    scan chain outputs, low until the chains are stitched
``s_axis_tdata``         in    64            core_clk    payload bits, bit 0 first
``s_axis_tvalid``        in    1             core_clk    payload beat valid
``s_axis_tready``        out   1             core_clk    payload beat accepted
``s_axis_tlast``         in    1             core_clk    last beat of a payload symbol
``s_axis_tuser``         in    1             core_clk    first beat of a payload symbol
``m_axis_tdata``         out   64            core_clk    eight LLRs, LLR 8b+j in byte j of beat b
``m_axis_tkeep``         out   8             core_clk    one bit per LLR byte
``m_axis_tvalid``        out   1             core_clk    LLR beat valid
``m_axis_tready``        in    1             core_clk    LLR beat accepted
``m_axis_tlast``         out   1             core_clk    last beat of a receive symbol
``cnv_rx_data``          in    32            smp_clk     received sample, I in [31:16], Q in [15:0]
``cnv_rx_valid``         in    1             smp_clk     received sample valid
``cnv_tx_data``          out   32            smp_clk     transmit sample, I in [31:16], Q in [15:0]
``cnv_tx_valid``         out   1             smp_clk     transmit sample valid
``cnv_tx_en``            out   1             smp_clk     transmitter enable for the TDD switch
``ring_in_data``         in    16            ring_clk    ring word from the previous node
``ring_in_valid``        in    1             ring_clk    ring word valid
``ring_out_data``        out   16            ring_clk    ring word to the next node
``ring_out_valid``       out   1             ring_clk    ring word valid
======================== ===== ============= =========== ==================================================

In functional mode ``test_mode`` and ``scan_en`` are held low. A sample is a
pair of signed 16-bit two's complement values.

1.2 Clocks
----------

The four clocks are asynchronous to each other. Every clock must run while a
reset of its domain is asserted, because each reset acts on the clock edge
after its synchronizer. The symbol period is 1,024 ``smp_clk`` cycles
(1.389 us), which is 1,562.5 ``core_clk`` cycles of 888.8 ps, and 1,736.1
cycles of 800 ps in the 1.25 GHz grade.

======== ============ ====================================================
clock    period       logic
======== ============ ====================================================
core     888.8 ps     payload buffer, mapper, DFT, FFT, equalizer, demapper, slot sequencer
smp      1,356.3 ps   converter ports, correlator, window control, slot timeline
ring     10 ns        ring node and register file
scan     10 ns        every scan flop in scan shift
======== ============ ====================================================

2. Transmit payload stream
==========================

2.1 Framing
-----------

Payload arrives on ``s_axis`` as AXI4-Stream beats, taken on a rising edge of
``core_clk`` where ``s_axis_tvalid`` and ``s_axis_tready`` are both high. One
payload symbol holds the bits of one transmit data symbol, which are
``L = Nd * Q`` bits, with ``Nd = M - M/16`` data positions and ``Q`` bits a
position (2, 4 or 6). The bits are in order, bit 0 of the first beat first,
and a symbol takes ``B = ceil(L/64)`` beats. The unused bits of its last beat
are ignored. The first beat carries ``s_axis_tuser = 1`` and the last carries
``s_axis_tlast = 1``, and in a one-beat symbol both are high.

The beat counts for each size and modulation follow.

======= ===== ======== ========== ==========
M       Nd    QPSK     16-QAM     64-QAM
======= ===== ======== ========== ==========
32      30    1        2          3
96      90    3        6          9
160     150   5        10         15
480     450   15       29         43
======= ===== ======== ========== ==========

The count is taken from the configuration in the core domain when the symbol's
first beat is accepted. A symbol whose framing does not match it is discarded
whole and counted in FRAME_ERRORS. The cases are:

- ``s_axis_tlast`` before beat B, or no ``s_axis_tlast`` on beat B: the symbol
  is discarded, and beats are then discarded, without a further count,
  until the next ``s_axis_tuser``.
- ``s_axis_tuser`` inside an open symbol: the open symbol is discarded and
  counted, and the beat starts a new symbol.
- beats while no symbol is open and without ``s_axis_tuser``: discarded, and
  each run of them is counted once.

2.2 Buffering and starvation
----------------------------

``s_axis_tready`` is low while the payload buffer and its input and read
stages have no free word or hold 15 complete symbols, while ``core_rst_n`` or
``smp_rst_n`` is low, and until both FIFOs have left reset (section 5). A
symbol counts as held from the cycle in which its last beat is accepted until
the symbol assembler takes that beat. While nothing consumes payload,
``s_axis`` takes up to 262 words (256 in the buffer and 6 in its input and
read stages) and at most 15 complete symbols. A transmit data symbol starts
only when a complete payload symbol is buffered. Otherwise the block sends a
zero symbol (1,024 samples of value 0 at ``cnv_tx_data`` with ``cnv_tx_valid``
high), consumes no payload and adds one to TX_UNDERRUNS. A payload symbol that
arrives later is sent in the next transmit data symbol.

A change of M or of the modulation in the core configuration empties the
payload buffer, every beat already accepted included, because the buffered
symbols have the old length. The discarded symbols are not counted. A master
that changes either one stops sending at a symbol boundary before the write
and sends payload of the new
length once the slot that uses the change has begun. At the change the open
symbol is closed without a count, and its beats that follow count once as a
run of beats outside a symbol (section 2.1).

3. Receive LLR stream
=====================

3.1 Packing
-----------

Each receive data symbol gives ``L = Nd * Q`` LLRs, one for each payload bit
in payload bit order. An LLR is a signed 8-bit value, positive for a bit of 0,
saturated to the range -128 to 127. LLR ``8b + j`` of a symbol is byte ``j``
(bits ``8j+7`` to ``8j``) of beat ``b``. A symbol takes ``ceil(L/8)`` beats.
``m_axis_tlast`` is high on the last beat of every symbol, and
``m_axis_tkeep`` is 8'hFF on every beat except the last, where it marks the
valid bytes from byte 0 up. Bytes outside ``m_axis_tkeep`` are zero. The
pilot symbol of a slot gives no output.

The beat counts and the last beat's ``m_axis_tkeep`` follow.

======= ============== ============== ==============
M       QPSK           16-QAM         64-QAM
======= ============== ============== ==============
32      8, 8'h0F       15, 8'hFF      23, 8'h0F
96      23, 8'h0F      45, 8'hFF      68, 8'h0F
160     38, 8'h0F      75, 8'hFF      113, 8'h0F
480     113, 8'h0F     225, 8'hFF     338, 8'h0F
======= ============== ============== ==============

3.2 Backpressure and dropped symbols
------------------------------------

The stream follows AXI4-Stream. Once ``m_axis_tvalid`` is high, it stays high
and ``m_axis_tdata``, ``m_axis_tkeep`` and ``m_axis_tlast`` stay unchanged
until the beat is accepted. This holds through a reset of the sample domain
alone (section 5.2), and only a core domain reset ends a beat that was not
accepted.

The receive schedule never waits for ``m_axis_tready``. When a receive symbol
reaches the last FFT pass while the DFT load memory or the LLR path is still
held by an earlier symbol, the new symbol is dropped whole and RX_DROPS counts
it. A symbol on ``m_axis`` is therefore complete with its ``m_axis_tlast`` or
absent, and symbols leave in the order that they were received. The pilot
symbol is never dropped at the last FFT pass, because it uses neither the DFT
nor the LLR path. A pilot whose first sample finds no free FFT memory is
lost and counted in RX_DROPS, and then every data symbol of its slot is
dropped whole and counted too, so that no data symbol is equalized with
another slot's estimate. This happens only when the gap is below the minimum
or after a reset, when earlier symbols still hold all three FFT memories. At
64-QAM and M = 480 a symbol's 338 beats take 338 of the 1,562.5 core cycles
of a symbol period (1,736.1 at 1.25 GHz), and a master that accepts fewer
beats than that over a sustained run loses symbols.

The transmit slot after a receive slot does not wait for ``m_axis`` either.
From ``G x 1,562.5 - M/2 - 1,440 - D`` core cycles after the end of the
receive slot at 1.125 GHz, and ``G x 1,736 - M/2 - 1,440 - D`` at 1.25 GHz
(the gap term rounded down, as in *Julier-BB baseband specification*,
section 3.1), every receive symbol of that slot that has not started its
IDFT is dropped whole and counted in RX_DROPS, and the transmit pilot is
built while the demapper finishes its symbol. M is the transmit slot's, and
D is the receive drain time of the receive slot's M and modulation, the
cycles of an IDFT and its unload at full rate (150 to 1,435; the table is
in *Julier-BB baseband specification*, section 5.2):

======= ============== ==============
M       QPSK, 16-QAM   64-QAM
======= ============== ==============
32      150            158
96      284            307
160     512            549
480     1,328          1,435
======= ============== ==============

With ``m_axis_tready`` held high no receive symbol delays the transmit
pilot, for every supported M and modulation and every gap at or above the
minimum (*Julier-BB baseband specification*, section 5.3). The pilot is late
when a stall holds the demapper's release of the last receive symbol past
1,373 core cycles before the gap ends at 1.125 GHz (``G x 1,562.5``
rounded down after the receive slot end) or 1,376 at 1.25 GHz
(``G x 1,736``); the clock crossing moves this edge by up to 3 cycles. At
64-QAM, where each stalled cycle in the unload delays the release by one, a
symbol that started its IDFT k cycles before the deadline absorbs a stall
of ``M/2 + 67 + k`` cycles at 1.125 GHz and ``M/2 + 64 + k`` at 1.25 GHz.
A longer stall makes the transmit slot begin with zero samples counted in
FIFO_ERRORS[31:16] (section 4.2).

4. Converter interface
======================

4.1 Slot timeline
-----------------

Transmit and receive alternate in a frame of four parts: a receive slot of R
symbols, a gap of G symbols, a transmit slot of T symbols and a second gap of
G symbols. R, T and G are fields of SLOT. The first symbol of each slot is the
pilot. The timeline counts ``smp_clk`` cycles, 1,024 a symbol, and is defined
at the ports. When the receive slot's first sample is on ``cnv_rx_data`` at
rising edge ``t0``, the transmit slot's first sample is on ``cnv_tx_data`` at
edge ``t0 + 1024 (R + G)``, and the next receive slot starts at edge
``t0 + 1024 (R + T + 2G)``. A converter loopback with a delay of exactly
``1024 (T + G)`` cycles therefore places each transmit slot on the next
receive slot with a timing error of 0.

A slot count of 0 leaves that slot out, and its gap still runs, and a gap of
0 leaves both gaps out, so the frame is 1,024 (R + T + 2G) cycles for every
R, T and G that are not all 0. With all three 0, each part lasts four
``smp_clk`` cycles. The gap must
cover the time in which the engines drain from one direction and fill for the
other. The minimum gaps of each grade follow.

======= ==================== ====================
M       minimum gap G,       minimum gap G,
        1.125 GHz            1.25 GHz
======= ==================== ====================
32      2 symbols            2 symbols
96      3 symbols            2 symbols
160     3 symbols            3 symbols
480     3 symbols            3 symbols
======= ==================== ====================

These figures follow from the transform schedule at 64-QAM, as derived in
*Julier-BB baseband specification*, section 5.3. A shorter gap is neither
refused nor lengthened. The transmit slot then starts on time, and every
cycle in which the transmit FIFO is empty sends a zero sample and adds one to
FIFO_ERRORS[31:16] (section 4.2).

4.2 Samples
-----------

During a transmit slot ``cnv_tx_valid`` and ``cnv_tx_en`` are high in every
``smp_clk`` cycle, from the slot's first sample to its last. Outside a
transmit slot both are low and ``cnv_tx_data`` is zero. The transmit FIFO
never runs empty inside a slot in normal operation, and a cycle in which it
does sends a zero sample and adds one to FIFO_ERRORS[31:16].

Each transmit symbol occupies 1,024 cycles of the slot, and its first sample
(the FIFO word with the start flag) is sent only in the first of them. A
flagged word that reaches the head of the FIFO in any other cycle waits there
until the next symbol's first cycle. A word without the flag is sent only
after its own symbol started on time, and is otherwise read and discarded, so
that the leftover of a late symbol is dropped at the next symbol boundary.
Every slot cycle that sends no FIFO word, for any of these reasons, sends a
zero sample and adds one to FIFO_ERRORS[31:16]. The slot is never lengthened.
From the end of a transmit slot to the start of the next receive gap, every
word left in the transmit FIFO is read and discarded without a count, so that
no stale sample opens the next transmit slot. A reset that holds the FIFOs in
a transmit slot (section 5.1) silences the rest of that slot without a count.

During a receive slot one sample is taken in every ``smp_clk`` cycle. A cycle
with ``cnv_rx_valid`` low gives a zero sample in its place, so that the
timeline is kept. Samples outside a receive slot are not taken, except by the
correlator in the gap before the slot, which needs the previous symbol's tail,
and where the window offset (section 4.3) moves the pilot up to 64 samples
before the slot's first cycle or the last symbol past its last cycle. A
sample that finds the receive FIFO full is lost and adds one to
FIFO_ERRORS[15:0], except while the FIFO is held in reset. A receive slot
that opens while the last symbol of the previous one is still being taken is
not taken. That needs T = 0 and G = 0, or windows that moved later by most of
a symbol within the slot.

4.3 Symbol timing
-----------------

The correlator matches ``CORR_TAPS`` samples (32, a design parameter between
32 and 96) against the sign pattern in CORR_PATTERN0-5. The window ends with
the last sample of a symbol's 32-sample head, so at 32 taps it covers the head
alone, and at 64 taps the tail of one symbol and the head of the next. Tap 0
is the oldest sample and tap ``CORR_TAPS - 1`` the newest. Each tap has 2
bits, bit 0 for the sign of I and bit 1 for the sign of Q, where 1 means
negative. A search window of plus or minus W samples (SEARCH) around each
nominal symbol boundary is searched for the highest magnitude above
CORR_THRESHOLD. At the end of the window the timing error is the offset of
that peak from the nominal boundary. The new FFT window offset is ready within
16 ``smp_clk`` cycles of the window's last sample, and TIMING records the
error. A window with no peak above the threshold leaves the offset
unchanged.

The pilot has no unique words, so it cannot be timed, and its channel
estimate holds only for the window in which it was taken. Each new offset
takes effect from the first head sample of the next symbol in the same slot,
and the receiver turns each data symbol by the phase ramp between its window
and the pilot's, so that the pilot's estimate still applies. That ramp
follows from the symbol's window move since the pilot, saturated to the range
-64 to +63 samples. The offset is kept from one receive slot to the next:
the pilot's window keeps the offset from the timeline that the previous
slot's last symbol had, saturated to the same range, and a slot without a
peak leaves it unchanged. A sample domain reset clears the offset, and so
does a change of M: a receive slot that opens with another M than the
previous receive slot had starts from offset 0. Once the block has stopped
(STATUS[0] = 0), a write of M reaches the sample domain at once (under a
hold, at its commit; section 6.4), so M changed while stopped clears the
offset at the next start. M
written back to the previous slot's value before the next receive slot keeps
the offset. The unique word is one to five samples long below M = 480, and its
peak is too broad there to time a symbol, so CORR_THRESHOLD is meant to stay
at 0x00FF_FFFF at those sizes.

5. Resets
=========

5.1 Reset rules
---------------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. A reset of one domain alone clears both sides
of each asynchronous FIFO that it touches, and each FIFO side leaves reset only
when both domains have left it. The configuration crossings are
request-and-acknowledge pairs with four phases, so a transfer that a reset
cuts is either finished after the reset or abandoned as a whole.

Logic that keeps running never reads another domain's reset directly. Each
domain sees another domain's reset through a reset synchronizer of its own
clock, which holds a pulse of any length, followed by a two-flop
synchronizer, so that every flop that reads it sees the assertion at the same
rising edge. A side of an asynchronous FIFO sees both domains' resets in the
same way, its own included. Edges below are rising edges of the reading
domain's clock, counted from the first one after the reset pin changes as
edge 1. A view changes at the edge given, and a flop that reads it acts at
the next edge.

=================================== ======================= =====================
view                                assertion seen at       release seen at
=================================== ======================= =====================
peer reset of a four-phase pair     edge 2 or 3             edge 4 or 5
each side of an asynchronous FIFO   edge 2 or 3             edge 4 or 5
own domain's reset                  at once (asynchronous)  edge 2 or 3
=================================== ======================= =====================

A FIFO side's pointer moves under a reset at the earliest at the third rising
edge of its own clock after the assertion, and the other side synchronizes
it through three stages. So the other side's reset view falls no later than
the edge at which the first pointer bit that the reset moved reaches its
compare, whatever the two clock periods are; in the worst case both change
at the same edge, and the view gates the read and the freeing of places in
that same cycle. A side therefore never reads a word or frees a place
because a pointer jumped back to zero.

The payload of the pending set, of the status snapshots and of the clears
that travel with a snapshot request is held in registers that no reset
changes. It is loaded at a take or a launch and held until the next, so a
reset of either domain while the other takes it never changes the data that
is being taken. A payload is read only after a take, so its value before the
first take is never used. The configuration forwarded to the sample domain
is the core copy itself, which a core reset returns to its reset values: a
core reset that falls while the sample domain takes it can leave the sample
copy with a mix of old and reset values. The sample domain's view of the
core reset stops the slot timeline at edge 3 or 4 and holds it stopped, and
the reload after the release forwards every field again before the timeline
can restart; while stopped, no symbol is tagged, so neither the correlator
nor the window control acts on the mixed copy. A register read returns the ring domain's copy of a status
value, which has its reset value until the first snapshot after a ring reset
has crossed.

No port accepts a transfer while the logic behind it is in reset. Each port
below goes low at the latest at the edge given after a reset pin falls, stays
low through the reset, and comes back no earlier than the edge given after
the later of the releases that hold it (edges of the port's own clock,
counted as above):

======================== ========= ============== ============== =====================
port                     clock     own reset      other reset    back, after release
======================== ========= ============== ============== =====================
``s_axis_tready``        core_clk  core_rst_n:    smp_rst_n:     edge 5 or 6 (when the
                                   edge 2         edge 4         buffer has room); after
                                                                 a core reset, once the
                                                                 reload has landed
``m_axis_tvalid``        core_clk  core_rst_n:    (section 5.2)  with the next symbol
                                   edge 2
``cnv_tx_valid``,        smp_clk   smp_rst_n:     core_rst_n:    not before edge 5,
``cnv_tx_en``                      edge 2         edge 4         in a transmit slot
received samples taken   smp_clk   smp_rst_n:     core_rst_n:    not before edge 5
                                   edge 2         edge 4
``ring_out_valid``       ring_clk  ring_rst_n:    none           with the next response
                                   edge 2
======================== ========= ============== ============== =====================

- ``s_axis_tready`` stays low after a core reset until the configuration
  reload has reached the core copy (a few ``ring_clk`` cycles after the
  release, while CFG_COMMIT[1] reads 1), so that no payload symbol is framed
  with the reset values of M and the modulation. A ring reset that cancels
  the reload opens the port with the core copy as it is.
- ``s_axis_tready`` is low while either FIFO's core side is in reset, so a
  beat offered in the cycles before the view of ``smp_rst_n`` has fallen is
  still accepted and goes into the payload buffer, which a sample domain
  reset keeps (section 5.2).
- ``m_axis_tvalid`` for ``smp_rst_n`` alone: see section 5.2.
- ``ring_in_valid`` is ignored while ``ring_rst_n`` is low. After the release
  the ring node starts framing at the first valid word that follows a cycle
  with ``ring_in_valid`` low, so a frame whose first word arrives before the
  node has left reset is dropped whole and gets no response.

5.2 A reset of one domain alone
-------------------------------

The outcome of each reset asserted alone follows.

============== ============================================================
reset          outcome
============== ============================================================
core_rst_n     Every core register returns to its reset value, the payload
               buffer is emptied, and RX_DROPS, TX_UNDERRUNS, FRAME_ERRORS,
               UW_RESIDUAL and FFT_CYCLES read 0 once the next status
               snapshot has crossed. A beat on ``m_axis`` that was not
               accepted is withdrawn, and a symbol cut short ends without
               ``m_axis_tlast``, so the receiver discards it. Both FIFOs are
               cleared and the slot sequence stops. The sample domain keeps
               its counters and counts no FIFO error for the reset. A
               receive slot in progress ends at once in the sample domain,
               and none of its symbols reaches the core. After the
               release the core asks the register file for a full reload of
               the configuration, and, with CTRL.enable set, the sequence
               restarts with a receive slot, whose symbols are all its own.
smp_rst_n      Every sample domain register returns to its reset value, so
               FIFO_ERRORS, TIMING and WINDOW_CYCLES count again from 0,
               and the first snapshot that crosses after the release holds
               only what was counted after the release. TIMING and
               WINDOW_CYCLES read 0 in it, because it is taken within a few
               ``ring_clk`` cycles of the release, and the first search
               window of the restarted sequence ends more than a symbol
               after it. FIFO_ERRORS reads 0 in it unless a FIFO error has
               already happened since the release. With R = 0 and G = 0
               such errors are certain. The restarted sequence then opens
               its transmit slot about ten ``smp_clk`` cycles after it
               starts, long before the first transmit symbol can reach the
               transmit FIFO, and every cycle of that slot without a FIFO
               word sends a zero sample and adds one to FIFO_ERRORS[31:16]
               (section 4.2). The timing offset is cleared. Both FIFOs are
               cleared and the slot sequence stops. The beat on ``m_axis``
               that is pending in the core domain is held until it is
               accepted, and the symbol already in the DFT and LLR path
               finishes with ``m_axis_tlast``. The cut receive slot's
               symbols that the FFT engine holds and that have not been
               answered at pass five (full, in their passes, or still being
               collected) are dropped whole and counted in RX_DROPS, and
               none of them is taken into the next slot, whose pilot and
               data are its own. While the FFT engine still holds the cut
               slot's symbols, the next slot's pilot can find no free FFT
               memory. It is then lost, and the data symbols of that slot
               are dropped whole and counted in RX_DROPS with it. Only new
               symbols are blocked
               until the FIFOs are released. Transmit symbols not yet sent
               are discarded with the payload that they took, wherever
               they are in the core, and none of their samples reaches
               the transmit FIFO after the release. The payload still
               buffered stays. After the release the sample
               domain reloads its configuration from the core, and the
               sequence restarts with a receive slot.
ring_rst_n     The ring node and every register return to their reset
               values, and a frame in progress is lost. The core and sample
               domains keep running with their configuration, because a copy
               of the pending set carries only the registers written since
               the previous copy (section 6.4). A transfer that the reset
               cuts is abandoned, and the running configuration stays as it
               was. Reads then show the reset values, not the running
               configuration, until the registers are written again. A
               register written after the reset reaches the core and sample
               domains at the next copy, and the others keep their running
               values.
============== ============================================================

The unique-word memory keeps its contents through every reset. A UW_DATA
write that has not reached the memory when a core or ring reset is asserted
is lost as a whole, so the unique words written just before such a reset are
written again after it.

5.3 Minimum reset lengths
-------------------------

Every reset synchronizer is cleared asynchronously, so a reset is held in
full by each domain's synchronizer however short it is. Another domain sees
it through a two-flop synchronizer after that (section 5.1), at edge 2 or 3
of its clock. The minimum length makes every domain that the reset clears,
or that keeps a view of it, see the assertion before the release: three
cycles of the slowest clock that reads the reset, with one cycle of margin.
The FIFO sides and the four-phase pairs then release at edge 4 or 5 after
the release (section 5.1), and a core or sample domain reset is followed by
the configuration reload.

============= ========================================== ============= ========================
reset         domains cleared or keeping a view          slowest clock minimum
============= ========================================== ============= ========================
core_rst_n    core, both FIFO sides, views in smp, ring  ring_clk      4 ring_clk cycles (40 ns)
smp_rst_n     smp, both FIFO sides, views in core, ring  ring_clk      4 ring_clk cycles (40 ns)
ring_rst_n    ring, UW FIFO, views in core, smp          ring_clk      4 ring_clk cycles (40 ns)
all three     every domain                               ring_clk      4 ring_clk cycles (40 ns)
============= ========================================== ============= ========================

Every clock must run from the assertion until the fifth rising edge of that
clock after the last release.

6. Register ring
================

6.1 Frames
----------

A frame is three 16-bit words, each taken on a rising edge of ``ring_clk``
with ``ring_in_valid`` high. The words of a frame may come on consecutive
cycles or with gaps between them. The words follow.

====== ==================================================
word   content
====== ==================================================
W0     cmd in [15:14], hop in [13:8], address in [7:0]
W1     data[31:16]
W2     data[15:0]
====== ==================================================

The commands follow.

====== ============ ==========================================================
cmd    name         action at the node
====== ============ ==========================================================
01     write        with hop 0, executed; otherwise forwarded with hop - 1
10     read         with hop 0, executed; otherwise forwarded with hop - 1
11     response     forwarded unchanged
00     reserved     forwarded unchanged
====== ============ ==========================================================

An executed frame is replaced by a response frame with cmd 11, hop 0, the same
address and the register's value after the access. The data words of a read
are ignored. A response to a refused write carries the old value. Each
forwarded word leaves the node a fixed number of ``ring_clk`` cycles after it
arrives, so a forwarded frame keeps the spacing of its words. A response
leaves on three consecutive cycles that end where the request's last word
would have left. Frames therefore leave in arrival order, and a master can
rely on the order alone. Frames may follow each other with no idle cycle.

6.2 Register map
----------------

The registers are 32 bits wide. The access kinds are read-write pending (RW
P), read-write immediate (RW I), write-only immediate (WO I), read-only (RO)
and read-only with a write that clears (RO C). The map follows.

======= ================ ======= ============= ===============================================
addr    name             access  reset value   fields
======= ================ ======= ============= ===============================================
0x00    ID               RO      0x4A42_0001   chip identifier
0x01    CTRL             RW P    0x0000_0000   [0] enable
0x02    SYMBOL           RW P    0x0000_01E0   [9:0] M, [13:12] modulation, [17:16] user, [29:20] k0
0x03    SIGMA2           RW P    0x0000_0000   [23:0] noise variance of the MMSE weight
0x04    CORR_PATTERN0    RW P    0x0000_0000   taps 0 to 15, tap t in [2t+1:2t]
0x05    CORR_PATTERN1    RW P    0x0000_0000   taps 16 to 31
0x06    CORR_PATTERN2    RW P    0x0000_0000   taps 32 to 47
0x07    CORR_PATTERN3    RW P    0x0000_0000   taps 48 to 63
0x08    CORR_PATTERN4    RW P    0x0000_0000   taps 64 to 79
0x09    CORR_PATTERN5    RW P    0x0000_0000   taps 80 to 95
0x0A    CORR_THRESHOLD   RW P    0x00FF_FFFF   [23:0] peak magnitude threshold
0x0B    SEARCH           RW P    0x0000_0008   [4:0] half-width W, 1 to 16
0x0C    SLOT             RW P    0x0004_0404   [7:0] R, [15:8] T, [19:16] G
0x0D    UW_ADDR          RW I    0x0000_0000   [7:0] unique-word address
0x0E    UW_DATA          WO I    --            unique-word sample, reads 0
0x0F    CFG_COMMIT       RW I    0x0000_0000   [0] hold, [1] commit on write, copy waiting on read
0x10    STATUS           RO      0x0000_0000   [0] running, [1] transmit slot, [2] timing locked, [3] refused
0x11    RX_DROPS         RO C    0x0000_0000   dropped receive symbols
0x12    TX_UNDERRUNS     RO C    0x0000_0000   zero symbols sent
0x13    FIFO_ERRORS      RO C    0x0000_0000   [15:0] receive overflows, [31:16] transmit underruns
0x14    FRAME_ERRORS     RO C    0x0000_0000   discarded payload symbols
0x15    TIMING           RO      0x0000_0000   [10:0] last timing error, [31:16] peaks found
0x16    UW_RESIDUAL      RO      0x0000_0000   last symbol's head and tail residual energy
0x17    FFT_CYCLES       RO      0x0000_0000   worst FFT cycles since the last read
0x18    WINDOW_CYCLES    RO      0x0000_0000   worst window update cycles since the last read
======= ================ ======= ============= ===============================================

Unused bits read 0 and are ignored on a write, and so do the pattern bits of
taps at ``CORR_TAPS`` and above (CORR_PATTERN2 to CORR_PATTERN5 at 32
taps). An address outside the map reads 0, and a write to it is ignored and
answered with 0.

The modulation codes are 0 for QPSK, 1 for 16-QAM and 2 for 64-QAM. M must be
32, 96, 160 or 480, and k0 places DFT output m on FFT bin ``(k0 + m) mod
1024``. The user selects one of four pairs of unique words. Unique word
samples are addressed as ``{user[1:0], tail, index[4:0]}``, with tail 0 for
the head and 1 for the tail, and index 0 to ``M/32 - 1``. UW_ADDR increments by
one, modulo 256, after each UW_DATA write.

STATUS[2] is 1 when the last search window found a peak above
CORR_THRESHOLD. TIMING[10:0] holds the error of the last search window, 0 for
a window without a peak. The error is signed, in samples, positive when the
peak comes late. TIMING[31:16] counts peaks and stops at 0xFFFF.
TX_UNDERRUNS counts each zero symbol when it is handed to the IFFT, and
nothing else. A transmit symbol that is not prepared by the end of its slot,
or a prepared one that a reset or the slot's end discards, sends no samples
of its own and is not counted there, and the cycles in which the converter
finds the transmit FIFO empty count in FIFO_ERRORS[31:16]. FFT_CYCLES
counts ``core_clk`` cycles from the start of pass one to the last word of pass
five, for every FFT and IFFT. WINDOW_CYCLES counts ``smp_clk`` cycles from the
last sample of a search window to the new FFT window offset. Both are cleared
in their own domain by a read, and read 0 when no symbol has ended since the
last read.

6.3 Refused writes
------------------

A write of SYMBOL with M outside {32, 96, 160, 480}, a modulation of 3 or a k0
that is not a multiple of 4 is refused whole. A write of SEARCH with W outside
1 to 16 is refused likewise. A refused write changes no field, its response
carries the old value and STATUS[3] is set. A UW_DATA write that finds the
unique-word FIFO unable to take it is refused too: it is lost, UW_ADDR does
not advance, and STATUS[3] is set. This happens while that FIFO's ring side
is held in reset, from edge 2 or 3 after ``core_rst_n`` falls until edge 4
or 5 after its release (section 5.1), so a UW_DATA write during a core reset
sets STATUS[3]. STATUS[3] stays set until any write to STATUS, which changes
nothing else, or a ring reset.

6.4 Pending and immediate registers
-----------------------------------

Writes to pending registers go into the pending set in the ring domain, and
reads of them return the pending value. At the end of each slot, every
register written since the last copy is copied to the core and sample domain
copies, all of them together, and the next slot runs entirely with them. A
register that has not been written keeps its value in those copies. After a
core reset the reload copies every register. The symbols of the slot that has
just ended finish with the configuration that they started with. After a
receive slot that holds until its last symbol has left the demapper, while the
payload buffer takes a change of M or modulation at the copy itself (section
2.2). While CTRL.enable is 0 in the core copy, the pending set is copied at
once after each write (after each commit while held), and a copy that waits
when the copy of CTRL.enable = 0 lands is made once the block has stopped. A
copy happens only when the pending set has been written since the last one.

A set of writes that must reach a slot together, such as a new sign
pattern in CORR_PATTERN0 and CORR_PATTERN1 with its CORR_THRESHOLD, is written
under a hold. Every write of CFG_COMMIT sets or clears the hold with bit 0,
and bit 1 acts only when bit 0 is written 1:

1. write CFG_COMMIT = 0x1 (hold). From then on a copy takes only committed
   sets. Writes that wait when the hold is set, and every pending write
   after it, wait for the next commit. A copy that earlier writes had
   already asked for still happens, at the slot end or at once, and carries
   no register;
2. write the registers of the set;
3. write CFG_COMMIT = 0x3 (commit, hold kept). The registers written since
   the previous commit (or since the hold, with those that waited when it
   was set) are marked, and the committed set takes the value of every
   pending register as it is at this write. The next copy takes the marked
   registers whole from the committed set, at the next slot end, or at once
   while CTRL.enable is 0 in the core copy. While the hold stays set, writes
   after the commit do not reach that copy and wait for the next commit, so
   the next set can be written at once;
4. to end the hold, write CFG_COMMIT = 0x0 (0x2 does the same). Every write
   that still waits, committed or not, then goes with the next copy, as
   without the hold; while CTRL.enable is 0 in the core copy that copy is
   made at once.

Two commits before one copy reach that copy together, and for a register
written before both, the later value. The committed set holds every pending
register as of the last copy made without the hold, or the last commit. A
core reset while held therefore reloads every register from the committed
set, leaves uncommitted writes waiting, and a commit during the core reset or
its reload reaches the core with the reload or with the copy after it. A ring
reset clears the hold, the committed set and every waiting write, so a
committed set that has not been copied is lost, like any pending write. A
refused SYMBOL or SEARCH write is not a write of the set: it changes nothing,
asks for no copy, sets STATUS[3] at once and its response carries the
pending value, held or not.

CFG_COMMIT[1] reads 1 while a copy has been asked for and the core domain
has not yet taken it: after a pending write without the hold, a commit, the
end of a hold with writes waiting, or a core reset (so it reads 1 after the
release of all resets until the reload has been taken). The response to a
commit shows it set. The sample domain gets the set from the core domain
with the forwarding that follows the copy.

When CTRL.enable becomes 1, the sequence starts with a receive slot at the
next symbol boundary of the timeline. When it becomes 0 at the end of a slot,
no new slot starts, the symbols in flight finish, and STATUS[0] falls when
the engines are idle. A 0 copied at the end of a receive slot stops the
sequence at the end of the gap that follows, so no transmit slot runs and no
payload is taken for one. With G = 0 the copy reaches the sample domain only
after the next slot has opened, and that slot runs. A transmit slot then
sends zero samples, counted in FIFO_ERRORS[31:16], and takes no payload. A
receive slot's symbols leave on ``m_axis`` or are dropped and counted.

UW_ADDR and UW_DATA act at once. A UW_DATA write reaches the unique-word memory
within 16 ``ring_clk`` cycles of its response, in the order written. The
memory's reads by the mapper and the demapper take precedence, and a write
waits for them without being lost.

6.5 Status values
-----------------

STATUS, the counters, TIMING, UW_RESIDUAL, FFT_CYCLES and WINDOW_CYCLES are
snapshots taken in their source domain and crossed to the ring domain. A
snapshot is at most 32 ``ring_clk`` cycles (320 ns) old when a response that
carries it leaves the node. A clearing write or read is carried to the source
domain, and a count that ends between the snapshot and the clear is counted
in neither read. After the response to a clearing write, no read returns a
count from before the clear. A clear made while the source domain is held
in reset waits in the ring domain and goes with the first snapshot request
after the release, so that snapshot reads 0 for the cleared counter and
later snapshots count from it.

7. Requests that meet
=====================

The outcome of each case in which two requests meet on one address or
resource follows, or the statement that their order is free.

========================================== ============================================================
case                                       outcome
========================================== ============================================================
two ring frames to one register            executed in arrival order, each response shows the value
                                           after its own access
two pending writes in one slot             both reach the next slot together, unless the copy at the
                                           end of the slot falls between them; written under a hold
                                           and committed together, they always reach one slot
                                           together (section 6.4)
slot end between writes of a held set      the copy takes the committed set, if one waits, whole, and
                                           the writes wait for their commit; with no committed set
                                           waiting no register is copied
pending write after a commit, before the   not in that copy while the hold stays set: it waits for the
copy                                       next commit
commit or hold write against a slot end    the order is free: the committed set goes whole at that
                                           slot end or at the next one
commit against a copy in flight            the copy in flight takes the previous committed set, and
                                           the new commit waits for the next copy
commit against a core reset or its reload  reaches the core with the reload or with the copy after it
ring reset while a committed set waits     the set is lost with every waiting write (section 5.2)
configuration write in mid-slot            takes effect for the next slot, and the running slot keeps
                                           its configuration
refused SYMBOL or SEARCH write             no field changes, the response carries the old value,
                                           STATUS[3] is set
UW_DATA write while that user is active    written at once and used from the next symbol that the
                                           mapper builds or the demapper handles, so up to two symbols
                                           can mix old and new words (write an inactive user, then
                                           switch with SYMBOL)
UW_DATA write against a unique-word read   the read goes first and the write waits
counter clear against a count              a count in the same source cycle as the clear, or later, is
                                           kept
FFT_CYCLES read against a new worst count  the order is free within the snapshot age, and a count that
                                           falls between snapshot and clear is never read
``m_axis_tready`` low against the schedule the schedule goes on, and a symbol that cannot enter the LLR
                                           path is dropped whole and counted
no payload at a transmit symbol start      a zero symbol is sent and TX_UNDERRUNS counts it
payload beat against a change of M         the buffer is emptied at the change, and a later beat is
                                           framed in the new format
ring frame in or just after a ring reset   dropped whole, with no response
``s_axis`` beat in or just after a reset   not accepted, because ``s_axis_tready`` is low
reset of one domain during a crossing      the four-phase pair finishes the transfer after the release
                                           or abandons it whole (section 5.2)
========================================== ============================================================
