Both levels: derived budgets, a denser grid at the macros, and the slices' reset
==============================================================================

Run 17a: the layouts of run 14 on a new machine
-----------------------------------------------

Both levels were rebuilt from commit 180139b, with eight threads, on a replaced machine. Every stage
gave run 14's figures again (slice final +8.2 ps setup, +8.8 ps hold, 67.6%; top final +19.0 ps,
+5.4 ps). Partial sign-off runs on them found the causes of four open items:

- Slice IR drop. The drop analysis takes each macro's current at one node and joins it to the grid
  where the macro's supply pins meet it. Of the slice's 8.4 mV, the register file's node alone
  dropped more than 4 mV below every other pin, because its 6.6 mW reaches its 8.36 um wide rails
  through three M5 straps at 2.7 um.
- Top IR drop. The slices drew their current through M7 straps that reach M8 only every 50 um.
  The bias macros, which the slices' drop had hidden, dropped 21.2 to 36.8 mV (3.0% to 5.3%) with
  their 7.4 mW each. A partial run on the top counted the slices at 0 W, so only the bias macros
  show there.
- Clock slew. The leaves that take an SRAM clock pin were the slow ones at both levels: the pin
  loads its leaf with 25 fF, like about 40 register clock pins, and the leaf buffer (BUFx6f in the
  slice) was sized before the pin joined.
- Top scan-output slew. The scan chains are reordered leaf by leaf after the tree is built, which
  gives each chain a new last flop, and nothing repaired the wire from it to the scan-out port
  buffer at the south edge any more (up to 778 ps at global route).
- Top reset crossing. Synthesis builds the test-mode bypass in front of each slice's reset pin as
  one OA222 with a redundant term, ``(~t | p)(t | q)(p | q)``, so in functional mode the raw
  ``core_rst_n`` still reaches the slice's pin through ``p | q``::

      FAIL  crossings  reset/core_rst_n: core_rst_n reaches u_slice_0.core_rst_n, which is no
                       flip-flop, ... and 1 more

  Keeping the synchronizer's hierarchy did not help: synthesis builds its own bypass the same way.

Flow analyses of our own, outside sign-off: the drop at the macros' nodes with only the macros'
power set, on the floorplan databases, for each grid variant (the layout tool's analyze_power_grid, with the
sign-off's layer resistances), and the delay outside the slice at each valid input, from the top at
global route on the slice's views with placement estimates.

===========================================  ==============  ==============
macro node drop, macros' power only          before          after
===========================================  ==============  ==============
slice register file (6.6 mW)                 9.1 mV          4.1 mV
slice SRAMs (3.5 mW)                         1.8 mV          1.8 mV
top bias macros (7.4 mW)                     up to 40 mV     up to 7.4 mV
top slices (63.6 mW)                         up to 50 mV     6.6 mV (*)
===========================================  ==============  ==============

(*) The sign-off's analysis of the routed top gave 40.1 mV there (below).

Before the register-file grid, halving the slice's M6 pitch everywhere (run 16's change) took the
register file only from 9.1 to 7.9 mV, and a slice built with it did not route (123 markers west
of the register file, after 23 router iterations). The top's drop fell most with M8 at 10.8 um
(slices from 50 to about 6 mV); for the bias macros, M5 at 1.08 um over them and M6 at 5.4 um in the strips
took the rest (13.3 to 7.4 mV).

Run 17: changes
---------------

- Slice outline: sized with 16% growth of the synthesized cells counted, 305.856 x 95.04 um; the
  top is 447.552 x 436.32 um.
- Slice constraints: synthesis and layout use the derived budgets of run 15, and each valid input
  has 0.40 of the period outside, after it measured 0.25 (``disp_valid``), 0.21 (``snp_valid``) and
  0.35 (``cpl_valid``). With the group's shares the slice missed at ``disp_valid`` by 78 ps, at the
  dispatch queue's clock gate, and then at ``cpl_valid`` by 2 ps.
- Slice grid: the register file has its own M5 straps at 1.08 um.
- Top grid: M8 at 10.8 um, M6 at 5.4 um in the strips, M5 at 1.08 um over the bias macros.
- Clock tree, both levels: every leaf buffer that takes an SRAM clock pin becomes BUFx16f.
- Clock-tree stage, both levels: repair_design after the scan reordering. Run again after global
  routing at the top, it buffered 21,225 nets that cross the slices (22,614 buffers), and it now
  runs there only at a level without hardened blocks.
- RTL, after the freeze: the top drives each slice's reset pin from its register copy in every
  mode. The slice registers the reset again and has no bypass of its own, so the tester reaches both
  registers through the chains. The top's bench passed 16 of 16 items on the change.

Run 17: layout
--------------

=================  ==========  ==========  ==========  =======  ===========
slice stage        WNS (ps)    hold (ps)   cells       SLVT     utilization
=================  ==========  ==========  ==========  =======  ===========
placement          -0.8        -2.7        60,946      8.3%     59.7%
clock tree         +12.6       +7.0        65,759      8.8%     61.2%
global route       +16.0       +9.4        67,652      8.8%     61.9%
final              +17.9       +8.1        67,652      8.8%     61.9%
=================  ==========  ==========  ==========  =======  ===========

=================  ==========  ==========  ==========  =======  ===========
top stage          WNS (ps)    hold (ps)   cells       SLVT     utilization
=================  ==========  ==========  ==========  =======  ===========
placement          +77.2       +1.0        54,116      6.4%     68.6%
clock tree         +10.7       +4.9        60,008      4.7%     68.9%
global route       +36.0       +5.4        63,649      5.0%     69.3%
final              +24.1       +3.5        63,649      5.0%     69.3%
=================  ==========  ==========  ==========  =======  ===========

Both routed with no router marker. The top holds 8,578 hold buffers, against 16,805 in run 14 and
11,416 in run 16's first top. The slice's route stage was run again with the final route script
and gave the same DEF, bit for bit.

Run 17: sign-off
----------------

Slice, full run in every mode (``signoff run signoff/sbu_slice.toml --record``, 2 h 37 min beside the
top's runs). Every check passed but one, and three failed on their stale pending rows::

    SIGNOFF FAIL sbu_slice (not signed off): 23 passed; failed: ir, slack, clocks, electrical



- electrical: two clock-leaf buffers drive 25 pins against the fanout of 24 that the constraints set,
  in every mode and corner. Both are leaves that took an SRAM clock pin after the tree had filled
  them: ``clkbuf_leaf_104_core_clk`` (23 registers and the register file's two clock pins) and
  ``clkbuf_leaf_275_core_clk`` (24 registers and a pending-table macro). The tree stage must pick
  the nearest leaf with room for the pins. Not fixed in this run.
- slack, ir and clocks failed only on their pending rows, under which nothing failed any more; the
  rows are removed.

The clock slew at typical is 48.2 ps at most (limit 60 ps, 99.4 ps in run 15), and the port-register
skew 19.1 ps at SS (limit 41.7 ps). Mutants: 28 of 30 and 18 of 20 caught. The four survivors are listed as weaknesses of the bench: the
slice's idle output stuck at ``input_empty && !table_busy`` = 1, the pending table's write-busy term
stuck at 0, the stage-2 operation register's load condition stuck at 1, and the wake-up set match stuck
at 0. None has a better test yet.

======================================  ==================  ==================
slice figure                            run 15 (run 14)     run 17
======================================  ==================  ==================
setup slack, SS                         +12.1 ps at 0.45    +20.2 ps at the
                                                            derived budgets
hold slack, FF                          +8.1 ps             +7.8 ps
static drop, VDD / VSS                  1.20% / 1.12%       0.68% / 0.57%
utilization after routing               67.6%               61.9%
gate-level runs                         22 of 24            24 of 24
======================================  ==================  ==================

Top. The top had no whole run. DRC and LVS ran on its GDS in one run, and every other check but
mutants and DRC in a second, so that both could go beside the slice's run. At 00:34 both were ended by a
memory guard of our own, which was meant to stop only an earlier partial run and matched these as well:
the DRC had run for two hours and not finished, and the second run had reached its drop analysis. What
had finished passed::

    PASS  lvs          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  crossings    8 of 8 items passed
    PASS  lock, size, structure, design, equiv, placement, rtl, coverage, grid, power

The crossing check now passes with the slices' reset taken from registers. Two more partial runs were
started afterwards: the timing checks, and power with drop. From their reports, before the checks
reported: setup +506 ps at SS in func on the top's own paths, hold +7.6 ps at TT, and two electrical
misses. The leaf buffers that took the bias macros' clock pins drive 25 or 26 pins (six of them,
against 24), and two INVx1 cells drive nets at up to 213.7 ps of slew (against 200 ps). The scan
outputs' slew of run 15 (0.45 ns) is gone. The drop with the slices' current left out, because the
slice's own run had not finished when power was computed, is 10.5 mV (1.50%) at most, in the west
strip beside the bias macros, which drop 5.4 to 9.3 mV. A third partial run, with each slice at the
63.7 mW of its own run, gives 33.5 to 40.1 mV (5.7%) at the slices' nodes on VDD and 37.8 mV (5.4%) on VSS. Our floorplan-stage
model of the same grid gave about 6.6 mV there, and the difference is not explained yet. The timing
reports give, in func and shift, setup +506 ps at SS and hold +5.1 ps at FF; mbist had not been timed
when this was written.

Flat timing (``make flat-timing``, the slice's sign-off parasitics for each copy and the top's run):
every mode passes at SS and FF, setup +31.8 ps and hold +5.0 ps. The valid inputs take 0.38
(``disp_valid``), 0.30 (``snp_valid``) and 0.35 (``cpl_valid``) of the period outside, within their
0.40. ``cpl_credit`` takes 0.35 against its output budget of 0.30 (run 15 measured 0.24), so the
slice's budget there is 40 ps short on this layout, although the path passes flat. Its cause is not
analysed yet.

Not done in this run: a whole sign-off run of the top, the top's mutants, and the unit's own Liberty
views.

Weaknesses found on the way and not yet mended: in the flip run, the clean check after the flip with
many writes outstanding looks at a region other than the one written, so it covers no written line;
the scoreboard's list of writes ahead of a snoop holds only issued writes, so a snoop answered early
past blocked writes is caught only by the directed sequence of the ordering run; and in the mbist run a
write taken as MBIST starts is caught by the refused-or-ran check, not by its data, whose flit leaves
before the slices' test phase.
