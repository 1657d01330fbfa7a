r01 trial placement
===================

The first synthesized netlist (RTL at 70ea117, 16 scan chains) was placed on the
designed floorplan: lanes 0 and 1 in columns on the west, 2 and 3 on the east,
the seven macros in the spine, matched pins on both long edges.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 35,865 (plan 49,000), 6,424 flops
   * - core
     - 184.68 x 92.34 um, 53.14% at the floorplan, 55.0% placed
   * - setup WNS at SS, ideal clocks
     - +27.2 ps, TNS 0
   * - hold WNS before the tree
     - -8.5 ps

The scan stitch needed 423 flops a chain in 15 core chains against the
specification's 400, and the floorplan check failed on every chain::

  scan stitch: 6337 core flops take chains of 423, over the limit of 400

Fix: the scan ports were widened to 20 chains (19 core chains and the APB
chain), which r02 uses.
