Timing constraints
==================

Both levels run on the one clock port ``clk`` and are timed in three modes.
The constraints are Tcl read by OpenROAD, OpenSTA and sign-off alike. They
live in ``sdc/``:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``zsd_clock.sdc``
     - mode, clock, uncertainty, derates, port drive and load and test pins,
       read by both levels
   * - ``zsd_top.sdc``
     - the top's port budgets by interface, the reset and the scan ends
   * - ``zsd_lane.sdc``
     - the lane's port budgets by interface, derived below

The mode comes from ``SIGNOFF_MODE``, which sign-off sets for each
``[[mode]]``. A flow that sets nothing gets ``func``. Port delays count from
the registers' mean clock arrival, which ``at_mean_arrival`` of the sign-off
helper (``/opt/signoff/sdc.tcl``) gives once ``::clock_tree_built`` is 1.
The flow therefore sources the level's file again after clock tree
synthesis, before timing repair. At the top the helper leaves the lanes out
of the mean, since they are blocks there. Flat timing, where the lanes are
netlists, sets ``::port_reference_pin`` to the register that the top's
sign-off chose in the same mode and corner (read from that run's
``effective.sdc``), so that it checks the budgets that the top is signed off
and handed off with; with the lanes' registers in the mean, the reference
stood 0.19 ns earlier at the fast corner in ``shift`` (top 41). A timing view of the lane is written with
``TIMING_VIEW=1``, which leaves out ``set_driving_cell``, because
``write_timing_model`` would otherwise count the clock port's driving cell
into every arc of the view.

Modes and clocks
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - period
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - ``core_clk``
     - 7.518 ns
     - 0
     - 0
   * - ``mbist``
     - ``core_clk``
     - 7.518 ns
     - 0
     - 0
   * - ``shift``
     - ``scan_clk``
     - 40 ns
     - 1
     - 1

Every mode has 0.22 ns of setup and 0.05 ns of hold uncertainty and 5%
derates, early and late, on cells and nets. Every input is driven by
``sg13g2_buf_4`` and every output carries 20 fF, at both levels.

``mbist`` reads the same constraints as ``func``. The specification
(Clocks, resets and modes) puts the macros in BIST in this mode, but their
Liberty has no arc from ``A_BIST_EN``
and makes its checks depend on ``A_MEN`` and ``A_BIST_MEN``, which logic
drives. The functional and the BIST ports of every macro are therefore timed
in every mode, and a constant on ``A_BIST_EN`` would change no path. So we set
no case analysis on inner pins, and ``mbist`` stays a mode of its own only
because the specification's limits name it.

The scan flops' ``SCD`` checks don't depend on ``SCE`` either, so ``func``
already times every chain hop at 7.518 ns. Hold on the chains is thus
repaired by a flow that times ``func`` alone, and ``shift`` adds the tester's
port timing and the reset bypass.

Top-level budgets
-----------------

The top's budgets are the specification's limits, counted from the mean
clock arrival. The ``-min`` side is 0 everywhere, because the limits allow it
no more than 0, which means that data may change right at the clock edge.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - ``func``, ``mbist``
     - ``shift``
   * - ``link*``
     - north
     - 3.0 ns
     - 16 ns
   * - ``daq_*``
     - south
     - 3.4 ns
     - 16 ns
   * - ``reg_*``, ``mbist_*``
     - west
     - 4.1 ns
     - 16 ns
   * - ``scan_in``, ``scan_out``
     - west
     - bound of 24 ns
     - 16 ns
   * - ``rst_n``
     - south
     - bound of 2.0 ns
     - 16 ns

In ``shift`` every port is held to 40% of the period, since the tester
drives and strobes them all.

Lane budgets
------------

The lane is timed alone, so its port budgets stand for the top's logic and
wires around it. The die is 5,012 by 1,270 um. The four lanes, each 1,243
by 911 um, stand in a row along the north edge, and the top's logic fills a
325 um strip along the south edge. The event builder and the
FIFO sit at the strip's centre, and the MBIST controller and the register
port at its west end. The farthest lane's south edge is therefore about 3 mm
of wire from the builder, and lane 3 is about 4.4 mm from the west end.

A line of ``sg13g2_buf_8`` every 500 um, with the flow's average wire
resistance and capacitance (2.07 ohm and 0.173 fF per um), takes 1.4 ns over
3 mm and 1.9 ns over 4.4 mm at the slow corner with the 5% derate. We budget
2 ns and 3 ns, to leave room for detours around the lanes and for repeaters
that can't sit at the ideal spacing. A register adds about
0.3 ns of clock to output at the launching end and about 0.3 ns of setup at
the capturing end.

Every lane input is registered at the lane's edge, apart from ``rst_n``,
``scan_en`` and ``test_mode``, and every output leaves a register through at
most a select. Inside the lane a port path is then one buffer and a register,
or a register, a select and a buffer, which takes about 1 ns once buffered.
We give the top its share with margin and leave the lane the rest of the
usable 7.298 ns (7.518 ns less 0.22 ns of uncertainty):

.. list-table::
   :header-rows: 1

   * - lane ports
     - at the top
     - top's share
     - budget
     - left in the lane
   * - ``link_*``
     - top link ports 30 um away, one port buffer
     - 3.0 ns outside the die and 0.2 ns of buffer
     - 3.5 ns
     - 3.8 ns
   * - ``eb_*``
     - event builder, up to 3 mm
     - 0.3 ns of register and 2 ns of wire
     - 3.5 ns
     - 3.8 ns
   * - ``bist_*``, ``cfg_*``
     - MBIST controller and register port, up to 4.4 mm
     - 0.3 ns of register and 3 ns of wire
     - 4.0 ns
     - 3.3 ns
   * - ``rst_n``
     - reset synchronizer at the clock entry, up to 3 mm
     - 0.3 ns of register, 2 ns of wire and 1 ns of reset tree
     - 4.5 ns
     - 2.8 ns

The same budgets hold for inputs and outputs. For an output the top's share
is the wire and the setup of the top's register. Put together, every flat
path fits the period: a link word, for example, takes 3.0 ns outside the die,
0.2 ns in the top's port buffer and at most 3.8 ns in the lane, 7.0 ns in
all.

In ``shift`` the lane keeps the budgets of the ports that face the top's
registers. Ports fed straight from top ports add the top's 16 ns: ``link_*``
takes 16.5 ns, ``rst_n`` 20.5 ns through the reset bypass, and ``scan_*``
19.5 ns, which is 16 ns plus 3.5 ns for the port buffer and 4.4 mm of wire
from the west edge.

The lane's limits give no port budgets, so the lane's sign-off configuration
carries these as its own ``[[timing.port]]`` entries, and sign-off holds the
lane's constraints to them.

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-register
synchronizer at the clock entry. In ``func`` and ``mbist`` it reaches only
that synchronizer, whose two registers sit beside the pin, so the top gives it
a ``set_max_delay -ignore_clock_latency`` of 2.0 ns and cuts its hold check.
It has no input delay, so ``check_setup`` reports it as an input without one,
which is intended.

The lane's ``rst_n`` comes from the top's synchronizer register. Its release
is therefore synchronous and is timed like any register output, as recovery
and removal at the lane's retiming register, with the 4.5 ns budget. In
``shift``, ``test_mode`` bypasses both synchronizers, and ``rst_n`` reaches
every register directly as a port timed at 40% of the period.

Exceptions
----------

The constraints hold no multicycle path, no false path inside a clock and no
disabled arc, so none needs a proof.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``test_mode`` and ``scan_en`` at 0
     - ``func``, ``mbist``
     - the reset synchronizers are in use and every scan flop takes its data
       input
   * - ``test_mode`` and ``scan_en`` at 1
     - ``shift``
     - the synchronizers are bypassed and every scan flop takes its scan
       input
   * - ``rst_n``: maximum delay of 2.0 ns, hold cut (top)
     - ``func``, ``mbist``
     - the raw reset is asynchronous and clears only the synchronizer beside
       its pin
   * - ``scan_in`` and ``scan_out``: maximum delay of 24 ns (top) and of
       7.518 ns (lane)
     - ``func``, ``mbist``
     - the chain ends carry nothing outside shift

Outside ``shift`` the scan ports count from the clock edge with a delay of
0, which gives them the hold check they have in ``shift``. Their setup side
then takes a bound in place of a clock, which keeps the first scan pin of
each chain constrained. In the lane the bound is one core period, which is
tighter than what ``shift`` leaves the lane's scan ports, so a flow that
times ``func`` also meets their shift budget. At the top the bound is the
24 ns that ``shift`` leaves the scan ports (the 40 ns period less the
tester's 40%). One core period is too tight there, because the bound ignores
clock latency, and flat timing misses it by 1.16 ns through a lane's hold
delay cells ahead of its first scan flop. The RTL ties the scan ends off
until the flow stitches the chains, so the bound is set only once
``scan_in`` reaches a register. Before that it would match no path.

Cell libraries
--------------

The flow, the lane's timing views and the project's own checks (flat timing
among them) time the standard cells with the kit's Liberty in
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, revision 0.1.4. The
sign-off's timing reads the copy under the flow's IHP SG13G2 platform
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``), revision 0.1.3, which its
configuration for the kit names. On the same database and the same
parasitics the two differ by a few per cent of a cell's delay: on lane 20,
``next_ok[4]`` met setup by +0.098 ns in the sign-off's run and missed it by
0.064 ns with the kit's Liberty (OpenSTA, the sign-off's own SPEF file of
the slow corner). The design is closed against the slower reading: the
lane's ECO rounds repair to a setup margin of 0.2 ns with the kit's
Liberty, and lane 21 meets setup by +0.065 ns with it (OpenSTA on its
sign-off run's database and SPEF file) and by +0.232 ns in its sign-off
run. At the top the gap is larger on the builder's longest path: flat timing
of lane 21 and top 33 (``make flat-timing``) reads +0.080 ns from
``release_timer[21]`` to ``candidate_key[63]``, which top 33's sign-off run
reads at +0.315 ns. Top 41 missed by 0.095 ns there in flat timing (+0.084 ns
in its sign-off run); top 43, whose ECO takes useful skew and no pin swaps
and repairs to 0.2 ns, meets it by +0.059 ns, and its worst flat path by
+0.025 ns (Whole sign-off runs, "Top 42").
