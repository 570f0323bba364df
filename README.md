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

![Top level after routing, run 28](runs/sbu_top_final.png)

## Status

The figures below are from run 28 (`runs/28_sram_clock_buffers.rst`), laid out with the flow of commit
1d999b9 from the RTL that carries five repairs at the ports and registers (RSP_DONE under a stream of
snoops, an APB write held through `apb_rst_n`, and three MBIST and flip-count register faults; run 27,
`runs/27_rtl_repairs.rst`, with a testbench part for each that fails on the RTL before it). Run 28
changed the flow only: each group of SRAM clock pins gets a clock buffer of its own beside its register
leaf, the routed-database ECO stage runs at both levels, the top's ECO judges slice inputs against their
shares of the period, and the finish checks clock-pin slew at TT. Each row of the table names its run.
`signoff/pending` is empty.

- **Slice, run 28**: SIGNOFF PASS in a whole run at commit 937299c (28 checks; 05:10 to 07:11 at six
  jobs).
- **Top, run 28**: SIGNOFF PASS in a whole run at commit cf4ece2 (29 checks; 07:12 to 09:45 at six
  jobs): setup +56.8 ps (func, SS), hold +2.0 ps (FF), clock slew at TT 30.5 ps, 358.6 mW. Run 27's
  clock slew miss at `u_ingress.data_pin[90]` is gone: the register no longer shares a net with macro
  clock pins.
- The project's checks on run 28's final databases pass: floorplan at both levels, thresholds,
  collar (slice 1,134 of 1,134 pins, top 592 of 592), scan shift through every chain, four-state, the
  MBIST fault sweep on the final netlists (84 of 84 faults flagged alone) and the equivalence proofs of
  both final netlists. The unit benches and the flip-count wrap read the RTL, which run 28 did not
  change; they passed in run 27.
- **Flat timing** on run 28: every mode at SS and FF passes setup and hold (setup +17.6 ps at SS, hold
  +2.0 ps at FF), and all 84 slice port budgets are met. `cpl_payload` into slice 3 takes 0.5291 of the
  period against its 0.55 (run 27: 0.5576), since the top's ECO stage now repairs slice inputs over
  their share; the narrowest margin is `cpl_credit` out of slice 3, 0.7 ps.
- The top's mutant check passed at 93.3% (28 of 30, one more proved equivalent) with two survivors. One
  (a full H2D queue at the top loading from its channel) is killed by a new part of the ordering run
  (01b96b6), which came after the run's start. The other (entry 109 of slice 2's pending table keeping
  its state on allocation) fails the ordering run on a copy of the RTL with that fault in the sign-off
  bench's simulator, yet the check lists it as surviving; the cause is open
  (`runs/28_sram_clock_buffers.rst`).
- A whole sign-off run of the top and one of the slice do not fit side by side in this machine's
  48 GB while the top's mutant proofs run; at six jobs the top's run alone ended one of its own proofs
  for memory (07:29).

| target | required | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, extracted, every mode and corner | 0.833 ns, no negative slack | sign-off: slice +11.0 ps setup, +9.1 ps hold (SIGNOFF PASS); top +56.8 / +2.0 ps, 54 of 54 items (SIGNOFF PASS) | 28 |
| the same, in the flow's own check of the final databases | no negative slack | slice +11.4 / +9.9 ps; top +21.7 / +6.1 ps (68,075 cells, 69.5%) | 28 |
| flat timing across both levels, SS and FF | no negative slack, every port within its budget | setup worst +17.6 ps (SS), hold worst +2.0 ps (FF); 84 of 84 slice port budgets met, `cpl_payload` in 0.5291 of the period against 0.55, narrowest margin 0.7 ps (`cpl_credit` out) | 28 |
| random workload | 1000 lines/kcycle | 1000 (sign-off bench, both levels) | 28 |
| sequential stream | 1000 lines/kcycle | 1000 | 28 |
| latency, D2H request to flit | at most 12 cycles | 11 | 28 |
| RSP_DONE under a stream of snoops | the specification's bound, 31 cycles from `mesh_cpl` with nothing ahead | 10, 10 and 13 cycles (three streams of 6,000 snoops) | bench |
| MBIST March C-, 28 macros at 1.2 GHz, on the final netlists | under 50,000 cycles, each planted fault flagged by its macro alone | 3,551 cycles in the sign-off bench; 84 of 84 faults flagged alone on run 28's final netlists (3,557 cycles) | 28 |
| gate-level runs on synthesized and final netlists | every run passes | slice 24 of 24; top 24 of 24 | 28 |
| mutants | 26 of 30, 14 of 20 | slice 100%, control 95%; top 93.3% (28 of 30, one equivalent), control 100%; survivor 16 killed by a later bench part, survivor 2 open | 28 |
| coverage, lines and branches | 90% | slice 100% and 100%; top 99.8% and 99.5% | 28 |
| equivalence of the final netlists to the RTL | proved | proved at both levels by the project's proof and in both levels' sign-off runs | 28 |
| slice utilization | 62% | 61.7% | 28 |
| SLVT share | at most 28% | slice 8.4%, top 6.7% | 28 |
| cells in the top, the slices' own aside | 70,000 | 68,075 | 28 |
| scan chains | at most 400 flops, closed in each slice | slice 44 chains of 363 to 364; top 229 of 74 to 366; every chain shifts on the final netlists | 28 |
| collar: one 2:1 mux per macro input | every pin | slice 1,134 of 1,134; top 592 of 592; read data straight to its flop at both levels | 28 |
| DRC, LVS | clean | clean at both levels (each DRC deck run on the windows that it draws: slice 62 of 310, top 396 of 1,980) | 28 |
| static IR drop | slice 1%, top 2% of the supply | slice 0.68% (4.7 mV, VDD) and 0.57% (VSS); top 1.50% (10.5 mV, VDD) and 1.41% (9.8 mV, VSS) | 28 |
| clock slew at typical, port-register skew | 60 ps, 41.7 ps | slice 26.3 ps, 16.7 ps; top 30.5 ps, 21.1 ps | 28 |
| power at the throughput workload | as the specification estimates | slice 63.6 mW; unit 358.6 mW at TT | 28 |

Closed: the specification, interface, integration notes and design review, with directed tests for the
second review's five cases; both protocol models (`make model`); the full RTL at DATA_BITS = 512 with
the five repairs of run 27; the testbench with twelve runs, its reference model, the MBIST fault sweep
and a March C- order check at every macro's pins, and the unit benches; both levels synthesized, placed,
routed and streamed to GDS at 0.833 ns with no router violation; SIGNOFF PASS of the slice on run 28 and
of the top on run 28; the slice port budgets in flat timing (84 of 84 on run 28); the hand-off views of
both levels from run 28 (`make handoff`); the collar rule at both levels; the project's floorplan,
threshold, scan-shift, four-state, collar and MBIST checks with their failing cases, and the flow's
clock-pin slew check, which fails on run 27's top.

Open: the top's mutant survivor 2, which the sign-off lists as surviving a run that fails on it in the
project's own copy; the top's and the slice's whole runs on the current testbench (the part added for
survivor 16 came after both runs started); the release runs of both levels. CI's time is 45 minutes
(commit cd906bb) against the 30 aimed at. The scripts and patches kept from earlier runs
(`runs/24_egress_queue_at_pins.patch` and `runs/25_egress_queue_by_slice.patch`, which apply to commit
20efcdf, and `runs/27_slice_input_budgets.patch`, which applies to commit 470eebe) are outside the flow
and CI; run 28's flow judges slice inputs in its own way. No ECO script or metal patch was written for
the RTL repairs: runs 27 and 28 are new layouts of both levels.

## Building and testing

The test command, which CI runs from `.ci/run`:

    make -j4 ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, builds
both levels from RTL to GDS and the slice's views for the top, runs the early sign-off on each placed DEF,
the project's floorplan, threshold, collar, scan-shift, four-state and MBIST fault-sweep checks with their
self-tests, the unit benches and the flip-count wrap, and proves each final netlist equal to the RTL.
Every build uses eight threads, so CI rebuilds our netlists and layouts bit for bit, and each level's
function checks run beside the other level's layout. CI's last recorded run (commit cd906bb) passed in 45
minutes (2,710 s), against the 30 minutes aimed at. On this machine both layouts now take about 20 minutes
together; the rest is the sign-off's function checks, the top's mutant check above all, whose proofs
need up to 21 GB each. Other targets:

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
