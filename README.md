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

![routed top at 3.96 to 1 with its four lanes (top 55)](runs/zsd_top_eco.png)

<img src="runs/zsd_lane_eco.png" alt="routed lane (lane 33)" width="360">

**Release 1.5 is tag `v1.5`.** It mends the hunt after a corrupted
first header word whose number word passes the header test, which in 1.4
could shut a lane out for up to 32,767 events, with cases of both benches
that fail before the mend, and lays the block out again as lane 33 and top
55 (`runs/release_1_5.rst`). Both levels end **SIGNOFF PASS**: the lane
with a whole run, `--record` and `--release`, the top with `--record` and
`--release`, with `signoff/pending` empty. The die is 5030.88 x 1270.08 um
(3.96 to 1, 6,389,620 um2 against at most 6,400,000 um2), with lanes of
1248.00 x 914.76 um at 52.4% utilization, 4.80 um apart.

- Lane 33: setup +0.300 ns, hold +0.040 ns, port skew 0.413 ns against
  0.5. Top 55: setup +0.313 ns, hold +0.110 ns, port skew 0.243 ns.
- Flat timing of both levels together (`make flat-timing`) passes in every
  mode at both corners: setup +0.117 ns, hold +0.102 ns (slow corner) and
  +0.031 ns (fast corner). So do the summed IR drop, the scan shift through
  all 20 chains, the four-state run, the MBIST run on all 14 memories, the
  floorplan checks and the hand-off check of both levels' views.
- The layout was built in the working tree, from an empty `build` folder,
  by the flow's make targets from the release's files. The flow is that of
  1.4 with one more step in the lane's last stage, `flow/macro_loads.tcl`:
  the lane's third ECO round left one SRAM output at 69 fF against its 64
  fF, and the step buffers any macro output over 0.9 of its limit. The top
  was built from its clock tree on the lane's final views, in a second
  working tree of the same files (`runs/release_1_5.rst`).
  `flow/flat_hold.tcl`, the hold cell of 1.2's final top stage, stays in
  the tree outside the build and CI; it made top 51 at commit e08fd55. No
  `make signoff` of 1.5 from a fresh clone has been run.

The RTL is frozen: from commit 60c5ee7 on, a change to `rtl/` needs a
reason from a report, a review or a failing test. The lane pairs and the
13-bit `cfg_wdata` are such a change, for the count of nets across the
strip, and were reviewed (`doc/design_review.rst`, C1 to C13). The mends
of 1.2, 1.3, 1.4 and 1.5 are others, each with a bench case that fails before
it; the changed stop and hunt rules of 1.3 were reviewed too (M1 to M11).

## Targets and results

Figures are from lane 33 and top 55, built from the release's files
(`runs/release_1_5.rst`), and their sign-off runs, unless a row names
another run. The flow, its views and the own checks time the cells with the
kit's Liberty, sign-off with the flow platform's copy, an older revision
that is faster on some arcs (Timing constraints, "Cell libraries").

| target | limit | measured | run |
|---|---|---|---|
| clock period, `core_clk` | 7.518 ns, setup and hold not negative | lane: setup +0.300 ns (slow), hold +0.040 ns (fast); top: setup +0.313 ns (slow), hold +0.110 ns (fast), every mode | lane 33, top 55 |
| flat timing across both levels | not negative in every mode and corner | passes: setup +0.117 ns (slow, `func` and `mbist`), hold +0.102 ns (slow) and +0.031 ns (fast); `shift` passes at both corners | `make flat-timing`, lane 33 with top 55 |
| hold at the macro pins (R10) | not negative at every corner | lane: hold passes at every corner, worst +0.040 ns | lane 33 |
| lane utilization | 52% | 52.4% placed (cells 396,760 um2, macros 192,189 um2, core 1,123,476 um2) | lane 33 |
| lane cells | about 16,000 | 21,360 synthesized (18,952 logic cells), 27,041 placed | lane 33 | 27,041 placed, 396,760 um2 |
| die | about 4:1, at most 6,400,000 um2 | 5030.88 x 1270.08 um, 3.961 to 1, 6,389,620 um2; lane die 1,141,620 um2 against 1,150,000 | top 55, lane 33 | 5030.88 x 1270.08 um, 3.96 to 1, 6,389,620 um2 |
| DRC, LVS, antenna | none | none at either level, the lane's GDS inside the top; the kit's antenna deck without its diode term marks nothing in lane 33's GDS, nor in top 55's with the lanes inside | lane 33, top 55 |
| clock slew | 150 ps at the typical corner | lane 111.3 ps; top 117.4 ps | lane 33, top 55 |
| port skew | 0.5 ns with macros | lane 0.413 ns; top 0.243 ns (slow, `func`) | lane 33, top 55 |
| slew, capacitance, fanout | the kit's limits | no pin over at any corner | lane 33, top 55 |
| static IR drop | 3% a rail | lane 0.118% (1.41 mV); top 0.154% (VDD, 1.84 mV) and 0.129% (VSS, 1.55 mV); added: VDD 0.172%, VSS 0.150% | lane 33, top 55, `make ir-total` |
| power | | lane 26.13 mW on its own bench; top 132.62 mW with its four lanes at their own bench's activity | lane 33, top 55 | lane 26.13 mW, top 132.62 mW |
| link words per cycle | at least 0.99 | 1.0000 (top's bench), 0.9993 (lane's bench) | bench run `workload` |
| lane samples per cycle | at least 2 | 2.0000 | bench run `workload` |
| DAQ words per cycle | at least 0.99 | 0.9945 | bench run `workload` |
| MBIST cycles, all 14 memories | at most 20,000 | 5,796 | bench run `mbist`, `make mbist-final` |
| coverage | 90% of lines and branches | lane 99.5% and 99.1%; top 99.3% and 98.3% | lane 33, top 55 |
| mutants | 85% caught | lane 26 of 30 (86.7%) in the whole, `--record` and `--release` runs; control 20 of 20, by its own bench `zsd_lane_tb`; top 28 of 30 (93%), control 16 of 20 | lane 33, top 55 |
| scan chains | 4 a lane, 4 at the top, at most 1,200 flops | 610, 610, 610 and 609 in each lane; 711 in each of the top's; 4,977 bits shift through all 20 chains of the final netlists | `doc/chain_map.rst`, `make dft-final` |
| four-state after reset | no control output unknown | passes on the RTL and on the final netlists (904 cycles) | `make dft-final` |
| sign-off | SIGNOFF PASS at both levels | lane 33 and top 55: PASS, and PASS with `--release`, nothing pending | `runs/release_1_5.rst` | both PASS, and PASS with `--release` |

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
whole sign-off, lane first, then the own checks. It runs outside CI. For
release 1.1 it took 218 minutes from a fresh clone of commit 53e7c87 on a
machine of 15 cores: the lane on four threads, 100 minutes to its views,
then the top on eight beside the lane's sign-off run. For 1.3 the lane took
87 minutes to its views in the working tree, and the top's route 46. A sign-off run that
fails stops it before the own checks.

Other targets:

| target | what it does |
|---|---|
| `make lane` | lane through synthesis, floorplan, power grid and placement |
| `make top` | lane, its placed abstract and timing views, then the top through placement |
| `make lane-cts` | the lane's clock tree with the early macro branch, repaired at both corners |
| `make lane-route` | global route with repair, antennas and filler cells, detailed route and the ECO stage, to `build/zsd_lane/6_final.odb` |
| `make lane-eco`, `make top-eco` | the sign-off's `parasitics` check on the routed database, then the ECO on its SPEF files and a second route, in rounds, each on the parasitics of the one before: the lane takes three, to `9_eco.odb`, then splits any clock net over the cells' fanout limit and buffers any macro output over 0.9 of its capacitance limit, `10_fanout.odb`; the top first repairs hold from `rst_n` in `shift` (`6_shift.odb`), takes five (the third to fifth with port-skew repair, the fourth and fifth with more buffering of slow edges, the fifth to a margin of 0.3 ns), to `11_eco.odb`, then straightens the Metal2 jogs at the FIFO pins and puts a VDD stripe down each channel between the lanes, `10_jogs.odb` |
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

Release 1.2 is commit e08fd55 (tag `v1.2`). Its RTL mends four faults
(`runs/release_1_2.rst`); its flow is 1.1's with an 85-row strip, a gate at
the top's global route of a tenth of the period, and a final top stage that
also adds the channels' VDD stripes and one hold delay cell. Lane 30 and top
51 were built from its files by the flow's make targets in a working tree,
and `make handoff` writes the views of both levels from those databases. To
rebuild it, clone the repository, check out `v1.2`, link `build` to an
empty folder and run `make signoff`, then `make handoff`; the same steps
with `v1.1` or `v1.0` rebuild the earlier releases. A clean `make signoff`
of 1.2 repeated lane 30 and the top through its clock tree bit for bit
before it was stopped (`runs/release_1_2.rst`).

Release 1.3 is commit 83a15fb (tag `v1.3`). Its RTL mends the MBIST
stop and the header hunt (`runs/release_1_3.rst`); its flow is 1.2's with a
fourth and a fifth top ECO round and without 1.2's hold delay cell. Lane 31 and top 52
were built from its files by the flow's make targets in a working tree. The
same steps with `v1.3` rebuild it.

Release 1.4 is commit 5a809d3 (tag `v1.4`). Its RTL mends the hunt
before a lane's first header since reset (`runs/release_1_4.rst`); its flow
is 1.3's with the lane's clock fanout stage (`flow/clock_fanout.tcl`). Lane
32 and top 53 were built from its files by the flow's make targets in a
working tree. The same steps with `v1.4` rebuild it.

Release 1.5 is tag `v1.5`. Its RTL mends the hunt after a corrupted
first header word whose number word passes the header test
(`runs/release_1_5.rst`); its flow is 1.4's with the macro load step in the
lane's last stage (`flow/macro_loads.tcl`). Lane 33 and top 55 were built
from its files by the flow's make targets in a working tree, from an empty
`build` folder. The same steps with `v1.5` rebuild it.

The figures below are each release's build and its sign-off runs (1.0:
`runs/signoff_runs.rst`; 1.1: `runs/clean_build.rst`; 1.2:
`runs/release_1_2.rst`; 1.3: `runs/release_1_3.rst`; 1.4:
`runs/release_1_4.rst`; 1.5: `runs/release_1_5.rst`). Power is the
benches' `workload` run at the typical corner.

| figure | 1.0 (lane 26, top 43) | 1.1 (lane 29, top 50) | 1.2 (lane 30, top 51) | 1.3 (lane 31, top 52) | 1.4 (lane 32, top 53) | 1.5 (lane 33, top 55) |
|---|---|---|---|---|---|---|
| die | 5132.16 x 1279.84 um, 4.01 to 1, 6,568,344 um2 | 5011.68 x 1270.08 um, 3.95 to 1, 6,365,235 um2 | 5030.88 x 1270.08 um, 3.96 to 1, 6,389,620 um2 | 5030.88 x 1270.08 um, 3.96 to 1, 6,389,620 um2 | 5030.88 x 1270.08 um, 3.96 to 1, 6,389,620 um2 | 5030.88 x 1270.08 um, 3.96 to 1, 6,389,620 um2 |
| lane setup, hold | +0.281 ns, +0.040 ns | +0.162 ns, +0.041 ns | +0.283 ns, +0.038 ns | +0.316 ns, +0.054 ns | +0.223 ns, +0.043 ns | +0.300 ns, +0.040 ns |
| top setup, hold | +0.176 ns, +0.108 ns | +0.427 ns, +0.114 ns | +0.412 ns, +0.101 ns | +0.226 ns, +0.056 ns | +0.330 ns, +0.088 ns | +0.313 ns, +0.110 ns |
| flat timing setup, hold | +0.025 ns, +0.037 ns | +0.126 ns, +0.036 ns | +0.188 ns, +0.034 ns | +0.009 ns, +0.025 ns | +0.096 ns, +0.037 ns | +0.117 ns, +0.031 ns |
| lane cells | 26,623 placed, 391,664 um2 | 26,364 placed, 389,584 um2 | 26,765 placed, 394,344 um2 | 26,967 placed, 396,944 um2 | 26,792 placed, 395,712 um2 | 27,041 placed, 396,760 um2 |
| top cells | 372,255 um2 | 19,460 placed, 373,039 um2 | 18,816 placed, 358,899 um2 | 19,530 placed, 370,426 um2 | 19,581 placed, 371,150 um2 | 19,515 placed, 370,426 um2 |
| power | lane 26.70 mW, top 134.74 mW | lane 25.78 mW, top 131.71 mW | lane 26.63 mW, top 134.42 mW | lane 25.98 mW, top 131.78 mW | lane 26.08 mW, top 132.66 mW | lane 26.13 mW, top 132.62 mW |
| summed IR drop | VDD 0.178%, VSS 0.192% | VDD 0.198%, VSS 0.212% | VDD 0.164%, VSS 0.212% | VDD 0.170%, VSS 0.171% | VDD 0.156%, VSS 0.150% | VDD 0.172%, VSS 0.150% |
| top port skew (slow, `func`), clock slew | 0.434 ns, 117.0 ps | 0.145 ns, 111.3 ps | 0.361 ns, 130.7 ps | 0.241 ns, 115.4 ps | 0.228 ns, 113.1 ps | 0.243 ns, 117.4 ps |
| antenna deck without its diode term | six gates over 200, worst 340.3 (top 43) | two gates over 200, worst 211.2, inside the lane | nothing marked | two gates just over 200, worst 201.8 (top 52) | one gate at 285.7, inside lane 1 on a top wire (top 53) | nothing marked (lane 33, top 55) |
| sign-off | lane PASS; top OPEN on the die area | both PASS, and PASS with `--release` | both PASS, and PASS with `--release` | both PASS, and PASS with `--release` | both PASS, and PASS with `--release` | both PASS, and PASS with `--release` |

## What is open

- No `make signoff` of 1.5 from a fresh clone has been run, nor of 1.4 or
  1.3; lane 33 and top 55 were built from an empty `build` folder in the
  working tree. That of 1.2
  repeated lane 30 bit for bit to `9_eco.odb` and the top through
  `5_cts.odb`, and passed the lane's sign-off, before it was stopped.
- Flat timing's least margins: setup +0.117 ns at the slow corner
  and hold +0.031 ns at the fast corner (lane 33 with top 55, the kit's
  Liberty); the flat run does not name the paths.
- The top's sign-off bench holds twelve runs at most, so the cases of the
  1.2, 1.3, 1.4 and 1.5 mends run there inside four combined cases: `mended` in
  place of `wrap`, and `mended_malformed`, `mended_mbist` and
  `mended_enable` in place of `malformed`, `mbist` and `enable`, each of
  which holds its host case word for word. The lane's bench holds twelve
  runs too, and runs `lane/first_header_hunt`, `lane/number_as_header` and
  `lane/error_buffers` inside `lane/header_hunt`.
  `make ci` also runs the mends' cases one by one.
- The top's mutant run catches 16 of its 20 control mutants (1.4: 17), over
  the bar of 70%. The survivors are `residual_valid` never reset in the
  predictors of lanes 0 and 2, `cfg_request` never reset in lane 3, and
  `payload && word_present` stuck at 1 in lane 1's parser; no case was
  written for them.
- The case with events of 8 blocks in `directory_rate` passes with 1.524
  samples a cycle against its bound of 1.5.
- A hunt that drops a far false header and then meets a second one within
  255 of it takes that one, and the lane then waits for that number,
  whatever it is; the specification gives the odds ("Malformed input").
- A lane that was disabled when an MBIST stop began and is enabled during it
  takes part only if it has a header and the stop event is raised after the
  enable, which no port shows.
- Not covered by a case: the enable written 5,740 cycles after an MBIST
  start, and two links that carry alternate events during a stop. The
  hunt's kept number is cleared at two places, either of which suffices, so
  a mutant of one of them cannot be caught.
- The reference model drops a far header of a hunting lane that is
  disabled, where the RTL holds it until the lane is enabled. The fragments
  are the same; no case covers the timing. The model has no MBIST stop, so
  the MBIST cases compare with the output of a run without it.
- The lane's useful skew puts clock buffers in front of its registers, and
  the top's ECO rounds put more in front of the builder's registers; they
  were last counted for lane 29 and top 50.
- The lane's mutant run catches 26 of 30 in lane 33's whole, `--record` and
  `--release` runs, one over the bar; the count moves with the proofs that
  finish in time.
- The lane's floorplan plans its cells as 1.41 times the synthesized area
  plus hold cells at the macro inputs, and the lane's cells came to 396,760
  um2, 1.4% over the 391,218 um2 planned (`make check-floorplan-final`).
- Sign-off's timing reads an older revision of the kit's Liberty than the
  flow does (Timing constraints, "Cell libraries"); the top's ECO times
  with the kit's, as flat timing does. Lane 33's sign-off reads setup
  +0.300 ns where flat timing, with the kit's Liberty, reads +0.117 ns on
  lane paths.
- The ECO rounds' clock clone feeds the clone from the driver's input net
  without checking that net's fanout, and the rounds judge macro pins on
  the parasitics of the database before them, so a round's own route can
  leave a macro output over its capacitance limit. The lane's last stage
  splits any clock net left over the fanout limit (`flow/clock_fanout.tcl`;
  none in lane 33) and buffers any macro output over 0.9 of its limit
  (`flow/macro_loads.tcl`; one in lane 33). The rounds themselves were not
  changed, since that would have meant running the lane's three rounds
  again. The top has no such stage; its sign-off finds no pin over a limit.
  The comment in `signoff/zsd_lane.toml` calls the final database the
  clock fanout split's; it was left as it is, since a change to that file
  restamps the lane's ECO rounds.
- The floorplan's aspect-ratio message prints its bounds to one decimal.
