Velvetleaf-IME timing views and their check
===========================================

The routed macro ``velvetleaf_ime`` is handed over with a Liberty view at each
of three corners, written from the routed block and the same extraction that
sign-off makes of it.
The top times each of the four instances from these views with its own
constraints and derates, so every port arc and the clock latency of a view
must agree with the block's own timing in the same context within 5 ps. The
figures below are from run r12, the whole sign-off of release 1.0.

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

``make views`` writes them into ``build/pnr/views/``, one corner a session, so
that no view takes delays from another corner. The parasitics are extracted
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
wire). The hold side is optimistic, so a top that times hold from the views should keep 4 ps of margin
at the block's inputs.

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
* Access to the LEF's pins from a top's router. The abstract writer draws an
  obstruction over each layer that covers the pins of that layer too (all 775
  pins, the M7 supply straps included), and no routing trial at a top was
  made.
