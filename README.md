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

![Top level after routing, run 18](runs/sbu_top_final.png)

## Status

The design is **not signed off**. Run 18 (the slice's layout from commit 7b1366e, the top's from a3dc8bd)
rebuilt both levels with the slice's supply pins as landing pads, clock leaves held to
the fanout limit, collars that keep one 2:1 mux, hold repair that pads nothing at the top, and an ECO
stage for the top's last misses. The slice's whole sign-off run gave **SIGNOFF PASS**. The top's whole run (commit a3dc8bd) was still running when this was written: of its checks that had reported, bench (16 of 16), gate-level (24 of 24), equivalence, coverage, RTL match, LVS, grid, placement, crossings and macros pass, DRC is open on 159 M4.S.2 markers at the bias macros' pins, and mutants fail (25 of 30 against 85%); timing, clocks, electrical, power, drop and levels had not reported.
The run is recorded in `runs/18_closure.rst`, and every known miss stands in `signoff/pending` with its
figure. Figures are from run 18 unless a row names another run.

| target | required | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, extracted, every mode and corner | 0.833 ns, no negative slack | slice +17.0 ps setup (SS), +6.9 ps hold (FF), 54 of 54 timing items; top +3.8 ps setup, +2.1 ps hold in the flow's own check after the ECO stage; the sign-off's timing had not reported | 18 |
| slice port budgets derived from flat timing | slice meets them | met | 18 |
| flat timing across both levels, every mode, SS and FF | no negative slack, every port within its budget | every mode passes, setup +5.1 ps, hold +2.1 ps; 81 of 84 port budgets met, three inputs of slice 3 over by 0.005 to 0.046 of the period (open) | 18 |
| random workload | 1000 lines/kcycle | 1000 | 18 (bench) |
| sequential stream | 1000 lines/kcycle | 1000 | 18 (bench) |
| latency, D2H request to flit | at most 12 cycles | 11 | 18 (bench) |
| MBIST March C-, 28 macros at 1.2 GHz, on the final netlists | under 50,000 cycles, each planted fault flagged by its macro alone | 3,557 cycles; 84 of 84 faults (3 kinds in 28 macros) flagged alone | 18 |
| gate-level runs on synthesized and final netlists | every run passes | 24 of 24 at both levels | 18 |
| mutants | 26 of 30, 14 of 20 | slice 28 of 30 and 18 of 20 in its whole run, 30 of 30 and 19 of 20 on the current testbench; top 25 of 30, under its 85% (open; five survivors listed in the run record) | 18 |
| coverage, lines and branches | 90% | passes at both levels | 18 |
| equivalence of the final netlists to the RTL | proved | proved at both levels by the sign-off | 18 |
| slice utilization | 62% | 62.1% | 18 |
| SLVT share | at most 28% | slice 7.2%, top 5.7% | 18 |
| scan chains | at most 400 flops, closed in each slice | slice 44 chains, top 229 at its pins, longest 366; every chain shifts on the final netlists | 18 |
| keep-out, pin sides, routing layers, channels | as specified | pass | 18 |
| collar: one 2:1 mux per macro input | every pin | slice 1,134 of 1,134; top 587 of 592 (open); read data straight to its flop at both levels | 18 |
| DRC, LVS | clean | slice clean; top LVS clean, DRC 159 M4.S.2 markers where top wires land on bias-macro pins 24 nm from the macro's own supply pins (open) | 18 |
| static IR drop | slice 1%, top 2% of the supply | slice 0.68% or less; floorplan-stage estimate 2.6 mV at the slices with the sign-off's analysis (40.1 mV in run 17); the sign-off had not reported | 18 |
| clock slew at typical, port-register skew | 60 ps, 5% of the period | slice passes; top not reported yet | 18 |
| fanout and slew, as the constraints set them | 24, 200 ps | slice passes; top one slew miss found by a partial run, sized by the ECO stage; the whole run had not reported | 18 |

Closed: the specification, interface, integration notes and design review, with directed tests for the
second review's five cases; both protocol models (`make model`); the full RTL at DATA_BITS = 512; the
testbench with twelve runs, its reference model and the MBIST fault sweep; both levels synthesized,
placed, routed and streamed to GDS at 0.833 ns with no router violation; the slice's whole sign-off; the
top's drop at the slices (the slice's supply pins are now the pads where the top's straps land), its
clock-leaf fanout, the credit register placement behind `cpl_credit`, and the hand-off views of both
levels (`make handoff`); equivalence proofs of both final netlists; coverage in CI; the project's
floorplan, threshold, scan-shift, four-state, collar and MBIST checks with their failing cases.

Open (each in `signoff/pending`): the top's collar on five bias-macro write enables, which placement's logic rebuild merged; three slice-3 input budgets in flat timing, whose driving registers need regions as the credit registers got; the top's M4.S.2 markers at the bias macros' pins; the top's mutant score; the top's clock checks, and the rest of its whole run. The release (issue of version 1.0) has not been made.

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
