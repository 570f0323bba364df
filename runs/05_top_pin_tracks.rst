Top: slice pitch and the pins' tracks
=====================================

Detailed routing of the top stopped before its first pass::

    [ERROR DRT-0073] No access point for u_slice_3/egr_flit[0] (sbu_slice). 512 pins have none
    (sbu_slice/cpl_payload[11] N: 2, ... sbu_slice/egr_flit[99] N: 2). 512 pins of blocks lie on
    no track of their layer (place_macro puts them on tracks), or fixed metal shuts them in.

Every pin named was on M6. The slices stood at 108 um intervals, which we had taken for a multiple
of the rows (0.27 um) and of the M4 to M7 pitches. It is not: the least common multiple of 0.27,
0.048 and 0.064 um is 8.64 um, and 108 um is 12.5 of them, so the M6 tracks of every second copy
sat half a pitch off the top's. Widening the slices' power-grid halo (the first guess, since a
strip strap stood 0.95 um from the east edge) changed nothing, which ruled out the grid.

The slice is now 95.04 um high (11 steps of 8.64 um) and the pitch 103.68 um (12 steps), which
keeps the 8.64 um channels. The slice grows wider to hold its 62% at the lower height. The pitch
rule is written into the top floorplan script with its derivation.

The grid halo around the slices stays at the rows' distance (2.16 um at the sides), since that
keeps the strips' via stacks away from the slice pins in any case.
