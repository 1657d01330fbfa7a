Velvetleaf-IME hand-off views and their checks
==============================================

The routed macro ``velvetleaf_ime`` is handed over in two speed grades, each
with a Liberty view at each of three corners, written from the routed block
and the same extraction that sign-off makes of it.
The top times each of the four instances from these views with its own
constraints and derates, so every port arc and the clock latency of a view
must agree with the block's own timing in the same context within 5 ps. The
figures of ``velvetleaf_ime`` below are from run r12, the whole sign-off of
release 1.0, and hold for releases 1.1 (run r14) and 1.2 (run r19), whose
layout and views are the same. The figures of ``velvetleaf_ime_1200`` are from
run r19. The LEF abstract opens its pins to a top's router, and a routing
trial of four instances checks that.

Building
--------

Every make target builds ``velvetleaf_ime`` in ``build/``. ``GRADE=1200`` selects the 1.2 GHz
grade in ``build/velvetleaf_ime_1200/`` (``design_1200.json``,
``signoff/velvetleaf_ime_1200.toml``). ``ECO=eco1``, ``ECO=spares`` or ``ECO=eco2`` selects a
later layout of the grade in the folder of that name under the grade's, each made from the one
before it (``design_eco1.json`` or ``design_1200_eco1.json``, ``signoff/velvetleaf_ime_eco1.toml``
or ``signoff/velvetleaf_ime_1200_eco1.toml``, and so on). ``make ECO=spares spare_plan`` prints
the spare script's planned sites without placing anything. ``PART=lanes2`` selects the
derivative in ``build/velvetleaf_ime_lanes2/`` (``design_lanes2.json``,
``signoff/velvetleaf_ime_lanes2.toml``), built from the frozen sources with ECO1's, ECO2's and
its own patches in ``derivative/lanes2/``, with its own floorplan and a stage that places its
spare clusters before the clock tree. It takes no ``GRADE`` or ``ECO``. ``make PART=lanes2
signoff_config`` builds and signs it off, and ``make PART=lanes2 release_config`` makes its
release run.

The test command ``make ci`` runs three streams side by side, one for each build folder, each
writing its log to ``build/ci_logs/``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - configuration
     - steps
   * - ``velvetleaf_ime``
     - the reference model's tests; the sign-off command's function group on the RTL (lock,
       design, bench, mutants, coverage); synthesis and its equivalence proof; the flow to
       placement and the proof of the placed netlist; the early sign-off on the placed
       layout; the floorplan and scan targets; the bench of ECO1 and of ECO2 on their
       patched RTL (lock, design, bench)
   * - ``velvetleaf_ime_1200``
     - the same steps but the model's tests
   * - ``velvetleaf_ime_lanes2``
     - lock, design and bench on the derivative's patched sources; synthesis and its
       equivalence proof; the flow to placement; the early sign-off on the placed layout;
       the floorplan and scan targets

The spare layouts run ECO1's sources. Every step counts, and any miss fails the test.

The release is built by these commands, in this order:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - command
     - result
   * - ``make signoff``
     - for each grade, every stage to GDS and the views, the whole sign-off and the project's
       own checks, then the same for the grade's ECO1, spare and ECO2 layouts, each made from
       the one before; for the derivative the same, followed by its release run with the
       release bars and every fault. The two grades and the derivative run as three streams
       side by side, each with ``SIGNOFF_JOBS`` checks at once and its log in
       ``build/signoff_logs/``, after the released grade's views, which the other grade's
       drop-in check reads: nine configurations. ``GRADE=`` or ``GRADE=1200`` picks one
       grade, ``ECO=`` with nothing, ``eco1``, ``spares`` or ``eco2`` one of its
       configurations, and ``PART=lanes2`` the derivative
   * - ``signoff run signoff/velvetleaf_ime_spares.toml --release --out build/spares/signoff_release``
     - the release bars and every fault, on that build
   * - ``signoff run signoff/velvetleaf_ime_eco2.toml --release --out build/eco2/signoff_release``
     - the same for ECO2
   * - the same two for ``velvetleaf_ime_1200_spares`` and ``velvetleaf_ime_1200_eco2``, with
       ``--out`` in ``build/velvetleaf_ime_1200/spares/`` and ``build/velvetleaf_ime_1200/eco2/``
     - the same for the grade
   * - ``make handoff``
     - the packages of release 1.4 in ``build/eco2/handoff/velvetleaf_ime_eco2/`` and
       ``build/velvetleaf_ime_1200/eco2/handoff/velvetleaf_ime_1200_eco2/``, each from its
       release run (``ECO=eco1`` packs a grade's release 1.3 layout, ``ECO=`` its release 1.2
       layout), and the derivative's package of release 1.5 in
       ``build/velvetleaf_ime_lanes2/handoff/velvetleaf_ime_lanes2/`` (``PART=lanes2`` alone)

``SIGNOFF_ARGS=--record`` makes ``make signoff`` write the run's figures to runs/signoff.csv.
``make views`` writes the LEF abstract, the Liberty views at SS, TT and FF, the final netlist
and the SPEF that they were written from into the configuration's ``pnr/views/``. ``make
check_top_trial`` routes four instances from the LEF abstract alone. ECO1, the spare cells
and ECO2 are described in the Velvetleaf-IME specification, sections ECO1: key-table lock,
Spare cells and ECO2: read-only registers refuse writes, and what an integrator needs to pick
a part in the Velvetleaf-IME integration notes.

Packages
--------

The released part of each grade is its latest layout, which is the layout of
ECO2 (release 1.4). Each configuration is built in its own folder, and
``make handoff`` packs each grade's ECO2 layout after its release run, which
sign-off writes to ``signoff_release/`` in the ECO's build folder
(``HANDOFF_SIGNOFF`` names another). Every file in a package is named by its
configuration, and every view in it (GDS, LEF, Liberty, netlist, SPEF and SDC) describes the cell
``velvetleaf_ime``, so the chip's netlist does not change with the grade or
the release.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - configuration
     - command
     - package
   * - ``velvetleaf_ime_eco2``, ``clk`` 0.941 ns, release 1.4
     - ``make GRADE= handoff``
     - ``build/eco2/handoff/velvetleaf_ime_eco2/``
   * - ``velvetleaf_ime_1200_eco2``, ``clk`` 0.833 ns, release 1.4
     - ``make GRADE=1200 handoff``
     - ``build/velvetleaf_ime_1200/eco2/handoff/velvetleaf_ime_1200_eco2/``
   * - ``velvetleaf_ime_spares``, the base layers of release 1.4
     - ``make GRADE= ECO=spares handoff``
     - ``build/spares/handoff/velvetleaf_ime_spares/``
   * - ``velvetleaf_ime_1200_spares``, the base layers of release 1.4
     - ``make GRADE=1200 ECO=spares handoff``
     - ``build/velvetleaf_ime_1200/spares/handoff/velvetleaf_ime_1200_spares/``
   * - ``velvetleaf_ime_eco1``, release 1.3
     - ``make GRADE= ECO=eco1 handoff``
     - ``build/eco1/handoff/velvetleaf_ime_eco1/``
   * - ``velvetleaf_ime_1200_eco1``, release 1.3
     - ``make GRADE=1200 ECO=eco1 handoff``
     - ``build/velvetleaf_ime_1200/eco1/handoff/velvetleaf_ime_1200_eco1/``
   * - ``velvetleaf_ime``, release 1.2
     - ``make GRADE= ECO= handoff``
     - ``build/handoff/velvetleaf_ime/``
   * - ``velvetleaf_ime_1200``, release 1.2
     - ``make GRADE=1200 ECO= handoff``
     - ``build/velvetleaf_ime_1200/handoff/velvetleaf_ime_1200/``
   * - ``velvetleaf_ime_lanes2``, two lanes, release 1.5
     - ``make PART=lanes2 handoff``
     - ``build/velvetleaf_ime_lanes2/handoff/velvetleaf_ime_lanes2/``

``make handoff`` alone packs both grades of release 1.4 and the two-lane
part of release 1.5. The two-lane part is a part of its own, with its own
outline and pins, and not a drop-in for the four-lane slot, so its package
holds no drop-in check. Its base layers are those of its own final layout,
whose SHA-256 is committed (Velvetleaf-IME specification, section Derivative
velvetleaf_ime_lanes2, Spare cells).

The base layers of release 1.4 are those of each grade's spare layout, whose
GDS the spare package holds. The SHA-256 of the spare layout's DEF is
committed, and every build of the spare layout is held to it
(Velvetleaf-IME specification, section Spare cells, Taped-out base layers).
The GDS of ECO2 differs from the spare layout's GDS only in its metal and
via layers, because ECO2's frozen check keeps every cell of the spare layout,
fill cells included, in its place and on its master.

A package holds ``gds/``, ``lef/``, ``lib/`` (SS, TT and FF), ``netlist/``,
``spef/`` and ``sdc/`` (``func`` and ``shift``, resolved on the final layout),
sign-off's timing and IR-drop reports of the release run under ``reports/``,
the log of the views check run again with the release run's extraction, the
logs of the abstract check and the routing trial on the packaged LEF, this
note and the integration notes under ``doc/``, and MANIFEST.tsv with the
commit and each file's SHA-256. Every package but that of ``velvetleaf_ime``
also holds the log of the drop-in check on its packaged LEF, against the LEF
of ``velvetleaf_ime`` for the grade and against the grade's release 1.2 LEF
for an ECO or a spare layout. The packing stops if the sign-off report does
not describe the layout, netlist and constraints at hand.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - corner
     - file
   * - SS
     - 0.63 V, 100 C
     - ``velvetleaf_ime_ss.lib``
   * - TT
     - 0.70 V, 25 C
     - ``velvetleaf_ime_tt.lib``
   * - FF
     - 0.77 V, 0 C
     - ``velvetleaf_ime_ff.lib``

In the package of ``velvetleaf_ime_1200`` the files are named
``velvetleaf_ime_1200_ss.lib`` and so on. ``make views`` writes them into
``build/pnr/views/`` (``build/velvetleaf_ime_1200/pnr/views/`` with
``GRADE=1200``), one corner a session, so that no view takes delays from another corner. The parasitics are extracted
from the final DEF by OpenROAD with the platform's rules and the platform's
resistance of each cut, which gives the same SPEF as sign-off's extraction
apart from its date line. The router's own extraction has no cut resistance,
and views written from it were 10 to 14 ps faster than the block as sign-off
times it (run r12). They are written in the
functional mode from the functional constraints without their driving cells,
so that the top counts its own drivers once. The router's sign-off aim and its
timing of gate inputs that share a net as one joint transition are turned off
first, because the block is signed off by a timer that has neither.

The views follow the usual convention for a hardened block:

* Clock-to-output arcs and the clock tree arcs are nominal. The top applies
  its own late and early derates to them, as to any cell.
* Setup and hold arcs at the inputs include the block's internal derates (5%,
  and 10% on the macros). The top cannot derate paths inside the instance, and
  must not add a check derate on it.
* The clock ports carry no driver delay, and input slews index the tables
  from 0 ps. The top's driver and wire at each port are timed at the top.

Check
-----

``make check_views_match`` times the routed block and a wrapper that holds
the view as its only cell, each corner and context in a session of its own, at
most three at once. The block is read from the final DEF with its extracted
parasitics by OpenROAD, as sign-off reads it. Both sides get the same
constraints and derates. The figures compared are these:

.. list-table::
   :header-rows: 1

   * - kind
     - figure, for each port and edge
   * - setup
     - required time at each input for the latest data
   * - hold
     - required time at each input for the earliest data
   * - output max, output min
     - latest and earliest arrival at each output from the clock edge
   * - latency max, latency min
     - latest and earliest nominal clock arrival at the block's registers,
       against the clock tree arcs that the view states for a clock without
       slew

Each kind is compared in these contexts:

.. list-table::
   :header-rows: 1

   * - context
     - constraints
     - kinds
   * - plain
     - the views' own constraints: ideal input and clock ports, the locked
       output loads
     - all
   * - locked
     - the functional constraints: the locked driving cell on every input and
       clock port, the locked output loads
     - setup, hold, outputs
   * - load
     - the locked driving cells, 20 fF on every output
     - outputs

An arc fails at a difference over 5 ps. A port arc that one side has and the
other lacks, a session that does not finish, a missing view or an unread
figure fails the check too.

Results
-------

Run r12 checked the views at SS, TT and FF on the final layout with sign-off's
extraction, with 786 input arcs and 756 output arcs in each context and the
latency of both clocks in the plain context. Every arc agreed within 5 ps. The
largest differences, the view's figure less the block's, were these (in ps):

.. list-table::
   :header-rows: 1

   * - corner
     - context
     - setup
     - hold
     - outputs
     - latency
   * - SS
     - plain
     - -3.3
     - +0.1
     - -1.0
     - 0.0
   * - SS
     - locked
     - -4.5
     - -3.0
     - +1.3
     -
   * - SS
     - load
     -
     -
     - +1.5
     -
   * - TT
     - plain
     - -1.1
     - +0.1
     - -0.7
     - 0.0
   * - TT
     - locked
     - -4.1
     - -3.5
     - +1.2
     -
   * - TT
     - load
     -
     -
     - +1.4
     -
   * - FF
     - plain
     - -1.0
     - -0.1
     - -0.5
     - 0.0
   * - FF
     - locked
     - -3.7
     - -3.1
     - +1.2
     -
   * - FF
     - load
     -
     -
     - +1.1
     -

Run r19 checked the views of ``velvetleaf_ime_1200`` in the same way, on its
own final layout and extraction at 0.833 ns. Every arc agreed within 5 ps. The
largest differences were these (in ps):

.. list-table::
   :header-rows: 1

   * - corner
     - context
     - setup
     - hold
     - outputs
     - latency
   * - SS
     - plain
     - -3.5
     - +0.1
     - -1.0
     - 0.0
   * - SS
     - locked
     - -4.5
     - -3.9
     - +1.3
     -
   * - SS
     - load
     -
     -
     - +1.2
     -
   * - TT
     - plain
     - -0.8
     - +0.2
     - -0.9
     - -0.5
   * - TT
     - locked
     - -4.4
     - -3.8
     - +1.1
     -
   * - TT
     - load
     -
     -
     - +1.1
     -
   * - FF
     - plain
     - -0.3
     - -0.1
     - -0.7
     - -0.7
   * - FF
     - locked
     - -3.6
     - -3.1
     - +1.0
     -
   * - FF
     - load
     -
     -
     - +1.1
     -

Run r20 checked the views of both ECOs of release 1.3 in the same way, with
the same result as their grades': every port arc within 4.5 ps, and the clock
latency within 0.1 ps (``velvetleaf_ime_eco1``) and 0.7 ps
(``velvetleaf_ime_1200_eco1``). ECO1 changes no port, and its paths end at
registers inside the block.

The release runs of 1.4 check the views of the spare and ECO2 layouts of both
grades in the same way. The spare cells are tied off and connect to no port,
and ECO2's paths run from registers to the error register inside the block,
so neither step adds a path to or from a port.

The two-lane part's views were checked the same way on its closed layout (run
r25, and in the release run of r26). Its tag and request inputs first ran up
to 105 um of wire to their first cell, and with the locked drivers the views
differed from the block by up to 5.4 ps in setup (``mc_rsp_tag[4]`` at SS,
run r24). Each input whose first cell stands more than 20 um from its pin now
has a buffer beside the pin (specification, section Derivative
velvetleaf_ime_lanes2, Clock tree), and the largest difference is 2.6 ps
(``fab_req_addr[26]`` in setup at FF). Its hold arcs read up to 2.1 ps early,
so a top that times hold from its views should keep 3 ps of margin at its
inputs.

The views of run r08 were written with the router's joint-input timing on and
failed the check at SS (setup 8.1 ps early at ``apb_psel``, hold 5.6 ps late
at ``mc_req_ready``) and in the locked context at TT. Run r09 records the
cause. Views written from the router's extraction then passed against that
extraction (r09) but missed by up to 14.2 ps against sign-off's (first run of
r12), which led to the extraction above.

In the locked context the driver sees each port as the view's lumped pin
capacitance, where the block has the extracted wire. On a long port net this
makes the view early in setup and in hold, by up to 4.5 ps in setup
(``apb_psel`` at SS) and 3.5 ps in hold (``apb_paddr[6]`` at TT, 10.1 fF of
wire), and in ``velvetleaf_ime_1200`` by up to 3.9 ps in hold
(``mc_rsp_tag[0]`` at SS). The hold side is optimistic, so a top that times
hold from the views of either grade should keep 4 ps of margin at the block's
inputs.

Abstract and routing trial
--------------------------

The abstract writer takes each pin's own wiring as an obstruction, and its
bloat joins the obstructions of neighbouring pins, so in release 1.0 every
one of the 775 pins lay under an obstruction of its own layer, 713 of them
wholly inside one rectangle. None of the writer's settings (bloat factors 0,
1 and 10, occupied layers, edge detail) left a pin open. ``make views`` now
passes the writer's LEF through a step of the project's own
(``flow/abstract_pins.py``), which reads the pins from that LEF and the
block's metal from the final DEF, cuts a strip beside each pin out of the
obstructions of its layer and writes the result with a header that says so.
The strips are as wide as the kit's spacing to wide metal (0.072 um on M4, M5
and M7), because the kit spaces an obstruction as metal of its drawn width.
A first cut at the least spacing (0.024 um) left 6,669 spacing markers in the
trial below. Five block wires on M5 inside the strips stay obstructed as
drawn.

``make check_abstract_match`` holds the LEF to the final layout. Besides
size, pins, pin plan, matched offsets and metal under obstructions, it fails
a pin under an obstruction of its layer, a pin with an obstruction within the
layer's least spacing beside it, and an obstruction within the spacing to
wide metal that is wider than the block's metal there.

``make check_top_trial`` builds a top from the kit's technology LEF and the
block's LEF alone, with no netlist or DEF of the block:

* four instances in R0 at the pitch of the integration notes (199.920 um,
  gap 7.68 um), with 7.68 um at both ends of the row and 4.8 um bands north
  and south
* one net and one top port on M5 for each of the 3,092 signal pins, straight
  above each north pin, straight below each south pin, and at the north end
  of its channel for each APB and scan pin
* keep-outs over each instance on M1 to M7, open only along the pins' strips,
  so that nothing of the chip is routed over a block
* the chip's M8 straps (1.6 um, VDD every 10 um from y 5 um and VSS from y
  10 um of the instance) across the row, with pdngen's vias onto the blocks'
  M7 supply pins

The router routes it globally and in detail on M2 to M7 with four threads.
The trial passes with no pin or port without an access point, no overflow in
the global route, a via at every crossing of a strap with a supply pin of its
net, no open net by its own connectivity check, no wire inside an outline
outside the pins' strips, and no marker of the router's rule check. It
reports each channel's used tracks at its busiest cut. Its fault narrows the
gap to 2.4 um, where the trial's ports no longer fit a channel.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 LEF (r13)
     - release 1.1 LEF (r13, r14)
   * - pins and ports without an access point
     - 0 of 6,184
     - 0 of 6,184
   * - global-route overflow
     - 0
     - 0
   * - crossings without a via
     - 0 of 1,444
     - 0 of 1,444
   * - open nets
     - 0 of 3,092
     - 0 of 3,092
   * - wires over a block
     - 0
     - 0
   * - rule-check markers
     - 48
     - 0
   * - busiest channel cut, used of tracks
     - 124 of 489
     - 124 of 489
   * - result
     - fail
     - pass

The router reached every pin of the release 1.0 LEF, even those under an
obstruction, but left 48 spacing markers (44 on M5, 4 on M4), the same 12
pins on each instance. A router or checker that takes an obstruction as
another net's metal finds no clear access to a pin inside one, which held for
713 pins, and this trial does not show how such a tool fares. On the release
1.1 LEF the top routed clean.

The two-lane part's trial places its four instances 181.056 um apart (gap
7.716 um, the least above the released gap that keeps the pitch on the M5
track grid). On its first LEF the router left one M5 end-of-line marker at
``mc_rsp_data[255]``, the last return pin, 0.1 um from the core's east edge
(run r24). The writer covers each pin's inner end with the landing of its via,
and over that pin the landing was a slab 23 nm tall that ended flush with the
pin, so the slab's end fell within the pin's end-of-line keep-out. Other pitches
only moved the marker to another instance's last pin. The derivative's abstract
step therefore widens a slab thinner than the layer's end-of-line width over the
pin's strip where it ends above a pin (``--widen-line-ends``), and the trial on
that LEF is clean (run r25). The released abstracts are written without the
option, as they were handed off, since it would change a few dozen of their
obstruction rectangles at row ends where their trials show no marker. The
derivative's fault narrows its gap to 2.436 um, which keeps its pitch on the
grid.

Drop-in check
-------------

``velvetleaf_ime_1200`` must fit the slot of ``velvetleaf_ime`` without any
change at the top. ``make GRADE=1200 check_dropin_match`` reads both LEF
abstracts and fails on any difference in the macro's name, class or size, in
the set of pins, or in a pin's direction, use, layer or rectangles, which must
be equal exactly. It names the first 20 differences by pin. The supply pins
are compared too, so the M7 straps that the chip's M8 straps cross stand in
the same places. The obstructions are not compared, because they follow each
grade's routing, and the abstract check holds the clear strip beside every
pin for each LEF on its own.

The check is one of the grade's own checks in ``make GRADE=1200 signoff``,
which first builds the released grade's views. Its fault moves
``mc_rsp_data[200]`` of the grade's LEF one M5 track east (0.048 um), and the
check then fails with ``FAIL pin mc_rsp_data[200] shapes differ``. In run
r19 the check compared 775 pins and 811 pin shapes and found no difference,
and the routing trial on the grade's LEF gave the same channel use as on the
released one.

An ECO must fit its grade's slot in the same way, so each ECO's LEF is held to
its grade's LEF of release 1.2 (``make ECO=eco1 check_dropin_match`` and
``make GRADE=1200 ECO=eco1 check_dropin_match``), as one of the ECO's own
checks. The spare and ECO2 layouts of release 1.4 are held the same way
(``ECO=spares`` and ``ECO=eco2``). The same fault, planted in the ECO's LEF,
fails it with the same message.

Not checked
-----------

* The shift mode. The views carry the functional mode only, and the top must
  take scan shift timing from the netlist and SPEF.
* Table points other than the three contexts, such as input slews far from
  the locked drivers' or loads over 20 fF.
* The macros have typical-only views, with a 10% derate in place of 5%. Every
  figure that rests on the paths through them is an estimate.
* The views were compared with OpenROAD's timing of the block, which is the
  timer of sign-off, but not by sign-off itself.
* The routing trial judges routing alone: no timing at the top, no crosstalk,
  no M9 grid and no IR drop at the top. It was routed by the flow's router
  only, and its M7 to M8 via arrays were not rule-checked on their own.
* The trial's ports stand at the channels' north ends, one M5 track each, so
  it cannot try a gap under 6.0 um, and it routes every APB and scan net on
  its own where a chip shares the APB bus. It tried R0 only.
* The drop-in check compares the abstracts, not the GDS of the two grades.
  Each LEF is held to its own final layout by the abstract check.
* The base layers of ECO2 are held to the taped-out ones through the DEFs
  (the committed SHA-256 of the spare DEF and the frozen check's base
  layers), not by a committed check of the GDS files. One comparison of the
  working build's GDS files (run r22, and run r23 for the grade's spare
  layout packed by tracks) found every cell instance of the spare layout's
  top cell in ECO2's at the same place and orientation, and the differences
  only in via cells and in the shapes of M2 to M6.
