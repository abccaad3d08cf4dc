"""Antenna check on a GDS with the metal and gates inside its macros.

The kit's antenna deck counts a net as protected once a diode or a driver
joins it on any metal. The copy written here counts each metal layer's area
only where nothing of that kind joins the net up to that layer, so a wire
that reaches a driver only through a higher metal still counts. Every item
that the deck reports is a miss, since it reports only ratios at or over
the kit's limit.

usage: python3 scripts/antenna_gds.py NAME GDS TOPCELL WORK [THREADS]
"""
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

from pending import report

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
TIMEOUT = 4 * 3600

# deck text, its replacement, and how often it stands in the kit's deck
EDITS = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)", 1),
    ("{ var => eval(layer.to_s) }", "{ 'd' => diode, var => eval(layer.to_s) }", 1),
    ("area(#{var}) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area", 1),
    ("script_dir = File.expand_path(File.dirname(__FILE__))", "script_dir = '%s'", 1),
]

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def strict_deck(work):
    kit_deck = os.path.join(os.environ["PDK_ROOT"], DECK)
    with open(kit_deck) as handle:
        text = handle.read()
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            sys.exit("antenna_gds: '%s' stands %d times in %s, expected %d" % (old, found, kit_deck, count))
        if "%s" in new:
            new = new % os.path.dirname(kit_deck)
        text = text.replace(old, new)
    path = os.path.join(work, "strict.drc")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def values_of(item):
    values = {}
    polygon = None
    for value in item.iter("value"):
        text = value.text or ""
        if text.startswith("polygon:"):
            polygon = text
        elif text.startswith("[#"):
            key, _, number = text.partition("] float: ")
            values[key[2:]] = float(number)
    return polygon, values


def gate_point(polygon):
    points = polygon.split("(", 1)[1].rstrip(")").split(";")
    xs = [float(point.split(",")[0]) for point in points]
    ys = [float(point.split(",")[1]) for point in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    name, gds, topcell, work = sys.argv[1:5]
    threads = sys.argv[5] if len(sys.argv) > 5 else "4"
    key = "%s.antenna_gds" % name
    os.makedirs(work, exist_ok=True)
    if not os.path.exists(gds):
        print("MISS %s: no GDS at %s" % (key, gds))
        return 1
    deck = strict_deck(work)
    lyrdb = os.path.join(work, "antenna.lyrdb")
    log = os.path.join(work, "antenna.log")
    if os.path.exists(lyrdb):
        os.remove(lyrdb)
    command = ["klayout", "-b", "-r", deck, "-rd", "input=" + os.path.abspath(gds), "-rd", "topcell=" + topcell,
               "-rd", "report=" + os.path.abspath(lyrdb), "-rd", "threads=" + threads]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            print("MISS %s: the deck ran over %d s (%s)" % (key, TIMEOUT, log))
            return 1
    with open(log) as handle:
        finished = "Executing rule Ant.i" in handle.read()
    if status != 0 or not finished or not os.path.exists(lyrdb):
        print("MISS %s: the deck stopped (exit %d, %s)" % (key, status, log))
        return 1

    root = ElementTree.parse(lyrdb).getroot()
    categories = {category.findtext("name") for category in root.iter("category")}
    missing = ["Ant.b_" + layer for layer in LAYERS if "Ant.b_" + layer not in categories]
    if missing:
        print("MISS %s: the report has no %s (%s)" % (key, ", ".join(missing), lyrdb))
        return 1

    # one entry a net: its gates share the net's ratios
    nets = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        polygon, values = values_of(item)
        layer = category.split("_", 1)[1] if "_" in category else ""
        ratio = values.get(CUMULATIVE.get(layer, ""), None)
        signature = tuple(sorted((k, round(v, 6)) for k, v in values.items() if not k.startswith("sum_")))
        net = nets.setdefault(signature or (category, polygon), {"rules": {}, "gates": set()})
        if polygon:
            net["gates"].add(gate_point(polygon))
        if category not in net["rules"] or (ratio or 0) > (net["rules"][category] or 0):
            net["rules"][category] = ratio

    count = "%d net%s" % (len(nets), "" if len(nets) == 1 else "s")
    print("%s: %s, %s at or over the kit's limit" % (key, gds, count))
    for net in sorted(nets.values(), key=lambda entry: min(entry["gates"]) if entry["gates"] else (0, 0)):
        x, y = min(net["gates"]) if net["gates"] else (float("nan"), float("nan"))
        rules = ", ".join("%s %s" % (rule, "%.1f" % ratio if ratio is not None else "(no ratio)")
                          for rule, ratio in sorted(net["rules"].items()))
        print("  gate at (%.2f, %.2f), %d gates: %s" % (x, y, len(net["gates"]), rules))
    text = "%s at or over the antenna limit in %s (%s)" % (count, gds, lyrdb) if nets else \
        "no net at or over the antenna limit in %s" % gds
    return report([(key, not nets, text)])


if __name__ == "__main__":
    sys.exit(main())
