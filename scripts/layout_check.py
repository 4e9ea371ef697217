"""Shared parts of the project's whole-GDS checks (check_enclosure.py,
check_spacing.py): reading the layout and printing the verdict."""

import klayout.db as kdb


def open_top(path, name=None):
    """The layout, its top cell (None if missing) and database units per nm."""
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(name) if name else layout.top_cell()
    return layout, top, int(round(0.001 / layout.dbu))


def verdict(prefix, found, what, problems):
    """Print the problems and the last line; return the exit status."""
    for problem in problems:
        print(f"{prefix}: {problem}")
    if found or problems:
        print(f"{prefix}: fail: {found} {what}, {len(problems)} problems")
        return 1
    print(f"{prefix}: pass")
    return 0
