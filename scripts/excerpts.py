#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = (("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m40C"))
CHECKS = ("setup", "hold")
EDGES = (("slice to top", "from_slices"), ("top to slice", "into_slices"))


class Missing(Exception):
    pass


def read(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Missing(f"{path} missing or empty")
    return path.read_text()


# path tables of a timing report, as (group, slack, start, end, text)
def paths_of(path):
    found = []
    block = None
    for line in read(path).splitlines():
        if line.startswith("Startpoint:"):
            if block is not None:
                raise Missing(f"{path}: a path table has no slack line")
            block = []
        if block is None:
            continue
        block.append(line)
        slack = re.match(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if slack:
            text = "\n".join(block)
            group = re.search(r"^Path Group: (.+)$", text, re.M)
            start = re.search(r"^Startpoint: (\S+)", text, re.M)
            end = re.search(r"^Endpoint: (\S+)", text, re.M)
            if not (group and start and end):
                raise Missing(f"{path}: path table without group, startpoint or endpoint")
            found.append((group.group(1), float(slack.group(1)), start.group(1), end.group(1), text))
            block = None
    if block is not None:
        raise Missing(f"{path}: a path table has no slack line")
    if not found:
        raise Missing(f"{path}: no path tables")
    return found


def worst_by_group(path):
    worst = {}
    for entry in paths_of(path):
        group = entry[0]
        if group not in worst or entry[1] < worst[group][1]:
            worst[group] = entry
    return [worst[group] for group in sorted(worst)]


def table(rows, heading):
    widths = [max(len(str(row[i])) for row in rows + [heading]) for i in range(len(heading) - 1)]
    lines = []
    for row in [heading] + rows:
        cells = [str(cell).ljust(width) for cell, width in zip(row, widths)]
        lines.append("  ".join(cells + [str(row[-1])]).rstrip())
    return lines


def verdict_of(folder):
    report = read(folder / "report.json")
    try:
        return json.loads(report)["verdict"]
    except (ValueError, KeyError) as error:
        raise Missing(f"{folder / 'report.json'}: no verdict ({error})")


def level_paths(level, run, commit, folder, mode):
    verdict = verdict_of(folder)
    rows = []
    tables = []
    for corner, corner_folder in CORNERS:
        for check in CHECKS:
            for group, slack, start, end, text in worst_by_group(folder / "timing" / mode / corner_folder / f"{check}.rpt"):
                rows.append((corner, check, group, f"{slack:.4f}", f"{start} -> {end}"))
                tables += ["", f"{corner} {check}, path group {group}", "", text]
    lines = [f"{run} {level} at {commit}: sign-off timing in the {mode} mode, worst setup and hold path of each path group "
             f"at the slow and fast corners ({folder}, SIGNOFF {verdict})", ""]
    lines += table(rows, ("corner", "check", "group", "slack", "path"))
    return lines + tables


def flat_edges(top_run, slice_run, commit, folder):
    rows = []
    tables = []
    failed = []
    for mode in MODES:
        for corner, _ in CORNERS:
            run = folder / f"{mode}-{corner}"
            if read(run / "status").strip() != "0":
                failed.append(f"{mode}-{corner}")
            for check in CHECKS:
                for side, name in EDGES:
                    found = paths_of(run / f"{check}_edge_{name}.rpt")
                    group, slack, start, end, text = min(found, key=lambda entry: entry[1])
                    rows.append((mode, corner, check, side, group, f"{slack:.3f}", f"{start} -> {end}"))
                    # setup matters at the slow corner and hold at the fast one
                    if (check, corner) in (("setup", "slow"), ("hold", "fast")):
                        tables += ["", f"{mode} {corner} {check}, {side}", "", text]
    status = f"runs failed: {' '.join(failed)}" if failed else "every run passed"
    lines = [f"{top_run} rfs_top with four {slice_run} slices at {commit}: flat timing ({folder}, {status}), "
             f"worst path across the slice edge in each direction", ""]
    lines += table(rows, ("mode", "corner", "check", "edge", "group", "slack", "path"))
    lines += ["", "Path tables of setup at the slow corner and hold at the fast corner."]
    return lines + tables


def route_summary(level, run, commit, log):
    text = read(log)
    lines = text.splitlines()

    def table_after(code):
        starts = [index for index, line in enumerate(lines) if code in line]
        if not starts:
            raise Missing(f"{log}: no {code} table")
        start = starts[-1]
        for end in range(start + 1, len(lines)):
            if lines[end].startswith("Total") or lines[end].strip() == "":
                return lines[start:end + 1]
        raise Missing(f"{log}: {code} table cut short")

    resources = table_after("GRT-0053")[:-1]
    congestion = table_after("GRT-0096")
    total = congestion[-1].split()
    if total[0] != "Total" or not total[-1].isdigit():
        raise Missing(f"{log}: congestion table has no total overflow")
    extra = len(re.findall(r"GRT-0102\] Start extra iteration", text))
    others = [line for line in lines if re.search(r"GRT-(0018|0014)\]|WARNING GRT|ERROR GRT", line)]
    if len(others) < 2:
        raise Missing(f"{log}: no wire length or routed net count")
    head = [f"{run} {level} at {commit}: final global route ({log}), total overflow {total[-1]}, "
            f"{extra} extra iterations to remove overflow", ""]
    return head + resources + [""] + congestion + [""] + others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--slice-signoff")
    parser.add_argument("--top-signoff")
    parser.add_argument("--flat")
    parser.add_argument("--out", default="runs/excerpts")
    args = parser.parse_args()

    build = Path(args.build)
    signoff = {
        "rfs_slice": Path(args.slice_signoff or build / "signoff/rfs_slice"),
        "rfs_top": Path(args.top_signoff or build / "signoff/rfs_top"),
    }
    runs = {"rfs_slice": args.slice_run, "rfs_top": args.top_run}
    flat = Path(args.flat or build / "timing/flat")
    out = Path(args.out)

    # every excerpt is gathered before any is written
    excerpts = {}
    try:
        for level, run in runs.items():
            for mode in MODES:
                excerpts[f"{run}_{level}_{mode}_paths.txt"] = level_paths(level, run, args.commit, signoff[level], mode)
            log = build / "flow/logs/ihp-sg13g2" / level / "base/5_1_grt.log"
            excerpts[f"{run}_{level}_route.txt"] = route_summary(level, run, args.commit, log)
        excerpts[f"{args.top_run}_flat_edge.txt"] = flat_edges(args.top_run, args.slice_run, args.commit, flat)
    except Missing as error:
        print(f"excerpts: FAIL {error}")
        return 1

    out.mkdir(parents=True, exist_ok=True)
    for name, lines in excerpts.items():
        (out / name).write_text("\n".join(lines) + "\n")
        print(f"{out / name}: {sum(len(line.splitlines()) or 1 for line in lines)} lines")
    print("excerpts: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
