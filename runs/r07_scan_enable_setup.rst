r07 scan enable out of setup repair
===================================

In r05 the clock tree stage started setup repair at -170 ps, and every worst end
was a scan-enable pin (flop SE pins and the clock gates' test enables). The
layout's constraint variant leaves ``scan_en`` free so that shift paths get hold
repair, and so it timed ``scan_en`` as a core input at 941 ps with 425 ps of input
delay. Repair resized about 50,000 instances, swapped 15,481 to another threshold
flavour and added 3,059 buffers for paths that neither the functional nor the
shift mode has, and the skew at SS followed::

  clock tree: func SS clk misses skew: latest u_mask_pipe.g_key[4].k1_q[31]$_DFF_P_/CLK (290.5 ps),
  earliest u_key_pipe.g_band[8].g_whitening.mask_q[2]$_DFF_P_/CLK (193.1 ps)

Fix: the layout variant takes the setup check off paths from ``scan_en`` and keeps
their hold. The functional mode holds ``scan_en`` at 0. This record first said
that setup of these paths is judged by sign-off's shift mode at 10 ns, but r07's
shift constraints held ``scan_en`` at 1 by case analysis, so no sign-off run of
r07 timed a transition on ``scan_en``. The shift mode times it as data from r10
on (r10_scan_enable_shift.rst). A tree built without regard to data
paths, a looser skew bound and moving late gated branches to earlier taps were
tried and gave 79.5 to 87.6 ps at SS, worse than this fix alone.

.. list-table::
   :header-rows: 1

   * - figure
     - r05 and r06
     - r07
   * - clk skew SS / TT / FF (clock script, sign-off extraction)
     - 97.4 / 72.4 / 58.8 ps
     - 77.0 / 62.1 / 54.3 ps
   * - clk insertion SS / TT / FF, func
     - 290.5 / 210.4 / 166.1 ps
     - 309.0 / 229.7 / 185.7 ps
   * - port registers from the mean arrival, SS
     - -29.8 ps
     - -33.2 ps
   * - setup slack, func SS (sign-off)
     - +116.7 ps
     - +125.2 ps
   * - hold slack, FF (sign-off)
     - +10.9 ps
     - +10.9 ps
   * - placed cells, SLVT share
     - 58,009, 10.4%
     - 54,108, 1.2%
   * - IR drop
     - 1.57%
     - 1.57%

The whole sign-off of r07 ended ``SIGNOFF PASS velvetleaf_ime: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, run with
``--record``, which wrote the main figures to runs/signoff.csv. The project's own
checks then passed the clock tree (insertion, skew and port registers at every
corner in both modes), the SLVT share, the scan flush of all 20 chains, the
four-state reset check and the floorplan targets. They failed the comparison of
the Liberty views with the block, which stays open in signoff/pending::

  corner kind          arcs  missing   block_ps    view_ps    diff_ps  port
  ss     setup          786        0     9757.2     9559.5     -197.7  scan_in[0] fall  FAIL
  ss     output_max     756        0      397.7      544.3     +146.7  scan_out[0] rise  FAIL
  ss     latency_max      2        0      288.0      286.6       -1.4  clk rise  pass

Skew at SS passes by 3 ps and hold at FF by 10.9 ps, so both margins are thin.
