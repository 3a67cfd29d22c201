#!/usr/bin/env python3
# Slow and fast fakeram views scaled by the kit's own corner spread (an estimate, not a sign-off view)
# usage: scripts/sram_corner_views.py OUT_DIR FAKERAM_LIB ...  (env: FLOW_HOME; --jobs N)

import argparse
import glob
import gzip
import os
import re
import statistics
import sys
from concurrent.futures import ProcessPoolExecutor

DELAY_TABLES = ("cell_rise", "cell_fall")
TRANSITION_TABLES = ("rise_transition", "fall_transition")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
ARC_ATTRIBUTES = ("related_pin", "timing_type", "timing_sense", "when")

COMMENT = re.compile(r"/\*.*?\*/", re.S)
CONTINUATION = re.compile(r"\\[ \t]*\r?\n")
GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{(.*)$")
CLOSE = re.compile(r"\}\s*;?$")
SIMPLE = re.compile(r'(\w+)\s*:\s*"?(.*?)"?\s*;?$')
COMPLEX = re.compile(r"(\w+)\s*\((.*)\)\s*;?$")
QUOTED = re.compile(r'"([^"]*)"')
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


class LibertyError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def numbers(text, where):
    found = []
    for item in text.split(","):
        item = item.strip()
        if not NUMBER.match(item):
            raise LibertyError(f"{where}: cannot parse table value '{item}'")
        found.append(float(item))
    return found


def table_values(argument, where):
    strings = QUOTED.findall(argument)
    if not strings:
        raise LibertyError(f"{where}: no quoted values in '{argument[:60]}'")
    found = []
    for string in strings:
        found.extend(numbers(string, where))
    return found


# {(cell, pin, arc, occurrence, table): (indices, values)} of every delay and transition table
def timing_tables(path):
    text = CONTINUATION.sub(" ", COMMENT.sub("", read_text(path)))
    tables = {}
    stack = []
    arc = {}
    arc_tables = {}
    occurrences = {}
    table = None
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        where = f"{os.path.basename(path)} line {number}"

        match = GROUP.match(line)
        if match:
            kind, name, rest = match.groups()
            name = name.strip().strip('"')
            if rest.strip():
                # A group on one line (a statetable) holds nothing that is timed.
                if not rest.strip().endswith("}") or kind in ("timing",) + DELAY_TABLES + TRANSITION_TABLES:
                    raise LibertyError(f"{where}: cannot parse '{line[:60]}'")
                continue
            stack.append((kind, name))
            if kind == "timing":
                arc = {}
                arc_tables = {}
            elif kind in DELAY_TABLES + TRANSITION_TABLES and stack[-2][0] == "timing":
                table = {"indices": [], "values": None}
                arc_tables[kind] = table
            continue

        if CLOSE.match(line):
            if not stack:
                raise LibertyError(f"{where}: unbalanced '}}'")
            kind, name = stack.pop()
            if kind == "timing":
                cell = next((n for k, n in stack if k == "cell"), None)
                pin = "/".join(f"{k}:{n}" for k, n in stack if k in ("pin", "bus", "bundle"))
                signature = (cell, pin) + tuple(arc.get(a, "") for a in ARC_ATTRIBUTES)
                occurrence = occurrences.get(signature, 0)
                occurrences[signature] = occurrence + 1
                for name_, found in arc_tables.items():
                    if found["values"] is None:
                        raise LibertyError(f"{where}: {name_} table without values")
                    tables[signature + (occurrence, name_)] = (tuple(found["indices"]), found["values"])
            elif kind in DELAY_TABLES + TRANSITION_TABLES:
                table = None
            continue

        match = SIMPLE.match(line)
        if match:
            if stack and stack[-1][0] == "timing" and match.group(1) in ARC_ATTRIBUTES:
                arc[match.group(1)] = match.group(2)
            continue

        match = COMPLEX.match(line)
        if match:
            if table is not None and stack and stack[-1][0] in DELAY_TABLES + TRANSITION_TABLES:
                name, argument = match.groups()
                if name == "values":
                    table["values"] = table_values(argument, where)
                elif name.startswith("index_"):
                    table["indices"].append(argument)
            continue

        raise LibertyError(f"{where}: cannot parse '{line[:60]}'")
    if stack:
        raise LibertyError(f"{path}: {len(stack)} groups left open")
    return tables


# SS/TT and FF/TT ratios of every entry of one kit file, by delay and transition
def corner_ratios(typical_path):
    typical = timing_tables(typical_path)
    result = {"tables": len(typical), "skipped": 0, "unmatched": 0, "index_mismatch": 0}
    for corner in ("SS", "FF"):
        corner_path = typical_path.replace("_TT_", f"_{corner}_")
        if not os.path.exists(corner_path):
            raise LibertyError(f"{typical_path} has no {corner} counterpart {corner_path}")
        other = timing_tables(corner_path)
        for kind in ("delay", "transition"):
            result[(corner, kind)] = []
        for key, (indices, values) in typical.items():
            kind = "delay" if key[-1] in DELAY_TABLES else "transition"
            if key not in other:
                result["unmatched"] += 1
                continue
            other_indices, other_values = other[key]
            if other_indices != indices or len(other_values) != len(values):
                result["index_mismatch"] += 1
                continue
            for base, value in zip(values, other_values):
                if base <= 0:
                    result["skipped"] += 1
                    continue
                result[(corner, kind)].append(value / base)
    return result


def flavour_ratios(kit, flavour, jobs):
    typical_files = sorted(glob.glob(os.path.join(kit, f"asap7sc7p5t_*_{flavour}_TT_*.lib*")))
    if not typical_files:
        raise LibertyError(f"no {flavour} kit file asap7sc7p5t_*_{flavour}_TT_*.lib* in {kit}")
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(corner_ratios, typical_files))

    summary = {"files": [], "tables": 0, "skipped": 0, "unmatched": 0, "index_mismatch": 0}
    for path in typical_files:
        summary["files"] += [os.path.basename(path.replace("_TT_", f"_{c}_")) for c in ("TT", "SS", "FF")]
    lists = {}
    for result in results:
        for name in ("tables", "skipped", "unmatched", "index_mismatch"):
            summary[name] += result[name]
        for key, values in result.items():
            if isinstance(key, tuple):
                lists.setdefault(key, []).extend(values)
    for key, values in lists.items():
        if not values:
            raise LibertyError(f"{flavour}: no {key[1]} table entry matched at {key[0]}")
        summary[key] = (statistics.median(values), len(values))
    if summary["tables"] == 0:
        raise LibertyError(f"{flavour}: no timing table parsed")
    return summary


def print_ratios(flavour, summary):
    print(f"{flavour}: {summary['tables']} TT tables in {len(summary['files']) // 3} files per corner, "
          f"{summary['unmatched']} with no counterpart, {summary['index_mismatch']} with other indices, "
          f"{summary['skipped']} entries skipped at TT <= 0")
    for corner in ("SS", "FF"):
        for kind in ("delay", "transition"):
            ratio, count = summary[(corner, kind)]
            print(f"RATIO {flavour} {corner}/TT {kind} {ratio:.4f} from {count} entries")


# Table groups hold no nested group, so one match spans a table up to its closing brace.
TABLE = re.compile(r"\b(" + "|".join(DELAY_TABLES + TRANSITION_TABLES + CONSTRAINT_TABLES)
                   + r")\s*\(([^)]*)\)\s*\{(.*?)\}", re.S)
TABLE_START = re.compile(r"\b(" + "|".join(DELAY_TABLES + TRANSITION_TABLES + CONSTRAINT_TABLES) + r")\s*\(")
VALUES = re.compile(r"\bvalues\s*\((.*?)\)", re.S)
LIBRARY = re.compile(r"^(\s*library\s*\(\s*)([^)\s]+)(\s*\))", re.M)


def scaled_view(path, suffix, delay_ratio, transition_ratio, header):
    text = read_text(path)
    where = os.path.basename(path)
    counts = {"tables": 0, "values": 0}

    def scale_value(match, factor):
        item = match.group(0).strip()
        if not NUMBER.match(item):
            raise LibertyError(f"{where}: cannot parse table value '{item}'")
        counts["values"] += 1
        return " " * (len(match.group(0)) - len(match.group(0).lstrip())) + f"{float(item) * factor:.6g}"

    def scale_string(match, factor):
        scaled = re.sub(r"[^,]+", lambda item: scale_value(item, factor), match.group(1))
        return f'"{scaled}"'

    def scale_table(match):
        name, body = match.group(1), match.group(3)
        factor = transition_ratio if name in TRANSITION_TABLES else delay_ratio
        found = VALUES.search(body)
        if not found:
            raise LibertyError(f"{where}: {name} table without values")
        if not QUOTED.search(found.group(1)):
            raise LibertyError(f"{where}: {name} table with no quoted values")
        strings = QUOTED.sub(lambda string: scale_string(string, factor), found.group(1))
        counts["tables"] += 1
        body = body[:found.start(1)] + strings + body[found.end(1):]
        return match.group(0)[:match.start(3) - match.start(0)] + body + "}"

    expected = len(TABLE_START.findall(text))
    text = TABLE.sub(scale_table, text)
    if counts["tables"] == 0:
        raise LibertyError(f"{where}: no timing table found")
    if counts["tables"] != expected:
        raise LibertyError(f"{where}: {expected} table starts but {counts['tables']} tables scaled")

    library = LIBRARY.search(text)
    if not library:
        raise LibertyError(f"{where}: no library group")
    name = library.group(2) + suffix
    text = text[:library.start(2)] + name + text[library.end(2):]
    return name, f"/* {header} */\n" + text, counts


def main():
    parser = argparse.ArgumentParser(description="Scale fakeram views to the kit's slow and fast corners")
    parser.add_argument("out", help="folder for the scaled views")
    parser.add_argument("libs", nargs="+", help="typical fakeram Liberty files")
    parser.add_argument("--kit", default=None, help="kit NLDM folder (default $FLOW_HOME/platforms/asap7/lib/NLDM)")
    parser.add_argument("--jobs", type=int, default=1)
    arguments = parser.parse_args()

    kit = arguments.kit
    if kit is None:
        if "FLOW_HOME" not in os.environ:
            sys.exit("sram_corner_views: FLOW_HOME is not set and no --kit was given")
        kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")

    try:
        sram = flavour_ratios(kit, "SRAM", arguments.jobs)
        print_ratios("SRAM", sram)
        rvt = flavour_ratios(kit, "RVT", arguments.jobs)
        print_ratios("RVT", rvt)

        os.makedirs(arguments.out, exist_ok=True)
        for path in arguments.libs:
            base = os.path.basename(path)
            stem = base[:-len(".lib")] if base.endswith(".lib") else base
            for corner, suffix in (("SS", "_ss_scaled"), ("FF", "_ff_scaled")):
                delay_ratio = sram[(corner, "delay")][0]
                transition_ratio = sram[(corner, "transition")][0]
                sources = " ".join(f for f in sram["files"] if "_TT_" in f or f"_{corner}_" in f)
                header = (f"Generated file, do not edit: written by scripts/sram_corner_views.py from {base} "
                          f"scaled by the {corner}/TT median ratios of the kit files {sources}: "
                          f"delay and constraint {delay_ratio:.4f}, transition {transition_ratio:.4f}. "
                          f"An estimate, not a characterized view.")
                name, text, counts = scaled_view(path, suffix, delay_ratio, transition_ratio, header)
                target = os.path.join(arguments.out, stem + suffix + ".lib")
                with open(target, "w") as handle:
                    handle.write(text)
                print(f"WROTE {target} library {name}: {counts['tables']} tables, {counts['values']} values")
    except (LibertyError, OSError) as error:
        sys.exit(f"sram_corner_views: FAIL {error}")


if __name__ == "__main__":
    main()
