Both levels: full sign-off runs on the run-14 layouts
=====================================================

We ran the sign-off command in full on the routed databases of run 14 (slice 279.9 x 95.0 um, top
421.6 x 436.3 um), the slice first and then the top, each alone on the machine (``signoff run ... -j 8
--record`` for the slice, ``-j 4`` for the top). A first top run beside other jobs was ended by the
machine's memory limit in its mutant proofs (two proof processes of 15 GB each beside the run's own
15 GB), and was started again alone.

Slice
-----

The slice run took 39 minutes and 22 GB. It gave SIGNOFF FAIL with three checks failed::

    PASS  slack        54 of 54 items passed       setup +12.1 ps (func SS), hold +8.1 ps (FF)
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed         0 violations on 56 of 280 windows
    PASS  equiv, rtl, crossings, macros, routing, grid, power, electrical, sdc, constrained, exceptions
    FAIL  gatesim      22 of 24 items passed
          synth/test=mbist_fault,sram_fault=u_slice_2.u_table.u_table_hi.u_macro: expecting MBIST_FAIL bit 19
    FAIL  ir           drop/VDD: 1.2016 % (at most 1), 8.41 mV at u_buffer.u_check/u_macro (242.644, 22.56)
                       drop/VSS: 1.1161 % (at most 1), 7.81 mV at the same macro
    FAIL  clocks       slew/func/TT: 99.449 ps (at most 60), u_table.entry_predecessor[392][1]$_DFFE_PP_/CLK;
                       66 of 15998 pins over

The gate-level miss was the bench's own. The sign-off flattens the netlist and names the macro
``u_u_table.u_table_hi.u_macro``, so the macro models, which looked for a path ending in
``u_slice_2.u_table.u_table_hi.u_macro``, planted no fault and MBIST passed. The models now match
the wanted path name by name (commit bbbb5cc); the top's run below passed the same test on both
netlists.

The drop is at the check-bit register file, which sits at the south edge between two of the ten M6
supply straps. The slice's share of the drop is 1% of the supply (6.3 mV). The clock slew is on one
leaf of 25 registers of the pending table's predecessor field, driven by a BUFx6f, whose sinks are
spread across the table. Both need a new slice layout and stand in signoff/pending. Run 16 tries M6
straps at half the pitch.

Other figures of the run: clock insertion delay 301 ps at SS, skew 74.5 ps, port skew 18.1 ps, power 63.6 mW
in the workload (42.4 mW of it the macros' stated power), 67.6% utilization, 707.5 mm of wire.

Top
---

The top run took 2 hours 37 minutes, most of it in DRC (379 of 1,892 windows) and the constraint
audits, and gave SIGNOFF FAIL::

    PASS  slack        54 of 54 items passed       setup +12.9 ps, hold +5.5 ps
    PASS  bench, gatesim (24 of 24), coverage, mutants, equiv, rtl, power, grid, routing, macros,
          placement, parasitics, corners, sdc, constrained, exceptions, goals
    FAIL  structure    unread_input: 21 unread inputs not listed under [[allow]]: apb_pwdata[17] ...
    FAIL  crossings    unlisted/func: 99 crossings with no [[crossing]] entry: u_apb_bridge.acknowledge ...
    FAIL  lvs          gds/cells: sbu_slice is not drawn as in its library
    FAIL  drc          gds/cells (the same); rule/M4.S.2: 46 markers at (29.83, 122.65) and on;
                       rule/M6.AUX.3: 22 markers at (120.78, 210.08) and on
    FAIL  ir           drop/VDD: 15.115 % (at most 2), 106 mV at u_slice_0 (220.996, 62.694)
    FAIL  clocks       slew/func/TT: 80.788 ps (at most 60), u_bias_table.read_data[6][63]$_DFF_P_/CLK;
                       port_skew/func/SS/core_clk: 0.05289 ns (at most 0.04165) at one bias-table register
    FAIL  electrical   slew/func/SS: 28 pins over; worst output16197/A 0.4498 ns (at most 0.2)
    FAIL  levels       the slice's own run says FAIL

Causes and what followed:

- structure and crossings: the top's settings lacked the interface's unused inputs and the APB
  bridge's crossings (request, acknowledge and core-running flag synchronized; address, data and
  status held and qualified by them). Both are listed since commit 82cb02c.
- lvs and the gds/cells item of drc: the GDS stream read the slice's abstract into the slice's cell
  and then added the slice's GDS, so the cell held the abstract's blockages on top of its drawing,
  and every standard cell took a second copy of its shapes. Emptying the slice's cell (commit 7c70b85)
  was not enough: a partial run (15b) still found the slice differing from its library, and a count
  of shapes by layer showed twice the slice's own on every cell layer. Since commit 083c1ed the
  slice's GDS comes in as a cell of its own and replaces the cells that the top already holds; the
  counts then match on every layer, and ``signoff run --only lvs,crossings`` (15c) passed LVS on the
  top's GDS streamed again from the run-14 DEF. DRC has not been run on that GDS. The M6 bends over
  slice 1 are likely the same overlap; the M4 spacing markers beside the bias macros' column are not
  yet explained.
- crossings after the entries: the APB bridge passes; the reset crossing fails because the sign-off
  traces ``core_rst_n`` to the slices' ``core_rst_n`` pins and cannot see the register behind them.
- ir: every top cell reads at most 5% below the supply, but each slice draws its whole current at one
  node on M1 near its middle (u_slice_0 at 221.0, 62.7), where the drop reaches 15%. How the slice's
  current enters the top's grid has not been analysed yet.
- electrical: the last flop of each of the top's scan chains drives the long wire to its scan output
  buffer at the south edge with no repeater; the flow's repair does not reach these nets.
- clock tree: insertion delay 611 ps at SS (the mean arrival at the top's registers, balanced
  against the slices' own 301 ps behind their clock pins), skew 76.1 ps.
- clocks: 57 bias-table read-data registers sit on leaves of 80.8 ps slew at typical, and one
  compare register on a port path is clocked 52.9 ps from the mean, against 41.7 ps.

Flat timing
-----------

``make flat-timing`` on the two runs' netlists and parasitics (each slice copy's SPEF under its
instance path) passed in every mode at the slow and fast corners, in 2 minutes:

=====  ======  ==============  =============
mode   corner  setup WNS (ps)  hold WNS (ps)
=====  ======  ==============  =============
func   SS      +22.4           +17.4
func   FF      +214.9          +5.1
shift  SS      +129.2          +17.4
shift  FF      +451.2          +5.1
mbist  SS      +22.4           +17.4
mbist  FF      +214.9          +5.1
=====  ======  ==============  =============

The hold misses of run 13 on scan inputs (-10.6 ps) came from the top's stand-in parasitics, which
the flat run no longer uses. The same run measured the delay that the top takes beyond each slice
port group, from which the slice's budgets are now derived (see the specification's port budgets).
The slice of run 14, built against 0.45 outside, misses those budgets: ``signoff run --only
slack,electrical,corners,parasitics`` gave -126.4 ps at SS from ``snp_valid`` to the enables of the
snoop queue's 56 payload flops, and -11.4 ps at TT from ``disp_valid`` to the dispatch queue's clock
gate. Not re-run after the fixes: the top's DRC, LVS, structure and crossings (a partial run of the
last three was started with this record), and the slice's gate-level runs.

``runs/signoff.csv`` is written by ``signoff run --record`` from these runs (the slice's timing
figures from the run at the derived budgets).

CI
--

The README's test command ran from a clean clone of commit 94670c7 with an empty HOME and an empty
build folder beside these runs, and passed in 43 minutes (exit 0): lock, design, bench, coverage and
mutants at both levels, both layouts to GDS with the routing gate, the early sign-off of both placed
DEFs, the project's checks with their self-tests, and both equivalence proofs with the self-test. Its
synthesized netlists and final DEFs are bit for bit those of run 14, so the committed flow, with
synthesis and layout at 0.45 outside every slice port, rebuilds the layouts signed off here.

``runs/sbu_slice_final.png`` is drawn by ``make build/sbu_slice/6_final.png`` (``flow/picture.tcl``)
from the run-14 slice.
