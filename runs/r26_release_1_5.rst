r26 release 1.5, nine configurations from one clean build
=========================================================

Release 1.5 adds the two-lane derivative ``velvetleaf_ime_lanes2``, closed on the working build
in r25. This run made the release from one fresh clone of commit b9fe9d1, with an empty build
folder and an empty home directory. Its single ``make signoff`` built and signed off the nine
configurations, with every own check, and followed the derivative's sign-off with its release
run.

Clean build
-----------

``make signoff`` first built the released grade's views, which the other grade's drop-in check
reads, and then ran three streams side by side with five checks each: the released grade's
four layouts, the 1.2 GHz grade's four and the derivative. ``SIGNOFF_ARGS=--record`` wrote each
run's figures to runs/signoff.csv, whose rows of all nine configurations now come from this
build.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - step
     - ended (UTC)
     - result
   * - the released grade's layout and views
     - 08:54
     - built
   * - ``velvetleaf_ime``, then its ECO1, spare and ECO2 layouts
     - 09:16, 09:48, 10:22, 10:58 (own checks to 11:08)
     - four times SIGNOFF PASS, own checks pass
   * - ``velvetleaf_ime_1200``, then its ECO1, spare and ECO2 layouts
     - 09:22, 09:56, 10:32, 11:10 (own checks to 11:20)
     - four times SIGNOFF PASS, own checks pass
   * - ``velvetleaf_ime_lanes2``, then ``signoff run --release``
     - 09:19, 09:53
     - SIGNOFF PASS (29 passed, record written), own checks pass; release run SIGNOFF PASS
       (30 passed), faults 14 of 14
   * - ``make signoff`` in all
     - 2 h 31 min
     - ``signoff: 9 of 9 configurations passed``
   * - ``make PART=lanes2 handoff``
     - 11:28 (8 min)
     - 32 files from the release run; the views check, the abstract check and the routing
       trial on the packaged LEF pass
   * - ``signoff lock``
     - 11:28
     - LOCK PASS

Each final DEF is the committed or recorded one:

.. list-table::
   :header-rows: 1

   * - configuration
     - SHA-256 of pnr/6_final.def
     - held by
   * - ``velvetleaf_ime``
     - 1723505a...9eb2ef
     - releases 1.0 to 1.2
   * - ``velvetleaf_ime_1200``
     - 2ae65629...0d9a095f
     - release 1.2
   * - ``velvetleaf_ime_eco1``, ``velvetleaf_ime_1200_eco1``
     - e8eb5f8c...f28b35a, 88c4aabf...debc3d76
     - release 1.3
   * - ``velvetleaf_ime_spares``, ``velvetleaf_ime_1200_spares``
     - 36fc1b7e...c2ac6b6, 38953690...73d96957
     - ``eco/spares/base_layers.sha256``
   * - ``velvetleaf_ime_eco2``, ``velvetleaf_ime_1200_eco2``
     - 722ddbd3...df35f7a4, ce29ec7f...13787e01
     - release 1.4
   * - ``velvetleaf_ime_lanes2``
     - 88183d3c...0fb99c83
     - ``derivative/lanes2/base_layers.sha256``

Sign-off figures
----------------

Setup at SS, hold at FF and SS, sign-off's clock skew and port skew, and power at TT:

.. list-table::
   :header-rows: 1

   * - configuration
     - checks passed
     - setup func / shift
     - hold FF / SS (ps)
     - skew / port skew (ps)
     - IR drop, power
     - placed cells
   * - ``velvetleaf_ime``
     - 29
     - +125.2 ps / +3.258 ns
     - +10.9 / +31.9
     - 76.0 / 43.3
     - 1.57%, 92.5 mW
     - 54,108
   * - ``velvetleaf_ime_eco1``
     - 30
     - +125.2 ps / +3.258 ns
     - +10.9 / +31.9
     - 76.0 / 43.3
     - 1.57%, 92.5 mW
     - 54,126
   * - ``velvetleaf_ime_spares``
     - 30
     - +125.1 ps / +3.258 ns
     - +10.9 / +31.9
     - 75.8 / 43.2
     - 1.57%, 92.5 mW
     - 55,521
   * - ``velvetleaf_ime_eco2``
     - 30
     - +125.1 ps / +3.258 ns
     - +10.9 / +31.9
     - 75.8 / 43.2
     - 1.57%, 92.5 mW
     - 55,521
   * - ``velvetleaf_ime_1200``
     - 29
     - +77.9 ps / +3.445 ns
     - +11.1 / +28.7
     - 74.0 / 44.9
     - 1.77%, 105.3 mW
     - 54,684
   * - ``velvetleaf_ime_1200_eco1``
     - 30
     - +77.1 ps / +3.443 ns
     - +11.1 / +28.7
     - 74.0 / 44.9
     - 1.77%, 105.3 mW
     - 54,702
   * - ``velvetleaf_ime_1200_spares``
     - 30
     - +77.9 ps / +3.442 ns
     - +11.1 / +28.7
     - 74.0 / 44.9
     - 1.77%, 105.3 mW
     - 55,932
   * - ``velvetleaf_ime_1200_eco2``
     - 30
     - +77.1 ps / +3.442 ns
     - +11.1 / +28.7
     - 74.0 / 44.9
     - 1.77%, 105.3 mW
     - 55,932
   * - ``velvetleaf_ime_lanes2``
     - 29
     - +121.0 ps / +3.639 ns
     - +10.0 / +30.0
     - 52.8 / 31.6
     - 1.90%, 74.0 mW
     - 39,068

The counts leave out the checks that do not apply (antennas, rebuilt views, levels, and the
frozen table on the base layouts); with ``--record`` the record check writes the figures
instead of comparing them. The derivative's figures equal those of r25, since its DEF and
extraction are the same. Against runs/signoff.csv before this run, the 1.2 GHz grade's spare
and ECO2 rows moved by less than 0.1 ps of setup and 14 um of wire, and the derivative's
rows took the closed layout of r25.

Every own check passed on every configuration. On the derivative the clock script read
264.4 ps of insertion, 55.0 ps of skew and 32.0 ps for the port registers at SS, the views
differed from the block by 2.6 ps at most, and the routing trial of four instances on its LEF
was clean.

What was not run
----------------

- The release runs of the released configurations were not repeated. Their spare and ECO2
  layouts were judged with the release bars in r23, and their DEFs are the same.
- ``make handoff`` for the released configurations was not run in this build. Only the
  derivative was packed.
- CI ran on a clean clone of commit 7a80013 with an empty home directory: 25 of 25 steps
  passed in 10 min 18 s, partly beside the last sign-off of this build.
- The record writes runs/signoff.csv in the clone, so the first package's MANIFEST.tsv named a
  work tree with that one file changed. The file is committed after this run as the clone wrote
  it, and every row of the nine configurations was compared with its run's report and agrees.
- The clone was then moved to commit 8fb56b6, which changes only documents, runs/ and the
  README, and ``make PART=lanes2 handoff`` packed the derivative again in the same build folder
  (3 min 41 s, nothing rebuilt), so that the package carries the final integration and
  hand-off notes. Its MANIFEST.tsv names 8fb56b6 with a clean work tree, and its views check,
  abstract check and routing trial pass again.
