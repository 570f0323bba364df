Runs 24 and 25: egress queue regions
====================================

Flat timing of run 23 left one slice port over its budget: ``egr_flit`` out of slice 3 took 0.495 of
the period outside the slice against 0.45. In run 23 the placer drew all four egress queues of the
arbiter (each four entries of 600 flops) to the middle of the east strip, beside the mesh pins
(y 130 to 287 um), although the slices' flit pins lie at y 19 to 82 (slice 0) and 330 to 392 (slice 3).
Slice 3's bit 143 crossed about 207 um of the strip through three buffers.

Both runs start from run 23's slice and its top netlist, with only the top's floorplan changed, and
were judged at the clock tree and global routing. The floorplans are kept as patches against
flow/sbu_top/floorplan.tcl of commit 20efcdf (``runs/24_egress_queue_at_pins.patch`` and
``runs/25_egress_queue_by_slice.patch``, written with diff -u); neither is in the flow.

Run 24: each queue beside its slice's pins
------------------------------------------

Each queue's 2,404 cells (the entry flops and their clock gates) were held in a region of 27.65 x
64.69 um, at half density, east of the pinned-register column and level with the slice's 600 flit
pins. The queues landed where intended (slice 3's at y 329 to 393 um), but the short wires from the
slice's outputs then missed hold at the entries: the tree stage added 7,928 hold buffers (4,090 in
run 23), and after global routing 545 ends still missed hold by up to 33.6 ps, with no room left in
the regions for more buffers::

    [INFO RSZ-0046] Found 545 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -33.593 | -27885.995 | u_egress_arbiter.g_queue\[2\].u_queue.g_entry\[0\].value\[487\]$_DFF_P_/D
    final |      18 |     572 |            0 |    +0.0% | -33.593 | -27657.531 | u_egress_arbiter.g_queue\[2\].u_queue.g_entry\[0\].value\[487\]$_DFF_P_/D

The router had 24,668 violations after 46 passes, against 5,455 in run 23 at the same pass, and the
run was stopped there.

Run 25: each queue in its slice's band of the east strip
--------------------------------------------------------

Each queue was held to the east strip between its slice's south and north edges (about 57 x 95 um),
which bounds the flit wire to about 120 um and leaves room for hold buffers. The tree stage met hold
with 5,671 buffers, but setup at the mesh flit registers ended at -21.7 ps, since slices 0 and 3 now
read their queues from the ends of the strip. Global routing then failed::

    [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 290% near (373.9, 263.3) um.
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report lists horizontal overflow along x = 389.9 um, the regions' west edge beside
slice 2, where the placer packed the entry flops against the boundary and every flit wire entered
the region through the same column of routing cells.

Results
-------

=======================================  ==============  ==============  ====================
figure                                   run 23          run 24          run 25
=======================================  ==============  ==============  ====================
slice 3 queue, y range                   135 to 287 um   329 to 393 um   328 to 383 um
hold buffers at the clock tree           4,090           7,928           5,671
setup after the clock tree               +42.5 ps        +15.4 ps        -21.7 ps
hold after global-route repair           met             -33.6 ps (545)  not reached
global routing                           passes          passes          fails (290%)
router violations after 46 passes        5,455           24,668          not reached
=======================================  ==============  ==============  ====================

Neither layout reached flat timing, so the budget was not measured on them. The top stays on run 23's
floorplan, and the budget stays open in ``signoff/pending``. Not tried: the slice's output budgets as
path limits in the top's layout constraints. On run 23's database the layout tool takes a maximum
delay from the slice's output pins as new start points and cuts the paths through them there; whether
its hold repair still sees those paths, which run 24 shows to be the binding side, was not checked.
