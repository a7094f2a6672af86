A new user's build of lane 26 and top 43
========================================

The repository was taken as a new user would: a fresh clone of commit
5c66658, no build folder, ``make signoff`` alone, then ``make handoff`` and
the README beside it. Nothing was run by hand inside the target, the
checkout did not change during it, and no target was given ``-o``.

.. list-table::
   :header-rows: 1

   * - time
     - step
   * - 10:58
     - ``make signoff`` in the fresh clone
   * - 12:12
     - the lane's third ECO round done (``9_eco.odb``); its GDS and views
       at 12:13
   * - 12:13
     - ``make -j2 signoff-lane top-layout``: the lane's sign-off run beside
       the top's build. The lane's run ended at 12:25, **SIGNOFF PASS**
       (29 checks); the top reached its GDS at 13:08
   * - 13:08
     - ``make signoff-top``: **SIGNOFF OPEN** at 13:20, 29 checks passed,
       ``goals`` open on the listed die area
   * - 13:20
     - own checks: ``make -j3 flat-timing``, then ``make -k ir-total
       dft-final check-floorplan check-floorplan-final``; all pass
   * - 13:24
     - ``make signoff`` exits 0, after 146 minutes

After it, in the same folder: ``signoff run --record`` of the top,
``signoff run --release`` of both levels (each with its own ``--out``), and
``make handoff-lane handoff-top check-handoff memory-list outline
clock-report-final`` (4.6 minutes), which ended without an error.

What was compared with the README:

- ``make handoff`` writes the twelve files of each level that the README
  and the integration notes list, with a ``SHA256SUMS`` file, under
  ``build/handoff/``.
- ``make check-handoff`` reads the top's netlist (19,458 instances, none
  without a timing view) with the lane's Liberty and LEF alone and passes
  in ``func``, ``mbist`` and ``shift``.
- ``make memory-list`` and ``make outline`` rewrote ``doc/memory_list.rst``
  (committed from this build) and ``doc/outline.rst`` (unchanged);
  ``make dft-final`` left ``doc/chain_map.rst`` unchanged.
- The README's figures are those of this build's runs
  (``runs/signoff_runs.rst``, "Lane 26 and top 43").

The lane's databases are lane 25's, to the checksum, and the top's are top
42's, which was built from top 41's ``6_shift.odb`` in a copy of the
previous clean build to try the top's new ECO before this run
(``runs/signoff_runs.rst``, "Top 42"). The build took 146 minutes from the
clone to the own checks, against the README's figure, which now quotes it.
