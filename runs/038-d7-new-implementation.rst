.. ============================================================================
.. 038-d7-new-implementation.rst  Design fault D7 mended, block laid out anew
.. ============================================================================

Run 038: design fault D7 mended and the block laid out anew
===========================================================

A sample domain reset left the cut slot's transmit symbol in the FFT
engine, which does not see that reset (review row D7). A symbol handed to
the engine and not yet read was read after the release while the
restarted slot's receive IDFT owned the DFT memories, and went out in
place of the next transmit slot's pilot. A pilot in its IFFT passes at the
reset was drained into the transmit FIFO after the release, and the next
slot's pilot came one symbol period late after 1,024 zero samples. The
fix is in the core domain alone (7a0ec20), and the block was laid out
again by the project's flow with no change of flow setting. The runs below
were made on 2026-12-26 in the project's folder.

The mend
--------

.. code-block:: text

   u_slot   fft_tx_cancel = its view of smp_rst_n; tx_flush holds from the reset until the
            transmit stage is empty: a symbol in the mapper or the DFT is dropped when that
            step ends, a result before its hand-over; no receive IDFT while a result is held
   u_fft    tx_cancel: a pending hand-over is dropped and tx_taken pulses; a transform in its
            passes runs out and frees both memories without a drain (tx_cancelled); a result
            or a drain is freed at once, and no transform or drain starts during the cancel
   drain    cancel stops the reads and empties the four-word buffer

Two registers are added in u_slot and u_fft, so the core domain's chains
hold 17,372 flops (chain 28 holds 600, the limit).

Port-level cases
----------------

Two runs join ``tb/fault_runs.txt``. Each places 16 sample resets of 30
samples from the slot starts seen at ``cnv_tx_en``: six 150 to 950
samples into a transmit slot, inside its pilot, and ten 1,600 to 160
samples before the timeline opens one. After each, the first transmit slot
must send the model's pilot (the ``tests/cases`` slot vectors) sample for
sample in its first period, no copy of it later, and no FIFO underrun.

.. code-block:: text

   run                 fault  on a38e628 (release 1.2 RTL)                                  mended (7a0ec20)
   pilot_reset_m160    D7     dft_engine assertion "result read while the transform owns    PASS at 0.8888 and 0.800 ns
                              the memories" after the reset 150 samples into a slot; with
                              the assertion off, resets 150 to 790 samples in send another
                              symbol in the pilot's period (rms error 3,238 to 4,626)
   pilot_reset_m32     D7     reset 960 (and 800 at 0.8888 ns) samples before a slot: 1,024  PASS at 0.8888 and 0.800 ns
                              zero samples in the pilot's period, FIFO_ERRORS[31:16] 1,024,
                              the pilot one period late

At 0.800 ns the M = 32 run fails on the old RTL only for resets 1,050 to
1,030 and 980 to 940 samples before a slot (a sweep at 10-sample steps),
so its place at 960 has about 20 samples of margin. Many of the other
places never failed on the old RTL and stand as controls.

The FFT engine's unit test places the cancel at nine points (a pending
request, a start during the cancel, pass one while the DFT result is read,
a later pass, the transform's last cycle, a drain start, a waiting result,
the middle of a drain, and a request held behind a receive run) and checks
that no sample of the cancelled symbol leaves, ``tx_taken``, the
transforms that run out, the return to idle and the next symbol bit for
bit. ``make -C tests/unit/fft test-cancel-drain`` and
``test-cancel-passes`` build it on copies that ignore the cancel in the
drain or in the passes, and both fail.

The bench's single process holding every run had grown to a 10.5 MB
function, which took 25 minutes to compile. The fault list's runs now
start in a process of their own, and the fault list builds and runs in
9.5 minutes.

Proofs
------

``slot_deadline`` failed its induction once ``rx_idft_start`` waited for a
held transmit result. The rule now counts a held result as a busy DFT, and
is proved again by 4-step induction; its three mutant copies still fail.
``fft_symbol_m`` (mutant survivor 10) was undecided after 600 s with the
cancel as a free input, and pdr proved it in 1,028 s, so that run gets
three times the pdr time. The copies of the older slot sequencers start
from a copy of release 1.2's (``slot_release_1_2`` in mutate.py), which
equals that release's file apart from the added port, tied low.

Layout
------

``make gds`` rebuilt every stage in 13 min 1 s (6 threads):

.. code-block:: text

   stage     core_clk setup   smp_clk setup   hold (worst)
   place     +32.8 ps         +164.1 ps       +10.0 ps
   cts       +10.7 ps         +168.6 ps       +10.0 ps
   route     +34.4 ps         +180.3 ps       +12.5 ps
   eco       +34.4 ps         +180.3 ps       +13.6 ps

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` from 04:50 to 06:55
(signoff run 1 h 42 min, with bench builds and a helper bench beside it):

.. code-block:: text

   SIGNOFF FAIL julier_bb (not signed off): 27 passed; failed: mutants; not applicable:
   frozen, antenna, rebuilt, levels, faults, record
   FAIL  mutants      1 of 2 items passed, 6121 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
           note: survivor 16 (all): rtl/lib/sync_2ff.sv:24: u_fifo_tx.u_wr_gray_sync.sync_stage1[1] stuck at 0

Every other check passed. Figures against release 1.2 (run 037):

==================================== ================== ==================
figure                               1.2 (run 037)      run 038
==================================== ================== ==================
setup slack at SS, func / capture    +42.2 / +41.2 ps   +40.3 / +38.7 ps
setup slack at SS, shift             +477.4 ps          +415.9 ps
hold slack at FF, every mode         +13.3 / +8.5 ps    +12.9 ps
static drop, VSS / VDD               2.38% / 2.13%      2.33% / 2.10%
power, functional workload at TT     101.3 mW           101.3 mW
coverage, lines / branches           98.94% / 98.20%    98.78% / 98.04%
mutants (bars 85%, 70%)              26 of 30, 19 of 20 25 of 30, 19 of 20
synthesized cells                    106,779            104,993
placed logic cells                   115,451            114,061
wire length                          691,133 um         680,204 um
insertion, core_clk func / capture   265.1 / 299.7 ps   266.0 / 300.4 ps
insertion, smp_clk func / capture    221.4 / 248.1 ps   233.1 / 231.4 ps
skew, core_clk / smp_clk             15.1 / 8.5 ps      13.8 / 8.3 ps
SLVT share                           0.55%              0.54%
scan chains                          40, longest 599    40, longest 600
==================================== ================== ==================

The record (``runs/signoff.csv``, 15 figures) was written by this run.
``check-routed``, ``check-faults``, ``gatesim`` (40 chains in 1,880 shift
cycles, both controllers with 24 captures) and ``gatesim-faults`` (0
faults not caught) passed; make ended with exit 2 because the sign-off
failed. ``make views-manifest`` wrote ``doc/views_manifest.tsv`` from this
database, and ``make pins chains`` the pin map (unchanged) and the chain
table.

Mutant 16 survives because its only catch was the check in the reset_smp
run that no transmit slot cut by a sample reset sends an all-zero pilot
(run 036): the mutant made the pilot after such a reset late, and the
mended RTL no longer sends a late pilot there. The mutant makes the read
side of the transmit FIFO see bit 1 of the write pointer's Gray code as 0,
which matters only while the FIFO is read from nearly empty. The starve
run now ends with 12 frames whose pilot reaches the FIFO just as the slot
opens (7ce4501, review row P3), and each slot must send the whole pilot
with no FIFO error or only counted zeros. The mutant then inserts a zero
after the pilot's first sample, and the run fails on it at 0.8888 and
0.800 ns while the RTL passes at both (starve 4.5 and 6.1 s).

The release run, the views against a clean rebuild, the whole of ``make
proofs`` and ``make unit`` on the final sources are in run 039.
