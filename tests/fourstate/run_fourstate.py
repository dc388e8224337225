#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
MODELS = [
    "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--out", default=str(ROOT / "build/fourstate/rtl"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    rtl = Path(arguments.rtl)

    # top file list, with rtl/ read from the given copy
    design = json.loads((ROOT / "designs/rfs_top.json").read_text())
    sources = []
    for name in design["files"]:
        if not name.startswith("rtl/"):
            print(f"FOURSTATE ERROR: {name} is outside rtl/")
            return 2
        sources.append(rtl / name[len("rtl/"):])
    sources += [KIT / model for model in MODELS]
    sources.append(ROOT / "tests/fourstate/fourstate_tb.sv")
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        print("FOURSTATE ERROR: missing " + " ".join(missing))
        return 2

    image = out / "fourstate.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "fourstate_tb", "-o", str(image)]
    command += [str(source) for source in sources]
    try:
        with open(out / "compile.log", "w") as log:
            compiled = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if compiled.returncode != 0:
            print(f"FOURSTATE ERROR: iverilog exited with {compiled.returncode}, see {out / 'compile.log'}")
            return 2
        with open(out / "run.log", "w") as log:
            ran = subprocess.run(["vvp", "-n", str(image), f"+seed={arguments.seed}"],
                                 stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FOURSTATE ERROR: {error}")
        return 2

    text = (out / "run.log").read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("fourstate:") or line.startswith("FOURSTATE"):
            print(line)
    verdicts = re.findall(r"^FOURSTATE (PASS|FAIL)", text, re.MULTILINE)
    if ran.returncode != 0 or len(verdicts) != 1:
        print(f"FOURSTATE ERROR: vvp exited with {ran.returncode} and gave {len(verdicts)} verdicts, see {out / 'run.log'}")
        return 2

    if arguments.expect == "pass":
        return 0 if verdicts[0] == "PASS" else 1
    if verdicts[0] == "FAIL" and "UNKNOWN" in text:
        print("fourstate-fault: PASS, the broken copy fails")
        return 0
    print("fourstate-fault: FAIL, the broken copy was not caught")
    return 1


if __name__ == "__main__":
    sys.exit(main())
