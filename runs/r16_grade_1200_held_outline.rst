r16 the 1.2 GHz grade in the released outline
=============================================

Run r15 showed that the floorplan sized the core from each netlist's own
area, so the grade's larger netlist moved the outline, the macros and the
pins. The floorplan now holds the core (348 rows, 3,480 sites), the lane
columns and the key-pipe strips at the sizes that the frozen RTL's netlist
set, for every grade. Rebuilt with that change, the released grade's
floorplan database came out byte for byte the same, so no later stage of
``velvetleaf_ime`` ran again and its final DEF stays that of release 1.1
(SHA-256 1723505a...9eb2ef). The grade starts at 53.35% in the same core,
with its lanes at 53.4 to 53.8%.

``make GRADE=1200 signoff`` then ran on a fresh clone of commit 85064d4 with
an empty build folder, in 37 min 54 s. Every other setting of the flow is
that of ``velvetleaf_ime``. The DEF's die, its 775 pins and its seven macro
placements are the same as the released grade's, entry for entry.

Sign-off::

  SIGNOFF FAIL velvetleaf_ime_1200 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  goals        5 of 5 items passed
  PASS  faults       5 of 5 items passed
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for velvetleaf_ime_1200: run once with --record, and commit it

The only miss is the record, which had no figures of the grade yet. The
pin column that shorted in r15 routes clean with the macro at its released
place. ``signoff run signoff/velvetleaf_ime_1200.toml --record`` on the same
build and clone then wrote the grade's 18 figures to runs/signoff.csv, in
25 min 29 s::

  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS velvetleaf_ime_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's own checks, each at the grade's period::

  clock tree: 0 failed
  SLVT share: 6.19% of 54684 instances without tap, fill and decap cells, 6.06% of all 102736; limit 28%
  scan flush: 20 passed, 0 failed
  reset xcheck: rst_n released at 44.982 ns after 54 clk cycles of 0.833 ns
  reset xcheck: 0 unknown samples in 64 clk cycles after reset
  views match: 0 failed
  abstract match: 0 failed
  top trial: access pass, 0 of 6184 pins and ports without an access point
  top trial: drc pass, 0 markers of the rule check, in build/velvetleaf_ime_1200/checks/top_trial/drc.rpt
  top trial: 0 failed
  own checks failed: none
  floorplan targets: 0 failed

The routing trial on the grade's abstract gave the channel use of the
released grade (124 of 489 or 490 tracks between instances, 1,953 of 2,449
free over the five channels), as the pins are the same.

.. list-table::
   :header-rows: 1

   * - figure
     - ``velvetleaf_ime`` r14, 0.941 ns
     - ``velvetleaf_ime_1200`` r16, 0.833 ns
   * - setup at placement, the flow's estimate at SS
     - +58.3 ps, TNS 0
     - +43.6 ps, TNS 0
   * - setup WNS and TNS, func SS, routed
     - +125.2 ps, 0
     - +77.9 ps, 0 (0 failing endpoints)
   * - setup, shift SS
     - +3.26 ns
     - +3.44 ns
   * - hold, FF / SS
     - +10.9 / +31.9 ps
     - +11.1 / +28.7 ps
   * - insertion, SS / TT / FF (func, clock script)
     - 309.0 / 229.7 / 185.7 ps
     - 279.1 / 201.0 / 159.2 ps
   * - skew, SS / TT / FF
     - 77.0 / 62.1 / 54.3 ps
     - 73.6 / 51.1 / 40.8 ps
   * - port registers of ``clk`` in func, SS (sign-off / clock script)
     - 32.7 / 33.2 ps, bar 47.0
     - 23.8 / 17.6 ps, bar 41.6
   * - SLVT share
     - 1.15%
     - 6.19%
   * - cells with a function, cell area
     - 54,108, 7,693 um2
     - 54,684, 7,707 um2
   * - power (workload, TT)
     - 92.5 mW
     - 105.3 mW
   * - IR drop, VDD / VSS
     - 1.57% / 1.49%
     - 1.77% / 1.68%
   * - router markers, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - die
     - 192.240 x 96.120 um
     - 192.240 x 96.120 um

Skew at SS is 73.6 ps against 80 by the clock script (74.0 ps by sign-off),
and hold at FF keeps 11.1 ps. Power rose by 14% with the clock, as expected
at the same switching per cycle.

Paths by where they run
-----------------------

At SS in func, from ``make path_groups`` with sign-off's extraction
(``cell/wire`` is the path's cell and wire delay in ps, ``hold`` the hold
buffers on the path, ``clock`` the launch and capture clock arrival as timed,
with the 5% derates; a port's launch is the mean arrival)::

  group            endpoints  worst_ps  cell/wire  stages  hold  clock (ps)     worst path
  port paths             869      77.9     339/6       13     8  246.3 / 210.5  mc_req_ready -> u_req_path.ready_q
  clock gates             92      97.3     215/4        9     4  246.3 / 135.6  mc_req_ready -> u_req_path.u_skid1_gate.u_icg/ENA
  lane rounds           4456     106.9     588/3       18     3  251.7 / 220.3  g_lane[3] state_e9[28] -> out_block[19]
  mask pipeline         2512     107.2     601/4       17     4  229.9 / 230.3  u_mask_pipe state_e8[59] -> mask_e9[33]
  key broadcast          390     112.2     553/7       15     0  243.3 / 206.9  key pipe pair 1 band 5 k1_q[14] -> g_lane[2] state_e6[49]
  SRAM writes            744     128.1    435/23       16    11  240.7 / 160.6  u_key_table.schedule_valid[1] -> key table ce_in
  SRAM reads             448     515.7      55/3        1     0  163.2 / 198.5  tag-state mask macro rdata_out[59] -> rd_mask_e3[59]

No endpoint fails. Read from the paths and the layout picture, the groups
have these causes, and the closure should try these fixes first:

- Port paths. The south input ``mc_req_ready`` reaches the request path's
  ready register through 13 cells, of which 8 are hold buffers that take
  about 200 ps at SS. The input has a minimum delay of 0 and the register is
  clocked 13 ps ahead of the mean arrival (36 ps as timed with the derates),
  so hold repair at FF padded the path, and the padding costs several times
  as much at SS. The fix is to clock the south input registers at or after
  the mean arrival, within the 41.6 ps bar, so that the path needs less
  padding, and to pad what remains with delay cells next to the register.
- Clock gates. The same input reaches the skid buffer's clock gate, whose
  clock arrives 110 ps before the port's launch as timed, because the gate
  sits ahead of its branch. Four hold buffers add to it. The gate's enable should come from a
  register, or the gate should move down its branch, and the hold buffers
  should go once the port registers move.
- Lane rounds. Three MANTIS rounds a stage, 18 cells and 588 ps of cell
  delay against 3 ps of wire, 3 hold buffers, and the capture clock 31 ps
  before the launch clock as timed (8 ps of it skew, the rest the derates).
  The stage is bound by logic. Useful skew between the E9 and output registers, and hold
  buffers moved off the setup-critical pins, are the first things to try.
- Mask pipeline. As the lanes: 601 ps of cells, 4 hold buffers and no skew.
- Key broadcast. The k1 band register reaches its lane 25 um away with 7 ps
  of wire, so the band copies work. The capture clock arrives 36 ps before
  the band register's as timed (14 ps of skew). Balancing the band registers
  with the lane stages that they feed wins that back.
- SRAM writes. The key table's clock is hung 76 ps early at SS by design,
  for hold at its inputs (80 ps as timed), and 11 hold buffers sit on its enable path 85 um from the
  scheduling register. Placing the scheduling registers by the macro's pins
  shortens the path and its padding.
- SRAM reads keep over 500 ps.

The congestion picture shows the most crowded routing along the inner edges
of the lane columns (the key-pipe strips), at the key table's pin edge where
the mask pipeline meets it, and along the south end of the lanes by the
return pins, as in the released grade. None of these places holds a failing
path, and the layout routed clean without a change of any setting.

What went unchecked: the views and the abstract of the grade were written
and checked by the own checks, but not handed off. The grade's bench ran
with 54-cycle resets (commit a0c6988 is in this clone).
