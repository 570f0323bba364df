# Vestibule-SBU

Vestibule-SBU is the CXL.cache device-write stash and bias-flip unit of a server CPU home agent, one for
each CXL x16 root port. It takes full-line writes from the device, looks up the host or device bias of each
line's 256 KB region, orders each write against host snoops to the same line, and sends it to the mesh as
one flit: a push into the hinted core's L2 when the region is in host bias and the write has a stash hint,
and a snoop-invalidate and memory write otherwise. It takes one line per cycle at 1.2 GHz in ASAP7.

The design has two levels: the top, `sbu_top`, with the ingress, the bias table (8 SRAMs), the flip engine,
dispatch, the egress arbiter, APB registers and the MBIST controller, and four copies of the hardened slice,
`sbu_slice`, each with a 512-entry pending table, a 64-line write buffer with SEC-DED and the request builder
(5 SRAMs each). The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and `doc/integration.rst` has what the unit needs from its neighbours.

![Top level after routing, run 23 (run 26 differs only in 25 cells' threshold flavour)](runs/sbu_top_final.png)

## Status

Both levels have a **SIGNOFF PASS** from a whole sign-off run on the layouts of run 23: the slice's
on the testbench of commit 37732d7, the top's on commit be6ff4f. The unit is **not yet released**:
its layouts moved on to run 26, whose release runs have not been made. Run 26 is run 23's layouts
with the top's ECO stage now judging every slice output against its share of the period (commit
274a123): 25 of the top's buffers on `egr_flit` paths took the low threshold flavour, and nothing was
placed or routed again. A build from an empty folder at 274a123 gives run 26's databases bit for bit.
The runs are recorded in `runs/23_top_whole_run.rst` and `runs/26_slice_output_budgets.rst`;
`signoff/pending` is empty.

- **Slice** (run 23, the same database in run 26): SIGNOFF PASS, 28 checks, on the testbench of
  37732d7. The slice's checks of the current testbench (design, bench, coverage, mutants) pass in CI
  (commit be6ff4f).
- **Top, run 23**: SIGNOFF PASS in its third whole run (29 checks passed; mutants 30 of 30 and 20 of
  20 control), started 07:54 on 2026-12-25 with six jobs, about 4 h 40 min.
- **Top, run 26**: the sign-off's timing group passes (parasitics, electrical, slack 54 of 54 items,
  corners, exceptions, clocks, constrained, sdc; SIGNOFF PARTIAL, since it was run alone), with the
  same worst slack as run 23. The other checks of a whole run have not been run on run 26.
- **Flat timing** on run 26, from that timing run's netlist, parasitics and applied constraints:
  every mode at SS and FF passes setup and hold, and all 84 slice port budgets are met (`egr_flit`
  0.4379 of the period against 0.45; it was 0.4953 in run 23).
- **Project checks** on run 26's final databases pass: floorplan at both levels, thresholds, collar,
  scan shift through every chain, four-state and the MBIST fault sweep on the RTL.
- A whole sign-off run takes about 2 h (slice) and 4 h 40 min (top) at six jobs, and its own process
  needs up to 20 GB: two whole runs do not fit this machine's 48 GB side by side.

Runs 19 to 21 (commits 5e427fa to 771d664) kept a top netlist that was synthesized against run 18's
slice views, because the top's stamps did not hold the slice's Liberty views. Their top figures
can't be rebuilt from their commits and are superseded by run 23's.

| target | required | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, extracted, every mode and corner | 0.833 ns, no negative slack | sign-off: slice +14.8 ps setup, +7.9 ps hold (run 23); top +29.7 / +4.9 ps (run 23), 54 of 54 items (run 26) | 23, 26 |
| the same, in the flow's own check of the final databases | no negative slack | slice +17.1 / +8.0 ps; top +31.9 / +6.0 ps (60,881 cells, 69.3%) | 26 |
| flat timing across both levels, SS and FF | no negative slack, every port within its budget | every mode at SS and FF: setup worst +12.6 ps (SS), hold worst +4.9 ps (FF); 84 of 84 slice port budgets met, closest `egr_flit` 0.4379 of the period against 0.45 | 26 |
| random workload | 1000 lines/kcycle | 1000 | 23 |
| sequential stream | 1000 lines/kcycle | 1000 | 23 |
| latency, D2H request to flit | at most 12 cycles | 11 | 23 |
| MBIST March C-, 28 macros at 1.2 GHz, on the final netlists | under 50,000 cycles, each planted fault flagged by its macro alone | 3,557 cycles; 84 of 84 faults (3 kinds in 28 macros) flagged alone, each run also a whole March C- in order at every macro's pins | 23 |
| gate-level runs on synthesized and final netlists | every run passes | 24 of 24 at both levels | 23 |
| mutants | 26 of 30, 14 of 20 | slice passes (one control survivor, testbench of 37732d7); top 30 of 30 (two more proved equivalent) and 20 of 20 | 23 |
| coverage, lines and branches | 90% | passes at both levels | 23 |
| equivalence of the final netlists to the RTL | proved | proved at both levels by the sign-off and by the project's proof | 23 |
| slice utilization | 62% | 62.1% | 23 |
| SLVT share | at most 28% | slice 7.9%, top 7.1% | 26 |
| scan chains | at most 400 flops, closed in each slice | slice 44 chains of 363 to 364; top 229 of 74 to 366; every chain shifts on the final netlists | 23 (the check passes on 26) |
| collar: one 2:1 mux per macro input | every pin | slice 1,134 of 1,134; top 592 of 592; read data straight to its flop at both levels | 23 (the check passes on 26) |
| DRC, LVS | clean | clean at both levels in the sign-off (the top's DRC on the 396 of 1,980 windows that it draws) | 23 |
| static IR drop | slice 1%, top 2% of the supply | slice 0.73% (5.1 mV); top 1.34% (9.34 mV, VDD) and 1.30% (VSS) | 23 |
| clock slew at typical, port-register skew | 60 ps, 41.7 ps | slice 48.6 ps, 13.7 ps; top 47.5 ps, 13.4 ps | 23 |
| fanout, slew and capacitance, as the constraints set them | 24, 200 ps | pass at both levels (top: fanout 24, slew 170.4 ps at SS) | 23, 26 |
| power at the throughput workload | as the specification estimates | slice 63.8 mW; unit 357.2 mW at TT | 23 |

Closed: the specification, interface, integration notes and design review, with directed tests for
the second review's five cases; both protocol models (`make model`); the full RTL at DATA_BITS = 512;
the testbench with twelve runs, its reference model, the MBIST fault sweep and a March C- order check
at every macro's pins; both levels synthesized, placed, routed and streamed to GDS at 0.833 ns with
no router violation, from an empty build folder; SIGNOFF PASS at both levels on run 23; flat timing
with every slice port budget met on run 26; the collar rule at both levels; equivalence proofs of
both final netlists; the project's floorplan, threshold, scan-shift, four-state, collar and MBIST
checks with their failing cases; `make handoff` from run 23's two whole runs (both levels' GDS, LEF,
netlists, SPEF and Liberty per corner, SDC per mode, power and drop, and the unit's Liberty against
flat timing, `runs/23_top_whole_run.rst`).

Open: the release of version 1.0, that is `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout on run 26 (the two whole runs must run one after the other, about 7 hours, so they are
placed by hand with `make signoff-run-LEVEL`), then `make handoff` on that run; the rest of the top's
whole sign-off on run 26; and CI's time (95 minutes for be6ff4f, against the 30 aimed at). The top's
routing needs eight iterations at slice 0's north-west corner, where the ECO's nets also crowd, so a
top layout takes about 45 minutes at eight threads when the machine is free.

## Building and testing

The test command, which CI runs from `.ci/run`:

    make -j4 ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, builds
both levels from RTL to GDS and the slice's views for the top, runs the early sign-off on each placed DEF,
the project's floorplan, threshold, collar, scan-shift, four-state and MBIST fault-sweep checks with their
self-tests, and proves each final netlist equal to the RTL. Every build uses eight threads, so CI rebuilds
our netlists and layouts bit for bit, and each level's function checks run beside the other level's
layout. CI's last run (commit be6ff4f) passed in 95 minutes, against the 30 minutes aimed at. Most
of that time is the top's layout (detailed routing about 24 minutes and the ECO's routing about 18 in
run 23) and the top's mutant check, which run one after the other: side by side, the mutant check's
proofs (up to 21 GB each) and the sign-off's own process leave too little memory for the layout. Other targets:

| target | what it does |
|---|---|
| `make sbu_slice-final`, `make sbu_top-final` | one level from synthesis to GDS; stages are `-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-final` |
| `make sbu_slice-abstract` | the slice's LEF and one Liberty view per corner, for the top |
| `make handoff` | for the slice and the unit: GDS, LEF, netlists, SPEF and Liberty per corner, SDC per mode, power and drop, and the unit's Liberty against flat timing, in `build/handoff` |
| `make mbist-sweep`, `make mbist-sweep-netlist` | March C- with a planted fault in each macro in turn, on the RTL or on the final netlists |
| `make unit-benches`, `make flip-count-wrap` | the unit benches of `tb/unit`, and the bench part that drives 65,537 flips (too long for the sign-off's bench list) |
| `make equiv`, `make equiv-selftest` | the equivalence proofs of both final netlists, and the check on a broken netlist |
| `make signoff` | every level rebuilt, then the full sign-off run of each level, flat timing and the project's checks, with no pending list; its steps are `signoff-layout`, `signoff-run-sbu_slice`, `signoff-run-sbu_top`, `signoff-checks` and `ci-equiv`, and `SIGNOFF_FLAGS=--release` gives the release bars |
| `make model` | the two protocol models (needs `apt-get install rumur`; not run in CI) |
| `make flat-timing` | flat timing of the top with its four slice copies, every mode, slow and fast corners, from the sign-off runs in `build/signoff` (FLAT_SLICE_OUT and FLAT_TOP_RUN name others) |
| `make check-selftest dft-selftest` | each project check on its failing cases in `tests/cases/` |

A stage runs again only when the content of its inputs changes. `build/` may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS at every level
is signed off. Synthesis, the router, the simulator and the equivalence checker are named, with their
versions and the step each runs, in `tools/README.rst`; everything that names them is under `tools/`.
OpenROAD draws the pictures and KLayout merges the GDS. The ASAP7 platform is read where it is installed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sbu_pkg.sv` holds every width, field and depth |
| `tb/` | the top-level testbench and its reference model, unit benches, macro models, scan and four-state benches |
| `constraints/` | SDC by level and mode (func, shift, mbist) |
| `flow/` | the layout scripts, one per stage |
| `scripts/` | the project's own checks |
| `model/` | the Murphi protocol models |
| `signoff/` | the sign-off configurations, their locked limits and the pending list |
| `designs/` | the design descriptions that the sign-off reads |
| `runs/` | the run table, a record of each decisive run and layout pictures |
| `doc/` | specification, interface, integration notes, design review, protocol models |
