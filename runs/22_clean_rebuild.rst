Runs 22 and 23: a clean rebuild, the top's stale netlist and the ECO's last shorts
==================================================================================

CI failed on commit 332c1a0 at the top's routing gate, with two M7 shorts after the ECO. Run 22
rebuilt both levels with make from an empty build folder at that commit, at eight threads, to see
whether the failure was CI's alone. It was not: run 22 stopped at the same gate on the same four
nets. Run 23 is the rebuild after the two fixes below, at commit 0cf880e, and the first layout of
both levels that the sign-off has judged since run 18.

The top's netlist of runs 19 to 21 was stale
--------------------------------------------

Run 22 synthesized the top to 38,571 cells, where runs 19 to 21 had 38,603. Synthesis itself
repeats: a second run on the same inputs gave the same netlist byte for byte. The difference was in
the stamps. The top's synthesis reads the slice's slow Liberty view, but its stamp held only the
slice's LEF. The LEF has not changed since run 18, while the Liberty view changed with the slice in
run 19b, so runs 19 to 21 kept a top netlist synthesized against run 18's slice. The layout stages
of the top did not hold the slice's timing views in their stamps either. Those three runs can
therefore not be rebuilt from their commits, and their top figures describe a netlist that a clean
build no longer makes. The top's synthesis and every layout stage now hold the slow and fast views
(92ff479).

Layouts repeat
--------------

Every stage of the slice in run 22 equals run 21's (the same DEF from synthesis to the final
database), and the top's floorplan, placement and clock tree of runs 22 and 23 are identical. The
top's detailed routing now needs eight optimization iterations where run 21 needed five (163
violations after the sixth, most of them at slice 0's north-west corner) and ends clean.

The ECO's shorts
----------------

The ECO sized 43 slew drivers and repaired hold, then routed 304 nets again. Its detailed routing
ended with two shorts that the router's own search did not clear::

    violation type: Short
        srcs: net:net1304 net:net13515
        bbox = (70.2720, 112.4370) - (70.3040, 112.6830) on Layer M7
    violation type: Short
        srcs: net:net7489 net:net8873
        bbox = (70.6560, 112.2450) - (70.6880, 112.8110) on Layer M7

Three of the nets drive slice 0's ``disp_payload`` pins (bits 97, 230 and 490), whose M7 wires run
down the slice's west edge to its north-west corner. CI's log names the same four nets. The ECO now
reads its own routing report, destroys the wires of the signal nets that a marker names and routes
them again, at most twice (0cf880e). In run 23 one such pass took the four nets and left no marker;
the routing gate passed.

Streaming the fakeram macros
----------------------------

The top's DRC markers of run 18 (159 M4.S.2) lay inside the abstract of fakeram_256x64, whose LEF
pins the stream had drawn as M4 next to the macro's own supply rails. The kit ships no GDS for the
fakeram macros, so the stream now keeps them as black boxes, their outline alone (cc253a5). The
sign-off's LVS takes such a macro as its LEF pins, and passed at both levels.

The top's whole run of run 23 then passed DRC::

    PASS  drc          3 of 3 items passed, 7448 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
            note: the deck ran on 396 of the die's 1980 windows; --seed draws others
            note: 324062 markers lie in 14 rules that stock blocks break too, and are not judged

The windows' own marker files still hold M4.S.2 shapes between each pin and the rail 24 nm beside
it, where the deck met the LEF's pins and rails; the sign-off did not count those against the
design. While the check ran we read those files, took them for a failure and put the row back, then
dropped it again when the check reported.

Flat timing's reference
-----------------------

The flat-timing script now reads, for each mode and corner, the constraints that the top's sign-off
run applied (its effective SDC), so that the top's ports count from the register that the top's own
sign-off chose (b883b96). Run 21's one SS hold miss came from the flat netlist's mean taking in the
slices' 64,000 registers. It fails when the top's run left no such file, which was seen once on a
copy of run 18's output without them.

Results
-------

=======================================  ======================  ===================
figure                                   run 21 (stale netlist)  run 23
=======================================  ======================  ===================
top, synthesized cells                   38,603                  38,571
top, flow's check of the final database  +64.6 / +6.1 ps         +31.9 / +6.0 ps
top, cells, SLVT share, utilization      62,379, 5.2%, 69.3%     60,881, 7.1%, 69.3%
top, routing markers after the ECO       0                       2, then 0
slice, flow's check                      +17.1 / +8.0 ps         +17.1 / +8.0 ps
=======================================  ======================  ===================

The project's checks on run 23's final databases (``make signoff-checks`` without flat timing) all
pass: floorplan at both levels (slice 62.1%), thresholds (slice 7.9%, top 7.1% SLVT), the collar at
both levels (1,134 of 1,134 and 592 of 592 pins, read data straight to its flop), scan shift through
every chain (44 and 229), four-state, and the MBIST fault sweep on the RTL and on the final netlists
(84 of 84 faults flagged by their macro alone, 3,557 cycles).

The slice's whole sign-off run on run 23 gave SIGNOFF PASS (28 passed, 2 hours at six jobs)::

    PASS  lvs          7 of 7 items passed, 458 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeregfile_64x64
    PASS  slack        54 of 54 items passed, 1770 s
    PASS  drc          3 of 3 items passed, 3542 s
    PASS  mutants      2 of 2 items passed, 3855 s
            note: survivor 93 (control): rtl/sbu_pending_table.sv:318: u_table.table_read stuck at 1 as the condition of 's2_op <= s1_op;', in the logic of u_table.s2_op
    PASS  clocks       15 of 15 items passed, 7235 s
    figures: ... power_mw=63.802 period_ns=0.833 setup_slack_ns=0.014837 hold_slack_ns=0.007867 ...
    SIGNOFF PASS sbu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Flat timing of run 23
---------------------

Flat timing read the top's netlist, parasitics and applied constraints from its whole sign-off run
while that run was still going (its timing checks write them first), with the slice's sign-off
output. Every session run passes setup and hold::

    FLAT TIMING func SS PASS: setup WNS 12.6423 TNS 0.0000, hold WNS 18.1084 TNS 0.0000 (ps)
    FLAT TIMING func FF PASS: setup WNS 192.5421 TNS 0.0000, hold WNS 4.8629 TNS 0.0000 (ps)
    FLAT TIMING shift SS PASS: setup WNS 172.4312 TNS 0.0000, hold WNS 18.1084 TNS 0.0000 (ps)
    FLAT TIMING shift FF PASS: setup WNS 435.0990 TNS 0.0000, hold WNS 4.8629 TNS 0.0000 (ps)
    FLAT TIMING mbist SS PASS: setup WNS 12.6423 TNS 0.0000, hold WNS 18.1084 TNS 0.0000 (ps)

The SS hold end of run 21 at the top's scan input now reads +18.1 ps. One slice port budget is
over in func and mbist::

    func   egr_flit         out      0.4125    0.4953    0.3748    0.4499   -0.0377  u_slice_3/egr_flit[143]  over

The top carries slice 3's ``egr_flit`` through three buffers (about 270 ps) to slice 3's egress
queue. The placer spread that queue's registers down the east strip: the register of bit 58 stands
at y = 148 um, beside slice 1 and about 207 um south of slice 3's pin. The path meets setup by
112 ps in flat timing, because the queue's clock arrives late, and the top's layout constraints hold
no budget for a slice output, so the flow saw nothing to mend. In run 21's netlist the same budget
was met. A region for each slice's egress queue beside that slice's pins is the next step; it is
pending. Mbist at FF was not run.

The top's whole run
-------------------

The top's whole sign-off run on run 23 started after the slice's, at six jobs. When this record was
written (about two and a half hours in) these checks had passed: lock, size, structure, design,
equiv, rtl, coverage, bench, crossings, gatesim, LVS, placement, grid, DRC, power, electrical,
parasitics, slack (54 of 54 items) and corners. Exceptions, constrained, clocks, sdc, drop, routing,
levels and goals had not reported. Its mutant check failed, 25 of 30 against 85%::

    FAIL  mutants      1 of 2 items passed, 4871 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for differences that no output uses: yosys exited with -9

The survivors are the five of run 18's top run. The check's proof of survivors that no output uses
ran out of memory beside the other checks (six jobs; two of its proofs took 16 and 21 GB) and was
ended by the operating system, so none of the five was set aside. CI of commit bdb2d39, which ran
that check with fewer checks beside it and on the same RTL and testbench, caught 27 of 30. We have not yet run the check alone
on this run.
