Interface specification
=======================

Siarnaq-CTU owns the fabric tags of four x16 edge ports of the switch. Each port has a request stream
from the switch core, a completion stream from the fabric and one egress stream. This document gives
what is seen at the ports and registers of ``ctu_top`` and at the pins of its partition ``ctu_bank``,
fully enough to verify the unit from it. Sizes are given at ``TAGS`` = 256.

Clocks and resets
-----------------

``clk`` runs the whole datapath at 943 ps. ``pclk`` runs the APB slave at 10 ns and is asynchronous to
``clk``. In scan shift both run at 10 ns and ``scan_en`` is 1.

``rst_n`` resets the core (``clk``) domain and ``presetn`` resets the APB (``pclk``) domain. Each is
asserted asynchronously and released through a two-flop synchronizer in its own domain. Every other flop
has a synchronous reset.

.. list-table:: Reset lengths and effects
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - 32 ``pclk`` periods (320 ns, 340 ``clk`` cycles)
     - Frees every tag, advancing the generation of each outstanding one, and clears every queue, FIFO,
       fence and counter of the core. The APB registers keep their values and are sent to the core
       again after the release.
   * - ``presetn``
     - 32 ``pclk`` periods (320 ns)
     - Returns the APB registers to their reset values. The core keeps its tags and traffic, lowers
       ``reqP_ready`` and ``cplP_ready`` from the fourth or fifth rising ``clk`` edge after the assertion
       while the APB side is in reset, and applies the reset-value configuration that is sent after the
       release.

The length covers a complete configuration handshake at 10 ns plus the synchronizers on both sides, so a
transfer between the clocks that one reset cuts short always returns to idle on both sides.

After either reset ends, the APB side sends its whole configuration to the core. The core holds
``reqP_ready`` and ``cplP_ready`` low until that transfer has arrived, so traffic never runs on a
configuration that APB does not read back. The readys rise at most 16 ``pclk`` periods after the later
release. From the assertion of ``rst_n`` until its release every ``reqP_ready``, ``cplP_ready`` and
``egrP_valid`` is low, and while ``presetn`` is asserted ``apb_pready`` is low.

The core holds an epoch bit, which is bit 13 of every fabric tag that it issues. After ``rst_n`` the core
takes its epoch from the first configuration transfer that arrives and holds it until the next ``rst_n``,
through any number of ``presetn``. The APB side records the inverse of the core's epoch, which it learns
from the status snapshots and from the acknowledge of that first transfer, and sends it with every
transfer, so a reset of the core alone inverts the epoch once the record is learned. A ``rst_n`` also
advances the generation of every tag that it finds outstanding (Fabric tags), so completions of requests
that were outstanding when it was asserted are unexpected after the release, whatever the epoch.
``presetn`` clears the record, so after a reset of both domains the core takes epoch 0, and a ``rst_n``
during which the APB side is in reset sets every generation to 0. If ``presetn`` is asserted after a
``rst_n`` and before the core's first configuration after it, the core takes either epoch. A ``rst_n``
during which ``presetn`` is asserted, or that is asserted less than 3 ``pclk`` periods after the release
of ``presetn``, therefore counts as a reset of both domains. The fabric must return no completion from before a reset of both
domains.

Top-level ports
---------------

``P`` is the port number, 0 to 3. Every stream is valid/ready: a header is transferred at a rising edge
of ``clk`` at which both are high. A valid, once high, stays high with its header unchanged until the
transfer.

.. list-table:: Ports of ``ctu_top``
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``reqP_valid``, ``reqP_hdr``
     - in
     - 1, 144
     - request headers from the switch core
   * - ``reqP_ready``
     - out
     - 1
     - driven by a register through an AND gate with the core's reset
   * - ``cplP_valid``, ``cplP_hdr``
     - in
     - 1, 144
     - completion headers from the fabric
   * - ``cplP_ready``
     - out
     - 1
     - driven by a register through an AND gate with the core's reset
   * - ``egrP_valid``, ``egrP_hdr``
     - out
     - 1, 144
     - re-tagged requests and restored or generated completions, driven by registers, the valid
       through an AND gate with the core's reset
   * - ``egrP_ready``
     - in
     - 1
     - egress flow control
   * - ``link_up``
     - in
     - 4
     - link status, one bit a port, asynchronous to both clocks
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - APB3 address and write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - APB3 response
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock and reset
   * - ``pclk``, ``presetn``
     - in
     - 1 each
     - APB clock and reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24 each
     - scan chains

Chains 0 to 15 are the bank chains: chain ``4*b + k`` is chain ``k`` of ``u_bank<b>``. Chains 16 to 22
are the top's ``clk`` chains and chain 23 is its ``pclk`` chain. In the RTL the scan outputs of the top's
own chains are tied low, and the bank chains pass through to the banks.

Header format
-------------

A header is 144 bits. Bits 127 to 0 are the TLP header, four double words with DW0 in bits 127 to 96
and DW3 in bits 31 to 0. Bits 143 to 128 are the sideband.

.. list-table:: Header fields
   :header-rows: 1

   * - Field
     - Bits of the header
     - Used in
   * - class
     - 130:128
     - every header
   * - fmt, type
     - 127:125, 124:120 (DW0 31:29, 28:24)
     - generated completions
   * - traffic class
     - 118:116 (DW0 22:20)
     - requests, completions
   * - attributes
     - 110:108 (DW0 14:12)
     - requests, completions
   * - length in DW (0 means 1024)
     - 105:96 (DW0 9:0)
     - requests, completions
   * - requester ID
     - 95:80 (DW1 31:16)
     - requests
   * - request tag
     - 77:64 (DW1 13:0)
     - requests
   * - completer ID
     - 95:80 (DW1 31:16)
     - completions
   * - completion status (0 is successful)
     - 79:77 (DW1 15:13)
     - completions
   * - byte count (0 means 4096)
     - 75:64 (DW1 11:0)
     - completions
   * - completion requester ID
     - 63:48 (DW2 31:16)
     - completions
   * - completion tag
     - 45:32 (DW2 13:0)
     - completions

.. list-table:: Classes
   :header-rows: 1

   * - Class
     - Meaning
   * - 0
     - posted write
   * - 1
     - ordered non-posted request
   * - 2
     - UIO read
   * - 3
     - UIO write
   * - 4
     - completion

On ``reqP_hdr`` classes 4 to 7 are taken as ordered non-posted requests. On ``cplP_hdr`` the class is
ignored and every header is a completion. Sideband bits 143 to 131 are ignored on input. On ``egrP_hdr``
the sideband is rebuilt as the class in bits 130 to 128 and zero in bits 143 to 131, and a request
taken as ordered leaves with class 1.

A completion is the last of its request when its status is not successful. Otherwise a completion of a
UIO read is the last when its length (0 read as 1024) and the lengths of the request's earlier
completions add up to the request's length, modulo 1024, because the completions of a UIO read can
arrive in any order. A completion of an ordered request or of a UIO write is the last when its byte count
(0 read as 4096) is at most four times its length (0 read as 1024). The lengths of unexpected
completions are not added. A completion of a UIO read that takes the sum past the request's length is not
the last and leaves restored, and unless a later completion is the last by these rules the request then
ends by timeout.

Fabric tags
-----------

A fabric tag is 14 bits: ``{epoch, generation[1:0], class, bank[1:0], index[7:0]}`` in bits 13, 12:11,
10, 9:8 and 7:0, with class 0 for ordered non-posted and 1 for UIO. Each bank holds 256 tags of each class.

Every tag of both classes has a 2-bit generation, which a reset of both domains sets to 0. It advances by
one each time the unit itself ends the tag: by a generated error completion that frees it (containment
walk, timeout or sweep), by an uncorrectable ECC error that frees it, or by a ``rst_n`` that finds it
outstanding. A last completion from the fabric leaves it
unchanged. An allocation puts the tag's current generation into the fabric tag, so a completion that the
fabric returns after the unit has answered its request is unexpected, even when the tag has been
allocated again.

The epoch is bit 13, described with the resets.

Ordered tags are split by port. Port ``p`` owns ordered index ``{p, slot[5:0]}`` in every bank. Each port
has a ring counter ``c`` of 8 bits, cleared by ``rst_n``. Its ordered requests are issued in arrival order,
the request issued at ring value ``c`` takes bank ``c[1:0]`` and index ``{p, c[7:2]}``, and ``c`` then
advances by one. The ring stalls while the tag at ``c`` is still outstanding, so the ``k``-th ordered
request issued by port ``p`` after a core reset always takes ring value ``k`` mod 256.

UIO tags are shared by the four ports. A UIO request takes the lowest free UIO index of the bank that the
allocator grants it. A bank is offered for UIO requests only while it has at least four free UIO tags,
because up to three allocations are in flight between the allocator and the bank's free list.

Egress results
--------------

Every header that leaves on ``egrP_hdr`` belongs to port ``P``.

.. list-table:: What leaves on egress
   :header-rows: 1

   * - Input
     - Leaves on ``egrP_hdr``
   * - posted write on ``reqP``
     - the header unchanged, class 0
   * - non-posted request on ``reqP``
     - the header with the request tag (DW1 13:0) replaced by the fabric tag
   * - completion on ``cplP`` for an outstanding tag of port ``P``
     - the header with the completion tag (DW2 13:0) replaced by the request's original tag, class 4
   * - unexpected completion
     - nothing; ``UNEXPECTED`` counts it
   * - error completion (fence, timeout, sweep)
     - a generated completion, below

A completion is unexpected when bits 13 to 11 of its tag differ from the tag's current epoch and
generation, when the tag is not outstanding, or when it arrives on a port other than the one that issued
the request. An unexpected completion frees nothing. A completion that is not the last leaves its tag
outstanding.

A generated error completion is built from the request's stored state: DW0 has fmt 0, type 5'b01010, the
request's traffic class and attributes, and length 0; DW1 has completer ID 0, status 3'b100 (completer
abort) and byte count four times the request's length, truncated to 12 bits; DW2 has the request's
requester ID and original tag; DW3 is zero; the class is 4. Every other bit is zero.

Each non-posted request accepted on ``reqP`` ends in exactly one of two ways: it leaves re-tagged and its
tag is freed later by its last completion or by one error completion, or it gets one error completion
without being issued (a fenced port). Each tag is freed once.

Ordering
--------

The unit keeps these orders on each port ``P``. Every other order between headers on ``egrP`` is free.

1. Completions accepted on ``cplP`` leave in arrival order.
2. Posted writes leave in arrival order.
3. Ordered non-posted requests leave in arrival order, and each leaves after every posted write of its
   port that was accepted before it.
4. A posted write leaves after the last completion, normal or generated, of every UIO write that its port
   accepted before it.
5. Generated error completions of a fenced port's outstanding ordered requests leave in ring order, and
   after them those of its ordered requests that got an error without a tag, in arrival order. Generated
   error completions of UIO requests never wait for them.

UIO requests pass posted writes, ordered requests and each other. A UIO write is numbered when it is
accepted, so a posted write accepted in the same cycle or later waits for it. A port accepts no UIO write
while 256 of its UIO writes are outstanding, or while 255 UIO writes have been accepted since the oldest
posted write still queued on that port. A UIO write counts as outstanding until it and every earlier UIO
write of its port have completed. The check is made at the ``reqP`` handshake, so while one more
UIO write would break either limit ``reqP_ready`` is low for every class of request on that port.

Throughput and latency
----------------------

Each port issues at most one header a cycle to one bank, and each bank takes one operation a cycle, so
the unit can issue four headers a cycle. With every stream valid and every egress ready, the four egress
streams carry four headers a cycle between them when every port has work that can go to any bank.

A completion accepted on ``cplP`` in cycle ``i`` with no contention is valid on ``egrP`` in cycle
``i + 7``: stage 1 in cycle ``i + 1``, the crossbar register in ``i + 2``, the bank input register in
``i + 3``, the SRAM read in ``i + 4``, the ECC register in ``i + 5``, the bank output register in
``i + 6`` and the egress register in ``i + 7``. Every operation takes the same path, so this lookup latency
is the same at every bank and is at most 7 cycles. Without contention an ordered or UIO request accepted
on ``reqP`` in cycle ``i`` leaves in cycle ``i + 8`` and a posted write in cycle ``i + 12``.

Each port has an 8-entry egress FIFO and issues an item only while it holds a credit for a FIFO entry, so
``egrP_ready`` low stops only port ``P``.

Posted-write queue
------------------

Each port queues up to 64 posted writes. The queue stores the 128-bit TLP header in two words of a
128x64 SRAM, so each port can take and release one posted write every two cycles. A posted write is
released when every UIO write that its port accepted before it has completed.

Containment
-----------

Port ``P`` is fenced while ``link_up[P]`` is low, while ``CTRL.port_enable[P]`` is 0, and after an
uncorrectable ECC error on one of its tags. While it is fenced:

1. its queued posted writes are dropped;
2. requests on ``reqP`` are still accepted; posted writes are dropped and every non-posted request gets a
   generated error completion instead of a tag, as does a non-posted request accepted before the fence
   that is still waiting in stage 1 (one still waiting when the fence ends leaves normally);
3. its outstanding ordered requests get generated error completions in ring order;
4. its outstanding UIO requests get generated error completions in any order, and never wait for the
   ordered ones;
5. completions on ``cplP`` whose tag is an ordered tag of port ``P`` (tag bit 10 is 0 and bits 7:6 are
   ``P``) are dropped. They free nothing and are not counted in ``UNEXPECTED``, since the walk answers
   those requests;
6. completions on ``cplP`` for its still outstanding UIO tags complete normally.

The walk visits the ring from ``c`` onwards and takes one outstanding slot, or the rest of a group of 16
free slots, each cycle. An ordered request that gets an error without a tag waits until the walk has
issued its last error completion. A UIO write that gets an error without a tag reports its UIO write done
when that completion is issued, exactly as if a tag had been freed, so every UIO write accepted on
``reqP`` completes its number exactly once.

A posted write accepted before the fence either leaves or is dropped. The fence ends when every tag of
the port is free, ``link_up[P]`` is high, ``CTRL.port_enable[P]`` is 1 and its generated completions
have all left, and while those still in flight leave, ``reqP_ready`` and ``cplP_ready`` are low. With the
egress ready, no contention and no timeout error completion of the port waiting, a request is accepted
again at most 18 cycles after the other conditions hold in the core, which for ``link_up[P]`` is at the
third or fourth rising ``clk`` edge after it rises. A fence that an uncorrectable error started also waits until ``link_up[P]``
has been low and then high again after the error, because the device on a link that stays up would
receive later posted writes after the dropped ones. If ``link_up[P]`` is already low at the error, its
next rise ends the wait. ``STATUS`` bits 11:8 show the ports that wait for this link reset, so that
software can reset the link. Posted writes that arrive before the link has gone down
are dropped with the fence. When such a fence ends, the port's UIO-write completion count is set to the
number of UIO writes that have been issued to a bank or answered without a tag, because the lost write
can never report. UIO writes that were accepted but not yet issued are left out and report later.

Timeouts
--------

``TIMEOUT`` sets the period of a tick in ``clk`` cycles, and 0 turns timeouts off. Each outstanding tag
has a 2-bit age that is cleared when the tag is allocated and counts ticks up to 3. A tag whose age is 3
has expired: the bank reports it once, and the unit issues a generated error completion for it and frees
it, so a request with no completion ends between two and three periods after its allocation, plus
queueing. While its port's egress is ready, no port is fenced and no report of its port is kept, its bank
reports it within 166 cycles of the previous report or of its expiry, after at most 511 other expired
tags of that bank, and its error completion leaves at most 250 cycles after the report, so the queueing
is at most 85,300 cycles whatever the egress of the other ports does. A report is kept only while its
port's queue of two ``TIMEOUT`` items is full and ``egrP_ready`` was low in the previous cycle, so a port
whose egress stays ready never has kept reports. Kept reports go back to their ports' queues in round
robin over the tags of their bank, passing over ports that are still stalled, and a report of a port that
arrives while one of its kept reports goes back is kept too, so every kept report leaves once its port's
egress stays ready. The error completion acts only while the tag's age is still 3, so a tag that was
freed and allocated again in the meantime is left alone. ``TIMEOUTS`` counts the error completions that
acted, also one that an uncorrectable error drops. While a port is fenced its ordered tags are answered
by the containment walk in ring order, and timeout items for them are dropped. The fence begins at the
third or fourth rising ``clk`` edge after ``link_up[P]`` falls, once the fall has passed its
synchronizer. A timeout error completion granted before then belongs to no fence, so it can leave ahead
of the walk's errors for older tags of the same port.

A generated error completion frees its tag at once and advances its generation, so a completion that the
fabric returns later for the same request is dropped and counted, and the tag's next owner is left alone.
The fabric must return no completion after the unit has ended its tag four times since the request,
counting each ``rst_n`` that found the tag outstanding, because the generation then repeats, nor after a
reset of both domains. The protocol model finds the late
completion meeting the next owner when the generation is left out.

ECC
---

The stored state of a tag is one 64-bit word.

.. list-table:: Tag state word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - requester ID
   * - 29:16
     - original tag
   * - 31:30
     - port
   * - 41:32
     - length
   * - 44:42
     - attributes
   * - 47:45
     - traffic class
   * - 55:48
     - UIO-write sequence
   * - 56
     - write flag
   * - 63:57
     - SEC-DED check bits, a Hamming code on the 57 data bits with an overall parity bit

Data bit ``i`` of the word takes the ``i``-th position in 1 to 63 that is not a power of two. Check bit
``j`` (word bit ``57 + j``, ``j`` from 0 to 5) is the parity of the data bits whose position has bit
``j`` set, and word bit 63 makes the parity of all 64 bits even.

A single-bit error is corrected and counted in ``ECC_CORRECTED``, once for each read that corrects it. An uncorrectable error drops the
operation's result, is counted in ``ECC_UNCORRECTABLE``, frees the tag and fences the port that owns it.
When the error is found on a completion that is not the last, the error frees the tag and advances its
generation. On the last completion the tag is freed by that completion and keeps its generation. An
unexpected completion uses no state word and counts no ECC error.

A write to ``ECC_INJECT`` arms one injection in one bank. The next allocation in that bank after the core
has received it, that no earlier armed injection takes, stores its word with bit 0 inverted (kind 1) or
bits 0 and 1 inverted (kind 2). A bank holds up to four armed injections, and a write that finds four
armed in its bank arms nothing.

APB registers
-------------

APB3, 32-bit data, word addresses. ``apb_pready`` is low while ``presetn`` is asserted and for the first
three ``pclk`` cycles after its release, while the release passes the synchronizer. From then on it is
high in every access phase, so accesses take no wait states. An address that is not listed completes with
``apb_pslverr`` high, reads zero and writes nothing. Writes to read-only registers are ignored without an
error.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0000000F
     - 3:0 ``port_enable``
   * - 0x004
     - ``TIMEOUT``
     - RW
     - 0
     - 23:0 tick period in ``clk`` cycles
   * - 0x008
     - ``ECC_INJECT``
     - WO, reads 0
     - 0
     - 1:0 kind (1 single, 2 or 3 double, 0 arms nothing), 5:4 bank
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - 0 core configured, 7:4 fenced ports, 11:8 ports whose fence waits for a link reset after an
       uncorrectable error
   * - 0x010
     - ``UNEXPECTED``
     - RO
     - 0
     - 15:0 unexpected completions
   * - 0x014
     - ``ECC_CORRECTED``
     - RO
     - 0
     - 15:0 corrected errors
   * - 0x018
     - ``ECC_UNCORRECTABLE``
     - RO
     - 0
     - 15:0 uncorrectable errors
   * - 0x01C
     - ``TIMEOUTS``
     - RO
     - 0
     - 15:0 timeout error completions

Bits outside the listed fields read 0 and ignore writes. Counters are 16 bits, saturate, and are cleared
by ``rst_n``. The read-only registers show a snapshot that the core sends continuously, no older than 16
``pclk`` periods. They read zero while the core is in reset, and keep their live values through a reset of
the APB side alone. Each write to ``ECC_INJECT`` with a kind other than 0 arms exactly one injection,
unless ``rst_n`` cuts it short or four are already armed in its bank. A write to ``CTRL``, ``TIMEOUT`` or ``ECC_INJECT`` takes effect in the core
within 16 ``pclk`` periods.

Bank pins
---------

``ctu_bank`` is one bank's tag state. It has no parameter override and learns its number from
``cfg_bank``. It takes one operation a cycle and never stalls. An operation presented on ``xin_`` in
cycle ``n`` gives its result on ``xout_`` in cycle ``n + 4``. Every output is driven by a register, and
every input goes to a register.

.. list-table:: Pins of ``ctu_bank``
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock, synchronous reset already synchronized to ``clk``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four scan chains; ``scan_out`` is tied low in the RTL
   * - ``xin_valid``
     - in
     - 1
     - an operation this cycle
   * - ``xin_op``
     - in
     - 3
     - operation, below
   * - ``xin_port``
     - in
     - 2
     - port of the operation, and of its result
   * - ``xin_class``
     - in
     - 1
     - tag class of ``ERROR`` and ``TIMEOUT`` (0 ordered, 1 UIO)
   * - ``xin_index``
     - in
     - 8
     - tag index of ``ALLOC_NP``, ``ERROR`` and ``TIMEOUT``
   * - ``xin_seq``
     - in
     - 8
     - UIO-write sequence of ``ALLOC_UIO``
   * - ``xin_hdr``
     - in
     - 144
     - header
   * - ``xout_slot``
     - out
     - 1
     - an operation has finished (a header or not)
   * - ``xout_valid``
     - out
     - 1
     - a header for ``xout_port``
   * - ``xout_port``
     - out
     - 2
     - port of the finished operation
   * - ``xout_hdr``
     - out
     - 144
     - result header
   * - ``xout_free_valid``, ``xout_free_index``
     - out
     - 1, 8
     - an ordered tag was freed
   * - ``xout_uio_ready``
     - out
     - 1
     - at least four free UIO tags
   * - ``xout_uio_busy``
     - out
     - 4
     - a port has an outstanding UIO tag in this bank
   * - ``done_valid``, ``done_port``, ``done_seq``
     - out
     - 1, 2, 8
     - a UIO write completed, normally or with error
   * - ``exp_valid``, ``exp_class``, ``exp_index``, ``exp_port``
     - out
     - 1, 1, 8, 2
     - an expired tag, held until ``exp_ready``
   * - ``exp_ready``
     - in
     - 1
     - the top takes the expiry report
   * - ``cfg_bank``
     - in
     - 2
     - bank number, tied at the top
   * - ``cfg_tick``
     - in
     - 1
     - timeout tick, one cycle
   * - ``cfg_inject``
     - in
     - 2
     - arm an injection (kind), one cycle
   * - ``cfg_epoch``
     - in
     - 1
     - epoch of the fabric tags, quasi-static; while ``rst_n`` is asserted, high for a reset of both
       domains
   * - ``evt_unexpected``, ``evt_corrected``, ``evt_uncorrectable``, ``evt_timeout``
     - out
     - 1 each
     - one-cycle events for the counters
   * - ``evt_port``
     - out
     - 2
     - port that owns the tag of ``evt_uncorrectable``

.. list-table:: Bank operations
   :header-rows: 1

   * - ``xin_op``
     - Name
     - Action and result
   * - 0
     - ``PASS``
     - the header unchanged
   * - 1
     - ``ALLOC_NP``
     - allocates ordered index ``xin_index``, stores the state, returns the request with the fabric tag
       (epoch, the tag's generation, class, bank, index)
   * - 2
     - ``ALLOC_UIO``
     - allocates the lowest free UIO index, stores the state (write flag from class 3, sequence from
       ``xin_seq``), returns the request with the fabric tag
   * - 3
     - ``LOOKUP``
     - checks the completion's tag, its epoch and generation, frees it on the last completion, returns the
       restored completion, and reports a UIO write done when the last completion of a UIO write frees it
   * - 4
     - ``ERROR``
     - if tag ``{xin_class, xin_index}`` is outstanding for ``xin_port``: frees it, advances its
       generation and returns a generated error completion
   * - 5
     - ``TIMEOUT``
     - as ``ERROR``, and only while the tag's age is 3
   * - 6
     - ``SWEEP``
     - the lowest outstanding UIO tag of ``xin_port``, as ``ERROR``, or nothing
   * - 7
     - none
     - nothing

The port of an ordered tag is its index bits 7 to 6. Each UIO tag keeps its port, its write flag and the
double words that its request still expects (modulo 1024) in flops, and every tag keeps its generation in
flops, so every check and clear happens in the bank input stage before the SRAM is read. The count of a
UIO tag is loaded with the request's length at allocation and lowered by the length of each completion
that the tag accepts, and a completion of a UIO read is the last when its length equals the count. The
generation of a tag that ``ERROR``, ``TIMEOUT`` or ``SWEEP`` frees advances one cycle after the free,
which is still before an allocation reads it for the fabric tag. An operation that finds nothing to act on
(an unexpected completion, a stale ``ERROR`` or ``TIMEOUT``, an empty ``SWEEP``) returns ``xout_slot``
with ``xout_valid`` low, and an unexpected completion also raises ``evt_unexpected``. A
UIO write's tag gives a ``done_`` report when it is freed, by its last completion or by a generated error
completion, but not after an uncorrectable error. The bank scans for expired tags that it has not yet reported and offers one at a time on ``exp_``.
An ``ALLOC_UIO`` that reaches a bank with no free UIO tag cannot happen, since the allocator keeps the
four-tag margin; the bench asserts it.
