Run r44: where the top's global route overflows
===============================================

Read on the global route of the top's layout r44 (the baseline layout), as
rebuilt unchanged by ``make signoff`` at commit fdeb42f in the working build.
The flow's log gives the totals; the congestion report that the global router
writes lists each congested gcell with its box, and
``flow/congestion_regions.py`` sorts those by floorplan region (slices from the
top's DEF, the band north of the slice array).

Log of the global route (final congestion report)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Total          3665540        894764           24.41%            10 /  3 / 2259

Congestion report, by region::

    764 congested gcells; band from y = 135.54 um
    band and the channel under it      Horizontal     8
    channels between the slices        Horizontal   726
    channels between the slices        Vertical       3
    over u_slice1                      Horizontal     1
    over u_slice3                      Horizontal    26

Nearly all the overflow (726 of 764 gcells) is horizontal and lies in the
10.26 um row channel between the east slices ``u_slice1`` and ``u_slice3``
(y 63 to 73 um, x 163 to 311 um), where the far east slice's request and
return buses turn along the channel, with 26 more on ``u_slice3``'s north
edge next to it. Eight gcells overflow horizontally in the band and the
channel under it. The detailed router cleared all of it (no violation at
r44, and the sign-off routing and drc checks pass), but the band is not free
of overflow, so the design review's case R17 is not shown by this run and
stays open. A picture of the congestion map was not made in this session.
The fix at the cause (the far slices' buses through the row channel) is later
work.
