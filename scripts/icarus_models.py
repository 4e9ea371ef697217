#!/usr/bin/env python3
"""Timing-free copies of the kit's cell models for Icarus."""

import re
import sys

# Copy each model without its specify block
# The sequential models take their inputs through delayed_* copies of their
# pins that only the specify block drives, so each such copy is tied to its
# pin. Other delayed_* nets (delayed_D__bar) have gates of their own.
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule\b", re.S | re.M)


def convert_module(match):
    text = match.group(0)
    pins = {pin.strip() for pin in match.group(2).split(",")}
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)

    def tie(wires):
        names = [name.strip() for name in wires.group(1).split(",")]
        lines = [wires.group(0)]
        for name in names:
            pin = name[len("delayed_"):]
            if pin in pins:
                lines.append(f"\tassign {name} = {pin};")
        return "\n".join(lines)

    return re.sub(r"^\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", tie, text, flags=re.M)


def convert(text):
    return MODULE.sub(convert_module, text)


def main():
    output, sources = sys.argv[1], sys.argv[2:]
    with open(output, "w") as out:
        for source in sources:
            with open(source) as model:
                out.write(convert(model.read()))
                out.write("\n")
    print(f"icarus_models: {len(sources)} files into {output}")


if __name__ == "__main__":
    main()
