#!/usr/bin/env python3
"""Static IR drop of the top and a lane added together, for each rail."""

import argparse
import csv
import json
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"


class Failure(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="build/signoff/zsd_top", help="the top's whole sign-off run")
    parser.add_argument("--lane", default="build/signoff/zsd_lane", help="the lane's whole sign-off run")
    parser.add_argument("--lanes", default="u_lane0 u_lane1 u_lane2 u_lane3", help="lane instances in the top")
    parser.add_argument("--rails", default="VDD VSS")
    parser.add_argument("--liberty", default=str(KIT / "sg13g2_stdcell_typ_1p20V_25C.lib"),
                        help="Liberty of the power corner, for the supply voltage")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--out", default="build/checks/ir_total.txt")
    return parser.parse_args()


def supply_volts(liberty):
    try:
        with open(liberty, errors="replace") as stream:
            head = stream.read(200_000)
    except OSError as error:
        raise Failure(f"cannot read {liberty}: {error.strerror}")
    found = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", head)
    if not found:
        raise Failure(f"{liberty} states no nom_voltage")
    return float(found[1])


def drops_reported(run, rails):
    """{rail: (drop in % of the supply, drop in mV, where)} from the ir check of a run's report.json."""
    path = Path(run) / "report.json"
    try:
        report = json.loads(path.read_text())
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is no JSON: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise Failure(f"{path} has no ir check (not run: {', '.join(report.get('not_run', [])) or 'none'})")
    items = {item.get("name"): item for item in check.get("items", []) if isinstance(item, dict)}
    found = {}
    for rail in rails:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise Failure(f"{path}: the ir check has no item drop/{rail}")
        if item.get("status") not in ("pass", "fail"):
            raise Failure(f"{path}: drop/{rail} is {item.get('status')}: {item.get('text')}")
        text = item.get("text", "")
        parts = re.match(r"([-+\d.eE]+) % \(at most [-+\d.eE]+\), ([-+\d.eE]+) mV at (.+) \(", text)
        if not parts:
            raise Failure(f"{path}: cannot read drop/{rail}: {text!r}")
        found[rail] = (float(parts[1]), float(parts[2]), parts[3])
    return found


def drops_at_instances(run, rail, volts, instances):
    """{instance: worst drop in mV at its supply pins} from a run's ir/RAIL.voltage.csv."""
    path = Path(run) / "ir" / f"{rail}.voltage.csv"
    worst = {}
    try:
        with open(path, newline="") as stream:
            rows = csv.DictReader(stream)
            if not rows.fieldnames or not {"Instance", "Voltage"} <= set(rows.fieldnames):
                raise Failure(f"{path} has no Instance and Voltage columns")
            for row in rows:
                name = row["Instance"].replace("\\", "")
                if name not in instances:
                    continue
                try:
                    voltage = float(row["Voltage"])
                except (TypeError, ValueError):
                    raise Failure(f"{path}: {name} has the voltage {row['Voltage']!r}")
                drop = 1e3 * abs(voltage - (volts if rail != "VSS" else 0.0))
                worst[name] = max(drop, worst.get(name, 0.0))
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if missing := [name for name in instances if name not in worst]:
        raise Failure(f"{path} has no row for {', '.join(missing)}")
    return worst


def main():
    options = arguments()
    rails, lanes = options.rails.split(), options.lanes.split()
    header = f"{'rail':5} {'top_mV':>8} {'at_lane_mV':>11} {'lane_mV':>8} {'total_mV':>9} {'total_%':>8} {'limit_%':>8}  result"
    title = ("Static IR drop of the top and a lane together. The total is the top's drop at the worst lane's\n"
             "supply pins plus the lane's own worst drop, or the top's own worst drop where that is larger.")
    lines, failed = [title, header], False
    try:
        volts = supply_volts(options.liberty)
        top = drops_reported(options.top, rails)
        lane = drops_reported(options.lane, rails)
        for rail in rails:
            # The run's own share and millivolts must agree on the supply, or the
            # voltage files below would be read against the wrong one.
            share, millivolts, _ = top[rail]
            if share > 0 and abs(millivolts / share * 100 / 1e3 - volts) > 0.02 * volts:
                raise Failure(f"the top's drop/{rail} gives {millivolts} mV as {share} %, which is not of {volts} V")
        for rail in rails:
            # Each lane's cells see the top's drop at that lane's supply pins and
            # the lane's own worst drop below them. The top's own cells see only
            # the top's drop.
            at_lanes = drops_at_instances(options.top, rail, volts, lanes)
            worst_lane = max(at_lanes, key=at_lanes.get)
            lane_mv = lane[rail][0] / 100 * volts * 1e3
            top_mv = top[rail][0] / 100 * volts * 1e3
            total_mv = max(top_mv, at_lanes[worst_lane] + lane_mv)
            total_pct = total_mv / (volts * 1e3) * 100
            result = "pass" if total_pct <= options.limit_pct else "FAIL"
            failed |= result != "pass"
            lines.append(f"{rail:5} {top_mv:8.2f} {at_lanes[worst_lane]:11.2f} {lane_mv:8.2f} {total_mv:9.2f} "
                         f"{total_pct:8.3f} {options.limit_pct:8.2f}  {result}")
            lines.append(f"      worst at the pins of {worst_lane}, and the top's worst plus the lane's worst is "
                         f"{top_mv + lane_mv:.2f} mV ({(top_mv + lane_mv) / (volts * 1e3) * 100:.3f} %)")
        lines.append(f"supply {volts:g} V from {options.liberty}")
    except Failure as error:
        lines.append(f"FAIL {error}")
        failed = True
    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    Path(options.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
