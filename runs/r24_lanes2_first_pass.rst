r24 derivative velvetleaf_ime_lanes2: trial synthesis, outline and first full pass
==================================================================================

Release 1.5 starts the two-lane derivative (specification, section Derivative
velvetleaf_ime_lanes2). This run took its sources from the frozen RTL with ECO1's, ECO2's
and the derivative's patches, synthesized them, derived the outline, designed the floorplan
and made the first routed layouts on the working build with ``make PART=lanes2``. It ends in
one whole sign-off of the derivative with every own check. The released configurations were
rebuilt after each change to the shared flow.

Trial synthesis and outline
---------------------------

Synthesis gave 26,079 cells (26,072 standard cells and the seven macros), 5,493 flops and
3,916.8 um2 of cell area, where the plan had expected about 24,700 cells. The size table by
unit is in the specification. After the scan swap the cells take 4,317.3 um2, and with the
macros the core must hold 7,558.8 um2. At 53% a core of 313 rows and 3,130 sites (169.020 x
84.510 um) comes nearest, at 52.92%, and the released inset gives a die of 173.340 x
86.670 um, **15,023.4 um2**.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - layout
     - placed WNS (ps)
     - clock skew at SS (ps)
     - after the tree, setup / hold (ps)
     - routed, setup / hold (ps)
     - router markers
   * - a: first floorplan
     - -70.9
     - 
     - 
     - 
     - 
   * - a with timing repaired at placement
     - +62.0
     - 135.9
     - -120.0 / -63.5
     - global route failed
     - 
   * - b: half-beat gates and controls in the band column
     - +68.0
     - 120.6
     - -46.0 / -63.1
     - not routed
     - 
   * - c: clock channel and strip beside lane 0
     - +128.4
     - 112.6
     - -0.4 / +0.8
     - +0.9 / +0.2
     - 90
   * - d: the upper half's multiplexers in the lane columns
     - +121.8
     - 55.3
     - +2.7 / +1.2
     - +40.8 / +4.1
     - 103
   * - e: macro moves clear of the rail ends
     - +121.8
     - 54.9
     - +31.5 / +2.3
     - +41.2 / +3.3
     - 0

The figures are the router's own: timing at SS, with ideal clocks at placement and
propagated ones after the tree, hold at FF, and the skew of the stage's clock report.

- **a.** Placed timing missed by 70.9 ps. All twenty worst paths start at the band 9
  registers (``half_q``, ``k1_q``, ``last_q``) and end in the lanes' E10 registers. One flop
  drives the half flag of both lanes, 128 multiplexer selects across 46 um of columns, through
  an INVx1 that synthesis sized for short wires (316 ps of slew, 173 ps of delay). Timing
  repair on the placed wires (``place_setup_margin`` in the derivative's place settings)
  resized and buffered those nets. After the tree, setup missed by 120 ps and hold by 63.5 ps,
  with 135.9 ps of skew (163 ps by the tree builder's count) and up to 217 ps of clock slew
  at ``g_two.lower_block``. Global routing then
  failed (GRT-0116): 2,859 nets had to cross the edge of the area south of the tag-state row
  (x 77 to 122 um, y 0 to 32.5 um), which held 1,120 hold buffers and 647 repair buffers.
- **b.** The clock gates of both half-beat registers stood in the spine, 70 um from their
  registers, because the legalizer did not take cells outside every region into a lane or
  band column. They and the tag state's half-beat controls joined the band column. The gated
  branches still began 95 to 110 um from their registers.
- **c.** The tree builder placed no cell inside a region. The lanes, the bands and the mask
  pipeline's region covered the whole north-east of the core, so every leaf buffer of the
  lanes stood in the spine's south channels. A free channel of 18 sites between lane 0 and the
  bands, and a free strip of 4 um between the mask pipeline's region and lane 0, brought the
  builder's skew from 163 to 58.5 ps and the largest clock slew at a register from 159 to
  77 ps. The worst routed path then ran from ``mc_rsp_data[41]`` through the
  tag state's multiplexer, 72.6 um of wire for 17.5 um of distance (-101.5 ps); repair on the
  extracted routes closed it.
- **d.** The upper half's multiplexer of each lane bit (an inverter and an AO32) joined that
  bit's lane column, found by tracing each register's output. The routed layout met timing
  with 40.8 ps to spare, but 103 markers stayed at two tag-state macros' pin edges (k0 bank 0
  at x 47.9 um, k1 bank 1 at x 113.4 um): M4 spacing, end-of-line and four shorts to the
  macros' own rails. The router had reached 28 pins of k0 bank 0 by a via from M5 whose M4
  landing reaches within 0.007 um of a rail end. A detailed route run again on the finished
  layout left the same 103 and named pins and supply wires as the cause.
- **e.** The macros' pins are 0.024 um wide, 0.024 um from the ends of their M4 rails, and an
  M4 wire ends on the grid of the M3 tracks (0.036 um). Where a grid line falls in that gap
  within 0.012 um of a rail end, no wire can end on the pin. The two macros with markers were
  the only ones with such a gap (0.003 and 0.009 um); the clean macros had 0.015 or 0.021 um,
  or no grid line in the gap. Moving both by one M5 track on a copy of layout d routed with 0
  markers. The clock tree stage's macro move now passes over moves that leave a grid line in
  that part of the gap. Every released macro keeps its move. The key table and the two macros
  move by one track more, and the layout routes with 0 markers.

Released layouts
----------------

After each change to a shared script (the floorplan split into shared parts, the place
stage's settings, the clock tree's start and its macro move) every released layout was made
again through the content stamps on the working build. Each rerun stage wrote the same
database, and all eight DEFs kept their SHA-256: ``velvetleaf_ime`` 1723505a...9eb2ef,
``velvetleaf_ime_1200`` 2ae65629...d9a095f, ECO1 e8eb5f8c...f28b35a and 88c4aabf...debc3d76,
spares 36fc1b7e...c2ac6b6 and 38953690...73d96957, ECO2 722ddbd3...df35f7a4 and
ce29ec7f...13787e01. The floorplan check, the abstract check and the spare check gave the same
verdicts on the released layouts. ``signoff lock`` passes.

Testbench, mutants and coverage
-------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - bench, twelve runs
     - all pass, 18.2 s in all
   * - throughput, return latency, request latency
     - 17.003 GB/s, 12 cycles (from first presentation), 2 cycles
   * - mutants
     - 29 of 30, control 19 of 20
   * - coverage
     - lines 324 of 324, branches 82 of 82

The survivors are ``ime_sram_tag.sv:11`` (the read clock of a tag-state macro inverted) and
``ime_tag_state.sv:205`` (a bank select of a read enable stuck at 1). The first is not in code
that two lanes switch off, but two lanes hide it: reads come at least two cycles apart, so a
read on the falling edge returns the same word. The second changes a read that no output uses,
whatever the lane count. Two other draws (``--seed 2`` and ``--seed 3``) gave 30/30 with 18/20
and 26/30 with 19/20, with survivors in logic that does not depend on the lane count.

A scratch copy of the derivative's RTL with ``mc_rsp_ready`` high in every cycle failed every
run, first with ``ERROR cycle 55: mc_rsp_ready = 1 at edge 1 out of core reset, expected 0``.
A scratch copy without the reset of ``u_tag_state.valid_e1`` failed the three resets runs
(``ERROR cycle 111541: beat taken at edge 111483, core reset from edge 111484: fab_rsp_valid
= 1 at edge 111542``).

Sign-off
--------

The whole sign-off of layout e ran with ``make PART=lanes2 signoff_config SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record`` on the sources of commit 8d1dc6c, with the final testbench patch, followed by every own
check. An earlier run on the same layout, with a testbench patch from before its last changes,
failed two faults whose scripts did not fit the derivative's netlist (the reset fault) or its
size (the SLVT fault), and the record. Both fault scripts were then generalized.

::

    SIGNOFF PASS velvetleaf_ime_lanes2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    own checks failed: check_clock_tree check_views_match check_top_trial

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - result
   * - setup at SS, ``func`` and ``shift``
     - no negative slack
     - +132.1 ps, +3.783 ns
   * - hold at FF and SS
     - no negative slack
     - +10.6 ps, +31.1 ps
   * - clock latency and skew (sign-off)
     - 350 ps, 80 ps
     - 246.0 ps, 60.5 ps
   * - port skew (sign-off)
     - 5% of the period, 47.0 ps
     - 39.9 ps
   * - clock script at SS: insertion, skew, port registers
     - 350 ps, 80 ps, 40 ps
     - 278.3 ps, 62.4 ps, **40.5 ps**
   * - views against the block
     - 5 ps
     - **5.4 ps** (setup, locked drivers, ``mc_rsp_tag[4]`` fall)
   * - routing trial, four instances at 181.056 um
     - no marker
     - **1 marker** (M5 end-of-line keep-out at ``mc_rsp_data[255]`` of the east instance)
   * - DRC, LVS, router markers
     - clean
     - 0, clean, 0
   * - IR drop, power at TT
     - 2.5%
     - 1.90% (13.3 mV), 74.1 mW
   * - cells, placed cells, cell area
     - 72,000 cells
     - 26,050 logic cells, 40,102 placed (810 spares), 5,589.2 um2
   * - die
     - 
     - 173.340 x 86.670 um, 15,023.4 um2
   * - SLVT share
     - 28%
     - 0.61%
   * - spare cells
     - a whole cluster within 15 um
     - 54 clusters, 810 cells, farthest 14.47 um, no waiver
   * - scan
     - chains of at most 400
     - 20 chains, 284 or 285 flops, 87 in the APB chain, all flushed
   * - bench
     - 17.0 GB/s, 13 and 3 cycles
     - 17.003 GB/s, 12 and 2 cycles; mutants 29/30, control 19/20; lines and branches 100%
   * - faults (not at release)
     - each caught
     - 6 of 6: ``scan_dropped_flop``, ``reset_off_output_gate``, ``slvt_lanes``,
       ``tag_macro_turned``, ``apb_pin_east``, ``pin_slices_swapped``

The abstract check's slice rule was seen to fail once on a copy of the derivative's LEF with
the pins of bits 64 and 128 traded (``FAIL bus mc_rsp_data bits 128 to 191 do not rise from
west to east in the LEF``, beside the moved pins), as the floorplan check failed on the fault
``pin_slices_swapped`` (``mc_rsp_data[64] outside lane 1``).

The three own checks that miss are listed in signoff/pending. The faults that run only at a
release were planted by hand, each on a copy of the layout, with the check run on the copy:
``view_arc_moved``, ``abstract_moved_pin``, ``abstract_buried_pin`` and
``spare_cluster_removed`` were caught. The two clock faults were not. Their released sinks have
no BUFx4 leaf of their own here, so the build found no leaf, and with the sinks moved to a lane's
clock gate and to two south input registers the delay cell raised the skew at SS only to
77.7 ps (the check passed, with the parasitics it extracts itself). ``top_trial_narrow_gap`` was
not tried, since the trial already fails. Its figures are in runs/signoff.csv.

Left open
---------

- Port registers at 40.5 ps from the mean arrival, 0.5 ps over the plan's 40 ps. The latest is
  a lane 0 E1 register, the earliest an upper-half register at the south pins.
- The views' setup arcs with the locked drivers differ by 5.4 ps at two ports.
- One marker in the routing trial at the last return pin, beside the core's east edge. The
  abstract check passed on the same LEF.
- The lane columns hold 53.6% and 53.5% since the multiplexers joined them after the widths
  were set.
- The derivative's spare stage repeats parts of the released spare script (the cluster mix,
  the fitting of a cluster into free sites, the ties), because the released script in
  ``eco/spares/`` stays as it was signed off.
- The tag state's logic is not held to a region and was placed mostly west of the tag-state
  row, below the key table (median x 24 um), away from its macros. Timing met there.
- Both clock-tree faults of the release run are not caught on the derivative, whose skew keeps
  more margin than the released grade's, so a delay cell on one leaf is not enough.
- The derivative's base layers are not yet held by a SHA-256 (the DEF of layout e is
  4bff14f7...16481), and it has no release run and no hand-off package. Those belong to its
  second step, once its outline is locked as a goal.

Landing test
------------

``.ci/run`` on a fresh clone of commit ecfc37b with an empty home directory, on an otherwise
idle machine, ran the three streams side by side: ``ci missed: none``, ``25 passed, 0 failed,
of 25 steps``, in 10 min 16 s. A second clone, of commit bc9bee4 after the last changes to the
derivative's settings and faults, gave the same in 10 min 9 s. The clone before it stopped at the derivative's bench, because a
pending row keyed by the configuration named no check of the sign-off command; the rows are now
the project's own.
