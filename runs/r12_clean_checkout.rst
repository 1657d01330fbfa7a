r12 whole sign-off from a clean checkout
========================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 68d5882
with an empty build folder and an empty home directory. It synthesized the
RTL frozen at 09ba7da, ran every layout stage to GDS, wrote the views, ran the
whole sign-off and then the project's own checks, in 30 min 44 s on four to
eight cores. The final DEF is byte for byte the one of r07 and r08, so the
layout's figures did not move.

A first clean run at fcc27cb ended in SIGNOFF PASS, but the views check
failed 26 arc kinds at every corner, by up to 14.2 ps at SS::

  ss     plain   setup     786  0  9761.9  9751.6  -10.2  apb_penable fall  FAIL
  ss     locked  setup     786  0  9763.2  9749.0  -14.2  apb_penable fall  FAIL
  ss     plain   output_max 756 0   475.9   464.7  -11.2  scan_out[19] rise FAIL

The check had compared the views with the extraction that they were written
from (the router's), and r09 passed that way. In a whole run it reads
sign-off's extraction, which is OpenROAD's and counts the platform's
resistance of every cut. The router's extraction has no cut resistance and
differs in capacitance by up to 15% on a net (``scan_out[19]``: 5.45 fF
against 6.26 fF), so the views came out fast. The views stage now reads an
extraction made by OpenROAD with the platform's cut resistances, which is
equal to sign-off's line for line apart from its date, and the views check
passed at every corner in the second run.

Sign-off (``signoff run``, both modes, SS, TT and FF)::

  SIGNOFF PASS velvetleaf_ime: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  PASS  goals        5 of 5 items passed
  PASS  faults       5 of 5 items passed

The project's own checks::

  clock tree: 0 failed
  SLVT share: 1.15% of 54108 instances without tap, fill and decap cells, 1.00% of all 101017; limit 28%
  scan flush: 20 passed, 0 failed
  reset xcheck: 0 unknown samples in 64 clk cycles after reset
  views match: 0 failed
  abstract match: 775 pins, 323 matched pairs, size 192.240 x 96.120 um
  abstract match: 0 failed
  own checks failed: none
  floorplan targets: 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r12
   * - setup slack, func SS / shift SS
     - +125.2 ps / +4.56 ns
     - +125.2 ps / +3.26 ns (``scan_en`` now timed)
   * - hold slack, FF / SS
     - +10.9 / +31.9 ps
     - +10.9 / +31.9 ps
   * - clock insertion, func SS / TT / FF
     - 309.0 / 229.7 / 185.7 ps
     - 309.0 / 229.7 / 185.7 ps
   * - clock skew, func SS / TT / FF
     - 77.0 / 62.1 / 54.3 ps
     - 77.0 / 62.1 / 54.3 ps
   * - views against the block, worst arc
     - 8.1 ps at SS (r08, own extraction)
     - 4.5 ps at SS (sign-off's extraction)
   * - die area, goal 18,477 to 18,479 um2
     - not judged
     - 18,478.1 um2
   * - power, IR drop
     - 92.5 mW, 1.57%
     - 92.5 mW, 1.57% (estimates)

The views check's largest differences in r12, view less block, in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - context
     - setup
     - hold
     - output max
     - output min
     - latency
   * - SS
     - plain
     - -3.3
     - +0.1
     - +0.6
     - -1.0
     - 0.0
   * - SS
     - locked
     - -4.5
     - -3.0
     - +1.3
     - +0.8
     -
   * - SS
     - load
     -
     -
     - +1.5
     - +0.8
     -
   * - TT
     - plain
     - -1.1
     - +0.1
     - -0.4
     - -0.7
     - +0.0
   * - TT
     - locked
     - -4.1
     - -3.5
     - +1.2
     - +0.7
     -
   * - TT
     - load
     -
     -
     - +1.4
     - +0.9
     -
   * - FF
     - plain
     - -1.0
     - -0.1
     - -0.4
     - -0.5
     - 0.0
   * - FF
     - locked
     - -3.7
     - -3.1
     - +1.2
     - +0.7
     -
   * - FF
     - load
     -
     -
     - +1.1
     - +0.6
     -

The faults marked for a release (clock tree insertion and port registers, the
moved view arc and the moved abstract pin) are planted only by
``signoff run --release``. It ran on the same build after runs/signoff.csv of
this run was committed (f562364), with its own output folder, in 25 min 25 s::

  PASS  faults       9 of 9 items passed, 396 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS velvetleaf_ime: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make handoff`` then packed 28 files from this build, with the commit
f562364 and a clean work tree in its manifest::

  gds/velvetleaf_ime.gds             routed layout; the SRAM macros are empty cells to be merged from the kit
  lef/velvetleaf_ime.lef             LEF abstract
  lib/velvetleaf_ime_{ss,tt,ff}.lib  Liberty views
  netlist/velvetleaf_ime.v           final netlist with scan stitched
  spef/velvetleaf_ime.spef           sign-off extraction for SS, TT and FF (one file, the three are equal)
  sdc/velvetleaf_ime_{func,shift}.sdc  constraints of each mode resolved on the final layout
  reports/timing/MODE_CORNER_{setup,hold}.rpt  12 sign-off timing reports
  reports/signoff_summary.tsv, signoff_report.json, ir/{VDD,VSS}.{log,voltage.csv}, abstract_match.log

Lines of the packed sign-off summary::

  slack  setup/func/SS  pass  0.12516 ns (at least 0), g_lane[0].u_lane.state_e4[38]$_DFF_P_/QN to g_lane[0].u_lane.state_e5[12]$_DFF_P_/D
  slack  hold/func/SS   pass  0.031941 ns (at least 0), u_mask_pipe.valid[3]$_SDFF_PP0_/QN to u_cfg.access_wdata[4]$_DFF_P_/SI
  slack  hold/func/TT   pass  0.018236 ns (at least 0), u_tag_state.g_shadow[4].closed_q$_DFF_P_/QN to u_tag_state.g_shadow[5].closed_q$_DFF_P_/SI
  ir     drop/VSS       pass  1.4887 % (at most 2.5), 10.4 mV at u_tag_state.g_bank[1].u_k1.u_macro (133.006, 23.664)

The IR-drop figures (VDD 1.57%, 11.0 mV) rest on the typical-only macro views
and are estimates.
