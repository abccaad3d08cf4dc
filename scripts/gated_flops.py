#!/usr/bin/env python3

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
import pending

LIMIT_PCT = 92.0


# A flop counts as gated when its clock pin is reached from the output of a
# clock-gating cell of its own level through buffers and inverters alone.
# The top's gates in front of the slice clocks are not credited to the
# slice's flops, so the slice's share is the one that its own gates give.
def count(module, cells):
    driven_by = netlist.drivers(module, cells)
    flops = 0
    gated = 0
    for name, (cell, pins) in module.instances.items():
        entry = cells.get(cell)
        if not entry or not entry["flop"]:
            continue
        flops += 1
        net = pins[entry["clock"]][0]
        while net in driven_by:
            source, pin = driven_by[net]
            if source == "port":
                break
            source_cell = module.instances[source][0]
            if cells[source_cell]["gate"]:
                gated += 1
                break
            through = netlist.buffer_input(source_cell, cells)
            if through is None:
                break
            net = module.instances[source][1][through][0]
    copies = sum(1 for cell, _ in module.instances.values() if cell == "aclr_slice")
    return flops, gated, copies


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: gated_flops.py SLICE_NETLIST ENGINE_NETLIST LIBERTY...")
    slice_path, engine_path = sys.argv[1:3]
    cells = netlist.liberty_cells(sys.argv[3:])
    slice_module = netlist.read(slice_path)["aclr_slice"]
    engine_module = netlist.read(engine_path)["aclr_engine"]
    slice_flops, slice_gated, _ = count(slice_module, cells)
    engine_flops, engine_gated, copies = count(engine_module, cells)
    if slice_flops == 0 or engine_flops == 0 or copies != 4:
        print("FAIL gated_flops: %d slice flops, %d top flops, %d slice copies" % (slice_flops, engine_flops, copies))
        return 1

    total = engine_flops + copies * slice_flops
    gated = engine_gated + copies * slice_gated
    print("info aclr_slice gated flops %d of %d (%.1f%%)" % (slice_gated, slice_flops, 100.0 * slice_gated / slice_flops))
    print("info aclr_engine gated flops %d of %d (%.1f%%)" % (engine_gated, engine_flops, 100.0 * engine_gated / engine_flops))
    share = 100.0 * gated / total
    return pending.report([("aclr_engine.gated_flop_share", share >= LIMIT_PCT,
                            "%.2f%% (%d of %d flops), limit at least %.0f%%" % (share, gated, total, LIMIT_PCT))])


if __name__ == "__main__":
    sys.exit(main())
