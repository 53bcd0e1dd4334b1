#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# OUTPUTS
# Control outputs must be 0 or 1 once the reset is over. The names are those
# of the interface note, with axiN_ before the AXI signals of the top. The
# kind of a command (write, class) is not payload and is checked here.
CONTROL = [
    r"axi\d?_(awready|wready|bvalid|bresp|arready|rvalid|rresp|rlast)",
    r"req_valid", r"req_write", r"req_class", r"req_urgent", r"req_credit",
    r"wd_valid", r"wd_last",
    r"dram_cmd_valid", r"dram_cmd_write", r"dram_cmd_class", r"dram_cmd_urgent",
    r"dram_wd_valid", r"dram_wd_last", r"dram_rd_ready",
    r"sleep_ack", r"port_idle", r"bist_fail", r"clk_req",
    r"ring_out_valid", r"ring_out_data",
    # The spine ORs the wd_* of all ports into one chain, so the interface
    # requires them zero while wd_valid is low. They are checked as control.
    r"wd_data", r"wd_mask",
]

# Payload is only read with its valid high and is left out: data (rdata,
# dram_wd_data), addresses (bank, row and column of req_* and dram_cmd_*),
# IDs and tags (bid, rid, req_slot, dram_cmd_tag), the write mask
# (dram_wd_mask) and scan_out, which carries scan data in shift mode only.
PAYLOAD = [
    r"axi\d?_(bid|rid|rdata)",
    r"req_bank", r"req_row", r"req_col", r"req_slot",
    r"dram_cmd_bank", r"dram_cmd_row", r"dram_cmd_col", r"dram_cmd_tag",
    r"dram_wd_data", r"dram_wd_mask",
    r"scan_out",
]

# No port takes a transfer while the logic behind it is in reset, and a port
# has nothing to answer or to send then. These must be 0 in core reset.
LOW_IN_CORE_RESET = [
    r"axi\d?_(awready|wready|arready|rvalid|bvalid)",
    r"req_valid", r"wd_valid",
    r"dram_cmd_valid", r"dram_wd_valid", r"dram_rd_ready",
]

# A node in reset clears its ring registers.
LOW_IN_RING_RESET = [r"ring_out_valid"]

# INPUTS
DRIVEN_BY_BENCH = ["clk", "ring_clk", "rst_n", "ring_rst_n"]
RESPONSE_READY = [r"axi\d?_(bready|rready)"]
IDLE_ONE = [r"dram_cmd_ready", r"dram_wd_ready", r"port_enable"]
IDLE_FREE = [r"dram_free_rd", r"dram_free_wr"]      # an empty controller has 64 free entries
IDLE_ZERO = [
    r"axi\d?_(awid|awaddr|awlen|awsize|awburst|awvalid)",
    r"axi\d?_(wdata|wstrb|wlast|wvalid)",
    r"axi\d?_(arid|araddr|arlen|arsize|arburst|arvalid)",
    r"gnt_valid", r"gnt_pull",
    r"rd_valid", r"rd_data", r"rd_slot", r"rd_last",
    r"dram_rd_valid", r"dram_rd_data", r"dram_rd_tag", r"dram_rd_last",
    r"orow_valid", r"orow_bank", r"orow_row",
    r"bist_active", r"bist_write", r"bist_read", r"bist_addr", r"bist_data", r"bist_checker", r"bist_clear",
    r"sleep_req",
    r"ring_in_valid", r"ring_in_data",
    r"scan_en", r"test_mode", r"scan_in",
]

MACRO_MODELS = {"fakeregfile_64x64", "fakeregfile_128x64"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE = re.compile(rf"^\s*module\s+({IDENTIFIER})", re.M)
INSTANCE = re.compile(rf"^(\s*)({IDENTIFIER})(\s+)({IDENTIFIER})(\s*\()", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)


def matches(patterns, name):
    return any(re.fullmatch(pattern, name) for pattern in patterns)


def module_bodies(text):
    starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
    bodies = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        bodies[name] = text[start:end]
    return bodies


def instances(text):
    return [(match.group(2), match.group(4)) for match in INSTANCE.finditer(text) if match.group(2) != "module"]


def top_module(bodies):
    used = {cell for body in bodies.values() for cell, _ in instances(body)}
    tops = [name for name in bodies if name not in used]
    if len(tops) != 1:
        sys.exit(f"prepare: expected one top module, found {tops}")
    return tops[0]


def rename(text, names, prefix):
    """Prefixes the definitions and instantiations of the given modules."""
    def renamed(name):
        if name.startswith("\\"):
            return "\\" + prefix + name[1:]
        return prefix + name

    text = MODULE.sub(lambda match: match.group(0).replace(match.group(1), renamed(match.group(1)))
                      if match.group(1) in names else match.group(0), text)
    return INSTANCE.sub(lambda match: match.group(1) + renamed(match.group(2)) + "".join(match.group(3, 4, 5))
                        if match.group(2) in names else match.group(0), text)


def ports(body):
    found = []
    header = body.split(";", 1)[0]
    order = re.findall(IDENTIFIER, header.split("(", 1)[1]) if "(" in header else []
    for direction, msb, lsb, names in PORT.findall(body):
        for name in names.split(","):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            found.append((direction, name.strip(), width))
    if sorted(name for _, name, _ in found) != sorted(order):
        sys.exit("prepare: the port declarations of the design do not match its header")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True, action="append", type=pathlib.Path,
                        help="the design's netlist first, then the netlists of hardened blocks it instantiates")
    parser.add_argument("--cells", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    for path in [*arguments.netlist, arguments.cells]:
        if not path.is_file():
            sys.exit(f"prepare: missing file {path}")
    arguments.out.mkdir(parents=True, exist_ok=True)

    # NETLISTS
    # The partition netlist repeats module names of the top's own netlist
    # (mcfe_sync, mcfe_clock_gate), so every module of a block's netlist but its
    # top is prefixed with the block's name.
    merged = []
    defined = {}
    for index, path in enumerate(arguments.netlist):
        text = path.read_text()
        bodies = module_bodies(text)
        if not bodies:
            sys.exit(f"prepare: no module in {path}")
        if index > 0:
            block = top_module(bodies)
            text = rename(text, set(bodies) - {block}, block + "__")
            bodies = module_bodies(text)
        for name in bodies:
            if name in defined:
                sys.exit(f"prepare: module {name} is defined in {defined[name]} and {path}")
            defined[name] = path
        merged.append(text)
    netlist = "\n".join(merged)
    if arguments.design not in defined:
        sys.exit(f"prepare: module {arguments.design} is not in {arguments.netlist[0]}")

    # CELL MODELS
    models = set(MODULE.findall(arguments.cells.read_text()))
    bodies = module_bodies(netlist)
    contents = {name: instances(body) for name, body in bodies.items()}
    used = {cell for cells in contents.values() for cell, _ in cells}
    missing = sorted(cell for cell in used if cell not in defined and cell not in models and cell not in MACRO_MODELS)
    if missing:
        sys.exit(f"prepare: no model for {', '.join(missing)}")
    (arguments.out / "netlist.v").write_text(netlist)

    def flat(name, counts):
        for cell, _ in contents[name]:
            if cell in contents:
                flat(cell, counts)
            elif not re.match(r"(FILLER|TAPCELL|DECAP)", cell):
                counts[cell] = counts.get(cell, 0) + 1
        return counts

    counts = flat(arguments.design, {})
    cells = sum(counts.values())
    flops = sum(count for cell, count in counts.items() if re.match(r"S?DF", cell))
    gates = sum(count for cell, count in counts.items() if cell.startswith("ICG"))
    macros = sum(count for cell, count in counts.items() if cell in MACRO_MODELS)

    # BENCH INCLUDE
    design_ports = ports(bodies[arguments.design])
    lines = []
    control = []
    unclassified = []
    for direction, name, width in design_ports:
        if direction == "output":
            lines.append(f"  wire [{width - 1}:0] {name};")
            if matches(CONTROL, name):
                control.append((name, width))
            elif not matches(PAYLOAD, name):
                unclassified.append(name)
        elif direction == "input" and name not in DRIVEN_BY_BENCH:
            lines.append(f"  reg [{width - 1}:0] {name};")
        elif direction == "inout":
            unclassified.append(name)
    if unclassified:
        sys.exit(f"prepare: ports neither control nor payload: {', '.join(unclassified)}")

    lines.append("")
    lines.append("  // IDLE INPUTS")
    lines.append("  initial begin")
    for direction, name, width in design_ports:
        if direction != "input" or name in DRIVEN_BY_BENCH:
            continue
        if matches(RESPONSE_READY, name):
            value = "{%d{response_ready}}" % width
        elif matches(IDLE_ONE, name):
            value = f"{width}'d1"
        elif matches(IDLE_FREE, name):
            value = f"{width}'d64"
        elif matches(IDLE_ZERO, name):
            value = f"{width}'d0"
        else:
            sys.exit(f"prepare: no idle value for input {name}")
        lines.append(f"    {name} = {value};")
    lines.append("  end")

    lines.append("")
    lines.append(f"  {arguments.design} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _, name, _ in design_ports))
    lines.append("  );")

    low_core = [(name, width) for name, width in control if matches(LOW_IN_CORE_RESET, name)]
    low_ring = [(name, width) for name, width in control if matches(LOW_IN_RING_RESET, name)]
    readies = [name for name, _ in control if re.fullmatch(r"axi\d?_(awready|arready)", name)]
    if not low_core or not low_ring or not readies:
        sys.exit("prepare: the design has no AXI readies or ring output to check")

    lines.append("")
    lines.append(f"  localparam OUTPUTS = {len(control)};")
    lines.append(f"  wire address_readies = &{{{', '.join(readies)}}};")

    def check_task(task, checked, condition):
        lines.append("")
        lines.append(f"  task {task};")
        lines.append("    input integer phase;")
        lines.append("    begin")
        for name, width in checked:
            index = control.index((name, width))
            lines.append(f"      if ({condition.format(name=name)}) "
                         f"report(phase, {index}, \"{name}\", $sformatf(\"%b\", {name}));")
        lines.append("    end")
        lines.append("  endtask")

    check_task("check_known", control, "^{name} === 1'bx")
    check_task("check_low_in_core_reset", low_core, "{name} !== 0")
    check_task("check_low_in_ring_reset", low_ring, "{name} !== 0")
    check_task("check_readies_high", [(name, 1) for name in readies], "{name} !== 1'b1")

    (arguments.out / "reset_x_dut.vh").write_text("\n".join(lines) + "\n")
    print(f"prepare: {arguments.design}, {cells} cells ({flops} flops, {gates} clock gates, {macros} SRAMs), "
          f"{len(control)} control outputs, {len(low_core)} low in core reset, {len(low_ring)} low in ring reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
