Slice: first placement of the full RTL
======================================

The first complete slice RTL (45,900 cells, 12,867 registers, 13,335 um2 with the macros) was
synthesized and placed on the slice floorplan: 243.6 x 99.4 um, the five macros in one row above
the middle, 64.7% utilization after repair. With ideal clocks the slow corner missed by 33 ps on
19 endpoints.

Worst paths (slow corner, ideal clocks)::

    u_buffer.u_check.u_macro/wdata_in[29] (fakeregfile_64x64)  758.00  791.24  -33.24 (VIOLATED)
    u_builder.ecc_poisoned$_DFF_P_/D (SDFHx3_ASAP7_75t_R)       769.42  796.00  -26.58 (VIOLATED)
    u_table.b_wake_way[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)      779.34  789.16   -9.81 (VIOLATED)
    u_builder.egr_flit[4]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)        769.74  779.24   -9.50 (VIOLATED)

The first path starts at ``u_input.u_disp_queue.count[0]``, selects the queue's head through a
512-bit read mux, encodes it in ``sbu_ecc_encode`` and ends at the register file's write data,
which asks 50 ps of setup. The second runs from ``u_buffer.read_data`` through the syndrome and
the double-error tree of ``sbu_ecc_correct`` to ``u_builder.ecc_poisoned``. Both are logic depth
within one cycle, not wire: the floorplan was left as it was and both paths were reported to the
RTL owners.

The hold report of the fast corner comes with STA-1122 on the RVT XOR and XNOR cells: the kit's
fast RVT SIMPLE library (the file dated 211120 holds a library named 250407) lacks a timing group
that the slow one has, and the timer passes that group by. We name every library by its full file
name in synthesis and layout, so the set read is fixed, and leave the warning standing.

The next RTL drop (same outline) placed at +3.9 ps with no failing endpoint.

=========================  ==========  ==========
Figure                     RTL 1       RTL 2
=========================  ==========  ==========
WNS, slow, ideal (ps)      -33.2       +3.9
TNS (ps)                   -225.9      0
hold, fast (ps)            -10.5       -10.2
cells after repair         53,707      53,076
SLVT share                 11.2%       6.9%
=========================  ==========  ==========

Not checked here: routing, parasitics and the clock tree; the placement numbers have ideal clocks.
