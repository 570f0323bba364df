Slice: first full sign-off run
==============================

We ran the sign-off command in full on the slice's routed database of run 08 (commit
1710d11 for the layout, with the RTL of that commit), with four cores. It read the
layout, extracted it and ran for 53 minutes before the run was ended by the machine's
memory limit while a mutant analysis of another run held 32 GB beside it. The clock,
constraint and goal checks had not reported by then, so they count as not run.

These passed::

    PASS  size         2 of 2 items passed        note: the design has 46220 of the 130000 cells planned
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    4 of 4 items passed
    PASS  macros       11 of 11 items passed
    PASS  slack        54 of 54 items passed
    PASS  corners      14 of 14 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed        note: the deck ran on 52 of the die's 260 windows

and these failed::

    FAIL  equiv        macros: 3 of 1204 macro inputs differ from the synthesised netlist:
                       u_table.u_table_lo.u_macro/clk, u_table.u_table_hi.u_macro/clk,
                       u_buffer.u_data_hi.u_macro/clk
    FAIL  rtl          the same three clock pins, and 1038 registers undecided behind them
    FAIL  gatesim      final netlist: every flit carries the poison bit
    FAIL  electrical   port_buffers: 90 ports meet logic with no buffer or pad between
    FAIL  structure    unread_input: bist_cmd[13:12], cpl_payload[23:21] and three more
    FAIL  bench        test=flip (fixed since, in commit 43a0eaf)
    ERROR power, ir    the workload fails on the final netlist
    ERROR coverage, mutants   the flip run failed with no mutant on

Diagnosis. The clock-tree step hangs each SRAM's clock pin on the clock net of the
nearest register. For three macros that register sat behind a clock gate of the
dispatch queue, so the macros were clocked only while that queue entry loaded. The
equivalence check of the project found the same three pins, and the final netlist's
gate simulation shows its effect: a write-buffer macro missed its writes and the
corrector flagged every line as a double error. The fix is to take only ungated leaves
of the register tree, and to stop the run if any macro clock pin is reached through
anything but buffers and inverters. The port buffers are missing because the flow
inserts none on the slice's ports. The unread inputs are fields that the slice does not
use by design (the top two MBIST address bits and the tag's slice and source bits).

=====================  ===========================
Figure                 run 08 layout
=====================  ===========================
setup slack, all modes met (54 of 54 items)
cells in synthesis     46,220
router violations      0
DRC markers judged     0
=====================  ===========================
