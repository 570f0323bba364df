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

![Top level after routing, run 14](runs/sbu_top_final.png)

## Status

The design is **not signed off**. Both levels have had a full sign-off run on their GDS in every mode
(run 15, on the layouts of run 14, commit b1654e6 for RTL, constraints and flow); neither gave SIGNOFF PASS,
and every miss stands in `signoff/pending` with its figure. Figures are from run 15 unless a row names
another run; the records are in `runs/`. The RTL is frozen (see the specification).

| target | required | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, extracted, every mode and corner | 0.833 ns, no negative slack | slice +12.1 ps setup, +8.1 ps hold; top 54 of 54 items passed | 15 |
| flat timing across both levels, every mode, SS and FF | no negative slack | setup +22.4 ps, hold +5.1 ps (FF); passes | 15 |
| slice port budgets derived from flat timing | slice meets them | misses by 126 ps at the snoop inputs (open) | 15 |
| random workload | 1000 lines/kcycle | 1000 | 15 (bench) |
| sequential stream | 1000 lines/kcycle | 1000 | 15 (bench) |
| latency, D2H request to flit | at most 12 cycles | 11 | 15 (bench) |
| MBIST March C-, 28 macros at 1.2 GHz | under 50,000 cycles | 3,551 | 15 (bench) |
| gate-level runs on synthesized and final netlists | every run passes | top 24 of 24; slice 22 of 24 before the macro models' fix, which the top's runs passed | 15 |
| mutants | 26 of 30, 14 of 20 | passed at both levels | 15 |
| coverage, lines and branches | 90% | slice 100% / 100%; top passed | 15 |
| equivalence of the final netlists to the RTL | proved | both proved, by the sign-off and by `make equiv` | 15 |
| slice utilization | 62% | 67.6% (open); 61.8% in the trial of run 16 | 15, 16 |
| SLVT share | at most 28% | slice 7.8%, top 6.2% | 14 |
| scan chains | at most 400 flops, closed in each slice | slice 44 chains, longest 364; every chain shifts | 14 |
| keep-out, pin sides, routing layers, channels | as specified | pass | 14 |
| collar: one 2:1 mux per macro input | every pin | 1,091 of 1,134 slice pins (open) | 14 |
| DRC, LVS | clean | slice clean; top LVS clean on the fixed GDS stream (run 15c); top DRC 68 markers on the old stream, not re-run | 15, 15c |
| static IR drop | slice 1%, top 2% of 0.63 V | slice 1.20% (open); top 15.1% (open) | 15 |
| clock slew at typical | at most 60 ps | slice 99.4 ps on 66 pins, top 80.8 ps on 57 pins (open) | 15 |

Closed: the specification, interface, integration notes and design review; both protocol models
(`make model`); the full RTL at DATA_BITS = 512, frozen; the testbench with twelve runs and its reference
model; both levels synthesized, placed, routed and streamed to GDS at 0.833 ns with no router violation;
full sign-off runs of both levels; flat timing across both levels in every mode; equivalence proofs of
both final netlists; coverage in CI; the project's floorplan, threshold, scan-shift and four-state
checks; the slice's port budgets, derived from flat timing.

Open (each in `signoff/pending`): the slice's utilization and a slice rebuilt against the derived port
budgets (run 16 shows a 62% slice that routes at +24 ps, whose top has not closed yet); IR drop at both
levels, where the top's 15% has not been analysed; clock slew at typical on a few leaves at both levels;
the top's port-register skew at one bias-table register; slew on the top's scan outputs; Liberty views of
the whole unit for chip integration (`make handoff` writes the slice's, and the top's LEF); the collar rule
on the register file's read pins; the top's reset crossing into the slices; the top's DRC on the fixed GDS
stream, not re-run.

## Building and testing

The test command, which CI runs from `.ci/run`:

    make -j4 ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, builds
both levels from RTL to GDS and the slice's views for the top, runs the early sign-off on each placed DEF,
the project's floorplan, threshold, collar, scan-shift and four-state checks with their self-tests, and
proves each final netlist equal to the RTL. The top's mutant proofs need most of the machine's 48 GB, so
they run before anything else. A run from a clean clone with an empty HOME took 43 minutes on 15 cores,
against the 30 minutes aimed at, and rebuilt both levels' netlists and final DEFs bit for bit. Other targets:

| target | what it does |
|---|---|
| `make sbu_slice-final`, `make sbu_top-final` | one level from synthesis to GDS; stages are `-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-final` |
| `make sbu_slice-abstract` | the slice's LEF and one Liberty view per corner, for the top |
| `make handoff` | each level's GDS, LEF, netlist, SPEF and SDC, and the slice's Liberty per corner, in `build/handoff` |
| `make equiv`, `make equiv-selftest` | the equivalence proofs of both final netlists, and the check on a broken netlist |
| `make signoff` | every level rebuilt, then the full sign-off run and the project's checks |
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
