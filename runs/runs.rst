Runs
====

Timing is at the slow corner (1.08 V, 125 C, with the SRAMs' slow Liberty) in
the functional mode, with ideal clocks and the placement's wire estimate. Hold
is the worst hold slack before the clock tree. From lane 6 on, timing is after
the clock tree and its repair, with propagated clocks, and hold is the worst
of the slow and the fast corner. The top's figures rest on the
lane's placed abstract and timing view and are estimates. Overflow is from a
global route run outside the flow for diagnosis, and is left blank where none
was run. Area is the design area that ``report_design_area`` gives, macros
and lanes included, with its utilization of the core.

From lane 9 on, the figures are those of the stage reached: after the tree
for lane 9, on the global routes for lanes 10, 11 and 14, and from the
sign-off's extraction for lanes 12 and 13 and top 25, with hold as the worst
of the three corners. From lane 16 and top 26 on, they are the sign-off's
own figures for the ECO database, or for tops 27 and 29 the ECO's reading of
the routed database with the sign-off's parasitics; top 29's area is its
routed database's. DRC is the sign-off deck's marker count.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - study
     - lane
     - synthesis, 2, 3 and 4 samples a cycle
     -
     -
     -
     -
     -
     - 268,871 to 310,057 of cells
     - :doc:`lane_cell_count`
   * - lane 1
     - lane
     - placement, no timing repair
     - -2.348
     - -930.3
     - -0.399
     -
     -
     - 622,646 (50%)
     - :doc:`lane_place`
   * - lane 1, repaired
     - lane
     - ``repair_timing`` on lane 1
     - -0.68
     - -132.3
     -
     -
     -
     - 628,627 (51%)
     - :doc:`lane_place`
   * - lane 2
     - lane
     - placement with repair
     - -0.053
     - -0.154
     - -0.408
     -
     -
     - 613,286 (49%)
     - :doc:`lane_place`
   * - lane 3
     - lane
     - placement
     - -0.049
     - -0.081
     - -0.419
     - 788
     -
     - 603,528 (50%)
     - :doc:`lane_place`
   * - lane 4
     - lane
     - placement
     - -0.087
     - -0.157
     - -0.381
     - 1,220
     -
     - 597,344 (50%)
     - :doc:`lane_place`
   * - top 1
     - top
     - placement, routability-driven
     - -3.321
     - -333.6
     - -0.585
     -
     -
     - 5,555,818 (85%)
     - :doc:`top_place`
   * - top 2
     - top
     - placement for timing
     - -0.067
     - -0.165
     - -0.712
     - unfinished after 25 min
     -
     - 5,521,252 (85%)
     - :doc:`top_place`
   * - top 3
     - top
     - placement
     - +0.134
     - 0
     - -0.714
     - 96,131
     -
     - 5,385,784 (85%)
     - :doc:`top_place`
   * - top 4
     - top
     - placement, link ports unbuffered
     - +0.009
     - 0
     - -0.718
     - 74,569
     -
     - 5,385,073 (85%)
     - :doc:`top_place`
   * - top 5
     - top
     - as top 4, strip 347.76 um
     - +0.066
     - 0
     - -0.713
     - 16,565
     -
     - 5,381,863 (79%)
     - :doc:`top_place`
   * - top 6
     - top
     - placement, a channel of 40.32 um
     - +0.102
     - 0
     - -0.716
     - 20,890
     -
     - 5,366,097 (79%)
     - :doc:`top_place`
   * - top 7
     - top
     - placement
     - +0.028
     - 0
     - -0.721
     - 21,876
     -
     - 5,365,412 (79%)
     - :doc:`top_place`
   * - lane 5
     - lane
     - placement, 2 samples a cycle
     - -0.041
     - -0.041
     - -0.508
     -
     -
     - 550,816 (50%)
     - :doc:`spc2_place`
   * - top 8
     - top
     - placement, 2 samples a cycle
     - -0.043
     - -0.068
     - -0.704
     -
     -
     - 4,928,099 (78%)
     - :doc:`spc2_place`
   * - top 9
     - top
     - placement, lane answers gated by their acknowledge
     - +0.114
     - 0
     - -0.705
     -
     -
     - 4,929,330 (78%)
     - :doc:`spc2_place`
   * - lane 6
     - lane
     - clock tree, global route stopped on overflow
     - -0.203
     - -0.244
     - +0.104
     - 1,100
     -
     - 575,778 (52%)
     - :doc:`lane_cts_route`
   * - lane 7
     - lane
     - as lane 6 with the macro channels fenced
     - -0.054
     - -0.054
     - +0.100
     - 3,356
     -
     - 577,054 (53%)
     - :doc:`lane_cts_route`
   * - lane 8
     - lane
     - clock tree with partial blockages over the channels and the corridor, global route stopped on overflow
     - +0.012
     - 0
     - +0.097
     - 703
     -
     - 575,361 (52%)
     - :doc:`lane_cts_route`
   * - top 10
     - top
     - placement, with the views of lane 8's placement
     - -0.019
     - -0.019
     - -0.712
     -
     -
     - 4,929,203 (78%)
     - :doc:`lane_cts_route`
   * - lane 9
     - lane
     - buffer 0 mirrored onto a shared channel, clock gates inserted in synthesis; global route stopped on overflow
     - -0.000
     - 0
     - +0.078
     - 73
     -
     - 576,586 (53%)
     - :doc:`lane_route`
   * - lane 10
     - lane
     - directory mirrored too; global route stopped on setup
     - -0.549
     - -18.552
     - -0.035
     - 0
     -
     -
     - :doc:`lane_route`
   * - lane 11
     - lane
     - repair at the global route, antennas, filler cells
     - -0.023
     - -0.023
     - +0.060
     - 0
     -
     -
     - :doc:`lane_route`
   * - lane 12
     - lane
     - detailed route; sign-off timing only
     - -0.409
     - -5.192
     - -0.196
     - 0
     - 0
     - 577,880 (53%)
     - :doc:`lane_route`
   * - lane 13
     - lane
     - MBIST stop fix; detailed route, ECO, GDS, views; whole sign-off run
     - -0.232
     - -1.081
     - +0.079
     - 0
     - 2
     - 577,192 (53%)
     - :doc:`signoff_runs`
   * - lane 14
     - lane
     - the LEF's via resistances at the tree and global route; stopped at the global route on -0.842 ns, then run again from the tree
     - -0.842
     - -61.660
     - -0.273
     - 0
     -
     -
     - :doc:`lane_route`
   * - lane 15
     - lane
     - directory 8 um above buffer 1, slew and capacitance margins of 30% at the tree; ECO; sign-off layout and timing checks
     - -0.152
     - -0.152
     - +0.070
     - 0
     - 0
     - 578,121 (53%)
     - :doc:`lane_route`
   * - lanes 16 to 20
     - lane
     - lane 15 through the ECO on the sign-off's parasitics, five versions of the script; whole sign-off runs of 17 to 20, lane 20 OPEN on the mutants alone
     - +0.071 to +0.138
     - 0
     - +0.063 to +0.073
     - 0
     - 0
     - 578,876 (53%)
     - :doc:`lane_route`
   * - top 11 to 24
     - top
     - floorplan, tree and routing studies
     -
     -
     -
     - 16,977 to 0
     -
     -
     - :doc:`top_cts_route`
   * - top 25
     - top
     - routed with lane 9's views; whole sign-off run with lane 13's
     - -1.470
     - -221.9
     - -0.165
     - 0
     -
     - 4,937,485 (76%)
     - :doc:`top_cts_route`
   * - top 26
     - top
     - whole top again on lane 15's routed views; route with repair margins; ECO on the sign-off's parasitics; whole sign-off run
     - -0.853
     -
     - -0.067
     - 0
     -
     - 4,942,531 (76%)
     - :doc:`top_cts_route`
   * - top 27
     - top
     - top 26's tree; route repaired on 1.5 times the wire capacitance, repeater chain taken out; ECO not finished
     - -0.842
     - -11.7
     - -0.043
     - 0
     -
     - 4,948,016 (76%)
     - :doc:`top_cts_route`
   * - top 28
     - top
     - top 27's flow on lane 20's views, routed lane LEF as master, shift stage, wider ECO margins; whole sign-off run
     - -0.151
     - -0.233
     - -0.037
     - 0
     - 1 + 10,240
     - 4,956,682 (76%)
     - :doc:`top_cts_route`
   * - top 29
     - top
     - top 28's placement, tree buffers every 100 um; ECO's route stalled
     - -0.568
     - -18.7
     - -0.025
     - 0
     -
     - 4,953,383 (76%)
     - :doc:`top_cts_route`
   * - top 30
     - top
     - top 29 with the lanes 0.25 ns ahead of the top's registers; two ECO rounds, a whole sign-off run after each (after the first: -0.852, -28.63, +0.034); SIGNOFF OPEN
     - -0.383
     - -7.27
     - +0.107
     - 0
     - 1 + 10,240
     - 4,964,320 (76%)
     - :doc:`top_cts_route`
   * - lane 20, rebuilt
     - lane
     - the lane flow from a clean checkout; whole sign-off run, SIGNOFF PASS with lane 20's record
     - +0.098
     -
     - +0.063
     - 0
     - 0
     - 578,892 (53%)
     - :doc:`signoff_runs`
   * - top 31
     - top
     - link ports buffered above the lanes, recovery timed in every stage, shift cells on the bypass input; two ECO rounds; whole run cut short by the machine's stop, its files lost
     -
     -
     -
     - 0
     -
     -
     - :doc:`top_cts_route`
   * - top 32
     - top
     - top 31's flow from a clean build with the ECO's net repair and the Metal2 jog stage; SIGNOFF OPEN (electrical); a third ECO round stopped in its route
     - +0.245
     - 0
     - +0.065
     - 0
     - 0
     - 4,963,820 (74%)
     - :doc:`top_cts_route`
   * - lane 21
     - lane
     - lane 20's routed database (``6_final``) through two sign-off ECO rounds at a setup margin of 0.2 ns; SIGNOFF PASS, recorded
     - +0.232
     - 0
     - +0.070
     - 0
     - 0
     - 579,367 (53%)
     - :doc:`signoff_runs`
   * - top 33
     - top
     - top 32's placement on lane 21's views; repeaters every 1,000 um at the global route; three ECO rounds, the third with port-skew repair, and the jog stage (``10_jogs``); whole runs after the second round (FAIL: port skew, one capacitance) and the third
     - +0.235
     - 0
     - +0.095
     - 0
     - 0
     - 4,987,568 (75%)
     - :doc:`top_cts_route`

The checks of :doc:`flow_checks` and the chain map run on the placement of
lane 8 and on top 10. Pictures of those placements: ``zsd_lane_place.png`` and
``zsd_top_place.png``, made by ``make images``. Lane 8's placement itself gives
WNS -0.073 ns, TNS -0.124 ns and hold -0.423 ns with ideal clocks.
   * - top 34
     - top
     - the 4:1 outline (290 um strip, FIFOs under lanes 0 and 1) with top 33's RTL, placement on lane 22's placed abstract
     -
     -
     -
     - 0
     -
     -
     - :doc:`strip_demand`
   * - top 35
     - top
     - the same outline with the lane pairs; clock tree on lane 22's ``6_final`` views, global route and its repair; repeaters in the lane channels not placed (``DPL-0036``)
     - -1.565
     -
     -
     - 0
     -
     -
     - :doc:`strip_demand`
   * - top 36
     - top
     - top 35 with the channels closed by a region adjustment; 14 repeaters not placed
     -
     -
     -
     - 0
     -
     -
     - :doc:`strip_demand`
   * - top 37
     - top
     - top 35 with the channels obstructed
     -
     -
     -
     - 29
     -
     -
     - :doc:`strip_demand`
   * - top 38
     - top
     - top 37 with the FIFOs' Metal5 straps at 30 um; the repair's incremental route stopped on congestion (``GRT-0232``)
     - -0.852
     -
     -
     - 0, then congestion
     -
     -
     - :doc:`strip_demand`
   * - lane 22
     - lane
     - the lane of the 290 um strip through two ECO rounds; SIGNOFF FAIL (setup, capacitance, a loop on ``scan_out[0]``)
     - -0.186
     -
     - +0.070
     -
     - 0
     - 383,290 of cells
     - :doc:`signoff_runs`
   * - top 39
     - top
     - the outline of a 330 um strip (5132.16 x 1279.84 um); placement on lane 23's placed abstract, then clock tree on its ``6_final`` views; the route stage stopped at its gate after the global route's repair
     - -0.421
     -
     -
     - 0
     -
     -
     - :doc:`strip_demand`
   * - top 40
     - top
     - top 39 with the DAQ pins at the centre; clock tree on lane 23's ``6_final`` views, global route and its repair
     - +0.033
     - 0
     - -0.024
     - 0
     -
     -
     - :doc:`strip_demand`
   * - lane 23
     - lane
     - clean ``make signoff`` of commit 7aa5530: the lane of the 330 um strip through three ECO rounds; SIGNOFF FAIL (one macro pin's slew 0.2 ps over, record)
     - +0.013
     - 0
     - +0.059
     -
     - 0
     - 578,765 (51.9%)
     - :doc:`signoff_runs`
   * - top 40, built
     - top
     - the same top routed, three ECO rounds and the jog stage, on lane 23's ``6_final`` views; whole run on its final views: SIGNOFF FAIL (an unread-input listing since added, the lane's LEF of another stage, one M2.b, the lane's verdict)
     - +0.192
     - 0
     - +0.106
     - 0
     - 1
     - 368,448 of cells
     - :doc:`signoff_runs`
   * - lane 24
     - lane
     - clean ``make signoff`` of commit a4ce98c: ECO with the 90% macro margin; SIGNOFF FAIL (setup at ``next_next_start[33]``, a stale pending row)
     - -0.103
     - -0.103
     - +0.063
     -
     - 0
     - 578,665 (51.9%)
     - :doc:`signoff_runs`
   * - lane 23, fourth round
     - lane
     - a fourth ECO round with useful skew on lane 23's ``9_eco``, outside the flow; kit's Liberty on the sign-off's extraction
     - -0.020
     -
     - +0.046
     -
     -
     -
     - :doc:`signoff_runs`
   * - lane 24, fourth round
     - lane
     - the same on lane 24's ``9_eco``, three buffers at most; sign-off's ``slack`` alone
     - -0.005
     - -0.005
     - +0.049
     -
     -
     -
     - :doc:`signoff_runs`
   * - lane 25
     - lane
     - clean build of commit 21f172c (restarted from b79fe86 at the first ECO round): useful skew in all three rounds; SIGNOFF OPEN on the record, then PASS with ``--record`` and with ``--release``
     - +0.281
     - 0
     - +0.040
     -
     - 0
     - 583,853 (52.4%)
     - :doc:`signoff_runs`
   * - top 41
     - top
     - the same build's top on lane 25's views; SIGNOFF OPEN on the die-area goal and the record; flat timing -0.095 ns (setup) and -0.013 ns (removal, ``shift``)
     - +0.064
     - 0
     - +0.117
     - 0
     - 0
     - 371,355 of cells
     - :doc:`signoff_runs`
   * - top 42
     - top
     - top 41's ``6_shift.odb`` through the ECO of commit 5c66658 (useful skew, no pin swaps, margin 0.2 ns) outside the clean build; SIGNOFF OPEN on the die-area goal; flat timing passes (+0.025 ns)
     - +0.176
     - 0
     - +0.108
     - 0
     - 0
     - 372,255 of cells
     - :doc:`signoff_runs`
   * - lane 26
     - lane
     - clean ``make signoff`` of commit 5c66658, one commit from start to end; the same databases as lane 25; SIGNOFF PASS, and PASS with ``--release``
     - +0.281
     - 0
     - +0.040
     -
     - 0
     - 583,853 (52.4%)
     - :doc:`signoff_runs`
   * - top 43
     - top
     - the same build's top, the same databases as top 42; SIGNOFF OPEN on the die-area goal alone; every own check passes
     - +0.176
     - 0
     - +0.108
     - 0
     - 0
     - 372,255 of cells
     - :doc:`signoff_runs`
   * - lane 27
     - lane
     - commit 5b2e873's lane flow (a diode at each input pin) from lane 26's flow's ``5_cts.odb``; SIGNOFF PASS; a clean run of 5b2e873 gave the same ``9_eco.odb``
     - +0.275
     - 0
     - +0.040
     -
     - 0
     - 584,027 (52.4%)
     - :doc:`area_recovery`
   * - top 44
     - top
     - commit 5b2e873 on lane 27's views, outline 5011.68 x 1270.08 um; global route without overflow; sign-off failed ``clocks`` (port skew 0.536 ns) and did not finish
     -
     -
     -
     - 0
     -
     -
     - :doc:`area_recovery`
   * - top 45
     - top
     - top 44's ``8_eco.odb`` through commit 723da7b's third ECO round; every check passes but ``record`` before the new figures were recorded; flat timing passes (+0.051 ns)
     - +0.227
     - 0
     - +0.118
     -
     - 0
     - 369,700 of cells
     - :doc:`area_recovery`
   * - lane 28
     - lane
     - clean ``make signoff`` of commit 600cf0c; lane 27's flow, but one flop mirrored otherwise by ``optimize_mirroring``, so the layout differs from there on; SIGNOFF PASS, and PASS with ``--record`` and ``--release``
     - +0.324
     - 0
     - +0.041
     -
     - 0
     - 584,787 (52.5%)
     - :doc:`clean_build`
   * - top 46
     - top
     - the same build's top, on lane 28's views; SIGNOFF FAIL on ``record`` alone (156 excepted endpoints against top 45's 150, three more antenna diodes in the fanout of ``scan_in`` in each of two modes); PASS with ``--record`` and ``--release``; every own check passes, flat timing +0.143 ns
     - +0.299
     - 0
     - +0.107
     -
     - 0
     - 372,251 of cells
     - :doc:`clean_build`
   * - lane 29
     - lane
     - 600cf0c's flow without ``optimize_mirroring`` (commit b3461d5), from an empty build folder; SIGNOFF PASS with ``--record``; a second fresh clone repeats it bit for bit to ``9_eco.odb``; the clean build of 53e7c87 (release 1.1) repeats it again and ends SIGNOFF PASS, and PASS with ``--release``
     - +0.162
     - 0
     - +0.041
     -
     - 0
     - 581,773 (52.2%)
     - :doc:`clean_build`
   * - top 47
     - top
     - on lane 29's views, to GDS; SIGNOFF FAIL on ``electrical`` alone (``place9469/X`` 310.2 fF against 300 fF)
     - +0.112
     - 0
     - +0.109
     -
     - 0
     - 371,736 of cells
     - :doc:`clean_build`
   * - top 48
     - top
     - top 47's route through three ECO rounds at 75% of the cells' capacitance limits; SIGNOFF PASS with ``--record``; flat timing -0.069 ns at ``candidate_key[37]`` (a chain of 17 ``rebuffer`` cells)
     - +0.076
     - 0
     - +0.109
     -
     - 0
     - 373,086 of cells
     - :doc:`clean_build`
   * - top 49
     - top
     - top 47's route through the rounds with the ``rebuffer`` chains taken out (commit 6975031); SIGNOFF PASS with ``--record``; flat timing -0.085 ns at ``candidate_key[63]``
     - +0.131
     - 0
     - +0.104
     -
     - 0
     - 371,718 of cells
     - :doc:`clean_build`
   * - top 50
     - top
     - top 47's route through the rounds of commit 53e7c87, which buffer outputs over 0.75 ns of slew within 0.5 ns of the setup margin; SIGNOFF PASS with ``--record``; flat timing passes, +0.126 ns; the clean build of 53e7c87 (release 1.1) repeats it bit for bit and ends SIGNOFF PASS, and PASS with ``--release``
     - +0.427
     - 0
     - +0.114
     -
     - 0
     - 373,039 of cells
     - :doc:`clean_build`
   * - lane 30
     - lane
     - the RTL of f63ae51 (four faults mended), 21,320 cells synthesized; flow of 1.1; SIGNOFF PASS with ``--record`` and with ``--release``
     - +0.283
     - 0
     - +0.038
     -
     - 0
     - 586,532 (52.2%)
     - :doc:`release_1_2`
   * - top 51
     - top
     - on lane 30's views, an 85-row strip (5030.88 x 1270.08 um); the first route on the 86-row strip stopped at its gate (-0.422 ns); a VDD stripe in each channel and a flat-timing hold cell in the final stage; SIGNOFF PASS with ``--record`` and with ``--release``; flat timing passes
     - +0.412
     - 0
     - +0.101
     -
     - 0
     - 358,899 of cells
     - :doc:`release_1_2`
   * - lane 31
     - lane
     - the RTL of 05f81b9 (header hunt after a bad first header word, far headers dropped under the MBIST stop), 21,335 cells synthesized; flow of 1.2; SIGNOFF PASS with ``--record`` and with ``--release``
     - +0.316
     - 0
     - +0.054
     -
     - 0
     - 589,133 (52.4%)
     - :doc:`release_1_3`
   * - top 52
     - top
     - the RTL of 05f81b9 (settled stop event, stops held back from lanes with no header), on lane 31's views; global route after repair -0.138 ns; five ECO rounds, the fourth buffering outputs over 0.5 ns of slew and the fifth to a 0.3 ns margin, after flat timing read -0.050 and then -0.035 ns; the final stage without the flat-timing hold cell; SIGNOFF PASS with ``--record`` and with ``--release``; flat timing passes (+0.009 ns)
     - +0.226
     - 0
     - +0.056
     -
     - 0
     - 370,426 of cells
     - :doc:`release_1_3`
   * - lane 32
     - lane
     - the RTL of 9d92eaa (the hunt before a lane's first header since reset), 21,297 cells synthesized; flow of 1.3; the first sign-off run of ``9_eco`` failed ``electrical`` on one clock buffer driving 10 pins against 8, split by the new stage ``10_fanout``; SIGNOFF PASS with ``--record`` and with ``--release``
     - +0.223
     - 0
     - +0.043
     -
     - 0
     - 587,901 (52.3%)
     - :doc:`release_1_4`
   * - top 53
     - top
     - the RTL of 9d92eaa, on lane 32's views of ``10_fanout``; global route after repair -0.402 ns; the five ECO rounds of 1.3; SIGNOFF PASS with ``--record`` and with ``--release``; flat timing passes (+0.096 ns)
     - +0.330
     - 0
     - +0.088
     -
     - 0
     - 371,150 of cells
     - :doc:`release_1_4`
   * - lane 33
     - lane
     - the RTL of 3a9dfd9 (a dropped header's number word keeps the kept number; no exception before the first header), 21,360 cells synthesized; flow of 1.4; the first sign-off run failed ``electrical`` on one SRAM output at 69.07 fF against 64, buffered by the last stage's new step (``flow/macro_loads.tcl``); SIGNOFF PASS, and with ``--record`` and ``--release``
     - +0.300
     - 0
     - +0.040
     -
     - 0
     - 588,949 (52.4%)
     - :doc:`release_1_5`
   * - top 55
     - top
     - the RTL of 3a9dfd9, from its clock tree on lane 33's final views (its tree bit for bit that of a stopped run on the views from before the lane's macro load buffer); the five ECO rounds of 1.4, which read -0.188, -0.229, -0.115, -0.041 and +0.112 ns; SIGNOFF PASS with ``--record`` and with ``--release``; flat timing passes (+0.117 ns)
     - +0.313
     - 0
     - +0.110
     -
     - 0
     - 370,426 of cells
     - :doc:`release_1_5`
