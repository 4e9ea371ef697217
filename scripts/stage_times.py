#!/usr/bin/env python3
"""Stage run times"""

import pathlib
import re
import sys

LINE = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec\. CPU time: user ([\d.]+) sys ([\d.]+) \((\d+)%\)\. Peak memory: (\d+)KB\.")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: stage_times.py LOG_DIR")
    logs = sorted(pathlib.Path(sys.argv[1]).glob("[0-9]_*.log"))
    if not logs:
        print(f"stage_times: fail (no stage logs in {sys.argv[1]})")
        sys.exit(1)

    # Each ORFS step ends its log with one time line
    # The project's own steps keep theirs in a file of their own.
    failed = 0
    total = 0.0
    print("| Step | Elapsed (min) | Peak memory (GB) |")
    print("| --- | --- | --- |")
    for log in logs:
        timed = log.with_suffix(".time")
        text = (timed if timed.exists() else log).read_text(errors="replace")
        matches = LINE.findall(text)
        if not matches:
            print(f"| {log.stem} | no time line | |")
            failed += 1
            continue
        hours, minutes, seconds, _, _, _, peak = matches[-1]
        elapsed = int(hours or 0) * 60 + int(minutes) + float(seconds) / 60
        total += elapsed
        print(f"| {log.stem} | {elapsed:.1f} | {int(peak) / 1048576:.1f} |")
    print(f"stage_times: {len(logs)} steps, {total:.0f} min in all")
    if failed:
        print(f"stage_times: fail ({failed} logs without a time line)")
        sys.exit(1)


if __name__ == "__main__":
    main()
