Clean builds of the 1.1 layout
==============================

A release needs one ``make signoff`` from a fresh clone of its commit, with
an empty build folder and no step by hand, that ends **SIGNOFF PASS** at both
levels. This record holds the clean builds of the 1.1 layout's flow.

Lane 28 and top 46: clean build of 600cf0c
------------------------------------------

A fresh clone of commit 600cf0c, with ``build`` linked to an empty folder,
ran ``make signoff`` alone from 01:12 to 03:44 (152 minutes) on this machine
(15 cores), with no restart and no step by hand. The lane reached its views
at 02:35 (83 minutes), its sign-off ended at 02:47 beside the top's build,
the top reached its GDS at 03:29 and its sign-off ended at 03:44.

- Lane 28 ends **SIGNOFF PASS**, 30 checks passed, ``record`` 17 of 17
  within 2% of lane 27's figures.
- Top 46 ends **SIGNOFF FAIL** on ``record`` alone, 30 checks passed,
  ``goals`` among them::

      FAIL  record       18 of 19 items passed, 0 s
              fail excepted_endpoints: 156, recorded as 150 (within 0.02)

  ``make signoff`` stops on a failed sign-off, so the own checks did not run
  in it. They were run at once on the same build folder, by ``make -j3
  flat-timing`` and ``make -k ir-total dft-final check-floorplan
  check-floorplan-final``, and all pass (below).

The layout is not lane 27 and top 45 again. The clean build of 5b2e873 had
given lane 27's ``9_eco.odb`` bit for bit, and this one parts from it in the
placement:

- ``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb`` and the global
  placement ``4_1_global.odb`` have the same checksums as lane 27's.
- ``4_place.odb`` differs in one cell: the flop ``next_start[71]`` stands at
  the same place, mirrored (``R180`` against lane 27's ``MX``). The logs
  differ only in ``optimize_mirroring``'s lines: 11,440 cells mirrored
  against 11,439, and 1,509,098.4 against 1,509,097.8 um of wire length.
- OpenROAD's ``optimize_mirroring`` keeps its net boxes in a hash table keyed
  by the nets' addresses in memory (OpenROAD, detailed placement,
  ``OptMirror.h``), and mirrors greedily in the order it finds candidates, so
  the order, and with it a tie, can change from run to run. Every later stage
  repeats exactly on equal input: the clean build of 5b2e873 reproduced lane
  27 from its ``4_place.odb`` on.
- The top's own placement was the same as top 45's, but it reads the lane's
  new views and so routes differently. Its antenna repair left three more
  diodes in each of ``func`` and ``mbist`` on nets that the
  ``set_max_delay -from [get_ports scan_in*]`` of the constraints covers: 52
  endpoints under it against 49. Sign-off counts a diode's input as a timed
  endpoint, and the timed endpoints of the two tops differ in diode pins
  alone (seven in top 46 against four in top 45, in each mode). The
  exception count is recorded exactly, so 156 against 150 fails.

So the record failed on a real change of layout that the flow does not
repeat, not on a margin. Both levels' ``--record`` runs then wrote lane 28's
and top 46's figures to ``runs/signoff.csv`` (the lane: cells 392,598 um2,
setup +0.324 ns, hold +0.041 ns, power 26.79 mW; the top: cells 372,251
um2, setup +0.299 ns, hold +0.107 ns, power 135.78 mW, 156 excepted
endpoints).

.. list-table:: Lane 27 and top 45 against the clean build's lane 28 and top 46
   :header-rows: 1

   * - figure
     - lane 27, top 45
     - lane 28, top 46
   * - lane: setup, hold
     - +0.275 ns, +0.040 ns
     - +0.324 ns, +0.041 ns
   * - lane cells
     - 26,680, 391,838 um2, 52.40%
     - 26,764, 392,598 um2, 52.47%
   * - lane power, clock slew
     - 26.60 mW, 58.3 ps
     - 26.79 mW, 57.1 ps
   * - top: setup, hold
     - +0.227 ns, +0.118 ns
     - +0.299 ns, +0.107 ns
   * - top cells
     - 19,429, 369,700 um2
     - 19,551, 372,251 um2
   * - top power, IR drop
     - 134.92 mW, 0.150%
     - 135.78 mW, 0.157%
   * - top port skew (slow, ``func``), clock slew
     - 0.327 ns, 119.9 ps
     - 0.306 ns, 113.6 ps
   * - flat timing: setup (slow), hold (fast)
     - +0.051 ns, +0.030 ns
     - +0.143 ns, +0.032 ns
   * - summed IR drop
     - VDD 0.177%, VSS 0.190%
     - VDD 0.177%, VSS 0.190%
   * - mutants caught
     - lane 26 of 30, top 28 of 30
     - lane 26 of 30, top 28 of 30
   * - die
     - 5011.68 x 1270.08 um, 6,365,235 um2
     - the same

The own checks on lane 28 and top 46: flat timing passes in every mode at
both corners (setup +0.143 ns at the slow corner, hold +0.143 ns slow and
+0.032 ns fast); the summed IR drop is VDD 0.177% and VSS 0.190%; the chain
map finds 20 chains of 12,452 flops, the longest 710, and 4,970 bits shift
through each with no mismatch; four-state passes over 904 cycles on the RTL
and the final netlists; MBIST takes 5,795 cycles on all 14 memories and
finds the injected faults; and both floorplan checks pass.

Hand-off and documents
~~~~~~~~~~~~~~~~~~~~~~

On the same build folder ``make handoff`` wrote both levels' views and
``make check-handoff`` passed in all three modes (19,557 instances, none
without a timing view). ``make memory-list``, ``make outline``, ``make
dft-final`` and ``make clock-report-final`` regenerated the memory list, the
outline and the chain map; the outline and the chain map came out as they
were for top 45, the memory list with the new port timing. The integration
notes and the layout pictures now give lane 28's and top 46's figures.

A build without ``optimize_mirroring``
--------------------------------------

A working copy of 600cf0c with ``optimize_mirroring`` taken out of
``flow/place.tcl`` ran ``make signoff`` from an empty build folder beside the
records above. Its lane's placement mirrored no cell, and its first ECO
round stopped in the useful-skew step::

    [WARNING STA-0363] pin 'eb_buf_rdata[26]' not found.
    [ERROR STA-2200] get_property object is null.

The step takes the 200 worst path ends under the setup margin and delays
the clock of each capturing register. In that layout an output port,
``eb_buf_rdata[26]``, was among them, and the step looked it up as a
register pin. It now skips a path end that is not a pin
(``flow/signoff_eco.tcl``). Every earlier round that ran to its end met no
port there, since it would have stopped, so lanes 27 and 28 and tops 45 and
46 come out of the changed script as they did.

Antennas
~~~~~~~~

The kit's antenna deck with its diode term taken out (``signoff help
closing``, ihp-sg13g2) ran with KLayout on two threads on lane 28's GDS (6
minutes) and on top 46's GDS with the lane's GDS in each lane instance (12
minutes). Both mark the same two gates, in the lane cell at (306.6, 81.1)
and (306.6, 83.1) um inside the outline of buffer 0's SRAM, at a cumulative
ratio of 207.6 from Metal1 to Metal3 with no diode on the net. That is over
200 and under the 220 that may stand. Lane 27's GDS gave no gate over 200,
so this is the lane's new routing, not the top's wires. The deck lists only
gates over 200.

A flow that repeats: lane 29 and tops 47 to 49
----------------------------------------------

The working copy above went on from an empty build folder with
``optimize_mirroring`` taken out of ``flow/place.tcl`` for both levels and
the port skip in the useful-skew step. Its lane is lane 29 and its first top
is top 47. The flow of commit b3461d5 and of the changes after it are this
copy's.

Lane 29 and its repeat
~~~~~~~~~~~~~~~~~~~~~~

Lane 29's sign-off run with ``--record`` ends **SIGNOFF PASS**, 29 checks
(``record`` writes the figures and is not compared): setup +0.162 ns
(``bist_req`` to ``dir_bist_men``), hold +0.041 ns, 26,364 cells placed,
389,584 um2 of cells, 52.20% utilization, 25.78 mW, IR drop 0.152%, clock
slew 54.9 ps, and port skew 0.465 ns against 0.5 (``buf_bist_addr[3]`` at
the slow corner, the thinnest margin of the lane). The useful-skew step put
319 clock buffers in, against 645 in lane 28, and the wire is 1,810,167 um
against lane 28's 1,816,540 um (sign-off's figures) on a placement that mirrors no cell.

A second fresh clone of commit b3461d5, with ``build`` linked to another
empty folder, ran ``make lane-eco lane-gds lane-views`` from 07:05 to 08:29
(84 minutes) beside the tops below. Its ``1_synth.v``, ``2_floorplan.odb``,
``3_pdn.odb``, ``4_1_global.odb``, ``4_place.odb``, ``5_cts.odb``,
``6_route.odb``, ``6_final.odb``, ``7_eco.odb``, ``8_eco.odb`` and
``9_eco.odb`` have the same SHA-256 checksums as lane 29's. So the lane now
repeats from a fresh clone, to its last ECO round. The first working copy's
lane rounds 7 and 8 also ran again under the later ``flow/signoff_eco.tcl``
(the top's new settings are off at the lane) and came out with the same
checksums.

Top 47: one pin over its capacitance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top 47, on lane 29's views, reached its GDS and its ``--record`` run (``-j
8``) ended **SIGNOFF FAIL** on ``electrical`` alone::

    1 pins over; worst place9469/X 310.2 fF (at most 300)

at the slow corner in all three modes. ``place9469`` is an ``sg13g2_buf_1``
from the placement's repair that drives a wire buffer 0.8 mm away. The ECO's
scan holds a cell to 85% of its capacitance limit (255 fF for a ``_1``
cell). Its third round read 0.218 pF of wire on that net in the second
round's SPEF, under the scan's bound, then moved the load by 1.9 um and
routed the net again, and the sign-off read 0.270 pF of wire. Its other
figures: setup +0.112 ns, hold +0.109 ns, 19,471 cells, 371,736 um2,
131.63 mW, IR drop 0.214%, port skew 0.382 ns (``shift``).

The top's ECO now holds its cells to 75% of their limits
(``ECO_CAPACITANCE_MARGIN``, ``mk/zsd_signoff_eco.mk``). The lane keeps 85%.

Top 48: flat timing misses setup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top 48 is top 47's routed database through the three ECO rounds at 75%
(81, 20 and 9 pins near their limits, 63, 15 and 8 buffers). Its ``--record``
run ends **SIGNOFF PASS**, 30 checks: setup +0.076 ns
(``release_timer[22]`` to ``candidate_key[37]``), hold +0.109 ns, 19,553
cells, 373,086 um2, 131.66 mW, IR drop 0.210%, clock slew 112.9 ps, port
skew 0.337 ns (``shift``), 150 excepted endpoints.

Flat timing of lane 29 and top 48 (``make -j3 flat-timing`` on the record
runs' folders) fails at the slow corner in ``func`` and ``mbist``::

    func   slow      -0.069    -0.069     0.118     0.000  FAIL negative setup slack
    mbist  slow      -0.069    -0.069     0.118     0.000  FAIL negative setup slack

``shift`` passes, and hold passes at both corners (+0.036 ns at the fast
corner). The failing path runs from ``release_timer[12]`` to
``candidate_key[37]`` and holds a row of 17 ``rebuffer`` cells in series,
1.96 ns at the slow corner, which the route stage's setup repair had left
(top 48 has 154 ``rebuffer`` cells in such chains, top 46 had 189). The ECO
rounds read the path with the kit's Liberty, as flat timing does: round 3
started at -0.166 ns and its repair, which only resized three cells there,
ended at -0.116 ns. Sign-off's older Liberty reads it 0.19 ns better. Top 46
had flat timing +0.143 ns and the builder's ``candidate_key`` ends at +0.180
ns, so the path has little margin in any layout.

Taking the chains out at the route stage, once its repair has ended and
before a second global route, was tried: the global router crashed in
``GlobalRouter::removeNet`` as the first buffer went (segmentation fault),
since it still follows the nets once it has routed them. The top's ECO now
takes them out (``ECO_REMOVE_CHAINS``) before its incremental route starts,
where no router follows the nets, and joins each of their loads to its net
again inside the incremental route, so that the merged nets are routed anew.

Top 49: the chains out, flat timing still misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top 49 is top 47's routed database through the three ECO rounds of the
flow as committed (75% capacitance bound and the chains taken out). The
first round took out 154 ``rebuffer`` cells in chains and joined 178 loads
to their nets again, with no crash; the rounds read setup at -0.452,
-0.374 and -0.413 ns before their repair (kit's Liberty, sign-off's SPEF of
the round before) and the third ended at -0.150 ns. The rounds put 63, 13
and 9 buffers on pins near their limits. GDS at 10:49.

Its ``--record`` run (``-j 8``) ends **SIGNOFF PASS**, 30 checks, and wrote
lane 29's and top 49's figures to ``runs/signoff.csv``: setup +0.131 ns,
hold +0.104 ns, 19,404 cells placed, 371,718 um2, 131.68 mW, IR drop
0.211% (VSS), clock slew 112.9 ps, port skew 0.136 ns (slow, ``func``),
146 excepted endpoints, mutants 28 of 30 (control 15 of 20), the largest
macro-pin slew 0.555 ns against 0.595 ns.

Flat timing of lane 29 and top 49 still fails at the slow corner::

    func   slow      -0.085    -0.114     0.118     0.000  FAIL negative setup slack
    mbist  slow      -0.085    -0.114     0.118     0.000  FAIL negative setup slack

Hold passes (+0.034 ns at the fast corner), and so does ``shift``. Two ends
miss: ``candidate_key[63]`` at -0.085 ns from ``release_timer[22]`` and
``candidate_key[46]`` at -0.029 ns; the next three ``candidate_key`` ends
stand at +0.006 to +0.029 ns. The failing path has no chain now. It goes
through 27 cells, with weak drivers on long wires where the ECO's repair,
which only resizes and takes no pin swaps at the top, left them: an
``sg13g2_inv_1`` driving 48 fF (0.458 ns), an ``sg13g2_a22oi_1`` at 0.652
ns with 0.649 ns of slew, an ``sg13g2_o21ai_1`` driving eight loads at
1.002 ns of slew, then a row of eleven ``nand3_1`` and ``nand2`` cells of
the key comparison. The launching ``release_timer[22]`` is clocked at 3.862
ns and the capturing ``candidate_key[63]`` at 3.580 ns (in the next cycle),
so the tree clocks the capture 0.282 ns before the launch.

So taking the chains out gained sign-off 0.055 ns at the top and left flat
timing where it was: the builder's key comparison is short of margin in
this placement whatever the chains. Top 46, placed with
``optimize_mirroring``, had these ends at +0.180 ns and more. The next step
is at that path's cause, not in the ECO: the builder's placement, where the
comparison's cells lie apart on long wires, or a stronger upsizing of the
comparison's cells at the route stage.

Top 50: slews bounded near the setup margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cause of top 49's miss is in the slews, not in the placement alone.
Top 49's final database was timed with its sign-off SPEF and the kit's
Liberty in one OpenROAD session of the top alone, which reads the same
-0.085 ns at ``candidate_key[63]`` and -0.029 ns at ``candidate_key[46]`` as
flat timing. So the 0.216 ns between sign-off's +0.131 ns and flat timing's
-0.085 ns on that path is the Liberty revision's, not the lanes' context's
or the parasitics': sign-off's path report has the same cells and loads,
each stage 3 to 5% faster. In it, 637 driving pins (lane outputs among them) stand over
0.75 ns of slew, under the kit's limit of 2.507 ns at the slow corner, and
those with less than 0.5 ns of setup slack are mostly single-size cells
(``o21ai_1``, ``a22oi_1``, ``a221oi_1``, ``nand3_1``) and ``buf_1``:
``o21ai_1`` outputs at 1.00 to 1.74 ns on the ``candidate_key`` paths
(``_07641_``, ``_07566_``, ``_07595_``, ``_07539_``), and a ``nand3_1``
(``_11673_``) driving 135 fF at 1.83 ns, which took 1.48 ns on the path that
``candidate_key[63]`` launches to ``last_event[14]``. That path left the
register 0.535 ns of onward slack, too little for the useful-skew step
(which asks for the setup margin and 0.3 ns). The ECO's ``repair_timing``
cannot buffer with the sign-off's parasitics loaded (``RSZ-0075
makeBufferedNet failed`` on the drivers of its worst path in top 49's
third round), ``o21ai``, ``a22oi``, ``nand3`` and ``xnor2`` have one size in the
kit, and the ECO's electrical scan only looks past 85% of the kit's slew
limit.

So the top's rounds now count a cell output over 0.75 ns of slew (a tenth
of the clock period) with less than 0.5 ns of setup slack as over its limit
(``ECO_PATH_SLEW``, ``ECO_PATH_SLACK``, ``mk/zsd_signoff_eco.mk``), and the
electrical scan puts its buffer beside it for its far loads, as it does for
a driver over its capacitance. The lane's rounds are unchanged.

Top 50 is top 47's routed database through the three rounds of commit
53e7c87. The rounds found 39, 26 and 3 such outputs and put in 102, 34 and 5
buffers in all; their readings before repair were -0.452, -0.305 and -0.105
ns (top 49: -0.452, -0.374 and -0.413), and the third round's useful-skew
step could now give ``candidate_key[63]`` two clock buffers. GDS at 16:23.

Its ``--record`` run (``-j 8``) ends **SIGNOFF PASS**, 30 checks, and wrote
top 50's figures to ``runs/signoff.csv``: setup +0.427 ns, hold +0.114 ns,
19,460 cells placed, 373,039 um2, 131.71 mW, IR drop 0.212%, clock slew
111.3 ps, port skew 0.350 ns, 148 excepted endpoints, mutants 28 of 30
(control 15 of 20). Flat timing of lane 29 and top 50 passes in every mode
at both corners::

    func   slow       0.126     0.000     0.118     0.000  pass
    mbist  slow       0.126     0.000     0.118     0.000  pass
    shift  slow      14.254     0.000     0.118     0.000  pass
    func   fast       1.543     0.000     0.036     0.000  pass
    mbist  fast       1.543     0.000     0.036     0.000  pass
    shift  fast      20.087     0.000     0.036     0.000  pass

Its worst setup is now inside lane 0 (``u_resolver.g_pair[0].select[0]`` to
``token_codes[23]``). The top alone, timed as above, reads +0.225 ns at
``fetch_mask[29]`` and +0.375 ns at ``candidate_key[63]``.

A wider setting was tried beside top 50 on a copy of the same build folder
and working copy: outputs over 0.6 ns with under 0.8 ns of setup slack. Its
first round found 131 outputs and put in 194 buffers and 21 useful-skew
clock buffers; the second round read -0.425 ns before its repair, against
top 50's -0.305 ns, and put in 50 more buffers. Its detailed route then ran
80 minutes, still at 13 violations in its eighth iteration, and was stopped
to leave the cores to the clean build below. The setting committed is top
50's.

Release 1.1: clean build of 53e7c87
-----------------------------------

A fresh clone of commit 53e7c87, with ``build`` linked to an empty folder,
ran ``make signoff`` alone from 16:38 to 20:16 (218 minutes) on this
machine (15 cores), with no restart and no step by hand, and exited 0. The
lane reached its views at 18:18 (100 minutes, against 84 for the second
clone of b3461d5: for its first 40 minutes it ran beside top 50's record
and flat timing, the wider trial and two ``--release`` runs on the working
build of lane 29 and top 50), its sign-off ended beside the top's build, the top reached its GDS at 19:55, and its
sign-off and the own checks followed.

- The lane is lane 29 again: ``1_synth.v`` through ``9_eco.odb`` and its LEF and
  Liberty views of each corner have the same SHA-256 checksums as lane 29's,
  and its GDS has the same bytes but for the dates in its library and cell
  headers.
- The top is top 50 again: ``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``,
  ``4_place.odb``, ``5_cts.odb``, ``6_route.odb``, ``6_shift.odb``, the
  three ECO databases and ``10_jogs.odb`` have the same SHA-256 checksums as
  top 50's (whose stages up to ``6_shift.odb`` are top 47's), and its GDS
  has the same bytes but for those dates.
- Lane 29 ends **SIGNOFF PASS**, 30 checks passed, ``record`` 17 of 17 within 2% of the
  recorded figures, mutants 26 of 30 (86.7%), control 20 of 20.
- Top 50 ends **SIGNOFF PASS**, 31 checks passed, ``levels`` and ``goals`` among them,
  ``record`` 19 of 19.
- The own checks all pass: flat timing in every mode at both corners (setup
  +0.126 ns at the slow corner, hold +0.118 ns slow and +0.036 ns fast); the
  summed IR drop, ``VDD`` 0.198% and ``VSS`` 0.212%; the chain map, 20
  chains of 12,452 flops, the longest 710, with 4,970 bits shifted through
  each and no mismatch; four-state over 904 cycles on the RTL and the final
  netlists; MBIST in 5,795 cycles on all 14 memories, each planted fault
  found in 5,988; and both floorplan checks (the lane placed at 52.2%).

The two ``--release`` runs on the working build passed at the lane (30
checks) and, at the top, every check but ``levels``, which read that build
folder's whole lane run of 05:48, lane 29 judged against lane 27's
recorded power (25.78 mW against 26.60 within 0.53) and so a FAIL on
``record``. The release runs that
count are these: on the clean build folder, ``signoff run --release`` passed at both
levels (the lane 30 checks, ``record`` 17 of 17, mutants 26 of 30, control
20 of 20; the top 31 checks, ``levels`` and ``record`` 19 of 19 among them,
mutants 28 of 30, control 15 of 20; ``signoff/pending`` empty), ``make handoff`` wrote both levels' views and ``make
check-handoff`` passed (19,466 instances, none without a timing view, in each of the three modes). ``make memory-list``, ``make outline``,
``make clock-report-final`` and ``make images`` regenerated the memory list,
the outline and the layout pictures: the chain map's lane chains are as they were and
the top's four chains end on other flops, the memory list has the FIFO
macros' new port timing, and the outline is unchanged.

The kit's antenna deck without its diode term (``signoff help closing``,
ihp-sg13g2) ran with KLayout on two threads on lane 29's GDS (6 minutes)
and on top 50's GDS with the lane's GDS in each lane instance (12 minutes),
both from the working build above, whose GDS files are the clean build's
(same bytes but for the dates of their library and cell headers). Both mark the same two gates, in the lane cell at (400.6, 352.2)
and (400.6, 354.3) um, at a cumulative ratio of 211.2 from Metal1 to Metal4
with no diode on the net: over 200 and under the 220 that may stand. The
top's own wires add none.
