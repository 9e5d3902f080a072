.. ============================================================================
.. design_review.rst  Julier-BB design review findings and their tests
.. ============================================================================

=================================
Julier-BB design review
=================================

Before design work, the plan was worked through case by case against the
requirements, with its budgets recomputed: area and pins against the
floorplan, timing across boundaries and corners, the clock and power plans,
and the design's own hazards. Each finding below is a case that fails under
the plan as first written. Rows R1 to R12 come from that work, rows C1 to
C4 were found later by reading the specification against the requirements,
and rows C5 to C7 by the bit-accurate model and the top-level testbench on the
integrated design.
The table gives the failing case, its severity, the fix now in the
specification or the reason for none, and the test or run that covers it.
Bench runs are named as the top-level testbench names them, and an entry
marked planned names a test or run that does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - At M = 480 five DFT passes take about 1,350 cycles and hold both DFT
       SRAMs, so neither the transmit load nor the receive unload can
       overlap. A symbol needs about 1,630 cycles against 1,562.5, and the
       FIFOs fail within a few symbols.
     - serious
     - Four passes at M = 480, one of them radix 6, in 1,060 cycles. The
       load or unload fits in the remaining 502.5.
     - workload
   * - R2
     - With a 32-sample head and tail in the DFT input, M from 12 to 60
       leaves no data, and at M = 480 the head spreads over 68 converter
       samples instead of 32.
     - serious
     - Head and tail take M/32 DFT inputs each, so M is 32, 96, 160 or 480.
       Other values are refused.
     - modes, registers
   * - R3
     - Six SRAM columns (91.96 um) and four 20 um channels need 171.96 um
       west of the notch, against 169.3 um at the 54% outline.
     - moderate
     - The unique-word SRAM moves to the south edge. Five columns and three
       channels take 143.6 um, and the floorplan script checks the fit.
     - planned: floorplan check in CI
   * - R4
     - The clock controller (about 90 ps), an ICG level and a 247 um route
       from a west clock port to the farthest SRAM give 394 to 444 ps of
       insertion delay, over the 350 ps limit.
     - serious
     - Clock ports near the middle of each domain, SLVT clock buffers, a
       trunk on M7, SRAM clock pins at the south end, ICGs at the leaves,
       and the functional clock through one mux only.
     - planned: trial clock tree run
   * - R5
     - A reset of one FIFO side alone moves several Gray bits at once, so
       the other side sees 4 or 15 entries and reads stale samples and
       flags. A ring reset alone leaves the shadows with defaults or stale
       values.
     - serious
     - Either reset clears both FIFO sides, which leave reset only when both
       are released. Configuration crosses by four-phase request and
       acknowledge, and a core or smp reset asks for a full reload.
     - reset_core, reset_smp, reset_ring, reset_all
   * - R6
     - A change of M written at cycle 700 of a symbol corrupts up to three
       symbols, and the core and smp copies change at different times.
     - serious
     - Ring writes go to a pending set, which is copied to both shadows only
       at the end of a slot.
     - midslot
   * - R7
     - The zero-forcing weight is 0/0 at H = 0, and a deep fade multiplies
       the noise by up to 1,000 before the IDFT spreads it over every output.
     - serious
     - MMSE weight with sigma2 from SIGMA2. The weight is 0 at a zero
       denominator and saturates at 8.
     - fade, and the model's self-test with a zero and a deep fade
   * - R8
     - With ``m_axis_tready`` low for 400 cycles the IDFT result is never
       released, the FFT memories stop rotating and the receive FIFO
       overflows. When ``s_axis`` starves, the DAC output is undefined.
     - serious
     - Whole receive symbols are dropped and counted, and ``m_axis_tlast``
       ends each symbol. A transmit symbol starts only with its payload
       buffered, and otherwise a counted zero symbol is sent.
     - backpressure, starve
   * - R9
     - An ICG whose enable or SE is held at 1 by case analysis passes no
       clock edge in OpenSTA. With ``scan_en`` at 1 the shift paths get no
       hold repair, and with the controller's gate held open in func no
       register is clocked.
     - moderate
     - The functional clock bypasses the pulse gate, and the flow's
       constraints leave ``test_mode`` and ``scan_en`` free. Case analysis
       stays in the sign-off constraints.
     - planned: CI flow to global placement with no unconstrained endpoint,
       planned: sign-off timing in shift mode at FF
   * - R10
     - The turnaround from a receive to a transmit slot is undefined, because
       the last receive symbol still holds the engines for almost two
       symbols after its last sample.
     - moderate
     - The minimum gap for each M is derived from the schedule, 2 symbols at
       M = 32 and 3 otherwise. A shorter gap starts the transmit slot with
       counted zero samples.
     - planned: turnaround run at the minimum gap of each M
   * - R11
     - With one feed point a bump on a 40 um pitch, a sheet estimate gives
       2.6 to 4.1% static drop near the SRAM row, depending on the block's
       offset on the bump grid.
     - moderate
     - A bump row over the SRAM row, and each bump feeds the M9 straps under
       its 16 um pad at several points.
     - planned: sign-off ir check with the feed points as sources
   * - R12
     - The correlator range (32 to 96 taps at 100 to 135 cells a tap) moves
       the total by only 6 to 9%, while hold buffers on the 752 SRAM input
       pins may add 3,800 cells.
     - minor
     - None. The first synthesis set the taps to 32, the value nearest
       50,000 cells, and the planned size was corrected to about 107,000
       cells rather than padded or cut.
     - first synthesis record in runs/ (run 001)
   * - C1
     - The 64-tap peak appears only at head sample 31. After the search
       window and up to 16 update cycles, the head has already passed into
       the receive FIFO, so the correction cannot land on it.
     - serious
     - A 79-sample delay line (31 + 2 x 16 + 16) before the receive FIFO,
       with the start flag attached at its output.
     - sample-domain unit test (flag on the corrected first head sample,
       update delayed to 16 cycles), workload, midslot
   * - C2
     - When the window moves earlier, the next symbol starts before the open
       symbol holds 1,024 samples, and the samples that both share are lost
       to one of them.
     - serious
     - The shared samples are written to both FFT memories until the old
       symbol holds 1,024. The next memory is free, because the previous FFT
       has ended within 1,400 cycles.
     - FFT unit test (early start flags), sample-domain unit test (window
       moving earlier)
   * - C3
     - A drop check at FFT start drops every second symbol, because FFT n + 1
       starts at 1,562.5 cycles while the IDFT of n holds both DFT SRAMs until
       2,420 (2,480 at the budgets). A check that ignores the running DFT has
       no drop point on a long stall.
     - serious
     - The decision is made just before pass five. Without a free DFT load
       memory, pass five's output is discarded, the symbol counted and the
       FFT memories released on time.
     - workload (no drops with ``m_axis_tready`` high), backpressure
   * - C4
     - A sample-domain reset alone clears both FIFOs and would withdraw
       ``m_axis_tvalid`` before its beat is accepted, which AXI4-Stream
       forbids.
     - moderate
     - On a sample reset alone the pending beat is held until accepted, and
       the symbol already in the DFT and LLR path finishes with
       ``m_axis_tlast``. Only new symbols are blocked until the FIFOs are
       released.
     - reset_smp with ``m_axis_tready`` low
   * - C5
     - A window correction inside a slot moves the data symbols' FFT window
       but not the pilot's, so the channel estimate lacks the phase ramp of
       the move. At M = 480 the model gave 574 to 1,408 wrong LLR signs of
       2,700 for delays of 1 to 8 samples.
     - serious
     - The window offset relative to the slot's pilot travels with each
       symbol-start flag, and the equalizer multiplies bin b by
       exp(-2 pi i b d / 1024).
     - equalizer unit test (d from -64 to 63), model self-test with delays
       1, 4 and 8, delay
   * - C6
     - An ``m_axis`` stall that holds the demapper into the gap before a
       transmit slot delays the transmit pilot, and the whole transmit slot
       goes out one symbol late as zeros.
     - moderate
     - A deadline in the gap drops the receive symbols that have not started
       their IDFT, and the pilot is loaded while the demapper finishes.
     - backpressure, slot unit test (stall across the gap)
   * - C7
     - The pending set is copied at the end of a receive slot, while its last
       symbols are still in the engines, so a write in mid-slot reached the
       old slot's last IDFT and demapping.
     - moderate
     - The engines work from a copy that is held until the receive slot has
       drained.
     - midslot, slot unit test (configuration held over the drain)
