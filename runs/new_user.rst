A new user's build of lane 25 and top 41
========================================

We took the repository as a new user would: a fresh clone, an empty build
folder, ``make signoff``, then ``make handoff`` and the README beside it.
The clone was of commit b79fe86 and started at 06:33. Two things were done
by hand, and both are in the timeline below.

.. list-table::
   :header-rows: 1

   * - time
     - step
   * - 06:33
     - ``make signoff`` in the fresh clone
   * - 07:10
     - the lane's ``6_final`` done; first ECO round running
   * - 07:30
     - the checkout was brought to commit 21f172c (a wider useful skew in
       the ECO) and ``make signoff`` started again. Its stamps kept synthesis
       to ``6_final``, which the two commits build alike, and redid the ECO
       rounds. ``make top`` ran beside it and placed the top in 1 minute.
   * - 08:22
     - the lane's GDS and views done. From here the target's steps ran by
       hand: ``make signoff-lane`` (11 minutes, SIGNOFF OPEN on the record)
       beside ``make top-eco top-gds`` (54 minutes), then ``make
       signoff-top`` (12.5 minutes, SIGNOFF OPEN on the die area and the
       record), then ``make -j3 flat-timing`` and ``make -k ir-total
       dft-final check-floorplan check-floorplan-final`` (4 minutes)
   * - 09:33
     - own checks done: flat timing fails, the others pass
   * - 09:36
     - ``make handoff-lane handoff-top check-handoff memory-list outline
       clock-report-final``: every target ends without an error
       (``check-handoff`` passes in ``func``, ``mbist`` and ``shift``)

The build took 3 hours from the clone to the own checks, against the
README's "about three hours", with the restart in it.

What we compared with the README:

- ``make handoff`` writes the twelve files of each level that the README
  and the integration notes list, with a ``SHA256SUMS`` file.
- ``make check-handoff`` reads the top's netlist (19,371 instances) with the
  lane's Liberty and LEF alone: no instance without a timing view, no
  constraint lookup matching nothing (1,785 in ``func``), 99 lane inputs
  with a load (the smallest 2.35 fF), 355 lane pins, none covered by the
  abstract's obstructions.
- ``make memory-list``, ``make outline`` and ``make dft-final`` wrote
  ``doc/memory_list.rst``, ``doc/outline.rst`` and ``doc/chain_map.rst``,
  which were committed from this build.
- The README's figures for lane 25 and top 41 are those of this build's
  runs (``runs/signoff_runs.rst``).

Not as a new user would: the restart on a later commit, the steps after the
lane's views run by hand to overlap the lane's sign-off with the top's build,
and the runs with ``--record`` and ``--release``, which ``make signoff`` does
not make. A build of one commit from start to end by ``make signoff`` alone
has not been run on the final scripts.
