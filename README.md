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

The block is **signed off**: `make signoff` on a clean checkout at
commit b45d123 rebuilt it to GDS, ran the project's own checks and gave
SIGNOFF PASS in the modes func and shift at SS, TT and FF (run 6 in
`runs/`). Nothing is listed in `signoff/pending`.

The RTL is frozen at commit 38c89fd. From there on, an RTL change needs
a reason from a report, a review or a failing test, recorded in `runs/`.

## Targets and results

Figures come from run 6 in `runs/` (`make signoff` on a clean checkout
at commit b45d123), unless another run is named. Its layout is the same
as run 5's, cell for cell, so the two runs share every layout figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Translations per cycle (workload) | >= 1.4 | 1.765 (miss rate 2.45 %) | 6, bench |
| Conflict-free hit latency | <= 10 cycles | 9 | 6, bench |
| Setup WNS func, SS / TT / FF | >= 0 | +28.4 / +147.8 / +204.9 ps | 6 |
| Hold WNS func, SS / TT / FF | >= 0 | +20.3 / +13.1 / +6.2 ps | 6 |
| Setup WNS shift, SS / TT / FF | >= 0 | +707.9 / +782.5 / +825.3 ps | 6 |
| Hold WNS shift, SS / TT / FF | >= 0 | +20.3 / +13.1 / +6.2 ps | 6 |
| TNS, every mode and corner | 0 | 0 | 6 |
| Clock insertion, SS (own check) | <= 350 ps | 265.2 to 318.7 ps | 6, `make route` |
| Clock skew, SS / TT / FF (own check) | <= 80 ps | 53.5 / 41.7 / 36.3 ps | 6, `make route` |
| Static IR, VDD / VSS | <= 3 % | 1.76 / 1.80 % | 6 |
| Static IR at placement, VDD / VSS | <= 2.5 % | 2.41 / 2.39 % | 6, `make place` |
| Power, workload at TT | estimate | 76.5 mW | 6 |
| M7 / M6 grid track share | <= 30 / 12 % | 29.18 / 11.50 % | 6, `make floorplan` |
| SLVT share of cells (routed) | <= 28 % | 19.6 % | 6, `make final` |
| DRC, LVS, routing, antenna | clean | clean (deck on 64 of 320 windows) | 6 |
| M8, M9, V7, V8 shapes in GDS | none | none | 6, `make final` |
| Lines / branches covered | >= 90 % | 96.8 / 96.1 % | 6 |
| Mutants, all / control | >= 26 of 30 / 14 of 20 | 27 of 30 / 18 of 20 | 6 |
| Scan shift, 16 chains | all pass | pass (675 to 676 on clk, 89 on pclk) | 6, `make scan-shift` |
| Control outputs after reset, four-state | never X | none X | 6, `make reset-x` |
| Routed netlist equal to RTL | proved | proved (11 s) | 6, `make equiv-routed` |
| Placed instances (taps aside) | about 50,000 | 50,741 (depth 16; 49,214 at 15) | 6, `make place` |

Die 191.646 x 159.570 um, core 189.486 x 157.410 um, starting
utilization 52 % of the core for cells and macros (58.8 % by sign-off's
count). Figures that rest on the typical-only SRAM Liberty are
estimates: paths through a macro, power and IR drop.

## Open

- The slow and fast corners share one set of RC rules, because the kit
  gives one, and the SRAM Liberty is typical only: paths through a
  macro, power and IR drop are estimates.
- Sign-off's DRC deck runs on 64 of the die's 320 windows, drawn by the
  command; the other windows were not checked in run 6.
- Three of the 30 mutants (2, 13, 18) and two of the 20 in control
  logic (94, 101) survive, within the bars; `tb/README.rst` explains
  each.
- Under constant traffic the scrubber forces a read every
  SCRUB_INTERVAL - 1 cycles, which meets the interface specification's
  bound; the plan states it so.

## Use

The test command, which CI runs through `.ci/run`, is

    make test

It checks the kit derivation, runs `signoff run signoff/rhea_atu.toml
--only lock,design,bench,coverage,mutants`, the flow through global placement
with the floorplan and scan checks, equivalence of that netlist to the
RTL, and `signoff run --early` on the placed DEF (14 min on 7 threads
at commit 85e0009, with an empty HOME). `make place`, `make final` and
`make route` take the design further, `make` builds the hand-off views
and `make signoff` rebuilds everything, runs the project's checks and
the whole sign-off (about 60 min on 8 threads from empty); `make model` runs the
protocol models (needs rumur). Everything is rebuilt from the committed
files into `build/`.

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
