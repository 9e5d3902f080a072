.. ============================================================================
.. 001-first-synthesis.rst  Cell count by unit and the correlator length
.. ============================================================================

Run 001: first synthesis and the correlator length
==================================================

The whole block was synthesized at the slow corner with registers kept
(the flow's register policy), hierarchy kept at the units and low effort,
so that cells could be counted by unit. The correlator length is the
block's sizing parameter, accepted between 32 and 96 taps, and is set to the
value that brings the block nearest the planned 50,000 cells.

The first count, at the planned 64 taps and before the equalizer's phase
ramp was added, gave 99,309 cells including the eight SRAMs. The count was
repeated on the current RTL at 64 and at 32 taps, with the same settings.

.. list-table:: Cells by unit (SRAMs count one cell each)
   :header-rows: 1

   * - unit
     - 64 taps
     - 32 taps
     - flops at 32 taps
   * - u_fft
     - 24,254
     - 24,307
     - 5,288
   * - u_eq
     - 21,818
     - 21,476
     - 3,109
   * - u_dft
     - 20,458
     - 20,516
     - 3,781
   * - u_demap
     - 14,242
     - 14,332
     - 2,300
   * - u_corr
     - 8,397
     - 4,496
     - 1,123
   * - u_window
     - 6,331
     - 6,331
     - 2,764
   * - u_fifo_rx, u_fifo_tx
     - 4,500
     - 4,531
     - 1,256
   * - u_regs (with its UW write FIFO)
     - 3,190
     - 2,784
     - 764
   * - u_mapper
     - 2,538
     - 2,458
     - 479
   * - u_slot, u_slot_smp
     - 2,826
     - 2,451
     - 680
   * - u_txbuf
     - 1,940
     - 1,943
     - 537
   * - u_cnv, u_ring, clock controllers, top
     - 1,006
     - 1,105
     - 243
   * - whole block
     - 111,500
     - 106,730
     - 22,324

Each tap costs about 150 cells, so the accepted range moves the block by
only 5 to 10%, as the design review expected (R12). The transform engines,
the equalizer and the demapper carry two samples a cycle, which the
schedule needs at M = 480, and they alone hold about 80,000 cells. The correlator
is therefore set to 32 taps, the lower end of its range, and the planned
size in the specification is corrected to about 107,000 cells before scan
and repair. The design is neither padded nor cut.

The equalizer grew from 12,192 to 21,476 cells between the two counts. That
is the phase-ramp compensation of a moved receive window (six more
multipliers and two twiddle tables), added after the model showed that
without it a window correction inside a slot corrupts every later symbol.

The scan chain count follows from the flops of each domain at 32 taps
(after the scan swap: core about 15,500, smp about 4,700, ring about 900).
At no more than 600 flops a chain that needs 26, 8 and 2 chains, and
SCAN_CHAINS is set to 40 to leave room for repair.

Not run here: the flow's own synthesis at medium effort (about 4% fewer
cells), which sizes the outline.
