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

![routed top with its four lanes (top 32)](runs/zsd_top_eco.png)

<img src="runs/zsd_lane_eco.png" alt="routed lane (lane 20)" width="360">

Both levels are routed at full size, repaired on the sign-off's own
parasitics, streamed to GDS and run through the whole sign-off in every mode
at every corner (`runs/signoff_runs.rst`). Lane 20, built again from a clean
checkout, ends **SIGNOFF PASS** with its record. The top is **not signed
off**: top 32, on lane 20's views and GDS, after two ECO rounds and the
Metal2 jog stage (`9_jogs.odb`), passes every check but `electrical`:
15 antenna diodes beside lanes 1 to 3 on the configuration bus see up to
3.685 ns of slew at the slow corner against 2.507 ns. Timing, clocks, DRC,
LVS, antenna, the lane check (`levels`), mutants and the record pass. A
third ECO round with repeater chains for that bus did not finish its
route. The project's own flat timing misses setup by 0.026 ns inside lane
2. Every open item stands in `signoff/pending`.

The RTL is frozen: from commit 60c5ee7 on, a change to `rtl/` needs a
reason from a report, a review or a failing test.

## Targets and results

Figures are from the whole sign-off runs of lane 20 and top 32
(`runs/signoff_runs.rst`), unless a row names another run. Lane 20 is the
lane flow of commit 2ab690d from a clean checkout; its figures equal those
of the first lane 20 (lane 15's routed database through the ECO of commit
f2cadcf). Top 32 is the top flow of commit 0021ae6 through both ECO rounds
and the jog stage (`9_jogs.odb`), read with lane 20's views and GDS.

| target | limit | measured | run |
|---|---|---|---|
| clock period, `core_clk` | 7.518 ns, setup and hold not negative | lane: setup +0.098 ns (slow), hold +0.063 ns (fast); top: setup +0.276 ns and recovery +0.245 ns (slow), hold +0.065 ns (fast), removal +0.290 ns in `shift` (fast) | `runs/signoff_runs.rst` |
| flat timing across both levels | not negative in every mode and corner | lane 20 and top 32: func and mbist setup -0.026 ns (slow, inside lane 2, TNS -0.104 ns); hold +0.028 ns (fast); shift passes | `make flat-timing` |
| hold at the macro pins (R10) | not negative at every corner | lane: hold passes at every corner, worst +0.063 ns | lane 20 |
| lane utilization | 52% | 53.2% (cells 386,703 um2, macros 192,189 um2, core 1,087,985 um2) | lane 20 |
| lane cells | about 16,000 | 21,061 synthesized (18,651 logic cells), 26,131 placed | lane 20 |
| die | about 4:1 | 4784.64 x 1408.36 um, 3.4 to 1 | top 32 |
| DRC, LVS, antenna | none | lane 20: none, none, none; top 32: none, none (the lane inside taken from its passing run), none | `runs/signoff_runs.rst` |
| clock slew | 150 ps at the typical corner | lane 20: 124.7 ps; top 32: 111.96 ps | `runs/signoff_runs.rst` |
| slew, capacitance, fanout | the kit's limits | lane 20: pass; top 32: 15 pins over slew at the slow corner (3.685 ns against 2.507 ns), capacitance and fanout pass | `runs/signoff_runs.rst` |
| static IR drop | 3% a rail | lane 20: 0.099% (1.19 mV); top 32: VDD 0.210%, VSS 0.231%; lane 20 and top 32 added: VDD 0.210%, VSS 0.231% (0.309% and 0.307% with each level's worst added) | `make ir-total` |
| power | | lane 20: 15.19 mW, top 32: 88.73 mW with its four lanes, on the workload at the typical corner | lane 20, top 32 |
| link words per cycle | at least 0.99 | 1.0000 | bench run `workload` |
| lane samples per cycle | at least 2 | 2.0000 | bench run `workload` |
| DAQ words per cycle | at least 0.99 | 0.9945 | bench run `workload` |
| MBIST cycles, all 14 memories | at most 20,000 | 5,795 | bench run `mbist` |
| coverage | 90% of lines and branches | lane 99.5% and 99.0%; top 99.2% and 98.3% | `make ci` |
| mutants | 85% caught | lane 26 of 30 (87%) with its reset bench, 25 of 30 by the design's own bench; top 28 of 30 (93%), control 15 of 20 | lane 20, top 32 |
| scan chains | 4 a lane, 4 at the top, at most 1,200 flops | 601, 601, 601, 600 in each lane; 720, 720, 720, 718 at the top; 7 patterns shift through all 20 chains of lane 20's and top 32's final netlists | `doc/chain_map.rst`, `make scan-shift-final` |
| four-state after reset | no control output unknown | passes on the RTL and on lane 20's and top 32's sign-off netlists (904 cycles) | `make four-state-final` |
| sign-off | SIGNOFF PASS at both levels | lane 20: PASS; top 32: OPEN (electrical) | `signoff/pending` |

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
about three and a half hours: the lane on four threads, the top on eight.

Other targets:

| target | what it does |
|---|---|
| `make lane` | lane through synthesis, floorplan, power grid and placement |
| `make top` | lane, its placed abstract and timing views, then the top through placement |
| `make lane-cts` | the lane's clock tree with the early macro branch, repaired at both corners |
| `make lane-route` | global route with repair, antennas and filler cells, detailed route and the ECO stage, to `build/zsd_lane/6_final.odb` |
| `make lane-eco`, `make top-eco` | the sign-off's `parasitics` check on the routed database, then the ECO on its SPEF files and a second route: the lane's final database is `7_eco.odb`; the top first repairs hold from `rst_n` in `shift` (`6_shift.odb`), takes a second ECO on the first's parasitics, `8_eco.odb`, and straightens the Metal2 jogs at the FIFO pins, `9_jogs.odb`; `make top-eco3` adds a third round with repeater chains, `9_eco.odb` and `10_jogs.odb` |
| `make lane-gds`, `make lane-views` | the lane's GDS, and its abstract and Liberty for each corner, one session a corner |
| `make top-cts`, `make top-route` | the top's clock structure and its routing, with the routed lane's views |
| `make top-gds` | the top's GDS with the lane's layout in each lane instance |
| `make handoff-lane`, `make handoff-top` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode, under `build/handoff/` |
| `make signoff-lane`, `make signoff-top` | one level's whole sign-off run |
| `make flat-timing` | both levels' final netlists and parasitics in one sta session, every mode at both corners |
| `make ir-total` | static IR drop of the lane and the top added together, against 3% a rail |
| `make dft-final` | chain map, scan shift and four-state runs on the final netlists |
| `make study` | lane synthesis at 2, 3 and 4 samples a cycle |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
| `make scan-shift`, `make four-state` | the same runs on the placed and synthesized netlists |
| `make images` | the layout pictures under `runs/` |
| `tb/run.sh NAME` | one bench run by hand, or `all` |

Build products go to `build/`, which is best made a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench and the SRAM models with fault injection |
| `model/` | the reference model and the generator of the bench's cases |
| `tests/cases/` | generated cases (do not edit; run `model/gen_cases.py`) |
| `sdc/` | constraints of both levels for `func`, `mbist` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, constraints, design review |
| `runs/` | the runs table, run records and layout pictures |

## What is open

Every open item stands in `signoff/pending` with its figure and cause. In
short: the lane's mutants (25 of 30, the five survivors argued equivalent)
and its record; at the top (top 30), recovery and setup on the reset tree
from the top's synchronizer (-0.38 ns), setup on lane 3's outputs to the
builder (-0.13 ns), pins over slew and capacitance where the ECO's
`repair_design` buffered long nets to the lanes without seeing their wires,
one clock pin at 152 ps, one Metal2 spacing marker at a FIFO macro's south
edge, and flat timing (-1.16 ns, a scan input across the strip into lane 3,
and -0.010 ns of hold). The top's `lvs` and `levels` wait for the lane to
pass.

One item is the sign-off command's: at the top, its DRC deck checks inside
the kit's SRAMs that the lanes hold and finds 10,240 off-grid `metal1_pin`
shapes there, while the lane's own run, where the SRAMs are placed, takes
them as the kit's black boxes. It stands in `signoff/pending` as a `tool:`
row. No own check stands in for it: an own DRC run would repeat the
sign-off's deck. The lane's own run shows these SRAMs identical to the kit's
GDS and finds no marker with them as black boxes.
