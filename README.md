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

The block is **not signed off**. The whole sign-off run on the routed
layout gives SIGNOFF OPEN: every check passes except mutants (25 of 30
caught, 26 needed), which is listed in `signoff/pending`.

The RTL is frozen at commit 38c89fd. From there on, an RTL change needs
a reason from a report, a review or a failing test, recorded in `runs/`.

## Targets and results

Figures come from run 5 in `runs/` (the whole sign-off run at commit
319de0f, layout rebuilt from an empty build folder), unless another run
is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Translations per cycle (workload) | >= 1.4 | 1.765 (miss rate 2.45 %) | 5, bench |
| Conflict-free hit latency | <= 10 cycles | 9 | 5, bench |
| Setup WNS func, SS / TT / FF | >= 0 | +28.4 / +147.8 / +204.9 ps | 5 |
| Hold WNS func, SS / TT / FF | >= 0 | +20.3 / +13.1 / +6.2 ps | 5 |
| Setup WNS shift, SS / TT / FF | >= 0 | +707.9 / +782.5 / +825.3 ps | 5 |
| Hold WNS shift, SS / TT / FF | >= 0 | +20.3 / +13.1 / +6.2 ps | 5 |
| TNS, every mode and corner | 0 | 0 | 5 |
| Clock insertion, SS (own check) | <= 350 ps | 265.2 to 318.7 ps | 5, `make route` |
| Clock skew, SS / TT / FF (own check) | <= 80 ps | 53.5 / 41.7 / 36.3 ps | 5, `make route` |
| Static IR, VDD / VSS | <= 3 % | 1.76 / 1.80 % | 5 |
| Static IR at placement, VDD / VSS | <= 2.5 % | 2.41 / 2.39 % | 5, `make place` |
| Power, workload at TT | estimate | 76.5 mW | 5 |
| M7 / M6 grid track share | <= 30 / 12 % | 29.18 / 11.50 % | 5, `make floorplan` |
| SLVT share of cells (routed) | <= 28 % | 19.6 % | 5, `make final` |
| DRC, LVS, routing, antenna | clean | clean (deck on 64 of 320 windows) | 5 |
| M8, M9, V7, V8 shapes in GDS | none | none | 5, `make final` |
| Lines / branches covered | >= 90 % | 96.8 / 96.1 % | 5 |
| Mutants, all / control | >= 26 of 30 / 14 of 20 | 25 of 30 / 16 of 20 | 5 (open) |
| Scan shift, 16 chains | all pass | pass (675 to 676 on clk, 89 on pclk) | `make scan-shift` at 319de0f |
| Control outputs after reset, four-state | never X | none X | `make reset-x` at 319de0f |
| Routed netlist equal to RTL | proved | proved (11 s) | `make equiv-routed` at 319de0f |
| Placed instances (taps aside) | about 50,000 | 49,172 | 2 |

Die 191.646 x 159.570 um, core 189.486 x 157.410 um, starting
utilization 52 % of the core for cells and macros (58.8 % by sign-off's
count). Figures that rest on the typical-only SRAM Liberty are
estimates: paths through a macro, power and IR drop.

## Open

- Mutants: 25 of 30 caught over all modules (26 needed); survivors are
  listed in `signoff/pending` and need better tests.
- The slow and fast corners share one set of RC rules, because the kit
  gives one.

## Use

The test command, which CI runs through `.ci/run`, is

    make test

It checks the kit derivation, runs `signoff run signoff/rhea_atu.toml
--only lock,design,bench,coverage,mutants`, the flow through global placement
with the floorplan and scan checks, equivalence of that netlist to the
RTL, and `signoff run --early` on the placed DEF. `make place`, `make
final` and `make route` take the design further; `make model` runs the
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
