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

![routed top at 3.95 to 1 with its four lanes (top 45)](runs/zsd_top_eco.png)

<img src="runs/zsd_lane_eco.png" alt="routed lane (lane 27)" width="360">

**Status: the layout of release 1.1 (commit 723da7b) meets the die-area
goal and passes sign-off at both levels with nothing pending, and every own
check passes; a clean `make signoff` of that commit has not been run yet, so
1.1 is not yet released.** The block is 5011.68 x 1270.08 um (3.95 to 1,
6.37 mm2 against at most 6.40 mm2), with lanes of 1243.20 x 910.98 um at
52.4% utilization, 4.80 um apart, the FIFO macros under lanes 0 and 1 and
the lanes read in pairs. Release 1.0 (commit 5c66658, tag `v1.0`) stays the
last release: its top was 6.57 mm2 and not signed off on that goal.

- The lane (lane 27) ends **SIGNOFF PASS**, and its `--release` run
  passes (30 checks).
- The top (top 45) ends **SIGNOFF PASS** once `runs/signoff.csv` holds its
  figures, and its `--release` run passes (31 checks, `goals` and `record`
  among them). `signoff/pending` is empty.
- Flat timing of both levels together (`make flat-timing`) passes in every
  mode at both corners, worst setup +0.051 ns and hold +0.030 ns. So do the
  summed IR drop, the scan shift through all 20 chains, the four-state run,
  the MBIST run on all 14 memories and the floorplan checks.
- Lane 27 and top 45 were built stage by stage with `make` in working copies
  of commits 5b2e873 and 723da7b (`runs/area_recovery.rst`). A fresh clone of
  5b2e873 reproduced lane 27's final database bit for bit. Top 45 is top
  44's `8_eco.odb` taken through 723da7b's third ECO round, which was run by
  hand with make's own command line for it.

The RTL is frozen: from commit 60c5ee7 on, a change to `rtl/` needs a
reason from a report, a review or a failing test. The lane pairs and the
13-bit `cfg_wdata` are such a change, for the count of nets across the
strip, and were reviewed (`doc/design_review.rst`, C1 to C13).

## Targets and results

Figures are from the sign-off runs of lane 27 and top 45
(`runs/area_recovery.rst`), unless a row names another run. The flow, its
views and the own checks time the cells with the kit's Liberty, sign-off
with the flow platform's copy, an older revision that is faster on some arcs
(Timing constraints, "Cell libraries").

| target | limit | measured | run |
|---|---|---|---|
| clock period, `core_clk` | 7.518 ns, setup and hold not negative | lane: setup +0.275 ns (slow), hold +0.040 ns (fast); top: setup +0.227 ns (slow), hold +0.118 ns (fast), every mode | lane 27, top 45 |
| flat timing across both levels | not negative in every mode and corner | passes: setup +0.051 ns (slow, `func` and `mbist`), hold +0.167 ns (slow) and +0.030 ns (fast); `shift` passes at both corners | `make flat-timing`, lane 27 with top 45 |
| hold at the macro pins (R10) | not negative at every corner | lane: hold passes at every corner, worst +0.040 ns | lane 27 |
| lane utilization | 52% | 52.4% placed (cells 391,838 um2, macros 192,189 um2, core 1,114,459 um2) | `make check-floorplan-final` |
| lane cells | about 16,000 | 21,061 synthesized (18,651 logic cells), 26,680 placed | lane 27 |
| die | about 4:1, at most 6,400,000 um2 | 5011.68 x 1270.08 um, 3.946 to 1, 6,365,235 um2; lane die 1,132,530 um2 against 1,150,000 | top 45, lane 27 |
| DRC, LVS, antenna | none | none at either level, the lane's GDS inside the top; the kit's antenna deck without its diode term marks no gate over 200 in either GDS | lane 27, top 45 |
| clock slew | 150 ps at the typical corner | lane 58.3 ps; top 119.9 ps | lane 27, top 45 |
| port skew | 0.5 ns with macros | top 0.327 ns (slow, `func`) | top 45 |
| slew, capacitance, fanout | the kit's limits | no pin over at any corner | lane 27, top 45 |
| static IR drop | 3% a rail | lane 0.142% (1.70 mV); top 0.150% (1.80 mV); added: VDD 0.177%, VSS 0.190% | lane 27, top 45, `make ir-total` |
| power | | lane 15.18 mW on the top's bench (lane 24), 26.60 mW on its own bench (lane 27); top 134.92 mW with its four lanes at their own bench's activity | lane 24, lane 27, top 45 |
| link words per cycle | at least 0.99 | 1.0000 (top's bench), 0.9993 (lane's bench) | bench run `workload` |
| lane samples per cycle | at least 2 | 2.0000 | bench run `workload` |
| DAQ words per cycle | at least 0.99 | 0.9945 | bench run `workload` |
| MBIST cycles, all 14 memories | at most 20,000 | 5,795 | bench run `mbist`, `make mbist-final` |
| coverage | 90% of lines and branches | lane 99.5% and 99.0%; top 99.2% and 98.3% | lane 27, top 45 |
| mutants | 85% caught | lane 26 of 30 (86.7%), control 20 of 20, by its own bench `zsd_lane_tb`; top 28 of 30 (93%), control 15 of 20. The lane's count moves with the proofs that finish in time (27 of 30 in release 1.0's run) | lane 27, top 45 |
| scan chains | 4 a lane, 4 at the top, at most 1,200 flops | 601, 601, 601, 600 in each lane; 710 in each of the top's; 4,970 bits shift through all 20 chains of the final netlists | `doc/chain_map.rst`, `make dft-final` |
| four-state after reset | no control output unknown | passes on the RTL and on the final netlists (904 cycles) | `make dft-final` |
| sign-off | SIGNOFF PASS at both levels | lane 27: PASS, also with `--release`; top 45: PASS with `--record` and with `--release`, nothing pending | `runs/area_recovery.rst` |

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
146 minutes from a fresh clone of release 1.0: the lane on four threads, the
top on eight, the lane's sign-off run beside the top's build. On the machine
of the 1.1 layout the lane alone took 95 minutes to its views.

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

Release 1.1 is to be commit 723da7b or a later commit with the same flow. It
recovers the die area and puts an antenna diode at each of the lane's
inputs; the RTL, the benches and the constraints are those of 1.0
(`runs/area_recovery.rst`). It becomes a release once a clean `make
signoff` of it gives the same verdicts.

| figure | 1.0 (lane 26, top 43) | 1.1 layout (lane 27, top 45) |
|---|---|---|
| die | 5132.16 x 1279.84 um, 4.01 to 1, 6,568,344 um2 | 5011.68 x 1270.08 um, 3.95 to 1, 6,365,235 um2 |
| lane setup, hold | +0.281 ns, +0.040 ns | +0.275 ns, +0.040 ns |
| top setup, hold | +0.176 ns, +0.108 ns | +0.227 ns, +0.118 ns |
| flat timing setup, hold | +0.025 ns, +0.037 ns | +0.051 ns, +0.030 ns |
| lane cells | 26,623 placed, 391,664 um2 | 26,680 placed, 391,838 um2 |
| top cells | 372,255 um2 | 19,429 placed, 369,700 um2 |
| power (benches' workload, typical corner) | lane 26.70 mW, top 134.74 mW | lane 26.60 mW, top 134.92 mW |
| summed IR drop | VDD 0.178%, VSS 0.192% | VDD 0.177%, VSS 0.190% |
| top port skew, clock slew | 0.434 ns, 117.0 ps | 0.327 ns, 119.9 ps |
| antenna deck without its diode term | six gates over 200, worst 340.3 (top 43) | no gate over 200 (lane 27, top 45) |
| sign-off | lane PASS; top OPEN on the die area | both PASS, also with `--release` |

## What is open

- A clean `make signoff` of commit 723da7b has not been run. The clean run
  of 5b2e873 reproduced lane 27 and was stopped in the top's route, since
  its third ECO round was the one that failed port skew on top 44.
- Flat timing passes by +0.051 ns of setup at the slow corner, from
  `u_mbist_ctrl.scan_lane[0]` to the clock gate `_14743_`. With the Liberty
  that sign-off reads, the same path reads +0.227 ns, as in the top's
  sign-off, so the margin is the newer Liberty's alone.
- The lane's useful skew puts 579 clock buffers on 185 registers and
  spreads its clock arrivals over 0.848 ns; the top's ECO puts 50 on 18
  registers.
- Flat timing's hold at the fast corner is +0.030 ns, inside the lanes
  (`code_value[165]` to `code_value[107]`), where the lane's own sign-off
  reads +0.040 ns.
- The lane's mutant run catches 26 of 30 on this machine, one over the bar;
  the count moves with the proofs that finish in time.
- The lane's floorplan plans its cells as 1.41 times the synthesized area
  plus hold cells at the macro inputs; lane 27's cells came to 1.477 times,
  5,972 um2 over that plan, with few hold cells at the macros
  (`runs/area_split.rst`).
- Sign-off's timing reads an older revision of the kit's Liberty than the
  flow does (Timing constraints, "Cell libraries").
- A reset during an MBIST march is not specified.
