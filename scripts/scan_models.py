"""Zero-delay cell models for the scan shift simulation."""

import re

MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule\b", re.S | re.M)
TIMING = re.compile(r"^\s*// Timing\s*$.*?^\s*endspecify\b", re.S | re.M)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b", re.S | re.M)
DELAYED = re.compile(r"^(\s*)wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", re.M)
OUTPUT = re.compile(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)\s*;", re.M)


class ModelError(Exception):
    pass


# Strip one module's timing
# The kit's "Additional timing" gates feed only the specify block, and in a
# 130,000-cell netlist they cost more simulation time than the function.
# A delayed_ copy of a port is driven by $setuphold alone, so it is tied to
# the port. Other delayed_ wires (delayed_D__bar) are function nets with their
# own gates and stay as they are.
def convert_module(name, ports, body):
    for span in TIMING.findall(body):
        if "endmodule" in span:
            raise ModelError(f"{name}: timing section runs past the module")
    body = SPECIFY.sub("", TIMING.sub("", body))
    port_names = {port.strip() for port in ports.split(",")}

    def tie(match):
        indent, names = match.group(1), [name.strip() for name in match.group(2).split(",")]
        lines = [match.group(0)]
        for wire in names:
            port = wire[len("delayed_"):]
            if port in port_names:
                lines.append(f"{indent}assign {wire} = {port};")
        return "\n".join(lines)

    return DELAYED.sub(tie, body)


def convert(text):
    """Return the models without timing, and the output pins of each cell."""
    outputs = {}
    pieces = []
    position = 0
    for match in MODULE.finditer(text):
        name, ports, body = match.group(1), match.group(2), match.group(3)
        pieces.append(text[position:match.start(3)])
        pieces.append(convert_module(name, ports, body))
        position = match.end(3)
        outputs[name] = {pin.strip() for group in OUTPUT.findall(body) for pin in group.split(",")}
    pieces.append(text[position:])
    return "".join(pieces), outputs
