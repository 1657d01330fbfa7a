r23 release 1.4, spare cells and ECO2 on both grades from one clean build
=========================================================================

Release 1.4 places spare cells on each grade's ECO1 layout and then makes ECO2 as a
metal-only change from those spares (specification, sections Spare cells and ECO2:
read-only registers refuse writes). Runs r21 and r22 built and signed off both steps on
the working build, where ``velvetleaf_ime_1200_spares`` missed its goal on nets
rerouted (222 against at most 164). This run first mends that layout on the working
build, then makes the release from one clean build.

The grade's spare layout
------------------------

In the first layout of ``velvetleaf_ime_1200_spares`` (r21) every cell of a cluster
took the free site nearest the cluster's point. The detailed route's first iteration
then found 254 violations on M2: 157 of spacing, 37 of non-sufficient metal and 60
shorts. The router cleared them by moving the existing wires. A comparison of the
ECO1 and spare DEFs net by net found 140 changed nets besides the 82 new tie nets. Most
were M2 wires that gave up the track over a spare input and hopped over it on M3 and
M4 (segments changed on M3 in 107 nets, on M4 in 89 and on M2 in 79).

The spare script therefore got a second packing, set per configuration in
``eco/spares/settings.tcl`` (specification, section Spare cells, Packing). It reads
the routed M2 wires and via pads of the ECO1 database by query. Each cell then takes
the place in its cluster's window that leaves most of the M2 tracks over its tied pins
free. The sites are symmetric in x, so a cell may also be mirrored. No cell goes
farther from the point than the reach rule allows. The released grade keeps the
nearest packing, since its spare layout is signed off and its base layers are the
taped-out ones. With ``velvetleaf_ime_spares`` set to the nearest packing, the changed
script gave its DEF byte for byte (36fc1b7e...c2ac6b6).

Each layout of the grade took about 30 s. These were made on the working build and
compared with ECO1's DEF:

.. list-table::
   :header-rows: 1

   * - packing
     - neighbours moved
     - nets rerouted
   * - nearest (r21)
     - 140
     - 222
   * - by tracks, a track taken within 40 nm of the pin, not mirrored
     - 89
     - 171
   * - the same, mirrored cells allowed: nine layouts with margins of 36 to 80 nm, a
       partly taken pin weighed 0.2 or 0.5 of a taken one, 5 or 10 um a taken track
     - 76 to 83
     - 158 to 165
   * - committed: mirrored cells allowed, 45 nm (the pad's 5 nm past the pin, 9 nm for
       M2's minimum size and the 31 nm end-to-end spacing), each pin weighed by the share
       of its tracks that are taken
     - 75
     - 157

The committed setting is not simply the best of these trials. Its margin comes from
the kit's M2 rules, and each pin counts the plain share of its taken tracks. The
weight of 5 um of distance a taken track was the first one tried and was kept; 10 um
gave 77 in one trial.
The clusters, their count and their sites are those of r21. The router left 0
markers, and the spare check passed on the new layout:

- 82 clusters, 1,230 cells,
- the farthest whole cluster 18.71 um from ``rebuffer1158``, inside the waived channel
  (61 cells, limit 19.0 um),
- 63 cells on the SRAM's pin edge, up to 16.74 um (limit 17.0 um),
- 2,460 tied inputs,
- no loaded output.

Its router timing equals ECO1's (setup +15.8 ps, hold +1.2 ps at the
router's own corners, insertion and skew unchanged). Only hold at the slow corner moved,
from 17.2 to 17.1 ps. On the working build ``signoff run --only frozen,goals`` gave
frozen 7 of 7 and 1,230 cells added, 0 removed, moved or resized, 157 nets rerouted.
The new DEF's SHA-256 (38953690...73d96957) then replaced the first layout's in
``eco/spares/base_layers.sha256``. This happened before the layout's whole sign-off,
because ECO2 is laid out on it. signoff/pending was emptied.

ECO2 was then laid out again on the new spare layout. It uses the same nine spares of
``spare_40``, now 9.2 um from the error register. Setup through the change is +211.0 ps
and hold +23.3 ps (router's timing), 18 nets are touched, and the router left 0
markers. ``signoff run --only frozen,goals`` gave frozen 7 of 7 and 0 cells changed,
18 nets rerouted. The ECO2 netlist was proved equal to the patched RTL again:
``Verdict: EQUIVALENT (exit 0)``. A one-off KLayout comparison of the grade's new
spare and ECO2 GDS found every cell instance unchanged, with 143 via cells (VIA12 to
VIA56) and shapes on M2 to M6 different. That comparison is not committed.

The equivalence proof's rule for an ECO had waited on a netlist that an ECO never
writes, so a changed ECO layout would have kept its old proof. The rule now depends on
the ECO's final netlist (commit 5ccc32c). A clean build runs the proof in any case.

Clean build
-----------

One fresh clone of commit e9141c0, with an empty build folder and an empty home
directory, ran these steps in this order:

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - step
     - time
     - result
   * - ``make signoff SIGNOFF_JOBS=10``: ``velvetleaf_ime``, its ECO1, spare and ECO2
       layouts, then the same four of ``velvetleaf_ime_1200``, each built, signed off and
       checked in turn
     - 3 h 14 min 4 s
     - eight times SIGNOFF PASS, own checks pass
   * - beside the first configurations: ``make GRADE=1200 ECO= gds views final_picture``,
       then ``make GRADE=1200 ECO=X eco_sources synth gds views final_picture`` for X =
       eco1, spares, eco2
     - 5 min 47 s, then 11 min 26 s in all
     - the grade's four layouts
   * - ``signoff run signoff/velvetleaf_ime_spares.toml --release -j 14``
     - 24 min 19 s
     - SIGNOFF PASS, faults 12 of 12
   * - ``signoff run signoff/velvetleaf_ime_eco2.toml --release -j 14``
     - 24 min 4 s
     - SIGNOFF PASS, faults 12 of 12
   * - ``signoff run signoff/velvetleaf_ime_1200_spares.toml --release -j 14``
     - 23 min 15 s
     - SIGNOFF PASS, faults 12 of 12
   * - ``signoff run signoff/velvetleaf_ime_1200_eco2.toml --release -j 14``
     - 24 min 25 s
     - SIGNOFF PASS, faults 12 of 12
   * - ``make handoff``, at commit e9141c0 with a clean work tree
     - 23 min 55 s
     - both ECO2 packages, 33 files each with MANIFEST.tsv

The verdict lines of ``make signoff``:

- ``SIGNOFF PASS velvetleaf_ime: 30 passed; not applicable: frozen, antenna, rebuilt, levels``
- ``SIGNOFF PASS velvetleaf_ime_eco1: 31 passed; not applicable: antenna, rebuilt, levels``
- ``SIGNOFF PASS velvetleaf_ime_spares: 31 passed; not applicable: antenna, rebuilt, levels``
- ``SIGNOFF PASS velvetleaf_ime_eco2: 31 passed; not applicable: antenna, rebuilt, levels``
- ``SIGNOFF PASS velvetleaf_ime_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels``
- ``SIGNOFF PASS velvetleaf_ime_1200_eco1: 31 passed; not applicable: antenna, rebuilt, levels``
- ``SIGNOFF PASS velvetleaf_ime_1200_spares: 31 passed; not applicable: antenna, rebuilt, levels``
- ``SIGNOFF PASS velvetleaf_ime_1200_eco2: 31 passed; not applicable: antenna, rebuilt, levels``

The verdict lines of the release runs, each with the output folder ``signoff_release`` of
its configuration's build folder:

- ``SIGNOFF PASS velvetleaf_ime_spares: 31 passed; not applicable: antenna, rebuilt, levels``
- ``SIGNOFF PASS velvetleaf_ime_eco2: 31 passed; not applicable: antenna, rebuilt, levels``
- ``SIGNOFF PASS velvetleaf_ime_1200_spares: 31 passed; not applicable: antenna, rebuilt, levels``
- ``SIGNOFF PASS velvetleaf_ime_1200_eco2: 31 passed; not applicable: antenna, rebuilt, levels``

The faults of each release run include the spare check's (``spare_cluster_removed``)
and the base-layer check's (``base_layers_fill_moved``), and the record check passed 20
of 20 in each.

In ``make signoff`` every configuration gave ``own checks failed: none``, and both base layouts passed their
floorplan targets (``floorplan targets: 0 failed``). The final DEFs are those of the
working build:

.. list-table::
   :header-rows: 1

   * - layout
     - ``velvetleaf_ime``
     - ``velvetleaf_ime_1200``
   * - release 1.2
     - 1723505a...6e9eb2ef, that of releases 1.0 to 1.2
     - 2ae65629...0d9a095f, that of release 1.2
   * - ECO1, release 1.3
     - e8eb5f8c...6f28b35a, that of r20
     - 88c4aabf...debc3d76, that of r20
   * - spares, the taped-out base layers
     - 36fc1b7e...0c2ac6b6, as committed (r21)
     - 38953690...73d96957, as committed (this run)
   * - ECO2
     - 722ddbd3...df35f7a4, that of r22
     - ce29ec7f...13787e01, that of the working build above

The base-layer check found each rebuilt spare DEF equal to its committed SHA-256 right
after the spare stage, again before ECO2 read it, and in the own checks of the spare and
ECO2 configurations (``base layers: ... is the taped-out spare layout``). The spare
check passed on all four layouts:

.. list-table::
   :header-rows: 1

   * - configuration
     - clusters, cells
     - reach
     - spares used, free
   * - ``velvetleaf_ime_spares``
     - 93, 1,395
     - 125 cells beyond 15 um, all in the waived channel, up to 19.57 um of 20
     - none, 1,302
   * - ``velvetleaf_ime_eco2``
     - the same
     - the same
     - 9 of ``spare_46``, 1,293
   * - ``velvetleaf_ime_1200_spares``
     - 82, 1,230
     - 124 beyond 15 um: 61 in the channel, up to 18.71 um of 19, and 63 on the SRAM's
       pin edge, up to 16.74 um of 17
     - none, 1,148
   * - ``velvetleaf_ime_1200_eco2``
     - the same
     - the same
     - 9 of ``spare_40``, 1,139

Both bench copies of ECO2 passed all 12 runs, at 0.941 and 0.833 ns. Mutants caught
30 of 30 in both ECO2 configurations (2 set aside), the control set 19 of 20 (its
survivor, the tag state's bank-0 read enable stuck at 1, is numbered 98), lines were
covered 301 of 301 and branches 75 of 76. The workload gave 34.006 and 38.415 GB/s,
10 cycles of return latency and 2 of request pass-through in every configuration.

Release 1.3, the spare layout and ECO2
--------------------------------------

From the sign-off reports and the project's checks of ``make signoff`` above. The
release 1.3 figures are those of ECO1, rebuilt in this run and equal to r20's.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - ``velvetleaf_ime``, 0.941 ns
     - ``velvetleaf_ime_eco1`` (1.3)
     - ``velvetleaf_ime_spares``
     - ``velvetleaf_ime_eco2`` (1.4)
   * - setup SS func / shift
     - +125.2 ps / +3.258 ns
     - +125.1 ps / +3.258 ns
     - +125.1 ps / +3.258 ns
   * - hold FF / SS (func), FF shift
     - +10.9 / +31.9 ps, +10.9 ps
     - the same
     - the same
   * - insertion SS / TT / FF
     - 309.0 / 229.7 / 185.7 ps
     - the same
     - the same
   * - skew SS / TT / FF
     - 77.0 / 62.1 / 54.3 ps
     - 76.8 / 62.0 / 54.2 ps
     - 76.8 / 62.0 / 54.2 ps
   * - port registers, sign-off SS func / shift; clock script
     - 32.7 / 43.3 ps; 33.2 ps
     - 32.5 / 43.2 ps; 33.0 ps
     - 32.5 / 43.2 ps; 33.0 ps
   * - SLVT
     - 1.15%
     - 1.12%
     - 1.12%
   * - power TT
     - 92.5 mW
     - 92.5 mW
     - 92.5 mW
   * - IR drop VDD / VSS
     - 1.57 / 1.49%
     - the same
     - the same
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - views worst arc / latency
     - 4.5 / 0.1 ps
     - 4.6 / 0.1 ps
     - 4.5 / 0.1 ps
   * - frozen items
     - 7 of 7 against release 1.2
     - 7 of 7 against ECO1
     - 7 of 7 against the spare layout, ``base_layers`` kept
   * - cells added / removed / moved / resized
     - 18 / 0 / 0 / 0 (at most 24)
     - 1,395 / 0 / 0 / 0 (at most 1,395)
     - 0 / 0 / 0 / 0 (none allowed)
   * - nets rerouted
     - 39 (at most 76)
     - 180 (at most 186)
     - 18 (at most 36)
   * - spares used, free
     - (none placed)
     - none, 1,302
     - 9, 1,293

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - ``velvetleaf_ime_1200``, 0.833 ns
     - ``velvetleaf_ime_1200_eco1`` (1.3)
     - ``velvetleaf_ime_1200_spares``
     - ``velvetleaf_ime_1200_eco2`` (1.4)
   * - setup SS func / shift
     - +77.1 ps / +3.443 ns
     - +77.9 ps / +3.442 ns
     - +77.1 ps / +3.442 ns
   * - hold FF / SS (func), FF shift
     - +11.1 / +28.7 ps, +11.1 ps
     - the same
     - the same
   * - insertion SS / TT / FF
     - 279.1 / 201.0 / 159.2 ps
     - the same
     - the same
   * - skew SS / TT / FF
     - 73.6 / 51.1 / 40.8 ps
     - the same
     - the same
   * - port registers, sign-off SS func / shift; clock script
     - 23.8 / 44.9 ps; 17.6 ps
     - the same
     - the same
   * - SLVT
     - 6.19%
     - 6.05%
     - 6.05%
   * - power TT
     - 105.3 mW
     - 105.3 mW
     - 105.3 mW
   * - IR drop VDD / VSS
     - 1.77 / 1.68%
     - the same
     - the same
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - views worst arc / latency
     - 4.5 / 0.7 ps
     - 4.5 / 0.7 ps
     - 4.5 / 0.7 ps
   * - frozen items
     - 7 of 7 against release 1.2
     - 7 of 7 against ECO1
     - 7 of 7 against the spare layout, ``base_layers`` kept
   * - cells added / removed / moved / resized
     - 18 / 0 / 0 / 0 (at most 24)
     - 1,230 / 0 / 0 / 0 (at most 1,230)
     - 0 / 0 / 0 / 0 (none allowed)
   * - nets rerouted
     - 40 (at most 76)
     - 157 (at most 164)
     - 18 (at most 36)
   * - spares used, free
     - (none placed)
     - none, 1,148
     - 9, 1,139

The SLVT share falls only because the spare cells add instances. In both grades the
paths, their delays and the tree are those of release 1.3. The released grade's skew
and port registers moved by 0.1 to 0.2 ps through the extraction of the tie wires
beside clock wires. The grade's setup at SS read +77.9 ps on the spare layout and
+77.1 ps on ECO1 and ECO2, on the same port path with the same delay: the port budget's
reference register, nearest the mean clock arrival, changed with the new wires, as in
r20.

Hand-off
--------

The packages are ``build/eco2/handoff/velvetleaf_ime_eco2/`` and
``build/velvetleaf_ime_1200/eco2/handoff/velvetleaf_ime_1200_eco2/``, packed from the
release runs above. Each MANIFEST.tsv gives ``work tree clean`` and ``PASS release`` for
commit e9141c0. On the packaged files the views check (with the release run's
extraction), the abstract check and the routing trial gave 0 failed. The drop-in check
of each LEF against its grade's release 1.2 LEF compared 775 pins and 811 pin shapes and
gave 0 failed.

The commits after e9141c0 change the make rule of the ECO equivalence proof (5ccc32c),
the specification, the review table, the hand-off note, runs/ and the README. None of
them is an input of the sign-off runs, and the packing checked that the files sign-off
judged are unchanged.

Left open
---------

- The reach rule is waived where no free site lies within 15 um: 125 cells of the
  released grade and 61 of the grade in the channel under the key-table SRAM, and 63 of
  the grade on its pin edge.
- The two grades' spare layouts are packed by different rules. The released grade's
  was signed off and taped out before the packing by tracks was written.
- The grade's spare SHA-256 was committed before its whole sign-off, after its frozen
  and goal items had passed on the working build. The whole sign-off and release run
  above then passed.
- No run of this build wrote figures to runs/signoff.csv. The record check passed on
  the rows that r21 and r22 wrote.
- The weaknesses carried over from r21, r22 and release 1.3 are listed in the
  Velvetleaf-IME release notes, sections Release 1.4 and Release 1.3.
