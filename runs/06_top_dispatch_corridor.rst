Top: room for the dispatch bus
==============================

With the pins on track, the top's first detailed route did not converge. Global routing had
warned of it::

    [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill, up to 145% near
    (62.7, 176.7) um. With 28460 tracks over 115% ...

and detailed routing went from 167,869 violations after its first pass to 203,057 after its
third, when we stopped it. Of the 20,000 markers it reported, 16,600 lay between x = 60 and 80 um
and y = 100 and 350 um, mostly shorts and spacing on M5 (4,402), M7 (4,370) and M3 (3,021). That
is the lane between the eastern column of bias macros (x = 42.8 to 59.5 um) and the slices' west
edge (x = 70.8 um), 11 um wide, through which the 576-bit dispatch bus and the snoop bus run north
and south to all four slices.

The two bias columns now stand against the west edge (x = 2.16 and 29.8 um), facing each other
across an 11 um lane of lookup logic, which leaves 24 um between the eastern column and the
slices. Nothing else changed.

=========================  ==================  ==================
Figure                     lane of 11 um       lane of 24 um
=========================  ==================  ==================
global route, hot spot     145%                141%
tracks over 115%           28,460              22,943
DRT violations, pass 1     167,869             48,320
DRT violations, end        203,057 (stopped)   0 (pass 7)
WNS after routing (ps)     not reached         +31.3 (extracted)
hold after routing (ps)    not reached         +6.9
=========================  ==================  ==================

The global router still names the corridor beside slice 2 as its hottest spot (141% near
(63.8, 250.8) um), so the dispatch bus is the first thing to watch as the top's logic grows.
