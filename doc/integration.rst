===============================
Vestibule-SBU integration notes
===============================

Vestibule-SBU sits between the CXL link layer of one x16 root port (west), the coherence engine (north) and a mesh
stop (east), with APB, clocks, resets and test on the south edge. The CPU holds four copies. Each copy is one hard
block, ``sbu_top``, which contains four copies of the hardened slice ``sbu_slice``. These notes give what the unit
needs from the chip and from its neighbours. The ports, payloads and registers are specified in the Vestibule-SBU
interface, and the sizes and their derivations in the Vestibule-SBU specification.

Measured figures are from run 28, in which both levels were laid out again from the RTL of run 27 (five repairs
at the ports and registers) with a changed flow, where its column names it. A row that names an earlier run has
no run 28 figure yet. Both levels passed their whole sign-off runs on run 28. Every table of measured figures has a column that names the run, so that the
figures can be replaced by those of a later run row by row.

Outline and pins
================

.. list-table::
   :header-rows: 1

   * - Block
     - Outline (um)
     - Placed
     - Routing layers
     - Run
   * - ``sbu_top``
     - 447.552 x 436.32, core inset 1.08 on every side
     - by the chip
     - M1 to M7 for signals, M8 and M9 for power only
     - 28
   * - ``sbu_slice``
     - 305.856 x 95.04, core inset 1.08 on every side
     - four times inside the top, R0, at x = 70.848 and y = 17.28 + 103.68 s for slice s
     - M1 to M6, and the top routes over it on M7
     - 28

Pin sides by interface
----------------------

The floorplan fixes the edge of each interface. The west pins stay between y = 2 and 384.32 um, below the
keep-out, and the north pins between x = 52 and 445.55 um, east of it. Within those ranges the pins are placed
anew in every layout run, so the spans below are those of run 28 and may move. Each span runs from the first to the
last pin centre.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Ports
     - Layers
     - Span in run 28 (um)
   * - link layer
     - west
     - ``d2h_req_*``, ``d2h_data_*``, ``h2d_rsp_*``
     - M4, M6
     - y 2.0 to 384.1 (data beat y 137.8 to 263.2 with its payload at y 200.6 to 263.2, H2D response y 147.3
       to 159.8)
   * - coherence engine
     - north
     - ``snp_req_*``, ``snp_rsp_*``
     - M5, M7
     - x 61.9 to 68.7
   * - mesh stop
     - east
     - ``mesh_tx_*``, ``mesh_cpl_*``
     - M4, M6
     - y 120.2 to 287.5
   * - APB
     - south
     - ``apb_*``
     - M5, M7
     - x 2.0 to 140.8
   * - clocks and resets
     - south
     - ``core_clk``, ``apb_clk``, ``core_rst_n``, ``apb_rst_n``
     - M5, M7
     - x 112.8 to 129.9
   * - test
     - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5, M7
     - x 2.8 to 445.5

The slice's pins, which only the top's own wiring meets, are on three edges. Its north edge has none. The table
follows the slice's abstract of run 28, which is the same file as run 27's.

.. list-table::
   :header-rows: 1

   * - Slice edge
     - Pins
     - Layers
   * - west
     - dispatch, snoop, snoop response, H2D response
     - M4, M6
   * - east
     - egress, completion
     - M4, M6
   * - south
     - clock, reset, slice ID, ECC inject, status pulses, MBIST command and fail bits, scan
     - M5
   * - supply
     - VDD and VSS as 515 landing pads on the slice's M6 straps, under the top's M7 straps (Power)
     - M6

For each slice the top holds five of its registers, with the buffers that the flow added on their nets, in a
region beside the slice pin that each one serves. Every region is 8.64 um wide and 6.48 um high, centred on its pin,
on the outer side of the slice's edge. In run 28 every one of the 20 registers lies in its region, and so do the
13 buffers that the flow added on their nets.

.. list-table::
   :header-rows: 1

   * - Top register, for slice s
     - Slice pin
     - Slice edge
     - Region, from the slice's edge (um)
     - Run
   * - ``u_dispatch.disp_valid[s]``
     - ``disp_valid``
     - west
     - 2.16 to 10.8 west
     - 28
   * - ``u_h2d_merge.g_queue[s].u_queue.credit``
     - ``h2d_credit``
     - west
     - 2.16 to 10.8 west
     - 28
   * - ``u_dispatch.disp_credit_q[s]``
     - ``disp_credit``
     - west
     - 11.88 to 20.52 west
     - 28
   * - ``u_completion_router.cpl_valid[s]``
     - ``cpl_valid``
     - east
     - 2.16 to 10.8 east
     - 28
   * - ``u_completion_router.cpl_credit_q[s]``
     - ``cpl_credit``
     - east
     - 2.16 to 10.8 east
     - 28

The ``disp_credit`` pin lies 5.18 um above ``disp_valid``, less than a region's height, so its register takes the
next column out and the two regions do not overlap.

Keep-out
--------

The northwest corner of the top, x = 0 to 50 um and y = 386.32 to 436.32 um, is kept free for the die's thermal
sensor and process monitor. It touches the unit's west and north edges, so the sensor can be wired in from outside
the unit. The top has no rows there and obstructs M1 to M7 over the whole square, and no unit pin lies on the two
edges of the keep-out.

Only M8 and above may cross it. The unit's own M8 and M9 supply straps run over it, and chip wiring on M8 and above
may do the same. In the routed top of run 28 no cell, signal wire, supply wire or via below M8 lies in the keep-out,
and only the unit's M8 and M9 supply straps and the vias between them cross it.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Function and MBIST
     - Scan shift
     - Reaches
   * - ``core_clk``
     - 0.833 ns (1.2 GHz)
     - 10 ns (100 MHz), from the tester
     - everything but the APB side of the bridge
   * - ``apb_clk``
     - 10 ns (100 MHz), asynchronous to ``core_clk``
     - 10 ns (100 MHz), from the tester
     - the APB side of the bridge

The unit generates and divides no clock. Both clocks carry 25 ps of setup and 8 ps of hold uncertainty in the
constraints, which must cover the chip's jitter. The two clocks need no phase or frequency relation, because only
the bridge's request, acknowledge and core-running flag cross between them, each through a two-flop synchronizer.
No scan chain crosses between the clocks.

The external delays below count from the mean arrival of each clock at the unit's own registers, not from the pin.
A neighbour's register is assumed to be clocked at that time.

.. list-table::
   :header-rows: 1

   * - Figure, at SS
     - Value
     - Run
   * - mean arrival of ``core_clk`` at the top's port registers, after the pin
     - 618.0 ps
     - 28
   * - mean arrival of ``apb_clk`` at the APB side of the bridge's port registers, after the pin
     - 62.5 ps
     - 28
   * - mean arrival of ``core_clk`` at each slice's registers, in flat timing
     - 603.9 to 625.7 ps
     - 28

The two arrivals in the top are those that the top's whole sign-off run on run 28 counts its port delays from,
the mean over the registers on port paths (1,424 for ``core_clk``, 72 for ``apb_clk``); at TT they are 461.5 and
45.4 ps, at FF 372.4 and 35.6 ps. The arrival at the slices is the mean over each slice's 16,003 registers in flat
timing of run 28 at SS in func, lowest in slice 0 and highest in slice 3. The slices' arrivals at TT and FF are
not measured.

Port timing
===========

Every input is registered at the pin with no logic in front of its register, and every output comes straight from a
register. The two exceptions are ``h2d_rsp_ready`` and ``snp_rsp_ready``, each of which drives one hold select in
front of its output's pin register, within the same budget as the rest of its interface.

Each delay is the maximum external delay that the constraints set, for inputs and outputs alike. The minimum
external delay is 0 on every timed port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - func
     - mbist
     - shift
   * - link layer, west
     - ``d2h_*``, ``h2d_*``
     - ``core_clk``
     - 330 ps
     - 330 ps
     - 330 ps
   * - coherence engine, north
     - ``snp_*``
     - ``core_clk``
     - 380 ps
     - 380 ps
     - 380 ps
   * - mesh stop, east
     - ``mesh_*``
     - ``core_clk``
     - 420 ps
     - 420 ps
     - 420 ps
   * - APB, south
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``,
       ``apb_pready``, ``apb_pslverr``
     - ``apb_clk``
     - 4 ns
     - 4 ns
     - 4 ns
   * - scan, south
     - ``scan_in[227:0]``, ``scan_out[227:0]``
     - ``core_clk``
     - 10 ps, held still
     - 10 ps, held still
     - 4 ns
   * - scan, south
     - ``scan_in[228]``, ``scan_out[228]``
     - ``apb_clk``
     - 10 ps, held still
     - 10 ps, held still
     - 4 ns
   * - test enables, south
     - ``test_mode``, ``scan_en``
     - none
     - constant 0
     - constant 0
     - constant 1
   * - resets, south
     - ``core_rst_n``, ``apb_rst_n``
     - none
     - 833 ps to the first flops, no hold check
     - as func
     - as func

In shift the link-layer, coherence-engine and mesh ports keep their functional delays against the 10 ns period.
In func and mbist the scan pins do not move, so they get a nominal 10 ps and the wires to them keep the rest of the
period. ``test_mode`` and ``scan_en`` change only between test steps while the tester holds the clocks, and the
layout bounds their paths to 4 ns. The reset pins are asynchronous in function. In test mode they reach the top's
flops directly, so the tester must change them at least 833 ps before the next clock edge.

Every input is driven by a BUFx2_ASAP7_75t_R in the constraints, and every output drives 10 fF. The design rules are
200 ps of slew and a fanout of 24.

Link layer and coherence engine
===============================

- The link layer may send requests and data beats in either order. The unit pairs them by their order.
- After core reset the D2H, snoop and completion inputs stay not ready for the walk of the bias table, and during
  MBIST for the whole run (Vestibule-SBU specification, section MBIST). The link layer and the coherence engine must
  tolerate this, and the coherence engine's snoops wait for the whole time.
- The unit does not check cqids or snoop ids for uniqueness.
- The link layer must keep outstanding writes within what its cqids can name.

Mesh stop
=========

- Its input buffer for the unit holds 16 flits. The unit presets its credit count to 16 (MESH_CREDITS) at core
  reset, and the mesh stop must send no initial credits. STATUS[12:8] reads 16 after reset.
- It returns one credit, by one cycle of ``mesh_tx_credit``, for each flit that leaves its buffer, and never more
  credits than flits received.
- To carry one flit a cycle it must return each credit within 13 cycles of the flit at its input, counted from the
  cycle the flit is on the pins to the cycle the credit is on the pins.
- It returns the flit's 24-bit tag unchanged as the completion, on a valid/ready port. Completions may return in any
  order.

Home agent
==========

The unit sends each device write as one flit. A PUSH places the line in the hinted core's L2. A WRINV asks the home
agent to invalidate every cached copy of the line and write the line to memory. The unit answers snoops at once and
does not wait on the mesh, so the home agent must keep three rules:

- It completes the unit's writes (PUSH and WRINV) without waiting for the host access that sent a snoop to the unit.
  Otherwise a write held behind that access and a snoop waiting on the write would deadlock.
- It orders a CLEANINV after any open host access to the same line, and completes the CLEANINV only once that
  access has finished. Otherwise an access whose snoop got RSP_MISS before a flip could finish after the flip's sweep
  and leave a cached copy in a region in device bias. This cannot deadlock, because the open access waits at most
  for an RSP_DONE, which waits only for writes.
- When a snoop of a host access gets RSP_CONFLICT, the access is finished only after the RSP_DONE with the same snoop
  id. RSP_CONFLICT means that writes of the unit to the line are ordered ahead of the access, and RSP_DONE means that
  the last of them has completed. RSP_MISS means that no write of the unit to the line is ordered ahead.

CLEANINV is the flip engine's header-only request. It is ordered after every host access to the line that is open
when it arrives, and its completion must mean that every cached copy of the line is invalid and that any dirty copy
has first been written to memory. This differs from the invalidate half of a WRINV, which may drop a dirty copy
because a full line follows. A line pushed into an L2 may be the only copy of the device's data, and a
host-to-device flip relies on CLEANINV to keep it.

To carry one line a cycle with random addresses, the home agent must complete the unit's flits within a mean of
about 200 cycles, counted from the flit on the east pins to its completion on ``mesh_cpl``, as the mesh stop must
return each credit within 13 cycles. A longer mean fills sets of the pending table and lowers the rate
(Vestibule-SBU specification, section Throughput).

Resets
======

Both reset pins are asynchronous and active low, and each is synchronized in its own domain by two flops and then
used as a synchronous reset. The clock of a domain must therefore run while its reset pin is low. Neither reset
needs the other.

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum low time
     - Clocks running
     - Resets
   * - ``core_rst_n``
     - 100 ns, and longer where the mesh stop keeps completions of earlier flits (Resets of the neighbours)
     - ``core_clk`` and ``apb_clk``
     - the whole core domain, the registers included
   * - ``apb_rst_n``
     - 40 ns
     - ``apb_clk``
     - the APB side of the bridge only

The Vestibule-SBU specification, section Resets, derives both lengths. The longest chain that ``core_rst_n`` must
clear is the bridge handshake, 46 ns, and 100 ns is more than twice that. ``apb_rst_n`` needs four ``apb_clk``
cycles.

A reset of the core domain alone does the following:

- The ready and valid outputs on ``core_clk`` fall within four cycles of the pin falling. A transfer taken before
  that edge is discarded with the rest of the state.
- At the end of the reset the queues are empty, the mesh credit count is 16, the epoch is 0, the registers hold their
  reset values and the MBIST fail bits are 0. WINDOW and every flip are lost, so software must program them again.
- The walk then writes host bias to every region in 256 cycles. ``d2h_req_ready``, ``d2h_data_ready``,
  ``snp_req_ready`` and ``mesh_cpl_ready`` rise no later than 300 cycles after the first ``core_clk`` edge that
  samples the pin high.
- The APB side keeps running. An APB access that meets the core reset completes with PSLVERR = 1, PRDATA = 0 and no
  effect. One that starts within four ``apb_clk`` cycles after the core reset ends may complete either that way or
  normally, and later ones complete normally.

A reset of the APB side alone does the following:

- The registers and the whole core domain keep their state and go on working.
- An access can still complete at the first three ``apb_clk`` edges after the pin falls, four when the first
  synchronizer flop misses the fall. ``apb_pready`` is then 0 until the APB side leaves reset.
- A write cut short by the reset takes effect once or not at all. An access that starts in the first cycle after the
  reset is held with ``apb_pready`` low for a few cycles longer than usual.

With ``test_mode`` at 1 the top's synchronizers and its reset register stage are bypassed, so the reset pins act on
the top's flops directly. The slices' reset registers (the top's copy at each slice's south edge and the slice's
own) are not bypassed. They stay on the scan chains, and the tester sets them there.

Resets of the neighbours
========================

``core_rst_n`` is the root port's reset. It must also reset the link layer, the unit's port of the coherence engine
and the mesh stop, so that no flit, credit, completion or response of an earlier run is in flight when the unit leaves
reset.

No completion for a flit sent before a reset may arrive after it. A completion from an earlier run names an entry that
a new write may hold, and would free that entry and send the wrong CQID. Either of these meets the rule:

- the mesh stop discards every completion of a flit that it took before the reset
- the chip holds ``core_rst_n`` low until the home agent has no flit of the unit outstanding.

The unit counts a completion whose entry is not issued (STRAY_CPL) and ignores it, but it cannot tell an old
completion from a new one when the entry is in flight again.

Power
=====

The unit has one supply, VDD and VSS at 0.63 V at SS. Its supply pins are vertical M9 straps, 1.6 um wide, across the
whole height of the block (y = 1.07 to 435.25 um for VDD and 1.07 to 435.88 um for VSS), nine for each rail at a
pitch of 50 um:

.. list-table::
   :header-rows: 1

   * - Rail
     - Strap centres, x (um)
   * - VDD
     - 14.28 + 50 k, k = 0 to 8 (14.28 to 414.28)
   * - VSS
     - 11.08 + 50 k, k = 0 to 8 (11.08 to 411.08)

Below them the top has M8 straps at 10.8 um, M7 straps at 10.8 um over the whole block with the slices included,
and M5 and M6 straps in the strips and in the channels. The M9 straps follow the 50 um pitch of the chip's bump
array, and the chip is expected to feed both rails there, so the unit must be placed with its straps under the bump
columns. The keep-out has the M8 and M9 grid over it and none below M8.

Each slice has nine full-width M6 straps per rail at a pitch of 10.8 um, and one short strap per rail at x = 255.1
to 271.6 um. Its abstract gives as supply pins only the stretches of these straps that lie under the top's M7
straps, 0.544 um wide and as high as the strap:

.. list-table::
   :header-rows: 1

   * - Rail
     - Pad left edges, x from the slice's origin (um)
     - Pads
     - Run
   * - VSS
     - 1.728 + 10.8 k, k = 0 to 28, on each full strap
     - 262
     - 28
   * - VDD
     - 2.464 + 10.8 k, k = 0 to 27, on each full strap
     - 253
     - 28

Each short strap has one pad on the same pitch (k = 24). The rest of every strap lies inside the abstract's M6
obstruction. A drop analysis of the top therefore joins each slice's current at the 515 pads, where the top's via
arrays land, and not along the straps.

The specification allows the unit 3% of the supply on each rail, measured from the bumps, which is 18.9 mV at 0.63 V.
Because the drops of the levels add, the slice takes 1% (6.3 mV) inside itself and the top 2% (12.6 mV). The
sign-off holds every M9 strap at the supply over its whole length, so the drop along M9 between bumps is not
included and belongs to the chip. It computes the drop at the typical corner and states it as a share of that
corner's 0.7 V, against 1% (7 mV) for the slice and 2% (14 mV) for the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Allowed
     - Measured
     - Run
   * - slice drop, VDD / VSS
     - 6.3 mV
     - 4.73 mV / 4.01 mV (0.68% / 0.57% of 0.7 V), both beside the check-bit macro
     - 28
   * - top drop, worst point, VDD
     - 12.6 mV
     - 10.5 mV (1.498% of 0.7 V) at a buffer at (68.4, 150.9) um, in the west strip
     - 28
   * - top drop, worst point, VSS
     - 12.6 mV
     - 9.84 mV (1.406% of 0.7 V) beside bias macro 5 at (27.4, 148.5) um
     - 28
   * - slice power in the sustained workload
     -
     - 63.6 mW at TT
     - 28
   * - unit power in the sustained workload, the four slices included
     -
     - 358.6 mW at TT
     - 28

The slice's figures are from its whole sign-off run on run 28, which gave SIGNOFF PASS, and were read from its
report. The slice's sign-off holds each of its ten M6 strap shapes per rail at the supply over its whole length,
while the top's analysis joins the slice's current at the pads, so the drop along a slice strap between two pads is
in neither figure.

In run 17 the top dropped 33.5 to 40.1 mV (VDD) and up to 37.8 mV (VSS) at the slices, which missed its share. The
sign-off's drop analysis joins a hardened block's whole current to each of the block's supply pin shapes at the
point nearest the block's centre. With full-width straps as the slice's pins, that current ran along up to 10 um of
0.288 um M6 strap to the nearest M7 via. The pads of run 18 put the joint where the top's vias land. The top's figures
are from its whole sign-off run on run 28 (SIGNOFF PASS, ``runs/28_sram_clock_buffers.rst``), which reports the
worst point of each rail, with each slice drawing the power of its own run; the sign-off takes the top's supply
from its nine M9 pin shapes per rail.

Scan and test
=============

- ``test_mode`` is static, 1 for scan and 0 otherwise, MBIST included. It bypasses the top's reset synchronizers
  and reset register stage.
- ``scan_en`` is the shift enable. It is 1 only in shift and opens every clock gate.
- Shift runs at 100 MHz on both clock pins, with both clocks driven by the tester.
- ASAP7's scan flop has only an inverting output, so a chain may invert its data, and the chip's pattern set must
  allow for it.

``scan_in`` and ``scan_out`` have SCAN_CHAINS = 4 x 44 + 52 + 1 = 229 bits each. Each chain stays within one clock
domain and one level, and the slices' chains are closed within each slice.

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
     - Clock
     - Flops per chain
     - Inverting
     - Run
   * - 44 s to 44 s + 43, for slice s
     - 44 per slice
     - ``core_clk``
     - 363 to 364
     - 18 per slice
     - 28
   * - 176 to 227
     - 52 of the top
     - ``core_clk``
     - 365 to 366
     - 23
     - 28
   * - 228
     - 1, the APB side of the bridge
     - ``apb_clk``
     - 74
     - none
     - 28

The chains of run 28 were traced on the final database of each level from each ``scan_in`` pin over SI and QN to
the ``scan_out`` pin of the same index. Every flop of each level is on a chain (15,998 in the slice and 19,083 of
the top's own), and every chain holds the same flops in the same order as the flow's own chain lists. The shift
simulation through every chain of the final netlists of run 28 passed at both levels (``make check-scan-shift``:
736 shift cycles in the slice, 740 in the top). Every chain is within the 400 flops allowed. A full load takes 366
shift cycles, 3.66 us at 100 MHz.

MBIST
=====

MBIST runs March C- on all 28 macros at 1.2 GHz and is started and read over APB. The unit has no MBIST pins. It
runs in functional mode (``test_mode`` and ``scan_en`` at 0), with ``core_clk`` at 0.833 ns.

1. Stop device writes and snoops to the unit, and wait until every flit has completed and STATUS[3] (unit idle)
   reads 1. A run that finds the unit busy is refused.
2. Write MBIST_CTRL with bit 0 set.
3. Poll MBIST_CTRL until bit 0 (busy) reads 0, then read done, refused and pass.
4. If pass is 0 after done, read MBIST_FAIL for the failing macros.

While MBIST runs, the D2H, snoop and completion inputs are not ready. At the end the walk returns every region to
host bias, so software must repeat its flips. The fail bits are cleared when the idle check passes, and a refused
command leaves them as they were.

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Bits
     - Field
   * - MBIST_CTRL
     - 0x020
     - [0]
     - start, a write of 1 is an MBIST command, reads MBIST busy
   * -
     -
     - [1]
     - done, cleared when a command is accepted
   * -
     -
     - [2]
     - refused, set by a refused command or an idle check that failed, cleared when a command is accepted
   * -
     -
     - [3]
     - pass, done with no fail bit set
   * - MBIST_FAIL
     - 0x024
     - [27:0]
     - one sticky fail bit per macro, below, and [31:28] read 0
   * - STATUS
     - 0x004
     - [2]
     - MBIST busy, from the accepted start command to done or refusal

.. list-table::
   :header-rows: 1

   * - MBIST_FAIL bit
     - Macro
   * - 2 b + h, bits 0 to 7
     - bias table, bank b, half h (region[15])
   * - 8 + 5 s
     - slice s, pending table, ways 0 to 3
   * - 8 + 5 s + 1
     - slice s, pending table, ways 4 to 7
   * - 8 + 5 s + 2
     - slice s, write buffer, line bits 255:0
   * - 8 + 5 s + 3
     - slice s, write buffer, line bits 511:256
   * - 8 + 5 s + 4
     - slice s, check-bit register file

.. list-table::
   :header-rows: 1

   * - Figure
     - Allowed
     - Measured
     - Run
   * - ``core_clk`` cycles from the accepted start command to done
     - under 50,000
     - at most 3,557 over the 84 runs of the fault sweep, on the final netlists and on the RTL, about 3.0 us
     - 23
   * - planted faults that set the fail bit of their own macro alone
     - every one
     - 84 of 84 (a stuck cell, a coupling fault and a decoder fault in each of the 28 macros), on the final
       netlists and on the RTL
     - 23

The APB accesses that start the run and poll it add their own bridge crossings to this time.

Software
========

- After core reset, program WINDOW before sending device-memory writes. Until then every write takes host bias.
- Change WINDOW only while every region is in host bias. The bias table is indexed by the region alone, so after a
  change of base a region left in device bias would describe lines of the new window that no flip has swept.
- Flips and the window are lost on core reset, and MBIST returns every region to host bias. Repeat the flips after
  either.
- Start one flip at a time and poll FLIP_STATUS until busy is 0. A command given while busy is refused and sets
  FLIP_STATUS[1].
- Start MBIST only with no device traffic and no snoops to the unit, or it is refused.

Hand-off views
==============

``make handoff`` collects, for the slice and for the whole unit, the GDS, the LEF, the netlist with and without
supply pins, the SPEF and Liberty views at the slow, typical and fast corners, the SDC of each mode and the power and
drop figures of each level's sign-off report. It also compares the unit's slow Liberty with flat timing of both
netlists. ``make handoff`` ran on run 28's final databases and both levels' whole sign-off runs (10:04, 29 files
with their checksums in ``build/handoff/SHA256SUMS``); the files are build products and are not committed.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - State
     - Run
   * - GDS
     - top with the slices merged
     - written; LVS and DRC pass in the top's sign-off run (DRC on 396 of its 1,980 windows)
     - 28
   * - GDS
     - slice
     - written; LVS and DRC pass in its sign-off run (DRC on 62 of its 310 windows)
     - 28
   * - LEF abstract
     - slice and top
     - written, the slice's supply pins as landing pads
     - 28
   * - Liberty timing model
     - slice and top, slow, typical and fast
     - written, each corner in a session of its own; the top's slow view against flat timing in
       ``sbu_top_slow_vs_flat.txt``
     - 28
   * - netlist with and without supply pins, SPEF at each corner
     - top, slice
     - written
     - 28
   * - SDC
     - top and slice, func, shift and mbist
     - written from the constraint files of each mode
     - 28
   * - power and drop
     - top, slice
     - from each level's sign-off report
     - 28

Estimates and open figures
==========================

The ASAP7 SRAM macros have a typical model only. Their one Liberty view serves at every corner, with a derate of
10% in place of the cells' 5%. The following figures rest on it and are estimates:

- every setup and hold slack at SS and FF on a path that starts or ends at a macro, at both levels and in flat
  timing, and so the slice's slow and fast Liberty views
- the macros' power, taken from their typical Liberty and the array power that the specification states (5 mW per
  64x256, 4 mW per 256x64 and 2 mW per 64x64 macro), and therefore the unit's power and every drop figure above.

Flat timing on run 28 read the top's final netlist, its extracted parasitics and the constraints that the top's
sign-off timing applied (its whole run at commit cf4ece2), with the slice's netlist and parasitics from the slice's
sign-off run. It passed setup and hold in every session:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup slack
     - Worst hold slack
     - Run
   * - func
     - SS
     - +17.6 ps
     - +4.3 ps
     - 28
   * - func
     - FF
     - +210.3 ps
     - +2.0 ps
     - 28
   * - shift
     - SS
     - +172.8 ps
     - +4.3 ps
     - 28
   * - shift
     - FF
     - +453.3 ps
     - +2.0 ps
     - 28
   * - mbist
     - SS
     - +17.6 ps
     - +4.3 ps
     - 28
   * - mbist
     - FF
     - +210.3 ps
     - +2.0 ps
     - 28

The slice port budgets are judged at SS. In run 28 all 84 are met; ``cpl_payload`` into slice 3 takes 0.5291 of
the period against its 0.55, and the narrowest is ``cpl_credit`` out of slice 3, 0.2991 against 0.30. The top's
layout flow judges each slice output and each slice input against its share in its last stage
(``runs/26_slice_output_budgets.rst``, ``runs/28_sram_clock_buffers.rst``).

The top's sign-off figures on run 28 (``runs/28_sram_clock_buffers.rst``): clock slew 30.5 ps at TT, port-register
skew 21.1 ps, and no slew, capacitance or fanout over its limit at any corner. No view of the whole unit's timing
for the chip beyond the hand-off views above has been written from run 28.
