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

Release 1.0 passes the sign-off command, and its layout breaks two
spacing rules of the design rule manual that the command's DRC deck does
not check. Run r24, one `make signoff NUM_CORES=14 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record` in a fresh clone at 63cb401 with the locked
limits beside it, rebuilt release 1.0 from synthesis to GDS and gave
SIGNOFF PASS with 28 checks (the lock among them); setup is +8.7 ps at
SS, hold +4.8 ps at FF, clock-pin slew 48.0 ps at TT and static drop
1.14% from the modelled bumps, and every project check that 63cb401 runs
passed on its final database, the three product rules among them
(`runs/run-r24.rst`). `make check-spacing`, which measures the M1 to M3
rules S.2 (tip to side, 25 nm) and S.5 (31 nm) that the deck never
reports, fails on the same GDS: 24,756 pairs on M1.S.2, 6,468 on M1.S.5
and 14,471 on M3.S.2, none on M2. They stand as a miss, so `make
signoff` fails at HEAD, and `signoff/pending` holds a row with a
`tool:` reason for the deck's gap; the check stands in for it.

The grid of release 1.0 as handed over (run r18, `runs/release-1.0.rst`)
and as rebuilt by runs r19 to r23, from the same grid script, breaks
V7.M7.EN.1 on the 195 VSS M7 straps
at the core's south edge: each strap ends at the edge of the first M8
strap, and a full column of 21 V7 cuts left the end cut 4 nm above it,
against 11 nm. The sign-off command's DRC reads some windows of a large
die and passed those runs. The grid now joins each M7 and M8 strap with
20 cuts (f261c0d), which leaves 43 nm, and `make check-enclosure`
measures every cut of V2 to V8 against its enclosure rule over the whole
die: none fails on run r24.

The flow draws
the 160 clock nets above the last buffer level on M6 and M7 itself
(`GACRUX_CLOCK_ROUTE=1`, the default), and `make clock-draw-check` judges
that drawing on the tree database before a run is routed.

Release 1.1, the searched-candidate count in result bits 24:16, is made
as an ECO on release 1.0's final database (`eco/README.rst`). It is not
released. Run r25 built it at ad2454b on run r24's release 1.0 and the
sign-off command gave SIGNOFF PASS with 29 checks, among them `clocks`
(port skew 27.9 ps against 47.15 ps, now that the result queue's crowded
groups take a copy of their gate rather than a buffer below it, and
clock-pin slew 50.2 ps at TT), `electrical`, `routing`, the frozen pins,
pin order, outline and placement, and the ECO's goals (449 cells added, 9
removed, 10 resized, 0 moved, 764 nets rerouted against 600, 9, 100, 0
and 1,000) (`runs/run-r25.rst`). Every project check of ad2454b passes on
its final database but `check-spacing`, which finds the short-edge
spacing miss of release 1.0 there too (24,822, 6,482 and 14,519 pairs).
Run r24, the `make signoff` at 63cb401, had built it with the patch
reading `res_ready` on the port's own net, which failed `electrical`
(`runs/run-r24.rst`); release 1.0 and release 1.1 have thus not passed in
one `make signoff` at one commit.

## Targets and measured results

Figures name the run that made them; runs are described in `runs/`.
Sign-off figures are from the whole sign-off run on run r24's release 1.0
(SS 0.63 V 100 C, TT, FF, extracted parasitics, 5% OCV), made by `make
signoff SIGNOFF_ARGS=--record` at 63cb401 in a fresh clone, which built
release 1.1 too; the project's own checks ran on the same final database
in that `make signoff`, and `make check-spacing` (79e4271) by hand on its
GDS (`runs/run-r24.rst`). Figures that run r24's sign-off report gives
only as the worst of both clocks name run r22 for the split, which had
the same flow but for the grid's V7 cuts. Runs r21 (efa4fa2) and r19
(868dee2) gave the same verdict with figures a few picoseconds apart.

| Target | Specification | Measured | Run and commit |
| --- | --- | --- | --- |
| Core clock | 1.06 GHz (943 ps) at SS with OCV, 28 ps setup uncertainty | met: +8.7 ps at SS, +155.1 ps at TT, +207.3 ps at FF (worst of both clocks, func mode) | run r24 |
| Fabric clock | 800 MHz (1,250 ps), 38 ps setup uncertainty | met: +80.2 ps at SS, +250.6 ps at TT, +349.0 ps at FF (fclk, func mode) | run r22 (not read apart in run r24) |
| Port budgets, derates, drivers and loads | 470 / 330 / 560 ps, 5% OCV | sign-off `sdc`, `constrained`, `exceptions` pass | run r24 |
| Hold | 8 ps uncertainty | met: +22.4 ps at SS, +13.1 ps at TT, +4.8 ps at FF (worst of all groups; run r22: clk +5.0 ps, fclk +7.9 ps, asynchronous group +5.3 ps at FF) | run r24 |
| Clock insertion delay and skew | at most 350 ps and 80 ps | met: clk 305.2 ps and 63.6 ps, fclk 186.1 ps and 21.4 ps (extracted with the platform's cut resistances, SS) | `make check-clock` on run r24 |
| Clock slew | 60 ps at TT (sign-off) | met: 48.0 ps | run r24 |
| Signal slew | 0.32 ns (sign-off) | met: sign-off `electrical` passes | run r24 |
| SLVT share | at most 25% of instances | 8.54% of the 138,387 cells that carry logic (fill, decap and tap cells left out) | `make check-vt` on run r24 |
| Starting utilization | 47% over the fixed L-shaped outline (403.488 x 201.960 um) | 46.97% | `make check-floorplan` on run r24 |
| Static IR drop | 3% per rail at 5 mW per SRAM, from the modelled bumps | met: 1.14% (8.01 mV), fed at 116 VDD and 120 VSS points under 26 pads (sign-off `ir`) | run r24 |
| Signal layers | M1 to M7, M8 and M9 for power | routing on M2 to M7, grid to M9 | run r24 |
| Product rules | three rules, zero violations on the routed database | met: clock layers 0, padding 0, reserved tracks 0 (run r13, without the clock drawing, had 1,865 clock-layer pieces) | `make check-rules` on run r24 (`runs/check-rules-r18.rst` for run r18) |
| Size | about 50,000 cells, N_COL 8 to 16 | 129,755 synthesized cells at N_COL = 8 (first count 147,188 at 8, 162,183 at 16) | run r24; `runs/synth-first-count.rst` |
| Throughput | at most 2,048 cycles a block, four 1:1 references, at N_COL = 8 | 2,048 cycles | bench `case=workload,test=workload`, run r24 |
| Result latency | at most 16 cycles after the last window read | 14 cycles; the RTL assertion holds in every bench run | every bench run |
| Function | bench, coverage 90%, mutants 85% / 70% | sign-off `bench`, `coverage`, `mutants` (96.7% / 80.0%, five survivors, each of which changes nothing that the specification defines at the ports, explained in `doc/spec.rst`), `gatesim` and `equiv` pass | run r24 |
| RTL against netlist | the final netlist matches the RTL | met: sign-off `rtl` passes; `make lockstep` passes eight bench runs in lockstep | run r24 |
| Four-state reset | no unknown control output after reset | pass | `make xreset` on run r24's final netlist |
| Scan | full scan, chains of at most 1,000 flops | 24 chains of 545 to 878 flops; the shift simulation passes through every chain in 978 cycles | `make scan-shift` on run r24's final netlist |
| Routing and GDS | routed GDS, clean | not met: no detailed-route violation and sign-off `routing`, `drc` (also at `--seed 60`), `lvs` and `parasitics` pass, and every via cut meets its enclosure rule over the whole die (`make check-enclosure`); the M1 to M3 spacing rules S.2 and S.5, which the deck does not check, are broken by 24,756 pairs on M1.S.2, 6,468 on M1.S.5 and 14,471 on M3.S.2 (`make check-spacing`) | run r24 |
| Clock-domain crossings | every crossing synchronized | sign-off `crossings` passes | run r24 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 passed | run r24, `runs/run-r24.rst` |

`signoff/pending` holds one row, whose reason starts with `tool:`: the flow's ASAP7 deck, which the sign-off command's `drc` runs, reports M1 to M3 rule S.2 only where its marker touches no edge over 36 nm and S.4-5 only where it touches no edge of 24 nm or more, so a tip facing a side (S.2, 25 nm) and an 18 nm tip facing a 24 to 36 nm one (S.5, 31 nm) are never reported; on the layout that `make check-spacing-selftest` draws (gaps of 20 and 28 nm) the deck gives no marker. `make check-spacing` stands in for it and fails, as above. What the sign-off leaves out besides (the models' slope away from their load point, five surviving mutants, scan capture timing, the result latency at the ports) is listed in `runs/release-1.0.rst` and in the integration notes.

## Release 1.1 beside release 1.0

Release 1.0 is run r24 (`make signoff` at 63cb401), release 1.1 run r25
(the ECO at ad2454b on run r24's release 1.0, `runs/run-r25.rst`).

| Figure | Release 1.0 (run r24) | Release 1.1 candidate (run r25) |
| --- | --- | --- |
| Sign-off | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed |
| Setup at SS, hold at FF (worst of all clocks and groups) | +8.7 ps, +4.8 ps | +7.6 ps, +5.1 ps |
| Clock-pin slew at TT, port skew at SS | 48.0 ps, 27.7 ps | 50.2 ps, 27.9 ps |
| Static drop, power | 1.14%, 102.0 mW | 1.14%, 102.1 mW |
| Cells added, removed, resized, moved (against release 1.0) | | 449, 9, 10, 0 (goals 600, 9, 100, 0) |
| Nets rerouted | | 764 (goal 1,000) |
| Bench, coverage, mutants | pass; 99.0% / 96.7%, 96.7% / 80.0% | pass on the patched RTL; 99.0% / 96.9%, 96.7% / 80.0% |
| Equivalence, RTL, DRC, LVS, routing, electrical, frozen pins, pin order, outline, placement | pass | pass |
| Clock insertion and skew (clk; fclk) | 305.2 / 63.6 ps; 186.1 / 21.4 ps | 308.5 / 66.9 ps; 186.1 / 21.4 ps |
| SLVT share, scan shift | 8.54% of the logic cells; 24 chains in 978 cycles | 8.55% of the logic cells; 24 chains in 1,003 cycles |
| Product rules, four-state reset, lockstep, via enclosure | 0, 0, 0; pass; 8 runs pass; pass | 0, 0, 0; pass; 8 runs pass; pass |
| Short-edge spacing (M1.S.2, M1.S.5, M3.S.2) | fails: 24,756, 6,468, 14,471 pairs | fails: 24,822, 6,482, 14,519 pairs |

What stays open for release 1.1:

* The short-edge spacing miss, as for release 1.0.
* Both releases have not passed in one `make signoff` at one commit: run
  r24's release 1.1 failed `electrical`, and run r25 judged the fix on
  run r24's release 1.0. The release run (`signoff run
  signoff/gacrux_me_eco1.toml --release`) was not made. The release 1.1
  views of run r21 are in `runs/release-1.1.rst`.
* The route stops with DRT-1231 on untouched pins whose release 1.0
  wires meet the pin away from its access points (once in run r24, on
  `u_refine.m3_c[9]$_DFF_P_/SI` as in runs r21 and e4; not in run r25);
  the recipe names each stop and routes again, so each stop costs one
  route run.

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
