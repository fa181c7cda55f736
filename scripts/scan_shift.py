#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

CHAINS = 16
LIBERTY_GROUPS = ["AO_{vt}_SS_nldm_211120", "INVBUF_{vt}_SS_nldm_220122",
                  "OA_{vt}_SS_nldm_211120", "SIMPLE_{vt}_SS_nldm_211120"]
SEQUENTIAL_GROUP = "SEQ_{vt}_SS_nldm_220123"
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def run(command, log_name):
    with open(log_name, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log_name) as log:
            print("".join(log.readlines()[-20:]), end="")
        fail(f"{command[0]} stopped with code {result.returncode}, see {log_name}")


# verilog statements, split on semicolons
def statements(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", "endmodule;", text)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement:
            yield statement


def read_ports(path):
    ports = {}
    module = None
    for statement in statements(path):
        words = statement.split()
        if words[0] == "module":
            module = re.match(r"module\s+([\w$]+)", statement).group(1)
            ports[module] = {}
            for direction, name in re.findall(r"\b(input|output)\b[^,)]*?([\w$]+)\s*(?=[,)])", statement):
                ports[module][name] = direction
        elif words[0] in ("input", "output") and module:
            for name in re.sub(r"\[[^]]*\]", " ", statement).replace(",", " ").split()[1:]:
                if name not in ("wire", "reg"):
                    ports[module][name] = words[0]
    return ports


def read_netlist(path):
    instances = {}
    top = None
    for statement in statements(path):
        words = statement.split()
        if words[0] == "module":
            if top is not None:
                fail(f"{path} holds more than one module")
            top = re.match(r"module\s+([\w$]+)", statement).group(1)
            continue
        if words[0] in ("input", "output", "inout", "wire", "endmodule"):
            continue
        if words[0] == "assign":
            fail(f"{path}: assign statements are not traced ({statement[:80]})")
        match = re.match(r"^([\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)$", statement)
        if not match:
            fail(f"{path}: unparsed statement '{statement[:100]}'")
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.([\w$]+)\(\s*([^()]*?)\s*\)", body):
            pins[pin] = net
        instances[name] = (master, pins)
    if top is None:
        fail(f"{path} holds no module")
    return top, instances


def unpack_liberty(flavours, folder):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    os.makedirs(folder, exist_ok=True)
    files = []
    for vt in flavours:
        for group in LIBERTY_GROUPS:
            source = os.path.join(platform, f"asap7sc7p5t_{group.format(vt=vt)}.lib.gz")
            target = os.path.join(folder, os.path.basename(source)[:-3])
            if not os.path.exists(source):
                fail(f"missing Liberty {source}")
            with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
                shutil.copyfileobj(packed, plain)
            files.append(target)
        source = os.path.join(platform, f"asap7sc7p5t_{SEQUENTIAL_GROUP.format(vt=vt)}.lib")
        if not os.path.exists(source):
            fail(f"missing Liberty {source}")
        files.append(source)
    return files


# chain order from scan_in to scan_out, through buffers and inverters
def trace_chains(instances, ports):
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if ports.get(master, {}).get(pin) == "input" and net:
                loads[net].append((name, pin))

    def output_net(name):
        master, pins = instances[name]
        outputs = [pins[pin] for pin, direction in ports[master].items() if direction == "output" and pins.get(pin)]
        return outputs[0] if outputs else None

    def reached(net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            port = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if port:
                found.append(("port", int(port.group(1)), parity))
            for name, pin in loads[net]:
                master = instances[name][0]
                if pin == "SI" and "SE" in ports[master]:
                    found.append(("flop", name, parity))
                elif BUFFER.match(master):
                    stack.append((output_net(name), parity))
                elif INVERTER.match(master):
                    stack.append((output_net(name), parity ^ 1))
        return found

    chains = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = []
        inversion = 0
        while True:
            found = reached(net)
            if len(found) != 1:
                targets = ", ".join(str(item[1]) for item in found) or "nothing"
                fail(f"chain {chain} after {len(flops)} flops: net {net} reaches {targets}, expected one scan input or scan_out[{chain}]")
            kind, name, parity = found[0]
            inversion ^= parity
            if kind == "port":
                if name != chain:
                    fail(f"chain {chain} ends on scan_out[{name}]")
                break
            master, pins = instances[name]
            if "QN" in pins:
                net = pins["QN"]
                inversion ^= 1
            elif "Q" in pins:
                net = pins["Q"]
            else:
                fail(f"chain {chain}: {name} ({master}) has no connected Q or QN")
            flops.append(name)
            if len(flops) > len(instances):
                fail(f"chain {chain} loops")
        chains.append((flops, inversion))
    return chains


# alternating, walking one, walking zero and pseudo-random words
def make_pattern(length):
    words = []
    for cycle in range(length):
        words.append(0x5555 if cycle % 2 else 0xAAAA)
    for cycle in range(length):
        words.append(1 << (cycle % 17) & 0xFFFF)
    for cycle in range(length):
        words.append(~(1 << (cycle % 17)) & 0xFFFF)
    state = 0xACE1
    for cycle in range(length):
        words.append(state)
        state = (state >> 1) ^ (0xB400 if state & 1 else 0)
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--macro-model", default="tb/models/fakeregfile_128x64.v")
    parser.add_argument("--gate-model", nargs="+",
                        default=["scripts/scan_models/ICGx1_ASAP7_75t_L.v", "scripts/scan_models/ICGx1_ASAP7_75t_SL.v"])
    parser.add_argument("--testbench", default="scripts/scan_shift_tb.v")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.macro_model, *arguments.gate_model, arguments.testbench):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    work = arguments.work
    os.makedirs(work, exist_ok=True)

    top, instances = read_netlist(arguments.netlist)
    masters = {master for master, _ in instances.values()}
    flavours = sorted({FLAVOURS[match.group(1)] for master in masters
                       for match in [re.search(r"_ASAP7_75t_(SL|L|R)$", master)] if match})
    print(f"netlist {arguments.netlist}: module {top}, {len(instances)} instances, {len(masters)} masters")

    # cell models from the slow Liberty
    liberty = unpack_liberty(flavours, os.path.join(work, "lib"))
    cells = os.path.join(work, "cells.v")
    with open(os.path.join(work, "cells.ys"), "w") as script:
        script.write("# generated by scripts/scan_shift.py\n")
        script.write(f"read_liberty -ignore_miss_func {' '.join(liberty)}\n")
        script.write(f"write_verilog -noattr {cells}\n")
    run(["yosys", "-q", "-s", os.path.join(work, "cells.ys")], os.path.join(work, "yosys.log"))

    ports = {}
    for path in (cells, *arguments.gate_model, arguments.macro_model):
        ports.update(read_ports(path))

    # cells without signal pins, such as taps, get empty modules
    stubs = os.path.join(work, "stubs.v")
    with open(stubs, "w") as handle:
        handle.write("// generated by scripts/scan_shift.py: cells without signal pins\n")
        for master in sorted(masters - set(ports)):
            if any(pins for other, pins in instances.values() if other == master):
                fail(f"no simulation model for {master}")
            handle.write(f"module {master};\nendmodule\n")
            ports[master] = {}
    for name, (master, pins) in instances.items():
        for pin in pins:
            if pin not in ports[master]:
                fail(f"{name}: {master} has no pin {pin} in its model")

    chains = trace_chains(instances, ports)
    longest = max(len(flops) for flops, _ in chains)
    pattern = make_pattern(longest + 8)
    cycles = len(pattern) + longest + 1
    pattern_file = os.path.join(work, "pattern.hex")
    with open(pattern_file, "w") as handle:
        handle.write("// generated by scripts/scan_shift.py\n")
        for word in pattern + [0] * (cycles - len(pattern)):
            handle.write(f"{word:04x}\n")

    # simulation
    build = os.path.join(work, "obj")
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(arguments.threads),
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb",
         f"-GCYCLES={cycles}", "--Mdir", build, "-o", "scan_shift_sim",
         arguments.testbench, cells, stubs, *arguments.gate_model, arguments.macro_model, arguments.netlist],
        os.path.join(work, "verilator.log"))
    trace_file = os.path.join(work, "trace.hex")
    if os.path.exists(trace_file):
        os.remove(trace_file)
    run([os.path.join(build, "scan_shift_sim"), f"+pattern={pattern_file}", f"+trace={trace_file}"],
        os.path.join(work, "simulation.log"))

    if not os.path.exists(trace_file):
        fail("the simulation wrote no trace")
    observed = []
    with open(trace_file) as handle:
        for number, line in enumerate(handle, 1):
            if not re.fullmatch(r"[0-9a-f]{4}", line.strip()):
                fail(f"{trace_file} line {number}: unparsed '{line.strip()}'")
            observed.append(int(line, 16))
    if len(observed) != cycles:
        fail(f"{trace_file} has {len(observed)} cycles, expected {cycles}")

    # each chain's output is its input delayed by its length, inverted when its parity is odd
    failures = 0
    print(f"{cycles} shift cycles at 10 ns, pattern of {len(pattern)} words")
    print("chain  flops  inverts  mismatches  result")
    for chain, (flops, inversion) in enumerate(chains):
        length = len(flops)
        expected = [(pattern[cycle - length] >> chain & 1) ^ inversion for cycle in range(length, length + len(pattern))]
        seen = [observed[cycle] >> chain & 1 for cycle in range(length, length + len(pattern))]
        mismatches = sum(1 for want, got in zip(expected, seen) if want != got)
        result = "PASS" if mismatches == 0 else "FAIL"
        print(f"{chain:5d}  {length:5d}  {'yes' if inversion else 'no':>7}  {mismatches:10d}  {result}")
        if mismatches:
            failures += 1
            first = next(index for index, pair in enumerate(zip(expected, seen)) if pair[0] != pair[1])
            print(f"       first mismatch at cycle {length + first}: expected {expected[first]}, saw {seen[first]}")
            for delay in range(0, cycles - len(pattern)):
                for polarity in (0, 1):
                    if all((observed[delay + index] >> chain & 1) == ((word >> chain & 1) ^ polarity)
                           for index, word in enumerate(pattern)):
                        print(f"       the output matches a delay of {delay} with {'inverted' if polarity else 'true'} polarity")
    total = sum(len(flops) for flops, _ in chains)
    if failures:
        fail(f"{failures} of {CHAINS} chains, {total} flops")
    print(f"SCAN SHIFT PASS: {CHAINS} chains, {total} flops")


if __name__ == "__main__":
    main()
