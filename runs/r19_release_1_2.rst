r19 release 1.2, both grades from one clean checkout
====================================================

Release 1.2 adds the 1.2 GHz grade ``velvetleaf_ime_1200`` beside
``velvetleaf_ime``. Since r16 the grade gained its drop-in check and its
fault, and each hand-off package is named by its grade. Nothing that the flow
reads changed, so both layouts were expected to come out as before.

One fresh clone of commit aec870a, with an empty build folder and an empty
home directory, ran these steps in this order:

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - step
     - time
     - result
   * - ``make gds views final_picture`` (``velvetleaf_ime``)
     - 4 min 21 s
     - final DEF SHA-256 1723505a...9eb2ef
   * - ``make signoff`` (``velvetleaf_ime``), beside the grade's flow
     - 25 min 9 s
     - SIGNOFF PASS, own checks pass
   * - ``make GRADE=1200 gds views final_picture``, beside the above
     - 5 min 14 s
     - final DEF SHA-256 2ae65629...d9a095f
   * - ``make GRADE=1200 signoff``
     - 23 min 26 s
     - SIGNOFF PASS, own checks pass
   * - ``signoff run signoff/velvetleaf_ime.toml --release``
     - 23 min 57 s
     - SIGNOFF PASS
   * - ``signoff run signoff/velvetleaf_ime_1200.toml --release``
     - 26 min 38 s
     - SIGNOFF FAIL, 10 of 12 faults caught
   * - the same at commit f52e29e, on the same build
     - 27 min 20 s
     - SIGNOFF PASS

The build to the first verdict of each grade took 52 min 56 s, on four to
twelve cores, and the three release runs 1 h 17 min 55 s more. The final DEF
of ``velvetleaf_ime`` is byte for byte that of releases 1.0 and 1.1 (SHA-256
1723505a...9eb2ef, as in r07, r12, r14 and r18), and that of
``velvetleaf_ime_1200`` is byte for byte that of r16. Every recorded figure of both grades lay within the record's bounds,
so no run used ``--record`` and runs/signoff.csv is unchanged.

The grade's first release run
-----------------------------

The first release run of ``velvetleaf_ime_1200`` was its first run with the
faults that need the routed layout, which the configuration had copied from
``velvetleaf_ime``. Two of them did not fit the grade's clock tree::

  FAIL  faults       10 of 12 items passed
          error port_register_delay_cell: the fault's build failed, which is no catch ...: no clock leaf drives only g_lane*.u_lane.block_e1*
          fail clock_leaf_delay_cell: the command exited with 2 and did not print 'func SS clk misses insertion, skew'
  SIGNOFF FAIL velvetleaf_ime_1200 (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

The delay-cell fault swaps a ``BUFx4_ASAP7_75t_L`` clock leaf for
``HB4xp67_ASAP7_75t_L``, which has the same outline and pin columns, so the
routed wires still reach it. In the grade's tree the south input registers
hang on ``BUFx8`` and ``BUFx12`` leaves only, so the port-register fault found
no leaf. The lane-leaf fault was planted, and the clock check failed it, but
with ``func SS clk misses skew`` (111.7 ps against 80): the grade's insertion
is 30 ps below the released grade's, so the delayed leaf reached 312.2 ps,
under 350. Both misses are in the fault definitions, not in the check or the
layout. Commit f52e29e gives the lane-leaf fault the grade's message and moves
the port-register fault to the request path's north input registers, whose
leaf is a ``BUFx4``. Tried on a copy of the grade's final DEF first, it
failed the clock check with ``func SS clk misses skew, port registers:
latest u_req_path.in_entry[8]`` (77.6 ps from the mean against 40). The
second release run on the same build caught all twelve faults.

Verdicts
--------

::

  make signoff:
  SIGNOFF PASS velvetleaf_ime: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  faults       5 of 5 items passed
  PASS  record       20 of 20 items passed
  make GRADE=1200 signoff:
  SIGNOFF PASS velvetleaf_ime_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  faults       5 of 5 items passed
  PASS  record       20 of 20 items passed
  signoff run signoff/velvetleaf_ime.toml --release:
  SIGNOFF PASS velvetleaf_ime: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  faults       11 of 11 items passed
  PASS  record       20 of 20 items passed
  signoff run signoff/velvetleaf_ime_1200.toml --release, at f52e29e:
  SIGNOFF PASS velvetleaf_ime_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  faults       12 of 12 items passed
  PASS  record       20 of 20 items passed

The own checks of both grades::

  clock tree: 0 failed
  SLVT share: 1.15% of 54108 instances without tap, fill and decap cells, 1.00% of all 101017; limit 28%
  SLVT share: 6.19% of 54684 instances without tap, fill and decap cells, 6.06% of all 102736; limit 28%
  scan flush: 20 passed, 0 failed
  reset xcheck: rst_n released at 45.168 ns after 48 clk cycles of 0.941 ns
  reset xcheck: rst_n released at 44.982 ns after 54 clk cycles of 0.833 ns
  reset xcheck: 0 unknown samples in 64 clk cycles after reset
  views match: 0 failed
  abstract match: 775 pins, 323 matched pairs, size 192.240 x 96.120 um
  abstract match: 0 failed
  top trial: ime_0 to ime_1 all     98.389   124     489   365
  top trial: 0 failed
  dropin match: build/velvetleaf_ime_1200/pnr/views/velvetleaf_ime.lef (775 pins) against build/pnr/views/velvetleaf_ime.lef (775 pins)
  dropin match: size 192.24 x 96.12 um, 775 pins, 811 pin shapes compared
  dropin match: 0 failed
  own checks failed: none
  floorplan targets: 0 failed

Where the two grades print different lines, the first is of
``velvetleaf_ime`` and the second of ``velvetleaf_ime_1200``. The drop-in check
ran only for the grade. Its fault, which moves ``mc_rsp_data[200]`` of the
grade's LEF one M5 track east, was caught in the grade's release run with
``FAIL pin mc_rsp_data[200] shapes differ``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``velvetleaf_ime``, 0.941 ns
     - ``velvetleaf_ime_1200``, 0.833 ns
   * - setup WNS, func SS / shift SS
     - +125.2 ps / +3.26 ns
     - +77.9 ps / +3.44 ns
   * - hold, FF / SS
     - +10.9 / +31.9 ps
     - +11.1 / +28.7 ps
   * - insertion, func SS / TT / FF (clock script)
     - 309.0 / 229.7 / 185.7 ps
     - 279.1 / 201.0 / 159.2 ps
   * - skew, SS / TT / FF (clock script), sign-off's figure
     - 77.0 / 62.1 / 54.3 ps, 76.0 ps
     - 73.6 / 51.1 / 40.8 ps, 74.0 ps
   * - port registers of ``clk``, sign-off at SS, func / shift
     - 32.7 ps of 47.0 / 43.3 ps of 500
     - 23.8 ps of 41.6 / 44.9 ps of 500
   * - SLVT share
     - 1.15%
     - 6.19%
   * - cells synthesized / placed with a function, cell area
     - 37,417 / 54,108, 7,693 um2
     - 37,767 / 54,684, 7,707 um2
   * - power over the workload, TT (estimate)
     - 92.5 mW
     - 105.3 mW
   * - IR drop, VDD / VSS (estimate)
     - 1.57% / 1.49%
     - 1.77% / 1.68%
   * - router markers, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - throughput, return and request latency
     - 34.006 GB/s, 10 and 2 cycles
     - 38.415 GB/s, 10 and 2 cycles
   * - views against the block, worst arc / latency
     - 4.5 / 0.1 ps
     - 4.5 / 0.7 ps
   * - die
     - 192.240 x 96.120 um
     - 192.240 x 96.120 um

Hand-off
--------

``make handoff HANDOFF_SIGNOFF=build/signoff_release`` and ``make GRADE=1200
handoff HANDOFF_SIGNOFF=build/velvetleaf_ime_1200/signoff_release`` packed
each grade from this build and its release run. Each package now also holds
the views check, run again with the release run's extraction, and the notes
on the views and on integration. ``velvetleaf_ime`` has 32 files and
``velvetleaf_ime_1200`` 33, the log of the drop-in check on its packaged LEF
being the extra one, each with MANIFEST.tsv::

  handoff: build/handoff/velvetleaf_ime, 32 files, commit b0ee32e
  handoff: build/velvetleaf_ime_1200/handoff/velvetleaf_ime_1200, 33 files, commit b0ee32e
  # commit b0ee32e2b855cbd5bb670811c09981afe16233da, work tree clean
  # sign-off build/velvetleaf_ime_1200/signoff_release: PASS release, of this layout, netlist and constraints
  create_clock -name clk -period 833.000 [get_ports {clk}]

Both were packed at the release commit b0ee32e, with the clone moved to it
from f52e29e (the commits between change the packing and documents only). The
packaged LEF of ``velvetleaf_ime`` has the SHA-256 of release 1.1's
(66d0a208...afd54be). The last line is from the grade's resolved ``func``
constraints. Run again on the packaged files, the views check, the abstract
check, the routing trial and the drop-in check each ended with 0 failed. The
first packing of the grade stopped on a quote mark in the text of its drop-in
log's manifest line, which the shell took as the end of a string. Commit
23e7ab7 removed it, and the packing was repeated.

What was not run: no top with either grade's views beyond the routing trial,
and no timing of a chip that mixes the grades. The figures that rest on the
memory macros' typical-only views are estimates, as before.
