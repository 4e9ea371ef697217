#!/usr/bin/env python3
"""Scan shift simulation of the gate-level netlist."""

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import scan_models
import scan_netlist

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "gacrux_me_scan_tb.sv"
START = time.monotonic()
LOG = []


class CheckError(Exception):
    pass


def say(line):
    print(line, flush=True)
    for output in LOG:
        output.write(line + "\n")
        output.flush()


def log(message):
    say(f"scan_shift: [{time.monotonic() - START:5.0f} s] {message}")


def read_chains(path):
    chains = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if not fields:
                continue
            if (len(fields) != 6 or fields[0] != "chain" or not fields[1].isdigit()
                    or fields[2] not in ("clk", "fclk") or not fields[3].isdigit()):
                raise CheckError(f"{path} line {number} cannot be read: {line.strip()}")
            index = int(fields[1])
            if index in chains:
                raise CheckError(f"{path} lists chain {index} twice")
            first, last = (re.sub(r"\\(.)", r"\1", name) for name in fields[4:6])
            chains[index] = {"domain": fields[2], "length": int(fields[3]), "first": first, "last": last}
    if sorted(chains) != list(range(len(chains))) or not chains:
        raise CheckError(f"{path} does not list chains 0 to N-1")
    return chains


# Convert the kit's models for every cell in the netlist
# Macros have no standard cell model, so each is looked up by its own name
# beside the kit's standard cell folder.
def build_models(netlist, flow_home, path):
    model_folder = Path(flow_home) / "platforms" / "asap7" / "verilog"
    sources = sorted(glob.glob(str(model_folder / "stdcell" / "asap7sc7p5t_*.v")))
    if not sources:
        raise CheckError(f"no standard cell models in {model_folder / 'stdcell'}")
    texts = []
    outputs = {}
    for source in sources:
        text, cell_outputs = scan_models.convert(Path(source).read_text())
        texts.append(text)
        outputs.update(cell_outputs)
    cells = {scan_netlist.rvt_name(instance.cell) for instance in netlist.instances
             if not scan_netlist.PHYSICAL.match(instance.cell)}
    for cell in sorted(cells - outputs.keys()):
        source = model_folder / f"{cell}.v"
        if source.exists():
            text, cell_outputs = scan_models.convert(source.read_text())
            texts.append(text)
            outputs.update(cell_outputs)
            sources.append(str(source))
    missing = cells - outputs.keys()
    if missing:
        raise CheckError("no model for " + ", ".join(sorted(missing)))
    Path(path).write_text("\n".join(texts))
    log(f"{len(sources)} model files converted into {path}")
    return outputs


def run(command, log_path, timeout, name):
    with open(log_path, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name} timed out after {timeout} s, see {log_path}")
    if result.returncode != 0:
        tail = Path(log_path).read_text().splitlines()[-5:]
        raise CheckError(f"{name} exited with {result.returncode}: " + " | ".join(tail))


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


# Find the latency and polarity that the stream shows, if any
def observed_shift(inputs, outputs, minimum=64):
    for latency in range(len(outputs) - minimum + 1):
        window = outputs[latency:]
        if window == inputs[:len(window)]:
            return f"latency {latency}, not inverting"
        if window == invert(inputs[:len(window)]):
            return f"latency {latency}, inverting"
    return "no latency and polarity fits"


def check(args, work):
    failures = {}

    # Check the tools and inputs
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on PATH")
    for path in (args.netlist, args.chains, BENCH):
        if not Path(path).is_file():
            raise CheckError(f"{path} does not exist")
    chains = read_chains(args.chains)
    log(f"{len(chains)} chains in {args.chains}")

    # Read the netlist
    text = Path(args.netlist).read_text()
    netlist = scan_netlist.Netlist(text)
    log(f"read {args.netlist}: module {netlist.module}, {len(netlist.instances)} instances")
    width = netlist.port_width("scan_in")
    if netlist.port_width("scan_out") != width:
        raise CheckError(f"scan_in has {width} bits and scan_out {netlist.port_width('scan_out')}")
    if width != len(chains):
        raise CheckError(f"the scan ports have {width} bits and the report {len(chains)} chains")
    outputs = build_models(netlist, args.flow_home, work / "models.v")
    tracer = scan_netlist.Tracer(netlist, outputs)

    # Trace every chain back from its scan output
    on_chains = set()
    for index, chain in chains.items():
        scan_in = netlist.port_bit("scan_in", index)
        scan_out = netlist.port_bit("scan_out", index)
        try:
            flops, inverters, buffers = tracer.trace(scan_in, scan_out)
        except scan_netlist.NetlistError as error:
            failures.setdefault(index, []).append(f"trace: {error}")
            log(f"chain {index} {chain['domain']}: trace FAIL, {error}")
            continue
        chain.update(traced=len(flops), inverting=len(flops) + inverters)
        on_chains.update(flops)
        log(f"chain {index} {chain['domain']}: traced {len(flops)} flops, {inverters} inverters, "
            f"{buffers} buffers from {scan_in} to {scan_out}")
        if len(flops) != chain["length"]:
            failures.setdefault(index, []).append(f"traced {len(flops)} flops, report {chain['length']}")
        if flops and (flops[0] != chain["first"] or flops[-1] != chain["last"]):
            failures.setdefault(index, []).append(
                f"traced ends {flops[0]} and {flops[-1]} are not the reported {chain['first']} and {chain['last']}")
    off_chains = sorted(set(tracer.scan_flops()) - on_chains)
    if off_chains:
        failures["coverage"] = [f"{len(off_chains)} scan flops on no chain, first {off_chains[0]}"]
    log(f"{len(on_chains)} scan flops on the traced chains, {len(off_chains)} elsewhere")

    # Write the simulation copy of the netlist
    copy, dropped = netlist.simulation_copy()
    (work / "netlist.v").write_text(copy)
    log(f"wrote {work / 'netlist.v'} with RVT cell names, {dropped} physical cells left out")

    # Write a random pattern for every chain
    longest = max(max(chain["length"], chain.get("traced", 0)) for chain in chains.values())
    cycles = longest + max(64, args.extra_bits)
    generator = random.Random(args.seed)
    pattern = ["".join(generator.choice("01") for _ in range(width)) for _ in range(cycles)]
    (work / "pattern.txt").write_text("\n".join(pattern) + "\n")
    fclk_chains = "".join("1" if chains[index]["domain"] == "fclk" else "0" for index in reversed(range(width)))
    log(f"pattern of {cycles} cycles, seed {args.seed}, longest chain {longest}")

    # Compile and run the bench
    image = work / "scan.vvp"
    run(["iverilog", "-g2012", "-o", str(image), "-s", "gacrux_me_scan_tb",
         f"-Pgacrux_me_scan_tb.WIDTH={width}", f"-Pgacrux_me_scan_tb.CYCLES={cycles}",
         str(BENCH), str(work / "netlist.v"), str(work / "models.v")],
        work / "compile.log", args.compile_timeout, "iverilog")
    log(f"compiled {image}")
    for stale in work.glob("shift_*.txt"):
        stale.unlink()
    run(["vvp", "-n", str(image), f"+pattern={work / 'pattern.txt'}", f"+out={work / 'shift'}",
         f"+fclk_chains={fclk_chains}"], work / "simulation.log", args.simulation_timeout, "vvp")
    if "scan_tb: done" not in (work / "simulation.log").read_text():
        raise CheckError(f"the bench did not finish, see {work / 'simulation.log'}")
    log(f"simulated {cycles} cycles on clk and fclk")

    # Compare each chain's output with its input delayed and inverted
    streams = {}
    for domain in ("clk", "fclk"):
        lines = (work / f"shift_{domain}.txt").read_text().split()
        if len(lines) != cycles or any(len(line) != width for line in lines):
            raise CheckError(f"shift_{domain}.txt does not hold {cycles} lines of {width} bits")
        streams[domain] = lines
    for index, chain in chains.items():
        column = width - 1 - index
        inputs = "".join(line[column] for line in pattern)
        outputs = "".join(line[column] for line in streams[chain["domain"]])
        latency = chain.get("traced", chain["length"])
        inverting = chain.get("inverting", latency) % 2 == 1
        expected = inputs[:cycles - latency]
        if inverting:
            expected = invert(expected)
        received = outputs[latency:]
        wrong = [cycle for cycle, (bit, want) in enumerate(zip(received, expected)) if bit != want]
        polarity = "inverting" if inverting else "not inverting"
        if wrong:
            failures.setdefault(index, []).append(
                f"{len(wrong)} of {len(expected)} bits differ from latency {latency} {polarity}, "
                f"first at cycle {wrong[0] + latency}; shows {observed_shift(inputs, outputs)}")
        verdict = "FAIL, " + "; ".join(failures[index]) if index in failures else "pass"
        log(f"chain {index} {chain['domain']}: latency {latency}, {polarity}, "
            f"{len(expected) - len(wrong)} of {len(expected)} bits match: {verdict}")
    return failures, len(chains), len(on_chains), cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="scan_chains.rpt from the chain stitcher")
    parser.add_argument("--work", default="build/scan-shift")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--extra-bits", type=int, default=100, help="pattern bits beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--compile-timeout", type=int, default=300)
    parser.add_argument("--simulation-timeout", type=int, default=900)
    args = parser.parse_args()

    work = Path(args.work)
    try:
        work.mkdir(parents=True, exist_ok=True)
        LOG.append(open(work / "scan_shift.log", "w"))
        failures, chain_count, flop_count, cycles = check(args, work)
    except (CheckError, scan_netlist.NetlistError, scan_models.ModelError, OSError) as error:
        say(f"scan_shift: fail ({error})")
        return 1
    except Exception as error:
        say(f"scan_shift: fail ({type(error).__name__}: {error})")
        raise

    if failures:
        reasons = failures.pop("coverage", [])
        if failures:
            reasons.insert(0, "chains " + ", ".join(str(index) for index in sorted(failures)) + f" of {chain_count}")
        say(f"scan_shift: fail ({'; '.join(reasons)})")
        return 1
    say(f"scan_shift: pass ({chain_count} chains, {flop_count} flops, {cycles} cycles)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
