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

![Top level after routing, run 23](runs/sbu_top_final.png)

## Status

The design is **not signed off**. The figures below come from run 23, whose layouts of both levels
were built with make from the flow of commit 0cf880e (the slice's database equals that of a clean
build at 332c1a0, and the top's was synthesized afresh). No layout input has changed since. The
slice's sign-off run read the repository at commit 37732d7; the top's second whole run reads it at
commit 7a9770a, whose testbench catches four more of the top's mutants. The runs are recorded in
`runs/22_clean_rebuild.rst` and `runs/23_top_whole_run.rst`.

- **Slice**: the whole sign-off run gave **SIGNOFF PASS** (28 checks passed, none pending), on the
  testbench of 37732d7.
- **Top**: the first whole run failed its mutant check (25 of 30 against 85%) and was ended by the
  session's end before eight checks had reported. Its survivors now have tests, except two that no
  port or register can show (`runs/23_top_whole_run.rst`). The second whole run (started at 01:53 on
  2026-12-25, six jobs) passed every check that reported by 06:12: lock, size, structure, design,
  equiv, bench, rtl, coverage, placement, gatesim, mutants (28 of 30 and every control mutant),
  grid, parasitics, electrical, slack (54 of 54 items), corners, LVS, DRC, crossings, macros, power,
  exceptions, clocks, constrained, sdc and drop. Routing, levels and goals had not reported then,
  so the top has no verdict yet.
- **Project checks** on run 23's final databases all pass: floorplan at both levels, thresholds,
  collar, scan shift through every chain, four-state and the MBIST fault sweep on the RTL and on the
  final netlists (the sweep on the RTL again with the new March order check). Flat timing passes setup
  and hold in every mode and corner run, and misses one slice port budget (below).
- **Egress queue regions** to close that budget (runs 24 and 25) failed at the layout, by hold and by
  global-routing congestion (`runs/24_egress_queue_regions.rst`).

Runs 19 to 21 (commits 5e427fa to 771d664) kept a top netlist that was synthesized against run 18's
slice views, because the top's stamps did not hold the slice's Liberty views. Their top figures
can't be rebuilt from their commits and are superseded by run 23's. Every known miss stands in
`signoff/pending` with its figure.

| target | required | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, extracted, every mode and corner | 0.833 ns, no negative slack | sign-off: slice +14.8 ps setup, +7.9 ps hold, 54 of 54 items; top 54 of 54 items pass (its slack figures come at the end of the run) | 23 |
| the same, in the flow's own check of the final databases | no negative slack | slice +17.1 / +8.0 ps; top +31.9 / +6.0 ps (60,881 cells, 69.3%) | 23 |
| flat timing across both levels, SS and FF | no negative slack, every port within its budget | func and shift at SS and FF, mbist at SS: setup worst +12.6 ps (SS), hold worst +4.9 ps (FF); every slice port budget met but `egr_flit` out of slice 3, at 0.495 of the period against 0.45 in func and mbist (open); mbist at FF not yet run | 23 |
| random workload | 1000 lines/kcycle | 1000 | 23 |
| sequential stream | 1000 lines/kcycle | 1000 | 23 |
| latency, D2H request to flit | at most 12 cycles | 11 | 23 |
| MBIST March C-, 28 macros at 1.2 GHz, on the final netlists | under 50,000 cycles, each planted fault flagged by its macro alone | 3,557 cycles; 84 of 84 faults (3 kinds in 28 macros) flagged alone, each run also a whole March C- in order at every macro's pins | 23 |
| gate-level runs on synthesized and final netlists | every run passes | 24 of 24 at both levels | 23 |
| mutants | 26 of 30, 14 of 20 | slice passes (one control survivor, testbench of 37732d7); top 28 of 30 and 20 of 20 in its second whole run; the two survivors change nothing that a port or register shows | 23 |
| coverage, lines and branches | 90% | passes at both levels | 23 |
| equivalence of the final netlists to the RTL | proved | proved at both levels by the sign-off and by the project's proof | 23 |
| slice utilization | 62% | 62.1% | 23 |
| SLVT share | at most 28% | slice 7.9%, top 7.1% | 23 |
| scan chains | at most 400 flops, closed in each slice | slice 44 chains of 363 to 364; top 229 of 74 to 366; every chain shifts on the final netlists | 23 |
| collar: one 2:1 mux per macro input | every pin | slice 1,134 of 1,134; top 592 of 592; read data straight to its flop at both levels | 23 |
| DRC, LVS | clean | clean at both levels in the sign-off (the top's DRC on the windows that it samples, in both whole runs) | 23 |
| static IR drop | slice 1%, top 2% of the supply | slice 0.73% (5.1 mV); top passes in its second whole run of run 23 (its figure comes at the end of the run; 1.42% in run 18) | 23, 18 |
| clock slew at typical, port-register skew | 60 ps, 41.7 ps | slice 48.6 ps, 13.7 ps; top passes in its second whole run (figures at the end of the run; run 18: 41.4, 24.6 ps) | 23, 18 |
| fanout, slew and capacitance, as the constraints set them | 24, 200 ps | pass at both levels | 23 |
| power at the throughput workload | as the specification estimates | slice 63.8 mW; the top's check passes (its figure comes at the end of the run; unit 358.3 mW in run 18) | 23, 18 |

Closed: the specification, interface, integration notes (figures of run 23 where its data gives
them) and design review, with directed tests for the second review's five cases; both protocol models
(`make model`); the full RTL at DATA_BITS = 512; the testbench with twelve runs, its reference model,
the MBIST fault sweep and a March C- order check at every macro's pins; both levels synthesized,
placed, routed and streamed to GDS at 0.833 ns with no router violation, from an empty build folder;
the slice's whole sign-off (run 23); every check of the top's second whole run that has reported
(all but routing, levels and goals); the collar rule at both levels; equivalence proofs of both final netlists; the project's
floorplan, threshold, scan-shift, four-state, collar and MBIST checks with their failing cases.

Open: the rest of the top's second whole run (above), and `egr_flit`'s port budget in flat timing,
which two floorplans of egress queue regions did not close (runs 24 and 25). The top's routing needs
eight iterations at slice 0's north-west corner, where the ECO's nets also crowd, so a top layout
takes about 45 minutes at eight threads. The slice's sign-off checks of the testbench (design,
bench, coverage, mutants) have run locally only on the testbench of 37732d7, and CI runs them on the
current one. Not done: flat timing and `make handoff` on the top's finished run (the unit's LEF and
Liberty of run 23 are written, one corner a session), the closing run from a clean checkout and the
release (version 1.0).

## Building and testing

The test command, which CI runs from `.ci/run`:

    make -j4 ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, builds
both levels from RTL to GDS and the slice's views for the top, runs the early sign-off on each placed DEF,
the project's floorplan, threshold, collar, scan-shift, four-state and MBIST fault-sweep checks with their
self-tests, and proves each final netlist equal to the RTL. Every build uses eight threads, so CI rebuilds
our netlists and layouts bit for bit, and each level's function checks run beside the other level's
layout. CI's last run (commit 20efcdf) passed in 117 minutes, against the 30 minutes aimed at. Most
of that time is the top's layout (detailed routing about 24 minutes and the ECO's routing about 18 in
run 23) and the top's mutant check (81 minutes in the first whole run of run 23), which run one
after the other. Other targets:

| target | what it does |
|---|---|
| `make sbu_slice-final`, `make sbu_top-final` | one level from synthesis to GDS; stages are `-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-final` |
| `make sbu_slice-abstract` | the slice's LEF and one Liberty view per corner, for the top |
| `make handoff` | for the slice and the unit: GDS, LEF, netlists, SPEF and Liberty per corner, SDC per mode, power and drop, and the unit's Liberty against flat timing, in `build/handoff` |
| `make mbist-sweep`, `make mbist-sweep-netlist` | March C- with a planted fault in each macro in turn, on the RTL or on the final netlists |
| `make equiv`, `make equiv-selftest` | the equivalence proofs of both final netlists, and the check on a broken netlist |
| `make signoff` | every level rebuilt, then the full sign-off run of each level, flat timing and the project's checks, with no pending list |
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
