Velvetleaf-IME integration notes
================================

Velvetleaf-IME is delivered as one hardened ASAP7 macro, ``velvetleaf_ime``,
which the SoC places four times side by side, one instance per pair of LPDDR5X
channels, between the controllers on the south and the coherent fabric on the
north. It comes in two speed grades that fit the same slot (section Speed
grades). The function, ports and registers are given in the Velvetleaf-IME
specification and the Velvetleaf-IME interface specification. Release 1.5 adds
``velvetleaf_ime_lanes2``, a part with two lanes in an outline of its own for
an SoC whose channel pairs need half the bandwidth (section Two-lane part).

The figures in these notes are read from the routed layout of
``velvetleaf_ime`` in release 1.1, run r14, its whole sign-off, its LEF
abstract and its Liberty views, unless a figure names another run. The layout
of r14 is the same DEF as that of r07 and of release 1.0 (r12), and the clean
build of release 1.2 (run r19) gave it again. Figures of
``velvetleaf_ime_1200`` are from run r19 and stand in section Speed grades.
Pin access and the channel between instances are taken from the routing trial
of r13 and r14 (Velvetleaf-IME hand-off views and their checks, section
Abstract and routing trial).
Figures that rest on the typical-only views of the memory macros are marked as
estimates.

Release 1.3
-----------

Release 1.3 adds LOCK, a write lock of the key table at offset 0x034, to both
grades (interface specification, section Key-table lock). It was made as an
ECO on the routed layouts of release 1.2, so the packages of release 1.3,
``velvetleaf_ime_eco1`` and ``velvetleaf_ime_1200_eco1``, keep their grade's
outline, pins, macro placement, power grid and clock tree. The drop-in check
holds each ECO's LEF to its grade's LEF of release 1.2 pin for pin, so a
chip's floorplan and top routing need no change. The cell inside every file
is still ``velvetleaf_ime``.

The chip must control access to scan. Scan shift can load any value into
LOCK, as into every other flop, the key pipe's data-key registers among them,
so the lock does not resist a chip that gives an attacker scan access.

The boot firmware writes 1 to LOCK once it has committed its slots. After an
APB reset during that write, it reads LOCK back or writes 1 again (interface
specification, section APB reset alone). The ECO adds one flop to one ``clk``
chain of each grade (section Scan).

Release 1.4
-----------

In release 1.4 a write to STATUS (0x028), VALID_LO (0x02C) or VALID_HI
(0x030) completes with ``apb_pslverr`` = 1 and has no effect, where release
1.3 ignores it without an error (interface specification, section Read-only
registers). This is the only change that an integrator sees. Firmware that
writes these offsets must expect the error. The outline and pins of the LEF
abstract, the scan chains and the timing of the views are those of release
1.3, and the drop-in check holds each new LEF to its grade's LEF of release 1.2 pin for
pin.

Release 1.4 is made in two steps on each grade's layout of release 1.3. The
first adds clusters of spare cells, and the base layers of this spare layout
(``velvetleaf_ime_spares`` and ``velvetleaf_ime_1200_spares``) are the ones
taped out. The SHA-256 of each spare layout's DEF is committed, and every
build is held to it. The second step, ECO2, makes the change in metal alone
from those spares. The packages of release 1.4, ``velvetleaf_ime_eco2`` and
``velvetleaf_ime_1200_eco2``, are packed from the ECO2 layouts. Their GDS
differs from the spare layout's GDS only in its metal and via layers,
because the frozen check of ECO2 keeps every cell and every fill cell of the
spare layout in its place. The cell inside every file is still ``velvetleaf_ime``.

The spares stay in the block for later metal-only changes inside it. The
released grade has 93 clusters and ``velvetleaf_ime_1200`` has 82, each of 14
spare cells and a tie cell, named ``spare_NN_<label>`` (Velvetleaf-IME
specification, section Spare cells). A change that the chip needs inside the
block is made through the project, whose flow builds it from the spares and
whose sign-off holds it to the taped-out base layers.

Speed grades
------------

``velvetleaf_ime`` runs ``clk`` at 0.941 ns (1.0625 GHz, 34.0 GB/s an
instance). ``velvetleaf_ime_1200`` runs it at 0.833 ns (1.2 GHz, 38.4 GB/s),
which serves a pair of x16 LPDDR5X channels at 9600 MT/s. Both are built from
the same RTL with four lanes, in the same outline, with the same macro
placement, pins, power grid and scan chains, and every file of both describes
a cell named ``velvetleaf_ime``. A chip picks a grade by the files that it
reads, and the chip's netlist is the same for both.

The two are pin-compatible. The grade's LEF has the size of the released
grade's and the same 775 pins, each with the same direction, use, layer and
rectangles, exactly, which the drop-in check (``make GRADE=1200
check_dropin_match``) holds on every sign-off of the grade. In run r19 it
compared 775 pins and 811 pin shapes and found no difference. Only the
obstructions differ, as they follow each grade's own routing, and each keeps
the clear strip beside every pin. The routing trial of four instances on the
grade's LEF routed clean with the channel use of the released grade (124 of
489 tracks at the busiest cut, run r19), so the top's channels, instance
pitch, pin tracks and M8 straps need no change when it changes grade.

What differs is timing, power and the reset:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - ``velvetleaf_ime``
     - ``velvetleaf_ime_1200``
   * - ``clk`` period in ``func``
     - 0.941 ns
     - 0.833 ns
   * - hand-off package
     - ``build/handoff/velvetleaf_ime/``
     - ``build/velvetleaf_ime_1200/handoff/velvetleaf_ime_1200/``
   * - Liberty views
     - ``lib/velvetleaf_ime_ss.lib``, ``_tt``, ``_ff``
     - ``lib/velvetleaf_ime_1200_ss.lib``, ``_tt``, ``_ff``
   * - ``clk`` latency of the views, max and min, SS (ps)
     - 288.0, 150.6
     - 263.5, 135.0
   * - ``apb_clk`` latency of the views, max and min, SS (ps)
     - 115.6, 107.2
     - 124.9, 117.1
   * - mean ``clk`` arrival at the registers, SS, TT, FF (ps)
     - 259.5, 188.1, 148.0
     - 228.9, 167.3, 133.0
   * - worst hold slack inside the block, FF
     - +10.9 ps
     - +11.1 ps
   * - power over the workload window, TT (estimate)
     - 92.5 mW
     - 105.3 mW
   * - supply current at 0.70 V, an instance
     - about 132 mA
     - about 150 mA
   * - static IR drop, VDD and VSS (estimate)
     - 1.57%, 1.49%
     - 1.77%, 1.68%
   * - the chip's share of 2.5% at each instance, VDD and VSS
     - 6.5 mV, 7.1 mV
     - 5.1 mV, 5.7 mV
   * - ``rst_n`` minimum
     - 48 ``clk`` cycles
     - 54 ``clk`` cycles

The netlist, GDS and SPEF of each grade are its own, because each grade was
synthesized and routed at its own period. The port delays, the drivers and
loads assumed at the ports, ``apb_clk``, the shift clock, the ``apb_rst_n``
minimum and the rules for the controller and the fabric are the same. A chip
that changes grade must read the grade's Liberty views, balance its clock tree
to the latencies that they state, and give ``rst_n`` the grade's minimum. The
remaining sections give the figures of ``velvetleaf_ime``. The views of
``velvetleaf_ime_1200`` agree with its routed block within 4.5 ps on every
port arc and 0.7 ps in clock latency at every corner (run r19), and read hold
up to 3.9 ps early with a driver at the port, so the 4 ps of hold margin at
the block's inputs holds for both grades. The view check results of both
grades are in Velvetleaf-IME hand-off views and their checks.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - content
   * - GDS
     - the routed block. The kit has no layout for its memory macros, so
       their seven instances are empty cells of the LEF's outline.
   * - LEF
     - abstract of 192.240 x 96.120 um with signal pins on M5 (north and
       south) and M4 (west and east), supply pins on M7, and obstructions on
       M1 to M7 that follow the block's metal, and on the threshold-voltage
       implant layers. No obstruction covers a pin or enters the strip
       beside it (see Pin access).
   * - Liberty, SS
     - 0.63 V, 100 C
   * - Liberty, TT
     - 0.70 V, 25 C
   * - Liberty, FF
     - 0.77 V, 0 C
   * - netlist
     - Verilog of the routed block, with scan stitched
   * - SPEF
     - sign-off's extraction of the routed block, from which the Liberty
       views were also written. The kit has one extraction set, so one file
       serves every corner.
   * - SDC
     - the block's constraints for the modes ``func`` and ``shift``

Each Liberty view is built from the routed block with its extracted
parasitics, one corner per session, from constraints without driving cells.
Its port arcs and its clock latency must agree with the block's own timing in
the same context within 5 ps, and the project's view check compares them at
every corner (Velvetleaf-IME hand-off views and their checks). The views of r12
agree within 4.5 ps on every port arc and within 0.1 ps in clock latency at
every corner. The project's abstract check holds the LEF to the final layout
for its size, every pin's layer and box, the pin plan, the matched offsets
north and south, and the metal that its obstructions must cover.

Placement
---------

Outline and orientation
~~~~~~~~~~~~~~~~~~~~~~~

The macro is a rectangle of 192.240 x 96.120 um with the long edges north and
south, the outline frozen with the RTL at commit 09ba7da. The core is inset
2.16 um east and west and 1.08 um north and south.

R0 is the orientation of the LEF. In it the bit indices of every bus rise
from west to east on both long edges, and the controller and fabric ports of
each channel pair must present their bits in that order at the same x
offsets, so that the buses run straight across the channels.

MY mirrors the block about its vertical axis. North stays north, and each
south pin stays below its north twin, because both edges mirror together, so
the matched pins survive. The bit order is reversed on both edges (bit 0 at
the east end), the APB pins move to the east edge and the scan pins to the
west, and ``clk`` lands at x 96.132. An MY instance therefore suits only a
controller and fabric port whose bits also descend from west to east. Against
ascending ports each 256-bit bus would have to cross itself in the channel.
MX and R180 turn the fabric pins toward the controller, and R90 and R270 put
the long edges east and west, so none of them is allowed. The LEF states no
symmetry, so a placer that honours it keeps R0, and an MY instance must be
placed explicitly.

Pins
~~~~

Every pin is a 0.024 x 0.300 um rectangle at the die edge. The north and
south pins sit on the M5 tracks (x = 0.012 + 0.048n um from the instance's
lower left corner) and the west and east pins on the M4 tracks
(y = 0.012 + 0.048n um).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - place (um, R0)
   * - north
     - M5
     - ``fab_*``, 323
     - x 2.316 to 189.948
   * - south
     - M5
     - ``mc_*``, ``clk``, ``rst_n``, 326
     - x 2.316 to 189.948
   * - west
     - M4
     - ``apb_*``, 83
     - y 28.140 to 67.500, 0.48 apart
   * - east
     - M4
     - ``scan_*``, 41
     - y 3.324 to 93.612

The pin order is matched. Every south pin named ``mc_X`` sits at the x offset
of the north pin named ``fab_X``, which holds for every such pair in the LEF.
Each plaintext bit therefore leaves the north edge above its return bit, and
each request bit leaves the south edge below the place where it entered the
north edge. The groups along both long edges are these:

.. list-table::
   :header-rows: 1

   * - group
     - x (um, R0)
     - order from west to east
   * - lane 0 data
     - 2.316 to 19.644
     - bits 0 to 63
   * - lane 1 data
     - 19.884 to 37.164
     - bits 64 to 127
   * - request
     - 55.356 to 93.852
     - valid, ready, ``addr[0]`` to ``addr[39]``, ``tag[0]`` to
       ``tag[7]``, ``kid[0]`` to ``kid[5]``
   * - ``rst_n``, ``clk``, ``mc_rsp_ready`` (south only)
     - 95.148, 96.108, 97.068
     -
   * - return control
     - 98.028 to 107.628, 0.96 apart
     - valid, ``tag[0]`` to ``tag[7]``, last, err
   * - lane 2 data
     - 155.004 to 172.332
     - bits 128 to 191
   * - lane 3 data
     - 172.620 to 189.948
     - bits 192 to 255

The APB pins rise from south to north in the order ``apb_clk``,
``apb_rst_n``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
``apb_pwdata`` and ``apb_prdata`` (each from bit 0), ``apb_pready`` and
``apb_pslverr``. The scan pins are listed under Scan.

Pin access
~~~~~~~~~~

No obstruction of the LEF covers a pin, and beside every pin, over its whole
length, lies a strip that no obstruction enters. A signal pin's strip runs
from the die edge to the pin's inner end, so a top wire can come straight in
on the pin's layer. The kit spaces an obstruction as metal of its drawn width
(``USEMINSPACING OBS OFF``), so the strips are as wide as the spacing to wide
metal.

.. list-table::
   :header-rows: 1

   * - pins
     - layer
     - strip beside each side of the pin
   * - north and south
     - M5
     - 0.072 um
   * - west and east
     - M4
     - 0.072 um
   * - supply straps
     - M7
     - 0.072 um

Five wires of the block on M5 run inside such strips, 0.024 um from a pin
(near x 24.588, 161.004, 161.100 and 169.644 um on the north edge and
97.980 um on the south edge). The LEF obstructs each of them exactly as
drawn, so it counts as the narrow wire that it is. Every other shape of the
block's metal on M1 to M7 lies under an obstruction, which the project's
abstract check confirms against the final layout.

Instance pitch
~~~~~~~~~~~~~~

The chip routes no signal over the block, whose M1 to M7 are its own and
whose M8 and M9 carry only the chip's power grid, so the APB and scan nets are
wired in the channels between the instances. With every instance in R0, each
channel holds the scan pins of the instance to its west and the APB pins of
the instance to its east. The gap is judged at the worst cross-section, in
which every net runs the whole channel to its north end, toward the fabric.

The routing trial of r14 built a top from the LEF abstract alone, with four
instances at this pitch, one top port for each signal pin (straight above the
north pins, straight below the south pins, and at the north end of its
channel for each APB and scan pin), the chip's M8 straps over the blocks, and
nothing of the chip over a block. The router routed it in full on M2 to M7.
The tracks counted below keep the layer's spacing to both block outlines.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - value
   * - nets leaving into one channel
     - 83 APB and 41 scan, 124
   * - tracks across a 7.68 um channel
     - M3 212, M5 159, M7 118 or 119, together 489 or 490
   * - used at the busiest cut, M2 to M7 (r14)
     - 124 (M3 28 to 30, M5 66 to 68, M7 26 to 29), 365 or 366 free
   * - used at the busiest cut, M7 left free (r13)
     - 124 of 371 tracks, 247 free
   * - least gap routed by the trial (r13)
     - 6.0 um, on M2 to M7 and with M7 left free
   * - recommended gap
     - 7.68 um (160 M5 tracks)
   * - instance pitch
     - 199.920 um (4,165 M5 tracks)
   * - four instances, first origin to last east edge
     - 3 x 199.920 + 192.240 = 792.000 um

Below 6.0 um the trial's own ports, one M5 track each at the channel's north
end, no longer fit. The routing there used a third of the tracks (43% with
M7 left free), so the wiring alone would fit a narrower channel, but no
narrower gap was routed.
The recommended gap is 28% wider than the least gap that routed, and at it
the busiest cut uses a quarter of the tracks, or a third with M7 left free.
The trial gave the ends of the row the same 7.68 um. The west end carried the
83 APB nets of the first instance and the east end the 41 scan nets of the
last, at most 83 of 490 tracks.

The pitch is a whole number of M5 tracks, so that the pins of every instance
fall on the chip's tracks. An instance in R0 needs its x and y origin on a
multiple of 0.048 um. Mirroring puts the pins 0.036 um past a multiple of
0.048 um from the origin, so an MY instance needs its x origin 0.024 um past
such a multiple. A pitch of exactly 200 um would keep the M7 straps of all
four instances on one 10 um pattern, but it puts the pins of the second and
third instance 0.032 and 0.016 um off the tracks. At 199.920 um the M7 straps
of each instance sit 0.08 um west of its neighbour's pattern, which does not
matter, because the chip's M8 straps cross them anywhere along their length.

Alternating R0 and MY does not narrow the row. It puts 166 APB nets into one
channel and 82 scan nets into the next, which the trial did not try, and it
reverses the bit order of every second instance.

Power
-----

The block's supply pins are its M7 straps. Below them the grid has M5 and M6
straps and follow-pin rails on M1 and M2. The positions are from the lower
left corner of the instance in R0, as the floorplan script builds the grid
and the DEF's special nets of r07 hold it.

.. list-table::
   :header-rows: 1

   * - layer
     - net
     - centres (um)
     - width (um)
     - pitch (um)
   * - M7, vertical, y 1.071 to 95.049 (supply pins)
     - VSS
     - x 4.660 to 184.660, 19 straps
     - 0.544
     - 10.0
   * - M7, vertical, y 1.071 to 95.049 (supply pins)
     - VDD
     - x 9.660 to 189.660, 19 straps
     - 0.544
     - 10.0
   * - M6, horizontal
     - VSS, VDD
     - y 2.080 and 2.464 to 93.880 and 94.264, 18 straps each
     - 0.288
     - 5.4
   * - M5, vertical
     - VSS, VDD
     - x 3.160 and 3.352 to 186.760 and 186.952, 36 straps each
     - 0.120
     - 5.4
   * - M1, M2
     - VSS, VDD
     - on the row boundaries, alternating
     - 0.018
     - 0.54

VDD and VSS straps on M7 alternate 5.0 um apart. The M5 straps also join the
macros' M4 supply pins.

Over the block the chip must run VDD and VSS straps on M8 that cross every M7
strap of their own net, at a pitch of 10 um or finer for each net, with a via
at every crossing, and its M9 grid above them. No other wire of the chip may
lie over the block. The LEF obstructs M1 to M7 shape by shape, so a router
could find free tracks there, but the block's timing and its views assume no
wire of the chip above it. Sign-off fed the block's IR-drop analysis at
exactly such crossings, with M8 VDD straps at y 5 to 95 um and M8 VSS straps
at y 10 to 90 um, each every 10 um, which gives 190 VDD and 171 VSS feed
points.

The routing trial laid such straps (1.6 um wide) across the four instances
and the channels, and pdngen placed a via at each of the 1,444 crossings with
the blocks' M7 supply pins. The trial did not rule-check these via arrays
apart from the router's own check of the whole top, and laid no M9.

.. list-table::
   :header-rows: 1

   * - figure, sign-off r07
     - value
   * - static IR drop, VDD (estimate)
     - 1.57%, 11.0 mV
   * - static IR drop, VSS (estimate)
     - 1.49%, 10.4 mV
   * - power over the workload window, TT (estimate)
     - 92.5 mW, 53.2 mW of it in the macros
   * - supply current at 0.70 V
     - about 132 mA an instance, 528 mA for four

The drop is measured from the M7 pins, with 2 mW counted for each
``fakeregfile_128x64`` and 3 mW for the key table. The drop in the chip's
grid down to those pins comes on top of it. If the chip holds the sum of the
two levels to 2.5% of 0.70 V (17.5 mV), its own grid may drop 6.5 mV (0.93%)
on VDD and 7.1 mV (1.01%) on VSS at each instance.

Clocks and timing
-----------------

Clock entry and latency
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - layer
     - place (um, R0)
     - ``func``
     - ``shift``
   * - ``clk``
     - south edge, centre
     - M5
     - x 96.108
     - 0.941 ns, 0.833 ns in ``velvetleaf_ime_1200``
     - 10 ns
   * - ``apb_clk``
     - west edge, lowest APB pin
     - M4
     - y 28.140
     - 10 ns, asynchronous to ``clk``
     - 10 ns

The block's clock targets are an insertion delay from the clock pin to its
registers of at most 350 ps at every corner and at most 80 ps of skew. On the
routed layout of run r07 the project's clock script measured at most 322.3 ps
of insertion delay and 77.0 ps of skew, both at SS.

The chip's clock tree balances the four instances, the controllers and the
fabric with the latency that the Liberty views state at the clock pins. The
maximum is the latest register clock pin. The minimum is the earliest clock
pin of any kind, which is a tag-state macro's, because the macros' clock pins
hang early on the tree by design (Velvetleaf-IME specification, section
Clocking). The table gives the views of r12 for a rising edge at 0 ps input
transition. They agree with the block's own timing within 0.1 ps. The tables
rise with the transition at the pin, the ``clk`` maximum by 11.5, 9.6 and
7.6 ps at 40 ps (SS, TT, FF).

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` max (ps)
     - ``clk`` min (ps)
     - ``apb_clk`` max (ps)
     - ``apb_clk`` min (ps)
   * - SS
     - 288.0
     - 150.6
     - 115.6
     - 107.2
   * - TT
     - 217.2
     - 110.1
     - 85.5
     - 79.4
   * - FF
     - 177.2
     - 86.6
     - 69.1
     - 63.6

The port budgets below count from the mean clock arrival at the registers.
With the constraints' drivers (``BUFx4_ASAP7_75t_R`` on ``clk``,
``BUFx2_ASAP7_75t_R`` on ``apb_clk``), sign-off of r07 measured that mean at
259.5, 188.1 and 148.0 ps for ``clk`` and 147.8, 105.0 and 81.0 ps for
``apb_clk`` (SS, TT, FF).

Timing at the ports
~~~~~~~~~~~~~~~~~~~

The block was timed with the external delays below, counted from the mean
clock arrival at its registers, with a minimum of 0 ps. The chip's paths to
and from each edge must fit within them.

.. list-table::
   :header-rows: 1

   * - ports
     - input and output delay
     - driver and load assumed
   * - south (``mc_*``)
     - 330 ps
     - ``BUFx4_ASAP7_75t_R``, 4 fF
   * - north (``fab_*``)
     - 425 ps
     - ``BUFx2_ASAP7_75t_R``, 10 fF
   * - west (``apb_*``)
     - 5 ns
     - ``BUFx2_ASAP7_75t_R``, 5 fF
   * - ``rst_n``, ``scan_en``, chains 1 to 19
     - 425 ps
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - chain 0 (``scan_in[0]``, ``scan_out[0]``), from ``apb_clk``
     - 425 ps
     - ``BUFx4_ASAP7_75t_R``, 10 fF

In ``shift`` every port has 5 ns of input and output delay from its own
clock, with ``BUFx2_ASAP7_75t_R`` as the driver and 5 fF of load.

The Liberty views of r12 agree with the block's own timing within 4.5 ps on
every port arc at every corner, with the locked drivers and loads as well as
with ideal ports. With a driver, the view sees a port as its lumped pin
capacitance, so its hold arcs read up to 3.5 ps early, and the top should keep
4 ps of hold margin at the block's inputs (Velvetleaf-IME timing views and
their check).

Hold margin
~~~~~~~~~~~

Sign-off of r07 met hold with the 8 ps hold uncertainty in both modes at
every corner. Paths that touch the memory macros are estimates.

.. list-table::
   :header-rows: 1

   * - worst hold slack (ps)
     - SS
     - TT
     - FF
   * - inside the block, ``func`` and ``shift``
     - +31.9
     - +18.2
     - +10.9
   * - from an input port (``fab_req_addr[0]``), ``func``
     - +47.5
     - +27.2
     - +18.1
   * - to an output port, ``func``
     - +89.0
     - +62.6
     - +46.4

Flat timing of a block inside its top has read hold inside the block 4 to
6 ps worse than the block timed alone (the sign-off command's closing notes,
ASAP7). A flat run of the chip at FF should therefore show +4.9 to +6.9 ps on
the worst path inside an instance, and the chip must keep every path inside
each instance at 0 ps or more with the same 8 ps uncertainty. The hand-off
SPEF serves for the flat run. Read with the layout of r07 at FF, it gives
+11.3 ps inside the block against sign-off's +10.9 ps.

Scan
----

The block has 20 scan chains of SDFH flops, which have an inverting output
only, so each stage inverts. A chain of odd length returns the complement of
the bits shifted in, and a chain of even length returns them true. The
lengths are those of the stitch of r07, and the scan flush of r07 passed
every chain.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - output
     - pins on the east edge (y, um)
   * - 0
     - ``apb_clk``
     - 87
     - inverted
     - ``scan_in[0]`` 93.132, ``scan_out[0]`` 93.612
   * - 1 to 6, 8 to 12, 14 to 18
     - ``clk``
     - 365
     - inverted
     - ``scan_out[k]`` at 3.324 + 4.944 (k - 1), ``scan_in[k]`` 0.48 above
   * - 7, 13, 19
     - ``clk``
     - 366
     - true
     - by the same rule
   * - ``scan_en``
     - both
     -
     -
     - 49.308

Chain k (1 to 19) runs through the k-th band of flops from the south, so its
two pins sit at the band's height. A full load takes 366 shift cycles, 3.66 us
at 10 ns.

In release 1.3 the lock flop joins one chain beside the configuration
registers, which changes that chain's length and so its polarity. In
``velvetleaf_ime_eco1`` chain 14 holds 366 flops and returns its bits true.
In ``velvetleaf_ime_1200_eco1`` chain 13 holds 367 flops and returns them
inverted, and a full load takes 367 shift cycles. The other chains are those
of release 1.2. Release 1.4 keeps the chains of release 1.3, because the
spare flops are on no chain.

``scan_en`` is held at 0 in functional operation. In ``shift`` it is timed as
an input of both clocks at 10 ns with the tester's budget, so its edges into
and out of capture are checked at every scan flop and clock gate. It must
change no earlier than the block's mean clock arrival after a shift-clock edge
and settle within 5 ns of it. On the layout of r07 with sign-off's extraction
(run r10), ``scan_en`` drives 7,117 pins (7,025 scan flops and 92 clock gates)
and reaches them 224 to 1,446 ps after its pin at SS and 119 to 771 ps at FF.
Its worst setup slack is +3,258 ps at SS and its worst hold slack +78.0 ps at
FF. Because the tree takes longer than one core period, ``scan_en`` may change
only between shift-clock edges, never at the functional period.

Resets
------

``rst_n`` and ``apb_rst_n`` are active low and may be asserted and released
at any time. They are synchronized inside the block. Each must be held for its
minimum length with both clocks running. ``rst_n`` needs 48 ``clk`` cycles in
``velvetleaf_ime`` and 54 in ``velvetleaf_ime_1200``, and ``apb_rst_n`` needs 4
``apb_clk`` cycles in both. A reset generator that serves both grades can
count 54 cycles. Either reset may be asserted alone.
``apb_rst_n`` is the reset of the APB bus, so the APB master is reset with
it. Each instance can be reset alone, and software programs the keys of each
instance separately.

Rules for the controller and the fabric
---------------------------------------

The controller must keep these rules for each instance:

- it returns exactly two beats per read, beat 0 and then beat 1, and may
  interleave the beats of different tags,
- it samples the first beat of a read at least 16 cycles after it took the
  request,
- it waits for ``mc_rsp_ready``,
- while ``rst_n`` is asserted, it discards all reads that it has taken from
  this instance and all return beats that it holds for it, including a
  request that it takes at the first edge in reset, so that no beat of an
  earlier read remains when ``rst_n`` rises.

The last rule is stated in the Velvetleaf-IME interface specification,
section Resets, Rules around a core reset. It is needed because a tag carries
no record of the reset, so the block cannot detect a stale beat. If the rule
is broken, a stale beat leaves with ``fab_rsp_err`` set, which the fabric
takes as a false error on a reused tag. If the beat arrives after the reused
tag's new mask has been written, it is decrypted with the new line's keys and
leaves as good data, and being a last beat it clears the tag's flag, so the
new line's own beats leave with the error. A controller that needs more than
the grade's minimum (48 or 54 cycles) to discard its reads must be given a
longer reset.

The fabric must keep these rules:

- it samples ``fab_rsp_valid`` in every cycle, because the plaintext has no
  ready, and reserves a buffer for the line when it issues the tag,
- it reissues a tag only from the edge at which it samples the tag's last
  plaintext beat,
- it retires all tags that it has outstanding at the instance when
  ``rst_n`` is asserted, including requests that the block took at the two
  edges before the reset took effect, and ignores ``fab_rsp_valid`` while
  ``rst_n`` is asserted.

Two-lane part
-------------

``velvetleaf_ime_lanes2`` is a new part, not a drop-in for the four-lane
slot. It has the ports, registers and rules of ``velvetleaf_ime`` with the
function of release 1.4, two cipher lanes at ``clk`` 0.941 ns, a smaller
outline and pin positions of its own. Its package is built by ``make
PART=lanes2 handoff`` (Velvetleaf-IME hand-off views and their checks). The
figures below are from run r25, whose final DEF the clean build of release
1.5 rebuilt byte for byte.

Function at the ports
~~~~~~~~~~~~~~~~~~~~~

``mc_rsp_ready`` is high at the first edge out of a core reset and at every
other edge after it, so the part takes one return beat every two cycles
(17.0 GB/s at 0.941 ns). A beat taken at an edge reaches the fabric 11
cycles later. A beat presented while ``mc_rsp_ready`` is low waits one edge,
so it leaves at most 12 cycles after its first presentation. The request path
is that of the four-lane part (2 cycles). The controller's rules above hold
unchanged, with ``mc_rsp_ready`` paced this way (Velvetleaf-IME interface
specification, section Parts).

Outline and pins
~~~~~~~~~~~~~~~~

The macro is a rectangle of 173.340 x 86.670 um with the long edges north and
south, and the core is inset as in the four-lane part (2.16 um east and west,
1.08 um north and south). The rules for R0 and MY of section Outline and
orientation apply. Every pin is a 0.024 x 0.300 um rectangle at the die edge,
on the M5 tracks on the long edges and on the M4 tracks on the short ones.
Each south pin whose name with ``fab_`` in place of ``mc_`` names a north pin
sits at that pin's x offset.

.. list-table::
   :header-rows: 1

   * - pins
     - edge, layer
     - place (um, R0)
   * - ``fab_req_*`` (56), ``mc_req_*`` (56)
     - north, south, M5
     - x 39.996 to 84.348
   * - ``rst_n``, ``clk``, ``mc_rsp_ready``
     - south, M5
     - x 85.692, 86.652, 87.612
   * - ``fab_rsp_valid``, ``_tag``, ``_last``, ``_err`` and their ``mc_rsp_*`` twins
     - north, south, M5
     - x 88.572 to 98.172
   * - lane 0: ``fab_rsp_data``, ``mc_rsp_data`` bits 0 to 63 and 128 to 191
     - north, south, M5
     - x 123.852 to 144.684
   * - lane 1: the same buses, bits 64 to 127 and 192 to 255
     - north, south, M5
     - x 150.156 to 171.084
   * - ``apb_*`` (83), ``apb_clk`` lowest
     - west, M4
     - y 2.076 to 33.564, 0.384 um apart
   * - ``scan_in``, ``scan_out`` (20 each), ``scan_en``
     - east, M4
     - y 3.132 to 84.444

Inside a lane's range bit b of the lower half and bit b of the upper half
alternate from west to east: lane 0 has ``[0]``, ``[128]``, ``[1]``,
``[129]`` up to ``[63]``, ``[191]``, and lane 1 ``[64]``, ``[192]`` up to
``[127]``, ``[255]``. Each 64-bit slice rises from west to east, but the
whole bus does not, so a controller or fabric port that presents the bus in
plain order must cross its bits in the channel. The lane columns stand
above their pins, and every slice is matched north to south.

Instance pitch
~~~~~~~~~~~~~~

The routing trial of run r25 placed four instances in R0 181.056 um apart
(a gap of 7.716 um, the least above 7.68 um that keeps the pitch on the
0.048 um M5 track grid), with the chip's M8 straps over the blocks and
nothing of the chip over a block. The router routed it in full on M2 to M7
with no marker. At the busiest cut of a channel 124 nets use 124 of 493
tracks (M3 28 to 34, M5 62 to 69, M7 28 or 29), so 369 stay free. A smaller
gap has not been tried.

Clocks
~~~~~~

``clk`` enters at the centre of the south edge (x 86.652 um, M5) and
``apb_clk`` at the lowest APB pin of the west edge (y 2.076 um, M4), with
the periods of section Clock entry and latency. The project's clock script
measured on the routed layout, with sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ps)
     - skew (ps)
     - port registers from the mean (ps)
     - ``clk`` max / min in the views (ps)
     - ``apb_clk`` max / min in the views (ps)
   * - SS
     - 264.4
     - 55.0
     - 32.0
     - 242.3 / 130.0
     - 86.0 / 77.7
   * - TT
     - 193.2
     - 42.4
     - 25.5
     - 180.1 / 92.6
     - 64.6 / 57.4
   * - FF
     - 154.6
     - 37.2
     - 21.6
     - 145.7 / 71.2
     - 52.3 / 45.8

The views state the latency for a rising edge at 0 ps input transition, as
in the four-lane part, and the minimum is a tag-state macro's clock pin. With
the constraints' drivers, sign-off measured the mean clock arrival at the
registers at 226.8, 164.0 and 129.3 ps for ``clk`` and 109.3, 77.6 and
60.1 ps for ``apb_clk`` (SS, TT, FF). The port budgets of section Timing at
the ports count from that mean, with the same delays, drivers and loads.

Timing and hold margin
~~~~~~~~~~~~~~~~~~~~~~

Sign-off met setup with +121.0 ps at SS in ``func`` and hold with the 8 ps
hold uncertainty in both modes at every corner.

.. list-table::
   :header-rows: 1

   * - worst hold slack (ps)
     - SS
     - TT
     - FF
   * - inside the block, ``func`` and ``shift``
     - +30.0
     - +17.0
     - +10.0
   * - from an input port, ``func``
     - +90.0
     - +66.4
     - +33.7
   * - to an output port, ``func``
     - +71.1
     - +41.9
     - +42.3

The views agree with the block's own timing within 2.6 ps on every port arc
at every corner, with the locked drivers and loads as well as with ideal
ports. With a driver their hold arcs read up to 2.1 ps early
(``fab_req_addr[26]`` at FF), so a top that times hold from the views should
keep 3 ps of hold margin at the block's inputs. The rule for flat timing in
section Hold margin holds as well: a flat run should show +4.0 to +6.0 ps on
the worst path inside an instance at FF, and every path inside an instance
must stay at 0 ps or more.

Scan, resets and power
~~~~~~~~~~~~~~~~~~~~~~

The part has the same 20 chains and ports as the four-lane part. Chain 0
holds 87 flops on ``apb_clk``, and chains 1 to 19 hold 284 or 285 flops on
``clk``. A core reset must last at least 48 ``clk`` cycles, as in the
released grade. Sign-off estimated 74.0 mW at TT over the bench's workload,
with 1.90% of static IR drop from the M7 straps.

