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

![Top level after routing, run 17](runs/sbu_top_final.png)

## Status

The design is **not signed off**. Run 17 (commits 4591a12 to 4560f6f for constraints, flow and RTL)
rebuilt both levels with the derived port budgets, a slice sized for 62% after routing, a denser grid at
the macros and the slices' reset fix. The slice had a full sign-off run on its GDS in every mode. It
fails only on two clock-leaf buffers with a fanout of 25 against the constraints' 24, and on the three
pending rows that its fixes emptied (timing, drop and clocks, removed since). The top had no whole run.
In partial runs on its GDS, bench (16 of 16), gate-level runs (24 of 24), coverage, equivalence, RTL
match, structure, crossings, placement, grid, power and LVS passed. Its drop at the slices is still 5.7%, its timing and clock checks had not reported
when this was written, its timing reports show fanout and slew misses, and its DRC run was ended by our
own memory guard before it finished. The runs are in
`runs/17_budgets_grid_and_reset.rst`, and every known miss stands in `signoff/pending` with its figure.
Figures are from run 17 unless a row names another run.

| target | required | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, extracted, every mode and corner | 0.833 ns, no negative slack | slice +20.2 ps setup (SS), +7.8 ps hold (FF), at the derived budgets; top +506 ps setup (SS), +5.1 ps hold (FF) in func and shift from a partial run's reports, mbist not yet | 17 |
| slice port budgets derived from flat timing | slice meets them | met, 54 of 54 timing items | 17 |
| flat timing across both levels, every mode, SS and FF | no negative slack | setup +31.8 ps, hold +5.0 ps (FF); passes | 17 |
| random workload | 1000 lines/kcycle | 1000 | 17 (bench) |
| sequential stream | 1000 lines/kcycle | 1000 | 17 (bench) |
| latency, D2H request to flit | at most 12 cycles | 11 | 17 (bench) |
| MBIST March C-, 28 macros at 1.2 GHz | under 50,000 cycles | 3,551 | 17 (bench) |
| gate-level runs on synthesized and final netlists | every run passes | 24 of 24 at both levels | 17 |
| mutants | 26 of 30, 14 of 20 | slice 28 of 30 and 18 of 20; the top's not run on the RTL of run 17 (passed before its reset change) | 17 |
| coverage, lines and branches | 90% | passed at both levels | 17 |
| equivalence of the final netlists to the RTL | proved | proved at both levels by the sign-off | 17 |
| slice utilization | 62% | 61.9% | 17 |
| SLVT share | at most 28% | slice 8.8%, top 5.0% | 17 |
| scan chains | at most 400 flops, closed in each slice | slice 44 chains, longest 364; every chain shifts | 14 |
| keep-out, pin sides, routing layers, channels | as specified | pass | 14 |
| collar: one 2:1 mux per macro input | every pin | 1,091 of 1,134 slice pins (open) | 14 |
| DRC, LVS | clean | slice clean; top LVS clean; top DRC not judged on the GDS of run 17 (open) | 17 |
| static IR drop | slice 1%, top 2% of the supply | slice 0.68%; top 5.7% at the slices' current nodes (open; 15.1% in run 15), 1.50% elsewhere | 17 |
| clock slew at typical | at most 60 ps | slice 48.2 ps (99.4 ps in run 15); top not yet judged (80.8 ps in run 15, open) | 17 |
| fanout, as the constraints set it | at most 24 | slice 25 at two clock-leaf buffers (open); top 25 and 26 at six such buffers, and slew up to 213.7 ps against 200 ps on two nets (open) | 17 |

Closed: the specification, interface, integration notes and design review, with directed tests for the
second review's five cases; both protocol models (`make model`); the full RTL at DATA_BITS = 512; the
testbench with twelve runs and its reference model; both levels synthesized, placed, routed and streamed
to GDS at 0.833 ns with no router violation; the slice built against the port budgets that flat timing
derived; the slice's utilization, drop, timing, DRC and LVS; the top's reset crossing, the drop at its bias macros and its scan-output
slew; equivalence proofs of both final netlists; coverage in CI; the project's floorplan, threshold,
scan-shift and four-state checks.

Open (each in `signoff/pending`): the clock-leaf fanout at both levels, where the tree stage must hang an SRAM clock pin on a leaf with room for it; slew on two of the top's nets; a whole sign-off run of the top on the layouts of run 17, with its DRC, drop, clock and mutant checks; the top's verdict on the slice (levels), which follows the slice's fanout miss; the top's drop at the slices' current nodes; `cpl_credit`, where the top takes 0.35 of the period outside against the slice's budget of 0.30 while flat timing passes; Liberty views of the whole unit for chip integration (`make
handoff` writes the slice's, and the top's LEF); the collar rule on the register file's read pins.

## Building and testing

The test command, which CI runs from `.ci/run`:

    make -j4 ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, builds
both levels from RTL to GDS and the slice's views for the top, runs the early sign-off on each placed DEF,
the project's floorplan, threshold, collar, scan-shift and four-state checks with their self-tests, and
proves each final netlist equal to the RTL. The top's mutant proofs need most of the machine's 48 GB, so
they run before anything else. A run from a clean clone of commit 94670c7 with an empty HOME took 43
minutes on 15 cores, against the 30 minutes aimed at, and rebuilt that commit's netlists and final DEFs
bit for bit. The commits of run 17 have not had such a rehearsal. Other targets:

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
