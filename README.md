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

![Top level after routing, run 21](runs/sbu_top_final.png)

## Status

The design is **not signed off**. Two sets of figures stand below, and each row names its run:

- **Run 18** is the last layout of both levels that the sign-off judged. The slice's layout comes from
  commit 7b1366e and the top's from a3dc8bd. The slice's whole sign-off run gave **SIGNOFF PASS**. The
  top's whole run was ended by a session's end before its timing checks reported. Its remaining checks
  were then run on the same databases in a partial run. Together:
  - pass: bench, gatesim, equiv, coverage, rtl, LVS, grid, placement, crossings, macros, timing
    (54 of 54), clocks, electrical, power, drop, routing and levels
  - open: DRC
  - fail: mutants, on the testbench of that time (25 of 30); the current testbench catches 27 of 30
    and 18 of 20 at the top in CI.
- **Run 21** (commit 771d664) is the current flow's layout of both levels. It has passed the flow's own
  routing gate, the collar check and the scan-shift simulation through every chain of both final
  netlists (slice 44 chains, top 229). Run 20, whose layout differs from run 21's only by the ECO's
  hold buffers, passed every project check in CI's list (floorplan at both levels, thresholds, collar,
  scan shift, four-state, MBIST fault sweep). Run 21 has had flat timing (below) and, for its slice, a
  partial sign-off run in which timing (54 of 54), electrical and parasitics pass; it has had **no
  whole sign-off run**. The slice
  changed with it, so the slice's SIGNOFF PASS belongs to run 18's slice only.

The runs are recorded in `runs/18_closure.rst` and `runs/19_pin_registers_and_collars.rst`. Every known
miss stands in `signoff/pending` with its figure.

| target | required | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, extracted, every mode and corner | 0.833 ns, no negative slack | sign-off: slice +17.0 ps setup, +6.9 ps hold; top +2.2 ps setup (SS), +1.6 ps hold (FF), 54 of 54 items at each level | 18 |
| the same, in the flow's own check of the final databases | no negative slack | slice +17.1 / +8.0 ps; top +64.6 / +6.1 ps (62,379 cells, 69.3%) | 21 |
| flat timing across both levels, every mode, SS and FF | no negative slack, every port within its budget | every mode passes setup (worst +29.7 ps, SS); hold +4.6 ps at FF and -3.4 ps at SS at one top scan-in end (open); all 84 slice port budgets met | 21 |
| random workload | 1000 lines/kcycle | 1000 | bench, CI |
| sequential stream | 1000 lines/kcycle | 1000 | bench, CI |
| latency, D2H request to flit | at most 12 cycles | 11 | bench, CI |
| MBIST March C-, 28 macros at 1.2 GHz, on the final netlists | under 50,000 cycles, each planted fault flagged by its macro alone | 3,557 cycles; 84 of 84 faults (3 kinds in 28 macros) flagged alone | 18 |
| gate-level runs on synthesized and final netlists | every run passes | 24 of 24 at both levels | 18 |
| mutants | 26 of 30, 14 of 20 | slice 30 of 30 and 19 of 20, top 27 of 30 and 18 of 20, on the current testbench | slice: separate run in run 18; top: CI of commit 20a8a71 |
| coverage, lines and branches | 90% | passes at both levels | 18 |
| equivalence of the final netlists to the RTL | proved | proved at both levels by the sign-off | 18 |
| slice utilization | 62% | 62.1% | 18, 21 |
| SLVT share | at most 28% | slice 7.9%, top 5.2% | 21 |
| scan chains | at most 400 flops, closed in each slice | slice 44 chains, top 229 at its pins; every chain shifts on the final netlists | 18 |
| collar: one 2:1 mux per macro input | every pin | slice 1,134 of 1,134; top 592 of 592; read data straight to its flop at both levels | 21 |
| DRC, LVS | clean | slice clean; top LVS clean, DRC 159 M4.S.2 markers inside the kit's fakeram_256x64 abstract (open) | 18 |
| static IR drop | slice 1%, top 2% of the supply | slice 0.68% (4.8 mV); top 1.42% (9.93 mV) | 18 |
| clock slew at typical, port-register skew | 60 ps, 41.7 ps | slice 48.9, 17.7 ps; top 41.4, 24.6 ps | 18 |
| fanout, slew and capacitance, as the constraints set them | 24, 200 ps | pass at both levels | 18 |
| power at the throughput workload | as the specification estimates | slice 63.8 mW; unit 358.3 mW | 18 |

Closed: the specification, interface, integration notes and design review, with directed tests for the
second review's five cases; both protocol models (`make model`); the full RTL at DATA_BITS = 512; the
testbench with twelve runs, its reference model and the MBIST fault sweep; both levels synthesized,
placed, routed and streamed to GDS at 0.833 ns with no router violation; the slice's whole sign-off
(run 18); on run 18's top: timing, clocks, electrical, drop and power at the sign-off; the collar rule
at both levels and the slice port budgets in flat timing (run 21); the hand-off views of both levels
(`make handoff`, tested on run 17); equivalence proofs of both final netlists; coverage in CI; the
project's floorplan, threshold, scan-shift, four-state, collar and MBIST checks with their failing cases.

Open (each in `signoff/pending` where it is a check's miss): the top's M4.S.2 markers, which lie
inside the kit's abstract of the bias macro; one hold end of the top in flat timing at SS, whose reference moves with the slices' registers. Not done: a whole sign-off run of run 21 at
either level (the top's takes about four hours on this machine), the closing run from a clean checkout,
and the release (version 1.0).

## Building and testing

The test command, which CI runs from `.ci/run`:

    make -j4 ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, builds
both levels from RTL to GDS and the slice's views for the top, runs the early sign-off on each placed DEF,
the project's floorplan, threshold, collar, scan-shift, four-state and MBIST fault-sweep checks with their
self-tests, and proves each final netlist equal to the RTL. Every build uses eight threads, so CI rebuilds
our netlists and layouts bit for bit, and each level's function checks run beside the other level's
layout. A run from a clean clone of commit 94670c7 with an empty HOME took 43 minutes on 15 cores, and CI's
last run took 52 minutes, against the 30 minutes aimed at; the overlap and the thread count are since then
and have not had a timed rehearsal. Other targets:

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
