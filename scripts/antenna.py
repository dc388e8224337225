import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0
STANDING = 220.0

# Text before and after each edit of the kit's deck. The strict copy counts no net as protected by a
# diode somewhere on it, and takes a layer's ratio as zero only where a diode joins at that layer or
# below. The last edit lets the copy read its rule values from the kit's folder.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "put('has_diode', 0)"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
    ("script_dir = File.expand_path", "script_dir = 'DECK_DIR'"),
]

CUMULATIVE = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}


def derive_deck(deck_dir, strict_deck):
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        return [f"no deck {kit_deck}"]
    script = [
        "sed",
        "-e", "s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/",
        "-e", f"s|^ *script_dir = .*|script_dir = '{deck_dir}'|",
        kit_deck,
    ]
    with open(strict_deck, "w") as output:
        if subprocess.run(script, stdout=output).returncode != 0:
            return ["sed failed"]

    with open(kit_deck) as file:
        kit_lines = file.read().splitlines()
    with open(strict_deck) as file:
        strict_lines = file.read().splitlines()
    if len(kit_lines) != len(strict_lines):
        return [f"the strict deck has {len(strict_lines)} lines against the kit's {len(kit_lines)}"]
    changed = [(old, new) for old, new in zip(kit_lines, strict_lines) if old != new]
    errors = []
    for old_text, new_text in EDITS:
        new_text = new_text.replace("DECK_DIR", deck_dir)
        hits = [pair for pair in changed if old_text in pair[0] and new_text in pair[1]]
        if len(hits) != 1:
            errors.append(f"edit '{old_text}' changed {len(hits)} lines, not one")
    if len(changed) != len(EDITS):
        errors.append(f"{len(changed)} lines changed, not {len(EDITS)}")
    return errors


def parse_report(report):
    root = ElementTree.parse(report).getroot()
    rules = [category.findtext("name") for category in root.iter("category") if category.findtext("name")]
    if "Ant.b_TopMetal2" not in rules or "Ant.i" not in rules:
        raise ValueError("rule categories missing")
    items = []
    for item in root.find("items").iter("item"):
        rule = item.findtext("category").strip("'")
        cell = item.findtext("cell")
        location = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            found = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if found:
                values[found.group(1)] = float(found.group(2))
            elif text.startswith(("polygon: ", "box: ", "edge-pair: ")):
                points = [float(number) for number in re.findall(r"-?[\d.]+(?:e-?\d+)?", text.split(":", 1)[1])]
                location = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            else:
                raise ValueError(f"unread value '{text}' in {rule}")
        if location is None:
            raise ValueError(f"item of {rule} without a shape")
        layer = rule.split("_", 1)[1] if "_" in rule else None
        ratio = values.get(CUMULATIVE.get(layer)) if layer else None
        if layer and ratio is None:
            raise ValueError(f"item of {rule} without its ratio")
        items.append((rule, cell, location, ratio, tuple(sorted(values.items()))))
    return items


def group_items(items):
    # The gates of one cell on one net carry the same ratios of each layer, so items of one rule family
    # with equal ratios within 5 um are one violation.
    groups = []
    for rule, cell, location, ratio, values in items:
        family = rule.split("_")[0]
        layers = tuple((tag, value) for tag, value in values if not tag.startswith("sum_"))
        for group in groups:
            x0, y0, x1, y1 = group["location"]
            if layers:
                near = location[0] < x1 + 5 and location[2] > x0 - 5 and location[1] < y1 + 5 and location[3] > y0 - 5
            else:
                near = group["location"] == location
            if group["family"] == family and group["cell"] == cell and group["layers"] == layers and near:
                group["rules"].add(rule)
                group["location"] = (min(x0, location[0]), min(y0, location[1]), max(x1, location[2]), max(y1, location[3]))
                if ratio is not None:
                    group["ratio"] = max(group["ratio"] or 0, ratio)
                break
        else:
            groups.append({"family": family, "cell": cell, "location": location, "layers": layers,
                           "rules": {rule}, "ratio": ratio})
    return groups


def rule_order(rule):
    layers = list(CUMULATIVE)
    layer = rule.split("_", 1)[1] if "_" in rule else ""
    return (rule.split("_")[0], layers.index(layer) if layer in layers else -1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--deck-dir", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                           "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"))
    arguments = parser.parse_args()
    name = arguments.top

    os.makedirs(arguments.out, exist_ok=True)
    deck_dir = os.path.abspath(arguments.deck_dir)
    strict_deck = os.path.join(arguments.out, "strict.drc")
    errors = derive_deck(deck_dir, strict_deck)
    if errors:
        for error in errors:
            print(f"{name}: FAIL deck: {error}")
        return 1
    print(f"{name}: strict deck derived from {deck_dir}/antenna.drc, {len(EDITS)} lines changed")

    if not os.path.isfile(arguments.gds):
        print(f"{name}: FAIL layout missing: {arguments.gds}")
        return 1
    # klayout reads relative paths from the input's folder
    report = os.path.abspath(os.path.join(arguments.out, f"{name}.lyrdb"))
    log = os.path.join(arguments.out, f"{name}.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", strict_deck, "-rd", f"input={os.path.abspath(arguments.gds)}", "-rd", f"topcell={name}",
               "-rd", f"report={report}", "-rd", f"threads={arguments.threads}"]
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"{name}: FAIL klayout exited with {status}, see {log}")
        return 1
    if not os.path.isfile(report):
        print(f"{name}: FAIL no report {report}")
        return 1
    try:
        items = parse_report(report)
    except (ElementTree.ParseError, ValueError, AttributeError) as error:
        print(f"{name}: FAIL report {report} not read: {error}")
        return 1

    failed = standing = 0
    groups = sorted(group_items(items), key=lambda group: -(group["ratio"] or float("inf")))
    for group in groups:
        rules = sorted(group["rules"], key=rule_order)
        ratio = group["ratio"]
        if group["family"] == "Ant.b" and ratio is not None and ratio <= STANDING:
            verdict = "standing"
            standing += 1
        else:
            verdict = "FAIL"
            failed += 1
        x0, y0, x1, y1 = group["location"]
        span = rules[0] if len(rules) == 1 else f"{rules[0]} to {rules[-1]}"
        ratio_text = "no ratio" if ratio is None else f"ratio {ratio:.1f}"
        print(f"{name}: {verdict} {span} in {group['cell']} at ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) {ratio_text}")

    print(f"{name}: {len(items)} report items, {len(groups)} violations, {failed} over {STANDING:g} or on another rule, "
          f"{standing} standing between {LIMIT:g} and {STANDING:g}")
    print(f"{name}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
