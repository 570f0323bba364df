Run 23: the top's whole sign-off run
====================================

The top's first whole run on run 23 (started at 37732d7) failed its mutant check, 25 of 30 against
85%, and was ended by the session's end before exceptions, constrained, clocks, sdc, drop, routing,
levels and goals had reported. Five mutants of the "all" draw and two of the "control" draw had
survived. Before the second run we gave the bench a test for each survivor that a test can reach,
without changing the RTL. The layout of both levels is run 23's, unchanged.

Testbench
---------

====  ====================================================  ===========================================
no.   mutant                                                now caught by
====  ====================================================  ===========================================
1     slice 0 ECC, lane 7's failure dropped from the        ``+test=ecc``: flips planted in the check bits
      double-error flag                                     read from each slice's register file, lane by
                                                            lane in all eight lanes, double in two slices
                                                            and single in the other two; the reference
                                                            model predicts poison and correction
2     slice 2 pending table, entry 109's allocate term      not reachable, see below
      stuck at 0 in the state update
5     ingress, bit 12 of the stage-2 request register       not reachable, see below
      stuck at 1
11    flip engine, carry into bit 10 of the epoch-1 write   ``+test=flip``, new part ``held``: 1,280
      count lost                                            writes of epoch 1 held, and the flip must
                                                            not sweep while four are still open
18    slice 1 data_hi collar, MBIST address bit 0           ``+test=mbist`` and both ``mbist_fault`` runs:
      inverted                                              a checker in each macro model counts whole
                                                            March C- runs in the specification's element
                                                            and address order at the macro's pins
96    slice 1 pending table, way 0's wake match inverted    ``+test=ordering``: every way of every set,
      (control)                                             way 0 included, is allocated blocked, woken and
                                                            freed beside an issued write of the same set
103   flip engine, bit 12 of the open-line count inverted   ``+test=flip``, part ``held``: the sweep's last
      (control)                                             completions are held, and the flip must stay
                                                            busy and count no completion as stray
====  ====================================================  ===========================================

Each test was first run against the sign-off's own mutated netlist of the first run (switched on at
run time) and failed, and the same build passed without it. The second whole run then caught all five
with the final bench. Mutant 2 changes only the priority of the wake
branch of entry 109 in a cycle where that entry is allocated and woken at once. A wake goes to an
entry that was valid and blocked a cycle earlier, an allocation takes a way that was invalid at stage
2, and operations on one set are serialized through stage 4, so the two never meet. A probe over all
twelve runs counted no such cycle. Mutant 5 holds bit 0 of the D2H opcode at 1 after the pin register
has already decided whether the opcode is supported; later stages read only the tag, hint, core and
line fields of that register. Both readings are from the RTL and a simulation probe, not a proof.

The first version bound the checker into the macro models from the bench, and the sign-off's design
check failed it (``bench/inside: 3 places where the bench reaches inside the design``). Each model now
instantiates the checker itself, and the bench reads the counts from the checker's package by
instance path. The twelve runs take 15.4 s together in the sign-off's simulator (about 18 s before,
on a quieter machine), and every run passes in both simulators.

The second whole run
--------------------

The run read commit 7a9770a at six jobs, from 01:53. Its log up to 05:40::

    PASS  design       14 of 14 items passed, 133 s
    PASS  equiv        6 of 6 items passed, 223 s
    PASS  bench        16 of 16 items passed, 244 s
    PASS  gatesim      24 of 24 items passed, 1289 s
    PASS  mutants      2 of 2 items passed, 2293 s
            note: survivors were not tried for equivalence: yosys had not finished after 30 minutes
            note: survivors were not tried for differences that no output uses: yosys exited with -9
            note: survivor 2 (all): rtl/sbu_pending_table.sv:632: u_slice_2.u_table.allocate_hit[109] stuck at 0 ...
            note: survivor 5 (all): rtl/sbu_ingress.sv:229: u_ingress.stage2_request[12] stuck at 1 ...
    PASS  grid         7 of 7 items passed, 3237 s
    PASS  electrical   28 of 28 items passed, 6287 s
    PASS  slack        54 of 54 items passed, 6316 s
    PASS  corners      14 of 14 items passed, 6323 s
    PASS  lvs          7 of 7 items passed, 6805 s
    PASS  drc          3 of 3 items passed, 9859 s
    PASS  crossings    8 of 8 items passed, 11111 s
    PASS  macros       11 of 11 items passed, 11112 s
    PASS  power        4 of 4 items passed, 11523 s

Lock, size, structure, rtl, coverage, placement and parasitics passed as well. The mutant check
caught 28 of 30 and every control mutant. Its two proofs of the survivors did not finish: the kernel
ended one for memory (two proofs of 16 and 21 GB ran side by side with the other checks; the proofs
were given a higher kill priority so that the run itself would survive), and the other reached its
time-out. The percentage alone passes the check.

Later lines, to 06:12::

    PASS  exceptions   3 of 3 items passed, 13740 s
    PASS  clocks       24 of 24 items passed, 13744 s
    PASS  constrained  26 of 26 items passed, 13744 s
    PASS  sdc          33 of 33 items passed, 13752 s
    PASS  ir           2 of 2 items passed, 15296 s

At 06:12 the routing check was re-routing its tile 21 in parts (tile 17 had taken four parts of
about 13 minutes each), and routing, levels and goals had not reported. The run ends with the
session, so the top has no verdict from it.

Not run: the slice's testbench checks on this bench (CI runs them), flat timing and the hand-off on
the finished run. The unit's LEF and Liberty views of run 23 were written, one corner a session
(slow, typical, fast), and give distinct clock-to-output arcs (mesh_tx_flit[0]: 670, 490 and 387 ps
at the smallest load). The MBIST fault sweep on run 23's final netlists passes with the new March
order check (84 of 84, 3,557 cycles).

Third whole run: SIGNOFF PASS
-----------------------------

The third whole run read commit be6ff4f (the testbench of 7a9770a; later commits changed only
documents and run records) and run 23's layouts, with six jobs, from 07:54 to about 12:34 on
2026-12-25 (``signoff run signoff/sbu_top.toml -j 6 --record``). For most of it other work ran
beside it: run 26's ECO and finish stages, the top's timing group on run 26 (four jobs) and a build
of both levels from an empty folder. A sign-off run of the slice begun beside it at 10:34 was ended
by the kernel for memory (its own process had reached 19 GB), as was a second one begun at 11:18; both
had been given a higher kill priority than this run, which finished. Its lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 90 s
    PASS  structure    7 of 7 items passed, 92 s
    PASS  design       14 of 14 items passed, 117 s
    PASS  equiv        6 of 6 items passed, 139 s
    N/A   antenna      the kit has no antenna rules
    PASS  rtl          6 of 6 items passed, 197 s
    PASS  bench        16 of 16 items passed, 197 s
    PASS  coverage     3 of 3 items passed, 249 s
    PASS  placement    4 of 4 items passed, 574 s
    PASS  gatesim      24 of 24 items passed, 951 s
    PASS  grid         7 of 7 items passed, 1262 s
    PASS  mutants      2 of 2 items passed, 2092 s
    PASS  lvs          7 of 7 items passed, 2453 s
    PASS  crossings    8 of 8 items passed, 5404 s
    PASS  macros       11 of 11 items passed, 6382 s
    PASS  parasitics   3 of 3 items passed, 6964 s
    PASS  electrical   28 of 28 items passed, 6965 s
    PASS  slack        54 of 54 items passed, 6976 s
    PASS  corners      14 of 14 items passed, 6977 s
    PASS  drc          3 of 3 items passed, 7652 s
    PASS  power        4 of 4 items passed, 10310 s
    PASS  exceptions   3 of 3 items passed, 15747 s
    PASS  clocks       24 of 24 items passed, 15751 s
    PASS  constrained  26 of 26 items passed, 15752 s
    PASS  sdc          33 of 33 items passed, 15757 s
    PASS  ir           2 of 2 items passed, 16360 s
    PASS  routing      6 of 6 items passed, 16770 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not co
    SIGNOFF PASS sbu_top: 29 passed; not applicable: frozen, antenna, rebu

The mutant check caught 30 of 30 with two more proved equivalent, and every control mutant; one of
its two proofs was ended for memory (a note). The figures that the run wrote to ``runs/signoff.csv``
(``--record``) are those of run 23's top.

=========================================  ============================  ========================
figure (report.json)                       result                        limit
=========================================  ============================  ========================
setup, hold slack (worst over 54 items)    +29.7 ps, +4.9 ps             not negative
static drop, VDD and VSS                   1.335% (9.34 mV), 1.297%      2% (the top's share)
clock slew at TT, func                     47.5 ps                       60 ps
port-register skew at TT, core_clk         13.4 ps                       41.7 ps
slew, capacitance, fanout at SS            170.4 ps, 4.93 fF, 24         200 ps, 23.04 fF, 24
power at the throughput workload, TT       357.2 mW (slices 63.8 mW each)
routing                                    0 opens, shorts, violations
DRC                                        no marker in a judged rule    396 of 1980 windows drawn
=========================================  ============================  ========================

Hand-off views from the signed-off run
--------------------------------------

``make handoff`` then wrote the views of both levels from run 23's final databases and the two
whole runs (12 minutes; 29 files listed in ``build/handoff/SHA256SUMS``). Its input check first
stopped the target: it compared the layout's DEF byte for byte with the DEF that the sign-off writes
again from the database, which lists each region's members in another order. It now compares the
layout's DEF with the content hash that the sign-off's report gives for the file it read
(``scripts/handoff.mk``), passes on both levels, and fails when given the slice's report for the
top::

    handoff: the sign-off run of build/signoff/sbu_slice/report.json did not read build/sbu_top/6_final.def

The unit's power file repeats the sign-off's figures (357.2 mW at TT, of which the macros take
314.1 mW as Liberty and the specification's array power give them; drop 1.335%, 9.34 mV). The unit's
slow Liberty against flat timing of the same layout, with the constraints' OCV derate in the flat
figures: input setup and hold checks within 6 ps at every functional port group (scan 15 ps), and
clock-to-output late arcs 31 to 49 ps under flat timing, which a parent design's own OCV derate
covers (against flat timing without the derate they lie within 6 ps), as
``build/handoff/sbu_top/sbu_top_slow_vs_flat.txt`` lists them. These views are run 23's; run 26's
come with its release runs.
