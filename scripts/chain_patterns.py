#!/usr/bin/env python3
"""Chain definitions in STIL as the include file of the scan shift testbench

usage: chain_patterns.py DEFINITIONS.stil INCLUDE.svh
"""

import re
import sys

SKIPPED = r"""(?P<skipped>\s+|//[^\n]*|/\*.*?\*/|Ann\s*\{\*.*?\*\})"""
TOKEN = re.compile(SKIPPED + r"""|"[^"]*"|'[^']*'|[{};=!]|[^\s{};="'!]+""", re.S)


class DefinitionError(Exception):
    pass


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise DefinitionError(f"unreadable text at character {position}: {text[position:position + 20]!r}")
        token = match.group()
        position = match.end()
        if match.group("skipped"):
            continue
        found.append(token)
    return found


def statements(items, position=0, depth=0):
    """Statements of a block as (words, block or None), up to its closing brace."""
    found = []
    words = []
    while position < len(items):
        item = items[position]
        position += 1
        if item == "}":
            if words or depth == 0:
                raise DefinitionError(f"unexpected }} after {' '.join(words)}")
            return found, position
        if item == ";":
            found.append((words, None))
            words = []
        elif item == "{":
            block, position = statements(items, position, depth + 1)
            found.append((words, block))
            words = []
        else:
            words.append(item)
    if depth > 0 or words:
        raise DefinitionError("the file ends inside a block or a statement")
    return found, position


def unquoted(word):
    if len(word) >= 2 and word[0] == word[-1] and word[0] in "\"'":
        return word[1:-1]
    return word


def blocks(found, keyword):
    return [(words, block) for words, block in found if words and words[0] == keyword and block is not None]


def one_block(found, keyword, where):
    matches = blocks(found, keyword)
    if len(matches) != 1:
        raise DefinitionError(f"{where} has {len(matches)} {keyword} blocks, not one")
    return matches[0]


def nanoseconds(word):
    match = re.fullmatch(r"(\d+(?:\.\d+)?)(ns|ps)", unquoted(word))
    if not match:
        raise DefinitionError(f"time {word} is not in ns or ps")
    value = float(match.group(1))
    return value if match.group(2) == "ns" else value / 1000.0


def shift_timing(top):
    """Period, input, strobe and clock edges of the WaveformTable that load_unload uses."""
    _, timing = one_block(top, "Timing", "the file")
    tables = blocks(timing, "WaveformTable")
    if len(tables) != 1:
        raise DefinitionError(f"Timing has {len(tables)} waveform tables, not one")
    words, table = tables[0]
    name = unquoted(words[1])
    periods = [words for words, block in table if words and words[0] == "Period" and block is None]
    if len(periods) != 1:
        raise DefinitionError(f"waveform table {name} has no single Period")
    timing = {"table": name, "period": nanoseconds(periods[0][1])}
    _, waveforms = one_block(table, "Waveforms", f"waveform table {name}")
    for words, block in waveforms:
        if len(words) != 1 or block is None:
            raise DefinitionError(f"unread waveform statement {' '.join(words)}")
        group = unquoted(words[0])
        for characters, events in block:
            if not events or any(len(event) != 2 or sub is not None for event, sub in events):
                raise DefinitionError(f"unread waveform of {group}")
            edges = [(nanoseconds(event[0]), event[1]) for event, _ in events]
            if group == "clocks" and characters == ["P"]:
                if [edge for _, edge in edges] != ["D", "U"]:
                    raise DefinitionError("the clocks' pulse is not a fall and then a rise")
                timing["clock_fall"], timing["clock_rise"] = edges[0][0], edges[1][0]
            elif group == "all_inputs" and characters == ["01"]:
                timing["input"] = edges[0][0]
            elif group == "all_outputs" and characters == ["LHX"]:
                timing["strobe"] = edges[-1][0]
    for key in ("clock_fall", "clock_rise", "input", "strobe"):
        if key not in timing:
            raise DefinitionError(f"waveform table {name} gives no {key.replace('_', ' ')} time")
    if not (timing["clock_fall"] == 0 and timing["input"] <= timing["strobe"] < timing["clock_rise"] < timing["period"]):
        raise DefinitionError("the shift waveforms are not a fall at 0, inputs, strobe and rise in that order")
    return timing


def held_inputs(top, table):
    """Inputs that the load_unload procedure holds at one value: {signal: 0 or 1}."""
    _, procedures = one_block(top, "Procedures", "the file")
    matches = [block for words, block in procedures if words == ['"load_unload"'] and block is not None]
    if len(matches) != 1:
        raise DefinitionError("no single load_unload procedure")
    procedure = matches[0]
    used = [words for words, block in procedure if words and words[0] == "W" and block is None]
    if len(used) != 1 or len(used[0]) != 2 or unquoted(used[0][1]) != table:
        raise DefinitionError(f"load_unload does not use waveform table {table}")
    if not blocks(procedure, "Shift"):
        raise DefinitionError("load_unload has no Shift block")
    conditions = [block for words, block in procedure if words == ["C"] and block is not None]
    if len(conditions) != 1:
        raise DefinitionError("load_unload has no single condition block")
    held = {}
    for words, block in conditions[0]:
        if block is not None or len(words) < 3 or words[1] != "=":
            raise DefinitionError(f"unread condition {' '.join(words)}")
        signal = unquoted(words[0])
        if len(words) == 3 and words[2] in ("0", "1"):
            held[signal] = int(words[2])
    return held


def scan_chains(top):
    """Chains in file order: name, length, ports, inversion and cells as (name, inverted)."""
    _, structures = one_block(top, "ScanStructures", "the file")
    chains = []
    for words, block in structures:
        if len(words) != 2 or words[0] != "ScanChain" or block is None:
            raise DefinitionError(f"unread statement in ScanStructures: {' '.join(words)}")
        name = unquoted(words[1])
        chain = {"name": name}
        for statement, sub in block:
            if sub is not None or not statement:
                raise DefinitionError(f"{name}: unread block")
            keyword, values = statement[0], statement[1:]
            if keyword in ("ScanLength", "ScanInversion") and len(values) == 1 and values[0].isdigit():
                chain[keyword] = int(values[0])
            elif keyword in ("ScanIn", "ScanOut") and len(values) == 1:
                chain[keyword] = unquoted(values[0])
            elif keyword == "ScanCells":
                cells = []
                inverted = False
                for value in values:
                    if value == "!":
                        if inverted:
                            raise DefinitionError(f"{name}: two ! in a row")
                        inverted = True
                    else:
                        cells.append((unquoted(value), inverted))
                        inverted = False
                if inverted:
                    raise DefinitionError(f"{name}: a ! ends the cell list")
                chain["cells"] = cells
            elif keyword not in ("ScanMasterClock", "ScanSlaveClock", "ScanEnable"):
                raise DefinitionError(f"{name}: unread statement {' '.join(statement)}")
        for keyword in ("ScanLength", "ScanIn", "ScanOut", "ScanInversion", "cells"):
            if keyword not in chain:
                raise DefinitionError(f"{name} has no {'ScanCells' if keyword == 'cells' else keyword}")
        chains.append(chain)
    if not chains:
        raise DefinitionError("ScanStructures defines no chain")
    return chains


def port_bit(port, bus):
    match = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", port)
    if not match:
        raise DefinitionError(f"{port} is not a bit of {bus}")
    return int(match.group(1))


def reference(cell):
    """Hierarchical reference of a cell in the flat netlist under the bench's dut: a name between slashes is
    one Verilog identifier, escaped where it is not a simple one."""
    parts = cell.split("/")
    if any(part == "" or " " in part for part in parts):
        raise DefinitionError(f"cell name {cell} cannot be a netlist instance")
    written = [part if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", part) else "\\" + part + " " for part in parts]
    return "dut." + ".".join(written)


def check(chains):
    faults = []
    seen = {}
    ins = set()
    outs = set()
    for chain in chains:
        name = chain["name"]
        if chain["ScanLength"] != len(chain["cells"]):
            faults.append(f"{name}: ScanLength {chain['ScanLength']} but {len(chain['cells'])} cells listed")
        if chain["ScanLength"] == 0:
            faults.append(f"{name} has no cells")
        if chain["ScanInversion"] not in (0, 1):
            faults.append(f"{name}: ScanInversion {chain['ScanInversion']}")
        for port, taken in ((chain["ScanIn"], ins), (chain["ScanOut"], outs)):
            if port in taken:
                faults.append(f"{name}: {port} belongs to another chain too")
            taken.add(port)
        for cell, _ in chain["cells"]:
            if cell in seen:
                faults.append(f"cell {cell} is listed in {seen[cell]} and {name}")
            seen[cell] = name
    return faults


def write_include(path, source, chains, timing, held):
    cells = [cell for chain in chains for cell in chain["cells"]]
    firsts = []
    polarity = []
    for chain in chains:
        firsts.append(len(polarity))
        parity = 0
        for _, inverted in chain["cells"]:
            parity ^= int(inverted)
            polarity.append(parity)
    packed = sum(bit << index for index, bit in enumerate(polarity))
    digits = (len(polarity) + 3) // 4

    def array(kind, name, values):
        return f"localparam {kind} {name} [CHAINS] = '{{{', '.join(str(value) for value in values)}}};"

    lines = [
        f"// From {source}: {len(chains)} chains, {len(cells)} cells",
        f'localparam string DEFINITIONS = "{source}";',
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int CELLS = {len(cells)};",
        f"localparam int LONGEST = {max(chain['ScanLength'] for chain in chains)};",
        f"localparam realtime PERIOD = {timing['period']}ns;",
        f"localparam realtime INPUT_TIME = {timing['input']}ns;",
        f"localparam realtime STROBE_TIME = {timing['strobe']}ns;",
        f"localparam realtime CLOCK_RISE = {timing['clock_rise']}ns;",
    ]
    lines += [f"localparam bit HELD_{signal} = 1'b{value};" for signal, value in sorted(held.items())
              if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", signal)]
    lines += [
        array("int", "LENGTH", [chain["ScanLength"] for chain in chains]),
        array("int", "FIRST_CELL", firsts),
        array("bit", "INVERSION", [chain["ScanInversion"] for chain in chains]),
        array("int", "SCAN_IN_BIT", [port_bit(chain["ScanIn"], "scan_in") for chain in chains]),
        array("int", "SCAN_OUT_BIT", [port_bit(chain["ScanOut"], "scan_out") for chain in chains]),
        "",
        "// Polarity of each cell's bit against the bit that entered its chain",
        f"localparam bit [CELLS-1:0] CELL_INVERTED = {len(polarity)}'h{packed:0{digits}x};",
        "",
        "// Every scan flop of the kit shifts through QN, which is the complement of the bit it holds.",
        "wire [CELLS-1:0] cell_bit;",
    ]
    lines += [f"assign cell_bit[{index}] = ~{reference(cell)}.QN;" for index, (cell, _) in enumerate(cells)]
    lines += ["", "function automatic string cell_name(int index);", "    case (index)"]
    lines += [f'        {index}: return "{cell}";' for index, (cell, _) in enumerate(cells)]
    lines += ["        default: return \"\";", "    endcase", "endfunction", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    source, target = sys.argv[1:]
    try:
        with open(source) as file:
            text = file.read()
        top, _ = statements(tokens(text))
        if not top or top[0][0][:2] != ["STIL", "1.0"]:
            raise DefinitionError("the file does not start with STIL 1.0")
        timing = shift_timing(top)
        held = held_inputs(top, timing["table"])
        chains = scan_chains(top)
        faults = check(chains)
        if not faults:
            write_include(target, source, chains, timing, held)
    except (OSError, DefinitionError) as error:
        print(f"chain patterns FAIL: {error}")
        sys.exit(1)
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"chain patterns FAIL: {len(faults)} faults in {source}")
        sys.exit(1)
    lengths = [chain["ScanLength"] for chain in chains]
    print(f"chain patterns: {len(chains)} chains of {min(lengths)} to {max(lengths)} cells from {source}")


if __name__ == "__main__":
    main()
