Release 1.5: a corrupted header whose number passes the header test, laid out again
===================================================================================

Release 1.4 let a lane that had taken no header since reset lose up to
32,767 events after one corrupted first header word, when the number word of
that header itself passed the header test (event numbers 40,960 to 40,992
modulo 65,536). The fault was mended in one RTL commit (3a9dfd9) with cases
of both benches that fail before the mend and pass after it, and the block
was laid out again by a new run of the flow from synthesis: lane 33 and top
55. No ECO of the 1.4 databases was made.

The fault and its mend
----------------------

**A number word taken for a header.** In 1.4 the hunt before a lane's first
header since reset took a valid first header word that directly followed
the bad word which started it, with any number. Link 0's first word after
reset was event 40,964's first header word with a bit error in its marker,
0xE001 for 0xA001. Its number word, 0xA004, passes the header test, so the
lane took it as a header directly after the bad word, with the channel
header 0x0880 after it as its event number, 2176. The lane offered event
2176, which the builder showed late in every event; the lane filled its
other buffer and stalled, and lane 0 was in no later event while its link
stopped.

The exception is gone: with no latest event, the hunt drops the first valid
first header word that it finds, keeps its number, and takes the first
header 1 to 255 later than a number that it dropped. Taking the exception
out alone was not enough. The hunt goes on at a dropped header's number
word, and an event number from 0xA000 to 0xA020 passes the header test, so
that word was tried as a header measured against its own value, with the
channel header after it as its number. A channel header of channel 20 with
a few samples (0xA0xx) lies within 255 after such a number and was taken as
an event number: with the exception alone taken out, the lane case below
offers event 41103 where 40966 is expected. So a dropped header's number
word is now measured against the lane's latest event alone, and if it is
dropped the kept number stays as it is (``hunt_echo`` in
``rtl/zsd_parser.sv``). On the input above the lane drops 0xE001, drops
0xA004 as a header and keeps 0x0880, drops event 40,965's header as far from
0x0880 and keeps 40,965, drops its number word with 40,965 kept, and takes
event 40,966. The rule is in the specification's "Malformed input", whose
table row and paragraphs now state it; the design review has it as I22.

A lone bad word directly before an event's header now costs that event too,
since the header is the first one that the hunt finds. The expected outputs
of the ``malformed`` cases of both benches were regenerated from the model:
lane 0 of the top and the lane lose event 1, which follows the bad word
0x5003. Their link words, and the writes and holds of their scripts, are
unchanged; the counts that the lane's script waits for follow the fragments
built.

The cases
---------

.. list-table::
   :header-rows: 1

   * - case
     - on release 1.4's RTL
     - with the exception alone taken out
     - after the mend
   * - ``number_as_header``
     - lane 0 late in event 40,966 (present 0x2 where 0x3 is expected)
     - the same
     - passes; lane 0 back at event 40,966 (and at 40,963 in the second
       part, from event 40,960 with one to three blocks an event)
   * - ``lane/number_as_header``
     - the lane offers event 2176 where 40,966 is expected
     - the lane offers event 41,103 where 40,966 is expected
     - passes; back at 40,966, and at 40,962 in the second part, whose
       events carry blocks of channel 20

Both cases are new files under ``tests/cases``. Each has two parts: the
input above with events to 41,064, and after a reset the same from event
40,960 (0xA000). The bench's event memory holds fewer than 256 events, so
the first part stops at 41,064 rather than 300 events on. The sign-off
benches hold twelve runs each, so ``number_as_header`` runs there inside
``mended_malformed`` and ``lane/number_as_header`` inside
``lane/header_hunt``, each after a reset and from its own seed; ``make
ci-cases`` runs both on their own. The cases of 1.4 that relied on the
exception changed with the rule: the third part of ``first_header_hunt`` and
of ``lane/first_header_hunt`` (a header directly after a bad word is now
dropped, and the lane is back at event 2), and the part of
``lane/header_hunt`` after a reset (header 500 dropped, 501 taken). Every
other case regenerates byte for byte, and all 46 cases pass.

With event 1 of ``lane/malformed`` dropped, the events after it fill the
other buffer than before, and the lane's control mutant 104 survived the
function check (the scatter's error flag of buffer 0 set while buffer 1
fills, ``rtl/zsd_scatter.sv`` line 193; control 19 of 20). A new lane case,
``lane/error_buffers``, holds the builder while a clean event fills one
buffer and an event with a channel header of count 0 the other, in both
buffers; it fails with either buffer's flag set from the other's fill. It
runs inside ``lane/header_hunt`` after a reset, and on its own in ``make
ci-cases``. The lane's control mutants are then 20 of 20 again.

Function checks of the working tree before the layout (``make
ci-function``): lane coverage 99.5% of lines and 99.1% of branches, mutants
26 of 30, control 20 of 20; top coverage 99.3% and 98.3%, mutants 28 of 30,
control 17 of 20.

Layout: lane 33 and top 55
--------------------------

The flow of 1.4 was run from synthesis in the working tree at 3a9dfd9, with
``build`` an empty folder, on the same kind of machine (15 cores). The
lane's ports are those of 1.4, so its floorplan and the top's are unchanged.
The lane synthesizes to 21,360 cells (21,297 in 1.4). Its three ECO rounds
read setup of -0.190, -0.197 and +0.119 ns on the routed databases with the
sign-off's parasitics.

**A macro output over its capacitance limit.** Lane 33's first whole
sign-off run passed every check but ``electrical``: at the slow corner, in
every mode, ``g_buffer[0].u_buffer.u_macro/A_DOUT[32]`` drove 69.07 fF
against the macro's 64 fF. Its one load is the capture register, which
stands 229 um away beside the lane's output pin ``eb_buf_rdata[32]``. The ECO
rounds hold macro pins to 0.9 of their limits on the parasitics of the
database before them, and the third round's own route had lengthened this
net. The lane's last stage, which keeps the name ``10_fanout.odb``, now
buffers such outputs after the clock fanout split
(``flow/macro_loads.tcl``): an extraction lists the macro outputs over 0.9
of their limit, a ``buf_4`` beside each pin takes its loads, the split nets
are routed again, and a second extraction fails the stage if any is left.
Each step is a session of its own, since the extraction rewrites the wires
in memory and the router then refuses them (DRT-1010). In lane 33 one output
was over (69.29 fF by the stage's extraction) and none after, in 5 minutes.
Because the stage keeps its name, the sign-off configuration and the ECO
rounds' stamps did not change, and the three rounds were not run again.

The buffer changed the lane's timing views by at most 0.26 ps (slow
corner). The top had been built from its placement on the views from before
the buffer and had reached its first ECO round; that run was stopped, and
the top was built again from its clock tree on the final views as top 55.
Its clock tree came out bit for bit the same as the stopped run's.

On eight threads, beside the lane's sign-off runs, top 55 took 33 minutes
from its clock tree through detailed route and 17 to 32 minutes for each of
its five ECO rounds, which read setup of -0.188, -0.229, -0.115, -0.041 and
+0.112 ns on the routed databases with the sign-off's parasitics. It was
built in a second working tree of the same commit (ebd4fc0) with its own
``build`` folder, into which the lane's build was copied, and its build was
then copied into the first tree for the sign-off runs and the own checks.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - lane 33, whole sign-off run on ``10_fanout.odb`` before the macro
       load buffer
     - every check passed but ``electrical`` (one SRAM output at 69.07 fF
       against 64)
   * - lane 33, whole sign-off run on ``10_fanout.odb``
     - SIGNOFF PASS (30 checks): setup +0.300 ns, hold +0.040 ns, port skew
       0.413 ns (slow, ``func``), clock slew 111.3 ps, IR drop 0.118%,
       27,041 cells placed with 396,760 um2 (52.4%), 26.13 mW, coverage
       99.5% and 99.1%, mutants 26 of 30, control 20 of 20
   * - lane 33, ``--record`` and ``--release``
     - SIGNOFF PASS (29 checks) and SIGNOFF PASS (30 checks, record 17 of
       17); mutants 26 of 30 in both, control 20 of 20
   * - top 55, ``--record``
     - SIGNOFF PASS (30 checks): setup +0.313 ns, hold +0.110 ns, port skew
       0.243 ns (slow, ``func``), clock slew 117.4 ps, IR drop 0.154% (VDD)
       and 0.129% (VSS), 19,515 cells placed with 370,426 um2, 132.62 mW,
       coverage 99.3% and 98.3%, mutants 28 of 30, control 16 of 20, 150
       excepted endpoints
   * - top 55, ``--release``
     - SIGNOFF PASS (31 checks, record 19 of 19)
   * - ``make flat-timing``
     - passes in every mode and corner: setup +0.117 ns at the slow corner,
       hold +0.102 ns at the slow corner and +0.031 ns at the fast corner
   * - ``make ir-total``
     - VDD 0.172%, VSS 0.150% at lane 3's pins
   * - ``make dft-final``
     - 20 chains of 610, 610, 610 and 609 flops in each lane and 711 in each
       of the top's, 4,977 bits shifted through each; four-state over 904
       cycles on the RTL and the final netlists; MBIST in 5,796 cycles, each
       planted fault found in 5,988
   * - ``make check-floorplan``, ``make check-floorplan-final``
     - pass; the lane's cells 396,760 um2, 1.4% over the 391,218 um2 planned
   * - ``make handoff``, ``make check-handoff``
     - both levels' views written from lane 33 and top 55; the check passes
       in ``func``, ``mbist`` and ``shift``
   * - ``make outline``, ``make memory-list``, ``make clock-report-final``
     - from lane 33 and top 55; the outline and pin tables come out as
       before, the memory list's port timing moves
   * - the kit's antenna deck without its diode term
     - lane 33's GDS: nothing marked; top 55's GDS: nothing marked

The antenna gate that this deck marked in top 53 (lane 1's hold cell on
``bist_stop_event[11]``, at 285.7) is not marked in top 55; the deck ran
for 13 minutes on top 55's GDS with the lanes inside.

The top's control mutants are 16 of 20, one fewer than 1.4's 17: the four
survivors are ``residual_valid`` never reset in the predictors of lanes 0
and 2, ``cfg_request`` never reset in lane 3, and ``payload &&
word_present`` stuck at 1 in lane 1's parser. The bar is 70%; no case was
added for them (open item).

Release 1.5 is the tag ``v1.5``, on the commit that holds this record's
final figures; ``runs/signoff.csv`` holds lane 33's and top 55's recorded
figures.
