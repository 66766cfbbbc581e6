Siarnaq-CTU specification
=========================

Siarnaq-CTU owns the fabric tags of four x16 edge ports of the switch. It re-tags non-posted requests
on their way into the fabric, restores the original tag on the completions that come back, holds
posted writes behind earlier unordered-I/O (UIO) writes of their port, and fences a port whose link
goes down. The switch has eight of these units, one for every four ports. The unit is built in ASAP7
at 1.06 GHz as the top level ``ctu_top`` with four copies of one hardened partition, ``ctu_bank``.

What is seen at the ports, pins and registers is defined in the interface specification. This document
gives the design behind it, the floorplan and the clocking, and the budgets that the flow works to.

Levels and clocks
-----------------

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Contents
     - Cells (estimate)
     - SRAMs
   * - ``ctu_bank``, four instances ``u_bank0`` to ``u_bank3``
     - tag state of one bank
     - 22,000
     - 2 x ``fakeram_256x64`` (1RW)
   * - ``ctu_top``
     - ingress, allocator and crossbar, posted-write queue, retire scoreboard, containment, egress, APB
     - 28,000, of which about 14,000 flops
     - 4 x ``fakeregfile_128x64`` (1R1W)

The first estimate for the top was 16,000 cells. The plan review found that the top's own storage comes
to about 14,000 flops, so the estimate was raised to 28,000 and the band is sized for it.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Domain
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns
     - core, every bank
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB, asynchronous to ``clk``

Timing is signed off at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF. The setup uncertainty is
28 ps and the hold uncertainty 8 ps.

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is asserted asynchronously and
released through a two-flop synchronizer in its own domain. Every other flop has a synchronous reset,
because ASAP7 scan flops have no reset pin. Each bank receives the synchronized core reset on its own
``rst_n`` and registers it at the pin like any other input.

.. list-table:: Reset lengths, as the interface specification defines them
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it must cover
   * - ``rst_n``
     - 32 ``pclk`` periods (320 ns, 340 ``clk`` cycles)
     - one complete configuration handshake at 10 ns and the synchronizers on both sides
   * - ``presetn``
     - 32 ``pclk`` periods (320 ns)
     - the same handshake, seen from the APB side

The sizing parameter ``TAGS`` is the number of tags per bank and class. It is 256, and 128 to 512 are
accepted after trial synthesis. Up to 256 each class fits one 256x64 SRAM. Above 256 a class needs a
second SRAM, which changes the floorplan and needs a new review.

Modes
-----

The unit has two modes. In ``func`` the core clock runs at 943 ps and ``scan_en`` is 0. In ``shift``
``scan_en`` is 1 and both clocks run at 100 MHz. Each mode has its own SDC.

Data flow
---------

Each port has three valid/ready streams of 144-bit headers: requests from the switch core (``req``),
completions from the fabric (``cpl``) and one stream toward egress (``egr``). Every header that leaves on
``egr`` takes one slot of its port, and every slot passes through exactly one bank. The crossbar
therefore matches four ports to four banks in each cycle, and the unit can carry four headers a cycle.

Stage 1 sorts the requests of each port into three queues, so only a full queue of the head's class,
or a fence that is closing, stops the ``req`` stream. Posted writes go into the posted-write queue and later leave as ``PASS``
items. Ordered non-posted requests go into a two-entry ordered FIFO. Each entry records the posted-queue
write pointer at arrival and bids only after every earlier posted write of its port has a slot, because
a non-posted request must not pass a posted write. UIO requests go into a two-entry UIO FIFO and pass
everything. A UIO write takes its sequence number and its window checks when stage 1 accepts it, so a
posted write accepted after it always waits for it.

Allocation runs in stage 2 in two passes. In each cycle a port offers one fixed-target item (completion
head, ordered head, ``ERROR``, ``TIMEOUT`` or ``SWEEP``) and one flexible item (UIO head, posted release
or a generated error completion), each chosen among its sources by round robin. Pass 1 grants
fixed-target items by round robin at each bank, and a bank's pointer stops at a port that withholds its
item for that bank rather than passing it, because a port that offers only in every other cycle could
otherwise meet the pointer only in the cycles in which it withholds. Pass 2 gives each port that made no
pass-1 request a free bank for its flexible item. A UIO request needs a bank that reports at least four
free UIO tags, because up to three allocations can be in flight toward its free list. A UIO head sits out
its port's flexible choice while no bank offered UIO tags in the previous cycle, and a UIO head that
loses pass 2, whether pass 1 holds the banks that offer UIO tags or another port ranks ahead of it for
them, passes the port's turn to the posted release and the ordered request behind it, so that it holds
back neither. A port whose flexible item lost in the previous cycle, or whose fixed-target item won,
withholds its fixed-target item from pass 1, so neither kind starves the other. A source's head advances
only when its slot is granted.

The plan also gives pass 2 to a port that lost in pass 1. The RTL leaves that out, so that pass 2 does not
wait for the pass-1 arbiters: their grants would then come ahead of pass 2's port ranking and the
crossbar's header select, the path that limits the top's clock. Such a port withholds its fixed-target
item in the next cycle and is served by pass 2 then. The cost is measured under Throughput below.

Pipeline
--------

.. list-table:: Lookup pipeline
   :header-rows: 1

   * - Stage
     - Register
     - Place
     - Work in the stage
   * - 1
     - top input register
     - band, west end
     - two-entry buffer per stream with a registered ready, classify, find the target bank
   * - 2
     - crossbar register
     - band, center
     - allocate, steer header and operation toward the bank
   * - 3
     - bank input register
     - bank, at its pins
     - free-list pick, or valid and port check and clear, age reset
   * - 4
     - SRAM access
     - bank
     - state write (allocate) or read (lookup)
   * - 5
     - ECC register
     - bank
     - SEC-DED decode and correction, header build
   * - 6
     - bank output register
     - bank, at its pins
     - result, UIO-write done report, ordered tag freed report
   * - 7
     - top output register
     - band, east end
     - head of the per-port egress FIFO

Every path, bank-free ones included, takes exactly seven stages, so the results of a port leave in slot
order and the completions of one stream stay in order. A completion accepted in cycle ``i`` without
contention is valid on ``egr`` in cycle ``i + 7`` at every bank. A bank never stalls. Each port has an
8-entry egress FIFO and issues a slot only while it holds a credit, so ``egr_ready`` low stops only its
own port. The loop from a grant to the FIFO pop that returns its credit must be at most eight cycles, so
that eight credits keep one slot a cycle.

Every ready output and every other output comes straight from a register. A ready formed from the
allocator's grant at the band's center would not meet the output budget (design review, finding 7).

Throughput
----------

The bench measures the egress transfers of all four ports over 3,000 cycles of ``test=workload``, in
which every port offers requests back to back, half posted writes and half UIO reads, and each UIO read
returns one completion after 4 to 16 cycles. The goal of 4.0 headers a cycle is the ceiling of this
measure, so one idle egress cycle in 12,000 port-cycles misses it. The workload can offer it: each port
presents about 1.2 egress headers a cycle, needs 0.33 posted writes a cycle against the queue's 0.5,
and holds about 35 UIO tags, and no ordering rule stalls it.

The RTL of commit e3c6e2a carries 3.66. Counters in a copy of the bench (seed 1; not committed)
attribute every idle egress cycle to the allocator's state in its slot:

.. list-table:: Idle port-cycles on the workload, seed 1
   :header-rows: 1

   * - Cause
     - Port-cycles
     - Headers a cycle
   * - fixed-target item lost pass 1 while a flexible item waited
     - 781
     - 0.260
   * - fixed-target item lost pass 1, no flexible item
     - 70
     - 0.023
   * - nothing offered: posted release reloading, UIO FIFO and completion buffer empty
     - 176
     - 0.059
   * - nothing offered: every queue empty
     - 7
     - 0.002
   * - credit, pass-2 loss, UIO tags, full FIFO, clock gate
     - 0
     - 0
   * - carried
     - 10,967 headers
     - 3.656

With the plan's rule for pass 2 in a copy of the RTL, the same bench carries 3.891 at seed 1 and 3.881
to 3.901 over seeds 1 to 5, and every bench run passes; that copy was not synthesized, and its pass-2
port ranking would follow the pass-1 arbiters on the worst path of run 17 (-33.6 ps before its ECO
stage). The 253 idle port-cycles left there follow runs of posted writes: a posted write takes two words
of the 128x64 queue memory, so a port takes in and releases one every two cycles, and its two-entry UIO
FIFO and completion buffer run dry in between. Reaching 4.0 needs a deeper UIO FIFO or staging in front
of the queue's write port, about 1,000 to 3,000 cells by estimate, on a top already over its size
limit; neither has been built.

A fabric tag is 14 bits, ``{epoch, generation[1:0], class, bank[1:0], index[7:0]}``. Ordered tags are split by port and
taken in ring order, so the ordered requests of a port rotate through the banks. UIO tags are shared.
Each UIO tag keeps its 2-bit port in flops beside its valid bit, so stage 3 checks a completion's port
before it clears anything, and ``SWEEP`` and the expiry scan find a port's tags without reading the SRAM.
The tag state is one 64-bit SRAM word of 57 data bits and 7 SEC-DED check bits. Free lists, 2-bit
timeout ages and 2-bit generations are flops, and each UIO tag also keeps its write flag and the double
words that its read still expects. A tag is freed by the last completion of its request, recognised
from the byte count, or for a UIO read from the double words still expected, because the completions of
a UIO read may arrive in any order. It is also freed by an ``ERROR``, ``TIMEOUT`` or ``SWEEP`` that acts
on it, which advances its generation, so a completion that the fabric returns after the unit has
answered the request no longer matches the tag. A ``rst_n`` advances the generation of every
outstanding tag in the same way, and the epoch, bit 13, changes at each reset of the core alone once
the APB side has learned it.

Posted-write queue and retire scoreboard
----------------------------------------

Each port has 64 entries of 128 bits in its own 128x64 SRAM, two words an entry. A port can therefore
write and read one header every two cycles, which is 0.5 a cycle against the 0.47 that a x16 port at
64 GT/s with 256-byte payloads needs. The sideband is rebuilt on the way out. A 9-bit snapshot of the
port's UIO-write issue count is kept in flops beside each entry.

Each port numbers its UIO writes with an 8-bit sequence that is stored in the tag state. A completion of
a UIO write, normal or error, reports ``{port, sequence}`` from stage 6 into a 256-bit done bitmap of its
port. The registered completion count advances over contiguous done bits, up to four a cycle, and clears
them. A port stalls UIO writes while its issue count is 256 past its completion count, or 255 past the
snapshot of its oldest queued posted write. Every difference that the 9-bit counts compare then lies
between -256 and 255 and reads correctly in two's complement.

The retire decision takes one cycle. In it the top compares each port's head snapshot with that port's
registered completion count, and every port whose head is eligible offers it to its own slot. The
decision covers all four ports in the same cycle, because one port a cycle would cap posted writes at
one a cycle against the 1.89 that four ports need.

Containment and timeout
-----------------------

When ``link_up[p]`` falls, port ``p`` is fenced. Its queued posted writes are dropped. New requests on
its ``req`` stream are still consumed, posted writes are dropped and non-posted requests get an error
completion built from the header. Its outstanding ordered requests get error completions in ring order
from a walk of the top's mirror of the ring occupancy, which passes one outstanding slot or one group of
16 free slots a cycle. Completions that arrive for the port's ordered tags during the fence are dropped,
so every ordered request of the fence ends with an error in ring order, and ordered requests refused
without a tag wait until the walk has issued its last error. Its outstanding UIO requests get error
completions from ``SWEEP`` items to each bank, alternating with the ordered walk so that they never wait
for it. The fence ends when the drain has finished, every generated completion has left and
``link_up[p]`` is high. Once the rest holds, both input streams of the port stop until the generated
completions in flight have left, because a header taken while fenced takes an egress credit, and a
header in every cycle would keep the credits from ever all returning. A fenced port allocates no tags,
so a containment ``ERROR`` can only meet a tag of its own port, and stage 3 acts on it only if the tag is
valid and its stored port matches.

Each bank reports its expired tags with their port, one at a time in round robin from the tag after the
last one reported, and the top queues them by port and issues ``TIMEOUT`` items. A holding register a
bank keeps each report until its port's two-entry queue takes it. A report whose port is stalled, with
its queue full and its egress not ready, is kept as a bit of its tag instead, so a port whose egress
stalls holds back no other port's reports, and a port whose egress stays ready has no kept reports. A
recall register a bank takes kept reports back in round robin over the tags, passing over ports that are
still stalled, and offers them to their port's queue apart from the holding register, so taking them back
never delays the bank's reports. While a recalled report of a port waits, that port's fresh reports are
kept as well, so they neither pass kept reports nor wait behind them. A ``TIMEOUT`` acts only while the
tag's age is still saturated. Allocation clears the age, so a tag that was freed and allocated again
while the item waited is left alone.

An uncorrectable ECC error means that the tag's state is lost. The result is dropped and counted, and
the port that owns the tag is fenced as for a link-down. The device on a link that stays up has not
seen the posted writes that the fence drops, so this fence ends only after ``link_up[p]`` has fallen and
risen again, and ``STATUS`` shows the port as waiting for a link reset. If ``link_up[p]`` is already low
at the error, its next rise ends the wait. When the drain ends, the port's UIO-write completion count is
set to its issue count and its done bitmap is cleared, because the lost write can never report.

Protocol model findings
-----------------------

The two Murphi models of the protocol (the ordering of messages, and one bank cycle by cycle) were run
before the RTL was complete. What they found, and how the design answers it, is listed here. Each
sequence is also a bench test.

.. list-table::
   :header-rows: 1

   * - Finding
     - Answer
     - Bench run
   * - A generated error completion frees its tag while the fabric can still return the real
       completion, which then completes the tag's next owner on the same port.
     - Each tag has a 2-bit generation that advances whenever the unit itself ends the tag, and the
       fabric tag carries it, so the late completion is unexpected. A reset of the core alone advances
       the generation of every outstanding tag and inverts the epoch bit for the same reason.
     - ``timeout``, ``late_completion`` (after a sweep, a timeout and a core reset)
   * - A UIO write still in the stage-1 FIFO at a link-down is counted as issued but never reports
       done, so every later posted write of the port waits.
     - A UIO write that the fence refuses reports itself done in its own slot.
     - ``linkdown``
   * - An ordered request that waits for the posted read pointer to reach its recorded value can miss
       it when the posted write ahead of it leaves before the request bids.
     - The entry compares 7-bit pointers, which carry a wrap bit over the 64 entries, and keeps a
       sticky flag once the grant pointer has passed its recorded value.
     - ``ordering``
   * - The expiry scan and stage 3 can act on one tag in the same cycle, so a tag may lose its report
       or a ``TIMEOUT`` may act on a tag that saw only two ticks.
     - The bank marks a tag reported when its report is loaded, and an allocation or free wins over
       the scan and the tick. A fenced port drops its queued ordered ``TIMEOUT`` items, because its
       ring walk answers those tags in ring order.
     - ``timeout``

The models' sizes, what they leave out and the decisions taken in writing them are given with the
models in the repository.

APB, crossings and test
-----------------------

The APB slave runs on ``pclk`` and holds the configuration and the status counters listed in the
interface specification. Configuration reaches ``clk`` through a toggle handshake with qualified data,
and status returns the same way. Only the wrappers ``ctu_sync``, ``ctu_clock_gate``
(``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``), ``ctu_tag_ram`` and ``ctu_queue_ram``
instantiate cells or macros.

Each reset resets only its own domain. A handshake that loses one side in reset returns to idle on both
sides, and no port accepts a transfer while the logic behind it is in reset. After either reset ends the
APB side sends its whole configuration to the core again, and the core holds every ready low until it
has arrived.

Scan flops replace every flop except the reset synchronizers. Each chain holds one clock domain, and
the chains of one domain in one level differ in length by at most 10%.

.. list-table:: Scan chains (flop counts are estimates)
   :header-rows: 1

   * - Chains
     - Level and domain
     - Flops a chain
   * - 0 to 15
     - bank ``b`` chain ``k`` is chain ``4*b + k``, ``clk``
     - about 725
   * - 16 to 22
     - top, ``clk``
     - about 1,950
   * - 23
     - top, ``pclk``
     - a few hundred

Floorplan
---------

The die is a rectangle 1.3 times as tall as wide. The banks sit in the four quadrants, and the top's
band runs full width between the two bank rows. The band holds the ingress registers at its west end,
the allocator, crossbar register and the four queue SRAMs in a row at its center, and the egress FIFOs at
its east end. Requests and completions enter on the west edge, egress leaves on the east edge, and APB,
link status, clocks, resets and scan enter on the south edge. The band is the top's placement region,
not a channel.

The sections from Cell area to Pins derive the plan's outline from the estimates, and fix the
arrangement, margins and pin layers. The flow builds the outline given under Built outline, sized by the
same rules from the synthesized bank.

Cell area
~~~~~~~~~

The average cell area is taken from the cell sizes in the kit's standard-cell LEF (R threshold, 0.27 um
rows) over a typical mix for a pipelined control and datapath block after repair. Scan flops are
``SDFHx1``. The bank's flop share comes from its free lists, ages, UIO port flops and stage registers,
about 2,900 flops in 22,000 cells.

.. list-table:: Cell mix of the bank
   :header-rows: 1

   * - Cells
     - Share
     - Average area (um²)
   * - ``SDFHx1``
     - 13%
     - 0.365
   * - ``ICGx1``
     - 0.5%
     - 0.262
   * - ``INVx1``, ``INVx2``, ``HB1xp67``
     - 20%
     - 0.054
   * - ``BUFx2``, ``BUFx4f``
     - 8%
     - 0.095
   * - ``NAND2xp33``, ``NOR2xp33``
     - 22%
     - 0.058
   * - ``AND2x2``, ``OR2x2``, ``NAND2x1``, ``NOR2x1``
     - 5%
     - 0.087
   * - ``AOI21xp5``, ``OAI21xp5``, ``NAND3xp33``, ``NOR3xp33``
     - 15%
     - 0.073
   * - ``AOI22xp5``, ``OAI22xp5``, ``AOI211xp5``, ``A2O1A1Ixp33``
     - 8%
     - 0.087
   * - ``XOR2xp5``, ``XNOR2xp5``
     - 4%
     - 0.131
   * - ``AO22x1``, ``AO221x1``, ``MAJIxp5``
     - 4.5%
     - 0.126

This gives 0.113 um² a cell in the bank and 0.0755 um² for the cells other than flops. The top is half
flops (14,000 of 28,000), so its average is 0.5 x 0.365 + 0.5 x 0.0755 = 0.220 um².

.. list-table:: Estimates and first synthesis
   :header-rows: 1

   * - Figure
     - Estimate
     - First synthesis
   * - bank cells
     - 22,000
     - 23,450 (run 01), 25,590 after the bank's timing changes
   * - bank flops
     - 2,900
     - 3,327 (run 01), 3,374 after them
   * - top cells
     - 28,000
     - 64,450 (run 04), 66,362 after the top's timing changes
   * - top flops
     - 14,000
     - 15,867 (run 04), 16,227 after them
   * - average cell area, bank (um²)
     - 0.113
     - 0.123 (run 01)
   * - average cell area, top (um²)
     - 0.220
     - 0.142 (run 04)

The runs are recorded in the run table. ``TAGS`` stays at 256, because the bank at 23,450 cells is
the nearest to its 22,000 of the settings from 128 to 512 (a trial synthesis at 128 gave about 14,100
unmapped cells, and 512 doubles the tag state). ``TAGS`` hardly moves the top, whose size is set by its
streams, FIFOs and bitmaps. The top is 2.3 times its revised estimate of 28,000 and four times the
first estimate of 16,000, and it is over the 48,000 cells that the size limit of 1.5 times the planned
32,000 allows. The flop count matches the plan's storage, so the excess is the logic around the flops,
about three cells a flop where the estimate took one.

Bank outline
~~~~~~~~~~~~

Utilization is the area of standard cells and macros over the core area. The bank holds
22,000 x 0.113 = 2,486 um² of cells and two SRAMs of 16.72 x 42.0 = 702.2 um² each. At 53% its outline
needs (2,486 + 1,404.5) / 0.53 = 7,341 um².

Each SRAM keeps a 2 um halo on the sides that face logic, so its room is 18.72 x 44.0 um. The logic rooms
then have 7,341 - 2 x 823.7 = 5,693 um², and the cells fill them to 44%.

Bank arrangement
~~~~~~~~~~~~~~~~

The arrangement of the SRAMs and the bank's aspect are chosen by shape functions on slicing trees of the
bank, after *Shape function* (sections "Definition" and "Examples and non-examples") and
*Stockmeyer's floorplan sizing* (sections "The algorithm" and "Pitfalls"), which presents L. Stockmeyer,
"Optimal orientations of cells in slicing floorplan designs", Information and Control 57, 1983. The
fronts were merged bottom up as in the ECE 6133 slides on implementing the Stockmeyer algorithm
(section "Calculations"), with the logic as a soft block sampled every 0.5 um.

An ASAP7 SRAM has all its signal pins on M4 along its west edge. M4 is horizontal, so the macro can be
mirrored but never turned by 90 degrees, and each SRAM leaf has a single shape. The two candidate trees
are these, in postfix form with the pin edge of the bank at the bottom. ``V`` puts its first part to the
left of the second and ``H`` puts its first part below the second.

* Side by side, ``L_pin S_MY L_gap V S_R0 V H``. The SRAMs sit along the edge away from the pins with
  their pin edges facing each other across a logic gap as tall as the SRAMs, and the rest of the logic
  lies between them and the pin edge. Every room is filled, so the front is ``w x h = 7,341`` for every
  width from 43.4 um (a gap of 6 um) to 166.8 um (where ``h`` reaches 44 um).
* Stacked, ``S S H L V``. The SRAMs form an 18.72 x 88.0 um column beside the logic. The front has one
  corner at 83.4 x 88.0 um. A narrower bank is taller. A wider bank cannot be lower than the column,
  so it leaves an empty strip 88 um tall across the extra width.

The die tree takes the bank fronts as leaves, ``B C V B V Band H B C V B V H``, where ``C`` is the 10 um
channel and the band is a soft block. The least die that keeps the aspect at 1.3 and the band fill at
40% is chosen from the root front.

.. list-table:: Least die for each bank tree
   :header-rows: 1

   * - Bank tree
     - Bank (um)
     - Die (um)
     - Die area (um²)
   * - side by side
     - 91.2 x 80.7
     - 196.3 x 255.2
     - 50,094
   * - stacked
     - 95.4 x 88.0
     - 204.7 x 266.1
     - 54,473

The stacked column cannot go below 88 um, while the die wants banks near 81 um tall, so it costs 9% more
area. The side-by-side tree is taken. Its SRAMs sit in the two corners of the edge away from the pins,
the ordered-tag SRAM (``u_np_ram``) MY in the west corner and the UIO SRAM (``u_uio_ram``) R0 in the
east corner, so both pin edges face the logic in the middle. The free lists and ages fill the space
between the SRAMs and the pin edge.

On the site and row grid (0.054 um by 0.27 um) the bank is 91.26 x 80.73 um (1,690 sites by 299 rows),
which is 7,367 um² at 52.8% utilization. The bank is 0.88 times as tall as wide.

Die and band
~~~~~~~~~~~~

.. list-table:: Die sizes of the plan
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - die width
     - 196.52 um
     - 2 x 91.26 bank + 10.0 channel + 2 x 2.0 margin
   * - die height
     - 255.48 um
     - 1.3 x 196.52
   * - band height
     - 90.02 um
     - 255.48 - 2 x 2.0 margin - 2 x 80.73 bank
   * - band fill
     - 39.8%
     - 6,160 um² of cells over 192.52 x 90.02 less 1,859 um² of queue SRAM rooms

The top's cells are 28,000 x 0.220 = 6,160 um². Each queue SRAM room is 12.36 x 37.6 um with its 2 um
halo, 1,859 um² for the four, and 33.6 + 4 = 37.6 um of the band's height. The 2 um margin keeps the
bank outlines clear of the die edge.

``u_bank0`` (NW) and ``u_bank1`` (NE) are R0 with their pins on the south edge. ``u_bank2`` (SW) and
``u_bank3`` (SE) are MX with their pins on the north edge. So every bank faces the band. In absolute
terms the SRAMs of the lower banks are MX and R180, which the kit's macro grid accepts, and no macro is
turned by 90 degrees.

Pins
~~~~

The top has 1,168 west pins (four ports, two streams, 146 pins each), 584 east pins and 138 south pins.
Pins use one track in two. The west and east edges are vertical, so their pins are on the horizontal
layers M4 (0.048 um pitch, a slot every 0.096 um) and M6 (0.064 um pitch, a slot every 0.128 um). The
band's M6 straps stop 8 um short of the west and east edges, so the pin slots there are net of no
strap.

.. list-table:: Pin slots of the plan
   :header-rows: 1

   * - Edge
     - Span
     - Slots
     - Pins
     - Used
   * - west, band less 2 um at each bank
     - 86.0 um
     - 896 on M4 + 672 on M6 = 1,568
     - 1,168
     - 74%
   * - east, same span
     - 86.0 um
     - 1,568
     - 584
     - 37%
   * - south, channel mouth
     - 10.0 um
     - 138 on M3 + 104 on M5 = 242
     - 138
     - 57%

If the M6 straps ran to the edge, each strap pair at 5.4 um pitch would take about 6 of the 42 M6 slots
in its pitch, and the west edge would have 1,468 slots. The band is tall enough either way, and the
stopped straps keep the margin for the pin order that the switch core matches. The south pins use M3
and M5 at the mouth of the channel between ``u_bank2`` and ``u_bank3``.

Each bank has 375 pins (interface specification, bank pins). Its pin edge is horizontal, so they use M3
and M5 at one track in two, which takes about 15 um of the 91 um edge. Inputs use the west half of the
edge, outputs the east half, and the clock pin is at the center.

Built outline
~~~~~~~~~~~~~

The flow's floorplan builds these figures. The bank is sized from its layout with the mended RTL
(47,838 cells, run 28), and the die, band and pin spans follow from the bank as in the plan.

.. list-table:: Built outline
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - bank
     - 130.032 x 122.85 um (2,408 sites, 453 rows)
     - about 15,900 um², the 8,232 um² of run 28's bank after placement and its 8,604 um² after routing
       at 51.8% and 54.1%, at the aspect of the bank sized before the mends (14,800 um² at a width
       near the least die with the band at most 40% full of the top's first synthesis)
   * - die width
     - 274.104 um (5,076 sites)
     - 2 x 130.032 bank + 10.0 channel + 2 x 2.0 margin = 274.064, on the site grid
   * - die height
     - 356.4 um (1,320 rows)
     - 1.3 x 274.104 = 356.34, on the row grid, an aspect of 1.3002
   * - band height
     - 106.7 um, 124.85 to 231.55 um above the south edge
     - 356.4 - 2 x 2.0 margin - 2 x 122.85 bank
   * - west and east pin span
     - 102.7 um, 126.85 to 229.55 um above the south edge
     - band less 2 um at each end
   * - south pin span
     - 9.0 um, 132.53 to 141.53 um from the west edge
     - channel mouth less 0.5 um at each end
   * - bank pin spans
     - 63.02 um for the inputs and 63.02 um for the outputs
     - each half of the bank's pin edge less 1 um at each end, the clock pin at the center

Channels
~~~~~~~~

The gap between the two banks of a row is a 10 um channel, within the 12 um limit. It holds the clock
trunk and the APB, link, reset and scan signals from the south edge, and nothing else. The band is not
a channel and the limit does not apply to it.

Only the band has standard-cell rows. The channels and the 2 um strips between the banks and the die's
edges have none, so no cell can sit there: the south pins' signals cross the channel as port nets, driven
by the port or by an output buffer at the band's edge. In runs 17 and 18 the strip below the channel had
rows, and the gates placed there drove 120 um wires up to the band, where neither repair nor the ECO
stage could buffer them.

Routing layers
~~~~~~~~~~~~~~

Banks route on M1 to M6. The top routes on M1 to M7, and its M7 straps land on the banks' M6 grid.

Clocking
--------

The clock tree delivers at most 595 ps of insertion from the ``clk`` pin to every flop and SRAM, with at
most 100 ps of skew across both levels.

.. list-table:: Clock budget
   :header-rows: 1

   * - Part
     - Budget
   * - ``clk`` pin to each bank clock pin
     - 250 ps
   * - bank clock pin to its flops and SRAMs
     - 280 ps
   * - insertion, both levels
     - 530 ps, 556.5 ps with 5% OCV, against 595 ps
   * - skew inside a bank
     - 50 ps
   * - spread of arrival at the four bank clock pins
     - 20 ps
   * - top sinks outside the banks' arrival window
     - 30 ps
   * - skew across both levels
     - 100 ps

The top's flops and SRAMs are balanced to the banks' internal arrival, about 530 ps. The switch core
balances its port slices to this arrival, which is why insertion is capped. The trunk runs from the
south edge up the SW-SE channel to the band's center and branches there to the four bank clock pins and
the band.

The bank's views carry its own clock arrival from its pin to its registers and SRAMs at the slow
corner, measured on its extracted database. Each bank pin takes a buffer of its own on the top's tree
where the clock arrives that mean insertion ahead of the mean of the top's flops, so that the bank's
registers sit in the middle of the top's; the wire from that buffer to the pin is reckoned by its
Elmore delay on M5.

After routing, the top's ECO stage moves clock arrival where the extracted timing asks for it. A leaf
whose registers capture a setup miss gets a buffer ahead of its driver, as far as the registers' own
outputs keep their setup margin and their inputs keep their hold; an input that has setup room to spare
may fall below hold, and is then buffered. The same step clocks every top register no earlier than
95 ps before the latest clock sink of either level, a bank register's arrival being its pin's plus the
bank's latest insertion from its views, and clocks no leaf or register later than that sink, so that
the skew across both levels stays inside 100 ps. After sizing, a single register that still
captures or launches a miss moves its clock pin to a clock net of the same gate within 25 um that
arrives later or earlier. Neither step clocks a port register outside the port skew limit, 5% of the
period from the mean arrival of the port registers.

Hold is repaired at global route, after setup, with the delay cells ``HB1xp67`` to ``HB4xp67``, which
the flow bars everywhere else. The stream inputs' minimum delay is zero at the mean clock arrival, so
that their registers, on the late side of the tree and timed with 5% of derate both ways on the clock
paths, miss hold by up to 67 ps at SS before repair (run 24's tree with placement parasitics). One
``HB4xp67`` gives 69 ps at SS and 35 ps at FF for 1.4 times the area of a ``BUFx2``.

The top's repair stage then works on the routed database and its own extraction, in one round of
edits followed by an incremental route of the nets it touched, and reports on the extraction of the
result. It upsizes the driver of a net over the
slew limit, or puts the slow loads of a wire too long for any driver behind a buffer; it runs the ECO
stage's sizing, register moves and hold buffers again; and it moves the clock pin of a port register
outside the port skew window to a nearby clock net inside it. Where the incremental route stops on a
pin without an access point, the nets of the pins it names lose their wires too and the route runs
again, up to three times, before every signal net is routed again.

The bank has no ECO stage. Its repair stage starts from the detailed route and takes two rounds, each
judged on its own extraction, since routing every net of the bank again after the ECO stage's edits
took its setup from -18.8 to -36.7 ps in run 27.

The top's storage flops sit behind clock gates, and the tree clocks each gate ahead of the free flops by
the delay of the subtree below it. A gate's enable therefore has less than a cycle, and every enable
comes from registers or from the banks' outputs. The heads of the ingress buffers are not gated: their
load follows the allocator's grant late in the cycle, and they launch into the crossbar's header
registers, so they are free flops with a load multiplexer.

Power
-----

Static IR drop is at most 3% per rail over both levels, shared as 1.5% in each level because the drops
add. That is 10.5 mV at the nominal 0.70 V and 9.45 mV at 0.63 V. The bank's analysis takes its M6
grid, fed by the top's M7 straps, as the supply. The top's analysis takes each bank as a load at its
M6 landing.

.. list-table:: SRAM loads for IR analysis
   :header-rows: 1

   * - Level
     - SRAMs
     - Power
     - Current at 0.70 V
   * - ``ctu_bank``
     - 2 x 256x64 at 4 mW
     - 8 mW
     - 11.4 mA
   * - ``ctu_top``
     - 4 x 128x64 at 3 mW
     - 12 mW
     - 17.1 mA

The logic power of each level comes from the workload run's activity and is to be measured. The SRAM
models are abstract and typical only, so every figure that rests on them is an estimate.

The SLVT share is at most 32% of cells.

Timing budgets
--------------

Port budgets are measured from the clock as it reaches the registers on both sides of a boundary. The
clock plan balances the switch core's port slices to the top, and the top's sinks to the banks' internal
arrival, so each SDC gives its input and output delays from the mean clock arrival at the registers of
its own level, as the sign-off measures them.

.. list-table:: Top ports (functional mode)
   :header-rows: 1

   * - Ports
     - Budget outside
     - Left inside (943 or 10,000 ps less 28 ps)
   * - ``reqP_valid``, ``reqP_hdr``, ``cplP_valid``, ``cplP_hdr``, ``egrP_ready`` in
     - 380 ps
     - 535 ps to the stage-1 register
   * - ``link_up`` in
     - 500 ps
     - 415 ps
   * - ``reqP_ready``, ``cplP_ready``, ``egrP_valid``, ``egrP_hdr`` out
     - 470 ps
     - 445 ps from the output register
   * - APB in and out
     - 5,000 ps (50% of 10 ns)
     - 4,972 ps

The bank's pins are budgeted from one cycle. ``xin_``, ``cfg_`` and ``exp_ready`` come from the top's
stage-2 and control registers to the bank's stage-3 register. ``xout_``, ``done_``, ``exp_`` and
``evt_`` leave the bank's stage-6 register for the top's stage-7 register and control logic. A cycle of
943 ps less 28 ps of uncertainty leaves 915 ps, which is 871 ps of nominal delay under the 5% OCV
derate.

The top carries nearly all the wire. Its farthest input path runs about 120 um from the band's center to
the input half of a corner bank, and its farthest output path about 165 um from the output half of a
west bank to the band's east end. The bank's port registers sit at its pins. So the top takes 570 ps of
the 871 ps and the bank 300 ps, which are 600 ps and 315 ps derated.

.. list-table:: Bank pin delays for the bank SDC (functional mode)
   :header-rows: 1

   * - Pins
     - Input delay
     - Output delay
     - Left inside the bank
   * - ``xin_*``, ``cfg_*``, ``exp_ready``, ``rst_n``
     - 600 ps max, 0 ps min
     -
     - 315 ps to the stage-3 register
   * - ``xout_*``, ``done_*``, ``exp_*`` outputs, ``evt_*``
     -
     - 600 ps max, 0 ps min
     - 315 ps from the stage-6 register

``xout_uio_ready``, ``xout_uio_busy`` and ``xout_free_*`` feed the allocator and the ring mirror at the
band's center rather than the stage-7 register, so their 600 ps must hold the allocator's logic as well
as the wire. Hold across the boundary is signed off in the top's flat timing with extracted parasitics.

In ``shift`` mode the top's scan ports are budgeted at half of the 10 ns period, as APB is, and the
bank's scan pins give the top the same 64% of the period that 600 ps is of 943 ps. ``rst_n`` and
``presetn`` are asynchronous at the top's pins and have no budget, and their minimum lengths are given
above. The bank's ``rst_n`` is already synchronous to ``clk`` and is timed like ``xin_``.

RTL freeze
----------

The RTL is frozen at commit e3c6e2a. That commit ungated the heads of the ingress buffers for the
top's setup at global route (run 15). On it the bench passes on both levels with no coverage
exclusions: lines and branches are covered to 99.4% and 99.4% at the top and 100% and 100% in the
bank, and the mutant tests catch 30 of 30 mutants and 19 of 20 control mutants at the top, 29 of 30
and 20 of 20 in the bank (``signoff run``, run 17). A later change to ``rtl/`` needs a reason from a
report, a review or a failing test, named in its commit.

.. list-table:: Changes after the freeze
   :header-rows: 1

   * - Change
     - Reason
   * - The posted queue stages the snapshot of an entry written in the same cycle from the write side.
     - ``gatesim`` of run 17 failed ``test=backpressure`` then ``uio_exhausted`` from one random power-on
       state. The bench from random initial state reproduced it at RTL in 17 of 600 runs: the staged
       snapshot read an entry's flops in the cycle they were written, so for one cycle the UIO-write
       window saw the previous lap's or the power-on value and could drop ``reqP_ready``. No output
       was wrong, but the traffic depended on the power-on state.
   * - A fenced port holds both input streams while its generated completions leave, once the other
       end conditions hold.
     - Failing test ``fence_end_traffic``: with a request in every cycle the egress credits never all
       returned, and the fence never ended.
   * - A UIO head sits out its port's flexible choice while no bank offered UIO tags in the previous
       cycle.
     - Failing test ``posted_behind_uio``: a UIO read that waited for a tag held back its port's posted
       writes and the ordered read behind them.
   * - Tag generations live through ``rst_n``, which advances the generation of every outstanding tag,
       and only a reset of both domains clears them.
     - Failing test ``stale_completion``: after two core resets the epoch repeated, and a completion
       from before them was delivered to a new request on the same tag.
   * - The expiry scan starts after the last tag offered, and pass 1's bank pointer stops at a port that
       withholds its item.
     - Failing tests ``expiry_starvation`` and ``timeout_fairness``: low indices expired again before a
       higher expired tag got its turn, and a port that offered only in every other cycle lost every
       pass-1 offer, so a request could stay open without limit.
   * - A bank holds up to four armed ECC injections.
     - Failing test ``ecc_inject_twice``: a second ``ECC_INJECT`` write before an allocation overwrote
       the first.
   * - The stream readys and egress valids pass an AND gate with a reset synchronizer of their own.
     - Failing test ``reset_outputs``: at the first rising edge after the assertion of ``rst_n`` they
       still held their old values, so a transfer was taken into registers that the same edge reset.
   * - A UIO head that loses pass 2 for any reason passes its port's flexible turn.
     - Failing tests ``posted_behind_busy_uio`` and ``posted_behind_outranked_uio``: with one bank
       offering UIO tags, taken in pass 1 in every cycle or given in pass 2 to other ports' posted
       releases, a UIO read held its port's posted writes and the ordered read behind them past the
       tests' 60 cycles.
   * - The timeout block keeps a report as a bit of its tag only while its port is stalled, and takes
       kept reports back through a recall register of their own.
     - Failing tests ``expiry_stalled_port`` and ``expiry_sustained``: behind a port whose egress
       stalled with its queue full, the bank's holding register kept that port's report, and another
       port's UIO read in the same bank stayed open past its bound of 3,192 cycles; with every report
       of a full queue kept, sustained expiry on one port let more than 1,009 error completions of other
       tags of a bank pass a tag that had surely expired.
   * - The reset synchronizers' flops are kept through synthesis.
     - Sign-off of run 32: synthesis merged the synchronizer of the readys and egress valids into the
       core's, so the reset crossing entry named cells that the layout did not have.
