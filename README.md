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

![Top level after routing, run 27](runs/sbu_top_final.png)

## Status

The RTL carries five repairs at the ports and registers (RSP_DONE under a stream of snoops, an APB
write held through `apb_rst_n`, and three MBIST and flip-count register faults), each with a
testbench part that fails on the RTL before it. Both levels were laid out again from that RTL
(run 27, `runs/27_rtl_repairs.rst`); the earlier layouts of runs 23 and 26, and their sign-off
results, belong to the RTL before the repairs. `signoff/pending` is empty.

- **Slice, run 27**: SIGNOFF PASS in a whole run at commit a3ff82a (28 checks, 79 minutes at six
  jobs).
- **Top, run 27**: **not signed off**. Its whole run at commit a3ff82a (01:03 to 03:50) passed 27
  checks and failed two. The crossings check failed because the APB bridge's repair gates two
  synchronizers' reset with APB-side signals, which the crossing entry did not name. The entry now
  names them (commit 1291f8e), and a run of the crossings check alone passes 8 of 8. The same run
  failed the clock slew at TT at one register,
  `u_ingress.data_pin[90]` (69.66 ps against 60), whose leaf buffer also clocks two bias-table macros;
  that is open. Before that run, a run of the slack and electrical groups found one pin over the slew
  limit, which the ECO stage now repairs (run 27's top includes it). The whole run of the top on the
  current commit has not been made.
- The project's checks on run 27's final databases pass: floorplan at both levels, thresholds,
  collar (slice 1,134 of 1,134 pins, top 592 of 592), scan shift, four-state, the MBIST fault sweep on
  the RTL and on the final netlists (84 of 84 faults flagged alone), the unit benches, the flip-count
  wrap and the equivalence proofs of both final netlists.
- **Flat timing** on run 27 (the slice's whole run and the top's whole run at a3ff82a): every mode at
  SS and FF passes setup and hold (setup +25.7 ps at SS, hold +3.9 ps at FF), and 82 of 84 slice port
  budgets are met. **Open:** `cpl_payload` into slice 3 takes 0.5576 of the period against its 0.55
  in func and mbist (6.3 ps over). The top's ECO stage judges only slice outputs against their
  shares; a first extension to inputs (`runs/27_slice_input_budgets.patch`, which applies to commit
  470eebe and is not in the flow) read the worst input 47 ps above flat timing's worst and was set
  aside.
- A whole sign-off run of the top and one of the slice do not fit side by side in this machine's
  48 GB while the top's mutant proofs run: the kernel ends those proofs, and the mutant check then
  notes the survivors as untried.

| target | required | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, extracted, every mode and corner | 0.833 ns, no negative slack | sign-off: slice +12.0 ps setup, +8.8 ps hold (SIGNOFF PASS); top +13.0 / +3.9 ps, 54 of 54 items, in its whole run at a3ff82a (not signed off) | 27 |
| the same, in the flow's own check of the final databases | no negative slack | slice +13.0 / +8.9 ps; top +19.7 / +6.0 ps (61,702 cells, 69.2%) | 27 |
| flat timing across both levels, SS and FF | no negative slack, every port within its budget | setup worst +25.7 ps (SS), hold worst +3.9 ps (FF); 82 of 84 slice port budgets met, `cpl_payload` in 0.5576 of the period against 0.55 (open) | 27 |
| random workload | 1000 lines/kcycle | 1000 (slice's sign-off bench) | 27 |
| sequential stream | 1000 lines/kcycle | 1000 | 27 |
| latency, D2H request to flit | at most 12 cycles | 11 | 27 |
| RSP_DONE under a stream of snoops | the specification's bound, 31 cycles from `mesh_cpl` with nothing ahead | 10, 10 and 13 cycles (three streams of 6,000 snoops) | bench |
| MBIST March C-, 28 macros at 1.2 GHz, on the final netlists | under 50,000 cycles, each planted fault flagged by its macro alone | 3,551 cycles in the sign-off bench; 84 of 84 faults flagged alone on run 27's final netlists | 27 |
| gate-level runs on synthesized and final netlists | every run passes | slice 24 of 24 (sign-off); top 24 of 24 (whole run at a3ff82a) | 27 |
| mutants | 26 of 30, 14 of 20 | slice 100%, control 95%; top 90% (27 of 30), control 100% at a3ff82a, with three survivors whose proofs were ended for memory: two now killed by new bench parts, one equivalent (unread opcode bits) | 27 |
| coverage, lines and branches | 90% | slice 100% and 100%; top 99.8% and 99.1% | 27 |
| equivalence of the final netlists to the RTL | proved | proved at both levels by the project's proof and in both levels' sign-off runs | 27 |
| slice utilization | 62% | 61.8% | 27 |
| SLVT share | at most 28% | slice 8.9%, top 7.6% | 27 |
| scan chains | at most 400 flops, closed in each slice | slice 44 chains of 363 to 364; top 229 of 74 to 366; every chain shifts on the final netlists | 27 |
| collar: one 2:1 mux per macro input | every pin | slice 1,134 of 1,134; top 592 of 592; read data straight to its flop at both levels | 27 |
| DRC, LVS | clean | clean at both levels (the top's whole run at a3ff82a; its DRC on the 396 of 1,980 windows that it draws) | 27 |
| static IR drop | slice 1%, top 2% of the supply | slice 0.68% (4.7 mV); top 1.51% (10.6 mV, VDD) and 1.27% (8.9 mV, VSS) in its whole run at a3ff82a | 27 |
| clock slew at typical, port-register skew | 60 ps, 41.7 ps | slice 56.1 ps, 17.2 ps; top 69.66 ps at one register (open), 31.9 ps | 27 |
| power at the throughput workload | as the specification estimates | slice 63.6 mW; unit 357.6 mW at TT (the top's whole run at a3ff82a) | 27 |

Closed: the specification, interface, integration notes and design review, with directed tests for
the second review's five cases; both protocol models (`make model`); the full RTL at DATA_BITS = 512
with the five repairs of run 27; the testbench with twelve runs, its reference model, the MBIST fault
sweep and a March C- order check at every macro's pins, and the unit benches; both levels
synthesized, placed, routed and streamed to GDS at 0.833 ns with no router violation; SIGNOFF PASS of
the slice on run 27; the collar rule at both levels; the project's floorplan, threshold, scan-shift,
four-state, collar and MBIST checks with their failing cases.

Open: the top's clock slew at one register (above); the top's whole sign-off run on the current
commit (about two and three quarter hours alone on this machine, started with nothing beside it, so
that its mutant proofs finish); the `cpl_payload` budget into slice 3 in flat timing, which needs the
ECO stage to judge slice inputs as flat timing does; then the release runs of both levels, `make handoff`, and the integration notes'
figures that come from sign-off (power, drop, clock arrival, hand-off views), which still name runs
23 and 26. The slice's SIGNOFF PASS is on the testbench of a3ff82a; the bench parts added since
(every entry allocated blocked over an issued state, both resets in test mode) pass in the
simulator and in the sign-off's bench check. CI's time is 86 minutes against the 30 aimed at. No ECO
script or metal patch was written for the RTL repairs: run 27 is a new layout of both levels.

## Building and testing

The test command, which CI runs from `.ci/run`:

    make -j4 ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, builds
both levels from RTL to GDS and the slice's views for the top, runs the early sign-off on each placed DEF,
the project's floorplan, threshold, collar, scan-shift, four-state and MBIST fault-sweep checks with their
self-tests, the unit benches and the flip-count wrap, and proves each final netlist equal to the RTL.
Every build uses eight threads, so CI rebuilds our netlists and layouts bit for bit, and each level's
function checks run beside the other level's layout. CI's last run (commit fc6220c) passed in 86
minutes, against the 30 minutes aimed at. On this machine both layouts now take about 20 minutes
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
