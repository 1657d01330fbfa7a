r03 band copies per lane pair
=============================

Each lane pair got its own k1 and last registers at bands 4 to 9, and k0, mask
and error at band 9, fed from one spine chain. The copies are held in a column
of the side strip against their lanes. Synthesis then used 10% of late derate.

.. list-table::
   :header-rows: 1

   * - step
     - placed WNS (ps)
     - worst register path (ps)
     - flops
     - synthesized area (um2)
   * - before
     - +10.6
     - +10.6, k1 band 5 to lane 0
     - 6,499
     - 8,571.7
   * - band copies
     - +25.3
     - +42.5, mask pipe
     - 7,025
     - 8,742.9
   * - copies held beside their lanes
     - +21.1
     - +52.8, lane 1 E6 to E7
     - 7,025
     - 8,742.9
   * - derate 0.10
     - +29.2
     - +77.7, lane 3 E5 to E6
     - 7,025
     - 8,779.4

Placed figures are at SS with ideal clocks, 5% OCV and 28 ps uncertainty. The
worst path left is the ``scan_en`` input in functional mode (425 ps outside
delay and its buffer tree), which the sign-off modes hold by case analysis.

Placement repair then swapped about half of all cells to RVT and made placed
slack move by tens of ps between derates. The layout libraries now keep repair
off the RVT cells, as synthesis does.
