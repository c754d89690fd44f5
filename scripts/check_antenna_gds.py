# ----------------------------------------------------------------
# check_antenna_gds.py    Antenna ratios of a GDS by the kit's deck
# ----------------------------------------------------------------

import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as xml

import klayout.db as db

DECK_DIR = os.path.join("ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
MARKERS  = 10

# The kit deck lifts the limit of a whole net from 200 to 20000 when a
# diode is anywhere on it. These edits force has_diode to 0 and drop the
# ratio of a layer only where the diode is joined at or below that layer.
EDITS = ('s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/;'
         ' s/area(#{var})/area(d) > 0.16 ? 0 : &/')

# Cumulative ratio of each step, by the property names of the deck
METAL_SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
              "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
              "TopMetal2": "sum_m1_tm2"}
VIA_SUMS   = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
METAL_PARTS = ("m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio")
VIA_PARTS   = ("v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio")

RULES = (["Ant.a", "Ant.c"]
         + [f"Ant.{letter}_{name}" for name in METAL_SUMS for letter in "be"]
         + [f"Ant.{letter}_{name}" for name in VIA_SUMS for letter in "df"]
         + ["Ant.g", "Ant.h", "Ant.i"])

GEOMETRY = ("polygon", "box", "edge", "edge-pair", "path", "text")
NUMBER   = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
POINT    = re.compile(rf"({NUMBER}),({NUMBER})")
PROPERTY = re.compile(rf"\[#(\w+)\] float: ({NUMBER})$")


def result(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
    return ok


# ----------------------------------------------------------------
# Strict deck and run
# ----------------------------------------------------------------

def make_deck(workdir):
    deck_dir = os.path.join(os.environ.get("PDK_ROOT", ""), DECK_DIR)
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    if not os.environ.get("PDK_ROOT") or not os.path.isfile(kit_deck):
        return None, f"no antenna.drc under PDK_ROOT ({os.environ.get('PDK_ROOT', 'not set')})"
    if shutil.which("sed") is None:
        return None, "sed not found"

    deck = os.path.join(workdir, "strict.drc")
    with open(deck, "w") as output:
        run = subprocess.run(["sed", "-e", EDITS, "-e", f"s|^ *script_dir = .*|script_dir = '{deck_dir}'|",
                              kit_deck], stdout=output, stderr=subprocess.PIPE, text=True)
    if run.returncode:
        return None, f"sed exit {run.returncode}: {run.stderr.strip()}"

    # The edits are plain substitutions, so a new release of the kit deck
    # could leave some of them unapplied without any error from sed.
    with open(deck) as source:
        text = source.read()
    expected = ("put('has_diode', 0)", '{ "d" => diode, var =>',
                "area(d) > 0.16 ? 0 : area(#{var})", f"script_dir = '{deck_dir}'")
    missing = [edit for edit in expected if edit not in text]
    if missing:
        return None, "edits not applied to the kit deck: " + "; ".join(missing)
    return deck, None


def run_deck(deck, layout, topcell, workdir, threads):
    report = os.path.join(workdir, "antenna.lyrdb")
    log = os.path.join(workdir, "antenna.log")
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={layout}", "-rd", f"topcell={topcell}",
               "-rd", f"report={report}"]
    if threads:
        command += ["-rd", f"threads={threads}"]
    start = time.monotonic()
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    return status, time.monotonic() - start, report, log


# ----------------------------------------------------------------
# Report
# ----------------------------------------------------------------

def read_report(path, topcell):
    root = xml.parse(path).getroot()
    if root.tag != "report-database":
        raise ValueError(f"root element {root.tag}")
    if root.findtext("top-cell", "").strip() != topcell:
        raise ValueError(f"top cell {root.findtext('top-cell', '').strip()} instead of {topcell}")

    categories = {}
    for category in root.findall("categories/category"):
        categories[category.findtext("name", "").strip()] = category.findtext("description", "").strip()

    # A marker inside a placed cell is moved into the top through the
    # first reference the report lists. Deep mode reports it once in the
    # cell, however often the cell is placed.
    parents = {}
    for cell in root.findall("cells/cell"):
        name = cell.findtext("name", "").strip()
        variant = cell.findtext("variant", "").strip()
        if variant:
            name += ":" + variant
        reference = cell.find("references/ref")
        if reference is not None:
            parents[name] = (reference.findtext("parent", "").strip(),
                             db.DCplxTrans.from_s(reference.findtext("trans", "").strip()))
        else:
            parents[name] = None

    markers = {name: [] for name in categories}
    unparsed = []
    for item in root.findall("items/item"):
        category = item.findtext("category", "").strip().strip("'")
        cell = item.findtext("cell", "").strip()
        box = db.DBox()
        ratios = {}
        for value in item.findall("values/value"):
            text = (value.text or "").strip()
            match = PROPERTY.match(text)
            if match:
                ratios[match.group(1)] = float(match.group(2))
                continue
            kind, _, shape = text.partition(": ")
            if kind in GEOMETRY:
                for x, y in POINT.findall(shape):
                    box += db.DPoint(float(x), float(y))
        if category not in markers or cell not in parents or box.empty():
            unparsed.append(f"{category or 'no category'} in {cell or 'no cell'}")
            continue

        placed = cell
        visited = set()
        while parents.get(placed) is not None and placed not in visited:
            visited.add(placed)
            parent, trans = parents[placed]
            box = trans * box
            placed = parent
        if placed != topcell:
            unparsed.append(f"{category} in {cell}, not placed in {topcell}")
            continue
        markers[category].append((cell, box, ratios))
    return categories, markers, unparsed


def describe(rule, cell, box, ratios):
    text = f"{rule:<16} ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})"
    if cell:
        text += f" in {cell}, first placement"
    layer = rule.split("_", 1)[-1]
    total = METAL_SUMS.get(layer) or VIA_SUMS.get(layer)
    if total in ratios:
        parts = METAL_PARTS if layer in METAL_SUMS else VIA_PARTS
        largest = max((part for part in parts if part in ratios), key=lambda part: ratios[part])
        text += f", ratio {ratios[total]:.2f}, largest {largest} {ratios[largest]:.2f}"
    return text


# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

def run_check(layout, topcell, workdir, threads):
    if not os.path.isfile(layout):
        return f"{layout} not found", None
    if shutil.which("klayout") is None:
        return "klayout not found on PATH", None
    deck, problem = make_deck(workdir)
    if problem:
        return problem, None
    status, seconds, report, log = run_deck(deck, os.path.abspath(layout), topcell, workdir, threads)

    with open(log, errors="replace") as source:
        lines = source.read().splitlines()
    errors = [line.strip() for line in lines if "ERROR" in line]
    if status:
        return f"klayout exit {status}" + (f", {errors[0]}" if errors else f", see {log}"), None
    if errors:
        return errors[0], None

    # Ant.i is the last rule of the deck, and the report is written
    # only after it
    if not any("Executing rule Ant.i" in line for line in lines):
        return f"deck stopped before rule Ant.i, see {log}", None
    if not os.path.isfile(report) or not os.path.getsize(report):
        return f"{report} missing or empty", None
    try:
        categories, markers, unparsed = read_report(report, topcell)
    except (OSError, ValueError, RuntimeError, xml.ParseError) as error:
        return f"{report} unreadable: {error}", None
    if unparsed:
        return f"{len(unparsed)} item(s) not parsed, first {unparsed[0]}", None
    absent = [rule for rule in RULES if rule not in categories]
    if absent:
        return "rules missing from the report: " + ", ".join(absent), None

    used = next((line.split("will use ")[1].split()[0] for line in lines if "will use" in line), "?")
    detail = f"klayout exit 0 in {seconds:.1f} s with {used} threads, {len(categories)} rules in {report}"
    return detail, (categories, markers)


def main(layout, topcell, workdir, threads):
    # KLayout writes a relative report path beside the layout, not here
    workdir = os.path.abspath(workdir)
    os.makedirs(workdir, exist_ok=True)
    detail, report_data = run_check(layout, topcell, workdir, threads)
    checks = [result(report_data is not None, "antenna run", detail)]

    # One line a rule
    if report_data is None:
        checks.append(result(False, "Ant.*", "not checked, no usable report"))
    else:
        categories, markers = report_data
        for rule, description in categories.items():
            found = markers[rule]
            limits = re.findall(rf"[=:] ({NUMBER})", description)
            limit = f", limit {limits[-1]}" if limits else ""
            if not found:
                checks.append(result(True, rule, f"no markers{limit}"))
                continue
            checks.append(result(False, rule, f"{len(found)} marker{'s' if len(found) > 1 else ''}{limit}"))
            for cell, box, ratios in found[:MARKERS]:
                print("      " + describe(rule, cell if cell != topcell else "", box, ratios))
            if len(found) > MARKERS:
                print(f"      {len(found) - MARKERS} more in the report")

    passed = sum(checks)
    print(f"{passed} passed, {len(checks) - passed} failed")
    return 0 if passed == len(checks) else 1


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5) or (len(sys.argv) == 5 and not sys.argv[4].isdigit()):
        sys.exit("usage: check_antenna_gds.py LAYOUT.gds TOPCELL WORKDIR [THREADS]")
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]) if len(sys.argv) == 5 else None))
