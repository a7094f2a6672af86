Clean builds of the 1.1 layout
==============================

A release needs one ``make signoff`` from a fresh clone of its commit, with
an empty build folder and no step by hand, that ends **SIGNOFF PASS** at both
levels. This record holds the clean builds of the 1.1 layout's flow.

Lane 28 and top 46: clean build of 600cf0c
------------------------------------------

A fresh clone of commit 600cf0c, with ``build`` linked to an empty folder,
ran ``make signoff`` alone from 01:12 to 03:44 (152 minutes) on this machine
(15 cores), with no restart and no step by hand. The lane reached its views
at 02:35 (83 minutes), its sign-off ended at 02:47 beside the top's build,
the top reached its GDS at 03:29 and its sign-off ended at 03:44.

- Lane 28 ends **SIGNOFF PASS**, 30 checks passed, ``record`` 17 of 17
  within 2% of lane 27's figures.
- Top 46 ends **SIGNOFF FAIL** on ``record`` alone, 30 checks passed,
  ``goals`` among them::

      FAIL  record       18 of 19 items passed, 0 s
              fail excepted_endpoints: 156, recorded as 150 (within 0.02)

  ``make signoff`` stops on a failed sign-off, so the own checks did not run
  in it. They were run at once on the same build folder, by ``make -j3
  flat-timing`` and ``make -k ir-total dft-final check-floorplan
  check-floorplan-final``, and all pass (below).

The layout is not lane 27 and top 45 again. The clean build of 5b2e873 had
given lane 27's ``9_eco.odb`` bit for bit, and this one parts from it in the
placement:

- ``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb`` and the global
  placement ``4_1_global.odb`` have the same checksums as lane 27's.
- ``4_place.odb`` differs in one cell: the flop ``next_start[71]`` stands at
  the same place, mirrored (``R180`` against lane 27's ``MX``). The logs
  differ only in ``optimize_mirroring``'s lines: 11,440 cells mirrored
  against 11,439, and 1,509,098.4 against 1,509,097.8 um of wire length.
- OpenROAD's ``optimize_mirroring`` keeps its net boxes in a hash table keyed
  by the nets' addresses in memory (OpenROAD, detailed placement,
  ``OptMirror.h``), and mirrors greedily in the order it finds candidates, so
  the order, and with it a tie, can change from run to run. Every later stage
  repeats exactly on equal input: the clean build of 5b2e873 reproduced lane
  27 from its ``4_place.odb`` on.
- The top's own placement was the same as top 45's, but it reads the lane's
  new views and so routes differently. Its antenna repair left three more
  diodes in each of ``func`` and ``mbist`` on nets that the
  ``set_max_delay -from [get_ports scan_in*]`` of the constraints covers: 52
  endpoints under it against 49. Sign-off counts a diode's input as a timed
  endpoint, and the timed endpoints of the two tops differ in diode pins
  alone (seven in top 46 against four in top 45, in each mode). The
  exception count is recorded exactly, so 156 against 150 fails.

So the record failed on a real change of layout that the flow does not
repeat, not on a margin. Both levels' ``--record`` runs then wrote lane 28's
and top 46's figures to ``runs/signoff.csv`` (the lane: cells 392,598 um2,
setup +0.324 ns, hold +0.041 ns, power 26.79 mW; the top: cells 372,251
um2, setup +0.299 ns, hold +0.107 ns, power 135.78 mW, 156 excepted
endpoints).

.. list-table:: Lane 27 and top 45 against the clean build's lane 28 and top 46
   :header-rows: 1

   * - figure
     - lane 27, top 45
     - lane 28, top 46
   * - lane: setup, hold
     - +0.275 ns, +0.040 ns
     - +0.324 ns, +0.041 ns
   * - lane cells
     - 26,680, 391,838 um2, 52.40%
     - 26,764, 392,598 um2, 52.47%
   * - lane power, clock slew
     - 26.60 mW, 58.3 ps
     - 26.79 mW, 57.1 ps
   * - top: setup, hold
     - +0.227 ns, +0.118 ns
     - +0.299 ns, +0.107 ns
   * - top cells
     - 19,429, 369,700 um2
     - 19,551, 372,251 um2
   * - top power, IR drop
     - 134.92 mW, 0.150%
     - 135.78 mW, 0.157%
   * - top port skew (slow, ``func``), clock slew
     - 0.327 ns, 119.9 ps
     - 0.306 ns, 113.6 ps
   * - flat timing: setup (slow), hold (fast)
     - +0.051 ns, +0.030 ns
     - +0.143 ns, +0.032 ns
   * - summed IR drop
     - VDD 0.177%, VSS 0.190%
     - VDD 0.177%, VSS 0.190%
   * - mutants caught
     - lane 26 of 30, top 28 of 30
     - lane 26 of 30, top 28 of 30
   * - die
     - 5011.68 x 1270.08 um, 6,365,235 um2
     - the same

The own checks on lane 28 and top 46: flat timing passes in every mode at
both corners (setup +0.143 ns at the slow corner, hold +0.143 ns slow and
+0.032 ns fast); the summed IR drop is VDD 0.177% and VSS 0.190%; the chain
map finds 20 chains of 12,452 flops, the longest 710, and 4,970 bits shift
through each with no mismatch; four-state passes over 904 cycles on the RTL
and the final netlists; MBIST takes 5,795 cycles on all 14 memories and
finds the injected faults; and both floorplan checks pass.

Hand-off and documents
~~~~~~~~~~~~~~~~~~~~~~

On the same build folder ``make handoff`` wrote both levels' views and
``make check-handoff`` passed in all three modes (19,557 instances, none
without a timing view). ``make memory-list``, ``make outline``, ``make
dft-final`` and ``make clock-report-final`` regenerated the memory list, the
outline and the chain map; the outline and the chain map came out as they
were for top 45, the memory list with the new port timing. The integration
notes and the layout pictures now give lane 28's and top 46's figures.

A build without ``optimize_mirroring``
--------------------------------------

A working copy of 600cf0c with ``optimize_mirroring`` taken out of
``flow/place.tcl`` ran ``make signoff`` from an empty build folder beside the
records above. Its lane's placement mirrored no cell, and its first ECO
round stopped in the useful-skew step::

    [WARNING STA-0363] pin 'eb_buf_rdata[26]' not found.
    [ERROR STA-2200] get_property object is null.

The step takes the 200 worst path ends under the setup margin and delays
the clock of each capturing register. In that layout an output port,
``eb_buf_rdata[26]``, was among them, and the step looked it up as a
register pin. It now skips a path end that is not a pin
(``flow/signoff_eco.tcl``). Every earlier round that ran to its end met no
port there, since it would have stopped, so lanes 27 and 28 and tops 45 and
46 come out of the changed script as they did.

Antennas
~~~~~~~~

The kit's antenna deck with its diode term taken out (``signoff help
closing``, ihp-sg13g2) ran with KLayout on two threads on lane 28's GDS (6
minutes) and on top 46's GDS with the lane's GDS in each lane instance (12
minutes). Both mark the same two gates, in the lane cell at (306.6, 81.1)
and (306.6, 83.1) um inside the outline of buffer 0's SRAM, at a cumulative
ratio of 207.6 from Metal1 to Metal3 with no diode on the net. That is over
200 and under the 220 that may stand. Lane 27's GDS gave no gate over 200,
so this is the lane's new routing, not the top's wires. The deck lists only
gates over 200.
