Runs 19 to 21: registers at the slices' pins, kept collars, port buffers and the ECO's rounds
==============================================================================================

These runs rebuilt the top (and, from run 19b, the slice) with make in worktrees of the repository,
each from the databases of the run before, so that only the stages whose inputs changed ran again.
Layouts took about 10 minutes for the top and 4 for the slice at eight threads on an otherwise quiet
machine. None of these layouts has had a whole sign-off run; the sign-off's figures in the README
are still run 18's.

What changed, run by run
------------------------

=====  =======  =======================================================================================
run    commit   change, and what it gave
=====  =======  =======================================================================================
19     5e427fa  Regions beside each slice's pin for the top registers that drive ``cpl_valid``,
                ``disp_valid`` and ``h2d_credit`` (as ``cpl_credit``'s register had since run 18), and
                the bias macros' wrapper cells kept from repair (820 cells). The routing gate failed:
                setup -3.0 ps after the ECO (-62.9 ps before it), and ``test_mode`` met two buffers.
19b    aecab4d  Port nets kept from repair; the ECO repeats its round on a miss. The slice was rebuilt
                (its placement's inputs changed) and passed its gate at +17.1 / +8.0 ps. The top's
                ECO went from +47.0 / -9.8 ps to +47.0 / +2.1 ps in one round, but ``test_mode`` still
                met two cells: ``buffer_ports`` leaves out an input under case analysis, so its net
                never had the one buffer that the rule wants.
19c    4c7bf43  Such inputs get their buffer after ``buffer_ports`` (only ``test_mode``, at the top).
                Gate passed: setup +8.2 ps, hold +2.1 ps, 64,264 cells, 69.3%. Collar check on the
                final netlists of both levels: every pin passes (top 592 of 592). Flat timing: every
                mode passes, the three slice-3 inputs are within budget, and ``disp_credit`` out of
                slice 3 is over (below).
20     e3c4d4b  A region for ``u_dispatch.disp_credit_q`` beside each slice's ``disp_credit`` pin, one
                column further out than ``disp_valid``'s. Gate passed: setup +64.6 ps, hold +2.1 ps,
                62,216 cells, 5.2% SLVT, 69.3%. Flat timing: every port budget met, but hold
                missed by 3.1 ps (FF) and 3.4 ps (SS) at top input-port registers.
21     771d664  The ECO pads every hold end under 6 ps (it had aimed at 2 ps). Results below.
=====  =======  =======================================================================================

Run 19b's slice is the slice of runs 19c to 21 (its final netlist and DEF are identical in each),
and differs from run 18's, which was signed off: the flow change to port nets reached it.

A stale chain list
------------------

Run 19c's slice ran placement again (its script had changed) with an unchanged database, so the tree
stage, whose inputs were then unchanged, did not run again. Placement had rewritten
``reports/scan_chains.txt`` in the stitcher's order, and the tree stage, which reorders the chains
leaf by leaf, had not. The scan trace then found every chain in a different order from the list (44
problems). Placement now writes its list to a file of its own (commit 9ad5eaf); run 20's scan
self-test traced the slice's chains against the list without a problem.

Flat timing of slice 3's ports
------------------------------

Flat timing (both levels' netlists with their own parasitics; the top from its routed database, the
slice from run 19b's partial sign-off run), fraction of the period outside the slice at SS, at the
worst of the four slices:

=================  ======  ========  ========  ========
port               budget  run 18    run 19c   run 20
=================  ======  ========  ========  ========
cpl_valid in       0.40    0.446     0.217     0.242
h2d_credit in      0.45    0.481     0.302     0.281
disp_valid in      0.40    0.405     0.367     0.352
disp_credit out    0.40    0.298     0.439     0.146
cpl_credit out     0.30    0.238     0.163     0.099
=================  ======  ========  ========  ========

Run 20 met all 84 port budgets. Its hold misses were at the top's own input-port registers::

    FLAT TIMING func SS FAIL: setup WNS 29.6670 TNS 0.0000, hold WNS -3.4156 TNS -8.8751 (ps)
    FLAT TIMING func FF FAIL: setup WNS 227.2837 TNS 0.0000, hold WNS -3.0543 TNS -16.2444 (ps)

    Startpoint: h2d_rsp_ready (input port clocked by core_clk)
    Endpoint: u_h2d_merge.u_link_out.out_payload[20]$_DFFE_PP_
                -3.0543   slack (VIOLATED)

The top's own check on the same database read +2.1 ps, the ECO's margin then being 2 ps: with the
slices' own clock trees and wires in place of their Liberty, the top's tree reads those ends up to
5 ps worse.

Run 21
------

The ECO padded 260 hold ends to 6 ps in one round (setup +64.6 ps, hold -9.0 ps before it; 545 nets
routed again). Flow's check of the final database: setup +64.6 ps, hold +6.1 ps, 62,379 cells, 5.2%
SLVT, 69.3% utilization. On its final netlists the collar check passes at both levels (slice 1,134
of 1,134 pins, top 592 of 592), and the scan-shift simulation shifts through all 44 slice chains and
all 229 top chains. Flat timing::

    FLAT TIMING func SS FAIL: setup WNS 29.6670 TNS 0.0000, hold WNS -3.4158 TNS -3.4158 (ps)
    FLAT TIMING func FF PASS: setup WNS 228.4740 TNS 0.0000, hold WNS 4.6277 TNS 0.0000 (ps)
    FLAT TIMING FAIL: 6 sessions, 84 port budgets judged, 3 failures

All 84 port budgets are met; the three failures are one end in each mode at SS, ``scan_in[225]`` to
the scan input of ``u_egress_arbiter.g_queue[1].u_queue.g_entry[0].value[139]``. The top's port
delays count from the mean clock arrival, and in the flat netlist that mean takes in the slices'
registers: the path's reference is a register inside slice 2, at 506 ps against 598 ps at the
end's clock pin. The top alone reads +6.1 ps or more there. This stays in ``signoff/pending`` as
``flat-timing``.

The slice's partial sign-off run (``--only parasitics,slack,clocks,electrical`` on run 19b's slice,
which is run 21's) gave::

    PASS  electrical   28 of 28 items passed, 1063 s
    PASS  parasitics   3 of 3 items passed, 1066 s
    PASS  slack        54 of 54 items passed, 1070 s

Its clocks check had not reported when this was written.
