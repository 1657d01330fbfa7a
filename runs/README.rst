Layout runs
===========

Each row is one run of the flow on the full design. Setup figures are at SS with 5% OCV
and 28 ps of uncertainty, hold figures at FF. Figures before routing are the flow's own
estimates; r06, r07, r10, r12, r14, r15, r16, r18, r19, r20, r21, r22, r23, r25 and r26 are sign-off's extraction and timing. Runs r15
and r16, the second row of r19 and the last two rows of r20 are of the 1.2 GHz grade ``velvetleaf_ime_1200``, timed at 0.833 ns.
The ECO rows of r20 are ECO1 on the routed layout of the row above them, the rows of r21 the spare cells on the
ECO1 layouts of r20, and those of r22 ECO2 on the spare layouts of r21. The rows of r23 are the spare and
ECO2 layouts of both grades from one clean checkout, the grade's spare layout packed by M2 tracks. The rows of
r24 are the two-lane derivative ``velvetleaf_ime_lanes2`` on the working build, its last row sign-off's, and the rows of
r25 and r26 its closed layout, sign-off's, r26 from the clean build of release 1.5, which also
rebuilt the eight released layouts byte for byte. Each run
that decided something has a record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - router markers
     - cell area (um2)
     - record
   * - r01
     - 70ea117
     - placement
     - +27.2
     - 0
     - -8.5 (no tree)
     - n/a
     - n/a
     - 9,354 (design)
     - r01_trial_placement.rst
   * - r02
     - 9cc57ae
     - placement
     - -16.6
     - -66.1
     - -8.9 (no tree)
     - n/a
     - n/a
     - 9,412 (design)
     - r02_key_broadcast.rst
   * - r03
     - 09ba7da
     - placement
     - +29.2
     - 0
     - -8.3 (no tree)
     - n/a
     - n/a
     - 9,608 (design)
     - r03_band_copies.rst
   * - r04
     - 3fd9e6b
     - ECO round
     - -38.5
     - -5,817
     - +0.3
     - 0
     - 9
     - 7,262
     - r04_first_route.rst
   * - r05
     - 09ba7da
     - final, GDS
     - +7.3
     - 0
     - +3.5
     - 0
     - 0
     - 8,026
     - r05_routed.rst
   * - r06
     - 09ba7da
     - whole sign-off of r05
     - +116.7
     - 0
     - +10.9
     - 0
     - 0
     - 8,026
     - r06_signoff.rst
   * - r07
     - 09ba7da
     - final, GDS, whole sign-off
     - +125.2
     - 0
     - +10.9
     - 0
     - 0
     - 7,693
     - r07_scan_enable_setup.rst
   * - r08
     - 09ba7da
     - views of r07
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,693
     - r08_views.rst
   * - r09
     - 09ba7da
     - views of r07 written again
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,693
     - r09_views_ss.rst
   * - r10
     - 09ba7da
     - sign-off timing of r07, shift times scan_en
     - +125.2
     - 0
     - +10.9
     - 0
     - 0
     - 7,693
     - r10_scan_enable_shift.rst
   * - r11
     - 09ba7da
     - clock tree of r07 read, two scratch layouts
     - +21.7 (scratch)
     - 0
     - +0.7 (scratch)
     - 0
     - 0
     - 7,693
     - r11_clock_skew_reading.rst
   * - r12
     - 09ba7da
     - clean checkout, GDS, views, whole sign-off, release 1.0
     - +125.2
     - 0
     - +10.9
     - 0
     - 0
     - 7,693
     - r12_clean_checkout.rst
   * - r13
     - 09ba7da
     - views of r12 written again, routing trial of four instances
     - n/a
     - n/a
     - n/a
     - 0 (trial)
     - 48 (1.0 LEF), 0 (1.1 LEF), trial
     - 7,693
     - r13_abstract_pin_access.rst
   * - r14
     - 09ba7da
     - clean checkout, GDS, views, whole sign-off, routing trial, release 1.1
     - +125.2
     - 0
     - +10.9
     - 0
     - 0
     - 7,693
     - r14_release_1_1.rst
   * - r15
     - 09ba7da
     - 1.2 GHz grade, clean checkout, GDS, views, whole sign-off, outline from its own netlist
     - +93.6
     - 0
     - +10.2
     - 0
     - 55
     - 7,761
     - r15_grade_1200_first_layout.rst
   * - r16
     - 09ba7da
     - 1.2 GHz grade, clean checkout, GDS, views, whole sign-off, released outline
     - +77.9
     - 0
     - +11.1
     - 0
     - 0
     - 7,707
     - r16_grade_1200_held_outline.rst
   * - r17
     - 09ba7da
     - bench at 0.941 and 0.833 ns, the review's reset case at 48 cycles
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r17_reset_minimum_per_grade.rst
   * - r18
     - 09ba7da
     - clean checkout of the released grade after the 1.2 GHz grade's changes, whole sign-off
     - +125.2
     - 0
     - +10.9
     - 0
     - 0
     - 7,693
     - r18_released_grade_after_1200.rst
   * - r19
     - 09ba7da
     - release 1.2, one clean checkout of both grades: ``velvetleaf_ime``, whole sign-off and
       release run
     - +125.2
     - 0
     - +10.9
     - 0
     - 0
     - 7,693
     - r19_release_1_2.rst
   * - r19
     - 09ba7da
     - release 1.2, the same checkout: ``velvetleaf_ime_1200``, whole sign-off and release run
     - +77.9
     - 0
     - +11.1
     - 0
     - 0
     - 7,707
     - r19_release_1_2.rst
   * - r20
     - 09ba7da
     - release 1.3, one clean checkout: ``velvetleaf_ime``, whole sign-off
     - +125.2
     - 0
     - +10.9
     - 0
     - 0
     - 7,693
     - r20_release_1_3.rst
   * - r20
     - 09ba7da + ECO1
     - release 1.3: ``velvetleaf_ime_eco1``, whole sign-off and release run
     - +125.2
     - 0
     - +10.9
     - 0
     - 0
     - 7,695
     - r20_release_1_3.rst
   * - r20
     - 09ba7da
     - release 1.3: ``velvetleaf_ime_1200``, whole sign-off
     - +77.9
     - 0
     - +11.1
     - 0
     - 0
     - 7,707
     - r20_release_1_3.rst
   * - r20
     - 09ba7da + ECO1
     - release 1.3: ``velvetleaf_ime_1200_eco1``, whole sign-off and release run
     - +77.1
     - 0
     - +11.1
     - 0
     - 0
     - 7,709
     - r20_release_1_3.rst
   * - r21
     - 09ba7da + ECO1
     - release 1.4 step 1, working build: ``velvetleaf_ime_spares``, whole sign-off
     - +125.1
     - 0
     - +10.9
     - 0
     - 0
     - 7,851
     - r21_spare_cells.rst
   * - r21
     - 09ba7da + ECO1
     - release 1.4 step 1, working build: ``velvetleaf_ime_1200_spares``, whole sign-off
     - +77.9
     - 0
     - +11.1
     - 0
     - 0
     - 7,847
     - r21_spare_cells.rst
   * - r22
     - 09ba7da + ECO1 + ECO2
     - release 1.4 step 2, working build: ``velvetleaf_ime_eco2``, whole sign-off
     - +125.1
     - 0
     - +10.9
     - 0
     - 0
     - 7,851
     - r22_eco2.rst
   * - r22
     - 09ba7da + ECO1 + ECO2
     - release 1.4 step 2, working build: ``velvetleaf_ime_1200_eco2``, whole sign-off
     - +77.0
     - 0
     - +11.1
     - 0
     - 0
     - 7,847
     - r22_eco2.rst
   * - r23
     - 09ba7da + ECO1
     - release 1.4, one clean checkout: ``velvetleaf_ime_spares``, whole sign-off and release run
     - +125.1
     - 0
     - +10.9
     - 0
     - 0
     - 7,851
     - r23_release_1_4.rst
   * - r23
     - 09ba7da + ECO1 + ECO2
     - release 1.4, one clean checkout: ``velvetleaf_ime_eco2``, whole sign-off and release run
     - +125.1
     - 0
     - +10.9
     - 0
     - 0
     - 7,851
     - r23_release_1_4.rst
   * - r23
     - 09ba7da + ECO1
     - release 1.4, one clean checkout: ``velvetleaf_ime_1200_spares``, whole sign-off and release run
     - +77.9
     - 0
     - +11.1
     - 0
     - 0
     - 7,847
     - r23_release_1_4.rst
   * - r23
     - 09ba7da + ECO1 + ECO2
     - release 1.4, one clean checkout: ``velvetleaf_ime_1200_eco2``, whole sign-off and release run
     - +77.1
     - 0
     - +11.1
     - 0
     - 0
     - 7,847
     - r23_release_1_4.rst
   * - r24
     - 09ba7da + ECO1 + ECO2 + LANES = 2
     - first floorplan, timing repaired at placement; global route failed (GRT-0116, 2,859 nets across the tag-state row's south edge)
     - +62.0
     - 0
     - -8.2
     - failed
     - 
     - 4,561
     - r24_lanes2_first_pass.rst
   * - r24
     - 09ba7da + ECO1 + ECO2 + LANES = 2
     - clock channel and strip beside lane 0, routed
     - +0.9
     - 0
     - +0.2
     - 0
     - 90
     - 5,681
     - r24_lanes2_first_pass.rst
   * - r24
     - 09ba7da + ECO1 + ECO2 + LANES = 2
     - upper-half multiplexers in the lane columns, routed
     - +40.8
     - 0
     - +4.1
     - 0
     - 103
     - 5,523
     - r24_lanes2_first_pass.rst
   * - r24
     - 09ba7da + ECO1 + ECO2 + LANES = 2
     - macro moves clear of the rail ends: ``velvetleaf_ime_lanes2``, whole sign-off
     - +132.1
     - 0
     - +10.6
     - 0
     - 0
     - 5,589
     - r24_lanes2_first_pass.rst
   * - r25
     - 09ba7da + ECO1 + ECO2 + LANES = 2
     - clock gates to a 35 ps edge, input buffers beside far pins: ``velvetleaf_ime_lanes2``, whole sign-off
     - +121.0
     - 0
     - +10.0
     - 0
     - 0
     - 5,507
     - r25_lanes2_closure.rst
   * - r26
     - 09ba7da + ECO1 + ECO2 + LANES = 2
     - clean build of b9fe9d1: ``velvetleaf_ime_lanes2``, whole sign-off and release run
     - +121.0
     - 0
     - +10.0
     - 0
     - 0
     - 5,507
     - r26_release_1_5.rst
