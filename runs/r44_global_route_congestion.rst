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
10.26 um row channel between the east slices ``u_slice1`` and ``u_slice3``,
and there at its west mouth: 754 of the 755 gcells between y = 60 and 74 um
lie from x = 159.6 to 192 um, where the vertical channel between the slice
columns (x 151 to 161 um) meets the row channel and the far east slices'
request and return buses turn into it. The 26 gcells on ``u_slice3``'s north
edge lie beside it, on the slice's row of pins. Eight gcells overflow
horizontally in the band north of the slice array, in one column at
x = 119.7 to 131.1 um, y = 139.7 to 155.0 um, over ``u_slice0``'s north-east
pins. The detailed router cleared all of it (no violation at r44, and the
sign-off routing and drc checks pass), but the band is not free of overflow,
so the design review's case R17 is not shown by this run and stays open. The
fix at the cause (the far slices' buses through the row channel's mouth) is
later work.

The picture, drawn by ``flow/congestion_picture.py`` (``make congestion``)
from the same report and DEF, shows each overflowed gcell as a red box, the
slices in blue and the metadata SRAMs in green. It was drawn from the build
of commit 18d89e0, whose design inputs are those of r44; its report gives
the same 764 gcells and the same counts by region.

.. image:: ../doc/images/dsv_top_r44_congestion.png
   :alt: overflowed gcells of the top's global route over the floorplan

``make congestion-fault`` runs both scripts on a report without markers and
on a DEF with one slice removed; each stops on each.
