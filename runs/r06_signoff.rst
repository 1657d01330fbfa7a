r06 whole sign-off of the routed layout
=======================================

The sign-off command ran every check on the routed layout of r05, in both modes
(``func``, ``shift``) at SS, TT and FF, with the IR-drop analysis fed at the
crossings of the chip's M8 straps with the block's M7 supply straps. The project's
own checks ran after it.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for velvetleaf_ime: run once with --record, and commit it
   SIGNOFF FAIL velvetleaf_ime (not signed off): 28 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (func SS, TT, FF)
     - +116.7, +268.9, +335.8 ps
   * - hold slack (func and shift, FF)
     - +10.9 ps
   * - router violations, DRC markers beyond stock
     - 0, 0
   * - IR drop
     - 1.57% (11.0 mV)
   * - power (workload window, TT)
     - 94.4 mW, 53.2 mW of it in the macros
   * - cells, synthesized and placed
     - 37,417 and 58,009
   * - utilization (cells, taps and macros)
     - 64.3%

The only failure was the missing record of the main figures, which the next run
with ``--record`` writes. The project's own checks then passed the scan flush of
all 20 chains, the four-state reset check, the SLVT share (10.4%) and the
floorplan targets, and failed the clock skew at SS::

   mode   corner clock  registers insertion_ps  skew_ps  mean_ps  port_regs  port_offset_ps  result
   func   SS     clk         6938        290.5     97.4    237.8        710           -29.8  FAIL
   func   TT     clk         6938        210.4     72.4    172.4        710           -21.4  pass
   func   FF     clk         6938        166.1     58.8    135.9        710           -17.8  pass

The clock script reads sign-off's extraction here, which gives 97.4 ps where the
flow's own estimate gave 92.6 ps. The skew miss stays in signoff/pending.
