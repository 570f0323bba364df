Run 26: slice output budgets in the top's ECO stage
===================================================

Flat timing of run 23 left ``egr_flit`` out of slice 3 at 0.4953 of the period outside the slice,
against its share of 0.45 (``constraints/sbu_slice_ports.sdc``). Runs 24 and 25 moved the egress
queues and failed at the layout (``runs/24_egress_queue_regions.rst``). This run keeps run 23's
floorplan and finds the cause in the top's timing instead.

Cause
-----

The top times each slice through its Liberty view, in which an output leaves at the slice's own
clock-to-output delay. The slice's share is counted from the mean clock arrival at the slice's
registers, and the top's layout constraints hold nothing of it, so the top's flow saw 208.9 ps of
slack on the path that flat timing found 37.7 ps over the share. The worst path at the top (run 23,
slow corner, the flow's own extraction) left slice 3 at 727.8 ps and crossed four buffers of the
regular threshold flavour, of 72 to 95 ps each, to the egress queue's entry register::

    268.30 ^ u_slice_3/core_clk (sbu_slice)
    727.84 ^ u_slice_3/egr_flit[143] (sbu_slice)
    799.78 ^ rebuffer1733/Y (BUFx2_ASAP7_75t_R)
    877.14 ^ rebuffer1732/Y (BUFx2_ASAP7_75t_R)
    959.64 ^ rebuffer12931/Y (BUFx2_ASAP7_75t_R)
   1054.98 ^ load_slew17678/Y (BUFx4_ASAP7_75t_R)
   1067.55 ^ u_egress_arbiter.g_queue[3].u_queue.g_entry[2].value[143]$_DFF_P_/D

Change (commit 274a123)
-----------------------

- ``flow/clock_mean.tcl`` (a new step on the routed slice) writes the mean clock arrival at the
  slice's 16,003 registers at the slow corner, for six slews at its clock port (283.5 ps at 0 ps,
  299.3 ps at 80 ps).
- ``flow/slice_budgets.tcl``, called at the end of the top's ECO stage, judges each slice output as
  flat timing does: the period, plus the slice's mean (the arrival at its clock pin midway between
  early and late, plus the table's mean at that pin's slew), less the setup uncertainty and the
  required time at the pin. An output over its share less 10 ps has the top's cells on its worst
  path moved to a faster threshold flavour of the same footprint, the slowest stage first, one step
  at a time; a swap that brings the path's fast-corner hold under the flow's 5 ps margin is taken
  back. Placement and routing do not change.
- The finish stage takes the routed database as an input of its own. The first build of this run
  left the final database as it was, since the swaps did not move the gate's figures.

The stage's means against flat timing's (run 23, sign-off parasitics), in ps:

=========  ==========  ===========
slice      ECO stage   flat timing
=========  ==========  ===========
u_slice_0  542.6       546.8
u_slice_1  541.1       545.6
u_slice_2  539.8       537.8
u_slice_3  537.8       538.4
=========  ==========  ===========

Result
------

The ECO stage moved 25 buffers from R to L (11 BUFx2, 4 BUFx3, 10 BUFx4) and read the worst
``egr_flit`` bit at 364.1 ps (0.4371) against 374.9 ps; setup at the top stayed +31.8 ps and hold
+6.1 ps. A build from an empty folder at commit 274a123 gave the same databases bit for bit (the
slice's final DEF and views, the top's routed database and final DEF), in 73 minutes beside two
sign-off runs.

Flat timing, with the top's netlist and parasitics written from its final database (the stand-in
that the flat-timing target uses until a sign-off run of the top exists):

==================================  ===============  ===============
figure                              run 23           run 26
==================================  ===============  ===============
``egr_flit`` out, worst bit         0.4914 (143)     0.4396 (61)
``disp_valid`` in, slice 2          0.4053           0.4053
setup / hold, func SS               +18.4 / +17.7    +18.4 / +17.7
setup / hold, func FF               +196.4 / +5.9    +196.4 / +5.9
mbist and shift, SS and FF          pass             pass
==================================  ===============  ===============

With the sign-off's parasitics and applied constraints, run 23 read ``egr_flit`` at 0.4953 and
``disp_valid`` at 0.3933, so the stand-in reads ``disp_valid`` 10 ps later than the sign-off's
extraction does, on both runs alike. The stand-in's figures are not the verdict.

Sign-off timing of run 26
-------------------------

The top's timing group was run on run 26's databases on its own (``signoff run signoff/sbu_top.toml
--only timing -j 4``, 09:18 to about 12:40 on 2026-12-25, beside the top's whole run of run 23)::

    PASS  parasitics   3 of 3 items passed, 5429 s
    PASS  electrical   28 of 28 items passed, 5430 s
    PASS  slack        54 of 54 items passed, 5441 s
    PASS  corners      14 of 14 items passed, 5441 s
    PASS  exceptions   3 of 3 items passed, 12032 s
    PASS  clocks       24 of 24 items passed, 12034 s
    PASS  constrained  26 of 26 items passed, 12034 s
    PASS  sdc          33 of 33 items passed, 12039 s
    SIGNOFF PARTIAL sbu_top (not signed off): 8 passed; not run: lock, design, bench, ...

Its worst slack is +29.69 ps setup (func and mbist at SS) and +4.87 ps hold (at FF), the same as run
23's whole run to the picosecond.

Flat timing (``make flat-timing``, all three modes at SS and FF) then read that run's netlist,
parasitics and applied constraints, with the slice's whole run of run 23 (the same slice database).
A first pass at 12:18, before the run had finished, read its outputs through a folder of links; the
pass on the finished run's folder gave the same lines::

    FLAT TIMING func SS PASS: setup WNS 12.6423 TNS 0.0000, hold WNS 18.1084 TNS 0.0000 (ps)
    FLAT TIMING func FF PASS: setup WNS 192.5421 TNS 0.0000, hold WNS 4.8629 TNS 0.0000 (ps)
    FLAT TIMING mbist SS PASS: setup WNS 12.6423 TNS 0.0000, hold WNS 18.1084 TNS 0.0000 (ps)
    FLAT TIMING mbist FF PASS: setup WNS 192.5421 TNS 0.0000, hold WNS 4.8629 TNS 0.0000 (ps)
    FLAT TIMING shift SS PASS: setup WNS 172.4312 TNS 0.0000, hold WNS 18.1084 TNS 0.0000 (ps)
    FLAT TIMING shift FF PASS: setup WNS 435.0990 TNS 0.0000, hold WNS 4.8629 TNS 0.0000 (ps)
    func   disp_valid       in       0.3276    0.3933    0.3332    0.4000    0.0056  u_slice_2/disp_valid
    func   egr_flit         out      0.3648    0.4379    0.3748    0.4499    0.0100  u_slice_3/egr_flit[61]
    FLAT TIMING PASS: 6 sessions, 84 port budgets judged, 0 failures

Every slice port is within its budget in every mode, with 10.0 ps to spare at ``egr_flit`` and
4.7 ps at ``disp_valid``; the row in ``signoff/pending`` is removed. Mbist at FF, not run on run 23,
passes here.

Not run on run 26: the top's whole sign-off (its checks other than the timing group), and the
project's checks on the final databases other than those of ``make ci-checks`` (floorplan at both
levels, thresholds, collar, scan shift through every chain, four-state and the MBIST sweep on the
RTL, which all passed on run 26's databases).
