r22 ECO2, writes to the read-only registers fail, as a metal-only change
========================================================================

ECO2 makes a write to STATUS, VALID_LO or VALID_HI complete with an error
(specification, section ECO2: read-only registers refuse writes). Its layout script
builds the change on each grade's spare layout of r21 from nine spares of one cluster
and routes only the touched nets. Both ECO2 configurations were signed off on the
working build, one after the other, with ``make ECO=eco2 signoff_config
SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` and the same with ``GRADE=1200``.

Layout
------

Before the first sign-off run the script's figures were read:

.. list-table::
   :header-rows: 1

   * - figure
     - ``velvetleaf_ime_eco2``
     - ``velvetleaf_ime_1200_eco2``
   * - cluster, distance from the error register
     - spare_46, 4.9 um
     - spare_40, 7.7 um
   * - spares used
     - 9 (xor, nor0, nor1, and, nand0, inv0, nand1, aoi22, or)
     - the same 9
   * - nets added, nets touched
     - 9, 18
     - 9, 18
   * - worst setup through the change at SS (router's timing)
     - +297.5 ps
     - +216.9 ps
   * - worst hold through the change at FF (router's timing)
     - +34.2 ps
     - +22.9 ps
   * - router markers, DRC markers
     - 0, 0
     - 0, 0

Hold through the change is well above the grades' worst hold (+10.9 and +11.1 ps), so
the spare hold buffer was not needed. The skew at SS from the router's timing stayed at
the spare layout's 76.5 ps (released grade). Equivalence of each ECO netlist with the
patched RTL was proved before sign-off:
``Verdict: EQUIVALENT (exit 0)`` for both grades.

Sign-off
--------

- ``SIGNOFF PASS velvetleaf_ime_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record``, 24 min 30 s, ``own checks failed: none``

The frozen check passed 7 of 7, with ``base_layers`` against the spare DEF, and the
goals gave 0 cells added, removed, moved and resized and 18 nets rerouted (at most 36).
The spare check listed the nine spares used (``spare cells: used spare_46_inv0 ...``)
and passed, and the base-layer check found the taped-out spare DEF.
- ``SIGNOFF PASS velvetleaf_ime_1200_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record``, 27 min 14 s, ``own checks failed: none``

Both bench copies passed all 12 runs, at 0.941 and 0.833 ns, with the new cases in the
lock run. Mutants caught 30 of 30 in both configurations (2 set aside), and the control
set 19 of 20: its survivor, the tag state's bank-0 read enable stuck at 1, is mutant 99
of release 1.3 under the number 98. Lines were covered 301 of 301 and branches 75 of 76.

.. list-table::
   :header-rows: 1

   * - figure
     - ``velvetleaf_ime_spares`` (r21)
     - ``velvetleaf_ime_eco2``
     - ``velvetleaf_ime_1200_spares`` (r21)
     - ``velvetleaf_ime_1200_eco2``
   * - setup SS func / shift
     - +125.1 ps / +3.258 ns
     - the same
     - +77.9 ps / +3.442 ns
     - +77.0 ps / +3.442 ns
   * - hold FF / SS
     - +10.9 / +31.9 ps
     - the same
     - +11.1 / +28.7 ps
     - the same
   * - insertion SS / TT / FF
     - 309.0 / 229.7 / 185.7 ps
     - the same
     - 279.1 / 201.0 / 159.2 ps
     - the same
   * - skew SS / TT / FF
     - 76.8 / 62.0 / 54.2 ps
     - the same
     - 73.6 / 51.1 / 40.8 ps
     - the same
   * - port registers, sign-off SS func / shift
     - 32.5 / 43.2 ps
     - the same
     - 23.8 / 44.9 ps
     - 23.9 / 44.9 ps
   * - SLVT, power TT
     - 1.12%, 92.5 mW
     - the same
     - 6.05%, 105.3 mW
     - the same
   * - IR drop VDD / VSS
     - 1.57 / 1.49%
     - the same
     - 1.77 / 1.68%
     - the same
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
   * - views worst arc / latency
     - 4.6 / 0.1 ps
     - 4.5 / 0.1 ps
     - 4.5 / 0.7 ps
     - 4.5 / 0.7 ps
   * - cells added / removed / moved / resized, nets rerouted
     - 1,395 / 0 / 0 / 0, 180
     - 0 / 0 / 0 / 0, 18 (at most 36)
     - 1,230 / 0 / 0 / 0, 222
     - 0 / 0 / 0 / 0, 18 (at most 36)
   * - spares used, free
     - none, 1,302
     - 9, 1,293
     - none, 1,148
     - 9, 1,139

The grade's setup fell 0.9 ps on the same port path, as in r20: the port budget's
reference register, nearest the mean arrival, changed with the new wires, while the
path's delay did not.

GDS of the base layers
----------------------

A one-off comparison in KLayout of each grade's spare and ECO2 GDS (top cell's
instances with their transformations, and its shapes by layer) found every cell
instance unchanged. The instances that differ are via cells (141 in the released
grade, 124 in the grade: VIA12 to VIA56), and the shapes that differ lie on the layers
of M2 to M6. No such check is committed; the base layers are held by the DEF's SHA-256
and the frozen check.

Release runs and hand-off
-------------------------

On the same working build, at commit d0e13a6 with a clean work tree, the four
release runs were made one after the other with ``-j 8``:

.. list-table::
   :header-rows: 1

   * - run
     - time
     - verdict
   * - ``signoff run signoff/velvetleaf_ime_eco2.toml --release``
     - 29 min 21 s
     - ``SIGNOFF PASS velvetleaf_ime_eco2: 31 passed; not applicable: antenna, rebuilt, levels``, faults 12 of 12
   * - ``signoff run signoff/velvetleaf_ime_1200_eco2.toml --release``
     - 25 min 23 s
     - ``SIGNOFF PASS velvetleaf_ime_1200_eco2: 31 passed; not applicable: antenna, rebuilt, levels``, faults 12 of 12
   * - ``signoff run signoff/velvetleaf_ime_spares.toml --release``
     - 23 min 18 s
     - ``SIGNOFF PASS velvetleaf_ime_spares: 31 passed; not applicable: antenna, rebuilt, levels``, faults 12 of 12
   * - ``signoff run signoff/velvetleaf_ime_1200_spares.toml --release``
     - 23 min 49 s
     - ``SIGNOFF FAIL velvetleaf_ime_1200_spares (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, levels``, faults 12 of 12
   * - ``make handoff``, at commit 5282afd with a clean work tree
     - 18 min 30 s
     - both ECO2 packages, 33 files each with MANIFEST.tsv

The faults of the release runs include the spare check's (``spare_cluster_removed``)
and the base-layer check's (``base_layers_fill_moved``), each caught in the spare and
the ECO2 configuration of both grades. The record check passed 20 of 20 in each. The
grade's spare run fails on its open goal, since a release run allows nothing open:
``fail nets_rerouted: 222 (at most 164)``.

The packages are ``build/eco2/handoff/velvetleaf_ime_eco2/`` and
``build/velvetleaf_ime_1200/eco2/handoff/velvetleaf_ime_1200_eco2/``. Each MANIFEST.tsv
gives ``work tree clean`` and ``sign-off ...: PASS release``, and lists the open item of
the grade's spare layout. On the packaged files the views check, the abstract check and
the routing trial gave 0 failed, and the drop-in check of each LEF against its grade's
release 1.2 LEF gave ``775 pins, 811 pin shapes compared`` and 0 failed. The commits
between d0e13a6 and 5282afd change only documents and the tools' README, and the packing
checked that the files sign-off judged are unchanged.

The final DEFs of ECO2 are 722ddbd3...f35f7a4 (``velvetleaf_ime_eco2``) and
74dd2560...b91b9e1 (``velvetleaf_ime_1200_eco2``). The base and ECO1 DEFs of the working
build are those of r20.

CI (``.ci/run`` on a clean clone of d0e13a6 with an empty home) gave ``ci missed: none``
and ``19 passed, 0 failed`` in 19 min 31 s, while the first release run used the machine
beside it.

Left open
---------

- ``velvetleaf_ime_1200_spares`` is not signed off: its goal on nets rerouted is missed
  (r21) and its release run fails on it.
- The clean-checkout build of all eight configurations was not made. Every figure
  here comes from the working build, whose base and ECO1 layouts are those of r20.
