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

![routed top at 3.95 to 1 with its four lanes (top 46)](runs/zsd_top_eco.png)

<img src="runs/zsd_lane_eco.png" alt="routed lane (lane 28)" width="360">

**Status: a clean `make signoff` of commit 600cf0c gives SIGNOFF PASS on
the lane and fails the top on `record` alone, so release 1.1 is not yet
made.** The layout meets the die-area goal: 5011.68 x 1270.08 um (3.95 to 1,
6.37 mm2 against at most 6.40 mm2), with lanes of 1243.20 x 910.98 um at
52.5% utilization, 4.80 um apart, the FIFO macros under lanes 0 and 1 and
the lanes read in pairs. Release 1.0 (commit 5c66658, tag `v1.0`) stays the
last release: its top was 6.57 mm2 and not signed off on that goal.

- The clean build (lane 28, top 46; `runs/clean_build.rst`) ran from a
  fresh clone with an empty build folder in 152 minutes. The lane ends
  **SIGNOFF PASS**. The top passes 30 checks, `goals` among them, and fails
  `record` on one figure: 156 endpoints under timing exceptions against the
  150 recorded from top 45, an exact figure.
- The build did not repeat top 45. OpenROAD's `optimize_mirroring` mirrored
  one flop of the lane otherwise than in lane 27 (its order follows the
  nets' addresses in memory), the lane's layout parted from there, and the
  top's antenna repair left three more diodes on nets of `scan_in`, whose
  inputs sign-off counts as endpoints under the scan ports' `set_max_delay`.
- With lane 28's and top 46's figures recorded in `runs/signoff.csv`, both
  levels pass `--release` (lane 30 checks, top 31), with `signoff/pending`
  empty.
- Flat timing of both levels together (`make flat-timing`) passes in every
  mode at both corners, worst setup +0.143 ns and hold +0.032 ns. So do the
  summed IR drop, the scan shift through all 20 chains, the four-state run,
  the MBIST run on all 14 memories, the floorplan checks, `make handoff` and
  `make check-handoff`.

**The flow at the head of the repository is not that of 600cf0c.** It
drops `optimize_mirroring`, holds the top's ECO to 75% of the cells'
capacitance limits and takes the route stage's `rebuffer` chains out in the
top's ECO (`runs/clean_build.rst`, "A flow that repeats"). It builds lane 29
and top 49, whose figures are now in `runs/signoff.csv`:

- Lane 29 repeats bit for bit from a second fresh clone to its last ECO
  round, and ends **SIGNOFF PASS** (setup +0.162 ns, hold +0.041 ns, port
  skew 0.465 ns against 0.5).
- Top 49 ends **SIGNOFF PASS** (setup +0.131 ns, hold +0.104 ns), and the
  summed IR drop, `dft-final` and the floorplan checks pass on it.
- Flat timing of lane 29 and top 49 fails: -0.085 ns at the slow corner
  in `func` and `mbist`, at the event builder's `candidate_key[63]`.
- Commit 53e7c87 has the top's ECO buffer every cell output over 0.75 ns of
  slew within 0.5 ns of its setup margin. Top 50, top 47's route through
  those rounds, ends **SIGNOFF PASS** with `--record` (setup +0.427 ns,
  hold +0.114 ns), and flat timing of lane 29 and top 50 passes in every
  mode (setup +0.126 ns, hold +0.036 ns). `runs/signoff.csv` holds lane
  29's and top 50's figures. No clean `make signoff` of 53e7c87 has ended in
  this record, so the table below still gives lane 28 and top 46.

The RTL is frozen: from commit 60c5ee7 on, a change to `rtl/` needs a
reason from a report, a review or a failing test. The lane pairs and the
13-bit `cfg_wdata` are such a change, for the count of nets across the
strip, and were reviewed (`doc/design_review.rst`, C1 to C13).

## Targets and results

Figures are from the clean build of commit 600cf0c, lane 28 and top 46
(`runs/clean_build.rst`), and their sign-off runs, unless a row names
another run. The flow, its
views and the own checks time the cells with the kit's Liberty, sign-off
with the flow platform's copy, an older revision that is faster on some arcs
(Timing constraints, "Cell libraries").

| target | limit | measured | run |
|---|---|---|---|
| clock period, `core_clk` | 7.518 ns, setup and hold not negative | lane: setup +0.324 ns (slow), hold +0.041 ns (fast); top: setup +0.299 ns (slow), hold +0.107 ns (fast), every mode | lane 28, top 46 |
| flat timing across both levels | not negative in every mode and corner | passes: setup +0.143 ns (slow, `func` and `mbist`), hold +0.143 ns (slow) and +0.032 ns (fast); `shift` passes at both corners | `make flat-timing`, lane 28 with top 46 |
| hold at the macro pins (R10) | not negative at every corner | lane: hold passes at every corner, worst +0.041 ns | lane 28 |
| lane utilization | 52% | 52.5% placed (cells 392,598 um2, macros 192,189 um2, core 1,114,459 um2) | `make check-floorplan-final` |
| lane cells | about 16,000 | 21,061 synthesized (18,651 logic cells), 26,764 placed | lane 28 |
| die | about 4:1, at most 6,400,000 um2 | 5011.68 x 1270.08 um, 3.946 to 1, 6,365,235 um2; lane die 1,132,530 um2 against 1,150,000 | top 46, lane 28 |
| DRC, LVS, antenna | none | none at either level, the lane's GDS inside the top; the kit's antenna deck without its diode term marks two gates of one net inside the lane, at the input of buffer 0's SRAM, at a ratio of 207.6, under the 220 that may stand, and nothing else in the top's GDS | lane 28, top 46 |
| clock slew | 150 ps at the typical corner | lane 57.1 ps; top 113.6 ps | lane 28, top 46 |
| port skew | 0.5 ns with macros | top 0.306 ns (slow, `func`) | top 46 |
| slew, capacitance, fanout | the kit's limits | no pin over at any corner | lane 28, top 46 |
| static IR drop | 3% a rail | lane 0.141% (1.69 mV); top 0.157% (1.88 mV); added: VDD 0.177%, VSS 0.190% | lane 28, top 46, `make ir-total` |
| power | | lane 15.18 mW on the top's bench (lane 24), 26.79 mW on its own bench (lane 28); top 135.78 mW with its four lanes at their own bench's activity | lane 24, lane 28, top 46 |
| link words per cycle | at least 0.99 | 1.0000 (top's bench), 0.9993 (lane's bench) | bench run `workload` |
| lane samples per cycle | at least 2 | 2.0000 | bench run `workload` |
| DAQ words per cycle | at least 0.99 | 0.9945 | bench run `workload` |
| MBIST cycles, all 14 memories | at most 20,000 | 5,795 | bench run `mbist`, `make mbist-final` |
| coverage | 90% of lines and branches | lane 99.5% and 99.0%; top 99.2% and 98.3% | lane 28, top 46 |
| mutants | 85% caught | lane 26 of 30 (86.7%) in the whole run and 27 of 30 (90%) in the `--release` run, control 20 of 20, by its own bench `zsd_lane_tb`; top 28 of 30 (93%), control 15 of 20. The lane's count moves with the proofs that finish in time | lane 28, top 46 |
| scan chains | 4 a lane, 4 at the top, at most 1,200 flops | 601, 601, 601, 600 in each lane; 710 in each of the top's; 4,970 bits shift through all 20 chains of the final netlists | `doc/chain_map.rst`, `make dft-final` |
| four-state after reset | no control output unknown | passes on the RTL and on the final netlists (904 cycles) | `make dft-final` |
| sign-off | SIGNOFF PASS at both levels | lane 28: PASS, also with `--record` and `--release`; top 46: FAIL on `record` alone in the clean build, PASS with `--record` and with `--release`, nothing pending | `runs/clean_build.rst` |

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
whole sign-off, lane first, then the own checks. It runs outside CI and took
152 minutes from a fresh clone of commit 600cf0c on a machine of 15 cores:
the lane on four threads, 83 minutes to its views, then the top on eight
beside the lane's sign-off run. A sign-off run that fails stops it before
the own checks.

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
| `make area-split` | the lane's cell area from synthesis to its final database, by stage and cause |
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

## Releases

Release 1.0 is commit 5c66658 (tag `v1.0`): its RTL, constraints, flow and
sign-off configurations made lane 26 and top 43 in one clean `make signoff`,
and `make handoff` writes the views of both levels from those databases
(`doc/integration.rst`, `runs/new_user.rst`). The lane's `--release` run
passes. The top's `--release` run fails on the die-area goal alone, so that
release is not signed off on that goal. To rebuild it, clone the repository,
check out `v1.0`, link `build` to an empty folder and run `make signoff`,
then `make handoff`. Rebuilt on another machine, its lane came out with
391,001 um2 of cells against lane 26's 391,664 um2 (`runs/area_split.rst`),
so its figures can differ slightly from the ones recorded.

Release 1.1 is to be a commit whose clean `make signoff` passes at both
levels with the figures of `runs/signoff.csv`. Its layout recovers the die
area and puts an antenna diode at each of the lane's inputs; the RTL, the
benches and the constraints are those of 1.0 (`runs/area_recovery.rst`).
The clean build of commit 600cf0c (lane 28, top 46) passes everything but
the top's `record`, for a layout that the flow does not repeat
(`runs/clean_build.rst`), so it is not the release.

| figure | 1.0 (lane 26, top 43) | 1.1 layout, clean build of 600cf0c (lane 28, top 46) |
|---|---|---|
| die | 5132.16 x 1279.84 um, 4.01 to 1, 6,568,344 um2 | 5011.68 x 1270.08 um, 3.95 to 1, 6,365,235 um2 |
| lane setup, hold | +0.281 ns, +0.040 ns | +0.324 ns, +0.041 ns |
| top setup, hold | +0.176 ns, +0.108 ns | +0.299 ns, +0.107 ns |
| flat timing setup, hold | +0.025 ns, +0.037 ns | +0.143 ns, +0.032 ns |
| lane cells | 26,623 placed, 391,664 um2 | 26,764 placed, 392,598 um2 |
| top cells | 372,255 um2 | 19,551 placed, 372,251 um2 |
| power (benches' workload, typical corner) | lane 26.70 mW, top 134.74 mW | lane 26.79 mW, top 135.78 mW |
| summed IR drop | VDD 0.178%, VSS 0.192% | VDD 0.177%, VSS 0.190% |
| top port skew, clock slew | 0.434 ns, 117.0 ps | 0.306 ns, 113.6 ps |
| antenna deck without its diode term | six gates over 200, worst 340.3 (top 43) | two gates over 200, worst 207.6, inside the lane (lane 28, top 46) |
| sign-off | lane PASS; top OPEN on the die area | lane PASS; top FAIL on `record` alone, PASS with `--record`; both PASS with `--release` |

## What is open

- No clean `make signoff` has yet passed at both levels. The clean build of
  600cf0c failed the top's `record` (156 excepted endpoints against 150),
  because `optimize_mirroring` in the lane's placement does not repeat from
  run to run (`runs/clean_build.rst`). The flow now drops it and the lane
  repeats, but the top it then builds (top 49) fails flat timing by
  0.085 ns at the builder's `candidate_key` comparison, whose cells the
  placement spreads on long wires with weak drivers; top 46 had those ends
  at +0.180 ns. That path has to be mended at its cause, then the flow
  built once, recorded and built clean.
- The useful-skew step of the ECO rounds stopped on an output port among
  the worst path ends in a build without `optimize_mirroring`; it now skips
  ports. Lane 28 and top 46 met no port there, so the change leaves them as
  they are.
- Flat timing's hold at the fast corner is +0.032 ns, inside the lanes
  (`code_value[24]` to `code_value[3]`), where the lane's own sign-off
  reads +0.041 ns.
- The lane's useful skew puts 645 clock buffers on 201 registers and
  spreads its clock arrivals over 0.856 ns; the top's ECO puts 47 on 18
  registers.
- The lane's mutant run catches 26 or 27 of 30 on this machine, one or two
  over the bar; the count moves with the proofs that finish in time.
- The lane's floorplan plans its cells as 1.41 times the synthesized area
  plus hold cells at the macro inputs; lane 28's cells came to 1.480 times,
  6,732 um2 over that plan, with few hold cells at the macros
  (`runs/area_split.rst`, on lane 27).
- Sign-off's timing reads an older revision of the kit's Liberty than the
  flow does (Timing constraints, "Cell libraries").
- The floorplan's aspect-ratio message prints its bounds to one decimal.
- A reset during an MBIST march is not specified.
