#!/usr/bin/env python3
# ============================================================================
# check_ir.py : static IR drop of each level against its share
# ============================================================================

import argparse
import json
import math
import re
import sys

# Shares of the static drop, in percent of the supply
TILE_SHARE_PCT  = 1.0
TOP_SHARE_PCT   = 2.0
TOTAL_SHARE_PCT = 3.0

NUMBER          = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
DROP_TEXT       = re.compile(rf"^\s*(?P<pct>{NUMBER})\s*%\s*\(at most\s+{NUMBER}\)\s*,\s*(?P<mv>{NUMBER})\s*mV\b")


class Level:
    def __init__(self, name, path, share_pct):
        self.name = name
        self.path = path
        self.share_pct = share_pct
        self.design = None
        self.read = False
        self.supplies = set()
        self.drops = {}
        self.problems = []

    def fail(self, text):
        self.problems.append(f"{self.name}: {text}")


def read_level(level):
    if level.path is None:
        level.fail("no report given, so the level is not checked")
        return
    try:
        with open(level.path) as stream:
            report = json.load(stream)
    except FileNotFoundError:
        level.fail(f"report {level.path} is missing")
        return
    except (OSError, ValueError) as error:
        level.fail(f"report {level.path} cannot be read ({error})")
        return
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        level.fail(f"report {level.path} has no checks")
        return
    level.design = report.get("top")

    # supply nets
    checks = report["checks"]
    grid = checks.get("grid")
    if isinstance(grid, dict):
        for item in grid.get("items") or []:
            kind, _, net = str(item.get("name", "")).partition("/")
            if kind in ("fed", "connected") and net:
                level.supplies.add(net)

    # drop of each net
    ir = checks.get("ir")
    if not isinstance(ir, dict):
        reason = ", which sign-off did not run" if "ir" in (report.get("not_run") or []) else ""
        level.fail(f"report {level.path} has no ir section{reason}")
        return
    level.read = True
    for item in ir.get("items") or []:
        kind, _, net = str(item.get("name", "")).partition("/")
        if kind != "drop" or not net:
            if item.get("status") == "error":
                level.fail(f"sign-off could not run ir ({item.get('name')}): {item.get('text')}")
            continue
        level.supplies.add(net)
        text = str(item.get("text", ""))
        if item.get("status") == "error":
            level.fail(f"sign-off could not measure {net}: {text}")
            continue
        match = DROP_TEXT.match(text)
        if not match:
            level.fail(f"cannot parse drop/{net}: {text!r}")
            continue
        pct = float(match["pct"])
        mv = float(match["mv"])
        if not (math.isfinite(pct) and math.isfinite(mv)) or pct < 0 or mv < 0:
            level.fail(f"drop/{net} is not a drop: {text!r}")
            continue
        level.drops[net] = (mv, pct)
    if not level.supplies:
        level.fail(f"report {level.path} names no supply net")


def row(level, net, drop_mv, drop_pct, share_pct, result):
    margin = f"{share_pct - drop_pct:9.3f}" if drop_pct is not None else f"{'':9}"
    drop_mv = f"{drop_mv:8.2f}" if drop_mv is not None else f"{'':8}"
    drop_pct = f"{drop_pct:7.3f}" if drop_pct is not None else f"{'':7}"
    print(f"{level:<6} {net:<6} {drop_mv} {drop_pct} {share_pct:8.2f} {margin}  {result}")


def main():
    parser = argparse.ArgumentParser(description="Holds each level's static IR drop from sign-off's reports to its share.")
    parser.add_argument("tile_report", help="report.json of the tile's sign-off run")
    parser.add_argument("top_report", nargs="?", help="report.json of the top's sign-off run")
    arguments = parser.parse_args()

    tile = Level("tile", arguments.tile_report, TILE_SHARE_PCT)
    top = Level("top", arguments.top_report, TOP_SHARE_PCT)
    levels = (tile, top)
    for level in levels:
        read_level(level)
    problems = [problem for level in levels for problem in level.problems]

    if tile.design and tile.design == top.design:
        problems.append(f"both reports are of {tile.design}")

    nets = sorted(set().union(*(level.supplies for level in levels)))
    for level in levels:
        if level.read:
            problems += [f"{level.name}: no drop figure for {net}" for net in nets if net not in level.drops]

    # table
    for level in levels:
        print(f"{level.name:<6} {level.design or '-':<12} {level.path or '-'}")
    print()
    print(f"{'Level':<6} {'Net':<6} {'Drop mV':>8} {'Drop %':>7} {'Share %':>8} {'Margin %':>9}  Result")
    for level in levels:
        for net in nets:
            if net not in level.drops:
                row(level.name, net, None, None, level.share_pct, "missing")
                continue
            drop_mv, drop_pct = level.drops[net]
            within = drop_pct <= level.share_pct
            if not within:
                problems.append(f"{level.name}: {net} drops {drop_pct:.3f}%, over its share of {level.share_pct:g}%")
            row(level.name, net, drop_mv, drop_pct, level.share_pct, "pass" if within else "over")
    for net in nets:
        if net not in tile.drops or net not in top.drops:
            row("sum", net, None, None, TOTAL_SHARE_PCT, "incomplete")
            continue
        drop_mv = tile.drops[net][0] + top.drops[net][0]
        drop_pct = tile.drops[net][1] + top.drops[net][1]
        within = drop_pct <= TOTAL_SHARE_PCT
        if not within:
            problems.append(f"sum: {net} drops {drop_pct:.3f}% over both levels, over {TOTAL_SHARE_PCT:g}%")
        row("sum", net, drop_mv, drop_pct, TOTAL_SHARE_PCT, "pass" if within else "over")
    print()

    # verdict
    for problem in problems:
        print(problem)
    if problems:
        print(f"IR FAIL: {len(problems)} problem{'s' if len(problems) > 1 else ''}")
        return 1
    print("IR PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
