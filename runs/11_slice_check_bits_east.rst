Slice: register file moved east under the write buffer
======================================================

The RTL with the 12-line dispatch queue and 44 scan chains synthesizes to 9,358 um2 of cells
(8,201 before), so the slice grew from 259.2 to 279.9 um wide at the same 62%. With the port
buffers added as well, its first route on the old macro arrangement failed::

    [WARNING GRT-9012] 17% of the die asks for more than detailed routing can fill, up to 152% near
                       (217.7, 5.7) um. With 9624 tracks over 115% and 3 gcell edges short ...
    [WARNING DRT-9910] 4502 violations are left after 6 rounds; this call does not close the route.

The markers lay between x = 160 and 240 um, 1,599 of them in the 20 um square at (200, 0). There the
check-bit register file stood below the west end of the eastern write-buffer macro, both with their
pins on the same west edge at x = 213.84 um, so a single column of pins ran from the die's south
edge up through both macros. The wires into the two, and the egress bus that passes them on its way
east, all met in the 7.5 um between the register file and the south edge.

Three changes were tried from the same netlist, up to global routing and the first passes of
detailed routing:

==================================  ==================  ===================  ====================
Try                                 tracks over 115%    worst gcell          DRT markers, pass 6
==================================  ==================  ===================  ====================
as before                           9,624               152%                 4,502 (stopped)
routability-driven placement        10,908              152%                 not run
soft blockage of 2.16 um at each    8,590               152%                 4,564
macro's pin edge
blockage, register file below the   6,404               145%                 5,415
western macro, pins facing east
blockage, register file below the   3,831               140%                 0
eastern macro's east end
==================================  ==================  ===================  ====================

The last one is kept: the register file stands at the east end under the eastern write-buffer
macro, its pins still facing west, so the region under the west end is free for the ECC logic and
the egress wires. The soft blockages stay, as the run that routed had them. The whole slice
then ran from synthesis to its abstract in 3 minutes 11 seconds:

=====================  =========  =========  ==============  ==================
Figure                 placed     tree       global route    final, extracted
=====================  =========  =========  ==============  ==================
WNS, slow (ps)         +18.5      +27.8      -5.4            +15.5
TNS (ps)               0          0          -5.4            0
hold, fast (ps)        -2.6       +6.5       +10.7           +9.4
cells                  60,575     65,596     67,198          67,198
area (um2)             16,709     17,258     17,429          17,429
utilization            64.8%      66.9%      67.6%           67.6%
SLVT share             9.0%       10.7%      7.5%            7.5%
=====================  =========  =========  ==============  ==================

Detailed routing ended with no violation at its sixth pass, ``drt::check_drc`` on the filled design
found none, and the routing gate passed with an empty report. The global router still names the
region beside the register file's pins as its hottest (140% near (238.3, 21.7) um).

Not checked here: the sign-off run on this database, and which of the two changes closed the route
on its own (the blockage alone did not).
