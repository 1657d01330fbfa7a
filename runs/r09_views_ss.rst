r09 Liberty views at SS
=======================

The views of r08 agreed with the routed block within 5 ps at TT and FF, but at
SS the setup arc of ``apb_psel`` was 8.1 ps early and the hold arc of
``mc_req_ready`` 5.6 ps late. The layout and extraction of r08 are unchanged in
this run. Only the views stage ran again, with the final database, extraction
and netlist held by ``make -o``, and then the views check.

The two paths were read stage by stage at SS in the block's own timing
(OpenROAD, as sign-off times it) and in the router's timing that writes the
views. The derates are counted once on both sides. The view's delay arcs
(clock to output, clock tree) are nominal, and the views' constraints derate
them in the wrapper as the top will. The setup and hold arcs carry the derates
of the block's inner paths (the setup arc of ``apb_psel`` falling is 229.4 ps
with the derates and 209.3 ps without), and no check derate falls on the view
cell. The compared table point is the one of the block's ideal ports (0 ps on
clock and data), and the port's own wire is in the arc on both sides
(``apb_psel``: 8.0 fF, 3.9 ps, 11.8 ps of slew at its port buffer).

The difference enters at gates that have two inputs on one net. The router
times such inputs as switching together, and sign-off's timer does not. On
``apb_psel`` falling the router's worst path runs through ``u_apb._251_``
(AO32x1, A2 and A3 both on ``u_apb._103_``), the block's through
``u_apb._260_``::

  router    u_apb._251_/Y (AO32x1)   47.513   required at the port  9741.4 ps
  block     u_apb._260_/Y (AO32x1)   42.038   required at the port  9745.7 ps

On ``mc_req_ready`` rising the hold path ends at ``u_req_path._0764_`` (AO32x1,
A1 and A3 both on ``u_req_path._0431_``), which the router made 5.1 ps faster::

  router    u_req_path._0764_/Y  slew  8.785  delay 23.973  hold slack 107.232 ps
  block     u_req_path._0764_/Y  slew 11.313  delay 29.070  hold slack 112.864 ps

The effect scales with the cells' delay, so it grew from FF to SS. The views
stage hook now turns the router's joint-input timing off beside its sign-off
aim, and the views were written again from the final layout of r08.

One table point per arc, at ideal ports, in the functional mode, did not cover
the context that the specification means, since the block's ports are timed
with the locked driving cells and loads and a top adds its own wire. The check
was widened. Besides the views' own constraints (ideal ports and the
locked loads, context ``plain``) it now times both sides with the functional
constraints, with the locked driving cells on every input and clock port
(``locked``), and with those drivers and 20 fF on every output (``load``). It
reads 12 sessions, at most 3 at once on one thread each, in 2 min 51 s. The
worst difference by corner, context and arc kind is below. Clock latency agreed
within 0.1 ps, and the output arrivals were the same on both sets of views.

.. list-table::
   :header-rows: 1

   * - corner
     - context
     - setup, r08 views
     - setup, r09 views
     - hold, r08 views
     - hold, r09 views
     - outputs, r09 views
   * - SS
     - plain
     - -8.1 (fail)
     - -3.2
     - +5.6 (fail)
     - +0.1
     - -1.3
   * - SS
     - locked
     - -9.2 (fail)
     - -4.3
     - +6.4 (fail)
     - -3.0
     - +1.3
   * - SS
     - load
     -
     -
     -
     -
     - +1.5
   * - TT
     - plain
     - -4.0
     - -1.2
     - +3.5
     - +0.1
     - -0.8
   * - TT
     - locked
     - -5.2 (fail)
     - -4.4
     - +4.3
     - -3.7
     - +1.2
   * - TT
     - load
     -
     -
     -
     -
     - +1.3
   * - FF
     - plain
     - -2.7
     - -1.0
     - +3.2
     - -0.1
     - -0.6
   * - FF
     - locked
     - -4.1
     - -3.7
     - +3.8
     - -3.0
     - +1.0
   * - FF
     - load
     -
     -
     -
     -
     - +1.1

All figures are in ps, the view's figure less the block's. On the r08 views the
check failed 5 arc kinds, so the new contexts were also seen to fail. On the r09
views it ends ``views match: 0 failed``.

What is left stays within the limit but was not removed. In ``plain`` the
setup arcs of ``apb_psel`` and ``apb_penable`` falling are 3.2 ps early at SS,
and the offset does not change with the derates (3.1 ps with and without). The
views' setup tables also rise less steeply with the input slew than the
block's timing does, and this was not explained further. In ``locked`` the
driver sees the port as the view's lumped pin capacitance. At
``apb_paddr[6]``, whose port net has 10.1 fF of wire over 57 um, the driver
takes 27.5 ps in the wrapper against 22.9 ps into the extracted net. That
makes the view up to 4.4 ps early in setup and 3.7 ps early in hold, which is
on the optimistic side for hold at the top. In ``load`` the block's input
required times move by up to 0.2 ps, because some output nets (such as
``apb_prdata[29]``) also feed inner gates. A view cannot show that.

Not checked: the shift mode, which the views do not carry; table points other
than the three contexts; and the macros, whose typical-only views make every
figure that rests on them an estimate. The router's model writer gave the same
SS view with and without ``set_driving_cell`` in its constraints, so the
driving-cell hazard of the library notes does not show with it. The views are
still written without driving cells.
