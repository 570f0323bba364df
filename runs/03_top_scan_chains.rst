Top: scan chain count
=====================

After the swap the top holds 19,083 scan flops: 19,009 on core_clk and 74 on apb_clk. Most are in
the egress arbiter (10,268) and ingress (5,148) queues. The package gives the top 24 core chains
and one APB chain, so stitching by location gives::

    apb_clk   1 chain,     74 flops
    core_clk 24 chains, 19,009 flops, longest 793

The stitch refuses chains over the specification's 400 flops, and the trial top run had to raise
that bound to 900 to go on. With 400 at most, the top needs at least 48 core chains; 56 leave
room for the RTL to grow. This is a change to the top scan chain count in the package, which the
flow takes from the port list, so nothing in the layout scripts changes with it.

Not done: the top has not been stitched within the limit, and no shift simulation has run.
