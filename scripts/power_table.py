#!/usr/bin/env python3

import hashlib
import json
import math
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
LEVELS = {"aclr_slice": ["clk"], "aclr_engine": ["clk", "reg_clk", "jtag_tck"]}
COPIES = 4
WORKLOADS = [("full", "", "workload", "Full load"), ("idle", "_idle", "idle", "Idle"),
             ("partial", "_partial", "partial", "Partial load")]
GROUPS = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
KINDS = ["buffer", "delay", "gate", "load", "register", "macro_pin", "other", "port_out"]
THREADS = "2"
# sign-off run and flow variant of each level, LEVEL=RUN:VARIANT on the command line
SOURCES = {"aclr_slice": ("aclr_slice", "eco"), "aclr_engine": ("aclr_engine", "eco")}


class TableError(Exception):
    pass


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float, str)):
        raise TableError("%s is not a number: %r" % (where, value))
    try:
        parsed = float(value)
    except ValueError:
        raise TableError("%s is not a number: %r" % (where, value))
    if not math.isfinite(parsed):
        raise TableError("%s is not a finite number: %r" % (where, value))
    return parsed


def load_json(path):
    if not os.path.isfile(path):
        raise TableError("missing file %s" % path)
    try:
        with open(path) as handle:
            return json.load(handle)
    except ValueError as error:
        raise TableError("%s is not JSON: %s" % (path, error))


def field(data, keys, where):
    for key in keys:
        if not isinstance(data, dict) or key not in data:
            raise TableError("%s has no %s" % (where, ".".join(keys)))
        data = data[key]
    return data


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def layout_path(build, level):
    return os.path.join(build, level, "results/ihp-sg13g2", level, SOURCES[level][1], "6_final.odb")


# power from sign-off's reports

def power_report(build, level, suffix, test):
    path = os.path.join(build, "signoff", SOURCES[level][0] + suffix, "report.json")
    report = load_json(path)
    check = field(report, ["checks", "power"], path)
    if field(check, ["status"], path) != "pass":
        raise TableError("%s: the power check did not pass (%s)" % (path, check["status"]))
    totals = [item.get("text", "") for item in field(check, ["items"], path) if item.get("name") == "total"]
    run = re.search(r"on the run test=(\S+), mode (\S+), corner (\S+)", totals[0]) if totals else None
    if run is None:
        raise TableError("%s: no total item that names the power run" % path)
    if run.group(1) != test:
        raise TableError("%s: power run test=%s where test=%s was expected" % (path, run.group(1), test))

    figures = {}
    for key in ["power_mw"] + GROUPS:
        figures[key] = number(field(check, ["figures", key, "value"], path), "%s figure %s" % (path, key))
    parts = sum(figures[key] for key in GROUPS)
    if abs(parts - figures["power_mw"]) > 1e-3 * max(1.0, figures["power_mw"]):
        raise TableError("%s: the power groups add up to %.4f mW, not power_mw %.4f mW"
                         % (path, parts, figures["power_mw"]))

    layouts = {name: value for name, value in field(report, ["inputs"], path).items()
               if name.endswith("/%s/6_final.odb" % SOURCES[level][1]) and "/%s/" % level in name}
    if len(layouts) != 1:
        raise TableError("%s: no single layout of %s among its inputs" % (path, level))
    return figures, run.group(3), list(layouts.values())[0]


def power(build, layouts):
    table = {}
    for name, suffix, test, _ in WORKLOADS:
        levels = {}
        corners = set()
        for level in LEVELS:
            figures, corner, digest = power_report(build, level, suffix, test)
            if digest != layouts[level]:
                raise TableError("the %s power run of %s read another layout than %s"
                                 % (test, level, layout_path(build, level)))
            corners.add(corner)
            levels[level] = figures
        if len(corners) != 1:
            raise TableError("the %s power runs are at different corners: %s" % (test, ", ".join(sorted(corners))))

        # The top's macros are the slices, seen through their abstract at full
        # load in every run, so the top's clock, sequential and combinational
        # groups are added to those of four slices, as in the power ratios
        # check. Sign-off has one slice run, which stands for all four copies.
        top = levels["aclr_engine"]
        slice_ = levels["aclr_slice"]
        own = {key: top[key] for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw")}
        cells = {key: slice_[key] for key in own}
        standard = sum(own.values()) + COPIES * sum(cells.values())
        clock = own["clock_power_mw"] + COPIES * cells["clock_power_mw"]
        if standard <= 0:
            raise TableError("the %s standard-cell power is %.4f mW" % (test, standard))
        table[name] = {
            "test": test, "corner": corners.pop(),
            "standard_mw": standard, "clock_mw": clock, "clock_pct": 100.0 * clock / standard,
            "top_own_mw": sum(own.values()), "top_clock_mw": own["clock_power_mw"],
            "slice_mw": sum(cells.values()), "slice_clock_mw": cells["clock_power_mw"],
            "sram_mw": COPIES * slice_["macro_power_mw"],
        }
    return table


# cell figures from the layout

def layout(build, level, work):
    odb = layout_path(build, level)
    if not os.path.isfile(odb):
        raise TableError("missing file %s" % odb)
    log = os.path.join(work, level + ".log")
    folder = os.path.join(work, level)
    os.makedirs(folder)
    environment = dict(os.environ, ODB=odb, CLOCK_PORTS=" ".join(LEVELS[level]), WORK=folder)
    with open(log, "w") as handle:
        code = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", THREADS,
                               os.path.join(ROOT, "scripts/power_table.tcl")],
                              stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT).returncode
    with open(log) as handle:
        text = handle.read()
    errors = re.findall(r"^(?:\[ERROR|ERROR|Error).*", text, re.M)
    if code or errors:
        raise TableError("OpenROAD stopped on %s (exit %d): %s" % (level, code, " ".join(errors[-3:]) or text[-500:]))

    for line in re.findall(r"^(?:other|untraced) .*", text, re.M):
        print("%s: %s" % (level, line))

    found = {}
    for key, value in re.findall(r"^figure (\S+) (\S+)$", text, re.M):
        found[key] = number(value, "%s figure %s" % (level, key))
        if key.endswith(("_count", "_nets")):
            if found[key] != int(found[key]):
                raise TableError("%s figure %s is not a whole number: %s" % (level, key, value))
            found[key] = int(found[key])
    required = ["cells", "fill", "antenna", "macros", "hold"]
    keys = ["%s_%s" % (kind, unit) for kind in required for unit in ("count", "area_um2")]
    keys += ["%s_%s_%s" % (port, kind, unit) for port in LEVELS[level] for kind in KINDS
             for unit in ("count", "area_um2")]
    keys += ["%s_nets" % port for port in LEVELS[level]]
    keys += ["clock_wire_um", "signal_wire_um", "clock_wire_nets", "signal_wire_nets", "routed_nets", "db_nets",
             "untraced_clock_nets"]
    missing = [key for key in keys if key not in found]
    if missing:
        raise TableError("OpenROAD gave no figure %s for %s" % (", ".join(missing), level))
    if found["routed_nets"] != found["db_nets"]:
        raise TableError("%s: the router reported %d of %d nets" % (level, found["routed_nets"], found["db_nets"]))
    if found["clk_register_count"] == 0:
        raise TableError("%s: the walk from clk reached no register" % level)

    figures = {key: found[key] for key in keys}
    for unit in ("count", "area_um2"):
        for kind in ("buffer", "delay", "gate", "load"):
            figures["clock_%s_%s" % (kind, unit)] = sum(found["%s_%s_%s" % (port, kind, unit)]
                                                         for port in LEVELS[level])
        figures["clock_network_" + unit] = sum(figures["clock_%s_%s" % (kind, unit)]
                                               for kind in ("buffer", "delay", "gate"))
        figures["clk_network_" + unit] = sum(found["clk_%s_%s" % (kind, unit)] for kind in ("buffer", "delay", "gate"))
    return figures


def extract(build, run_name, target):
    build = os.path.abspath(build)
    layouts = {}
    for level in LEVELS:
        odb = layout_path(build, level)
        if not os.path.isfile(odb):
            raise TableError("missing file %s" % odb)
        layouts[level] = sha256(odb)
    data = {"generator": "scripts/power_table.py extract", "run": run_name, "power": power(build, layouts), "layouts": layouts,
            "sources": {level: list(SOURCES[level]) for level in LEVELS}, "levels": {}}
    with tempfile.TemporaryDirectory(prefix="power_table.") as work:
        for level in LEVELS:
            data["levels"][level] = layout(build, level, work)
    with open(target, "w") as handle:
        json.dump(data, handle, indent=1, sort_keys=True)
        handle.write("\n")
    for name, _, _, label in WORKLOADS:
        row = data["power"][name]
        print("%s: standard cells %.3f mW, clock network %.3f mW (%.1f %%), SRAM %.3f mW"
              % (label, row["standard_mw"], row["clock_mw"], row["clock_pct"], row["sram_mw"]))
    print("wrote %s" % target)


# table

def grouped(value, places):
    return "{:,.{}f}".format(value, places)


def change(before, after, places, unit):
    difference = after - before
    if difference == 0:
        return "0"
    text = ("+" if difference > 0 else "") + grouped(difference, places)
    if unit == "pct":
        return text + " points"
    if before:
        return "%s (%+.1f %%)" % (text, 100.0 * difference / before)
    return text


def row(label, before, after, places, unit=""):
    return [label, grouped(before, places), grouped(after, places), change(before, after, places, unit)]


def list_table(title, names, rows):
    lines = [".. list-table:: " + title, "   :header-rows: 1", ""]
    for cells in [["Figure", names[0], names[1], "Change"]] + rows:
        lines.append("   * - " + cells[0])
        lines.extend("     - " + cell for cell in cells[1:])
    return lines + [""]


def power_rows(before, after):
    rows = []
    for name, _, _, label in WORKLOADS:
        first = field(before, ["power", name], "before")
        second = field(after, ["power", name], "after")
        for key, text, places, unit in [("standard_mw", "standard cells (mW)", 2, ""),
                                        ("clock_mw", "clock network (mW)", 2, ""),
                                        ("clock_pct", "clock network share (%)", 1, "pct")]:
            rows.append(row("%s, %s" % (label, text), number(first[key], "before %s %s" % (name, key)),
                            number(second[key], "after %s %s" % (name, key)), places, unit))
    return rows


def level_rows(level, before, after):
    first = field(before, ["levels", level], "before")
    second = field(after, ["levels", level], "after")
    entries = [
        ("clock_buffer", "Clock buffers and inverters"),
        ("clock_delay", "Clock delay cells"),
        ("clock_gate", "Clock gates"),
        ("clock_network", "Clock network, all clocks"),
    ]
    if len(LEVELS[level]) > 1:
        entries.append(("clk_network", "Clock network of ``clk``"))
    entries += [
        ("clock_load", "Clock load cells"),
        ("hold", "Hold buffers"),
        ("cells", "Standard cells"),
        ("antenna", "Antenna diodes"),
    ]
    rows = []
    for key, label in entries:
        for unit, text, places in [("count", "cells", 0), ("area_um2", "um2", 1)]:
            name = "%s_%s" % (key, unit)
            rows.append(row("%s (%s)" % (label, text), number(field(first, [name], "before " + level), name),
                            number(field(second, [name], "after " + level), name), places))
    for key, label in [("signal_wire_um", "Signal nets"), ("clock_wire_um", "Clock nets")]:
        rows.append(row("%s, routed wire (um)" % label, number(field(first, [key], "before " + level), key),
                        number(field(second, [key], "after " + level), key), 0))
    return rows


def render(before_path, after_path, target):
    before = load_json(before_path)
    after = load_json(after_path)
    names = [str(field(before, ["run"], before_path)), str(field(after, ["run"], after_path))]
    corner = field(before, ["power", "full", "corner"], before_path)
    sram = [number(field(data, ["power", "full", "sram_mw"], path), "full-load SRAM power of " + path)
            for data, path in ((before, before_path), (after, after_path))]

    lines = ["Power and clock network", "-----------------------", "",
             ".. This section is generated by scripts/power_table.py from the extracts of %s and %s."
             % (names[0], names[1]), ""]
    lines += [
        "The power is sign-off's power check at the %s corner, for the bench's full load, idle and" % corner,
        "partial-load runs. The whole design is the top's own standard cells and four times the slice's",
        "own run, because the top's report counts the slices through their abstract. The SRAM macros",
        "are left out of every figure (%s mW at full load in %s, %s mW in %s)."
        % (grouped(sram[0], 2), names[0], grouped(sram[1], 2), names[1]), ""]
    lines += list_table("Standard-cell power of the whole design, SRAM macros left out", names,
                        power_rows(before, after))

    lines += [
        "The cell figures are read from each level's released layout. The clock network is",
        "walked from each clock port through buffers, inverters, delay cells and clock gates to the",
        "register clock pins and, in the top, the slices' clock pins. Its area counts the cells that",
        "drive clock nets. Load cells, whose outputs drive nothing, are given apart. Hold buffers are",
        "the repair tool's ``hold`` instances. Standard cells leave out fill, antenna diodes and macros.", ""]
    for level, title in [("aclr_slice", "Cells and wire of the slice (one copy)"),
                         ("aclr_engine", "Cells and wire of the top, slices left out")]:
        lines += list_table(title, names, level_rows(level, before, after))

    notes = []
    for data, name in ((before, names[0]), (after, names[1])):
        for level in LEVELS:
            figures = data["levels"][level]
            if figures.get("untraced_clock_nets"):
                notes.append("In %s, %d nets of %s typed as clocks were not reached by the walk."
                             % (name, figures["untraced_clock_nets"], level))
            for port in LEVELS[level]:
                if figures.get(port + "_other_count"):
                    notes.append("In %s, the walk from %s in %s ended at %d data or logic pins."
                                 % (name, port, level, figures[port + "_other_count"]))
                if figures.get(port + "_port_out_count"):
                    notes.append("In %s, %s leaves %s through %d output ports."
                                 % (name, port, level, figures[port + "_port_out_count"]))
    lines += notes + ([""] if notes else [])

    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    print("wrote %s" % target)


def main(arguments):
    if len(arguments) >= 4 and arguments[0] == "extract":
        for source in arguments[4:]:
            match = re.fullmatch(r"(\w+)=(\w+):(\w+)", source)
            if match is None or match.group(1) not in LEVELS:
                print("power_table.py: %s is not LEVEL=RUN:VARIANT for a level of %s" % (source, ", ".join(LEVELS)),
                      file=sys.stderr)
                return 2
            SOURCES[match.group(1)] = (match.group(2), match.group(3))
        extract(*arguments[1:4])
    elif len(arguments) == 4 and arguments[0] == "render":
        render(*arguments[1:])
    else:
        print("usage: power_table.py extract BUILD_DIR RUN_NAME OUT.json [LEVEL=RUN:VARIANT ...]\n"
              "       power_table.py render BEFORE.json AFTER.json OUT.rst", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except TableError as error:
        print("power_table: %s" % error, file=sys.stderr)
        sys.exit(1)
