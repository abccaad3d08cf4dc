#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
import pending

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(ROOT, "build/platform/ihp-sg13g2"))
SRAMS = ["RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
# The bench counts the enable monitors that its own macro models carry, so
# those replace the kit's macro files; the kit's cores stay.
SRAM_MODELS = [os.path.join(PDK, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog", name + ".v") for name in
               ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]] + [
               os.path.join(ROOT, "tb/sram_models.sv")]
MACROS = SRAMS + ["aclr_slice"]
RUNS = ["workload", "idle", "partial"]
COPIES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
WINDOW_CYCLES = 4000
IDLE_LIMIT = 0.15
PARTIAL_LIMIT = 0.40
ANNOTATED_LIMIT = 95.0


def run(command, log, timeout, environment=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout,
                                env=environment)
    return result.returncode


def build(arguments, work):
    binary = os.path.join(work, "obj", "power_netlist")
    sources = [os.path.join(work, "cells.sv")] + SRAM_MODELS + [
        arguments.slice_netlist, arguments.engine_netlist,
        os.path.join(ROOT, "tb/aclr_engine_tb.sv"), os.path.join(ROOT, "tests/power/power_window.sv")]
    if os.path.exists(binary) and all(os.path.exists(source) and os.path.getmtime(binary) > os.path.getmtime(source)
                                      for source in sources):
        return binary
    liberty = os.path.join(PLATFORM, "lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    if run([sys.executable, "scripts/cell_models.py", liberty, sources[0]], os.path.join(work, "cells.log"), 300):
        return None

    # The netlist has names that begin with an underscore, which Verilator
    # leaves out of its trace unless told otherwise. The C++ is compiled
    # without optimisation: optimised, each of its 140 or so files took about
    # a minute, and the runs are short.
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP",
               "-DFUNCTIONAL", "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps", "-j", "2",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--Mdir", os.path.join(work, "obj"), "--top-module", "power_window", "-o", "power_netlist"] + sources
    if run(command, os.path.join(work, "build.log"), 3600):
        return None
    return binary


def net_activity(path):
    """{scope: {net: (ones_ps, toggles)}} from Verilator's activity file,
    scopes written as dut or dut/u_slice0. Verilator counts toggles from
    $dumpvars on, as does the time at 1, so both cover the window alone."""
    found = {}
    stack = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(text.split()[1])
            elif text == "(NET":
                stack.append(None)
            elif text == ")":
                if stack:
                    stack.pop()
            elif text.startswith("(") and "(T1 " in text and None in stack:
                names = [name for name in stack if name]
                if "dut" not in names:
                    continue
                scope = "/".join(names[names.index("dut"):])
                net = text[1:text.index(" (T0")].replace("\\", "")
                ones = int(re.search(r"\(T1 (\d+)\)", text).group(1))
                toggles = int(re.search(r"\(TC (\d+)\)", text).group(1))
                found.setdefault(scope, {})[net] = (ones, toggles)
    return found


def pin_activity(module, cells, nets, duration, target):
    """Writes each cell and macro pin and each port of the module with the
    density (toggles per second) and duty of its net; returns the pins
    written and the pins in all."""
    written = 0
    total = 0
    with open(target, "w") as handle:
        def write(name, net):
            nonlocal written, total
            total += 1
            if net in nets:
                ones, toggles = nets[net]
                handle.write("{%s} %.6g %.6f\n" % (name, toggles / (duration * 1e-12), ones / duration))
                written += 1

        for port in netlist.port_bits(module):
            write(port, port)
        for name, (cell, pins) in module.instances.items():
            entry = cells.get(cell)
            if entry is not None:
                for pin, connected in pins.items():
                    if entry["pins"].get(pin) in ("input", "output") and len(connected) == 1:
                        write("%s/%s" % (name, pin), connected[0])
            elif cell in MACROS:
                # bus pins list their nets from bit 0 up
                for pin, connected in pins.items():
                    if len(connected) == 1:
                        write("%s/%s" % (name, pin), connected[0])
                    else:
                        for bit, net in enumerate(connected):
                            write("%s/%s[%d]" % (name, pin, bit), net)
    return written, total


def groups(report):
    """{group: watts} for the sequential, combinational, clock and macro rows."""
    with open(report) as handle:
        data = json.load(handle)
    rows = {key.lower(): value for key, value in data.items()}
    return {group: float(rows[group]["total"]) for group in ("sequential", "combinational", "clock", "macro")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slice_netlist")
    parser.add_argument("engine_netlist")
    parser.add_argument("slice_odb")
    parser.add_argument("engine_odb")
    parser.add_argument("work")
    parser.add_argument("--slice-spef", default="")
    parser.add_argument("--engine-spef", default="")
    parser.add_argument("--slice-abstract", default=os.path.join(
        ROOT, "build/aclr_slice/results/ihp-sg13g2/aclr_slice/base/aclr_slice_typ.lib"))
    parser.add_argument("--simulation", default="",
                        help="folder of an earlier build and runs to use again, default WORK_FOLDER")
    parser.add_argument("--plant-running-slice", action="store_true",
                        help="planted fault: slice 0's idle activity taken from the partial-load run")
    parser.add_argument("--threads", default="3")
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    simulation = os.path.abspath(arguments.simulation or arguments.work)
    os.makedirs(work, exist_ok=True)
    os.makedirs(simulation, exist_ok=True)

    started = time.time()
    binary = build(arguments, simulation)
    if binary is None:
        print("FAIL power: the netlist simulation did not build, see %s" % simulation)
        return 1
    print("info simulation built in %.0f s" % (time.time() - started))

    cells = netlist.liberty_cells([os.path.join(PLATFORM, "lib/sg13g2_stdcell_typ_1p20V_25C.lib")])
    modules = {"aclr_engine": netlist.read(arguments.engine_netlist)["aclr_engine"],
               "aclr_slice": netlist.read(arguments.slice_netlist)["aclr_slice"]}
    entries = {"aclr_engine": [], "aclr_slice": []}
    pins = {}
    figures = []
    durations = {}
    for name in RUNS:
        started = time.time()
        raw = os.path.join(simulation, name + ".saif")
        log = os.path.join(simulation, name + ".log")
        # a run already made with this simulation is used again
        code = 0
        if not (os.path.exists(raw) and os.path.exists(log) and os.path.getmtime(log) > os.path.getmtime(binary)):
            try:
                code = run([binary, "+test=" + name, "+period_ns=7.14", "+activity=" + raw,
                            "+window_cycles=%d" % WINDOW_CYCLES], log, 3600)
            except subprocess.TimeoutExpired:
                print("FAIL power: run %s timed out" % name)
                return 1
        with open(log) as handle:
            text = handle.read()
        window = re.search(r"^WINDOW ([\d.]+) ([\d.]+) ns", text, re.M)
        if code or window is None or "BENCH FAIL" in text or not os.path.exists(raw):
            print("FAIL power: run %s ended without its window, see %s" % (name, log))
            return 1
        durations[name] = round((float(window.group(2)) - float(window.group(1))) * 1000)
        print("info run %s: window %s to %s ns, %.0f s" % (name, window.group(1), window.group(2),
                                                            time.time() - started))

    for name in RUNS:
        nets = net_activity(os.path.join(simulation, name + ".saif"))
        duration = durations[name]
        for level, scope in [("aclr_engine", "dut")] + [("aclr_slice", "dut/" + copy) for copy in COPIES]:
            source = scope
            if arguments.plant_running_slice and name == "idle" and scope == "dut/u_slice0":
                source = None
            label = name if level == "aclr_engine" else "%s_%s" % (name, scope[4:])
            target = os.path.join(work, "%s_%s.activity" % (level, label))
            if source is None:
                planted = net_activity(os.path.join(simulation, "partial.saif"))
                written, total = pin_activity(modules[level], cells, planted.get(scope, {}), duration, target)
            else:
                written, total = pin_activity(modules[level], cells, nets.get(scope, {}), duration, target)
            entries[level].append("{%s %s %.6g}" % (label, target, duration * 1e-12))
            pins[(level, label)] = (written, total)

    typical = [os.path.join(PLATFORM, "lib/sg13g2_stdcell_typ_1p20V_25C.lib")] + [
        os.path.join(PLATFORM, "lib/%s_typ_1p20V_25C.lib" % sram) for sram in SRAMS]
    levels = {
        "aclr_engine": (arguments.engine_odb, arguments.engine_spef, typical + [arguments.slice_abstract]),
        "aclr_slice": (arguments.slice_odb, arguments.slice_spef, typical),
    }
    for level, (odb, spef, liberty) in levels.items():
        started = time.time()
        environment = dict(os.environ, LEVEL=level, ODB=odb, SPEF=spef, LIBERTY=" ".join(liberty),
                           PLATFORM_DIR=PLATFORM, REPORTS=work, ACTIVITY=" ".join(entries[level]), TMPDIR="/tmp")
        log = os.path.join(work, level + ".power.log")
        if run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", arguments.threads,
                "scripts/power_report.tcl"], log, 3600, environment):
            print("FAIL power: OpenROAD stopped on %s, see %s" % (level, log))
            return 1
        with open(log) as handle:
            text = handle.read()
        missing = re.findall(r"^MISSING (\S+) (\d+)", text, re.M)
        for label, count in missing:
            if int(count):
                print("FAIL power: %s pins of %s %s not found in the database" % (count, level, label))
                return 1
        for line in re.findall(r"^CLOCK .*", text, re.M):
            print("info " + line[6:])
        matched = {label: (int(count), int(clocked), int(off)) for label, count, clocked, off in
                   re.findall(r"^MATCHED (\S+) (\d+) (\d+) (\d+)", text, re.M)}
        for (name, label), (written, total) in sorted(pins.items()):
            if name != level:
                continue
            if label not in matched:
                print("FAIL power: no activity count for %s %s, see %s" % (level, label, log))
                return 1
            count, clocked, off = matched[label]
            share = 100.0 * count / max(1, total)
            figures.append(("%s.power_annotated_%s" % (level, label), share >= ANNOTATED_LIMIT,
                            "%.1f%% of %d pins at their simulated activity in the power session (%d of them "
                            "through their clock's rate), %d written, limit at least %.0f%%"
                            % (share, total, clocked, written, ANNOTATED_LIMIT)))
            figures.append(("%s.power_clock_rate_%s" % (level, label), off == 0,
                            "%d clock network pins away from their simulated activity, %d at it, limit 0"
                            % (off, clocked)))
        print("info power of %s in %.0f s" % (level, time.time() - started))

    power = {}
    for name in RUNS:
        level_groups = groups(os.path.join(work, "aclr_engine_%s.power.json" % name))
        # the top's macros are the slices, whose power is counted from their own sessions
        level_groups["macro"] = 0.0
        parts = ["top %.3f" % (1e3 * sum(value for group, value in level_groups.items() if group != "macro"))]
        for copy in COPIES:
            copy_groups = groups(os.path.join(work, "aclr_slice_%s_%s.power.json" % (name, copy)))
            parts.append("%s %.3f" % (copy, 1e3 * sum(value for group, value in copy_groups.items()
                                                      if group != "macro")))
            for group, value in copy_groups.items():
                level_groups[group] += value
        standard = sum(value for group, value in level_groups.items() if group != "macro")
        power[name] = standard
        print("info power %s: standard cells %.3f mW (%s), SRAM %.3f mW" % (name, standard * 1e3, ", ".join(parts),
                                                                          level_groups["macro"] * 1e3))
        print("info power %s by group: clock %.3f, sequential %.3f, combinational %.3f, SRAM %.3f mW"
              % (name, 1e3 * level_groups["clock"], 1e3 * level_groups["sequential"],
                 1e3 * level_groups["combinational"], 1e3 * level_groups["macro"]))

    idle = power["idle"] / power["workload"]
    partial = power["partial"] / power["workload"]
    figures.append(("aclr_engine.power_idle_ratio", idle <= IDLE_LIMIT,
                    "%.1f%% of full load, limit at most %.0f%%" % (100 * idle, 100 * IDLE_LIMIT)))
    figures.append(("aclr_engine.power_partial_ratio", partial <= PARTIAL_LIMIT,
                    "%.1f%% of full load, limit at most %.0f%%" % (100 * partial, 100 * PARTIAL_LIMIT)))
    return pending.report(figures)


if __name__ == "__main__":
    sys.exit(main())
