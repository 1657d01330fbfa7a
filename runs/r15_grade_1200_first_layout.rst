r15 first layout of the 1.2 GHz grade
=====================================

``make GRADE=1200 signoff`` ran on a fresh clone of commit 66afb76 with an
empty build folder and an empty home directory, in 38 min 35 s. It
synthesized the frozen RTL against the grade's constraints (``clk`` at
0.833 ns), ran every layout stage of ``velvetleaf_ime`` with its settings
unchanged, wrote the views, ran the whole sign-off of
``velvetleaf_ime_1200`` and then the project's own checks at the grade's
period. The bench of this commit still held ``rst_n`` for 48 cycles at both
periods.

Synthesis estimated the 833 ps clock missed by 39 ps (37,767 cells against
37,417 for the released grade), and the extra area moved the layout. The
floorplan then sized the core from the netlist's area at 53%, so the grade
got one row more, wider lanes, a die of 192.780 x 96.390 um (18,582 um2)
and its macros and pins shifted with it. The grade is meant to be a drop-in
part with the released outline, macro placement and pin positions, so this
run is the grade's starting point but not a layout that can ship. Run r16
holds the outline.

Sign-off::

  SIGNOFF FAIL velvetleaf_ime_1200 (not signed off): 25 passed; failed: routing, drc, lvs, goals, record; not applicable: frozen, antenna, rebuilt, levels
  FAIL  routing      4 of 11 items passed
          fail shorts: 17 shorts: VSS to u_tag_state._0561_ on M4 at 71.674 7.164 um, ...
  FAIL  lvs          6 of 7 items passed
          fail shorts: 2 shorts: VDD to _0558_ to _0585_ to u_tag_state._0569_, VSS to _0545_ to _0550_ to _0556_
  FAIL  drc          3 of 4 items passed
          fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (71.63, 7.22) ...
  FAIL  goals        4 of 5 items passed
          fail die_area_um2/max: 18582 (at most 18479)
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for velvetleaf_ime_1200

Timing, clocks, electrical rules, IR drop, power, equivalence, crossings,
gate-level simulation, the bench (38.415 GB/s), coverage, mutants and the
faults passed. The record has no row for the grade yet, because no run of it
is worth recording.

Every routing, LVS and DRC marker lies in one place, along the M4 pin column
of ``u_tag_state.g_bank[1].u_k0.u_macro`` at x 71.6 to 71.7 um, y 7.1 to
34.8 um: 55 markers by sign-off's count and 65 by the router's, of which 17
are shorts of signal wires to the M4 supply straps beside the pins. The
router reported that the markers sit at fixed shapes (pins and straps) and
that at 21 pins of blocks no wire ends inside the pin. The wider core put
this macro at x 71.610 um against 71.370 um in the released floorplan, so
its pins met the supply shapes at another offset. At the released place
(run r16) the same pin column routes with no marker.

The project's own checks::

  clock tree: 0 failed
  SLVT share: 8.22% of 54923 instances without tap, fill and decap cells, 7.72% of all 102204; limit 28%
  scan flush: 20 passed, 0 failed
  reset xcheck: rst_n released at 44.982 ns after 54 clk cycles of 0.833 ns
  reset xcheck: 0 unknown samples in 64 clk cycles after reset
  views match: 0 failed
  abstract match: 0 failed
  top trial: row FAIL, pitch of 200.460 um is off the 0.048 um grid
  top trial: 7 failed
  floorplan targets: 0 failed

The routing trial failed because the wider die put the trial's pitch off the
M5 grid, so nothing after the row was judged. The floorplan targets passed,
since they hold utilization, aspect, pin sides and chains, and not the
released outline.

.. list-table::
   :header-rows: 1

   * - figure
     - ``velvetleaf_ime`` r14, 0.941 ns
     - ``velvetleaf_ime_1200`` r15, 0.833 ns
   * - setup at placement, the flow's estimate at SS
     - +58.3 ps, TNS 0
     - +34.9 ps, TNS 0
   * - setup WNS and TNS, func SS, routed
     - +125.2 ps, 0
     - +93.6 ps, 0 (0 failing endpoints)
   * - setup, shift SS
     - +3.26 ns
     - +3.49 ns
   * - hold, FF / SS
     - +10.9 / +31.9 ps
     - +10.2 / +26.1 ps
   * - insertion, SS / TT / FF (func, clock script)
     - 309.0 / 229.7 / 185.7 ps
     - 274.3 / 202.3 / 162.4 ps
   * - skew, SS / TT / FF
     - 77.0 / 62.1 / 54.3 ps
     - 58.9 / 47.3 / 41.5 ps
   * - port registers of ``clk`` in func (sign-off, SS)
     - 32.7 ps, bar 47.0
     - 20.5 ps, bar 41.6
   * - SLVT share
     - 1.15%
     - 8.22%
   * - cells with a function, cell area
     - 54,108, 7,693 um2
     - 54,923, 7,761 um2
   * - power (workload, TT)
     - 92.5 mW
     - 105.4 mW
   * - IR drop, VDD / VSS
     - 1.57% / 1.49%
     - 1.83% / 1.74%
   * - router markers, sign-off
     - 0
     - 55
   * - die
     - 192.240 x 96.120 um
     - 192.780 x 96.390 um

Paths by where they run, at SS in func, from ``make path_groups`` on this
layout with sign-off's extraction (``cell/wire`` is the path's cell and
wire delay in ps)::

  group                    endpoints   failing  worst_ps  worst path: start -> end, cell/wire ps, stages, um apart
  port paths                     869         0      93.6  mc_req_ready -> u_req_path.skid0_entry[46]$_DFF_P_/D, 302/14, 12, 19.0
  lane rounds                   4538         0     103.1  g_lane[2].u_lane.state_e4[31]$_DFF_P_/QN -> g_lane[2].u_lane.state_e5[0]$_DFF_P_/D, 571/3, 15, 14.4
  clock gates                     92         0     103.2  fab_req_valid -> u_req_path.u_in_gate.u_icg/ENA, 84/8, 2, 27.4
  mask pipeline                 2512         0     115.8  u_mask_pipe.state_e8[23]$_DFF_P_/QN -> u_mask_pipe.mask_e9[8]$_DFF_P_/D, 568/4, 16, 21.9
  key broadcast                  308         0     147.4  u_key_pipe.g_pair[0].g_band[7].k1_q[42]$_DFF_P_/QN -> g_lane[0].u_lane.state_e8[46]$_DFF_P_/D, 545/9, 17, 37.1
  SRAM writes                    744         0     211.4  u_key_table.schedule_valid[1]$_SDFF_PP0_/QN -> u_key_table.u_sram.u_macro/addr_in[2], 390/20, 11, 75.9
  SRAM reads                     448         0     537.2  u_tag_state.g_bank[1].u_k1.u_macro/rdata_out[35] -> u_tag_state.rd_k1_e3[35]$_DFF_P_/D, 51/2, 1, 12.1

No path fails. The same groups lead in r16, whose outline is the grade's,
and the causes and first fixes are given there.

Hold at FF is +10.2 ps against +10.9 in the released grade, and the worst
hold paths are the same macro-input and port paths as there.

What failed or went unchecked: the outline, the routing and LVS shorts at one
pin column, two M5 spacing markers at the same place, the routing trial (not
run past the row) and the record. The bench of this run held ``rst_n`` for 48
cycles at 0.833 ns. The bench with the grade's 54 cycles passed on its own
(``signoff run --only design,bench``, 15 of 15, 38.415 GB/s).
