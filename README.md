# Asana-ZSD

Asana-ZSD is the zero-suppressed fragment decoder of a detector readout
concentrator. It takes four front-end links of 16-bit words, decodes their
canonical Huffman codes back to 12-bit samples, stores one event per lane in
SRAM and builds each event into 64-bit words for the DAQ serializer. It is
implemented in IHP SG13G2 at 133 MHz as two levels: the lane partition
`zsd_lane`, hardened once and placed four times, and the top `zsd_top`, which
holds the event builder, the output FIFO, the MBIST controller and the
register port. Fourteen single-port SRAMs are tested by MBIST at speed, and
every flop is on a scan chain.

![routed top at 4:1 with its four lanes (top 40)](runs/zsd_top_eco.png)

<img src="runs/zsd_lane_eco.png" alt="routed lane (lane 23)" width="360">

**Status: not signed off at the 4:1 outline.** The block now has the
outline of the specification, 5132.16 x 1279.84 um (4.01 to 1, 6.57 mm2),
with lanes of 1243.20 x 910.98 um at 51.9% utilization, the FIFO macros
under lanes 0 and 1 and the lanes read in pairs (commits d929dd2 to
819e4e9). Neither level of this outline has passed the whole sign-off yet:

- `make signoff` in a fresh clone of commit 7aa5530 built lane 23 from an
  empty build folder in 98 minutes, and its run ended SIGNOFF FAIL on one
  macro pin's slew (0.5954 ns against 0.5952) and on the record of the
  previous outline; every other check passed, setup +0.013 ns, hold
  +0.059 ns. The target stopped there, so the top and the own checks did
  not run in it (`runs/signoff_runs.rst`, "Lane 23").
- The top of commit 819e4e9, built outside the clean build on lane 23's
  views (top 40), routed without violations and met setup (+0.192 ns) and
  hold (+0.106 ns); its run failed on one Metal2 spacing marker at FIFO 0,
  on an unread-input listing since added, and on the lane's LEF of another
  stage (`runs/signoff_runs.rst`, "Top 40").
- At 6.34 mm2 the top did not route once its global route was repaired
  (tops 35 to 38, `runs/strip_demand.rst`), so the die is 2.6% over the
  die-area goal of 6,400,000 um2. `signoff/pending` lists every known miss.

The last levels that passed the whole sign-off are lane 21 and top 33 of
the previous outline, 4784.64 x 1408.36 um (3.4 to 1), at commit 4f60b34.
The table below is theirs.

The RTL is frozen: from commit 60c5ee7 on, a change to `rtl/` needs a
reason from a report, a review or a failing test. The lane pairs and the
13-bit `cfg_wdata` are such a change, for the count of nets across the
strip, and were reviewed (`doc/design_review.rst`, C1 to C13).

## Targets and results

Figures are from the whole sign-off runs of lane 21 and top 33 of the
previous outline (`runs/signoff_runs.rst`), unless a row names another run. Lane 21 is lane
20's routed database through the two ECO rounds of commit 633f233; top 33
is the top flow of commit 2f37582 from placement on, on lane 21's views and
GDS. The flow, its views and the own checks time the cells with the kit's
Liberty, sign-off with the flow platform's copy, an older revision that is
faster on some arcs (Timing constraints, "Cell libraries").

| target | limit | measured | run |
|---|---|---|---|
| clock period, `core_clk` | 7.518 ns, setup and hold not negative | lane: setup +0.232 ns (slow), hold +0.070 ns (fast); top: setup +0.315 ns and recovery +0.235 ns (slow), hold +0.095 ns (fast), removal +0.272 ns in `shift` (fast) | `runs/signoff_runs.rst` |
| flat timing across both levels | not negative in every mode and corner | lane 21 and top 33: func and mbist setup +0.080 ns (slow), hold +0.048 ns (slow) and +0.033 ns (fast); shift passes | `make flat-timing` |
| hold at the macro pins (R10) | not negative at every corner | lane: hold passes at every corner, worst +0.070 ns | lane 21 |
| lane utilization | 52% | lane 21: 53.3% (cells 387,178 um2, macros 192,189 um2, core 1,087,985 um2); lane 23: 51.9% (cells 386,576 um2 in a core of 1,114,459 um2) | lane 21, lane 23 |
| lane cells | about 16,000 | 21,061 synthesized (18,651 logic cells), 26,131 placed | lane 20 |
| die | about 4:1, at most 6,400,000 um2 | top 33: 4784.64 x 1408.36 um, 3.4 to 1; the present outline: 5132.16 x 1279.84 um, 4.01 to 1, 6,568,344 um2 (placed, top 39) | top 33, top 39 |
| DRC, LVS, antenna | none | lane 21: none, none, none; top 33: none, none (the lane inside taken from its passing run), none | `runs/signoff_runs.rst` |
| clock slew | 150 ps at the typical corner | lane 21: 114.5 ps; top 33: 119.37 ps | `runs/signoff_runs.rst` |
| port skew | 0.5 ns with macros | top 33: 0.369 ns (slow) | `runs/signoff_runs.rst` |
| slew, capacitance, fanout | the kit's limits | lane 21 and top 33: no pin over at any corner | `runs/signoff_runs.rst` |
| static IR drop | 3% a rail | lane 21: 0.101% (1.21 mV); top 33: VDD 0.207%, VSS 0.219%; lane 21 and top 33 added: VDD 0.207%, VSS 0.219% (0.307% and 0.295% with each level's worst added) | `make ir-total` |
| power | | lane 21: 15.20 mW, top 33: 89.19 mW with its four lanes, on the workload at the typical corner | lane 21, top 33 |
| link words per cycle | at least 0.99 | 1.0000 | bench run `workload` |
| lane samples per cycle | at least 2 | 2.0000 | bench run `workload` |
| DAQ words per cycle | at least 0.99 | 0.9945 | bench run `workload` |
| MBIST cycles, all 14 memories | at most 20,000 | 5,795 | bench run `mbist` |
| coverage | 90% of lines and branches | lane 99.5% and 99.0%; top 99.2% and 98.3% | `make ci` |
| mutants | 85% caught | lane 26 of 30 (87%), control 20 of 20, by its own bench `zsd_lane_tb`; top 28 of 30 (93%), control 15 of 20 | `runs/lane_mutants.rst`, top 33 |
| scan chains | 4 a lane, 4 at the top, at most 1,200 flops | 601, 601, 601, 600 in each lane; 720, 720, 720, 718 at the top; 7 patterns shift through all 20 chains of lane 21's and top 33's final netlists | `doc/chain_map.rst`, `make scan-shift-final` |
| four-state after reset | no control output unknown | passes on the RTL and on lane 21's and top 33's sign-off netlists (904 cycles) | `make four-state-final` |
| sign-off | SIGNOFF PASS at both levels | lane 21: PASS; top 33: PASS (previous outline); at 4:1, lane 23 (clean build of 7aa5530) and top 40: FAIL | `signoff/pending` |

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout and Python 3, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

The test command, which CI runs on a clean checkout:

    make ci

It runs `signoff` on both levels for the lock, the design files, the bench,
coverage and the mutants, takes the lane through placement with the flow's
own checks, runs `signoff --early` on the placed lane and the synthesized
top, and holds the placed lane to its floorplan and scan targets.

`make signoff` rebuilds every level from a clean checkout to GDS and runs the
whole sign-off, lane first, then the own checks. It runs outside CI and takes
about three hours: the lane on four threads, the top on eight.

Other targets:

| target | what it does |
|---|---|
| `make lane` | lane through synthesis, floorplan, power grid and placement |
| `make top` | lane, its placed abstract and timing views, then the top through placement |
| `make lane-cts` | the lane's clock tree with the early macro branch, repaired at both corners |
| `make lane-route` | global route with repair, antennas and filler cells, detailed route and the ECO stage, to `build/zsd_lane/6_final.odb` |
| `make lane-eco`, `make top-eco` | the sign-off's `parasitics` check on the routed database, then the ECO on its SPEF files and a second route, in rounds, each on the parasitics of the one before: the lane takes three, to `9_eco.odb`; the top first repairs hold from `rst_n` in `shift` (`6_shift.odb`), takes three (the third with port-skew repair), to `9_eco.odb`, and straightens the Metal2 jogs at the FIFO pins, `10_jogs.odb` |
| `make lane-gds`, `make lane-views` | the lane's GDS, and its abstract and Liberty for each corner, one session a corner |
| `make top-cts`, `make top-route` | the top's clock structure and its routing, with the routed lane's views |
| `make top-gds` | the top's GDS with the lane's layout in each lane instance |
| `make handoff` (`handoff-lane`, `handoff-top`) | GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode, under `build/handoff/` |
| `make check-handoff` | reads the top's hand-off netlist with the lane's Liberty and LEF alone, in each mode, and fails on an unmatched object, a zero input load or a buried pin |
| `make memory-list`, `make outline` | the memory list with BIST groups and port timing, and the outline and pin tables, generated into `doc/` |
| `make signoff-lane`, `make signoff-top` | one level's whole sign-off run |
| `make flat-timing` | both levels' final netlists and parasitics in one sta session, every mode at both corners |
| `make ir-total` | static IR drop of the lane and the top added together, against 3% a rail |
| `make dft-final` | chain map, scan shift, four-state and MBIST runs on the final netlists (`mbist-final` alone for the MBIST run) |
| `make check-floorplan-final` | the floorplan targets on the final databases, with the lane's placed utilization |
| `make strip-demand` | nets that cross vertical cuts of the placed top's strip, by lane bus |
| `make clock-report-final` | clock arrival and skew of both final databases at the slow and fast corners |
| `make study` | lane synthesis at 2, 3 and 4 samples a cycle |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
| `make scan-shift`, `make four-state` | the same runs on the placed and synthesized netlists |
| `make images` | the layout pictures under `runs/` |
| `tb/run.sh NAME` | one run of the top's bench by hand, `lane/NAME` one of the lane's, or `all` |

Build products go to `build/`, which is best made a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench, the lane's bench and the SRAM models with fault injection |
| `model/` | the reference model and the generators of the benches' cases |
| `tests/cases/` | generated cases (do not edit; run `model/gen_cases.py`, and `model/gen_lane_cases.py` for `lane/`) |
| `sdc/` | constraints of both levels for `func`, `mbist` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, constraints, design review |
| `runs/` | the runs table, run records and layout pictures |

## What is open

- The 4:1 outline has no level through the whole sign-off yet (see the
  status above); `signoff/pending` lists what is known to miss. The ECO
  holds a macro's pins to their own limits with no margin, which left lane
  23's directory `A_REN` 0.2 ps over its slew limit. The jog stage does not
  yet clear the Metal2 marker at FIFO 0's pins of the new outline.
- Flat timing, the added IR drop, scan shift, four-state and MBIST runs on
  the final netlists have not been run on the 4:1 outline, since the clean
  build stopped at the lane's verdict.
- The hand-off views, the memory list, the chain map and the integration
  notes are generated by committed targets, but their figures are still
  those of lane 21 and top 33. Release 1.0 waits for a clean pass.
- The die is 6,568,344 um2 against the goal of 6,400,000 um2: at 6.34 mm2
  the strip of 287 um ran out of horizontal tracks once the top's global
  route was repaired.
- Sign-off's timing reads an older revision of the kit's Liberty than the
  flow does (Timing constraints, "Cell libraries").
- The kit's stricter antenna deck has not been run on either GDS.
- A reset during an MBIST march is not specified.
