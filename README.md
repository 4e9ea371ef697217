# Gacrux-ME

Gacrux-ME is a motion estimation engine for VVC encoding with reference
picture resampling. It searches each 16x16 luma block against up to four
references of another scale (ratios 1/2 to 2), refines the best integer
candidate of each reference to half a sample with VVC's 8-tap filters, and
sends one 64-bit result per block and reference. It is one flat block,
`gacrux_me`, in ASAP7 at a core clock of 1.06 GHz, with eight 256x128 SRAMs
in an L-shaped outline, built with OpenROAD-flow-scripts and the hook
scripts in `flow/`.

![Routed layout of run r8](runs/layout-final-r8.png)

The design is **not signed off**. The RTL is frozen at 847c1a2. The first
whole sign-off run (on run r8, the RTL before the last refiner change)
completed and recorded every class of miss (`runs/signoff-r8.rst`). Run r9
takes the frozen RTL through a global route without overflow
(`runs/route-r9.rst`). What stays open is listed in `signoff/pending` and
in the table below.

## Targets and measured results

Figures name the run that made them; runs are described in `runs/`. Timing
before the clock tree is at the slow corner (SS, 0.63 V, 100 C) with
estimated placement parasitics and ideal clocks.

| Target | Specification | Measured | Run and commit |
| --- | --- | --- | --- |
| Core clock | 1.06 GHz (943 ps) at SS with OCV, 28 ps setup uncertainty | placed WNS -37.3 ps, TNS -1.5 ns (run r9), within the placed target of -47 ps; -64.2 ps and TNS -8.7 ns at global route of run r9; -225.0 ps in sign-off of the routed run r8 | run r9, 847c1a2 RTL; run r8, 8c4ec64 |
| Fabric clock | 800 MHz (1,250 ps), 38 ps setup uncertainty | placed WNS 0.0 ps | placed run r6, 847c1a2 |
| Port budgets, derates, drivers and loads | 470 / 330 / 560 ps, 5% OCV | sign-off `sdc`, `constrained`, `exceptions` pass on the stitched placement | `make early`, 5a55a6b |
| Hold | 8 ps uncertainty | +9.4 ps at global route of run r9 (16,022 hold buffers in all); -96.7 ps at FF in sign-off of run r8 | run r9; run r8, 8c4ec64 |
| Clock insertion delay and skew | at most 350 ps and 80 ps | not met: clk 581.3 ps and 129.0 ps, fclk 539.4 ps and 206.5 ps (tree stage of run r9, placement parasitics, SS); clk 588.3 ps and 186.8 ps on run r8 (extracted) | `make check-clock` on runs r9 and r8 |
| SLVT share | at most 25% of instances | 4.91% | `make check-vt` on the CI placement of bae8493 |
| Starting utilization | 47% over the L-shaped core | 47.23% | `make check-floorplan` on the CI placement of bae8493 |
| Static IR drop | 3% per rail at 5 mW per SRAM | sign-off `ir` passes (static, the supplies ideal at the 53 VDD and 52 VSS pin shapes on M9) | run r8, 8c4ec64 |
| Signal layers | M1 to M7, M8 and M9 for power | routing on M2 to M7, grid to M9 | run r8 |
| Product rules | three rules, zero violations on the routed database | run r8: padding 0, reserved tracks 0, clock layers 9,767; run r9 routes the clock nets above the last buffer level on M6 and M7 in global routing, without overflow | `make check-rules` on run r8, 8c4ec64; run r9 |
| Size | about 50,000 cells, N_COL 8 to 16 | 130,115 cells at N_COL = 8 (first count 147,188 at 8, 162,183 at 16) | synthesis of run r6, 847c1a2; `runs/synth-first-count.rst` |
| Throughput | 1,024 cycles a block, four 1:1 references (goal at N_COL = 16) | 2,048 cycles at N_COL = 8 (the specification's figure for that choice) | bench `case=workload,test=workload`, 40d9805 |
| Result latency | at most 16 cycles after the last window read | 14 cycles; the RTL assertion holds in every bench run | every bench run, 40d9805 |
| Function | bench, coverage 90%, mutants 85% / 70% | 12 runs pass; lines 99.0%, branches 96.7%; mutants 29 of 30 and 16 of 20 | `make test`, 40d9805 |
| Four-state reset | no unknown control output after reset | pass | `make xreset` on run r8's final netlist, 8c4ec64 |
| Scan | full scan, chains of at most 1,000 flops | 24 chains of 545 to 854 flops; the shift simulation passes through every chain | `make scan-shift` on run r8's final netlist, 8c4ec64 |
| Routing and GDS | routed GDS, clean | run r8: GDS streamed after three detailed-route iterations with 7,991 violations, LVS 322 shorts; run r9: no global-route overflow | runs r8 and r9 |
| Sign-off | SIGNOFF PASS | first whole run completed on run r8: 19 checks pass; slack, electrical, clocks, routing, drc, lvs, rtl and goals open (listed), and the stale open item for the record failed | `signoff run signoff/gacrux_me.toml -D variant=r8 -j 6 --record`, `runs/signoff-r8.rst` |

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | The ORFS stages into `build/flow/` (each stage saves its database); `make route` runs the project's own global route stage |
| `make signoff` | Rebuilds to GDS, runs the sign-off command and then the project's checks (`make final-checks`) |
| `make check-rules`, `make check-clock`, `make scan-shift`, `make check-vt`, `make xreset` | The project's own checks of the product rules, clock insertion and skew, scan shift, SLVT share and four-state reset |
| `make views` | The hand-off views in `build/views/` |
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
| `constraints/` | SDC of the functional and scan shift modes, and the flow's own SDC |
| `flow/`, `scripts/` | ORFS settings, hook scripts and the placed-design checks |
| `signoff/` | The sign-off configuration, the locked limits and the open items |
| `doc/` | Specification, interface and design review |
| `runs/` | The run table and a record of each run that decided something |
