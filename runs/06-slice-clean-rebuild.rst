=========================================
Run 14: the slice rebuilt and signed off
=========================================

Run 14 rebuilt the slice from an empty build folder, from synthesis to the
timing views, with the committed flow at eight threads, and ran the whole
sign-off on it. The ECO'd layout and the slow timing view came out byte for
byte equal to those of run 12, and a second rebuild from the placement on
gave the same checksums again. The sign-off passed every check.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS irc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 14 (sign-off)
   * - setup slack, SS (ps)
     - +62.6
   * - hold slack, FF (ps)
     - +6.9
   * - clock insertion at SS, skew (ps)
     - 261, 10
   * - placed cells after the ECO
     - 32,049
   * - standard-cell area (um2)
     - 4,734
   * - power at TT (mW), of it in the memories
     - 16.2, 12.2
   * - static IR drop
     - 0.16%
   * - DRC markers beyond the stock ones, router violations
     - 0, 0
   * - mutants caught, lines and branches covered
     - 90%, 100% and 98.2%

The sign-off took 22 minutes at six threads. Antenna rules were not checked,
because the kit's technology view has none.
