# Gacrux-ME

Gacrux-ME is a motion estimation engine for VVC encoding with reference
picture resampling. It searches each 16x16 luma block against up to four
references of another scale (ratios 1/2 to 2), refines the best integer
candidate of each reference to half a sample with VVC's 8-tap filters, and
sends one 64-bit result per block and reference. It is one flat block,
`gacrux_me`, in ASAP7 at a core clock of 1.06 GHz, with eight 256x128 SRAMs
in an L-shaped outline, built with OpenROAD-flow-scripts and the hook
scripts in `flow/`.

![Routed layout of run r13](runs/layout-final-r13.png)

**The design is not signed off and release 1.0 is not made.** The sign-off
command gives SIGNOFF PASS on run r13, the closing run of the flow without
the clock drawing: af0c702's RTL through `make place` and `make signoff`
from an empty build folder (flow of b31ff9d), with setup +7.1 ps at SS,
hold +5.2 ps at FF, clock-pin slew 41.1 ps at TT and 1.14% static drop
from the modelled bumps (the verdict of that `make signoff` was SIGNOFF
FAIL only on the stale pending row of the clock slew that the run closed;
with the row removed, the same command on the same database, at 4e9acb7,
gave SIGNOFF PASS, 27 passed). But run r13 breaks the clock-layer product
rule with 1,865 pieces on M2 to M5. The flow now draws the 160 clock nets
above the last buffer level on M6 and M7 itself (`GACRUX_CLOCK_ROUTE=1`,
the default since a629ba7). Run r15, the first route with it, meets all
three product rules (0, 0 and 0 on its routed database), but it is not
signed off: sign-off's
lvs found 41 of the drawn nets open (a planner fault, fixed in a629ba7;
run r16, routed with the fix, again meets the three rules, with clock
insertion and skew within their limits, and its ECO
stage ends at setup +5.9 ps and hold +2.6 ps; its whole sign-off run
gives SIGNOFF FAIL with 27 items passed and two failed, drc (164 cut
markers where the drawn pin stacks meet the clock gates' own V1 cuts and
where drawn V6 cuts stand 32 nm apart) and routing (the router's checker
on the same spots), so it is not signed off either; the drawing is
corrected in 88041f7; `runs/clock-route-r15.rst`).
The hand-off views of run r13 are written by `make views`, and each
Liberty model passes its check against the block (`runs/closure-r13.rst`).

## Targets and measured results

Figures name the run that made them; runs are described in `runs/`.
Sign-off figures are from the whole run on run r13 (SS 0.63 V 100 C, TT,
FF, extracted parasitics, 5% OCV), made by
`make signoff SIGNOFF_ARGS=--record` at b31ff9d. The project's own checks
ran on run r13's final database. Rows that name run r12e were not read
again on run r13.

| Target | Specification | Measured | Run and commit |
| --- | --- | --- | --- |
| Core clock | 1.06 GHz (943 ps) at SS with OCV, 28 ps setup uncertainty | met: +7.1 ps at SS, +145.0 ps at TT, +201.1 ps at FF (all paths of the func mode) | run r13 |
| Fabric clock | 800 MHz (1,250 ps), 38 ps setup uncertainty | met within the func figures above; per clock +80.0 ps at SS, +349.0 ps at FF on run r12e, not read per clock on run r13 | run r13, run r12e |
| Port budgets, derates, drivers and loads | 470 / 330 / 560 ps, 5% OCV | sign-off `sdc`, `constrained`, `exceptions` pass | run r13 |
| Hold | 8 ps uncertainty | met: +24.9 ps at SS, +14.2 ps at TT, +5.2 ps at FF | run r13 |
| Clock insertion delay and skew | at most 350 ps and 80 ps | met: clk 293.9 ps and 69.4 ps, fclk 191.3 ps and 20.8 ps (extracted, SS); run r16 with the drawn clock nets: clk 302.2 ps and 67.3 ps, fclk 199.6 ps and 22.8 ps | `make check-clock` on run r13, and on run r16's routed database |
| Clock slew | 60 ps at TT (sign-off) | met: 41.1 ps; 34.9 ps estimated at the tree stage | run r13 |
| Signal slew | 0.32 ns (sign-off) | met: sign-off `electrical` passes | run r13 |
| SLVT share | at most 25% of instances | 7.29% | `make check-vt` on run r13 |
| Starting utilization | 47% over the fixed L-shaped outline (403.488 x 201.960 um) | 46.97% | `make check-floorplan` on run r13 |
| Static IR drop | 3% per rail at 5 mW per SRAM, from the modelled bumps | met: 1.14% (7.96 mV), fed at 116 VDD and 120 VSS points under 26 pads (sign-off `ir`) | run r13 |
| Signal layers | M1 to M7, M8 and M9 for power | routing on M2 to M7, grid to M9 | run r13 |
| Product rules | three rules, zero violations on the routed database | run r13 (signed off): not met, clock layers 1,865 (the climbs from M1 pins to M6 and M7 on the 160 nets above the last buffer level), padding 0, reserved tracks 0. Runs r15 and r16 (clock nets drawn, not signed off): clock layers 0, padding 0, reserved tracks 0 | `make check-rules` on run r13 (`runs/check-rules-r13.rst`) and on the routed databases of runs r15 and r16 (`runs/clock-route-r15.rst`) |
| Size | about 50,000 cells, N_COL 8 to 16 | 129,755 synthesized cells at N_COL = 8 (first count 147,188 at 8, 162,183 at 16) | run r13; `runs/synth-first-count.rst` |
| Throughput | at most 2,048 cycles a block, four 1:1 references, at N_COL = 8 | 2,048 cycles | bench `case=workload,test=workload`, run r13 |
| Result latency | at most 16 cycles after the last window read | 14 cycles; the RTL assertion holds in every bench run | every bench run |
| Function | bench, coverage 90%, mutants 85% / 70% | sign-off `bench`, `coverage`, `mutants` (96.7% / 80.0%, five survivors, each of which changes nothing that the specification defines at the ports, explained in `doc/spec.rst`), `gatesim` and `equiv` pass | run r13 |
| RTL against netlist | the final netlist matches the RTL | met: sign-off `rtl` passes; `make lockstep` passes eight bench runs in lockstep | run r13 |
| Four-state reset | no unknown control output after reset | pass | `make xreset` on run r13's final netlist |
| Scan | full scan, chains of at most 1,000 flops | 24 chains of 545 to 878 flops; the shift simulation passes through every chain | `make scan-shift` on run r13's final netlist |
| Routing and GDS | routed GDS, clean | no detailed-route violation; sign-off `routing`, `drc` and `lvs` pass | run r13 |
| Clock-domain crossings | every crossing synchronized | sign-off `crossings` passes | run r13 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 27 passed (lock passes in the project's checkout) | run r13, the sign-off command at 4e9acb7, `runs/closure-r13.rst` |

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
| `make signoff` | Rebuilds to GDS, runs the sign-off command with the project's checks (`make final-checks`) beside it, and prints their log when both are done |
| `make check-rules`, `make check-clock`, `make scan-shift`, `make check-vt`, `make xreset`, `make lockstep` | The project's own checks of the product rules, clock insertion and skew, scan shift, SLVT share, four-state reset, and the final netlist in lockstep with the RTL |
| `make views` | The hand-off views in `build/views/` (GDS, abstract and its track check, netlists with and without supply pins, SPEF, SDC and late and early Liberty models of each corner, each model checked against the block) |
| `make check-lib-model-selftest` | Shows the model check failing on altered models |
| `make power-sources` | Regenerates the IR check's bump feed points (`signoff/gacrux_me.sources.toml`) from the floorplan |
| `make clock-draw-check` | Moves, plans and draws the clock nets above the last buffer level on the tree database (`CLOCK_DRAW_ODB`, default the flow's `4_cts.odb`) as the global-route and route stages do, and fails on any marker of the router's own checker against the cells and the supply grid (`CLOCK_ROUTE_SCRIPT` names another planner to check) |
| `make clock-route-trial` | Draws the clock nets above the last buffer level on M6 and M7 on a routed database and routes the rest around them (the trials of `runs/clock-route-r13.rst`, not part of the flow) |
| `make signoff GACRUX_CLOCK_ROUTE=0` | The flow without the clock drawing (as run r13 was built): the detailed router routes the clock nets above the last buffer level, which breaks the clock-layer rule. By default the global-route stage moves the cells whose clock pins leave no room for a via stack, and the route stage draws those nets on M6 and M7 (`flow/clock_route.tcl` before detailed routing, `flow/clock_route_restore.tcl` after it; `runs/clock-route-r15.rst`) |
| `make stage-times` | Run time and peak memory of each flow step |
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
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | The run table and a record of each run that decided something |
