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

![routed top at 3.95 to 1 with its four lanes (top 50)](runs/zsd_top_eco.png)

<img src="runs/zsd_lane_eco.png" alt="routed lane (lane 29)" width="360">

**Release 1.1 is commit 53e7c87 (tag `v1.1`).** One `make signoff` of it,
from a fresh clone with an empty build folder and no step by hand, ran in
218 minutes and ends **SIGNOFF PASS** at both levels; both levels then pass
`signoff run --release` with `signoff/pending` empty
(`runs/clean_build.rst`, "Release 1.1: clean build of 53e7c87"). The die is
5011.68 x 1270.08 um (3.95 to 1, 6,365,235 um2 against at most 6,400,000
um2), with lanes of 1243.20 x 910.98 um at 52.2% utilization, 4.80 um
apart, the FIFO macros under lanes 0 and 1 and the lanes read in pairs.
Release 1.0 (commit 5c66658, tag `v1.0`) had a top of 6.57 mm2, not signed
off on that goal.

- The build is lane 29 and top 50: every lane stage and every top stage
  database has the same SHA-256 checksum as in the working builds that
  first made them, and the GDS files differ only in the dates of their
  headers, so the flow repeats from a fresh clone.
- Lane 29: setup +0.162 ns, hold +0.041 ns, port skew 0.465 ns against
  0.5. Top 50: setup +0.427 ns, hold +0.114 ns.
- Flat timing of both levels together (`make flat-timing`) passes in every
  mode at both corners: setup +0.126 ns (inside lane 0), hold +0.036 ns
  (fast corner). So do the summed IR drop, the scan shift through all 20
  chains, the four-state run, the MBIST run on all 14 memories, the
  floorplan checks, `make handoff` and `make check-handoff`.
- Since the clean build of 600cf0c, whose top failed `record` on a layout
  that did not repeat, the flow has changed in three places
  (`runs/clean_build.rst`): the placement no longer runs
  `optimize_mirroring`, whose order follows the nets' addresses in memory;
  the top's ECO holds cells to 75% of their capacitance limits and takes the
  route stage's `rebuffer` chains out; and it buffers every cell output over
  0.75 ns of slew within 0.5 ns of its setup margin, which took flat timing
  at the builder's `candidate_key[63]` from -0.085 ns (top 49) to a pass.

The RTL is frozen: from commit 60c5ee7 on, a change to `rtl/` needs a
reason from a report, a review or a failing test. The lane pairs and the
13-bit `cfg_wdata` are such a change, for the count of nets across the
strip, and were reviewed (`doc/design_review.rst`, C1 to C13).

## Targets and results

Figures are from the clean build of commit 53e7c87, lane 29 and top 50
(`runs/clean_build.rst`), and its sign-off runs, unless a row names another
run. The flow, its views and the own checks time the cells with the kit's
Liberty, sign-off with the flow platform's copy, an older revision that is
faster on some arcs (Timing constraints, "Cell libraries").

| target | limit | measured | run |
|---|---|---|---|
| clock period, `core_clk` | 7.518 ns, setup and hold not negative | lane: setup +0.162 ns (slow), hold +0.041 ns (fast); top: setup +0.427 ns (slow), hold +0.114 ns (fast), every mode | lane 29, top 50 |
| flat timing across both levels | not negative in every mode and corner | passes: setup +0.126 ns (slow, `func` and `mbist`, inside lane 0), hold +0.118 ns (slow) and +0.036 ns (fast); `shift` passes at both corners | `make flat-timing`, lane 29 with top 50 |
| hold at the macro pins (R10) | not negative at every corner | lane: hold passes at every corner, worst +0.041 ns | lane 29 |
| lane utilization | 52% | 52.2% placed (cells 389,584 um2, macros 192,189 um2, core 1,114,459 um2) | `make check-floorplan-final` |
| lane cells | about 16,000 | 21,061 synthesized (18,651 logic cells), 26,364 placed | lane 29 |
| die | about 4:1, at most 6,400,000 um2 | 5011.68 x 1270.08 um, 3.946 to 1, 6,365,235 um2; lane die 1,132,530 um2 against 1,150,000 | top 50, lane 29 |
| DRC, LVS, antenna | none | none at either level, the lane's GDS inside the top; the kit's antenna deck without its diode term marks two gates of one net inside the lane, at (400.6, 352.2) um, at a ratio of 211.2 from Metal1 to Metal4, under the 220 that may stand, and nothing else in the top's GDS | lane 29, top 50 |
| clock slew | 150 ps at the typical corner | lane 54.9 ps; top 111.3 ps | lane 29, top 50 |
| port skew | 0.5 ns with macros | lane 0.465 ns (`buf_bist_addr[3]`); top 0.145 ns (slow, `func`) | lane 29, top 50 |
| slew, capacitance, fanout | the kit's limits | no pin over at any corner | lane 29, top 50 |
| static IR drop | 3% a rail | lane 0.152% (1.82 mV); top 0.212% (2.54 mV); added: VDD 0.198%, VSS 0.212% | lane 29, top 50, `make ir-total` |
| power | | lane 15.18 mW on the top's bench (lane 24), 25.78 mW on its own bench (lane 29); top 131.71 mW with its four lanes at their own bench's activity | lane 24, lane 29, top 50 |
| link words per cycle | at least 0.99 | 1.0000 (top's bench), 0.9993 (lane's bench) | bench run `workload` |
| lane samples per cycle | at least 2 | 2.0000 | bench run `workload` |
| DAQ words per cycle | at least 0.99 | 0.9945 | bench run `workload` |
| MBIST cycles, all 14 memories | at most 20,000 | 5,795 | bench run `mbist`, `make mbist-final` |
| coverage | 90% of lines and branches | lane 99.5% and 99.0%; top 99.2% and 98.3% | lane 29, top 50 |
| mutants | 85% caught | lane 26 of 30 (86.7%) in the whole run and 26 of 30 (86.7%) in the `--release` run, control 20 of 20, by its own bench `zsd_lane_tb`; top 28 of 30 (93%), control 15 of 20. The lane's count moves with the proofs that finish in time | lane 29, top 50 |
| scan chains | 4 a lane, 4 at the top, at most 1,200 flops | 601, 601, 601, 600 in each lane; 710 in each of the top's; 4,970 bits shift through all 20 chains of the final netlists | `doc/chain_map.rst`, `make dft-final` |
| four-state after reset | no control output unknown | passes on the RTL and on the final netlists (904 cycles) | `make dft-final` |
| sign-off | SIGNOFF PASS at both levels | lane 29 and top 50: PASS in the clean build and with `--release`, nothing pending | `runs/clean_build.rst` |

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
218 minutes from a fresh clone of commit 53e7c87 on a machine of 15 cores,
beside other runs for its first 40 minutes: the lane on four threads, 100
minutes to its views, then the top on eight beside the lane's sign-off run.
The clean build of 600cf0c, alone on the machine, took 152. A sign-off run that fails stops it before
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

Release 1.1 is commit 53e7c87 (tag `v1.1`). Its RTL, benches and
constraints are those of 1.0; its layout recovers the die area, puts an
antenna diode at each of the lane's inputs (`runs/area_recovery.rst`) and
comes from a flow that repeats (`runs/clean_build.rst`). One clean `make
signoff` of it made lane 29 and top 50, and `make handoff` writes the views
of both levels from those databases (`doc/integration.rst`). To rebuild it,
clone the repository, check out `v1.1`, link `build` to an empty folder and
run `make signoff`, then `make handoff`; the same steps with `v1.0` rebuild
release 1.0.

The figures below are each release's clean build and its sign-off runs
(1.0: `runs/signoff_runs.rst`; 1.1: `runs/clean_build.rst`). Power is the
benches' `workload` run at the typical corner for both.

| figure | 1.0 (lane 26, top 43) | 1.1 (lane 29, top 50) |
|---|---|---|
| die | 5132.16 x 1279.84 um, 4.01 to 1, 6,568,344 um2 | 5011.68 x 1270.08 um, 3.95 to 1, 6,365,235 um2 |
| lane setup, hold | +0.281 ns, +0.040 ns | +0.162 ns, +0.041 ns |
| top setup, hold | +0.176 ns, +0.108 ns | +0.427 ns, +0.114 ns |
| flat timing setup, hold | +0.025 ns, +0.037 ns | +0.126 ns, +0.036 ns |
| lane cells | 26,623 placed, 391,664 um2 | 26,364 placed, 389,584 um2 |
| top cells | 372,255 um2 | 19,460 placed, 373,039 um2 |
| power | lane 26.70 mW, top 134.74 mW | lane 25.78 mW, top 131.71 mW |
| summed IR drop | VDD 0.178%, VSS 0.192% | VDD 0.198%, VSS 0.212% |
| top port skew (slow, `func`), clock slew | 0.434 ns, 117.0 ps | 0.145 ns, 111.3 ps |
| antenna deck without its diode term | six gates over 200, worst 340.3 (top 43) | two gates over 200, worst 211.2, inside the lane |
| sign-off | lane PASS; top OPEN on the die area | both PASS, and PASS with `--release` |

## What is open

- Flat timing's hold at the fast corner is +0.036 ns, inside the lanes,
  where the lane's own sign-off reads +0.041 ns.
- The lane's port skew is 0.465 ns against 0.5 (`buf_bist_addr[3]` at the
  slow corner), its thinnest margin.
- The lane's useful skew puts 319 clock buffers in front of its registers
  and spreads its clock arrivals over 0.927 ns at the slow corner; the
  top's ECO rounds put 36 in front of 20 of the builder's registers.
- The lane's mutant run catches 26 or 27 of 30 on this machine, one or two
  over the bar; the count moves with the proofs that finish in time.
- The lane's floorplan plans its cells as 1.41 times the synthesized area
  plus hold cells at the macro inputs; its cells came to 1.48 times in lane
  28 (`runs/area_split.rst`, on lane 27), and lane 29's cell area is 0.8%
  under lane 28's.
- Sign-off's timing reads an older revision of the kit's Liberty than the
  flow does (Timing constraints, "Cell libraries"); the top's ECO times
  with the kit's, as flat timing does.
- The floorplan's aspect-ratio message prints its bounds to one decimal.
- A reset during an MBIST march is not specified.
