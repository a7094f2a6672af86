Whole sign-off runs
===================

Each run is ``signoff run -j 4`` on the level's configuration with no
``--only``, in every mode (``func``, ``mbist``, ``shift``) at the slow,
typical and fast corners. The lane runs first, and the top reads the routed
lane's views (``-D lane_views=build/zsd_lane/final``) and its GDS. A check
that failed only on a row of ``signoff/pending`` that it no longer needed is
counted here as passed; those rows are gone from the list.

Lane 26 and top 43 (clean build of 5c66658)
--------------------------------------------

A fresh clone of commit 5c66658 with no build folder ran ``make signoff``
alone, from 10:58 to 13:24 (146 minutes), with no restart, no step by hand
and no ``make -o``. The target took the lane to its views and GDS (12:13),
then ran the lane's sign-off beside the top's build, the top's sign-off
(13:08 to 13:20) and the own checks. It exited 0.

- Lane 26 is lane 25 again: its ``9_eco.odb`` and its slow view have the
  same checksums as lane 25's, since the lane's scripts did not change.
  Verdict: **SIGNOFF PASS**, 29 checks passed (``record`` within 2% of lane
  25's figures).
- Top 43's databases have the same checksums as top 42's (below), from
  ``6_route.odb`` to ``10_jogs.odb``. Verdict: **SIGNOFF OPEN**, 29 checks
  passed, ``goals`` open on the listed die area.

.. list-table::
   :header-rows: 1

   * - check
     - lane 26
     - top 43
   * - ``slack``
     - setup +0.281 ns (slow), hold +0.040 ns (fast)
     - setup +0.176 ns (slow), hold +0.108 ns (fast), every mode
   * - ``clocks``
     - clock slew 58.0 ps, port skew 0.607 ns, clock skew 0.847 ns
     - clock slew 117.0 ps, port skew 0.434 ns (slow), clock skew
       0.674 ns, mean arrival 3.813 ns (slow)
   * - ``ir``
     - 0.143% (1.72 mV)
     - 0.177% (2.12 mV)
   * - ``power``
     - 26.70 mW (the lane's own bench)
     - 134.74 mW, 112.95 mW of it in the lanes and FIFO macros
   * - ``mutants``, ``coverage``
     - 27 of 30 (90%), control 20 of 20; 99.5% of lines, 99.0% of branches
     - 28 of 30 (93%), control 15 of 20; 99.2% of lines, 98.3% of branches
   * - ``drc``, ``lvs``, ``antenna``
     - clean
     - clean, the lane's GDS inside
   * - area
     - cells 391,664 um2, 52.4% placed; die 1,132,530 um2
     - cells 372,255 um2; die 5132.16 x 1279.84 um, 6,568,344 um2 against
       the goal of 6,400,000 (pending)

The own checks, in the same target:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - pass in every mode at both corners: setup +0.025 ns (slow, ``func``
       and ``mbist``, ``daq_valid`` to FIFO 0's macro; the event builder's
       ``candidate_key[46]`` +0.059 ns), hold +0.065 ns (slow) and
       +0.037 ns (fast); ``shift`` slow setup +14.637 ns, fast +20.274 ns
   * - ``ir-total``
     - pass: VDD 0.178% (2.13 mV), VSS 0.192% (2.30 mV), at lane 3's pins
   * - ``dft-final``
     - pass: 20 chains (601, 601, 601, 600 in each lane, 710 at the top),
       4,970 bits through each; four-state 904 cycles on RTL and netlist;
       MBIST 5,795 cycles, and 5,988 with a fault found
   * - ``check-floorplan``, ``check-floorplan-final``
     - pass: lane 52.4% placed, top 4.010 to 1

The kit's antenna deck without its diode term, as for tops 40 and 41, ran
on top 43's GDS in 12.6 minutes on two threads. It marks six gates on three
nets: 340.3 (two gates at (2213.90, 406) um), 226.8 (two at (3376.94, 334)
um) and 221.7 (two at (2186.54, 380) um), against 200, all inside lanes 1
and 2 above their south edges (y = 328.86 um). All three are above the 220 that may stand
(``signoff help closing``, ihp-sg13g2), and the worst is above top 41's
265.4. Sign-off's antenna check passes on the same GDS. No repair was tried.

Flat timing takes the port budgets from the register that the top's
sign-off chose in the same mode and corner (commit 5c66658). Before, it
took the mean over the lanes' registers too, which sign-off reads as blocks,
and that moved the reference 0.19 ns earlier at the fast corner in
``shift``: on top 41, ``rst_n`` to ``u_event_builder.g_stage[3].word[50]``
read -0.013 ns there, and sign-off +0.207 ns. With the top's register, top
41's ``shift`` fast row reads hold +0.035 ns. Given a pin name that matches
nothing, the session fails with that reason.

Records and release (lane 26, top 43)
-------------------------------------

In the same folder after ``make signoff``, each run with its own ``--out``:
the top's ``--record`` run, which rewrote the top's rows of
``runs/signoff.csv`` (committed from it), and both levels' ``--release``
runs, all three side by side on ``-j 4``. Lane 26's figures equal lane 25's,
so the lane's rows stand as recorded.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - top, ``--record``, 14.9 minutes
     - **SIGNOFF OPEN**, 28 checks passed, open on ``goals`` (the die area,
       the one row of ``signoff/pending``), 17 figures written
   * - lane, ``--release``, 7.6 minutes
     - **SIGNOFF PASS**, 29 checks passed, ``record`` 17 of 17 within 2%;
       mutants 27 of 30 (90%) and control 20 of 20 by the design's own bench
   * - top, ``--release``, 14.7 minutes
     - **SIGNOFF FAIL**, 29 checks passed, ``record`` 19 of 19; failed
       ``goals`` alone, since a release takes no pending row:
       ``die_area_um2`` 6.5683e+06 (at most 6.4e+06)

Top 42 (outside the clean build)
--------------------------------

Top 41's database before its ECO (``6_shift.odb``), in a copy of the clean
build's folder on lane 25's views, through the three ECO rounds of commit
5c66658, the jog stage and GDS (37 minutes), then its whole sign-off run and
flat timing. The ECO now takes useful skew, no pin swaps and a setup margin
of 0.2 ns (``mk/zsd_signoff_eco.mk``). The copy kept the previous
``sdc/zsd_clock.sdc``, whose change in 5c66658 touches only flat timing, so
that the lane's stages were not redone.

.. list-table::
   :header-rows: 1

   * - round
     - top 41: reading, after repair
     - top 42: reading, clock buffers, after repair
   * - first
     - -0.565, +0.091 ns (15 pin swaps)
     - -0.565, 59, +0.096 ns
   * - second
     - -0.162, +0.149 ns (14 pin swaps)
     - -0.082, 9, +0.090 ns
   * - third
     - -0.145, +0.125 ns (18 pin swaps)
     - +0.103, 8, +0.154 ns
   * - final database
     - flat timing -0.095 ns
     - flat timing +0.025 ns

Readings are the ECO's worst setup slack with the sign-off's parasitics of
the database before it and the kit's Liberty. The first round's useful skew
gave ``candidate_key[31]``, ``[30]`` and ``[14]`` four buffers each, which
took them from -0.565, -0.489 and -0.439 ns to -0.301, -0.225 and -0.169 ns
before the repair; each buffer went in with 0.315 ns of hold or more there.
Verdict: **SIGNOFF OPEN**, 29 checks passed, ``goals`` open on the listed
die area; setup +0.176 ns, hold +0.108 ns, port skew 0.434 ns. Flat timing
passed in all six rows.

Top 40 (outside the clean build)
--------------------------------

The top of commit 819e4e9 (DAQ pins at the centre) built outside the clean
build, in a copy of the checkout: clock tree, route and three ECO rounds on
lane 23's views before its ECO rounds (``6_final``), then the jog stage and
GDS, and the whole sign-off run on lane 23's final views and GDS. The route
had no DRC violation and no overflow. Verdict: **SIGNOFF FAIL**, 24 checks
passed, ``goals`` open on the listed die area.

.. list-table::
   :header-rows: 1

   * - check
     - figure or failure
   * - ``slack``
     - setup +0.192 ns (slow), hold +0.106 ns (fast), every mode
   * - ``electrical``, ``clocks``
     - pass; port skew 0.409 ns (slow), clock slew 120.9 ps
   * - ``ir``, ``power``
     - 0.182% (2.19 mV); 88.43 mW with the four lanes
   * - ``structure``
     - FAIL: 19 unread inputs, ``reg_wdata[31:13]``, since no register at
       either level has writable bits above 12 once ``cfg_wdata`` has 13
       bits; listed under ``[[allow]]`` with that reason since, and the
       check then passes on the same netlist
   * - ``macros``
     - FAIL: the lane's LEF differs from the one the layout was made with,
       because this build took the views of ``6_final`` and the sign-off
       run those of ``9_eco``; a clean build makes both from one database
   * - ``drc``
     - FAIL: one ``M2.b`` (Metal2 space or notch, 0.21 um) at (208.44,
       170.10), on FIFO 0's pin edge at y = 170.08 um
   * - ``levels``, ``record``
     - FAIL: lane 23's run failed; a new outline against top 33's record
   * - other
     - LVS and antenna clean; mutants 28 of 30 (93%), control 15 of 20;
       coverage 99.23% of lines, 98.28% of branches

The marker stands where the router reached ``A_BIST_DIN[16]`` from a
vertical on the track at x = 208.32 um that runs on below the step. The
inner corner of that vertical at the step's outer edge, (208.42, 170.00),
and the corner where the pin's side rises above the last vertical,
(208.465, 170.205), stand 0.2099 um apart. The jog stage of commit 4224cbf
adds a Metal2 patch across the step's outer side, 0.21 um high, at this one
pin of both FIFOs; a pin whose side stands clear of the last vertical
(``A_BIST_BM[36]``, 0.200 um, no marker) is left alone. On top 40's
``10_jogs`` with the patch, a new GDS and ``signoff run --only drc`` passed
(3 of 3 items, 261 s).

The kit's antenna deck with the diode term taken out (``signoff help
closing``, ihp-sg13g2) was run on that GDS with KLayout on two threads in
12.5 minutes. It marks ten gates on three nets, at cumulative ratios of
263.9 (two gates at (4735.34, 341) um, in lane 3), 203.3 (two at (810.86,
334) um, in lane 0) and 200.4 (six at (4265, 213) um, in the strip),
against 200. Sign-off's own antenna check passes on the same GDS.

Records and release (lane 25, top 41)
-------------------------------------

Both levels' figures were recorded from the same build with ``signoff run
-j 4 --record`` (each in a folder of its own), once ``signoff/pending`` had
lost the record rows, and ``runs/signoff.csv`` was committed from them.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - lane, ``--record``, 11.9 minutes
     - **SIGNOFF PASS**, 28 checks passed, 15 figures written
   * - lane, ``--release``, 6.5 minutes
     - **SIGNOFF PASS**, 29 checks passed, ``record`` 17 of 17 within 2%;
       mutants 90% and control 100% by the design's own bench, coverage
       99.5% and 99.0%
   * - top, ``--record``, 14.3 minutes
     - **SIGNOFF OPEN**, 28 checks passed, open on ``goals``: the die area
       of 6,568,344 um2 against 6,400,000, the one row of
       ``signoff/pending``
   * - top, ``--release``, 14.3 minutes
     - **SIGNOFF FAIL**, 29 checks passed, ``record`` 19 of 19; failed
       ``goals`` alone, since a release takes no pending row: ``die_area_um2``
       6.5683e+06 (at most 6.4e+06)

Top 41 and the own checks (clean build)
---------------------------------------

The top of the same build, on lane 25's views, from 08:22: clock tree,
route, the shift mode's hold repair, three ECO rounds and the jog stage in
54 minutes, then its whole run in 12.5 minutes. The jog stage found no step
to patch. Verdict: **SIGNOFF OPEN**, 28 checks passed, ``goals`` open on the
listed die area and ``record`` on top 33's figures. The run with
``--record`` follows in "Records and release".

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - ``slack``
     - setup +0.064 ns (slow), hold +0.117 ns (fast), every mode
   * - ``clocks``
     - pass; port skew 0.432 ns (slow), clock slew 116.2 ps, clock skew
       0.689 ns, mean arrival 3.801 ns (slow)
   * - ``drc``, ``lvs``, ``antenna``
     - clean, the lane's GDS inside
   * - ``ir``
     - 0.177% (2.12 mV)
   * - ``power``
     - 134.59 mW on the top's ``workload`` run, 112.95 mW of it in the
       lanes and FIFO macros, whose lane views now carry lane 25's power
   * - ``mutants``, ``coverage``
     - 28 of 30 (93%), control 15 of 20; 99.23% of lines, 98.28% of branches
   * - area
     - die 5132.16 x 1279.84 um, 6,568,344 um2 against the goal of
       6,400,000 (pending); cells 371,355 um2

The kit's antenna deck without its diode term, as for top 40, marks twelve
gates on six nets of top 41's GDS (9.5 minutes on two threads): 265.4 (two
gates at (2179.82, 357) um, lane 1), 225.2 and 223.6 (lanes 2 and 1),
206.4 (in the strip, under lane 1), 205.0 and 202.4, against 200. Three nets
exceed the 220 that may stand (``signoff help closing``, ihp-sg13g2).

The own checks ran at 09:29 (``make -j3 flat-timing``, then ``make -k
ir-total dft-final check-floorplan check-floorplan-final``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, ``func`` and ``mbist``, slow
     - **FAIL**: setup -0.095 ns, TNS -0.209 ns, three endpoints in the
       top's event builder (``release_timer[15]`` to ``candidate_key[31]``);
       hold +0.033 ns
   * - flat timing, ``shift``, fast
     - **FAIL**: removal -0.013 ns, from ``rst_n`` to
       ``u_event_builder.g_stage[3].word[50]``, two endpoints
   * - flat timing, other rows
     - pass: ``func`` and ``mbist`` fast (setup +1.311, hold +0.035 ns),
       ``shift`` slow
   * - ``ir-total``
     - pass: VDD 0.178% (2.13 mV), VSS 0.192% (2.30 mV), at lane 3's pins
   * - ``dft-final``
     - pass: 20 chains (601, 601, 601, 600 in each lane, 710 at the top),
       4,970 bits through each; four-state 904 cycles on RTL and netlist;
       MBIST 5,795 cycles, and 5,988 with a fault found
   * - ``check-floorplan``, ``check-floorplan-final``
     - pass: lane 52.4% placed, top 4.010 to 1

Flat timing reads the kit's Liberty, and sign-off the flow platform's older
copy (Timing constraints, "Cell libraries"). Sign-off reads the same path to
``candidate_key[31]`` at +0.084 ns, so the two differ by 0.18 ns there. The
top's ECO repairs to a margin of 0.15 ns on its own estimate, and the route
after its last round loses part of it. The lane
paths that failed flat timing on lane 23 (``next_next_start[33]``) now pass.

Lane 25 (clean build, useful skew)
----------------------------------

A fresh clone of commit b79fe86 with an empty build folder ran ``make
signoff`` from 06:33. At 07:30, during the first ECO round, the checkout was
brought to commit 21f172c, which widens the ECO's useful skew, and the target
was started again; its stamps redid the three ECO rounds and everything after
them, and kept synthesis to ``6_final``, whose inputs the two commits share.
The lane's views and GDS were done at 08:22. From there the steps of the
target ran by hand, ``make signoff-lane`` beside ``make top-eco top-gds``, to
save the lane run's 11 minutes on the top's path. Verdict: **SIGNOFF OPEN**,
28 checks passed, ``record`` open on the figures of the previous outline.

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - ``slack``
     - setup +0.281 ns (slow), hold +0.040 ns (fast), every mode
   * - ``electrical``
     - no pin over its limit
   * - ``clocks``
     - pass; clock slew 58.0 ps, port skew 0.607 ns, clock skew 0.847 ns
   * - ``mutants``, ``coverage``
     - 27 of 30 (90%) and 20 of 20 in control, by the design's own bench
       (``zsd_lane_tb``) alone; 99.5% of lines, 99.0% of branches
   * - area
     - cells 391,664 um2 and macros 192,189 um2 in a core of 1,114,459 um2:
       52.4%; die 1,132,530 um2
   * - other
     - DRC, LVS and antenna clean; IR drop 0.143% (1.72 mV); power
       26.70 mW (below)

The ECO rounds read -0.922, +0.044 and +0.170 ns with the sign-off's
parasitics and the kit's Liberty, against -0.922, -0.221 and -0.326 ns in
lane 24. The first round gave 611 registers a clock buffer or more (up to
four), and the next two 5 each; ``next_next_start[33]`` took seven over the three rounds. The
cells came to 5,188 um2 more than lane 24's, and the registers' clock arrivals spread to
0.847 ns.

Before the flow took it, the useful skew was tried as a fourth ECO round
outside the flow, on copies of lanes 23 and 24. On lane 23 two buffers a
register, while the launching register was still later, gave 37 buffers and
took ``next_next_start[33]`` from -0.160 to -0.020 ns (kit's Liberty on the
sign-off's extraction of the new database). On lane 24, with up to three and
0.15 ns past the launch, 87 buffers took it from -0.103 to -0.005 ns in
sign-off's ``slack`` check (``--only parasitics,corners,slack,electrical,clocks``),
with hold +0.049 ns. Both stopped short because each register could take
only so much, so the flow allows four buffers a round and 0.6 ns past the
launch, held back by 0.3 ns of hold and by the paths that the register
launches.

Power is now that of the lane's own bench, whose ``workload`` run keeps the
links busy for 34.3 us with no other lane to share the builder, against
71.0 us of the top's bench before. Clock power rose from 6.90 to 10.36 mW,
macros from 0.49 to 2.29 mW and logic from 2.86 to 6.37 mW, so most of the
difference is activity. The two figures are not comparable, and the record
takes the new one.

Lane 24 (clean build of a4ce98c)
--------------------------------

``make signoff`` in a fresh clone of commit a4ce98c, in which the ECO holds
a macro's pins to 90% of their own slew and load limits at each corner. It
ran 107 minutes from 05:22 to 07:09 and stopped after the lane's run.
Verdict: **SIGNOFF FAIL**, 26 checks passed; failed ``slack`` and
``electrical``, ``record`` open. The checkout was brought to commit 4224cbf
(the jog stage, which only the top reads) while the lane was routed, and
the top did not start.

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - ``slack``
     - FAIL: setup -0.103 ns (slow, ``func`` and ``mbist``), one endpoint,
       ``u_decoder_bank.g_offset[10].bits[8]`` to ``next_next_start[33]``;
       hold +0.063 ns (fast)
   * - ``electrical``
     - no pin over its limit; fails only because ``zsd_lane:electrical``
       was still listed as pending, and the row is gone since
   * - area
     - cells 386,476 um2, 51.9%; die 1,132,530 um2
   * - other
     - DRC, LVS and antenna clean; IR drop 0.137%; clock slew 57.0 ps; port
       skew 0.348 ns; power 15.18 mW; clock skew 0.575 ns

The margin flagged nine macro pins over the three rounds, among them the
BIST address of a buffer and of the directory at up to 0.89 ns, and each got
a buffer beside it. The rounds read -0.922, -0.221 and -0.326 ns with the
sign-off's parasitics and the kit's Liberty, and each ended its repair at
+0.04 to +0.12 ns, so the result of the last route decides, as in lane 23.

Lane 23 (clean build of 7aa5530)
--------------------------------

``make signoff`` in a fresh clone of commit 7aa5530 with an empty build
folder, the lane of the 330 um strip (core 1233.60 x 903.42 um) through
three ECO rounds (``9_eco``). It ran 98 minutes from 02:34 to 04:13 and
stopped after the lane's run, as the target does on a FAIL. Verdict:
**SIGNOFF FAIL**, 27 checks passed; failed ``electrical`` and ``record``.

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - ``slack``
     - setup +0.013 ns (slow), hold +0.059 ns (fast), every mode
   * - ``electrical``
     - FAIL: ``u_directory.u_macro/A_REN`` slew 0.5954 ns against the macro's
       0.5952 ns at the slow corner, one pin; the ECO holds a macro's pins
       to their own limits with no margin, so it saw nothing to repair
   * - ``structure``, ``equiv``
     - pass: the port buffers keep the port's net
   * - ``record``
     - FAIL: core, die, wire length and setup slack against lane 21's
       record; a new outline, recorded once a lane of it passes
   * - area
     - cells 386,576 um2 and macros 192,189 um2 in a core of 1,114,459 um2:
       51.9% (``make check-floorplan-final`` passes); die 1,132,530 um2
       against the goal of 1,150,000
   * - other
     - DRC, LVS and antenna clean; IR drop 0.135% (1.63 mV); clock slew
       58.2 ps; port skew 0.347 ns; power 15.19 mW; mutants 26 of 30 with
       the reset bench (25 of 30 by the design's bench alone); coverage
       99.46% of lines, 99.05% of branches

The ECO rounds' own estimates and the extraction after them: round 1 saw
-1.169 ns and ended at +0.115 ns on its estimate, round 2 saw -0.364 ns and
ended at +0.066 ns, round 3 saw -0.375 ns and ended at +0.112 ns (kit
Liberty); sign-off read +0.013 ns with the platform's Liberty. Each round
loses most of its gain once the wires of the cells it changes are
extracted.

Lane 22
-------

Lane 22 is the lane of the 4:1 outline with a 290 um strip (core 1210.56 x
918.54 um), through the flow of commit e1457e5 with two ECO rounds
(``8_eco``), run once outside the clean build. Verdict: **SIGNOFF FAIL**,
23 checks passed; DRC, LVS, antenna, IR drop, clocks and power passed, and
the goals (die area 1,130,000 um2 against 1,150,000) too.

.. list-table::
   :header-rows: 1

   * - check
     - what failed
     - cause and fix
   * - ``slack``
     - setup -0.186 ns in ``func`` and ``mbist`` at the slow corner,
       ``u_decoder_bank.g_offset[10].bits[1]`` to ``next_next_start[33]``,
       one endpoint
     - the second round stopped at +0.020 ns on its estimate ("Unable to
       repair all setup violations"); a third round on the second's
       parasitics (``9_eco``) follows
   * - ``electrical``
     - ``g_buffer[0].u_buffer.u_macro/A_DOUT[34]`` at 65.25 fF against 64 fF
       at the slow corner
     - within the ECO's 85% target on its estimate; the third round reads
       it from the second's extraction
   * - ``structure``, ``equiv``
     - a loop through ``hold15354`` and two drivers on ``scan_out[0]``
     - the first round's port buffer on ``scan_out[0]`` moved the port to a
       new net and left the port's name on the hold cell's net, so the
       written netlist joined the two; the port now keeps its net
       (``flow/signoff_eco.tcl``, commit 7aa5530)
   * - ``record``
     - core and die area, setup slack and excepted endpoints against lane 21
     - a new outline; recorded once a run passes

Cell area 383,290 um2, power 14.90 mW, hold +0.070 ns (fast). The design's
own bench alone catches 25 of 30 mutants (run record "Lane mutants").

Top 33
------

Top 33 (:doc:`top_cts_route`, "Top 33") on lane 21's views and GDS, with
signoff 1.6d, ``-j 6`` to ``-j 8``, 13 to 16 minutes a run. Three runs:

.. list-table::
   :header-rows: 1

   * - database
     - verdict
     - failed
     - setup / hold (ns)
   * - ``9_jogs`` (second round and the jog stage)
     - FAIL, 28 passed
     - ``clocks``: port skew 0.509 ns against 0.5 at the slow corner (13 of
       157 port registers, the register port's ``wdata_q``);
       ``electrical``: FIFO 1's ``A_DOUT[2]`` at 65.14 fF against 64 fF,
       no pin over slew; ``record``: cell area +6.6%, wire length +4.3%,
       130 excepted endpoints for 134
     - +0.235 / +0.099
   * - ``10_jogs`` (third round and the jog stage), ``--record``
     - FAIL, 29 passed, ``record`` not applicable
     - ``electrical``'s row of ``signoff/pending`` only, under which nothing
       failed any more; the row was removed
     - +0.235 / +0.095
   * - ``10_jogs`` with the empty ``signoff/pending`` and the new record
     - **SIGNOFF PASS**, 31 passed, ``record`` among them
     - none
     - +0.235 / +0.095

Figures of ``10_jogs``'s recorded run, which are the top's record in
``runs/signoff.csv``: setup +0.315 ns and recovery +0.235 ns (slow, the
reset synchronizer's first stage), hold +0.095 ns (fast), removal +0.272 ns
(``shift``, fast); shift setup +17.979 ns. Clock slew 119.37 ps at the
typical corner; port skew 0.369 ns (slow), 0.249 ns (typical), 0.184 ns
(fast). No pin over slew, capacitance or fanout at any corner: the worst
slew is a FIFO input at 0.456 ns against 0.595 ns (slow), the worst
capacitance a FIFO output at 62.24 fF against 64 fF. DRC (590 rules, the
lane and the kit's SRAMs as black boxes), LVS and antenna clean; ``levels``
passes on lane 21's run. IR drop VDD 0.207% (2.48 mV), VSS 0.219%
(2.63 mV). Power 89.19 mW with four lanes. Coverage lines 99.23% (1,295 of
1,305), branches 98.27% (453 of 461). Mutants 28 of 30 (93%, 2 others
proved equivalent), control 15 of 20 (75%). Cell area 377,867 um2, wire
length 3.22 m.

Own checks on lane 21 and top 33 (``make flat-timing ir-total dft-final
check-floorplan``), all passing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func and mbist
     - setup +0.080 ns (slow, the builder's ``release_timer[21]`` to
       ``candidate_key[63]``, which sign-off reads at +0.315 ns with its
       Liberty), hold +0.048 ns (slow, ``mbist_start``) and +0.033 ns (fast)
   * - flat timing, shift
     - setup +13.798 ns (slow), hold +0.048 ns (slow) and +0.033 ns (fast)
   * - IR drop, lane and top added
     - VDD 0.207%, VSS 0.219%, both at lane 3's pins (0.307% and 0.295% with
       each level's worst added)
   * - scan shift on the final netlists
     - 20 chains, 5,040 bits through each
   * - four-state after reset
     - no control output unknown, RTL and netlists, 904 cycles
   * - floorplan and scan targets
     - both placed levels pass

Top 32
------

Top 32 (:doc:`top_cts_route`, "Tops 31 and 32") on lane 20's views and GDS
as rebuilt from a clean checkout (below), with signoff 1.6d. Its DRC and
LVS take the lane as a black box, whose inside the lane's own passing run
stands for, and the kit's SRAMs as the kit's black boxes; a whole run took
10 to 16 minutes on ``-j 6`` or ``-j 8``. Two runs:

.. list-table::
   :header-rows: 1

   * - database
     - verdict
     - failed
     - setup / hold (ns)
   * - ``7_eco`` (first ECO round), a run of its own outside the build
       folder
     - FAIL, 26 passed
     - ``slack``: hold -0.046 ns (fast) from a FIFO data register into
       ``u_out_fifo.write_index[4]``'s scan input, 1 of 6,478 endpoints;
       ``clocks``: 155.67 ps against 150 ps on 2 pins (typical);
       ``electrical``: 8 pins over slew at the slow corner (lane-edge diodes,
       up to 3.326 ns), one over capacitance (302.4 fF); ``drc``: ``M2.b``
       at (4253.40, 253.26) um
     - +0.251 / -0.046
   * - ``9_jogs`` (second round and the jog stage), ``--record``
     - FAIL, 29 passed
     - ``electrical``: 15 pins over slew at the slow corner, 6 at the
       typical and 2 at the fast one, all antenna diodes at lanes 1 to 3 on
       the configuration bus (up to 3.685 ns); ``record``, on a row of
       ``signoff/pending`` that the recorded run no longer needed
     - +0.245 / +0.065

``9_jogs`` is the top's final database: the third ECO round did not
finish (:doc:`top_cts_route`). Its recorded run's figures are in
``runs/signoff.csv``. A second whole run of ``9_jogs`` with that record and
``signoff/pending`` as committed in 0021ae6 ends **SIGNOFF OPEN**: 30
checks passed, ``record`` among them, and ``electrical`` open. Setup
+0.276 ns and recovery +0.245 ns (slow), hold +0.065 ns (fast, a FIFO
scan input), removal +0.290 ns in ``shift`` (fast); clock slew 111.96 ps;
port skew 0.357 ns; IR drop 0.231% (VSS); power 88.73 mW.

In both runs LVS passes with the lane inside taken from its passing run,
and so does ``levels``. DRC finds no ``metal1_pin_Offgrid`` marker any more,
since the SRAMs inside the lanes are no longer read at the top, and that
row is gone from ``signoff/pending``. Mutants: the top passes with 28 of
30 caught (93%, 2 others proved equivalent) and 15 of 20 in the control set
(75%); the run lists its 7 survivors. Coverage at the top: lines 99.23%
(1,295 of 1,305), branches 98.27% (453 of 461).

Lane 21
-------

Lane 20's routed database (``6_final.odb``) through two sign-off ECO rounds
at a setup margin of 0.2 ns (commits f13adcc and 633f233): ``7_eco`` on the
routed database's parasitics, and ``8_eco`` on ``7_eco``'s. Lane 20's round,
at 0.05 ns, met setup in the sign-off's run (+0.098 ns), but flat timing,
which times the cells with the kit's Liberty (Timing constraints,
"Cell libraries"), missed by 0.026 ns inside each lane on ``next_ok[4]``,
and the lane alone missed there by 0.064 ns with that Liberty on the
sign-off's SPEF file.

.. list-table::
   :header-rows: 1

   * - database
     - ECO's own reading (ns)
     - sign-off run
     - setup / hold, sign-off (ns)
     - setup / hold, kit's Liberty (ns)
   * - ``7_eco`` (first round at 0.2 ns)
     - +0.098
     - SIGNOFF PASS, 30 checks
     - +0.171 / +0.069
     - -0.0002 (``next_start[3]``) / not read
   * - ``8_eco`` (second round), then ``--record``
     - +0.202
     - SIGNOFF PASS, 30 checks; with ``--record`` 29 and ``record`` not
       applicable
     - +0.232 / +0.070
     - +0.065 / +0.037

The kit's-Liberty figures are OpenSTA's worst slack in ``func`` at the slow
corner (setup) and the fast one (hold), on the sign-off run's database and
SPEF file of that corner, read outside the flow; flat timing ("Top 33"
above) times the lane within the top with the same Liberty. The first round
read +0.098 ns on the parasitics it started from and lost 0.1 ns on the wires of the cells it resized and the
buffers of its electrical repair, which it does not see; the second round
sees them, and lost 0.03 ns. ``8_eco`` is the lane's final database.

Lane 21's whole run (``make signoff-lane``, 13 minutes on ``-j 4``):
setup +0.232 ns (slow), hold +0.070 ns (fast), +0.201 ns (slow); shift
setup +13.879 ns; clock slew 114.5 ps at the typical corner, skew
0.623 ns; IR drop 0.101% (1.21 mV); power 15.20 mW; DRC, LVS and antenna
clean; coverage lines 99.46% (554 of 557), branches 99.05% (208 of 210);
mutants 26 of 30 (86.7%, 1 other proved equivalent), control 20 of 20.
Cell area 387,178 um2, macros 192,189 um2, 579,367 um2 in a core of
1,087,985 um2 (53.3%). Its figures are the lane's record in
``runs/signoff.csv``.

Lane 20 rebuilt
---------------

Every build product was lost with the machine, and the lane was built again
from a clean checkout at commit 2ab690d (``make lane-eco lane-gds
lane-views``, 4 threads, about an hour). Its whole run (``make signoff-lane``,
10 minutes on ``-j 4``) ends **SIGNOFF PASS**, 30 checks passed, ``record``
among them: every figure equals lane 20's (setup +0.098463 ns, hold
+0.063047 ns, 21,061 synthesized cells, 15.186 mW). The lane's database,
GDS and views are lane 20's, built again.

Lane 20 with its reset bench
----------------------------

Lane 20's database, GDS and views as in "Lanes 17 to 20" below, with the
lane's own reset bench (``tb/zsd_lane_reset_tb.sv``, an ``[[extra_bench]]``)
of commit d11e283, run with ``--record``. The run took 25 minutes on
``-j 4``. Verdict: **SIGNOFF PASS**, 29 checks passed; ``frozen``,
``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable, the last
since this run wrote the level's 17 figures to ``runs/signoff.csv``.

- Mutants: 26 of 30 (87%), control 20 of 20. The new bench catches the
  directory capture register without its reset; the four survivors are
  ``cfg_write`` without its reset, the decoder's fit test at offset 2, its
  ``word_present`` guard and the resolver's past-the-word test. A release
  counts the design's own bench alone, which catches 25 of 30.
- Coverage: lines 99.46% (554 of 557), branches 99.05% (208 of 210).
- Setup +0.098 ns (slow), hold +0.063 ns (fast), power 15.19 mW, IR drop
  and DRC, LVS and antenna as in "Lanes 17 to 20".

Lane 13
-------

Database ``build/zsd_lane/6_final.odb`` of lane 13 (:doc:`lane_route`),
GDS ``build/zsd_lane/zsd_lane.gds`` from ``make lane-gds``. The run took
34 minutes. Verdict: FAIL, with these classes open.

.. list-table::
   :header-rows: 1

   * - class
     - check
     - count
     - cause
   * - shorts
     - ``routing``, ``lvs``, ``drc``
     - 1 VDD to VSS short on Metal4 at (306.97, 321.34) um; DRC ``M2.b``
       and ``NW.b1``, one marker each, on the same seam
     - the directory stood on buffer 1 with the keep-outs overlapping, and
       the macros' Metal4 supply pins run their full height (design review
       I2)
   * - setup
     - ``slack``
     - -0.232 ns, 12 endpoints, TNS -1.081 ns, ``func`` and ``mbist`` at
       the slow corner
     - decoder bank to ``next_next_start``; the global route's estimate,
       with the platform's 2 ohm vias, had read -0.041 ns
   * - antenna
     - ``antenna``
     - 5 nets, ratios 201.7 to 239.9 against 200
     - long Metal3 and Metal4 nets after the ECO's second route
   * - electrical
     - ``electrical``
     - slow corner: 7 pins over slew (``A_BIST_ADDR[5]`` 1.072 ns against
       0.595 ns), 15 over capacitance (buffer 0's ``A_DOUT[25]`` 98.5 fF
       against 64 fF)
     - the macros' data outputs and the BIST address broadcast drive routed
       wires that the placement's estimate had kept under their limits
   * - clock slew
     - ``clocks``
     - 8 pins, 190.9 ps against 150 ps at the typical corner
     - one leaf buffer of the directory's write registers, whose sinks
       spread along the directory's 784 um pin edge
   * - structure
     - ``structure``
     - 3 constant outputs, 19 unread inputs
     - register-port bits no lane register has; now listed under
       ``[[allow]]`` with their reason, and ``--only structure`` passes
   * - mutants
     - ``mutants``
     - 25 of 30 (85% asked)
     - the five survivors change no port (``signoff/pending``)
   * - record
     - ``record``
     - no row
     - ``runs/signoff.csv`` is written once the lane passes

Everything else passed: lock, design, bench (12 runs), coverage (lines
99.5%, branches 99.0%), gatesim, size, equiv, rtl, crossings, placement,
macros, grid, power, ir, corners, parasitics, sdc, constrained,
exceptions and goals.

.. list-table:: Lane 13, worst slack by mode and corner (ns)
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - ``func``
     - -0.232
     - +1.465
     - +2.200
     - +0.153
     - +0.139
     - +0.079
   * - ``mbist``
     - -0.232
     - +1.465
     - +2.200
     - +0.153
     - +0.139
     - +0.079
   * - ``shift``
     - +18.014
     - +18.915
     - +19.431
     - +0.153
     - +0.139
     - +0.079

Figures: 21,061 synthesized cells (18,651 logic cells), 2,403 registers,
25,820 placed cells, cell area 385,003 um2 and macro area 192,189 um2 in a
core of 1146.72 by 948.78 um (1,087,985 um2, 53.1%), die 1156.32 by 956.34 um
(1,105,835 um2). Wire 1,702,567 um, 206,479 vias, no router violation.
Power 14.73 mW on the workload at the typical corner (clock 6.43 mW). Static
IR drop 0.107% (1.29 mV). Clock latency 2.05 ns, skew 0.72 ns.

Lanes 17 to 20
--------------

Lanes 16 to 20 are lane 15's routed database through the sign-off ECO
(:doc:`lane_route`, "Sign-off ECO"), each with a later version of the
script; their final database is ``build/zsd_lane/7_eco.odb``, their GDS
``build/zsd_lane/zsd_lane.gds``. Each whole run took 17 to 25 minutes on
``-j 6`` or ``-j 8``. They differ only in the classes below; every other
check passed in all four: lock, design, bench (12 runs), coverage (lines
99.5%, branches 99.0%), gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, antenna, power, ir, drc (no marker), lvs,
corners, parasitics, slack, sdc, constrained, exceptions and goals.

.. list-table::
   :header-rows: 1

   * - lane
     - verdict
     - failed
     - open (pending)
     - setup slow / hold fast (ns)
     - clock slew, typical (ps)
   * - 17
     - FAIL
     - ``electrical``: one register output at 319.8 fF against 300 fF
     - mutants, record
     - +0.095 / +0.070
     - 131.4
   * - 18
     - FAIL
     - ``electrical``: a nand4 and the buffer it drives, 3.584 ns of slew
       against 2.507 ns
     - mutants, record
     - +0.114 / +0.069
     - 145.5
   * - 19
     - FAIL
     - ``clocks``: 2 register clock pins at 165.9 ps against 150 ps at the
       typical corner
     - mutants, record
     - +0.138 / +0.073
     - 165.9
   * - 20
     - OPEN
     - none
     - mutants, record
     - +0.099 / +0.063
     - 124.7

.. list-table:: Lane 20, worst slack by mode and corner (ns); ``mbist`` equals ``func``
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - ``func``
     - +0.099
     - +1.451
     - +2.157
     - +0.205
     - +0.137
     - +0.063
   * - ``shift``
     - +13.906
     - +16.063
     - +17.271
     - +0.205
     - +0.137
     - +0.063

Lane 20's figures: 21,061 synthesized cells (18,651 logic cells), 2,403
registers, 26,131 placed cells, cell area 386,703 um2 and macro area 192,189
um2 in the core of 1,087,985 um2 (53.2%). Wire 1,766,687 um, 206,823 vias, no
router violation, no DRC marker. Power 15.19 mW on the workload at the
typical corner (clock 6.88 mW). Static IR drop 0.099% (1.19 mV). Clock
latency 2.26 ns, skew 0.61 ns. The top of :doc:`top_cts_route` and top 26
below read lane 18's views and GDS; lane 20 came after them.

Top 30, second ECO
------------------

Database ``build/zsd_top/8_eco.odb`` of top 30 (:doc:`top_cts_route`, the
second ECO round), GDS ``build/zsd_top/zsd_top.gds`` with lane 20's GDS in
each lane instance, and lane 20's routed views. The run took 52
minutes on ``-j 4``. Verdict: SIGNOFF OPEN, 24 checks passed, every open
item on ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - class
     - check
     - count
     - cause
   * - recovery and setup
     - ``slack``
     - recovery -0.383 ns on 30 of 2,878 registers (TNS -6.28 ns), setup
       -0.287 ns into ``u_lane3/rst_n`` (9 endpoints, TNS -0.99 ns), both
       on the reset tree from the top's synchronizer at the slow corner in
       ``func`` and ``mbist``; among the 9, -0.129 ns from lane 3's
       ``eb_dir_rdata`` to the builder and -0.056 ns at ``candidate_key[47]``
     - the reset tree's buffers; the lanes' lead and the shift stage's cells
       on it (top 30's first ECO read -0.852 ns)
   * - hold and removal
     - ``slack``
     - pass: hold +0.107 ns (fast), removal +0.166 ns in ``shift`` (fast)
     -
   * - electrical
     - ``electrical``
     - slow corner: 50 pins over slew (5.65 ns on a lane-edge diode, against
       2.51 ns), 19 over capacitance (799 fF against 300 fF)
     - ``wire`` buffers that the ECO's ``repair_design`` put on long nets to
       the lanes' inputs; with the sign-off's parasitics loaded it sees no
       wire on the nets it makes
   * - clock slew
     - ``clocks``
     - 152.05 ps against 150 ps at the typical corner on one pin
       (``u_out_fifo.g_slot[1].addr[7]``)
     - a FIFO slot's leaf after the second round's routes (the first
       round's run: 185.5 ps on 3 pins)
   * - DRC
     - ``drc``
     - ``M2.b`` one marker at (3758.76, 253.26) um; ``metal1_pin_Offgrid``
       10,240 markers, 2,560 in each lane
     - the ``M2.b`` marker stands where the first round's did, at FIFO 1's
       south edge beside its ``A_BIST_BM[14]`` pin; the off-grid markers lie
       inside the kit's SRAMs in the lanes (a ``tool:`` row)
   * - LVS
     - ``lvs``
     - the top extracts clean; nothing shows the lane clean inside
     - the lane has no passing whole run
   * - levels, record
     - ``levels``, ``record``
     - open
     - the lane is not signed off; no ``--record`` run

Passed: lock, size, design, structure, antenna, equiv, placement, grid,
crossings, macros, power (28.21 mW), coverage, routing, parasitics,
corners, ir, bench (15 runs), rtl, constrained, exceptions, sdc, gatesim
(24 items), mutants and goals.

Flat timing (``make flat-timing`` with lane 20's and this run's netlists and
parasitics): ``func`` and ``mbist`` setup -1.159 ns at the slow corner (TNS
-15.46 ns), from ``scan_in[12]`` across the strip into lane 3's synchronizer,
whose scan input has a delay cell of 2.24 ns inside the lane; hold -0.010 ns
at the fast corner in every mode, +0.016 ns at the slow. IR drop added over
both levels (``make ir-total``): VDD 0.199%, VSS 0.238% (0.299% and 0.314%
with each level's worst added), against 3%. Scan shift through all 20 chains and
four-state (904 cycles) pass on lane 20's and this run's netlists.

Tops 28 and 30, first ECO
-------------------------

Databases ``build/zsd_top/7_eco.odb`` of tops 28 and 30
(:doc:`top_cts_route`), each with lane 20's GDS and routed views. Both runs
took 43 to 44 minutes on ``-j 4``, side by side. Both ended SIGNOFF FAIL
only because ``antenna`` and ``macros`` now pass while ``signoff/pending``
still held rows for them; those rows are gone. In ns:

.. list-table::
   :header-rows: 1

   * - class
     - top 28 (tree every 200 um, no lane lead)
     - top 30 (tree every 100 um, lanes 0.25 ns ahead)
   * - setup, slow corner, ``func`` and ``mbist``
     - -0.151, 3 endpoints (``release_timer`` to ``candidate_key[47]``)
     - -0.698 into ``u_lane3/rst_n`` (37 endpoints) and -0.572 from
       ``candidate_key`` to the builder's slots
   * - recovery, slow corner
     - +0.276
     - -0.852, 53 endpoints of the reset tree
   * - hold, fast corner
     - -0.037, 5 ``link_data`` inputs fed straight from their ports
     - +0.034
   * - removal in ``shift``
     - +0.057 (fast corner)
     - +0.169 (fast corner)
   * - ``electrical``, slow corner
     - 31 pins over slew (5.54 ns at a lane-edge diode), 11 over
       capacitance (807 fF)
     - 37 over slew (5.24 ns), 19 over capacitance (769 fF)
   * - ``clocks``, typical corner
     - 163.1 ps on 1 pin (``cfg_addr[0]``)
     - 185.5 ps on 3 pins (``cfg_addr[0]``)
   * - ``antenna``, ``macros``
     - pass
     - pass
   * - ``drc``
     - ``M2.b`` 1 at (1726.20, 253.26); ``metal1_pin_Offgrid`` 10,240
     - ``M2.b`` 1 at (3758.76, 253.26); ``metal1_pin_Offgrid`` 10,240
   * - ``lvs``
     - the top extracts clean; nothing shows the lane clean inside
     - the same
   * - power, IR drop
     - 27.49 mW; 0.250% (VSS)
     - 28.21 mW; passes
   * - passed
     - lock, size, design, structure, placement, equiv, crossings, grid,
       coverage, bench, parasitics, corners, routing, power, constrained,
       exceptions, sdc, rtl, ir, gatesim, mutants, goals
     - the same

Top 30's lead took the ``link_data`` inputs' hold to +0.034 ns, but it
clocks the top's registers 0.25 ns later, and the shift stage then put 10
delay cells on pins that ``rst_n`` reaches, 7 of them ahead of six registers
of the reset tree; their nets had no parasitics in the ECO, which read +1.528 ns of
recovery where the sign-off reads -0.852 ns. Top 28's shift stage put 4 cells,
all but one at the synchronizer. The ``M2.b`` markers stand at the south
edges of the FIFO macros, both at y = 253.26 um, 0.025 um above the macros'
edge.

Top 26
------

Database ``build/zsd_top/7_eco.odb`` of top 26 (:doc:`top_cts_route`),
GDS ``build/zsd_top/zsd_top.gds`` with lane 18's GDS in each lane instance,
and lane 18's routed views (``-D lane_views=build/zsd_lane/final``). The
top's tree was balanced on lane 15's views and its ECO timed with lane 16's.
The run took 47 minutes on ``-j 6``, the DRC deck 45 of them. Verdict: FAIL.

.. list-table::
   :header-rows: 1

   * - class
     - check
     - count
     - cause
   * - setup
     - ``slack``
     - -0.859 ns, 178 of 6,499 endpoints, TNS -44.39 ns, ``func`` and
       ``mbist`` at the slow corner; output setup -0.308 ns on one scan
       output
     - lane outputs (``eb_dir_rdata``) to the builder's entry registers
       across the strip
   * - hold and removal
     - ``slack``
     - hold -0.049 ns at the fast corner on 13 ``link_data`` inputs;
       removal -0.374 ns (slow), -0.306 ns (typical), -0.256 ns (fast) in
       ``shift`` from ``rst_n`` to the reset synchronizer
     - the inputs come straight from their ports; the synchronizer's clock
       arrives 0.37 ns after the port budget's reference register
   * - electrical
     - ``electrical``
     - slow corner: 71 pins over slew (4.97 ns against 2.51 ns), 31 over
       capacitance (754 fF against 300 fF)
     - nets that the ECO's ``repair_design`` changed without seeing their
       wires; the rule-based buffering came in the script after top 26
   * - clock slew
     - ``clocks``
     - 1 pin, 164.6 ps against 150 ps at the typical corner
     - a register-port register's leaf
   * - antenna
     - ``antenna``
     - 2 nets (ratios 324 and 692)
     - Metal3 nets left after the ECO's two routes
   * - lane abstract
     - ``macros``
     - 6 differences, all obstructions
     - the top's database keeps the placed lane's abstract as its master
   * - DRC
     - ``drc``
     - ``metal1_pin_Offgrid`` 10,240 markers, 2,560 in each lane; ``M2.b``
       one marker at (1726.20, 253.26) um in the strip
     - the off-grid markers all lie inside the kit's SRAMs in the lanes,
       which the lane's own run takes as the kit's black boxes (a
       ``tool:`` row in ``signoff/pending``); the ``M2.b`` marker is not yet
       looked at
   * - LVS
     - ``lvs``
     - one error: nothing shows the lane clean inside
     - the lane has no passing whole run; the top itself extracts clean
   * - levels, record
     - ``levels``, ``record``
     - open
     - the lane is not signed off; no ``--record`` run

Passed: lock, size, design, structure, placement, equiv, crossings (the
listed read-data bits and scan inputs included), grid, bench (15 runs),
parasitics, corners, coverage, power (27.25 mW), gatesim (24 items), mutants,
exceptions, constrained, routing (no open, no short), sdc, IR drop, rtl and
goals.

Flat timing (``make flat-timing`` with lane 18's and top 26's sign-off
netlists and parasitics, ``build/checks_top26/flat_timing.txt``):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - hold TNS (ns)
   * - ``func``, ``mbist``
     - slow
     - -1.149
     - -54.040
     - +0.051
     - 0
   * - ``shift``
     - slow
     - +14.333
     - 0
     - -0.440
     - -0.440
   * - ``func``, ``mbist``
     - fast
     - +1.810
     - 0
     - -0.056
     - -0.499
   * - ``shift``
     - fast
     - +20.148
     - 0
     - -0.227
     - -0.727

Flat, the lane outputs to the builder read 0.29 ns worse than through the
lane's timing view.

Top 25
------

Database ``build/zsd_top/6_route.odb`` of top 25 (:doc:`top_cts_route`),
GDS ``build/zsd_top/zsd_top.gds`` with lane 13's GDS in each of the four
lane instances, and lane 13's routed views. The top was routed with views
written from lane 9's clock tree, whose pins are those of lane 13 but whose
obstructions and timing differ. Verdict: FAIL, with these classes open.

.. list-table::
   :header-rows: 1

   * - class
     - check
     - count
     - cause
   * - setup
     - ``slack``
     - -2.251 ns, 497 of 6,498 endpoints, TNS -341.3 ns, ``func`` and
       ``mbist`` at the slow corner; output setup -0.926 ns on 7 scan
       outputs
     - lane outputs (``eb_dir_rdata``) to the builder's entry registers
       across the strip, and repair chains on long strip nets; the tree was
       balanced on lane 9's insertion delay of 1.80 ns, where lane 13's
       views give its routed tree
   * - hold
     - ``slack``
     - -0.156 ns at the fast corner, 30 endpoints, TNS -1.879 ns; -0.013 ns
       at the typical corner; removal -0.004 ns on the reset synchronizer in
       ``shift`` at the fast corner
     - ``link3_data`` inputs, which reach the lane's pins from their ports
       with no row beside them for a delay cell
   * - electrical
     - ``electrical``
     - slow corner: 157 pins over slew (3.53 ns against 2.51 ns), 56 over
       capacitance (``place8337/X`` 436 fF against 300 fF)
     - long strip nets that the placement estimate kept under the limits
   * - clock slew
     - ``clocks``
     - 13 pins, 229.9 ps against 150 ps at the typical corner
     - leaves of the register-port and MBIST registers at the strip's west end
   * - antenna
     - ``antenna``
     - 10 nets, ratios 201 to 395 against 200 (the lanes' inputs not
       checked: their LEF has no gate area)
     - long Metal3 nets after the detailed route's second pass
   * - lane abstract
     - ``macros``
     - 6 differences between the lane's LEF of the run and the one the top
       was routed with, all in obstructions
     - views of lane 9 at routing, of lane 13 at sign-off
   * - crossings
     - ``crossings``
     - 28 unlisted in ``func`` and ``mbist``
     - the lanes' tied-low read-data bits and the scan inputs; both are now
       named in the configuration with their reason, not yet rerun

Passed: lock, size, design, bench (15 runs), coverage, structure, equiv,
rtl, placement, grid, routing (no open, no short), parasitics, corners,
power, sdc, constrained and exceptions. LVS extracted the top clean; its one
open item is that the lane has no passing run to show its inside clean.

The run was stopped after 90 minutes in the kit's extra DRC rules, which a
release of over 10,000 cells leaves out, so it wrote no report.json. The
checks it had not finished ran again with the extra rules left out, as
``--only drc,ir,gatesim,mutants,crossings``: gatesim passed (24 items), the
IR drop passed, and the two listed crossings passed.
