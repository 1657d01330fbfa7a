r13 pin access of the LEF abstract and a routing trial at the top
==================================================================

The views of release 1.0 were written again from the layout of r12 (the same
DEF as r07), and a trial top of four instances was routed from the LEF
abstract alone, first with the abstract of release 1.0 and then with the
corrected one. The layout did not change.

Cause
-----

The abstract writer takes each pin's own wiring as an obstruction of its
layer, and its bloat joins the obstructions of neighbouring pins. Along the
north edge one M5 rectangle ran from x 2.304 to 37.176 um at the pins' height
and covered ``fab_rsp_data[100]`` and every pin beside it. All 775 pins lay
under an obstruction of their own layer, 713 of them wholly inside one
rectangle. The writer was run again on the final layout with each setting it
has:

.. list-table::
   :header-rows: 1

   * - setting
     - obstruction rectangles
     - pins under an obstruction
     - pins wholly inside one rectangle
   * - bloat factor 10 (release 1.0)
     - 16,959
     - 775
     - 713
   * - bloat factor 1
     - 962,708
     - 775
     - 741
   * - occupied layers
     - 11
     - 775
     - 775
   * - edge detail 2 um
     - 2,569
     - 775
     - 713

None left a pin open, so the abstract is cut afterwards by a step of the
project's own, which reads the pins from the writer's LEF and the block's
metal from the final DEF.

Fix
---

The first cut opened a strip of the least spacing (0.024 um on M4 and M5)
beside each pin. The trial below then left 6,669 markers, 5,952 of them
spacing between a top wire at a pin and the block's obstruction, because the
kit spaces an obstruction as metal of its drawn width (``USEMINSPACING OBS
OFF``) and the writer's obstructions are wide, which asks 0.072 um. The
strips are now as wide as that spacing on every pin layer (M4, M5 and M7).
Five block wires on M5 lie inside such strips, 0.024 um from a pin, and stay
obstructed exactly as drawn. The abstract check gained three tests (no pin
under an obstruction, a clear strip of the least spacing beside each pin, no
obstruction wider than the metal within the wide spacing) and a fault that
obstructs ``fab_rsp_data[100]`` again. On the release 1.0 LEF it reports::

  abstract match: pin shapes under an obstruction of their layer 811, without a clear strip 0, with a wider obstruction than the metal near them 0
  abstract match: 11 failed

and on the corrected LEF::

  abstract match: pin shapes under an obstruction of their layer 0, without a clear strip 0, with a wider obstruction than the metal near them 0
  abstract match: 0 failed

The 811 pin shapes are the 773 signal pins and the 38 M7 straps of the two
supply pins.

Routing trial
-------------

Four instances in R0 at 199.920 um, 7.68 um at both ends, bands of 4.8 um
north and south, die 807.360 x 105.720 um, 3,092 two-pin nets, M8 straps of
1.6 um, routed on M2 to M7 with four threads.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 LEF
     - first cut, 0.024 um
     - corrected LEF
   * - access points found
     - 39,048
     - 22,056
     - 44,115
   * - pins and ports without an access point
     - 0 of 6,184
     - 0 of 6,184
     - 0 of 6,184
   * - overflow
     - 0
     - 0
     - 0
   * - crossings without a via
     - 0 of 1,444
     - 0 of 1,444
     - 0 of 1,444
   * - open nets
     - 0
     - 0
     - 0
   * - wires over a block
     - 0
     - 150 pieces of 30 nets
     - 0
   * - rule-check markers
     - 48
     - 6,669
     - 0
   * - run time
     - 47 s
     - 19 s
     - 4 s

The 48 markers of the release 1.0 LEF are metal spacing at the same 12 pins
on each instance (``apb_prdata[16]`` on M4, ``fab_rsp_data[22]``, ``[24]``,
``[42]``, ``[81]``, ``[243]``, ``mc_rsp_data[74]``, ``[85]``,
``fab_req_addr[2]``, ``[31]``, ``[39]`` and ``mc_req_addr[39]`` on M5). The
router reached every other pin through the obstruction over it. The router's
messages are in the project's log excerpts of the tools.

Channel use at the busiest cut of each channel with the corrected LEF, used
of tracks that keep the layer's spacing to both outlines:

.. list-table::
   :header-rows: 1

   * - channel
     - M3
     - M5
     - M7
     - all
   * - west end
     - 9 of 212
     - 57 of 159
     - 17 of 119
     - 83 of 490
   * - ime_0 to ime_1
     - 29 of 212
     - 66 of 159
     - 29 of 118
     - 124 of 489
   * - ime_1 to ime_2
     - 28 of 212
     - 68 of 159
     - 28 of 119
     - 124 of 490
   * - ime_2 to ime_3
     - 30 of 212
     - 68 of 159
     - 26 of 119
     - 124 of 490
   * - east end
     - 2 of 212
     - 39 of 159
     - 0 of 119
     - 41 of 490

Scratch runs of the same check with one setting changed, corrected LEF:

.. list-table::
   :header-rows: 1

   * - gap, layers
     - busiest middle cut, used of tracks
     - result
   * - 7.68 um, M2 to M6 (M7 left free)
     - 124 of 371
     - 0 failed
   * - 6.00 um, M2 to M7
     - 124 of 382
     - 0 failed
   * - 6.00 um, M2 to M6
     - 124 of 290
     - 0 failed
   * - 5.28 um, M2 to M7
     - not routed
     - ports failed, 109 M5 tracks for 124 ports
   * - 2.40 um (the fault)
     - not routed
     - ports failed, 49 M5 tracks for 124 ports

The integration notes had derived a least gap of 5.2 um from half of the M3
and M5 tracks. The trial routed 6.0 um and cannot try less with its ports,
so the notes now give 6.0 um as the least gap tried and keep the recommended
7.68 um and the pitch of 199.920 um.

Not judged
----------

The trial times nothing and has no crosstalk, M9 or IR drop at the top. Its
M7 to M8 via arrays were placed without a cut pitch and checked only by the
router's rule check of the whole top. The router warned of one wire within
0.007 um of the trial die's east edge (``scan_out[1]`` of the last instance),
an edge that a chip does not have there.
