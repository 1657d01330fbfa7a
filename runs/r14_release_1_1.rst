r14 release 1.1 from a clean checkout
=====================================

``make signoff`` ran on a fresh clone of commit cb1bd76 with an empty build
folder and an empty home directory. It synthesized the RTL frozen at 09ba7da,
ran every layout stage to GDS, wrote the views and the opened abstract, ran
the whole sign-off and then the project's own checks, the routing trial among
them, in 32 min 50 s on four to eight cores. No ``--record`` was given,
because the layout did not change. The final DEF is byte for byte that of
release 1.0 (SHA-256 1723505a...9eb2ef, as in r07 and r12), and the Liberty
views are the same apart from their date lines. The GDS differs from that of
r12 in its header's time stamp only. Between r12 and r14 only the views step,
the checks, the hand-off and a comment in the shift constraints changed, and
synthesis reads that comment without effect on the netlist.

Sign-off (``signoff run``, both modes, SS, TT and FF)::

  SIGNOFF PASS velvetleaf_ime: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  goals        5 of 5 items passed
  PASS  faults       5 of 5 items passed
  PASS  record       20 of 20 items passed

``signoff run --release --out build/signoff_release`` on the same build,
after the commits up to 1728348, which change documents only, in 28 min 23 s::

  SIGNOFF PASS velvetleaf_ime: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  faults       11 of 11 items passed
  PASS  record       20 of 20 items passed

All eleven of the project's faults were caught, among them the six that need
the routed layout (the obstruction put back over ``fab_rsp_data[100]`` and
the trial's gap of 2.4 um with them).

The project's own checks::

  clock tree: 0 failed
  SLVT share: 1.15% of 54108 instances without tap, fill and decap cells, 1.00% of all 101017; limit 28%
  scan flush: 20 passed, 0 failed
  reset xcheck: 0 unknown samples in 64 clk cycles after reset
  views match: 0 failed
  abstract match: pin shapes under an obstruction of their layer 0, without a clear strip 0, with a wider obstruction than the metal near them 0
  abstract match: 0 failed
  top trial: access pass, 0 of 6184 pins and ports without an access point
  top trial: overflow pass, 0 tracks over capacity in 0 of 261960 gcells on 6 layers
  top trial: power_vias pass, 0 of 1444 crossings of the M8 straps with the M7 supply pins without a via, straps of a net at most 10.0 um apart
  top trial: opens pass, 0 of 3092 nets open
  top trial: over_blocks pass, 0 wire shapes of 0 nets inside an outline outside the pin strips
  top trial: drc pass, 0 markers of the rule check, in build/checks/top_trial/drc.rpt
  top trial: 0 failed
  own checks failed: none
  floorplan targets: 0 failed

``make handoff HANDOFF_SIGNOFF=build/signoff_release`` then packed 29 files and
MANIFEST.tsv from this build at commit 8a37b7c with a clean work tree, the
release run's reports among them, with the abstract check and the routing
trial run again on the packaged LEF (both 0 failed)::

  # sign-off build/signoff_release: PASS release, of this layout, netlist and constraints
  lef/velvetleaf_ime.lef  66d0a2080875773eb48b0909e80428ea93f79518e090820cad05a4559afd54be  803528  LEF abstract

The trial's channel use at the busiest cut is that of r13 (124 of 489 or 490
tracks between instances, 365 or 366 free, 1,953 of 2,449 free over the five
channels), and it ran in 3.4 s.

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (release 1.0)
     - r14 (release 1.1)
   * - setup slack, func SS / shift SS
     - +125.2 ps / +3.26 ns
     - +125.2 ps / +3.26 ns
   * - hold slack, FF / SS
     - +10.9 / +31.9 ps
     - +10.9 / +31.9 ps
   * - clock skew, sign-off's figure
     - 76.0 ps
     - 76.0 ps
   * - die area
     - 18,478.1 um2
     - 18,478.1 um2
   * - power, IR drop (estimates)
     - 92.5 mW, 1.57%
     - 92.5 mW, 1.57%
   * - pins under an obstruction of their layer
     - 775 of 775
     - 0 of 775
   * - routing trial, rule-check markers
     - 48 (r13)
     - 0

Unchanged weaknesses are listed in the Velvetleaf-IME release notes, section
Release 1.1. The trial leaves timing, crosstalk, the M9 grid and IR drop at
the top unjudged.
