#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import os
import subprocess
import sys
import time
from collections import defaultdict

import numpy as np

from ir_map import draw, limits

PARTITION = "rbf_antenna"
TOP = "rbf_tx"
NETS = ("VDD", "VSS")
RAIL = {"VDD": "VDD drop", "VSS": "VSS bounce"}


def fail(message):
    print(f"ir in place: FAIL, {message}")
    sys.exit(2)


def read_tsv(path):
    with open(path) as file:
        return list(csv.DictReader(file, delimiter="\t"))


def read_drops(path, supply, net):
    drops = {}
    with open(path) as file:
        for row in csv.DictReader(file):
            volts = float(row["Voltage"])
            drops[row["Instance"].replace("\\", "")] = supply - volts if net == "VDD" else volts
    if not drops:
        fail(f"{path} holds no pin")
    return drops


def openroad(args, name, environment):
    log = os.path.join(args.work, "logs", f"{name}.log")
    settings = dict(os.environ, IR_WORK=args.work, IR_PARTITION=PARTITION, IR_SUPPLY=str(args.supply), **environment)
    with open(log, "w") as out:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 "scripts/ir_in_place.tcl"], env=settings, stdout=out, stderr=subprocess.STDOUT)
    lines = open(log).read().splitlines()
    for line in lines:
        if line.startswith("ir:") or line.startswith("Worstcase IR drop"):
            print(f"  {name}: {line}")
    if result.returncode != 0:
        print("\n".join(lines[-15:]))
        fail(f"the {name} step did not finish (log {log})")


def run_all(args, heading, jobs):
    # a redraw takes the results that the steps left in the work folder
    if args.redraw:
        return
    print(heading)
    with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
        for future in [pool.submit(openroad, args, name, environment) for name, environment in jobs]:
            future.result()


def nearest(points, targets):
    found = np.empty(len(points), dtype=int)
    for start in range(0, len(points), 2048):
        block = points[start:start + 2048]
        distance = ((block[:, None, :] - targets[None, :, :]) ** 2).sum(axis=2)
        found[start:start + 2048] = distance.argmin(axis=1)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--antenna-db")
    parser.add_argument("--top-db")
    parser.add_argument("--antenna-power", help="power/instances.tsv of the partition's sign-off run")
    parser.add_argument("--top-power", help="power/instances.tsv of the top's sign-off run")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True, help="every cell, at the margined power")
    parser.add_argument("--clock-limit-pct", type=float, required=True, help="clock cells, at the margined power")
    parser.add_argument("--power-margin", type=float, required=True,
                        help="the power at which the limits hold, over the measured power")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--full-scale-pct", type=float, help="drop drawn in red on the maps, in percent of the supply")
    parser.add_argument("--map", action="append", default=[], metavar="NET=PNG", help="where to draw a net's map")
    parser.add_argument("--run", help="the run named in the map titles")
    parser.add_argument("--redraw", action="store_true",
                        help="only draw the maps again from the results in the work folder, which is left as it is")
    args = parser.parse_args()
    started = time.time()

    maps = {net: os.path.join(args.work, f"ir_in_place_{net}.png") for net in NETS}
    for option in args.map:
        net, _, picture = option.partition("=")
        if net not in maps or not picture:
            fail(f"--map {option} names no net of {', '.join(NETS)} and picture")
        maps[net] = picture
    summary = os.path.join(args.work, "summary.txt")
    if not args.redraw:
        for option, path in (("--antenna-db", args.antenna_db), ("--top-db", args.top_db),
                             ("--antenna-power", args.antenna_power), ("--top-power", args.top_power)):
            if path is None:
                fail(f"{option} is not given")
            if not os.path.isfile(path):
                fail(f"{path} is missing")
        os.makedirs(os.path.join(args.work, "logs"), exist_ok=True)
        if os.path.exists(summary):
            os.remove(summary)

    # budgets at the measured power
    cell_pct = args.limit_pct / args.power_margin
    clock_pct = args.clock_limit_pct / args.power_margin
    top_pct = limits(TOP)["limits"]["ir_drop_pct"]
    partition_pct = limits(PARTITION)["limits"]["ir_drop_pct"]
    partition_clock_pct = clock_pct - top_pct
    macro_watts = {}
    for level in (PARTITION, TOP):
        for master, milliwatts in limits(level)["power"]["macro_mw"].items():
            macro_watts[master] = 1e-3 * milliwatts
    macro_list = " ".join(f"{master} {watts}" for master, watts in macro_watts.items())

    run_all(args, "ir in place: landings and cell power", [
        ("landings", {"IR_STEP": "landings", "IR_DB": args.top_db}),
        (f"cells_{PARTITION}", {"IR_STEP": "cells", "IR_DB": args.antenna_db, "IR_POWER": args.antenna_power,
                                "IR_MACRO_WATTS": macro_list}),
        (f"cells_{TOP}", {"IR_STEP": "cells", "IR_DB": args.top_db, "IR_POWER": args.top_power,
                          "IR_MACRO_WATTS": macro_list}),
    ])
    landings = defaultdict(list)
    for row in read_tsv(os.path.join(args.work, "landings.tsv")):
        landings[row["instance"], row["net"]].append(row)
    copies = sorted({instance for instance, _ in landings})
    for rows in landings.values():
        rows.sort(key=lambda row: tuple(int(row[key]) for key in ("x0", "y0", "x1", "y1")))
    cells = {level: read_tsv(os.path.join(args.work, f"{level}.cells.tsv")) for level in (PARTITION, TOP)}
    placed = {row["instance"]: row for row in cells[TOP] if row["kind"] == "block"}

    # copies with the same landings share one analysis of the partition
    analysis = {}
    for net in NETS:
        seen = {}
        for copy in copies:
            key = tuple((row["x0"], row["y0"], row["x1"], row["y1"]) for row in landings[copy, net])
            analysis[copy, net] = seen.setdefault(key, copy)
    analyzed = sorted({(source, net) for (copy, net), source in analysis.items()}, key=lambda item: (item[1], item[0]))
    run_all(args, "ir in place: partition fed at the landings",
            [(f"{PARTITION}_{copy}_{net}", {"IR_STEP": "partition", "IR_DB": args.antenna_db,
                                            "IR_INSTANCE": copy, "IR_NET": net})
             for copy, net in analyzed])

    # Each cell draws its current at the landing nearest to it, and each SRAM
    # at the landings over it.
    loads = [cell for cell in cells[PARTITION] if cell["kind"] in ("cell", "sram")]
    boxes = np.array([[float(cell[key]) for key in ("x0", "y0", "x1", "y1")] for cell in loads])
    centers = (boxes[:, :2] + boxes[:, 2:]) / 2
    amps = np.array([float(cell["watts"]) for cell in loads]) / args.supply
    sram = np.array([cell["kind"] == "sram" for cell in loads])
    clock = np.array([cell["clock"] == "1" for cell in loads])
    feed = {}
    current = {}
    for copy, net in analyzed:
        rows = landings[copy, net]
        points = np.array([[float(row[low]) + float(row[high]) for low, high in (("x0", "x1"), ("y0", "y1"))]
                           for row in rows]) / 2e3
        feed[copy, net] = nearest(centers, points)
        current[copy, net] = np.bincount(feed[copy, net][~sram], amps[~sram], minlength=len(rows))
        for box, share in zip(boxes[sram], amps[sram]):
            over = (points[:, 0] >= box[0]) & (points[:, 0] <= box[2]) & \
                   (points[:, 1] >= box[1]) & (points[:, 1] <= box[3])
            if not over.any():
                over[nearest(np.array([(box[:2] + box[2:]) / 2]), points)[0]] = True
            current[copy, net][over] += share / over.sum()
    if not args.redraw:
        for net in NETS:
            with open(os.path.join(args.work, f"landings.{net}.tsv"), "w") as out:
                out.write("instance\tindex\tx\ty\tamps\n")
                for copy in copies:
                    for row, amps_drawn in zip(landings[copy, net], current[analysis[copy, net], net]):
                        out.write(f"{copy}\t{row['index']}\t{row['x']}\t{row['y']}\t{amps_drawn:.6e}\n")
    print(f"ir in place: each partition copy draws {1e3 * amps.sum():.2f} mA a rail")

    run_all(args, "ir in place: top fed at the bumps",
            [(f"{TOP}_{net}", {"IR_STEP": "top", "IR_DB": args.top_db, "IR_NET": net}) for net in NETS])
    assumptions = [line for line in open(os.path.join(args.work, "logs", f"{TOP}_{NETS[0]}.log")).read().splitlines()
                   if line.startswith("ir: M8 and M9")]

    # each level's share and the sums in place
    percent = 100 / args.supply
    lines = [line[len("ir: "):] for line in assumptions]
    verdicts = []

    def report(part, drop, limit, where, judged=True):
        within = drop * percent <= limit
        if judged:
            verdicts.append(within)
            verdict = f"{'pass' if within else 'FAIL'} ({limit:.1f}%)"
        else:
            verdict = f"{'within' if within else 'over'} share ({limit:.1f}%)"
        lines.append(f"  {part:36s} {1e3 * drop:6.2f} mV {drop * percent:5.2f}%  {verdict:20s} {where}")

    points_of = {}
    for net in NETS:
        lines.append(f"{RAIL[net]} at {args.supply} V")
        top = read_drops(os.path.join(args.work, f"{TOP}.{net}.voltage.csv"), args.supply, net)
        points = []

        landing_drop = {copy: np.array([top[f"ir_landing_{copy}_{row['index']}"] for row in landings[copy, net]])
                        for copy in copies}
        worst = max(copies, key=lambda copy: landing_drop[copy].max())
        report("top, bumps to partition pins", landing_drop[worst].max(), top_pct, f"{worst} landings", False)
        own = [cell for cell in cells[TOP] if cell["kind"] == "cell" and cell["instance"] in top]
        if not own:
            fail(f"the top's {net} analysis gives no cell of its own")
        worst = max(own, key=lambda cell: top[cell["instance"]])
        report("top cells", top[worst["instance"]], cell_pct, worst["instance"])
        clocks = [cell for cell in own if cell["clock"] == "1"]
        if clocks:
            worst = max(clocks, key=lambda cell: top[cell["instance"]])
            report("top clock cells", top[worst["instance"]], clock_pct, worst["instance"])
        else:
            lines.append("  top clock cells: none")
        points += [((float(cell["x0"]) + float(cell["x1"])) / 2, (float(cell["y0"]) + float(cell["y1"])) / 2,
                    top[cell["instance"]]) for cell in own]

        for copy in copies:
            source = analysis[copy, net]
            drops = read_drops(os.path.join(args.work, f"{source}.{net}.voltage.csv"), args.supply, net)
            inside = np.array([drops.get(cell["instance"], np.nan) for cell in loads])
            standard = ~sram & ~np.isnan(inside)
            if not standard.any() or not (clock & standard).any():
                fail(f"the {net} analysis of {copy} gives no standard cell or no clock cell")
            if source == copy:
                index = np.nanargmax(np.where(standard, inside, np.nan))
                report(f"partition {copy}, pins to cells", inside[index], partition_pct,
                       loads[index]["instance"], False)
                index = np.nanargmax(np.where(clock & standard, inside, np.nan))
                report(f"partition {copy}, clock cells", inside[index], partition_clock_pct,
                       loads[index]["instance"], False)
            total = inside + landing_drop[copy][feed[source, net]]
            index = np.nanargmax(np.where(standard, total, np.nan))
            report(f"in place {copy}", total[index], cell_pct, loads[index]["instance"])
            index = np.nanargmax(np.where(clock & standard, total, np.nan))
            report(f"in place {copy}, clock cells", total[index], clock_pct, loads[index]["instance"])

            # partition coordinates to the top's
            box = placed[copy]
            x0, y0, x1, y1 = (float(box[key]) for key in ("x0", "y0", "x1", "y1"))
            x = x1 - centers[standard, 0] if box["orient"] in ("MY", "R180") else x0 + centers[standard, 0]
            y = y1 - centers[standard, 1] if box["orient"] in ("MX", "R180") else y0 + centers[standard, 1]
            points += list(zip(x, y, total[standard]))
        points_of[net] = points

    full_scale_pct = cell_pct if args.full_scale_pct is None else args.full_scale_pct
    for net, points in points_of.items():
        title = " ".join(word for word in (TOP, "in place", net, args.run) if word)
        notes = {"Title": title, "Source": f"in-place IR results in {args.work}", "Software": "scripts/ir_in_place.py"}
        draw(points, maps[net], args.supply, full_scale_pct, title, notes=notes)
        lines.append(f"{RAIL[net]} map in {maps[net]}, red at {full_scale_pct:.1f}% and above")
    passed = all(verdicts)
    if args.redraw:
        print("\n".join(lines + [f"ir in place: maps drawn again from {args.work} in {time.time() - started:.0f} s"]))
        return
    lines.append(f"ir in place: {'PASS' if passed else 'FAIL'} in {time.time() - started:.0f} s")
    with open(summary, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
