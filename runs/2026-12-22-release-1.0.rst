.. ------------------------------------------------------------------
.. 2026-12-22-release-1.0.rst  Release run of rhea_atu 1.0
.. ------------------------------------------------------------------

==========================
Release run, rhea_atu 1.0
==========================

1 Run
=====

Run 8 is ``make release`` on a fresh clone at commit c71e5bf, the
release commit, with an empty build folder and eight threads on eight
pinned cores. It rebuilt the block to GDS, ran the protocol models and
every project check, then ``signoff run signoff/rhea_atu.toml
--release``, where nothing may stand open, and summed the supply
current at the pins from that run's IR analysis. The hand-off views and
their manifest were built in the same run from the routed database that
sign-off read. It took 40 min 23 s in all.

The sign-off summary reads:

::

    PASS  slack        45 of 45 items passed, 259 s
    PASS  crossings    8 of 8 items passed, 356 s
    PASS  ir           2 of 2 items passed, 1646 s
    PASS  gatesim      24 of 24 items passed, 1653 s
    PASS  drc          3 of 3 items passed, 1681 s
    PASS  mutants      2 of 2 items passed, 1798 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rhea_atu: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The report marks the run as a release with no check left out. The five
N/A checks had nothing to judge, as in runs 6 and 7.

2 Against run 7
===============

The testbench of the release commit checks the replay and install
bounds (interface specification, sections 5.1 and 5.2). Nothing else
that the build reads changed. Synthesis gave the same netlist, and the
routed DEF and netlist equal those of runs 6 and 7, byte for byte, so
every layout figure of run 7 holds. The table gives what moved.

===================================  ==================  ==================
Figure                               Run 7               Run 8
===================================  ==================  ==================
Sign-off bars                        whole run           release
Mutants, all / control               27 of 30 /          29 of 30 /
                                     18 of 20            18 of 20
Survivors                            2, 13, 18; 94, 101  2; 94, 101
Mutant score, all                    90.0 %              96.7 %
Time from an empty build folder      40 min 39 s         40 min 23 s
Verdict                              PASS                PASS
===================================  ==================  ==================

3 Project checks
================

The project's own checks ran before the sign-off command in the same
build, and each passed, as follows.

=====================================  ===================================================
Check                                  Result in run 8
=====================================  ===================================================
Floorplan and scan check, placed       80 items, 0 failed
Floorplan self-test                    check fails on a die widened by 0.27 um
Grid track share                       M7 29.18 %, M6 11.50 %
SLVT share, routed netlist             19.6 %
GDS layers above M7                    none
Clock tree, SS                         265.2 to 318.7 ps, skew 53.5 ps
Global-route overflow                  3,061 tracks on 2,730 edges, none short of tracks
Scan shift, 16 chains                  pass, 675 to 676 flops on clk, 89 on pclk
Scan self-test                         cut chain 7 and swapped chains 3 and 12 fail
Four-state reset                       no control output X in either netlist
Reset self-test                        a cut register shows X on rsp0_valid
Routed netlist equal to RTL            proved in 10 s
Worst paths by class                   17 classes at SS and FF (section 4)
Hand-off views                         13 views, view check 0 failures
Protocol models                        messages 1,409,189 states in 26 s, pipeline
                                       701,613 states in 96 s, no error
=====================================  ===================================================

4 Worst paths by class
======================

``make path-classes`` times the routed database of the release run in
the func mode, setup at SS and hold at FF, each corner in a session of
its own with the project's extraction of that corner (the SPEF of the
hand-off views). The worst slack of each class is as follows, in ps.

================  ========  =======  ====================================================
Class             Setup SS  Hold FF  Worst setup endpoint
================  ========  =======  ====================================================
request_in        239.7     13.8     stage 0 clock gate enable, port 0
request_ready     79.9      66.1     req1_ready
stage4_macro      58.2      18.9     u_bank0/u_data0 addr_in[1]
stage5_read       617.7     159.1    u_bank0 stage5_data_word[41]
stage6_tag        88.8      11.1     u_bank1 stage6_match[0]
stage7_way        132.8     13.3     u_bank0 result[6]
stage8_response   25.4      50.4     port 0 response[47]
stage8_entry      18.6      50.6     port 0 request entry 7, stored[47]
response_out      79.7      75.5     rsp1_paddr[21]
response_ready    22.1      55.1     port 1 response[75]
north             21.6      16.3     miss-queue entry 12 clock gate enable
completion        104.1     19.1     u_migration dropped[0]
apb               5546.1    10.5     u_apb cfg_write_data[3] (pclk)
handshake         701.2     false    u_config access_data[1]
reset_assert      781.0     false    u_rst_clk bypass gate
scan_links        275.3     7.0      port 1 request entry 9, stored[49] (SI)
whole design      18.6      7.0
================  ========  =======  ====================================================

The handshake and reset-assertion bounds are set_max_delay paths, whose
hold checks the constraints declare false. The script found setup paths
and no hold path for both.

The hit path from the macro read to the east response edge is tightest
at stage 8. The macro's read data reaches the stage 5 capture
registers with 617.7 ps to spare, and stages 6 and 7 keep 88.8 and
132.8 ps. Stage 8 keeps 25.4 ps into the response register and 18.6 ps
into the request-table entries, which take the same window-added
address. The response register reaches the east pins with 79.7 ps to
spare after the 425 ps left to the chip. The worst setup path at SS runs from
a result register of bank 1 to an entry of port 0's request table:

::

    Startpoint: u_bank1/u_read/result[90]$_DFF_P_
    Endpoint: g_port[0].u_request_table/g_entry[7].stored[47]$_DFF_P_
     290.5  290.5   clock network delay (propagated)
      61.1  351.6 ^ u_bank1/u_read/result[90]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
      74.4  527.5 ^ rebuffer2684/Y (BUFx3_ASAP7_75t_SL)
      60.4  587.8 ^ _059871_/Y (OA332x1_ASAP7_75t_L)
      48.4  636.2 ^ _059880_/Y (AND4x1_ASAP7_75t_L)
      49.7  719.1 v _060671_/Y (OA331x1_ASAP7_75t_SL)
     239.3 1180.3   clock network delay (propagated)
      10.7 1163.0   clock reconvergence pessimism
     -18.7 1144.3   library setup time
             18.6   slack (MET)

It crosses from bank 1 to port 0's table in the east region, where the
congestion of run 7's record lies, and 74 ps of it is one buffer on
that crossing. The worst hold path at FF is a scan link inside the miss
queue:

::

    Startpoint: u_miss_queue/g_entry[3].stored_mapping[55]$_DFF_P_
    Endpoint: u_miss_queue/g_entry[4].stored_mapping[55]$_DFF_P_
     149.4  149.4   clock network delay (propagated)
      31.8  181.2 v .../g_entry[3].stored_mapping[55]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       0.1  181.3 v .../g_entry[4].stored_mapping[55]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     175.9  175.9   clock network delay (propagated)
     -14.2  169.7   clock reconvergence pessimism
       4.6  174.3   library hold time
              7.0   slack (MET)

The FF hold margin therefore lies on a flop's scan input, not on a
macro input, and does not rest on the SRAM model. Sign-off reads the
same path at +6.2 ps. The worst hold at a macro input is 13.4 ps at
``u_bank1/u_tag/u_sram/wd_in[104]``, and every figure at a macro pin is
an estimate, because the SRAM Liberty is typical only.

The project's extraction gives 112.6 pF of wire capacitance against
100.7 pF in sign-off's own extraction, so its worst setup at SS is
18.6 ps where sign-off reads 28.4 ps. With sign-off's parasitics, the
same script gave +28.3 ps at SS and +6.2 ps at FF on run 6's layout,
with the worst setup path then starting at a fill port input. The
hand-off views use the project's extraction, so they err on the safe
side.

5 Views and release
===================

The manifest of the views names commit c71e5bf without a mark of a
changed work tree, and gives the final DEF's sha256 as
``e360554a...2e62a``, which is the sha256 of the DEF that the sign-off
report lists among its inputs. The GDS view is a copy of the GDS that
sign-off read, with the same sha256. The integration notes take their
figures from this run.

``checks/pin_current.py`` summed the branch currents of the release
run's IR analysis that leave each M7 pin, as follows (mA).

======  =====  =====  ======  =====  ======  =========
Rail    Edge   West   Banks   East   Total   Worst pin
======  =====  =====  ======  =====  ======  =========
VDD     North  5.87   44.02   1.76   51.65   1.76
VDD     South  5.42   49.97   2.32   57.71   2.32
VSS     North  6.74   44.63   3.26   54.64   1.79
VSS     South  5.62   45.96   3.12   54.71   1.67
======  =====  =====  ======  =====  ======  =========

Each rail carries 109.35 mA in all, 76.54 mW at 0.7 V.

6 After the release
===================

The release left control mutant 101 surviving on a weak reason. Commit
5228e76 adds an install-mark phase to the miss run (``tb/README.rst``),
which changes only the testbench and the reference model. Run 9 is
``.ci/run`` on a clean clone of that commit with an empty HOME, on 7
threads. It passed in 13 min 41 s, and its function checks read:

::

    PASS  bench        16 of 16 items passed, 381 s
    PASS  coverage     3 of 3 items passed, 384 s
    PASS  mutants      2 of 2 items passed, 819 s
            note: survivor 2 (all): rtl/rhea_atu_request_table.sv:358: ...
            note: survivor 94 (control): rtl/rhea_atu_scrubber.sv:41: ...

Mutants are 29 of 30 over all modules and 19 of 20 in control logic,
and the bench figures and coverage are unchanged. The layout and the
views of release 1.0 do not depend on the testbench, so the release
stands as run 8 signed it off.

7 What was not checked
======================

The sign-off DRC deck ran on 64 of the die's 320 windows (a grid of
20 x 16) in the release run. Ten more draws on the same build
(``signoff run signoff/rhea_atu.toml --only drc --seed N``, N = 1 to 10,
each with its own folder and 2 or 3 threads, the commands that
``make drc-draws`` now holds) passed as well, each on 64 windows.
``checks/drc_windows.py`` placed every checked window on the grid by
its grid vias and counted 209 distinct windows of the 320 over the
eleven draws. The map shows the windows checked (#) and not checked
(.), north at the top:

::

    .#######......##.##.
    ########...#.######.
    #####.####...###.###
    #####.###.#.####.###
    #####.###..#####.###
    #####.####...###.###
    #####.###...########
    #####.####...#.#.###
    #####.###.#..#######
    #####.###....#######
    #####..##.#..###.###
    #####..##..#.##....#
    #####...#....###..#.
    ..#...###....###...#
    ....#....#.#####.#..
    .........#########..

The draws seldom fall on the macro columns, where the black-box macros
leave only the grid's straps and vias to check, and on parts of the
south strip, so 111 windows were not checked by the deck. The slow and
fast corners share one set of RC rules, because the kit gives one. The SRAM Liberty is typical only,
so paths through a macro, the power and the IR drop are estimates, and
the hand-off Liberty carries the same limits. Only static IR drop was
analysed, without a dynamic or electromigration check. Hold at SS,
setup at FF and TT and the shift mode are not part of the path-class
report (sign-off times all of them). The install-mark phase of run 9
marks only the entry four places from the waiting install.
