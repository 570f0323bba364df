Top: test pins in the layout constraints
========================================

The first top placement (four slices from their placed abstract, 38,125 synthesized cells,
19,083 registers) missed by 184 ps. Every failing endpoint was a test path; no functional path
failed::

    u_slice_3/scan_en (sbu_slice)   max_delay 833.0, library setup 677.9   -183.8 (VIOLATED)
    scan_out[124] (output port)     output external delay -374.9           -111.2 (VIOLATED)
    28 x scan_out[*], 3 x u_slice_*/scan_en

The slice's timing view carries its scan_en tree (about 600 ps to 12,900 enable pins) as setup at
its pin, and the top's layout constraints bounded scan_en to one core period, so the two trees
together could not fit. The scan outputs had the boundary budget of the functional pins, while a
slice's last chain flop lies up to 340 um from the south edge.

Shift runs at 10 ns, and the layout constraints time the scan paths at the functional clock only
to get their hold repaired. We now give the scan pins the whole period (input and output delay 0)
and bound scan_en and test_mode like the other test pins, at 4 ns, in the layout constraints of
both levels. The mode constraints are unchanged: scan_en and test_mode are held by case analysis
there, and shift times the scan pins at their 4 ns budget.

=======================  ===========  ==========
Figure                   before       after
=======================  ===========  ==========
WNS, slow, ideal (ps)    -183.8       +82.9
TNS (ps)                 -1,720.6     0
hold, fast (ps)          -6.3         -8.5
cells after repair       54,059       53,860
=======================  ===========  ==========

The top's chains were stitched with a limit of 900 flops for this run: 19,009 core flops on 24
chains give 793 a chain, over the 400 of the specification (see the scan run record).
