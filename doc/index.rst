.. ============================================================================
.. index.rst  Julier-BB documents in reading order
.. ============================================================================

=================================
Julier-BB baseband documents
=================================

Julier-BB is a unique-word DFT-spread OFDM baseband for a sub-THz TDD test
chip, built on ASAP7 as one flat block at 1.125 GHz core and 737.28 MHz
sample clocks. Its documents are listed below in reading order; the last
release document names the current release.

1. *Julier-BB baseband specification*: the design, its transform schedule,
   number formats, slot timeline, clocking and test, floorplan and timing
   budgets.
2. *Julier-BB ports and registers*: what is seen at the ports and in the
   registers, the resets and every case in which two requests meet.
3. *Julier-BB design review*: the failing cases found in the plan, their
   fixes and the tests and runs that cover them.
4. *Julier-BB integration notes*: the datasheet for the chip, with the
   outline and pin map, supply and bump feed points, clocks and resets, port
   budgets by mode, power, the scan protocol, the hand-off views and what was
   not checked.
5. *Julier-BB release 1.0*: what the release contains (the commit of its
   sources, the release sign-off run and its verdict, the hand-off views
   with their checksums), its open items and how to rebuild it.
6. *Julier-BB release 1.0.1*: release 1.0's block with its hand-off
   corrected and the bench, constraints and flow ready for a 1.25 GHz
   grade: the commits of its sources and documents, the changes since 1.0,
   the release sign-off run and its verdict, the views against the
   committed manifest, its open items and how to rebuild it.
7. *Julier-BB release 1.1*: the 1.0.1 block with design fault C12 fixed by a
   functional ECO on its routed database: the commits of its sources and
   documents, the changes since 1.0.1, the ECO's change list and frozen
   figures, the release sign-off run and its verdict, the views against the
   committed manifest, its open items and how to rebuild 1.0.1 and 1.1 by
   commit.
8. *Julier-BB release 1.2*: a new implementation of the block with design
   faults C14, C15 and D1 to D6 fixed in the RTL: the commits of its
   sources and documents, the changes since 1.1, the layout, the release
   sign-off run and its figures beside 1.1's, the views against the
   committed manifest, the sign-off runs of the release, how to rebuild
   1.2, 1.1 and 1.0.1 by commit, and its open items.
9. *Julier-BB release 1.3*: a new implementation of the block with design
   fault D7 fixed in the RTL: the commits of its sources and documents, the
   changes since 1.2, the layout, the release sign-off run and its figures
   beside 1.2's, the views against the committed manifest, the sign-off
   runs of the release, how to rebuild it, and its open items.
