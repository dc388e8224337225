#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DRC = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"

# layer, global rules (min, max), window rules (min, max), as the kit's deck names them
LAYERS = [
    ("Activ", ("AFil.g", "AFil.g1"), ("AFil.g2", "AFil.g3")),
    ("GatPoly", ("GFil.g", None), None),
    ("Metal1", ("M1.j", "M1.k"), ("M1Fil.h", "M1Fil.k")),
    ("Metal2", ("M2.j", "M2.k"), ("M2Fil.h", "M2Fil.k")),
    ("Metal3", ("M3.j", "M3.k"), ("M3Fil.h", "M3Fil.k")),
    ("Metal4", ("M4.j", "M4.k"), ("M4Fil.h", "M4Fil.k")),
    ("Metal5", ("M5.j", "M5.k"), ("M5Fil.h", "M5Fil.k")),
    ("TopMetal1", ("TM1.c", "TM1.d"), None),
    ("TopMetal2", ("TM2.c", "TM2.d"), None),
    ("LBE", (None, "LBE.i"), None),
]


def fail(message):
    print(f"density: FAIL {message}")
    sys.exit(1)


def rule_values():
    # the deck's own order: the kit's defaults, overridden by the process file
    values = json.loads((DRC / "rule_decks/sg13g2_tech_default.json").read_text())["drc_rules"]
    process = DRC / "../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json"
    if process.is_file():
        values.update(json.loads(process.read_text()).get("drc_rules", {}))
    return values


def window_limits(values, rules):
    if rules[0].startswith("AFil"):
        return values["AFil_g2"], values["AFil_g3"], values["AFil_g_w"]
    return values["MFil_h"], values["MFil_k"], values["MFil_h_w"]


def markers(lyrdb):
    found = {}
    root = ElementTree.parse(lyrdb).getroot()
    for item in root.find("items"):
        category = item.find("category").text.strip("'")
        ratio = None
        for value in item.find("values"):
            match = re.search(r"ratio_percent\s*:\s*(-?[\d.]+)", value.text or "")
            if match:
                ratio = float(match.group(1))
        found.setdefault(category, []).append(ratio)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    gds = Path(args.gds)
    out = Path(args.out)
    if not gds.is_file():
        fail(f"{gds} missing")
    if not (DRC / "run_drc.py").is_file():
        fail(f"kit deck missing: {DRC / 'run_drc.py'}")
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    # The deck exits 1 on any marker, and an unfilled block has many, so only the
    # report tells a finished run from a failed one.
    command = [sys.executable, str(DRC / "run_drc.py"), f"--path={gds}", f"--topcell={args.top}", "--density_only",
               f"--density_thr={args.threads}", f"--run_dir={out}"]
    with open(out / "run.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status not in (0, 1):
        fail(f"run_drc.py exited with {status}, see {out / 'run.log'}")
    logs = list(out.glob("*_density.log"))
    lyrdbs = list(out.glob("*_density.lyrdb"))
    if len(logs) != 1 or len(lyrdbs) != 1:
        fail(f"deck log or marker file missing in {out} (exit {status})")
    text = logs[0].read_text()

    area = re.search(r"Total Area\s*=\s*([\d.]+)", text)
    if not area or "Density Report" not in text:
        fail(f"{logs[0]} has no density report")
    boundary = "layout extent, no prBoundary or seal ring"
    if "Using prBoundary" in text:
        boundary = "prBoundary"
    elif "Using EdgeSeal" in text:
        boundary = "seal ring boundary"
    figures = {}
    for layer, _, _ in LAYERS:
        match = re.search(rf"{layer}\s+Density % =\s*([\d.]+)%", text)
        if not match:
            fail(f"{logs[0]}: no density of {layer}")
        figures[layer] = float(match.group(1))
    found = markers(lyrdbs[0])
    values = rule_values()

    def limit(rule):
        if rule is None:
            return None
        key = rule.replace(".", "_")
        key = re.sub(r"^M[2-5]_", "Mn_", key)
        return values[key] * 100.0

    lines = [f"{args.top} density, kit deck density.drc on {gds}",
             f"area {float(area.group(1)):.0f} um2 ({boundary})",
             f"{'layer':<10} {'density':>8}  {'global rule':<22} {'result':<8} windows"]
    for layer, global_rules, window_rules in LAYERS:
        low, high = (limit(rule) for rule in global_rules)
        density = figures[layer]
        rule_text = f"{low:.2f} to {high:.2f}%" if low is not None and high is not None else \
            (f"min {low:.2f}%" if low is not None else f"max {high:.2f}%")
        broken = [rule for rule in global_rules if rule and rule in found]
        result = "below" if global_rules[0] in broken else "above" if global_rules[1] in broken else "within"
        windows = "no window rule"
        if window_rules:
            window_low, window_high, size = window_limits(values, window_rules)
            below = [ratio for ratio in found.get(window_rules[0], []) if ratio is not None]
            above = [ratio for ratio in found.get(window_rules[1], []) if ratio is not None]
            windows = f"{window_low * 100:.0f} to {window_high * 100:.0f}% per {size:.0f} um: "
            if below:
                windows += f"{len(below)} below, lowest {min(below):.2f}%"
            elif above:
                windows += f"{len(above)} above, highest {max(above):.2f}%"
            else:
                windows += "none outside"
        lines.append(f"{layer:<10} {density:>7.2f}%  {rule_text:<22} {result:<8} {windows}")
    known = {rule for _, global_rules, window_rules in LAYERS for rule in global_rules + (window_rules or ()) if rule}
    others = sorted(rule for rule in found if rule not in known)
    lines.append(f"other markers: {', '.join(f'{rule} {len(found[rule])}' for rule in others) if others else 'none'}")

    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
