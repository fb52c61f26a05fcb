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

The block is **not signed off**: the whole sign-off run has not been
made yet, and the items in `signoff/pending` are open.

## Targets and results

Figures come from the runs in `runs/` at commit fc78e9d, except the two
bench figures, which come from `make function` on the same RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Translations per cycle (workload) | >= 1.4 | 1.785 | bench, workload run |
| Conflict-free hit latency | <= 10 cycles | 9 | bench, latency run |
| Setup WNS, func, SS (routed, estimate) | >= 0 | +5.6 ps | runs 3 |
| Hold WNS, FF (routed) | >= 0 | +3.8 ps | runs 3 |
| Clock insertion, SS | <= 350 ps | 318 ps | runs 3 |
| Clock skew, SS | <= 80 ps | 62.8 ps | runs 3 |
| Static IR at placement (VDD / VSS) | <= 2.5 % (3 % at sign-off) | 2.42 / 2.40 % | runs 2 |
| M7 / M6 grid track share | <= 30 / 12 % | 29.22 / 11.48 % | runs 2 |
| SLVT share of cells | <= 28 % | 15.3 % | runs 3 |
| Router DRC markers | 0 | 0 | runs 3 |
| M8, M9, V7, V8 shapes in GDS | none | none | runs 3 |
| Starting utilization | 52 % | 52.0 % | runs 2 |
| Placed instances (taps aside) | about 50,000 | 49,172 | runs 2 |

Die 191.376 x 159.840 um, core 189.216 x 157.680 um. Figures that rest
on the typical-only SRAM Liberty are estimates.

## Open

- The whole `signoff run` on the routed layout has not been made.
- Mutants: 23 of 30 caught (26 needed), see `signoff/pending`.
- The scan shift simulation, the four-state reset simulation, the
  hand-off views and equivalence of the routed netlist are not built.

## Use

The test command, which CI runs through `.ci/run`, is

    make test

It checks the kit derivation, runs `signoff run signoff/rhea_atu.toml
--only lock,design,bench,mutants`, the flow through global placement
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
