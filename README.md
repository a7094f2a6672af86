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

![routed top at 4:1 with its four lanes (top 43)](runs/zsd_top_eco.png)

<img src="runs/zsd_lane_eco.png" alt="routed lane (lane 26)" width="360">

**Status: release 1.0 is commit 5c66658. Both levels pass sign-off at the
4:1 outline except the top's die-area goal, on which the design is not
signed off; flat timing and every other own check pass.** The block is
5132.16 x 1279.84 um (4.01 to 1, 6.57 mm2), with lanes of 1243.20 x
910.98 um at 52.4% utilization, the FIFO macros under lanes 0 and 1 and the
lanes read in pairs. The figures below come from one `make signoff` of
commit 5c66658 in a fresh clone with no build folder, which ran alone from
start to end in 146 minutes and exited 0 (`runs/new_user.rst`,
`runs/signoff_runs.rst`, "Lane 26 and top 43"). The commits after it change
records (the top's rows of `runs/signoff.csv` among them) and documents
only; the tag `v1.0` marks commit 5c66658.

- The lane (lane 26) ends **SIGNOFF PASS**, and its `--release` run
  passes.
- The top (top 43) ends **SIGNOFF OPEN**: every check passes but `goals`,
  on the die area of 6,568,344 um2 against 6,400,000 um2. Its `--release`
  run fails on that goal alone, since a release takes no pending row. At
  6.34 mm2 the strip of 287 um ran out of horizontal tracks (tops 35 to 38,
  `runs/strip_demand.rst`), and `signoff/pending` lists the row. **The
  design is not signed off on that one goal.**
- Flat timing of both levels together (`make flat-timing`) passes in every
  mode at both corners, worst setup +0.025 ns and hold +0.037 ns. So do the
  summed IR drop, the scan shift through all 20 chains, the four-state run,
  the MBIST run on all 14 memories and the floorplan checks.

The RTL is frozen: from commit 60c5ee7 on, a change to `rtl/` needs a
reason from a report, a review or a failing test. The lane pairs and the
13-bit `cfg_wdata` are such a change, for the count of nets across the
strip, and were reviewed (`doc/design_review.rst`, C1 to C13).

## Targets and results

Figures are from the sign-off runs of lane 26 and top 43 of that build (commit 5c66658)
(`runs/signoff_runs.rst`), unless a row names another run. The flow, its
views and the own checks time the cells with the kit's Liberty, sign-off
with the flow platform's copy, an older revision that is faster on some arcs
(Timing constraints, "Cell libraries").

| target | limit | measured | run |
|---|---|---|---|
| clock period, `core_clk` | 7.518 ns, setup and hold not negative | lane: setup +0.281 ns (slow), hold +0.040 ns (fast); top: setup +0.176 ns (slow), hold +0.108 ns (fast), every mode | lane 26, top 43 |
| flat timing across both levels | not negative in every mode and corner | passes: setup +0.025 ns (slow, `func` and `mbist`), hold +0.065 ns (slow) and +0.037 ns (fast); `shift` passes at both corners | `make flat-timing`, lane 26 with top 43 |
| hold at the macro pins (R10) | not negative at every corner | lane: hold passes at every corner, worst +0.040 ns | lane 26 |
| lane utilization | 52% | 52.4% placed (cells 391,664 um2, macros 192,189 um2, core 1,114,459 um2) | `make check-floorplan-final` |
| lane cells | about 16,000 | 21,061 synthesized (18,651 logic cells), 26,623 placed | lane 26 |
| die | about 4:1, at most 6,400,000 um2 | 5132.16 x 1279.84 um, 4.01 to 1, **6,568,344 um2** (pending); lane die 1,132,530 um2 against 1,150,000 | top 43, lane 26 |
| DRC, LVS, antenna | none | none at either level, the lane's GDS inside the top | lane 26, top 43 |
| clock slew | 150 ps at the typical corner | lane 58.0 ps; top 117.0 ps | lane 26, top 43 |
| port skew | 0.5 ns with macros | top 0.434 ns (slow) | top 43 |
| slew, capacitance, fanout | the kit's limits | no pin over at any corner | lane 26, top 43 |
| static IR drop | 3% a rail | lane 0.143% (1.72 mV); top 0.177% (2.12 mV); added: VDD 0.178%, VSS 0.192% | lane 26, top 43, `make ir-total` |
| power | | lane 15.18 mW on the top's bench (lane 24), 26.70 mW on its own bench (lane 26); top 134.74 mW with its four lanes at their own bench's activity | lane 24, lane 26, top 43 |
| link words per cycle | at least 0.99 | 1.0000 (top's bench), 0.9993 (lane's bench) | bench run `workload` |
| lane samples per cycle | at least 2 | 2.0000 | bench run `workload` |
| DAQ words per cycle | at least 0.99 | 0.9945 | bench run `workload` |
| MBIST cycles, all 14 memories | at most 20,000 | 5,795 | bench run `mbist`, `make mbist-final` |
| coverage | 90% of lines and branches | lane 99.5% and 99.0%; top 99.2% and 98.3% | lane 26, top 43 |
| mutants | 85% caught | lane 27 of 30 (90%), control 20 of 20, by its own bench `zsd_lane_tb`; top 28 of 30 (93%), control 15 of 20 | lane 26, top 43 |
| scan chains | 4 a lane, 4 at the top, at most 1,200 flops | 601, 601, 601, 600 in each lane; 710 in each of the top's; 4,970 bits shift through all 20 chains of the final netlists | `doc/chain_map.rst`, `make dft-final` |
| four-state after reset | no control output unknown | passes on the RTL and on the final netlists (904 cycles) | `make dft-final` |
| sign-off | SIGNOFF PASS at both levels | lane 26: PASS, also with `--release`; top 43: OPEN on the die-area goal, and its `--release` run FAIL on that goal alone | `signoff/pending`, `runs/signoff_runs.rst` |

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
146 minutes from a fresh clone: the lane on four threads, the top on eight,
the lane's sign-off run beside the top's build.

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

## Release 1.0

Release 1.0 is commit 5c66658: its RTL, constraints, flow and sign-off
configurations made lane 26 and top 43 in one clean `make signoff`, and
`make handoff` writes the views of both levels from those databases
(`doc/integration.rst`, `runs/new_user.rst`). The lane's `--release` run
passes. The top's `--release` run fails on the die-area goal alone, so the
release is not signed off on that goal; every other check of both levels
and every own check passes.

## What is open

- The die is 6,568,344 um2 against the goal of 6,400,000 um2: at 6.34 mm2
  the strip of 287 um ran out of horizontal tracks once the top's global
  route was repaired. `signoff/pending` lists it, and the top's release run
  shows it.
- Flat timing passes by +0.025 ns of setup at the slow corner, from
  `daq_valid` to FIFO 0's macro; the event builder's `candidate_key` paths
  pass by +0.059 ns. The margin is thin.
- The lane's useful skew gives 621 registers their own clock buffers and
  spreads the lane's clock arrivals to 0.847 ns; the top's gives 37
  registers 76 buffers.
- The kit's antenna deck without its diode term (`signoff help closing`,
  ihp-sg13g2) marks six gates on three nets of top 43, at cumulative ratios
  of 340.3 (two gates at (2213.9, 406) um), 226.8 (at (3376.9, 334) um) and
  221.7 (at (2186.5, 380) um), against 200 and above the 220 that may stand.
  All three lie inside lanes 1 and 2 near their south pins. Sign-off's
  antenna check passes. Top 41 had twelve gates up to
  265.4 (`runs/signoff_runs.rst`, "Top 41" and "Lane 26 and top 43"). No
  repair was tried.
- Sign-off's timing reads an older revision of the kit's Liberty than the
  flow does (Timing constraints, "Cell libraries").
- A reset during an MBIST march is not specified.
