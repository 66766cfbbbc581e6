Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it (ordinary traffic, limits, errors and
resets, and the area, pin, timing, clock and power budgets) and recomputed its budgets. Each fault below
was shown with a failing case, and the plan was then fixed. The fixes are part of the specification and
the interface specification.

Findings
--------

.. list-table:: Plan review
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A UIO completion arrives on the wrong port, or stale after a fence. Stage 3 clears the tag before
       stage 5 reads the stored port, the tag is reallocated, and the real completion later frees the
       new owner's tag.
     - serious
     - Each UIO tag keeps its port in flops, checked at stage 3 before any clear. ``SWEEP`` and the
       expiry scan use the same flops.
     - ``+test=unexpected`` (wrong port, then the next owner completes normally), ``+test=linkdown``
       (stale completion after a fence)
   * - 2
     - A timeout error for tag T is queued, the real completion frees T first, T is allocated again, and
       the queued error ends the new request.
     - serious
     - A ``TIMEOUT`` acts only while the tag's age is saturated. A containment ``ERROR`` meets only tags
       of a fenced port, which allocates nothing, and the fence ends only after its queued items issue.
     - ``+test=timeout`` (late completion racing a queued timeout), ``+test=linkdown``, and a bench case
       for every counterexample of the pipeline model
   * - 3
     - A double-bit error in a UIO write's state word loses its port and sequence. No done report is
       sent, the completion count stops, and every later posted write of the port waits for ever.
     - serious
     - An uncorrectable error fences the owning port. When the drain ends the port's completion count is
       set to its issue count and its done bitmap is cleared.
     - ``+test=ecc`` (injected double-bit error on a UIO write, then posted traffic on the same port)
   * - 4
     - Port 0 issues W0, 64 posted writes, then W1 to W255, which complete before W0. The 9-bit count
       passes 256 while the last posted write waits, its difference reads as negative, and the write
       never leaves.
     - serious
     - UIO writes also stall while the issue count is 255 past the oldest queued posted write's snapshot.
     - ``+test=window`` with this sequence, and the ordering model at a reduced count width
   * - 5
     - Configuration is written, then ``rst_n`` pulses alone. The core returns to reset values that APB
       does not read back, timeouts are off, and a lost completion holds its ring slot for good.
     - serious
     - After either reset ends the APB side sends its whole configuration again, and the core holds
       every ready low until it arrives.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both``, ``+test=reset_crossing``, each
       with an access in the first cycle after the reset, checked against the programmed values
   * - 6
     - Port 0 sends two posted writes and one ordered read, repeatedly. The read waits at the single
       ``req`` head for the posted queue and blocks everything behind it, so the port carries 0.25 posted
       writes a cycle against 0.47.
     - serious
     - Stage 1 sorts requests into the posted queue, a two-entry ordered FIFO and a two-entry UIO FIFO.
       An ordered entry bids after the posted writes ahead of it have slots.
     - ``+test=ordering`` with this pattern, measuring the posted rate, and ``+test=workload``
   * - 7
     - Back-to-back UIO reads on one port. A ready formed from the allocator's grant at the band's
       center needs about 495 ps before OCV against the 445 ps left under the 470 ps output budget.
     - serious
     - Every ready comes from a register, with a two-entry buffer per stream at stage 1.
     - top placement, the sign-off port budget check, ``+test=backpressure``; the routed top's ``slack``
       check (runs 17 and 22, whose misses stand in ``signoff/pending``)
   * - 8
     - A 66 um band with M6 strap pairs every 5.4 um gives about 1,123 pin slots on M4 and M6 for 1,168
       west pins.
     - serious
     - The band is about 90 um tall, its M6 straps stop 8 um short of the west and east edges, and pin
       slots are counted net of the grid.
     - ``scripts/check_floorplan.tcl`` (pin sides and counts), top placement and global route without
       overflow (runs 13 and 15), detailed route without violations (run 17)
   * - 9
     - A burst of UIO-write completions takes every slot of its port in pass 1, so the posted release and
       the ordered requests behind it wait for the whole burst.
     - minor
     - Each port picks among its sources by round robin, and a head advances only when it is granted.
     - ``+test=ordering`` (completion burst beside posted traffic)
   * - 10
     - The plan's wording freed a tag at the first operation that reached stage 3, which would free a
       split read at its first completion.
     - minor
     - A tag is freed by the last completion of its request, or by an ``ERROR``, ``TIMEOUT`` or
       ``SWEEP`` that acts on it.
     - ``+test=workload`` (split read completions)
   * - 11
     - The top's ``clk`` chains hold about 2,000 flops each and its ``pclk`` chain a few hundred, so one
       10% balance rule for the whole level cannot hold.
     - minor
     - Chains are balanced within each clock domain of each level.
     - ``scripts/check_floorplan.tcl`` (chain lengths by domain), scan shift simulation through the four
       chains of the routed bank's netlist (run 16)
   * - 12
     - The top's own storage (egress FIFOs, snapshots, done bitmaps, ring mirrors, stage-1 buffers and
       class FIFOs) is about 14,000 flops against an estimate of 16,000 cells.
     - minor
     - The top is estimated at 28,000 cells and the band is sized for it.
     - cell count at first synthesis; 66,690 cells without buffers and ties at commit e3c6e2a, over the
       ``size`` limit (run 17, ``signoff/pending``)
   * - 13
     - The 90 um band between the bank rows reads as a channel over the 12 um limit.
     - minor
     - The band is the top's placement region. The limit applies to the gap between the two banks of a
       row, which is 10 um.
     - ``scripts/check_floorplan.tcl`` (channel widths and contents at the top), top placement (runs 13
       and 15), ``make check-channels`` on the routed top, 10.06 um (run 17)

The review also confirmed that the retire decision must cover all four ports in one cycle. Picking one
port a cycle would cap posted writes at one a cycle against the 1.89 that four ports at 64 GT/s with
256-byte payloads need.

Second review
-------------

A second reading of the plan against the requirements worked six more cases through it. Each held for
the plan as written. Each now has a directed bench run, which runs as the second part of an existing run
after both resets.

.. list-table:: Second review
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - A sweep, a timeout or a core reset answers UIO read X while its completion is still in the
       fabric. The next request to take the same bank and index gets the same fabric tag, and X's late
       completion leaves with its requester ID and original tag.
     - serious
     - Every tag has a 2-bit generation, advanced whenever the unit itself ends the tag, and the core
       has an epoch bit that a core reset alone inverts. Both are carried in the fabric tag, so the late
       completion is unexpected.
     - ``+then=late_completion`` (after a sweep, a timeout and a core reset), ``+test=timeout``
   * - 15
     - Every UIO tag is in use and every port has a UIO request at its head. Under the plan's rule a port
       whose flexible item lost withholds its completion in the next cycle, so with every UIO head losing
       no completion is ever offered and all four ports hang.
     - serious
     - A port never withholds its fixed-target item in two cycles running. The RTL had this rule from
       the start.
     - ``+then=uio_exhausted``
   * - 16
     - An uncorrectable error fences a port whose link stays up. Its queued posted writes are dropped,
       the fence ends by itself, and a later posted write (a flag) is delivered without the data before
       it.
     - serious
     - A fence after an uncorrectable error ends only after the link has fallen and risen again, and
       ``STATUS`` bits 11:8 show the ports that wait for it.
     - ``+then=ecc_fence``, ``+test=ecc``
   * - 17
     - The two completions of a 512-byte UIO read arrive upper half first. The byte count of the upper
       half equals its length, so the tag is freed early and the lower half is lost or meets the next
       owner.
     - serious
     - Each UIO tag counts the double words that its read still expects, and a UIO read ends when the
       count reaches zero. Ordered requests and UIO writes keep the byte-count rule.
     - ``+then=split_uio``
   * - 18
     - A UIO write waits in the stage-1 FIFO when its link goes down, gets its error completion without
       a tag, and never reports its sequence done, so every later posted write of the port waits.
     - serious
     - A UIO write refused at a fence reports itself done in its own slot. The protocol model had found
       the same case, and the RTL had the fix before this review.
     - ``+then=uio_write_fence``, ``+test=linkdown``
   * - 19
     - During a fence an ordered request refused without a tag, or a real completion of a later
       ordered request, leaves before the walk's error completions of earlier ordered requests.
     - serious
     - While a port is fenced, completions for its ordered tags are dropped uncounted and the walk
       answers those requests. Ordered requests refused without a tag wait until the walk has issued
       its last error completion.
     - ``+then=fence_order``

Later changes
-------------

A change to the architecture gets the same review before it lands, and its findings are added to this
table.
