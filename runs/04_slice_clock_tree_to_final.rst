Slice: clock tree, routing and finish
=====================================

The slice was taken through the rest of the flow on its trial floorplan (243.6 x 99.4 um, M2 to
M6). The tree was built from LVT buffers with clock wires estimated on M5 and a skew limit of
30 ps; the SRAMs' clock pins left the clock net for the build and joined the leaf net of their
nearest register after it::

    [INFO CTS-0901]  Latency 307.6 - 318.5 ps, skew 10.9 ps, largest slew at a register 44.6 ps
    [WARNING CTS-0928] By the timer the registers of core_clk lie 63.4 ps apart, over all ways
                       and edges, derates included.

The port budgets were then read again against the registers' mean arrival, and setup and hold
were repaired at both corners with a hold margin of 6 ps, the margin that a block loses when it
is timed flat in its top.

=====================  =========  =========  ==============  ==============
Figure                 placed     tree       global route    final
=====================  =========  =========  ==============  ==============
WNS, slow (ps)         +3.9       +12.0      +8.9            +24.9
TNS (ps)               0          0          0               0
hold, fast (ps)        -10.2      +6.1       +9.4            +7.9
cells                  53,076     60,871     61,916          61,916
area (um2)             15,255     15,974     16,158          16,158
utilization            64.1%      67.1%      67.9%           67.9%
SLVT share             6.9%       5.5%       4.1%            4.1%
=====================  =========  =========  ==============  ==============

Global routing ended with no overflow and detailed routing with no violation
(``DRT-0199 Number of violations = 0``, and ``drt::check_drc`` on the filled design wrote an
empty report). The GDS was merged from the cells' GDS with the kit's layer map; the fakeram
macros have no GDS and stay as outlines.

Hold took 8,258 buffers (7,065 at the tree, 1,193 after global routing), 13% of the cells. Of
those after the tree, 4,451 drive a scan input: the chains follow the placement, not the clock
leaves, and hops between leaves see the tree's skew under derate. Most of the rest pad the
macros' write-data and address pins. Ordering each chain by leaf net before location is the next
step for the first kind.

The final column was timed in the same session as the extraction but without ``-for_timing``,
so the router's timer did not yet see the extracted wires there; the figure is the estimate's.
Later finals are timed on the extraction.

Not checked here: sign-off's own extraction and timing in each mode, IR drop, DRC and LVS by the
decks. The slack above is the router's own, with the layout constraints (scan_en free), at the
slow and fast corners.
