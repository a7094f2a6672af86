Area recovery to 6.4 mm2
========================

Release 1.0's die was 5132.16 by 1279.84 um, 6,568,344 um2 against the goal
of 6,400,000 um2. Its height was the south margin (3.78 um), the strip
(325.08 um), the lane (910.98 um) and 40.00 um north of the lanes, and its
width four lanes of 1243.20 um, three channels of 39.84 um and 19.68 and
20.16 um at the ends (:doc:`area_split`). At that width every 10 um of
height is 51,322 um2 of die, and at that height every 10 um of width is
12,798 um2. The die was 168,344 um2 over the goal.

What the figures point at
-------------------------

We looked at three places where the die could shrink.

The lane's growth of 1.474 from synthesis to ``9_eco.odb`` is 81% scan
replacement, the clock tree and the fanout buffers of timing-driven
placement (:doc:`area_split`). None of these is idle: the flops must be scan
flops, the clock tree meets the lane's skew and slew, and the placement's
buffers hold the kit's fanout limit of 8. Hold cells at macro inputs are 16
cells (261 um2) and the ECO rounds 6,780 um2, 1.7% of the lane's cells, so
upsizing and hold cells that could go are worth at most about 1% of lane,
about 3,900 um2 of lane cells and 7,500 um2 of lane at 52%, and each costs
a new lane closure. We left
the lane's cells as they were.

The strip failed at 287 um in release 1.0 (tops 35 to 38, :doc:`strip_demand`)
and is kept at 86 rows.

The rows north of the lanes and the channels between them hold no logic of
the lanes. The link ports need a buffer each in the top, because sign-off's
``electrical`` check wants a buffer or pad at every port that switches (72
link ports failed it on tops 26 to 30, design review I8). Those buffers and
their hold cells stand in the rows north of the lanes, above the link pins,
which lie within 33 um of each lane's centre. The channels between the lanes
are obstructed to routing and kept free of cells (``flow/top_channels.tcl``),
so 39.84 um of each was width that carried nothing.

The new outline
---------------

The die keeps the strip, the lane and the 19.68 um at the west end, where
the register and test ports' wires turn south past FIFO 0's west end. The
channels shrink to 4.80 um, inside the lanes' 4 um halos, the east end to
4.80 um, and the rows north of the lanes from seven to five. The outline is
then 5011.68 by 1270.08 um, 3.946 to 1 and 6,365,235 um2, within the
floorplan check's 3.8 to 4.2. ``flow/zsd_top_floorplan.tcl`` now derives the
outline from the strip's rows, the north rows and the gaps beside the lanes,
and stops when the aspect ratio leaves 3.8 to 4.2.

The five north rows are fed by the grid as it stands. With the new height
``pdngen`` puts a VSS strap on TopMetal2 at y = 1248.00 to 1252.00 um and a
VDD strap at 1262.78 to 1266.78 um over the rows, and 66 TopMetal1 stripes of
each net join them to the rails. In release 1.0's outline three rows left
the TopMetal1 stripes no room (PDN-0179). That was not looked into again:
five rows were built on the new outline's grid, and fewer were not tried.

Antenna diodes at the lane's inputs
-----------------------------------

The kit's antenna deck with its diode term taken out (``signoff help
closing``, ihp-sg13g2) marked gates inside lanes 1 and 2 of top 43 near their
south pins, up to a ratio of 340.3. On the lane's own GDS, from release
1.0's lane flow rebuilt at commit d05d551, the same deck marks nothing, so
the top's wires to the lane pins make the ratio. The lane's abstract has no
antenna figures, so neither level's repair sees those gates. The lane now puts an ``sg13g2_antennanp``
beside each of its 98 input pins, the clock aside, before its global route
(``flow/global_route.tcl``), and its own route joins it to the pin's net on
the lower metals.

Runs
----

The lane and the top were built on this machine in working copies of the
commits, each stage by ``make``, and are numbered on from release 1.0.

- Lane 27 is the lane flow of commit 5b2e873 (the diodes at its inputs),
  run from the ``5_cts.odb`` of release 1.0's lane flow, rebuilt here at
  commit d05d551, since the stages up to the clock tree did not change. A
  fresh clone of commit 5b2e873 with an empty build folder later ran ``make signoff``, and its lane's ``9_eco.odb`` has the
  same checksum as lane 27's. That run was stopped in the top's route, once
  top 44 had shown the port-skew failure below, because it could not end in
  a sign-off.
- Top 44 is the top of commit 5b2e873 on lane 27's views, from synthesis to
  ``10_jogs.odb``. Its global route had no overflow, and its detailed route
  ended with no violation. Its sign-off run passed ``slack`` and failed
  ``clocks``: five register port flops stood 0.536 ns after the mean clock
  arrival of the port registers at the slow corner (``u_reg_port.address_q[14]``
  at 4.360 ns against 3.824 ns), against 0.5 ns. The third ECO round had
  resized only the two clock buffers over 0.15 ns of slew on their paths. The
  run did not finish: its folder was moved aside while it went on, and its
  ``lvs`` had stopped for want of the lane's sign-off in that build folder.
- Top 45 is top 44's ``8_eco.odb`` through the third ECO round of commit
  723da7b, which resizes every clock buffer under size 16 on a late port
  register's clock path (30 buffers), then the jog stage and the GDS. The
  round was run by hand with ``make``'s command line for it, since ``make``
  would have rebuilt the lane's ECO rounds, whose stamp counts
  ``flow/signoff_eco.tcl`` although the change does not reach the lane.

Results
-------

Lane 27's sign-off run (``signoff run -j 4``) ends **SIGNOFF PASS** with 30
checks passed. Top 45's ends with every check passed but ``record``, whose
figures were those of release 1.0, and ``goals`` passes on the die area::

    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       16 of 19 items passed, 0 s
            fail die_area_um2: 6.3652e+06, recorded as 6.5683e+06 (within 1.31e+05)

The ``--record`` runs of both levels then wrote ``runs/signoff.csv``, and the
``--release`` runs pass at both levels: the lane with 30 checks (``record``
17 of 17), the top with 31 (``record`` 19 of 19), with ``signoff/pending``
empty (:doc:`signoff_runs`, "Lane 27 and top 45").

.. list-table:: Release 1.0 against the new layout
   :header-rows: 1

   * - figure
     - 1.0 (lane 26, top 43)
     - new (lane 27, top 45)
   * - die
     - 5132.16 x 1279.84 um, 4.01 to 1, 6,568,344 um2
     - 5011.68 x 1270.08 um, 3.95 to 1, 6,365,235 um2
   * - lane: setup, hold
     - +0.281 ns (slow), +0.040 ns (fast)
     - +0.275 ns (slow), +0.040 ns (fast)
   * - top: setup, hold
     - +0.176 ns (slow), +0.108 ns (fast)
     - +0.227 ns (slow), +0.118 ns (fast)
   * - flat timing: setup, hold
     - +0.025 ns (slow), +0.037 ns (fast)
     - +0.051 ns (slow), +0.030 ns (fast)
   * - lane cells
     - 26,623, 391,664 um2, 52.4%
     - 26,680, 391,838 um2, 52.4%
   * - top cells
     - 372,255 um2
     - 19,429, 369,700 um2
   * - power, the benches' workload at the typical corner
     - lane 26.70 mW, top 134.74 mW
     - lane 26.60 mW, top 134.92 mW
   * - IR drop, summed (``make ir-total``)
     - VDD 0.178%, VSS 0.192%
     - VDD 0.177%, VSS 0.190%
   * - top: port skew (slow, ``func``), clock slew
     - 0.434 ns, 117.0 ps
     - 0.327 ns, 119.9 ps
   * - mutants caught
     - lane 27 of 30, top 28 of 30
     - lane 26 of 30, top 28 of 30

The lane's mutant count moves with the proofs that finish in time: on this
machine the lane's run caught 26 of 30 (survivors 5, 12, 19 and 28), one
over the bar of 85%, as did a clean build of release 1.0 on another machine.

The own checks ran on lane 27 and top 45 (``make flat-timing``, ``make -k
ir-total dft-final check-floorplan check-floorplan-final``) and all pass:
flat timing in every mode at both corners, 20 chains with 4,970 bits
shifted through each, four-state over 904 cycles on the RTL and the
netlists, MBIST in 5,795 cycles (5,988 with a fault found), and the
floorplan checks with the lane at 52.4% and the top at 3.946 to 1.

Flat timing's margin
--------------------

Flat timing's worst setup path, from ``u_mbist_ctrl.scan_lane[0]`` to the
clock gate ``_14743_``, reads +0.051 ns with the kit's Liberty and +0.227 ns
with the Liberty that sign-off reads (``LIB_DIR``), which is what the top's
own sign-off reads on the same path. The gap is the Liberty revision alone:
the data arrives 0.169 ns later with the kit's cells, and the gate's setup
differs by 0.001 ns. The lanes' netlists and parasitics add nothing to it.
On top 44 the two readings were +0.078 and +0.256 ns.

Antennas
--------

The kit's antenna deck with its diode term taken out, as above, ran with
KLayout on two threads on lane 27's GDS (6 minutes) and on top 45's GDS with
the lane's GDS in each lane instance (13 minutes). Neither marks a gate: no
cumulative ratio is over 200, so none is near the 220 that may stand. The
deck reports only the gates over 200, so the worst ratio under it is not
known. Top 44's GDS, before the third round was run again, gave the same.

What is not done
----------------

A clean ``make signoff`` of commit 600cf0c, which holds 723da7b's flow, ran
afterwards (:doc:`clean_build`). Its lane, lane 28, signs off; its top, top
46, fails ``record`` alone, since the lane's placement did not repeat lane
27's and the top's antenna repair then left three more diodes under an
exception. So the layout is not yet release 1.1. Fewer than five north
rows, narrower channels than 4.80 um and the lane's own growth were not
tried, since the die meets the goal with 34,765 um2 to spare.
