r08 timing views against the block
===================================

The project's views check times the routed block of r07 in each corner (its
layout, extraction and the views' own constraints) and a wrapper that holds the
block as one cell of its Liberty view, in the same context, and compares the
port arcs and the clock latency.

The first views were 100 to 200 ps away from the block on every port arc, while
the clock latency agreed within 2 ps::

  ss     setup          786        0     9757.2     9559.5     -197.7  scan_in[0] fall  FAIL
  ss     output_max     756        0      397.7      544.3     +146.7  scan_out[0] rise  FAIL

The log of the views stage showed that the constraints had turned the router's
sign-off aim on, so its coupling and share factors went into the model's arcs. The
views stage now turns it off before the models are written. The layout itself
was rebuilt from the same inputs and came out the same (setup +29.6 ps, hold
+1.4 ps by the flow's estimate, 54,108 cells).

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
     - output max
     - output min
     - latency
   * - SS
     - -8.1 ps (apb_psel), over 5
     - +5.6 ps (mc_req_ready), over 5
     - -1.0 ps
     - -1.3 ps
     - 0.0 ps
   * - TT
     - -4.0 ps
     - +3.5 ps
     - -0.5 ps
     - -0.8 ps
     - 0.0 ps
   * - FF
     - -2.7 ps
     - +3.2 ps
     - -0.5 ps
     - -0.6 ps
     - 0.0 ps

Two arcs at SS remain over the 5 ps of the specification, and the item stays
open in signoff/pending. The check compares one point of each table (the
constraints' loads and slews) and the functional mode only.
