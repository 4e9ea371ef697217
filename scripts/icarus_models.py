#!/usr/bin/env python3
"""Timing-free copies of the kit's cell models for Icarus."""

import re
import sys

# Copy each model without its specify block
# The sequential models take their inputs through delayed_* nets that only
# the specify block drives, so each such net is tied to its pin instead.
def convert(text):
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    def tie(match):
        names = [name.strip() for name in match.group(1).split(",")]
        lines = [match.group(0)]
        for name in names:
            lines.append(f"\tassign {name} = {name[len('delayed_'):]};")
        return "\n".join(lines)
    return re.sub(r"^\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", tie, text, flags=re.M)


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
