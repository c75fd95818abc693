#!/usr/bin/env python3
# ============================================================================
# views_min_arcs.py  Minimum clock-to-output arcs and arc order of a model
# ============================================================================
"""The timing model carries one clock-to-output arc per output and clock, on
the late path. Where the block's own minimum clock-to-output, measured by
views_ports.tcl for each output edge, lies below that arc, a copy of the arc
is added with its cell_rise and cell_fall delays each lowered by its own
edge's difference. The chip's timer takes the larger arc for
setup and the smaller for hold.

The writer lists a pin's arcs in a different order from one run to the next,
so they are sorted here, and a model rebuilt from the same database equals
the committed one."""

import re
import sys

TOLERANCE_NS = 0.001

# The timer keeps one arc of each kind between two pins unless their
# conditions differ, so the added arc holds while the bus is out of reset.
CONDITION = "axi_rst_n"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_minimums(path):
    """Minimum arcs to add, from the per-data-edge report that views_ports.tcl
    writes beside its arc report: {(port, clock, edge): {data_edge: offset}},
    where an offset is the model's late arc less the block's minimum for that
    output edge, kept where it exceeds the tolerance."""
    offsets = {}
    ended = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                if line.startswith("# end"):
                    ended = True
                continue
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 7:
                fail(f"{path}: cannot read the line {line.rstrip()!r}")
            port, arc, clock, edge, data = fields[:5]
            if arc != "output_min":
                continue
            if data not in ("rise", "fall"):
                fail(f"{path}: unknown data edge in {line.rstrip()!r}")
            if "-" in fields[5:7]:
                continue
            block, model = float(fields[5]), float(fields[6])
            offsets.setdefault((port, clock, edge), {"rise": 0.0, "fall": 0.0})[data] = model - block
    if not ended:
        fail(f"{path} has no end line")
    return [(port, clock, edge, {data: max(0.0, value) for data, value in by_edge.items()})
            for (port, clock, edge), by_edge in offsets.items()
            if max(by_edge.values()) > TOLERANCE_NS]


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces in the model")


def lowered(group, offsets):
    def shift(match):
        offset = offsets["rise" if match.group(2) == "cell_rise" else "fall"]
        values = [float(value) - offset for value in match.group(3).split(",")]
        return match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(4)

    body = re.sub(r'(((?:cell_rise|cell_fall))\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)("\))',
                  shift, group)
    if body.count("cell_rise") + body.count("cell_fall") != 2:
        fail("an arc without both cell_rise and cell_fall tables")
    return body


def arc_key(group):
    fields = [re.search(pattern, group) for pattern in
              (r'related_pin : "([^"]*)";', r"timing_type : (\w+);", r'when : "([^"]*)";')]
    return tuple(field.group(1) if field else "" for field in fields) + (group,)


def sorted_arcs(text):
    pins = list(re.finditer(r'\n\s*pin\("[^"]+"\) \{', text))
    for pin in reversed(pins):
        pin_end = group_end(text, pin.start())
        spans = []
        position = pin.start()
        while True:
            found = text.find("timing() {", position, pin_end)
            if found < 0:
                break
            end = group_end(text, found)
            spans.append((found, end))
            position = end
        if len(spans) < 2:
            continue
        for (_, end), (start, _) in zip(spans, spans[1:]):
            if text[end:start].strip():
                fail("a pin with other groups between its timing groups")
        separator = text[spans[0][1]:spans[1][0]]
        groups = sorted((text[start:end] for start, end in spans), key=arc_key)
        text = text[:spans[0][0]] + separator.join(groups) + text[spans[-1][1]:]
    return text


def main():
    if len(sys.argv) != 4:
        fail("usage: views_min_arcs.py MODEL.lib PORT_ARCS.txt OUT.lib")
    model_path, arcs_path, out_path = sys.argv[1:]
    text = open(model_path).read()
    added = 0
    for port, clock, edge, offsets in read_minimums(arcs_path + ".edges"):
        pin = re.search(r'\n(\s*)pin\("' + re.escape(port) + r'"\) \{', text)
        if not pin:
            fail(f"the model has no pin {port}")
        pin_end = group_end(text, pin.start())
        timing_type = "rising_edge" if edge == "rise" else "falling_edge"
        position = pin.start()
        arc = None
        while True:
            found = text.find("timing() {", position, pin_end)
            if found < 0:
                break
            end = group_end(text, found)
            group = text[found:end]
            if f'related_pin : "{clock}";' in group and f"timing_type : {timing_type};" in group:
                arc = (found, end, group)
                break
            position = end
        if arc is None:
            fail(f"the model has no {timing_type} arc from {clock} to {port}")
        found, end, group = arc
        indent = text[text.rfind("\n", 0, found) + 1:found]
        copy = lowered(group, offsets)
        copy = copy.replace("timing() {", "timing() {\n" + indent +
                            f"  /* minimum path, rising output {offsets['rise']:.4f} ns and falling "
                            f"{offsets['fall']:.4f} ns below the arc above */\n" + indent +
                            f'  when : "{CONDITION}";\n' + indent + f'  sdf_cond : "{CONDITION}";', 1)
        text = text[:end] + "\n" + indent + copy + text[end:]
        added += 1
        print(f"{port}: minimum arc from {clock} {edge}, rising output {offsets['rise']:.4f} ns and "
              f"falling {offsets['fall']:.4f} ns below the late arc")
    with open(out_path, "w") as handle:
        handle.write(sorted_arcs(text))
    print(f"{added} minimum arcs added to {out_path}")


if __name__ == "__main__":
    main()
