Slice and top: SRAM clocks on gated leaves
==========================================

Sign-off of the routed slice failed equivalence against both the synthesized netlist and the RTL on
three macro clock pins, and the gate-level simulation of the final netlist sent every flit with its
poison bit set::

    fail macros: 3 of 1204 macro inputs differ from the synthesised netlist:
      u_table.u_table_lo.u_macro/clk, u_table.u_table_hi.u_macro/clk, u_buffer.u_data_hi.u_macro/clk

The clock stage takes the SRAMs' clock pins off the clock net for the tree build and hangs each on
the leaf net of the nearest register afterwards. The nearest register was any scan flop, gated or
not. Tracing each pin back to ``core_clk`` in the routed database showed three of them behind a
clock gate of the dispatch queue::

    u_buffer.u_data_hi/u_macro/clk: clkbuf_leaf_34__14542_ <- ... <- clkbuf_0__14542_
      <- u_input.u_disp_queue.g_entry[7].g_gated.u_gate.u_icg (ICGx1) <- clkbuf_leaf_2_core_clk
      <- clkbuf_1_0__f_core_clk <- clkbuf_0_core_clk <- core_clk
    u_table.u_table_hi/u_macro/clk: ... <- u_input.u_disp_queue.g_entry[0].g_gated.u_gate.u_icg ...
    u_table.u_table_lo/u_macro/clk: ... <- u_input.u_disp_queue.g_entry[7].g_gated.u_gate.u_icg ...

Those macros were clocked only when one queue entry loaded, so the write-buffer half stored stale
data and the check bits no longer matched it. The top's routed database had the same fault on two
bias-table macros (``u_bias_table.g_macro[6]`` and ``[7]``).

The clock stage now takes only registers whose clock pin reaches ``core_clk`` through buffers and an
even number of inverters, and hangs each SRAM on the nearest of those leaves. It then traces every
SRAM clock pin again and stops the run if any path holds another cell or ends at another port. The
routing gate repeats that trace on the routed database.

==========================  ======================  ======================
SRAM clock pins             before                  after
==========================  ======================  ======================
slice, behind a clock gate  3 of 6                  0 of 6
top, behind a clock gate    2 of 8                  0 of 8
==========================  ======================  ======================

Not checked here: sign-off's equivalence and gate-level simulation on the new databases. The trace
covers the drivers of each pin, not the timing of the new leaves.
