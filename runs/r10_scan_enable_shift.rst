r10 scan enable timed in shift mode
===================================

Up to r08 the shift constraints held ``scan_en`` at 1 by case analysis and the
functional constraints held it at 0, so no sign-off run saw a transition on
``scan_en``. Its buffer tree to the 7,025 scan flops' SE pins and the 92 clock
gates' test enables had no setup or hold check at any corner, although the r07
record said that shift mode judged its setup.

Fix: the shift constraints drop the case analysis and time ``scan_en`` as an
input with the tester's budget (5 ns of input delay at most, 0 at least) against
both shift clocks, so that every flop and clock gate has a same-clock check. The
paths from ``scan_en`` launched by one clock into the other clock's flops fall
under the existing 10 ns bound between the clocks. The layout is unchanged (r07,
RTL 09ba7da). Sign-off's timing groups were run on it with the new shift
constraints (``signoff run --only timing``) and passed all eight groups.

Worst paths from ``scan_en`` in shift mode, sign-off's extraction, 5% OCV::

  setup SS  scan_en -> u_mask_pipe.state_e5[15]$_DFF_P_/SE          required 9946.8 arrival 6688.8 slack 3258.0 ps
  setup SS  scan_en -> u_cfg.g_staging[4].u_gate.u_icg/SE (clk)     slack 3329.3 ps
  setup SS  scan_en -> u_apb_reset.u_sync.first_stage$_DFF_P_/SE    slack 3812.7 ps
  hold  FF  scan_en -> g_lane[3].u_lane.state_e8[40]$_DFF_P_/SE     required 183.1 arrival 261.1 slack 78.0 ps
  hold  FF  scan_en -> u_apb.cross_wdata[18]$_DFF_P_/SE (apb_clk)   slack 316.0 ps
  hold  SS  scan_en -> g_lane[3].u_lane.state_e8[40]$_DFF_P_/SE     slack 125.3 ps

.. list-table::
   :header-rows: 1

   * - figure
     - r07 sign-off
     - r10 (same layout)
   * - worst setup from ``scan_en``, shift SS
     - not timed
     - +3,258 ps
   * - worst hold from ``scan_en``, shift FF
     - not timed
     - +78.0 ps
   * - shift setup SS / hold FF, all paths
     - +4.56 ns / +10.9 ps
     - +3.26 ns / +10.9 ps

The worst shift setup path is now a ``scan_en`` path. Its tree takes up to
1,446 ps at SS to its last pin, which the 5 ns budget covers with room.
