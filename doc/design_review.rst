Velvetleaf-IME design review
============================

The plan was reviewed against the requirements and the locked limits before
design work. Each row is a fault shown by a concrete case, with the change
that the plan took and the testbench run or sign-off check that covers it.
R10 and R11 came from a second pass over the corrected plan. R12 to R16 came
from later work and from a review of the changed plan. R12 was found while
the tag state was written and R13 at the trial placement. G1 to G3 came from
a review of the speed grade ``velvetleaf_ime_1200`` (``clk`` at 0.833 ns).
E1 to E6 came from a review of ECO1, the key-table lock of release 1.3,
against the requirements and the plan with its section ECO1: key-table lock.
S1 to S3 came from a review of release 1.4, the spare cells and ECO2, against
the requirements and the plan with its sections Spare cells and ECO2:
read-only registers refuse writes. D1 to D6 came from a review of release 1.5, the two-lane
derivative ``velvetleaf_ime_lanes2``, against the requirements and the plan
with its section Derivative velvetleaf_ime_lanes2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 31 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The ready registers fell one edge after the synchronized reset, so the
       fabric and the controller each handed over a transfer that the reset
       then discarded. A tag never got its return and the testbench hung.
     - serious
     - Each ready output is its register ANDed with the inverse of the
       synchronized reset, so no port accepts a transfer at an edge in
       reset. The specification defines "in reset" and states what a core
       reset drops and that the fabric retires its outstanding tags.
     - resets run, with ``fab_req_valid`` and ``mc_rsp_valid`` held high
       across each reset alone and both together, at the minimum length from
       a random start, and an access in the first cycle after each reset
   * - R2
     - The tag-valid flag was set once and never cleared. A reissued tag's
       early return was decrypted with the new key and the old mask and left
       without an error. A stray beat of a finished tag and a request to an
       unprogrammed slot failed the same way.
     - serious
     - The flag is cleared at the request's key-table read, set when the mask
       is written if the slot was valid at the read, and cleared by the
       line's last beat. A clear and a set on one edge resolve to clear.
     - errors run (reissued tag with an early return, stray beat of a
       finished tag, unprogrammed slot), resets run (first request after a
       core reset with no commit)
   * - R3
     - With two lanes the block gives 17.0 GB/s against the locked 34.0. With
       four the peak is 34.006 GB/s, so one idle cycle in about 5,300 beats,
       or a testbench clock of 942 ps, misses the goal.
     - serious
     - The signed-off build has four lanes, and a different size is answered
       by correcting the estimate. Throughput is measured over a steady
       window with no fill or drain, from the period given to the testbench.
     - workload run, ``throughput_gbps`` held by the locked goal
   * - R4
     - A request taken at edge n reads the single-port key table at n + 1. A
       commit that blocked only the acceptance at n + 1 still met that read,
       so either the request's keys or the commit were lost.
     - serious
     - The commit is scheduled two edges ahead and ``fab_req_ready`` is low
       for the one acceptance whose read would fall on the write edge. The
       interface specification gives the outcome of a commit against a
       request to the same slot.
     - random traffic run, with commits in a full-rate request stream to the
       requests' own slot and to others, checking every request's keys and
       every commit
   * - R5
     - A tree meeting 80 ps of skew with the south input rows at 260 ps and
       the north corners at 340 ps put port registers 40 ps from the mean,
       7 ps inside sign-off's 47 ps bar.
     - serious
     - Port registers are held within 40 ps of the mean arrival and are
       balanced on one trunk level.
     - sign-off clocks check, the project's clock script at every corner
   * - R6
     - Each macro input needs 55 ps of hold. At about five delay cells per
       input, 744 inputs took about 3,700 cells against 2,000 buffers
       budgeted for everything.
     - minor
     - The macro clock pins are moved on the register tree instead of
       padding the inputs (R11 corrects the direction). Logic and placed cell
       counts are reported apart.
     - hold at FF after clock tree synthesis, with the hold-buffer count in
       the run record
   * - R7
     - The plan put the bank select, Delta_j, the whitening and the broadcast
       to four lanes behind the 240 ps tag-state read, against the plan's rule.
     - minor
     - The read is registered at E3 in the spine after the bank select only.
       Whitening moves to E4 and the latency becomes 10 of 13 cycles.
     - workload run, ``return_latency_cycles`` held by the locked goal, and
       the testbench's check of every beat's latency
   * - R8
     - The kit's ``fakeregfile_128x64`` model has single-port pins unlike its
       LEF, and ``fakeram7_64x256`` has no model, so the macro and
       gate-level checks fail.
     - minor
     - Behavioural models of both macros with the LEF's pins, separate read
       and write clocks, and a stated read-during-write.
     - sign-off macros and gatesim checks
   * - R9
     - The lock had no top supply layer, so a block with M8 straps of
       its own would pass. It also sets the cell limit at 98,000, twice the estimate,
       and has no goal on insertion delay or skew.
     - minor
     - The top supply layer is set to M7. The cell limit stays, because
       synthesis settings alone move the count by half, and the size is
       tracked against 49,000 in the plan. Insertion delay and skew stay with
       the project's script, because sign-off counts only one level's
       registers.
     - sign-off routing check, the project's clock script
   * - R10
     - The controller holds tag 5's first beat while ``rst_n`` alone is
       pulsed. The fabric retires tag 5 and reissues it after the reset. The
       old beats then enter and end the new read with a false error, or, if
       they come after the new mask is written, are decrypted with the new
       address's mask and leave as good data.
     - serious
     - The block cannot tell old beats from new ones, so the interface
       specification requires the controller to discard its outstanding reads
       for the engine and the return beats it holds while ``rst_n`` is
       asserted, and states what the block does if the rule is broken.
     - reset with returns pending run, with tags reused at once after the
       reset
   * - R11
     - With the macro clocks 40 ps late, a register-to-macro path needs
       103 ps of delay for hold (55 ps, 8 ps of uncertainty and the 40 ps),
       so about 730 address and data inputs need delay chains. The late clock
       also takes 40 ps from the read paths.
     - minor
     - The macro clock pins arrive about 40 ps before the registers that
       drive their inputs, which needs only 23 ps, about the clock-to-output
       delay of a flop at FF. The cost is taken from the input paths' setup slack.
     - setup and hold at the macro inputs at SS and FF after clock tree
       synthesis, the project's clock script for the offset
   * - R12
     - After an early return, the last beat's clear came before the request's
       E10 set, so the flag stayed set with no line outstanding. A later stray
       beat of the tag then left with ``fab_rsp_err`` = 0 and wrong data.
     - minor
     - A shadow of the requests between E2 and E10 drops the E10 set when a
       last beat of the tag was read since the request's E2.
     - errors run, with the last beat at every offset from one cycle before
       the key read to the mask write in both tag banks, and stray beats
       after it
   * - R13
     - The trial placement had 6,337 core flops, which needed 423 flops per
       chain in 15 core chains against the limit of 400.
     - serious
     - The block has 20 scan chains, 19 in the core domain and one in the
       APB domain.
     - the floorplan check of chain lengths, the scan flush through every
       chain
   * - R14
     - The macros' clock lead is made of cell delay, so a lead of about 40 ps
       at SS shrinks to 20 to 25 ps at FF. Hold at a macro input at FF then
       needs 38 to 43 ps against about 24 ps from a flop, on up to 744
       inputs.
     - minor
     - The tree hangs the macro clock pins earlier than planned. The
       project's clock script measured leads of 63 to 75 ps at SS and 34 to
       41 ps at FF on the routed layout. Hold repair at FF pads the paths
       that are still short, and hold is met at FF after repair.
     - sign-off slack (hold at FF), the project's clock script, which reports
       the offset
   * - R15
     - The shadow must also cover a last beat read at the request's own E2
       edge, while the request is still in its E1 register.
     - minor
     - Already handled by the design, because the shadow's first stage
       compares the request entering E2. The specification's wording is
       tightened.
     - errors run, last beat at offset 0
   * - R16
     - After the key-pipe copies the cell budget no longer added up. The key
       pipe had 1,760 flops against 1,500 logic cells.
     - minor
     - The budget is restated per unit from the trial synthesis.
     - the synthesis cell report, sign-off's size check
   * - G1
     - The ``rst_n`` minimum of 48 cycles covers the APB crossing at 0.941 ns
       (42.8 ns needed, 47 edges of 44.2 ns). At 0.833 ns 48 cycles give
       39.2 ns against 42.5 ns, so a commit that waits for its acknowledge
       when the core reset starts could be seen again after the reset and
       write a key into the cleared slots.
     - serious
     - The specification gives the minimum by one rule, ceil(40 ns / T) + 5
       cycles, which is 48 at 0.941 ns and 54 at 0.833 ns, and the
       interface specification and integration notes state both. The
       testbench applies the rule from the period that it runs at. In
       simulation without delays the APB side drops its request about 31 ns
       after ``rst_n`` falls, so the review's case (0.833 ns, 48 cycles) ran
       clean with 11 edges to spare, and a stale commit first showed at 36
       cycles (run r17). The hazard at 37 to 53 cycles comes from
       metastability, which the rule covers and simulation does not show.
     - resets runs at 0.833 ns (54 cycles, core reset alone and with
       ``apb_rst_n``, a commit waiting at every core cycle of the handshake),
       the read of the slot-valid flags after each such reset, the four-state
       reset check at the grade's period
   * - G2
     - Sign-off holds port registers within 5% of the period of the mean
       arrival, 41.6 ps at 0.833 ns, and its worst figure on the released
       layout is 43.3 ps.
     - filed as serious, but the case does not hold
     - The 43.3 ps belongs to ``shift``, where every scan flop is a port
       register and the bar is 5% of the 10 ns shift clock (500 ps). In
       ``func`` the worst register of ``clk`` sits 32.7 ps from the mean at
       SS (run r14), under 41.6 ps. The specification states the grade's bar,
       and the clock script holds the port registers to the lesser of 40 ps
       and 5% of the grade's period.
     - sign-off's clocks check at each grade's period, the clock script on
       the grade's layout (runs r15 and r16)
   * - G3
     - The functional constraints bound the APB crossings with a literal
       941 ps, and the four-state reset check ran ``clk`` at 941 ps. Copied
       to the grade, the bound would exceed the core period and the check
       would run at the wrong clock.
     - minor
     - The core period is one value per grade, in the grade's design
       description. The functional constraints take the clock and the
       crossing bound from it, and the four-state reset check takes the
       period and the reset length from it. Synthesis fails on any
       constraint that it cannot read.
     - sign-off's sdc and constrained checks on both grades in CI, the
       four-state reset check's line naming its period and reset length
   * - E1
     - The plan put the LOCK flop on the shortest scan chain. The core chains
       hold 365 or 366 flops and the ``apb_clk`` chain 87, so the rule picked
       the ``apb_clk`` chain. In ``shift`` the two clock trees are not
       balanced to each other (``clk`` insertion about 300 ps), so the hop
       from an ``apb_clk`` flop into the ``clk`` flop misses hold by about
       the difference, which a scan flush without delays does not show.
     - serious
     - The flop goes on a ``clk`` chain that already passes through
       ``u_cfg``, never on the ``apb_clk`` chain, and the chain keeps at most
       400 flops.
     - the scan flush of that chain on the ECO's netlist, hold in ``shift``
       at FF in the ECO's sign-off (r20: chain 14 of 366 and chain 13 of 367
       flops flushed, shift hold +10.9 and +11.1 ps)
   * - E2
     - The plan let the flop hang on any ``clk`` leaf beside ``u_cfg``, a
       clock gate's output included. On a staging-word gate a write of 1 to
       LOCK gets no edge. On the response gate the core reset, which acts
       synchronously, gets none, so LOCK would outlast it.
     - minor
     - The flop hangs on an ungated ``clk`` leaf whose arrival lies inside
       the current spread.
     - equivalence of the ECO's netlist with the patched RTL synthesized
       again, the clock script's insertion and skew on the ECO's layout (r20:
       equivalent, skew at SS 77.0 and 73.6 ps as in release 1.2)
   * - E3
     - The plan's register table gave LOCK as readable, but its text left
       every read unchanged and the change had no read-data term, so a read
       of 0x034 would still fail as unmapped or return 0.
     - minor
     - 0x034 joins the mapped set and the read data. Only the reads of the
       other offsets are unchanged.
     - the testbench copy's read-back test of LOCK (run ``lock``, r20)
   * - E4
     - A blocked write's error is decided in the core domain, and a
       combinational term of LOCK on ``apb_pslverr`` would be a crossing
       that the configuration does not list.
     - filed as minor, but the case does not hold
     - Release 1.2 already registers the core-side error beside the read
       data on the response clock, and it crosses with the acknowledge as
       held data. The lock's term joins that register, so ``ime_apb`` and
       the crossings do not change. The plan now says so.
     - sign-off's crossings check on the ECO's netlist (r20, 9 of 9 items)
   * - E5
     - The lock's tests listed neither both resets together with LOCK set
       nor a reset in each cycle of a write to LOCK or of a blocked write.
       An APB reset during a write to LOCK can leave LOCK set or clear, and
       the plan did not say how firmware learns which.
     - minor
     - Firmware reads LOCK back or writes 1 again, which never fails outside
       a core reset, as the interface specification states. The testbench
       copy adds both resets together with LOCK set and each reset in every
       cycle of a write to LOCK and of a blocked write.
     - the testbench copy's reset sweeps at 0.941 ns and 0.833 ns (run
       ``lock`` in both ECO sign-offs, r20)
   * - E6
     - ``make signoff`` and ``make GRADE=1200 signoff`` each signed off one
       grade, while the release must come from one run that rebuilds every
       configuration, ECOs included.
     - minor
     - One ``make signoff`` builds and signs off both grades, each base
       layout before its ECO. ``GRADE`` selects one grade for partial runs.
     - the release run of 1.3 from a clean checkout (r20)
   * - S1
     - ECO2's frozen table kept ``base_layers`` against the spare DEF that
       the same clean build had just made, and nothing held that DEF to the
       one taped out. An edit to ECO1's patch or script or to the spare
       script, or a tool update that moves one fill cell, gives another spare
       layout. ECO2's frozen check passes against it, and the handed-off GDS
       has base layers that differ from the masks already made.
     - serious
     - Once each grade's spare layout was signed off, the SHA-256 of its DEF
       was committed. ``make`` holds a rebuilt spare DEF to it right after
       the spare stage, deleting the spare database if they differ, and again
       before ECO2 reads it. The project's check ``check_base_layers``
       repeats it in the sign-off of the spare and ECO2 configurations. The
       ECO1 and spare stages are frozen from then on.
     - ``check_base_layers`` in the sign-off of both grades' spare and ECO2
       configurations (runs r21, r22 and the clean build r23), and its fault
       ``base_layers_fill_moved``, one fill cell of the spare DEF moved one
       site east, caught in all four release runs (runs r22 and r23)
   * - S2
     - Diamonds of 15 um reach (450 um2) over the 15,190 um2 of the core
       outside the macros, with the losses at the outline and the macro
       edges, need 56 to 67 clusters. The plan's near 550 cells is 39
       clusters, so a goal on cells added set from it fails on the first
       layout that meets the reach rule.
     - minor
     - The cluster sites are computed by query before the first layout, and
       the goals are set from them. The count came out at 93 clusters
       (1,395 cells) in ``velvetleaf_ime`` and 82 (1,230 cells) in
       ``velvetleaf_ime_1200``, above the review's 55 to 70, because the rule
       asks for a whole cluster and the pin rows and macro pin edges leave
       many places with no room. The rule is not met in the waived boxes
       (the full channel between the tag-state register files and the
       key-table SRAM, and in ``velvetleaf_ime_1200`` the SRAM's pin edge),
       which hold no free site within 15 um.
     - the spare check's reach rule with the waived boxes and the frozen
       goals on both spare layouts (run r21, where the grade's first layout
       missed its goal on nets rerouted, and run r23, where its layout packed
       by M2 tracks meets it), and the fault ``spare_cluster_removed``, caught
       in all four release runs (runs r22 and r23)
   * - S3
     - The frozen check counts an added flop against ``clock_tree``. With one
       SDFHx1 in every cluster and no exception listed, both spare
       configurations fail their first run, although no spare flop is on a
       clock net.
     - minor
     - The spare flops (``spare_*_flop``) stand under the frozen table's
       ``except``, with the reason that their CLK, SE, SI and D are on the
       cluster's tie net and they are on no clock net or chain. The clock
       script's insertion and skew on the spare layouts show that the tree
       has not changed.
     - the frozen check of both spare configurations and the clock script on
       the spare layouts (runs r21 and r23)
   * - D1
     - The derivative's testbench finds a fault in the RTL's ``LANES`` = 2
       path, and the plan had it fixed in ``rtl/``. The released
       configurations read ``rtl/`` and their mutant draw follows its text,
       so their testbench, mutant and equivalence runs would judge sources
       other than those signed off, and a rebuilt spare DEF would miss its
       committed SHA-256.
     - serious
     - ``LANES`` = 2 and any fix of its path are the derivative's own patch,
       applied after ECO1's and ECO2's to its copy of the sources under its
       build folder. ``rtl/`` does not change.
     - the eight released DEFs rebuilt on the working build after each
       change to the shared flow (runs r24 and r25) and in the clean build of
       all nine configurations, each equal to its committed or released
       SHA-256 (run r26)
   * - D2
     - The plan's 33,000 placed cells came from a lane estimate of 8,000
       cells, where the released synthesis measured about 5,650 a lane and
       54,108 placed against 37,417 synthesized.
     - minor
     - The plan expected about 24,700 synthesized and 36,000 placed cells.
       The trial synthesis counted 26,079 (each lane about 5,830 cells, the
       half-beat registers and the upper half's multiplexer about 390
       more). The plan now gives that count by unit, about 37,700 placed
       cells before the spares at the released ratio, and the outline
       derived from it. The first routed layout placed 39,292 cells and
       810 spares.
     - the size table of the derivative's trial synthesis (run r24), and the
       closed layout's 39,068 placed cells with the spares (runs r25 and r26)
   * - D3
     - A fault that shows only when a core reset lands while a beat's upper
       half waits in its south register needs a directed case, and the plan
       allowed the testbench patch to change only the ready expectation and
       the watchdogs.
     - minor
     - The derivative's testbench patch also adds the cases that only two
       lanes have, in existing runs: a reset between a beat's halves, the
       phase of ``mc_rsp_ready`` after each reset, and the latency from
       acceptance and from first presentation. The plan lists each changed
       line.
     - the derivative's twelve bench runs, and a scratch RTL with
       ``mc_rsp_ready`` high in every cycle, which fails them (run r24); the
       same runs in the clean build's sign-off and release run (run r26)
   * - D4
     - A beat accepted at edge t leaves at t + 11, and a beat first presented
       while ``mc_rsp_ready`` is low waits one cycle more, 12 cycles from the
       pins, one inside the limit of 13, not "about 11".
     - minor
     - The plan and the interface specification state 11 cycles from
       acceptance and 12 from first presentation, and the testbench checks
       both exactly.
     - the derivative's testbench and its return latency figure (runs r24
       and r26)
   * - D5
     - A pair of x16 channels at 4266 MT/s peaks at 17.06 GB/s, and the
       derivative gives 17.003 GB/s.
     - minor
     - The plan gives the throughput as 99.6% of that peak, as the four-lane
       part's 34.006 GB/s is of a pair at 8533 MT/s. The goal stays at
       17.0 GB/s, the lower end of the requirements.
     - the workload run's throughput figure (runs r24 and r26)
   * - D6
     - Each lane column carries two slices 128 bits apart (lane 0 bits 63:0
       and 191:128). A pin script that put bits 127:0 side by side under
       lane 0 passed every check that the plan listed.
     - minor
     - The derivative's floorplan check holds each return and plaintext bit
       under its lane's column, as the layout's regions give it, and each
       64-bit slice in rising order. The abstract check holds each slice in
       rising order in the LEF. The latency, pass-through and throughput
       figures come from the derivative's testbench.
     - the floorplan and abstract checks on the derivative's layout and LEF,
       and the fault ``pin_slices_swapped`` (bits 64 and 128 traded), which
       the floorplan check fails (run r24); the same checks on the closed
       layout and its packaged LEF, and the fault in its sign-off runs (run
       r26)

Section Speed grade 1200 of the Velvetleaf-IME specification requires the
grade to be a drop-in part, with the LEF pins of ``velvetleaf_ime`` shape for
shape. No finding was raised against it. The drop-in check covers it on every
sign-off of the grade (``make GRADE=1200 check_dropin_match``, run r19), and
its fault moves one pin of the grade's LEF by one M5 track.

The review of ECO1 also noted a weakness that no change to the block
removes. Scan shift can load any value into LOCK, as into the key pipe's
data-key registers, so the lock does not resist a chip that gives scan
access to an attacker. The interface specification, section Key-table lock,
states that the chip must control access to scan.
