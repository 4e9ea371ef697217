# Gacrux-ME

Gacrux-ME is a motion estimation engine for VVC encoding with reference
picture resampling. It searches each 16x16 luma block against up to four
references of another scale (ratios 1/2 to 2), refines the best integer
candidate of each reference to half a sample with VVC's 8-tap filters, and
sends one 64-bit result per block and reference. It is one flat block,
`gacrux_me`, in ASAP7 at a core clock of 1.06 GHz, with eight 256x128 SRAMs
in an L-shaped outline, built with OpenROAD-flow-scripts and the hook
scripts in `flow/`.

![Routed layout of run r12e](runs/layout-final-r12e.png)

The design is **not signed off**. Run r12e (RTL af0c702, flow through
50d7ca4) is routed clean and streamed, and its whole sign-off run passes 27
checks, among them slack, electrical, rtl, crossings, routing, drc and
lvs, with setup +5.5 ps at SS and hold +5.2 ps at FF after the ECO stage.
It fails clocks: 16 of 20,400 clock pins read up to 63.4 ps of slew at TT
against 60 ps. The project's product-rule check also fails on 1,779
clock-layer pieces on M2 to M5. Both are listed in `signoff/pending` and
in `runs/closure-r12.rst`.

## Targets and measured results

Figures name the run that made them; runs are described in `runs/`.
Sign-off figures are from the whole run on run r12e (SS 0.63 V 100 C, TT,
FF, extracted parasitics, 5% OCV), made by
`make signoff FLOW_VARIANT=r12e SIGNOFF_ARGS=--record` at 50d7ca4. The
project's own checks ran on run r12e's final database.

| Target | Specification | Measured | Run and commit |
| --- | --- | --- | --- |
| Core clock | 1.06 GHz (943 ps) at SS with OCV, 28 ps setup uncertainty | met: +5.5 ps at SS (`u_refine.win_word[29]` into a FIR operand register), +203.1 ps at FF | run r12e |
| Fabric clock | 800 MHz (1,250 ps), 38 ps setup uncertainty | met: +80.0 ps at SS, +349.0 ps at FF | run r12e |
| Port budgets, derates, drivers and loads | 470 / 330 / 560 ps, 5% OCV | sign-off `sdc`, `constrained`, `exceptions` pass | run r12e |
| Hold | 8 ps uncertainty | met: clk +24.2 ps at SS and +5.2 ps at FF, fclk +29.4 ps at SS and +8.3 ps at FF | run r12e |
| Clock insertion delay and skew | at most 350 ps and 80 ps | met: clk 294.6 ps and 72.9 ps, fclk 191.0 ps and 20.2 ps (extracted, SS) | `make check-clock` on run r12e |
| Clock slew | 60 ps at TT (sign-off) | not met: 63.4 ps at TT on 16 of 20,400 clock pins (worst `u_refine.hrow_q[334]`); 46.4 ps estimated at the tree stage | run r12e |
| Signal slew | 0.32 ns (sign-off) | met: 0 pins over, worst 0.308 ns | run r12e |
| SLVT share | at most 25% of instances | 7.28% | `make check-vt` on run r12e |
| Starting utilization | 47% over the fixed L-shaped outline (403.488 x 201.960 um) | 46.97% | `make check-floorplan` on run r12e |
| Static IR drop | 3% per rail at 5 mW per SRAM | met: 0.31% and 0.35% (sign-off `ir`) | run r12e |
| Signal layers | M1 to M7, M8 and M9 for power | routing on M2 to M7, grid to M9 | run r12e |
| Product rules | three rules, zero violations on the routed database | not met: clock layers 1,779 (the climbs from M1 pins to M6 and M7 on the 160 nets above the last buffer level); padding 0, reserved tracks 0 | `make check-rules` on run r12e |
| Size | about 50,000 cells, N_COL 8 to 16 | 129,763 synthesized cells at N_COL = 8 (first count 147,188 at 8, 162,183 at 16) | synthesis of run r12; `runs/synth-first-count.rst` |
| Throughput | at most 2,048 cycles a block, four 1:1 references, at N_COL = 8 | 2,048 cycles | bench `case=workload,test=workload`, run r12e |
| Result latency | at most 16 cycles after the last window read | 14 cycles; the RTL assertion holds in every bench run | every bench run |
| Function | bench, coverage 90%, mutants 85% / 70% | sign-off `bench`, `coverage`, `mutants`, `gatesim` and `equiv` pass | run r12e |
| RTL against netlist | the final netlist matches the RTL | met: sign-off `rtl` passes; `make lockstep` passes eight bench runs in lockstep | run r12e |
| Four-state reset | no unknown control output after reset | pass | `make xreset` on run r12e's final netlist |
| Scan | full scan, chains of at most 1,000 flops | 24 chains of 545 to 878 flops; the shift simulation passes through every chain (978 cycles) | `make scan-shift` on run r12e's final netlist |
| Routing and GDS | routed GDS, clean | no detailed-route violation; sign-off `routing`, `drc` and `lvs` pass | run r12e |
| Clock-domain crossings | every crossing synchronized | sign-off `crossings` passes | run r12e |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 passed, failed clocks (clock slew at TT) | `runs/closure-r12.rst` |

What stays open is listed, with its figure, in `signoff/pending`.

## Using the repository

You need the tools of the `chip` machine: OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with the slang front end, Verilator 5, OpenROAD, Python 3
with pytest, and the installed `signoff` command, which is the project's
sign-off and which the project neither wraps nor copies.

| Command | What it does |
| --- | --- |
| `make test` | Model checks, the generated cases against their generator, and `signoff run --only lock,design,bench,coverage,mutants` |
| `make ci` | `make test`, the flow through global placement with scan stitching and its placed-design checks, the floorplan and scan chain check, `signoff run --early` on the placed database, the SLVT check and the four-state reset simulation |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make finish` | The ORFS stages into `build/flow/` (each stage saves its database); `make cts` runs the project's own clock tree stage, `make route` its own global route stage, and `make eco` the threshold-voltage ECO on the extracted routed database |
| `make signoff` | Rebuilds to GDS, runs the sign-off command and then the project's checks (`make final-checks`) |
| `make check-rules`, `make check-clock`, `make scan-shift`, `make check-vt`, `make xreset`, `make lockstep` | The project's own checks of the product rules, clock insertion and skew, scan shift, SLVT share, four-state reset, and the final netlist in lockstep with the RTL |
| `make views` | The hand-off views in `build/views/` |
| `make place-report`, `make picture` | Placed timing, congestion and the layout picture |
| `make cases` | Regenerates `tests/cases/` from the reference model |

The test command that CI runs is `make ci` (from `.ci/run`).

`make lockstep` runs the final netlist beside the RTL under eight bench
runs and compares every output on every clock edge. It is among the final
checks beside the sign-off command's own register comparison.

## Where things are

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `gacrux_me` |
| `tb/` | The self-checking testbench, written from the specification |
| `model/` | The bit-exact reference model, its checks and the case generator |
| `tests/cases/` | Stimulus and expected results made by the model |
| `constraints/` | SDC of the functional and scan shift modes, and the flow's own SDC |
| `flow/`, `scripts/` | ORFS settings, hook scripts and the placed-design checks |
| `signoff/` | The sign-off configuration, the locked limits and the open items |
| `doc/` | Specification, interface and design review |
| `runs/` | The run table and a record of each run that decided something |
