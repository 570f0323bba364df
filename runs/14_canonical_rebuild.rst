Both levels: rebuild on the fixed RTL and flow
==============================================

We rebuilt both levels from synthesis on the RTL of commit d2f09bf (12-line dispatch queues,
44 slice chains, the bias table's bit-wise flip mask) with the flow of commit 9e702da, in the
project's own build folder, as CI does. The slice took 6 minutes and the top 13.

The first two slice attempts did not route. With the slice's outside port budget raised to 0.60
of the period (run 13), the router left 22,992 violations after four rounds and rested::

    [WARNING DRT-9910] 22992 violations are left after 4 rounds; this layout does not close.

and the routing gate stopped the flow on 34 items (shorts and end-of-line spacing on M2 to M6,
17 opens, -8.5 ps). A core sized at 59% instead of 62% gave the same picture (-0.5 ps, 35 items).
With the budget back at 0.45, as in run 11, the slice routed clean. We kept 0.45 and list the
gap that flat timing found in signoff/pending.

=============  ===========  ===========  ==========  ===========  ===================
level          placed WNS   tree WNS     global WNS  final WNS    final hold
=============  ===========  ===========  ==========  ===========  ===================
sbu_slice      +16.6 ps     +19.7 ps     +10.9 ps    +8.2 ps      +8.8 ps
sbu_top        see below    +4.1 ps      +33.2 ps    +19.0 ps     +5.4 ps
=============  ===========  ===========  ==========  ===========  ===================

Both passed the routing gate with no item. The slice is 279.9 x 95.0 um with 67,125 cells
(17,428 um2, 67.6% of its core, SLVT 7.8%), the top 421.6 x 436.3 um with 72,304 cells of its
own (SLVT 6.2%). Synthesis gave 50,873 cells and 15,998 registers for the slice and 38,439 cells
and 19,083 registers for the top without its slices.

On these databases the early sign-off passed at both levels (sdc 29 of 29 and 33 of 33), and
the project's checks gave PASS for the top's floorplan rules, threshold shares, scan shift
through every chain and the four-state reset run. Two stay open: the slice's utilization
(67.6% against 62%) and the collar rule on 43 of 1,134 slice macro pins. The equivalence
check of the slice ended with no answer. These rows stand in signoff/pending.
