#!/usr/bin/env python3
"""Lane split equivalence"""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent

# Main just before the split was merged, so that the history change of 1984e91 is on both sides
REFERENCE = "e96ba91"
UNITS = ("u_record.", "u_header.", "u_map.", "u_sequencer.")

# Kit cells behind the wrappers
STUBS = """
(* blackbox *)
module fakeram7_128x64 (output [63:0] rd_out, input [6:0] addr_in, input we_in, input [63:0] wd_in,
                        input clk, input ce_in);
endmodule

(* blackbox *)
module fakeram7_256x32 (output [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in,
                        input clk, input ce_in);
endmodule

(* blackbox *)
module fakeram7_64x256 (output [255:0] rd_out, input [5:0] addr_in, input we_in, input [255:0] wd_in,
                        input clk, input ce_in);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
"""

MACRO_OUTPUTS = {"rd_out"}
CLOCK = "core_clk"


def fail(message):
    print(f"equiv_lane: FAIL: {message}", flush=True)
    sys.exit(1)


def run(command, log, timeout):
    print(f"equiv_lane: {' '.join(str(part) for part in command)}", flush=True)
    start = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"time-out after {timeout} s, see {log}")
    print(f"equiv_lane: done in {time.time() - start:.0f} s, exit {result.returncode}", flush=True)
    return result.returncode


def read_list(tree):
    files = []
    for line in (tree / "rtl/lane/files.f").read_text().splitlines():
        line = line.split("#")[0].split("//")[0].strip()
        if line:
            files.append(str(tree / line))
    return files


def prepare(name, tree, work, timeout):
    script = work / f"{name}_prep.ys"
    script.write_text(
        f"read_slang {' '.join(read_list(tree))} {work / 'stubs.v'} --top dce_lane\n"
        "hierarchy -top dce_lane\n"
        "proc -norom\n"
        "opt_clean\n"
        "memory_collect\n"
        "memory_map\n"
        "opt_clean\n"
        "select -assert-none t:$mem_v2\n"
        "chformal -remove\n"
        "dffunmap\n"
        "select -assert-none t:$ff t:$dffe t:$sdff* t:$adff* t:$aldff* t:$dffsr* t:$dlatch* t:$adlatch t:$sr\n"
        "select -assert-none t:$dff r:CLK_POLARITY=0 %i\n"
        f"write_json {work / name}.json\n"
        "stat\n")
    if run(["yosys", "-q", "-l", str(work / f"{name}_prep.log"), str(script)], work / f"{name}_prep.out", timeout):
        fail(f"reading the {name} lane failed, see {work / name}_prep.log")
    return json.loads((work / f"{name}.json").read_text())["modules"]["dce_lane"]


def bit_names(module):
    names = {}
    for net, data in module["netnames"].items():
        if data.get("hide_name"):
            continue
        for index, bit in enumerate(data["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, set()).add((net, index))
    return names


def unit_name(net):
    for prefix in UNITS:
        if net.startswith(prefix):
            return net[len(prefix):]
    return None


def register_keys(module, rename):
    """Names of every register bit, with the unit prefix taken off in the new lane"""
    names = bit_names(module)
    nets = set(module["netnames"])
    keys = {}
    for cell in module["cells"].values():
        if cell["type"] != "$dff":
            continue
        for bit in cell["connections"]["Q"]:
            keys[bit] = set()
            for net, index in names.get(bit, set()):
                if rename:
                    short = unit_name(net)
                    if short is not None and short not in nets:
                        net = short
                keys[bit].add((net, index))
    return keys


def match_registers(gold_keys, gate_keys):
    """Pairs of register bits that share a name, and the name that both are given"""
    owner = {}
    for bit, keys in gold_keys.items():
        for key in keys:
            owner.setdefault(key, set()).add(bit)
    pairs = {}
    taken = {}
    problems = []
    for bit, keys in gate_keys.items():
        partners = set().union(*(owner.get(key, set()) for key in keys)) if keys else set()
        label = "%s[%d]" % min(keys) if keys else "(unnamed)"
        if len(partners) != 1:
            problems.append(f"new register bit {label} matches {len(partners)} reference bits")
            continue
        partner = partners.pop()
        if partner in taken:
            problems.append(f"reference register bit {'%s[%d]' % min(gold_keys[partner])} matches more than one new bit")
            continue
        taken[partner] = bit
        pairs[bit] = (partner, "%s[%d]" % min(keys & gold_keys[partner]))
    for bit, keys in gold_keys.items():
        if bit not in taken:
            problems.append(f"reference register bit {'%s[%d]' % min(keys) if keys else '(unnamed)'} has no match")
    return pairs, problems


def cut(module, states):
    """The lane as combinational logic: registers and macros become ports, gated registers get an enable"""
    cells = module["cells"]
    ports = module["ports"]
    next_bit = 1 + max(bit for data in module["netnames"].values() for bit in data["bits"] if isinstance(bit, int))
    clock_bit = ports[CLOCK]["bits"][0]
    added = {}

    def fresh():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    def add_cell(name, kind, parameters, connections, directions):
        cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                       "port_directions": directions, "connections": connections}

    def add_port(name, direction, bits):
        if name in ports or name in added:
            fail(f"port name {name} taken twice")
        added[name] = {"direction": direction, "bits": bits}

    # Model each clock gate as the enable of its registers. The gated clock alone would let a register
    # load on every cycle, so an enable that differed between the lanes would go unseen.
    enables = {}
    for name, cell in list(cells.items()):
        if cell["type"] != "ICGx1_ASAP7_75t_R":
            continue
        pins = cell["connections"]
        if pins["CLK"] != [clock_bit]:
            fail(f"clock gate {name} is not on {CLOCK}")
        enable = fresh()
        add_cell(f"$equiv_lane$enable${name}", "$or",
                 {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                 {"A": pins["ENA"], "B": pins["SE"], "Y": [enable]},
                 {"A": "input", "B": "input", "Y": "output"})
        enables[pins["GCLK"][0]] = enable
        del cells[name]

    # Turn each register into a state input and a next-state output
    for name, cell in list(cells.items()):
        if cell["type"] != "$dff":
            continue
        pins = cell["connections"]
        clock = pins["CLK"][0]
        data = pins["D"]
        if clock in enables:
            width = len(data)
            loaded = [fresh() for _ in range(width)]
            add_cell(f"$equiv_lane$load${name}", "$mux", {"WIDTH": width},
                     {"A": pins["Q"], "B": data, "S": [enables[clock]], "Y": loaded},
                     {"A": "input", "B": "input", "S": "input", "Y": "output"})
            data = loaded
        elif clock != clock_bit:
            fail(f"register {name} is not clocked by {CLOCK} or a clock gate on it")
        for index, bit in enumerate(pins["Q"]):
            label = states[bit]
            add_port(f"state:{label}", "input", [bit])
            add_port(f"next:{label}", "output", [data[index]])
        del cells[name]

    # Turn macro outputs into inputs and macro inputs into outputs
    for name, cell in list(cells.items()):
        if cell["type"].startswith("$"):
            continue
        if not cell["type"].startswith("fakeram7_"):
            fail(f"unexpected cell {name} of type {cell['type']}")
        for pin, bits in cell["connections"].items():
            add_port(f"{name}.{pin}", "input" if pin in MACRO_OUTPUTS else "output", bits)
        del cells[name]

    # Add the new ports in the same order on both sides
    for name in sorted(added):
        ports[name] = added[name]
    return module


def write_cut(module, path):
    path.write_text(json.dumps({"creator": "equiv_lane", "modules": {"dce_lane": module}}))


def aiger(name, work, timeout):
    # Undefined values (case defaults, shifts out of range) are taken as zero on both sides, since AIGER has no X
    script = work / f"{name}_aig.ys"
    script.write_text(
        f"read_json {work / name}_cut.json\n"
        "hierarchy -top dce_lane\n"
        "select -assert-none t:$dff t:$dffe t:$sdff t:$adff t:$dlatch t:$ff\n"
        "setundef -undriven -zero\n"
        "techmap\n"
        "setundef -zero\n"
        "opt_clean\n"
        "aigmap\n"
        "opt_clean\n"
        "select -assert-none t:* t:$_AND_ t:$_NOT_ %u %d\n"
        f"write_aiger -symbols {work / name}.aig\n"
        "stat\n")
    if run(["yosys", "-q", "-l", str(work / f"{name}_aig.log"), str(script)], work / f"{name}_aig.out", timeout):
        fail(f"the {name} lane could not be written as AIGER, see {work / name}_aig.log")


def symbols(path):
    """Names of the inputs and outputs of a binary AIGER file, every one of which must be named"""
    data = path.read_bytes()
    position = data.index(b"\n") + 1
    _, _, inputs, latches, outputs, gates = data[:position].split()[:6]
    inputs, latches, outputs, gates = int(inputs), int(latches), int(outputs), int(gates)

    # Step over the output literals and the delta-coded gates, two numbers a gate
    for _ in range(latches + outputs):
        position = data.index(b"\n", position) + 1
    ends = 0
    while ends < 2 * gates:
        if data[position] < 0x80:
            ends += 1
        position += 1

    names = {"i": [], "o": []}
    for line in data[position:].decode().splitlines():
        if line == "c":
            break
        if line[0] in names:
            names[line[0]].append(line.split(" ", 1)[1])
    if latches or len(names["i"]) != inputs or len(names["o"]) != outputs:
        fail(f"{path} has {latches} latches, or inputs or outputs without a name")
    for kind in names:
        if len(set(names[kind])) != len(names[kind]):
            fail(f"{path} has two {kind} symbols of the same name")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-dir", default=str(ROOT / "rtl/lane"), help="lane RTL to compare with the reference")
    parser.add_argument("--work", default=str(ROOT / "build/equiv_lane"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()

    start = time.time()
    work = pathlib.Path(args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    (work / "stubs.v").write_text(STUBS)

    # Reference lane from git, the new one from the given folder
    gold = work / "gold"
    gold.mkdir()
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", REFERENCE, "rtl/lane", "rtl/common"],
                             capture_output=True)
    if archive.returncode:
        fail(f"git archive {REFERENCE}: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", str(gold)], input=archive.stdout, check=True)
    gate = work / "gate"
    shutil.copytree(ROOT / "rtl/common", gate / "rtl/common")
    shutil.copytree(pathlib.Path(args.rtl_dir).resolve(), gate / "rtl/lane")
    print(f"equiv_lane: reference lane {REFERENCE} against {args.rtl_dir}", flush=True)

    gold_module = prepare("gold", gold, work, args.timeout)
    gate_module = prepare("gate", gate, work, args.timeout)

    # Pair the registers by name
    gold_keys = register_keys(gold_module, rename=False)
    gate_keys = register_keys(gate_module, rename=True)
    pairs, problems = match_registers(gold_keys, gate_keys)
    print(f"equiv_lane: {len(gold_keys)} reference and {len(gate_keys)} new register bits, {len(pairs)} paired",
          flush=True)
    for problem in problems[:50]:
        print(f"equiv_lane: {problem}")
    if problems:
        fail(f"{len(problems)} register bits do not pair by name")

    # Cut both lanes at the registers and macros
    gold_states = {partner: label for partner, label in pairs.values()}
    gate_states = {bit: label for bit, (_, label) in pairs.items()}
    write_cut(cut(gold_module, gold_states), work / "gold_cut.json")
    write_cut(cut(gate_module, gate_states), work / "gate_cut.json")
    aiger("gold", work, args.timeout)
    aiger("gate", work, args.timeout)

    gold_names = symbols(work / "gold.aig")
    gate_names = symbols(work / "gate.aig")
    for kind, label in (("i", "inputs"), ("o", "outputs")):
        only = sorted(set(gold_names[kind]) ^ set(gate_names[kind]))
        if only:
            fail(f"the {label} of the two lanes differ, first {only[:5]}")
    print(f"equiv_lane: {len(gold_names['i'])} inputs and {len(gold_names['o'])} outputs on each side", flush=True)

    # Compare every output, next state and macro input, with the inputs matched by name
    log = work / "cec.log"
    command = f"cec -T {args.timeout} -C 1000000 {work / 'gold.aig'} {work / 'gate.aig'}"
    status = run(["yosys-abc", "-c", command], log, args.timeout + 60)
    text = log.read_text()
    for line in text.splitlines():
        if re.match(r"(Networks are|Verification failed|Output .*: Value in)", line):
            print(f"equiv_lane: abc: {line.strip()}")
    if status or "Networks are equivalent" not in text:
        fail(f"equivalence not proven, see {log}")
    print(f"equiv_lane: PASS: the lane is equivalent to the reference lane ({time.time() - start:.0f} s)", flush=True)


if __name__ == "__main__":
    main()
