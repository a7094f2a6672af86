Asana-ZSD specification
=======================

Asana-ZSD is the zero-suppressed fragment decoder of the readout
concentrator. It takes four front-end links of 16-bit words, decodes their
canonical Huffman codes back to 12-bit samples, stores one event per lane in
SRAM, and builds each event into a stream of 64-bit words for the DAQ
serializer. It is built in IHP SG13G2 at 133 MHz (a 7.518 ns period) as two
levels:

* ``zsd_lane``, the lane partition, hardened once and placed four times as
  ``u_lane0`` to ``u_lane3``;
* ``zsd_top``, which holds the four lanes, the event builder, the output
  FIFO, the MBIST controller and the register port.

Ports and registers are listed in the interface document. This document
describes how the block works and gives every rule that verification needs.

Stream format
-------------

A link word is 16 bits and is sent most significant bit first. Code bits run
on from bit 0 of one word to bit 15 of the next word.

.. list-table:: Link words
   :header-rows: 1

   * - word
     - bits
     - content
   * - event header, first word
     - 15:12
     - marker, ``4'hA``
   * -
     - 11:6
     - zero
   * -
     - 5:0
     - number of channel blocks that follow, 0 to 32
   * - event header, second word
     - 15:0
     - event number
   * - channel header
     - 15:11
     - channel, 0 to 31
   * -
     - 10:5
     - sample count, 1 to 32
   * -
     - 4:0
     - time of the first sample, 0 to 31, with time plus count at most 32
   * - payload
     - 15:0
     - codes, packed across words

Each channel header is followed by the codes of its samples, in time order.
The first code starts at bit 15 of the word after the header. After the last
code the word is padded with zeros, so every header starts a word. A block
whose codes end exactly at a word boundary has no padding. An event whose
block count is 0 consists of its two header words alone.

A sample is coded as the residual against the previous sample of the same
block, and the first sample of a block is coded against zero. Residuals are
taken modulo 4096 and mapped to a 12-bit zigzag value ``z = 2r`` for ``r`` in
0 to 2047 and ``z = -2r - 1`` for ``r`` in -2048 to -1. The decoder inverts
this with ``r = (z >> 1) ^ -(z & 1)`` and forms
``sample[k] = (sample[k-1] + r[k]) mod 4096``.

Example: samples 100, 103, 99 give residuals 100, 3, -4 and zigzag values
200, 6, 7.

Code tables
-----------

Each lane has its own code table, loaded through the register port while the
lane is idle. The alphabet has up to 64 symbols. Symbol indices are assigned
in canonical order (by code length, then by code value), and each index maps
to a 12-bit zigzag value in the symbol table. One index, given by the
``ESCAPE`` register, is the escape: its code is followed by a raw 12-bit
zigzag value, so an escaped sample takes up to 24 bits.

The table is held as one limit and one base for each code length ``L`` from
1 to 12. With ``first[L]`` the first canonical code of length ``L``,
``count[L]`` the number of codes of that length and ``index[L]`` the number of
codes shorter than ``L``:

* ``LIMIT[L] = (first[L] + count[L]) << (12 - L)``, 13 bits. Lengths with no
  codes repeat the limit of the length below, and the first lengths start at
  0.
* ``BASE[L] = (first[L] - index[L]) mod 64``, 6 bits.

To decode at a bit position, take the next 12 bits as the number ``w``, first
bit as the most significant. The code length is the smallest ``L`` with
``w < LIMIT[L]``. The symbol index is ``((w >> (12 - L)) - BASE[L]) mod 64``.
If ``w`` is not below ``LIMIT[12]`` the code is not in the table. The length
depends only on the first ``L`` bits of ``w``, so bits that have not arrived
yet do not matter once ``L`` bits are present. A code that is not in the
table is found only once the 12 bits from its start have arrived, so a bad
code in the last bits of an event's last word ends the event when the next
word arrives, and the hunt (see `Malformed input`_) starts with that word.

Example: a table with codes ``0`` (index 0), ``10`` (index 1) and ``11``
(index 2) has ``LIMIT[1] = 2048``, ``LIMIT[2..12] = 4096``, ``BASE[1] = 0``
and ``BASE[2] = 1``. The bits ``10`` give ``w = 2048..3071``, ``L = 2`` and
index ``2 - 1 = 1``.

After reset every table register is 0, so no code is in the table.

The decoders rely on the canonical form: the low ``12 - L`` bits of
``LIMIT[L]`` are zero, the limits do not decrease with ``L``, and the table
has at most 64 codes. A table loaded otherwise decodes in an undefined way,
though the lane's framing and its stop still work.

Lane pipeline
-------------

A lane accepts one link word a cycle and resolves up to
``SAMPLES_PER_CYCLE`` samples a cycle. ``SAMPLES_PER_CYCLE`` lives in
``zsd_pkg``; its value is chosen from the first synthesis (see
`Sizes and margins`_). The units, in data-flow order:

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - operation
   * - fragment parser
     - ``zsd_parser``
     - input skid buffer with a registered ``link_ready``, a three-word bit
       window, header decode, block and sample counts, error detection
   * - speculative decoders
     - ``zsd_decoder_bank``
     - 16 table decoders, one at each bit offset of the current word; each
       gives code length, symbol index, escape flag and the 12 bits after the
       code, plus the next start and the start after that
   * - boundary resolver
     - ``zsd_resolver``
     - picks up to ``SAMPLES_PER_CYCLE`` true code starts from the start
       offset and returns the next start offset in the same cycle
   * - predictor undo
     - ``zsd_predictor``
     - symbol lookup, escape extraction, zigzag decode and the running sum
   * - scatter
     - ``zsd_scatter``
     - packs four samples a word into the fill buffer, writes the directory
       at each block end, keeps each buffer's event number, block count,
       channel mask and error flag, hands full buffers to the builder
   * - code table
     - ``zsd_code_table``
     - limits, bases, escape index and the 64-entry symbol table
   * - BIST interface
     - ``zsd_lane_bist``
     - takes MBIST commands, drives the three macros' BIST ports, compares
       read data, keeps a sticky fail bit for each macro

The resolver loop sets the lane's speed. The decoder bank registers, for
every offset of the current word, the next start and the start two codes on,
so four starts take two selects of a 16-way choice. A start beyond bit 15
belongs to a later word and ends the cycle's chain. A code whose bits have
not arrived also ends the chain, and the lane waits for the word. A word
with more code starts than ``SAMPLES_PER_CYCLE`` takes more than one cycle.
The raw value of an escape is taken by the decoder and travels with the
resolved start, so the predictor never reads the bit window.

The front end (parser to predictor) hands the scatter a stream of tokens, at
most one a cycle, with valid and ready:

.. list-table:: Tokens from the front end to the scatter
   :header-rows: 1

   * - token
     - fields
     - meaning
   * - ``EVENT``
     - event number, declared block count
     - an event starts; the scatter needs a free buffer to accept it
   * - ``BLOCK``
     - channel, count, time, skip
     - a block starts; with skip set its samples follow but are not stored
   * - ``SAMPLES``
     - number of samples (1 to ``SAMPLES_PER_CYCLE``), samples
     - the next samples of the current block, oldest first
   * - ``END``
     - truncated flag
     - the event ends; truncated after a code not in the table

The scatter writes samples four to a 48-bit word, the oldest in bits 11:0.
Channel ``c`` of a buffer takes words ``8c`` to ``8c + 7``, filled from word
``8c`` whatever the block's time. Unused samples of a block's last word are
written as zero. At the end of each stored block the scatter writes
directory entry ``32b + c`` for buffer ``b``:

.. list-table:: Directory entry
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - sample count
   * - 10:6
     - time of the first sample
   * - 15:11
     - channel
   * - 31:16
     - event number
   * - 63:32
     - zero

The channel mask, block count, event number and error flag of each buffer
are held in registers. The mask is cleared when a buffer starts to fill. A
buffer is handed over after the directory write of its last block, or right
after the header of an event with no blocks. When both buffers are full,
the lane takes the next event's header, so its latest event moves on, and
stalls there until a buffer is free. A repeated channel is found by the
scatter from the mask.

Lane enable and stop
~~~~~~~~~~~~~~~~~~~~

A lane leaves reset disabled, so the tables can be loaded first. A disable
takes effect at the lane's next event header: the lane finishes the event it
is in, hands over its buffer and stops with the header of the next event, if
it has arrived, held in its input queue. It keeps taking link words until
the queue is full, and ``link_ready`` then stays low. The lane
is idle when it is stopped at an event header, nothing is in flight behind
the parser, and the builder has released both buffers. Code-table writes are
accepted only while the lane is disabled and idle.

A lane is *active* for the builder while it is enabled or not yet idle. A
lane disabled in mid-event is therefore still waited for until its last
event has been built.

MBIST uses the same stop, with an event number. A lane with ``bist_stop``
high decides at each valid first header word by the event number in the word
after it, with both words still in its input queue. It stops at the first
event header whose number is later than ``bist_stop_event``, and reports
``bist_stopped`` once it is idle in the sense above. A header held this way
is not taken, so it does not change the lane's latest event and does not
count as begun. A lane whose latest event is earlier than the stop event
waits for its link to bring the rest, so that no lane stops short of an
event that another lane has begun. Such a lane does not count as stopped
while it holds a first header word whose event number has not arrived. A
lane that is disabled and idle stops at once. A lane disabled in mid-event
finishes its event first. A lane that hunts (see `Malformed input`_) keeps
dropping words until it reaches a header that the hunt takes or its queue is
empty. A header that the hunt drops is dropped under the stop too, so a
false header never stops a lane.

A lane that has taken no header since reset has no latest event, so it stops
at once. That is right while the stop event is the last event built, but
not once another lane has begun an event that has not been built, since the
builder needs that event from every enabled lane. The MBIST controller
therefore drives each lane's ``bist_stop`` on its own (see `MBIST`_), and
holds it back from such a lane until the lane has taken a header.

A stopped lane compares the stop event every cycle with its value of the
cycle before. Once it reports ``bist_stopped`` it stays frozen until
``bist_stop`` falls, whatever arrives on its link and whatever is written to
its enable, so that nothing writes a macro during the run. Only a change of
the stop event lifts the freeze, for the cycle in which the change reaches
the lane. The lane then applies the stop rule to the new number. It resumes
if its latest event is earlier than the new stop event and takes the events
up to it, and otherwise stays stopped. The controller changes the stop event
only before the run starts, and starts the run only after every lane has
reported ``bist_stopped`` for 16 cycles with the stop event unchanged.
Nothing in the lane is cleared by an MBIST run, so the lane resumes with the
header it holds.

A lane that was disabled when the stop began and is enabled during the stop
stays frozen in the same way. It takes part in the events built during the
stop only if it has taken a header since reset and the stop event is raised
past its latest event after the enable has reached it, and then only in
those up to the new stop event. Otherwise the events built meanwhile show it
late (see `Event builder`_), and after the run its fragments of those events
are discarded and counted in ``TOP_ERRORS``. Software that needs a lane in
every event enables it before ``mbist_start``.

Malformed input
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - error bit
   * - first header word without the marker, with bits 11:6 not zero, or
       with a block count over 32
     - the word is dropped, and the lane hunts for the next event header
     - ``ERRORS[0]``
   * - channel header with count 0
     - no codes follow; the block is not stored
     - ``ERRORS[1]``
   * - channel header with count over 32, or time plus count over 32
     - ``count`` codes are decoded and dropped; the block is not stored
     - ``ERRORS[1]``
   * - channel already stored in this event
     - the codes are decoded and dropped; the first block stays
     - ``ERRORS[2]``
   * - code not in the table
     - the event ends at once; blocks already stored are kept, the current
       block is dropped, and the lane hunts for the next event header without
       setting ``ERRORS[0]``
     - ``ERRORS[3]``

Each of these except a bad first header word sets the fragment's error
flag, which the builder reports in the lane header. A bad first header word
lies between fragments and sets ``ERRORS[0]`` alone. A channel header that
meets several rows sets each of their bits.

A hunt starts after a code that is not in the table, and after a bad first
header word. While a lane hunts, every word that is not a valid first
header word is dropped. A valid first header word is held until the word
after it has arrived, and starts
an event only if the event number in that word is 1 to 255 later than the
lane's latest event, or 1 to 255 later than the number after the last valid
first header word that this hunt dropped. Otherwise the first header word is
dropped without ``ERRORS[0]``, its number is kept, and the hunt goes on with
the number word, which is itself tried as a first header word. That word is
measured against the lane's latest event alone, and if it is dropped the
kept number stays as it is. An event number from 40,960 to 40,992 (0xA000
to 0xA020) passes the header test, and measured against itself it would
take the channel header after it for an event number. The kept number is
forgotten when the hunt ends or a new one starts. Later is meant modulo
65536, as in the builder.

The two hunts differ in two points. After a bad first header word, a header
with the same number as the lane's latest event is also taken, and every
further word that is not a valid first header word sets ``ERRORS[0]`` again.
After a code not in the table, the words dropped set no ``ERRORS[0]``, and
the latest event is the one that the bad code ended.

Before a lane has taken a header since reset it has no latest event, so
the hunt after a bad first header word measures every header against a
dropped number alone: it drops the first valid first header word that it
finds and keeps its number, and takes the first header 1 to 255 later than a
number that it dropped. A lone bad word directly before an event's header
therefore costs that event as well. For example, a lane whose first header
word after reset arrives as 0xE003 drops it and the rest of event 1 word by
word, drops a payload word pair that reads 0xA000 and 20001 and keeps 20001,
drops the header of event 2 as far from 20001 and keeps 2, and takes event 3.
A lane whose first word after reset is the first header word of event 40,964
received as 0xE001 drops it, drops the number word 0xA004 as a header and
keeps the channel header after it, drops the header of event 40,965 as far
from that number and keeps 40,965, drops that event's number word, which
passes the header test too, with 40,965 still kept, and takes event 40,966.
A link that starts inside an event after reset, against the rule below,
costs the lane that event's tail and the next event.

A bad first header word thus costs the lane its event and at most the next
one, unless a word inside them passes for a header, as below.

A random payload word passes the marker, zero and count tests with a
probability of about 1 in 2,000, and the word after it falls in the window
with a probability of about 1 in 257. A payload word taken for a header
within the window of the latest event or of a dropped event number costs
the lane its fragments of the events up to the number that it took, at most
255. A far false header that the hunt drops and keeps, followed in the same
hunt by a second false header within 255 of its number, makes the lane take
a number unrelated to the link's events, and costs it every event up to
that number, up to 65,535. Both words must pass the header test and the
second number must fall in the window, which is about 1 in 10,000,000 for a
pair of payload words. When the number word of a corrupted first header
word passes the header test, the channel header after it is kept in the
same way, and one false header within 255 of it among the rest of that
event's words is enough: about 1 in 500,000 for each payload word. A link
that skipped more than 255 events during a hunt is taken again at its
second header. Framing is otherwise kept by the counts.

The links must start every transfer after ``rst_n`` with an event header:
a front end that is reset drops the rest of a partial event. The lane's
header check is a second line of defence, not a way to find events.

Memories
--------

All 14 memories are the kit's single-port macros with a BIST port. Each sits
behind a wrapper that ties ``A_DLY`` to 1 and both bit masks to all ones.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - use
   * - waveform buffer
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 2 a lane
     - ping-pong, one event each
   * - directory
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1 a lane
     - entry ``32b + c``
   * - output FIFO
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2 at the top
     - one FIFO of 512 words, alternate words in each macro

Which buffer the scatter fills and which the builder reads is held in
registers, so a buffer never sees two accesses in one cycle. The directory
is shared. A builder read takes the cycle from a scatter write, and the
scatter holds that write for one more cycle. A write that has already waited
a cycle takes the cycle from a read, which then returns with
``eb_dir_rvalid`` low. Blocks close at least two cycles apart, so a held
write never meets the next one. The builder never sends directory reads to
one lane in two cycles running, so at the top every read returns valid.
Every macro read is captured by a register at the macro's data pins with no
logic between.

The two FIFO macros work in fixed slots. Both may be written in even cycles
and both read in odd cycles, one word each, from a two-word write register
and into a four-word read register. A read never meets a write, and a word
waits at most one cycle for its slot.

Event builder
-------------

The builder starts an event when at least one lane offers its older full
buffer and every other active lane either offers its older full buffer or
can no longer take the event. A lane can no longer take the event when it
reports ``bist_stopped`` while the stop event has settled (see `MBIST`_) and
no lane offers an event later than the stop event. Such a lane offers
nothing until ``bist_stop`` falls, so the builder does not wait for it, and
it stays active. Before the stop event has settled, a stopped lane may still
resume and take the event, so the builder waits for it like any other. The builder keeps the number of the last event it built, with a
valid flag that reset clears. Event numbers are compared by their difference
modulo 65536: ``b`` is later than ``a`` when ``(b - a) mod 65536`` is 1 to
32767. The event numbers that the lanes offer at one time must lie within
32,767 of each other. Otherwise the order in which they are built is
undefined.

#. While the last event is valid, every offered fragment that is not later
   than it is discarded: its buffer is released and the lane's bit in
   ``TOP_ERRORS`` is set. The start rule is then applied again.
#. The event built is the earliest number offered. While the last event is
   not valid (after reset), nothing is discarded and the earliest offer is
   found by comparing the offers with each other.
#. Lanes 0 to 3 are read in turn, each in channel order: the directory entry
   of each channel in the mask, then its data words. A lane that offers a
   later event, and a lane that can no longer take the event, give an empty
   fragment flagged late, and the first keeps its buffer. A lane that is not active gives an
   empty fragment flagged inactive.
#. Each lane's buffer is released as soon as its words have been read.

An MBIST run keeps the last event number, since the stop lets every lane
finish through the latest event begun.

The builder's reads of a lane's buffer reach the FIFO within seven cycles of
the request:

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - 0
     - builder request, at the strip's centre
   * - 1
     - lane input register at the lane's south edge
   * - 2
     - macro address and enables captured
   * - 3
     - read data captured at the macro pins
   * - 4
     - return register beside the builder
   * - 5
     - FIFO write register
   * - 6 or 7
     - FIFO macro written, in the next write slot

Directory entries are fetched ahead of the data words, so that a channel
header costs no read slot and the output runs at one word a cycle.

DAQ words
~~~~~~~~~

Every event gives an event header, four lane headers in lane order, each
followed by its channel headers and data words, and a trailer. ``daq_last``
is high with the trailer.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - content
   * - event header
     - 63:60
     - ``4'h1``
   * -
     - 23:20
     - active lanes
   * -
     - 19:16
     - lanes with a present fragment
   * -
     - 15:0
     - event number
   * - lane header
     - 63:60
     - ``4'h2``
   * -
     - 57:56
     - lane
   * -
     - 55:52
     - flags: bit 0 present, bit 1 late, bit 2 inactive, bit 3 error
   * -
     - 45:40
     - declared block count (0 unless present)
   * -
     - 31:0
     - channel mask (0 unless present)
   * - channel header
     - 63:60
     - ``4'h3``
   * -
     - 57:56
     - lane
   * -
     - 52:48
     - channel
   * -
     - 45:40
     - sample count
   * -
     - 36:32
     - time of the first sample
   * -
     - 15:0
     - event number from the directory entry
   * - data
     - 63:60
     - ``4'h4``
   * -
     - 47:0
     - four samples, the oldest in 11:0, unused samples zero
   * - trailer
     - 63:60
     - ``4'hF``
   * -
     - 47:32
     - words in the event, header and trailer included
   * -
     - 15:0
     - event number

All bits not listed are zero. A channel with ``n`` samples gives
``1 + ceil(n / 4)`` words.

Register port
-------------

``reg_req`` is a level held until a one-cycle ``reg_ack``. The port samples a
new request only after ``reg_req`` has been low for at least one cycle, so
a request is never served twice. Lane registers are reached through each
lane's ``cfg_`` port. A code-table write to a lane that is not idle is
dropped, acknowledged and recorded in the lane's ``ERRORS[4]``.

MBIST
-----

The controller ``zsd_mbist_ctrl`` runs March C- (up w0; up r0 w1; up r1 w0;
down r0 w1; down r1 w0; up r0) in three groups, one after another, each
group in parallel: the eight waveform buffers, the four directories, then
the two FIFO macros. That is 10 x (256 + 64 + 256) = 5,760 operations.

A run starts on a rising edge of ``mbist_start`` and goes as follows:

#. ``mbist_done`` and ``mbist_fail`` and every memory's fail bit are cleared.
#. The controller stops every lane after the latest event that any lane
   has begun. An event counts as begun once a lane has taken its first
   header word out of its input queue. The stop event starts at the last
   event built. If none has been built since reset, it takes the latest
   event of the first lane that reports one. It is raised to a lane's
   latest event number whenever that number is later and arrives before
   the run starts, however late. For example, a lane that took a lone first
   header word before the start and gets its number 15,000 cycles later
   raises the stop event then, and the lanes already stopped short of that
   number resume and take the events up to it. Taking the first lane's
   number when nothing has been built counts as a raise.
#. After the first raise, every lane that was enabled when the stop began
   and has taken no header since reset gets no ``bist_stop`` until it has
   taken a header. Such a lane takes the event that another lane began, or
   a later one if its link skipped it, which then raises the stop event.
   A lane that was stopped at once is released this way too. The
   controller holds a stop back only before the run starts, and waits
   until it holds back none.
#. Once the stop event has not changed for 16 cycles, longer than the round
   trip of a stop event to a lane and back as ``bist_stopped``, it counts as
   settled. Every lane's ``bist_stopped`` then reflects the current stop
   event, and a lane that reports it can take no event up to the stop
   event. The builder leaves such a lane out of an event only while no lane
   offers a later event than the stop event (see `Event builder`_). A raise
   clears the settled flag in the same cycle as it changes the stop event,
   and the builder takes both through one register stage, so it never sees
   a raised stop event as settled.
#. It waits until every lane reports ``bist_stopped``, the builder is idle
   and the FIFO has drained through ``daq_last``.
#. Enables stay low for a cycle on each side of the change of ``A_BIST_EN``.
#. The three groups run. Commands reach each lane through one register stage
   at its south edge, compares are made in the lane, and sticky fail bits
   come back, so no compare path crosses the strip.
#. ``A_BIST_EN`` falls, the stop is released, ``mbist_done`` rises and
   ``mbist_fail`` shows whether any memory failed.

``mbist_done`` and ``mbist_fail`` are levels until the next start. A rising
edge of ``mbist_start`` during a run is ignored. The fail bit of each memory
can be read at ``TOP_BIST_FAIL``.

Clocks, resets and modes
------------------------

One clock port ``clk`` serves every mode. The SDC clock is ``core_clk`` at
7.518 ns in ``func`` and ``mbist``, and ``scan_clk`` at 40 ns in ``shift``.

``rst_n`` is asserted asynchronously and released through a two-register
synchronizer at the clock entry, then through one retiming register inside
each lane. With ``test_mode`` high both are bypassed, at the top and in the
lane, so that the tester controls reset and no shifted bit can reset a chain.
``rst_n`` must be low whenever ``test_mode`` changes. There is one clock
domain, so ``rst_n`` resets all of it, tables and enables included. While a
lane is in reset, every lane output that a register drives holds that
register's reset value, which is zero for all of them, the read data of the
directory and of the buffers included. The memories keep their contents
through a reset.

A reset during an MBIST run ends the run. After it ``mbist_done`` and
``mbist_fail`` are low, ``TOP_STATUS`` shows no run, and the contents of the
macros are undefined, as after any march. The next rising edge of
``mbist_start`` starts a new run, and so does ``mbist_start`` held high
across the end of the reset.

No port accepts a transfer while the logic behind it is in reset:
``link_ready``, ``daq_valid`` and ``reg_ack`` are low. A reset in
mid-event cuts the DAQ frame without ``daq_last``, and the receiver drops
it. A request held on ``reg_req`` across the end of reset is served once
the lanes are out of reset.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - timed
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0
     - functional paths at 7.518 ns
   * - ``mbist``
     - ``test_mode`` 0, ``scan_en`` 0, macros in BIST
     - BIST command and status paths at 7.518 ns
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - chains at 40 ns, scan ports at 16 ns

Clock gates are ``sg13g2_slgcp_1`` with the test enable on ``scan_en``.
The RTL instantiates them behind the wrapper ``zsd_clock_gate`` for the code
tables, the decoder bank and other wide registers, and synthesis adds one
for every other set of at least four flops on one clock and one enable (16
in the lane and 14 in the top). Smaller sets keep a hold multiplexer.
Every flop is a mux-D scan flop on a chain. Four chains run in each lane and
four in the top.

Floorplan
---------

The outline is about 4:1, because the block fills the strip between the link
receivers to the north and the DAQ serializer to the south. The four lanes
stand in a row 30.24 um below the north edge, 4.80 um apart, and the top owns
a strip along the south edge. Five rows between the lanes and the north edge
hold the link ports' buffers and their hold cells.

In a lane, Metal1 to Metal4 are blocked over the macros, Metal5 runs
east-west and each macro's supplies are Metal4 stripes running north-south.
The macros are therefore not turned. They stand as a stack at the lane's
south-west corner. Buffer A stands on the lane's south edge, mirrored so
that its pins face north, and buffer B stands above it with its pins facing
south, across an 80 um channel that holds both buffers' write data and read
multiplexer. The directory stands on top of buffer B, mirrored too, with
its pins facing north to the logic that reads and writes it. The buffers'
channel opens east to the logic. Capture and write registers sit at the
pins. The parser sits under the link pins at the north edge and the scatter
at the channel's mouth. The lane's ``clk`` and ``rst_n`` pins are on its
south edge at the mouth of the buffers' channel, where the top's clock
trunk runs and the macros' clock branch starts.

With each macro over a channel of its own, as first planned, the nets
between the two buffers' pins crossed buffer A, and the directory's read data
crossed the directory to the registers north of it. Over a macro only Metal4
between its supply stripes runs north-south. The lane's global route kept
703 of overflow with both faults and 73 with the directory's alone.

The strip's height is set by its horizontal tracks, since every lane bus
runs along it to the builder at the centre and nothing of the top can cross
a lane. We count the nets that cross vertical cuts of the placed strip with
``make strip-demand`` (run record "Strip demand"). Two changes bring the
count at the centre from 916 to 563:

* The lanes are read in pairs. The builder reads one lane at a time on each
  bus, and the register port serves one request at a time, so lanes 0 and 1
  share one buffer-read, one directory-read and one register-answer bus to
  the centre, and so do lanes 2 and 3. The pair's select (``zsd_lane_pair``)
  is combinational between edge 3 and edge 4 of the read, takes bit 0 of the
  lane number from the builder's stage register and is placed beside the
  pair's pins. Synthesis keeps the module whole, because flattened it merged
  into four-lane selects at the builder.
* ``cfg_wdata`` carries 13 bits, the width of the widest lane register.

The two FIFO macros stand unturned with their pins facing south under the
macro stacks of lanes 0 and 1, where a lane has no bus pin, 40 um below the
lanes. No cell stands between a FIFO and the lanes except at each lane's
clock pins. Under a lane's bus pins a FIFO would leave the buses no vertical
track, and between lane 1's and lane 2's pins it would take the tracks where
all four lanes' buses meet (global-route overflow 16,977 with the FIFOs side
by side there). Under lanes 0 and 1 only the west ports' buses and lane 0's
pass them. The DAQ port stands within 250 um of the south edge's centre,
with ``clk`` and ``rst_n``. Between the FIFOs it drew the builder west, and
lane 3's status then crossed 2.7 mm of strip to the planner in one cycle. The MBIST controller, the
register port and the scan ports sit at the west end.

Sizes and margins
-----------------

``SAMPLES_PER_CYCLE`` is the value whose lane comes nearest 16,000 cells at
the first synthesis. The flow's synthesis gave 19,193, 21,293 and 23,748
cells (buffers aside) at 2, 3 and 4, so the value is 2. About 11,600 cells
are the sixteen table decoders, which do not depend on the value, so no
value reaches 16,000. At 2 a lane resolves up to two samples a cycle, and
one link word a cycle as long as each word holds at most two code starts.

The lane's outline is set for 52% utilization from the synthesized cell
area. The cells grow by a factor of 1.41 for scan, the clock tree, repair
and the sign-off ECO rounds (lane 21 grew from 265,349 to 387,178 um2), and
each of the 359 macro inputs driven by logic gets two hold cells of
16.33 um2. With the 269,212 um2 of logic cells that the lane synthesizes to::

    (269,212 x 1.41 + 359 x 2 x 16.33 + 192,189) / 0.52 = 1,122,119 um2

which the floorplan rounds to a core of 1238.40 by 907.20 um and a lane of
1248.00 by 914.76 um.

The die's height is the top's south margin of 3.78 um, a strip of 85 rows
(321.30 um), the lane (914.76 um) and 30.24 um north of the lanes: the lanes'
4 um halo, the rest of the row it reaches, five rows for the link ports'
buffers and the north margin. The strip keeps all but one row of the height
that routed in release 1.0, which holds the die under 6,400,000 um2. The
top's own cells need 181 um of it at 52%, and the FIFOs with their gap and
100 um of rows under them 267 um. The die's width is four lanes of 1248.00
um, three channels of 4.80 um and 19.68 and 4.80 um at the west and east
ends. The die is then 5030.88 by 1270.08 um (3.96 to 1, 6,389,620 um2).

Nothing of the top belongs in the channels between the lanes, so they are
kept free of cells and obstructed to routing, and their width is what the
lanes' halos need. At the west end, 19.68 um leave the register and test
ports' wires room to turn south past FIFO 0. The link ports need a buffer
each in the top, which sign-off requires at every port, and their rows need
supply. With five rows, the grid's TopMetal2 pair over them feeds their rails
through short TopMetal1 stripes. The grid's TopMetal1 stripes stop at the
lanes, so a VDD stripe down the middle of each channel joins the TopMetal2
straps over the strip, over the lanes and over the north rows, and a VSS
stripe in the west gap does the same for VSS. In release 1.0 the channels
were 39.84 um and seven rows stood north of the lanes, for 5132.16 by
1279.84 um (6,568,344 um2).

The lane's outline follows its synthesized area. In the first plan, a die of
four lane pitches with 40 um channels at exactly 4:1, a die of 6.4 mm2 left
a strip of 287 um, which did not route (run record "Strip demand", tops 35
to 38): its global route was clean before the timing repair, and the
repair's repeaters and resized cells then left more congestion than the
incremental route could clear.

The budgets of the slow corner:

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - macro read to capture register
     - 5.40 ns clock-to-output against 7.518 ns less 0.22 ns uncertainty,
       5% derate and setup, plus about 1 ns from the early macro clock
   * - hold at macro inputs
     - up to 1.07 ns at the slow corner, met mostly by the early macro clock
   * - resolver loop
     - two selects of a 16-way choice and the decision, inside one cycle
   * - builder to the farthest lane, about 3 mm
     - about 2 ns of a cycle each way, between registers at both ends
   * - MBIST controller to lane 3, about 4.4 mm
     - about 3 ns of a cycle, between registers at both ends
   * - static IR drop
     - 2% inside a lane and 1% at the top, 3% together

RTL freeze
----------

The RTL is frozen at commit 60c5ee7, on which both levels have had their
first whole sign-off runs (lane 13 and top 25 in the runs table). From then
on a change to the RTL needs a reason from a report, a review finding or a
failing test, and its commit names that reason.

The lane pairs and the 13-bit ``cfg_wdata`` (commit d929dd2) are such a
change. Their reason is the count of nets across the strip (run record
"Strip demand"), and their review is rows C1 to C13 of the design review.
