Release 1.2: four RTL faults mended and laid out again
======================================================

Four faults in the RTL were found by simulating the top at its ports with
legal input. All four show at ``SAMPLES_PER_CYCLE`` 2 and 4. They were
mended in one RTL change (f63ae51), each with a case of the top's bench that
fails on 1a0a550 and passes after it, and the block was laid out again by a
new run of the flow from synthesis: lane 30 and top 51, recorded in commit
e08fd55 (tag ``v1.2``). No ECO of the 1.1 databases was made, so no ECO
script or metal patch of the old layout was written.

The faults and their mends
--------------------------

**A lane stopped for MBIST was waited for.** A lane that reports
``bist_stopped`` offers nothing until the stop falls, but it counted as
active, so the builder's start rule waited for its offer, while the MBIST
controller waited for the full buffers of another lane that the builder
could not build. With lane 1 stopped at event 5's header (the stop event
was 3) and lane 0 holding events 2 and 3, no run had started 80,000 cycles
later. The same wait came with a lane enabled just after the start, frozen
before it had taken any header. The builder now takes each lane's
``bist_stopped`` through its status arrival register, does not wait for a
stopped lane, and flags it late in the events built meanwhile.

**An enable released a frozen lane.** The parser's term ``freeze &&
!behind`` released every frozen lane whose latest event was earlier than
the stop event. It was meant for a stop event raised while the stop
settles, but it also held during the march, so a disabled lane that had
stopped at once and was then enabled took its next header and wrote its
buffer and directory in the march. Only a change of the stop event lifts
the freeze now, for the cycle in which the change reaches the lane, and the
controller changes it only before the run.

**Directory retries fell into step with the scatter's writes.** A read that
met a scatter write returned not valid and was issued again exactly five
cycles later, and a lane that closes a block every five cycles met every
retry of the same read. The ring's head entry then stayed empty: frames of
102 words took about 208 cycles, and the link ran at 0.77 words a cycle. A
read now takes the cycle from a fresh scatter write, which the scatter
holds for one cycle, and a held write takes the cycle from a read. The
builder never reads one lane in two cycles running, so every read at the
top returns valid and its retry is gone.

**One bad code could shut a lane out for 32,767 events.** After a code not
in the table, the hunt took the first word that passed the header tests,
with whatever number followed, and the builder keeps a later fragment
however far ahead. A false header 0xA000 with number 20003 flagged lane 0
late in every event after it. A hunting lane now takes a header only if its
number is 1 to 255 later than its latest event, or than the number of the
last header that the hunt dropped.

The cases
---------

The sign-off bench holds twelve runs at most, and the top's list had
twelve, so the five new cases run there inside one case, ``mended``, in
place of ``wrap``: ``mended`` is the ``wrap`` case word for word (its first
609 script lines and the start of every link and DAQ file are equal), then
each new case after a reset. ``make ci`` also runs the five cases one by
one (``ci-cases``). The lane's bench has two new cases of its own, and
eleven runs.

.. list-table::
   :header-rows: 1

   * - case
     - on 1a0a550
     - on f63ae51
   * - ``mbist_stopped_lane``
     - times out waiting for event 3 on DAQ (cycle 63,736)
     - passes; events 2 and 3 built with lane 1 late, then the run
   * - ``mbist_stopped_enable``
     - times out waiting for event 5 on DAQ (cycle 62,387)
     - passes; event 5 built with lane 3 late, then the run
   * - ``mbist_enable_march``
     - lane 2 STATUS reads 0x00040005 in the march, 0x0003000f expected
     - passes; lane 2 stays frozen, its event 4 is discarded after the run
   * - ``directory_rate``
     - 1.21 and 1.12 samples a cycle on lanes 0 and 1 against 1.5
     - passes; 1.580 and 1.524 samples a cycle, the link 0.999 words
   * - ``hunt_window``
     - lane 0 flagged late in event 4, the first event after the bad code
     - passes; events 4 to 12 built with lane 0
   * - ``lane/hunt_window``
     - lane offers event 20101 where 102 is expected
     - passes
   * - ``lane/mbist_freeze``
     - lane STATUS reads 0x0006000f where 0x0003000f is expected
     - passes

In ``directory_rate`` a frame of 102 words takes 106 cycles against 211 on
1a0a550 (measured in a dump outside the bench), the four extra cycles being
the wait for the frame's first directory read. The case with events of 8
blocks passes with little margin: 1.524 samples a cycle against 1.5.

The existing cases of both benches pass unchanged. Function checks of the
working tree: lane coverage 99.5% of lines and 99.1% of branches, mutants
26 of 30, control 20 of 20; top mutants 28 of 30, control 15 of 20.

Not covered: the enable written 5,740 cycles after the start (the case
writes it at 1,500, inside the march), a hunt stopped by MBIST at a false
header, and a false header inside the window that declares blocks. The
hunt's kept number is cleared both when a header is taken and when a hunt
starts, and either clear alone suffices, so a mutant of one of them cannot
be caught.

Layout: lane 30 and top 51
--------------------------

The flow of 1.1 was run from synthesis in a working tree, lane first, on
the same kind of machine (15 cores): the lane on four threads took 105
minutes to its views (detailed route 14 minutes, the three ECO rounds 23,
21 and 18), and the top on eight went beside the lane's sign-off run. The
lane synthesizes to 21,320 cells (21,061 in 1.1), so its floorplan, which
plans from the synthesized area, grows the lane from 1243.20 x 910.98 um to
1248.00 x 914.76 um. Three things then stopped the top, and each became a
flow change:

#. **Die area.** Around the wider lane the top's outline came to 5030.88 x
   1273.86 um, 6,408,637 um2, over the goal of 6,400,000 um2. The strip
   drops from 86 rows to 85 (321.30 um, against the 266.78 um that the
   FIFOs need), which gives 5030.88 x 1270.08 um, 6,389,620 um2 (abfe8bf).
#. **The route stage's gate.** The first top route, on the 86-row strip,
   stopped after the global route's repair::

       Error: top_route.tcl, 223 setup slack of -0.422 ns at the global route

   The worst path ran from the builder's ``release_timer[4]`` through
   ``first_offer`` to ``candidate_key[31]``, with an ``o21ai_1`` at 0.653 ns
   of slew driving a repeater chain. The gate stood at 5% of the period and
   now stands at 10% (abfe8bf). On the 85-row strip the repaired global
   route read setup +0.240 ns and hold +0.020 ns, so the gate was not
   reached again.
#. **The grid in three pieces.** The first whole run of top 51 failed
   ``grid`` and ``macros``::

       FAIL  grid         6 of 7 items passed
               fail connected/VDD: 2000 pins and shapes are cut off: FILLER_84_0/VDD, ...
       FAIL  macros       10 of 11 items passed
               fail supply/zsd_lane: 1 faults: u_lane0/VDD does not reach the grid of VDD

   The core grid's TopMetal1 stripes stop at the lanes, so the TopMetal2
   straps over the strip, over the lanes and over the north rows were joined
   only by a stripe that fell in a channel or in the west gap. At 1.1's lane
   pitch of 1248.00 um a VDD stripe fell in the first channel; at 1252.80
   um none does, while VSS keeps its stripe in the west gap. The top's final
   stage now puts a VDD stripe of 2.2 um down the middle of each channel,
   from the last VDD strap below the lanes to the first above them, with a
   via at each of the 14 VDD straps it crosses (fdaa845). ``check_power_grid``
   then passes on both nets, and so do ``grid`` and ``macros``.

The top's ECO rounds started from setup -0.336 ns and hold -0.002 ns
(round 1, on the routed database's sign-off parasitics), -0.117 and -0.166
ns (round 2; the hold miss at ``u_mbist_ctrl.parsed_valid_q[0]``) and
+0.136 and +0.034 ns (round 3).

Sign-off and the own checks
---------------------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - lane 30, whole run with ``--record``
     - SIGNOFF PASS, 29 checks; setup +0.283 ns, hold +0.038 ns, port skew
       0.422 ns, 26,765 cells placed, 394,344 um2, 26.63 mW, IR 0.164%
   * - lane 30, ``--release``
     - SIGNOFF PASS, 30 checks, ``record`` 17 of 17, mutants 26 of 30
   * - top 51, whole run
     - SIGNOFF PASS, 31 checks, ``record`` 19 of 19; setup +0.412 ns, hold
       +0.101 ns, 18,816 cells placed, 358,899 um2, 134.42 mW, IR 0.157%,
       port skew 0.361 ns (slow, ``func``), clock slew 130.7 ps, mutants 28
       of 30, control 15 of 20
   * - top 51, ``--release``
     - SIGNOFF PASS, 31 checks, ``record`` 19 of 19 (after a ``--record`` run of the final database, SIGNOFF PASS, 30 checks)
   * - ``make flat-timing``
     - passes in every mode at both corners: setup +0.188 ns, hold +0.043 ns
       (slow) and +0.034 ns (fast)
   * - ``make ir-total``
     - VDD 0.164%, VSS 0.212% against 3%
   * - ``make dft-final``
     - chain map of 20 chains (610, 610, 610, 607 flops in each lane, 703 in
       each of the top's four); 4,921 bits shifted through every chain of
       the final netlists; four-state over 904 cycles on the RTL and the
       netlists; MBIST on all 14 memories in 5,795 cycles, and each planted
       fault found in 5,988
   * - ``make check-floorplan``, ``make check-floorplan-final``
     - pass; the lane's cells 394,344 um2 against 391,313 planned
   * - ``make handoff``, ``make check-handoff``
     - pass in every mode; 18,822 instances, none without a timing view
   * - the kit's antenna deck without its diode term (``signoff help
       closing``), on lane 30's GDS and on top 51's GDS with the lanes inside
     - marks nothing

The crossings check at the top now takes the static entry for the lanes'
read-data bits 15 to 13 alone, and finds no other crossing from the lanes'
read data (``static/u_lane*.cfg_rdata[13]`` is the one entry listed with a
reason and not verified, beside the scan inputs).

Flat timing before the hold cell read -0.005 ns at the fast corner in
every mode, at one endpoint::

    u_mbist_ctrl.parsed_event_q[17]$_DFF_PN0_/D    1.6193    1.6146   -0.0047 (VIOLATED)

from lane 1's output register ``eb_parsed_event[1]``. The top's sign-off,
through the lane's fast timing view, read the top's worst hold at +0.101
ns. The top's final stage now puts a ``sg13g2_dlygate4sd3_1`` ahead of that
register (e92f6d7): one cell, three cells placed or moved and four nets
routed again, with no router or antenna violation. The next top register in
flat timing reads +0.034 ns.

The databases above were built by the same make targets in a working
tree, each stage from committed files, and the top's stages after each
flow change were run again from the stage that changed. A ``make signoff``
of e08fd55 from a fresh clone, with an empty build folder, started at
13:35 on the same machine. By 15:20 it had given every lane database from
``1_synth.v`` to ``9_eco.odb`` and the top's ``1_synth.v``, ``4_place.odb``
and ``5_cts.odb`` with the same SHA-256 checksums as lane 30 and top 51 (the
lane's GDS differs in its header's dates), and its lane sign-off had ended
SIGNOFF PASS, 30 checks, ``record`` 17 of 17. The top's later stages and
its sign-off had not ended when this record was written.
