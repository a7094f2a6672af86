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

![routed top with its four lanes (top 25)](runs/zsd_top_route.png)

<img src="runs/zsd_lane_final.png" alt="routed lane (lane 13)" width="360">

Both levels are routed at full size, streamed to GDS and run through the
whole sign-off in every mode at every corner: lane 13 and top 25 in
`runs/signoff_runs.rst`. It is **not signed off**: the lane fails on one
supply short between two macros, 0.23 ns of setup, five antenna nets and
macro-pin slew and capacitance; the top misses setup by 2.25 ns and hold by
0.16 ns and carries the lane's short. Every open item stands in
`signoff/pending`.

The RTL is frozen: from commit 60c5ee7 on, a change to `rtl/` needs a
reason from a report, a review or a failing test.

## Targets and results

Figures are from the whole sign-off runs of lane 13 (commit 8c9fb18 for its
ECO stage, 60c5ee7 before it) and top 25 (commit 33552c0), unless a row
names another run.

| target | limit | measured | run |
|---|---|---|---|
| clock period, `core_clk` | 7.518 ns, setup and hold not negative | lane: setup -0.232 ns (slow), hold +0.079 ns (fast); top: setup -2.251 ns (slow), hold -0.156 ns (fast) | `runs/signoff_runs.rst` |
| flat timing across both levels | not negative in every mode and corner | func and mbist setup -2.275 ns (slow), hold -0.098 ns (fast) in every mode | `make flat-timing` |
| hold at the macro pins (R10) | not negative at every corner | lane: hold passes at every corner, worst +0.079 ns | `runs/signoff_runs.rst` |
| lane utilization | 52% | 53.1% (cells 385,003 um2, macros 192,189 um2, core 1,087,985 um2) | lane 13 |
| lane cells | about 16,000 | 21,061 synthesized (18,651 logic cells) | lane 13 |
| die | about 4:1 | 4784.64 x 1378.36 um, 3.5 to 1 | top 25 |
| DRC, LVS, antenna | none | lane 13: 2 DRC markers, 1 LVS short, 5 antenna nets; lane 15: none, none, 3 (layout checks only); top: LVS clean at the top, 10 antenna nets | `runs/signoff_runs.rst` |
| static IR drop, lane and top added | 3% a rail | see `runs/signoff_runs.rst` | `make ir-total` |
| link words per cycle | at least 0.99 | 1.0000 | bench run `workload` |
| lane samples per cycle | at least 2 | 2.0000 | bench run `workload` |
| DAQ words per cycle | at least 0.99 | 0.9945 | bench run `workload` |
| MBIST cycles, all 14 memories | at most 20,000 | 5,795 | bench run `mbist` |
| coverage | 90% of lines and branches | lane 99.5% and 99.0% | `make ci` |
| scan chains | 4 a lane, 4 at the top, at most 1,200 flops | 601, 601, 601, 600 in each lane; 720, 720, 720, 718 at the top; shift passes on the final netlists | `doc/chain_map.rst`, `make scan-shift-final` |
| four-state after reset | no control output unknown | passes on the RTL and the final netlists | `make four-state-final` |
| sign-off | SIGNOFF PASS at both levels | FAIL at both levels | `signoff/pending` |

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
four to five hours on four threads.

Other targets:

| target | what it does |
|---|---|
| `make lane` | lane through synthesis, floorplan, power grid and placement |
| `make top` | lane, its placed abstract and timing views, then the top through placement |
| `make lane-cts` | the lane's clock tree with the early macro branch, repaired at both corners |
| `make lane-route` | global route with repair, antennas and filler cells, detailed route and the ECO stage, to `build/zsd_lane/6_final.odb` |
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
short: the lane's supply short between buffer 1 and the directory (mended in
the floorplan, lane 15), its 0.23 ns of setup, five antenna nets, macro-pin
slew and capacitance and clock slew at the typical corner; the top's setup
(2.25 ns) and hold (0.16 ns on the link inputs), its slew, capacitance and
antenna nets, and its views of the lane; the lane's mutants (25 of 30, the
five survivors argued equivalent); and the ECO stage's own extraction,
which read lane 13's setup 0.62 ns worse than the sign-off did.
