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

Each was run against the sign-off's own mutated netlist of the first run (switched on at run time)
and failed, and the same build passed without it. Mutant 2 changes only the priority of the wake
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
