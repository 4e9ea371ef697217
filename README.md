# Gacrux-ME

Gacrux-ME is a motion estimation engine for VVC encoding with reference
picture resampling. It searches each 16x16 luma block against up to four
references of another scale (ratios 1/2 to 2), refines the best integer
candidate of each reference to half a sample with VVC's 8-tap filters, and
sends one 64-bit result per block and reference. It is one flat block,
`gacrux_me`, in ASAP7 at a core clock of 1.06 GHz, with eight 256x128 SRAMs
in an L-shaped outline, built with OpenROAD-flow-scripts and the hook
scripts in `flow/`.

![Routed layout of run r18](runs/layout-final-r18.png)

Release 1.0 is signed off. Run r22, one `make signoff NUM_CORES=14
SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record` in a fresh clone at a84c412 with an
empty build folder and the locked limits beside it, rebuilt release 1.0
from synthesis to GDS and gave SIGNOFF PASS with 28 checks (the lock among
them), and every project check passed on its final database, the three
product rules among them (clock layers 0, padding 0, reserved tracks 0).
Setup is +6.8 ps at SS, hold +5.0 ps at FF, clock-pin slew 46.6 ps at TT
and static drop 1.14% from the modelled bumps (`runs/run-r22.rst`).
Nothing that release 1.0's flow reads differs from the release record's
commit; runs r21 (efa4fa2) and r19 (868dee2) gave the same verdict, run
r23 rebuilt it from the same flow inputs with the same recorded figures
and SIGNOFF PASS (`runs/run-r23.rst`), and
run r18, which ran in three parts at three commits, is the database that
was handed over as release 1.0 (`runs/release-1.0.rst`). The flow draws
the 160 clock nets above the last buffer level on M6 and M7 itself
(`GACRUX_CLOCK_ROUTE=1`, the default), and `make clock-draw-check` judges
that drawing on the tree database before a run is routed.

Release 1.1, the searched-candidate count in result bits 24:16, is made
as an ECO on release 1.0's final database (`eco/README.rst`). It is not
released. The same run r22 built it on its own release 1.0 database with no
step by hand and judged it: 27 sign-off checks pass, the ECO's goals among
them (448 cells added, 9 removed, 7 resized, 0 moved, 780 nets rerouted
against the goals of 600, 9, 100, 0 and 1,000), with the patched RTL's
bench, coverage and mutants, equivalence, RTL comparison, DRC, LVS, slack
in both modes at every corner (setup +6.8 ps at SS, hold +5.0 ps at FF)
and the frozen pins, pin order, outline and placement, and every project
check passes on its final database. The sign-off fails on two checks
(`runs/run-r22.rst`): clock-pin slew reaches 63.2 ps at TT on the result
queue's gate nets, which the edit had loaded with 27 registers each where
the flow allows 24, and the routing check finds 29 spacing and end-of-line
violations between the upper clock nets, which the route held as release
1.0 had drawn them, and the nets routed beside them. The edit now gives
such new registers a leaf buffer of their own, and the route draws the
upper clock nets again as run r21's did; no whole `make signoff` has run
with these two changes yet; on run r21's database they pass the slew
and fail the port skew of the head's new registers (run e4 in
`runs/eco1-trials-r21.rst`).

## Targets and measured results

Figures name the run that made them; runs are described in `runs/`.
Sign-off figures are from the whole sign-off run on run r22's release 1.0
(SS 0.63 V 100 C, TT, FF, extracted parasitics, 5% OCV), made by `make
signoff SIGNOFF_ARGS=--record` at a84c412 from an empty build folder,
which built release 1.1 too. The project's own checks ran on run r22's
final database in the same `make signoff`, and the SLVT share and the
clock tree were measured again by the checks of fee77c0 on run r23, which
rebuilt release 1.0 from the same flow inputs (`runs/run-r23.rst`). Runs
r21 (efa4fa2) and r19
(868dee2) gave the same verdict with figures a few picoseconds apart,
setup +8.7 ps and +11.1 ps at SS (`runs/run-r21.rst`, `runs/run-r19.rst`).

| Target | Specification | Measured | Run and commit |
| --- | --- | --- | --- |
| Core clock | 1.06 GHz (943 ps) at SS with OCV, 28 ps setup uncertainty | met: +6.8 ps at SS, +157.8 ps at TT, +210.2 ps at FF (clk, func mode) | run r22 |
| Fabric clock | 800 MHz (1,250 ps), 38 ps setup uncertainty | met: +80.2 ps at SS, +250.6 ps at TT, +349.0 ps at FF (fclk, func mode) | run r22 |
| Port budgets, derates, drivers and loads | 470 / 330 / 560 ps, 5% OCV | sign-off `sdc`, `constrained`, `exceptions` pass | run r22 |
| Hold | 8 ps uncertainty | met: +22.1 ps at SS, +12.9 ps at TT, +5.0 ps at FF (clk; fclk +7.9 ps and the asynchronous group +5.3 ps at FF) | run r22 |
| Clock insertion delay and skew | at most 350 ps and 80 ps | met: clk 305.1 ps and 63.6 ps, fclk 186.5 ps and 21.2 ps (extracted with the platform's cut resistances, SS) | `make check-clock` on run r23 |
| Clock slew | 60 ps at TT (sign-off) | met: 46.6 ps | run r22 |
| Signal slew | 0.32 ns (sign-off) | met: sign-off `electrical` passes | run r22 |
| SLVT share | at most 25% of instances | 8.53% of the 138,387 cells that carry logic (fill, decap and tap cells left out) | `make check-vt` on run r23 |
| Starting utilization | 47% over the fixed L-shaped outline (403.488 x 201.960 um) | 46.97% | `make check-floorplan` on run r22 |
| Static IR drop | 3% per rail at 5 mW per SRAM, from the modelled bumps | met: 1.14% (7.96 mV), fed at 116 VDD and 120 VSS points under 26 pads (sign-off `ir`) | run r22 |
| Signal layers | M1 to M7, M8 and M9 for power | routing on M2 to M7, grid to M9 | run r22 |
| Product rules | three rules, zero violations on the routed database | met: clock layers 0, padding 0, reserved tracks 0 (run r13, without the clock drawing, had 1,865 clock-layer pieces) | `make check-rules` on run r22 (`runs/check-rules-r18.rst` for run r18) |
| Size | about 50,000 cells, N_COL 8 to 16 | 129,755 synthesized cells at N_COL = 8 (first count 147,188 at 8, 162,183 at 16) | run r22; `runs/synth-first-count.rst` |
| Throughput | at most 2,048 cycles a block, four 1:1 references, at N_COL = 8 | 2,048 cycles | bench `case=workload,test=workload`, run r22 |
| Result latency | at most 16 cycles after the last window read | 14 cycles; the RTL assertion holds in every bench run | every bench run |
| Function | bench, coverage 90%, mutants 85% / 70% | sign-off `bench`, `coverage`, `mutants` (96.7% / 80.0%, five survivors, each of which changes nothing that the specification defines at the ports, explained in `doc/spec.rst`), `gatesim` and `equiv` pass | run r22 |
| RTL against netlist | the final netlist matches the RTL | met: sign-off `rtl` passes; `make lockstep` passes eight bench runs in lockstep | run r22 |
| Four-state reset | no unknown control output after reset | pass | `make xreset` on run r22's final netlist |
| Scan | full scan, chains of at most 1,000 flops | 24 chains of 545 to 878 flops; the shift simulation passes through every chain in 978 cycles | `make scan-shift` on run r22's final netlist |
| Routing and GDS | routed GDS, clean | no detailed-route violation; sign-off `routing`, `drc`, `lvs` and `parasitics` pass | run r22 |
| Clock-domain crossings | every crossing synchronized | sign-off `crossings` passes | run r22 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 passed | run r22, `runs/run-r22.rst` |

Nothing stands in `signoff/pending`: the last row, the clock-layer product rule, was closed by run r18. What the sign-off leaves out (the models' slope away from their load point, five surviving mutants, scan capture timing, the result latency at the ports) is listed in `runs/release-1.0.rst` and in the integration notes.

## Release 1.1 beside release 1.0

Both columns are run r22, one `make signoff` at a84c412 from an empty
build folder (`runs/run-r22.rst`).

| Figure | Release 1.0 (run r22) | Release 1.1 candidate (run r22) |
| --- | --- | --- |
| Sign-off | SIGNOFF PASS, 28 passed | SIGNOFF FAIL, 27 passed; clocks fail (slew), routing fails (29 violations beside held upper clock nets) |
| Setup at SS (clk, fclk) | +6.8 ps, +80.2 ps | +6.8 ps, +80.2 ps |
| Hold at FF (clk, fclk, asynchronous) | +5.0 ps, +7.9 ps, +5.3 ps | +5.0 ps, +7.9 ps, +5.2 ps |
| Clock-pin slew at TT | 46.6 ps | 63.2 ps, fails (a gate net of the result queue, 27 registers) |
| Static drop, power | 1.14%, 102.0 mW | 1.14%, 102.1 mW |
| Cells added, removed, resized, moved (against release 1.0) | | 448, 9, 7, 0 (goals 600, 9, 100, 0) |
| Nets rerouted | | 780 (goal 1,000) |
| Bench, coverage, mutants | pass; 99.0% / 96.7%, 96.7% / 80.0% | pass on the patched RTL; 99.0% / 96.9%, 96.7% / 80.0% |
| Equivalence, RTL, DRC, LVS, frozen pins, pin order, outline, placement | pass | pass |
| Clock insertion and skew (clk; fclk) | 305.1 / 63.6 ps; 186.5 / 21.2 ps | 309.5 / 68.0 ps; 186.5 / 21.2 ps |
| SLVT share, scan shift | 8.53% of the logic cells (run r23); 24 chains in 978 cycles | 7.34% of all instances, fill, decap and tap cells included (the earlier count, not measured over the logic cells); 24 chains in 1,004 cycles |
| Product rules, four-state reset, lockstep | 0, 0, 0; pass; 8 runs pass | 0, 0, 0; pass; 8 runs pass |

What stays open for release 1.1:

* Clock slew and routing. The edit at HEAD gives the new registers of a
  gate whose nets have no room left a leaf buffer of their own, and the
  route draws the upper clock nets again instead of holding them
  (`ECO_CLOCK_HOLD = 0`). Run e4 tried these on run r21's release 1.0
  (`runs/eco1-trials-r21.rst`): clock-pin slew passes (53.0 ps at TT),
  slack, frozen and the goals' figures pass (455 cells added, 759 nets
  rerouted), routing passes, but four of the head's nine new registers, behind
  their leaf buffer, arrive up to 50.6 ps after the mean of the port registers at SS
  against 47.2 ps, so the port skew item of `clocks` fails. The head, a
  port register group, needs its new registers on its gate nets or its
  buffer by the gate's sinks; no whole `make signoff` has run with any of
  this.
* The route stops with DRT-1231 on untouched pins whose release 1.0
  wires meet the pin away from its access points (twice in run r22, once
  in run r21); the recipe names each stop and routes again, so each stop
  costs one run of 15 to 21 minutes.
* No `make signoff` at one commit has given SIGNOFF PASS for release 1.1,
  so the release run (`signoff run signoff/gacrux_me_eco1.toml --release`)
  was not made. The release 1.1 views of run r21 are in
  `runs/release-1.1.rst`.

## Using the repository

You need the tools of the `chip` machine: OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with the slang front end, Verilator 5, OpenROAD, Python 3
with pytest, and the installed `signoff` command, which is the project's
sign-off and which the project neither wraps nor copies.

| Command | What it does |
| --- | --- |
| `make test` | Model checks, the generated cases against their generator, and `signoff run --only lock,design,bench,coverage,mutants` |
| `make ci` | `make test`, release 1.1's `make eco-test`, the flow through global placement with scan stitching and its placed-design checks, the floorplan and scan chain check, `signoff run --early` on the placed database, the SLVT check and the four-state reset simulation |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make finish` | The ORFS stages into `build/flow/` (each stage saves its database); `make cts` runs the project's own clock tree stage, `make route` its own global route stage, and `make eco` the threshold-voltage ECO on the extracted routed database |
| `make signoff` | Rebuilds release 1.0 to GDS and runs the sign-off command with the project's checks (`make final-checks`) beside it, builds release 1.1 on its final database meanwhile (`make eco-src eco-flow`), then judges release 1.1 the same way (`make eco-final-checks`), and prints the checks' logs |
| `make eco-test` | Builds the patched copy of release 1.1 in `build/eco1/src` and runs its model tests and its bench, coverage and mutants through `signoff run signoff/gacrux_me_eco1.toml --only` |
| `make eco-flow`, `make eco-final-checks`, `make eco-views` | Release 1.1's ECO stages on release 1.0's final database (flow variant `eco1`), the project's checks on its final database, and its hand-off views in `build/views-eco1/` |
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
| `signoff/` | The sign-off configurations of both releases, the locked limits and the open items |
| `eco/` | Release 1.1: the RTL, model and testbench patches, the patch cutter and the ECO stages |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | The run table and a record of each run that decided something |
