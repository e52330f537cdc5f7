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
FROZEN = "650d2bf"
UNITS = ("u_record.", "u_header.", "u_map.", "u_sequencer.")

# Kit cells behind the wrappers, kept as black boxes in both designs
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

FLOP_TYPES = ("$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr", "$dffsre")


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
        f"write_rtlil {work / name}.il\n"
        f"write_json {work / name}.json\n"
        "stat\n")
    if run(["yosys", "-q", "-l", str(work / f"{name}_prep.log"), str(script)], work / f"{name}_prep.out", timeout):
        fail(f"synthesis of the {name} lane failed, see {work / name}_prep.log")


def registers(json_path):
    """Names, with bit index, of every flip-flop output bit"""
    design = json.loads(json_path.read_text())
    module = design["modules"]["dce_lane"]
    names = {}
    for net, data in module["netnames"].items():
        if data.get("hide_name"):
            continue
        for index, bit in enumerate(data["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, set()).add((net, index))
    flops = {}
    for cell in module["cells"].values():
        if cell["type"] not in FLOP_TYPES:
            continue
        for bit in cell["connections"]["Q"]:
            if isinstance(bit, int):
                flops[bit] = names.get(bit, set())
    return flops, set(module["netnames"])


def unit_name(net):
    for prefix in UNITS:
        if net.startswith(prefix):
            return net[len(prefix):]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-dir", default=str(ROOT / "rtl/lane"), help="lane RTL to compare with the frozen one")
    parser.add_argument("--work", default=str(ROOT / "build/equiv_lane"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    (work / "stubs.v").write_text(STUBS)

    # Frozen lane from git, the new one from the given folder
    gold = work / "gold"
    gold.mkdir()
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", FROZEN, "rtl/lane", "rtl/common"],
                             capture_output=True)
    if archive.returncode:
        fail(f"git archive {FROZEN}: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", str(gold)], input=archive.stdout, check=True)
    gate = work / "gate"
    shutil.copytree(ROOT / "rtl/common", gate / "rtl/common")
    shutil.copytree(pathlib.Path(args.rtl_dir).resolve(), gate / "rtl/lane")
    print(f"equiv_lane: frozen lane {FROZEN} against {args.rtl_dir}", flush=True)

    prepare("gold", gold, work, args.timeout)
    prepare("gate", gate, work, args.timeout)

    # Map the unit registers of the new lane onto the frozen names
    gold_flops, _ = registers(work / "gold.json")
    gate_flops, gate_nets = registers(work / "gate.json")
    renames = {}
    for keys in gate_flops.values():
        for net, _ in keys:
            name = unit_name(net)
            if name is not None and name not in gate_nets and name not in renames.values():
                renames[net] = name
    gate_keys = {bit: {(renames.get(net, net), index) for net, index in keys} for bit, keys in gate_flops.items()}
    gold_all = set().union(*gold_flops.values())
    gate_all = set().union(*gate_keys.values())
    only_gold = sorted({min(keys, default=("(unnamed)", 0)) for keys in gold_flops.values() if not keys & gate_all})
    only_gate = sorted({min(keys, default=("(unnamed)", 0)) for keys in gate_keys.values() if not keys & gold_all})
    print(f"equiv_lane: {len(gold_flops)} frozen and {len(gate_flops)} new register bits, {len(renames)} names mapped",
          flush=True)
    for net, index in only_gold:
        print(f"equiv_lane: register bit only in the frozen lane: {net}[{index}]")
    for net, index in only_gate:
        print(f"equiv_lane: register bit only in the new lane: {net}[{index}]")
    if only_gold or only_gate:
        fail("the registers of the two lanes do not correspond by name")

    # Prove every matched point, first each alone, then by induction over the matched registers
    script = work / "equiv.ys"
    lines = [f"read_rtlil {work / 'gold.il'}", "rename dce_lane gold",
             f"read_rtlil {work / 'gate.il'}", "rename dce_lane gate", "cd gate"]
    lines += [f"rename {net} {name}" for net, name in renames.items()]
    # The SRAMs and clock gates stay as cells that both designs share, so the solvers leave them out
    lines += ["cd", "equiv_make gold gate equiv", "hierarchy -top equiv", "equiv_struct",
              "equiv_simple -short -ignore-unknown-cells", "equiv_status",
              "equiv_induct -seq 1 -ignore-unknown-cells", "equiv_status", "equiv_status -assert"]
    script.write_text("\n".join(lines) + "\n")
    log = work / "equiv.log"
    status = run(["yosys", "-q", "-l", str(log), str(script)], work / "equiv.out", args.timeout)
    text = log.read_text()
    summary = re.findall(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven",
                         text)
    for found, proven, unproven in summary[-1:]:
        print(f"equiv_lane: {found} equivalence points, {proven} proven, {unproven} unproven")
    if status or not summary or summary[-1][2] != "0":
        fail(f"equivalence not proven, see {log}")
    print("equiv_lane: PASS: the lane is sequentially equivalent to the frozen lane", flush=True)


if __name__ == "__main__":
    main()
