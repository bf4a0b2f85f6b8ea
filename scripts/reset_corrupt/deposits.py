#!/usr/bin/env python3
"""Write the testbench deposits for registers without reset in clk_core.

The RTL of design.json is read by Yosys and flattened. Every flop without
asynchronous reset and every clock-gate latch is placed in a clock domain by
tracing its clock back to a port through the clock gates, and named by the
variable that its always_ff block loads. Each SRAM macro instance is listed
with the arrays of its simulation model.
"""

import argparse
import json
import os
import re
import subprocess
import sys

NO_RESET = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
WITH_RESET = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
LATCHES = {"$dlatch"}
DOMAINS = {"clk_core": "core", "clk_cfg": "cfg"}


class Failure(Exception):
    pass


def run_yosys(root, design, models, work):
    files = " ".join(design["files"])
    netlist = os.path.join(work, "flat.json")
    script = os.path.join(work, "flat.ys")
    with open(script, "w") as out:
        out.write(f"read_slang --top {design['top']} -DFUNCTIONAL {files} {' '.join(models)}\n")
        out.write(f"hierarchy -top {design['top']}\nproc\nflatten\n")
        out.write(f"write_json {netlist}\n")
    log = os.path.join(work, "yosys.log")
    with open(log, "w") as out:
        status = subprocess.run(["yosys", "-q", script], cwd=root, stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise Failure(f"Yosys failed, see {log}")
    with open(netlist) as handle:
        return json.load(handle)


def bit_drivers(module):
    drivers = {}
    for name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction != "output":
                continue
            for index, bit in enumerate(cell["connections"][port]):
                if isinstance(bit, int):
                    drivers[bit] = (name, cell, port, index)
    ports = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                ports[bit] = name
    return drivers, ports


def clock_domain(bit, drivers, ports, latch_outputs, where, gates=None):
    """Follow a clock bit through clock gates and inverters to a port. The
    latches of the gates passed are added to gates."""
    for _ in range(64):
        if bit in ports:
            if ports[bit] not in DOMAINS:
                raise Failure(f"{where}: clock comes from port {ports[bit]}, which is no clock")
            return DOMAINS[ports[bit]]
        if bit not in drivers:
            raise Failure(f"{where}: clock bit {bit} has no driver")
        _, cell, _, index = drivers[bit]
        kind = cell["type"]
        if kind == "$and":
            inputs = [cell["connections"]["A"][index], cell["connections"]["B"][index]]
            rest = [b for b in inputs if b not in latch_outputs]
            if len(rest) != 1:
                raise Failure(f"{where}: clock passes an AND that is no clock gate")
            if gates is not None:
                gates.extend(drivers[b][1] for b in inputs if b in latch_outputs)
            bit = rest[0]
        elif kind in ("$not", "$buf", "$pos"):
            bit = cell["connections"]["A"][index]
        else:
            raise Failure(f"{where}: clock passes a {kind} cell")
    raise Failure(f"{where}: clock path too long")


def through_buffers(bit, drivers):
    for _ in range(16):
        if bit not in drivers or drivers[bit][1]["type"] not in ("$buf", "$pos"):
            return bit
        _, cell, _, index = drivers[bit]
        bit = cell["connections"]["A"][index]
    return bit


def enable_flop(latch, drivers, ports):
    """The flop with reset whose output is the gate's enable, with no logic
    between them, as (variable, bit, width, reset value), or None."""
    bit = latch["connections"]["D"][0]
    for _ in range(8):
        if bit in ports or bit not in drivers:
            return None
        name, cell, _, index = drivers[bit]
        kind = cell["type"]
        if kind == "$mux" and all(b == "x" for b in cell["connections"]["B"]):
            bit = cell["connections"]["A"][index]
        elif kind == "$or":
            inputs = [cell["connections"]["A"][index], cell["connections"]["B"][index]]
            rest = [b for b in inputs if ports.get(through_buffers(b, drivers)) != "scan_en"]
            if len(rest) != 1:
                return None
            bit = rest[0]
        elif kind in ("$buf", "$pos"):
            bit = cell["connections"]["A"][index]
        elif kind in ("$adff", "$adffe") and name.startswith("$driver$"):
            value = cell["parameters"]["ARST_VALUE"]
            width = len(cell["connections"]["Q"])
            return name[len("$driver$"):], index, width, int(value[len(value) - 1 - index])
        elif kind in ("$aldff", "$aldffe") and name.startswith("$driver$"):
            value = cell["connections"]["AD"][index]
            if value not in ("0", "1"):
                return None
            return name[len("$driver$"):], index, len(cell["connections"]["Q"]), int(value)
        else:
            return None
    return None


def declaration(source, name):
    """Unpacked dimensions of the variable name declared in source."""
    text = re.sub(r"//[^\n]*", "", source)
    pattern = re.compile(r"^\s*(?:(?:input|output|inout)\s+)?(?:logic|reg|bit)\b[^;=()]*?\b" + re.escape(name)
                         + r"\b\s*((?:\[[^\]]*\]\s*)*)[;,=)]",
                         re.M)
    found = pattern.search(text)
    if not found:
        return None
    return len(re.findall(r"\[", found.group(1)))


def registers(module, root):
    drivers, ports = bit_drivers(module)
    latch_outputs = set()
    for cell in module["cells"].values():
        if cell["type"] in LATCHES:
            latch_outputs.update(b for b in cell["connections"]["Q"] if isinstance(b, int))

    written = {c["parameters"]["MEMID"] for c in module["cells"].values() if c["type"].startswith("$memwr")}
    sources = {}
    found = []
    for name, cell in sorted(module["cells"].items()):
        kind = cell["type"]
        if kind in WITH_RESET or kind == "$meminit":
            continue
        # a constant table read without a clock is a ROM, not storage
        if kind == "$memrd_v2" and not int(cell["parameters"]["CLK_ENABLE"], 2) \
                and cell["parameters"]["MEMID"] not in written:
            continue
        if kind.startswith("$") and ("ff" in kind or "latch" in kind or kind.startswith("$mem")) \
                and kind not in NO_RESET and kind not in LATCHES:
            raise Failure(f"{name}: storage cell of type {kind} is not handled")
        if kind in NO_RESET:
            if not name.startswith("$driver$"):
                raise Failure(f"{name}: flop without reset that no variable names")
            path = name[len("$driver$"):]
            width = len(cell["connections"]["Q"])
            clock = cell["connections"]["CLK"][0]
            src = cell["attributes"].get("src", "")
            where = path
            gates = []
            domain = clock_domain(clock, drivers, ports, latch_outputs, where, gates)
            if domain != "core":
                continue
            # A gate whose enable is a flop that rests at its reset value 0
            # stays closed through the reset's assertion, so the register
            # behind it is neither clocked nor upset then.
            closers = []
            for latch in gates:
                flop = enable_flop(latch, drivers, ports)
                if flop and flop[3] == 0:
                    closers.append(flop[:3])
            source_file = src.split(":")[0]
            if not source_file or not os.path.exists(os.path.join(root, source_file)):
                raise Failure(f"{path}: no source for the always_ff block ({src})")
            if source_file not in sources:
                with open(os.path.join(root, source_file)) as handle:
                    sources[source_file] = handle.read()
            variable = path.split(".")[-1]
            dimensions = declaration(sources[source_file], variable)
            if dimensions is None:
                raise Failure(f"{path}: no declaration of {variable} in {source_file}")
            found.append({"kind": "flop", "path": path, "width": width, "dimensions": dimensions,
                          "closers": closers})
        elif kind in LATCHES:
            q = cell["connections"]["Q"]
            names = [n for n, w in module["netnames"].items()
                     if not w.get("hide_name") and w["bits"] == q and n.endswith(".enable_latch")]
            if len(names) != 1:
                raise Failure(f"{name}: latch that is not a clock-gate latch")
            enable = cell["connections"]["EN"][0]
            domain = clock_domain(enable, drivers, ports, latch_outputs, names[0])
            if domain == "core":
                flop = enable_flop(cell, drivers, ports)
                closers = [flop[:3]] if flop and flop[3] == 0 else []
                found.append({"kind": "latch", "path": names[0], "width": len(q), "dimensions": 0,
                              "closers": closers})

    # several flops of one variable (one per element or bit slice) give one deposit
    reset_paths = {name[len("$driver$"):] for name, cell in module["cells"].items()
                   if cell["type"] in WITH_RESET and name.startswith("$driver$")}
    merged = {}
    for entry in found:
        if entry["path"] in reset_paths:
            raise Failure(f"{entry['path']}: part of the variable has a reset and part has none")
        if entry["path"] in merged:
            merged[entry["path"]]["width"] += entry["width"]
            if entry.get("closers") != merged[entry["path"]].get("closers"):
                raise Failure(f"{entry['path']}: parts of the variable sit behind different clock gates")
        else:
            merged[entry["path"]] = dict(entry)
    return list(merged.values()), drivers, ports, latch_outputs


def macro_arrays(model_files):
    """Instance and arrays of the behavioral core in each macro model."""
    text = {}
    for path in model_files:
        with open(path) as handle:
            text[path] = handle.read()
    cores = {}
    for body in text.values():
        for found in re.finditer(r"module\s+(\w+)\s*\((.*?)endmodule", body, re.S):
            arrays = re.findall(r"^\s*reg\s*\[([^\]]+)\]\s*(\w+)\s*\[([^\]]+)\]\s*;", found.group(2), re.M)
            outputs = re.findall(r"^\s*reg\s*\[[^\]]+\]\s*(dr\w*)\s*;", found.group(2), re.M)
            if arrays:
                cores[found.group(1)] = {"arrays": [a[1] for a in arrays], "outputs": outputs}
    macros = {}
    for body in text.values():
        for found in re.finditer(r"module\s+(RM_\w+)\s*\((.*?)endmodule", body, re.S):
            functional = found.group(2).split("`else")[0]
            instance = re.search(r"\b(\w+)\s*#\s*\(.*?\)\s*(\w+)\s*\(", functional, re.S)
            if instance and instance.group(1) in cores:
                macros[found.group(1)] = (instance.group(2), cores[instance.group(1)])
    return macros


def macros(module, drivers, ports, latch_outputs, model_files):
    known = macro_arrays(model_files)
    table = []
    buffers = []
    for name, cell in sorted(module["cells"].items()):
        kind = cell["type"]
        if not kind.startswith("RM_"):
            continue
        if kind not in known:
            raise Failure(f"{name}: no simulation model with a memory array for {kind}")
        core, arrays = known[kind]
        clocks = [p for p in cell["connections"] if re.fullmatch(r"[AB]_CLK", p)]
        domains = set()
        for port in clocks:
            bit = cell["connections"][port][0]
            if isinstance(bit, int):
                domains.add(clock_domain(bit, drivers, ports, latch_outputs, f"{name}.{port}"))
        if domains != {"core"}:
            raise Failure(f"{name}: macro clocks in domains {sorted(domains)}")
        entry = {"path": f"{name}.{core}", "arrays": arrays["arrays"], "outputs": arrays["outputs"], "kind": kind}
        if ".u_table." in name:
            table.append(entry)
        elif name.startswith("u_buffers."):
            buffers.append(entry)
        else:
            raise Failure(f"{name}: macro belongs to no known group")
    if len(table) != 1:
        raise Failure(f"{len(table)} table SRAMs found, 1 expected")
    return table, buffers


def macro_size(kind):
    found = re.search(r"_(\d+)x(\d+)_", kind)
    if not found:
        raise Failure(f"{kind}: no size in the name")
    return int(found.group(1)), int(found.group(2))


def write_module(out, top, regs, table, buffers):
    flops = [r for r in regs if r["kind"] == "flop"]
    latches = [r for r in regs if r["kind"] == "latch"]
    widest = max([r["width"] for r in regs] + [macro_size(m["kind"])[1] for m in table + buffers])
    lines = []
    emit = lines.append
    emit(f"// Generated by scripts/reset_corrupt/deposits.py from the RTL of design.json, do not edit")
    emit("module acq_reset_deposits;")
    emit("  import acq_reset_corrupt_pkg::*;")
    emit("")
    emit(f"  localparam int FLOPS = {len(flops)};")
    emit(f"  localparam int FLOP_BITS = {sum(r['width'] for r in flops)};")
    emit(f"  localparam int LATCHES = {len(latches)};")
    emit(f"  localparam int WIDEST = {widest};")
    emit(f"  localparam int GUARDED = {sum(1 for r in flops if r.get('closers'))};")
    emit("  longint spared = 0;")
    emit("")

    # Enables that close a register's clock, as they stood before the reset fell
    closers = sorted({closer for entry in regs for closer in entry.get("closers", [])})
    names = {}
    if closers:
        emit("  // Enables before the reset fell, and registers left alone since")
        for number, (variable, bit, width) in enumerate(closers):
            names[(variable, bit, width)] = f"enable_{number}"
            signal = f"{top}.{variable}" + (f"[{bit}]" if width > 1 else "")
            emit(f"  logic enable_{number} = 1'b1;")
            emit(f"  always @({signal} or posedge acq_tb.rst_core_n) if (acq_tb.rst_core_n === 1'b1) enable_{number} = {signal};")
        emit("")

    def deposit(entry, indent="    "):
        path = f"{top}.{entry['path']}"
        if entry["dimensions"] == 0:
            emit(f"{indent}{path} = fill({entry['width']});")
        else:
            indices = ", ".join(f"i{n}" for n in range(entry["dimensions"]))
            emit(f"{indent}foreach ({path}[{indices}]) {path}[{indices}] = fill($bits({path}[{indices}]));")

    def guarded(entry):
        if entry.get("closers"):
            closed = " || ".join(f"!{names[closer]}" for closer in entry["closers"])
            emit(f"    // {entry['path']}: clock closed by " + ", ".join(c[0] + (f"[{c[1]}]" if c[2] > 1 else "")
                                                                   for c in entry["closers"]))
            emit(f"    if (!unguarded && ({closed})) spared++;")
            emit("    else begin")
            deposit(entry, "      ")
            emit("    end")
        else:
            deposit(entry)

    emit("  task automatic flops();")
    for entry in flops:
        guarded(entry)
    emit("  endtask")
    emit("")
    emit("  task automatic latches();")
    for entry in latches:
        guarded(entry)
    emit("  endtask")

    for label, group in (("table_sram", table), ("buffer_srams", buffers)):
        emit("")
        emit(f"  task automatic {label}();")
        for macro in group:
            words, width = macro_size(macro["kind"])
            path = f"{top}.{macro['path']}"
            for array in macro["arrays"]:
                emit(f"    for (int word = 0; word < {words}; word++) {path}.{array}[word] = fill({width});")
            for register in macro["outputs"]:
                emit(f"    {path}.{register} = fill({width});")
        emit("  endtask")
    emit("")
    emit("endmodule")
    out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--top", default="acq_tb.dut", help="hierarchical name of the design in the testbench")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", help="also write every deposit as a table")
    args = parser.parse_args()

    root = os.getcwd()
    with open(args.design) as handle:
        design = json.load(handle)
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = ["tb/models/sg13g2_slgcp_1.v",
              f"{sram}/RM_IHPSG13_2P_512x32_c2_bm_bist.v", f"{sram}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
              f"{sram}/RM_IHPSG13_1P_256x64_c2_bm_bist.v", f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    os.makedirs(args.work, exist_ok=True)
    try:
        netlist = run_yosys(root, design, models, args.work)
        module = netlist["modules"][design["top"]]
        regs, drivers, ports, latch_outputs = registers(module, root)
        table, buffers = macros(module, drivers, ports, latch_outputs, models)
        if not any(r["kind"] == "flop" for r in regs):
            raise Failure("no flop without reset found in clk_core")
    except Failure as error:
        print(f"FAIL reset deposits: {error}")
        return 1

    text_path = args.out + ".new"
    with open(text_path, "w") as out:
        write_module(out, args.top, regs, table, buffers)
    if os.path.exists(args.out) and open(args.out).read() == open(text_path).read():
        os.remove(text_path)
    else:
        os.replace(text_path, args.out)

    if args.list:
        with open(args.list, "w") as out:
            for r in regs:
                guard = " closed by " + ", ".join(c[0] for c in r["closers"]) if r.get("closers") else ""
                out.write(f"{r['kind']:6} {r['width']:5} {r['dimensions']} {r['path']}{guard}\n")
            for m in table + buffers:
                words, width = macro_size(m["kind"])
                out.write(f"sram   {words}x{width} {m['path']} {' '.join(m['arrays'] + m['outputs'])}\n")

    flops = [r for r in regs if r["kind"] == "flop"]
    latches = [r for r in regs if r["kind"] == "latch"]
    table_bits = sum(macro_size(m["kind"])[0] * macro_size(m["kind"])[1] for m in table)
    buffer_bits = sum(macro_size(m["kind"])[0] * macro_size(m["kind"])[1] for m in buffers)
    print(f"reset deposits: {len(flops)} registers without reset in clk_core, {sum(r['width'] for r in flops)} bits, "
          f"{sum(1 for r in flops if r.get('closers'))} of them behind a gate whose enable is a flop with reset value 0; "
          f"{len(latches)} clock-gate latches; table SRAM {table_bits} bits; {len(buffers)} buffer SRAMs {buffer_bits} bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
