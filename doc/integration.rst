===============================
Vestibule-SBU integration notes
===============================

Vestibule-SBU sits between the CXL link layer of one x16 root port (west), the coherence engine (north) and a mesh
stop (east), with APB, clocks, resets and test on the south edge. The CPU holds four copies. These notes give what the
unit needs from its neighbours and from the chip. The ports, payloads and registers are specified in the
Vestibule-SBU interface, and sizes and derivations in the Vestibule-SBU specification.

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

CLEANINV is the flip engine's header-only request (no data). It is ordered after every host access to the line that
is open when it arrives, and its completion must mean that every cached copy of the line is invalid and that any
dirty copy has first been written to memory. This differs from the invalidate half of a WRINV, which may drop a
dirty copy because a full line follows. A line pushed into an L2 may be the only copy of the device's data, and a
host-to-device flip relies on CLEANINV to keep it.

Mesh stop
=========

- Its input buffer for the unit holds 16 flits. The unit presets its credit count to 16 at core reset, and the mesh
  stop must send no initial credits.
- It returns one credit, by one cycle of ``mesh_tx_credit``, for each flit that leaves its buffer, and never more
  credits than flits received.
- To carry one flit a cycle it must return each credit within 13 cycles of the flit at its input, counted from the
  cycle the flit is on the pins to the cycle the credit is on the pins.
- It returns the flit's 24-bit tag unchanged as the completion, on a valid/ready port. Completions may return in any
  order.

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

Link layer and coherence engine
===============================

- The link layer may send requests and data beats in either order. The unit pairs them by their order.
- After core reset the D2H, snoop and completion inputs stay not ready for the walk of the bias table, and during
  MBIST for the whole run (Vestibule-SBU specification, section MBIST). The link layer and the coherence engine must
  tolerate this, and the coherence engine's snoops wait for the whole time.
- The unit does not check cqids or snoop ids for uniqueness.
- The link layer must keep outstanding writes within what its cqids can name.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``core_clk``
     - 0.833 ns (1.2 GHz) in function and MBIST, 10 ns in scan shift
   * - ``apb_clk``
     - 10 ns, asynchronous to ``core_clk``, 10 ns in scan shift
   * - ``core_rst_n``
     - asynchronous, active low, held low at least the minimum length of the specification, section Resets, with
       both clocks running, and longer where the mesh stop keeps completions of earlier flits (Resets of the
       neighbours above)
   * - ``apb_rst_n``
     - asynchronous, active low, held low at least the minimum length of the specification, section Resets, with
       ``apb_clk`` running

Both resets are synchronized inside the unit, and neither needs the other. Each clock must run while its reset is
low, because the unit's flops have synchronous resets. In test mode (``test_mode`` = 1) the reset pins act directly.

Pins
====

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - External delay
   * - west
     - D2H request, D2H data, H2D response (link layer)
     - 330 ps
   * - north
     - snoop and snoop response (coherence engine), east of the keep-out
     - 380 ps
   * - east
     - mesh egress and completions (mesh stop)
     - 420 ps
   * - south
     - APB, test and scan pins
     - 4 ns
   * - south
     - ``core_clk``, ``core_rst_n``, ``apb_clk``, ``apb_rst_n``
     -

Every input and output is registered at the pin, except ``h2d_rsp_ready`` and ``snp_rsp_ready``. Each of these
drives one hold select in front of its output's pin register, so its external delay must leave room for that select
(Vestibule-SBU interface, section Transfers). The northwest corner holds a keep-out of 50 x 50 um for the die's
thermal sensor and process monitor, with no cells and no routing below M8. The unit routes on M1 to M7 and uses M8 and
M9 for power. The outline, derived from the first synthesis, is about 387 x 454 um.

Power
=====

The unit has one core supply. Its M8 and M9 mesh is fed at a bump array of 50 um pitch for each rail. The keep-out
has the M8 and M9 mesh over it and no grid below M8. The unit's static IR drop is at most 3% of the supply on each
rail, measured from the bumps, with 2% at the top and 1% inside each slice.

Scan and test
=============

- ``test_mode`` is static and 1 for scan. ``scan_en`` is the shift enable and opens every clock gate.
- ``scan_in`` and ``scan_out`` have SCAN_CHAINS bits each, in the chain map of the interface. Each chain has at most
  400 flops, and stays within one clock domain and one level.
- ASAP7's scan flop has only an inverting output, so a chain may invert its data. The chip's pattern set must allow
  for it.
- Shift runs at 100 MHz on both clock pins.
- MBIST is started and read through APB (MBIST_CTRL and MBIST_FAIL). It needs the unit idle, runs at 1.2 GHz and
  leaves every region in host bias.

Software
========

- After core reset, program WINDOW before sending device-memory writes. Until then every write takes host bias.
- Flips, and the window, are lost on core reset, and MBIST returns every region to host bias. Repeat the flips after
  either.
- Start one flip at a time and poll FLIP_STATUS until busy is 0. A command given while busy is refused and sets
  FLIP_STATUS[1].
- Start MBIST only with no device traffic and no snoops to the unit, or it is refused.

Hand-off views
==============

The Makefile builds the views below. None is built yet.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Notes
   * - GDS
     - top with the slices merged
     - not yet built
   * - LEF abstract
     - top, slice
     - not yet built
   * - Liberty timing model
     - top, slice, at the slow, typical and fast corners
     - not yet built
   * - netlist with scan chains
     - top, slice
     - not yet built
   * - SPEF
     - top, slice, at each corner
     - not yet built
   * - SDC
     - func, shift and mbist
     - not yet built
