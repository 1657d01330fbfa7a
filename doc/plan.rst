Velvetleaf-IME specification
============================

Velvetleaf-IME decrypts 64-byte read lines between an LPDDR5X controller and
the coherent fabric. Requests pass from the fabric to the controller unchanged.
While the DRAM access is outstanding, a mask pipeline encrypts the line address
under the slot's tweak key and stores the mask and the data key for the
request's tag. When the two 256-bit beats of the line return, four cipher lanes
decrypt one beat per cycle and deliver the plaintext to the fabric. The block
is hardened flat as one ASAP7 macro, ``velvetleaf_ime``, at 1.0625 GHz, and the
SoC places four instances side by side. A second speed grade of the same macro,
``velvetleaf_ime_1200``, runs at 1.2 GHz (section Speed grade 1200). Release
1.3 adds a write lock to the key table of both grades as a functional ECO
(section ECO1: key-table lock). Release 1.4 adds spare cells to both grades
in a layout whose base layers are the ones taped out (section Spare cells),
and builds from them a metal-only ECO by which writes to the read-only
registers fail (section ECO2: read-only registers refuse writes). The block's ports,
protocols and registers are specified in the Velvetleaf-IME interface
specification.

Function
--------

Cipher
~~~~~~

The cipher is MANTIS7, the main proposal of MANTIS with seven rounds on each
side of the keyed reflection and 16 S-box layers in all. It is defined in the
MANTIS specification of The SKINNY Family of Block Ciphers and its Low-Latency
Variant MANTIS (CRYPTO 2016), with test vectors in its Appendix B.2. It has a
64-bit block, a 128-bit key (k0, k1) and a 64-bit tweak. The figures that the
RTL, the reference model and the testbench use are these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - S-box (an involution)
     - ``c a d 3 e b f 7 8 9 1 5 0 2 4 6``
   * - PermuteCells P
     - ``0 11 6 13 10 1 12 7 5 14 3 8 15 4 9 2``
   * - tweak permutation h
     - ``6 5 14 15 0 1 2 3 7 12 13 4 8 9 10 11``
   * - MixColumns
     - binary matrix with rows 0111, 1011, 1101, 1110 (an involution)
   * - RC1 to RC8 (MANTIS7 uses RC1 to RC7)
     - ``13198a2e03707344 a4093822299f31d0 082efa98ec4e6c89
       452821e638d01377 be5466cf34e90c6c c0ac29b7c97c50dd
       3f84d5b5b5470917 9216d5d98979fb1b``
   * - reflection constant alpha
     - ``243f6a8885a308d3``
   * - k0'
     - ``(k0 >>> 1) ^ (k0 >> 63)``

The state is 16 cells of 4 bits. Cell 0 is bits [63:60] of the 64-bit value
and cell 15 is bits [3:0]. The 4 x 4 matrix is filled row by row, so cell
``4r + c`` sits in row r and column c. A permutation entry ``P[i]`` names the
source cell, so cell i of the result takes cell ``P[i]`` of its input. The same
holds for h on the tweak.

Encryption under (k0, k1) with tweak T starts with ``s = P ^ k0 ^ k1 ^ T``.
Forward round i (1 to 7) applies SubCells, adds RC_i, updates the tweak by h,
adds ``k1 ^ tweak``, and applies PermuteCells and MixColumns. The middle
applies SubCells, MixColumns and SubCells. Inverse round i (7 down to 1)
applies MixColumns and the inverse of PermuteCells, adds
``k1 ^ alpha ^ tweak``, updates the tweak by the inverse of h, adds RC_i and
applies SubCells. The result is ``s ^ k0' ^ k1 ^ alpha ^ T``.

Decryption is the same circuit with the whitening keys k0 and k0' exchanged
and k1 replaced by ``k1 ^ alpha``. The lanes and the mask pipeline therefore
share the round modules.

The test vector reads as printed. Each printed 16-digit value is a 64-bit
number whose first digit is bits [63:60]. The MANTIS7 vector is:

.. list-table::
   :header-rows: 1

   * - k0
     - k1
     - tweak
     - plaintext
     - ciphertext
   * - ``92f09952c625e3e9``
     - ``d7a060f714c0292b``
     - ``ba912e6f1055fed2``
     - ``60e43457311936fd``
     - ``308e8a07f168f517``

The reference model passes this vector in both directions and also the
MANTIS5, MANTIS6 and MANTIS8 vectors of the same appendix, which check the
round structure further.

Mode of operation
~~~~~~~~~~~~~~~~~

A line is eight 64-bit blocks. Beat 0 (``last`` = 0) carries blocks 0 to 3 and
beat 1 (``last`` = 1) carries blocks 4 to 7. Lane l takes bits
``[64l+63:64l]`` of the 256-bit beat, so the block index is
``j = 4*last + l``. The data bus is little-endian. The byte at line offset
``8j + i`` is bits ``[8i+7:8i]`` of block j, so the last printed byte of a
block's value is the byte at the lowest address. The engine itself works on
64-bit values and does not reorder bytes.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - value
     - definition
   * - line address
     - ``{24'b0, addr[39:6], 6'b0}``, a 64-bit value. Address bits [5:0]
       are ignored by the mask and passed to the controller unchanged.
   * - M
     - MANTIS7 encryption under the slot's tweak key (TK.k0, TK.k1), tweak 0,
       of the line address
   * - tweak of block j
     - the 64-bit value j (only bits [2:0] can be set)
   * - Delta_j
     - ``M * x^j`` in GF(2^64) modulo ``x^64 + x^4 + x^3 + x + 1``
   * - plaintext block j
     - ``D_DK(C_j ^ Delta_j, j) ^ Delta_j`` with the slot's data key
       (DK.k0, DK.k1)

In GF(2^64), bit i of a 64-bit value is the coefficient of x^i and alpha = x.
Multiplication by x is ``(v << 1) ^ (v[63] ? 64'h1b : 64'h0)``. Delta_0 is M.
Both beats of a line use the same M, so the block index alone separates the
eight blocks.

Slot layout
~~~~~~~~~~~

Each of the 64 slots of the key table holds 256 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [255:192]
     - DK.k0, data key k0
   * - [191:128]
     - DK.k1, data key k1
   * - [127:64]
     - TK.k0, tweak key k0
   * - [63:0]
     - TK.k1, tweak key k1

Units
-----

Each module is in a file of the same name under ``rtl/``. The top has the
parameter ``LANES``, which is 4 in the signed-off build. ``LANES`` = 2 is also
legal and halves the throughput. Three lanes are not legal because a beat
holds four blocks.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - module
     - function
   * - ``velvetleaf_ime``
     - top
   * - ``ime_req_path``
     - north input register, two-entry skid buffer and south output register.
       Hands each accepted request to the key-table read and the mask
       pipeline.
   * - ``ime_key_table``
     - one key-table macro, read at E2 of each accepted request, commit and
       invalidate scheduling, 64 slot-valid flags
   * - ``ime_mask_pipe``
     - unrolled MANTIS7 encryption of the line address, one request per
       cycle, no stall
   * - ``ime_tag_state``
     - six tag-state macros (mask, k0 and k1 for tags 0 to 127 and for tags
       128 to 255) and 256 tag-valid flags
   * - ``ime_key_pipe``
     - k0, k1 and M of each beat, with its tag, last, error and valid,
       registered at each lane stage band. Each lane pair has its own copy
       of k1 and last at every band and of k0, M and error at E9.
   * - ``ime_lane``
     - one block, with Delta_j, pre-whitening, 16 S-box layers and
       post-whitening
   * - ``ime_mantis_*``
     - forward round, inverse round and middle, shared by the lanes and the
       mask pipeline
   * - ``ime_apb``
     - APB slave in ``apb_clk`` and the APB side of the crossing
   * - ``ime_cfg``
     - core-side registers, 256-bit key staging, slot index, commit, status
       and slot-valid readback, in release 1.3 the key-table lock, and in
       release 1.4 the error on writes to the read-only registers
   * - ``ime_sram_tag``, ``ime_sram_key``
     - wrappers of the two memory macros
   * - ``ime_clock_gate``
     - wrapper of ``ICGx1_ASAP7_75t_L`` (ports clk, enable, test_enable,
       clk_gated)
   * - ``ime_sync``, ``ime_reset_sync``
     - two-flop synchronizer and two-flop reset synchronizer, both of plain
       flops

A signal registered at edge Ee carries the suffix ``_e<e>``.

Pipeline
--------

Counting convention
~~~~~~~~~~~~~~~~~~~

Edges are counted from the edge that samples a transfer at the input pins,
which is E1. A transfer sampled at edge n is at E1 at edge n, at Ek at edge
``n + k - 1``, and leaves from the output register loaded at its last edge.
A latency of L cycles means that a transfer sampled at the input pins at edge
n is sampled by the receiver at the output pins at edge ``n + L``.

.. list-table::
   :header-rows: 1

   * - path
     - latency
     - allowed
   * - return beat at the south pins to plaintext at the north pins
     - 10 cycles
     - 13
   * - request at the north pins to the same request at the south pins,
       with ``mc_req_ready`` high
     - 2 cycles
     - 3

Every beat has exactly this latency. A request waits longer only while
``mc_req_ready`` holds it back.

Return path
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - stage
     - edge
     - work
   * - E1
     - n
     - south input registers (data, tag, last, err, valid)
   * - E2
     - n + 1
     - the tag's bank (``tag[7]``) samples the read address ``tag[6:0]``,
       and the other bank is not read. The tag's valid flag is registered. A
       last beat clears its tag's flag.
   * - E3
     - n + 2
     - read data (mask, k0, k1, 192 bits) registered in the spine after the
       bank select by ``tag[7]``. No other logic follows the macro output.
   * - E4
     - n + 3
     - each lane computes Delta_j from M and the pre-whitening
       ``C ^ Delta_j ^ k0' ^ k1 ^ alpha ^ T_j``
   * - E5 to E10
     - n + 4 to n + 9
     - six cipher stages of two or three S-box layers, 16 in all
   * - E10
     - n + 9
     - the last stage adds ``k0 ^ k1 ^ T_j ^ Delta_j``. E10 is the north
       output register (``fab_rsp_*``).
   * -
     - n + 10
     - the fabric samples the plaintext

The planned cut puts three S-box layers in each of E5 to E8 and two in E9 and
E10. Placed timing may move a cut between stages without changing the
latency, and up to three stages may be added within the 13 allowed cycles.
A beat with an error (see Tag state) travels the same stages and leaves with
zero data.

Request path
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - work
   * - n
     - the north input register samples the request (E1 of the mask pipeline)
   * - n + 1
     - the south output register is loaded
   * - n + 2
     - the controller samples the request

``fab_req_ready`` is a register and has no combinational path from
``mc_req_ready``. The two-entry skid buffer absorbs the one-cycle delay of the
ready, so the path carries one request per cycle. Requests leave in the order
in which they were accepted, and none is dropped outside a core reset.

Mask pipeline
~~~~~~~~~~~~~

The mask pipeline runs from the acceptance at the north pins, whether or not
the controller has taken the request yet.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - stage
     - edge
     - work
   * - E1
     - n
     - north input register
   * - E2
     - n + 1
     - the key table samples ``kid``. The slot-valid bit is sampled. The tag's
       valid flag is cleared.
   * - E3
     - n + 2
     - DK and TK registered
   * - E4
     - n + 3
     - DK written to the k0 and k1 macros at the tag. The mask cipher starts.
   * - E4 to E9
     - n + 3 to n + 8
     - six stages of the mask cipher
   * - E10
     - n + 9
     - M written to the mask macro at the tag. The tag's valid flag is set if
       the slot-valid bit sampled at E2 was set and no last beat of the tag
       has been read at or after the request's E2 edge.

A return read at edge ``n + 10`` or later sees the new mask, keys and flag.
That is a beat sampled at the south pins at edge ``n + 9`` or later. The
controller takes the request at edge ``n + 2`` at the earliest and returns the
first beat at least 16 cycles after it, so the first legal beat comes at edge
``n + 18``, nine cycles after it is needed.

Tag state
~~~~~~~~~

The tag-valid flag of a tag is cleared at E2 of its request, set at E10 of the
request if the slot was valid at E2, and cleared at E2 of the line's last
beat. When a clear and a set of one tag fall on one edge, the clear wins.

The set is also dropped if a last beat of the tag was read at the request's
own E2 edge or later, because that line has then already left early. A shadow
of the requests between E2 and E10 holds each request's tag and marks the
request when a last beat of that tag is read. Its first stage compares the
request entering E2, which is still in its E1 register, so a last beat read at
that same edge is caught too.

A beat whose flag is clear at its E2 leaves with ``fab_rsp_err`` = 1 and zero
data. This covers a beat that arrives before its mask is written, a beat of an
unknown or finished tag, a line of an invalid slot, and any beat after a core
reset until its tag is requested again. A beat sampled with ``mc_rsp_err`` = 1
also leaves with ``fab_rsp_err`` = 1 and zero data. A last beat clears the
flag, with or without an error.

A commit or invalidate changes only the requests that read the key table after
it. A line in flight keeps the keys and the slot-valid bit that its request
read at E2, because the tag state holds a copy.

Key-table commit
~~~~~~~~~~~~~~~~

The key table has one port. A request reads it at E2, and a commit or
invalidate writes it. The write is scheduled two edges ahead so that the two
do not meet.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - work
   * - d
     - the commit or invalidate is decided. ``fab_req_ready`` is loaded low
       and STATUS bit 0 is set.
   * - d + 1
     - no request is accepted, because its read would fall on d + 2
   * - d + 2
     - the slot and its slot-valid flag are written. STATUS bit 0 is cleared.

A request accepted at edge d or earlier reads at d + 1 or earlier and uses the
old slot contents and the old slot-valid bit. A request accepted at d + 2 or
later uses the new ones. No request sees a mix of the two. Each commit or
invalidate costs one request cycle.

Return pacing
~~~~~~~~~~~~~

With ``LANES`` = 4, ``mc_rsp_ready`` is high in every cycle outside a core
reset. With ``LANES`` = 2 it is high in every other cycle, and the throughput is
one beat per two cycles. The latency figures above are those of ``LANES`` = 4.
The two-lane part, its latencies and its testbench are described in section
Derivative velvetleaf_ime_lanes2.

Memories
--------

The block uses two kit macros, each behind a wrapper.

.. list-table::
   :header-rows: 1
   :widths: 18 12 16 54

   * - macro
     - count
     - size (um)
     - use
   * - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.80
     - key table, single port, 64 slots of 256 bits
   * - ``fakeregfile_128x64``
     - 6
     - 8.36 x 33.60
     - tag state, 1R1W, mask, k0 and k1 for bank 0 (tags 0 to 127) and
       bank 1 (tags 128 to 255)

The kit's views are an abstract and a typical-only Liberty file. The kit
ships no usable behavioural model of either macro, so the project has
models with the LEF's pins. They are used in simulation only, and synthesis
reads the Liberty file.

The model of ``fakeregfile_128x64`` has the ports ``rclk``, ``wclk``,
``ren_in``, ``wen_in``, ``raddr_in[6:0]``, ``waddr_in[6:0]``,
``wdata_in[63:0]``, ``wmask_in[63:0]`` and ``rdata_out[63:0]``. On a rising
``rclk`` with ``ren_in`` set, ``rdata_out`` takes the word at ``raddr_in``.
With ``ren_in`` low, ``rdata_out`` holds. On a rising ``wclk`` with ``wen_in``
set, the bits with ``wmask_in`` set take ``wdata_in``. A read and a write of
one address at one edge return the old word. The wrapper ties ``rclk`` and
``wclk`` to ``clk`` and ``wmask_in`` high.

The model of ``fakeram7_64x256`` has the ports ``clk``, ``ce_in``, ``we_in``,
``addr_in[5:0]``, ``wd_in[255:0]`` and ``rd_out[255:0]``. On a rising ``clk``
with ``ce_in`` set, ``we_in`` set writes ``wd_in`` and ``rd_out`` holds,
and ``we_in`` clear loads ``rd_out`` with the word at ``addr_in``. Without
``ce_in``, ``rd_out`` holds.

Only the bank of a beat's tag is read at its E2, and the bank select at E3
takes that bank's words. The read enable of the other bank's three macros
stays low, because a read that no output uses still costs the macros' read
energy. A write goes only to the bank of its tag. Each macro gets at
most one write per edge, because one request is accepted per cycle and the
k0, k1 and mask writes of different requests go to different macros. The
outcome where a read and a write meet on one address is given in the
interface specification, section Where requests meet.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
   * - ``clk``
     - 0.941 ns (1.0625 GHz), 0.833 ns (1.2 GHz) in ``velvetleaf_ime_1200``
     - 10 ns
   * - ``apb_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - 10 ns

The modes are ``func`` and ``shift``. In ``func``, ``scan_en`` is held at 0.
In ``shift`` both clocks run at 10 ns and ``scan_en`` is timed as an input of
each clock with the tester's budget of 5 ns, so that its edges into and out of
capture are checked for setup and hold at every scan flop and clock gate. The
setup uncertainty is 28 ps and the hold uncertainty 8 ps in both modes.

The only paths between the clock domains are the APB crossing and the
synchronized view of the core's reset. The crossing is a four-phase
request and acknowledge handshake with the address, write data, direction,
read data and error held stable while the request or acknowledge is high. The request,
the acknowledge and the core-reset view each pass a two-flop synchronizer
(``ime_sync``). The held buses are not synchronized and are bounded instead.
Each path between the domains must arrive within one ``clk`` period
(0.941 ns, or 0.833 ns in the 1.2 GHz grade), which is less than the shortest
synchronizer delay, and has no hold check. The constraints give this bound by ``set_max_delay`` with clock
latency ignored.

Resets
~~~~~~

``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain. Both are
active low and may be asserted and released at any time. Each passes a
two-flop synchronizer of plain flops in its domain (``ime_reset_sync``),
because no ASAP7 scan flop has an asynchronous reset. All other flops use
the synchronized reset synchronously. Datapath registers have no reset. Valid
bits, flags, state machines and configuration registers do. Both clocks must
run while either reset is asserted.

A domain is in reset at an edge when its synchronized reset is asserted before
that edge. With the reset input falling between edges e and e + 1, the
synchronized reset rises after edge e + 2, so e + 3 is the first edge in
reset. Each ready output (``fab_req_ready``, ``mc_rsp_ready``,
``apb_pready``) is its register ANDed with the inverse of the synchronized
reset, so no transfer is accepted at any edge in reset. The valid outputs
(``mc_req_valid``, ``fab_rsp_valid``) are registers cleared at the first edge
in reset. A synchronizer that goes metastable can move either change by one
edge. The outcome of each reset alone, of both together, and of the first
access after a reset is given in the interface specification, section Resets.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - ``velvetleaf_ime`` (``clk`` 0.941 ns)
     - ``velvetleaf_ime_1200`` (``clk`` 0.833 ns)
   * - ``rst_n``
     - 48 ``clk`` cycles (45.2 ns)
     - 54 ``clk`` cycles (45.0 ns)
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles (40 ns)
     - 4 ``apb_clk`` cycles (40 ns)

A reset held for L cycles keeps its domain in reset for at least L - 1 edges,
allowing one edge lost to metastability at each end.

The core reset clears all pipeline valids, flags and registers at its first
edge, so the core itself needs only a few cycles. The length is set by the
crossing. The APB side must see the core enter reset, complete any access that
is waiting with an error, and drop its request, and the core must see the
request fall before it leaves reset. Otherwise the core could act on a stale
request after the reset. The APB side sees the core's reset at most three
``apb_clk`` edges after it starts (30 ns) and drops its request at the next
edge (40 ns). The core's request synchronizer follows within three ``clk``
edges. The minimum length L at a ``clk`` period T is the least length whose
L - 1 edges cover 40 ns and three edges, with one edge more as margin, which
is L = ceil(40 ns / T) + 5. At 0.941 ns the need is 42.8 ns against the 47
edges (44.2 ns) that a 48-cycle reset guarantees. At 0.833 ns the need is
42.5 ns, which 48 cycles (47 edges, 39.2 ns) do not cover, and 54 cycles give
53 edges (44.1 ns). The controller also discards its outstanding reads for
the engine while ``rst_n`` is asserted, and a controller that needs longer
for that gets a longer reset from the SoC.

The APB reset drops the APB side's request at its first edge in reset. The
core sees the request fall within three ``clk`` edges and drops its
acknowledge at the next one, in under 4 ns. A 4-cycle reset gives at least
three edges in reset, in which the two-flop synchronizers of the acknowledge
and of the core-reset view refill from their sources. The first access after
the reset therefore sees the true state of the core and no stale
acknowledge. A faster ``clk`` only shortens the core's part of this sequence
(under 3.4 ns at 0.833 ns), so 4 cycles hold for both speed grades.

Scan
~~~~

The design is full scan. The flow swaps scan flops (SDFH, QN output only, so
a chain inverts between stages) in after the floorplan and stitches the chains
by location after global placement.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - length
   * - 0 (``scan_in[0]`` to ``scan_out[0]``)
     - ``apb_clk``
     - all APB-domain flops
   * - 1 to 19
     - ``clk``
     - at most 400 flops each, 7,600 in all

No chain ends on the first stage of a synchronizer. The RTL declares
``scan_en``, ``scan_in[19:0]`` and ``scan_out[19:0]``, with ``scan_out`` tied
low and ``scan_in`` unread until stitching. ``scan_en`` is distributed by a
buffer tree.

Clock gating
~~~~~~~~~~~~

Each stage register group (each lane stage, each key-pipe band, each mask
pipeline stage and the E1 to E3 registers) sits behind an ``ime_clock_gate``.
Its enable is the valid of the stage it loads and its test enable is
``scan_en``, so all gates are open during shift. An idle pipeline therefore
stops its clocks, and a stage register keeps its last value while no valid
passes.

Floorplan
---------

Size
~~~~

The die is a rectangle of aspect 2:1 with the long edges north and south. The
core is sized from the scan-inserted area of cells and macros at 53% starting
utilization. The figures below come from the floorplan of the trial synthesis
at commit 09ba7da.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - standard-cell area after the scan swap (5,610.9 um2 as synthesized)
     - 6,123.0 um2
   * - macro area (1 x 1,556.1 + 6 x 280.9)
     - 3,241.5 um2
   * - cells and macros
     - 9,364.5 um2
   * - core (348 rows of 0.27 um, 3,480 sites of 0.054 um)
     - 187.920 x 93.960 um, 53.04%
   * - die (core inset 2.16 um east and west, 1.08 um north and south)
     - 192.240 x 96.120 um

The inset keeps both rectangles at 2:1 and leaves room for the pins outside
the core's straps.

The floorplan holds these sizes, and the widths of the lane columns and
key-pipe strips set from the same netlist, for every speed grade. The
1.2 GHz grade synthesizes to more area (9,419.4 um2 of cells and macros after
the scan swap), so it starts at 53.35% in the same core with the same macro
and pin positions.

Regions
~~~~~~~

Data flows from south to north in each lane. The four lanes are columns of
the full core height, lanes 0 and 1 on the west and lanes 2 and 3 on the
east. Between them the spine holds the seven macros and the shared logic.
Each lane has E1 at the south edge, E10 at the north edge and its stages in
order between them. Each column is as wide as its own cells need at 53%,
about 875 um2 after the scan swap. The floorplan makes lanes 0, 2 and 3
17.604 um wide and lane 1 17.550 um wide, which leaves the spine 117.558 um
wide.

::

    north:  lane 0 rsp | lane 1 rsp | req in, rsp control | lane 2 rsp | lane 3 rsp
           +-----------+-----------+-----------------------+-----------+-----------+
           |           |           |  mask pipe  | key     |           |           |
    west   |  lane 0   |  lane 1   |  cfg        | table   |  lane 2   |  lane 3   |  east
    APB    |  E10 top  |           |-------------+---------|           |           |  scan
    pins   |           |           | k0 | mask | k1 pairs  |           |           |  pins
           |  E1 low   |           |  tag state, 6 macros  |           |           |
           +-----------+-----------+-----------------------+-----------+-----------+
    south:  lane 0 rsp | lane 1 rsp | req out, clk, rst_n   | lane 2 rsp | lane 3 rsp

The spine is laid out as follows. Coordinates are in um from the die's lower
left corner, as the floorplan places them. The core spans x 2.160 to 190.080
and y 1.080 to 95.040, and the spine x 37.314 to 154.872.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - part
     - place
     - contents
   * - south strip
     - y 1.080 to 7.104
     - E1 registers of the return control bits, south request registers,
       clock entry, reset synchronizer. Its top 2 um is the macros' keep-out.
   * - tag-state row
     - x 55.026 to 137.186, y 7.104 to 40.704
     - three facing pairs, k0, mask and k1 from west to east. In each pair
       the bank 0 macro is on the west in orientation MY (pins on its east
       edge) and the bank 1 macro on the east in R0 (pins on its west edge).
       The 8 um channel between them holds that field's bank select, E3
       register, write data and address registers. The pairs are 4 um apart.
   * - key table
     - x 101.898 to 135.148, y 46.176 to 92.976, R0
     - pins on its west edge, facing the mask pipeline
   * - mask pipeline and configuration
     - x 55.026 to 99.898, y 42.704 to 95.040
     - mask pipeline, ``ime_cfg``, commit scheduling
   * - side strips
     - x 37.314 to 55.026 and 137.186 to 154.872, full height
     - each lane pair's copy of the key-pipe band registers, at the height of
       the lane stages that they feed, pair 0 (lanes 0 and 1) west and pair 1
       (lanes 2 and 3) east. The copy is held to a column 3.834 um wide
       against the lanes (x 37.314 to 41.148 and 151.038 to 154.872), as
       wide as its cells need at 53%, and the rest of each strip holds spine
       logic.

The north request input registers and the north return control registers
have no strip of their own, because the key table's keep-out ends 0.064 um
short of the core's north edge. The placement puts them in the spine west of
the key table.

.. list-table::
   :header-rows: 1

   * - macro
     - x
     - y
     - orientation
   * - k0, bank 0
     - 55.026 to 63.386
     - 7.104 to 40.704
     - MY
   * - k0, bank 1
     - 71.386 to 79.746
     - 7.104 to 40.704
     - R0
   * - mask, bank 0
     - 83.746 to 92.106
     - 7.104 to 40.704
     - MY
   * - mask, bank 1
     - 100.106 to 108.466
     - 7.104 to 40.704
     - R0
   * - k1, bank 0
     - 112.466 to 120.826
     - 7.104 to 40.704
     - MY
   * - k1, bank 1
     - 128.826 to 137.186
     - 7.104 to 40.704
     - R0
   * - key table
     - 101.898 to 135.148
     - 46.176 to 92.976
     - R0

The clock tree stage later moves each macro in x by less than half a micron,
so that the M5 tracks and straps meet its pins cleanly.

Each macro has a 2 um keep-out for cells. The 5.472 um between the tag-state
row and the key table is mainly a routing channel. The macros obstruct M1 to
M4 only, so signals cross them on M5 to M7. Each lane pair has its own
key-pipe bands beside it, so a band drives its key only to its two lanes and
never across the spine.

The APB slave is not held to a region. It is placed between its pins on the
west edge and ``ime_cfg``, partly in lane 0's column and partly in the west
side strip, and the crossing's buses run east to ``ime_cfg`` in the spine.
The scan ports sit on the east edge.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - edge
     - layer
     - pins
   * - north
     - M5
     - ``fab_*``, 323 pins
   * - south
     - M5
     - ``mc_*``, ``clk``, ``rst_n``, 326 pins
   * - west
     - M4
     - ``apb_*``, 83 pins
   * - east
     - M4
     - ``scan_*``, 41 pins

The pin order is matched. Every south pin whose name with ``fab_`` in place of
``mc_`` names a north pin sits at that north pin's x offset. So each
plaintext bit ``fab_rsp_data[i]`` leaves the north edge above its return bit
``mc_rsp_data[i]``, and each request bit leaves the south edge below the
place where it entered the north edge. Bit indices rise from west to east on
both edges. Lane l's 64 data bits lie in its column (about 0.28 um apart),
and the request and return control pins lie in the spine. ``clk`` is at the
centre of the south edge, with ``rst_n`` and ``mc_rsp_ready`` beside it.
Signals use M1 to M7 only.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - layer
     - direction
     - use
   * - M1, M2
     - along the rows
     - follow-pin rails on each row
   * - M5
     - vertical
     - straps, VDD and VSS each at a 5.4 um pitch. They also join the
       macros' M4 supply pins.
   * - M6
     - horizontal
     - straps, VDD and VSS each at a 5.4 um pitch
   * - M7
     - vertical
     - straps of the full core height, VDD and VSS each at a 10.0 um pitch,
       offset by 5.0 um. They are the block's supply pins.
   * - M8, M9
     - horizontal, vertical
     - the chip's grid. The chip's M8 straps cross the block's M7 straps at a
       10 um pitch or finer.

Sign-off feeds the grid at the M7 pins. With these pitches, sign-off of the
first routed build measured a static drop of 1.63% (11.4 mV) on VDD and 1.50%
(10.5 mV) on VSS, against the limit of 2.5%.

Clocking
--------

``clk`` enters at the centre of the south edge. A trunk runs up the spine with
a branch at each stage band, which feeds the lane columns east and west and
the spine logic at that height. The clock gates sit at the branch ends beside
their register groups, so each register passes one gate level. ``apb_clk``
enters on the west edge and has a small separate tree.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - target, at every corner and in both modes
     - value
   * - insertion delay, root pin to any register clock pin
     - at most 350 ps
   * - skew between register clock pins
     - at most 80 ps
   * - port registers (south inputs, north outputs, request path, APB)
       from the mean arrival
     - within 40 ps

The insertion and skew limits let the four instances balance with the
controllers and the fabric. They apply to register clock pins. The macro clock
pins are early by design and are reported apart. Sign-off holds the port
registers within 5% of the period (47 ps) of the mean arrival, so the 40 ps
target leaves 7 ps.

The macro clock pins hang on the register tree ahead of the registers that
drive their inputs (E1 for the tag-state read address, E3 for the k0 and k1
writes, E9 for the mask write, the key table's address and staging
registers). Each macro input needs 55 ps of hold (50 ps and the 10% derate)
plus 8 ps of uncertainty, so a path from a register needs 63 ps less the lead.
The lead is made of cell delay and shrinks at the fast corner. A lead of
40 ps at SS would fall to 20 to 25 ps at FF, where up to 744 inputs would then
need 38 to 43 ps against about 24 ps from a flop. The tree therefore hangs the
macro clock pins earlier, with a lead well above 40 ps at SS.

The clock script measured the lead on the layout of the first routed build,
as the arrival at each macro clock pin ahead of the mean arrival at the
registers that drive its inputs. The figures are the same in both modes.

.. list-table::
   :header-rows: 1

   * - corner
     - lead over the seven macros
     - hold delay needed after the register
   * - SS
     - 63.5 to 74.9 ps
     - none
   * - TT
     - 45.0 to 52.6 ps
     - 10.4 to 18.0 ps
   * - FF
     - 34.4 to 40.5 ps
     - 22.5 to 28.6 ps

At FF a flop alone gives about 24 ps, so the shortest paths are still a few
ps short, and hold repair at FF pads them. Hold is met at FF after repair.
Sign-off of the same build gave a worst hold slack of +7.5 ps at FF over all
paths. The lead is paid from the input paths' setup slack, which is large,
and is returned to the read paths, whose data arrives earlier by the same
amount. The binding checks are setup and hold at the macro pins at SS and FF
after clock tree synthesis, and the offset is reported beside them.

The project's clock script measures insertion delay, skew, the port registers'
spread and the macro offset at every corner and mode. On the routed layout of
run r07 it measured at most 322.3 ps of insertion delay (shift mode at SS),
77.0 ps of skew at SS, 62.1 ps at TT and 54.3 ps at FF, and port registers
within 33.2 ps of the mean arrival, all within their targets. The skew meets
its target at SS by 3 ps only.

Budgets
-------

Cells and flops
~~~~~~~~~~~~~~~

The table gives the trial synthesis at commit 09ba7da by unit, from the
synthesis cell report. Cell area excludes the seven macros. The cell counts
include two tie cells, one in the tag state and one at the top.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - logic
     - inverters and buffers
     - flops
     - clock gates
     - area (um2)
   * - lanes (4)
     - 22,605
     - 16,344
     - 3,661
     - 2,560
     - 40
     - 3,318.6
   * - mask pipeline
     - 6,945
     - 3,896
     - 1,658
     - 1,384
     - 7
     - 1,049.2
   * - key pipe
     - 3,538
     - 18
     - 1,746
     - 1,755
     - 19
     - 595.0
   * - tag state
     - 2,255
     - 1,071
     - 613
     - 560
     - 10
     - 329.5
   * - key table
     - 490
     - 202
     - 175
     - 112
     - 1
     - 64.7
   * - request path
     - 557
     - 123
     - 209
     - 221
     - 4
     - 89.2
   * - APB, configuration, reset synchronizers and top
     - 1,027
     - 153
     - 429
     - 433
     - 11
     - 164.7
   * - total
     - 37,417
     - 21,807
     - 8,491
     - 7,025
     - 92
     - 5,610.9

The customer's estimate is 49,000 cells. The design synthesizes to about
37,400 cells (37,417 standard cells and seven macros), far under the
estimate. Most of the difference is in the lanes, which take 5,645 to 5,658
cells each where the plan had estimated 8,000. ``LANES`` stays 4, because
the locked throughput needs one beat per cycle, and the size is neither
padded toward the estimate nor cut.

The key pipe has almost no logic. Its inverters, about one per flop, follow
from the flops' inverted output.

Placement adds the clock tree, the scan-enable tree and the repair and hold
buffers, so placed counts are reported apart from the synthesized ones.
Sign-off of the first routed build, whose netlist predates the key-pipe
copies, counted 50,777 placed cells with a function.

The flop count follows from the pipeline and is within five of the planned
7,030. Each lane holds ten 64-bit stage registers (E1 to E10), and the key
pipe carries k0 and M through five bands and k1 through six bands for each
lane pair. The configuration holds 256 staging bits, and the tag state and
key table hold 256 tag-valid and 64 slot-valid flags. The core domain has
6,938 flops and the APB domain 87. Fifteen chains of 400 would hold only
6,000, so the core domain has nineteen chains, which hold up to 7,600. The
stitch of the trial synthesis puts 365 or 366 flops in each core chain and
87 in the APB chain.

Stage
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item at SS, 0.63 V, 100 C
     - ps
   * - period
     - 941
   * - setup uncertainty
     - -28
   * - flop clock-to-output (SDFHx1 LVT, moderate load, from the Liberty)
     - -70
   * - flop setup
     - -25
   * - 5% late derate on about 800 ps of logic and wire
     - -40
   * - local skew between launch and capture in one band (planned)
     - -20
   * - left for logic and wire
     - about 760

A MANTIS round is about seven gate levels (S-box, key and constant addition,
two levels of MixColumns). At an estimated 30 to 35 ps per level at SS, three
rounds take about 700 ps, which fits one stage. The trial synthesis of one
lane checks this figure before the cut is fixed.

Ports
~~~~~

Port delays count from the mean clock arrival at the registers. The internal
budget is what is left for the path between the pin and its register, with the
port register up to 40 ps on the wrong side of the mean.

.. list-table::
   :header-rows: 1

   * - ports
     - external delay
     - internal budget at SS
   * - north inputs (``fab_req_*``)
     - 425 ps
     - about 400 ps
   * - north outputs (``fab_req_ready``, ``fab_rsp_*``)
     - 425 ps
     - about 360 ps
   * - south inputs (``mc_*``)
     - 330 ps
     - about 490 ps
   * - south outputs (``mc_*``)
     - 330 ps
     - about 450 ps
   * - APB (``apb_*``), 10 ns clock
     - 5 ns
     - about 4.6 ns

The budgets follow from the period less the uncertainty, the external delay,
40 ps of port-register offset, the flop's setup or clock-to-output time and
5% derate. The minimum input and output delay is 0 ps. At FF a port path must
therefore be at least 48 ps long (8 ps of uncertainty and 40 ps of offset),
which the flop and the pin buffer cover on most ports and a hold buffer covers
on the rest.

Memory paths
~~~~~~~~~~~~

The macros have only a typical Liberty view. Clock to data is 218 ps and setup
and hold are 50 ps. The 10% derate for a typical-only view makes them 240 ps
and 55 ps at every corner. Each read is registered after at most a bank
select. Figures that rest on these views are estimates.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - path at SS, with the planned lead of 40 ps
     - slack (estimate)
   * - tag-state read to E3, with the bank select and about 60 ps of wire
     - about 590 ps
   * - register to macro input, setup, with up to 150 ps of wire
     - about 560 ps

The measured lead at SS, 63.5 to 74.9 ps as given under Clocking, moves
another 24 to 35 ps of slack from the input paths to the read paths. Hold at
the macro inputs at FF is met after hold repair.

Power and IR drop
~~~~~~~~~~~~~~~~~

Static IR drop is at most 2.5% of the supply on each rail at the workload's
power, 17.5 mV at the typical corner's 0.70 V. It is measured from the M7
supply pins. The macros count 2 mW for each ``fakeregfile_128x64`` and 3 mW
for the key table, 15 mW in all. No estimate of the cell power is made before
the first routed run.

Threshold voltage
~~~~~~~~~~~~~~~~~

Cells are ASAP7 7.5-track. LVT cells come first, and all flops, clock gates
and clock buffers are LVT. SLVT cells may make up at most 28% of the placed
instances, and RVT cells are allowed. ``DFFHQx4`` (which has no scan twin)
and asynchronous flops are not used.

Margins
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - plan
     - limit
     - margin
   * - return latency
     - 10 cycles
     - 13
     - 3 stages
   * - request pass-through
     - 2 cycles
     - 3
     - 1 cycle
   * - throughput at 0.941 ns, one beat per cycle
     - 34.006 GB/s
     - 34.0
     - 0.019%, one idle cycle in about 5,300 beats
   * - first beat after the controller takes the request
     - needed 7 cycles
     - at least 16
     - 9 cycles
   * - tag reuse after the fabric samples the last beat
     - flag cleared 9 cycles earlier
     - at that edge
     - 9 cycles
   * - port registers from the mean arrival
     - 40 ps
     - 47 ps
     - 7 ps
   * - logic per cipher stage at SS
     - about 700 ps
     - about 760 ps
     - about 60 ps (estimate)
   * - hold at macro inputs at FF
     - 22.5 to 28.6 ps needed
     - about 24 ps from a flop, repair for the rest
     - met after repair

The throughput margin is so small that the workload run must present a beat in
every cycle of its measuring window.

Speed grade 1200
----------------

A pair of x16 LPDDR5X channels at 9600 MT/s delivers 38.4 GB/s. At one
256-bit beat per cycle that needs ``clk`` at 1.2 GHz, so the second speed
grade, ``velvetleaf_ime_1200``, runs ``clk`` at 0.833 ns. It is a drop-in part
for ``velvetleaf_ime``: the same RTL with ``LANES`` at 4, the same outline,
macro placement and orientation, and the same pin positions. Its LEF
abstract must have the size of the released grade's and the same pins, each
with the same direction, use, layer and rectangles, so that a chip changes
grade without touching its placement or routing. It has its own
design description, sign-off configuration and locked limits, and one flow
and one set of constraints serve both grades. The core period is the only
value that the constraints take from the grade.

.. list-table::
   :header-rows: 1

   * - item
     - ``velvetleaf_ime``
     - ``velvetleaf_ime_1200``
   * - ``clk`` period in ``func``
     - 0.941 ns (1.0625 GHz)
     - 0.833 ns (1.2 GHz)
   * - throughput goal
     - 34.0 GB/s
     - 38.4 GB/s
   * - macro power for IR drop, each ``fakeregfile_128x64`` and the key table
     - 2 and 3 mW
     - 2.26 and 3.39 mW
   * - ``rst_n`` minimum length
     - 48 cycles
     - 54 cycles
   * - port registers from the mean arrival, sign-off's bar (5% of the period)
     - 47.0 ps
     - 41.6 ps

Everything else holds for both grades. The port delays stay in ns, because the
channel and the neighbours do not get faster. ``apb_clk`` and the shift clock
stay at 10 ns. Insertion delay (350 ps) and skew (80 ps) at every corner, the
SLVT share (28%), IR drop (2.5%), the latency limits (13 and 3 cycles) and
the 5 ps agreement of the views are unchanged.

The stage budget at 0.833 ns is derived as for 0.941 ns.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item at SS, 0.63 V, 100 C
     - ps
   * - period
     - 833
   * - setup uncertainty
     - -28
   * - flop clock-to-output
     - -70
   * - flop setup
     - -25
   * - 5% late derate on about 690 ps of logic and wire
     - -35
   * - local skew between launch and capture in one band (planned)
     - -20
   * - left for logic and wire
     - about 655

The plan's estimate of three rounds (about 700 ps) does not fit this budget,
but the routed layout of ``velvetleaf_ime`` has a worst setup slack of
+125.2 ps at SS (run r14). The same paths would keep about +17 ps at
0.833 ns. Synthesized and laid out at 0.833 ns with every setting of
``velvetleaf_ime`` unchanged, the grade met setup with +77.9 ps at SS (run
r16, repeated by the release build r19), so the two grades share the stage
cuts and every flow setting.

.. list-table::
   :header-rows: 1

   * - ports
     - external delay
     - internal budget at SS, 0.833 ns
   * - north inputs (``fab_req_*``)
     - 425 ps
     - about 290 ps
   * - north outputs (``fab_req_ready``, ``fab_rsp_*``)
     - 425 ps
     - about 250 ps
   * - south inputs (``mc_*``)
     - 330 ps
     - about 380 ps
   * - south outputs (``mc_*``)
     - 330 ps
     - about 340 ps
   * - APB (``apb_*``), 10 ns clock
     - 5 ns
     - about 4.6 ns

Each internal budget is 108 ps shorter than at 0.941 ns. The hold side does not
change: a port path must still be at least 48 ps long at FF.

Sign-off holds the port registers within 5% of the period of the mean
arrival, 41.6 ps at 0.833 ns. The plan's 40 ps target leaves 1.6 ps. On the
routed layout of ``velvetleaf_ime`` the worst port register of ``clk`` in
``func`` sits 32.7 ps from the mean at SS (run r14). Sign-off's larger figure
of 43.3 ps belongs to ``shift``, where every scan flop is a port register and
the bar is 5% of the 10 ns shift clock.

At 0.833 ns one beat per cycle gives 38.415 GB/s, 0.04% over the goal, which
allows one idle cycle in about 2,500 beats of the measuring window. The
macros count 2.26 mW for each ``fakeregfile_128x64`` and 3.39 mW for the key
table, 16.95 mW in all, against the same 17.5 mV of IR drop at the typical
corner.

Verification
------------

The reference model gives the plaintext of each line from the slot, the
address and the ciphertext. The self-checking testbench drives the block as
the fabric, the controller and the APB master, and has these runs:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - content
   * - vectors
     - the MANTIS7 vector through a lane and the mask pipeline, and lines of
       the model's cases
   * - random traffic
     - random requests and returns with interleaved tags, backpressure on
       ``mc_req_ready``, and commits in mid-stream to the requests' slot and
       to others
   * - workload
     - sustained reads at one beat per cycle, measuring throughput and
       latency and giving the activity for power
   * - errors
     - early return, stray beat, reissued tag, unprogrammed slot,
       ``mc_rsp_err``
   * - resets
     - each reset alone and both together at the minimum length from a random
       start, valids held high, the first access after each reset, the APB
       crossing hit in every cycle
   * - reset with returns pending
     - a core reset with beats held by the controller, and the tags reused at
       once after it

The workload run prints three figures. ``throughput_gbps`` is 32 bytes times
the beats per cycle, over a steady window with no fill or drain, divided by
the period given to the testbench. ``return_latency_cycles`` is the largest
return latency of any beat and ``request_latency_cycles`` the largest request
latency with ``mc_req_ready`` high, both counted as in Counting convention.

Risks
-----

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - risk
     - handling
   * - lane stage timing at SS
     - trial synthesis of one lane first. The stage cuts follow placed timing,
       with three spare cycles of latency.
   * - key broadcast across lanes
     - k1 and last registered at each stage band for each lane pair, because
       one copy in the spine set the worst placed paths. k0 and M are copied
       only at E9.
   * - insertion delay with seven macros
     - root at the south centre, trunk up the spine, macro clock pins on the
       register tree
   * - typical-only SRAM views
     - 10% derate. Figures that rest on them are estimates.
   * - hold at macro and port inputs
     - macro clocks hung early on the register tree (63.5 to 74.9 ps at SS,
       34.4 to 40.5 ps at FF), hold repair at FF for the rest, hold buffers
       counted in the placed total
   * - scan chain length
     - the trial synthesis has more core flops than fifteen chains of 400
       hold, so the core domain has nineteen chains of at most 400.
   * - cell count away from 49,000
     - the design synthesizes to about 37,400 cells. The budget is restated
       from the trial synthesis, and logic is neither padded nor cut.

RTL freeze
----------

The RTL is frozen at commit 09ba7da. At that commit the scan-inserted netlist
sets, at 53% starting utilization, a die of 192.240 x 96.120 um (18,478 um2)
around a core of 187.920 x 93.960 um (17,657 um2). A later RTL change needs a
reason from a report, a review or a failing test, named in its commit.

ECO1: key-table lock
--------------------

Release 1.3 adds a write lock to the key table of both speed grades, as a
functional ECO on their routed layouts of release 1.2. The boot firmware
programs its slots and then writes 1 to LOCK at offset 0x034. From then until
the next core reset no APB access can change a slot, its valid flag, the
staging or the slot index. A core reset clears LOCK together with every
slot-valid flag, so every slot must be committed again before it is used. The
register and its outcomes are specified in the interface specification,
sections Key-table lock and Where requests meet.

Change
~~~~~~

The change is confined to ``ime_cfg``:

- one flop on the ungated ``clk``, reset by the core reset and set by a write
  of 1 to 0x034,
- 0x034 in the mapped set and in the read data,
- the gating of the write enables of the staging words (the enables of their
  clock gates), of SLOT and of COMMIT,
- a term in the core-side error for a write to KEY0 to KEY7, SLOT or COMMIT
  while the flop is set.

The core-side error is already registered beside the read data on the
response clock, and it crosses with the acknowledge as held data. The new
term joins that register, so ``ime_apb`` and the crossings do not change.

Sources and build
~~~~~~~~~~~~~~~~~

The frozen RTL, testbench, flow scripts and configurations of release 1.2
stay as they are, and ``make`` still rebuilds each grade's release 1.2
database from them byte for byte. The folder ``eco/eco1/`` holds three
patches, which ``make`` applies in name order to a copy of the RTL and the
testbench under the grade's build folder (``build/eco1/src/`` and
``build/velvetleaf_ime_1200/eco1/src/``), exactly as written. A patch that
does not apply stops the build.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - patch
     - content
   * - ``model.patch``
     - the testbench's register map: 0x034 joins the mapped offsets, and it
       leaves the list of unmapped offsets that the register test writes with
       random data
   * - ``rtl.patch``
     - the change in ``ime_cfg`` above
   * - ``tb.patch``
     - additions only: the lock test and its tasks

The patched RTL is synthesized again (``build/eco1/synth/``) as the reference
of the equivalence checks. ``ECO=eco1`` selects the ECO in every make target,
and ``GRADE`` the grade, as for the base layouts.

Layout
~~~~~~

The block has no spare cells, so ECO1 is an all-layer ECO and not a
metal-only one. The ECO's script, ``eco/eco1/layout.tcl``, works on the
grade's routed release 1.2 database and finds every object by query: the
configuration registers by their RTL names, the write strobe as the one gate
that takes only ``busy`` and the access direction, and the core reset as the
nearest copy of the reset synchronizer's output.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - step
     - work
   * - netlist
     - 18 cells: the lock flop, 15 gates and two hold buffers. The strobe's
       loads (the staging-word, SLOT and COMMIT enables) move to the strobe
       gated by the lock. The error and read-data terms go in ahead of any
       hold buffer on their registers' inputs, so the hold padding of release
       1.2 stays on those paths.
   * - scan
     - the new flop is a scan flop placed after the first pair of chained
       configuration flops on one ungated ``clk`` leaf, so it shares their
       chain, which keeps at most 400 flops. The ``apb_clk`` chain is never
       used, because in ``shift`` the two clock trees are not balanced to
       each other and the hop into a ``clk`` flop would miss hold.
   * - clock
     - the new flop hangs on that ungated leaf. On a gated leaf a write to
       LOCK or a core reset could find no clock edge.
   * - placement
     - the fill cells inside a window around the new cells' mean start are
       removed, the window growing until its freed rows hold four times the
       cells' width. Each new cell, widest first, takes the free run of sites
       nearest its start. Every other cell stays where it was.
   * - routing
     - an incremental global route, then the detailed route of the nets that
       the patch touched only, whose wires are removed first
   * - finish
     - fill of the window, the grade's extraction, GDS and views

Two hold buffers were added after the first trial of the script showed the
new paths at the fast corner. The access registers run on the capture clock,
which arrives earlier than the lock flop's leaf, and the response registers
on a later leaf. One buffer delays the lock flop's set term and one the
lock's copy to the error and read-data terms (hold through the patch at FF
went from 9.5 to 13.1 ps on ``velvetleaf_ime`` and from 4.3 to 11.0 ps on
``velvetleaf_ime_1200``, in the router's own timing).

On ``velvetleaf_ime`` the skew at SS is 77.0 ps of the 80 ps allowed (see
Clocking), so the extra load on the chosen leaf must not widen it.

Sign-off
~~~~~~~~

In release 1.3 one ``make signoff`` built and signed off four
configurations, each grade's base layout before its ECO. Release 1.4 adds
the spare and ECO2 configurations of each grade (section ECO2: read-only
registers refuse writes, Sign-off). ``GRADE`` selects one grade for partial
runs and ``ECO`` one configuration of it.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``clk`` in ``func``
     - layout
     - release
   * - ``velvetleaf_ime``
     - 0.941 ns
     - base, from the frozen sources
     - 1.2
   * - ``velvetleaf_ime_eco1``
     - 0.941 ns
     - ECO1 on the base layout
     - 1.3
   * - ``velvetleaf_ime_1200``
     - 0.833 ns
     - base, from the frozen sources
     - 1.2
   * - ``velvetleaf_ime_1200_eco1``
     - 0.833 ns
     - ECO1 on the base layout
     - 1.3

Release 1.2 consists of the base layouts and release 1.3 of the ECO1
layouts. In release 1.3 the released part was the ECO1 layout of each grade,
and the hand-off packages were packed from its database.

Each ECO configuration includes its grade's locked limits unchanged, with the
grade's modes, macros, crossings and inserted ports, and reads the ECO's
database and netlist and the patched RTL and testbench. Beyond the grade's
own checks it has:

- a frozen table against the grade's release 1.2 DEF, keeping ports, pins,
  pin order, outline, placement and clock tree. Its one exception is the lock
  flop, the clock tree's one new sink. Sign-off's placement item counts no
  removed cell for the window's fill.
- goals of its own on the cells added, moved and resized and the nets
  rerouted, set from the patch's size before its first layout: 16 cells with
  up to 8 more for repair (the two hold buffers are among them), and 38 nets
  that it adds or touches, with as many again for neighbours that the router
  may move,
- the drop-in check of the ECO's LEF against the grade's release 1.2 LEF, so
  the chip's floorplan and top routing do not change, with its fault,
- equivalence of the ECO's final netlist with the patched RTL synthesized
  again,
- the grade's faults, except the two floorplan faults, which act on placed
  stages that an ECO does not have.

The figures to hold are those of release 1.2: setup at SS, hold at SS and FF,
insertion delay, skew, port registers, IR drop, DRC and LVS, and views within
5 ps.

.. list-table::
   :header-rows: 1

   * - item
     - goal
     - ``velvetleaf_ime_eco1``
     - ``velvetleaf_ime_1200_eco1``
   * - cells added (r20)
     - at most 24
     - 18
     - 18
   * - start cells moved, resized
     - none
     - none
     - none
   * - nets rerouted
     - at most 76
     - 39
     - 39
   * - fill cells removed, added again
     - (window only)
     - 131, 122
     - 102, 109
   * - flops in the chain that holds LOCK
     - at most 400
     - 366 (chain 14)
     - 367 (chain 13)
   * - skew at SS, clock script
     - at most 80 ps
     - 77.0 ps, as release 1.2 (r20)
     - 73.6 ps, as release 1.2 (r20)

Lock tests
~~~~~~~~~~

The testbench copy keeps every existing run and check, except that its
register test no longer expects an access to 0x034 to fail, and adds the run
``lock`` (``+test=lock +seed=1``). The sign-off command allows 12 runs of the
bench and 11 were in use, so the lock's cases share one run:

- each blocked write (every KEY word, SLOT, and COMMIT with bit 0, bit 1 and
  both) with its error and no effect on SLOT, the slot-valid flags, STATUS or
  traffic, which keeps decrypting with the old keys,
- writes of 0 and of 1 to LOCK, while clear and while set, and its read-back,
- LOCK set in mid-traffic, right after a commit,
- a core reset alone, an APB reset alone and both together with LOCK set,
- each reset in every core cycle of a write to LOCK and of a blocked write,
  and the first access after each reset.

The run is made at the period of each grade. A dropped gating of the
staging-word writes cannot be seen at the ports: a blocked commit is the only
way to read the staging, and the core reset that opens the lock clears the
staging too. The equivalence checks cover that part of the change.

The scan flush covers the chain that holds the new flop, and hold in
``shift`` at FF covers its hop from the chain's previous flop.

Spare cells
-----------

Release 1.4 adds clusters of spare cells to the ECO1 layout of both speed
grades. The base layers of this spare layout are the ones taped out, so every
later change of the block is made in metal alone from the spares. The spares
have no function until such a change connects them, and the layout keeps
every start cell in its place and on its master.

Clusters
~~~~~~~~

Each cluster holds 14 spare cells and one tie cell, all LVT. The clusters are
numbered ``spare_NN`` from 00, and each cell is named ``spare_NN_<label>`` so
that a change finds it by query.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - label
     - cell
     - tied inputs
   * - ``inv0``, ``inv1``
     - ``INVx2_ASAP7_75t_L``
     - A
   * - ``nand0``, ``nand1``
     - ``NAND2x1_ASAP7_75t_L``
     - A, B
   * - ``nor0``, ``nor1``
     - ``NOR2x1_ASAP7_75t_L``
     - A, B
   * - ``and``
     - ``AND2x2_ASAP7_75t_L``
     - A, B
   * - ``or``
     - ``OR2x2_ASAP7_75t_L``
     - A, B
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_L``
     - A1, A2, B1, B2
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_L``
     - A1, A2, B1, B2
   * - ``xor``
     - ``XOR2x1_ASAP7_75t_L``
     - A, B
   * - ``buf``
     - ``BUFx4_ASAP7_75t_L``
     - A
   * - ``hold``
     - ``HB1xp67_ASAP7_75t_L`` (hold buffer)
     - A
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - D, SI, SE, CLK
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - drives ``spare_NN_low``

Every spare input is on the cluster's tie net ``spare_NN_low``, 30 inputs in
all, and every spare output is open. The Liberty view of ``TIELOx1`` sets no
capacitance limit on its output, and neither the Liberty views nor the
constraints set a fanout limit, so one tie cell a cluster is within the
electrical limits, and sign-off's electrical check passes on the spare
layouts.

The spare flops are on no clock net and no scan chain, so the chains and the
clock tree are those of release 1.3. The frozen check counts an added flop
against the clock tree, so the spare flops (``spare_*_flop``) stand under its
``except`` with that reason, and nothing else does.

Reach rule
~~~~~~~~~~

Every placed standard cell has a whole cluster within 15 um (Manhattan).
Fill, decap and tap cells are not counted. The distance is measured from the
cell's centre to the centre of each cell of the cluster, so the cluster's
farthest cell counts.

The cluster sites of each grade were computed by query on its ECO1 database
before the first spare layout, in these steps:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - step
     - work
   * - cells
     - the centres of the placed standard cells, in bins of 0.5 um
   * - points
     - the points of a 1 um grid where a cluster fits. Its cells, widest
       first, take the free sites nearest the point in the smallest window of
       4 to 8 um whose fill would be removed. Each point has its spread, the
       distance of the farthest cell centre from the point.
   * - squares
     - the 15 um diamonds are squares in u = x + y and v = x - y. The bins are
       grouped in squares of 25 um in u and v, sized for a planned spread of
       2 um, at the grid offset that needs the fewest squares.
   * - sites
     - in each square, the feasible point whose farthest bin plus spread is
       least
   * - gaps
     - bins that no site reaches get more sites, each at the feasible point
       that reaches most of them, with its window apart from the others where
       possible
   * - pruning
     - a site that no bin needs is dropped
   * - no room
     - bins with no feasible point within reach get the cluster that comes
       nearest to them

The script and the spare check then measure the placed layout exactly.

.. list-table::
   :header-rows: 1

   * - item
     - ``velvetleaf_ime``
     - ``velvetleaf_ime_1200``
   * - clusters
     - 93
     - 82
   * - spare cells and tie cells
     - 1,302 and 93 (1,395)
     - 1,148 and 82 (1,230)
   * - fill cells removed from the windows
     - 4,772
     - 4,167
   * - cells with no whole cluster within 15 um
     - 125
     - 124

The 1,395 cells of ``velvetleaf_ime`` are 2.5% of its 55,521 placed
instances. The design review expected 55 to 70 clusters. The count is higher
because the rule asks for a whole cluster, whose cells spread 1 to 5 um about
its site, because the dense pin rows and the macros' pin edges leave many
points with no room for a cluster, and because reach is lost at the outline
and around the seven macros.

The rule is not met in two places, where no free site lies within 15 um of
the cells. The channel between the tag-state register files (tops at
y = 40.7 um) and the key-table SRAM (bottom at y = 46.2 um) is full of cells.
In ``velvetleaf_ime_1200`` the key-table SRAM's pin edge is also lined with
cells. The cells there get the nearest whole cluster that fits, up to
19.57 um away. Each such place is waived as a box, with its limit and reason,
in ``eco/spares/reach_waivers.txt``.

.. list-table::
   :header-rows: 1

   * - configuration
     - box (um)
     - cells
     - farthest whole cluster
     - limit
   * - ``velvetleaf_ime_spares``
     - x 79 to 112, y 42.5 to 44.5
     - 125
     - 19.57 um
     - 20.0 um
   * - ``velvetleaf_ime_1200_spares``
     - x 79 to 112, y 42.5 to 44.5
     - 61
     - 18.71 um
     - 19.0 um
   * - ``velvetleaf_ime_1200_spares``
     - x 97.5 to 101.9, y 68 to 73
     - 63
     - 16.74 um
     - 17.0 um

A later change to a cell in these boxes takes its spares from farther away
and has longer wires.

Layout
~~~~~~

The script ``eco/spares/layout.tcl`` works on each grade's routed ECO1
database and finds every object by query.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - step
     - work
   * - sites
     - the cluster sites, computed as above
   * - placement
     - for each cluster the fill inside its window is removed, and its cells
       take their sites, packed as the configuration sets (see Packing
       below). No start cell moves or changes its master.
   * - connection
     - one tie net a cluster, with every spare input on it, and the new
       cells on the supplies
   * - routing
     - an incremental global route, then the detailed route. Only the tie
       nets are new, and no other net changes.
   * - finish
     - filler placement, which fills only the emptied windows, then the
       grade's extraction, GDS and views, and the exact reach of the placed
       clusters

Packing
~~~~~~~

``eco/spares/settings.tcl`` sets how each configuration packs the cells of a
cluster into its window.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - packing
     - configuration
     - rule
   * - nearest
     - ``velvetleaf_ime_spares``
     - each cell, widest first, at the free site nearest the cluster's point
   * - tracks
     - ``velvetleaf_ime_1200_spares``
     - each cell, widest first, at the place and orientation in the window
       that leaves most of the M2 tracks over its tied pins free of routed
       wires. Cost is the distance from the point plus 5 um times, for each
       tied pin, the share of the M2 tracks over it that are taken. A track counts as taken where a routed M2 wire or via
       pad lies within 45 nm of the pin's edge. That is the pad's 5 nm past
       the pin, 9 nm more for M2's minimum size, and the 31 nm end-to-end
       spacing. The sites are symmetric in x, so a cell may be mirrored.
       No cell goes farther from the point than the spread that keeps every
       bin which only this cluster reaches within 15 um. A cluster that
       serves bins beyond reach keeps its planned spread. The tracks packing
       is used only where it blocks fewer tracks than the nearest one.

Under the nearest packing the router found a spare input under an
existing M2 wire at many places. It then moved that wire, mostly by a
detour over M3. In ``velvetleaf_ime_1200`` this moved 140 neighbouring nets
beside the 82 new tie nets (222 nets rerouted, run r21). That is over the goal of 164.
With the tracks packing it moves 75 (157 nets rerouted, run r23). The
released grade's spare layout was signed off with the nearest packing
(run r21, 180 nets rerouted within its goal of 186). Its base layers are
the taped-out ones, so it keeps that packing.

Measured with the router's extraction, setup, hold and insertion delay on
the spare layouts equal those of the ECO1 layouts measured the same way. The
skew at SS of ``velvetleaf_ime`` moves from 76.7 to 76.5 ps, a change that
comes from the router's extraction of the new tie wires beside clock wires.

Spare check
~~~~~~~~~~~

The project's spare check (``checks/spare_cells.py``, ``make
check_spare_cells``) reads the final layout. ``make signoff`` runs it on the
spare and ECO2 layouts of both grades. It fails on any of these:

- a cluster whose count or mix of cells differs, or a gap in the numbering,
- a cell beyond 15 um of every whole cluster outside a waived box, a cell in
  a box beyond the box's limit, or a box that holds no such cell,
- an unused spare input that is not on its cluster's tie net, or a tie net
  driven by anything but its tie cell,
- an unused spare output on a net,
- a spare pin on a clock net or a scan chain,
- a layout that is missing or cannot be read.

It lists the spares that a change has used. The check was seen to fail on a
layout with one cluster taken out (fault ``spare_cluster_removed``, "spare_55
is missing from the numbering"), a tie input moved to another net, an output
connected, a flop's clock on ``clk``, a flop's SI on a chain net, a wrong
master, and a missing or unreadable DEF.

Taped-out base layers
~~~~~~~~~~~~~~~~~~~~~

Once each grade's spare layout was signed off, the SHA-256 of its DEF was
committed in ``eco/spares/base_layers.sha256``. The grade's layout packed by
tracks is an exception. Its SHA-256 was committed after only its frozen and
goal items had passed on the working build, because ECO2 is laid out on it.
Its whole sign-off then came in the clean build of run r23.

.. list-table::
   :header-rows: 1

   * - configuration
     - SHA-256 of the spare DEF
   * - ``velvetleaf_ime_spares``
     - 36fc1b7e...c2ac6b6
   * - ``velvetleaf_ime_1200_spares``
     - 38953690...73d96957

``make`` holds a rebuilt spare DEF to this SHA-256 right after the spare
stage, and deletes the spare database if they differ. It checks again before
ECO2 reads the database, and the project's own check ``check_base_layers``
repeats it in the sign-off of the spare and ECO2 configurations. Its fault
(``base_layers_fill_moved``) moves one fill cell of the spare DEF one site
east, and the check then fails with "not the taped-out". From then on the
ECO1 and spare stages are frozen, as the release 1.2 flow is.

Configurations
~~~~~~~~~~~~~~

The spare configurations, ``velvetleaf_ime_spares`` and
``velvetleaf_ime_1200_spares``, include the grade's locked limits unchanged
and read the RTL and testbench with ECO1's patches, applied by the same rule
in their own build folders (``build/spares/src/`` and
``build/velvetleaf_ime_1200/spares/src/``). Beyond the grade's own checks
each has:

- a frozen table against the grade's ECO1 DEF, keeping ports, pins, pin
  order, outline, placement and clock tree, except ``spare_*_flop``,
- goals on the cells added, moved and resized and the nets rerouted, set
  from the planned clusters before the first layout,
- the spare check and the base-layer check,
- the drop-in check of its LEF against the grade's release 1.2 LEF.

.. list-table::
   :header-rows: 1

   * - item
     - ``velvetleaf_ime_spares``
     - ``velvetleaf_ime_1200_spares``
   * - cells added
     - at most 1,395 (93 clusters of 15)
     - at most 1,230 (82 clusters of 15)
   * - start cells moved, resized
     - none
     - none
   * - nets rerouted
     - at most 186
     - at most 164

The ceiling on nets rerouted allows one new tie net a cluster and as many
again for neighbours that the router may move. In ``velvetleaf_ime`` the
router moved 87 neighbours (180 nets rerouted). In ``velvetleaf_ime_1200`` the
first layout, packed nearest, moved 140, mostly M2 wires beside the south pin
row that gave up their track to a spare input. That layout missed its goal
with 222 nets (run r21). The layout packed by tracks moves 75 (157 nets, run
r23), and its DEF's SHA-256 replaced the first one's before ECO2 was laid out
again on it. The goal on cells added of
``velvetleaf_ime`` was first set at 1,365 from a plan of 91 clusters. The
script of that plan stopped in its placement before it wrote any layout,
because two clusters' windows overlapped and the second found no room. The
corrected script plans 93 clusters, and the goal was set again from that plan
before its first layout was written.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A spare is free while every input is on its cluster's tie net and every
output is open. A metal-only change moves the inputs of the spares that it
uses off the tie net onto its signals, connects their outputs to the loads
that change, and routes only the nets that it touches. It adds, removes,
moves or resizes no cell and changes no fill. The frozen check of its
configuration keeps ``base_layers`` against the grade's spare DEF (the same
cells in the same places, fill too).

ECO2: read-only registers refuse writes
---------------------------------------

Release 1.4 makes a write to STATUS (0x028), VALID_LO (0x02C) or VALID_HI
(0x030) complete with ``apb_pslverr`` = 1 and no effect. In release 1.3 such
a write is ignored and completes without an error. The change is a
metal-only ECO on the spare layout of each grade, built from spare cells
alone. Its outcomes are specified in the interface specification, sections
Read-only registers and Where requests meet.

Change
~~~~~~

The change is confined to ``ime_cfg``. A signal ``read_only`` is set for the
three offsets and stands for them in the mapped set, and the registered
core-side error gains a term for a write to them::

    cross_slverr <= ~mapped | (access_write & (blocked | read_only));

The term joins the register that ECO1's term joined, so the error crosses
with the acknowledge like every other error, and the access takes as many
cycles as any write. ``ime_apb``, the crossings, the read data and every
register stay as they are.

Sources and build
~~~~~~~~~~~~~~~~~

The folder ``eco/eco2/`` holds three patches. ``make`` applies ECO1's
patches and then ECO2's, each in name order and with ``patch --fuzz=0``, to
a copy of the RTL and the testbench under the grade's build folder
(``build/eco2/src/`` and ``build/velvetleaf_ime_1200/eco2/src/``). A patch
that does not apply stops the build.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - patch
     - content
   * - ``model.patch``
     - the register map of the testbench's model, in which a write to the
       three offsets fails
   * - ``rtl.patch``
     - the change in ``ime_cfg`` above
   * - ``tb.patch``
     - the existing lines that expected such a write to pass, and the new
       cases

The patched RTL is synthesized again (``build/eco2/synth/``) as the reference
of the equivalence checks. ``ECO=eco2`` selects the ECO in every make target.

Layout
~~~~~~

The ECO's script, ``eco/eco2/layout.tcl``, works on the grade's spare
database and finds every object by query.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - step
     - work
   * - sources
     - the address and direction registers by their RTL names (their QN
       outputs), ECO1's nets ``u_cfg.zero_high`` (``access_addr[11:8]``
       zero) and ``u_cfg.zero_low`` (bits 7, 6, 1 and 0 zero), and ECO1's
       error term ``u_cfg.slverr_next`` with its one load
   * - cluster
     - the cluster nearest the error register (``cross_slverr``) whose nine
       needed cells are all free
   * - netlist
     - the decode of 0x028, 0x02C and 0x030 with the write direction, from
       nine spares of that cluster (table below)
   * - routing
     - the wires of the touched nets are removed and only those nets are
       routed again. No cell is added, removed, moved or resized, and no
       fill changes.
   * - finish
     - the grade's extraction, GDS and views, and the timing of the paths
       through the change

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - spare
     - inputs
     - output
   * - ``xor``
     - address bits 4 and 3
     - high when they differ
   * - ``nor0``
     - address bits 4 and 2 (QN)
     - high when both are set
   * - ``nor1``
     - address bit 5 and the direction (QN)
     - high for a write with bit 5 set
   * - ``and``
     - ``zero_high``, ``zero_low``
     - high when bits 11 to 6, 1 and 0 are zero
   * - ``nand0``
     - ``and``, ``nor1``
     - low for a write to 0x020 to 0x03C
   * - ``inv0``
     - ``nor0``
     - low when bits 4 and 2 are both set
   * - ``nand1``
     - ``xor``, ``inv0``
     - low when bits 4 to 2 are 010, 011 or 100
   * - ``aoi22``
     - ``nand0`` on A1 and A2, ``nand1`` on B1 and B2 (a two-input NOR)
     - high for a write to 0x028, 0x02C or 0x030
   * - ``or``
     - ``u_cfg.slverr_next``, ``aoi22``
     - the new error term, which takes over the load of
       ``u_cfg.slverr_next``

The change adds 9 nets and touches 18: the tie net, the five register nets
and two ECO1 nets that gain loads, ``u_cfg.slverr_next``, and the nine new
ones.

.. list-table::
   :header-rows: 1

   * - item, from the script with the router's extraction
     - ``velvetleaf_ime_eco2``
     - ``velvetleaf_ime_1200_eco2``
   * - cluster used, distance from the error register
     - ``spare_46``, 4.9 um
     - ``spare_40``, 9.2 um
   * - worst setup slack through the change, SS
     - +297.5 ps
     - +211.0 ps
   * - worst hold slack through the change, FF
     - +34.2 ps
     - +23.3 ps

Hold through the change is met with margin, so no spare hold buffer is used.

Sign-off
~~~~~~~~

The ECO2 configurations, ``velvetleaf_ime_eco2`` and
``velvetleaf_ime_1200_eco2``, include the grade's locked limits unchanged and
read the ECO's database, the RTL with the patches of ECO1 and ECO2, its
netlist synthesized again and the testbench copy. Beyond the grade's own
checks each has:

- a frozen table against the grade's spare DEF, keeping base layers, ports,
  pins, pin order, outline, placement and clock tree, with no exception,
- goals of no cell added, removed, moved or resized, and at most 36 nets
  rerouted (the 18 that the change touches and as many again for
  neighbours), set from the patch before its first layout,
- equivalence of the ECO's final netlist with the patched RTL synthesized
  again,
- the spare check, which lists the nine spares used, and the base-layer
  check,
- the drop-in check of its LEF against the grade's release 1.2 LEF.

The figures to hold are those of release 1.3: setup at SS, hold at SS and
FF, insertion delay, skew, port registers, IR drop, DRC and LVS, and views
within 5 ps. On the working build both ECO2 configurations were signed off
(run r22), and then again in the clean build of run r23, on the grade's
spare layout packed by tracks. The frozen check passed 7 of 7 items, with 0
cells added, removed, moved or resized and 18 nets rerouted in each grade.
Every figure stayed within 1 ps of the spare layout's, except the grade's
setup at SS, which changed by 0.8 ps when the port budget's reference register
changed (r23).

One ``make signoff`` builds and signs off eight configurations, in this order
for each grade:

.. list-table::
   :header-rows: 1

   * - configuration
     - ``clk`` in ``func``
     - layout
     - release
   * - ``velvetleaf_ime``
     - 0.941 ns
     - base, from the frozen sources
     - 1.2
   * - ``velvetleaf_ime_eco1``
     - 0.941 ns
     - ECO1 on the base layout
     - 1.3
   * - ``velvetleaf_ime_spares``
     - 0.941 ns
     - spare cells on the ECO1 layout
     - 1.4, the taped-out base layers
   * - ``velvetleaf_ime_eco2``
     - 0.941 ns
     - ECO2 on the spare layout
     - 1.4, released
   * - ``velvetleaf_ime_1200``
     - 0.833 ns
     - base, from the frozen sources
     - 1.2
   * - ``velvetleaf_ime_1200_eco1``
     - 0.833 ns
     - ECO1 on the base layout
     - 1.3
   * - ``velvetleaf_ime_1200_spares``
     - 0.833 ns
     - spare cells on the ECO1 layout
     - 1.4, the taped-out base layers
   * - ``velvetleaf_ime_1200_eco2``
     - 0.833 ns
     - ECO2 on the spare layout
     - 1.4, released

The release runs of 1.4 judge the spare and ECO2 configurations of both
grades. The released part of release 1.4 is the ECO2 layout of each grade,
whose base layers equal those of its spare layout, and the hand-off packages
are packed from it.

Tests
~~~~~

The testbench copy keeps every existing run and check. Only three existing
lines change, the ones that expected a write to STATUS, VALID_LO or VALID_HI
to complete without an error: the expected error of every access in the
bench's register model, and the writes to the three offsets in the
registers test and in ECO1's lock test. The sign-off command allows 12 runs
of the bench and all 12 are in use, so the new cases run at the end of the
run ``lock``:

- as the first access after a core reset, a write to each of the three
  offsets 0 to 5 ``apb_clk`` cycles after ``rst_n`` rises, with LOCK set
  before every other reset, so that the APB side refuses some and the core
  others,
- in traffic with LOCK clear, each offset written with all ones, 0, 3, a
  random word and the complement of the slot-valid flags, then STATUS, the
  flags, SLOT and LOCK read back, each offset written again as the first
  access after an APB reset, and the staged key then committed, so that
  traffic on that slot shows the staging untouched,
- the same writes in traffic with LOCK set,
- as the first access after a core reset in traffic, one write to each
  offset with LOCK set, and one after both resets together.

The run is made at the period of each grade. A scratch copy of the RTL
without the new term failed it at both periods (``ERROR cycle 9115: write
028: pslverr 0`` at 0.941 ns, ``BENCH FAIL (12 errors)``), and so did four
scratch faults: a write to one of the offsets that reached the staging,
SLOT, a commit or LOCK. With LOCK set, a write that reached the staging could
not be seen at the ports, since the staging then reads 0 and cannot be
committed, so that case is checked with LOCK clear only.

Derivative velvetleaf_ime_lanes2
--------------------------------

``velvetleaf_ime_lanes2`` is a new part for an SoC whose channel pairs need
half the bandwidth. It is the released design with ``LANES`` = 2, at the
released clock of 0.941 ns, with the function of release 1.4 (LOCK and the
read-only registers' errors), hardened flat in an outline of its own. Its
port names, registers and rules are those of ``velvetleaf_ime``, but its
outline and pin positions differ, so it does not fit the four-lane slot. The
released configurations and their layouts do not change.

Two lanes
~~~~~~~~~

``mc_rsp_ready`` is high at the first edge out of a core reset and at every
other edge after it, so the block takes one beat every two cycles. A beat's
lower half (bits 127:0) goes to the lanes in the cycle of its acceptance.
Its upper half (bits 255:128) is registered at the south pins
(``u_tag_state.g_two.upper_block``) and follows one cycle later as a second
item through the same lanes, with the key pipe's ``half`` flag beside it.
Lane 0 therefore takes bits 63:0 and then 191:128, and lane 1 bits 127:64
and then 255:192. At E10 the lower half's plaintext waits in
``g_two.lower_block`` until the upper half's joins it, and the beat leaves
with ``fab_rsp_valid`` one cycle after the lower half reached E10.

.. list-table::
   :header-rows: 1

   * - figure
     - ``velvetleaf_ime``
     - ``velvetleaf_ime_lanes2``
   * - beats per cycle
     - 1
     - 1/2
   * - throughput at 1.0625 GHz
     - 34.0 GB/s
     - 17.0 GB/s (17.003)
   * - return latency from the beat's acceptance
     - 10 cycles
     - 11 cycles
   * - return latency from first presentation
     - 10 cycles
     - 12 cycles at most, for a beat first presented while
       ``mc_rsp_ready`` is low
   * - request latency
     - 2 cycles
     - 2 cycles

The throughput is 99.6% of the peak of a pair of x16 channels at 4266 MT/s
(17.06 GB/s), as the four-lane part's 34.006 GB/s is of a pair at 8533 MT/s.
Requests, the mask pipeline, the tag state, the key table, the APB slave,
both reset lengths and both ECOs do not depend on the lane count. One set of
key-pipe band registers serves both halves of a beat, because beats are at
least two cycles apart.

Sources and testbench
~~~~~~~~~~~~~~~~~~~~~

The derivative's sources are built under its build folder
(``build/velvetleaf_ime_lanes2/src/``) from the frozen RTL and testbench,
patched in order by ECO1's and ECO2's patches and then by the derivative's
own (``derivative/lanes2/``). Its RTL patch sets ``LANES`` = 2 as the top's
default, since the testbench cannot override a parameter. A fault that a
test finds in the RTL's ``LANES`` = 2 path is fixed in that patch and never
in ``rtl/``, because the released configurations' testbench, mutants and
proofs read ``rtl/``.

The testbench copy is the locked testbench with ECO1's and ECO2's patches and
the derivative's own (``derivative/lanes2/tb.patch``). These existing lines
change:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - line
     - reason
   * - ``RETURN_LATENCY`` 10 becomes 11
     - a beat leaves with its upper half, one cycle after its lower half
   * - the check that ``mc_rsp_ready`` is high at every edge out of reset
     - removed, because two lanes raise it at every other edge; an exact
       phase check replaces it
   * - the return latency figure
     - now the worst latency from a beat's first presentation at the south
       pins (12), where the released testbench counted from acceptance,
       which four lanes make the same edge. Every beat is also checked at
       exactly 11 cycles from acceptance
   * - ``early_line`` plans beat 0 two edges before the last beat, not one
     - two lanes cannot take beats at consecutive edges, so the last beat
       would always land one edge late and the case would no longer test
       what it names
   * - ``directed_line`` moves a request one edge later where needed
     - so that the planned beat falls on an edge where ``mc_rsp_ready`` is
       high. Without it the errors test silently stopped testing a beat at
       n + 9, a last beat at n - 1 and every odd offset. This changes the
       stimulus, not what the testbench expects

No watchdog needed a change. The longest run takes 293 us of its 400 us. The
added cases run inside existing runs, because the sign-off command allows
twelve runs and all twelve are in use:

- in each ``resets`` run, eleven core resets whose first edge in reset falls
  1 to 11 edges after a beat is taken, the first while its upper half waits
  in the south register. ``fab_rsp_valid`` is checked at every edge, only
  the 11-edge case may deliver the beat, whole, a beat taken at the first
  edge out of each reset must leave 11 edges later with the error, and a
  line must then decrypt on a reprogrammed slot,
- in every run, the phase of ``mc_rsp_ready`` at every edge from the first
  edge out of each core reset (high) until the next reset takes effect,
- in every run, each beat's latency, exactly 11 cycles from acceptance, and
  11 from first presentation with ``mc_rsp_ready`` high or 12 with it low,
  and at the end of the ``traffic`` runs four lines whose first beat is
  presented while ``mc_rsp_ready`` is low and whose second while it is high.

One fault of the tag state cannot be seen with two lanes: a macro whose read
clock is inverted (``ime_sram_tag.sv`` line 11). The macros are read only at
the E2 edge of a beat's lower half (``read_e1``, ``ime_tag_state.sv`` line
117), and a beat is taken only at an edge where ``mc_rsp_ready`` is high,
which two lanes make every other edge (``ready_q``, lines 64, 69 and 80).
Reads of one macro therefore come at least two edges apart. A read on the
falling edge half a cycle early sees the same enable and address, because
the E1 registers hold them for the whole cycle, and the same words, because
the write at the following rising edge reaches neither read and the write at
the edge before reaches both. Its data still waits for the E3 register
(lines 290 to 296), which samples it one edge after the read and before the
next read of that macro can change it. No legal input sequence reads one
macro at adjacent edges, since the controller must wait for
``mc_rsp_ready`` and ``scan_en`` is held at 0 in functional operation
(interface specification, sections Returns and plaintext and East edge).
It therefore survives the derivative's mutant check. The four-lane
parts take a beat at every edge, and their mutant check catches the same
fault (run r23).

The read enables of the tag-state macros follow the rule of section Memories:
only the bank of the beat's tag is read, at the E2 of a lower half. A mutant
that holds bank 0's enable high at every such beat (``ime_tag_state.sv``
line 205) changes only reads that no output uses, so it costs read energy
and no port sees it. The bench cannot hold the enables to the rule, because
the sign-off command runs a bench only on the design's ports and fails one
that reaches inside it. A probe outside the project that did so passed all
twelve runs on the derivative's sources and failed all twelve with that
mutant in place (``ERROR cycle 131: tag-state macro 0 of bank 0: ren_in = 1
at edge 132, expected 0``). The released bench, which is locked, has no such
check either, and the same mutant survives in every configuration. It stays
a listed survivor.

Size
~~~~

The trial synthesis of the derivative's sources (run r24) by unit, from the
synthesis cell report. Cell area excludes the seven macros.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - logic
     - inverters and buffers
     - flops
     - clock gates
     - area (um2)
   * - lanes (2)
     - 11,659
     - 8,540
     - 1,819
     - 1,280
     - 20
     - 1,699.7
   * - mask pipeline
     - 6,994
     - 3,930
     - 1,673
     - 1,384
     - 7
     - 1,050.8
   * - key pipe
     - 2,504
     - 17
     - 1,233
     - 1,241
     - 13
     - 420.9
   * - tag state
     - 2,587
     - 1,187
     - 697
     - 692
     - 10
     - 382.5
   * - key table
     - 474
     - 202
     - 159
     - 112
     - 1
     - 64.2
   * - request path
     - 555
     - 123
     - 207
     - 221
     - 4
     - 89.2
   * - APB, configuration, reset synchronizers and top
     - 1,169
     - 160
     - 563
     - 434
     - 11
     - 171.7
   * - lower-half register at E10
     - 130
     - 0
     - 0
     - 129
     - 1
     - 37.9
   * - total
     - 26,072
     - 14,159
     - 6,351
     - 5,493
     - 67
     - 3,916.8

The plan had expected about 24,700 synthesized cells, the released 37,417
less two lanes and one key-pipe pair. The count is 26,079 with the macros,
5.6% more. Each lane synthesizes to about 5,830 cells against 5,650 in the
four-lane netlist, the tag state gains the upper-half register and its
multiplexer (128 flops and 128 cells), the lower-half register adds 130, and
the key pipe loses 1,034 cells with its second pair where the plan had
allowed 1,400. At the released ratio of placed to synthesized cells
(54,108 to 37,417) the derivative places about 37,700 cells before its
spares. The design is neither padded nor cut toward either figure.

The outline follows the released rule. The scan swap takes the cell area
from 3,916.8 to 4,317.3 um2, and with the macros (3,241.5 um2) the core must
hold 7,558.8 um2 at 53% starting utilization. On the grid of 0.27 um rows
and 0.054 um sites, a core of 2:1 has ten sites for each row, and 313 rows
come nearest to 53%.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - cells after the scan swap and macros
     - 7,558.8 um2
   * - core (313 rows, 3,130 sites)
     - 169.020 x 84.510 um, 52.92%
   * - die (core inset 2.16 um east and west, 1.08 um north and south)
     - 173.340 x 86.670 um, 15,023.4 um2

Floorplan
~~~~~~~~~

The released spine stacks the key table (46.8 um tall) above the tag-state
row (33.6 um) with the south strip and keep-outs, about 89 um, so it does not
fit a core 84.5 um tall. The derivative's floorplan is designed again from
its data flow, by the same query-based scripts with settings of its own
(``derivative/lanes2/floorplan_settings.tcl``).

With one lane pair there is one copy of the key-pipe bands. The two lane
columns stand side by side in the east with the band column between them, so
each band reaches both lanes over the same short distance. The spine with
the seven macros, the mask pipeline, the tag state, the request path and
``ime_cfg`` lies west of the lanes, next to the APB pins. Data flows from
south to north in each lane column as in the released part.

::

    north:  req in, rsp control         | lane 0 rsp |  | bands | lane 1 rsp
           +---------+--------------------+------------+--+-------+------------+
           | key     |  mask pipeline  |  |            |  |       |            |
    west   | table   |  cfg            |  |  lane 0    |  | key   |  lane 1    |  east
    APB    +---------+--------------------|  E10 top   |  | pipe  |            |  scan
    pins   | APB     | k0 | mask | k1     |            |  | bands |            |  pins
           |         | tag state          |  E1 low    |  |       |            |
           +---------+--------------------+------------+--+-------+------------+
    south:  req out, clk, rst_n           | lane 0 rsp |  | bands | lane 1 rsp

Each column is as wide as its own cells need at 53% after the scan swap.
Lane l's column also holds bits 64l to 64l+63 of the two half-beat
registers, the upper half at the south pins and the lower half at the north
pins, with the upper half's multiplexer into each lane bit (an inverter and
an AO32 a bit, found by tracing each register's output), because each bit
meets only its own lane. In the first layout these multiplexers stood in the
spine, and the worst routed path ran from ``mc_rsp_data[41]`` through them
over 73 um of wire for 17 um of distance, -101.5 ps at SS (run r24). The
widths were set before the multiplexers joined the columns. The band column also holds
the clock gates of both half-beat registers and the tag state's half-beat
controls (``valid_e1`` and ``upper_e1_q`` to ``upper_e3_q``), which select
between the halves in both lanes. In the first layout these stood in the
spine, up to 112 um from the lane registers that they drive, and the gates'
branches of the clock tree started 95 um from their registers (run r24).

.. image:: layout_lanes2.png
   :width: 480
   :alt: routed layout of the derivative: the key table and the tag-state row in the spine west, lane 0, the key-pipe bands and lane 1 east

The picture is the signed-off layout of run r25, whose DEF run r26 rebuilt
byte for byte.

The tree builder places no buffer inside a region, so the lanes' leaf
buffers need free rows next to them. A channel of 18 sites (0.972 um) between
lane 0 and the band column, and a strip of 4 um between the mask pipeline's
region and lane 0, stay free of regions. Without them the first layout's
leaf buffers stood in the spine's south channels, its tree had 163 ps of
skew and 159 ps of slew at a register, and global routing failed in those
channels under 1,120 hold buffers (run r24).

.. list-table::
   :header-rows: 1

   * - column
     - x (um)
     - sites
     - cells after the scan swap
     - utilization
   * - spine
     - 2.160 to 123.768
     - 2,252
     - 
     - 
   * - lane 0
     - 123.768 to 144.774
     - 389
     - 952.0 um2
     - 53.63%
   * - clock channel
     - 144.774 to 145.746
     - 18
     - 
     - 
   * - key-pipe bands
     - 145.746 to 150.066
     - 80
     - 194.9 um2
     - 53.39%
   * - lane 1
     - 150.066 to 171.180
     - 391
     - 954.8 um2
     - 53.51%

The core spans y 1.080 to 85.590. The tag-state row stands at the south of
the spine against lane 0, with the released pair arrangement: k0, mask and
k1 from west to east, bank 0 in MY with its pins east and bank 1 in R0 with
its pins west, 8 um channels inside the pairs and 4 um between them. Its
read data, at the macros' bottom edge, thus meets the E3 registers, the
bands and the lanes' E4 stages over the shortest distance. Its east
keep-out ends at lane 0's column. The key table stands in the north-west
corner, mirrored (MY) so that its pins face east into the mask pipeline,
with address and controls at the top next to the north request registers.
Its keep-out stays 0.172 um clear of the tag-state row's.

.. list-table::
   :header-rows: 1

   * - macro
     - x
     - y
     - orientation
   * - k0, bank 0
     - 39.582 to 47.942
     - 7.104 to 40.704
     - MY
   * - k0, bank 1
     - 55.942 to 64.302
     - 7.104 to 40.704
     - R0
   * - mask, bank 0
     - 68.302 to 76.662
     - 7.104 to 40.704
     - MY
   * - mask, bank 1
     - 84.662 to 93.022
     - 7.104 to 40.704
     - R0
   * - k1, bank 0
     - 97.022 to 105.382
     - 7.104 to 40.704
     - MY
   * - k1, bank 1
     - 113.382 to 121.742
     - 7.104 to 40.704
     - R0
   * - key table
     - 2.160 to 35.410
     - 36.768 to 83.568
     - MY

The mask pipeline and ``ime_cfg`` are held to the spine above the tag-state
row and east of the key table (x 37.410 to 119.768, y 42.704 to 85.590). The
tag state, the request path, the key table's logic, the rest of the key pipe
and the APB slave are not held to a region. The APB slave is placed below the
key table, beside its pins.

The tag state's logic is left free on purpose. The placer already puts its read
data registers (the E3 copies of k0, mask and k1, 192 flops) in the channels
of their macro pairs, beside the read pins (median x 51, 81 and 112 um), and
the upper half-beat registers in the lane columns. The cells west of the row
(median x 16 to 27 um) are the 256 tag-valid flags, the shadow tags and
their gates and the tag compare, which the request path in the spine writes
and the returning tags read. On the routed layout every path into or out of
the tag state, the macros' read data into the lanes' E4 stage among them,
has at least 238 ps of setup slack at SS, against the block's worst of
121 ps. A region beside the macros could therefore gain no timing, and it
would take the valid flags away from the request path that writes them (run
r25).

Each macro has the released 2 um keep-out, and the clock tree stage moves
macros by less than half a micron in x onto the M5 tracks, as in the released
part.

Pins
~~~~

The pin edges and layers are the released ones: ``fab_*`` north and
``mc_*``, ``clk`` and ``rst_n`` south on M5, ``apb_*`` west and ``scan_*``
east on M4. Every south pin whose name with ``fab_`` in place of ``mc_``
names a north pin sits at that north pin's x offset.

Lane l's 128 return pins enter south under its column and its 128 plaintext
pins leave north above it, in the same order on both edges. In the column,
bit b of the lower half and bit b of the upper half alternate, from west to
east: lane 0 has ``[0]``, ``[128]``, ``[1]``, ``[129]`` up to ``[63]``,
``[191]``, and lane 1 ``[64]``, ``[192]`` up to ``[127]``, ``[255]``, about
0.164 um apart. Each of the four 64-bit slices therefore rises from west to
east, but the whole bus does not, since a lane holds two slices 128 bits
apart. The floorplan and abstract checks hold each slice under its lane's
column, in rising order, matched north to south.

The request pins lie in the spine west of the clock, from the tag-state
row's west end (x 39.582) to 1.92 um short of the die's centre, and the
return control pins east of the clock, as in the released part. ``clk`` is
at the centre of the south edge (x 86.67), with ``rst_n`` and
``mc_rsp_ready`` beside it. The 83 APB pins lie on the west edge below the
key table, from 1 um above the core's south edge at a pitch of 0.384 um,
because the key table covers the west edge above 34.8 um. The scan pins
keep the released bands on the east edge.

The power grid follows the released rules (M1 and M2 rails, M5 and M6
straps at a 5.4 um pitch, M7 straps at a 10 um pitch as the supply pins).

The last return pin, ``mc_rsp_data[255]``, stands 0.1 um from the core's east
edge. The abstract writer covers each pin's inner end with the landing of its
via, and over that pin the landing was a slab 23 nm tall that ended flush
with the pin, inside the pin's end-of-line keep-out (0.048 um ahead and
0.024 um aside on M5). The routing trial of four instances flagged it, and
other instance pitches only moved the marker to another instance's last pin
(run r24). The derivative's abstract step therefore widens a slab thinner
than the layer's end-of-line width over the pin's strip where it ends above a
pin. The released abstracts are written without that option, as they were
handed off.

Clock tree
~~~~~~~~~~

The clock tree follows the released script with a settings file of its own
(``derivative/lanes2/cts_settings.tcl``): the root buffer at the ``clk`` pin
in the south centre, M5 clock wires, leaf clusters of up to 24 sinks and the
macros' clock pins moved to leaf buffers of the register tree. The limits are
the released ones (insertion 350 ps, skew 80 ps, port registers within 40 ps
of the mean arrival). Two settings differ.

Each clock gate is sized up until the rising edge at its output is within
35 ps at SS, where the released part stops at 50 ps. In the first layout lane
0's gates met 50 ps at the smallest size and reached 56 ps once routed. Each
then took 45 ps where the next size takes 32 ps, lane 0's E1 to E4 branches
came last of all, and its E1 port registers stood 40.5 ps after the mean
arrival (run r24).

Every input whose register or buffer stands more than 20 um from its pin gets
a BUFx2 beside the pin, ahead of the tree. The tag and request inputs
otherwise run up to 105 um of wire to their first cell, mostly a hold buffer.
A top drives that wire through the view's input tables, which timed it up to
5.4 ps apart from the block with the locked port drivers (run r24). 97 inputs
take such a buffer.

Spare cells
~~~~~~~~~~~

The derivative is a new tape-out, so its flow places the spare clusters itself, after
detailed placement and before the clock tree (``flow/spares.tcl``, settings in
``derivative/lanes2/spares_settings.tcl``). The clusters have the released mix of fourteen
cells and one TIELOx1 that ties all 30 inputs, and the names ``spare_NN_<label>``, numbered
in 10 um bands from the south. The reach rule is measured as the spare check measures it,
Manhattan from a cell's centre to the farthest cell of a cluster, for every row site, since
the tree and repairs add cells later. In the plane turned by 45 degrees a reach of 15 um is a
square, so the plan lays squares of 25 um, which leave 2 um for a cluster's spread, at the
offset that needs the fewest, gives each the nearest point where a whole cluster fits, adds
sites for row pieces left out and drops sites that no piece needs. The cells are legalized
in place, and a cluster inside a region joins that region's group. The gates and ties are
kept from repair and the flops are left free, because a kept flop stops the tree builder.
Routing then connects the ties with everything else.

The latest layout holds 54 clusters (810 cells). Every row site is within 14.53 um of a whole
cluster and every placed cell within 14.47 um, so no box is waived. The spare check runs on
the final layout with the derivative's own, empty waiver list.

The SHA-256 of the signed-off final DEF stands in ``derivative/lanes2/base_layers.sha256`` as
the taped-out base layers. The final stage compares a rebuilt DEF with it and fails, deleting
its database, when they differ, and the base-layer check repeats the comparison at sign-off.

Configuration
~~~~~~~~~~~~~

``signoff/velvetleaf_ime_lanes2.toml`` includes the derivative's locked limits as they are and
its IR-drop feed points, generated from its final DEF like the released ones. It reads
``design_lanes2.json`` (the patched sources and testbench under the build folder) and has the
released modes, macros, inserted scan ports and crossings. Its faults plant each own check's
fault on the derivative's layout: the clock tree, SLVT share (the lanes and the mask pipeline,
because two lanes alone hold under 28% of the cells), scan flush, four-state reset, views,
abstract, routing trial, spare check and base layers, and for the floorplan a tag-state macro
turned, an APB pin moved east and two data pins traded across the lanes. The key table is
mirrored here, so the turned macro is a tag-state macro of bank 1. The derivative is not a
drop-in part, so it has no drop-in check.

A delay cell in place of one leaf buffer adds about 50 ps, and the derivative's skew margin
absorbs most of it wherever the leaf is not already late. Its skew fault therefore swaps a leaf
of ``ime_cfg`` registers and the buffer in front of it, and its port fault the leaf of two band
output registers (``rsp_last_e10`` and ``rsp_tag_e10[7]``), which then stand 58.9 ps after the
mean arrival (run r25).

``make PART=lanes2`` selects the derivative. ``make signoff`` signs off each grade and the
derivative in streams of their own, side by side, and follows the derivative's sign-off with
its release run, which its hand-off reads. ``make handoff`` packs it after the grades.
