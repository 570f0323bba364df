Run 28: SRAM clock buffers, the ECO at both levels, slice input budgets
=======================================================================

Run 27's top missed sign-off's clock slew at TT at one register, and its flat timing left one slice
input over its share of the period. Run 28 lays both levels out again from the same RTL with three
changes to the flow, and adds a clock-pin slew check of its own to the finish.

What changed
------------

1. SRAM clock pins get a buffer of their own (11657ce). In run 27 each SRAM clock pin joined the net
   of the nearest register leaf, so that it took the registers' latency. A pin loads a net like 40
   registers, and at the top the leaf ``clknet_leaf_265_core_clk`` drove four registers and the clock
   pins of bias-table macros 6 and 7; the register beyond the macros' pins on that wire,
   ``u_ingress.data_pin[90]``, read 69.66 ps at TT in sign-off against 60. The SRAM pins near a leaf
   now hang on a BUFx16f beside that leaf's buffer, on the same input net, so they keep the latency
   and the registers keep a net of their own.

2. The routed-database ECO stage runs at both levels (937299c). The slice's detailed routing in run
   28 left three nets over the 200 ps slew limit (up to 247.8 ps), which had more than 30 ps in hand
   at global routing, so the driver sizing there, now run at both levels, found nothing. The slice's
   ECO put one buffer on the worst net::

       ECO before: setup 11.4 ps, hold 9.9 ps, slew -57.8 ps over a 10 ps margin
       ECO round 1: slew buffers added: 1
       ECO after 1 rounds: setup 11.4 ps, hold 9.9 ps, slew 20.6 ps over a 10 ps margin

   The finish now checks the clock-pin slew at TT in a session of its own (``flow/clock_slew.tcl``):
   it extracts the final wires, reads them back and fails above 55 ps, 5 ps under sign-off's ASAP7
   bar. On run 27's top database it fails as it should, and reads the register within 0.3 ps of
   sign-off::

       clock-pin slew at TT: 19095 pins, worst 69.4 ps at u_ingress.data_pin[90]$_DFF_P_/CLK, bar 55.0 ps, 2 over
           69.4  u_ingress.data_pin[90]$_DFF_P_/CLK
           56.1  u_bias_table.g_macro[6].u_ram/u_macro/clk

3. The top's ECO judges slice inputs against their shares (1d999b9). The top times a slice input
   through the slice's Liberty view, at the slice's own setup time, so run 27's ``cpl_payload[7]``
   into slice 3 kept 132.8 ps of slack at the top while flat timing read it at 0.5576 of the period
   against its 0.55. The stage now reads each budgeted input as flat timing does (latest arrival less
   the slice's mean clock arrival); an input over its share less the 10 ps margin gets a maximum
   delay whose slack equals its slack against the share, and the stage's rounds repair it by sizing
   with the other misses. In run 28 two inputs were over::

       slice budgets: u_slice_3/cpl_payload[12] in 454.9 ps outside against 458.2, slack 143.4 ps now -6.8 ps
       slice budgets: u_slice_3/egr_credit in 390.1 ps outside against 374.9, slack 116.8 ps now -25.3 ps
       ECO round 1 (setup margin 2 ps): setup 21.7 ps, hold 6.1 ps, slew 16.6 ps over a 10 ps margin
       slice budgets: cpl_payload      in   441.9 ps outside against   458.2 (0.5305 of the period) at u_slice_3/cpl_payload[13]
       slice budgets: egr_credit       in   329.9 ps outside against   374.9 (0.3960 of the period) at u_slice_3/egr_credit

   This estimate read run 27's worst bit 15.4 ps above flat timing; flat timing below is the judge.

Layout figures
--------------

From the flow's own reports on the final databases (own extraction, SS setup and FF hold):

=========  =========  ========  ======  =====  ===========  =========================
level      setup ps   hold ps   cells   SLVT   utilization  worst clock-pin slew, TT
=========  =========  ========  ======  =====  ===========  =========================
sbu_slice  +11.4      +9.9      66,433  8.4%   61.7%        44.3 ps (an SRAM clock pin)
sbu_top    +21.7      +6.1      68,075  6.7%   69.5%        31.8 ps (an SRAM clock pin)
=========  =========  ========  ======  =====  ===========  =========================

The top has 6,373 more cells than in run 27, nearly all hold buffers on input-port paths: hold
repair after the tree found 2,536 ends under the margin (1,230 in run 27) and added 8,006 buffers
(5,748), and at global routing it reached its buffer limit once (2,270 buffers) and added 896 more.
The tree differs from run 27's, since the slice's views and the SRAM buffers changed; the cause of
the larger count was not traced further. 68,075 cells stand against the specification's 70,000.

The top's ECO stage and the slice's
-----------------------------------

``make final`` at 05:19 ran the slice's ECO stage again, because its script had changed, while the
slice's whole sign-off run (started 05:10) was reading the slice's build. It wrote
``5_route.odb`` anew with the same content (the routing gate's content stamp, which hashes that
file, did not change), and no later stage of the slice ran again.

Project checks on run 28
------------------------

On the final databases of run 28 (``make signoff-checks`` with its list cut to these; flat timing
follows below): floorplan at both levels (the slice 7 of 7, the top 8 of 8, the keep-out among
them), thresholds (slice 8.4%, top 6.7% SLVT), collar (slice 1,134 of 1,134 pins, top 592 of 592;
read data straight to its flop), scan shift through every chain of both final netlists (slice 44
chains, 736 shift cycles; top 229, 740), the scan self-tests, four-state (9 control outputs known in
2,061 samples) and the MBIST fault sweep on the final netlists (84 of 84 faults flagged by their
macro alone, 3,557 cycles). All pass. The 20 pin registers of the top lie in their regions, with the
13 buffers on their nets, and the pin spans of the integration notes were read from the top's final
DEF.

The slice's whole run
---------------------

``make signoff-run-sbu_slice SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` from 05:10 to 07:11 at commit
937299c::

    SIGNOFF PASS sbu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +11.0 ps (func, SS), hold +9.1 ps (FF), 63.6 mW at TT, drop 0.68% (VDD) and 0.57% (VSS), clock
slew at TT 26.3 ps at the registers, port-register skew 16.7 ps, mutants 100% and control 95%.

The top's mutant check
----------------------

Of the 31 mutants of the top's 'all' draw, 27 were caught, one more by hanging the flip run,
mutant 5 (opcode bits of ``stage3_request`` that nothing reads, a survivor of run 27) was proved
equivalent, and two survived. The run ended one of its two
equivalence proofs for memory at 07:29 (six jobs, nothing else running), so the survivors were not
tried for equivalence. The control draw caught 20 of 20.

- Survivor 16: entry 1 of slice 0's H2D queue at the top loads from the channel while the queue is
  full (``'!full' stuck at 1``). The backpressure part of the ordering run filled that queue only
  with its read pointer where earlier parts had left it. The part now holds the responses in four
  more rounds, each one response more than the queue holds, so that every queue is full once with
  its head at each entry (01b96b6). On a copy of the RTL with the fault, the ordering run in the
  sign-off bench's simulator passes with the old part (seeds 1 and 2) and fails with the new one
  (``H2D response for cqid 1238, which has no outstanding request``, cycle 106,932). The clean RTL
  passes the new part in both simulators. The part came after this run's start, so the run's bench
  does not hold it.
- Survivor 2: entry 109 of slice 2's pending table keeps its state when it is allocated
  (``allocate_hit[109]`` stuck at 0 in the logic of ``entry_state``). Run 27's record said the third
  round of the ordering run's ``every_entry`` part kills it. A copy of the RTL with that fault, in
  slice 2 alone and in the state register alone, fails the ordering run in the sign-off bench's
  simulator (seed 1: ``write cqid 62 did not reach step 3 in 2000 cycles`` at cycle 13,708; seed 2 at
  cycle 5,014), yet the sign-off's mutant check lists it as surviving the same run. The cause of the
  difference was not found; this is open.

The top's whole run
-------------------

``make signoff-run-sbu_top SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` from 07:12 to 09:45 at commit
cf4ece2, with nothing else running but the project's checks and the simulations above::

    PASS  clocks       24 of 24 items passed, 7909 s
    PASS  slack        54 of 54 items passed, 4052 s
    SIGNOFF PASS sbu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +56.8 ps (func, SS), hold +2.0 ps (FF), clock slew at TT 30.5 ps at the registers (run 27:
69.66 ps), port-register skew 21.1 ps, drop 1.50% (10.5 mV, VDD) and 1.41% (9.8 mV, VSS), 358.6 mW
at TT, mutants 93.3% and control 100%, lines 99.8% and branches 99.5%. ``--record`` wrote the figures
to ``runs/signoff.csv``. A partial run of the clocks, slack, electrical and size checks, started at
06:54 beside the slice's run, was stopped at 07:20 to leave the memory to the whole run's proofs; its
extracted wires served a first flat timing, which the one below replaces.

Flat timing
-----------

``make flat-timing FLAT_TIMING_DIR=build/flat_timing28`` on the two whole runs::

    FLAT TIMING func SS PASS: setup WNS 17.6225 TNS 0.0000, hold WNS 4.3392 TNS 0.0000 (ps)
    FLAT TIMING func FF PASS: setup WNS 210.2751 TNS 0.0000, hold WNS 1.9571 TNS 0.0000 (ps)
    func   cpl_payload      in       0.4407    0.5291    0.4581    0.5499    0.0174  u_slice_3/cpl_payload[13]
    func   cpl_credit       out      0.2492    0.2991    0.2499    0.3000    0.0007  u_slice_3/cpl_credit
    FLAT TIMING PASS: 6 sessions, 84 port budgets judged, 0 failures

``cpl_payload`` into slice 3 now takes 0.5291 of the period against 0.55. The ECO stage read its worst
bit at 441.9 ps outside, flat timing at 440.7 ps. The narrowest budget is ``cpl_credit`` out of slice
3, 0.7 ps inside its share.

Not run or open
---------------

- Survivor 2 of the top's mutant check (above).
- The bench part for survivor 16 came after both whole runs started, so neither run's bench holds it;
  it was run in both simulators on the clean RTL and on the faulty copy only.
- The release runs of both levels. ``make handoff`` ran on run 28 after the top's whole run (rc 0,
  29 files).
- The unit benches and the flip-count wrap were not run again: they read the RTL, which run 28 did
  not change (run 27 passed them).
