#!/usr/bin/env python3
# ============================================================================
# views_ports.py  Port timing table of the Liberty models by interface
# ============================================================================

import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")

# A model arc may differ from the block's own timing of the same port, at
# the same slews and load, by at most 20 ps. An error that passes then stays
# under half of the 50 ps hold uncertainty that the constraints give every
# clock, and the interpolation of the model's load table (a few ps) fits.
TOLERANCE = 0.020

GROUPS = (
    ("lane 0 inputs", r"lane_(data0\[\d+\]|marker0)"),
    ("lane 1 inputs", r"lane_(data1\[\d+\]|marker1)"),
    ("lane 2 inputs", r"lane_(data2\[\d+\]|marker2)"),
    ("lane 3 inputs", r"lane_(data3\[\d+\]|marker3)"),
    ("AXI write inputs", r"s_axi_(aw(valid|addr\[\d+\]|prot\[\d+\])|w(valid|data\[\d+\]|strb\[\d+\])|bready)"),
    ("AXI read inputs", r"s_axi_(ar(valid|addr\[\d+\]|prot\[\d+\])|rready)"),
    ("AXI outputs", r"s_axi_(awready|wready|bvalid|bresp\[\d+\]|arready|rvalid|rdata\[\d+\]|rresp\[\d+\])"),
    ("aligned output", r"out_data\[\d+\]|out_strobe"),
    ("sync and resets", r"sync_in|core_rst_n|axi_rst_n"),
    ("scan, functional", r"scan_(in|out)\[\d+\]"),
)

ARCS = {
    "setup": ("setup", max),
    "hold": ("hold", max),
    "output_max": ("clock to output, max", max),
    "output_min": ("clock to output, min", min),
}

LINE = re.compile(r"^(\S+)\s+(setup|hold|output_max|output_min)\s+(\S+)\s+(rise|fall)"
                  r"\s+(-?\d+\.\d+|-)\s+(-?\d+\.\d+|-)\s+(-?\d+\.\d+|-)\s+(-?\d+\.\d+|-)$")
END = re.compile(r"^# end of (\d+) arcs$")


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return None


def read_corner(path, errors):
    arcs = []
    count = None
    if not path.is_file():
        errors.append(f"{path}: missing")
        return arcs
    for number, text in enumerate(path.read_text().splitlines(), 1):
        text = text.strip()
        ended = END.match(text)
        if ended:
            count = int(ended.group(1))
            continue
        if not text or text.startswith("#"):
            continue
        match = LINE.match(text)
        if not match:
            errors.append(f"{path}:{number}: cannot parse '{text}'")
            continue
        port, arc, clock, edge, block, model, difference, derated = match.groups()
        value = lambda field: None if field == "-" else float(field)
        arcs.append({"port": port, "arc": arc, "clock": clock, "edge": edge,
                     "block": value(block), "model": value(model),
                     "difference": value(difference), "derated": value(derated)})
    if count is None:
        errors.append(f"{path}: no end line, so the report is cut short")
    elif count != len(arcs):
        errors.append(f"{path}: {len(arcs)} arcs read, {count} written")
    if count is not None and not arcs:
        errors.append(f"{path}: no arcs")
    return arcs


def check(corner, arcs, errors):
    for arc in arcs:
        where = f"{corner} {arc['port']} {arc['arc']} at {arc['clock']} {arc['edge']}"
        if group_of(arc["port"]) is None:
            errors.append(f"{where}: port of no interface")
        if arc["block"] is None:
            errors.append(f"{where}: the model has the arc, the block has none")
        elif arc["model"] is None:
            errors.append(f"{where}: the block has the arc, the model has none")
        elif arc["difference"] is None:
            errors.append(f"{where}: one data edge has the arc on one side only")
        elif abs(arc["difference"]) > TOLERANCE:
            errors.append(f"{where}: model {arc['model']:.4f} ns, block {arc['block']:.4f} ns, "
                          f"difference {arc['difference']:+.4f} ns")


def table(results):
    rows = []
    for group, _ in GROUPS:
        for key, (label, worst) in ARCS.items():
            for edge in ("rise", "fall"):
                for corner in CORNERS:
                    chosen = [a for a in results[corner]
                              if group_of(a["port"]) == group and a["arc"] == key and a["edge"] == edge
                              and None not in (a["block"], a["model"], a["difference"])]
                    if not chosen:
                        continue
                    block = worst(chosen, key=lambda a: a["block"])
                    model = worst(chosen, key=lambda a: a["model"])
                    spread = max(chosen, key=lambda a: abs(a["difference"]))
                    derated = worst(a["derated"] for a in chosen)
                    rows.append((group, label, edge, corner,
                                 f"{model['model']:.3f}", model["port"],
                                 f"{block['block']:.3f}", block["port"],
                                 f"{spread['difference']:+.3f}", spread["port"],
                                 f"{derated:.3f}"))
    heads = ("Interface", "Arc", "Edge", "Corner", "Model", "Port", "Block", "Port",
             "Difference", "Port", "Block, OCV")
    widths = [max(len(str(row[i])) for row in rows + [heads]) for i in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(heads, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: views_ports.py VIEWS_DIR")
    views = Path(sys.argv[1])
    errors = []
    results = {}
    for corner in CORNERS:
        results[corner] = read_corner(views / f"port_arcs_{corner}.txt", errors)
        check(corner, results[corner], errors)

    lines = []
    if all(results.values()):
        lines = table(results)
    lines += ["",
              "Times in ns from the clock's edge at its pin, without derates. Inputs are at the slews",
              "of the constraints' drivers (sg13g2_buf_4 on data, sg13g2_buf_8 on clocks), outputs at",
              "the constraints' load. Block, OCV is the block with the sign-off derates. The difference",
              f"is model less block, with a tolerance of {TOLERANCE * 1000:.0f} ps.",
              ""]
    lines += [f"FAIL: {error}" for error in errors]
    verdict = f"FAIL: port timing, {len(errors)} findings" if errors else \
        f"PASS: {sum(len(a) for a in results.values())} port arcs of the models within {TOLERANCE * 1000:.0f} ps"
    lines.append(verdict)
    (views / "port_timing.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
