#!/usr/bin/env python3
import argparse
import collections
import gzip
import os
import re
import sys
from pathlib import Path

# UNITS OF A LEVEL
# A register, clock gate or macro belongs to a unit by its instance name. Synthesis names a flop
# after one of the wires that its output drives, which can be a port of the unit that reads it, so
# some rules name a register by such a wire: they are marked with the register that they stand for.
# Every register and clock gate must match exactly one unit, or the census stops.
TILE_UNITS = [
    ("state segments", [
        r"^g_segment\[\d+\]\.u_segment\.(class_bits|exit_choice)\[\d+\]_reg$",
        r"^g_segment\[\d+\]\.u_segment\.u_(class|state)_gate\.u_cell$",
        # context bits 0 to 127, the states
        r"^context_bits\[(\d|[1-9]\d|1[01]\d|12[0-7])\]_reg$",
    ]),
    ("counters", [
        r"^g_counter\[\d+\]\.u_counter\.(count\[\d+\]\[\d+\]|body|overflow)_reg$",
        r"^g_counter\[\d+\]\.entry_(high|low)\[\d+\]_reg$",
        r"^g_counter\[\d+\]\.u_counter\.u_gate\.u_cell$",
        # context bits 224 to 739, the counters' fields
        r"^context_bits\[(22[4-9]|2[3-9]\d|[3-6]\d\d|7[0-3]\d)\]_reg$",
    ]),
    ("report queue", [
        r"^u_reports\.",
        r"^rpt_(data\[\d+\]|valid)_reg$",
    ]),
    ("context swap", [
        r"^u_swap\.",
        r"^ctx_out\[\d+\]_reg$",
        # word_load[5:1]
        r"^g_counter\[\d+\]\.(counter_select\[\d+\]|u_counter\.load)_reg$",
    ]),
    ("rule image", [
        r"^g_segment\[\d+\]\.u_segment\.g_state\[\d+\]\.(class_select|predecessor_mask|exit_select)\[\d+\]_reg$",
        r"^g_segment\[\d+\]\.u_segment\.g_state\[\d+\]\.(start_any|start_zero|accepting)_reg$",
        r"^g_counter\[\d+\]\.entry\[\d+\]_reg$",
        # n and m of each counter
        r"^g_counter\[\d+\]\.u_counter\.g_instance\[\d+\]\.u_(advanced_minimum|maximum)\.b\[\d+\]_reg$",
        r"^u_image\.",
        r"^tile_enable_reg$",
    ]),
    ("flow state", [
        r"^u_flow\.",
        r"^(flow|byte_offset)\[\d+\]_reg$",
        r"^(rescan_flag|anchor)_reg$",
        # context bits 740 to 765, the offset
        r"^context_bits\[(74\d|75\d|76[0-5])\]_reg$",
    ]),
    ("input registers", [
        r"^port_(address|data|flow)\[\d+\]_reg$",
        r"^port_(clear|write)_reg$",
        # port_word, port_class and port_start
        r"^g_counter\[\d+\]\.counter_word\[\d+\]_reg$",
        r"^g_segment\[\d+\]\.u_segment\.port_class\[\d+\]_reg$",
        r"^g_counter\[\d+\]\.u_counter\.port_body_reg$",
        r"^g_segment\[\d+\]\.u_segment\.load_reg$",
    ]),
    ("control", [
        r"^(c0_valid|c1_valid|c2_valid|cv_ready|ctx_idle|rpt_empty)_reg$",
    ]),
]

CLUSTER_UNITS = [
    ("ingress", [
        r"^u_ingress\.",
        r"^head_(flow|keep)\[\d+\]_reg$",
        r"^(head_valid|head_last|head_config|head_empty|next_valid|ingress_ready)_reg$",
        r"^next_flow\[\d+\]_reg$",
    ]),
    ("dispatcher", [
        r"^u_dispatch\.",
        r"^(beat_data|beat_keep|beat_valid|launch|launch_flow)\[\d+\]_reg$",
        r"^(beat_lane|beat_marker|launch_clear|clear_done|phase)_reg$",
    ]),
    ("feeds", [
        r"^g_tile\[\d+\]\.u_feed/",
    ]),
    ("swap channels", [
        r"^g_channel\[\d+\]\.u_channel\.(?!rst_n_reg$)",
        r"^collect_tile\[\d+\]_reg$",
        r"^u_swap_bus\.",
        r"^read_bus\[\d+\]_reg$",
    ]),
    ("merge", [
        r"^u_merge\.",
        r"^(m_rpt_data|sent_flow|sent_tile|config_slot_flow)\[\d+\]_reg$",
        r"^(report_valid|sent_valid|config_slot_full)_reg$",
    ]),
    ("context store", [
        r"^u_store\.",
        r"^(store_ready|init_active)_reg$",
    ]),
    ("configuration", [
        r"^u_config\.",
        r"^(cfg_addr|cfg_wdata|cfg_we|table_address|table_data|error_data)\[\d+\]_reg$",
        r"^(table_write|config_busy|clear_request)_reg$",
    ]),
    ("reset", [
        r"^u_reset_sync\.",
        # logic_rst_n, the first stage of the logic's reset
        r"^g_channel\[\d+\]\.u_channel\.rst_n_reg$",
    ]),
]

# Cells that the final database holds besides the logic: well taps, fill and decoupling
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# Names that the flow's stages give to the cells that they add
ADDED_KINDS = [
    ("clock tree buffers", re.compile(r"^clock_"), re.compile(r"^BUF")),
    ("clock gate copies", re.compile(r"_band\d+(_\d+)?$"), re.compile(r"^ICG")),
    ("hold buffers", re.compile(r"^hold\d+$"), None),
    ("repair cells", re.compile(r"^(wire|load_slew|input|output|rebuffer|max_length|split|clone)\d+$"), None),
]


def fail(message):
    print(f"cell_census: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY
def pin_directions(paths):
    directions = {}
    cell = None
    pin = None
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
    direction_pattern = re.compile(r"^\s*direction\s*:\s*(\w+)")
    for path in paths:
        if not path.is_file():
            fail(f"missing library {path}")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as library:
            for line in library:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(2)
                    continue
                match = direction_pattern.match(line)
                if match and cell and pin:
                    directions[cell].setdefault(pin, match.group(1))
    return directions


def level_libraries(level, platform):
    library = platform / "lib" / "NLDM"
    paths = []
    for flavour in ("L", "R", "SL"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            paths.append(library / f"asap7sc7p5t_{group}_{flavour}VT_SS_nldm_{date}.lib.gz")
        paths.append(library / f"asap7sc7p5t_SEQ_{flavour}VT_SS_nldm_220123.lib")
    if level == "rxe_cluster":
        paths += [library / "fakeram_256x128.lib", library / "fakeram7_256x32.lib",
                  Path("build/rxe_tile/views/rxe_tile_slow.lib")]
    return paths


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped, True)
        elif name is not None:
            yield ("name", name, False)
        elif constant is not None:
            yield ("constant", constant, False)
        elif number is not None:
            yield ("number", number, False)
        else:
            yield ("mark", mark, False)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.cells = []


def parse_netlist(path):
    if not path.is_file():
        fail(f"missing netlist {path}")
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.DOTALL)
    stream = list(tokens(text))
    modules = {}
    position = 0

    def take(kind=None, value=None):
        nonlocal position
        token = stream[position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"{path}: expected {value or kind}, found {token[1]!r}")
        position += 1
        return token

    def peek():
        return stream[position]

    # One connection: a list of bits, each a name or None for a constant
    def connection(module):
        bits = []
        if peek()[1] == "{":
            take("mark", "{")
            while peek()[1] != "}":
                bits += connection(module)
                if peek()[1] == ",":
                    take()
            take("mark", "}")
            return bits
        token = take()
        if token[0] == "constant":
            width = int(token[1].split("'")[0])
            return [None] * width
        if token[0] != "name":
            fail(f"{path}: unexpected {token[1]!r} in a connection")
        name, escaped = token[1], token[2]
        if not escaped and peek()[1] == "[":
            take("mark", "[")
            high = int(take("number")[1])
            low = high
            if peek()[1] == ":":
                take()
                low = int(take("number")[1])
            take("mark", "]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in module.vectors:
            high, low = module.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    while position < len(stream):
        token = take()
        if token[1] != "module":
            continue
        module = Module(take("name")[1])
        while peek()[1] != ";":
            take()
        take()
        while peek()[1] != "endmodule":
            keyword = take("name")[1]
            if keyword in ("input", "output", "inout", "wire"):
                vector = None
                if peek()[1] == "[":
                    take()
                    high = int(take("number")[1])
                    take("mark", ":")
                    low = int(take("number")[1])
                    take("mark", "]")
                    vector = (high, low)
                while True:
                    name = take("name")[1]
                    if vector:
                        module.vectors[name] = vector
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if take("mark")[1] == ";":
                        break
                continue
            if keyword == "assign":
                fail(f"{path}: assign statements are not read (module {module.name})")
            instance = take("name")[1]
            take("mark", "(")
            pins = {}
            while peek()[1] != ")":
                take("mark", ".")
                pin = take("name")[1]
                take("mark", "(")
                pins[pin] = connection(module) if peek()[1] != ")" else []
                take("mark", ")")
                if peek()[1] == ",":
                    take()
            take("mark", ")")
            take("mark", ";")
            module.cells.append((keyword, instance, pins))
        take()
        modules[module.name] = module
    return modules


# Leaf cells of the top module with hierarchical names and flat nets: {name: (master, {pin: [nets]})}
def flatten(modules, top):
    cells = {}

    def expand(module, prefix, bindings):
        for master, instance, pins in module.cells:
            name = prefix + instance
            nets = {}
            for pin, bits in pins.items():
                nets[pin] = [None if bit is None else bindings.get(bit, prefix + bit) for bit in bits]
            if master in modules:
                child = modules[master]
                child_bindings = {}
                for port, bits in nets.items():
                    if port in child.vectors:
                        high, low = child.vectors[port]
                        step = -1 if high >= low else 1
                        names = [f"{port}[{index}]" for index in range(high, low + step, step)]
                    else:
                        names = [port]
                    if len(names) != len(bits):
                        fail(f"{name}: port {port} has {len(names)} bits, connected to {len(bits)}")
                    for local, net in zip(names, bits):
                        if net is not None:
                            child_bindings[local] = net
                expand(child, name + "/", child_bindings)
            else:
                cells[name] = (master, nets)

    expand(modules[top], "", {})
    return cells


# ATTRIBUTION
def unit_of(name, units):
    found = [unit for unit, patterns in units if any(re.search(pattern, name) for pattern in patterns)]
    if len(found) > 1:
        fail(f"{name} matches the units {', '.join(found)}")
    return found[0] if found else None


def is_sequential(master):
    return re.match(r"^(DFF|SDF|ICG|ASYNC|DHL|DLL)", master) is not None


def attribute(cells, directions, units, level):
    order = [unit for unit, _ in units]
    label = {}
    for name, (master, _) in cells.items():
        # A register that synthesis left without a name (a re-encoded state machine's) is placed
        # like logic, by the registers that it feeds
        if re.search(r"(^|/)_\d+_$", name):
            continue
        if is_sequential(master) or master.startswith("fakeram"):
            unit = unit_of(name, units)
            if unit is None:
                fail(f"register or macro {name} ({master}) matches no unit of {level}")
            label[name] = unit
    for unit, patterns in units:
        for pattern in patterns:
            if not any(re.search(pattern, name) for name in label):
                fail(f"the rule {pattern} of {unit} matches no register")

    # Sinks and drivers of every net
    sinks = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for name, (master, nets) in cells.items():
        if master not in directions:
            fail(f"no library gives the pins of {master} ({name})")
        for pin, bits in nets.items():
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"{master} has no pin {pin}")
            for net in bits:
                if net is None:
                    continue
                if direction == "output":
                    drivers[net].append(name)
                else:
                    sinks[net].append((name, pin))

    clock_pins = {"CLK", "clk"}
    outputs = {}
    for name, (master, nets) in cells.items():
        outputs[name] = [net for pin, bits in nets.items() if directions[master][pin] == "output"
                         for net in bits if net is not None]
    inputs = {}
    for name, (master, nets) in cells.items():
        inputs[name] = [net for pin, bits in nets.items() if directions[master][pin] != "output"
                        and pin not in clock_pins for net in bits if net is not None]

    def vote(found):
        counts = collections.Counter(found)
        best = max(counts.values())
        return min((unit for unit, count in counts.items() if count == best), key=order.index)

    # A logic cell belongs to the unit of the nearest registers or macros that it feeds, by majority
    # at equal distance
    logic = [name for name in cells if name not in label and cells[name][0] != "rxe_tile"]
    while True:
        found = {}
        for name in logic:
            if name in label:
                continue
            reached = [label[sink] for net in outputs[name] for sink, pin in sinks[net]
                       if sink in label and pin not in clock_pins]
            if reached:
                found[name] = vote(reached)
        if not found:
            break
        label.update(found)

    # A cell that feeds only ports or tiles belongs to the unit of the cells that drive it
    while True:
        found = {}
        for name in logic:
            if name in label:
                continue
            reached = [label[driver] for net in inputs[name] for driver in drivers[net] if driver in label]
            if reached:
                found[name] = vote(reached)
        if not found:
            break
        label.update(found)

    # Tie cells, and buffers that carry a tie cell's constant to a port
    ties = {name for name in logic if cells[name][0].startswith("TIE")}
    for name in ties:
        label[name] = "tie cells"
    for name in logic:
        if name not in label and inputs[name] and all(driver in ties for net in inputs[name] for driver in drivers[net]):
            label[name] = "tie cells"
    unreached = [name for name in logic if name not in label]
    if unreached:
        fail(f"{len(unreached)} logic cells reach no register, macro or port, first {unreached[0]}")
    return label


# REPORT
def main():
    parser = argparse.ArgumentParser(description="cells of a level by unit, synthesized and placed")
    parser.add_argument("level", choices=["rxe_tile", "rxe_cluster"])
    parser.add_argument("--build", default=None, help="the level's build folder (default build/LEVEL)")
    args = parser.parse_args()

    build = Path(args.build or f"build/{args.level}")
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    units = TILE_UNITS if args.level == "rxe_tile" else CLUSTER_UNITS
    directions = pin_directions(level_libraries(args.level, platform))
    modules = parse_netlist(build / "1_synth.v")
    cells = flatten(modules, args.level)
    label = attribute(cells, directions, units, args.level)

    own = {name: master for name, (master, _) in cells.items()
           if master != "rxe_tile" and not master.startswith("fakeram")}
    table = collections.OrderedDict((unit, [0, 0, 0, 0]) for unit, _ in units)
    table["tie cells"] = [0, 0, 0, 0]
    for name, master in own.items():
        row = table[label[name]]
        if re.match(r"^ICG", master):
            row[1] += 1
        elif is_sequential(master):
            row[0] += 1
        elif re.match(r"^(BUF|INV|HB)", master):
            row[3] += 1
        else:
            row[2] += 1
    if not sum(table["tie cells"]):
        del table["tie cells"]

    print(f"{args.level}: {build / '1_synth.v'}")
    print(f"{'unit':<18}{'flops':>8}{'gates':>8}{'logic':>8}{'buf/inv':>8}{'cells':>8}")
    total = [0, 0, 0, 0]
    for unit, row in table.items():
        print(f"{unit:<18}" + "".join(f"{value:>8}" for value in row) + f"{sum(row):>8}")
        total = [a + b for a, b in zip(total, row)]
    print(f"{'synthesized':<18}" + "".join(f"{value:>8}" for value in total) + f"{sum(total):>8}")

    # Placed and routed: the synthesized cells that remain, and the cells that the stages add
    final = build / "7_final.v"
    if not final.is_file():
        fail(f"missing netlist {final}")
    instance = re.compile(r"^\s*([A-Za-z0-9_]+)\s+\\?(\S+)\s*\((.*?)\);", re.DOTALL | re.MULTILINE)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    placed = {}
    connections = {}
    for match in instance.finditer(final.read_text()):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout") or PHYSICAL_ONLY.match(master):
            continue
        connections[name] = (master, {pin_name: net.strip() for pin_name, net in pin.findall(body)})
        if master != "rxe_tile" and not master.startswith("fakeram"):
            placed[name] = master
    kept = sum(1 for name in placed if name in own)
    added = collections.OrderedDict((kind, collections.Counter()) for kind, _, _ in ADDED_KINDS)
    other = collections.Counter()
    for name, master in placed.items():
        if name in own:
            continue
        base = name.rsplit("/", 1)[-1]
        for kind, name_pattern, master_pattern in ADDED_KINDS:
            named = name_pattern.search(name) or name_pattern.search(base)
            if named and (master_pattern is None or master_pattern.match(master)):
                detail = re.sub(r"_ASAP7_75t_\w+$", "", master)
                if kind == "repair cells":
                    detail = re.sub(r"\d+$", "", base)
                added[kind][detail] += 1
                break
        else:
            other[re.sub(r"\d+$", "", name)] += 1
    # The pins at the end of each chain of hold buffers
    sinks = collections.defaultdict(list)
    for name, (master, pins) in connections.items():
        for pin_name, net in pins.items():
            if directions.get(master, {}).get(pin_name) == "input":
                sinks[net].append((name, pin_name))
    hold = re.compile(r"^hold\d+$")
    scan_holds = 0
    for name, (master, pins) in connections.items():
        if not hold.match(name):
            continue
        net = pins["Y"]
        while len(sinks[net]) == 1 and hold.match(sinks[net][0][0]):
            net = connections[sinks[net][0][0]][1]["Y"]
        if sinks[net] and all(pin_name == "SI" for _, pin_name in sinks[net]):
            scan_holds += 1

    print(f"\nplaced and routed: {final}")
    print(f"{'synthesized, kept':<28}{kept:>8}")
    print(f"{'synthesized, removed':<28}{len(own) - kept:>8}")
    for kind, masters in added.items():
        detail = ", ".join(f"{count} {master}" for master, count in masters.most_common(8))
        print(f"{kind:<28}{sum(masters.values()):>8}  {detail}")
    if other:
        detail = ", ".join(f"{count} {name}" for name, count in other.most_common(6))
        print(f"{'other added cells':<28}{sum(other.values()):>8}  {detail}")
    print(f"{'placed standard cells':<28}{len(placed):>8}")
    print(f"hold buffers whose chain ends at scan inputs (SI) only: {scan_holds}")


if __name__ == "__main__":
    main()
