Design review
=============

The plan was reviewed before design work by readers who had no part in it
and worked concrete cases through it. Findings R1 to R12 come from the first
review, S1 to S5 from a second reading of the plan against the requirements.
Each row names the test or run that shows the fix. Faults found later are
added at the end. Findings C1 to C13 come from a review of the change to the
lane pairs, the 13-bit ``cfg_wdata`` and the 4:1 outline, by readers who had
the requirements and the changed plan alone. Findings M1 to M11 come from a
review of the changed MBIST stop and header hunt rules (I18 and I19), by a
reader who had the requirements and the changed specification and interface
alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - An event with no blocks never handed its buffer over, so the builder
       waited for that lane for good, and a later hand-over reused a stale
       event number and channels from the directory.
     - serious
     - Each buffer keeps its event number, block count and channel mask in
       registers, cleared when it starts to fill. A 0-block event is handed
       over right after its header.
     - bench run ``basic``: 0-block and 32-block events in one lane only,
       and the first events after power-up
   * - R2
     - "Lowest event number" fails at the 16-bit wrap, and a lane that drops
       event 65535 lets event 0 be built from that lane alone while the
       others stall.
     - serious
     - The builder keeps the last event built, compares numbers modulo 65536,
       takes each lane's older full buffer only, and discards a fragment not
       later than the last one, with a sticky status bit.
     - bench run ``wrap``: an event dropped at 65535 on one lane, events
       across the wrap, a lane that skips an event
   * - R3
     - The raw bits of an escape can lie two words back by the time the
       predictor extracts them.
     - serious
     - Each decoder registers the 12 bits after its code, and they travel
       with the resolved start.
     - bench run ``escape``: escapes at every offset 0 to 15, back to back,
       long codes at offsets 14 and 15
   * - R4
     - In the interleaved FIFO, read and write meet on one macro after every
       stall, so a word is lost or the drain falls below one word a cycle.
     - serious
     - Fixed slots: both macros written in even cycles and read in odd ones,
       with a two-word write register and a four-word read register.
     - bench runs ``daq_stall`` and ``workload``: ``daq_ready`` toggling
       every other cycle and at random; ``daq_words_per_cycle``
   * - R5
     - A scan flop as the lane's reset retiming register, or a registered
       ``scan_en`` or ``test_mode``, resets chains while shifting.
     - serious
     - The retiming register is bypassed in ``test_mode``; ``rst_n``,
       ``scan_en`` and ``test_mode`` are not registered at lane ports;
       ``rst_n`` is low whenever ``test_mode`` changes.
     - scan shift simulation through all 20 chains (``make scan-shift``),
       run on the placed netlists; the final netlists are still to come
   * - R6
     - ``mbist_start`` in mid-traffic cut DAQ frames, left links mid-block,
       and the clear after the run erased the fail bits.
     - serious
     - Lanes stop at an event header, every complete event drains through
       ``daq_last``, then ``A_BIST_EN`` rises. Fail bits are kept.
     - bench run ``mbist_traffic`` with ``daq_ready`` low, and runs
       ``mbist_fault`` with stuck bits
   * - R7
     - Disabling a lane did not stop its decoding, a table load ran under
       live traffic, re-enabling replayed old events, and no lane enabled
       gave empty events.
     - serious
     - A disable takes effect at the next event header. Table writes are
       accepted only while idle. The builder needs an active lane to start.
     - bench run ``enable``: disable mid-event, reload, re-enable, a table
       write to a busy lane, a start with no lane enabled
   * - R8
     - A held ``reg_req`` was sampled again after the acknowledge and the
       access was repeated.
     - minor
     - A new request starts only after ``reg_req`` has been low for a cycle.
     - bench run ``basic``: back-to-back requests at the minimum spacing
   * - R9
     - Macros turned 90 degrees have Metal4 supply stripes parallel to
       Metal5, so no Metal5 strap crosses them.
     - serious
     - Macros are not turned. They stand as a stack with pins facing
       channels that open east.
     - lane floorplan and grid run; floorplan check script (orientation)
   * - R10
     - Macro inputs need about 1.07 ns of hold at the slow corner, which a
       fast-corner-only repair never sees.
     - serious
     - Macro clock pins are fed about 1 ns ahead of the registers around
       them, and hold is repaired at both corners.
     - post-tree timing at both corners in the lane's clock-tree run
       record, with hold at the macro pins
   * - R11
     - Scan, clock tree and repair add 28 to 36% to the cells, so the
       planned lane outline was too small.
     - serious
     - The outline is sized from the first synthesis with a factor of 1.36
       plus hold cells.
     - first synthesis and floorplan, utilization by the floorplan check
       script
   * - R12
     - The seven-cycle read budget had no stage for the lane's select, and a
       FIFO slot conflict pushed the write past edge 7.
     - minor
     - Capture registers drive the lane port through at most a select, the
       return register beside the builder is edge 4, and the FIFO is written
       at edge 6 or 7.
     - assertion in ``zsd_top`` on every buffer read, in every bench
       run; flat timing of the path (not yet run)
   * - S1
     - After a reset the last-event register holds its reset value, so
       offers more than 32,767 ahead of it are taken as old and discarded,
       about 25,500 events in the worst case.
     - serious
     - The last event number has a valid flag cleared by reset. While it is
       clear nothing is discarded and the earliest offer is found by
       comparing the offers with each other.
     - bench runs ``reset`` (reset during a run, first event 40,000) and
       ``basic`` (event 0 first after power-up)
   * - S2
     - Clearing lane enables mid-event left the event unbuilt (no lane
       enabled) or built it without the disabled lane, whose fragment was
       then discarded.
     - serious
     - A lane counts as active until it is idle: stopped at an event header
       with both buffers released.
     - bench run ``enable``: all enables cleared during an event, and one
       lane disabled halfway through an event
   * - S3
     - Clearing the data path after MBIST deleted link words that the lane
       had already accepted, so the lane restarted in mid-event.
     - serious
     - Nothing in the lane is cleared by an MBIST run. The stop leaves every
       stage after the parser empty, and the lane resumes with the header it
       holds.
     - bench run ``mbist_traffic``: MBIST while a link streams one word a
       cycle
   * - S4
     - Lanes that stopped at different events let MBIST overwrite a complete
       fragment that the builder could not yet build.
     - serious
     - The start takes the latest event number any lane has begun, and every
       lane finishes through that event before it stops.
     - bench run ``mbist_traffic``: lane 0 two events ahead of the others at
       the start
   * - S5
     - After a reset in mid-event, a link offered the rest of its event and
       the lane could take a payload word for an event header.
     - serious
     - The specification requires a front end to drop the rest of a partial
       event after ``rst_n``. The lane also checks the header's zero bits
       and block count, so a false header is about 1 in 2,000 words.
     - bench run ``reset``: reset in mid-event with the link restarting at an
       event header

Findings from implementation
----------------------------

These were found by bench runs and layout runs after the review. Each has
the run that shows it.

.. list-table::
   :header-rows: 1

   * - item
     - finding
     - class
     - resolution
     - test or run
   * - I1
     - An MBIST run deadlocked whenever an idle lane was one or more events
       behind another: the lane froze at the first stop event before the
       controller raised it, or froze while it held a lone first header word
       whose event number had not arrived.
     - serious
     - A frozen lane resumes once the stop event passes its latest event,
       and a lane behind the stop event does not count as stopped while it
       waits for an event number (commit 60c5ee7).
     - bench runs ``mbist_behind`` (a lane 2,048 events ahead) and
       ``mbist_catch_up`` (both causes; fails on the parser before the fix)
   * - I2
     - The directory stood on buffer B with their keep-outs overlapping. The
       macros' Metal4 supply pins run their full height, so the two shorted
       VDD to VSS at the seam.
     - serious
     - The directory stands 8 um above buffer B, the two keep-outs apart.
     - lane 13's whole sign-off run (``routing`` and ``lvs`` shorts); lane
       15; lanes 17 to 20, whose whole runs pass ``routing``, ``lvs`` and
       ``drc``
   * - I3
     - The flow's parasitic estimates missed the sign-off's extraction: lane
       13's setup came out 0.6 ns worse than its global route gave, and top
       25's 2.25 ns, the top's long strip nets reading 1.3 to 1.8 times the
       estimated wire capacitance once routed. Repair aimed at the estimate
       left setup, slew and capacitance misses that only sign-off showed.
     - serious
     - An ECO stage on the sign-off's own parasitics (``flow/signoff_eco.tcl``,
       ``7_eco.odb``) repairs each level against the SPEF files that the
       sign-off's ``parasitics`` check writes, and buffers by rule the pins
       that ``repair_design`` cannot see there. The top's repair at global
       route takes the wire capacitance 1.5 times.
     - lanes 16 to 20 and tops 26 and 27 (``runs/signoff_runs.rst``); lane 20 passes every check but its mutants
   * - I4
     - The placement's setup repair strung 27 rebuffer cells in a row on the
       top's ``candidate_key`` path, 3.4 ns at the slow corner, and no later
       repair took them out.
     - serious
     - The top's global-route stage takes out by name every rebuffer cell
       next to another before it repairs.
     - top 27 (``runs/top_cts_route.rst``)
   * - I5
     - In ``shift``, ``rst_n`` reaches the reset synchronizer's first stage
       directly and is timed against the top registers' mean clock arrival.
       Every flow stage timed the functional mode, where ``rst_n`` has no
       hold check, so nothing saw top 26's synchronizer clocked 0.77 ns after
       that mean: removal failed by 0.374 ns at the slow corner.
     - serious
     - A stage between the top's routing and its ECO (``flow/shift_hold.tcl``,
       ``6_shift.odb``) times ``shift`` on the sign-off's parasitics and puts
       a delay cell ahead of each pin that ``rst_n`` reaches short of 0.1 ns.
       The other paths of ``shift`` share the functional mode's clock and
       budgets and stay with the ECO, which sees their setup. The stage
       does not see the functional mode's recovery on the registers that
       ``rst_n`` also reaches in ``shift`` (I7).
     - tops 28 and 30's whole runs: removal in ``shift`` +0.057 and +0.169 ns
       at the fast corner (``runs/signoff_runs.rst``)
   * - I6
     - The top's database kept the placed lane's abstract as the lane's
       master, 6 whole-layer obstructions, where the routed lane's LEF has
       750 that leave its pins open; the ``macros`` check compares the two.
       Floorplanned with the routed LEF, the top's power grid stopped on a
       Metal1 channel under lane 0 (PDN-0179).
     - minor
     - The clock-tree stage reads the routed LEF as a library of its own,
       gives each lane instance its master and deletes the placed one
       (``flow/lane_master.tcl``).
     - tops 28 and 30's whole runs pass ``macros``
   * - I7
     - The top's register tree spread over 0.578 ns at the slow corner on the
       placement's estimate, and its lanes' registers came out after the top
       registers' mean once routed. Lane outputs to the builder then missed
       setup, and lane inputs fed straight from ports missed hold, at top 26's
       sign-off. Those inputs are on ``dont_touch`` nets beside the die's north
       edge, where no row takes a delay cell.
     - serious
     - Trunk buffers every 100 um instead of 200 um (spread 0.488 ns, setup
       after the tree's repair +0.002 ns instead of -0.374 ns), and the lanes'
       registers clocked 0.2 ns ahead of the top registers' mean at the slow
       corner (``lane_lead`` in ``flow/top_cts.tcl``). Partly resolved: at
       sign-off the ``link_data`` hold went from -0.037 ns (top 28) to
       +0.034 ns (top 30), but the later top registers asked more of
       ``rst_n`` in ``shift``, the shift stage put delay cells on six
       registers of the reset tree, and top 30's recovery on that tree fell
       to -0.852 ns against top 28's +0.276 ns; a second ECO round on the
       first's extraction took it to -0.383 ns. Closed with I9 and I10 from
       top 31 on: top 32's runs after its second ECO pass recovery, removal, setup and
       hold in every mode at every corner.
     - tops 28, 29 and 30 from one placement; whole runs of tops 28 and 30
       (``runs/signoff_runs.rst``)
   * - I8
     - The link ports fed the lanes' inputs straight, on ``dont_touch``
       nets, since no row lay between the lanes and the die's north edge:
       sign-off's ``electrical`` check wants a buffer at every port (72
       ports without one on tops 26 to 30). The antenna diode of each lane
       input was put under the lane, so once the ports were buffered the
       nets crossed the lane, and the repair's wire buffers landed on it
       (DPL-0036).
     - serious
     - The lanes stand 40 um below the north edge, and seven rows above
       their halo take the link ports' buffers and hold cells; the narrow
       row ends beside lanes 0 and 3 are dropped, since the grid can't reach
       them. Every port is buffered, and a lane input's diode stands at
       whichever edge holds its pin. From release 1.1 the rows are five,
       30.24 um in all, fed by the grid's TopMetal2 pair over them.
     - top 31's placement: the 72 link port buffers all in the rows above
       the lanes; top 32's whole runs: no port without a buffer, and the
       lane pins' diodes back on the pins' nets; ``electrical`` still fails
       on the configuration bus (I15)
   * - I9
     - Sign-off times recovery and removal, and no flow stage did, so no
       repair saw the reset tree from the top's synchronizer. Its fanout
       trees of ``sg13g2_buf_1`` took about 6 ns at the slow corner, and
       recovery failed by 0.383 ns on top 30.
     - serious
     - The top's settings turn on recovery and removal checks in every
       stage (``flow/zsd_top.tcl``).
     - top 32's runs of ``9_jogs`` and ``7_eco``: recovery and removal pass
       in every mode at every corner (setup, recovery included, +0.245 ns
       at the slow corner)
   * - I10
     - The shift stage's delay cells for ``rst_n`` stood on registers of the
       reset tree, which the functional reset shares, and cost recovery
       there (I5, I7).
     - serious
     - A pin reached through the synchronizer's bypass multiplexer gets its
       delay on the multiplexer's ``rst_n`` input, which only ``shift``
       uses, two cells at most under the functional bound of 2 ns from
       ``rst_n``; a pin reached directly gets up to two on its path.
     - top 32's shift stage: 5 delay cells, 2 ahead of each synchronizer
       stage and 1 on the multiplexer's input; removal in ``shift`` passes
       in its whole runs
   * - I11
     - The ECO's ``repair_design`` sees no wire on the nets it makes, and on
       top 30 its wire buffers drove up to 0.8 pF once routed.
     - serious
     - The top's ECO leaves ``repair_design`` out and repairs slew and
       capacitance by its own scan of the routed wires
       (``ECO_REPAIR_DESIGN=0``).
     - top 32: the ECO rounds' own scan buffered 183 and 74 pins; its runs
       have no pin over capacitance after the second round, and 15 over
       slew, all on the configuration bus (I15)
   * - I12
     - Outside ``shift`` the scan inputs were bound to one core period,
       ignoring the clock's latency, and flat timing failed a lane's first
       scan flop behind its hold delay cells by 1.159 ns.
     - minor
     - The bound is what ``shift`` leaves those paths, 60% of its 40 ns
       period; ``scan_en`` holds every scan flop on its data input outside
       ``shift``.
     - ``make flat-timing`` on lane 20 and top 32 (``9_jogs``): the scan
       inputs meet their bound in every mode; func and mbist setup
       -0.026 ns, inside lane 2 (I16); on lane 21 and top 33
       (``10_jogs``) every mode passes at both corners
   * - I13
     - The directory's capture register could lose its reset with no bench
       noticing (a surviving mutant), since only a lane's ports show it and
       the top's bench may not reach inside the design.
     - minor
     - A bench of the lane alone (``tb/zsd_lane_reset_tb.sv``) resets it in
       mid-operation with read data set up through the BIST port and checks
       every registered output at zero in reset, then an access in the
       first cycle after; the specification now states those reset values.
     - lane 20's whole run: mutants 26 of 30; the bench fails on the
       mutant's RTL and on a lane whose ``cfg_ack`` is not reset; the
       lane's design bench (``tb/zsd_lane_tb.sv``) checks the reset values
       in every run and catches 26 of 30 alone (run record "Lane mutants")
   * - I14
     - Sign-off's deck read one Metal2 notch (``M2.b``) at a FIFO macro's
       south edge in tops 26, 30 and 32: the router reaches a pin that lies
       between two Metal2 tracks through a step of 0.24 um just inside the
       macro's edge, and the step's inner corner stands 0.2099 um from the
       corner where the last wire meets the pin. The technology LEF gives
       the router no such rule.
     - minor
     - The top's last stage (``flow/pin_jogs.tcl``) moves each such step
       down by one track onto the horizontal wire that the net already has
       there, so the last vertical runs straight into the pin; it edits
       wires only.
     - top 32: two steps moved on ``7_eco`` and on ``8_eco``; DRC, LVS and
       routing pass on both results, and the whole run of ``9_jogs`` finds
       no DRC marker
   * - I15
     - The configuration bus reaches lanes 1 to 3 along the strip, 1.0 to
       3.4 mm from the register port. The ECO's rule buffering put one
       ``sg13g2_buf_8`` beside the driver for all far loads, and the lanes'
       antenna diodes saw up to 3.685 ns at the slow corner (top 32 after
       its second round). The global route's estimate had seen no pin over
       its limit on these nets.
     - serious
     - The top's global-route repair puts a repeater on every wire over
       1,000 um (``repair_design -max_wire_length``,
       ``flow/top_route.tcl``), so each configuration net runs through one
       segment a lane, with its lane pin and diode. A third ECO round with
       repeater chains (``ECO_CHAIN=1``) was tried on top 32 and did not
       route; the flow no longer sets it.
     - top 33: 1,522 repeaters on 1,267 nets at the global route; 5 pins
       over slew on the routed top's parasitics (24 on top 32), none after
       the ECO rounds; the whole runs of ``10_jogs`` pass ``electrical`` at
       every corner
   * - I16
     - Sign-off times the cells with the flow platform's copy of the kit's
       Liberty (revision 0.1.3), the flow and the project's flat timing
       with the kit's own (revision 0.1.4), which is slower on some arcs:
       lane 20 met setup by +0.098 ns in its sign-off run, missed it by
       0.064 ns with the kit's Liberty, and flat timing missed by 0.026 ns
       inside each lane. A single ECO round also misses the wires of the
       cells it changes, and lost 0.1 ns to them on the lane.
     - serious
     - The lane's ECO repairs setup to a margin of 0.2 ns and runs twice,
       the second round on the first's parasitics (``8_eco``); the design
       is closed against the slower Liberty (Timing constraints, "Cell
       libraries").
     - lane 21: sign-off setup +0.232 ns; the kit's Liberty on its
       sign-off SPEF +0.065 ns; ``make flat-timing`` on lane 21 and top
       33: setup +0.080 ns (slow), hold +0.033 ns (fast), every mode
       passes
   * - I17
     - The register tree put the register port's ``wdata_q`` behind an
       ``sg13g2_buf_8`` that drove 0.339 pF with 0.279 ns of slew, and
       sign-off read those port registers 0.509 ns after the mean clock
       arrival against 0.5 ns (top 33 after its second round).
     - minor
     - A third top ECO round (``ECO_PORT_SKEW=0.40``) gives every clock
       buffer under size 16 with over 0.15 ns of output slew on a late port
       register's clock path size 16.
     - top 33's ``10_jogs``: one buffer resized; port skew 0.369 ns at the
       slow corner, ``clocks`` passes
   * - I18
     - The builder did not wait for a lane that reported ``bist_stopped``,
       but while the stop event settles such a lane can still resume: a
       lane stopped at an empty queue before the stop event was raised past
       it, a lane whose header was later than a stop event that a lone
       header's late number then raised, and a lane with no header since
       reset. Events were built with that lane late, and its fragments were
       discarded after the run (``TOP_ERRORS``).
     - serious
     - The controller reports the stop event as settled once it has stood
       for 16 cycles, and the builder leaves a stopped lane out only then
       and only while no offer is later than the stop event. Once the stop
       event has been raised past the last event built, the controller holds
       back the stop from a lane that was enabled when the stop began and
       has taken no header since reset, until it has taken one.
     - bench runs ``mbist_raise_lag``, ``mbist_raise_header`` and
       ``mbist_first_header``, each failing on the RTL before the fix, and
       the 1.2 runs ``mbist_stopped_lane`` and ``mbist_stopped_enable``
   * - I19
     - After a bad first header word a lane took any valid first header word
       with any number. A payload word pair taken as event 20003 held a
       buffer until the events reached 20003, and the lane's link stalled.
     - serious
     - A bad first header word starts a hunt with the window of the hunt
       after a code error, once the lane has taken a header since reset.
     - bench runs ``header_hunt`` and ``lane/header_hunt``, each failing on
       the RTL before the fix
   * - I20
     - A lane behind the MBIST stop event that hunted stopped at a false
       header whose number was later than the stop event, so the events up
       to the stop event were built without it.
     - serious
     - The stop rule applies only to a header that the hunt would take; a
       far header is dropped under the stop too.
     - bench run ``hunt_stop`` and the last two parts of
       ``lane/header_hunt``, each failing on the RTL before the fix
   * - I21
     - Before a lane's first header since reset, a bad first header word
       started no hunt. Event 1 sent with 0xE003 as its first word and the
       payload word pair 0xA000 20001 was taken as event 20001, which the
       lane offered as late in every event while its link stalled: events 4
       to 12 were built without it.
     - serious
     - That hunt now starts too. It drops the first valid first header
       word that it finds, keeping its number, and takes the first header 1
       to 255 later than a dropped number (see I22). Lane 0 is back at event
       3.
     - bench runs ``first_header_hunt`` (inside ``mended_malformed`` in the
       sign-off bench) and ``lane/first_header_hunt`` (inside
       ``lane/header_hunt``), each failing on the RTL before the fix
   * - I22
     - Before a lane's first header since reset, the hunt took a valid
       first header word that directly followed the bad word with any
       number. Event 40,964 sent with 0xE001 as its first word has the
       number word 0xA004, which passes the header test: the lane took it
       with the channel header 0x0880 as event 2176, and stayed out of
       every later event while its link stalled.
     - serious
     - The exception is gone: with no latest event the hunt measures every
       header against a dropped number. A dropped header's number word,
       tried as a header in turn, is measured against the latest event
       alone and, if dropped, leaves the kept number as it is, so that a
       channel header after an event number from 0xA000 to 0xA020 is never
       taken or kept for one. The lane is back at event 40,966. A lone bad
       word directly before a header now costs that event too, so the
       expected outputs of ``malformed`` and ``lane/malformed`` were
       regenerated from the model; their link words are unchanged.
     - bench runs ``number_as_header`` (inside ``mended_malformed`` in the
       sign-off bench) and ``lane/number_as_header`` (inside
       ``lane/header_hunt``), each failing on the RTL before the fix and
       on that RTL with the exception alone taken out
   * - C1
     - The plan named the pair select as the lane number "at its edge-4
       stage". Taken from the register loaded at edge 4, the select would
       give each read the lane of the read before (reads of lanes 1, 0, 1
       back to back would return A, A, B).
     - serious
     - The select is bit 0 of the same stage register that chose among the
       four lanes before (``stage_lane[3]`` for the buffer, ``tag_lane[3]``
       for the directory), which holds the read between edge 3 and edge 4;
       bit 1 chooses the pair at the builder. The specification says so.
     - every bench run checks every DAQ word against the model; on scratch
       copies of the RTL a select one stage early fails ``basic`` (``DAQ
       word 27 of event 0: expected data 400000000000016f ... got
       4000000000000000``), the directory's likewise (channel header of lane
       1 wrong), and a pair answer without its acknowledge gate fails
       ``basic`` (``register 1301 never read 00000002``)
   * - C2
     - The edge 3 to edge 4 read from lane 3's buffer was estimated at 7.5
       to 8.4 ns against the 7.518 ns period, from the macro's 5.3 ns read
       through the pair select to the builder.
     - serious
     - The changed plan as sent left out that every macro read is captured
       by a register at the macro's pins at edge 3 (the SRAM wrappers), so
       the edge 3 to edge 4 path starts at that register, not at the macro.
       The pair adds one select on it. The plan's text was corrected.
     - lane 23's sign-off run (clean build of 7aa5530): setup +0.013 ns;
       top 40's: setup +0.192 ns, both at the slow corner with 5% OCV;
       ``make flat-timing`` not yet run on the 4:1 outline
   * - C3
     - All eight lane buffers would be tested through the builder's one
       return register, one after another, 20,480 cycles against 20,000, and
       nothing drives the pair selects in MBIST.
     - serious
     - No change: the march compares in each lane (``bist_cmp``,
       ``bist_fail``) and beside the FIFOs, and the builder's read buses
       carry no BIST data. The groups run in parallel across the lanes.
     - bench run ``mbist``: 5,795 cycles; ``mbist_fault`` finds the stuck
       bits; ``make mbist-final`` repeats both on the final netlists
   * - C4
     - The register answer relies on every lane's ``cfg_ack`` being a clean
       one-cycle pulse; a stuck acknowledge of one lane would OR its data
       into its partner's answer.
     - minor
     - No change: ``cfg_ack`` is a register that reset clears and that is
       high for one cycle after the lane's own request. The checks at the
       lanes' ports were tried in the design's bench and taken out, because
       that bench may not reach inside the top (run record "Lane mutants").
     - the lane's design bench (``tb/zsd_lane_tb.sv``) checks each
       ``cfg_ack`` against its request, one cycle long and within four
       cycles, in every run; so does the lane's reset bench; every run of
       the top's bench checks each ``reg_ack`` against its request
   * - C5
     - A 32-bit write to a lane register must still store bits 12:0 alone
       once ``cfg_wdata`` has 13 bits.
     - minor
     - None needed in the RTL; a bench case added.
     - bench run ``enable``: ``LIMIT12`` written twice with bits 31:13 set
       reads back bits 12:0; a copy of the RTL with 14-bit registers fails
       it
   * - C6
     - DAQ pins spread under both FIFOs would spread the 66 port registers
       over 2 mm and their clock arrival past the 0.5 ns port skew.
     - minor
     - The DAQ pins stand together within 250 um of the south edge's centre
       (``flow/zsd_top_floorplan.tcl``), and ``check-floorplan`` fails on
       one outside. Between the FIFOs, as first placed, they drew the
       builder west (top 39: setup -0.421 ns at the route stage's global
       route; top 40 at the centre: +0.033 ns).
     - top 40 sign-off ``clocks``: port skew 0.409 ns
   * - C7
     - The densest cut moved to FIFO 1, where lane 0's buses pass the macro.
     - minor
     - Counted (582 nets at FIFO 1, run record "Strip demand"). The top's
       trial route overflowed there by 29 once the channels beside the
       lanes were closed; the FIFOs' Metal5 straps stand 30 um apart instead
       of 15 um.
     - top 38: no overflow at the global route after the strap change; the
       repair then overflowed at the 287 um strip, and the strip was made
       330 um (top 40: no overflow, no DRC violation after the route)
   * - C8
     - The clock pins of lanes 0 and 1 lie over the FIFOs, so their branch
       runs round a macro.
     - minor
     - No change: the rows between each FIFO and its lane are open at the
       lane's clock pins, where the leaf buffer and the pins' diodes stand.
     - top 40 sign-off ``clocks`` passes (clock slew 120.9 ps, port skew
       0.409 ns)
   * - C9
     - Keeping the pair module whole does not place it; the west pair beside
       lane 0 would put 160 read nets across FIFO 1.
     - minor
     - Measured at placement.
     - top 35's placement: the west pair's 469 cells have a median x of
       2265.6 um (lane 1's bus pins 2080 to 2500 um), the east pair's 471
       cells 3639.4 um (lane 2's 3340 to 3760 um)
   * - C10
     - Hold at the FIFO and lane SRAM inputs at the slow corner, with
       registers beside the macros.
     - minor
     - No change: two hold cells a macro input are planned in each outline,
       and hold is repaired at both corners.
     - lane 23 and top 40 sign-off: hold +0.059 ns and +0.106 ns at the
       fast corner, every corner passes
   * - C11
     - The register port's and the DAQ port's output budgets leave about 3
       ns after the clock's arrival.
     - minor
     - No change: the port registers stand by their pins, and the port
       budgets are sign-off's own checks.
     - top 40 sign-off ``slack``, with the port budgets, in every mode
   * - C12
     - A 4:1 outline fed from its edges raises the grid's drop at the centre.
     - minor
     - No change: TopMetal2 straps at a 75.6 um pitch run across the whole
       block and take the supply from above.
     - top 40 sign-off ``ir``: 0.182%
   * - C13
     - Lane disable in mid-read, the reset order of the register port and
       the lanes, scan capture through the pair select, a directory retry
       while the partner's buffer is read, a lane reset alone, the output
       word format, scan chain ends and port positions on the 4:1 die.
     - remark
     - Unchanged by the change, and specified before it: the pair selects
       by lane number, so a partner's read is never taken; the lanes share
       one reset; the pair has no flops.
     - bench runs ``enable``, ``reset``, ``lane_reset``; ``make
       four-state-final``; ``make scan-shift-final``; ``check-floorplan``
   * - M1
     - With nothing built, the stop event starts at a lane's number, so
       nothing marks it as ahead of the last event built, and lanes with no
       header since reset stop at once and lose that event.
     - serious
     - Taking the first lane's number when nothing has been built counts
       as a raise, and after it the controller holds back the stop from
       such lanes. The text now says so.
     - bench run ``mbist_first_header`` (nothing built before the start)
   * - M2
     - If a header that a stopping lane holds counted as begun, two lanes
       whose links carry odd and even events would raise the stop event in
       turn for ever.
     - serious
     - The lane decides by the number word with both header words still in
       its queue, and a held header is not taken and not begun. Text only.
     - none: no case has links that carry alternate events
   * - M3
     - Before a lane has taken a header since reset, a payload word taken
       as a header after a bad first header word costs up to 32,767 events.
     - minor
     - Mended as I21 and I22: the hunt also runs before the first header,
       drops the first valid first header word that it finds with its
       number kept, and takes the first header 1 to 255 later than a
       dropped number. A bad first header word costs its event and at most
       the next; a payload word taken for a header costs what the
       specification gives under "Malformed input".
     - bench runs ``first_header_hunt``, ``lane/first_header_hunt``,
       ``number_as_header`` and ``lane/number_as_header``
   * - M4
     - Nothing said that the builder sees a raised stop event and the loss
       of "settled" together. Seen a cycle apart, a raised event would be
       built without a lane that is about to resume.
     - serious
     - A raise clears the settled flag in the cycle that it changes the
       stop event, and the builder takes both through one register stage.
       The RTL did so already; the text now says it.
     - bench run ``mbist_raise_header`` (the number arrives while the stop
       event is settled, at 12 delays)
   * - M5
     - A far false header that the hunt keeps, followed by a second one
       within 255 of it, costs more than 255 events.
     - minor
     - No change: the rule is the one of release 1.2. The text gives the
       real bound and its probability.
     - none
   * - M6
     - Whether a lane enabled during the stop takes part depends on a raise
       that no port shows.
     - minor
     - No change: a freeze lifted by an enable is the fault that release
       1.2 mended (a lane took events during the march). The text says what
       the lane takes part in and that software enables lanes before
       ``mbist_start``.
     - bench runs ``mbist_stopped_enable`` and ``mbist_enable_march``
   * - M7
     - "A change of the stop event" could be read against the value copied
       when the lane froze, which misses a raise that arrives with the
       freeze.
     - minor
     - The lane compares with the value of the cycle before. Text only.
     - lane bench run ``mbist_freeze``
   * - M8
     - A flag for a stop event ahead of the last event built was never said
       to fall.
     - minor
     - The flag is now inside the controller. It is cleared when a stop
       begins and acts only while the controller is stopping.
     - none
   * - M9
     - A stop during a hunt when the lane is not behind was not described.
     - minor
     - The lane keeps dropping words until a header that the hunt takes or
       an empty queue, and drops a far header under the stop too (I20).
     - bench run ``hunt_stop``
   * - M10
     - The interface's row for ``mbist_start`` in mid-traffic left out the
       condition on later offers.
     - minor
     - The row now states it.
     - none
   * - M11
     - "Every header that a lane can still take is at most the stop event"
       is false for a lane in mid-header.
     - remark
     - The text now rests the builder's rule on the settled flag and the
       offers.
     - none
