Asana-ZSD interface
===================

Everything here is synchronous to the rising edge of ``clk``, except the
assertion of ``rst_n``. Valid/ready ports transfer a word in every cycle in
which both are high.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - south
     - clock, 133 MHz in function and MBIST, 25 MHz in shift
   * - ``rst_n``
     - in
     - 1
     - south
     - reset, asserted low asynchronously, released synchronously inside
   * - ``link0_data`` to ``link3_data``
     - in
     - 16
     - north, lane ``i`` in quarter ``i`` from the west
     - link words
   * - ``link0_valid`` to ``link3_valid``
     - in
     - 1
     - north
     - word valid
   * - ``link0_ready`` to ``link3_ready``
     - out
     - 1
     - north
     - lane takes the word; from a register
   * - ``daq_data``
     - out
     - 64
     - south
     - DAQ word
   * - ``daq_valid``
     - out
     - 1
     - south
     - word valid
   * - ``daq_last``
     - out
     - 1
     - south
     - high with an event's trailer
   * - ``daq_ready``
     - in
     - 1
     - south
     - DAQ takes the word
   * - ``reg_req``
     - in
     - 1
     - west
     - request, held until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - west
     - write
   * - ``reg_addr``
     - in
     - 16
     - west
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - west
     - write data
   * - ``reg_ack``
     - out
     - 1
     - west
     - one cycle, ends the request
   * - ``reg_rdata``
     - out
     - 32
     - west
     - read data, valid with ``reg_ack``
   * - ``mbist_start``
     - in
     - 1
     - west
     - a rising edge starts a run
   * - ``mbist_done``
     - out
     - 1
     - west
     - run finished; level until the next start
   * - ``mbist_fail``
     - out
     - 1
     - west
     - some memory failed; level until the next start
   * - ``scan_en``
     - in
     - 1
     - west
     - shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - west
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 20
     - west
     - chain inputs: 0 to 15 lanes 0 to 3, 16 to 19 top
   * - ``scan_out``
     - out
     - 20
     - west
     - chain outputs, as ``scan_in``

Timing budgets at the ports, from the mean clock arrival at the registers:
links 3.0 ns, DAQ 3.4 ns, register port and MBIST 4.1 ns in ``func`` and
``mbist``, and 40% of the 40 ns shift period for every port in ``shift``.

Link port
~~~~~~~~~

``linkN_ready`` comes from a register behind a six-word input queue, so a
word sent while ready was high is always taken. ``linkN_ready`` is low during
reset and while the queue is full. A disabled or stopped lane keeps taking
words until its queue is full, but decodes none of them. The first word on a
link after ``rst_n`` must be a first event header word.

DAQ port
~~~~~~~~

``daq_data``, ``daq_valid`` and ``daq_last`` come from registers. Once
``daq_valid`` is high, the word holds until ``daq_ready`` is high.
``daq_ready`` may toggle in any cycle.

Lane partition ports
--------------------

``zsd_lane`` has ``link_`` on its north edge and everything else on its south
edge. Inputs are registered at the lane's edge, except ``rst_n``, ``scan_en``
and ``test_mode``; outputs leave from registers through at most a select.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - reset from the top's synchronizer, retimed in the lane
   * - ``test_mode``
     - in
     - 1
     - bypasses the retiming register
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - chain ends
   * - ``link_data``, ``link_valid``, ``link_ready``
     - in, in, out
     - 16, 1, 1
     - link, as at the top
   * - ``eb_full``
     - out
     - 2
     - buffer ``b`` is full and handed over
   * - ``eb_older``
     - out
     - 1
     - the older full buffer; with one full buffer, that one
   * - ``eb_event``
     - out
     - 32
     - event number of buffer ``b`` in bits ``16b + 15 : 16b``
   * - ``eb_blocks``
     - out
     - 12
     - declared block count of buffer ``b`` in bits ``6b + 5 : 6b``
   * - ``eb_mask``
     - out
     - 64
     - channel mask of buffer ``b`` in bits ``32b + 31 : 32b``
   * - ``eb_error``
     - out
     - 2
     - error flag of buffer ``b``
   * - ``eb_active``
     - out
     - 1
     - lane is enabled or not yet idle
   * - ``eb_parsed_event``, ``eb_parsed_valid``
     - out
     - 16, 1
     - number of the latest event header taken since reset
   * - ``eb_release``
     - in
     - 2
     - one-cycle pulse: buffer ``b`` has been read
   * - ``eb_dir_req``, ``eb_dir_buf``, ``eb_dir_channel``
     - in
     - 1, 1, 5
     - directory read of entry ``32 * eb_dir_buf + eb_dir_channel``
   * - ``eb_dir_rvalid``, ``eb_dir_rdata``
     - out
     - 1, 32
     - four cycles after the request; ``eb_dir_rvalid`` low if a held
       scatter write took the cycle
   * - ``eb_buf_req``, ``eb_buf_sel``, ``eb_buf_addr``
     - in
     - 1, 1, 8
     - read of buffer ``eb_buf_sel`` at ``eb_buf_addr``
   * - ``eb_buf_rdata``
     - out
     - 48
     - four cycles after the request
   * - ``bist_stop``, ``bist_stop_event``
     - in
     - 1, 16
     - stop at the first event header later than ``bist_stop_event``
   * - ``bist_stopped``
     - out
     - 1
     - stopped and idle
   * - ``bist_en``
     - in
     - 1
     - drives ``A_BIST_EN`` of the three macros, through the edge register
   * - ``bist_req``, ``bist_group``, ``bist_we``, ``bist_addr``,
       ``bist_data``, ``bist_cmp``
     - in
     - 1, 1, 1, 8, 1, 1
     - one march operation: group 0 both buffers, group 1 the directory
       (address bits 5:0); ``bist_data`` is the background written or
       expected; ``bist_cmp`` compares the read
   * - ``bist_clear``
     - in
     - 1
     - clears the fail bits
   * - ``bist_fail``
     - out
     - 3
     - sticky fail bits: buffer 0, buffer 1, directory
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 13
     - one-cycle register request; ``cfg_wdata`` is ``reg_wdata[12:0]``
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - one-cycle answer, at most four cycles after ``cfg_req``

The builder drives ``eb_release``, the read requests and ``bist_`` commands
from registers. After it pulses ``eb_release[b]`` it ignores ``eb_full[b]``
and the fields of buffer ``b`` for four cycles, the round trip of the
release. A read on ``eb_buf_`` returns at edge 4 of the seven-cycle table in
the specification. The builder never sends directory reads to one lane in
two cycles running, so every directory read at the top returns valid.

At the top, lanes 0 and 1 and lanes 2 and 3 are read in pairs. Each pair
selects the ``eb_buf_rdata`` and the ``eb_dir_rdata`` of the lane whose read
returns in that cycle, and ORs its lanes' ``cfg_rdata``, each gated by its
own ``cfg_ack``. A lane's read data is therefore taken only in the cycle of
its own return, and its ``cfg_rdata`` only with its ``cfg_ack``.

Registers
---------

``reg_addr`` is a word address. Bits 15:8 select a page: ``0x00`` is the top
and ``0x10`` to ``0x13`` are lanes 0 to 3, whose bits 7:0 go to the lane as
``cfg_addr``. Other pages, and unlisted addresses, read as zero and ignore
writes. Unlisted bits of a register read as zero. Every access is
acknowledged. W1C bits are cleared by writing 1.

Top page
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - description
   * - ``0x0000``
     - ``TOP_ID``
     - 31:0
     - RO
     - ``0x25D00001``
     - block identifier
   * - ``0x0001``
     - ``TOP_STATUS``
     - 3:0
     - RO
     - 0
     - lanes active
   * -
     -
     - 7:4
     - RO
     - 0xF
     - lanes not active (the complement of bits 3:0)
   * -
     -
     - 8
     - RO
     - 0
     - MBIST run in progress
   * -
     -
     - 9
     - RO
     - 0
     - ``mbist_done``
   * -
     -
     - 10
     - RO
     - 0
     - ``mbist_fail``
   * -
     -
     - 11
     - RO
     - 0
     - builder busy
   * -
     -
     - 12
     - RO
     - 1
     - output FIFO empty
   * - ``0x0002``
     - ``TOP_ERRORS``
     - 3:0
     - W1C
     - 0
     - a fragment of lane ``i`` not later than the last event was discarded
   * - ``0x0003``
     - ``TOP_BIST_FAIL``
     - 13:0
     - RO
     - 0
     - fail bit of each memory: ``3i`` lane ``i`` buffer 0, ``3i + 1``
       buffer 1, ``3i + 2`` directory, 12 and 13 the FIFO macros
   * - ``0x0004``
     - ``TOP_LAST_EVENT``
     - 15:0
     - RO
     - 0
     - last event built, updated when the builder decides the event
   * -
     -
     - 16
     - RO
     - 0
     - last event valid
   * - ``0x0005``
     - ``TOP_EVENT_COUNT``
     - 31:0
     - RO
     - 0
     - events built since reset, updated when the builder decides each
       event

Lane page
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - description
   * - ``0x00``
     - ``CTRL``
     - 0
     - RW
     - 0
     - lane enable
   * - ``0x01``
     - ``STATUS``
     - 0
     - RO
     - 0
     - enabled
   * -
     -
     - 1
     - RO
     - 1
     - idle (an enabled lane stopped for MBIST is idle and active)
   * -
     -
     - 2
     - RO
     - 0
     - active
   * -
     -
     - 3
     - RO
     - 0
     - stopped for MBIST
   * -
     -
     - 5:4
     - RO
     - 0
     - buffers full
   * -
     -
     - 31:16
     - RO
     - 0
     - latest event header taken
   * - ``0x02``
     - ``ERRORS``
     - 0
     - W1C
     - 0
     - bad first header word
   * -
     -
     - 1
     - W1C
     - 0
     - bad channel header: count 0, over 32, or time plus count over 32
   * -
     -
     - 2
     - W1C
     - 0
     - repeated channel
   * -
     -
     - 3
     - W1C
     - 0
     - code not in the table
   * -
     -
     - 4
     - W1C
     - 0
     - table write while not idle, dropped
   * - ``0x03``
     - ``ESCAPE``
     - 5:0
     - RW, table
     - 0
     - symbol index of the escape
   * - ``0x10`` to ``0x1B``
     - ``LIMIT1`` to ``LIMIT12``
     - 12:0
     - RW, table
     - 0
     - code limit of each length
   * - ``0x20`` to ``0x2B``
     - ``BASE1`` to ``BASE12``
     - 5:0
     - RW, table
     - 0
     - index base of each length
   * - ``0x40`` to ``0x7F``
     - ``SYMBOL0`` to ``SYMBOL63``
     - 11:0
     - RW, table
     - 0
     - zigzag value of each symbol index

Table registers accept writes only while the lane is disabled and idle.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - scatter write and builder read of the directory in one cycle
     - The read is served and the write is held for one cycle. A held write
       that meets a read is done, and that read returns with
       ``eb_dir_rvalid`` low, which never happens at the top (see `Lane
       partition ports`_).
   * - buffer access by the scatter and the builder
     - cannot meet: the scatter fills one buffer, the builder reads the other
   * - FIFO write and read on one macro
     - cannot meet: writes take even cycles, reads odd ones
   * - table write to a lane that is not idle
     - dropped, acknowledged, ``ERRORS[4]`` set
   * - ``reg_req`` still high in the cycle after ``reg_ack``
     - not served again; a new request needs ``reg_req`` low for a cycle
   * - register write and a status change on the same W1C bit
     - the set wins
   * - ``rst_n`` in mid-traffic
     - everything resets, tables and enables included; the DAQ frame is cut
       without ``daq_last``; the links must resume at an event header
   * - register request in the first cycle after reset
     - held by the requester and served once the lanes are out of reset
   * - ``mbist_start`` in mid-traffic
     - Every lane finishes through the latest event begun by any lane, the
       builder and FIFO drain through ``daq_last``, and then the run starts.
       This holds for a lane whose link brings an event later than another
       lane's, for a lane that has taken no header since reset, and for a
       stop event that is raised while lanes are already stopped. The
       builder leaves a stopped lane out of an event, flagged late, only
       once the stop event has settled and while no lane offers an event
       later than the stop event. The lanes resume afterwards with the
       header they hold.
   * - lane disabled when the stop began, enabled during it
     - stays frozen; if it has taken a header since reset, it takes part
       in events up to a stop event raised past its latest event after the
       enable reached it. The other events built meanwhile show it late, and
       its fragments of them are discarded after the run and counted in
       ``TOP_ERRORS``
   * - ``mbist_start`` during a run
     - ignored
   * - ``mbist_start`` held high across the end of reset
     - a run starts once the reset ends
   * - ``rst_n`` during an MBIST run
     - the run ends (see the specification, Clocks, resets and modes)
   * - lane disabled in mid-event
     - the lane finishes the event, which is built and sent, then idles
   * - lane re-enabled
     - resumes at the event header it holds, or the next one to arrive
   * - all lanes disabled in mid-event
     - the event is finished, built and sent; then nothing is built
   * - no lane enabled
     - nothing is built
   * - two lanes offering different events
     - the earliest is built; the later lane gives an empty fragment flagged
       late and keeps its buffer
   * - fragment not later than the last event built
     - discarded, ``TOP_ERRORS`` bit of the lane set
   * - first event after reset, any number
     - built; nothing is discarded until an event has been built
