r21 spare cells on both grades' ECO1 layouts
============================================

Release 1.4 starts with spare cells on the release 1.3 layouts, so that later changes
can be made in metal alone (specification, section Spare cells). The spare script
works on each grade's routed ECO1 database, which the working build makes byte for
byte as in r20 (``velvetleaf_ime_eco1`` e8eb5f8c...f28b35a). Both spare
configurations were signed off on the working build, one after the other, with
``make ECO=spares signoff_config SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` and the same
with ``GRADE=1200``. This is not yet the clean-checkout build of release 1.4.

Planning and the first layouts
------------------------------

The first plan, on 1 um bins with a fixed 2.5 um spread and room counted as any fill
within the window, gave 102 clusters and placed clusters where the pin rows have no
free site at all (``spares: FAIL no room for cluster spare_00 near 6.2 2.8 um``).
Rows split around the macros were also read as one row. The script now finds the
points where a whole cluster fits, with each point's own spread, and plans on those.
A bin in the channel under the key-table SRAM then had no such point within reach
(``spares: FAIL no cluster can reach the cells at 108.8 43.8 um``). Those bins now get
the cluster that comes nearest, and the spare check holds them to waived boxes.

With that plan the released grade came to 91 clusters, and the goal on cells added
was set to 1,365 from it. The layout then stopped in placement,
``spares: FAIL no room for cluster spare_40 near 70.2 44.1 um``, because three sites
for leftover bins lay within 2 um of each other and the later ones found their fill
taken. No layout was written. Leftover sites now keep their windows apart where they
can. That plan has 93 clusters, and the goal was set again to 1,395 (and nets rerouted
to 186) before the first layout was written. The grade's plan of 82 clusters did not
change, and its goals stayed as first set.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``velvetleaf_ime_spares``
     - ``velvetleaf_ime_1200_spares``
   * - clusters, cells with ties
     - 93, 1,395
     - 82, 1,230
   * - fill removed in the windows and filled again
     - 4,772
     - 4,167
   * - router markers, DRC markers after fill
     - 0, 0
     - 0, 0
   * - farthest whole cluster, cells beyond 15 um
     - 19.57 um, 125 (all waived)
     - 18.58 um, 123 (all waived)
   * - script run time
     - 25 s
     - 25 s
   * - final DEF SHA-256, committed
     - 36fc1b7e...c2ac6b6
     - 7bf8b034...de071be8

Every cell beyond 15 um lies in a waived box: the full channel between the tag-state
register files and the key-table SRAM in both grades, and the SRAM's pin edge in the
grade (specification, section Reach rule). The router's own timing in the script gave
the figures of the ECO1 layout (setup +29.7 against +29.6 ps, hold +1.4 ps, insertion
301.5 ps at SS) with skew at SS 76.5 against 76.7 ps.

Sign-off
--------

- ``SIGNOFF PASS velvetleaf_ime_spares: 30 passed; not applicable: antenna, rebuilt, levels, record``, 22 min 13 s
- ``SIGNOFF FAIL velvetleaf_ime_1200_spares (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, record``, 25 min 28 s, ``fail nets_rerouted: 222 (at most 164)``

Own checks: ``own checks failed: none`` for both, with ``spare cells: 0 failed`` and
``base layers: ... is the taped-out spare layout``. record is not applicable because
both runs wrote their figures to runs/signoff.csv.

The frozen check passed 7 of 7 in both (``clock_tree: frozen.except allows 93
changes``, the spare flops). The grade's nets rerouted miss their goal: besides its 82
new tie nets, the router moved 140 neighbouring nets, mostly M2 wires detoured over
M3 where a spare input needed the track. Clusters beside the south pin row moved the
most (spare_14 and spare_15, 20 nets between them). One try with a single
detailed-route iteration moved 153. The miss stands in signoff/pending, so the grade's
spare configuration is open, not signed off. The released grade moved 87 neighbours,
within its goal of 186.

.. list-table::
   :header-rows: 1

   * - figure
     - ``velvetleaf_ime_eco1`` (r20)
     - ``velvetleaf_ime_spares``
     - ``velvetleaf_ime_1200_eco1`` (r20)
     - ``velvetleaf_ime_1200_spares``
   * - setup SS func / shift
     - +125.2 ps / +3.258 ns
     - +125.1 ps / +3.258 ns
     - +77.1 ps / +3.443 ns
     - +77.9 ps / +3.442 ns
   * - hold FF / SS
     - +10.9 / +31.9 ps
     - +10.9 / +31.9 ps
     - +11.1 / +28.7 ps
     - +11.1 / +28.7 ps
   * - insertion SS / TT / FF
     - 309.0 / 229.7 / 185.7 ps
     - the same
     - 279.1 / 201.0 / 159.2 ps
     - the same
   * - skew SS / TT / FF
     - 77.0 / 62.1 / 54.3 ps
     - 76.8 / 62.0 / 54.2 ps
     - 73.6 / 51.1 / 40.8 ps
     - the same
   * - port registers, sign-off SS func / shift
     - 32.7 / 43.3 ps
     - 32.5 / 43.2 ps
     - 23.8 / 44.9 ps
     - 23.8 / 44.9 ps
   * - SLVT
     - 1.15%
     - 1.12%
     - 6.19%
     - 6.05%
   * - power TT
     - 92.5 mW
     - 92.5 mW
     - 105.3 mW
     - 105.3 mW
   * - IR drop VDD / VSS
     - 1.57 / 1.49%
     - 1.57 / 1.49%
     - 1.77 / 1.68%
     - 1.77 / 1.68%
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
   * - views worst arc / latency
     - 4.5 / 0.1 ps
     - 4.6 / 0.1 ps
     - 4.5 / 0.7 ps
     - 4.5 / 0.7 ps
   * - cells added / moved / resized, nets rerouted
     - 18 / 0 / 0, 39
     - 1,395 / 0 / 0, 180
     - 18 / 0 / 0, 40
     - 1,230 / 0 / 0, 222

No clock pin changed, so insertion is unchanged. The released grade's skew, port
registers and setup moved by 0.1 to 0.2 ps: the new tie wires beside existing wires
change the extracted coupling, and the mean arrival that the port budget uses moved
with it. The grade's setup at SS is back at release 1.2's +77.9 ps, because its
reference register for the port budget, which the lock flop had changed in r20, is
again that of release 1.2. SLVT falls because the spares are LVT.

Checks seen to fail
-------------------

The spare check failed on the ECO1 layout (``no spare cluster in the layout``), on a
copy with one cluster taken out (``spare_55 is missing from the numbering``, the fault
``spare_cluster_removed``), with one tie input moved, one spare output connected, a
spare flop's clock on ``clk``, its SI on a chain net, a wrong master and an
unreadable DEF, and on a waiver box that holds no cell. The base-layer check failed on
a copy of the spare DEF with one fill cell moved one site east (``base layers: FAIL
... is 9ccb3d6b..., not the taped-out 36fc1b7e...``, the fault
``base_layers_fill_moved``). Both faults are planted only in release runs, which were
not made here.

Left open
---------

- ``velvetleaf_ime_1200_spares`` misses its goal on nets rerouted (signoff/pending).
- The reach rule does not hold in the waived boxes (125 and 123 cells).
- The release runs of both spare configurations, and the clean-checkout build, were not
  made in this run.
