"""Turns a flat netlist with integrated clock gate cells into a single-clock one for the model checker.

Input and output are Yosys JSON netlists of one flat module. Every flip-flop clocked through gate cells
takes the root clock instead, with the enables of the gates on its path (functional or test enable of
each, ANDed along the path) as a hold multiplexer on its data input. That is what the cell does where all
registers take the rising edge: its latch is open while the clock is low, so at each rising edge it passes
the enable of the cycle that ends. The script stops on a gated clock that reaches anything but a flip-flop
clock or another gate, on a flip-flop of the falling edge, and on a latch or an asynchronous flip-flop.

With --share-start FIRST SECOND, the registers of instance FIRST and their namesakes in instance SECOND
start from one arbitrary state: in the first cycle each pair reads one free input bit instead of its
flip-flop, so the proof covers every common start state. A register of either instance without a namesake
stops the script; registers outside both instances keep their own start values.

usage: python3 ungate.py IN.json OUT.json TOP GATE_CELL [--share-start FIRST SECOND]
"""
import json
import sys

source, target, top, gate_type = sys.argv[1:5]
share = sys.argv[6:8] if len(sys.argv) == 8 and sys.argv[5] == "--share-start" else None
if len(sys.argv) != 5 and share is None:
    sys.exit(__doc__)


def fail(message):
    print("ungate: FAIL " + message)
    sys.exit(1)


netlist = json.load(open(source))
module = netlist["modules"].get(top)
if module is None:
    fail("no module " + top)
cells = module["cells"]

unmodelled = ("$dlatch", "$adlatch", "$dlatchsr", "$adff", "$adffe", "$dffsr", "$dffsre", "$aldff", "$aldffe",
              "$sr", "$dffe", "$sdff", "$sdffe", "$sdffce")
gates = {}
for name, cell in cells.items():
    if cell["type"] == gate_type:
        gates[cell["connections"]["GCLK"][0]] = name
    elif cell["type"] in unmodelled:
        fail("{} is a {}, which this script does not take".format(name, cell["type"]))
if not gates:
    fail("no {} cells".format(gate_type))

next_bit = 1 + max(bit for cell in cells.values() for pins in cell["connections"].values()
                   for bit in pins if isinstance(bit, int))
for wire in module["netnames"].values():
    next_bit = max(next_bit, 1 + max((bit for bit in wire["bits"] if isinstance(bit, int)), default=0))
counter = 0


def new_bits(width):
    global next_bit
    bits = list(range(next_bit, next_bit + width))
    next_bit += width
    return bits


def add_cell(kind, width, connections, directions):
    global counter
    counter += 1
    name = "$ungate${}${}".format(kind.lstrip("$"), counter)
    parameters = {"WIDTH": format(width, "032b")}
    if kind in ("$or", "$and"):
        parameters = {"A_SIGNED": "0" * 32, "B_SIGNED": "0" * 32, "A_WIDTH": format(width, "032b"),
                      "B_WIDTH": format(width, "032b"), "Y_WIDTH": format(width, "032b")}
    cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                   "port_directions": directions, "connections": connections}


enable_of = {}


def gate_enable(gate):
    if gate not in enable_of:
        pins = cells[gate]["connections"]
        bit = new_bits(1)
        add_cell("$or", 1, {"A": pins["ENA"], "B": pins["SE"], "Y": bit},
                 {"A": "input", "B": "input", "Y": "output"})
        enable_of[gate] = bit
    return enable_of[gate]


gated_flops = 0
for name in list(cells):
    cell = cells[name]
    if cell["type"] != "$dff":
        continue
    if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
        fail("{} takes the falling edge".format(name))
    clock = cell["connections"]["CLK"][0]
    enables = []
    while clock in gates:
        gate = gates[clock]
        enables.append(gate_enable(gate))
        clock = cells[gate]["connections"]["CLK"][0]
    if not enables:
        continue
    enable = enables[0]
    for other in enables[1:]:
        bit = new_bits(1)
        add_cell("$and", 1, {"A": enable, "B": other, "Y": bit}, {"A": "input", "B": "input", "Y": "output"})
        enable = bit
    width = len(cell["connections"]["D"])
    data = new_bits(width)
    add_cell("$mux", width, {"A": cell["connections"]["Q"], "B": cell["connections"]["D"], "S": enable, "Y": data},
             {"A": "input", "B": "input", "S": "input", "Y": "output"})
    cell["connections"]["D"] = data
    cell["connections"]["CLK"] = [clock]
    gated_flops += 1

# nothing else may read a gated clock
for name, cell in cells.items():
    directions = cell.get("port_directions", {})
    for pin, bits in cell["connections"].items():
        if cell["type"] == gate_type and pin == "CLK":
            continue
        if cell["type"] == "$dff" and pin == "Q":
            continue
        if directions.get(pin, "input") == "output" and not cell["type"] == "$dff":
            continue
        for bit in bits:
            if bit in gates and not (cell["type"] == gate_type and pin == "GCLK"):
                fail("{} pin {} reads a gated clock".format(name, pin))
for port_name, port in module["ports"].items():
    if port["direction"] != "input" and any(bit in gates for bit in port["bits"]):
        fail("output {} is a gated clock".format(port_name))

for gate in gates.values():
    del cells[gate]


def share_start(first, second):
    """gives each register bit of FIRST and its namesake in SECOND one free value in the first cycle"""
    driven = {}
    for name, cell in cells.items():
        if cell["type"] == "$dff":
            for position, bit in enumerate(cell["connections"]["Q"]):
                driven[bit] = (name, position)
    names = {}
    for netname, wire in module["netnames"].items():
        for position, bit in enumerate(wire["bits"]):
            if bit in driven:
                names.setdefault(bit, []).append((netname, position))
    partner = {}
    lookup = {(netname, position): bit for bit, places in names.items() for netname, position in places}
    for bit, places in names.items():
        for netname, position in places:
            if netname.startswith(first + "."):
                other = lookup.get((second + netname[len(first):], position))
                if other is not None:
                    partner[bit] = other
                    partner[other] = bit
    inside = set()
    for bit, places in names.items():
        if any(netname.startswith((first + ".", second + ".")) for netname, position in places):
            inside.add(bit)
    flops = []
    for name, cell in cells.items():
        if cell["type"] != "$dff":
            continue
        bits = cell["connections"]["Q"]
        if not any(bit in inside for bit in bits):
            continue
        for bit in bits:
            if bit not in partner:
                fail("register bit {} of {} has no namesake in the other instance".format(bit, name))
        flops.append(name)
    first_q = new_bits(1)
    add_cell("$dff", 1, {"CLK": cells[flops[0]]["connections"]["CLK"], "D": ["0"], "Q": first_q},
             {"CLK": "input", "D": "input", "Q": "output"})
    cells["$ungate$dff${}".format(counter)]["parameters"]["CLK_POLARITY"] = "1"
    module["netnames"]["share_start_first"] = {"hide_name": 0, "bits": first_q, "attributes": {"init": "1"}}
    free = {}
    for name in flops:
        cell = cells[name]
        old = cell["connections"]["Q"]
        values = []
        for bit in old:
            key = min(bit, partner[bit])
            if key not in free:
                free[key] = new_bits(1)[0]
            values.append(free[key])
        raw = new_bits(len(old))
        cell["connections"]["Q"] = raw
        add_cell("$mux", len(old), {"A": raw, "B": values, "S": first_q, "Y": old},
                 {"A": "input", "B": "input", "S": "input", "Y": "output"})
    module["ports"]["share_start_value"] = {"direction": "input", "bits": sorted(free.values())}
    module["netnames"]["share_start_value"] = {"hide_name": 0, "bits": sorted(free.values()), "attributes": {}}
    print("ungate: {} register bits start as {} shared free bits".format(len(partner), len(free)))


if share:
    share_start(*share)

json.dump(netlist, open(target, "w"))
print("ungate: {} flip-flops behind {} gates now hold by enable".format(gated_flops, len(gates)))
