r25 derivative velvetleaf_ime_lanes2: own checks closed, faults, base layers
============================================================================

The first routed layout of the derivative (r24) passed sign-off, but three of its own checks
missed by a little, two release faults were not caught on it and its base layers were not held.
This run fixed each miss at its cause on the working build, from the clock tree stage on, and
signed the new layout off once more with every own check. The outline, floorplan, placement and
spare clusters are those of r24.

Causes and fixes
----------------

**Port registers, 40.5 ps from the mean arrival.** The latest registers of the whole tree were
lane 0's E1 to E4 stages, all behind its clock gates, at 276 to 278 ps at SS where lane 1's
stood at 246 to 256 ps. Every gate of lane 0 was an ICGx1 and every gate of lane 1 an ICGx2.
The clock script sizes a gate up until its output edge meets 50 ps at the placed estimate, and
lane 0's gates met it at the smallest size but reached 56 ps once routed. An ICGx1 took 45 ps
where an ICGx2 takes 32 ps. The derivative's clock-tree settings now aim at 35 ps. Lane 0's
gates came out as ICGx2, and its E1 registers stand 32.0 ps after the mean.

**Views, 5.4 ps with the locked drivers.** The ports that differed most (``mc_rsp_tag[4]``,
``fab_req_kid[5]``, ``mc_rsp_tag[3]``, ``fab_req_tag[5]``) each drove 12 to 17 fF of wire to a
hold buffer 64 to 105 um away, next to the tag state and the request path in the west. A top
drives that wire through the view's input tables and lumped pin capacitance, while the block
times its RC with the driver's own slew. 103 inputs had more than 5 fF. The derivative's
clock-tree settings now give every input whose register or buffer stands more than 20 um from
its pin a BUFx2 beside the pin (97 inputs), and the largest difference fell to 2.6 ps
(``fab_req_addr[26]`` fall at FF). The released settings give no such reach, and the released
layouts were rebuilt unchanged.

**Routing trial, one M5 end-of-line marker.** The marker stood at the top of
``mc_rsp_data[255]``, the last return pin, on whichever instance the router met it. Other
pitches moved it: gap 7.764 um and 8.100 um put it on another instance, an east end of 9.6 um
on two. On a copy of the LEF, three edits each cleared it: the writer's 23 nm via-landing slab
over the pin cut back to the obstruction above it, that obstruction extended over the pin, or
the slab extended past the pin. The slab ended flush with the pin, and being thinner than the
M5 end-of-line width (0.025 um) its end lay in the pin's end-of-line keep-out. The abstract step
gained ``--widen-line-ends``, which widens such a slab over the pin's strip. Written with it,
every released abstract would change in a few dozen obstruction rectangles at row ends,
although their trials are clean, so only the derivative uses it. The released abstracts were rebuilt and are
byte for byte those of before.

**Tag-state logic.** It was left free, for the reason now in the specification: its E3 read
registers already stand in the macro channels beside the read pins, the cells west of the row
are the valid flags and shadow tags next to the request path that writes them, and every path
into or out of the tag state, its macros included, has at least 238.8 ps of setup slack at SS
(into ``g_lane[0].u_lane.state_e4[2]``) against the block's 121.0 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - r24
     - r25
   * - clock script at SS, sign-off's extraction: insertion, skew, port registers
     - 278.3, 62.4, **40.5** ps
     - 264.4, 55.0, 32.0 ps
   * - clock script at TT, FF: port registers
     - 
     - 25.5, 21.6 ps
   * - views, largest difference
     - **5.4 ps**
     - 2.6 ps
   * - routing trial, rule-check markers
     - **1**
     - 0
   * - router: setup, hold, markers
     - +41.2, +3.3 ps, 0
     - +38.1, +3.1 ps, 0
   * - sign-off setup SS ``func`` / ``shift``
     - +132.1 ps / +3.783 ns
     - +121.0 ps / +3.639 ns
   * - sign-off hold FF / SS
     - +10.6 / +31.1 ps
     - +10.0 / +30.0 ps
   * - sign-off clock latency, skew, port skew
     - 246.0, 60.5, 39.9 ps
     - 240.4, 52.8, 31.6 ps
   * - cell area, placed cells
     - 5,589.2 um2
     - 5,506.7 um2, 39,068
   * - power at TT, IR drop
     - 74.1 mW, 1.90%
     - 74.0 mW, 1.90%
   * - release faults caught (by hand)
     - 4 of 6 tried
     - 8 of 8

Faults
------

A delay cell in place of one leaf buffer adds about 50 ps, and in r24 neither clock fault found
a leaf late enough for that to break a limit. The skew fault now swaps a leaf of ``ime_cfg``
registers and the BUFx4 in front of it (the fault script's ``FAULT_LEVELS``), and the clock
script, on a copy of the layout with its own extraction, then reads 439.6 ps of insertion and 233.3 ps of skew at SS. The port fault swaps the
leaf of two band output registers, which then stand 58.9 ps after the mean. The routing trial's
fault set the gap to 2.4 um, which puts the derivative's pitch off the track grid, so the trial
stopped at its row check. It now names 2.436 um (``FAULT_GAP``), and the trial fails with
``channel ime_0 to ime_1 has 50 M5 tracks for 124 ports``. Every release fault of the
configuration was planted by hand on a copy of the layout, and its check failed with the text
that the configuration expects. ``signoff run --release`` itself ran in the clean build of r26.

Sign-off
--------

One whole sign-off of the layout ended in ``SIGNOFF PASS velvetleaf_ime_lanes2: 30 passed``, the
die-area goal among the five goals (15,023.4 um2). Every own check passed, and the base-layer
check then read the committed SHA-256 (88183d3c...0fb99c83). The figures are in the table
above.

The mutants check gave 29 of 30 and 19 of 20. No legal input reads one tag-state macro at
adjacent edges with two lanes, so the inverted read clock (``ime_sram_tag.sv:11``) stays
hidden. The bench cannot see a read enable, since it runs on the ports alone. Both survivors and
their reasons are in the specification's section Sources and testbench. The specification had
said that both banks are read at each beat, where the RTL reads only the tag's bank. The text
now says what the RTL does.

Not done here
-------------

- The clean build of all nine configurations, the release run and the hand-off are r26.
- The commit that moved the clock-tree settings into a file of their own left the line that
  passes the file to the stages out of the stage environment. The layout of this run was built
  from the working tree, which had it, and the next commit added it.
