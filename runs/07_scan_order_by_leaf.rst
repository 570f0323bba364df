Scan order by clock leaf
========================

Hold repair took 8,462 buffers in the slice and about 22,000 in the top, most of them on scan
hops. In the top, 12,260 hold buffers drove a scan input and 8,202 more fed such buffers, against
under 1,500 on functional pins. The chains are stitched by location after global placement,
before the tree exists, so neighbours in a chain often sit on different clock leaves; a hop then
sees the tree's skew under 5% derate (the slice's registers lie 63 ps apart by the timer) against
a direct QN to SI wire.

After the tree is built each chain now keeps its flops and pins but takes them leaf by leaf, the
leaves in the order in which the location-based chain first met them, and drops the buffers that
served only the old hops. The end rule for synchronizers is kept. The chain list in
``reports/scan_chains.txt`` is rewritten with the new order.

Slice, same RTL and floorplan:

=============================  ==============  ==============
Figure                         by location     by leaf
=============================  ==============  ==============
hold buffers, tree stage       7,466           3,859
hold buffers, global route     996             922
cells after global route       62,596          59,258
area after routing (um2)       16,246          15,942
utilization                    68.5%           67.2%
WNS, final, extracted (ps)     +8.4            +28.8
hold, final (ps)               +6.9            +6.6
DRT violations                 0               0
=============================  ==============  ==============

Top, on the new slice views: hold buffers fell from about 21,900 (12,902 at the tree and 9,025
after global routing, with the earlier views) to 15,532; the top routed with no violation, at
+23.6 ps setup and +5.2 ps hold after extraction (69,855 cells against 77,327).

The global-route estimate of the new slice run read -15.4 ps on one path
(``u_table.s2_op[75]`` to ``u_table.view_successor[1]``), which the extracted final meets by
28.8 ps; the pending table's stage-3 logic is the slice's deepest path either way.

Not yet checked: a shift simulation through the reordered chains (the chain list is its input).
