Release 1.3: the MBIST stop and the header hunt mended, laid out again
======================================================================

Two faults in the RTL of release 1.2 were found by simulating the top at its
ports with legal input, and a third by a bench probe of the mends. All show
at ``SAMPLES_PER_CYCLE`` 2, as delivered. They were mended in three RTL
commits (ecd2c2d, 7f5ed86, 05f81b9), each with cases of the benches that
fail before the mend and pass after it, and the block was laid out again by
a new run of the flow from synthesis: lane 31 and top 52. No ECO of the 1.2
databases was made.

The faults and their mends
--------------------------

**A stopped lane was left out while the stop event could still move.** The
1.2 builder took a lane's ``bist_stopped`` as final and built events without
it. But while the stop event settles it is raised lane by lane, and a lane
that stopped short of the final stop event resumes. Three inputs lost a
fragment this way:

- A lane that lags. Lane 1 had taken events 1 to 3 and waited at an empty
  queue while lane 0 held events 4 and 5. The stop event started at 3 and
  was raised to 5 when the controller's scan reached lane 0, but in between
  lane 1 reported ``bist_stopped``, and events 4 and 5 went out with lane 1
  late. When link 1 brought them, they were discarded (``TOP_ERRORS``
  0x2).
- A raise from a lone header. Lane 0 held a first header word whose number
  came 200 to 211 cycles after the start. Lane 1 had stopped at event N's
  header, later than the stop event N-1. The raise to N released lane 1 a
  cycle before the builder committed event N, but the builder still saw
  lane 1 stopped, and built N with lane 1 late.
- A lane with no header since reset stopped at once, although lane 0 had
  begun event N. Event N was built without it, and its fragment was
  discarded after the run.

The MBIST controller now reports the stop event as settled once it has
stood for 16 cycles, longer than the round trip to a lane and back. A raise
clears the flag in the cycle that it moves the stop event, and the builder
takes both through one register stage. The builder leaves a stopped lane
out of an event only while the stop event is settled and no lane offers a
later event. The controller also drives each lane's ``bist_stop`` on its
own: from the first raise on, a lane that was enabled when the stop began
and has taken no header since reset gets no stop until it has taken a
header, and the run waits until no stop is held back.

The first version of this mend (ecd2c2d) gave the lane a new input,
``bist_stop_ahead``, which made such a lane wait for its link. The lane's
bench is locked and cannot drive a new input, and in the gate-level runs
from random starts the undriven input came up as 1: with a build using
``--x-initial unique``, the lane bench's ``mbist`` run failed from four of
seven starts ("timed out waiting for bist_stopped 1"). The lane's ports are
therefore those of 1.2, and the rule moved to the controller (05f81b9).

**After a bad first header word a lane took any header.** Only a code error
started the 1.2 hunt with its window. After a bad first header word (0xE003
for 0xA003) the lane tried each following word as a header, took the
payload pair 0xA000, 20003 as an empty event 20003, held a buffer with it,
and stalled its link after 114 of 353 words: events 4 to 12 were built
without lane 0. A bad first header word now starts a hunt with the same
window once the lane has taken a header since reset. Unlike the hunt after
a code error, it also takes a repeat of the latest number, and each bad word
sets ``ERRORS[0]`` again. Both differences keep the lane bench's
``malformed`` case, which sends event 1 three times after bad words, as it
was. Before a lane's first header since reset no hunt starts, because there
is no number to compare with; that case stays unbounded (open item).

**A false header stopped a hunting lane.** A bench probe of the mends found
that a lane behind the stop event that hunted, after a code error or after a
bad first header word, stopped at a false header whose number was later
than the stop event, instead of dropping it. The events up to the stop event
were then built without it. The stop rule now applies only to a header that
the hunt would take (7f5ed86).

A review of the changed rules by a reader who had only the requirements and
the changed specification found eleven points (``doc/design_review.rst``,
M1 to M11). Each was a gap in the text or a limit now written down; none
needed an RTL change.

The cases
---------

.. list-table::
   :header-rows: 1

   * - case
     - before the mend
     - after it
   * - ``mbist_raise_lag``
     - DAQ word 0 of event 4 shows lane 1 late (present 0x1)
     - passes; events 4 and 5 built with both lanes, 6 after the run
   * - ``mbist_raise_header``
     - event 3 built with present 0x1, then a time-out
     - passes at all twelve delays
   * - ``mbist_first_header``
     - event 900 built with lane 1 late, then a time-out
     - passes at 5, 40 and 300 cycles
   * - ``header_hunt``
     - event 4 built with lane 0 late (it held event 20003)
     - passes; events 4 to 12 with both lanes, and the false header in the
       window that declares blocks
   * - ``hunt_stop``
     - on ecd2c2d, event 6 built with lane 0 late
     - passes for both hunts
   * - ``lane/header_hunt``
     - the lane offers event 20100 where 100 is expected; on ecd2c2d it
       stops at 503 in the hunt under a stop
     - passes

"Before" is the RTL of 1648872 unless the row names ecd2c2d. The benches
themselves are locked, so the cases fit the top bench's limits (2,048 script
lines and 150,000 cycles a run). The sign-off bench holds twelve runs at
most, so the new top cases run there inside three combined cases, as the
1.2 cases run inside ``mended``: ``mended_malformed`` (``malformed``, then
``header_hunt`` and ``hunt_stop``), ``mended_mbist`` (``mbist``, then
``mbist_raise_lag`` and ``mbist_first_header``) and ``mended_enable``
(``enable``, then ``mbist_raise_header``). Each begins with its host case
word for word and takes its place in the list, and each added case restarts
from its own seed after a reset, so it matches its standalone case. The
twelve top runs take 15.3 s together, the twelve lane runs 0.7 s. ``make
ci-cases`` runs each new case on its own. Every existing case of both
benches passes with its files unchanged.

Function checks of the working tree before the layout: lane coverage 99.5%
of lines and 99.1% of branches, mutants 26 of 30, control 20 of 20; top
mutants 28 of 30, control 16 of 20. One of the top's control survivors was
in the new hunt (``header_hunt`` inverted where a hunt drops a far header, in
lane 2's parser). ``header_hunt`` got a part on lane 2 with two far false
headers in a row and a repeat of the latest number after a code error; the
mutation fails it. Top 52's sign-off run then caught 17 of its 20 control
mutants.

Layout: lane 31 and top 52
--------------------------

The flow of 1.2 was run from synthesis in the working tree on the same kind
of machine (15 cores). The lane's ports are those of 1.2, so its floorplan
and the top's are unchanged: lane 1248.00 x 914.76 um, die 5030.88 x 1270.08
um. Two earlier starts of the lane were stopped when the RTL moved on (the
hunt under the stop, then the withdrawn lane input), each after placement
or detailed routing.

The lane on four threads took 87 minutes from synthesis to its views
(detailed route 12 minutes, the three ECO rounds 15 minutes each). It
synthesizes to 21,335 cells (21,320 in 1.2), and its sign-off run passes
with setup +0.316 ns and hold +0.054 ns.

The top on eight threads reached its global route with -0.138 ns of setup
after repair, on the builder's ``candidate_key`` (``release_timer`` through
``first_offer``, the path of 1.2), well inside the route stage's gate of
-0.752 ns. Its detailed route took 46 minutes, 35 of them in one tile of
the third guides iteration after the antenna repair (93 violations held at
30% with 10 GB of memory; 1.2's took 9 minutes). The three ECO rounds, each
on the sign-off's parasitics of the one before, read:

.. list-table::
   :header-rows: 1

   * - round
     - setup read on the routed database (ns)
     - after repair, the ECO's estimate (ns)
   * - 1 (``7_eco``)
     - -0.739
     - -0.395
   * - 2 (``8_eco``)
     - -0.282
     - -0.149
   * - 3 (``9_eco``)
     - -0.178
     - +0.004

The first whole sign-off run of the top on the third round's final database
passed (setup +0.159 ns, hold +0.078 ns, with the flow platform's older
Liberty), but flat timing with the kit's Liberty failed by one endpoint::

    func   slow      -0.050    -0.050     0.098     0.000  FAIL negative setup slack
    mbist  slow      -0.050    -0.050     0.098     0.000  FAIL negative setup slack

The endpoint is the enable of an MBIST controller clock gate, from
``scan_lane[0]`` through the selected lane's ``parsed_event`` and the stop
event's ``raise``. The gate takes its clock 1.32 ns before the launching
register, and on the way an ``o21ai_1``, which has no larger size, drove
38 fF (a ``buf_8`` some way off) at 0.597 ns of slew and took 0.515 ns. The
top's own ECO session with the kit's Liberty read the same -0.050 ns. A
fourth ECO round at the third's settings left it there (repair_timing
stepped fifteen times without a move), so the fourth round
(``10_eco.odb``) also buffers every output over 0.5 ns of slew within 0.5
ns of its setup margin, 31 of them; its estimate at the gate was +0.058
ns.

The fourth round's route moved the builder's paths instead: flat timing
read -0.035 ns at ``candidate_key[30]`` and -0.009 ns at
``candidate_key[31]`` (the clock gate +0.036 ns), while sign-off read setup
+0.188 ns. A fifth round (``11_eco.odb``) repairs to a setup margin of 0.3
ns; its estimate stayed at -0.006 ns (repair_timing could not move
``candidate_key[31]``), but once routed and extracted it passes:

.. list-table::
   :header-rows: 1

   * - final database
     - sign-off setup, hold (ns)
     - flat timing setup, slow (ns)
     - flat timing hold, slow and fast (ns)
   * - after round 3
     - +0.159, +0.078
     - -0.050 (clock gate)
     - +0.098, +0.046
   * - after round 4
     - +0.188, +0.071
     - -0.035 (``candidate_key[30]``)
     - +0.083, +0.029
   * - after round 5 (top 52)
     - +0.226, +0.056
     - +0.009 (``candidate_key[47]``)
     - +0.098, +0.025

The margins are thin: the builder's ``candidate_key`` paths, from
``release_timer`` through the offers and ``first_offer`` into the key's
ripple subtract, take about 6.7 ns of 7.5 and cross a third of the strip on
three ``buf_16``. The same paths bound top 51 at the global route (1.2), and
the new stop check loads the offers' event numbers further. The fast
corner's least hold margin is +0.025 ns, from lane 3's ``eb_event[14]`` into
the builder's ``status_event[110]``.

Top 52's whole sign-off run passes (30 checks, with ``--record``): setup
+0.226 ns, hold +0.056 ns, port skew 0.241 ns, clock slew 115.4 ps, IR drop
0.127% (VDD) and 0.171% (VSS), 19,530 cells placed with 370,426 um2, 131.78
mW, mutants 28 of 30 and control 17 of 20. Lane 31's runs pass with
``--record`` (29 checks) and with ``--release`` (30 checks, record 17 of
17): setup +0.316 ns, hold +0.054 ns, port skew 0.463 ns, clock slew 108.2
ps, IR drop 0.116%, 26,967 cells placed with 396,944 um2 (52.4%), 25.98 mW,
coverage 99.5% and 99.1%, mutants 26 of 30, control 20 of 20.

The kit's antenna deck without its diode term marks nothing in lane 31's
GDS.
In top 52's GDS, with the lanes inside, it marks two gates in the top's
strip, at (1674.6, 210) and (2511.5, 251) um, whose cumulative metal ratios
through Metal4 are 201.8 and 200.6 against 200; the kit's own deck, which
the sign-off's ``antenna`` check runs, passes them.

Top 52's ``--release`` run passes (31 checks, record 19 of 19). The own
checks all pass on the final databases: ``make flat-timing`` (above),
``make ir-total`` (VDD 0.170%, VSS 0.171% at lane 3's pins), ``make
dft-final`` (20 chains of 610, 610, 610 and 607 flops in each lane and 711
in each of the top's, 4,977 bits shifted; four-state over 904 cycles; MBIST
in 5,796 cycles, each planted fault found in 5,988), ``make check-floorplan``
and ``make check-floorplan-final`` (the lane's cells 1.4% over the 391,295
um2 that its floorplan plans). ``make handoff`` and ``make check-handoff``
were not run for 1.3, and no ``make signoff`` of 1.3 from a fresh clone has
been run.
