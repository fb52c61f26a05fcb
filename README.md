# Rhea-ATU

Rhea-ATU is the address translation and node-map unit of the router
chip. It translates global addresses from two request ports into a
physical node, a route and a 48-bit physical address, through a
two-bank, four-way node-map cache of 2,048 entries in ten SRAM macros,
with a miss queue to the table walker, a migration controller with
epoch counting, a scrubber and an APB configuration port. It is one flat
block, `rhea_atu`, in ASAP7 on the seven-layer stack (M1 to M7) at
1.0625 GHz.

![Routed layout](doc/images/rhea_atu_layout.png)

**Release 1.0** of the block is commit c71e5bf (tag `rhea_atu-1.0`).
`make release` on a clean checkout of that commit rebuilt the block
from an empty build folder to GDS, ran the protocol models and every
project check, gave SIGNOFF PASS under the sign-off command's release
bars (`signoff run signoff/rhea_atu.toml --release`) in the modes func
and shift at SS, TT and FF, and built the hand-off views and their
manifest from the signed-off database (run 8 in `runs/`). Nothing is
listed in `signoff/pending`. The chip team's notes are in
`doc/integration.rst`.

The RTL is frozen at commit 38c89fd, and the outline with it: the die
is a fixed setting of the flow, 191.646 x 159.570 um. From there on, an
RTL or outline change needs a reason from a report, a review or a
failing test, recorded in `runs/`.

## Targets and results

Figures come from run 8 in `runs/` (`make release` on a clean checkout
at commit c71e5bf), unless another run is named. Runs 5 to 8 share one
layout, cell for cell. The margin is what is left between the measured
figure and the limit.

| Target | Limit | Measured | Margin | Run |
|---|---|---|---|---|
| Translations per cycle (workload) | >= 1.4 | 1.765 (miss rate 2.45 %) | 0.365 | 8, bench |
| Conflict-free hit latency | <= 10 cycles | 9 | 1 cycle | 8, bench |
| Setup WNS func, SS / TT / FF | >= 0 | +28.4 / +147.8 / +204.9 ps | 28.4 ps at SS | 8 |
| Hold WNS func, SS / TT / FF | >= 0 | +20.3 / +13.1 / +6.2 ps | 6.2 ps at FF | 8 |
| Setup WNS shift, SS / TT / FF | >= 0 | +707.9 / +782.5 / +825.3 ps | 707.9 ps at SS | 8 |
| Hold WNS shift, SS / TT / FF | >= 0 | +20.3 / +13.1 / +6.2 ps | 6.2 ps at FF | 8 |
| TNS, every mode and corner | 0 | 0 | | 8 |
| Clock insertion, SS (own check) | <= 350 ps | 265.2 to 318.7 ps | 31.3 ps | 8, `make route` |
| Clock skew, SS / TT / FF (own check) | <= 80 ps | 53.5 / 41.7 / 36.3 ps | 26.5 ps at SS | 8, `make route` |
| Static IR, VDD / VSS | <= 3 % | 1.76 / 1.80 % | 1.24 / 1.20 points | 8 |
| Static IR at placement, VDD / VSS | <= 2.5 % | 2.41 / 2.39 % | 0.09 / 0.11 points | 8, `make place` |
| Power, workload at TT | estimate | 76.5 mW | | 8 |
| Die area | <= 30,581 um2 | 30,581 um2 | 0 (fixed outline) | 8 |
| M7 / M6 grid track share | <= 30 / 12 % | 29.18 / 11.50 % | 0.82 / 0.50 points | 8, `make floorplan` |
| SLVT share of cells (routed) | <= 28 % | 19.6 % | 8.4 points | 8, `make final` |
| DRC, LVS, routing, antenna | clean | clean (deck on 64 of 320 windows) | | 8 |
| M8, M9, V7, V8 shapes in GDS | none | none | | 8, `make final` |
| Lines / branches covered | >= 90 % | 96.8 / 96.1 % | 6.8 / 6.1 points | 8 |
| Mutants, all / control | >= 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | 3 / 5 mutants | 9, `make function` (run 8: 18 of 20) |
| Cells (synthesized) | <= 100,000 | 45,072 | 54,928 | 8 |
| Placed instances (taps aside) | about 50,000 | 50,741 (depth 16; 49,214 at 15) | | 8, `make place` |

The cell limit is a ceiling of twice the plan's estimate of 50,000,
because synthesis settings alone move the count by about half; it is
not a target. Die 191.646 x 159.570 um, core 189.486 x 157.410 um,
starting utilization 52.01 % of the core for cells, taps and macros
(ceiling 53 %, 58.8 % by sign-off's count after routing). Figures that
rest on the typical-only SRAM Liberty are estimates: paths through a
macro, power and IR drop.

The project's own checks ran in the release run and passed as follows.

| Check | Figure | Run |
|---|---|---|
| Floorplan and scan check, placed design | 80 items, 0 failed | 8, `make place` |
| Floorplan self-test, die widened 0.27 um | the check fails on outline/die | 8, `make floorplan-selftest` |
| Grid track share | M7 29.18 %, M6 11.50 % | 8, `make floorplan` |
| SLVT share, routed netlist | 19.6 % | 8, `make final` |
| GDS layers above M7 | none | 8, `make final` |
| Scan shift, 16 chains, and its self-test | pass (675 to 676 flops on clk, 89 on pclk); a cut and a swapped chain fail | 8, `make scan-shift scan-selftest` |
| Four-state reset, synthesized and routed netlists | no control output X; a cut register shows X | 8, `make reset-x reset-selftest` |
| Routed netlist equal to RTL | proved (10 s) | 8, `make equiv-routed` |
| Global-route overflow | 3,061 tracks on 2,730 edges, none short of tracks | 8, `make congestion` |
| Worst setup at SS / hold at FF, project extraction | +18.6 / +7.0 ps | 8, `make path-classes` |
| Hand-off views and manifest | 13 views at commit c71e5bf, view check 0 failures | 8, `make views` |
| Protocol models | messages 1,409,189 states in 26 s, pipeline 701,613 in 96 s, no error | 8, `make model` |

The worst paths by class, the congestion by layer and region and the
congestion picture (`doc/images/rhea_atu_congestion.png`) are in the
records of runs 7 and 8.

## Open

- The slow and fast corners share one set of RC rules, because the kit
  gives one, and the SRAM Liberty is typical only: paths through a
  macro, power and IR drop are estimates.
- Sign-off's DRC deck runs on 64 of the die's 320 windows, drawn by the
  command. Run 8 and ten more draws on its layout (`make drc-draws`)
  passed on 209 distinct windows; the other 111, mostly over the macro
  columns, were not checked by the deck.
- One of the 30 mutants (2) and one of the 20 in control logic (94)
  survive, within the bars; `tb/README.rst` explains both. Mutant 101
  is caught since commit 5228e76 by a phase that marks the entry four
  places from a waiting install; the same fault on another entry
  (1, 2 or 8 places away) would not be seen.
- The project's extraction, which the hand-off SPEF and Liberty come
  from, reads about 10 ps more pessimistic at SS than the sign-off
  command's (worst setup +18.6 against +28.4 ps), so the views err on
  the safe side.
- The locked limits allow 100,000 cells where the plan estimates
  50,000. This is a ceiling, not a misstatement, and is not listed as
  pending.

## Use

The test command, which CI runs through `.ci/run`, is

    make test

It checks the kit derivation, runs `signoff run signoff/rhea_atu.toml
--only lock,design,bench,coverage,mutants`, the flow through global
placement with the floorplan and scan checks and the floorplan
self-test, equivalence of that netlist to the RTL, and `signoff run
--early` on the placed DEF (13 min 41 s on 7 threads at commit 5228e76,
with an empty HOME, run 9). `make place`, `make route` and `make final` take
the design further, `make` builds the hand-off views with their
manifest, and `make signoff` rebuilds everything, runs the project's
checks and the whole sign-off (40 min on 8 threads from empty, run 7).
`make release` does the same under the sign-off command's release bars
and runs the protocol models (`make model`, needs rumur) with it
(40 min 23 s on 8 threads from empty, run 8). `make congestion`, `make path-classes` and
`make pin-current` give the routing, timing and supply figures of the
records. Everything is rebuilt from the committed files into `build/`.

## Tools

Required: the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` (with their
versions and the step each runs), OpenROAD, KLayout with its Python
module, Verilator, Tcl with tcllib, and rumur for `make model`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, protocol models |
| `rtl/`, `sram/` | RTL and the SRAM behavioral models |
| `model/`, `tb/` | reference model, Murphi models, testbench |
| `constraints/` | SDC of the func and shift modes |
| `kit/`, `tests/kit/` | seven-layer kit derivation and its check |
| `flow/`, `checks/` | layout stages and the project's own checks |
| `tools/` | tool command lines, synthesis script, hooks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table and run records |
