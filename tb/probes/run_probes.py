#!/usr/bin/env python3
"""Timing probes of the RTL around the committed testbench.

Usage: python3 tb/probes/run_probes.py [--work FOLDER] [SECTION ...], from any folder. The sections are sweep, steps,
jumps, refinement, isolated, resets and fabric_reset; all run by default. Tables go to standard output, one log a run to FOLDER/logs.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "scripts"))

import gen_cases  # noqa: E402
import scan_models  # noqa: E402
from gen_cases import SCALE_HALF, SCALE_ONE, SCALE_1_5, SCALE_1_75, SCALE_TWO, SET_NORMAL, SET_1_5X, SET_2X  # noqa: E402

WRAPPER = ROOT / "tb" / "probes" / "gacrux_me_probe.sv"
BENCH = ROOT / "tb" / "gacrux_me_tb.sv"
START = time.monotonic()
PROBLEMS = []

# Bench lines that the probe copy changes, each of which must occur once
BENCH_EDITS = [
    ("module gacrux_me_tb;\n", "module gacrux_me_tb #(parameter int N_COL = 8);\n"),
    ("  gacrux_me dut (\n", "  gacrux_me #(.N_COL(N_COL)) dut (\n"),
]

# The kit's SRAM model ORs each write into the old word, so the write is replaced by a plain store
SRAM_WRITE = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
SRAM_STORE = "mem[addr_in] <= wd_in;"

# Liberty: ff (IQN) with clear "!SETN", preset "!RESETN", next state "!D"; latch_posedge_precontrol, CLK & IQ
CELLS = """
module DFFASRHQNx1_ASAP7_75t_R (output logic QN, input logic CLK, input logic D, input logic RESETN, input logic SETN);
  always @(posedge CLK or negedge SETN or negedge RESETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= !D;
endmodule

module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""

CORE_PS = 943
FABRIC_PS = 1250
ROW_BLOCKS = 240
SWEEP = {8: [10, 30, 50, 60, 70, 76, 78, 80, 82, 84, 86, 88, 90, 100, 120, 160],
         16: [10, 20, 30, 32, 34, 36, 38, 40, 50, 60, 70, 80, 90, 100, 120, 160]}
RATIOS = [
    ("1:2", SCALE_HALF, SCALE_HALF, SET_NORMAL),
    ("1:1", SCALE_ONE, SCALE_ONE, SET_NORMAL),
    ("1.5", SCALE_1_5, SCALE_1_5, SET_1_5X),
    ("1.75", SCALE_1_75, SCALE_1_75, SET_2X),
    ("1:1 across, 2:1 down", SCALE_ONE, SCALE_TWO, SET_NORMAL),
    ("2:1", SCALE_TWO, SCALE_TWO, SET_2X),
    ("1:1 across, 15800 down", SCALE_ONE, 15800, SET_NORMAL),
]
RATE_RATIOS = ("1:1", "2:1", "1:1 across, 2:1 down")

# The probe's own resets leave the bench's stimulus where it was, so its later complaints must not stop the run
ERROR_LIMIT = "+verilator+error+limit+1000"


class ProbeError(Exception):
    pass


def log(message):
    print(f"probes: [{time.monotonic() - START:6.0f} s] {message}", flush=True)


def slug(name):
    return re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")


def ratio_name(sx, sy, fset):
    for name, x, y, f in RATIOS:
        if (x, y, f) == (sx, sy, fset):
            return name
    return f"{sx}/{sy} set {fset}"


# Probe cases, written by the reference model like the committed ones
def motion_block(case, mask, bx, by, note=""):
    ref = case.random.randrange(4) if mask == 0xF else (mask.bit_length() - 1)
    dx = case.random.randrange(-13, 13)
    dy = case.random.randrange(-3, 3)
    cx2 = 2 * dx + case.random.choice((-1, 0, 0, 1))
    cy2 = 2 * dy + case.random.choice((-1, 0, 0, 1))
    return case.motion(mask, bx, by, ref, cx2, cy2, note)


def jump_case():
    case = gen_cases.Case("probe_jump", 0x7000, seed=71)
    for by in (6, 7, 8):
        for bx in range(3, 13):
            for ref in range(4):
                case.place(ref, bx, by, SCALE_ONE)
            motion_block(case, 0xF, bx, by)
    case.run()
    return case


def rate_case(name, sx, sy, fset):
    case = gen_cases.Case(f"probe_rate_{slug(name)}", 0x7100, seed=73)
    for ref in range(4):
        case.place(ref, 12, 6, sx, sy, fset=fset)
    for _ in range(12):
        motion_block(case, 0xF, 12, 6)
    case.run()
    return case


def isolated_case():
    case = gen_cases.Case("probe_isolated", 0x7200, seed=79)
    for name, sx, sy, fset in RATIOS:
        for bx, by in ((12, 6), (14, 9), (17, 5)):
            for ref in range(4):
                case.place(ref, bx, by, sx, sy, fset=fset)
            case.idle(12000)
            motion_block(case, 0xF, bx, by, name)
            case.idle(12000)
    case.run()
    return case


def write_cases(work):
    folder = work / "tests" / "cases"
    folder.mkdir(parents=True, exist_ok=True)
    for path in (ROOT / "tests" / "cases").iterdir():
        link = folder / path.name
        if not link.exists():
            link.symlink_to(path)
    gen_cases.COMMAND = "python3 tb/probes/run_probes.py"
    cases = [jump_case(), isolated_case()] + [rate_case(name, sx, sy, fset) for name, sx, sy, fset in RATIOS]
    for case in cases:
        case.write(str(folder))
        log(f"wrote case {case.name}: {len(case.headers)} blocks, {len(case.results)} results")


# Bench copy, cell models and simulator builds
def write_sources(work, flow_home):
    text = BENCH.read_text()
    for old, new in BENCH_EDITS:
        if text.count(old) != 1:
            raise ProbeError(f"{BENCH.relative_to(ROOT)} holds {text.count(old)} copies of {old.strip()!r}, expected one")
        text = text.replace(old, new)
    bench = work / "gacrux_me_tb_param.sv"
    bench.write_text(text)

    # Model the two kit cells of the RTL from their Liberty functions, as the sign-off simulation does
    sram, _ = scan_models.convert((Path(flow_home) / "platforms" / "asap7" / "verilog" / "fakeram_256x128.v").read_text())
    if sram.count(SRAM_WRITE) != 1:
        raise ProbeError(f"the kit's SRAM model no longer holds the write '{SRAM_WRITE}'")
    models = work / "models.v"
    models.write_text("`timescale 1ns/1ps\n" + CELLS + "\n" + sram.replace(SRAM_WRITE, SRAM_STORE) + "\n")
    return [models, bench]


def build(work, sources, design, n_col, jobs):
    folder = work / f"obj_{n_col}"
    image = folder / "probe"
    rtl = [str(ROOT / path) for path in design]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
               "--x-assign", "unique", "-j", str(jobs), "--build-jobs", str(jobs), "--top-module", "gacrux_me_probe",
               f"-GN_COL={n_col}", "--Mdir", str(folder), "-o", "probe",
               *[str(path) for path in sources], *rtl, str(WRAPPER)]
    log(f"building N_COL = {n_col}, log {folder}.log")
    with open(f"{folder}.log", "w") as output:
        output.write(" ".join(command) + "\n")
        output.flush()
        done = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT)
    if done.returncode or not image.is_file():
        raise ProbeError(f"the N_COL = {n_col} build failed, see {folder}.log")
    return image


class Run:
    def __init__(self, name, lines):
        self.name = name
        self.lines = lines
        self.passed = any(line.strip() == "BENCH PASS" for line in lines)
        figure = [line.split()[-1] for line in lines if line.startswith("FIGURE block_cycles")]
        self.figure = float(figure[-1]) if figure else None

    def probes(self, kind):
        for line in self.lines:
            if line.startswith(f"PROBE {kind} "):
                words = line.split()[2:]
                yield {words[i]: words[i + 1] for i in range(0, len(words) - 1, 2)}, line


def simulate(work, images, n_col, plusargs, name):
    log_path = work / "logs" / f"{name}.log"
    log_path.parent.mkdir(exist_ok=True)
    command = [str(images[n_col]), "+verilator+seed+1", "+max_cycles=2000000", *plusargs.split(), f"+period_ns={CORE_PS / 1000}",
               f"+fclk_ns={FABRIC_PS / 1000}"]
    with open(log_path, "w") as output:
        output.write(" ".join(command) + "\n")
        output.flush()
        subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=work, timeout=1800)
    run = Run(name, log_path.read_text().splitlines())
    if "reset_probe" in plusargs:
        verdict = "reset probe, bench verdict not used"
        if not any(line.startswith("PROBE reset done") for line in run.lines):
            PROBLEMS.append(f"{name}: the reset probe did not finish, see {log_path}")
    elif run.passed:
        verdict = "BENCH PASS"
    else:
        verdict = "no BENCH PASS"
        PROBLEMS.append(f"{name}: no BENCH PASS, see {log_path}")
    log(f"N_COL = {n_col}, {plusargs}: {verdict}{'' if run.figure is None else f', FIGURE {run.figure}'}")
    return run


def block_starts(run):
    starts = []
    last = None
    for fields, _ in run.probes("result"):
        if fields["tag"] != last:
            starts.append(int(fields["edge"]))
            last = fields["tag"]
    return starts


def intervals(run):
    starts = block_starts(run)
    return [b - a for a, b in zip(starts[2:], starts[3:])]


def table(title, header, rows):
    print(f"\n{title}\n")
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    print("  ".join(str(cell).rjust(width) for cell, width in zip(header, widths)))
    for row in rows:
        print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    sys.stdout.flush()


def span(values):
    if not values:
        return "none"
    if min(values) == max(values):
        return str(values[0])
    return f"{min(values)} to {max(values)}"


# Refill budget of the workload against the fabric latency
def refill_sweep(work, images):
    rows = []
    for n_col in (8, 16):
        run = simulate(work, images, n_col, "+case=workload +test=workload", f"workload_n{n_col}")
        rows.append((n_col, "bench's 4 to 12, 10% stalls", "pass" if run.passed else "FAIL", run.figure,
                     span(intervals(run))))
    for n_col in (8, 16):
        for latency in SWEEP[n_col]:
            run = simulate(work, images, n_col, f"+case=workload +test=workload +stall=0 +latency={latency}",
                           f"sweep_n{n_col}_l{latency}")
            steps = intervals(run)
            rows.append((n_col, latency, "pass" if run.passed else "FAIL", run.figure, span(steps)))
    table("Workload block interval against a fixed fabric latency (clk cycles)",
          ("N_COL", "latency", "bench", "FIGURE", "intervals"), rows)


# Requests of each move, its span and the order between moves
def move_spans(run):
    requests = [(int(f["fedge"]), f["addr"]) for f, _ in run.probes("request")]
    words = [int(f["fedge"]) for f, _ in run.probes("word")]
    moves = []
    for edge, addr in requests:
        ref = int(addr, 16) >> 22
        if not moves or moves[-1]["ref"] != ref:
            moves.append({"ref": ref, "edges": []})
        moves[-1]["edges"].append(edge)

    # Pair words with requests in order
    first = 0
    ordered = True
    for index, move in enumerate(moves):
        count = len(move["edges"])
        move["last_word"] = words[first + count - 1] if first + count - 1 < len(words) else None
        if index > 0 and moves[index - 1]["last_word"] is not None and move["edges"][0] <= moves[index - 1]["last_word"]:
            ordered = False
        first += count
    flight = 0
    most = 0
    events = sorted([(edge, 1) for edge, _ in requests] + [(edge, -1) for edge in words])
    for _, step in events:
        flight += step
        most = max(most, flight)
    return moves, ordered, most


def step_timing(work, images):
    rows = []
    for n_col in (8,):
        for latency in (2, 4, 10, 12, 14, 16, 18, 20, 30):
            run = simulate(work, images, n_col, f"+case=workload +test=workload +stall=0 +latency={latency} +request_lines",
                           f"steps_n{n_col}_l{latency}")
            moves, ordered, most = move_spans(run)
            spans = [m["edges"][-1] - m["edges"][0] for m in moves if len(m["edges"]) == 64]
            whole = [m["edges"][-1] - m["edges"][0] for m in moves if len(m["edges"]) == 512]
            rows.append((n_col, latency, len(spans), span(spans), span(whole), "yes" if ordered else "NO", most))
    table("Refill of a one-word step and of a whole window, fclk cycles from the first request taken to the last",
          ("N_COL", "latency", "64-word moves", "64-word span", "512-word span", "next after last word", "most in flight"),
          rows)


# Cost of four jumps at the start of a row
def jumps(work, images):
    rows = []
    for n_col in (8, 16):
        for latency in (4, 10, 30, 80):
            run = simulate(work, images, n_col, f"+case=probe_jump +test=workload +stall=0 +latency={latency} +request_lines",
                           f"jump_n{n_col}_l{latency}")
            starts = block_starts(run)
            steps = [b - a for a, b in zip(starts, starts[1:])]
            steady_steps = sorted(steps[3:9] + steps[13:19] + steps[23:])
            steady = steady_steps[len(steady_steps) // 2]
            # Blocks 10 and 20 follow the jumps; the intervals ending there and after carry the extra cycles
            extra = []
            for jump in (10, 20):
                extra.append(sum(steps[jump - 1:jump + 3]) - 4 * steady)
            moves, ordered, most = move_spans(run)
            whole = [m["edges"][-1] - m["edges"][0] for m in moves if len(m["edges"]) == 512]
            rows.append((n_col, latency, "pass" if run.passed else "FAIL", span(steady_steps), span(extra),
                         f"{100 * max(extra) / (ROW_BLOCKS * steady):.3f}%", span(whole), most))
    table("Jumps of all four references at a new row (clk cycles; span in fclk cycles)",
          ("N_COL", "latency", "bench", "steady intervals", "extra at a jump", "share of 240 blocks",
           "512-word span", "most in flight"), rows)


# Refinement times and block intervals of the ratio mixes
def own(pairs):
    return [cycles - wait for cycles, wait in pairs]


def refine_times(run, into):
    for fields, _ in run.probes("refine"):
        if fields["none"] == "1":
            continue
        key = ratio_name(int(fields["sx"]), int(fields["sy"]), int(fields["fset"]))
        into.setdefault(key, []).append((int(fields["cycles"]), int(fields["queue_wait"])))


def refinement(work, images):
    bench_runs = json.loads((ROOT / "design.json").read_text())["bench"]["plusargs"]
    times = {8: {}, 16: {}}
    skipped = {}
    stalled = {}
    rates = []
    plain = ["+case=workload", "+case=ratios", "+case=stream", "+case=single", "+case=resets"]
    for n_col in (8, 16):
        runs = [(arg, f"{slug(arg)}") for arg in plain]
        runs += [(f"+case=probe_rate_{slug(name)}", f"rate_{slug(name)}") for name, *_ in RATIOS]
        runs += [("+case=probe_isolated", "isolated"), ("+case=probe_jump", "jump")]
        for args, name in runs:
            run = simulate(work, images, n_col, f"{args} +stall=0 +latency=10", f"refine_n{n_col}_{name}")
            refine_times(run, times[n_col])
            if name.startswith("rate_") and ratio_name_from(name) in RATE_RATIOS:
                refines = {}
                for fields, _ in run.probes("refine"):
                    refines.setdefault(fields["tag"], 0)
                    refines[fields["tag"]] += int(fields["cycles"])
                sums = list(refines.values())[2:]
                rates.append((ratio_name_from(name), n_col, "pass" if run.passed else "FAIL", span(sums),
                              span(intervals(run))))
        if n_col == 8:
            run = simulate(work, images, n_col, "+case=edges +stall=0 +latency=10", "refine_n8_edges")
            refine_times(run, skipped)
            for index, plusargs in enumerate(bench_runs):
                run = simulate(work, images, n_col, plusargs, f"refine_n8_bench_{index}")
                refine_times(run, stalled)
    rows = []
    names = [name for name, *_ in RATIOS]
    names += sorted((times[8].keys() | skipped.keys() | stalled.keys()) - set(names))
    for name in names:
        rows.append((name, span(own(times[8].get(name, []))), len(times[8].get(name, [])),
                     span(own(times[16].get(name, []))), span(own(skipped.get(name, []))),
                     span(own(stalled.get(name, []))), span([cycles for cycles, _ in stalled.get(name, [])])))
    table("Refinement cycles, entry taken to result queue write, less any wait for queue room",
          ("ratio", "N_COL 8", "count", "N_COL 16", "edges case", "bench runs", "bench runs with waits"), rows)
    table("Four-reference blocks at one window position, latency 10, no stalls (clk cycles)",
          ("ratio", "N_COL", "bench", "refinement a block", "intervals"), rates)


def ratio_name_from(run_name):
    for name, *_ in RATIOS:
        if run_name == f"rate_{slug(name)}":
            return name
    return run_name


# Latency of an isolated block from its last row beat to its first result
def isolated(work, images):
    rows = []
    for n_col in (8, 16):
        run = simulate(work, images, n_col, "+case=probe_isolated +stall=0 +latency=10", f"isolated_n{n_col}")
        blocks = [f for f, _ in run.probes("block_in")]
        rises = [f for f, _ in run.probes("res_valid_rise")]
        searches = [f for f, _ in run.probes("search_done")]
        refines = [f for f, _ in run.probes("refine")]
        for index, block in enumerate(blocks):
            ratio = RATIOS[index // 3][0]
            beat = int(block["last_beat"])
            rise = next(int(f["edge"]) for f in rises if f["tag"] == block["tag"])
            search = next(f for f in searches if int(f["accept"]) >= beat)
            refine = next(f for f in refines if f["tag"] == block["tag"])
            accept = int(search["accept"])
            start = int(search["start"])
            rows.append((n_col, ratio, block["tag"], rise - beat, accept - beat, start - accept,
                         int(search["last_read"]) - start, int(search["done"]) - int(search["last_read"]),
                         int(refine["take"]) - int(search["done"]), int(refine["cycles"]), rise - int(refine["write"])))
    table("Isolated block, clk edges: last row beat to res_valid, and its hand-offs",
          ("N_COL", "ratio", "tag", "beat to res_valid", "beat to accept", "accept to first read",
           "first to last read", "last read to done", "done to take", "refinement", "write to res_valid"), rows)


# Fabric port after frst_n, with rst_n falling a number of fclk edges later, and after rst_n alone
def reset_edges(run):
    fall = rise = core_fall = None
    for line in run.lines:
        match = re.match(r"PROBE reset (frst_n|rst_n) (falls|rises) ps \d+ (?:after )?fedge (\d+)", line)
        if match:
            edge = int(match.group(3))
            if match.group(1) == "frst_n" and match.group(2) == "rises":
                rise = edge
            if match.group(1) == "rst_n" and match.group(2) == "falls":
                core_fall = edge
            if match.group(1) == "frst_n" and match.group(2) == "falls":
                fall = edge
    # A trace line samples the values before its edge, which are the values after the edge before
    after = {}
    for fields, _ in run.probes("trace"):
        after[int(fields["fedge"]) - 1] = fields
    return fall, rise, core_fall, after


def first_after(after, start, key, value="1"):
    for edge in sorted(after):
        if edge > start and after[edge][key] == value:
            return edge - start
    return None


def resets(work, images):
    rows = []
    for offset in list(range(0, 7)) + [20]:
        for phase in (300, 900):
            run = simulate(work, images, 8, f"+case=workload +reset_probe={offset} +reset_phase_ps={phase} {ERROR_LIMIT}",
                           f"reset_f{offset}_p{phase}")
            _, rise, core_fall, after = reset_edges(run)
            rows.append((offset, phase, first_after(after, rise, "rst_f", "0"), first_after(after, core_fall, "crst_f"),
                         first_after(after, rise, "rf_data_ready"), first_after(after, core_fall, "rf_data_ready"),
                         first_after(after, rise, "rf_req_valid")))
    table("frst_n, then rst_n falling N fclk edges after frst_n rises: edges after which each signal is first high"
          " (rst_f: released)",
          ("N", "phase ps", "rst_f released after rise", "crst_f after fall", "rf_data_ready after frst_n rise",
           "rf_data_ready after rst_n fall", "rf_req_valid after rise"), rows)
    rows = []
    for phase in (300, 600, 900, 1200):
        run = simulate(work, images, 8, f"+case=workload +reset_probe=0 +core_reset_only +reset_phase_ps={phase} {ERROR_LIMIT}",
                       f"reset_core_p{phase}")
        _, _, core_fall, after = reset_edges(run)
        low = [edge - core_fall for edge in sorted(after) if edge >= core_fall and after[edge]["rf_data_ready"] == "0"]
        copy = first_after(after, core_fall, "crst_f")
        discard = first_after(after, core_fall, "discard")
        held = [edge - core_fall for edge in sorted(after)
                if copy is not None and edge - core_fall > copy and after[edge]["discard"] == "1"
                and after[edge]["rf_data_ready"] == "1"]
        lost = [edge - core_fall for edge in sorted(after)
                if copy is not None and edge - core_fall > copy and after[edge]["discard"] == "1"
                and after[edge]["rf_data_ready"] == "0"]
        rows.append((phase, copy, discard, span(low) if low else "none", span(held) if held else "none",
                     span(lost) if lost else "none"))
    table("rst_n alone in mid-refill, fclk edges after rst_n falls",
          ("phase ps", "crst_f high after", "discard high after", "rf_data_ready low after", "discarding with ready high",
           "discarding with ready low"), rows)


# frst_n alone while a whole-window move is running: the fabric holds rf_req_ready high and returns each word after a
# fixed latency; frst_n falls once 1 to 200 of the move's requests are taken, stays low for 8 fclk cycles and rises a
# phase after an fclk edge. The clk phase at the rise differs with the number of requests taken.
FABRIC_RESET_AFTER = (1, 2, 3, 5, 8, 13, 21, 34, 55, 89, 144, 200)
FABRIC_RESET_PHASES = (5, 40, 80, 120, 160, 200, 450, 700, 950, 1200)


def fabric_reset(work, images):
    counts = {}
    rows = []
    for latency in (5, 10, 20):
        for taken in FABRIC_RESET_AFTER:
            for phase in FABRIC_RESET_PHASES:
                run = simulate(work, images, 8, f"+case=workload +stall=0 +latency={latency} +reset_probe=0 "
                               f"+fabric_reset_only +reset_after={taken} +reset_phase_ps={phase} {ERROR_LIMIT}",
                               f"fabric_reset_l{latency}_t{taken}_p{phase}")
                _, rise, _, after = reset_edges(run)
                rise_ps = [int(line.split()[5]) for line in run.lines if line.startswith("PROBE reset frst_n rises")]
                # The trace line of edge E is stored under E - 1, so the edge before the rise is under rise - 1
                if rise is None or not rise_ps or rise - 1 not in after:
                    raise ProbeError(f"{run.name}: no rise of frst_n in the trace")
                rise_phase = rise_ps[0] - int(after[rise - 1]["ps"])
                if not 0 < rise_phase < FABRIC_PS:
                    raise ProbeError(f"{run.name}: frst_n rose {rise_phase} ps after the edge before it")
                ready = first_after(after, rise, "rf_data_ready")
                request = first_after(after, rise, "rf_req_valid")
                if ready is None or request is None:
                    raise ProbeError(f"{run.name}: rf_data_ready or rf_req_valid stayed low for 40 fclk edges")
                band = "1 to 200" if rise_phase <= 200 else "201 to 1,249"
                key = (latency, band, ready, request)
                counts[key] = counts.get(key, 0) + 1
    for (latency, band, ready, request), count in sorted(counts.items()):
        rows.append((latency, band, ready, request, request - ready, count))
    table("frst_n alone in a whole-window move, rf_req_ready high: fclk edges after the rise of frst_n after which each"
          " signal is first high", ("latency", "rise, ps after an fclk edge", "rf_data_ready", "rf_req_valid",
                                    "rf_req_valid later by", "runs"), rows)


SECTIONS = {"sweep": refill_sweep, "steps": step_timing, "jumps": jumps, "refinement": refinement,
            "isolated": isolated, "resets": resets, "fabric_reset": fabric_reset}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(ROOT / "build" / "probes"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("sections", nargs="*", default=list(SECTIONS))
    args = parser.parse_args()
    unknown = [name for name in args.sections if name not in SECTIONS]
    if unknown:
        sys.exit(f"probes: unknown section {', '.join(unknown)}; choose from {', '.join(SECTIONS)}")
    if shutil.which("verilator") is None:
        sys.exit("probes: verilator is not on PATH")

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "rtl", "tb/gacrux_me_tb.sv", "tests/cases"], cwd=ROOT,
                             capture_output=True, text=True).stdout.strip()
    log(f"RTL and bench of {commit}{' with local changes' if changed else ''}, work folder {work}")
    try:
        design = json.loads((ROOT / "design.json").read_text())["files"]
        sources = write_sources(work, args.flow_home)
        write_cases(work)
        images = {n_col: build(work, sources, design, n_col, args.jobs) for n_col in (8, 16)}
        for name in args.sections:
            log(f"section {name}")
            SECTIONS[name](work, images)
    except (ProbeError, gen_cases.CheckError, subprocess.TimeoutExpired, StopIteration, KeyError) as error:
        sys.exit(f"probes: a probe run gave no usable result ({error!r})")
    for problem in PROBLEMS:
        log(f"problem: {problem}")
    if PROBLEMS:
        sys.exit(f"probes: {len(PROBLEMS)} problems")
    log("done, every run gave its result")


if __name__ == "__main__":
    main()
