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

The shipped parts in detail
---------------------------

The figures of the three shipped parts below come from the own checks in the stream logs of
this build (``build/signoff_logs/``) and from the items of each sign-off report. Each figure of
the two released parts that r23 also recorded equals r23's.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - ``velvetleaf_ime_eco2``
     - ``velvetleaf_ime_1200_eco2``
     - ``velvetleaf_ime_lanes2``
   * - hold at TT (``func``)
     - +18.2 ps
     - +16.7 ps
     - +17.0 ps
   * - clock script, insertion SS / TT / FF (``func``)
     - 309.0 / 229.7 / 185.7 ps
     - 279.1 / 201.0 / 159.2 ps
     - 264.4 / 193.2 / 154.6 ps
   * - clock script, insertion at SS in ``shift``
     - 322.3 ps
     - 288.6 ps
     - 278.3 ps
   * - clock script, skew SS / TT / FF
     - 76.8 / 62.0 / 54.2 ps
     - 73.6 / 51.1 / 40.8 ps
     - 55.0 / 42.4 / 37.2 ps
   * - clock script, port registers' offset from the mean arrival at SS / TT / FF
     - -33.0 / -24.0 / -19.3 ps
     - +17.6 / -13.6 / -13.0 ps
     - +32.0 / +25.5 / +21.6 ps
   * - sign-off port skew of ``clk`` at SS, ``func`` / ``shift``
     - 32.5 of 47.0 / 43.2 of 500 ps
     - 23.8 of 41.6 / 44.9 of 500 ps
     - 31.6 of 47.0 / 31.6 of 500 ps
   * - SLVT share of the instances with a function
     - 1.12% of 55,521
     - 6.05% of 55,932
     - 0.27% of 39,068
   * - views against the block, largest arc difference, latency
     - 4.5 ps, 0.1 ps
     - 4.5 ps, 0.7 ps
     - 2.6 ps, 0.1 ps
   * - scan flush
     - 20 chains, 87 and 365 or 366 flops, all pass
     - 20 chains, 87 and 365 to 367 flops, all pass
     - 20 chains, 87 and 284 or 285 flops, all pass
   * - spare cells
     - 93 clusters, 1,395 cells; 125 cells beyond 15 um, all in the waived channel, up to
       19.57 um; 9 used
     - 82 clusters, 1,230 cells; 124 cells beyond 15 um, 61 in the waived channel up to
       18.71 um and 63 on the SRAM's pin edge up to 16.74 um; 9 used
     - 54 clusters, 810 cells, farthest 14.47 um, no waiver, none used
   * - routing trial of four instances
     - pitch 199.920 um, 124 of 489 tracks between instances, 0 markers
     - the same
     - pitch 181.056 um, 124 of 493 tracks, 0 markers
   * - drop-in check against the grade's release 1.2 LEF
     - 775 pins, 811 shapes, 0 failed
     - the same
     - (not a drop-in part)
   * - DRC: windows checked, markers of the 12 rules that stock blocks break too (not
       judged), markers judged
     - 40 of 200, 19,196, 0
     - 40 of 200, 19,656, 0
     - 36 of 162, 18,792, 0
   * - worst setup in ``shift`` at SS, its start; worst hold in ``shift`` at FF
     - +3.258 ns from ``scan_en``; +10.9 ps
     - +3.442 ns from ``scan_en``; +11.1 ps
     - +3.639 ns from ``scan_en``; +10.0 ps
   * - IR drop VDD / VSS
     - 1.57 / 1.49%
     - 1.77 / 1.68%
     - 1.90 / 1.86%
   * - mutants, control set
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - lines, branches covered
     - 301 of 301, 75 of 76
     - 301 of 301, 75 of 76
     - 324 of 324, 82 of 82
   * - frozen items, nets rerouted
     - 7 of 7 against the spare layout, 18 (at most 36)
     - 7 of 7 against the spare layout, 18 (at most 36)
     - (no frozen table)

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
