Velvetleaf-IME release notes
============================

Velvetleaf-IME is the inline read-decryption engine of a client confidential-computing SoC,
hardened as one flat ASAP7 macro. Every release is signed off on one fresh clone of its
commit, with an empty build folder and an empty home directory, where ``make signoff`` builds,
signs off and checks each of its configurations. The runs named below are recorded in
runs/, and every figure is given with the run that measured it.

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - release
     - shipped parts
     - clean build, commit
     - packages packed at
   * - 1.5
     - ``velvetleaf_ime_eco2`` and ``velvetleaf_ime_1200_eco2`` as in release 1.4, and the new
       ``velvetleaf_ime_lanes2``
     - r26, b9fe9d1
     - 8fb56b6 (``velvetleaf_ime_lanes2``)
   * - 1.4
     - ``velvetleaf_ime_eco2`` and ``velvetleaf_ime_1200_eco2``, on the base layers of
       ``velvetleaf_ime_spares`` and ``velvetleaf_ime_1200_spares``
     - r23, e9141c0
     - e9141c0
   * - 1.3
     - ``velvetleaf_ime_eco1`` and ``velvetleaf_ime_1200_eco1``
     - r20, 5778bd6
     - 7900d35
   * - 1.2
     - ``velvetleaf_ime`` and ``velvetleaf_ime_1200``
     - r19, aec870a
     - b0ee32e
   * - 1.1
     - ``velvetleaf_ime``, with a new LEF abstract
     - r14, cb1bd76
     - 8a37b7c
   * - 1.0
     - ``velvetleaf_ime``
     - r12, 68d5882
     - f562364

Release 1.5
-----------

Release 1.5 adds ``velvetleaf_ime_lanes2``, a derivative with two cipher lanes at 1.0625 GHz
(17.0 GB/s) for an SoC whose channel pairs need half the bandwidth. It is the released design
with ``LANES`` = 2 and the function of release 1.4, built by ``make PART=lanes2`` from the
frozen RTL with the patches of ECO1, of ECO2 and its own (Velvetleaf-IME specification, section
Derivative velvetleaf_ime_lanes2). Its outline is 173.340 x 86.670 um (15,023.4 um2) with pins
of its own, so it is a new part and not a drop-in for the four-lane slot (Velvetleaf-IME
integration notes, section Two-lane part). Its first layouts are recorded in r24 and the
closure of its own checks, faults and base layers in r25.

The released parts are unchanged. The changes to the files that every part uses leave their
layouts byte for byte as they were:

- the clock-tree stage reads a settings file per configuration. The derivative's file sets a
  35 ps slew aim for clock gates and buffers every input whose first cell lies more than
  20 um from its pin (97 inputs). The released settings have neither,
- the abstract step takes an option that widens a thin via-landing slab ending over a pin.
  Only the derivative uses it, and the released LEFs rebuilt without it are byte for byte
  those of before,
- the final stage of the derivative checks its DEF against the committed SHA-256 of its base
  layers and deletes the database on a mismatch,
- ``make signoff`` runs the two grades and the derivative as three streams side by side, and
  follows the derivative with its release run. ``make handoff`` packs the derivative too,
- the specification had said that both tag-state banks are read at each beat. The RTL of
  every part reads only the tag's bank, and sections Return path and Memories of the
  specification now say so.

One fresh clone of commit b9fe9d1 (run r26) ran one ``make signoff SIGNOFF_ARGS=--record``
in 2 h 31 min. Its result line was ``signoff: 9 of 9 configurations passed``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - result
   * - ``velvetleaf_ime``, its ECO1, spare and ECO2 layouts
     - four times SIGNOFF PASS, every own check passed
   * - ``velvetleaf_ime_1200``, its ECO1, spare and ECO2 layouts
     - four times SIGNOFF PASS, every own check passed
   * - ``velvetleaf_ime_lanes2``
     - SIGNOFF PASS (29 passed), every own check passed
   * - ``signoff run --release`` of ``velvetleaf_ime_lanes2``
     - SIGNOFF PASS (30 passed), faults 14 of 14
   * - ``make PART=lanes2 handoff``
     - 32 files from the release run. The views check, the abstract check and the routing
       trial on the packaged LEF pass
   * - ``signoff lock``
     - LOCK PASS

The eight released DEFs kept their SHA-256, and the derivative's equals the SHA-256 committed
for its base layers:

.. list-table::
   :header-rows: 1

   * - configuration
     - SHA-256 of the final DEF
   * - ``velvetleaf_ime``, ``velvetleaf_ime_1200``
     - 1723505a...9eb2ef, 2ae65629...0d9a095f
   * - ``velvetleaf_ime_eco1``, ``velvetleaf_ime_1200_eco1``
     - e8eb5f8c...f28b35a, 88c4aabf...debc3d76
   * - ``velvetleaf_ime_spares``, ``velvetleaf_ime_1200_spares``
     - 36fc1b7e...c2ac6b6, 38953690...73d96957
   * - ``velvetleaf_ime_eco2``, ``velvetleaf_ime_1200_eco2``
     - 722ddbd3...df35f7a4, ce29ec7f...13787e01
   * - ``velvetleaf_ime_lanes2``
     - 88183d3c...0fb99c83

The clean build measured the released configurations again on the same DEFs. Each sign-off
figure that r23 gave them came out the same at r23's precision, and so did each own-check
figure of the two ECO2 layouts. In runs/signoff.csv the 1.2 GHz grade's spare and ECO2 rows
moved by less than 0.1 ps of setup and 14 um of wire. The commits after b9fe9d1 change documents, runs/, the record in
runs/signoff.csv that the run wrote and the derivative's layout picture only. CI on a clean
clone of commit 7a80013 with an empty home directory passed its 25 steps in 10 min 18 s.

Not run in r26:

- the release runs of the released configurations. Their spare and ECO2 layouts were judged
  with the release bars in r23, and their DEFs are the same,
- ``make handoff`` for the released configurations. Their packages are those of r23,
- the record writes runs/signoff.csv in the clone, so the derivative's first package named a
  work tree with that one file changed. The file was committed as the clone wrote it, and the
  derivative was packed again in the same build at commit 8fb56b6, which changes documents
  only. That MANIFEST.tsv names a clean work tree, and its views check, abstract check and
  routing trial pass again.

What stays weak or open in the derivative, though no target misses:

- two mutants survive. ``ime_sram_tag.sv:11`` (a tag-state macro's read clock inverted) shows
  only when one macro is read at adjacent edges, which two lanes never do, since a beat is
  taken at every other edge. ``ime_tag_state.sv:205`` (bank 0's read enable held high) changes
  only reads that no output uses, and the sign-off command runs the bench on the ports alone,
  so no bench check can hold the read enables to the rule. A probe outside the project that
  did so caught it. The released bench, which is locked, lacks that check too, and the
  four-lane parts' surviving control mutant is the same fault. It had been argued equivalent
  (Release 1.2), but it changes the read enables, which no port shows (specification,
  section Derivative velvetleaf_ime_lanes2, Sources and testbench),
- the specification had said that both tag-state banks are read at each beat, where the RTL
  of every part reads only the tag's bank. The text now follows the RTL,
- the derivative's views read its hold arcs up to 2.1 ps early, so a top that times hold from
  them should keep 3 ps of margin at its inputs (Velvetleaf-IME hand-off views and their
  checks, section Results),
- the derivative's abstract widens thin via-landing slabs over the last pin of a row, which
  the released abstracts do not, as they were handed off without it,
- the lane columns hold 53.6% and 53.5% after the scan swap, since the upper half's
  multiplexers joined them after their widths were set,
- the spare stage repeats parts of the released spare script, which stays as it was signed off,
- the tag-state logic is not held to a region. Every path through it keeps at least 238 ps of
  setup slack, so a region could gain no timing (specification, section Floorplan),
- the derivative's clock faults need a delay in two levels or at a late leaf, because one delay
  cell adds about 50 ps and the tree's margin absorbs most of it elsewhere,
- the routing trial has not tried a gap below 7.716 um, and judges routing with the project's
  router alone, as for the released parts,
- the hold of ``scan_en`` in shift was not read apart. It is bounded by the worst shift hold
  path, +10.0 ps at FF. The worst shift setup path starts at ``scan_en``, +3.639 ns at SS
  (r26),
- the size estimate of about 24,700 synthesized and 36,000 placed cells did not hold.
  Synthesis counted 26,079 cells with the macros (r24), and the layout places 39,068 (r26)
  (specification, section Derivative velvetleaf_ime_lanes2, Size),
- the weaknesses of releases 1.4 and 1.3 and those carried from release 1.2 hold for the
  derivative where they concern the frozen design, its tests or the checks (scan access to
  LOCK, the macros' typical-only views, the scan flush, the routing trial).

Release 1.4
-----------

Release 1.4 adds spare cells to both grades' ECO1 layouts and then makes a write to STATUS,
VALID_LO or VALID_HI complete with an error, as a metal-only ECO built from those spares
(ECO2). Its parts are the layouts of ECO2, ``velvetleaf_ime_eco2`` (``clk`` at 0.941 ns,
1.0625 GHz) and ``velvetleaf_ime_1200_eco2`` (0.833 ns, 1.2 GHz). Their base layers are those of
the spare layouts ``velvetleaf_ime_spares`` and ``velvetleaf_ime_1200_spares``, which are the
ones taped out (specification, section Spare cells).

- Spare cells: 93 clusters (1,395 cells) in the released grade and 82 (1,230) in the grade,
  each of 14 spare cells and a tie cell. The spare layouts add 1,395 cells (at most 1,395)
  and 1,230 (at most 1,230), move or resize none, and reroute 180 nets (at most 186) and 157
  (at most 164) (r23). No spare flop is on a scan chain.
- ECO2: a metal-only change built from nine spares of one cluster. No cell or fill cell is
  added, removed, moved or resized (specification, section ECO2: read-only registers refuse
  writes).

``velvetleaf_ime_1200_spares`` was laid out again in r23. Its first layout (r21) missed its goal
on nets rerouted (222 against at most 164), because the router moved 140 neighbouring M2 wires
that lay over spare inputs. Its clusters are now packed by M2 tracks: each cell sits where the
tracks over its tied inputs are free, and may be mirrored. The router then moved 75, and the
layout has 157 nets rerouted. The released grade keeps the nearest packing and the DEF that it
was signed off with (specification, section Spare cells, Packing).

One fresh clone of commit e9141c0 (run r23) ran one ``make signoff``, which built, signed off
and checked each grade's release 1.2 layout, its ECO1, its spare layout and its ECO2 in turn.
All eight ended in SIGNOFF PASS, with every own check passed. ``signoff run --release`` then
judged the spare and ECO2 configurations of both grades with the release bars and every fault,
and each of the four ended in SIGNOFF PASS with 12 of 12 faults caught. ``make handoff`` packed
both ECO2 layouts from their release runs at e9141c0 with a clean work tree. The commits after
it change the make rule of the ECO equivalence proof (5ccc32c) and documents, runs/ and the
README only.

Every DEF of that build is the committed or recorded one. The release 1.2 and ECO1 DEFs are
those of r20. The spare DEFs equal their SHA-256 in ``eco/spares/base_layers.sha256``
(36fc1b7e...0c2ac6b6 and 38953690...73d96957), which ``make`` checks before ECO2 reads them.
The ECO2 layouts (722ddbd3...df35f7a4 and ce29ec7f...13787e01) keep the spare layouts' base
layers under the frozen check's ``base_layers``. signoff/pending was empty.

What stays weak in release 1.4, though no target misses:

- clock skew at SS stays close to its limit of 80 ps: 76.8 ps on ``velvetleaf_ime_eco2`` and
  73.6 ps on ``velvetleaf_ime_1200_eco2`` (r23, r26), with hold at FF of +10.9 and +11.1 ps,
- the hold of ``scan_en`` in shift was not read apart on the spare and ECO2 layouts. It is
  bounded by the worst shift hold path, +10.9 and +11.1 ps at FF, and the worst shift setup
  path starts at ``scan_en``, +3.258 and +3.442 ns at SS (r23, r26),
- the reach rule is waived where no free site lies within 15 um. In the channel under the
  key-table SRAM, 125 cells of the released grade are up to 19.57 um from a whole cluster and
  61 of the grade up to 18.71 um. On the SRAM's pin edge in the grade, 63 cells are up to
  16.74 um away. A later change there takes longer wires,
- the two grades' spare layouts are packed by different rules. The released grade's was
  signed off and taped out before the packing by tracks existed, and it keeps its layout,
- the grade's spare SHA-256 was committed after its frozen and goal checks on the working
  build and before its whole sign-off, which came in the clean build of r23,
- the spare check judges clock and chain nets by direct connection, not through buffers,
- ECO2's base layers are held to the taped-out ones through the DEFs, by the frozen check's
  ``base_layers`` and the committed SHA-256, not by comparing GDS files. A one-off comparison
  of the GDS (r22, r23) found only vias and M2 to M6 shapes different,
- with LOCK set, a write to a read-only register that reached the staging could not be seen at
  the ports, so that case is tested with LOCK clear only. The mutant draw holds no mutant of
  ECO2's term, so the scratch run without it is the evidence that the bench sees it,
- ECO2's cases share the lock run, because the sign-off command allows 12 runs and all are in
  use. At 0.833 ns that run now takes 312 of its watchdog's 400 us,
- in ECO2's configurations the control mutant that survives (the tag state's bank-0 read
  enable stuck at 1) is numbered 98, since the draw follows the RTL's text,
- no run of the clean build wrote figures to runs/signoff.csv. The record check passed on the
  rows that r21 and r22 wrote,
- the weaknesses of release 1.3 and those carried from release 1.2 still hold.

Release 1.3
-----------

Release 1.3 adds LOCK, a write lock of the key table, to both grades as a functional ECO on
their routed layouts (ECO1). Its parts are ``velvetleaf_ime_eco1`` (``clk`` at 0.941 ns,
1.0625 GHz, 34.0 GB/s) and ``velvetleaf_ime_1200_eco1`` (0.833 ns, 1.2 GHz, 38.4 GB/s), each
made from its grade's routed layout of release 1.2 and a drop-in part for that grade's slot.

LOCK at offset 0x034 is set by a write of 1 and cleared only by the core reset. While it is
set, every write to the staging words, SLOT and COMMIT fails with ``apb_pslverr`` and changes
nothing (Velvetleaf-IME interface specification, section Key-table lock). The RTL, testbench,
flow scripts and configurations of release 1.2 stay as they were. The change is carried as
patches in ``eco/eco1/``, which ``make`` applies to a copy of the sources under each grade's
build folder, and as a layout script that patches the routed database: 18 cells in the free
sites of a window beside ``u_cfg`` (the lock flop, 15 gates and 2 hold buffers), the lock flop
on a ``clk`` scan chain through ``u_cfg`` and an ungated leaf, and only the touched nets
routed again, 39 in the released grade and 40 in the grade (r20). The goals set from the patch before its first layout allowed at most 24
cells added and 76 nets rerouted, and none moved or resized. The lock flop joins chain 14
(366 flops) in the released grade and chain 13 (367 flops) in the grade. No other cell moved
or changed its master. The frozen check of each ECO
against its grade's release 1.2 DEF holds its ports, pins, pin order, outline, placement and
clock tree, with the lock flop as the one listed exception. The equivalence checks prove each
ECO's netlist equal to the patched RTL.

One fresh clone of commit 5778bd6 (run r20) built all four configurations. One ``make
signoff`` rebuilt each grade's release 1.2 layout to GDS and the views, signed it off with the
project's own checks, then made its ECO and signed that off the same way. ``signoff run
--release`` then judged both ECOs with the release bars and every fault (10 of 10 each). All
four configurations and both release runs ended in SIGNOFF PASS, with every own check passed.
``make handoff`` packed both ECOs from their release runs, with the views check run again on
the ECO's views. The commits after 5778bd6 change only the hand-off packing, the installs of
CI, documents and runs/, so the release commit 7900d35, at which both packages were packed and
which their MANIFEST.tsv names, describes the same build.

For ``velvetleaf_ime`` the release 1.2 DEF is byte for byte that of releases 1.0 to 1.2
(SHA-256 1723505a...9eb2ef), and for ``velvetleaf_ime_1200`` that of release 1.2
(2ae65629...0d9a095f). The ECOs' final DEFs are e8eb5f8c...f28b35a (``velvetleaf_ime_eco1``)
and 88c4aabf...debc3d76 (``velvetleaf_ime_1200_eco1``). The checks that do not apply are
antennas (the kit has no rules), rebuilt views (none listed), levels (one flat block), and the
frozen table on the base layouts (no ECO there). signoff/pending was empty.

What stays weak in release 1.3, though no target misses:

- the lock does not resist scan access. Scan shift can load any value into LOCK, as into the
  key pipe's data-key registers, so the chip must control access to scan,
- a dropped gating of the staging-word writes by LOCK cannot be seen at the ports, since the
  staging is read only through a commit, which the lock refuses, and the core reset that
  opens the lock clears it. Only the equivalence checks cover that part of ECO1,
- in the bench's sweep of APB resets across a write to LOCK, LOCK was set afterwards in every
  case, so the bench never saw the abandoned write leave LOCK clear,
- the lock's cases share one bench run (``+test=lock +seed=1``), because the sign-off command
  allows 12 runs and 11 were in use,
- the ECO's ``scan_en`` hold was not read apart. It is bounded by the worst shift hold path,
  +10.9 ps and +11.1 ps at FF (r20),
- the weaknesses carried from release 1.2 still hold, with one change: LANES = 2 is not
  simulated by the released configurations' bench, and since release 1.5 the derivative's
  bench copy runs it (r24).

Release 1.2
-----------

Release 1.2 adds a second speed grade of the same design. ``velvetleaf_ime_1200`` runs
``clk`` at 0.833 ns (1.2 GHz, 38.4 GB/s) beside ``velvetleaf_ime`` at 0.941 ns (1.0625 GHz,
34.0 GB/s). It is a drop-in part for the same slot, with the outline, macro placement,
orientation and pin positions of ``velvetleaf_ime`` (Velvetleaf-IME specification, section
Speed grade 1200). Both grades are built from the RTL frozen at commit 09ba7da with four
lanes, by one flow and one set of constraints, and the constraints take only the core period
from the grade. The layout of ``velvetleaf_ime`` is that of releases 1.0 and 1.1.

The changes against release 1.1 are these:

- The floorplan holds the core (348 rows, 3,480 sites), the lane columns and the key-pipe
  strips at the sizes that the frozen RTL's netlist set at 53%, for every grade. Sized from
  its own netlist, the grade had grown a row and moved its macros and pins (die 18,582 um2,
  r15). Held, it keeps the released outline and starts at 53.35% (r16). The floorplan
  database of ``velvetleaf_ime`` came out byte for byte the same.
- The testbench applies the core reset minimum of the period that it runs at,
  ceil(40 ns / T) + 5 cycles. That is 48 cycles at 0.941 ns, as before, and 54 cycles at
  0.833 ns. The resets test gained a sweep in which both resets fall together while a commit
  waits, at every core cycle of the APB handshake. The four-state reset check runs at the
  grade's period and reset length (r17).
- The grade's own checks add a drop-in check, which holds its LEF abstract to that of
  ``velvetleaf_ime`` in size and in every pin's direction, use, layer and shapes. Its fault
  moves ``mc_rsp_data[200]`` of the grade's LEF one M5 track east.
- ``make path_groups`` reports the worst setup path of each part of the design on sign-off's
  extraction. Run r16 gives the grade's groups.
- The hand-off packages and their files are named by the grade. A package also holds the
  views check, run again with the release run's extraction, and the notes on the views and
  on integration. The grade's package also holds the log of its drop-in check. The
  integration notes say how to pick a grade (Velvetleaf-IME integration notes, section
  Speed grades).

After these changes ``velvetleaf_ime`` was built again from a clean checkout of e129feb
(r18). It ended in SIGNOFF PASS with the final DEF of release 1.1, and CI on a clean clone of
5d6fba8 ran both grades in 12 min 15 s with 15 passed and 0 failed.

One fresh clone of commit aec870a, with an empty build folder and an empty home directory,
built both grades (run r19). ``make signoff`` and ``make GRADE=1200 signoff`` each rebuilt
every stage to GDS and the views and ran the whole sign-off and the own checks.
``signoff run --release`` then judged each grade on that build with the release bars and
every fault.

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - r19
     - ``velvetleaf_ime``
     - ``velvetleaf_ime_1200``
   * - ``make signoff``, ``make GRADE=1200 signoff``
     - SIGNOFF PASS, 30 passed, faults 5 of 5, record 20 of 20
     - SIGNOFF PASS, 30 passed, faults 5 of 5, record 20 of 20
   * - own checks
     - all passed
     - all passed, the drop-in check among them (775 pins and 811 pin shapes equal, size
       equal)
   * - first ``signoff run --release``
     - SIGNOFF PASS, 30 passed, faults 11 of 11, record 20 of 20
     - SIGNOFF FAIL, 29 passed, failed faults (10 of 12 caught)
   * - ``signoff run --release`` at f52e29e, same build
     - not run
     - SIGNOFF PASS, 30 passed, faults 12 of 12, record 20 of 20
   * - final DEF SHA-256
     - 1723505a...9eb2ef, that of releases 1.0 and 1.1
     - 2ae65629...d9a095f, that of r16
   * - hand-off package
     - 32 files and ``MANIFEST.tsv``
     - 33 files and ``MANIFEST.tsv``
   * - commit in ``MANIFEST.tsv``
     - b0ee32e, work tree clean
     - b0ee32e, work tree clean

The checks that do not apply are the frozen table (no ECO), antennas (the kit has no rules),
rebuilt views (none listed) and levels (one flat block). The list of open items in signoff/
is empty. Every recorded figure of both grades lay within the record's bounds, so no run
wrote new figures to runs/.

The grade's first release run was its first run with the faults that need the routed
layout, and two of them, copied from ``velvetleaf_ime``, did not fit the grade's clock tree.
The south input registers hang on ``BUFx8`` and ``BUFx12`` leaves only, so the port-register
fault found no leaf of the delay cell's outline. The lane-leaf fault failed the clock check
on skew (111.7 ps against 80) but not on insertion, because the grade's insertion is 30 ps
below the released grade's. Commit f52e29e fits both faults to the grade's tree and changes
no check and no design file. The drop-in fault was caught in the grade's release run with
``FAIL pin mc_rsp_data[200] shapes differ``.

Both packages were packed at the release commit b0ee32e, to which the clone was moved from
f52e29e. The commits after aec870a change only the grade's fault definitions, the hand-off
packing (which adds the views check's log and the notes, and lets the views check read the
release run's extraction), documents and runs/, so b0ee32e describes the same build. The
first packing of the grade stopped on a quote mark in the text of its drop-in log's manifest
line, and it was repeated after commit 23e7ab7 removed the mark. Run again on the packaged
files, the views check, the abstract check, the routing trial and the drop-in check each
ended with 0 failed. The packaged LEF of ``velvetleaf_ime`` has the SHA-256 of release 1.1's
(66d0a208...afd54be).

The bench's mutants and coverage gave the same result at both periods: 30 of 30 mutants
caught (two set aside), 19 of 20 in control logic, lines 100% (294 of 294) and branches
98.6% (70 of 71) (r17).

What stays weak or open at release 1.2, though no target misses:

- ``velvetleaf_ime``: clock skew at SS is 77.0 ps against 80, and hold at FF is +10.9 ps.
  The latest branch is the key table's gated staging words, and four repairs of the tree
  were tried and none was kept (r11). A hand-built trunk toward the staging words was not
  tried (r11).
- ``velvetleaf_ime_1200``: clock skew at SS is 73.6 ps against 80, and hold at FF is
  +11.1 ps. The worst setup paths at SS are port paths padded for hold, with 8 hold buffers
  (about 200 ps) between ``mc_req_ready`` and the request path's ready register (r16).
  Run r16 names the first fixes to try for each group of paths, and the layout of release
  1.2 is that of r16, so none of them is in it.
- The views' hold arcs read up to 3.5 ps early (``velvetleaf_ime``) and 3.9 ps early
  (``velvetleaf_ime_1200``) with a driver at the port, so the top should keep 4 ps of hold
  margin at the block's inputs (Velvetleaf-IME hand-off views and their checks, section
  Results).
- The hold of ``scan_en`` in shift was not read apart on ``velvetleaf_ime_1200``. It is at
  least +11.1 ps (FF), the worst shift hold path of any start (r19).
- The memory macros have typical-only views, so power, IR drop and every path through them
  are estimates.
- The scan flush measures each chain's length and polarity, not the order of its flops.
- LVS traces metal to pins, since there is no ASAP7 device deck.
- The routing trial judges routing with the project's router alone, with no timing,
  crosstalk, M9 grid or IR drop at the top, and its ports limit it to gaps of 6.0 um and
  more (Velvetleaf-IME hand-off views and their checks, section Not checked).
- Mutant 99 (tag state bank-0 read enable stuck at 1) survives and is argued equivalent.
- ``LANES`` = 2 builds but was simulated only outside the committed bench.
- At 0.833 ns a core reset of 37 to 53 cycles could let a waiting commit through only by
  metastability, which simulation without delays does not show, so the 54-cycle minimum
  rests on the specification's rule (r17).
- No top was built with either grade's views beyond the routing trial, and no chip that
  mixes the grades was timed (r19).

The hand-off note of release 1.2 lists what its checks leave out, the drop-in check's
comparison of abstracts rather than GDS among them (Velvetleaf-IME hand-off views and their
checks, section Not checked).

Release 1.1
-----------

Release 1.1 carries the layout of release 1.0 unchanged, with a LEF abstract whose pins a
top can reach. The final DEF is byte for byte that of release 1.0, the Liberty views are the
same apart from their date lines, and the GDS differs from that of r12 in its header's time
stamp only (r14).

The changes against release 1.0 are these:

- The abstract writer draws each pin's own wiring as an obstruction of its layer, and its
  bloat joins the obstructions of neighbouring pins. In the release 1.0 LEF all 775 pins lay
  under an obstruction of their own layer, 713 of them wholly inside one rectangle, and none
  of the writer's settings left a pin open (r13). A step of the project's own now cuts a
  strip beside each pin out of the obstructions of its layer. The strips are 0.072 um wide
  on M4, M5 and M7, the kit's spacing to wide metal, because the kit spaces an obstruction
  as metal of its drawn width. A first cut at 0.024 um left 6,669 spacing markers in the
  routing trial (r13).
- The abstract check fails a pin under an obstruction of its layer, a pin without a clear
  strip of the least spacing beside it, and an obstruction within the wide spacing that is
  wider than the block's metal there. Its new fault obstructs ``fab_rsp_data[100]`` again.
- A routing trial joins the own checks. It builds a top of four instances in R0 at the pitch
  of the integration notes (199.920 um, gap 7.68 um) from the kit's technology LEF and the
  block's LEF alone, with the chip's M8 straps, and routes it on M2 to M7. Its fault narrows
  the gap to 2.4 um. With these two faults the release run plants eleven, where release 1.0
  planted nine.
- The integration notes give 6.0 um as the least gap tried, where they had derived 5.2 um,
  and keep the recommended gap of 7.68 um and the pitch of 199.920 um (Velvetleaf-IME
  integration notes, section Instance pitch).
- The hand-off package also holds the release run's reports and the logs of the abstract
  check and the routing trial, both run again on the packaged LEF.

Between r12 and r14 only the views step, the checks, the hand-off and a comment in the shift
constraints changed, and synthesis reads that comment without effect on the netlist (r14).

``make signoff`` ran on a fresh clone of commit cb1bd76 with an empty build folder and an
empty home directory (run r14), in 32 min 50 s. No ``--record`` was given, because the
layout did not change. ``signoff run --release`` then ran on the same build after the commits
up to 1728348, which change documents and the tools' notes only, none of them read by
the flow.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - r14
     - result
   * - ``make signoff``
     - SIGNOFF PASS, 30 passed, goals 5 of 5, faults 5 of 5, record 20 of 20
   * - own checks
     - all passed: clock tree, SLVT share, scan flush, four-state reset, views, abstract,
       routing trial, floorplan targets
   * - routing trial
     - 0 of 6,184 pins and ports without an access point, no overflow, 0 of 1,444 strap
       crossings without a via, 0 of 3,092 nets open, no wire over a block, 0 rule-check
       markers
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 passed, faults 11 of 11, record 20 of 20
   * - final DEF SHA-256
     - 1723505a...9eb2ef, that of release 1.0
   * - packaged LEF SHA-256
     - 66d0a208...afd54be
   * - hand-off package
     - 29 files and ``MANIFEST.tsv``
   * - commit in ``MANIFEST.tsv``
     - 8a37b7c, work tree clean

All eleven faults were caught. Six of them need the routed layout, the two new ones among
them (the obstruction put back over ``fab_rsp_data[100]`` and the trial's gap of 2.4 um). The
checks that do not apply are the frozen table (no ECO), antennas (the kit has no rules),
rebuilt views (none listed) and levels (one flat block). The list of open items in signoff/
is empty. Run again on the packaged LEF, the abstract check and the routing trial each ended
with 0 failed.

The figures of release 1.1 are those of release 1.0 (r14 repeats r12) apart from the pin
access of the LEF:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 LEF
     - release 1.1 LEF
   * - pins under an obstruction of their layer
     - 775 of 775 (r12)
     - 0 of 775 (r14)
   * - routing trial, rule-check markers
     - 48 (r13)
     - 0 (r13, r14)
   * - routing trial, access points found
     - 39,048 (r13)
     - 44,115 (r13)

What stays weak or open at release 1.1, though no target misses:

- Clock skew at SS is 77.0 ps against 80, and hold at FF is +10.9 ps. The latest branch is
  the key table's gated staging words, and four repairs of the tree were tried and none was
  kept (r11). A hand-built trunk toward the staging words was not tried (r11).
- The views' hold arcs read up to 3.5 ps early with a driver at the port, so the top should
  keep 4 ps of hold margin at the block's inputs (Velvetleaf-IME hand-off views and their
  checks, section Results).
- The memory macros have typical-only views, so power, IR drop and every path through them
  are estimates.
- The scan flush measures each chain's length and polarity, not the order of its flops.
- LVS traces metal to pins, since there is no ASAP7 device deck.
- The routing trial judges routing with the project's router alone, with no timing,
  crosstalk, M9 grid or IR drop at the top, and its ports limit it to gaps of 6.0 um and
  more (Velvetleaf-IME hand-off views and their checks, section Not checked).
- The trial's M7 to M8 via arrays were placed without a cut pitch and checked only by the
  router's rule check of the whole top. The router warned of one wire within 0.007 um of
  the trial die's east edge (``scan_out[1]`` of the last instance), an edge that a chip does
  not have there (r13).
- Five block wires on M5 lie inside the pins' strips, 0.024 um from a pin, and stay
  obstructed as drawn (r13).
- Mutant 99 (tag state bank-0 read enable stuck at 1) survives and is argued equivalent.
- ``LANES`` = 2 builds but was simulated only outside the committed bench.

The hand-off note of release 1.1 lists what its checks leave out, the shift mode, other table
points and the trial's port positions among them (Velvetleaf-IME hand-off views and their
checks, section Not checked).

Release 1.0
-----------

Release 1.0 is the first release. It hardens the design as one flat ASAP7 macro,
``velvetleaf_ime``, with ``clk`` at 0.941 ns (1.0625 GHz, 34.0 GB/s), four cipher lanes, six
128x64 register files for the tag state and one 64x256 SRAM for the key table.

The RTL is frozen at commit 09ba7da. The outline that 53% starting utilization gives is a die
of 192.240 x 96.120 um (18,478 um2) around a core of 187.920 x 93.960 um (17,657 um2). The
released layout is that of r07, where the layout's constraints took the setup check off the
paths from ``scan_en`` and kept their hold. From r10 on the shift mode times ``scan_en``
as data. The final DEF of r12 is byte for byte that of r07 and r08 (SHA-256
1723505a...9eb2ef, as r14 gives it).

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 68d5882 with an empty
build folder and an empty home directory (run r12), in 30 min 44 s. It synthesized the frozen
RTL, ran every layout stage to GDS, wrote the views, ran the whole sign-off and then the own
checks. ``signoff run --release`` ran on the same build after the figures of r12 were
committed to runs/ (f562364), in 25 min 25 s.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - r12
     - result
   * - ``make signoff`` with ``--record``
     - SIGNOFF PASS, 29 passed, goals 5 of 5, faults 5 of 5, record not compared (its
       figures were written)
   * - own checks
     - all passed: clock tree, SLVT share, scan flush of 20 chains, four-state reset, views,
       abstract, floorplan targets
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 passed, faults 9 of 9, record 20 of 20
   * - final DEF SHA-256
     - 1723505a...9eb2ef (r14)
   * - hand-off package
     - 28 files and ``MANIFEST.tsv``
   * - commit in ``MANIFEST.tsv``
     - f562364, work tree clean

The checks that do not apply are the frozen table (no ECO), antennas (the kit has no rules),
rebuilt views (none listed) and levels (one flat block). The list of open items in signoff/
is empty. In the packaged GDS the SRAM macros are empty cells, to be merged from the kit
(r12).

A first clean run at fcc27cb also ended in SIGNOFF PASS, but the views check failed 26 arc
kinds at every corner, by up to 14.2 ps at SS. The views had been written from the router's
extraction, which has no cut resistance, while the whole run checks them against sign-off's.
The views stage now reads an extraction equal to sign-off's, and the views check passed at
every corner in the second run (r12).

What stays weak or open at release 1.0, though no target misses:

- Clock skew at SS is 77.0 ps against 80, and hold at FF is +10.9 ps. The latest branch is
  the key table's gated staging words, and four repairs of the tree were tried and none was
  kept (r11). A hand-built trunk toward the staging words was not tried (r11).
- The views' hold arcs read up to 3.5 ps early with a driver at the port, so the top should
  keep 4 ps of hold margin at the block's inputs (Velvetleaf-IME hand-off views and their
  checks, section Results).
- The memory macros have typical-only views, so power, IR drop and every path through them
  are estimates.
- The scan flush measures each chain's length and polarity, not the order of its flops.
- LVS traces metal to pins, since there is no ASAP7 device deck.
- Every pin of the LEF lies under an obstruction of its own layer, as the abstract writer
  draws it, and no top has routed to them yet.
- Mutant 99 (tag state bank-0 read enable stuck at 1) survives and is argued equivalent.
- ``LANES`` = 2 builds but was simulated only outside the committed bench.

The hand-off note of release 1.0 lists what its checks leave out, the shift mode, other table
points and the paths through the macros among them (Velvetleaf-IME hand-off views and their
checks, section Not checked).

After the release, run r13 routed a trial top of four instances from the release 1.0 LEF.
The router reached every pin but left 48 spacing markers at the same 12 pins of each
instance. A router or checker that takes an obstruction as another net's metal finds no clear
access to a pin inside one, which held for 713 pins. Release 1.1 replaces that LEF.

Figures that changed between releases
-------------------------------------

The tables give the target figures of the four-lane parts that changed from one layout of a
grade to the next, each with the runs that measured it. Releases 1.0 to 1.2 ship one DEF of
``velvetleaf_ime``, release 1.3 the ECO1 layouts and releases 1.4 and 1.5 the ECO2 layouts,
which r26 measured again on the same DEFs. Targets that a release added without a figure before
them (the drop-in part, the ECO size, the spare cells) are not listed, and the pin access of
the LEF, which changed in release 1.1, is given in that section.

.. list-table:: ``velvetleaf_ime``, 0.941 ns
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - 1.0 to 1.2, ``velvetleaf_ime``
     - 1.3, ``velvetleaf_ime_eco1``
     - 1.4 and 1.5, ``velvetleaf_ime_eco2``
   * - setup at SS, ``func``
     - +125.2 ps (r12, r19)
     - +125.2 ps (r20)
     - +125.1 ps (r23, r26)
   * - hold of ``scan_en`` in shift, FF
     - +78.0 ps (r10)
     - not read apart, at least +10.9 ps (r20)
     - not read apart, at least +10.9 ps (r23, r26)
   * - clock skew, clock script, SS / TT / FF
     - 77.0 / 62.1 / 54.3 ps (r12, r19)
     - 77.0 / 62.1 / 54.3 ps (r20)
     - 76.8 / 62.0 / 54.2 ps (r23, r26)
   * - port registers, sign-off, SS, ``func`` / ``shift``
     - 32.7 / 43.3 ps (r19)
     - 32.7 / 43.3 ps (r20)
     - 32.5 / 43.2 ps (r23, r26)
   * - port registers, clock script, SS
     - 33.2 ps (r20)
     - 33.2 ps (r20)
     - 33.0 ps (r23, r26)
   * - SLVT share
     - 1.15% (r12, r19)
     - 1.15% (r20)
     - 1.12% (r23, r26)
   * - placed cells
     - 54,108 (r12, r19)
     - 54,126 (r20)
     - 55,521 with 1,395 spares (r23, r26)

.. list-table:: ``velvetleaf_ime_1200``, 0.833 ns
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - 1.2, ``velvetleaf_ime_1200``
     - 1.3, ``velvetleaf_ime_1200_eco1``
     - 1.4 and 1.5, ``velvetleaf_ime_1200_eco2``
   * - setup at SS, ``func`` / ``shift``
     - +77.9 ps / +3.445 ns (r20)
     - +77.1 ps / +3.443 ns (r20)
     - +77.1 ps / +3.442 ns (r23, r26)
   * - SLVT share
     - 6.19% (r19, r20)
     - 6.19% (r20)
     - 6.05% (r23, r26)
   * - longest scan chain
     - 366 flops (r20)
     - 367 flops, chain 13 with the lock flop (r20)
     - 367 flops (r23, r26)
   * - placed cells
     - 54,684 (r19, r20)
     - 54,702 (r20)
     - 55,932 with 1,230 spares (r23, r26)

The setup of ``velvetleaf_ime_1200`` at 1.3 fell by 0.8 ps on the same worst path, because the
lock flop moved the mean clock arrival enough to change the port budget's reference register
(r20). The README of releases 1.0 and 1.1 gave the port registers' figure as 43.3 ps,
sign-off's worst of both modes against 5% of the period. Run r19 split it by mode, each against
its own bar.
