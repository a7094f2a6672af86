Lane area by cause
==================

The lane's cells grow from 265,349 um2 after synthesis to about 391,000 um2
in the final database. ``make area-split`` (``scripts/area_split.tcl``)
follows that growth through the databases of one build. Each cell gets a
category from its instance name and master in the stage where it first
appears, and that stage is charged with its area. A cell that a later stage
removes comes off its own category there. A cell that keeps its name and
takes another master counts as resizing, or as scan replacement where a plain
flop becomes a scan flop. Fillers are not cell area and are left out, as are
the three SRAMs. The kit has no tap cells, so none are counted.

The base of 265,349 um2 is the synthesized netlist without the 2,408 buffers
of logic mapping, which the floorplan removes, and it equals the floorplan's
own figure. The script fails when a database is missing, when a cell falls
in no category, when the causes of a stage do not add up to its change in
area, or when the base differs from the floorplan's figure.

Command::

    make area-split     # writes build/checks/area_split.txt

Run
---

The run read the build of commit d05d551, whose lane flow is that of release
1.0, under ``build/zsd_lane``: ``1_synth.v`` with ``synth_stat.txt``, then
``2_floorplan.odb`` to ``6_final.odb`` and the three sign-off ECO rounds,
``7_eco.odb`` to ``9_eco.odb``. That build's final lane has 391,001 um2 of
cells, 663 um2 fewer than release 1.0's lane 26 (391,664 um2), which was
built by the same flow on another machine. The run passed::

    Base: 265348.7 um2 without the 24839.1 um2 of mapping buffers (floorplan: 265348.7 um2, planned final 385866.4 um2)
    Final 9_eco: 391001.4 um2, 125652.6 um2 or 1.474 times the base
    Scan replacement: 2403 x sg13g2_sdfrbpq_1 (63.504) for sg13g2_dfrbpq_1 (48.989), 34880.0 um2
    Useful skew: 547 buffers on 179 registers
    Hold cells: 16 on 16 macro input pins, 287 elsewhere

.. list-table:: Cell area by stage
   :header-rows: 1

   * - stage
     - database
     - cells
     - cell area (um2)
     - change (um2)
     - change by cause (um2)
   * - synthesis
     - ``1_synth.v``
     - 21,061
     - 290,188
     -
     - includes 2,408 mapping buffers (24,839)
   * - floorplan
     - ``2_floorplan.odb``
     - 19,015
     - 302,856
     - +12,668
     - scan replacement +34,880, tie cells +2,627, mapping buffers -24,839
   * - power grid
     - ``3_pdn.odb``
     - 19,015
     - 302,856
     - 0
     -
   * - placement
     - ``4_place.odb``
     - 24,661
     - 349,058
     - +46,202
     - repair_design in placement +39,198, repair_design +4,320, port
       buffers +2,439, repair_timing +151, resizing +94
   * - clock tree
     - 833
     - 28,196
     - 28,196
     - 47
     - 22.4%
       repair_design +728, resizing +475, repair_timing +118,
       repair_design in placement -22
   * - global route
     - ``6_1_global.odb``
     - 25,891
     - 384,221
     - +1,437
     - resizing +842, antenna diodes +250, repair_timing +247, hold cells +98
   * - detailed route
     - ``6_route.odb``
     - 25,891
     - 384,221
     - 0
     -
   * - ECO stage
     - ``6_final.odb``
     - 25,913
     - 384,996
     - +775
     - resizing +532, hold cells +114, clock tree +47, repair_design +44,
       antenna diodes +38
   * - ECO round 1
     - ``7_eco.odb``
     - 26,493
     - 390,522
     - +5,527
     - useful skew +4,736, hold cells +359, ECO electrical buffers +211,
       port buffers +87, antenna diodes +71, repair_design +36, resizing +27
   * - ECO round 2
     - ``8_eco.odb``
     - 26,526
     - 390,849
     - +327
     - useful skew +136, hold cells +65, ECO electrical buffers +62,
       antenna diodes +49, repair_design +15
   * - ECO round 3
     - ``9_eco.odb``
     - 26,543
     - 391,001
     - +152
     - useful skew +91, hold cells +33, antenna diodes +22, repair_design +7

In the table of causes, the area is that of the cells in ``9_eco.odb`` at
their final masters, and the growth is the area each cause added over the
base, less what later stages removed. Scan replacement and resizing change
the masters of cells counted in other rows, so they have growth and no area
of their own. The ECO column is the part of the growth from the ECO stage
and the three rounds.

.. list-table:: Causes of the growth, ``9_eco.odb`` against the base
   :header-rows: 1

   * - category
     - cells
     - area (um2)
     - growth (um2)
     - of it in the ECO (um2)
     - share of growth
   * - synthesized logic
     - 16,248
     - 148,385
     - 0
     - 0
     - 0.0%
   * - synthesized flops, all scan flops
     - 2,403
     - 152,655
     - 0
     - 0
     - 0.0%
   * - scan replacement
     -
     -
     - 34,880
     - 0
     - 27.8%
   * - tie cells
     - 364
     - 2,642
     - 2,627
     - 0
     - 2.1%
   * - port buffers
     - 342
     - 2,526
     - 2,526
     - 87
     - 2.0%
   * - clock tree
     - 833
     - 28,196
     - 28,196
     - 47
     - 22.5%
   * - useful-skew buffers
     - 547
     - 4,962
     - 4,962
     - 4,962
     - 3.9%
   * - hold cells at macro inputs
     - 16
     - 261
     - 261
     - 0
     - 0.2%
   * - hold cells elsewhere
     - 287
     - 4,687
     - 4,687
     - 572
     - 3.7%
   * - repair_design in placement
     - 4,757
     - 40,272
     - 39,177
     - 0
     - 31.2%
   * - repair_design buffers
     - 600
     - 5,198
     - 5,149
     - 102
     - 4.1%
   * - repair_timing buffers
     - 52
     - 515
     - 515
     - 0
     - 0.4%
   * - ECO electrical buffers
     - 15
     - 272
     - 272
     - 272
     - 0.2%
   * - antenna diodes
     - 79
     - 430
     - 430
     - 180
     - 0.3%
   * - resizing (525 cells up, none down)
     -
     -
     - 1,970
     - 559
     - 1.6%
   * - total
     - 26,543
     - 391,001
     - 125,653
     - 6,780
     - 100.0%

Where the area went
-------------------

Three causes make 81% of the growth. Timing-driven global placement keeps the
buffers of its own ``repair_design`` (``place*``), 4,757 cells of which 3,891
are ``sg13g2_buf_1``, put in for fanout::

    [INFO RSZ-0035] Found 776 fanout violations.
    [INFO RSZ-0038] Inserted 3890 buffers in 822 nets.
    [INFO GPL-0107] Timing-driven: repair_design delta area: 43768.770 um^2 (+12.73%)

Scan replacement swaps each of the 2,403 ``sg13g2_dfrbpq_1`` for an
``sg13g2_sdfrbpq_1`` of 14.515 um2 more, so the flops grow from 117,720 um2
to 152,655 um2 (the last 54 um2 are flops resized to size 2). In the clock
tree, 480 of the 833 cells are ``sg13g2_buf_16`` (21,773 um2): each of the
code tables' 89 gated clock nets has three of them, a root and two
first-level buffers (267 cells), and 57 more are the tree builder's delay
buffers (``delaybuf*``). The tree's 126 ``clkload*`` cells are its balancing
loads, and the macro branch takes 8 buffers.

The floorplan plans the cells as 1.41 times the base plus two delay cells for
each of the 359 logic-driven macro inputs (11,725 um2), or 385,866 um2 in
all. With the macro branch clocked ahead of the registers, hold repair puts
only 16 delay cells at macro inputs, and 287 hold cells elsewhere. The cells
grow 1.474 times, and the hold allowance covers most of the difference: the
plan is 5,135 um2 under this run. The ECO stage and the three rounds add
6,780 um2, 5.4% of the growth, nearly three quarters of it useful-skew
buffers.

Not covered
-----------

Fillers (49,818 cells and 511,759 um2 in ``9_eco.odb``) and the SRAMs
(192,189 um2) are left out of every figure. Resizing is not split between
``repair_design`` and ``repair_timing``, which resize in the same stages. A
hold cell counts at a macro input when it, or the hold cells after it, drive
a macro pin in the stage where it appears. Cell areas come from the LEF, so
the synthesized netlist reads 290,188 um2 where ``synth_stat.txt`` gives
290,116 um2 from the Liberty areas. The top is not split.

Top outline of release 1.0
--------------------------

The top's die is 1279.84 um high: the south core margin of 3.78 um, the strip
of 325.08 um, the lane of 910.98 um and 40.00 um of halo, rows and margin
north of the lanes. Its width of 5132.16 um holds four lanes of 1243.20 um,
three channels of 39.84 um between them, and 19.68 um at the west end and
20.16 um at the east end.
