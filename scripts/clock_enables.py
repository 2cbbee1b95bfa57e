"""Flip-flops behind clock gates as enable flip-flops, for the model checker: IN.json OUT.json GATE_CELL"""
import json
import sys

source, target, gate_type = sys.argv[1:4]
design = json.load(open(source))
converted = 0

for module in design["modules"].values():
    cells = module.get("cells", {})
    bits = [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
    bits += [bit for cell in cells.values() for net in cell["connections"].values()
             for bit in net if isinstance(bit, int)]
    next_bit = max(bits + [1]) + 1

    gates = {cell["connections"]["GCLK"][0]: cell for cell in cells.values() if cell["type"] == gate_type}

    # gated clocks reach flip-flops only
    for name, cell in cells.items():
        for port, net in cell["connections"].items():
            for bit in net:
                if bit not in gates:
                    continue
                if cell["type"] == gate_type and port == "GCLK":
                    continue
                if cell["type"] in ("$dff", "$adff") and port == "CLK":
                    continue
                sys.exit("gated clock reaches %s pin %s" % (name, port))

    # The model checker takes one clock. A gated flip-flop loads at the gate's CLK edge when ENA or SE was
    # high, which is an enable flip-flop on CLK.
    for name, cell in list(cells.items()):
        if cell["type"] not in ("$dff", "$adff") or cell["connections"]["CLK"][0] not in gates:
            continue
        gate = gates[cell["connections"]["CLK"][0]]
        enable = next_bit
        next_bit += 1
        cells[name + "$gate_enable"] = {
            "hide_name": 1,
            "type": "$or",
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": gate["connections"]["ENA"], "B": gate["connections"]["SE"], "Y": [enable]},
        }
        cell["type"] += "e"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["connections"]["CLK"] = gate["connections"]["CLK"]
        cell["connections"]["EN"] = [enable]
        if "port_directions" in cell:
            cell["port_directions"]["EN"] = "input"
        converted += 1

    for name in [name for name, cell in cells.items() if cell["type"] == gate_type]:
        del cells[name]

json.dump(design, open(target, "w"))
print("%d flip-flops behind clock gates now have enables" % converted)
