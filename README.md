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

Figures are from commit b1654e6 (run 14 in `runs/`) unless a row names another run. The design is
**not signed off**: no full sign-off run has passed at either level yet, and the open items stand in
`signoff/pending`.

| target | required | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, extracted | 0.833 ns | slice +8.2 ps, top +19.0 ps setup; hold +8.8 / +5.4 ps (flow's timer) | 14 |
| slice setup and hold, sign-off, every mode and corner | no negative slack | 54 of 54 items passed (older layout) | 12 |
| flat timing across both levels | no negative slack | func setup +15.5 ps; hold -10.6 ps on scan inputs (open) | 13, and the timing-fix run in build |
| random workload | 1000 lines/kcycle | 1000 | bench, commit 4e87c16 |
| sequential stream | 1000 lines/kcycle | 1000 | bench |
| latency, D2H request to flit | at most 12 cycles | 11 | bench |
| MBIST March C-, 28 macros at 1.2 GHz | under 50,000 cycles | 3,551 | bench |
| mutants | 26 of 30, 14 of 20 | top passed; slice 28 of 30, 18 of 20 | CI function runs |
| coverage | 90% lines and branches | top 99.8% / 98.9%, slice 100% / 100% (not yet in CI) | bench |
| slice utilization | 62% | 67.6% (open) | 14 |
| SLVT share | at most 28% | slice 7.8%, top 6.2% | 14 |
| scan chains | at most 400 flops | slice 44 chains, longest 364; all chains shift | 14 |
| keep-out, pin sides, routing layers, channels | as specified | pass | 14 |
| collar: one 2:1 mux per macro input | every pin | 1,091 of 1,134 slice pins (open) | 14 |
| router DRC, KLayout DRC, LVS | clean | 0 router violations; DRC and LVS passed at the slice | 12, 14 |
| static IR drop, 2% top and 1% slice | within limit | not yet measured | |
| equivalence of final netlists | proved | no answer yet (open) | 14 |

Closed: the specification, interface, integration notes and design review; both protocol models
(`make model`); the full RTL at DATA_BITS = 512; the testbench with twelve runs and its reference
model; both levels synthesized, placed, routed and streamed to GDS at 0.833 ns with no router violation;
the early sign-off at both levels; the project's floorplan, threshold, scan-shift and four-state checks.

Open: a full sign-off run on the current layouts at both levels (power, IR drop, gate simulation and
equivalence among its checks), the slice's utilization, the collar rule on the register file's read
pins, the project's equivalence check, flat-timing hold on scan inputs and the slice's port budget,
coverage in CI and RTL freeze.

## Building and testing

The test command, which CI runs from `.ci/run`:

    make -j4 ci

It runs the sign-off command's lock, design, bench and mutant checks at both levels, builds both levels
from RTL to GDS and the slice's views for the top, runs the early sign-off on each placed DEF, the
project's floorplan, threshold, collar, scan-shift and four-state checks, and proves each final netlist
equal to the RTL. Other targets:

| target | what it does |
|---|---|
| `make sbu_slice-final`, `make sbu_top-final` | one level from synthesis to GDS; stages are `-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-final` |
| `make sbu_slice-abstract` | the slice's LEF and one Liberty view per corner, for the top |
| `make signoff` | every level rebuilt, then the full sign-off run and the project's checks |
| `make model` | the two protocol models (needs `apt-get install rumur`; not run in CI) |
| `make flat-timing` | flat timing of the top with its four slice copies, every mode, slow and fast corners |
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
