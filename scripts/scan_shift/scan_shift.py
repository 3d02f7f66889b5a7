#!/usr/bin/env python3
import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
OWN_MODELS = ["tb/cells/*.sv", "macros/*.v"]
CLOCKS = ["clk_core", "clk_cfg"]
WINDOW = 200
MARGIN = 64

problems = []


def fail(message):
    problems.append(message)
    print("FAIL " + message, flush=True)


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path, top):
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.M | re.S)
    if not match:
        sys.exit("FAIL netlist %s has no module %s" % (path, top))
    body = match.group(1)

    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        ports[name] = (direction, abs(int(msb or 0) - int(lsb or 0)) + 1)

    # every statement that opens with a cell name and an instance name
    instances = {}
    for cell, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", body, re.M):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        instances[plain(name)] = cell
    return ports, instances


def check_chain_file(chains, ports, instances, scan_cell):
    scan_flops = {name for name, cell in instances.items() if re.match(scan_cell, cell)}
    count = len(chains["chains"])
    for port in ("scan_in", "scan_out"):
        if ports.get(port, (None, 0))[1] != count:
            fail("netlist port %s is %d bits wide for %d chains" % (port, ports.get(port, (None, 0))[1], count))
    if not isinstance(chains.get("inverting"), bool):
        fail("chain file gives no inverting flag")

    seen = {}
    for position, chain in enumerate(chains["chains"]):
        index = chain["index"]
        if index != position or chain["scan_in"] != "scan_in[%d]" % index or chain["scan_out"] != "scan_out[%d]" % index:
            fail("chain %d: index or ports out of order in the chain file" % position)
        if chain["clock"] not in CLOCKS:
            fail("chain %d: clock %s is not one of %s" % (index, chain["clock"], ", ".join(CLOCKS)))
        if len(chain["flops"]) != chain["length"]:
            fail("chain %d: length %d but %d flops listed" % (index, chain["length"], len(chain["flops"])))
        for flop in chain["flops"]:
            name = plain(flop)
            if name not in scan_flops:
                fail("chain %d: %s is not a scan flop of the netlist" % (index, name))
            elif name in seen:
                fail("chain %d: %s is also in chain %d" % (index, name, seen[name]))
            seen[name] = index

    total = sum(chain["length"] for chain in chains["chains"])
    print("scan flops in netlist: %d, chain lengths add up to %d" % (len(scan_flops), total))
    if total != len(scan_flops):
        fail("chain lengths add up to %d, the netlist has %d scan flops" % (total, len(scan_flops)))
    for name in sorted(scan_flops - set(seen))[:5]:
        fail("scan flop %s is in no chain" % name)


def write_models(work, flow_home, cells):
    lib_dir = os.path.join(work, "lib")
    os.makedirs(lib_dir, exist_ok=True)
    sources = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_nldm_2*.lib*")))
    if not sources:
        sys.exit("FAIL no ASAP7 Liberty files under %s" % flow_home)

    # yosys reads the gzip'd libraries only after they are unpacked
    libs = []
    for source in sources:
        target = os.path.join(lib_dir, os.path.basename(source).replace(".gz", ""))
        if not os.path.exists(target) or os.path.getmtime(target) < os.path.getmtime(source):
            with open(target, "wb") as stream:
                subprocess.run(["zcat", "-f", source], stdout=stream, check=True)
        libs.append(target)

    models = os.path.join(work, "cells.v")
    script = os.path.join(work, "cells.ys")
    with open(script, "w") as stream:
        for lib in libs:
            stream.write("read_liberty -ignore_miss_func %s\n" % lib)
        stream.write("select -set used %s\n" % " ".join(sorted(cells)))
        stream.write("delete @used %%n\nwrite_verilog -noattr %s\n" % models)
    run(["yosys", "-q", "-l", os.path.join(work, "cells.log"), "-s", script], "yosys cell models")

    with open(models) as stream:
        made = set(re.findall(r"^module\s+(\w+)", stream.read(), re.M))
    missing = sorted(cells - made)
    if missing:
        sys.exit("FAIL no functional model for %s" % ", ".join(missing))
    return models


def run(command, what, timeout=None, log=None):
    start = time.time()
    try:
        with open(log or os.devnull, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        sys.exit("FAIL %s timed out after %d s" % (what, timeout))
    except FileNotFoundError:
        sys.exit("FAIL %s: %s is not installed" % (what, command[0]))
    if result.returncode != 0:
        if log:
            with open(log) as stream:
                sys.stdout.write("".join(stream.readlines()[-20:]))
        sys.exit("FAIL %s exited with %d%s" % (what, result.returncode, " (log %s)" % log if log else ""))
    print("%s: %.0f s" % (what, time.time() - start), flush=True)


def make_stimulus(chains):
    # one phase with both clocks, then one for each clock alone
    count = len(chains)
    phases = [("both clocks", set(CLOCKS))] + [(clock + " alone", {clock}) for clock in CLOCKS]
    generators = [random.Random(7919 * (index + 1)) for index in range(count)]
    words = []
    plan = []
    for name, running in phases:
        measured = [chain for chain in chains if chain["clock"] in running]
        longest = max([chain["length"] for chain in measured] + [1])
        search = longest + MARGIN
        cycles = search + WINDOW
        start = len(words)
        enables = sum(1 << (count + CLOCKS.index(clock)) for clock in running)
        for cycle in range(cycles):
            word = enables
            for index in range(count):
                word |= generators[index].getrandbits(1) << index
            words.append(word)
        plan.append({"name": name, "running": running, "start": start, "cycles": cycles, "search": search})
    return words, plan


def measure(inputs, outputs, start, cycles, search):
    first = start + search
    observed = outputs[first:start + cycles]
    matches = []
    for delay in range(search + 1):
        sent = inputs[first - delay:start + cycles - delay]
        if observed == sent:
            matches.append((delay, False))
        elif all(o != s for o, s in zip(observed, sent)):
            matches.append((delay, True))
    return matches


def analyse(chains, inverting, words, plan, response):
    count = len(chains)
    inputs = [[(word >> index) & 1 for word in words] for index in range(count)]
    outputs = [[] for _ in range(count)]
    for line in response:
        for index in range(count):
            bit = line[count - 1 - index]
            outputs[index].append(int(bit) if bit in "01" else None)

    measured = {}
    for phase in plan:
        start, cycles, search = phase["start"], phase["cycles"], phase["search"]
        for chain in chains:
            index = chain["index"]
            if None in outputs[index][start + search:start + cycles]:
                fail("chain %d: scan_out[%d] is unknown after the flush with %s" % (index, index, phase["name"]))
                continue
            if chain["clock"] not in phase["running"]:
                held = outputs[index][start:start + cycles]
                if len(set(held)) != 1:
                    fail("chain %d: scan_out[%d] moves with %s, so part of the chain is not on %s"
                         % (index, index, phase["name"], chain["clock"]))
                continue

            matches = measure(inputs[index], outputs[index], start, cycles, search)
            if not matches and len(phase["running"]) == 1 and index in measured:
                fail("chain %d: shifts with both clocks but not with %s, so part of the chain is not on %s"
                     % (index, phase["name"], chain["clock"]))
                continue
            if len(matches) != 1:
                sources = []
                for other in range(count):
                    if other != index:
                        for delay, _ in measure(inputs[other], outputs[index], start, cycles, search):
                            sources.append("scan_in[%d] after %d cycles" % (other, delay))
                fail("chain %d: scan_out[%d] carries %s with %s, expected scan_in[%d] after %d cycles"
                     % (index, index, " and ".join(sources) or "no delayed copy of any scan input",
                        phase["name"], index, chain["length"]))
                continue
            delay, inverted = matches[0]
            measured.setdefault(index, {})[phase["name"]] = (delay, inverted)
            if delay != chain["length"]:
                fail("chain %d: %d cycles from scan_in[%d] to scan_out[%d] with %s, the chain file gives %d"
                     % (index, delay, index, index, phase["name"], chain["length"]))
            expected = inverting and delay % 2 == 1
            if inverted != expected:
                fail("chain %d: scan_out[%d] is %s after %d stages, expected %s"
                     % (index, index, "inverted" if inverted else "not inverted", delay,
                        "inverted" if expected else "not inverted"))
    return measured


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a placed and routed netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="abacus_wss")
    parser.add_argument("--scan-cell", default=r"^SDF")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    started = time.time()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    for path in (args.netlist, args.chains):
        if not os.path.exists(path):
            sys.exit("FAIL %s does not exist" % path)

    # netlist against the chain file
    with open(args.chains) as stream:
        chain_file = json.load(stream)
    chains = chain_file["chains"]
    ports, instances = read_netlist(args.netlist, args.top)
    print("netlist %s: %d instances, chain file %s: %d chains" % (args.netlist, len(instances), args.chains, len(chains)))
    check_chain_file(chain_file, ports, instances, args.scan_cell)

    # cell models
    own = sorted(path for pattern in OWN_MODELS for path in glob.glob(os.path.join(ROOT, pattern)))
    own_modules = set()
    for path in own:
        with open(path) as stream:
            own_modules |= set(re.findall(r"^module\s+(\w+)", stream.read(), re.M))
    cells = set(instances.values()) - own_modules
    models = write_models(work, args.flow_home, cells)

    # stimulus
    words, plan = make_stimulus(chains)
    stimulus = os.path.join(work, "stimulus.hex")
    with open(stimulus, "w") as stream:
        stream.write("".join("%x\n" % word for word in words))
    response = os.path.join(work, "response.txt")
    if os.path.exists(response):
        os.remove(response)

    # simulation
    obj = os.path.join(work, "obj")
    bench = os.path.join(HERE, "scan_shift_tb.sv")
    # The generated C++ is compiled without optimization: at -Os the build takes minutes longer than the run saves.
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
         "-j", str(args.threads), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         "--top-module", "scan_shift_tb", "-GCHAINS=%d" % len(chains), "-Mdir", obj, "-o", "scan_shift_tb",
         bench, os.path.abspath(args.netlist), models] + own,
        "verilator build", args.timeout, os.path.join(work, "build.log"))
    run([os.path.join(obj, "scan_shift_tb"), "+stimulus=" + stimulus, "+response=" + response,
         "+cycles=%d" % len(words)], "simulation of %d cycles" % len(words), args.timeout, os.path.join(work, "sim.log"))

    with open(response) as stream:
        lines = stream.read().splitlines()
    if lines[-1:] != ["done %d" % len(words)] or len(lines) != len(words) + 1:
        sys.exit("FAIL simulation stopped early: %d of %d cycles in %s" % (len(lines) - 1, len(words), response))
    measured = analyse(chains, chain_file.get("inverting", True), words, plan, lines[:-1])

    # one line per chain
    print("chain  clock     length  " + "  ".join("%-14s" % phase["name"] for phase in plan))
    for chain in chains:
        cells_out = []
        for phase in plan:
            result = measured.get(chain["index"], {}).get(phase["name"])
            if chain["clock"] not in phase["running"]:
                text = "held"
            elif result is None:
                text = "-"
            else:
                text = "%d%s" % (result[0], " inverted" if result[1] else "")
            cells_out.append("%-14s" % text)
        print("%5d  %-8s  %6d  %s" % (chain["index"], chain["clock"], chain["length"], "  ".join(cells_out)))

    seconds = time.time() - started
    if problems:
        print("SCAN SHIFT FAIL: %d problem%s, %.0f s" % (len(problems), "" if len(problems) == 1 else "s", seconds))
        sys.exit(1)
    print("SCAN SHIFT PASS: %d chains, %d flops, %.0f s" % (len(chains), sum(c["length"] for c in chains), seconds))


if __name__ == "__main__":
    main()
