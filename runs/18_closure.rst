Run 18: supply pads, clock leaves, collars and the top's hold repair
====================================================================

Run 18 rebuilt both levels with make in a worktree of the repository. The slice's layout comes from
commit 7b1366e; later commits reran its clock-tree and routing stages with identical databases, so its
final database and GDS are those of that commit's flow. The top was laid out three times (18a to 18c,
below) and its final database comes from commit a3dc8bd, which added the ECO stage. The slice's whole
sign-off ran on that database and gave SIGNOFF PASS; the top's whole sign-off run follows at the end.

Top drop at the slices
----------------------

Run 17's top dropped 40.1 mV at the slices' nodes, where our own floorplan-stage model of the same
grid gave about 6.6 mV. The difference is in the tool, not the grid. The sign-off runs OpenROAD's
drop analysis, which joins a hardened block's whole current to each of the block's supply pin shapes
at the point of the shape nearest the block's centre. Our model had run in the layout tool, whose
analysis spreads the current over the pin's crossings. Rerun with the sign-off's own analysis on run
17's floorplan, our model gave 40.1 mV as well.

The sign-off's current file shows the path. Each of the slice's nine full-width M6 straps took about
9.4 mA at x = 223.776 um (the slice's centre), 6.9 mA of it over the 1 um of strap from the M7 via at
x = 224.784 and 2.5 mA over the 9.8 um from the via at x = 213.984. At 0.38 ohm a square a 0.288 um
strap has 1.3 ohm a micron, so the segment class that carries the drop is the slice's own M6 pin
strap between the node and its nearest via, not the top's M7, M8 or M9 and not the via arrays:

::

    M6,223.7760,270.8040,M6,224.7840,270.8040,6.921e-03
    M6,213.9840,270.8040,M6,223.7760,270.8040,2.547e-03
    u_slice_2,VDD,M1,234.8200,270.0540,0.659925

The layout can change this. The slice's abstract now presents, of each M6 strap, only the stretches
under the top's M7 straps (515 pads, ``flow/supply_pins.tcl``); the rest of the strap stays inside the
M6 obstruction. The drop analysis then joins the slice's current at every pad, where the top's via
arrays land. Three grid changes were tried against the full straps first, with the sign-off's
analysis on the floorplan:

================================================================  ================  ================
top grid, analysis on the floorplan, slices and bias macros only  slices, VDD       slices, VSS
================================================================  ================  ================
run 17's grid, full-width slice straps                            33.5 to 40.1 mV   not run
M9 straps moved over the slices' centre line                      24.0 to 32.2 mV   not run
and M8 at 5.4 um                                                  23.0 to 26.2 mV   not run
run 17's grid, landing pads                                       1.8 to 2.6 mV     2.0 to 2.6 mV
================================================================  ================  ================

The first pad positions missed the VSS straps (the grid's first M7 strap over a slice is VSS, centred
on the 2.0 um offset), and the top's grid check stopped the floorplan; the second commit fixed it.

Clock leaves and collars
------------------------

- Leaf fanout. The tree stage now reads the fanout limit from the constraints and hangs each SRAM
  clock pin on the nearest ungated leaf that has room. The slice's leaves took the pins at 21 to 23
  pins, the top's at 9 to 24; two of the top's eight were 19.8 and 28.4 um from their nearest
  register, since the nearer leaves were full.
- Collars. Synthesis had folded the select of the register file's and SRAMs' control and address
  collars into an AO32 with a repeated input. The wrappers now take those terms from kept nets, and
  the collar check passes on every pin of both synthesized netlists (slice 1,134, top 592) and of the
  slice's final netlist. On the top's final netlist 5 of 592 fail: placement's timing repair rebuilt
  241 cones of logic, five of them the functional term of a bias macro's write-enable collar, now an
  AND3 with logic from in front of the wrapper. This is pending.
- MBIST mode. The mode registers drive kept nets, and the mbist constraints set the case at the
  drivers of ``bist_mode`` and ``u_bias_table.g_macro[*].bist_mode``.

Top timing and its hold buffers
-------------------------------

Run 17's top carried 8,578 hold buffers. We classified them by the start and end of each chain of
buffers in its final netlist:

====================================================  =======
chain from, to                                        buffers
====================================================  =======
input pin through its port buffer, to a top register  3,646
top register to the scan input of the next            2,629
slice output to a top register                        1,381
other                                                 922
====================================================  =======

None is set by skew at the slices' clock pins. The tree reaches each slice's pin about 250 ps before
the top's registers at SS (271 against about 520 ps), which matches the slice's own insertion delay in
its Liberty (302 to 328 ps), and the slice-to-top paths hold by 33 ps at FF on run 17's final netlist.
The input pins are the largest group: the tree clocks their registers about 75 ps before the
reference register (the one nearest the mean arrival, behind an egress queue's clock gate) at SS, and
about 44 ps after it at FF. Hold at FF then needs delay on paths with no logic, and each buffer added
for FF costs about 40 ps at SS. Repair at the clock-tree stage, on estimated wires, also saw these ends
about 80 ps worse than the routed design has them (run 17's data_pin[86] ended at +36 ps hold with
seven buffers).

The first two top layouts of run 18 missed setup after detailed routing on exactly those paths:

==============================================  ==========  =========  ===========  ==============
top layout                                      CTS hold    route      after route  hold buffers
                                                buffers     hold       setup, hold  at the end
==============================================  ==========  =========  ===========  ==============
18a, hold margin 0                              7,046       8,142      -19.7, n/a   15,188
18b, hold margin 5 ps                           8,214       6,592      -14.5, n/a   14,806
18c, margin 5 ps, only missed ends repaired     6,104       405        -16.6, -4.3  6,476
18c after the ECO stage                                                +3.8, +2.1   6,487
==============================================  ==========  =========  ===========  ==============

At a margin of 0 or 5 ps the repair also pads ends that already meet hold (7,947 buffers for two
ends that missed by 0.05 ps). Repairing only missed ends (``-hold_missed_only`` at levels with
hardened blocks) took the route stage from 6,592 to 405 buffers and the top from 14,806 to 6,487.
The 16 ends still missing then (ten setup ends from ``snp_rsp_ready`` and ``snp_req_payload``, six
scan inputs into egress queue registers at FF) were repaired by the new ECO stage on the routed
database: cells resized on the setup paths, 11 hold buffers, and 19 slew drivers sized on the extracted
wires (a partial sign-off run had found 245 ps of slew on one net, net7800 into slice 1's
``disp_payload[249]``); 73 nets were routed again with no router violation.

cpl_credit and slew
-------------------

The credit return registers now sit in small regions beside their own slice's pin; run 17 had all
four near slice 1, 210 um from slice 3's pin. The route stage's slew sizing found nothing to size on
the top of run 18; on run 17's global-route database it sized the two INVx1 drivers of the 213.7 ps
nets and nine others, and left no slew violation.

DRC
---

A DRC run on run 17's top GDS was stopped after 152 of its 396 windows, to free the machine. In those
windows the markers beyond the stock rules were M4.S.2 beside the bias macros' eastern column
(29.832 to 29.856 um), and GCUT.AUX.1, M4.W.5 and M2.A.1 along lines that the slice's own windows
show too, where its whole run passes. The M4.S.2 pairs sit between the end of a top wire on a bias
macro's signal pin and that macro's own M4 supply pin 24 nm away: 35 signal pins of
``fakeram_256x64`` lie 24 nm from one of its supply pins in the kit's LEF, under the deck's 40 nm.

Figures
-------

==========================  ==============================  ==============================
level, final                run 17                          run 18
==========================  ==============================  ==============================
slice setup, hold (flow)    +17.9, +8.1 ps                  +20.0, +8.6 ps
slice cells, utilization    67,652, 61.9%                   67,154, 62.1%
top setup, hold (flow)      +24.1, +3.5 ps                  +3.8, +2.1 ps (after the ECO)
top cells, utilization      63,649, 69.3%                   62,253, 69.4%
top hold buffers            8,578                           6,487
==========================  ==============================  ==============================

Sign-off of run 18
------------------

The slice's whole run started at commit cd64e82. Its worktree moved to commit a3dc8bd during the run,
which added testbench sequences and the MBIST fault models, so the bench, coverage and mutant checks
ran on the earlier testbench and the gate-level runs on the later one. Both versions pass::

    PASS  electrical   28 of 28 items passed
    PASS  slack        54 of 54 items passed
    PASS  clocks       15 of 15 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS sbu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

================================  ==============================  ==============================
slice sign-off                    run 17                          run 18
================================  ==============================  ==============================
verdict                           FAIL (clock-leaf fanout)        PASS
setup, hold                       +20.2, +7.8 ps                  +17.0, +6.9 ps
clock slew at typical, port skew  48.2, 19.1 ps                   48.9, 17.7 ps
static drop                       0.68% (4.7 mV)                  0.68% (4.8 mV)
power                             63.7 mW                         63.8 mW
mutants                           28 of 30, 18 of 20              28 of 30, 18 of 20 (*)
synthesized cells                 50,720                          50,944
================================  ==============================  ==============================

(*) The mutant check had started before the worktree moved and ran on the earlier testbench. A
separate mutant run of the slice on the later testbench (``--only mutants``, same draw) gave 30 of 30
and 19 of 20: the new sequences kill three of the four survivors of run 17, and the stage-2 operation
register's load stuck at 1 survives, since it only moves the write buffer's read address while the
macro is disabled.

The slice's own drop analysis feeds it over its full M6 straps, and the top's joins its current at the
pads, so the drop along a strap between two pads is in neither figure. With about 0.3 mA for each pad
and at most 5.4 um of 0.288 um strap to the nearest one, we estimate it below 1 mV.

Flat timing of the top's routed database with the slice's sign-off netlist and parasitics passes every
mode at SS and FF (setup +5.1 ps, hold +2.1 ps at FF) and now fails on port budgets, which it judges
since this run. ``cpl_credit`` fell from 0.348 to 0.238 of the period outside the slice (budget 0.30).
Three inputs of slice 3 are over: ``cpl_valid`` 0.446 against 0.40, ``h2d_credit`` 0.481 against 0.45
and ``disp_valid`` 0.405 against 0.40. Their driving registers sit near slice 1, about 210 um from
slice 3's pins, as the credit registers did; this is pending.

MBIST on the final netlists of both levels: the fault sweep flagged all 84 planted faults (a stuck
cell, a coupling fault and a decoder fault in each of the 28 macros) by the fail bit of their own macro
alone, in at most 3,557 cycles at 0.833 ns.

The top's whole run (commit a3dc8bd) had reported, when this record was written: PASS for bench
(16 of 16), gatesim (24 of 24), equiv, coverage, rtl, lvs, grid, placement, crossings and macros; OPEN
for drc (159 M4.S.2 markers, listed); FAIL for mutants, 25 of 30 caught against 85%::

    FAIL  mutants      1 of 2 items passed, 2707 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    OPEN  drc          3 of 4 items passed, 3574 s

That run ended with the session before its timing, clocks, electrical, power, ir and levels checks
reported. They were run again on the same databases in a run of their own (``--only
timing,power,ir,routing,levels,goals``, the sign-off's partial run, so no verdict), which gave::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        54 of 54 items passed
    PASS  corners      14 of 14 items passed
    PASS  power        4 of 4 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    FAIL  clocks       24 of 25 items passed
            fail pending/*: nothing fails under the pending row sbu_top:clocks: remove the row
    PASS  sdc          33 of 33 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    ERROR goals        0 of 4 items passed

The clocks check passes on the design (the only failing item is the stale pending row, since
removed); goals needs the bench's figures, which a partial run without the bench does not have. Its
figures: setup +2.2 ps (SS), hold +1.6 ps (FF), clock slew 41.4 ps at typical, clock skew 46.4 ps,
port-register skew 24.6 ps (limit 41.7 ps), power 358.3 mW (the four slices at 63.76 mW each from
their own run, the bias macros as Liberty gives them), static drop 9.93 mV (1.42%, against the top's
2% share). The mutant check on the later testbench passes at the top in CI (27 of 30 and 18 of 20),
so with the current testbench only the DRC row stays open on this layout.
