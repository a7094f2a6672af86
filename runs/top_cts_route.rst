Top clock tree and routing
==========================

``make top-cts`` runs ``flow/top_cts.tcl`` on the placed top and writes
``build/zsd_top/5_cts.odb``; ``make top-route`` runs ``flow/top_route.tcl``
on that and writes ``build/zsd_top/6_route.odb``. Both load the slow and the
fast corner in one session, with the lane's timing views of each from
``TOP_LANE_VIEWS`` (``build/zsd_lane/final`` by default). After each stage
``flow/top_clock_report.tcl`` reads the database one corner a session and
gives the clock arrivals at the top's registers, the lanes' ``clk`` pins and
the FIFOs' clock pins, with the worst paths into and out of the lanes. The
placement keeps the placed lane's views, whose clock is ideal like the placed
top's, so a tree that clocks the top's registers the lane's insertion delay
after the lanes' pins times the same paths as the placement did.

The routed lane's views did not exist yet. Every run here used views
written, one corner a session, from the lane's clock-tree database of the
same floorplan (``build/zsd_lane/5_cts.odb``, clock propagated, placement
parasitics), kept apart under ``build/``: lane 8's for top 11 to 15 and
lane 9's from top 16 on. The stages from top 16 on were run with the
recipes of ``mk/top.mk`` and the Makefile, but by hand from top 18 on,
because a changed ``rtl/zsd_parser.sv`` would have made ``make`` rebuild the
lane.

Runs
----

Overflow is the global router's total. A diagnostic route uses three
congestion iterations and no antenna cells; the flow's own uses 50. Timing is
after repair, setup and hold as the worst of both corners in the stage's
session.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placement WNS (ns)
     - tree WNS / hold (ns)
     - overflow
   * - top 10
     - as placed before this work, FIFOs side by side at the centre
     - -0.019
     -
     - 16,977 (diagnostic)
   * - top 11
     - FIFOs on both sides of lane 1's south pins
     - +0.365
     - +0.006 / +0.091
     - 9,131 (diagnostic)
   * - top 12
     - top 11 with the FIFOs' Metal5 straps at a 45 um pitch
     - +0.365
     -
     - 6,511 (diagnostic)
   * - top 13
     - top 12 placed at a density of 0.45
     - -0.630
     -
     - router stopped (GRT-0229)
   * - top 14
     - FIFOs between lanes 0 and 1 and between lanes 2 and 3, straps at 45 um
     - +0.392
     - +0.024 / +0.067
     - 313 (diagnostic)
   * - top 15
     - top 14 with the straps at 15 um again
     - +0.392
     - +0.024 / +0.067
     - 388 (diagnostic), 2,965 in the flow
   * - top 16
     - lane 9, the top's new netlist with 14 inserted clock gates
     - -0.148
     - +0.031 / +0.080
     - 3,447 (diagnostic)
   * - top 17
     - design repair again after hold repair
     - -0.148
     - +0.031 / +0.080
     -
   * - top 18
     - top 17 routed with 70% of Metal3
     -
     -
     - 649 (diagnostic)
   * - top 19
     - 260 um of rows under the FIFOs, strip 408.24 um
     - +0.054
     - +0.143 / +0.056
     - 645 (diagnostic)
   * - top 20
     - top 19 routed with 70% of Metal3
     -
     -
     - 392 (diagnostic)
   * - top 21
     - FIFOs 40 um below the lanes, 240 um of rows under them, 70% of Metal3
     - -0.017
     - +0.001 / +0.081
     - 654 in the flow
   * - top 22
     - no cells between a FIFO and the lanes
     - +0.022
     - 0.000 / +0.053
     - 0
   * - top 23
     - top 22 with repair at the global route, routed
     - +0.022
     - 0.000 / +0.053
     - 0
   * - top 24
     - nets of the clock structure renamed, constraints read after the estimate
     - +0.022
     -
     - stopped (EST-0104)
   * - top 25
     - the technology LEF's via resistances in every estimate, antennas repaired again after the detailed route
     - +0.022
     - -0.001 / +0.091
     - 0
   * - top 28
     - lane 20's views; the routed lane's LEF as the lane's master; repeater chains taken out before the global route
     - -0.041
     - -0.374 / +0.099
     - 0
   * - top 29
     - top 28's placement; tree buffers every 100 um on the trunks
     - -0.041
     - +0.002 / +0.099
     - 0
   * - top 30
     - top 29 with the lanes' registers clocked 0.2 ns ahead of the top's
     - -0.041
     - +0.002 / +0.099
     - 0
   * - top 31
     - link ports buffered in seven rows above the lanes; recovery timed in every stage
     - +0.090
     - +0.029 / +0.100
     - 0
   * - top 32
     - top 31's flow from a clean build, with the ECO's net repair and a third ECO round
     - +0.090
     - +0.029 / +0.100
     - 0

Congestion at the strip's centre
--------------------------------

A global route of top 10's placement with the flow's layer adjustments left
16,977 of overflow, 12,013 of it horizontal. Counted in boxes of 200 by
50 um, it lay at x 1,800 to 3,600 um in the strip and over lane 2:

.. figure:: top_route_congestion_top10.png

   Top 10's global route, one pixel to a routing cell of 7.2 um, coloured
   where the use reaches the capacity. The lanes have no capacity of their
   own and show as full.

Three causes showed in the report's nets and capacities:

- Lane 1's south pins (x 2,021 to 2,341 um) stood over FIFO 0, which blocks
  Metal1 to Metal4. Its buses (``lane_event``, ``buf_rdata``,
  ``cfg_rdata``, ``lane_mask``) had no vertical track across the macro, and
  most of the 4,964 of vertical overflow lay over FIFO 0 and in the 20 um
  above it.
- Over each FIFO the memory grid's Metal5 straps leave a horizontal capacity
  of 2 or 3 a routing cell, against 20 to 22 in the rows, so the buses that
  ran west from lane 2 over FIFO 1 found no room either.
- Nets that found no room in the strip were routed across lane 2, where no
  layer has capacity. In top 11, 22 such nets made about 3,000 of the
  overflow.

Top 11 put the FIFOs on both sides of lane 1's pins, so that lane 1's buses
come straight down between them (9,131). The straps at a 45 um pitch took
that to 6,511 (top 12), but the overflow now lay under FIFO 1, x 2,400 to
3,200 um, where the builder sat under the macro. A lower placement density
(top 13) cost 1 ns of setup, and the router stopped with an internal error.
Top 14 moved the FIFOs into the gaps between lane 0's and lane 1's pins and
between lane 2's and lane 3's, leaving the gap between lane 1's and lane 2's
pins, where all four lanes' buses meet the builder, without a macro: 313.
With the straps back at 15 um it was 388 (top 15), so the pitch no longer
mattered and the grid keeps it. The floorplan computes the gaps from the
lane's abstract, so they follow the lane's pins.

In the flow, with the antenna cells and 50 iterations, top 15 still ended at
2,965 after about 50 minutes, and top 16, on lane 9's abstract and the new netlist,
had 3,447 in a diagnostic route after the tree. It lay at the builder itself,
x 2,600 to 3,100 um, and at FIFO 0's ends:

.. figure:: top_route_congestion_top16.png

   Top 16's global route after the tree.

About 1,400 nets of the four lanes' buses and the control buses from the west
end cross the strip's height there, against about 1,050 horizontal tracks in
348 um of rows at 50% of Metal3. Two changes, each measured alone on the same
tree, gave 649 (70% of Metal3, top 18) and 645 (60 um more rows under the
FIFOs, top 19), and both together 392 (top 20). Top 21 took both, with the
FIFOs 40 um below the lanes instead of 20 and 240 um of rows under them, the
same strip of 408.24 um. Its flow route still ended at 654, all of it around
FIFO 0. The placer had put register-port cells (``reg_rdata``, ``reg_ack``)
and clock buffers into the rows between FIFO 0 and lane 1, from where they
reach the strip only round the FIFO's ends or over it on TopMetal1: 272 of
vertical overflow over FIFO 0. Top 22 keeps those rows free of cells, with a
gap for the clock and reset pins of the lane above, and its global route had
no overflow at the first pass:

.. code-block:: text

    Total          1628224        435368           26.74%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3563654 um

The die is now 4,784.64 by 1,378.36 um (3.5 to 1), 60.5 um taller than top
16's, and the top's cells take 75% of the core with the lanes and FIFOs.

Clock structure
---------------

``clock_tree_synthesis`` builds the tree of the top's 2,878 registers, 956
of them ungated and the rest behind 44 clock gates, with the lanes' and the FIFOs' clock pins taken off the clock
net while it runs. Leaves take eight sinks at most and buffers stand every
200 um, as in the lane. The tree builder gave the first buffer of 14 gated
clocks 16 loads, over the library's fanout limit of 8, so those loads are
split by position between two new buffers.

Afterwards one ``sg13g2_buf_16`` beside the ``clk`` port drives three
branches:

- the register tree's roots, behind a chain of ``sg13g2_buf_8`` stages;
- the lane trunk, an H-tree along the strip's top rows: a buffer midway
  between the outer lanes' ``clk`` pins, a repeater halfway to each pair, a
  buffer midway between each pair, and a leaf under each lane's pin, so that
  every lane's pin has the same buffers and wire behind it;
- the FIFO branch, a root beside the port, a repeater and a leaf beside each
  FIFO's clock pins, behind a chain of ``sg13g2_buf_2`` stages.

The lane's view gives the delay of its own tree from its ``clk`` pin to its
registers (``max_clock_tree_path``): 1.800 ns at the slow corner and 0.826 ns
at the fast one for lane 9. The register branch gets stages until the top's
registers' mean arrival is within 0.05 ns of the lanes' pins plus that delay
at the slow corner, so that a path between a lane and the top starts and ends
on one edge. The FIFO branch gets stages until it is no more than 1.05 ns
ahead of the registers' mean, for the macros' hold, as in the lane (R10). In
top 22::

    Lane insertion delay from its slow view: 1.800 ns
    Balance with 0 delay stages: lanes' clk pins 1.008 ns, registers' mean 2.179 ns, 0.628 ns early
    Balance with 1 delay stages: lanes' clk pins 0.972 ns, registers' mean 2.318 ns, 0.454 ns early
    ...
    Balance with 6 delay stages: lanes' clk pins 0.972 ns, registers' mean 2.810 ns, -0.039 ns early
    FIFO branch with 10 delay stages: 1.822 ns, registers' mean 2.807 ns, 0.985 ns ahead

A view written from a lane without its tree gives several ns here (5.875 ns
from the placed lane's, the delay of one unbuffered net), and the stage
refuses it::

    Error: top_cts.tcl, 28 the lane's view in build/zsd_lane gives 5.87515 ns of insertion delay, so it comes from a lane without a clock tree

Top 22's clock reports, one corner a session:

.. list-table::
   :header-rows: 1

   * - corner
     - top registers, min / mean / max (ns)
     - spread (ns)
     - lanes' pins
     - lanes' registers against the top's mean (ns)
     - FIFO clock pins ahead of the mean (ns)
   * - slow
     - 2.528 / 2.811 / 3.011
     - 0.483
     - 0.965 to 0.977, spread 0.013
     - -0.047 to -0.034
     - 1.049, 0.972
   * - fast
     - 1.138 / 1.235 / 1.428
     - 0.290
     - 0.447 to 0.457, spread 0.010
     - +0.038 to +0.048
     - 0.479, 0.422

``report_clock_skew`` is not used for these figures, because it compares a
register with a lane's pin, whose lead is the design.

Timing after the tree
---------------------

The stage reads ``sdc/zsd_top.sdc`` again with ``::clock_tree_built`` set,
so that port budgets count from the registers' mean arrival, then repairs
design rules, setup, and hold at both corners with a hold margin of 0.1 ns,
repairs design rules again and legalizes. Top 16 showed why the second
design repair is there: setup repair had taken the repeaters out of a 3 mm
net to a west port, whose buffer's input then had a slew of 2.82 ns against
its limit of 2.51 ns.

.. list-table:: Top 22 after the tree, one corner a session
   :header-rows: 1

   * - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - slow
     - 0.000
     - 0
     - +0.125
   * - fast
     - +1.789
     - 0
     - +0.033

Before repair the two corners gave -0.665 ns of setup (TNS -2.256 ns) and
-0.308 ns of hold. Repair added 423 hold buffers. The worst setup endpoints
are the builder's ``candidate_key`` registers (0.000 ns) and the lanes'
``scan_out`` chain ends at the west ports (+0.027 ns from lane 3, 4.4 mm
away); the worst hold is at the lanes' ``link_data`` inputs, fed straight
from the north ports (+0.033 ns). The design area is 4,928,606 um2 (75%).

Global route
------------

``flow/top_route.tcl`` puts an ``sg13g2_antennanp`` beside each lane input
that a top cell drives and beside each top gate that a lane output drives
(1,463 in top 22), legalizes, runs ``pin_access`` and ``global_route``. A
route with overflow stops the stage with its congestion report, as top 15
and top 21 did.

At the global route top 22 read -0.656 ns of setup (TNS -16.735 ns) and
-0.169 ns of hold, and the stage stopped at its limit of 5% of the period.
The worst path ran from ``fetch_slot`` through eight ``sg13g2_buf_1`` of the
placement's buffer tree, 0.33 to 0.44 ns each::

    2.921 ^ u_event_builder.fetch_slot$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
    3.314 ^ u_event_builder.fetch_slot$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    3.614 ^ fanout9947/X (sg13g2_buf_1)
    ...
    6.139 ^ place9686/X (sg13g2_buf_1)
   10.237 v u_event_builder.fetch_mask[24]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   -0.656   slack (VIOLATED)

Top 23 repairs at the global route, between ``global_route
-start_incremental`` and ``-end_incremental``: design rules (26 buffers),
setup (34 cells resized, 10 buffers) and hold with a margin of 0.05 ns
(2 buffers). After it setup is met at +0.004 ns. Hold stays at -0.169 ns
(TNS -4.098 ns at the fast corner) on lane 2's ``link_data`` inputs, which
come straight from their ports and have no row near them for a delay cell::

    1.056 ^ u_mbist_ctrl.address[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    1.066 v u_lane2/link_data[6] (zsd_lane)
    0.680 ^ u_lane2/clk (zsd_lane)
    0.505    1.235   library hold time
   -0.169   slack (VIOLATED)

The port's budget counts from ``u_mbist_ctrl.address[0]``, which the
constraints picked as the register nearest the mean when the stage read them,
before any parasitics were estimated. At the fast corner it is clocked at
1.056 ns, against a registers' mean of 1.235 ns after the tree. The stage now reads them again once the
wires have an estimate, like the tree's stage, and the clock report reads them
after extraction, as sign-off does.

Antennas, filler cells and detailed route
-----------------------------------------

In top 23 ``repair_antennas`` found 178 violations after the global route
and mended them with 209 jumpers and 35 diodes, down to none. Filler cells
(no decap) took 101,561 instances. The detailed route then ran from the
filled database (``ROUTE_FROM=detail``), because the first attempt stopped
at an option that this OpenROAD no longer takes (DRT-0509,
``-bottom_routing_layer``). It converged in four passes and 20 minutes on
four threads::

    [INFO DRT-0199]   Number of violations = 10951.
    [INFO DRT-0199]   Number of violations = 2154.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 20 net violations.
    [INFO ANT-0001] Found 21 pin violations.
    Design area 4937485 um2 76% utilization.

The 20 nets over the antenna ratio after the detailed route reach ratios of
206 to 1,102 against 200: the global route's repair judges the guides, not
the wires that the detailed router lays. The stage now
repairs them again on the routed wires, with the filler cells taken out for
the diodes, and routes again (top 25).

Timing of the routed top
------------------------

The clock report of top 23's routed database, extracted as sign-off does
(the technology LEF's via resistances, the kit's rules, capacitance scaled by
1.12 and 0.88), one corner a session:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - top registers, min / mean / max (ns)
     - lanes' pins, spread (ns)
   * - slow
     - -1.390
     - -188.277
     - +0.043
     - 2.856 / 3.262 / 3.785
     - 1.429 to 1.604, 0.176
   * - fast
     - +1.797
     - 0
     - -0.125
     - 1.240 / 1.389 / 1.673
     - 0.678 to 0.795, 0.116

The worst paths run from lane 0 into the builder (``u_lane0`` to
``u_event_builder.entry_data[374]``, -1.390 ns) and from lane 2's scan chain
end to its west port (``scan_out[8]``, -1.168 ns). In one of them a
``sg13g2_nor2b_2`` beside lane 0's pins drives 1.34 mm of wire to the
builder, 0.391 pF, in 1.877 ns::

    4.730 ^ _08149_/Y (sg13g2_nand2b_1)
    6.607 ^ _08150_/Y (sg13g2_nor2b_2)        0.391 pF, slew 2.503 ns
    7.409 ^ place7617/X (sg13g2_buf_8)

The global route's estimate had given +0.004 ns. The platform's via
resistances, which the estimate used, are a tenth of the technology LEF's,
which the extraction uses; the clock tree, whose every sink is reached
through a stack of vias, lost as much: its registers' spread went from 0.483
to 0.930 ns at the slow corner, and the lanes' pins, equal in the estimate,
now differ by 0.176 ns. Top 25 estimates with the LEF's via resistances in
the tree's and the route's stages, so that both repairs see them.

Some nets of the clock structure had the names of instances (a buffer
``clock_split10483`` and a net ``clock_split10483``), and the SPEF's nodes of
such a net read as that instance's pins (STA-1652), so those nets lost their
parasitics. The figures above come from a copy with the 36 nets renamed; the
tree's stage now names every net it makes with ``_net`` at the end.

Top 25
------

Top 25 is top 22's placement through the present stages: the tree with the
technology LEF's via resistances in its estimate (-0.001 ns of setup,
+0.091 ns of hold, 2.845 ns mean insertion delay at the slow corner, the
lanes' pins 0.013 ns apart), then the route. Its global route reached no
overflow after eight extra iterations. There it read -0.732 ns of setup
(TNS -20.994 ns) and -0.211 ns of hold; repair resized 37 cells and
added 40 buffers and 2 hold buffers, for +0.001 ns of setup, while hold stayed at
-0.211 ns on lane 3's ``link_data`` inputs. ``repair_antennas`` mended 192
violations with 213 jumpers and 25 diodes. The detailed route converged
in 21 minutes to no violation and left 138 nets over the antenna ratio; the
repair on the routed wires put in 200 diodes and 4 jumpers, and a second
detailed route (9 minutes) ended clean with 10 nets left, at ratios of 211
to 875. The stage took 46 minutes in all::

    [INFO DRT-0199]   Number of violations = 7665.
    [INFO DRT-0199]   Number of violations = 422.
    [INFO DRT-0199]   Number of violations = 284.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 10 net violations.
    Design area 4939840 um^2 76% utilization.

Its clock reports, extracted as sign-off does:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - top registers, min / mean / max (ns)
     - lanes' registers against the top's mean (ns)
     - FIFO clock pins ahead (ns)
   * - slow
     - -1.470
     - -221.853
     - +0.011
     - 2.909 / 3.274 / 3.651
     - -0.026 to +0.208
     - 1.287, 1.228
   * - fast
     - +1.797
     - 0
     - -0.165
     - 1.259 / 1.393 / 1.598
     - +0.131 to +0.278
     - 0.572, 0.527

The LEF's via resistances in the estimate did not close the gap between the
global route and the extraction. The worst paths are inside the builder
(``release_timer[4]`` to ``candidate_key[47]``, -1.470 ns) and the lanes'
scan chain ends to the west ports, where the placement's repeaters drive
about 0.35 pF each::

    4.151 ^ place9407/X (sg13g2_buf_2)     0.342 pF
    6.259 ^ place9406/X (sg13g2_buf_1)     0.357 pF, slew 2.242 ns
    8.086 ^ place9405/X (sg13g2_buf_1)     0.279 pF
    8.731 ^ scan_out[10] (out)
   -1.213   slack (VIOLATED)

The extraction gives the long nets of the strip far more capacitance than
the estimate, and the clock tree's wires likewise: the top registers' spread
went from 0.498 to 0.742 ns at the slow corner, and the lanes' pins, 0.013
ns apart in the estimate, are 0.233 ns apart, lane 3 latest. Hold at the
fast corner misses on the lanes' ``link_data`` inputs, which come straight
from their ports and have no row near them for a delay cell.

Tops 26 and 27
--------------

Top 26 is the whole top again, from its floorplan, on lane 15's routed views:
the tree read 2.188 ns of lane insertion delay from the slow view (top 25
had balanced on 1.800 ns from lane 9's), and took 10 delay stages ahead of
the register tree and 13 ahead of the FIFO branch; after its repair it read
-0.374 ns of setup (``candidate_key``) and +0.040 ns of hold. Its global
route repaired with margins of 0.2 ns and 20% and read +0.061 ns of setup
and -0.052 ns of hold (``link_data`` of lanes 2 and 3, RSZ-0064); the
detailed route took 43 minutes.

The first version of the sign-off ECO (``flow/signoff_eco.tcl``) then read
top 26 with the sign-off's parasitics at -1.474 ns of setup, 1.36 ns of it
in four cells on one path: a buffer and two gates of the smallest size
driving 0.44, 0.18 and 0.10 pF of strip wiring between lane 0's
``eb_dir_rdata`` and the builder. Net by net, top 26's global routes
against its sign-off extraction gave:

.. list-table::
   :header-rows: 1

   * - half-perimeter
     - nets
     - extracted over estimated wire capacitance, median
     - total
   * - under 20 um
     - 5,802
     - 0.62
     - 0.63
   * - 20 to 100 um
     - 5,756
     - 0.92
     - 0.95
   * - 100 to 300 um
     - 2,073
     - 1.20
     - 1.31
   * - 300 um to 1 mm
     - 1,110
     - 1.49
     - 1.54
   * - over 1 mm
     - 832
     - 1.87
     - 1.78

A partial sign-off run of top 26's ECO database (``--only parasitics,
slack, electrical, clocks, antenna`` with lane 16's views) read setup -0.853
ns (176 endpoints, lane outputs to the builder's entry registers), output
setup -0.292 ns on one scan output, hold -0.067 ns on 15 ``link_data``
inputs, removal -0.374 ns in ``shift`` on the reset synchronizer, 71 pins
over slew and 31 over capacitance at the slow corner, one register at 164.6
ps of clock slew at the typical corner, and 2 antenna nets.

Top 27 keeps top 26's tree (``5_cts.odb``) and changes the global route's
repair (``flow/top_route.tcl``):

- every layer's wire capacitance 1.5 times the platform's figure for slew,
  capacitance and setup repair, and the platform's figure again for hold
  repair and the reports;
- the 27 rebuffer cells that the placement's setup repair had strung in a
  row on the builder's ``candidate_key`` path (3.4 ns at the slow corner,
  design review I4) taken out by name first.

At 1.5 times the capacitance the global route read -2.682 ns of setup
(against -0.819 ns on the platform's figure); repair inserted 315 buffers
in 286 nets and resized 393 cells, and stopped at -1.156 ns on that measure,
-0.024 ns on the platform's, with hold at -0.062 ns on ``link_data``. The
detailed routes took 41 minutes (111 antenna nets after the first, 1 after
the second). Extracted as the sign-off does, the top's registers span 3.306
to 4.042 ns of insertion delay at the slow corner (0.736 ns), and the lanes'
clk pins lie within 0.086 ns of each other.

Its sign-off ECO (lane 17's views) read -0.842 ns of setup before repair
(``release_timer`` to ``candidate_key[47]``, a chain of ten 3-input NANDs),
-0.565 ns on ``read_return``, -0.570 ns on a scan output, and -0.043 ns of
hold on ``reg_rdata`` outputs; it cloned 6 clock drivers, put 134 buffers on
172 pins within 15% of their limits, resized to -0.239 ns of setup by its
own count, and repaired hold to +0.022 ns with 31 buffers.

Tops 28, 29 and 30
------------------

All three start from one placement (top 28's) and read lane 20's routed
views (``build/zsd_lane/final``, copied from lane 20's run). What changed
since top 26:

- ``flow/lane_master.tcl``: the clock-tree stage swaps the lane's master in
  the database for the routed lane's LEF (6 obstructions replaced by 750).
  Floorplanned with the routed LEF instead, the power grid had stopped on a
  Metal1 channel under lane 0 (PDN-0179).
- ``flow/top_route.tcl``: the 27 rebuffer cells in a row are taken out before
  the global route. Taken out inside the incremental route of the repair, as
  in top 27, they crashed the global router in top 28's first try
  (segmentation fault in ``GlobalRouter::removeNet``).
- ``flow/shift_hold.tcl`` (``6_shift.odb``): between the routing and the
  ECO, ``shift`` is timed on the sign-off's parasitics, and each pin that
  ``rst_n`` reaches with less than 0.1 ns of hold gets a delay cell.
- ``flow/signoff_eco.tcl``: setup and hold margins of 0.15 and 0.10 ns at
  the top (0.05 and 0.03 ns stay for the lane), pins on ``dont_touch`` nets
  and ports skipped by the delay-cell loop with a message, and up to three
  antenna rounds.

Top 29 changes the tree's buffer distance from 200 to 100 um, and top 30
also clocks the lanes' registers 0.2 ns ahead of the top's registers' mean
(``lane_lead``; the balance stopped one 0.1 ns stage past it, at 0.25 ns).
At the slow corner on the placement's estimate:

.. list-table::
   :header-rows: 1

   * - run
     - registers' insertion delay, min / mean / max (ns)
     - spread (ns)
     - lanes' registers against the top registers' mean (ns)
     - tree WNS / hold (ns)
   * - top 28
     - 3.197 / 3.489 / 3.776
     - 0.578
     - about 0
     - -0.374 / +0.099
   * - top 29
     - 3.154 / 3.412 / 3.642
     - 0.488
     - +0.014 to +0.028
     - +0.002 / +0.099
   * - top 30
     - 3.452 / 3.711 / 3.940
     - 0.488
     - -0.271 to -0.284 (fast corner: -0.060 to -0.071)
     - +0.002 / +0.099

A tree built with ``-balance_levels`` alone and 200 um came out the same as
top 28's.

At the global route (setup / hold in ns, worst of the slow and the fast
corner):

.. list-table::
   :header-rows: 1

   * - run
     - before repair
     - before repair, capacitance 1.5 times
     - after repair
     - buffers (design, setup, hold)
     - route time
   * - top 28
     - -0.935 / -0.131
     - -3.002
     - -0.032 / -0.131
     - 321, 150, 5
     - 41 min
   * - top 29
     - -0.608 / -0.060
     - -2.710
     - -0.082 / -0.027
     - 331, 220, 13
     - 45 min
   * - top 30
     - -0.795 / -0.091
     - -2.973
     - +0.023 / +0.002
     - 332, 158, 0
     - 43 min

Top 28's and 29's hold misses are on lane inputs fed straight from the
north-edge ports (``u_lane3/link_data[8]`` and the like), on ``dont_touch``
nets that the repair does not touch. Top 30's lead takes them to +0.002 ns.

The shift stage put 4 delay cells in top 28 (two ahead of the synchronizer's
first stage) and 10 in top 30, whose later register tree asks more of
``rst_n``; the worst removal slack in ``shift`` after it was +0.105 ns (top
28, fast corner).

The ECO (setup / hold in ns with the sign-off's parasitics; after repair by
its own count, with no wire on the nets it changed):

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
     - rule buffers, clock clones
     - detailed route
   * - top 28
     - -1.194 / -0.039
     - -0.512 / +0.029
     - 116, 6
     - 0 violations; antenna nets 16, 1 and 1 after three routes, then a
       fourth route; the sign-off finds none
   * - top 29
     - -0.568 / -0.025
     - -0.336 / -0.025
     - 109, 8
     - 53 violations in its first route's fifth iteration, stopped after 22
       minutes in it
   * - top 30
     - -0.924 / -0.043
     - -0.451 / +0.100
     - 122, 10
     - 0 violations; antenna nets 18, 2, then 0 after three routes; 72
       minutes in all

In every run the worst setup path is the builder's ``release_timer`` to
``candidate_key[47]``: a gate of the smallest size drives 1.3 mm of strip
wire (``_03119_``, 0.36 pF, 1.65 ns), which the ECO's rule buffering takes,
and a chain of ten 3-input NANDs follows. The two registers are clocked
within 0.04 ns of each other (3.830 and 3.788 ns in top 29), but the
derating of 5% on each side of about 3.8 ns of clock tree, with little of it
in common, takes about 0.3 ns of the path.

A slow route is the router's guide-tile iteration: one worker in
``FlexGridGraph::search`` on one thread while the others wait (top 29's
stack). The ECO now writes the database after each of its routes, so a
route stopped later leaves the one before it.

Second ECO
----------

The first ECO times the nets it changes, and those the shift stage changed,
without wires, and top 30's sign-off run found the reset tree 2.4 ns worse
than the ECO had read it. A second round (``8_eco.odb``, the same script on
the first's database and on the SPEF files of top 30's whole run, which are
what ``signoff run --only parasitics`` writes) read -0.943 ns before repair
(recovery on the reset tree; -0.794 ns into ``u_lane3/rst_n``, -0.728 ns in
the builder), cloned 2 clock drivers, put 31 buffers on 35 pins within 15% of
their limits, and ended at -0.041 ns of setup and +0.100 ns of hold by its
own count. Its first detailed route took 57 minutes to 0 violations; the
antenna rounds went from 25 nets to 1 and then none, and the second round's
route spent 12 minutes in one guide-tile iteration. The round took 116
minutes in all. A retry of its first antenna round from the saved database
with another router seed also finished, and is not used. The same round on
top 28 was stopped after 20 minutes in its first route's sixth iteration (43
violations), once top 30's had finished.

Tops 31 and 32
--------------

Top 31 is the flow of commit d863f6d on lane 20's views: the lanes stand 40
um below the die's north edge, and the seven rows above their halo take the
72 link ports' buffers (every port is buffered now); recovery and removal are
timed in every stage; the shift stage puts its delay cells on the reset
synchronizer's bypass multiplexer; the ECO leaves ``repair_design`` out and
scans the routed wires itself; outside ``shift`` the scan inputs are bound
to 24 ns. The die is 4784.64 x 1408.36 um. Placement read +0.090 ns of
setup, the tree +0.029 ns of setup and +0.100 ns of hold, the global route
after repair +0.123 and +0.055 ns; the detailed route ended with no
violation. On the sign-off's parasitics the routed top read -0.670 ns of
setup (an ``sg13g2_a21oi_2`` driving 0.48 pF) and -0.059 ns of hold, and the
shift stage put 5 delay cells. Both ECO rounds ran (``7_eco``: +0.083 ns of
setup and +0.097 ns of hold by its own count). The whole run of its
``8_eco`` was cut short when the machine stopped, and its files were lost
with it; the checks that had reported by then passed, slack and clocks among
them, but for ``electrical`` (75 pins over slew at the slow corner: 38
inputs of the ECO's buffers at 4.18 ns on broadcast nets driven by small
wire buffers, 34 antenna diodes on such nets, and 3 lane-edge diodes that
the first round had given buffers of their own, away from the lane pins
they protect; 3 drivers over the fanout of 8, up to 17) and ``lvs`` (the
lane's passing run had been copied from another build folder, and did not
count for the GDS that the top read).

Top 32 is top 31's flow built again from a clean checkout at commit
2ab690d, the lane included: the lane came out as lane 20 (its whole run
passes its record, every figure equal), and top 32's placement, tree, routes
and shift stage gave top 31's figures (route 11 minutes on 8 threads). Its
ECO takes ``ECO_NET_REPAIR=1`` (``flow/signoff_eco.tcl``):

- an antenna diode that an earlier round gave a buffer of its own goes back
  to the pin it protects;
- a buffer of size under 16 whose loads are over their limits takes size 16,
  and any other driver a buffer beside it for its loads over 100 um away;
- on a port's net, a load over its limit takes every load within 20 um onto
  its buffer, so a lane pin and its diode stay together;
- a net with more than 8 loads, diodes aside, is split into groups of up to
  7 along the strip.

.. list-table::
   :header-rows: 1

   * - round
     - edits
     - setup / hold by its own count (ns)
     - antenna nets after each route
     - time
   * - ``7_eco``
     - 183 pins within 15% of their limits: 117 buffers, 8 of them resized to
       size 16; 6 buffers for two nets of 17 loads (``cfg_ack[1]``,
       ``net11520``); 4 clock drivers cloned; 170 hold buffers
     - +0.083 / +0.097
     - 17, 4, 0
     - 40 min
   * - ``8_eco``
     - 74 pins: 38 buffers; 1 clock driver cloned
     - +0.116 / +0.100
     - 12, 1, 0
     - 36 min
   * - ``9_eco``
     - ``ECO_CHAIN=1``: 46 chain buffers on the configuration nets; 57 pins: 50 buffers
     - +0.184 / +0.101
     - none: its first detailed route stayed over 30 minutes in the 9th
       guide-tile iteration, at 96 violations, and was stopped
     - stopped

A whole run of ``7_eco`` (``runs/signoff_runs.rst``) left hold at one FIFO
scan input (-0.046 ns, fast corner), clock slew on 2 pins (155.67 ps), 8
pins over slew and one over capacitance, and one ``M2.b`` marker; the second
round took all but the slew, and the run of its database (with the jog
stage below) left 15 pins over slew at the slow corner, all of them antenna
diodes at lanes 1 to 3 on the configuration bus (up to 3.685 ns): its
``driver`` plan had put one ``sg13g2_buf_8`` beside the register port for
loads 1.0 to 3.4 mm away. The third round (``ECO_CHAIN=1``) splits a net
whose loads lie in groups over 200 um apart, or over 1 mm from the driver,
into a chain: a buffer at each group, the farthest first, each driving its
group and the next group's buffer on the same side of the driver. It put 46
chain buffers on 15 nets (a first try chained both sides of the driver
into one and was stopped before routing), but its route did not finish, so
the top's final database stays ``9_jogs`` and the slew stays open.

The ``M2.b`` marker of tops 26, 30 and 32 is the router's way into a FIFO
pin that lies between two Metal2 tracks: a vertical wire on the track, a
step of 0.24 um at y = 253.26 um (0.025 um inside the macro's edge), and a
last vertical into the pin. The step's inner corner and the corner where the
last wire meets the pin stand 0.2099 um apart. ``flow/pin_jogs.tcl``, the
top's last stage, moves such a step down onto the horizontal wire that the
net already has one track below, so the last vertical runs straight into
the pin; the new metal lies inside the old jog's outline. On ``8_eco`` it
moved two steps (``net154``, ``net186``, both tie nets of FIFO 1's BIST
pins), and the sign-off's DRC, LVS and routing checks passed on the result.
Moving every such step (seven on ``7_eco``, some of them 10 um down) was
not done, since a longer vertical takes a column that other nets may use.

Top 33
------

Top 33 is top 32's placement (``4_place``, unchanged) through the tree, the
routes and three ECO rounds on lane 21's views (:doc:`signoff_runs`), with
two changes to the flow (commits f13adcc and 2f37582):

- The global route's ``repair_design`` puts a repeater on every wire over
  1,000 um (``-max_wire_length``, ``flow/top_route.tcl``). Top 32's
  configuration bus ran 3.4 mm from one ``sg13g2_buf_8`` to lanes 1 to 3,
  and the global route's estimate had seen no pin over its slew limit there
  while the sign-off's extraction read 3.02 ns against 2.51. The repair
  found 1,084 long wires and put 1,522 buffers on 1,267 nets; each
  configuration net now runs through three segments, each with its lane pin
  and diode. A trial on top 32's tree (``ROUTE_TO=global``, the route stage
  stopped after its global route) read setup +0.126 ns and hold +0.031 ns
  there, against +0.123 and +0.055 ns before, for 1,245 more cells.
- A third ECO round (``9_eco``, ``ECO_PORT_SKEW=0.40``) on the second's
  parasitics, and the jog stage after it (``10_jogs``, the final database).

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time
   * - tree (``5_cts``)
     - setup +0.029 ns, hold +0.100 ns
     - 2 min
   * - global route after repair
     - setup -0.103 ns (TNS -0.196 ns) on the estimate, hold +0.051 ns; no
       overflow
     - in the route
   * - detailed route (``6_route``)
     - no violation; on the sign-off's parasitics setup +0.043 ns, hold
       -0.043 ns, 3 pins over slew (one net at 2.63 ns) and 2 FIFO inputs
       over their 0.60 ns (24 pins over slew on top 32)
     - 13 min
   * - shift stage
     - 5 delay cells on ``rst_n``'s paths
     - 22 s
   * - ``7_eco``
     - 25 pins within 15% of their limits: 22 buffers; 6 fanout buffers; 4
       clock drivers cloned; 133 hold buffers; antenna nets after each
       route 13, 1, 0
     - 13 min
   * - ``8_eco``
     - 3 pins: 3 buffers; 2 clock drivers cloned; antenna nets 11, 0
     - 9 min
   * - ``9_eco``
     - 13 port registers up to 0.537 ns after the mean clock arrival of 65
       (its own count, the kit's Liberty): ``clkbuf_5_2_1_clk_regs``
       (``sg13g2_buf_8``, 0.282 ns of slew into 0.339 pF) takes size 16;
       2 pins: 2 buffers (``buf_rdata[57]`` and FIFO 1's ``A_DOUT[2]``);
       antenna nets 7, 0
     - 11 min
   * - ``10_jogs``
     - one Metal2 step at FIFO 1's pins moved
     - 1 s

The whole run of ``9_jogs`` (the second round and the jog stage) failed on
``clocks``, ``record`` and one ``electrical`` item, and had no pin over
slew at any corner: FIFO 1's ``A_DOUT[2]`` at 65.14 fF against 64 fF, port
registers up to 0.509 ns after the mean (13 of 157, the register port's
``wdata_q`` behind ``clkbuf_5_2_1_clk_regs``), and the record's cell area
(+6.6%) and wire length (+4.3%), which the repeaters changed. Setup
+0.235 ns (recovery), hold +0.099 ns. The third round took the first two,
and ``10_jogs``'s runs (:doc:`signoff_runs`) pass them: port skew
0.369 ns, capacitance at most 62.24 fF.

The port registers' set that the round counts (65, from paths to and from
the ports in ``find_timing_paths``) is not the sign-off's (157); both means
take the lanes' clock pins, about 1.3 ns at the slow corner, so the round's
mean of 3.985 ns (the kit's Liberty) lies near sign-off's 3.771 ns.

Not done
--------

- Top 32's third ECO round (repeater chains on the configuration bus,
  ``ECO_CHAIN=1``) has no routed database: its first detailed route stalled
  in one guide-tile iteration. Top 33 puts repeaters on long wires at the
  global route instead, and no rule of the flow sets ``ECO_CHAIN`` now; the
  code stays in ``flow/signoff_eco.tcl`` and has not run to a routed
  result.

- Top 29's first ECO and top 28's second were stopped in the detailed
  router's guide-tile iterations, after 22 and 20 minutes; neither has a
  database after them.
- The shift stage still does not time functional recovery; since top 31 it
  puts its cells on the synchronizer's bypass multiplexer input, which only
  ``shift`` uses, or on direct pins with recovery slack of 1 ns or more.
- The builder's ``release_timer`` to ``candidate_key`` path keeps its chain
  of ten 3-input NANDs, and about 0.3 ns of it is the 5% derating of two
  long clock paths with little in common.
- The kit's stricter antenna deck was not run on a GDS.
