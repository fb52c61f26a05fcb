# Rhea-ATU

Rhea-ATU is the address translation and node-map unit of the router
chip. It translates global addresses from two request ports into a
physical node, a route and a 48-bit physical address, through a
two-bank, four-way node-map cache of 2,048 entries in ten SRAM macros,
with a miss queue to the table walker, a migration controller with
epoch counting, a scrubber and an APB configuration port. It is one flat
block, `rhea_atu`, in ASAP7 on the seven-layer stack (M1 to M7) at
1.0625 GHz.

![Routed layout of release 1.1](doc/images/rhea_atu_layout.png)

**Release 1.5** is tag `rhea_atu-1.5`, the commit that records run 53;
it adds the sixth level, `rhea_atu_eco3`, the **functional ECO 3** on the routed database of release 1.4 (`eco/eco3.rst`,
integration notes section 12). It repairs two faults of release 1.4
and every earlier level:

- A SCRUB_INTERVAL of 1 kept the forced scrub read in every cycle of a
  bank, and the bank then answered no new request. From ECO 3 on the
  force is never raised in the cycle after a scrub grant, so 1 acts as
  2 (interface specification, sections 5 and 9). The testbench's new
  phases fail on the release 1.4 RTL and pass on ECO 3's
  (`eco/README.rst`, section 9).
- The scan mode held scan_en at 1 by case analysis, so its arrival at
  the scan flops was timed nowhere. The ECO's scan mode
  (`constraints/rhea_atu_eco3_shift.sdc`) leaves it free and times it
  against clk with the 4 ns budget; the pclk chain takes it as a
  crossing bounded by one shift period. Setup +4,046.8 ps at SS and
  hold +22.0 ps at FF at the SE pins (project timing on the parasitics
  of run 52).

Four cells are added (an inverter and an AND gate in each bank), 14
nets rerouted, and no cell of release 1.4 is removed, moved or resized;
ports, pins, pin order, outline and clock tree are release 1.4's. Every
mask is spun. The ECO is made on release 1.4's routed database, so the
scripts of ECO 1, the spare-cell base and ECO 2 stay in the build; no
earlier script is left out of it. Run 52, the whole sign-off with `--record` on the
layout that make built from commit 0859ca9's sources, gave **SIGNOFF
PASS** (29 checks passed, nothing listed) and wrote the level's rows of
`runs/signoff.csv`. Run 53, `make eco3-release` on commit 9cfceaf (its
build folder filled from empty by make in a fresh clone of aa5e1df,
whose build inputs 9cfceaf keeps), gave **SIGNOFF PASS under the
release bars**: 30 checks passed, nothing listed in `signoff/pending`,
and the same figures and final DEF (sha256 2b6900b2...) as run 52. The
layouts it builds on equal run 46's. CI passed at 9cfceaf in 855 s
(run 54). The record is `runs/2026-12-25-eco3-release-1.5.rst`, and
the review rows H1 to H5 are in `doc/design_review.rst`, section 8.
The ECO's targets are given below.

| ECO 3 target | Limit, goal or aim | rhea_atu_eco3 (run 52) |
|---|---|---|
| Setup WNS func, SS / TT / FF | >= 0 | +31.1 / +148.4 / +206.8 ps (release 1.4: +31.1 ps at SS) |
| Hold WNS func, SS / TT / FF | >= 0; aim: 10 ps at FF | +28.9 / +22.2 / +14.2 ps |
| Setup WNS shift, SS / TT / FF | >= 0 | +686.5 / +766.4 / +809.0 ps, scan_en's paths included |
| scan_en to the SE pins, setup SS / hold FF (own timing) | >= 0, with the 4 ns budget | +4,046.8 / +22.0 ps; pclk chain +3,839.3 ps against its bound; 1.82 ns from the port to the last pin at SS |
| New ends (force registers' D), setup SS / hold FF (own extraction) | >= 0 | +189.6 / +86.7 ps |
| Conflict-free hit latency; translations per cycle | <= 10 cycles; >= 1.4 | 9; 1.765 |
| SCRUB_INTERVAL = 1, lone hit; stream (own bench phases) | answered within t + 10; every request within s + 77 | t + 9; last answer at s + 63 (release 1.4 RTL: no answer) |
| Cells added, removed, resized, moved (goals) | <= 4, 0, 0, 0 | 4, 0, 0, 0 |
| Nets rerouted (goal, from the plan's estimate) | <= 16 | 14 |
| Frozen ports, pins, pin order, outline, clock tree | unchanged | unchanged |
| Clock latency / skew / port skew; IR; power | 350 / 80 / 47.05 ps; 3 %; estimate | 262.4 / 46.2 / 30.6 ps; 1.75 / 1.80 %; 77.75 mW |
| Lines / branches; mutants all / control; gatesim | 90 %; 85 / 70 % | 96.8 / 96.2 %; 29 of 30 / 19 of 20; 24 of 24 |
| DRC, LVS, routing | clean | clean; the deck checked 227 of 320 windows over runs 52 and 53 and sixteen draws, 16 of the 18 that the ECO's cells and rerouted nets touch ((12,12) and (12,13) unchecked) |
| Antenna ratios | checked | not checked: the kit gives no antenna rules |
| Routed netlist equal to the ECO 3 RTL (own check) | proved | proved in 9 s; fails on release 1.4's netlist |
| Scan shift, four-state reset, clock tree, SLVT share, track share (own checks) | pass | pass; SLVT 20.8 %; M7 / M6 29.18 / 11.50 % |

![ECO 3's four cells (red) on the die](doc/images/rhea_atu_eco3_cells.png)

**Release 1.4** is tag `rhea_atu-1.4`, the commit that records run 46:
`make release` on a clean clone of commit 95e4bfe; the tagged commit
adds records and documents only
(`runs/2026-12-24-eco2-release-1.4.rst`). It adds the fifth level,
`rhea_atu_eco2`, the **metal-only ECO 2** (`eco/eco2.rst`, integration
notes section 11): UNCORRECTABLE_LOCATION becomes write-one-to-clear
(interface specification, section 8.1), so a read that presetn abandons
no longer loses the location. The change is made on the signed-off
spare-cell base of release 1.3.1 with eight of its spare gates (clusters
21 and 22), two moved pins and 24 rerouted nets; no cell is added,
removed, moved or resized, fill is untouched, and the clock and supply
wiring are the base's. The masks to spin are V1 to V6 and M2 to M7.
Run 46 gave SIGNOFF PASS under the release bars at `rhea_atu`,
`rhea_atu_eco1`, `rhea_atu_1120` and `rhea_atu_spare` with nothing
listed, and their final DEFs equal run 42's byte for byte. At
`rhea_atu_eco2` it gave **SIGNOFF FAIL**: 29 checks passed, and the
only failure is the frozen item layer/M1, which `signoff/pending` lists
as a `tool:` row (the release bars count a listed item as failed). The
ECO level is therefore not signed off by the command; the project's
own metal-only checks stand in for that one item (the table below and
the Open list).

| ECO 2 target | Limit, goal or aim | rhea_atu_eco2 (run 46; run 44 equal) |
|---|---|---|
| Setup WNS func, SS / TT / FF | >= 0; aim: no lower than 1.1's +27.5 ps at SS | +31.1 / +147.8 / +205.2 ps; aim met |
| Hold WNS func, SS / TT / FF | >= 0; aim: 10 ps at FF | +28.9 / +22.2 / +14.2 ps |
| Setup WNS shift, SS | >= 0 | +686.5 ps |
| New paths into the 15 changed registers, setup SS / hold FF | stated | +178.8 / +27.4 ps on the release run's parasitics; +150.8 / +28.2 ps in the project's extraction |
| Slack screen, each patch input at SS | +27.5 ps with the spares in series | worst +152.8 ps computed, +150.8 ps measured |
| Conflict-free hit latency; translations per cycle | <= 10 cycles; >= 1.4 | 9; 1.765, unchanged |
| Cells added, removed, resized, moved (goals) | 0 each | 0, 0, 0, 0 |
| Nets rerouted (goal, from the plan's estimate) | <= 40 | 24 (23 of the patch, one neighbour) |
| Frozen ports, pins, pin order, outline, clock tree, base_layers | unchanged | unchanged |
| Frozen layer M1 | unchanged | fails the release bars, a `tool:` row in `signoff/pending`: 20 VIA12 placed or removed on M1 pins count as M1 changes; the M1 mask (GDS 19/0) is unchanged (own checks below); tried again in runs 45, 46 and 57 (the last with signoff 1.6d), same 20 changes |
| Base-mask comparison against the base's reference (own check) | pass | pass, 0 differences |
| Changed GDS layers (own check) | none below V1 | 12: V1 to V6, M2 to M7; 13 of 320 DRC windows |
| Clock and supply wiring against the base (own check) | unchanged | 1,172 clock nets and VDD, VSS unchanged |
| Reserve with the used spares (own check) | pass | pass: 8 used as their rows, 1,057 as the pin rule |
| Distance to a cluster with a free spare of each type | stated | 15.1 / 21.1 um (as the base), 21.2 / 29.1 um for NOR2, AND2, AOI22, AO22 |
| LEF view against 1.1's | identical | identical byte for byte |
| Clock latency / skew / port skew; IR; power | 350 / 80 / 47.05 ps; 3 %; estimate | 262.4 / 46.2 / 30.6 ps; 1.75 / 1.80 %; 77.75 mW |
| Lines / branches; mutants all / control; gatesim | 90 %; 85 / 70 % | 96.8 / 96.2 %; 29 of 30 / 19 of 20; 24 of 24 |
| Mutants of the new clear terms (own script) | each caught | 7 of 7 caught |
| DRC windows with a change checked by the deck | all | 13 of 13, by 16 further draws (the release sample held none of them; runs 45 and 46, `runs/2026-12-24-eco2-drc-windows.txt`) |

Run 44 is the ECO's layout built by make at 46191fa's sources and its
whole sign-off with `--record` (SIGNOFF OPEN, 28 passed, frozen
layer/M1 open as the tool row); run 46 rebuilt the same layout (final
DEF sha256 33a36e9c...) and gave the same figures, with the committed
testbench patch in its bench, coverage and mutants. The worst setup
path at SS, `fill_rsp_vnode[16]` into miss-queue state, is the base's
worst path too: +31.1 ps against +34.0 ps. Every input-port path lost
2.9 to 3.0 ps, while the five worst register-to-register paths of the
report kept their slack: the port
budgets count from a register at the mean clock arrival, and that
reference moved from a register at 283.3 ps to one at 286.3 ps. The
ECO's rerouted wires changed the extraction of 37 clock nets by up to
0.26 fF; why the reference moved was not found (run record, section
6).

![ECO 2's spare cells (red) and rerouted nets (blue) on the die](doc/images/rhea_atu_eco2_reconnections.png)

**Release 1.3.1** is tag `rhea_atu-1.3.1`, the commit that records
run 42: `make release` on a clean clone of commit c97e11d; the tagged
commit adds records and documents only
(`runs/2026-12-24-spare-routed-repair.rst`, section 5). All four
configurations gave SIGNOFF PASS under the release bars with nothing
listed. It holds the same four levels as release 1.3 (tag
`rhea_atu-1.3`, run 37); only the spare-cell base's layout changed: its
flow hands the repair of the routed design to the router's own repair
of routed timing, which reroutes late nets whose wires went round, and
the base now meets its setup aim (+34.0 ps at SS in sign-off, against
release 1.1's +27.5 ps; release 1.3 had +26.1 ps). The levels:

- `rhea_atu_spare`, the **spare-cell base** (block specification
  section 13, `spare/`): the 1.1 RTL with no change, laid out afresh at
  941 ps on the 1.1 outline, pins, pin order, supply pins, grid plan
  and pin table, with a LEF view identical to that of 1.1, and a
  reserve of 55 clusters of spare cells (1,065 cells, 141.2 um2: INVx2,
  BUFx4, NAND2x1, NOR2x1, AND2x2, OR2x2, AOI22x1, OAI22x1, AO22x1,
  XOR2x1, XNOR2x1, two SDFHx1 on clk, two more on pclk in the south
  strip, TIELO and TIEHI), so that a fix found on the chip can be made
  in the metal and via masks alone. The base masks are the front-end
  layers, V0 and M1; their reference, the table of the spare cells and
  the usual views are built by make (integration notes, section 10).
- `rhea_atu`, `rhea_atu_eco1` and `rhea_atu_1120`, as released, rebuilt
  with final DEFs equal to run 26's (sha256).

| Spare-base target | Limit or aim | rhea_atu_spare |
|---|---|---|
| Setup WNS func, SS / TT / FF | >= 0; aim: no lower than 1.1's +27.5 ps at SS | +34.0 / +148.1 / +205.2 ps (project extraction: +23.7 ps at SS, path classes of run 41); aim met |
| Hold WNS func, SS / TT / FF | >= 0; aim: 10 ps at FF, spare links included | +28.9 / +22.2 / +14.2 ps (project extraction: +14.9 ps at FF) |
| Setup WNS shift, SS | >= 0 | +686.5 ps |
| Conflict-free hit latency | <= 10 cycles | 9 |
| Translations per cycle | >= 1.4 | 1.765 (miss rate 2.45 %) |
| Static IR, sign-off, VDD / VSS | <= 3 % | 1.75 / 1.80 % |
| Static IR at placement, VDD / VSS | plan gate 2.5 % | 2.40 / 2.38 % |
| Power, workload at TT | estimate | 77.75 mW |
| Clock latency / skew / port skew (sign-off) | 350 / 80 / 47.05 ps | 262.4 / 46.2 / 30.6 ps |
| Clock insertion and skew at SS (own check) | 350 / 80 ps | 266.8 to 324.1 ps, 57.3 ps |
| Global-route overflow at detailed routing | plan 0 | 341 tracks on 339 edges, none short of real tracks; no DRC marker after routing |
| SLVT share, routed (own check) | <= 28 % | 20.8 % |
| M7 / M6 grid track share (own check) | <= 30 / 12 % | 29.18 / 11.50 % |
| Die area; utilization at the floorplan | 30,581 um2; <= 53 % | 30,581 um2; 51.97 % before the reserve, 52.45 % with it |
| Frozen ports, pins, pin order, outline vs 1.1; LEF view | unchanged | unchanged; LEF view equal to 1.1's byte for byte (own check, fails on a pin moved) |
| DRC, LVS, routing, electrical | clean | clean (deck on 211 of the 320 windows over runs 40 to 42) |
| Bench, gatesim | pass | 16 runs pass; 24 gate runs pass on both netlists |
| Lines / branches covered | >= 90 % | 96.8 / 96.2 % |
| Mutants, all / control | >= 85 / 70 % | 29 of 30 / 19 of 20 |
| Cells | <= 100,000 synthesized | 44,104 synthesized, no spare among them (size counts 43,988 buffers and ties aside) |
| Reserve (own check) | 55 complete clusters, pins as the rule, inserted places kept | pass: 55 clusters, 1,065 cells, 1,890 tied inputs, 825 open outputs, 130 spare flops on their chains; fails on one input untied and on one cluster removed |
| Largest distance to a complete cluster, clk / pclk (south strip) | 15.5 um straight, 21.5 um along the axes | 15.1 and 21.1 um / 12.3 and 17.3 um |
| Base-mask reference (own check) | written; comparison seen to fail | 428,064 components, 19 base layers; passes on the base, fails on one cell moved in the DEF and in the GDS |
| One-gate fix at SS (SS Liberty) | stated | 52 to 61 ps (NAND2x1, 21 um of M3 each side) |
| Scan shift, 16 chains; four-state reset; routed netlist to RTL | pass; no X; proved | pass (685 or 686 flops on clk, 109 on pclk); pass; proved |

![The reserve of spare cells on the die](doc/images/rhea_atu_spare_cells.png)

The figures above are those of run 42, the release run, and equal run
40's whole sign-off with `--record` on the same layout (final DEF
sha256 7876b750...); the own checks are run 41's and run 42's. The
tightest classes of the base are still the response-ready and fill
port paths (+34.0 to +37.4 ps in sign-off), which a fix cannot enter
in their own stage (block specification, section 13.5). Release 1.3
had reached +26.1 ps after three attempts in the placement and tree
stages; the loss lay in the routed wires of one repeater chain across
the die (`runs/2026-12-24-spare-routed-repair.rst`, sections 2 and 4).

**Release 1.2.1** is tag `rhea_atu-1.2.1`, the commit that records run
26: `make release` on a clean checkout of commit 6e7fba7, whose build
inputs the tagged commit keeps unchanged (it adds records, documents
and comments in the start-edge sweep's make files only). It holds two grades of the block, both signed off:

- `rhea_atu`, release 1.1 below, at 1.0625 GHz. Run 26 rebuilt release
  1.0 and then ECO 1 from an empty build folder, with final DEFs equal
  to run 22's (sha256), and signed both off again with the mended
  testbench: SIGNOFF PASS under the release bars for
  `signoff/rhea_atu.toml` and `signoff/rhea_atu_eco1.toml`.
- `rhea_atu_1120`, the 1.12 GHz grade (892 ps, block specification
  section 12, `grade/`), built afresh from the 1.1 RTL with no RTL
  change, on the 1.1 outline, pins, pin order and grid plan, with a LEF
  view identical to that of 1.1. **The grade is signed off**: SIGNOFF
  PASS under the release bars with nothing listed, on a layout equal to
  run 22's (sha256 of the final DEF). Release 1.2 had left it unsigned,
  because the testbench's start-edge test never placed a request at
  stage 7 at 892 ps (design review G6); the test now times each trial
  from the clk edge that samples the APB start, and `make
  start-edge-sweep` shows it at six clk periods and eight more pclk
  phases at 892 and at 941 ps, with three planted faults caught (run 24, testbench README
  section 5.1). Its views and manifest are built from its signed-off
  database, and the integration notes give them in section 9.

Release 1.2 (tag `rhea_atu-1.2`, run 22) held the same three layouts
with the grade unsigned.

| Grade target (run 26) | Limit | rhea_atu_1120 |
|---|---|---|
| Setup WNS func, SS / TT / FF | >= 0 | +11.6 / +122.9 / +180.0 ps (project extraction: +3.8 ps at SS) |
| Hold WNS func, SS / TT / FF | >= 0 (plan 10 ps at FF) | +23.4 / +17.2 / +12.0 ps (project extraction: +12.0 ps at FF) |
| Setup WNS shift, SS | >= 0 | +726.4 ps |
| Conflict-free hit latency | <= 9 cycles | 9 |
| Translations per cycle | >= 1.4 | 1.759 (miss rate 2.67 %) |
| Static IR, sign-off, VDD / VSS | <= 3 % | 1.91 / 1.94 % |
| Static IR at placement | plan gate 2.5 % | 2.54 %, open: listed in the grade settings |
| Power, workload at TT | estimate | 81.14 mW (115.9 mA a rail) |
| Clock latency / skew / port skew (sign-off) | 350 / 80 / 44.6 ps | 261.0 / 49.0 / 36.4 ps |
| Clock insertion and skew at SS (own check) | 350 / 80 ps | 253.8 to 326.6 ps, 72.7 ps |
| Global-route overflow at detailed routing | plan 0 | 35 edges, none short of real tracks |
| SLVT share (own check) | <= 28 % | 16.7 % |
| Frozen ports, pins, pin order, outline vs 1.1 | unchanged | unchanged; LEF view identical to 1.1 |
| DRC, LVS, routing, electrical | clean | clean (deck on 64 of 320 windows; twenty draws more, 234 in all, run 29) |
| Bench, gatesim | pass | 12 runs pass at 892 ps, the migration run on the RTL and on both gate netlists included |
| Lines / branches covered | >= 90 % | 96.8 / 96.2 % |
| Mutants, all / control | >= 85 / 70 % | 29 of 30 / 19 of 20 |
| Start-edge sweep (own check, run 24) | 7 and 8 reached | 24 runs: 6 periods, 8 more pclk phases at 892 and at 941 ps, 2 with pclk on a clk edge; 3 planted faults caught at 892 and 941 ps |

![Routed layout of the 1.12 GHz grade](doc/images/rhea_atu_1120_layout.png)

Run 26 gave the grade's figures of run 22 again on the same layout
(setup and hold slacks, IR, power, clock latency, skew and port skew,
and the bench figures, read from its report). The twenty DRC draws of run
29 were made on this same layout (sha256 of the final DEF). The grade's records are
`runs/2026-12-23-grade-first-placement.rst`,
`runs/2026-12-23-grade-route.rst`, `runs/2026-12-23-release-1.2.rst`
and `runs/2026-12-24-release-1.2.1.rst` (runs 13 to 29), its plan and fixes section 12 of the block
specification, its review rows G1 to G14 in `doc/design_review.rst`,
and its integration notes section 9 of `doc/integration.rst`.

**Release 1.1** of the block is commit 3a04fc0 (tag `rhea_atu-1.1`).
It is release 1.0 with functional ECO 1, which adds the register
UNCORRECTABLE_LOCATION at 0x164 (interface specification, section 8.1).
The ECO is a script on the signed-off 1.0 database: 312 cells added, no
1.0 cell moved, resized or removed, and the outline, pins and clock tree
cells of 1.0 kept (`eco/README.rst`). `make release` on a clean checkout
of that commit rebuilt release 1.0 and then the ECO from an empty build
folder, ran every project check on both layouts, gave SIGNOFF PASS under
the sign-off command's release bars for both `signoff/rhea_atu.toml` and
`signoff/rhea_atu_eco1.toml`, and built the hand-off views and their
manifest from the ECO's signed-off database (run 11 in `runs/`). Nothing
is listed in `signoff/pending`. The chip team's notes are in
`doc/integration.rst`.

**Release 1.0** is commit c71e5bf (tag `rhea_atu-1.0`, run 8). Its RTL,
testbench and flow scripts are unchanged in release 1.1, and the
reference model holds the new register behind a setting that the 1.0
testbench leaves off. Run 11 rebuilt the 1.0 layout byte for byte in
the final DEF and netlist, and signed it off again with the figures of
run 8.

The RTL is frozen at commit 38c89fd, and the outline with it: the die
is a fixed setting of the flow, 191.646 x 159.570 um. From there on, an
RTL change comes as a functional ECO on the signed-off database, with
its RTL and testbench change as patches in `eco/`.

## Targets and results

Figures of release 1.1 come from run 11 in `runs/` (`make release` on a
clean checkout at commit 3a04fc0), those of release 1.0 from run
8, unless another run is named. The margin is that of release 1.1,
between the measured figure and the limit.

| Target | Limit | 1.1 (run 11) | Margin | 1.0 (run 8) |
|---|---|---|---|---|
| Translations per cycle (workload) | >= 1.4 | 1.765 (miss rate 2.45 %) | 0.365 | 1.765 |
| Conflict-free hit latency | <= 10 cycles | 9 | 1 cycle | 9 |
| Setup WNS func, SS / TT / FF | >= 0 | +27.5 / +148.7 / +204.7 ps | 27.5 ps at SS | +28.4 / +147.8 / +204.9 ps |
| Hold WNS func, SS / TT / FF | >= 0 | +15.8 / +11.5 / +6.2 ps | 6.2 ps at FF | +20.3 / +13.1 / +6.2 ps |
| Setup WNS shift, SS / TT / FF | >= 0 | +707.6 / +782.2 / +825.2 ps | 707.6 ps at SS | +707.9 / +782.5 / +825.3 ps |
| Hold WNS shift, SS / TT / FF | >= 0 | +15.8 / +11.5 / +6.2 ps | 6.2 ps at FF | +20.3 / +13.1 / +6.2 ps |
| TNS, every mode and corner | 0 | 0 | | 0 |
| Clock insertion, SS (own check) | <= 350 ps | 266.1 to 319.8 ps | 30.2 ps | 265.2 to 318.7 ps |
| Clock skew, SS / TT / FF (own check) | <= 80 ps | 53.7 / 41.5 / 36.2 ps | 26.3 ps at SS | 53.5 / 41.7 / 36.3 ps |
| Static IR, VDD / VSS | <= 3 % | 1.76 / 1.80 % | 1.24 / 1.20 points | 1.76 / 1.80 % |
| Static IR at placement, VDD / VSS | <= 2.5 % | 2.41 / 2.39 % (1.0 placement) | 0.09 / 0.11 points | 2.41 / 2.39 % |
| Power, workload at TT | estimate | 76.7 mW | | 76.5 mW |
| Die area | <= 30,581 um2 | 30,581 um2 | 0 (fixed outline) | 30,581 um2 |
| M7 / M6 grid track share | <= 30 / 12 % | 29.18 / 11.50 % | 0.82 / 0.50 points | 29.18 / 11.50 % |
| SLVT share of cells (routed) | <= 28 % | 19.5 % | 8.5 points | 19.6 % |
| DRC, LVS, routing | clean | clean (deck on 64 of 320 windows) | | clean |
| Antenna ratios | checked | not checked: the kit's LEFs carry no antenna rules, so neither the router nor sign-off can check them (sign-off: not applicable) | | not checked |
| M8, M9, V7, V8 shapes in GDS | none | none | | none |
| Lines / branches covered | >= 90 % | 96.8 / 96.2 % | 6.8 / 6.2 points | 96.8 / 96.1 % |
| Mutants, all / control | >= 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | 3 / 5 mutants | 29 of 30 / 19 of 20 (run 9) |
| Cells (synthesized) | <= 100,000 | 44,104 (ECO netlist) | 55,896 | 45,072 |
| Placed instances (taps aside) | about 50,000 | 51,053 (the 1.0 placement and 312 ECO cells) | | 50,741 |

The ECO's own targets are goals of `signoff/rhea_atu_eco1.toml`, set
from the estimate of the ECO plan before the run, and the frozen
figures of sign-off against the 1.0 layout met them as follows.

| ECO target | Goal | Run 11 |
|---|---|---|
| Cells added | <= 330 | 312 (39 flops, 216 logic, 15 hold and 42 scan link buffers) |
| Cells removed, resized, moved | 0 | 0, 0, 0 |
| Nets rerouted | <= 1,050 | 977 |
| Frozen: ports, pins, pin order, outline, placement, clock tree | unchanged | unchanged, but for the 39 new clock sinks |
| Worst setup at SS / hold at FF of the new paths | >= 0 | +67.5 / +10.8 ps (sign-off's parasitics) |

The cell limit is a ceiling of twice the plan's estimate of 50,000,
because synthesis settings alone move the count by about half; it is
not a target. Die 191.646 x 159.570 um, core 189.486 x 157.410 um,
starting utilization 52.01 % of the core for cells, taps and macros
(ceiling 53 %). Figures that rest on the typical-only SRAM Liberty are
estimates: paths through a macro, power and IR drop.

The project's own checks ran on both layouts in the release run and
passed as follows.

| Check | Release 1.1 (ECO layout) | Release 1.0 layout | Make target |
|---|---|---|---|
| Floorplan and scan check | 80 items, 0 failed | 80 items, 0 failed | `eco1-checks`, `place` |
| Floorplan self-test, die widened 0.27 um | | the check fails on outline/die | `floorplan-selftest` |
| Grid track share | M7 29.18 %, M6 11.50 % | same | `eco1-checks`, `floorplan` |
| SLVT share, routed netlist | 19.5 % | 19.6 % | `eco1-checks`, `final` |
| GDS layers above M7 | none | none | `eco1-checks`, `final` |
| Clock tree | pass, 10,188 clk sinks | pass, 10,149 | `eco1-checks`, `route` |
| Scan shift, 16 chains | pass, 677 to 678 flops on clk, 89 on pclk | pass, 675 to 676, 89 | `eco1-checks`, `scan-shift` |
| Scan shift self-test | | a cut and a swapped chain fail | `scan-selftest` |
| Four-state reset, synthesized and routed netlists | no control output X | no control output X; a cut register shows X | `eco1-checks`, `reset-x reset-selftest` |
| Routed netlist equal to RTL | proved | proved | `eco1-checks`, `equiv-routed` |
| Worst setup at SS / hold at FF, project extraction | +18.5 / +7.0 ps | +18.6 / +7.0 ps | `eco1-path-classes`, `path-classes` |
| Hand-off views and manifest | 13 views, view check 0 failures | 13 views, 0 failures | `eco1-views`, `views` |
| Global-route overflow | not rerun (incremental) | 3,061 tracks on 2,730 edges | `congestion` |
| Protocol models | | no error | `model` |

The ECO's record, `runs/2026-12-23-eco1-release-1.1.rst`, gives the
cells and nets that the ECO changed, a picture of its cells on the die
(`doc/images/rhea_atu_eco1_cells.png`), the frozen figures, its new
paths, every figure above before and after, and the DRC windows that
hold its changes.

## Open

- SCRUB_INTERVAL = 1 stops every new request of a bank in the released
  levels that keep the old scrubber: `rhea_atu` (1.0), `rhea_atu_eco1`
  (1.1), `rhea_atu_1120`, `rhea_atu_spare` (1.3.1) and `rhea_atu_eco2`
  (1.4). Software for them must never write 1 to the register
  (integration notes, section 12.2). `rhea_atu_eco3` (1.5) is mended.
- The same levels time no path from scan_en in any mode, since both
  modes hold it by case analysis; their constraints stay as released.
- In `rhea_atu_eco3` the hold of scan_en at the 109 SE pins of the pclk
  chain is not checked: they take scan_en as a crossing from clk, with
  no hold relation between the clocks (design review, H4).
- The ECO 3 bench's lone-hit case allows t + 10 but saw t + 9 at every
  period tried, so the end of its bound with a forced read in the hit's
  cycle is not reached; like ECO 2's, the ECO 3 bench is not in `make
  test` (sign-off compiles it in about 2,200 s), only its lock and
  design check.
- DRC windows (12,12) and (12,13), crossed by rerouted nets of ECO 3,
  were checked by none of the 18 DRC samples on its layout (runs 52 and
  53 and sixteen draws).
- Release 1.5 re-signed only its own level. The four earlier layouts
  that it is built on were rebuilt by make in run 53 with final DEFs
  equal to run 46's, but were not signed off again in this session,
  and the 1.12 GHz grade was not rebuilt.
- Antennas are not checked at any level: the kit's technology and cell
  LEFs carry no antenna rules, so the router's antenna check cannot find
  a violation and sign-off marks its antenna check not applicable. The
  chip must check the block's nets for antennas at the top level
  (integration notes, section 8.1).
- The base's global routes that detailed routing started from overflow
  on 339 gcell edges (341 tracks) against the derated capacity (plan 0), none
  short of real tracks; detailed routing ended with no DRC marker.
- ECO 2: sign-off's frozen item layer/M1 stays open as a `tool:` row
  of `signoff/pending`, so `rhea_atu_eco2` gives SIGNOFF OPEN in a
  whole run and SIGNOFF FAIL under the release bars (run 46, 29
  passed), and release 1.4 is not signed off by the command at that
  level. The item was run again in runs 45, 46 and 57 (the last with
  signoff 1.6d) and gave the same 20 changes each time. It counts each VIA12 that
  the ECO places on or takes off a cell's M1 pin (20 of them) as an M1
  change, although the via's M1 enclosure lies inside the pin; no change
  that reconnects an M1 pin can pass it. The project's base-mask
  comparison (base layers, V0 and M1 merged: 0 differences), the
  per-layer GDS comparison (M1 19/0 unchanged) and sign-off's own
  frozen base_layers item (0 changes) stand in.
- ECO 2: the bench's race sweeps use one bank and single finds, so
  "setting lost wins over clearing it" is checked only where a write of
  2 or 3 meets a find of another word while valid is 1. The sweeps take
  reads and writes to be taken at the same clk edge, which the read
  sweep measures (`eco/README.rst`, section 6).
- ECO 2: sign-off compiles the ECO bench's main process, 12.5 MB of C++
  in one file, in about 2,200 s, so `make test` leaves the ECO 2 bench
  out (it runs the ECO's lock and design check) and each sign-off of
  the ECO level takes over an hour.
- ECO 2 takes the only NOR2 pair, AND2, AOI22 and AO22 of cluster 22;
  the largest distance to a cluster with a free spare of those types
  rises from 15.1 / 21.1 um to 21.2 / 29.1 um (integration notes,
  section 11.4).
- On the base's layout sign-off's DRC deck checked 211 of the 320
  windows over its release run, its whole run and ten further draws
  (run 41, `runs/2026-12-24-spare-drc-windows.txt`); the other 109 were
  not checked.
- On two of the base's fill paths, hold buffers put in before routing
  stay where the routed design has 45 to 56 ps of hold slack through
  them at every scene (project extraction, run 39); they cost those
  paths setup but do not limit the base (record of runs 39 to 43,
  section 2).
- The base's hold at FF (+14.2 ps in sign-off) is the plan's 10 ps
  with 4 ps to spare; flat chip timing can take 4 to 6 ps inside a
  block.

- The start-edge sweep of `make test` builds the bench with Verilator
  through the simulator, not as sign-off builds it; the two builds
  placed some of the old test's requests an edge apart, for a cause not
  traced. Run 25 repeated the sweep's periods and four phases at 892
  and 941 ps in sign-off's own build, by hand, with the same distances.
  The start-edge test assumes that the unit takes a start at the pclk
  edge that ends the APB setup phase; should that change, the run fails
  for want of stage 7 or 8 (testbench README, section 7).
- The grade's static IR estimate at placement (2.54 % on VDD) misses
  the plan's gate of 2.5 %; the trials that met it overflowed the
  routing (run 13). Sign-off's routed figure is 1.94 % against 3 %.
- The grade's detailed routing started from a global route with 35
  overflowing gcell edges against the derated capacity (plan 0), none
  short of real tracks, and ended with no DRC marker; nineteen trials
  moved the residue by 15 to 80 edges without reaching zero (run 14).
- On the grade's layout the release run's DRC sample and twenty draws
  checked 234 of the 320 windows, all clean; 86 were not checked
  (`runs/2026-12-24-grade-drc-windows.txt`, run 29).

- The slow and fast corners share one set of RC rules, because the kit
  gives one, and the SRAM Liberty is typical only: paths through a
  macro, power and IR drop are estimates.
- Sign-off's DRC deck runs on 64 of the die's 320 windows, drawn by the
  command. On the 1.0 layout, run 8 and ten more draws passed on 209
  distinct windows. The ECO's cells lie in 44 windows and its rerouted
  wires reach 216; the ECO's release run and ten further draws on its
  layout checked 42 of the 44 and 144 of the 216, all clean. Windows
  (16,1) and (6,5), with 4 and 1 of the ECO's cells, and 72 windows with
  rerouted wires were not checked by the deck
  (`runs/2026-12-23-eco1-drc-windows.txt`).
- The ECO's bench never has two bad words in one read, so the order of
  a tag field before a data word and of the lower way within one read is
  not tested by simulation. It rests on the equivalence of the ECO's
  layout with the patched RTL and on the review (`eco/README.rst`).
- One of the 30 mutants (2) and one of the 20 in control logic (94)
  survive in both releases, within the bars; `tb/README.rst` explains
  both. Mutant 101 is caught by a phase that marks the entry four places
  from a waiting install; the same fault on another entry (1, 2 or 8
  places away) would not be seen.
- The project's extraction, which the hand-off SPEF and Liberty come
  from, reads about 10 ps more pessimistic at SS than the sign-off
  command's (worst setup +18.5 against +27.5 ps), so the views err on
  the safe side.
- In releases 1.1 to 1.3.1 (levels `rhea_atu_eco1`, `rhea_atu_1120`
  and `rhea_atu_spare`) an APB read of UNCORRECTABLE_LOCATION that
  presetn abandons may have cleared it, so that location is lost to
  software (interface specification, sections 8.1 and 10). ECO 2
  (`rhea_atu_eco2`, release 1.4) closes this: a read no longer clears,
  and the bench shows 18 abandoned reads leaving the location.
- When presetn abandons a write to INVALIDATE_KEY or a migration start
  that waits in the main domain, the write still takes effect, and the
  first access after presetn waits for it beyond the 17th pclk edge
  (interface specification, section 9; the 26th to the 41st edge with a
  second invalidate-all in the probe of run 56). This holds in every
  level, since no ECO patch changes the configuration unit's handshake.
  The bench's presetn run abandons no waiting write, so the
  exception is shown by that probe only, which is not kept.
- The hold margin inside the block is 6.2 ps at FF on a scan link, as in
  release 1.0; flat timing at the top that reads 4 to 6 ps worse inside
  a block leaves little of it (`doc/integration.rst`, section 1.2).
- The locked limits allow 100,000 cells where the plan estimates
  50,000. This is a ceiling, not a misstatement, and is not listed as
  pending.

## Use

The test command, which CI runs through `.ci/run`, is

    make test

It checks the kit derivation, runs `signoff run signoff/rhea_atu.toml
--only lock,design,bench,coverage,mutants`, the flow through global
placement with the floorplan and scan checks and the floorplan
self-test, equivalence of that netlist to the RTL, `signoff run --early`
on the placed DEF, and the ECO's bench on its patched sources
(`signoff run signoff/rhea_atu_eco1.toml --only lock,design,bench`),
and for the grade its lock and design check, the check that its
patched sources equal the ECO's (so the ECO's bench run covers the
grade's RTL and testbench), `signoff run --early` on the grade's
placed DEF, and the start-edge sweep of the migration run with its
self-test (`make start-edge-sweep start-edge-selftest`, about a minute,
testbench README section 5.1), and for the spare-cell base its lock and
design check and the check that its patched sources equal the ECO's,
and for ECO 2 and ECO 3 their lock and design checks (`make
eco2-design eco3-design`, on the sources patched after ECO 1's; their
benches are left out, see Open):
13 min 47 s from a clean clone of f3ce016 with an empty HOME, eight
threads on an otherwise idle machine (run 48), and 22 min 11 s for the
test set without ECO 2's check from a clean clone of 95e4bfe with an empty HOME, four
threads on five cores beside the release run (run 47; 24 min 34 s at
c97e11d in run 43), and 13 min 16 s for
release 1.2.1's test set on an idle machine with three jobs of 8
threads (run 27). `make place`, `make route` and `make final`
take release 1.0 further, and `make` builds the hand-off views of
release 1.0, the ECO, the grade, the spare-cell base, ECO 2 and ECO 3
with their manifests (`make spare`, `make eco2` and `make eco3` for one
level alone). `make signoff` rebuilds the six levels, runs the
project's checks on the six layouts (for the base also the reserve check, the base-mask
reference, the spare-cell table, the LEF comparison with 1.1 and the
fix cost; for ECO 2 the netlist patch with its comparison against the
resynthesized cones, the clock and supply wiring, the base-mask
comparison, the layer comparison, the reserve check with the used
spares, the LEF comparison and the marked spare-cell table; each with
its self-test where it judges) and the whole sign-off of the six
configurations. `make release` does the same under the sign-off
command's release bars and runs the protocol models (`make model`,
needs rumur) with it: 3 h 17 min from empty with three jobs of 10
threads on 15 cores (run 46, beside DRC draws of four threads). Where
a level fails, make stops after its verdict, so the ECO level's
pin-current and new-path reports on the release parasitics were run by
hand in run 46. `make eco2-mutants` runs the seven
mutants of ECO 2's clear terms against its bench, and `make
eco2-layer-selftest` the layer comparison on a base copy with one M1
box added. The whole, release and DRC sign-off runs
take a lock in the build folder and run one at a time, because three
side by side ran the 47 GB machine out of memory (run 18). `make
congestion`, `make path-classes`, `make eco1-path-classes`, `make
eco1-new-paths` and `make pin-current` give the routing, timing and
supply figures of the records, and `make drc-draws`, `make
eco1-drc-draws` and `make grade-drc-draws` further DRC
windows (`make spare-drc-draws` for the base, `make eco2-drc-draws` for
ECO 2). Everything is rebuilt
from the committed files into `build/`.

## Tools

Required: the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` (with their
versions and the step each runs), OpenROAD, KLayout with its Python
module, Verilator, Tcl with tcllib, flock (util-linux), and rumur (Debian package `rumur`)
for `make model`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, protocol models |
| `rtl/`, `sram/` | RTL of release 1.0 and the SRAM behavioral models |
| `eco/` | functional ECO 1, metal-only ECO 2 and functional ECO 3: RTL, model and testbench patches, netlist and layout patch scripts, ECO 2 and ECO 3 plans |
| `grade/` | the 1.12 GHz grade: make include, settings, pin table of the 1.1 layout |
| `spare/` | the spare-cell base: make include, settings, design description, reserve picture |
| `model/`, `tb/` | reference model, Murphi models, testbench |
| `constraints/` | SDC of the func and shift modes, and ECO 3's shift mode with scan_en timed |
| `kit/`, `tests/kit/` | seven-layer kit derivation and its check |
| `flow/`, `checks/` | layout stages and the project's own checks |
| `tools/` | tool command lines, synthesis script, hooks |
| `signoff/` | sign-off configuration, locked limits |
| `runs/` | run table and run records |
