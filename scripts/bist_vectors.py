#!/usr/bin/env python3
"""Memory BIST of dlc_top through its TAP as tester vectors, one TCK cycle a line"""

import argparse
import math
import re
import sys

TCK_PERIOD_NS = 20.0
CLK_PERIOD_NS = 1.0
TCK_LIMIT = 2500

# March C- operations per row
MARCH_OPERATIONS = 10

# Core cycles around the march: the start request's synchronizer and the sequencer's flops on the way in, the
# slice's run register and the controller's first idle cycle, and done through the sequencer on the way out.
CORE_OVERHEAD_CYCLES = 16

# The wait covers a run at twice the core clock period, so a tester may run clk down to 500 MHz.
WAIT_MARGIN = 2.0

# Two synchronizer flops in the TCK domain and one cycle for the unknown phase of done against TCK.
TCK_SYNC_CYCLES = 3

# IDCODE version field
IDCODE_PART_BITS = range(28, 32)

# good part's status flags
STATUS_AFTER_RUN = {"refused_seen": 0, "fail_any": 0, "done_seen": 1, "running_seen": 0}

TRANSITIONS = {
    "Test-Logic-Reset": ("Run-Test/Idle", "Test-Logic-Reset"),
    "Run-Test/Idle": ("Run-Test/Idle", "Select-DR-Scan"),
    "Select-DR-Scan": ("Capture-DR", "Select-IR-Scan"),
    "Capture-DR": ("Shift-DR", "Exit1-DR"),
    "Shift-DR": ("Shift-DR", "Exit1-DR"),
    "Exit1-DR": ("Pause-DR", "Update-DR"),
    "Pause-DR": ("Pause-DR", "Exit2-DR"),
    "Exit2-DR": ("Shift-DR", "Update-DR"),
    "Update-DR": ("Run-Test/Idle", "Select-DR-Scan"),
    "Select-IR-Scan": ("Capture-IR", "Test-Logic-Reset"),
    "Capture-IR": ("Shift-IR", "Exit1-IR"),
    "Shift-IR": ("Shift-IR", "Exit1-IR"),
    "Exit1-IR": ("Pause-IR", "Update-IR"),
    "Pause-IR": ("Pause-IR", "Exit2-IR"),
    "Exit2-IR": ("Shift-IR", "Update-IR"),
    "Update-IR": ("Run-Test/Idle", "Select-DR-Scan"),
}


class RtlError(Exception):
    pass


# RTL reading

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = match.group(2)
    return modules


def literal_value(match):
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "")
    radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base]
    return str(int(digits, radix))


def evaluate(expression, names, where):
    text = re.sub(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-F_]+)", literal_value, expression)

    def name_value(match):
        name = match.group(0)
        if name not in names:
            raise RtlError("%s: %s is not a known parameter" % (where, name))
        return str(names[name])

    text = re.sub(r"[A-Za-z_]\w*", name_value, text)
    if not re.fullmatch(r"[\d\s+\-*/()]+", text):
        raise RtlError("%s: cannot evaluate '%s'" % (where, expression.strip()))
    return eval(text.replace("/", "//"), {"__builtins__": {}})


def localparams(module_name, body):
    pattern = r"\blocalparam\s+(?:\[([^:\]]+):([^\]]+)\]\s*)?(\w+)\s*=\s*([^;]+);"
    declared = {match.group(3): match.groups() for match in re.finditer(pattern, body)}
    return Parameters(module_name, declared)


class Parameters:
    """Local parameters of one module, evaluated when asked for"""

    def __init__(self, module_name, declared):
        self.module_name = module_name
        self.declared = declared

    def __contains__(self, name):
        return name in self.declared

    def __getitem__(self, name):
        return self.value(name)

    def value(self, name):
        if name not in self.declared:
            raise RtlError("no localparam %s in module %s" % (name, self.module_name))
        return evaluate(self.declared[name][3], self, "%s.%s" % (self.module_name, name))

    def width(self, name):
        high, low = self.declared[name][:2]
        if high is None:
            return None
        where = "%s.%s" % (self.module_name, name)
        return evaluate(high, self, where) - evaluate(low, self, where) + 1


def need(modules, name):
    if name not in modules:
        raise RtlError("no module %s in the RTL given" % name)
    return modules[name]


def register_length(module_name, body, params, name):
    match = re.search(r"\breg\s+(?:\[([^:\]]+):([^\]]+)\]\s*)?%s\s*;" % name, body)
    if not match:
        raise RtlError("no register %s in module %s" % (name, module_name))
    if match.group(1) is None:
        return 1
    where = "%s.%s" % (module_name, name)
    return evaluate(match.group(1), params, where) - evaluate(match.group(2), params, where) + 1


def read_design(paths):
    modules = read_modules(paths)

    # TAP and its instruction register
    tap = need(modules, "dlc_tap")
    tap_params = localparams("dlc_tap", tap)
    ir = need(modules, "dlc_tap_ir")
    ir_params = localparams("dlc_tap_ir", ir)

    design = {"ir_length": register_length("dlc_tap_ir", ir, ir_params, "ir_shift")}
    design["ir_capture"] = ir_params.value("CAPTURE_VALUE")
    for name in ("IDCODE", "BIST_CTRL", "BIST_STATUS", "BIST_RESULT"):
        design[name] = tap_params.value(name)
        if tap_params.width(name) != design["ir_length"]:
            raise RtlError("dlc_tap.%s is not %d bits wide like the instruction register"
                           % (name, design["ir_length"]))
    if ir_params.value("IDCODE") != design["IDCODE"]:
        raise RtlError("dlc_tap_ir does not select IDCODE at Test-Logic-Reset")
    design["idcode_value"] = tap_params.value("IDCODE_VALUE")
    design["macros"] = tap_params.value("MACROS")

    for key, register in (("idcode_length", "idcode_reg"), ("ctrl_length", "ctrl_reg"),
                          ("status_length", "status_reg"), ("result_length", "result_reg")):
        design[key] = register_length("dlc_tap", tap, tap_params, register)

    # BIST_STATUS capture, most significant flag first
    match = re.search(r"status_reg\s*<=\s*\{([^}]*)\}", tap)
    if not match:
        raise RtlError("no capture of status_reg in module dlc_tap")
    flags = [flag.strip() for flag in match.group(1).split(",")]
    unknown = [flag for flag in flags if flag not in STATUS_AFTER_RUN]
    if unknown or len(flags) != design["status_length"]:
        raise RtlError("dlc_tap captures BIST_STATUS as {%s}, which this procedure does not know"
                       % ", ".join(flags))
    design["status_flags"] = list(reversed(flags))
    design["status_names"] = [flag.replace("_seen", "") for flag in flags]

    # Longest march: the widest controller
    controller = need(modules, "dlc_bist_ctrl")
    controller_params = localparams("dlc_bist_ctrl", controller)
    design["drain_cycles"] = controller_params.value("DRAIN_CYCLES")
    widths = []
    for name, body in modules.items():
        for match in re.finditer(r"\bdlc_bist_ctrl\s*#\s*\(\s*\.ADDR_WIDTH\s*\(([^)]*)\)", body):
            widths.append(evaluate(match.group(1), {}, "%s instance of dlc_bist_ctrl" % name))
    if not widths:
        raise RtlError("no instance of dlc_bist_ctrl with an ADDR_WIDTH in the RTL given")
    design["addr_width"] = max(widths)

    field = design["result_length"] // design["macros"]
    if field * design["macros"] != design["result_length"] or field != design["addr_width"] + 1:
        raise RtlError("BIST_RESULT holds %d bits for %d macros, not a fail bit and %d address bits each"
                       % (design["result_length"], design["macros"], design["addr_width"]))
    return design


# Macros in BIST_RESULT order

def macro_name(index):
    if index < 40:
        slice_index, position = divmod(index, 10)
        if position < 8:
            way, half = divmod(position, 2)
            return "slice %d data way %d %s half" % (slice_index, way, "upper" if half else "lower")
        return "slice %d tag ways %s" % (slice_index, "0-1" if position == 8 else "2-3")
    if index < 44:
        return "fill staging %d" % (index - 40)
    return "write-back %d" % (index - 44)


# Vectors

class Vectors:
    def __init__(self):
        self.lines = []
        self.cycles = 0
        self.state = "Test-Logic-Reset"

    def comment(self, text):
        self.lines.append("# " + text)

    def step(self, text):
        self.comment("TCK cycle %d: %s" % (self.cycles + 1, text))

    def cycle(self, tms, tdi=0, tdo="X", trst=1):
        self.lines.append("%d %d %d %s" % (trst, tms, tdi, tdo))
        self.cycles += 1
        self.state = "Test-Logic-Reset" if not trst else TRANSITIONS[self.state][tms]

    def go(self, path):
        for tms in path:
            self.cycle(tms)

    def shift(self, kind, values, expected, groups=None):
        if self.state != "Shift-" + kind:
            raise AssertionError("shift outside Shift-%s" % kind)
        for position, (value, tdo) in enumerate(zip(values, expected)):
            if groups and position in groups:
                self.step(groups[position])
            self.cycle(int(position == len(values) - 1), value, tdo)

    def scan_ir(self, code, length, capture):
        self.go([1, 1, 0, 0])
        self.shift("IR", bits(code, length), [str(bit) for bit in bits(capture, length)])
        self.go([1, 0])

    def scan_dr(self, values, expected, groups=None):
        self.go([1, 0, 0])
        self.shift("DR", values, expected, groups)
        self.go([1, 0])


def bits(value, length):
    return [(value >> position) & 1 for position in range(length)]


def build(design):
    vectors = Vectors()
    ir = (design["ir_length"], design["ir_capture"])

    # Reset
    vectors.step("reset, trst_n, rst_n and csr_rst_n low, then five cycles in Test-Logic-Reset")
    for _ in range(4):
        vectors.cycle(1, trst=0)
    vectors.go([1] * 5 + [0])

    # IDCODE
    vectors.step("IDCODE read, selected by Test-Logic-Reset (0x%08X, version bits 31:28 X)"
                 % design["idcode_value"])
    expected = [str(bit) for bit in bits(design["idcode_value"], design["idcode_length"])]
    for position in IDCODE_PART_BITS:
        expected[position] = "X"
    vectors.scan_dr([0] * design["idcode_length"], expected)

    # Start
    vectors.step("BIST_CTRL, load %s, then shift in 1, the start request, which captured 0"
                 % format(design["BIST_CTRL"], "0%db" % design["ir_length"]))
    vectors.scan_ir(design["BIST_CTRL"], *ir)
    vectors.scan_dr([1] + [0] * (design["ctrl_length"] - 1), ["0"] * design["ctrl_length"])

    # Wait
    rows = 1 << design["addr_width"]
    run_cycles = MARCH_OPERATIONS * rows + design["drain_cycles"] + CORE_OVERHEAD_CYCLES
    wait = math.ceil(WAIT_MARGIN * run_cycles * CLK_PERIOD_NS / TCK_PERIOD_NS) + TCK_SYNC_CYCLES
    vectors.step("wait of %d cycles in Run-Test/Idle. The run takes %d core cycles (%.2f us at %.1f ns),"
                 % (wait, run_cycles, run_cycles * CLK_PERIOD_NS / 1000, CLK_PERIOD_NS))
    vectors.comment("and the wait covers a clk period of up to %.1f ns." % (WAIT_MARGIN * CLK_PERIOD_NS))
    for _ in range(wait):
        vectors.cycle(0)

    # Status
    status = [str(STATUS_AFTER_RUN[flag]) for flag in design["status_flags"]]
    vectors.step("BIST_STATUS, load %s, then shift out {%s}, %s first, expected %s"
                 % (format(design["BIST_STATUS"], "0%db" % design["ir_length"]),
                    ", ".join(design["status_names"]), design["status_names"][-1], "".join(reversed(status))))
    vectors.scan_ir(design["BIST_STATUS"], *ir)
    vectors.scan_dr([0] * design["status_length"], status)

    # Results
    field = design["addr_width"] + 1
    vectors.step("BIST_RESULT, load %s, then shift out %d results of %d bits, address bit 0 first and fail last,"
                 % (format(design["BIST_RESULT"], "0%db" % design["ir_length"]), design["macros"], field))
    vectors.comment("all 0 on a good part")
    vectors.scan_ir(design["BIST_RESULT"], *ir)
    groups = {field * index: "macro %d (%s), BIST_RESULT bits %d:%d"
              % (index, macro_name(index), field * index + field - 1, field * index)
              for index in range(design["macros"])}
    vectors.scan_dr([0] * design["result_length"], ["0"] * design["result_length"], groups)

    # End
    vectors.step("back to Test-Logic-Reset, which drops the start request")
    vectors.go([1] * 5)
    return vectors, wait, run_cycles


def header(design, vectors, wait, run_cycles):
    lines = [
        "dlc_top memory BIST through the TAP, one TCK cycle a line",
        "Written by scripts/bist_vectors.py from the RTL.",
        "",
        "Columns: trst_n tms tdi tdo",
        "trst_n, tms and tdi are applied at the falling edge of tck and held through the rising edge.",
        "tdo is the value expected at the rising edge of tck, and X is not compared.",
        "",
        "Conditions throughout",
        "  tck        %.0f ns period, 50%% duty, running from the first line" % TCK_PERIOD_NS,
        "  clk        %.1f ns period, running from the first line" % CLK_PERIOD_NS,
        "  csr_clk    10 ns period, running from the first line",
        "  rst_n, csr_rst_n  follow trst_n: low on the first four lines and high from the fifth on",
        "  test_mode  0, scan_en 0, scan_in 0",
        "  req_valid, fill_valid, fill_last, wb_done and csr_req 0",
        "  rsp_ready, miss_ready and wb_ready 1",
        "  all other inputs 0",
        "",
        "The part must take no request between the reset and the start, or the start is refused.",
        "A run takes %d core cycles. BIST_RESULT holds %d results, macro k in bits %dk+%d:%dk."
        % (run_cycles, design["macros"], design["addr_width"] + 1, design["addr_width"],
           design["addr_width"] + 1),
        "Length: %d TCK cycles, with a wait of %d in Run-Test/Idle" % (vectors.cycles, wait),
    ]
    return ["# " + line if line else "#" for line in lines]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("-o", "--output", required=True, help="vector file to write")
    parser.add_argument("rtl", nargs="+", help="Verilog files of the design")
    arguments = parser.parse_args()

    try:
        design = read_design(arguments.rtl)
    except (RtlError, OSError) as error:
        sys.exit("bist_vectors: %s" % error)

    vectors, wait, run_cycles = build(design)
    if vectors.cycles > TCK_LIMIT:
        sys.exit("bist_vectors: the procedure takes %d TCK cycles, over the limit of %d"
                 % (vectors.cycles, TCK_LIMIT))

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(header(design, vectors, wait, run_cycles) + vectors.lines) + "\n")
    print("%s: %d TCK cycles, wait %d, run %d core cycles" % (arguments.output, vectors.cycles, wait, run_cycles))


if __name__ == "__main__":
    main()
