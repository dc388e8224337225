#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = {
    "rfs_slice": ["RM_IHPSG13_2P_512x32_c2_bm_bist.v"],
    "rfs_top": ["RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_512x16_c2_bm_bist.v"],
}
SRAM_CORE = "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]$.]+)\s*\)")


class CannotRun(Exception):
    pass


def need_file(path, what):
    if not Path(path).is_file():
        raise CannotRun(f"{what} {path} is missing")
    return Path(path)


def run(command, log, cwd=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT)
        except OSError as error:
            raise CannotRun(f"{command[0]}: {error}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CannotRun(f"{command[0]} exited with {result.returncode}, see {log}\n  " + "\n  ".join(tail))


# chain reports of the flow
def slice_lengths(report):
    lengths = {}
    for line in need_file(report, "slice chain report").read_text().splitlines():
        if not line.strip():
            continue
        match = re.match(r"chain (\d+) length (\d+) first \S+ last \S+$", line)
        if not match:
            raise CannotRun(f"unparsed line in {report}: {line}")
        lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != [0, 1, 2, 3]:
        raise CannotRun(f"{report} lists chains {sorted(lengths)}, not 0 to 3")
    return lengths


def top_lengths(report, slice_chains):
    lengths = {}
    own = 0
    for line in need_file(report, "top chain report").read_text().splitlines():
        if not line.strip():
            continue
        joined = re.match(r"chain (\d+) top flops (\d+) after u_slice(\d)/scan_out\[(\d)\]$", line)
        alone = re.match(r"chain (\d+) apb flops (\d+)$", line)
        if joined:
            chain, flops, instance, pin = (int(group) for group in joined.groups())
            # the RTL links scan_in[chain] to slice scan_in[pin - 1], slice scan_out[pin - 1] to scan_in[pin],
            # and slice scan_out[pin] to the port, ahead of which the top's own flops stand
            if instance != chain // 2 or pin != 2 * (chain % 2) + 1:
                raise CannotRun(f"chain {chain} leaves u_slice{instance}/scan_out[{pin}], which the RTL does not reach from scan_in[{chain}]")
            lengths[chain] = slice_chains[pin - 1] + slice_chains[pin] + flops
        elif alone:
            chain, flops = int(alone.group(1)), int(alone.group(2))
            lengths[chain] = flops
        else:
            raise CannotRun(f"unparsed line in {report}: {line}")
        own += flops
    if sorted(lengths) != list(range(9)):
        raise CannotRun(f"{report} lists chains {sorted(lengths)}, not 0 to 8")
    return lengths, own


def count_flops(netlist):
    text = need_file(netlist, "netlist").read_text()
    return len(re.findall(r"^\s*sg13g2_sdf\w+\s", text, re.MULTILINE))


# cell models from Liberty
def cell_models(out, liberty):
    need_file(liberty, "Liberty")
    models = out / "cells.v"
    script = f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"
    run(["yosys", "-q", "-p", script], out / "cells.log")
    return models


def simulate(level, netlists, lengths, out, models, jobs):
    work = out / level
    work.mkdir(parents=True, exist_ok=True)
    sources = [models, ROOT / "tests/scan/sg13g2_slgcp_1.v"]
    sources += [need_file(KIT / "sg13g2_sram/verilog" / name, "SRAM model") for name in SRAM_MODELS[level]]
    sources += [need_file(KIT / "sg13g2_sram/verilog" / SRAM_CORE, "SRAM model")]
    sources += [Path(netlist).resolve() for netlist in netlists]
    sources += [ROOT / "tests/scan/scan_flush_tb.sv"]
    defines = ["+define+FUNCTIONAL"]
    if level == "rfs_top":
        defines.append("+define+SCAN_LEVEL_TOP")
    command = ["verilator", "--binary", "--timing", "-O1", "-j", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-Wno-TIMESCALEMOD", "-Wno-MODDUP",
               "--top-module", "scan_flush_tb", "--Mdir", str(work / "obj"), "-o", "flush",
               *defines, *[str(source) for source in sources]]
    run(command, work / "build.log")
    plusargs = [f"+length{chain}={lengths[chain]}" for chain in sorted(lengths)]
    run([str(work / "obj" / "flush"), *plusargs], work / "run.log")

    results = {}
    finished = False
    for line in (work / "run.log").read_text().splitlines():
        match = re.match(r"scan_flush: chain (\d+) expected (\d+) measured (-?\d+) wrong (\d+) of (\d+) first (-?\d+)$", line)
        if match:
            results[int(match.group(1))] = [int(group) for group in match.groups()[1:]]
        elif line.startswith("scan_flush: ERROR"):
            raise CannotRun(f"{level} bench: {line}")
        elif line == "scan_flush: done":
            finished = True
    if not finished or sorted(results) != sorted(lengths):
        raise CannotRun(f"{level} bench did not report every chain, see {work / 'run.log'}")
    return results


# One link skips a flop, for the fault run. The first flop whose two predecessors are flops
# is linked straight to the earlier one, so its chain loses one flop and the data still flows.
def break_link(source, target):
    lines = source.read_text().splitlines(keepends=True)

    # scan flip-flops with their Q and SCD nets, and the line that holds SCD
    flops = []
    current = None
    for number, line in enumerate(lines):
        start = re.match(r"\s*(sg13g2_sdf\w+)\s+(\\\S+|\S+)\s*\(", line)
        if start:
            current = {"name": start.group(2), "pins": {}, "scd_line": None}
        if current is not None:
            for pin, net in PIN.findall(line):
                current["pins"][pin] = net.strip()
                if pin == "SCD":
                    current["scd_line"] = number
            if line.rstrip().endswith(");"):
                if "Q" in current["pins"] and "SCD" in current["pins"]:
                    flops.append(current)
                current = None
    by_q = {flop["pins"]["Q"]: flop for flop in flops}

    for flop in flops:
        middle = by_q.get(flop["pins"]["SCD"])
        if middle is None:
            continue
        earlier = by_q.get(middle["pins"]["SCD"])
        if earlier is None or earlier is flop:
            continue
        old = flop["pins"]["SCD"]
        new = earlier["pins"]["Q"]
        number = flop["scd_line"]
        edited = lines[number].replace(f".SCD({old}", f".SCD({new} ", 1)
        if edited == lines[number]:
            continue
        lines[number] = edited
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text("".join(lines))
        print(f"scan_flush: {flop['name']} SCD moved from {old} to {new}, {middle['name']} left off its chain")
        return 0

    print(f"scan_flush: FAIL, no link in {source} to break")
    return 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--liberty", default=str(KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--out", default="build/scan/flush")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--break-link", metavar="COPY", help="write a copy of the slice netlist with one link broken, and stop")
    arguments = parser.parse_args()

    if arguments.break_link:
        source = Path(arguments.slice_netlist)
        if not source.is_file():
            print(f"scan_flush: FAIL, {source} is missing")
            return 2
        return break_link(source, Path(arguments.break_link))

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    failures = 0
    passes = 0
    try:
        slice_chains = slice_lengths(arguments.slice_report)
        top_chains, top_own = top_lengths(arguments.top_report, slice_chains)

        # every scan flip-flop must stand on a chain
        for level, netlist, on_chains in [
            ("rfs_slice", arguments.slice_netlist, sum(slice_chains.values())),
            ("rfs_top", arguments.top_netlist, top_own),
        ]:
            flops = count_flops(netlist)
            verdict = "PASS" if flops == on_chains else "FAIL"
            print(f"{verdict} {level} flip-flops {flops} in the netlist, {on_chains} on chains in the report")
            if verdict == "PASS":
                passes += 1
            else:
                failures += 1

        models = cell_models(out, arguments.liberty)
        levels = [
            ("rfs_slice", [arguments.slice_netlist], slice_chains),
            ("rfs_top", [arguments.slice_netlist, arguments.top_netlist], top_chains),
        ]
        for level, netlists, lengths in levels:
            results = simulate(level, netlists, lengths, out, models, arguments.jobs)
            for chain in sorted(results):
                expected, measured, wrong, compared, first = results[chain]
                good = measured == expected and wrong == 0 and compared > 0
                verdict = "PASS" if good else "FAIL"
                detail = f"length {expected} (report), measured {measured}, {wrong} of {compared} bits wrong"
                if wrong:
                    detail += f", first at shift cycle {first}"
                print(f"{verdict} {level} chain {chain} {detail}")
                if good:
                    passes += 1
                else:
                    failures += 1
    except CannotRun as error:
        print(f"FAIL scan flush could not run: {error}")
        print(f"scan flush: ERROR, {passes} passed, {failures} failed before the stop")
        return 2

    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"scan flush: {verdict}, {passes} passed, {failures} failed")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
