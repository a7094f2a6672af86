Hand-off views of lane 21 and top 33
====================================

``make handoff`` fills ``build/handoff/zsd_lane`` and ``build/handoff/zsd_top``
from the final databases named by ``LANE_DB`` and ``TOP_DB``, here lane 21's
``build/zsd_lane/8_eco.odb`` and top 33's ``build/zsd_top/10_jogs.odb``. Each
folder holds the GDS, the abstract (LEF), Liberty and SPEF for the slow, typical
and fast corners, the netlist with its scan chains and the constraints of the
func, mbist and shift modes. The lane's Liberty and LEF in ``build/zsd_lane/final``
are the same files, and the top's clock tree, routing and ECO stages read them.
``make check-handoff`` then reads the folders afresh, as a chip team's tools
would.

Liberty
-------

We read the pin groups of the routed lane's ``zsd_lane_slow.lib`` first.
``write_timing_model`` gives each input the load that the timing graph sees
(pins and wire), so most inputs were right, for example ``link_data[15]`` at
0.0042 pF (one ``sg13g2_buf_1`` input of 2.29 fF and 1.94 fF of wire). Three
faults were left. The 19 bits ``cfg_wdata[31:13]``, which the lane ignores,
drive nothing and read 0. The supply ports came out as signal inputs of 0 pF.
Every bus group carried a bus-wide ``capacitance : 0.0000``. The placed lane's
view from ``flow/abstract.tcl``, which the top reads up to placement, had the
same three faults and also lacked the semicolon of its ``area`` statement.
Before (routed lane, slow)::

    bus("cfg_wdata") {
      direction : input;
      capacitance : 0.0000;
    pin("cfg_wdata[31]") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("link_data[15]") {
      direction : input;
      capacitance : 0.0042;

Both scripts now write the model through ``flow/timing_model.tcl``. It sets
each input's capacitance to the net's pin and wire capacitance from the
session's parasitics, in six decimals. An input that drives nothing gets the
capacitance of its own pin shape at the database's layer figures (0.122 fF for
a 0.2 by 0.72 um Metal2 pin). The supply pins become ``pg_pin`` groups with a
``voltage_map``, as in the kit's memory Liberty, and the bus-wide zero is
dropped. The script stops if any input of the written model still reads zero.
After::

    bus("cfg_wdata") {
      direction : input;
    pin("cfg_wdata[31]") {
      direction : input;
      capacitance : 0.000122;
    }
    pg_pin("VDD") {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pin("link_data[15]") {
      direction : input;
      capacitance : 0.004231;

The smallest load of a connected lane input is 2.09 fF (``bist_addr[6]``).

LEF
---

The routed lane's abstract already cut a notch into the obstruction at each
signal pin, reaching the pitch less the width (0.28 um) past the pin. It left
two faults. The TopMetal1 obstruction covered the whole lane, so both supply
pins (30 stripes) lay under it. The notches were also not exact: on the lane's
GDS, 24 pieces of Metal2 and 2 of Metal4 of other nets reached 5 nm into them,
off-track wires 0.275 um from a pin, where the top's router could have placed a
wire off the pin. The placed lane's abstract still covers every pin whole.

``flow/views.tcl`` now ends each notch at the layer's minimum spacing (0.21 um
on Metal2 to Metal5, 1.64 um on TopMetal1) for every pin, supply pins included.
A wire of the minimum width then fits only on the pin itself, and the lane's own
spacing rules keep other nets' metal out of the notch. The pin ``clk`` and the
Metal2 obstruction around it, before and after::

    PIN clk ... LAYER Metal2 ; RECT 614.3 0 614.5 0.72 ;

    before                                  after
    RECT 612.86 0.0 614.02 956.34 ;         RECT 612.79 0.0 614.09 956.34 ;
    RECT 614.02 1.0 614.78 956.34 ;         RECT 614.09 0.93 614.71 956.34 ;
    RECT 614.78 0.0 800.26 956.34 ;         RECT 614.71 0.0 800.33 956.34 ;

and a VDD stripe (``RECT 55.1 3.56 57.3 953.19`` on TopMetal1)::

    before                                  after
    RECT 2.255 0.0 1151.52 956.34 ;         RECT 21.14 0.0 53.46 956.34 ;
                                            RECT 53.46 0.0 58.94 1.92 ;
                                            RECT 53.46 954.83 58.94 956.34 ;
                                            RECT 58.94 0.0 91.26 956.34 ;

Metal1, Metal3 and Metal5 keep one box each, and TopMetal2 stays open for the
top's straps. We compared the new abstract with the lane's GDS and with the
top's routed metal in its GDS, both with KLayout outside the flow. No lane
metal on any layer lies outside the obstruction except the pins and their own
wires. The top's metal enters no obstruction box and comes no nearer to one than
the layer's minimum spacing on any layer, so the top as routed also fits the
new abstract. ``pin_access`` on top 33's database with the new master swapped
in (in memory, not written) finds the same figures as with the old one: 2,213
access points generated on macro pins, 2,066 valid, no macro pin without one.

Check
-----

``scripts/check_handoff.tcl`` runs in a fresh ``openroad -no_init`` session for
each mode. It reads the kit's LEF and slow Liberty for the cells and the FIFO
macros, the lane's LEF and Liberty from the lane's folder, and the top's
netlist and the mode's SDC from the top's folder. It fails on any warning while
reading a hand-off file, on any "not found", on a ``get_*`` lookup of the SDC
that matches nothing (each lookup is counted as it runs), on an instance
without a timing view, on a scan input that is undriven or tied, on a lane
input of zero capacitance in any corner, on a lane pin whose shapes lie wholly
under an obstruction on their layer, and on a signal pin whose clear part does
not reach the outline. ``make check-handoff`` on the new folders::

    Netlist: 19210 instances, 0 without a timing view, lanes: u_lane0 zsd_lane_slow/zsd_lane, ...
    Scan: 2894 scan inputs of flops and lanes, 0 undriven or tied
    Constraints: 1785 lookups, 0 matching nothing, clocks core_clk
    Lane inputs in zsd_lane_slow: 118, 0 at zero, the smallest 0.000122 pF at cfg_wdata[31]
    Lane abstract: 374 pins, 840 obstruction boxes on 6 layers, 0 pins covered, 0 signal pins closed off the outline
    check-handoff func: PASS
    check-handoff mbist: PASS
    check-handoff shift: PASS

The shift session reads 1,869 lookups and the clock ``scan_clk``. We saw the
check fail on the inputs below, each a copy outside the project with the other
files linked in, named by ``HANDOFF_LANE`` and ``HANDOFF_TOP``::

    HANDOFF_LANE=DIR HANDOFF_TOP=DIR HANDOFF_MODE=func openroad -no_init -exit scripts/check_handoff.tcl

.. list-table::
   :header-rows: 1

   * - input
     - what the check printed (exit 1 each time)
   * - the folders as written before this change
     - ``FAIL: .../zsd_lane_slow.lib gives 21 lane inputs zero capacitance: VSS VDD {cfg_wdata[31]} ...``
       for each corner, and ``FAIL: .../zsd_lane.lef covers 2 pins whole on their layer: VSS VDD``
   * - the func SDC with ``daq_ready`` spelled ``daq_redy`` once (``sed``), and
       the LEF with ``RECT 614.0 0 614.8 1.0`` added to the Metal2 obstruction
     - ``FAIL: constraints: [WARNING STA-0366] port 'daq_redy' not found.``,
       ``FAIL: .../zsd_top_func.sdc: get_ports daq_redy matches nothing`` and
       ``FAIL: .../zsd_lane.lef covers 1 pins whole on their layer: clk``
   * - the LEF with ``RECT 614.0 0 614.8 0.5`` instead, leaving the pin's inner end clear
     - ``FAIL: .../zsd_lane.lef closes 1 signal pins off the outline: clk``
   * - the lane's slow Liberty with its cell renamed
     - ``FAIL: 4 instances have no timing view: u_lane0 u_lane1 u_lane2 u_lane3``
   * - the netlist with one ``sg13g2_buf_1`` made ``sg13g2_buf_9``
     - ``FAIL: netlist stopped: ORD-2013`` and the ``not found`` warning

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - view
     - figure
     - before
     - after
   * - routed lane Liberty, each corner
     - inputs at zero capacitance
     - 21 of 120 (19 ignored bits, VDD, VSS)
     - 0 of 118
   * - placed lane Liberty, slow (scratch run)
     - inputs at zero capacitance
     - 21 of 120
     - 0 of 118
   * - lane Liberty
     - bus groups with a bus-wide zero
     - 20
     - 0
   * - top Liberty, each corner
     - inputs at zero capacitance
     - 2 (VDD, VSS)
     - 0 of 144
   * - lane LEF
     - obstruction boxes
     - 750
     - 840
   * - lane LEF
     - pins covered whole
     - 2 (30 TopMetal1 stripes)
     - 0
   * - lane LEF
     - other nets' lane metal inside a notch
     - 26 pieces, 0.038 um2
     - 0
   * - top LEF
     - pins covered whole
     - 2 (38 TopMetal2 straps)
     - 0
   * - top 33 against the lane LEF
     - macro pins without an access point
     - 0
     - 0

Running it
----------

The views ran as ``taskset -c 0-3 make -j2 -o build/zsd_lane/8_eco.odb -o
build/zsd_top/10_jogs.odb handoff`` in 2 min 50 s, and once more in 2 min 26 s
after a last edit of the model script, which left the views byte for byte the
same. The ``-o`` options keep make
from rebuilding the two databases. Without them it would have run the sign-off
extraction and ECO rounds again, since the ECO script and the sign-off limits
had changed after those rounds. The top's GDS was streamed again because its
inputs include the lane's LEF, and only the structures' dates changed. The
placed lane's views were written once with the new script into a scratch
folder, to check its Liberty. ``build/zsd_lane/zsd_lane_*.lib`` was left as it
was.

Not checked, and open
---------------------

- The check does not read the GDS, the SPEF, the top's own LEF and Liberty,
  or the lane's netlist and SDC. The notches' fit to the lane's metal was
  checked once, by the KLayout comparison above, and no committed check repeats
  it.
- The top's database was routed with the old lane LEF, and a whole sign-off run
  compares the lane master in it with ``build/zsd_lane/final/zsd_lane.lef``.
  Until the top is run again from its clock tree on, that comparison will
  differ, although the top's metal fits the new obstruction. For the same
  reason make now counts the top's stages from the clock tree on as out of
  date.
- The placed lane's LEF from ``flow/abstract.tcl`` still covers every pin.
  The top is floorplanned, gets its grid and is placed with it, and its
  obstruction shapes the top's grid, so we left it alone.
- An output's capacitance in the models is its internal net's load, which a
  tool that counts a driver's pin capacitance would add to the top's net.
  We did not change it.

Lane 25 and top 41
------------------

``make handoff`` and ``make check-handoff`` ran again on the clean build's
final databases (``build/zsd_lane/9_eco.odb``, ``build/zsd_top/10_jogs.odb``,
see :doc:`new_user`). Each mode passes::

    Netlist: 19371 instances, 0 without a timing view, lanes: u_lane0 zsd_lane_slow/zsd_lane, ...
    Scan: 2856 scan inputs of flops and lanes, 0 undriven or tied
    Constraints: 1785 lookups, 0 matching nothing, clocks core_clk
    Lane inputs in zsd_lane_slow: 99, 0 at zero, the smallest 0.002346 pF at eb_buf_addr[2]
    Lane abstract: 355 pins, 807 obstruction boxes on 6 layers, 0 pins covered, 0 signal pins closed off the outline
    check-handoff func: PASS

In ``shift`` the constraints make 1,869 lookups with none matching nothing.
