Run 27: five RTL repairs, laid out again
========================================

Five defects at the ports and registers were found in simulation of the RTL of fc6220c, after the
layouts of run 26 had passed sign-off. All five repairs went into one change of the RTL, and both
levels were laid out again from it by the unchanged flow. No ECO script or metal patch was written:
the flow takes both levels from RTL to GDS in about 20 minutes when the machine is free, so a new
run costs less than a functional ECO and leaves nothing to keep in step.

Defects, causes and repairs
---------------------------

Each repair has a testbench part that fails on the RTL of fc6220c and passes after it. The logs are
from ``tools/bench.sh`` on a copy of fc6220c's ``rtl/`` (before) and on d514390 (after).

1. RSP_DONE waited for as long as a stream of snoops reached its slice. Every snoop took a
   snoop-response credit at stage 1 while one was left, and RSP_DONE needed two credits and a cycle
   without a snoop at stage 3. A snoop now enters stage 1 only while no RSP_DONE waits, and
   RSP_DONE goes with any credit left (e0e37ee). The specification's Ordering rules give the bound:
   26 cycles after the completion's lookup, 31 after ``mesh_cpl`` when nothing is ahead, plus 4 for
   each RSP_DONE of the slice ahead of it (eea658d). Part ``ordering`` / ``done_under_snoops``::

       before: ordering: completion at cycle 24937, RSP_DONE 10210 cycles later, under a stream of snoops to every set
       before: ERROR cycle 35147: RSP_DONE came 10210 cycles after its completion, over the bound of 31
       after:  RSP_DONE 10, 10 and 13 cycles later (one line, every set, every slice)

2. An APB write held through ``apb_rst_n`` was carried out twice. The core side carries a request
   out long before the APB side sees its own reset, and the reset dropped the request, so the
   transfer that the master still held started again. While the master holds its transfer in the
   access phase and the core side runs, the reset now keeps the request, the state and both
   handshake synchronizers, and the transfer is answered once after it (820af37). Part ``resets``
   / ``apb_held``: ``apb_rst_n`` of 40 ns in each of 24 places in a FLIP_CTRL start, the master
   holding or reset::

       before: ERROR cycle 922: FLIP_CTRL start with apb_rst_n at offset 0 (master holding) ran 2 flips
               (and at offsets 1 to 8)
       after:  apb_rst_n swept over 24 offsets of a FLIP_CTRL start, 18 cut short with the master reset

3. A refused MBIST command cleared done and pass. The register file cleared both stickies on every
   MBIST_CTRL write with bit 0 set. The controller now marks the command it accepts, and only that
   clears them (23755bb). Part ``mbist`` / ``refused``::

       before: ERROR cycle 5028: MBIST_CTRL reads 00000004 after a refused command, expected 0000000e

4. MBIST busy fell a cycle before done was set. The controller drops busy at the edge at which it
   pulses done or refused, and the register file took each pulse into its sticky bit a cycle later.
   MBIST_CTRL now reads the pulse as the bit in that cycle (c1175e4). Part ``mbist`` / ``end_reads``
   places reads at half-cycle steps around the end of a run::

       before: ERROR cycle 45108: MBIST_CTRL reads 00000000, then 0000000a half a cycle later, at the end of a run
       before: ERROR cycle 48819: STATUS reads 00001008 where MBIST_CTRL does not yet show done

   The refusal at the idle check comes about 35 cycles after the command, sooner than the next APB
   access can reach the register file, so only the APB unit bench (``make unit-benches``) reads
   that case in its last cycle.

5. FLIP_STATUS[31:16] saturated. It was added with the saturating counters' function and now counts
   modulo 65,536 (0c5ac15). The other four counters are the saturating ones of the Interface's
   Registers table. Part ``flip`` / ``count_wrap`` (65,537 flips, 11 million cycles, 15 s in the
   simulator, so it runs as ``make flip-count-wrap`` rather than in the sign-off's bench list)::

       before: ERROR cycle 11015028: FLIP_STATUS reads ffff0000 after flip 65536, expected count 0
       after:  65537 flips in 11014622 cycles, FLIP_STATUS 00010000

The unit benches of ``tb/unit`` were run by nothing before; ``make unit-benches`` now runs them in
the project checks, and its runner was seen to fail on a register file whose flip count saturates.

The layout
----------

The slice's first layout of the new RTL stopped at the routing gate on a constraint that matched
nothing::

    FAIL sbu_slice:sdc:unmatched constraints/sbu_slice_mbist.sdc: [WARNING STA-0361] net 'bist_mode' not found.

The mbist constraints held the collars' select at the kept net ``bist_mode``. In this placement,
timing repair folded the inverter after the BIST mode register into its loads, and the net and its
name went. The case is now set at the register's ``QN`` pin (a96ccc3), whose name the flow keeps.
The top's bias-table nets kept their names and were left as they were.

That change also dropped the net's keep attribute, as if it served only the constraint. Both levels
then routed and passed the gate (run 27a: slice +10.1 ps setup, +4.9 ps hold, 67,043 cells; top
+53.5 ps, +6.0 ps, 63,103 cells), but the collar check failed on the slice::

    FAIL collar_inputs: 1 fault in 1134 pins of 5 macros: 1133 behind one 2:1 mux (...):
         wdata_in[17] of u_buffer.u_check/u_macro: test path merged into AO32 is no collar form

Without the keep, synthesis had folded the select into the register file's write-data logic (the
AO32 is already in the synthesized wrapper). The attribute is back (f8bc9c4), the synthesized
wrapper has no such gate, and both levels were laid out again (run 27). The sign-off runs begun on
run 27a were stopped.

===========  =========  ========  =======  ========  =======  =========  ==================
level        setup ps   hold ps   cells    SLVT      util.    area um2   router DRC
===========  =========  ========  =======  ========  =======  =========  ==================
slice, 26    +17.1      +8.0      --       7.9%      62.1%    17,509     0
slice, 27    +13.0      +8.9      66,126   8.9%      61.8%    17,430     0
top, 26      +31.9      +6.0      60,881   7.1%      69.3%    133,923    0
top, 27      +19.7      +6.0      61,702   7.6%      69.2%    133,845    0
===========  =========  ========  =======  ========  =======  =========  ==================

These are the flow's own figures of the final databases (slow corner for setup, fast for hold).
The top's row is after the slew repair below; before it the top read +19.7 ps and +0.1 ps (a scan
input into its first flop, against the layout constraints' input delay). In the top's ECO stage every slice output was within its share of the
period; the closest was ``snp_rsp_payload`` of slice 0, at 0.4748 of the period against 0.55. The
collar, floorplan and threshold checks pass on both final databases (slice 1,134 of 1,134 collar
pins, top 592 of 592; SLVT 8.9% and 7.6%).

Slew at the top
---------------

A sign-off run of the top's slack and electrical groups on this layout (``--only slack,electrical``)
passed slack (54 of 54 items; setup +15.4 ps, hold +0.7 ps) and failed one slew item in each mode::

    FAIL  electrical   25 of 28 items passed
        fail slew/func/SS: 1 pins over; worst rebuffer3285/A 0.2018 ns (at most 0.2)

The pin is the far end of a 76 um wire between two setup buffers on ``snp_rsp_payload[5]`` of slice
0. The flow's own extraction read 214.8 ps there, but no step looked: the ECO stage ran its rounds
only for setup or hold misses, and the routing gate judged no slew. The ECO stage now also runs a
round while a pin comes within 10 ps of its slew limit, and the routing gate fails on any slew
violation (337fa33). A first try buffered with ``repair_design -slew_margin 5``, which changed 5,668
nets and left setup at -166.4 ps after one round; it was stopped. The round now puts a buffer
midway along the wire to the loads that come near the limit (a3ff82a)::

    ECO before: setup 19.7 ps, hold 0.1 ps, slew -24.8 ps over a 10 ps margin
    net3286: 1 loads behind a BUFx4_ASAP7_75t_R at (65.8, 149.8)
    ECO round 1: 0 cells removed, 484 nets to route again
    ECO round 1 (setup margin 2 ps): setup 19.7 ps, hold 6.0 ps, slew 18.3 ps over a 10 ps margin

Sign-off
--------

The slice's whole run read commit a3ff82a and run 27's slice, with six jobs, from 00:07 to 01:26 on
2026-12-26 (``make signoff-run-sbu_slice SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``). For its first 35
minutes a run of the top's slack and electrical groups ran beside it, and from 01:03 the top's whole
run. Its lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  placement    4 of 4 items passed, 39 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 100 s
    PASS  crossings    4 of 4 items passed, 155 s
    PASS  lvs          7 of 7 items passed, 194 s
    PASS  coverage     3 of 3 items passed, 773 s
    PASS  macros       11 of 11 items passed, 881 s
    PASS  parasitics   3 of 3 items passed, 975 s
    PASS  electrical   28 of 28 items passed, 976 s
    PASS  corners      14 of 14 items passed, 978 s
    PASS  slack        54 of 54 items passed, 979 s
    PASS  bench        15 of 15 items passed, 1204 s
    PASS  rtl          7 of 7 items passed, 1418 s
    PASS  power        3 of 3 items passed, 1438 s
    PASS  gatesim      24 of 24 items passed, 1753 s
    PASS  drc          3 of 3 items passed, 1797 s
    PASS  ir           2 of 2 items passed, 1807 s
    PASS  routing      6 of 6 items passed, 1838 s
    PASS  mutants      2 of 2 items passed, 2005 s
    PASS  exceptions   3 of 3 items passed, 4718 s
    PASS  constrained  26 of 26 items passed, 4720 s
    PASS  clocks       15 of 15 items passed, 4720 s
    PASS  sdc          29 of 29 items passed, 4724 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sbu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The kernel ended one of the mutant check's proofs for memory at 00:36, while the top's timing
group ran beside it; the check caught every mutant it drew (100%, control 95%).

=========================================  ============================  ============================
slice figure (report.json)                 run 23                        run 27
=========================================  ============================  ============================
setup, hold slack (worst of 54 items)      +14.8 ps, +7.9 ps             +12.0 ps, +8.8 ps
static drop                                0.73% (5.1 mV)                0.68% (4.7 mV)
clock slew at TT, port-register skew       48.6 ps, 13.7 ps              56.1 ps, 17.2 ps
power at the throughput workload, TT       63.8 mW                       63.6 mW
synthesized cells, placed cells            50,944, --                    50,686, 66,126
wire length                                726,211 um                    714,405 um
=========================================  ============================  ============================

The top's whole run read commit a3ff82a and run 27's layouts (with the slew repair), with six jobs,
from 01:03 (``make signoff-run-sbu_top SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``), beside the slice's run
for its first 23 minutes. It failed the crossings check::

    FAIL  crossings    7 of 8 items passed, 3696 s
        fail synchroniser/u_apb_bridge.request: u_apb_bridge.acknowledge to u_apb_bridge.u_sync_acknowledge.first:
        logic between stage 1 (u_apb_bridge.u_sync_acknowledge.first) and u_apb_bridge.u_sync_acknowledge.second
        takes apb_penable, apb_psel, u_apb_bridge.apb_state[0] and 2 more (a clear or an enable goes under gated_by), ...

The APB bridge's repair clears the acknowledge and core-running synchronizers by ``apb_rst_n`` only
while the master does not hold a requested transfer, so that clear takes APB-side signals. It is the
synchronous clear of the receiving domain; the crossing entry now names its signals under
``gated_by`` (1291f8e), and a run of the crossings check alone on run 27 passes 8 of 8 (236 s). The
APB repair's own checks had not run the crossings check before the layouts were started.

Its lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 63 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 124 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 148 s
    PASS  rtl          6 of 6 items passed, 164 s
    PASS  coverage     3 of 3 items passed, 179 s
    PASS  placement    4 of 4 items passed, 195 s
    PASS  gatesim      24 of 24 items passed, 1044 s
    PASS  mutants      2 of 2 items passed, 1811 s
    PASS  lvs          7 of 7 items passed, 3141 s
    FAIL  crossings    7 of 8 items passed, 3696 s
    PASS  grid         7 of 7 items passed, 3841 s
    PASS  power        4 of 4 items passed, 4084 s
    PASS  drc          3 of 3 items passed, 4115 s
    PASS  parasitics   3 of 3 items passed, 4351 s
    PASS  electrical   28 of 28 items passed, 4352 s
    PASS  slack        54 of 54 items passed, 4357 s
    PASS  corners      14 of 14 items passed, 4357 s
    PASS  ir           2 of 2 items passed, 6170 s
    PASS  macros       11 of 11 items passed, 6170 s
    PASS  exceptions   3 of 3 items passed, 8876 s
    FAIL  clocks       21 of 24 items passed, 8878 s
    PASS  constrained  26 of 26 items passed, 8878 s
    PASS  sdc          33 of 33 items passed, 8882 s
    PASS  routing      6 of 6 items passed, 9462 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL sbu_top (not signed off): 27 passed; failed: crossings, clocks; not applicable: frozen, antenna, rebuilt, faults, record

It ended at 03:50. The run's input hashes name run 27's final DEF and GDS as they stand. Its
figures: setup +13.0 ps and hold +3.9 ps over 54 items, drop 1.51% (10.6 mV, VDD) and 1.27% (8.9 mV,
VSS) against the top's 2%, port-register skew 31.9 ps, 357.6 mW at TT, mutants 90% (27 of 30) and
control 100%, 61,702 placed cells. ``--record`` wrote them to ``runs/signoff.csv``.

The clocks check failed too, at one register of 19,083::

    FAIL  clocks       21 of 24 items passed, 8878 s
        fail slew/func/TT: 69.66 ps (at most 60), u_ingress.data_pin[90]$_DFF_P_/CLK; 1 of 19083 pins over

Its leaf net, ``clknet_leaf_265_core_clk`` (a BUFx16f at x 49.7 um), drives four registers and the
clock pins of two bias-table macros in the west column. The flow judges no clock slew at TT, and the
ECO stage leaves clock nets alone. This is open.

The mutant check passed, with three survivors whose proofs the kernel ended for memory while the
slice's run was beside it::

    note: survivor 2 (all): rtl/sbu_pending_table.sv:634: u_slice_2.u_table.allocate_hit[109] stuck at 0 ...
    note: survivor 5 (all): rtl/sbu_ingress.sv:229: u_ingress.stage2_request[12] stuck at 1 ...
    note: survivor 26 (all): rtl/sbu_reset_sync.sv:20: u_apb_reset_sync.test_mode stuck at 0 ...

- Survivor 2: an entry's state is ISSUED whenever it is freed, and the bench allocated way 5 of set 13
  only once, blocked, over its power-up state, which Verilator makes BLOCKED. A third round of the
  ordering run's ``every_entry`` part now allocates every entry blocked over an issued state, behind
  a different predecessor (2d83932). On a copy of the RTL with the mutation, in Verilator: ``ERROR
  cycle 13708: write cqid 62 did not reach step 3 in 2000 cycles``.
- Survivor 5: ``stage3_request`` is read only for its address, CQID, core and stash bits, so the
  opcode bits [15:12] drive nothing after stage 2. The mutant is equivalent, and no test is written.
- Survivor 26: with ``test_mode`` at 1 the reset synchronizers are bypassed. A new part of the resets
  run (``test_mode``) drops each reset in test mode and checks the ports at the first edge that
  samples the pin (8628355). On the mutant copy: ``ERROR cycle 103179: apb_pready is high while
  apb_rst_n is low``; a copy with the same fault in the core-side synchronizer fails it too.

Flat timing
-----------

``make flat-timing`` on the two whole runs (the top's at a3ff82a) passes setup and hold in all six
sessions and meets 82 of 84 slice port budgets::

    FLAT TIMING func SS PASS: setup WNS 25.7368 TNS 0.0000, hold WNS 16.2368 TNS 0.0000 (ps)
    FLAT TIMING func FF PASS: setup WNS 201.9250 TNS 0.0000, hold WNS 3.8544 TNS 0.0000 (ps)
    func   cpl_payload      in       0.4644    0.5576    0.4581    0.5499   -0.0063  u_slice_3/cpl_payload[7]  over
    FLAT TIMING FAIL: 6 sessions, 84 port budgets judged, 2 failures

The top's ECO stage judges slice outputs against their shares (run 26) but no slice input. A first
extension to inputs, judging each as flat timing does (latest arrival at the pin less the slice's
mean clock arrival), read ``cpl_payload`` into slice 3 at 511.5 ps outside against 458.2, 47 ps
worse than flat timing's worst, and called six ports over that flat timing passes. Four threshold
swaps did not bring it under, and it was set aside and kept as ``runs/27_slice_input_budgets.patch``
(for ``patch -p1`` on commit 470eebe; not in the flow). The slices' mean clock arrivals agree (slice
3: 594.6 ps in the ECO stage, 598.2 ps in flat timing), but the arrival at ``cpl_payload[7]`` does
not: the stage's own timing reads 479.8 ps outside there, flat timing 464.4 ps. The path leaves a
completion-router register clocked at 646 ps, about 50 ps after the slice's registers, through an
inverter and five buffers.

Not run or open
---------------

- The top's whole run on the current commit: the crossing entry and the new bench parts came after
  a3ff82a, so the top has no SIGNOFF PASS on run 27.
- The clock slew at ``u_ingress.data_pin[90]``, 69.66 ps at TT against 60, on a leaf that also clocks
  two bias-table macros.
- The ``cpl_payload`` budget into slice 3 (6.3 ps over in flat timing).
- ``make handoff`` and the release runs on run 27.
- The slice's SIGNOFF PASS is on the bench of a3ff82a; the two bench parts added since were run on
  the RTL in the simulator and in the sign-off's bench check only.
- The top's ECO stage was first re-run in the build that the top's whole run was reading (02:22); it
  rewrote the routed and final databases during that run and was run again with the committed flow,
  which gave the same ECO (one slew buffer, no swaps). The final DEF's 1,836,752 components, with
  their masters and places, equal those of the layout that the run exported at its start; its wires
  were not compared. The run is a record of the checks on run 27, not a sign-off.
