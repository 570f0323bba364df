Port buffers and the routing gate
=================================

Sign-off's electrical check failed the routed slice on its ports::

    fail port_buffers: 90 ports meet logic with no buffer or pad between: bist_cmd[0],
      bist_cmd[10], bist_cmd[11], bist_cmd[3], bist_cmd[5] and 85 more

The flow buffered no port. Repair had put buffers on some long port nets, and the rest met an
inverter, a gate or a flop directly. Placement now runs ``buffer_ports -inputs -outputs`` after the
chains are stitched (672 input and 715 output buffers in the slice) and marks each port buffer
``dont_touch``. Without the mark, setup repair at placement took out the buffer of
``disp_payload[3]`` again. The clocks are left to the tree, and unread inputs get no buffer. The
scan reorder after the tree now starts each chain behind its ``scan_in`` buffer and ends it ahead of
its ``scan_out`` buffer, where it used to reconnect the ports themselves and drop the buffers.

The flow had no check of its own after routing. A new stage, ``flow/gate.tcl``, runs on the routed
database before the finish stage and stops the flow on any of these:

=========================  ===================================================  =====================
Check                      How                                                  Key
=========================  ===================================================  =====================
unmatched constraint       warnings of ``read_sdc`` for the layout SDC and      ``sdc:unmatched``
                           each mode's SDC
unconstrained endpoint     ``check_setup -verbose`` on the layout SDC           ``constrained:KIND``
illegal macro              placed, inside the die, on the grid, upright or      ``macros:...``
                           mirrored, no overlap, ``check_placement``
SRAM clock                 drivers back to ``core_clk``, buffers and            ``macros:clock/PIN``
                           inverters only
open supply                every supply pin on a net of its kind,               ``grid:...``
                           ``check_power_grid``
unrouted net               no wire on a net of two or more pins,                ``routing:unrouted/NET``,
                           ``check_wiring``                                     ``routing:opens``
router DRC                 ``drt::check_drc``, counted by rule and layer        ``routing:rules/R/L``
negative slack             extracted, slow setup and fast hold                  ``slack:setup``,
                                                                                ``slack:hold``
port buffer                one buffer on every port net that switches           ``electrical:...``
=========================  ===================================================  =====================

A row ``NAME:CHECK`` or ``NAME:CHECK:ITEM`` of signoff/pending (``*`` allowed) turns a failure into
a PENDING line. A missing file means nothing is pending.

The timer counted the scan enable pins (13,477 in the slice) and the top's reset synchronizers as
unconstrained, because a maximum delay from a port with no input delay is not a constraint to it.
The layout SDCs now give scan_en, test_mode and the top's resets an input delay of 0 at the clock's
source. A first try took the mean register arrival as the reference, which added 632 ps of tree
latency to the top's reset paths and read -512 ps. The mode SDCs are unchanged.

The gate was seen to fail on each of these inputs:

- The routed slice and top of the earlier flow: 3 and 2 SRAM clock pins behind a clock gate, 789
  and 214 ports without a buffer, and 13,477 and 19,114 unconstrained endpoints with the old SDCs.
- A copy of the slice layout SDC with a false path to ``u_table.no_such_register$_DFF_P_/D``::

      FAIL    sbu_slice:sdc:unmatched ...: [WARNING STA-0363] pin 'u_table.no_such_register$_DFF_P_/D' not found.
      Error: gate.tcl, 235 2 checks fail after routing

  With a pending list that names ``sbu_slice:sdc:unmatched`` the same run passed with two PENDING
  lines.
- The routed slice with one macro moved, one flop's VDD pin opened and one net's wires removed::

      FAIL    sbu_slice:macros:placement check_placement: DPL-0033
      FAIL    sbu_slice:grid:supply/ecc_inject_q\[0\]$_DFF_P_/VDD ... is not on a POWER net
      FAIL    sbu_slice:routing:unrouted/_000001_ _000001_ has no wires

- The first slice route at the new RTL, which the router left with 4,502 markers (see the next
  record): 32 rule and layer items, 30 opens and -133.3 ps of setup.

Not shown failing: the overlap and orientation items of the macro check, since no bad input for
them was built, and hold.
