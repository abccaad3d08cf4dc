#!/usr/bin/env python3

import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")


def statement(text, name):
    """Start and end of the instance statement of the named instance."""
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else name
    start = text.index(" " + escaped + " (") if escaped.startswith("\\") else re.search(
        r"\s%s\s+\(" % re.escape(name), text).start()
    return text.rindex("\n", 0, start) + 1, text.index(";", start)


def reconnect(text, name, pin, value):
    start, end = statement(text, name)
    body = re.sub(r"\.%s\([^()]*\)" % pin, ".%s(%s)" % (pin, value), text[start:end], count=1)
    return text[:start] + body + text[end:]


def heavy_spef(source, target):
    section = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*"):
                section = line.split()[0]
            elif section == "*CAP" and line.strip():
                words = line.split()
                words[-1] = "%.6g" % (20 * float(words[-1]))
                line = " ".join(words) + "\n"
            writer.write(line)
    print("capacitances of %s made 20 times larger" % source)


def heavy_decode(source, target):
    prefix = "u_global_regs/"
    names = {}
    section = None
    heavy = False
    count = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if section == "*NAME_MAP" and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1].replace("\\", "")
            elif line.startswith("*"):
                section = words[0]
                if section == "*D_NET":
                    heavy = names.get(words[1], words[1]).startswith(prefix)
                    if heavy:
                        count += 1
                        words[2] = "%.6g" % (20 * float(words[2]))
                        line = " ".join(words) + "\n"
            elif section == "*CAP" and heavy and words:
                words[-1] = "%.6g" % (20 * float(words[-1]))
                line = " ".join(words) + "\n"
            writer.write(line)
    if count == 0:
        sys.exit("no net of %s found in %s" % (prefix, source))
    print("capacitances of %d nets of %s in %s made 20 times larger" % (count, prefix, source))


# The bench reads every flop after each of the last 16 shift cycles, and two
# rising-edge flops at different depths of a chain never match in all reads.
def wrong_order(source, target):
    with open(source) as handle:
        lines = handle.readlines()
    found = {}
    for index, line in enumerate(lines):
        words = line.rstrip("\n").split(",")
        if len(words) == 4 and words[0] == "1" and words[1] in ("10", "11"):
            found[words[1]] = (index, words)
    if sorted(found) != ["10", "11"] or any(words[3] != "rising" for _, words in found.values()):
        sys.exit("no rising-edge flops at positions 10 and 11 of chain 1 in %s" % source)
    (first, first_words), (second, second_words) = found["10"], found["11"]
    first_words[2], second_words[2] = second_words[2], first_words[2]
    lines[first] = ",".join(first_words) + "\n"
    lines[second] = ",".join(second_words) + "\n"
    with open(target, "w") as handle:
        handle.write("# positions 10 and 11 of chain 1 swapped by scripts/plant_fault.py\n")
        handle.writelines(lines)
    print("%s and %s swapped at positions 10 and 11 of chain 1" % (second_words[2], first_words[2]))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: plant_fault.py cut-chain|unreset-tlast|ungated|heavy-spef|heavy-decode|wrong-order INPUT OUTPUT")
    kind, source, target = sys.argv[1:4]
    if kind == "wrong-order":
        wrong_order(source, target)
        return
    if kind == "heavy-spef":
        heavy_spef(source, target)
        return
    if kind == "heavy-decode":
        heavy_decode(source, target)
        return
    with open(source) as handle:
        text = handle.read()
    module = list(netlist.read(source).values())[0]
    cells = netlist.liberty_cells([LIBERTY])
    driven_by = netlist.drivers(module, cells)

    if kind == "cut-chain":
        for name, (cell, pins) in sorted(module.instances.items()):
            if cells.get(cell, {}).get("flop") and driven_by.get(pins["SCD"][0], ("port",))[0] != "port":
                source_cell = module.instances[driven_by[pins["SCD"][0]][0]][0]
                if cells[source_cell]["flop"]:
                    text = reconnect(text, name, "SCD", "1'b0")
                    print("scan input of %s tied low" % name)
                    break
    elif kind == "unreset-tlast":
        net = "m_axis_tlast"
        while True:
            name, pin = driven_by[net]
            cell, pins = module.instances[name]
            if cells[cell]["flop"]:
                break
            net = pins[netlist.buffer_input(cell, cells)][0]
        text = reconnect(text, name, "RESET_B", "1'b1")
        print("reset of %s tied inactive" % name)
    elif kind == "ungated":
        count = 0
        for name, (cell, pins) in module.instances.items():
            if cells.get(cell, {}).get("gate"):
                start, end = statement(text, name)
                replacement = text[start:end].replace(cell, "sg13g2_buf_1", 1)
                replacement = re.sub(r"\s*\.(GATE|SCE)\([^()]*\),?", "", replacement)
                replacement = replacement.replace(".CLK(", ".A(").replace(".GCLK(", ".X(")
                replacement = re.sub(r",\s*$", "", replacement)
                text = text[:start] + replacement + text[end:]
                count += 1
        print("%d clock gates replaced by buffers" % count)
    else:
        sys.exit("unknown fault " + kind)

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
