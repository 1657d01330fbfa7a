r05 routed layout with the band copies
======================================

The RTL with the key-band copies per lane pair (r03), with layout repair kept
off RVT, went to GDS with the clock-tree changes of r04.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold FF (ps)
     - markers
     - cells
     - SLVT
     - insertion SS/TT/FF (ps)
     - skew SS/TT/FF (ps)
   * - clock tree
     - -47.1
     - +2.2
     - n/a
     - 57,138
     - 8.6%
     - 306/224/179
     - 107/81/69
   * - detailed route
     - +7.4
     - +2.9
     - 0
     - 57,711
     - 10.4%
     - 281/204/161
     - 93/69/56
   * - final (filled)
     - +7.3
     - +3.5
     - 0
     - 58,009
     - 10.4%
     - 281/204/161
     - 92.6/69.0/55.8

Sign-off's own timing on this layout (slack, clocks, electrical, placement and
routing groups) passed, with setup slack +116.7 ps at SS and hold slack
+10.9 ps at FF. The flow's estimates are about 100 ps more pessimistic than
sign-off's extraction.

Clock skew at SS stays at 92.6 ps against the specification's 80 ps. Repair
after the tree adds about 20 ps on top of the tree itself, and the latest
branches are the configuration staging words and two mask-pipe stage gates.
The key table's clock lead at FF is about 8 ps against the planned 40, so hold
repair pads that macro's inputs instead.
