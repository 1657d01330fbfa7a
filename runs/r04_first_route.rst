r04 first pass to GDS
=====================

The netlist of r02 (before the band copies) went through the clock tree,
routing, the ECO round and fill for the first time.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold at FF (ps)
     - router markers
     - clk skew at SS (ps)
   * - clock tree
     - -83.3
     - -33,146
     - -24.9
     - n/a
     - 118.9
   * - detailed route
     - -141.0
     - -27,588
     - +1.6
     - 0
     - 137.6
   * - ECO round
     - -38.5
     - -5,817
     - +0.3
     - 9
     - 115.8

Figures are the flow's own estimates at the stage. Two causes stood out. The
clock gates sat away from their registers and drove slow edges into their
branches, which set the skew. Repair buffered ``scan_en`` paths that the flow's
constraint variant times at 941 ps (it leaves ``scan_en`` free so that shift
paths get hold repair), which the sign-off modes never see.

Fixes in r05: clock gates are moved to the middle of their registers and sized
up where their edge was slow, the macro clock pins get buffers of their own fed
from a tree load that gives the lead, and the macros move by under half a track
so that an M5 track crosses their pin column clear of the straps.
