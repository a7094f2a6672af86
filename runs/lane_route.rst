Lane routing
============

Lanes 9 to 14 take the lane from a global route with overflow to a routed,
repaired and filled database. The stages are ``flow/global_route.tcl``
(global route, timing repair at both corners, antenna diodes and filler
cells), ``flow/detail_route.tcl`` and ``flow/eco.tcl`` (extraction, the last
repairs and a second detailed route), run by ``make lane-route`` with four
threads. Timing in this record is at the slow corner unless marked; the
whole sign-off runs are in :doc:`signoff_runs`.

Macro stack
-----------

Lane 8's global route left 703 of overflow, 536 of it vertical over
buffer 0: buffer 1's read and write data ran from its pins, in the channel
between the buffers, down across buffer 0 to the read multiplexer and the
write staging in the channel under it. Over a macro only Metal4 between the
supply stripes runs north-south.

Lane 9 mirrors buffer 0 (orientation ``MX``) and stands it on the core's
south edge, so both buffers' pins face one channel of 80 um, and that channel
holds their shared write data and read multiplexer. The ``clk`` and
``rst_n`` pins move to the south edge at the channel's mouth. Mirroring keeps
the Metal4 supply stripes north-south, so the grid's Metal5 straps still
cross them (R9); the floorplan check accepts ``R0`` and ``MX`` and still
fails a turned macro::

    FAIL macro u_directory.u_macro is turned (R90)

Lane 9's global route ended with 73 of overflow, 72 of it on Metal2 over
the directory, all on the directory's read data: the directory still faced
south, and its capture registers had gone to the logic north of it. Lane 10
mirrors the directory too and stands it on buffer 1 with its pins facing
that logic. Its global route had no overflow::

    Metal2           80841         44259           54.75%             0 /  0 /  0
    Metal3          140702         77816           55.31%             0 /  0 /  0
    Metal4          198355         52986           26.71%             0 /  0 /  0
    Metal5          238966         55144           23.08%             0 /  0 /  0
    Total           658864        230205           34.94%             0 /  0 /  0

Clock gates inserted in synthesis
---------------------------------

From lane 9 on, synthesis runs Yosys's ``clockgate`` before flop mapping:
every set of at least four flops on one clock and one enable gets an
``sg13g2_slgcp_1``, whose test enable the synthesis script then ties to
``scan_en``, the same as the 93 gates of the RTL. It added 16 gates in the
lane and 14 in the top, and the lane's cells fell from 21,681 to 21,110.
The script stops if any gate's test enable is elsewhere; on a netlist with one
gate's ``SCE`` tied low it printed ``43 of 44 clock gates have their test
enable on scan_en``.

Global route and repair
-----------------------

Lane 10's setup at the global route was -0.549 ns, against -0.000 ns after
the tree, which stopped the stage. Lane 11 repairs setup and hold at both
corners on the global routes, incrementally, and stops only past 10% of the
period. After repair: -0.023 ns of setup and +0.060 ns of hold. Antenna
repair inserted 58 diodes and the filler step 47,954 cells.

Detailed route and the extraction gap
-------------------------------------

Lane 12's detailed route took 30.5 minutes over five iterations and ended
with no violation (7,239, 2,075, 1,757, 60, 0), and ``check_antennas``
found 7 nets. The whole sign-off's timing on it (``--only
parasitics,slack,clocks,electrical``) gave:

.. list-table::
   :header-rows: 1

   * - item
     - lane 12
   * - setup, func, slow
     - -0.409 ns, 40 endpoints, decoder bank to ``next_next_start``
   * - hold, func, slow
     - -0.196 ns, 5 endpoints, a scan hop from ``directory_rdata[50]``
   * - slew
     - 3 macro pins, ``A_BIST_ADDR[5]`` 0.755 ns against 0.595 ns
   * - capacitance
     - 23 pins, the directory's ``A_DOUT[49]`` 122.5 fF against 64 fF
   * - fanout
     - 2 clock buffers of the tree with 16 sinks, against 8

The flow's own report after the detailed route had read +1.311 ns of setup:
it extracted without a process corner and after ``setRC.tcl`` had set the
via resistances, so it is not used. The worst path at sign-off ran through
``sg13g2_buf_1`` repair chains and a ``sg13g2_xor2_1`` whose routed net had
100 fF against 24 fF estimated.

Lane 13 is the same flow on the RTL with the MBIST stop fix (commit
60c5ee7). Placement -0.124 ns, after the tree -0.114 ns and +0.100 ns of
hold, at the global route -0.701 ns before repair and -0.041 ns after. The
detailed route took 30.7 minutes and seven iterations to no violation, with
2 antenna nets.

ECO
---

``flow/eco.tcl`` extracts each corner as the sign-off does (the technology
LEF's via resistances, the kit's rules, capacitance scaled by 1.12 at the
slow corner and 0.88 at the fast one), buffers pins over their capacitance
or slew limits, splits clock nets of more than eight sinks into groups of
eight under new buffers, repairs setup and then hold at both corners, adds
diodes, and routes again. Reading the router's own wires back failed twice,
first on off-track macro and port pins (``DRT-1010``, 17 nets) and then on
untouched pins whose access points had moved (``DRT-1231``), so every signal
wire is routed again on the kept global routes.

On lane 13, the extraction gave -0.884 ns of setup (TNS -82.3 ns) and
-0.075 ns of hold. Repair resized 415 cells and inserted 119 hold buffers,
and reached -0.232 ns (3 endpoints) on its own estimate; it cannot buffer a
net whose parasitics come from extraction. After the second route the
stage's extraction read -0.854 ns of setup and +0.057 ns of hold, with 5
antenna nets. The whole sign-off run on the same database read -0.232 ns
and +0.079 ns (:doc:`signoff_runs`), so the stage's extraction is 0.62 ns
more pessimistic than the sign-off's and is not yet a guide for repair.

Via resistances
---------------

``setRC.tcl`` gives Via1 to Via4 2 ohm, the technology LEF 20 ohm. With the
LEF's figures (``flow/via_rc.tcl``, read by the tree, global route and ECO
stages), lane 14's global route read -0.842 ns on lane 13's tree, within
0.05 ns of lane 13's extraction of its own routes. Repaired on that estimate
to +0.023 ns of setup, lane 14 still read -0.704 ns after its detailed route
by the ECO stage's extraction, so the via figure is not the whole gap between
the global route and the extraction. Lane 14 carried the macro short of
lane 13 and was stopped in its ECO stage.

Lane 15
-------

Lane 15 stands the directory 8 um above buffer 1 (design review I2) and
repairs slew and capacitance with 30% margins after the tree, at commit
f118731. Placement -0.116 ns; after the tree -0.040 ns of setup and +0.079
ns of hold; at the global route -0.690 ns before repair and +0.061 ns and
+0.049 ns after; no overflow. The detailed route took 30.1 minutes to no
violation.
The ECO stage then buffered, resized and routed again (3 antenna nets left
by its own check). A sign-off run of lane 15's final database with
``--only routing,antenna,drc,lvs,slack,electrical,clocks`` found the supply
short gone: routing, LVS and DRC pass (no marker). Setup is -0.152 ns on one endpoint
(``eb_dir_rdata[22]`` to ``bist_fail[2]``) against lane 13's -0.232 ns on
12, hold passes at every corner (worst +0.070 ns), 3 antenna nets remain (ratios up to
281), the slow corner has 6 pins over slew and 1 over capacitance against
lane 13's 7 and 15, and the clock slew at the typical corner is 196.5 ps on
15 pins. Lane 15 has had no whole run yet; lane 13 stays the level's
recorded whole run.

Sign-off ECO: lanes 16 to 19
----------------------------

The flow's own extraction read lane 13's setup 0.62 ns worse than the
sign-off did, and the global route's estimate read it 0.7 ns better, so
neither could steer the last repairs. ``make lane-eco`` adds a stage after
``6_final.odb``: the sign-off's ``parasitics`` check alone
(``signoff run ... -D final=6_final --only parasitics``, 73 s) writes one
SPEF file a corner, and ``flow/signoff_eco.tcl`` loads all three corners
with them, repairs, and routes every signal wire again to
``7_eco.odb``, which the lane's configuration names as its final database.
Each lane here starts from lane 15's ``6_final.odb``; they differ only in
the ECO script. With the sign-off's parasitics loaded, the repair reads
lane 15 at -0.207 ns of setup (the sign-off read -0.152 ns) and +0.042 ns
of hold.

.. list-table::
   :header-rows: 1

   * - lane
     - what the ECO did
     - sign-off run
   * - 16
     - buffers on the 4 ``scan_out`` ports and the 3 tied read-data bits
       (the sign-off's ``electrical`` check wants a buffer at every port);
       4 clock leaf drivers cloned, each clone taking the far half of the
       sinks, where the typical corner's clock slew at a register exceeded
       0.135 ns (0.160 to 0.198 ns); ``repair_design``, setup repair to
       -0.207 -> +0.035 ns (21 cells resized), 2 hold buffers; two detailed
       routes, no antenna net left
     - ``--only`` routing, antenna, slack, electrical, clocks: all pass but
       ``electrical`` (slow corner: a nand4 at 3.65 ns of slew, a
       multiplexer at 0.303 pF; typical: the BIST address at two macros,
       0.669 ns against 0.476 ns). Setup +0.071 ns, hold +0.066 ns.
   * - 17
     - as 16, and a buffer for each pin that is over its limit once
       ``repair_design`` has run, since with the sign-off's parasitics
       ``repair_design`` gives a net it changes no wire (EST-0027) and
       leaves long nets over: beside the driver where the driver is over,
       beside each load where only loads are
     - whole run: FAIL on ``electrical`` alone, one register output at
       0.320 pF against 0.3 pF (it had read 0.272 pF before the second
       route); setup +0.095 ns, hold +0.070 ns, clock slew 131.4 ps
   * - 18
     - as 17, with the cells' limits taken 15% tighter for the choice, and
       the driver's buffer stood at the far loads' centre
     - whole run: FAIL on ``electrical`` alone, the nand4 left driving its
       single far load through the long wire (3.584 ns against 2.507 ns);
       setup +0.114 ns, hold +0.069 ns, clock slew 145.5 ps
   * - 19
     - as 18, with the driver's buffer beside the driver, taking the loads
       over 100 um away
     - whole run: FAIL on ``clocks`` alone, 2 register clock pins at 165.9
       ps against 150 ps, whose cloned driver had stayed at the end of the
       long wire to the sinks it kept; setup +0.138 ns, hold +0.073 ns
   * - 20
     - as 19, with each cloned clock driver moved to the sinks it keeps and
       a clock slew target of 0.125 ns (commit f2cadcf)
     - whole run: SIGNOFF OPEN, every check passes but the mutants (25 of
       30, pending) and the record; setup +0.099 ns, hold +0.063 ns, clock
       slew 124.7 ps

All runs are at commit c6ab2b3 for the flow up to ``6_final`` and the
configuration; the ECO script of each is the one described, lane 20's the
one committed (f2cadcf). Lane 16's ECO ran from a first version of the script, without
the hold-cell loop that a later version added; that loop finds nothing to
do on these lanes, whose hold repair leaves no endpoint under zero.
