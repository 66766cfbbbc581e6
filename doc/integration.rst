Integration notes
=================

Siarnaq-CTU is delivered as one hard macro, ``ctu_top``, with its four ``ctu_bank`` partitions placed
inside it. The switch has eight instances, one for every four x16 ports. This note gives what chip
integration needs to place, connect, clock and time it. The ports, header format, tags, ordering and
registers are defined in the interface specification, and the design and its budgets in the
specification.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
     - Notes
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns
     - core, every bank
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB, asynchronous to ``clk``

The unit's tree delivers at most 595 ps of insertion from the ``clk`` pin to every flop and SRAM, with at
most 100 ps of skew. The planned insertion is about 530 ps. The switch core's port slices must be
balanced to this arrival, because the port budgets below count from it. The measured insertion of each
partition is delivered with the views and is to be measured.

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. In functional mode ``scan_en`` must be
held at 0.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side. Each may be asserted asynchronously and is
released inside the unit through a two-flop synchronizer in its own domain.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - What a reset of this domain alone does
   * - ``rst_n``
     - 32 ``pclk`` periods (320 ns, 340 ``clk`` cycles)
     - Frees every tag and clears every queue, FIFO, fence and counter of the core. The APB registers
       keep their values and are sent to the core again after the release. Completions of requests
       outstanding at the reset are unexpected afterwards and are dropped and counted.
   * - ``presetn``
     - 32 ``pclk`` periods (320 ns)
     - Returns the APB registers to their reset values. The core keeps its tags and traffic, holds
       ``reqP_ready`` and ``cplP_ready`` low while the APB side is in reset, and then applies the
       reset-value configuration.

After either reset ends the core holds every request and completion ready low until the APB side has
sent its whole configuration, at most 16 ``pclk`` periods after the later release. No port accepts a
transfer while the logic behind it is in reset. ``pclk`` must run during a core reset, because the
minimum length is set by the configuration handshake at 10 ns.

Port timing
-----------

Budgets are given at the SS corner (0.63 V, 100 C) with 5% OCV, with 28 ps setup and 8 ps hold
uncertainty, and count from the mean clock arrival at the unit's port registers. Every output is driven
by a register, and every stream input goes straight to a register. The readys and egress valids pass one
AND gate with the core's reset after their registers, so that they fall at the assertion of ``rst_n``.

.. list-table:: Port budgets (functional mode)
   :header-rows: 1

   * - Ports
     - Direction
     - Budget outside the unit
   * - ``reqP_valid``, ``reqP_hdr``, ``cplP_valid``, ``cplP_hdr``
     - in
     - 380 ps
   * - ``egrP_ready``
     - in
     - 380 ps
   * - ``reqP_ready``, ``cplP_ready``, ``egrP_valid``, ``egrP_hdr``
     - out
     - 470 ps
   * - ``link_up``
     - in
     - 500 ps
   * - ``apb_*``
     - in and out
     - 5 ns (50% of the ``pclk`` period)
   * - ``scan_in``, ``scan_out``
     - in and out, shift mode
     - 5 ns (50% of the shift period)

``link_up`` is taken as asynchronous to both clocks inside the unit. ``rst_n`` and ``presetn`` have no
budget. Hold is met at the FF corner with a minimum delay of 0 ps outside on every port.

Pins
----

The unit is 274.104 um wide and 356.4 um tall. Pin sides follow the data flow from the switch core on
the west to egress on the east. The exact order, pin by pin, is written by the pin placement step of the
top's floorplan script, and the abstract LEF delivered with the views is the reference that the switch
core matches.

.. list-table:: Pin groups
   :header-rows: 1

   * - Group
     - Edge
     - Pins
     - Layers
   * - ``reqP_*``, ``cplP_*`` for the four ports
     - west, along the top's band
     - 1,168
     - M4, M6
   * - ``egrP_*`` for the four ports
     - east, along the top's band
     - 584
     - M4, M6
   * - ``link_up``, ``apb_*``, clocks, resets, ``scan_en``, ``scan_in``, ``scan_out``
     - south, at the mouth of the channel between the lower banks
     - 138
     - M3, M5

The west and east pins are spread over 102.7 um in the middle of each edge, from 126.85 to 229.55 um
above the south edge, which is the band between the bank rows (124.85 to 231.55 um) less 2 um at each
end. The south pins are spread over 9.0 um, from 132.53 to 141.53 um from the west edge. No pin is placed
along the banks. These are the figures that the flow builds, with banks of 130.032 x 122.85 um. The
specification derives the plan's outline from the estimates and gives the built one under Built outline.

Scan
----

The unit has 24 scan chains, shifted at 100 MHz with ``scan_en`` high. Each chain holds one clock
domain. Scan flops replace every flop except the reset synchronizers, and the clock gates take their
test enable from ``scan_en``.

.. list-table:: Scan chains (lengths are estimates)
   :header-rows: 1

   * - Chains
     - Contents
     - Flops a chain
   * - 0 to 15
     - chain ``k`` of ``u_bank<b>`` is chain ``4*b + k``, ``clk``
     - about 725
   * - 16 to 22
     - top, ``clk``
     - about 1,950
   * - 23
     - top, ``pclk``
     - a few hundred

The chains of one domain in one level differ in length by at most 10%. The measured lengths come with
the scan-inserted netlist.

Power
-----

The unit has one supply pair, ``VDD`` and ``VSS``, at 0.70 V nominal. The chip grid connects to the top's
M7 straps. Static IR drop inside the unit is at most 3% per rail, 1.5% in the top and 1.5% in the banks,
so the chip's own drop to the unit's straps comes on top of that share.

.. list-table:: Power for IR analysis
   :header-rows: 1

   * - Part
     - SRAM power
     - Logic power
   * - each ``ctu_bank``
     - 8 mW (2 x 4 mW)
     - to be measured from the workload run
   * - ``ctu_top``
     - 12 mW (4 x 3 mW)
     - to be measured from the workload run
   * - unit
     - 44 mW
     - to be measured

Hand-off views
--------------

``make flow`` builds every view from a clean checkout, and ``make signoff`` runs it first. The views of
a level are written from its final database and SPEF, one corner in each session, by ``make
flow-ctu_top-views`` and ``make flow-ctu_bank-views``. In the paths below, ``LEVEL`` is ``ctu_top`` or
``ctu_bank``.

.. list-table:: Views
   :header-rows: 1

   * - View
     - Level
     - Corners or modes
     - Path
   * - GDS
     - ``ctu_top`` with the banks assembled, ``ctu_bank``
     - one
     - ``build/flow/LEVEL/views/LEVEL.gds``
   * - LEF abstract
     - ``ctu_top``, and ``ctu_bank`` for reference
     - one
     - ``build/flow/LEVEL/views/LEVEL.lef``
   * - Liberty timing model
     - ``ctu_top``, ``ctu_bank``
     - SS 0.63 V 100 C, FF 0.77 V 0 C
     - ``build/flow/LEVEL/views/LEVEL_slow.lib``, ``LEVEL_fast.lib``
   * - Clock arrival
     - ``ctu_top``, ``ctu_bank``
     - SS
     - ``build/flow/LEVEL/views/LEVEL_clock.txt``
   * - Verilog netlist
     - ``ctu_top`` with the banks as instances, ``ctu_bank``
     - one
     - ``build/flow/LEVEL/results/asap7/LEVEL/base/6_final.v``
   * - SPEF
     - ``ctu_top``, ``ctu_bank``
     - SS, FF
     - ``build/flow/LEVEL/results/asap7/LEVEL/base/6_final.spef``
   * - SDC
     - ``ctu_top``, ``ctu_bank``
     - ``func``, ``shift``
     - ``constraints/LEVEL.sdc``

The Liberty models are timed in the flow's mode, which is the functional clock with ``scan_en`` free,
and without the SDC's drivers and loads, because the model would fold them into every arc. The bank
also has a typical model, ``ctu_bank_typical.lib``, for the top's sign-off. The clock arrival file
gives the number of sinks and their least, mean and greatest arrival in ps from an ideal edge at
``clk``. At the top the sinks are its registers, its SRAMs and the bank clock pins.

The kit has one set of extraction rules, so the flow's SPEF serves both corners. ``make signoff`` also
writes sign-off's own extraction of each corner to ``build/signoff/LEVEL/parasitics/SS.spef`` and
``FF.spef``. The SDC selects its mode by ``SIGNOFF_MODE`` and defaults to ``func``.

The SRAMs are abstract models with a typical view only, and the GDS holds their outlines without
layout. Their timing is derated by 10% both ways, as for any cell with a typical view only.

Estimates
---------

Synthesis gives 47,838 cells a bank with the RTL mends (run 28; 45,827 before them, run 14) and 72,831
at the top, 66,690 without buffers and ties (run 17, before the mends), as the README's target table
and the run table record them. The logic power, the scan chain lengths, the insertion delay of each
partition and the lookup latency at each bank are to be measured.
Every figure that rests on the SRAM models is an estimate.
