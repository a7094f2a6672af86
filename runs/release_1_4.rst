Release 1.4: the hunt before a lane's first header, laid out again
==================================================================

Simulating the top at its ports with legal input showed that release 1.3
still let a lane lose an unbounded number of events after a bad first
header word, if the lane had taken no header since reset. The fault was
mended in one RTL commit (9d92eaa) with cases of both benches that fail
before the mend and pass after it, and the block was laid out again by a new
run of the flow from synthesis: lane 32 and top 53. No ECO of the 1.3
databases was made.

The fault and its mend
----------------------

**Before its first header since reset, a lane took any header.** In 1.3 the
hunt after a bad first header word started only once the lane had taken a
header since reset, since before that there is no latest event to measure a
number against. Link 0's first words after reset were event 1 with its first
header word broken to 0xE003 (for 0xA003) and the payload word pair 0xA000,
20001 between its two blocks. Lane 0 dropped the bad word and the words
after it, and took the pair as an empty event 20001, which it held and
offered until the events would reach 20001. Event 3 was built without lane
0 (the top case below on e0c0940, which stops after ten mismatches), and
the lane alone offered event 20001 where event 3 belonged.

The hunt now starts after a bad first header word whether or not the lane
has taken a header. With no latest event it measures a header against a
number that it dropped alone, with one addition: a valid first header word
that directly follows the bad word which started the hunt is taken with any
number. That keeps the locked ``malformed`` cases of both benches, in which
the bad word 0x5003 right after reset is followed at once by event 1's
valid first header word. A valid first header word found after other words
lies inside the corrupted event, so it is dropped and its number kept. In
the input above lane 0 drops 0xA000 and keeps 20001, drops event 2's header
as far from 20001 and keeps 2, and takes event 3. The rule is in the
specification's "Malformed input", with its one unbounded remainder: a bad
first word whose number word itself passes the header test (event numbers
40,960 to 40,992 modulo 65,536) makes that word a directly following header.

The cases
---------

.. list-table::
   :header-rows: 1

   * - case
     - on e0c0940 (release 1.3's RTL)
     - after the mend
   * - ``first_header_hunt``
     - DAQ word 0 of event 3 shows lane 0 late (present 0x2 where 0x3 is
       expected)
     - passes; events 3 to 12 with both lanes, a link that restarts inside
       an event back at event 2, a header directly after the bad word taken
   * - ``lane/first_header_hunt``
     - the lane offers event 20001 where 3 is expected
     - passes; the same three parts, the last with the number word 20
       cycles late

Both cases are new files under ``tests/cases``. The sign-off benches hold
twelve runs each, so ``first_header_hunt`` runs there inside
``mended_malformed`` (now 1,384 script lines) after ``header_hunt`` and
``hunt_stop``, and ``lane/first_header_hunt`` inside ``lane/header_hunt``
after a reset, each from its own seed, so that each matches its standalone
run. ``make ci-cases`` runs both on their own. Every other case of both
benches regenerates byte for byte from the changed model and passes. The
lane case ``header_hunt``'s part after reset, a bad word followed after a
pause by header 500, passes unchanged: that header directly follows the bad
word.

Function checks of the working tree before the layout (``make
ci-function``): lane coverage 99.5% of lines and 99.1% of branches, mutants
26 of 30, control 20 of 20; top mutants 28 of 30, with the same three
control survivors as 1.3 (17 of 20).

Layout: lane 32 and top 53
--------------------------

The flow of 1.3 was run from synthesis in the working tree on the same kind
of machine (15 cores). The lane's ports are those of 1.3, so its floorplan
and the top's are unchanged: lane 1248.00 x 914.76 um, die 5030.88 x 1270.08
um. The lane synthesizes to 21,297 cells (21,335 in 1.3). On four threads it
took 80 minutes from synthesis to its views: detailed route 11 minutes and
each of the three ECO rounds 13 to 17, which read setup of -0.354, +0.094
and +0.102 ns on the routed databases with the sign-off's parasitics.

**A clock buffer over its fanout limit.** The lane's first whole sign-off
run, on ``9_eco.odb``, passed every check but ``electrical``: in every mode
and corner ``clkbuf_0__17998_``, the root buffer of a gated branch, drove 10
pins against the Liberty's ``default_max_fanout`` of 8. It drove 8 after
the clock tree; the first ECO round cloned two of its level-3 buffers for
clock slew and fed the clones from the root's net, as the clone rule does,
without counting that net's fanout. A new last stage of the lane,
``flow/clock_fanout.tcl`` (``10_fanout.odb``), copies the driver of each
clock net over the limit, feeds the copy from the same input net so that no
sink gains a stage, gives it the far half of the sinks and routes only the
nets of new and moved cells again: one net split, 5 cells placed or moved, 8
nets routed, in 3 minutes. The sign-off configuration, hand-off, memory
list, DFT and picture targets read ``10_fanout.odb``. The clone rule itself
was left as it is, since changing it would have meant the lane's three
rounds again (open item).

Naming the new database in the lane's sign-off configuration changed a file
that the ECO rounds' parasitics runs are stamped with. make then began the
rounds again; it was stopped after it had rerun the first parasitics run,
before the first round wrote anything. The rounds' stamps were then written
from the changed configuration and their databases marked newer, in order,
by hand, without running them again: the parasitics runs extract the
database named by ``-D final=`` and read nothing that the change touched. A
clean build runs every round; no ``make signoff`` of 1.4 from a fresh clone
has been run.

The top had started on lane 32's views of ``9_eco.odb`` and was stopped in
its first ECO round once the lane changed. Built again from its clock tree
on the views of ``10_fanout.odb``, on eight threads, it reached its global
route with -0.402 ns of setup after repair (1.3: -0.138 ns), inside the
route stage's gate of -0.752 ns. Its detailed route took 24 minutes, 12 of
them in one tile of an iteration at 99 violations. The five ECO rounds of
1.3, each on the sign-off's parasitics of the one before, read setup of
-0.545, -0.098, -0.124, -0.064 and +0.126 ns on the routed databases, and
took 11 to 13 minutes each.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - lane 32, whole sign-off run on ``10_fanout.odb``
     - SIGNOFF PASS (30 checks): setup +0.223 ns, hold +0.043 ns, port skew
       0.443 ns (slow, ``func``), clock slew 103.2 ps, IR drop 0.103%,
       26,792 cells placed with 395,712 um2 (52.3%), 26.08 mW, coverage
       99.5% and 99.1%, mutants 27 of 30, control 20 of 20
   * - lane 32, ``--record`` and ``--release``
     - SIGNOFF PASS (29 checks) and SIGNOFF PASS (30 checks, record 17 of
       17); mutants 26 of 30 in both, control 20 of 20
   * - top 53, whole sign-off run
     - every check passed but ``record``: 144 excepted endpoints against the
       150 recorded for top 52
   * - top 53, ``--record``
     - SIGNOFF PASS (30 checks): setup +0.330 ns, hold +0.088 ns, port skew
       0.228 ns (slow, ``func``), clock slew 113.1 ps, IR drop 0.131% (VDD)
       and 0.133% (VSS), 19,581 cells placed with 371,150 um2, 132.66 mW,
       coverage 99.3% and 98.3%, mutants 28 of 30, control 17 of 20
   * - top 53, ``--release``
     - SIGNOFF PASS (31 checks, record 19 of 19)
   * - ``make flat-timing``
     - passes in every mode and corner: setup +0.096 ns at the slow corner
       inside lanes 2 and 3 (``u_decoder_bank.g_offset[10].bits[8]`` to
       ``next_next_start[55]``), hold +0.076 ns at the slow corner (lane
       2's ``eb_blocks[6]`` into the builder) and +0.037 ns at the fast
       corner inside each lane (``buffer_rdata[81]`` to
       ``buffer_rdata[45]``)
   * - ``make ir-total``
     - VDD 0.156%, VSS 0.150% at lane 3's pins
   * - ``make dft-final``
     - 20 chains of 610, 610, 610 and 609 flops in each lane and 711 in each
       of the top's, 4,977 bits shifted through each; four-state over 904
       cycles on the RTL and the final netlists; MBIST in 5,796 cycles, each
       planted fault found in 5,988
   * - ``make check-floorplan``, ``make check-floorplan-final``
     - pass; the lane's cells 395,712 um2, 1.1% over the 391,594 um2 planned
   * - ``make handoff``, ``make check-handoff``
     - both levels' views written from lane 32 and top 53; the check passes
       in ``func``, ``mbist`` and ``shift``
   * - ``make outline``, ``make memory-list``, ``make clock-report-final``
     - from lane 32 and top 53; the outline and pin tables come out as
       before, the memory list moves by the whole MBIST run's count
       (5,796 cycles, one more than top 51's bench run) and the port timing

The excepted endpoints are those of the top's ``set_max_delay`` from
``rst_n`` and to and from the scan ports and its ``set_false_path -hold``
from ``rst_n``. Why top 53 has six fewer than top 52 was not traced.

The kit's antenna deck without its diode term marks nothing in lane 32's
GDS. In top 53's GDS, with the lanes inside, it marks one gate: the input of
lane 1's hold delay cell ``hold15729`` on ``bist_stop_event[11]``, at
(2160.7, 402.7) um, 77.6 um inside the lane's south edge, with a
cumulative ratio of 285.7 against 200 (281.9 of it on Metal2) and no diode
counted on its Metal2 piece. The same cell in lanes 0, 2 and 3 is not
marked, so the charge comes from the top's wire to lane 1's pin. The kit's
own deck, which the sign-off's ``antenna`` check runs, passes it. The
top's diode on that net, ``lane_antenna_396``, stands at (2136.2, 304.5)
um, about 30 um from lane 1's pin at (2157.6, 325.4) um; the net runs on
Metal1 to Metal5. How the router joined the diode was not examined, and the
gate was not mended in this release (open item).

Release 1.4 is commit 5a809d3 (tag ``v1.4``), which holds the chain map,
the memory list and the pictures; ``runs/signoff.csv`` holds lane 32's and
top 53's recorded figures (6e7e26d). ``.ci/run`` passed with an empty
``HOME`` on a clean clone of 6e7e26d, whose code, flow and cases are those
of the release (``CI_EXIT=0``, about 10 minutes).
