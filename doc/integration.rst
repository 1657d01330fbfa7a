Velvetleaf-IME integration notes
================================

Velvetleaf-IME is delivered as one hardened ASAP7 macro, ``velvetleaf_ime``,
which the SoC places four times side by side, one instance per pair of LPDDR5X
channels, between the controllers on the south and the coherent fabric on the
north. The function, ports and registers are given in the Velvetleaf-IME
specification and the Velvetleaf-IME interface specification.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - content
   * - GDS
     - the routed block with the macros' layouts merged
   * - LEF
     - abstract with the die outline, signal pins on M5 (north and south)
       and M4 (west and east), supply pins on M7, and obstructions on M1 to
       M7
   * - Liberty, SS
     - 0.63 V, 100 C
   * - Liberty, TT
     - 0.70 V, 25 C
   * - Liberty, FF
     - 0.77 V, 0 C
   * - netlist
     - Verilog of the routed block, with scan stitched
   * - SPEF
     - parasitics extracted from the routed block. The kit has one
       extraction set, so one file serves every corner.
   * - SDC
     - the block's constraints for the modes ``func`` and ``shift``

Each Liberty view is built from the routed block with its extracted
parasitics, one corner per session. Its port arcs and its clock latency must
agree with the block's own timing in the same context within 5 ps, and the
project's view check compares them at every corner. The LEF is checked
against the layout by sign-off, for size, pins and obstructions. The results
stand in the run records of the release build.

Placement
---------

The macro is a rectangle of aspect 2:1 with the long edges north and south.
The floorplan of the trial synthesis at commit 09ba7da makes it
192.240 x 96.120 um, with a core of 187.920 x 93.960 um. The size follows the
synthesized area, so the LEF of each release gives the final figure. The
block is placed in R0 or MY, so that north stays north.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - north
     - ``fab_*``, towards the fabric
     - M5
   * - south
     - ``mc_*``, ``clk`` and ``rst_n``, towards the controller
     - M5
   * - west
     - ``apb_*``
     - M4
   * - east
     - ``scan_*``
     - M4

The pin order is matched. Each plaintext bit leaves the north edge at the x
offset where its return bit enters the south edge, and each request bit leaves
the south edge at the x offset where it entered the north edge. More
generally, each south pin named ``mc_X`` sits below the north pin named
``fab_X``. Bit indices rise from west to east (from east to west in MY). The
chip can therefore route the return and request buses straight across the
channels to the controller and the fabric. ``clk`` is at the centre of the
south edge.

Four instances side by side need a routing channel between neighbours for the
APB and scan nets on the west and east edges, because the block obstructs M1
to M7 over its whole area. An x pitch between instances that is a multiple of
10 um keeps their M7 straps on one pattern.

Power
-----

The block's supply pins are its M7 straps, which run the full height of the
core. VDD and VSS straps each repeat every 10.0 um, offset by 5.0 um from each
other. The chip's M8 straps must cross them at a pitch of 10 um or finer, with
a via at each crossing, and M9 sits above. M8 and M9 carry no signal of the
block.

Below M7 the block's grid has M5 and M6 straps and M1 and M2 rails. Its
static IR drop is at most 2.5% of the supply on each rail at the workload's
power, measured from the M7 pins. The drop in the chip's grid down to those
pins comes on top of it and is part of the chip's budget. The block's
power is given by its sign-off run, with 2 mW counted for each
``fakeregfile_128x64`` and 3 mW for the key table.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``shift``
   * - ``clk``
     - south centre
     - 0.941 ns
     - 10 ns
   * - ``apb_clk``
     - west
     - 10 ns, asynchronous to ``clk``
     - 10 ns

The block's clock targets are an insertion delay from the clock pin to its
registers of at most 350 ps at every corner and at most 80 ps of skew. The
Liberty views give the insertion delay as the clock pin's latency, and the
chip's clock tree balances the four instances, the controllers and the fabric
with that latency. On the routed layout of run r07 the project's clock script
measured at most 322.3 ps of insertion delay and 77.0 ps of skew, both at SS.
The Liberty views state the clock latency of the block's own timing, and their
port arcs agree with it within 5 ps at TT and FF. At SS the setup arc of
``apb_psel`` is 8.1 ps early and the hold arc of ``mc_req_ready`` 5.6 ps late,
so paths through those two ports should be timed flat at SS until the views
agree there too.

``scan_en`` is held at 0 in functional operation, and ``shift`` holds it at 1
with both clocks at 10 ns. The block has 20 scan chains. Chain 0
(``scan_in[0]`` to ``scan_out[0]``) is in the ``apb_clk`` domain and chains 1
to 19 are in the ``clk`` domain, with at most 400 flops each.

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

Resets
------

``rst_n`` and ``apb_rst_n`` are active low and may be asserted and released
at any time. They are synchronized inside the block. Each must be held for its
minimum length with both clocks running, 48 ``clk`` cycles for ``rst_n`` and
4 ``apb_clk`` cycles for ``apb_rst_n``. Either may be asserted alone.
``apb_rst_n`` is the reset of the APB bus, so the APB master is reset with
it.

Rules for the controller and the fabric
---------------------------------------

The controller must keep these rules for each instance:

- it returns exactly two beats per read, beat 0 and then beat 1, and may
  interleave the beats of different tags,
- it samples the first beat of a read at least 16 cycles after it took the
  request,
- it waits for ``mc_rsp_ready``,
- while ``rst_n`` is asserted, it discards all reads that it has taken from
  this engine and all return beats that it holds for it, so that no beat of
  an earlier read remains when ``rst_n`` rises.

The last rule is needed because a tag carries no record of the reset, so the
block cannot detect a stale beat. If the rule is broken, a stale beat leaves
with ``fab_rsp_err`` set, which the fabric takes as a false error on a reused
tag. If the beat arrives after the reused tag's new mask has been written, it
is decrypted with the new line's keys and leaves as good data. A controller
that needs more than 48 cycles to discard its reads must be given a longer
reset.

The fabric must keep these rules:

- it samples ``fab_rsp_valid`` in every cycle, because the plaintext has no
  ready, and reserves a buffer for the line when it issues the tag,
- it reissues a tag only from the edge at which it samples the tag's last
  plaintext beat,
- it retires all tags that it has outstanding at the instance when
  ``rst_n`` is asserted, and ignores ``fab_rsp_valid`` while ``rst_n`` is
  asserted.

Software programs the keys of each instance separately, and each instance
can be reset alone.
