Velvetleaf-IME interface specification
======================================

Velvetleaf-IME sits between the coherent fabric on its north edge and an
LPDDR5X controller on its south edge. Read requests pass from north to south,
and the returned ciphertext beats pass from south to north as plaintext. Keys
are written over APB on the west edge. The scan ports are on the east edge.
Edges, stages and latencies are counted as in the Velvetleaf-IME
specification, section Pipeline. A transfer sampled at edge n at the input
pins is sampled by the receiver at edge n + L, where L is the latency.

Ports
-----

All ports on the north and south edges are in the ``clk`` domain and all
ports on the west edge in the ``apb_clk`` domain. Data outputs are valid only
with their valid and have no reset. The control outputs are the valids, the
readies, ``apb_pready`` and ``apb_pslverr``, and none of them is unknown after
a reset.

North edge (fabric)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - port
     - dir
     - width
     - function
   * - ``fab_req_valid``
     - in
     - 1
     - request valid
   * - ``fab_req_ready``
     - out
     - 1
     - request ready, a register
   * - ``fab_req_addr``
     - in
     - 40
     - physical address
   * - ``fab_req_tag``
     - in
     - 8
     - tag of the read
   * - ``fab_req_kid``
     - in
     - 6
     - key slot
   * - ``fab_rsp_valid``
     - out
     - 1
     - plaintext beat valid, one cycle per beat
   * - ``fab_rsp_data``
     - out
     - 256
     - plaintext, block ``4*last + l`` in bits ``[64l+63:64l]``, zero with
       ``fab_rsp_err``
   * - ``fab_rsp_tag``
     - out
     - 8
     - tag of the beat
   * - ``fab_rsp_last``
     - out
     - 1
     - second beat of the line
   * - ``fab_rsp_err``
     - out
     - 1
     - beat not decrypted

South edge (controller)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 0.941 ns (``velvetleaf_ime``) or 0.833 ns (``velvetleaf_ime_1200``)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``mc_req_valid``
     - out
     - 1
     - request valid, a register
   * - ``mc_req_ready``
     - in
     - 1
     - request ready
   * - ``mc_req_addr``
     - out
     - 40
     - ``fab_req_addr`` unchanged
   * - ``mc_req_tag``
     - out
     - 8
     - ``fab_req_tag`` unchanged
   * - ``mc_req_kid``
     - out
     - 6
     - ``fab_req_kid`` unchanged
   * - ``mc_rsp_valid``
     - in
     - 1
     - return beat valid
   * - ``mc_rsp_ready``
     - out
     - 1
     - return beat ready
   * - ``mc_rsp_data``
     - in
     - 256
     - ciphertext, block ``4*last + l`` in bits ``[64l+63:64l]``
   * - ``mc_rsp_tag``
     - in
     - 8
     - tag of the beat
   * - ``mc_rsp_last``
     - in
     - 1
     - second beat of the line
   * - ``mc_rsp_err``
     - in
     - 1
     - the controller's error for this beat

West edge (APB)
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - port
     - dir
     - width
     - function
   * - ``apb_clk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - APB reset, active low, asynchronous
   * - ``apb_psel``
     - in
     - 1
     - select
   * - ``apb_penable``
     - in
     - 1
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - write
   * - ``apb_paddr``
     - in
     - 12
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``
     - out
     - 1
     - access completes
   * - ``apb_pslverr``
     - out
     - 1
     - access failed

East edge (scan)
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - port
     - dir
     - width
     - function
   * - ``scan_en``
     - in
     - 1
     - shift enable, held at 0 in functional operation
   * - ``scan_in``
     - in
     - 20
     - chain inputs, chain 0 in the ``apb_clk`` domain
   * - ``scan_out``
     - out
     - 20
     - chain outputs, tied low in the RTL until stitching

Transfers
---------

A transfer on a valid and ready pair takes place at an edge where both are
high. The sender holds its valid and its payload until the transfer, and the
receiver may change its ready at any time. No ready of the block
depends on the valid of the same channel.

Requests
~~~~~~~~

The block takes one request per cycle at the north pins while
``fab_req_ready`` is high. It presents each request at the south pins with the
address, tag and key slot unchanged, in the order of acceptance. With
``mc_req_ready`` high, a request sampled at edge n is sampled by the
controller at edge n + 2. While ``mc_req_ready`` is low, requests wait inside
the block and ``fab_req_ready`` falls in time to lose none.

``fab_req_ready`` is low in a core reset, for one cycle for each commit or
invalidate, and while the block holds three requests that the controller has
not yet taken. It is high otherwise.

Returns and plaintext
~~~~~~~~~~~~~~~~~~~~~

The controller presents 256-bit return beats with a tag, ``last`` and an error
bit. In the four-lane parts, ``mc_rsp_ready`` is high in every cycle outside a
core reset, and the block takes one beat per cycle. In the two-lane part it is
high at the first edge out of a core reset and at every other edge after it,
and the block takes one beat every two cycles. The controller must always
wait for ``mc_rsp_ready``.

Each beat that a four-lane part takes at edge n is sampled by the fabric at
edge n + 10, with the same tag and ``last``. The two-lane part takes 11
cycles, because a beat leaves with its upper half, one cycle behind its lower
half. A beat that the controller first presents while ``mc_rsp_ready`` is low
is taken one edge later, so it reaches the fabric 12 cycles after its first
presentation. Plaintext beats leave in the order in
which the return beats were taken. The plaintext channel has no ready, so the
fabric must sample ``fab_rsp_valid`` in every cycle. It reserves a buffer for
the line when it issues the tag.

Parts
~~~~~

Three parts share these ports, registers and rules. They differ in the
figures below, and the two-lane part also in its outline and pin positions
(Velvetleaf-IME integration notes).

.. list-table::
   :header-rows: 1

   * - figure
     - ``velvetleaf_ime``
     - ``velvetleaf_ime_1200``
     - ``velvetleaf_ime_lanes2``
   * - ``clk``
     - 1.0625 GHz (0.941 ns)
     - 1.2 GHz (0.833 ns)
     - 1.0625 GHz (0.941 ns)
   * - lanes
     - 4
     - 4
     - 2
   * - ``mc_rsp_ready`` outside a core reset
     - every edge
     - every edge
     - every other edge, from the first edge out of reset
   * - throughput
     - 34.0 GB/s
     - 38.4 GB/s
     - 17.0 GB/s
   * - return latency
     - 10 cycles
     - 10 cycles
     - 11 cycles from acceptance, at most 12 from first presentation
   * - request latency
     - 2 cycles
     - 2 cycles
     - 2 cycles
   * - ``rst_n`` minimum
     - 48 cycles
     - 54 cycles
     - 48 cycles

Rules for the fabric and the controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - rule
     - statement
   * - line
     - exactly two beats per read, beat 0 (``last`` = 0) and then beat 1
       (``last`` = 1)
   * - interleaving
     - beats of different tags may interleave beat by beat in any tag order
   * - minimum return delay
     - the controller samples the first beat of a read at the south pins at
       least 16 cycles after the edge at which it took the request
   * - tag reuse
     - the fabric reissues a tag at the edge at which it samples the last
       plaintext beat of the tag's line, or later
   * - outstanding tags
     - no two reads with one tag are outstanding at once. This follows from
       the tag reuse rule.
   * - core reset
     - see Resets, Rules around a core reset

Error beats
~~~~~~~~~~~

A beat leaves with ``fab_rsp_err`` = 1 and ``fab_rsp_data`` all zero in each
of these cases:

- it was sampled with ``mc_rsp_err`` = 1,
- its tag's valid flag is clear,
- its read named a slot that was not valid when the request read the key
  table.

The flag of a tag is clear unless a read of the tag has had its mask written,
no beat of the tag with ``last`` = 1 has been sampled at or after the edge at
which that read's request was sampled, and no core reset has come since. A
last beat sampled at the south pins at the same edge as the request counts,
because its tag-state read falls on the edge of that request's key-table
read. An early return, a stray beat of a finished or unknown tag, a stray
beat after a line that returned in full before its mask was written, and any
beat after a core reset until its tag is requested again therefore leave with
the error. All other beats are decrypted and leave with ``fab_rsp_err`` = 0.

A beat of a read of a valid slot, whose request was sampled at the north pins
at edge n, is decrypted if it is sampled at the south pins at edge n + 9 or
later. It leaves with the error if it is sampled at edge n + 8 or earlier.
Each beat is judged alone, so an early beat 0 does not spoil a beat 1 that
arrives in time. A beat with ``last`` = 1 ends its tag's line, with or
without an error, and a beat of that tag after it leaves with the error.

The block cannot tell a stray beat of a tag whose line is still outstanding
from the line's real beat. Such a beat is decrypted with that line's keys and
mask.

APB registers
-------------

Protocol
~~~~~~~~

The slave follows AMBA APB with ``PREADY`` and ``PSLVERR``. An access has a
setup phase of one cycle (``apb_psel`` = 1, ``apb_penable`` = 0) and then an
access phase (``apb_penable`` = 1) that lasts until ``apb_pready`` is high.
The master holds ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` stable
through both phases. ``apb_pready`` is low except in the cycle in which an
access completes, and at the two edges after ``apb_rst_n`` falls (section
Resets, APB reset alone). ``apb_pslverr``, and ``apb_prdata`` of a read, are
meaningful only in that cycle. A failed read returns zero.

All registers are in the core domain. Each access crosses by a four-phase
request and acknowledge handshake, and ``apb_pready`` stays
low until it completes. Each access completes within 12 ``apb_clk`` cycles
after its setup phase, also when a core reset meets it. An APB reset abandons
it instead (section Resets, APB reset alone). Each access has taken
effect when it completes without an error, and a later access sees its result.
An access that fails has no lasting effect.

Register map
~~~~~~~~~~~~

Registers are 32 bits wide at word-aligned byte offsets. Reserved bits read 0
and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 10 48

   * - offset
     - name
     - access
     - reset
     - function
   * - 0x000 to 0x01C
     - KEY0 to KEY7
     - write only, reads 0
     - 0
     - staging word i is slot bits ``[32i+31:32i]``
   * - 0x020
     - SLOT
     - read and write
     - 0
     - bits [5:0], slot index for COMMIT
   * - 0x024
     - COMMIT
     - write only, reads 0
     - none
     - bit 0 = 1 writes the staging to slot SLOT and sets its valid flag.
       Bit 1 = 1 with bit 0 = 0 clears its valid flag only. A write with
       both bits 0 has no effect.
   * - 0x028
     - STATUS
     - read only, writes fail
     - 0
     - bit 0 is 1 while a commit or invalidate is scheduled and not yet
       written
   * - 0x02C
     - VALID_LO
     - read only, writes fail
     - 0
     - slot-valid flags 31 to 0, flag i in bit i
   * - 0x030
     - VALID_HI
     - read only, writes fail
     - 0
     - slot-valid flags 63 to 32, flag 32 + i in bit i
   * - 0x034
     - LOCK
     - read, write 1 to set
     - 0
     - bit 0 reads 1 while the key table is locked. Writing 1 to bit 0 sets
       it and writing 0 has no effect. Only a core reset clears it.

The staging keeps its contents after a commit. The key table's contents are
never read back over APB. A core reset returns all registers to their reset
values and clears all slot-valid flags, while the key table keeps its words.
No slot is usable after a core reset until it is committed again, and a
commit writes all 256 bits of the slot.

KEY7 and KEY6 hold DK.k0, KEY5 and KEY4 DK.k1, KEY3 and KEY2 TK.k0, and KEY1
and KEY0 TK.k1, the higher-numbered word holding the upper half. For the
data key of the MANTIS7 test vector, KEY7 is ``0x92f09952``, KEY6
``0xc625e3e9``, KEY5 ``0xd7a060f7`` and KEY4 ``0x14c0292b``.

A slot is programmed by writing KEY0 to KEY7 in any order, then SLOT, then
COMMIT with bit 0 set. The COMMIT access completes after the slot has been
written, so any request accepted after its completion uses the new
contents. STATUS bit 0 therefore reads 0 after the COMMIT access completes.

Key-table lock
~~~~~~~~~~~~~~

LOCK closes the key table to APB writes until the next core reset. The boot
firmware programs its slots and then writes 1 to LOCK. While LOCK is set,
every write to KEY0 to KEY7, SLOT and COMMIT completes with
``apb_pslverr`` = 1 and has no effect on the staging, the slot index, the key
table or any slot-valid flag. Reads are not affected by the lock. A write of
0 to LOCK has no effect, and a write of 1 while LOCK is set completes without
an error. A write to LOCK, like every other access, completes with an error
and has no effect while the APB side sees the core in reset.

No commit or invalidate can be pending when LOCK is set. APB carries one
access at a time and a COMMIT access completes after its slot has been
written, so STATUS bit 0 reads 0 when a write to LOCK starts. While LOCK is
set no commit or invalidate can be scheduled, and STATUS bit 0 reads 0 until
the next core reset.

A core reset clears LOCK together with every slot-valid flag, so no slot is
usable after it until it has been committed again. An APB reset alone leaves
LOCK as it is. Section Resets gives both cases.

The lock does not resist scan access. Scan shift can load any value into
LOCK, as into the key pipe's data-key registers, so the chip must control
access to scan.

LOCK is part of release 1.3 (ECO1) of both speed grades, ``velvetleaf_ime``
and ``velvetleaf_ime_1200``. In release 1.2 and earlier, offset 0x034 is not
in the map, so every access to it completes with ``apb_pslverr`` = 1. Every
offset other than 0x034 reads as in release 1.2. The change is described in
the Velvetleaf-IME specification, section ECO1: key-table lock.

Read-only registers
~~~~~~~~~~~~~~~~~~~

A write to STATUS (0x028), VALID_LO (0x02C) or VALID_HI (0x030) completes
with ``apb_pslverr`` = 1 and has no effect. It sets or clears no slot-valid
flag, leaves STATUS bit 0 as it was, schedules no commit or invalidate and
does not touch traffic. The write data does not matter, and the outcome is
the same with LOCK set or clear and with or without traffic. Reads of these
offsets are unchanged.

The error is decided on the core side and joins the registered error that
crosses with the acknowledge, so the access takes as many ``apb_clk`` cycles
as any other write and completes within the same 12 cycles.

The rule is part of release 1.4 (ECO2) of both speed grades. In release 1.3
and earlier such a write is ignored and completes without an error. Every
other offset, LOCK and the reset rules behave as in release 1.3. The change
is described in the Velvetleaf-IME specification, section ECO2: read-only
registers refuse writes.

Errors
~~~~~~

An access completes with ``apb_pslverr`` = 1 and has no effect in each of
these cases:

- its address is not in the map, including one with ``apb_paddr[1:0]`` not
  zero,
- the APB side sees the core in reset. The access then completes in the first
  cycle of its access phase,
- it is a write to KEY0 to KEY7, SLOT or COMMIT while LOCK is set,
- it is a write to STATUS, VALID_LO or VALID_HI (release 1.4).

A read of KEY0 to KEY7 or COMMIT returns 0 without an error, and the lock
does not change that. A write of 0 to LOCK, or of 1 while LOCK is set,
completes without an error.

Where requests meet
-------------------

In this table n is the edge at which a read's request was sampled at the
north pins.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - commit or invalidate against a request to the same slot
     - The commit is decided at edge d, ``fab_req_ready`` is low in the cycle
       before edge d + 1, and the slot is written at d + 2. A request
       accepted at edge d or earlier uses the old contents and the old
       slot-valid flag. One accepted at d + 2 or later uses the new ones. No
       request sees a mix.
   * - commit or invalidate against other traffic
     - A request to another slot is only delayed by the one cycle of low
       ready. Lines in flight keep the keys and the slot-valid flag that
       their request read.
   * - tag-state write against a read of the same tag
     - A read and a write of one address at one edge return the old word.
       This happens only for an early beat (sampled at n + 2 against the k0
       and k1 write, or at n + 8 against the mask write), whose flag is still
       clear, so the beat leaves with the error. A write to one bank does not
       affect a read of the same address in the other bank.
   * - clear and set of one tag's flag at one edge
     - The clear wins. A last beat sampled at n + 8 therefore leaves the
       line's flag clear, and the line's later beats leave with the error.
   * - tag reuse within the rule
     - The line's last beat cleared the flag nine cycles before the fabric
       sampled it, and the new request clears it again. The new line is
       decrypted with its keys and mask.
   * - tag reuse against the rule
     - Undefined for the data. The block cannot tell the two uses apart.
       Beats of either line can leave with the error, and a beat of the old
       line that is taken after the new mask is written is decrypted with the
       new line's keys and leaves without an error.
   * - two beats of one line in the wrong order
     - Each beat is decrypted by its ``last`` bit while the flag is set. The
       beat with ``last`` = 1 clears the flag, so a beat 0 after it leaves with
       the error.
   * - two APB accesses
     - APB carries one access at a time, and the crossing completes each
       before the next one starts.
   * - APB access against a core reset
     - See Resets. An access either completes normally, having taken effect,
       or fails with no lasting effect. It always completes.
   * - commit against a core reset
     - The slot is invalid after the reset whether or not the write took
       place.
   * - write to LOCK against a commit or invalidate
     - No commit or invalidate is pending when LOCK is set (see Key-table
       lock). A COMMIT that completed before the write to LOCK has taken
       effect, and one after it fails and changes nothing. A COMMIT that an
       APB reset abandons is written, if the core took it, two edges after
       its decision, well before the core can take the next access.
   * - LOCK set in mid-traffic
     - Setting LOCK changes no slot, slot-valid flag or staging word and
       does not lower ``fab_req_ready``. Requests before and after it read
       the slots as committed, and lines in flight are not affected. A
       blocked write to COMMIT is not a commit, so it neither lowers
       ``fab_req_ready`` nor changes the keys of any request.
   * - LOCK against a core reset
     - LOCK is clear after the reset. A write to LOCK that is in flight when
       ``rst_n`` falls, or whose setup phase ends before ``rst_n`` rises,
       completes normally or fails, and does not set LOCK after the reset.
       A write to KEY0 to KEY7, SLOT or COMMIT that is in flight when
       ``rst_n`` falls with LOCK set fails and has no effect, because the
       core takes it either before the reset, with LOCK set, or not at all.
       The same holds with both resets together.
   * - LOCK against an APB reset
     - LOCK keeps its value. A write to LOCK that the reset abandons can
       leave LOCK set or clear (see Resets, APB reset alone). A write to
       KEY0 to KEY7, SLOT or COMMIT that the reset abandons while LOCK is set
       has no effect.
   * - write to STATUS, VALID_LO or VALID_HI in mid-traffic
     - The write fails and has no effect. It does not lower
       ``fab_req_ready``, and requests before and after it, and lines in
       flight, read the slots and flags as committed.
   * - write to STATUS, VALID_LO or VALID_HI against a commit or invalidate
     - No commit or invalidate is pending when the write starts, because a
       COMMIT access completes after its slot has been written. The write
       fails and changes no slot-valid flag and no STATUS bit, and the next
       COMMIT is decided and written as before. A COMMIT that an APB reset
       abandons is written, if the core took it, well before the core takes
       the write.
   * - write to STATUS, VALID_LO or VALID_HI against a core reset
     - The write fails and has no effect, whether it is in flight when
       ``rst_n`` falls or starts while the core is in reset. The core takes
       it either before the reset, and refuses it, or not at all, and the APB
       side completes it with an error while it sees the core in reset.
   * - write to STATUS, VALID_LO or VALID_HI against an APB reset
     - The reset abandons the write, which has no effect whether or not the
       core took it. Issued again after the reset, it fails as usual.

Resets
------

Timing
~~~~~~

Each reset is synchronized by two flops of its clock. With the reset input
changing between edges e and e + 1 of its clock, and no metastability (as in
simulation), the domain's edges are these:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - edge
     - event
   * - e + 1, e + 2 after assertion
     - transfers may still be taken, and a core reset then drops them
   * - e + 3 after assertion
     - first edge in reset. No transfer is accepted. The valid outputs and
       all valids and flags are cleared.
   * - e + 2 after release
     - last edge in reset
   * - e + 3 after release
     - first edge out of reset. ``fab_req_ready`` and ``mc_rsp_ready`` are
       high and a request or beat presented there is taken.

A reset input that changes close to an edge can move each of these events one
edge later. A reset held for L cycles keeps its domain in reset for L edges in
simulation and at least L - 1 in silicon. The valid outputs are cleared at the
first edge in reset, so a request or beat presented in the cycle before it can
still be sampled by the receiver at that edge.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must be held for at least 48 ``clk`` cycles in ``velvetleaf_ime``
and ``velvetleaf_ime_lanes2`` (``clk`` at 0.941 ns) and 54 ``clk`` cycles in
``velvetleaf_ime_1200`` (0.833 ns).
``apb_rst_n`` must be held for at least 4 ``apb_clk`` cycles in both speed
grades. Both clocks must run throughout. The Velvetleaf-IME specification,
section Clocks, resets and test, derives these lengths. The
resets may be asserted and released in any order and at any time relative to
each other.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset drops every request and beat inside the block.
``mc_req_valid`` and ``fab_rsp_valid`` fall without a handshake.
``fab_req_ready`` and ``mc_rsp_ready`` are low at every edge in reset. All
tag-valid flags, slot-valid flags and core registers are cleared, LOCK among
them, so the key table is open to APB writes after the reset until LOCK is
set again. The fabric retires all tags that it has outstanding at the
engine, including requests that the block took at the two edges before the
reset took effect.

After the reset, a request is taken at the first edge out of reset, and a beat
taken there leaves with the error, as does any beat until its tag is
requested again and its slot has been committed.

The APB side keeps running. It sees the core's reset through a synchronizer,
so its view lags by up to four ``apb_clk`` cycles. An access whose setup phase
ends at least 4 ``apb_clk`` cycles after ``rst_n`` falls, and before
``rst_n`` rises, fails at once. An access whose setup phase ends at least 4
``apb_clk`` cycles after ``rst_n`` rises is served through the crossing. An
access in flight when ``rst_n`` falls, or whose setup phase ends inside either
window, either completes normally or fails. Either way it completes, and any
effect that it had before the reset is cleared by the reset. A read in flight
when ``rst_n`` falls that completes without an error returns the value from
before the reset.

In release 1.4 a write to STATUS, VALID_LO or VALID_HI fails in every one of
these cases. As the first access after a core reset it completes with an
error, at once while the APB side still sees the core in reset and through
the crossing once it sees the core out of reset, and it has no effect either
way.

APB reset alone
~~~~~~~~~~~~~~~

``apb_rst_n`` is the reset of the APB bus, so the master abandons its access
together with the block. An access that the master still holds at edge e + 1
or e + 2 after ``apb_rst_n`` falls can complete there, and ``apb_pready`` can
be high at those edges for an access that the master has dropped. From the
first edge in reset no access completes, and the effect on the core of one
that did not complete may or may not take place. The core side of the crossing
returns to idle once it sees the request fall. Core traffic, the registers (LOCK
among them) and the keys are not affected. ``apb_pready`` is low at every
edge in reset.

After the reset, the next access begins with its setup phase, as APB
requires. With the core out of reset, an access whose setup phase ends at the
first edge out of reset or later is served normally. A write that was abandoned and is then issued again
takes effect once more, which changes nothing, since a repeated register
write sets the same value. In release 1.4 a write to STATUS, VALID_LO or
VALID_HI as the first access after an APB reset completes with an error and
has no effect, as at any other time. After an APB reset during a write to
LOCK, LOCK can be set or clear, so firmware reads LOCK back, or writes 1
again, which never fails outside a core reset.

Both resets
~~~~~~~~~~~

Each reset acts on its domain as above, whatever the other does. With
both asserted, the block accepts no transfer on any port, and an access
presented after the APB reset ends fails until the APB side sees the core out
of reset. LOCK is clear after both, as after a core reset alone.

Rules around a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

While ``rst_n`` is asserted, the controller must discard all reads that it
has taken from this engine and all return beats that it holds for it,
including a request that it takes at the first edge in reset. When ``rst_n``
rises, no beat of an earlier read may remain. The fabric retires its
outstanding tags at the same time and ignores ``fab_rsp_valid`` while
``rst_n`` is asserted.

The block needs this rule because a tag carries no record of the reset. If a
controller breaks it and returns an old beat after the reset, the beat leaves
with the error while its tag's flag is clear. If the fabric has already
reissued the tag, the new read receives a false error. If the old beat is
taken after the new read's mask is written, it is decrypted with the new
line's keys and mask and leaves without an error, and being a last beat it
clears the flag, so the new line's beats leave with the error.
