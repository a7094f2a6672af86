Strip demand
============

The top's strip is the only place where the top can run a wire east-west:
nothing of the top crosses a lane, TopMetal1 runs north-south and TopMetal2
carries the supplies. Every lane bus therefore runs along the strip on Metal3
and Metal5 to the builder at the centre, and the strip's height follows from
the number of nets that cross it. ``make strip-demand`` counts, on the placed
top, the nets that cross vertical cuts of the strip: at the middle of each
lane's bus pins, at each FIFO's middle and at the die's centre. A net takes
the name of the lane bus it reaches through repeaters, and a net that
reaches no lane pin counts as the top's own (the builder's and the FIFO's
internal nets, and lane data after the first gate).

Before: top 33
--------------

Top 33's placement (outline 4784.64 x 1408.36 um, strip 408 um, FIFOs between
the pins of lanes 0 and 1 and of lanes 2 and 3, DAQ at the centre). Nets
crossing each cut, selected buses:

.. list-table::
   :header-rows: 1

   * - bus
     - lane 0 pins (899)
     - FIFO 0 (1591)
     - lane 1 pins (2095)
     - centre (2392)
     - lane 2 pins (3291)
     - FIFO 1 (3984)
     - lane 3 pins (4487)
   * - ``eb_buf_rdata``
     - 13
     - 48
     - 61
     - 96
     - 60
     - 48
     - 35
   * - ``eb_dir_rdata``
     - 8
     - 32
     - 36
     - 64
     - 60
     - 32
     - 28
   * - ``cfg_wdata``
     - 28
     - 32
     - 32
     - 32
     - 32
     - 32
     - 32
   * - ``cfg_rdata``
     - 10
     - 17
     - 10
     - 38
     - 52
     - 32
     - 35
   * - top's own
     - 76
     - 221
     - 421
     - 598
     - 363
     - 145
     - 55
   * - all nets
     - 216
     - 457
     - 690
     - 916
     - 697
     - 383
     - 271

What the function reads of each bus:

* ``eb_buf_rdata`` (48) and ``eb_dir_rdata`` (32): the builder reads one
  lane at a time, at edge 4 of the read, yet all four lanes' buses ran to
  a four-lane select at the builder, 320 nets at the centre's two sides.
* ``cfg_wdata`` (32): the widest lane register has 13 bits, so 19 bits were
  unread in every lane (sign-off's ``structure`` check listed them).
* ``cfg_rdata`` (32): STATUS uses bits 31:16 and 5:0, the code tables bits
  12:0, so only bits 15:13 are constant. The register port serves one lane
  at a time, and the four answers were ORed at the register port.
* ``eb_mask`` (64) and ``eb_event`` (32) carry both buffers, but the
  builder's first gate picks one buffer beside the lane's pins, so across
  the strip they already count as the top's own.
* The FIFOs' read data (66 nets) and the DAQ port's register (35) crossed the
  centre, where the DAQ pins stood.

Changes
-------

* The lanes are read in pairs (``rtl/zsd_lane_pair.sv``): lanes 0 and 1
  share one buffer-read, one directory-read and one register-answer bus to
  the centre, and so do lanes 2 and 3. Synthesis keeps the module whole
  (``kept_modules`` in ``flow/zsd_top.tcl``), since flattened, the pair's
  select merged into the builder's four-lane select. On top 35's placement
  the west pair's 469 cells have a median x of 2265.6 um (lane 1's bus pins
  run from 2080 to 2500 um) and the east pair's 471 cells 3639.4 um (lane 2's
  from 3340 to 3760 um).
* ``cfg_wdata`` carries 13 bits.
* The FIFOs stand under the macro stacks of lanes 0 and 1, and the DAQ pins
  between them. Only the west ports' buses and lane 0's pass the FIFOs.
* The die is 4:1 (5040.00 x 1257.16 um), which leaves a strip of 287 um.

After: tops 34 and 35
---------------------

Top 34 is the new outline with the RTL of top 33, top 35 the new outline
with the lane pairs and the narrow ``cfg_wdata``. Both are placements with
the placed lane 22 as the abstract; the cuts are at the new positions.

.. list-table::
   :header-rows: 1

   * - run
     - FIFO 0 (417)
     - lane 0 pins (921)
     - FIFO 1 (1677)
     - lane 1 pins (2181)
     - centre (2520)
     - lane 2 pins (3441)
     - lane 3 pins (4701)
   * - top 34, all nets
     - 208
     - 384
     - 602
     - 558
     - 643
     - 527
     - 235
   * - top 35, all nets
     - 186
     - 353
     - 582
     - 510
     - 563
     - 374
     - 212
   * - top 35, ``eb_buf_rdata``
     - 0
     - 0
     - 48
     - 48
     - 0
     - 0
     - 48
   * - top 35, ``cfg_wdata``
     - 0
     - 8
     - 13
     - 13
     - 13
     - 13
     - 13

The pairs' outputs are the top's own nets, which is why that row rises while
the total falls. The densest cut of top 35 is at FIFO 1 (582 nets), where
lane 0's buses pass under and over the macro.

A global route of each placement (outside the flow, with the flow's layer
adjustments, before the clock tree) gave:

.. list-table::
   :header-rows: 1

   * - run
     - Metal3 use
     - Metal5 use
     - overflow
     - wirelength (um)
   * - top 33
     - 30.5%
     - 29.7%
     - 0
     -
   * - top 34
     - 41.8%
     - 36.1%
     - 0
     -
   * - top 35
     - 36.5%
     - 29.9%
     - 0
     -

A placement's global route does not yet see the clock tree and the timing
repair, which gave top 22 its overflow, so the outline was judged at the
route stage's global route next.

Trial routes at 6.34 mm2
------------------------

Top 35 went through its clock tree on the views of lane 22's routed
database before its ECO rounds (lane 22 is the lane of the 290 um strip),
and then through the route stage up to its global route and its repair
(``ROUTE_TO=global``). Each trial changed one thing.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route
     - after its repair
   * - top 35
     - none
     - no overflow; setup -1.565 ns at the slow corner (release_timer to
       candidate_key), -4.005 ns with the capacitance scaled by 1.5
     - ``DPL-0036``: 30 of repair_design's repeaters not placed, all in
       the channels beside the lanes at y = 680 to 740 um
   * - top 36
     - the channels closed by a global-route region adjustment
     - no overflow
     - ``DPL-0036``: 14 repeaters not placed
   * - top 37
     - the channels obstructed on Metal2 to TopMetal1
       (``flow/top_channels.tcl``)
     - overflow 29 (Metal5 24), in 11 cells at FIFO 1's west end, x = 1296
       to 1303 um, where lane 0's buses pass over and under the macro
     - not reached
   * - top 38
     - the FIFOs' Metal5 straps 30 um apart instead of 15 um
     - no overflow (Metal3 40.4%, Metal5 36.0%); setup -0.852 ns, -2.751 ns
       scaled
     - repair_timing left -1.056 ns (scaled); the incremental route then
       stopped on ``GRT-0232`` (routing congestion too high)

In top 35 the global route took about 30 strip nets up one channel, along
the rows north of the lanes and down another; the repeaters that
repair_design put on those detours stood where no row is. Closed channels
and sparser straps gave the route a clean start, but the repair's buffers
and resized cells in the builder's rows left more than the incremental
route could clear. The strip of 287 um is short of tracks once the design
is repaired, which is the cause that limits the die area: the next
outline plans a 330 um strip (die 5132.16 x 1279.84 um, 6,568,344 um2,
4.01 to 1).

At that outline the placement (top 39, on lane 23's placed abstract) gave
these counts and a global route with no overflow (Metal3 31.3%, Metal5
27.8%):

.. list-table::
   :header-rows: 1

   * - cut
     - FIFO 0 (417)
     - lane 0 pins (921)
     - FIFO 1 (1700)
     - lane 1 pins (2204)
     - centre (2566)
     - lane 2 pins (3487)
     - lane 3 pins (4770)
   * - all nets
     - 186
     - 361
     - 475
     - 516
     - 596
     - 369
     - 210

Route stage at 6.57 mm2
-----------------------

Top 39 went through its clock tree on lane 23's ``6_final`` views and
through the route stage up to its global route and repair. The route kept no
overflow before and after the repair (Metal3 35.2%, Metal5 32.5%), and the
stage stopped at its gate::

    Error: top_route.tcl, 223 setup slack of -0.421 ns at the global route

The worst paths run from ``u_event_builder.status_full[7]`` (lane 3's status
arrival register) to ``candidate_key``, through repeaters of 2.7 mm. The
placement had drawn the builder west, toward the FIFOs' output stage and the
DAQ pins between the FIFOs, while lane 3's status registers stayed by lane
3's pins. An inclusive region that held the builder at the centre made
``repair_design`` stop at placement (``RSZ-2008``, wire step options empty),
and was dropped. With the DAQ pins within 250 um of the centre instead (top
40), the same stage ended with setup +0.033 ns and hold -0.024 ns before the
hold repair of later stages, and no overflow.

.. list-table::
   :header-rows: 1

   * - run
     - DAQ pins
     - overflow after repair
     - setup after repair (ns)
     - worst path
   * - top 39
     - between the FIFOs
     - 0
     - -0.421
     - ``status_full[7]`` to ``candidate_key[14]``
   * - top 40
     - centre, +/- 250 um
     - 0
     - +0.033
     - ``release_timer[19]`` to ``candidate_key[63]``

