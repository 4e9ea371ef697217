# Gacrux-ME

Gacrux-ME is a motion estimation engine for VVC encoding with reference
picture resampling. It searches each 16x16 luma block against up to four
references of another scale (ratios 1/2 to 2), refines the best integer
candidate of each reference to half a sample with VVC's 8-tap filters, and
sends one 64-bit result per block and reference. It is one flat block,
`gacrux_me`, in ASAP7 at a core clock of 1.06 GHz, with eight 256x128 SRAMs
in an L-shaped outline, built with OpenROAD-flow-scripts and the hook
scripts in `flow/`.

![Placed layout](runs/layout-place-r3.png)

The design is **not signed off**. It has been placed on its floorplan, and
the items still open are listed in `signoff/pending` and in the table below.

## Targets and measured results

Figures name the run that made them; runs are described in `runs/`. Timing
before the clock tree is at the slow corner (SS, 0.63 V, 100 C) with estimated
placement parasitics and ideal clocks.

| Target | Specification | Measured | Run and commit |
| --- | --- | --- | --- |
| Core clock | 1.06 GHz (943 ps) at SS with OCV, 28 ps setup uncertainty | placed WNS -73.4 ps, TNS -10.3 ns, not yet within 5% of the period (run r4 of a later change read -92.0 ps, and that change was reverted; the present RTL has not been placed) | placed run r3, 825b81f |
| Fabric clock | 800 MHz (1,250 ps), 38 ps setup uncertainty | placed WNS 0.0 ps | placed run r3, 825b81f |
| Port budgets, derates, drivers and loads | 470 / 330 / 560 ps, 5% OCV | sign-off `sdc`, `constrained`, `exceptions` pass | `make early` on run r1 (3237388), c03e901 |
| Hold | 8 ps uncertainty | not measured (no clock tree) | |
| Clock insertion delay and skew | at most 350 ps and 80 ps | not measured (no clock tree) | |
| SLVT share | at most 25% of instances | 5.80% | `make check-vt` on run r3, 825b81f |
| Starting utilization | 47% over the L-shaped core | 47.19% | `make check-floorplan` on run r3, 825b81f |
| Static IR drop | 3% per rail at 5 mW per SRAM | not measured | |
| Signal layers | M1 to M7, M8 and M9 for power | MAX_ROUTING_LAYER M7, grid to M9 (not routed yet) | `make check-floorplan` on run r1, 3237388 |
| Product rules | three rules, zero violations on the routed database | reserved tracks blocked and padding rule applied at the floorplan; routed check not written yet | run r1, 3237388 |
| Size | about 50,000 cells, N_COL 8 to 16 | 129,243 cells at N_COL = 8 (first count 147,188 at 8, 162,183 at 16) | synthesis of run r3, 825b81f; `runs/synth-first-count.rst` |
| Throughput | 1,024 cycles a block, four 1:1 references (goal at N_COL = 16) | 2,048 cycles at N_COL = 8 (the specification's figure for that choice) | bench `case=workload,test=workload`, a3ab8d7 |
| Result latency | at most 16 cycles after the last window read | 14 cycles; the RTL assertion holds in every bench run | RTL assertion in every bench run, a3ab8d7 |
| Function | bench, coverage 90%, mutants 85% / 70% | 12 runs pass; lines 98.8%, branches 96.6%; mutants 28 of 30 and 16 of 20 | `make test`, a3ab8d7 |
| Four-state reset | no unknown control output after reset | pass | `make xreset` on the netlist of run r1, 0b7e187 |
| Scan | full scan, chains of at most 1,000 flops | flops swapped for scan flops; chains not stitched, and about 18,500 core flops do not fit 14 chains of 1,000 | run r1, 3237388 |
| Sign-off | SIGNOFF PASS | not run whole: no routed database yet | |

What stays open is listed, with its figure, in `signoff/pending`.

## Using the repository

You need the tools of the `chip` machine: OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with the slang front end, Verilator 5, OpenROAD, Python 3
with pytest, and the installed `signoff` command, which is the project's
sign-off and which the project neither wraps nor copies.

| Command | What it does |
| --- | --- |
| `make test` | Model checks, the generated cases against their generator, and `signoff run --only lock,design,bench,coverage,mutants` |
| `make ci` | `make test`, the flow through global placement with its placed-design checks, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | The ORFS stages into `build/flow/` (each stage saves its database) |
| `make place-report`, `make picture` | Placed timing, congestion and the layout picture |
| `make cases` | Regenerates `tests/cases/` from the reference model |

The test command that CI runs is `make ci` (from `.ci/run`).

## Where things are

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `gacrux_me` |
| `tb/` | The self-checking testbench, written from the specification |
| `model/` | The bit-exact reference model, its checks and the case generator |
| `tests/cases/` | Stimulus and expected results made by the model |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/`, `scripts/` | ORFS settings, hook scripts and the placed-design checks |
| `signoff/` | The sign-off configuration, the locked limits and the open items |
| `doc/` | Specification, interface and design review |
| `runs/` | The run table and a record of each run that decided something |
