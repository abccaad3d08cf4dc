#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
import pending

CHAINS = 20
MARGIN = 256
READS = 16
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = [os.path.join(PDK, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog", name)
               for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
SRAM_MODELS = [os.path.join(PDK, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog", name + ".v") for name in (
    "RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
    "RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")]
LIBERTY = os.path.join(PDK, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")


# The kit's flops change Q in the same time step as their clock. Behind a
# clock tree of zero-delay buffers a flop on a deeper branch then samples its
# neighbour's new value, and the routed netlists lost up to 24 bits per chain.
# A copy of the models in the work folder gives every flop and latch output
# 0.1 ns.
def delayed_cell_models(work):
    models = []
    for path in CELL_MODELS:
        with open(path) as handle:
            text = handle.read()
        if "buf (Q, int_fwire_IQ);" in text:
            text = text.replace("buf (Q, int_fwire_IQ);", "buf #0.1 (Q, int_fwire_IQ);")
            text = text.replace("buf (Q_N, int_fwire_IQN);", "buf #0.1 (Q_N, int_fwire_IQN);")
            path = os.path.join(work, os.path.basename(path))
            with open(path, "w") as handle:
                handle.write(text)
        models.append(path)
    return models


class Level:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.loads = {}
        for name, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                if cells.get(cell, {}).get("pins", {}).get(pin) != "output":
                    for bit, net in enumerate(nets):
                        self.loads.setdefault(net, []).append((name, pin, bit))
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append(("assign", target, 0))
        self.driven_by = netlist.drivers(module, cells)
        self.outputs = {port for port, direction in netlist.port_bits(module).items() if direction == "output"}

    def spread(self, net):
        """The net and every net that buffers (not inverters) copy it to."""
        found = [net]
        for current in found:
            for name, pin, _ in self.loads.get(current, []):
                if name == "assign":
                    found.append(pin)
                    continue
                cell, pins = self.module.instances[name]
                through = netlist.buffer_input(cell, self.cells)
                if through == pin and not netlist.inverts(cell, self.cells):
                    found.extend(pins[self.output_pin(cell)])
        return found

    def output_pin(self, cell):
        return [pin for pin, direction in self.cells[cell]["pins"].items() if direction == "output"][0]

    def inverted_clock(self, name):
        cell, pins = self.module.instances[name]
        net = pins[self.cells[cell]["clock"]][0]
        inversions = 0
        while net in self.driven_by and self.driven_by[net][0] != "port":
            source, _ = self.driven_by[net]
            source_cell, source_pins = self.module.instances[source]
            if self.cells[source_cell]["gate"]:
                net = source_pins["CLK"][0]
                continue
            through = netlist.buffer_input(source_cell, self.cells)
            if through is None:
                break
            if netlist.inverts(source_cell, self.cells):
                inversions += 1
            net = source_pins[through][0]
        return inversions % 2 == 1


def trace(levels, level_name, net, counts):
    """Follows a chain from a net to an output port; returns the port or None."""
    level = levels[level_name]
    for step in range(100000):
        copies = level.spread(net)
        following = None
        for copy in copies:
            for name, pin, bit in level.loads.get(copy, []):
                if name == "assign":
                    continue
                cell, pins = level.module.instances[name]
                if pin == "SCD" and level.cells.get(cell, {}).get("flop"):
                    following = ("flop", name)
                elif cell in levels and pin == "scan_in":
                    following = ("block", name, bit)
        if following is None:
            for copy in copies:
                if copy in level.outputs and copy.startswith("scan_out["):
                    return copy
            return None
        if following[0] == "flop":
            name = following[1]
            counts["falling" if level.inverted_clock(name) else "rising"] += 1
            cell, pins = level.module.instances[name]
            net = pins["Q"][0]
        else:
            name, bit = following[1], following[2]
            cell, pins = level.module.instances[name]
            inner = trace(levels, cell, "scan_in[%d]" % bit, counts)
            if inner is None:
                return None
            net = pins["scan_out"][int(inner[inner.index("[") + 1:-1])]
    return None


def expected_delays(slice_path, engine_path):
    cells = netlist.liberty_cells([LIBERTY])
    levels = {"aclr_slice": Level(netlist.read(slice_path)["aclr_slice"], cells)}
    levels["aclr_engine"] = Level(netlist.read(engine_path)["aclr_engine"], cells)
    chains = []
    for chain in range(CHAINS):
        counts = {"rising": 0, "falling": 0}
        end = trace(levels, "aclr_engine", "scan_in[%d]" % chain, counts)
        chains.append((end, counts))
    flops = {name: sum(1 for cell, _ in level.module.instances.values() if cells.get(cell, {}).get("flop"))
             for name, level in levels.items()}
    copies = sum(1 for cell, _ in levels["aclr_engine"].module.instances.values() if cell == "aclr_slice")
    return levels, chains, flops["aclr_engine"] + copies * flops["aclr_slice"], copies


class OrderError(Exception):
    pass


def read_order(path):
    """Returns {chain: [(flop, edge)]} in position order."""
    if not os.path.exists(path):
        raise OrderError("%s not found" % path)
    chains = {}
    header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            if not header:
                if line != "chain,position,flop,edge":
                    raise OrderError("%s:%d: no header" % (path, number))
                header = True
                continue
            words = line.split(",")
            if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit() or not words[2] \
                    or words[3] not in ("rising", "falling", "segment"):
                raise OrderError("%s:%d: unparsed line %r" % (path, number, line))
            rows = chains.setdefault(int(words[0]), [])
            if int(words[1]) != len(rows) + 1:
                raise OrderError("%s:%d: position %s after %d" % (path, number, words[1], len(rows)))
            rows.append((words[2], words[3]))
    if not chains:
        raise OrderError("%s holds no rows" % path)
    return chains


def flop_of(level, name, path):
    cell = level.module.instances.get(name, (None,))[0]
    if not level.cells.get(cell, {}).get("flop"):
        raise OrderError("%s names %s, which is no flop of %s" % (path, name, level.module.name))


# Each top chain becomes a list of (figure, instance, flop, depth), where
# depth counts the rising-edge flops from the chain's input up to the flop.
# A falling-edge flop takes the depth of the flop before it.
def flatten(levels, slice_order, engine_order, slice_path, engine_path):
    slice_chains = sum(1 for port in netlist.port_bits(levels["aclr_slice"].module) if port.startswith("scan_in["))
    for order, count, path in ((engine_order, CHAINS, engine_path), (slice_order, slice_chains, slice_path)):
        if sorted(order) != list(range(count)):
            raise OrderError("%s holds chains %s, not 0 to %d" % (path, sorted(order), count - 1))
    chains = {}
    segments = set()
    for chain, rows in sorted(engine_order.items()):
        entries = []
        depth = 0
        for name, edge in rows:
            if edge != "segment":
                flop_of(levels["aclr_engine"], name, engine_path)
                depth += edge == "rising"
                entries.append(("aclr_engine", None, name, depth))
                continue
            match = re.fullmatch(r"(\S+):chain (\d+)", name)
            instance = match and levels["aclr_engine"].module.instances.get(match.group(1))
            if not instance or instance[0] != "aclr_slice" or int(match.group(2)) not in slice_order:
                raise OrderError("%s names %s, which is no slice chain" % (engine_path, name))
            if name in segments:
                raise OrderError("%s names %s twice" % (engine_path, name))
            segments.add(name)
            inner = int(match.group(2))
            for flop, inner_edge in slice_order[inner]:
                if inner_edge == "segment":
                    raise OrderError("%s: segment %s inside the slice" % (slice_path, flop))
                flop_of(levels["aclr_slice"], flop, slice_path)
                depth += inner_edge == "rising"
                entries.append(("aclr_slice.%d" % inner, match.group(1), flop, depth))
        chains[chain] = entries
    return chains


def hierarchical(instance, flop):
    return "dut.%s\\%s .Q" % ("\\%s ." % instance if instance else "", flop)


def write_reads(chains, path):
    with open(path, "w") as handle:
        handle.write("task automatic read_flops(input int cycle);\n")
        handle.write('  $write("FLOPS %0d ", cycle);\n')
        for chain, entries in sorted(chains.items()):
            for _, instance, flop, _ in entries:
                handle.write('  $write("%%b", %s);\n' % hierarchical(instance, flop))
        handle.write("  $display;\nendtask\n")


# A flop passes when every read finds the bit that its chain's input took
# as many cycles earlier as its depth.
def order_figures(chains, lines, reads, slice_order, copies):
    figures = []
    matched = {}
    offset = 0
    for chain, entries in sorted(chains.items()):
        column = CHAINS - 1 - chain
        shifted_in = [line[0][column] for line in lines]
        good = 0
        for index, (figure, _, _, depth) in enumerate(entries):
            ok = all(cycle >= depth and bits[offset + index] == shifted_in[cycle - depth] for cycle, bits in reads)
            good += ok
            matched[figure] = matched.get(figure, 0) + ok
        offset += len(entries)
        slice_flops = sum(1 for entry in entries if entry[1])
        figures.append(("aclr_engine.scan_order_chain_%d" % chain, entries and good == len(entries),
                        "%d of %d flops (%d of the top, %d in a slice) hold the bits that the order predicts, must be all"
                        % (good, len(entries), len(entries) - slice_flops, slice_flops)))
    for chain, rows in sorted(slice_order.items()):
        expected = len(rows) * copies
        good = matched.get("aclr_slice.%d" % chain, 0)
        figures.append(("aclr_slice.scan_order_chain_%d" % chain, expected > 0 and good == expected,
                        "%d of %d flops in %d slice copies hold the bits that the order predicts, must be all"
                        % (good, expected, copies)))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slice_netlist")
    parser.add_argument("engine_netlist")
    parser.add_argument("work")
    parser.add_argument("--slice-order", required=True)
    parser.add_argument("--engine-order", required=True)
    arguments = parser.parse_args()
    slice_path, engine_path, work = arguments.slice_netlist, arguments.engine_netlist, arguments.work
    os.makedirs(work, exist_ok=True)
    levels, chains, flops, copies = expected_delays(slice_path, engine_path)
    longest = max([counts["rising"] for _, counts in chains] + [1])
    cycles = longest + 2 * MARGIN
    try:
        slice_order = read_order(arguments.slice_order)
        engine_order = read_order(arguments.engine_order)
        ordered = flatten(levels, slice_order, engine_order, arguments.slice_order, arguments.engine_order)
    except OrderError as error:
        print("FAIL scan order: %s" % error)
        return 1
    ordered_flops = sum(len(entries) for entries in ordered.values())
    write_reads(ordered, os.path.join(work, "scan_flops.svh"))

    binary = os.path.join(work, "scan_shift.vvp")
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan", "scan_shift_tb.sv")
    started = time.time()
    build = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-I", work, "-s", "scan_shift_tb", "-o", binary,
                            bench, engine_path, slice_path] + delayed_cell_models(work) + SRAM_MODELS,
                           capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stderr[-2000:])
        print("FAIL scan shift: the netlists did not compile")
        return 1
    print("info built in %.0f s" % (time.time() - started))
    started = time.time()
    try:
        run = subprocess.run(["vvp", "-n", binary, "+cycles=%d" % cycles, "+reads=%d" % READS],
                             capture_output=True, text=True, timeout=1200)
    except subprocess.TimeoutExpired:
        print("FAIL scan shift: simulation timed out")
        return 1
    with open(os.path.join(work, "scan_shift.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    output = run.stdout.splitlines()
    lines = [line.split()[1:] for line in output if re.fullmatch(r"SHIFT [01xz]+ [01xz]+", line)]
    reads = [(int(line.split()[1]), line.split()[2]) for line in output if re.fullmatch(r"FLOPS \d+ [01xz]*", line)]
    print("info %d cycles of shift and %d reads of %d flops simulated in %.0f s"
          % (len(lines), len(reads), ordered_flops, time.time() - started))
    if len(lines) != cycles or "SHIFT END" not in output:
        print("FAIL scan shift: %d of %d cycles in the log" % (len(lines), cycles))
        return 1
    if [cycle for cycle, _ in reads] != list(range(cycles - READS, cycles)) \
            or any(len(bits) != ordered_flops for _, bits in reads):
        print("FAIL scan order: the reads of the flops are not all in the log")
        return 1

    # A chain passes when its output repeats its input exactly, delayed by
    # the number of rising-edge flops that the netlist puts on it.
    figures = []
    for chain, (end, counts) in enumerate(chains):
        column = CHAINS - 1 - chain
        shifted_in = "".join(line[0][column] for line in lines)
        shifted_out = "".join(line[1][column] for line in lines)
        tail = shifted_out[-MARGIN:]
        found = shifted_in.find(tail) if "x" not in tail and "z" not in tail else -1
        delay = len(shifted_out) - MARGIN - found if found >= 0 else None
        if delay is not None and shifted_in.find(tail, found + 1) >= 0:
            delay = None
        expected = counts["rising"] if end == "scan_out[%d]" % chain else None
        clean = delay is not None and "x" not in shifted_out[delay:] \
            and shifted_out[delay:] == shifted_in[:len(shifted_in) - delay]
        text = "shift delay %s, netlist %s rising-edge and %d falling-edge flops to %s" % (
            "%d cycles" % delay if delay is not None else "not found", expected if expected is not None else "unknown",
            counts["falling"], end or "no output")
        figures.append(("aclr_engine.scan_chain_%d" % chain, clean and delay == expected, text + ", must match"))
    on_chains = sum(counts["rising"] + counts["falling"] for end, counts in chains if end)
    figures.append(("aclr_engine.scan_flops_on_chains", on_chains == flops,
                    "%d of %d flops on a complete chain, must be all" % (on_chains, flops)))
    figures.append(("aclr_engine.scan_order_flops", ordered_flops == flops,
                    "%d of %d flops in the order files, must be all" % (ordered_flops, flops)))
    figures += order_figures(ordered, lines, reads, slice_order, copies)
    return pending.report(figures)


if __name__ == "__main__":
    sys.exit(main())
