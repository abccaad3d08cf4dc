#!/usr/bin/env python3

import os
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pending
from scan_shift import SRAM_MODELS, delayed_cell_models

EXPECTED_OUTPUTS = 28


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: four_state.py SLICE_NETLIST ENGINE_NETLIST WORK_FOLDER")
    slice_path, engine_path, work = sys.argv[1:4]
    os.makedirs(work, exist_ok=True)
    binary = os.path.join(work, "four_state.vvp")
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "four_state", "four_state_tb.sv")
    started = time.time()
    build = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", binary, bench,
                            engine_path, slice_path] + delayed_cell_models(work) + SRAM_MODELS,
                           capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stderr[-2000:])
        print("FAIL four-state: the netlists did not compile")
        return 1
    try:
        run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        print("FAIL four-state: simulation timed out")
        return 1
    with open(os.path.join(work, "four_state.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    print("info simulated in %.0f s" % (time.time() - started))
    for line in run.stdout.splitlines():
        if line.startswith("READ "):
            print("info register read " + line[5:])

    figures = []
    for line in run.stdout.splitlines():
        if line.startswith("OUTPUT "):
            name, samples, misses, first = line.split()[1:5]
            text = "%s of %s core clock edges unknown" % (misses, samples)
            if int(misses):
                text += ", first at %s ns" % first
            figures.append(("aclr_engine.four_state_" + name.replace(".", "_"),
                            int(samples) > 0 and int(misses) == 0, text + ", limit 0"))
    if len(figures) != EXPECTED_OUTPUTS:
        print("FAIL four-state: %d of %d outputs in the log" % (len(figures), EXPECTED_OUTPUTS))
        return 1
    return pending.report(figures)


if __name__ == "__main__":
    sys.exit(main())
