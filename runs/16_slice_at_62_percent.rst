Both levels: a slice sized for 62% after routing
================================================

This trial ran in a separate work tree and build folder, beside the sign-off runs of run 15. It is not
what the committed flow builds: the committed slice outline and grid are still those of run 14.

Changes against run 14:

- The slice's core is sized so that the routed cells and macros fill 62% of it, counting 16% of
  growth from the scan netlist to routing (measured in run 14), which makes the slice 305.9 um wide
  in place of 279.9 um.
- The slice's M6 supply straps at 5.4 um in place of 10.8 um, against the drop of run 15.
- The slice synthesized and laid out against the port budgets that run 13's flat timing gave
  (dispatch inputs 0.60 of the period outside, snoop and H2D 0.55, egress and completion 0.50).
- A first top added a hold margin of 20 ps on its scan inputs.

Slice. The first attempt stopped at the routing gate with one endpoint at -17.5 ps::

    Startpoint: disp_valid (input port clocked by core_clk)
    Endpoint: u_input.u_disp_gate.u_icg (rising clock gating-check end-point clocked by core_clk)
     499.8  828.1 ^ input external delay
            887.6   data arrival time
     124.1  957.1   clock network delay (propagated)
     -62.1  870.0   library setup time
            -17.5   slack (VIOLATED)

``disp_valid`` also enables the dispatch queue's clock gate, whose clock arrives about 200 ps before
the mean. With 0.55 for ``disp_valid`` alone the slice routed clean:

==================  ==========  ==========  ==========  ==========  ===========
stage               WNS (ps)    hold (ps)   cells       SLVT        utilization
==================  ==========  ==========  ==========  ==========  ===========
placement           -23.4       -2.7        60,808      10.0%       59.3%
clock tree          +2.3        +9.2        65,234      9.3%        60.9%
global route        +17.8       +10.2       67,331      7.2%        61.8%
final               +24.2       +6.5        67,331      7.2%        61.8%
==================  ==========  ==========  ==========  ==========  ===========

The sign-off's slack check on this slice passed 54 of 54 items with those budgets. Its clock and
drop checks did not finish before we stopped the run to give the machine to run 15.

Top. With the wider slice the top is 447.6 x 436.3 um. The first top, with the scan-input margin,
passed global routing at +0.2 ps but stopped at the routing gate with -111.3 ps of setup (TNS
-53.1 ns) and -52.7 ps of hold. Hold repair after global routing had inserted 11,416 buffers and
reached its buffer limit, and the worst setup paths run from the egress arbiter's flops (clocked
742 ps into the tree, against a mean of 628 ps) through hold buffers to the mesh outputs. The second
top, without the scan-input margin, reached global routing at +9.0 ps and +5.2 ps of hold, and was
ended in detailed routing by the machine's memory limit while the sign-off of run 15 held most of
the memory. The top's tree spreads its registers over 360 ps of latency at both attempts, as in
run 14, which is where the next top run should start.

Not done: a full sign-off of either level of this trial, flat timing on it.
