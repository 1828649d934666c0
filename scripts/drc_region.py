#!/usr/bin/env python3
# Region DRC for ECO changes

import argparse
import concurrent.futures
import csv
import hashlib
import html
import json
import os
import re
import shutil
import subprocess
import sys
import textwrap
import time
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

# Largest reach of a metal or via rule: M8.W.5 and M9.W.5 shrink by 1 um twice
METAL_REACH = 2.0

# Keep 1 um beyond that reach, so that markers made by the cut stay clear of the region
DEFAULT_MARGIN = 3.0

# Rules left out of the region deck, with the reason printed in the summary
FAR_RULES = {
    "ACTIVE.LUP.1": "30 um latch-up reach, wider than any region margin",
}

# Keep these out of the count comparison. Every via array under a wide strap
# breaks them, the grid's own too, so each strap that the ECO draws adds markers.
ARRAY_RULES = {f"V{level}.M{level + 1}.AUX.2": "via arrays under wide straps, the grid's own too" for level in range(1, 8)}

# Print the stock rules of the installed sign-off tool, one a line
STOCK_PROGRAM = """
import sys
sys.path.insert(0, sys.argv[1])
import signoff.asap7 as module
print("# " + module.__file__)
print("\\n".join(sorted(module.STOCK)))
"""

LAYER_NAME = re.compile(r"(M[1-9]|V[0-9])$")
RULE_NAME = re.compile(r"[A-Za-z0-9_.\-]+$")

ROUTING_LAYERS = [f"m{level}" for level in range(1, 10)] + [f"v{level}" for level in range(0, 9)]

# Bump when the marker files in the cache change their meaning
CACHE_FORMAT = "drc_region 1"


class RunError(Exception):
    pass


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def say(message):
    print(message, flush=True)


def parse_arguments():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Run the platform DRC deck on the regions that an ECO touched.")
    parser.add_argument("--gds", required=True, help="layout after the ECO")
    parser.add_argument("--top", required=True, help="top cell of --gds")
    parser.add_argument("--regions", required=True, help="JSON list of {name or reason, box [xmin, ymin, xmax, ymax] in um}")
    parser.add_argument("--out", required=True, help="output folder, which also keeps the cache")
    parser.add_argument("--reference", help="layout before the ECO")
    parser.add_argument("--reference-top", help="top cell of --reference (default: --top)")
    parser.add_argument("--margin", type=float, default=DEFAULT_MARGIN, help="um added around each region (default %(default)s)")
    parser.add_argument("--deck", default=f"{flow_home}/platforms/asap7/drc/asap7.lydrc")
    parser.add_argument("--jobs", type=int, default=1, help="KLayout runs at a time, one thread each")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--timeout", type=float, default=3600.0, help="seconds for one KLayout run")
    parser.add_argument("--stock-rules", help="file of stock rules, one a line (default: STOCK of the installed signoff)")
    return parser.parse_args()


def parse_stock_rules(text, source):
    rules = set()
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if not RULE_NAME.match(line):
            raise RunError(f"stock rules {source}: line {number} is not a rule name: {line!r}")
        rules.add(line)
    if not rules:
        raise RunError(f"stock rules {source}: no rule listed")
    return rules


def installed_stock_rules():
    # Find the tool's package root above its bin folder
    launcher = shutil.which("signoff")
    if launcher is None:
        raise RunError("stock rules: no signoff command on PATH")
    script = Path(os.path.realpath(launcher))
    if script.parent.name != "bin":
        raise RunError(f"stock rules: {script} does not lie in a bin folder, so its package root is unknown")
    root = script.parent.parent

    # Use the interpreter that the launcher runs, which has the tool's klayout and numpy
    try:
        launcher_text = script.read_text(errors="replace")
    except OSError as error:
        raise RunError(f"stock rules: {script}: {error}")
    match = re.search(r"^\s*exec\s+(\S+)", launcher_text, re.M)
    if match is None or not os.access(match.group(1), os.X_OK):
        raise RunError(f"stock rules: no executable interpreter after exec in {script}")
    python = match.group(1)

    # Import its ASAP7 module and print the set
    command = [python, "-I", "-B", "-c", STOCK_PROGRAM, str(root)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise RunError(f"stock rules: {python} on {root}: {error}")
    if result.returncode != 0:
        last = (result.stderr.strip().splitlines() or ["no message"])[-1]
        raise RunError(f"stock rules: importing signoff.asap7 from {root} with {python} exited {result.returncode}: {last}")
    lines = result.stdout.splitlines()
    module = lines[0][2:] if lines and lines[0].startswith("# ") else str(root)
    source = f"STOCK of {module} (signoff at {launcher})"
    return parse_stock_rules(result.stdout, source), source


def read_stock_rules(path):
    if path is None:
        return installed_stock_rules()
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise RunError(f"stock rules {path}: {error}")
    return parse_stock_rules(text, path), path


def rule_layer(rule):
    token = rule.split(".")[0]
    return token if LAYER_NAME.match(token) else None


def join_words(words):
    words = list(words)
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


def read_regions(path):
    try:
        entries = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise RunError(f"regions {path}: {error}")
    if not isinstance(entries, list):
        raise RunError(f"regions {path}: not a list of regions")

    regions = []
    for number, entry in enumerate(entries):
        if not isinstance(entry, dict):
            raise RunError(f"regions {path}: entry {number} is not an object")
        box = entry.get("box")
        if not (isinstance(box, list) and len(box) == 4 and all(isinstance(value, (int, float)) for value in box)):
            raise RunError(f"regions {path}: entry {number} needs box [xmin, ymin, xmax, ymax]")
        if box[0] >= box[2] or box[1] >= box[3]:
            raise RunError(f"regions {path}: entry {number} has an empty box {box}")
        if not entry.get("name") and not entry.get("reason"):
            raise RunError(f"regions {path}: entry {number} needs a name or a reason")
        name = str(entry.get("name") or f"region{number}")
        if any(region["name"] == name for region in regions):
            raise RunError(f"regions {path}: name {name} is used twice")
        regions.append({"name": name, "reason": str(entry.get("reason", "")), "box": db.DBox(*box)})
    return regions


def rule_name(text):
    label = text.split(" : ")[0].strip()
    # Some outputs in the deck lack the comma between name and description, so Ruby joins the two strings
    half = len(label) // 2
    if label and len(label) % 2 == 0 and label[:half] == label[half:]:
        label = label[:half]
    return label


def derive_deck(deck_path):
    try:
        source = Path(deck_path).read_text()
    except OSError as error:
        raise RunError(f"deck {deck_path}: {error}")
    match = re.search(r"<text>(.*)</text>", source, re.S)
    body = html.unescape(match.group(1)) if match else source

    # Run flat with one thread, since deep mode took 1.7 times as long on a 24 um clip
    edits = [
        (r"^deep\s*$", "flat"),
        (r"^tiles\(.*\)\s*$", "# tiles left out"),
        (r"^tile_borders\(.*\)\s*$", "# tile borders left out"),
        (r"^threads\(\d+\)\s*$", "threads(1)"),
    ]
    for pattern, replacement in edits:
        body, count = re.subn(pattern, replacement, body, flags=re.M)
        if count != 1:
            raise RunError(f"deck {deck_path}: expected one line matching {pattern!r}, found {count}")

    # Drop the rules that reach beyond the margin
    for rule in FAR_RULES:
        body, count = re.subn(rf'^(.*\.output\("{re.escape(rule)}".*)$', r"# left out: \1", body, flags=re.M)
        if count == 0:
            raise RunError(f"deck {deck_path}: rule {rule} not found")

    layers = {}
    for name, layer, datatype in re.findall(r"^(\w+)\s*=\s*input\((\d+),\s*(\d+)\)", body, re.M):
        layers[name] = (int(layer), int(datatype))
    missing = [name for name in ROUTING_LAYERS if name not in layers]
    if missing:
        raise RunError(f"deck {deck_path}: no input layer for {', '.join(missing)}")

    # List the rules, leaving out the grid section that the deck switches off
    rules = []
    grid_section = False
    for line in body.splitlines():
        if re.match(r"if OFFGRID\b", line):
            grid_section = True
        elif grid_section and re.match(r"end\s*$", line):
            grid_section = False
        if grid_section or line.lstrip().startswith("#"):
            continue
        for name, description in re.findall(r'\.output\("([^"]*)"\s*,?\s*(?:"([^"]*)")?', line):
            label = rule_name(name) or rule_name(description)
            if label not in rules:
                rules.append(label)
    if not rules:
        raise RunError(f"deck {deck_path}: no output rule found")
    return body, layers, rules


def klayout_version(klayout):
    try:
        result = subprocess.run([klayout, "-v"], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise RunError(f"{klayout}: {error}")
    if result.returncode != 0:
        raise RunError(f"{klayout} -v exited {result.returncode}")
    return result.stdout.strip()


def load_layout(path, top_name, layers, label):
    if not Path(path).is_file():
        raise RunError(f"{label} {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise RunError(f"{label} {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise RunError(f"{label} {path}: no cell {top_name}")

    # Check the routing layers, whose rules would pass on an empty layer
    empty = []
    for name, (layer, datatype) in layers.items():
        index = layout.find_layer(layer, datatype)
        if index is None or top.bbox(index).empty():
            empty.append(name)
    missing = [f"{name} ({layers[name][0]}/{layers[name][1]})" for name in empty if name in ROUTING_LAYERS]
    if missing:
        raise RunError(f"{label} {path}: no shapes on deck layers {', '.join(missing)}")
    absent = [f"{name} ({layers[name][0]}/{layers[name][1]})" for name in empty]
    return layout, top, absent


def clip_layout(layout, top, box, layers):
    clip_index = layout.clip(top.cell_index(), box)
    clip = layout.cell(clip_index)

    # Hash the flattened shapes of the deck layers, which no cell name or order changes
    digest = hashlib.sha256()
    for layer, datatype in sorted(set(layers.values())):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = sorted(str(polygon) for polygon in db.Region(clip.begin_shapes_rec(index)).each())
        digest.update(f"layer {layer}/{datatype} {len(shapes)}\n".encode())
        digest.update("\n".join(shapes).encode())
    return clip_index, digest


def write_clip(layout, clip_index, path):
    options = db.SaveLayoutOptions()
    options.select_cell(clip_index)
    options.write_context_info = False
    options.gds2_write_timestamps = False
    layout.write(str(path), options)


def cell_placements(layout, top):
    placements = {}
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        placements.setdefault(iterator.inst_cell().name, []).append(iterator.dtrans() * iterator.inst_dtrans())
        iterator.next()
    return placements


def value_box(value):
    if value.is_box():
        return value.box()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_path():
        return value.path().bbox()
    return None


def read_markers(report, clip_gds):
    database = rdb.ReportDatabase("")
    try:
        database.load(str(report))
    except RuntimeError as error:
        raise RunError(f"{report}: {error}")
    layout = db.Layout()
    layout.read(str(clip_gds))
    top = layout.top_cell()
    placements = cell_placements(layout, top)

    # Place every marker in top-cell coordinates, once for each placement of its cell
    markers = []
    for item in database.each_item():
        category = database.category_by_id(item.category_id())
        rule = rule_name(category.name()) or rule_name(category.description)
        cell_name = database.cell_by_id(item.cell_id()).name()
        if cell_name == top.name:
            transforms = [db.DCplxTrans()]
        elif cell_name in placements:
            transforms = placements[cell_name]
        else:
            raise RunError(f"{report}: marker of {rule} in cell {cell_name}, which the clip does not place")
        for value in item.each_value():
            box = value_box(value)
            if box is None:
                raise RunError(f"{report}: marker of {rule} without geometry ({value})")
            for transform in transforms:
                placed = transform * box
                markers.append([rule, placed.left, placed.bottom, placed.right, placed.top])
    return markers


def run_deck(klayout, deck, entry, timeout, running):
    command = [klayout, "-b", "-r", str(deck), "-rd", f"in_gds={entry['gds']}", "-rd", f"report_file={entry['report']}"]
    Path(entry["report"]).unlink(missing_ok=True)
    say(f"{entry['label']}: KLayout started on clip {entry['key']}")
    start = time.time()
    with open(entry["log"], "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            raise RunError(f"{entry['label']}: {error}")
        running.add(process)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            raise RunError(f"{entry['label']}: KLayout timed out after {timeout:.0f} s, see {entry['log']}")
        finally:
            running.discard(process)
    seconds = time.time() - start
    if status != 0:
        raise RunError(f"{entry['label']}: KLayout exited {status}, see {entry['log']}")
    # Read the log too, because KLayout can exit 0 after an error in the deck
    errors = [line for line in Path(entry["log"]).read_text(errors="replace").splitlines() if line.startswith("ERROR")]
    if errors:
        raise RunError(f"{entry['label']}: {errors[0]}, see {entry['log']}")
    if not Path(entry["report"]).is_file():
        raise RunError(f"{entry['label']}: KLayout wrote no report, see {entry['log']}")
    markers = read_markers(entry["report"], entry["gds"])
    return seconds, markers


def marker_key(marker):
    return (marker[0],) + tuple(round(value * 10000) for value in marker[1:])


def in_region(marker, box):
    return db.DBox(*marker[1:]).touches(box)


def write_repairs(path, repairs):
    path.write_text("[\n" + ",\n".join(f"  {json.dumps(repair)}" for repair in repairs) + "\n]\n" if repairs else "[]\n")


def format_rules(rules, width=100):
    return textwrap.wrap(", ".join(rules), width=width, initial_indent="  ", subsequent_indent="  ")


def main():
    arguments = parse_arguments()
    started = time.time()
    out = Path(arguments.out).absolute()
    cache = out / "cache"
    cache.mkdir(parents=True, exist_ok=True)

    # Remove the last run's results, so that a run that stops on an error
    # leaves no list of markers behind for the ECO's marker round
    for name in ("summary.txt", "markers.csv", "new_markers.json"):
        (out / name).unlink(missing_ok=True)

    # Check the inputs
    if arguments.jobs < 1:
        raise RunError("--jobs must be at least 1")
    if arguments.margin < METAL_REACH:
        raise RunError(f"margin {arguments.margin} um is less than the {METAL_REACH} um reach of M8.W.5 and M9.W.5")
    regions = read_regions(arguments.regions)

    # Read the rules that sign-off leaves unjudged
    stock, stock_source = read_stock_rules(arguments.stock_rules)
    say(f"drc_region: {len(stock)} stock rules from {stock_source}")
    unjudged_arrays = sorted(set(ARRAY_RULES) - stock)
    if unjudged_arrays:
        raise RunError(f"stock rules {stock_source}: sign-off judges {', '.join(unjudged_arrays)}, which this check leaves out of the count")

    # Say so when the ECO touched nothing
    # The layout is still read, so that a missing or unreadable GDS fails.
    if not regions:
        if not Path(arguments.gds).is_file():
            raise RunError(f"{arguments.gds} does not exist")
        write_repairs(out / "new_markers.json", [])
        lines = [f"Region DRC of {arguments.gds} (top {arguments.top})",
                 f"N/A  {arguments.regions} lists no region: the ECO drew no strap and added, moved or resized no cell other than fill, so no rule was run"]
        (out / "summary.txt").write_text("\n".join(lines) + "\n")
        say("\n".join(lines))
        return 0
    deck_text, layers, rules = derive_deck(arguments.deck)
    missing = sorted(stock - set(rules))
    if missing:
        raise RunError(f"stock rules {stock_source}: {', '.join(missing)} not among the deck's rules")
    judged_rules = [rule for rule in rules if rule not in stock]
    version = klayout_version(arguments.klayout)
    deck = out / "deck.drc"
    deck.write_text(f"# Derived by scripts/drc_region.py from {arguments.deck}\n{deck_text}")
    say(f"drc_region: {plural(len(regions), 'region')}, margin {arguments.margin} um, {len(rules)} rules of {arguments.deck}, "
        f"{len(judged_rules)} of them judged")
    say(f"drc_region: {version}, {arguments.jobs} runs at a time, one thread each")

    # Read the layouts
    sources = [("design", arguments.gds, arguments.top)]
    if arguments.reference:
        sources.append(("reference", arguments.reference, arguments.reference_top or arguments.top))
    layouts = {}
    for label, path, top_name in sources:
        say(f"drc_region: reading {label} {path}")
        layout, top, absent = load_layout(path, top_name, layers, label)
        layouts[label] = (layout, top)
        if absent:
            say(f"drc_region: {label} has no shapes on deck layers {', '.join(absent)}")

    # Clip every region and look each clip up in the cache
    deck_digest = hashlib.sha256(f"{CACHE_FORMAT}\n{version}\n{deck_text}".encode()).hexdigest()
    entries = {}
    for region in regions:
        grown = region["box"].enlarged(arguments.margin, arguments.margin)
        region["clips"] = {}
        for label, (layout, top) in layouts.items():
            if not top.dbbox().overlaps(region["box"]):
                raise RunError(f"region {region['name']} {region['box']} lies outside {label} cell {top.name} {top.dbbox()}")
            start = time.time()
            clip_index, digest = clip_layout(layout, top, grown, layers)
            digest.update(deck_digest.encode())
            key = digest.hexdigest()[:16]
            region["clips"][label] = key
            if key in entries:
                if key == region["clips"].get("design"):
                    say(f"region {region['name']}: {label} clip {key} is the same as the design clip, checked once")
                else:
                    say(f"region {region['name']}: {label} clip {key} is the same as one clipped before, checked once")
                continue
            entry = {
                "key": key,
                "label": f"region {region['name']} {label}",
                "gds": cache / f"{key}.gds",
                "report": cache / f"{key}.lyrdb",
                "log": cache / f"{key}.log",
                "markers": cache / f"{key}.json",
            }
            entries[key] = entry
            if entry["markers"].is_file():
                entry["result"] = json.loads(entry["markers"].read_text())
                entry["cached"] = True
                say(f"region {region['name']}: {label} clip {key} unchanged since the last run, not rerun")
            else:
                write_clip(layout, clip_index, entry["gds"])
                entry["cached"] = False
                say(f"region {region['name']}: {label} clipped to {grown} in {time.time() - start:.1f} s, clip {key}")

    # Run the deck on every new clip
    pending = [entry for entry in entries.values() if not entry["cached"]]
    if pending:
        say(f"drc_region: running the deck on {plural(len(pending), 'clip')}")
    running = set()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {}
        for entry in pending:
            futures[pool.submit(run_deck, arguments.klayout, deck, entry, arguments.timeout, running)] = entry
        try:
            for future in concurrent.futures.as_completed(futures):
                entry = futures[future]
                seconds, markers = future.result()
                entry["result"] = {"seconds": seconds, "markers": markers}
                temporary = entry["markers"].with_suffix(".tmp")
                temporary.write_text(json.dumps(entry["result"]))
                temporary.replace(entry["markers"])
                say(f"{entry['label']}: clip {entry['key']} checked in {seconds:.0f} s, {len(markers)} markers in the clip")
        except Exception:
            # Stop the other runs, since the result is an error whatever they find
            for future in futures:
                future.cancel()
            for process in list(running):
                process.kill()
            raise

    # Judge the markers inside each region
    rows = []
    repairs = []
    tallies = []
    for region in regions:
        box = region["box"]
        design = [marker for marker in entries[region["clips"]["design"]]["result"]["markers"] if in_region(marker, box)]
        reference = []
        if "reference" in region["clips"]:
            reference = [marker for marker in entries[region["clips"]["reference"]]["result"]["markers"] if in_region(marker, box)]
        before = Counter(marker[0] for marker in reference)
        after = Counter(marker[0] for marker in design)
        rose = {rule for rule in after if rule in stock and rule not in ARRAY_RULES and after[rule] > before[rule]}

        # Pair each design marker with a reference marker at the same place
        remaining = Counter(marker_key(marker) for marker in reference)
        statuses = Counter()
        for marker in design:
            rule = marker[0]
            key = marker_key(marker)
            matched = remaining[key] > 0
            if matched:
                remaining[key] -= 1
            if rule in ARRAY_RULES:
                status = "not judged"
            elif rule not in stock:
                status = "judged"
            elif matched:
                status = "pre-existing"
            elif rule in rose:
                status = "rose"
            else:
                status = "unmatched"
            statuses[rule, status] += 1
            rows.append([region["name"], rule, status] + [f"{value:.4f}" for value in marker[1:]])
            if status in ("judged", "rose"):
                repairs.append({"region": region["name"], "rule": rule, "layer": rule_layer(rule),
                                "box": [round(value, 4) for value in marker[1:]], "reason": status})
        for marker in reference:
            key = marker_key(marker)
            if remaining[key] > 0:
                remaining[key] -= 1
                rows.append([region["name"], marker[0], "cleared"] + [f"{value:.4f}" for value in marker[1:]])

        # Give every rule with a marker its before and after counts
        for rule in set(before) | set(after):
            if rule in ARRAY_RULES:
                status, note = "not judged", f"({ARRAY_RULES[rule]})"
            elif rule not in stock:
                status, note = ("judged", "") if after[rule] else ("cleared", "")
            elif rule in rose:
                status, note = "rose", f"{statuses[rule, 'rose']} to repair"
            else:
                status, note = "stock", ""
            tallies.append((status, rule, region["name"], before[rule], after[rule], note))
        region["judged"] = sum(count for (_, status), count in statuses.items() if status == "judged")
        region["rose"] = sorted(rose)
        region["repair"] = region["judged"] + sum(statuses[rule, "rose"] for rule in rose)
        region["before"] = len(reference)
        region["after"] = len(design)

    with open(out / "markers.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["region", "rule", "status", "xmin_um", "ymin_um", "xmax_um", "ymax_um"])
        writer.writerows(rows)
    write_repairs(out / "new_markers.json", repairs)

    # Remove cache entries that this run did not use
    used = set(entries)
    for path in cache.iterdir():
        if path.stem not in used:
            path.unlink()

    # Write the summary
    lines = [
        f"Region DRC of {arguments.gds} (top {arguments.top})",
        f"Reference: {arguments.reference} (top {arguments.reference_top or arguments.top})" if arguments.reference
        else "Reference: none, so every stock rule with a marker in a region rose",
        f"Deck: {arguments.deck}, run flat with one thread a clip ({version})",
        f"Stock rules: {len(stock)} from {stock_source}",
        f"Rules left out: " + ", ".join(f"{rule} ({reason})" for rule, reason in FAR_RULES.items()),
        f"Margin: {arguments.margin} um around each region",
        "",
        f"{'Region':<20} {'Box (um)':<34} {'Design clip':<16} {'Reference clip':<16} {'Judged':>6} {'Rose':>5} {'Repair':>7} {'Before':>7} {'After':>7}",
    ]

    def describe(key):
        if key is None:
            return "none"
        entry = entries[key]
        return "cached" if entry["cached"] else f"{entry['result']['seconds']:.0f} s"

    for region in regions:
        box = region["box"]
        text_box = f"{box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f}"
        design_key = region["clips"]["design"]
        reference_key = region["clips"].get("reference")
        reference_text = "same as design" if reference_key == design_key else describe(reference_key)
        lines.append(f"{region['name']:<20} {text_box:<34} {describe(design_key):<16} {reference_text:<16} "
                     f"{region['judged']:>6} {len(region['rose']):>5} {region['repair']:>7} {region['before']:>7} {region['after']:>7}")

    lines += ["", "Markers inside the regions by rule",
              f"{'Status':<12} {'Rule':<24} {'Region':<20} {'Before':>7} {'After':>7}"]
    order = ["judged", "rose", "not judged", "stock", "cleared"]
    for status, rule, name, before, after, note in sorted(tallies, key=lambda tally: (order.index(tally[0]),) + tally[1:3]):
        lines.append(f"{status:<12} {rule:<24} {name:<20} {before:>7} {after:>7}  {note}".rstrip())
    if not tallies:
        lines.append("none")

    ran = [entry["result"]["seconds"] for entry in entries.values() if not entry["cached"]]
    lines += ["", f"Judged rules ({len(judged_rules)}):"] + format_rules(judged_rules)
    lines += [f"Stock rules ({len(stock)}):"] + format_rules(sorted(stock)) + [""]
    timing = f"Time: {time.time() - started:.0f} s in all, {plural(len(ran), 'clip')} checked"
    if len(ran) == 1:
        timing += f" in {ran[0]:.0f} s"
    elif ran:
        timing += f" in {sum(ran) / len(ran):.0f} s each on average"
    lines.append(timing + f", {len(entries) - len(ran)} taken from the cache")

    # Name the rules that fail
    judged_total = sum(region["judged"] for region in regions)
    failed_judged = sorted({row[1] for row in rows if row[2] == "judged"})
    failed_rose = sorted({rule for region in regions for rule in region["rose"]})
    failing = sum(1 for region in regions if region["judged"] or region["rose"])
    reasons = []
    if judged_total:
        kind = "judged rule" if len(failed_judged) == 1 else "judged rules"
        reasons.append(f"{plural(judged_total, 'marker')} of {kind} {join_words(failed_judged)}")
    if failed_rose:
        reasons.append(f"{plural(len(failed_rose), 'rule')} that rose ({join_words(failed_rose)})")
    if reasons:
        lines.append(f"FAIL  {' and '.join(reasons)} in {failing} of {plural(len(regions), 'region')}, "
                     f"{plural(len(repairs), 'marker')} to repair in new_markers.json")
    else:
        lines.append(f"PASS  no marker of a judged rule and no rule that rose in {plural(len(regions), 'region')}")

    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    say("")
    say("\n".join(lines))
    return 1 if reasons else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except RunError as error:
        say(f"ERROR  {error}")
        sys.exit(2)
    except Exception as error:
        # Keep exit status 1 for a failed judgement alone
        say(f"ERROR  {type(error).__name__}: {error}")
        sys.exit(2)
