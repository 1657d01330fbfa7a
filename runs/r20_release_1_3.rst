r20 release 1.3, ECO1 on both grades from one clean checkout
=============================================================

Release 1.3 adds LOCK, the key-table lock at offset 0x034, to both grades as a
functional ECO on their routed layouts of release 1.2. The frozen sources and
flow build the base layouts as before, and the ECO's script patches each of
them (specification, section ECO1: key-table lock).

Before this run the script was read on the working build. Its first trial put
the lock flop's set path at +9.5 ps of hold at FF on ``velvetleaf_ime`` and
the error path at +4.3 ps on ``velvetleaf_ime_1200``, in the router's own
timing, both below the grades' worst hold of release 1.2. The access registers
run on the capture clock, earlier than the lock flop's leaf, and the response
registers on a later leaf. One buffer on the set term and one on the lock's
copy to the error and read terms raised hold through the patch to +13.1 ps and
+11.0 ps. The clock script's skew at SS did not move (77.049 to 77.050 ps on
``velvetleaf_ime``). The goals on the ECO's size had been set from the patch
before its first layout and stayed as set.

One fresh clone of commit 5778bd6, with an empty build folder and an empty
home directory, ran these steps in this order:

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - step
     - time
     - result
   * - ``make signoff SIGNOFF_JOBS=8``: ``velvetleaf_ime``, its ECO, ``velvetleaf_ime_1200``,
       its ECO, each built, signed off and checked in turn
     - 84 min 37 s
     - four times SIGNOFF PASS, own checks pass
   * - ``make GRADE=1200 ECO= gds views final_picture``, beside the first configuration
     - 6 min 8 s
     - final DEF SHA-256 2ae65629...d9a095f
   * - ``signoff run signoff/velvetleaf_ime_eco1.toml --release``
     - 19 min 31 s
     - SIGNOFF PASS, faults 10 of 10
   * - ``signoff run signoff/velvetleaf_ime_1200_eco1.toml --release``
     - 19 min 51 s
     - SIGNOFF PASS, faults 10 of 10

The verdict lines:

- ``SIGNOFF PASS velvetleaf_ime: 30 passed; not applicable: frozen, antenna, rebuilt, levels``
- ``SIGNOFF PASS velvetleaf_ime_eco1: 31 passed; not applicable: antenna, rebuilt, levels``
- ``SIGNOFF PASS velvetleaf_ime_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels``
- ``SIGNOFF PASS velvetleaf_ime_1200_eco1: 31 passed; not applicable: antenna, rebuilt, levels``
- ``SIGNOFF PASS velvetleaf_ime_eco1: 31 passed; not applicable: antenna, rebuilt, levels`` (release run)
- ``SIGNOFF PASS velvetleaf_ime_1200_eco1: 31 passed; not applicable: antenna, rebuilt, levels`` (release run)

Every own check passed in each configuration (``own checks failed: none``), and
both base layouts passed their floorplan targets. The final DEF of
``velvetleaf_ime`` is byte for byte that of releases 1.0 to 1.2 (SHA-256
1723505a...9eb2ef), and that of ``velvetleaf_ime_1200`` that of release 1.2
(2ae65629...d9a095f). The ECO's DEFs (e8eb5f8c...f28b35a and
88c4aabf...debc3d76) and netlists are those of the working build on which the ECO
netlists were proved equal to the patched RTL
(``Verdict: EQUIVALENT (exit 0)``).

The patch
---------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - ``velvetleaf_ime_eco1``
     - ``velvetleaf_ime_1200_eco1``
   * - write strobe found
     - ``u_cfg._0737_`` (NOR2 of busy and direction), 3 loads
     - ``u_cfg._0735_``, 3 loads
   * - lock flop
     - ``clknet_leaf_32_clk``, chain 14 after ``commit_slot[2]``, 366 flops
     - ``clknet_leaf_27_clk``, chain 13 after ``commit_slot[1]``, 367 flops
   * - lock flop's clock at SS, against the registers' spread (router's timing)
     - 273.3 ps in 156.2 to 323.2 ps
     - 229.9 ps in 159.7 to 291.2 ps
   * - window, fill removed and added
     - 53.54 to 62.54 x 48.09 to 57.09 um, 131 and 122
     - 54.45 to 60.45 x 49.84 to 55.84 um, 102 and 109
   * - through the patch, setup at SS and hold at FF (router's timing)
     - +282.1 ps, +13.1 ps
     - +107.1 ps, +11.0 ps
   * - frozen figures: cells added, removed, resized, moved, nets rerouted
     - 18, 0, 0, 0, 39
     - 18, 0, 0, 0, 40
   * - goals
     - pass (at most 24 added, none moved or resized, at most 76 rerouted)
     - pass
   * - router markers, DRC markers after fill
     - 0, 0
     - 0, 0

The frozen check kept ports, pins, pin order, outline, placement and clock tree
against each grade's release 1.2 DEF, with ``clock_tree: frozen.except allows 1
changes`` for the lock flop.

Release 1.2 against ECO1
------------------------

Sign-off figures, with the clock script's insertion, skew and port offset, the
SLVT script, and the views check.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - ``velvetleaf_ime``
     - ``velvetleaf_ime_eco1``
     - ``velvetleaf_ime_1200``
     - ``velvetleaf_ime_1200_eco1``
   * - setup at SS, ``func`` / ``shift``
     - +125.2 ps / +3.258 ns
     - +125.2 ps / +3.258 ns
     - +77.9 ps / +3.445 ns
     - +77.1 ps / +3.443 ns
   * - hold at FF / SS (``func``), FF (``shift``)
     - +10.9 / +31.9, +10.9 ps
     - +10.9 / +31.9, +10.9 ps
     - +11.1 / +28.7, +11.1 ps
     - +11.1 / +28.7, +11.1 ps
   * - insertion SS / TT / FF
     - 309.0 / 229.7 / 185.7 ps
     - 309.0 / 229.7 / 185.7 ps
     - 279.1 / 201.0 / 159.2 ps
     - 279.1 / 201.0 / 159.2 ps
   * - skew SS / TT / FF
     - 77.0 / 62.1 / 54.3 ps
     - 77.0 / 62.1 / 54.3 ps
     - 73.6 / 51.1 / 40.8 ps
     - 73.6 / 51.1 / 40.8 ps
   * - port registers, sign-off SS ``func`` / ``shift``
     - 32.7 / 43.3 ps
     - 32.7 / 43.3 ps
     - 23.8 / 44.9 ps
     - 23.8 / 44.9 ps
   * - port registers, clock script SS
     - 33.2 ps
     - 33.2 ps
     - 17.6 ps
     - 17.6 ps
   * - registers on ``clk``
     - 6,938
     - 6,939
     - 6,938
     - 6,939
   * - cells added, moved, resized, nets rerouted
     -
     - 18, 0, 0, 39
     -
     - 18, 0, 0, 40
   * - placed cells
     - 54,108
     - 54,126
     - 54,684
     - 54,702
   * - SLVT share
     - 1.15%
     - 1.15%
     - 6.19%
     - 6.19%
   * - power over the workload, TT
     - 92.5 mW
     - 92.5 mW
     - 105.3 mW
     - 105.3 mW
   * - IR drop VDD / VSS
     - 1.57% / 1.49%
     - 1.57% / 1.49%
     - 1.77% / 1.68%
     - 1.77% / 1.68%
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
   * - views, worst port arc / latency
     - 4.5 / 0.1 ps
     - 4.5 / 0.1 ps
     - 4.5 / 0.7 ps
     - 4.5 / 0.7 ps

The ECO moved no figure of ``velvetleaf_ime`` at the shown precision. On
``velvetleaf_ime_1200`` setup at SS fell by 0.8 ps on the same worst path
(``mc_req_ready`` to ``u_req_path.ready_q``). The path's delay did not change.
Sign-off times the port's budget from the register nearest the mean clock
arrival, and the lock flop moved the mean by 0.002 ps, enough to pick
``u_tag_state.tag_valid[167]`` (247.1 ps) in place of
``u_mask_pipe.g_key[6].k0_q[40]`` (246.3 ps).

Hand-off
--------

``make handoff`` ran in the same clone after a fast-forward to the release
commit 7900d35, which adds only documents and runs/ to 5778bd6 beside the
hand-off packing and the installs of CI (16 min 41 s for both grades). Each
package holds 33 files and MANIFEST.tsv, whose head reads
``# commit 7900d358..., work tree clean`` and
``# sign-off build/eco1/signoff_release: PASS release, of this layout, netlist
and constraints`` (``build/velvetleaf_ime_1200/eco1/signoff_release`` for the
grade).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - package
     - checks run again on the packaged files
   * - ``build/eco1/handoff/velvetleaf_ime_eco1/``
     - views match 0 failed (with the release run's extraction), abstract match
       0 failed, top trial 0 failed, drop-in match 0 failed (775 pins, 811
       shapes)
   * - ``build/velvetleaf_ime_1200/eco1/handoff/velvetleaf_ime_1200_eco1/``
     - the same, with ``create_clock -name clk -period 833.000`` in its
       resolved ``func`` constraints

Not checked
-----------

- The lock's bench run covers the cases of the specification in one run (the
  bench's twelve runs are all in use). A dropped gating of the staging-word
  writes is not seen at the ports, and the bench never saw an abandoned write
  to LOCK leave it clear. The equivalence checks cover the patch's logic.
- The ECO's ``scan_en`` hold was not read apart. It is bounded by the worst
  shift hold path, +10.9 ps and +11.1 ps at FF.
