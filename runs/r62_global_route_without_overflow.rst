Runs r62 to r78: the top's global route without overflow
========================================================

Estimates: setup at SS, hold at FF and IR drop figures in this record include
the bank and metadata SRAMs, which have a typical Liberty view only. Their
paths carry a 10% derate in place of corner views and their power is the
typical view's, so those figures are estimates (Timing budgets, section SRAMs
with a typical view only).

Each run took the top from its floorplan through global routing with
``make grt-top`` on eight threads, from the synthesized netlist and slice
views of the release 1.0 build; the routed runs went on with
``make route-top``. The slice was not rebuilt. Runs r74 and r78 rebuilt the
committed flow settings and repeat r71 and r77 exactly.

Cause
-----

The router's guides of r44 show 806 nets with horizontal guides at the west
mouth of the row channel (x 159.6 to 192 um). They belong to four buses:

============================================  ================
bus                                           net segments
============================================  ================
beat bus of the south slice pair              397
``u_slice3`` returns (``sret_*``)             239
shared request bus (``sreq_*``)               96
``u_slice3`` misses (``smiss_*``)             49
============================================  ================

The refill arbiter holds one beat register for each slice pair, and the
south pair's register drives ``u_slice2`` and ``u_slice3``, 160 um apart on
the same row. Its Steiner tree therefore runs along the row channel, and the
repairs had put 1,690 buffers into the row channel and 472 into the column
channel, which the soft blockages allowed. The far slice's returns were
buffered at their pins in the channel and its requests came down the column
channel from buffers there, so all four buses turned through the same mouth.

Changes
-------

- No cell stands in the channels. Their blockages are hard, and the rows
  there lose their taps. The wires to the south slices come down over the
  north slices on M7 and drop into the row channel above their pins.
- The M7 strap pairs stand 0.907 um clear of every slice's clock pin (offset
  4.914 um, found by query). The clock routes on M4 and up and reaches a
  slice's M3 clock pin only on M7 at the slice's edge, and the old offset put
  a pair 0.07 um beside the east slices' clock pins.
- The 264 nets of the south pair's beat bus run along the row channel, each
  from a BUFx4 repeater halfway between its two slice pins, in a bay of two
  rows at the middle of the channel. Unbuffered (r71), the longest reached
  290 um and 14 pins reached or passed their slew limit.
- A strip of 16.2 um without rows runs along the band's south edge and
  carries the slices' buses east and west.
- The band's M5 straps alternate VDD and VSS 5.4 um apart at a 10.8 um pitch.
  The via stacks from the rails take M4 tracks at every strap column, which
  is where the last overflowed edges stood.
- Placement aims at a density of 0.50 in place of 0.62, and M7 keeps a
  reserve of 10% in the global router in place of the platform's 25%.

Global route
------------

Overflow is the Total line of the router's final congestion report
(horizontal maximum / vertical maximum / overflowed gcell edges), counted by
region with ``make congestion``. The router ended its rounds soon after no
edge exceeded its real tracks in these runs, so a few edges over the adjusted
capacity could remain. The slack is the worst setup slack at SS that the
flow reports on the global route.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
     - where
     - setup slack
     - tightest area
   * - r44
     - release 1.0
     - 10 / 3 / 2,259
     - 726 row channel mouth, 26 over ``u_slice3``'s pins, 8 band
     - +9.3 ps
     - 121%
   * - r62
     - channels without cells
     - 3 / 2 / 14
     - 11 band, 2 at the east slices' clock pins
     - +8.1 ps
     - 100%
   * - r63
     - M7 straps clear of the clock pins, 5.4 um strip
     - 3 / 0 / 56
     - 50 band
     - +20.3 ps
     - 110%
   * - r64
     - r62 with the beat bus unbuffered in the row channel, M7 offset
     - 3 / 1 / 102
     - 93 band
     - +3.3 ps
     - 101%
   * - r65
     - r64 with the 5.4 um strip
     - 3 / 1 / 29
     - 28 band
     - +18.5 ps
     - 112%
   * - r66
     - 10.8 um strip
     - 2 / 0 / 6
     - 6 band
     - +46.3 ps
     - 111%
   * - r67
     - density 0.50
     - 3 / 1 / 5
     - 4 band
     - +36.5 ps
     - 100%
   * - r68
     - 16.2 um strip, density 0.62
     - 1 / 0 / 3
     - 3 band
     - +4.2 ps
     - 104%
   * - r69
     - 10.8 um strip, band M6 straps at 10.8 um (dropped)
     - 1 / 1 / 4
     - 3 band
     - +6.1 ps
     - 108%
   * - r70
     - 10.8 um strip, density 0.50, M7 reserve 10%
     - 1 / 0 / 3
     - 3 band
     - +2.0 ps
     - 108%
   * - r71
     - 16.2 um strip, density 0.50, M7 reserve 10%
     - 0 / 0 / 0
     - 
     - +5.0 ps
     - 111%
   * - r72
     - r71 with the beat bus buffered through the band
     - 3 / 0 / 22
     - 21 band
     - +3.7 ps
     - 99%
   * - r73
     - repeaters in a bay where the channels cross (dropped)
     - 3 / 6 / 37
     - 
     - -6.9 ps
     - 110%
   * - r75
     - repeaters halfway between the pins, rows of the strip removed
     - 2 / 0 / 3
     - 3 band
     - +2.4 ps
     - 104%
   * - r76
     - band M5 pairs split 2.7 um apart
     - 2 / 0 / 2
     - 2 band
     - +42.5 ps
     - 104%
   * - r77
     - band M5 straps 5.4 um apart at a 10.8 um pitch
     - 0 / 0 / 0
     - 
     - +11.3 ps
     - 100%

The tightest area is the router's own figure of the busiest spot against
what detailed routing can fill. With the channels emptied (r62) nearly all
the remaining overflow was horizontal, in the band's lowest rows, in the
gcell columns of the band's M5 straps. Every later change attacked that
demand or that capacity, and the residue moved between runs by a few edges
with each new placement. Two trials were dropped: the band's M6 straps at
10.8 um (r69) gained nothing over r66, and repeaters packed where the
channels cross (r73) drew all 264 nets down the column channel's top. More
router rounds alone took r62 from 14 to 10 edges after 60 rounds.

Routed top
----------

Runs r75 and r76 went on to detailed routing although their global routes
had overflowed, because ``make route-top`` does not stop there; their
routed figures served only to check the repeaters' slews. The figures below
are the flow's final report (``build/dsv_top/final.timing.rpt``, extracted
wires), against the same report of the release 1.0 build.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r44)
     - r71 (r74)
     - r77 (r78)
   * - overflowed gcell edges
     - 2,259
     - 0
     - 0
   * - router violations
     - 0
     - 0
     - 0
   * - setup slack at SS
     - +0.7 ps
     - +15.5 ps
     - +18.8 ps
   * - hold slack at FF
     - +12.7 ps
     - +13.9 ps
     - +4.2 ps
   * - slew and load limits
     - met
     - 14 pins at or over the slew limit, worst -69.3 ps
     - met, worst slew slack +44.9 ps
   * - the top's own cells
     - 37,816
     - 32,927
     - 33,792

The repair after routing kept none of its four rounds in r77 and r78: each
one broke a limit or a check that was met, since the routed top had 5,180
pins near their limits against 41 in r74 (1,943 nets into or over the
slices that need sharper edges, against 14). The hold slack therefore stays
where routing left it, short of the 10 ps that the repair aims at. The cause
was not found. Of the 310 cells below the band, 264 are the repeaters and 46
are the repairs' buffers in the bay's free sites.

Sign-off was run on r78 for some checks only, each in its own folder
(``--only slack,electrical``, ``--only placement,grid,routing,power,ir`` and
``--only power,ir`` with the slice's release sign-off run beside it, so that
each slice counts its own 32.16 mW). All of them passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   figures: period_ns=1 setup_slack_ns=0.023551 hold_slack_ns=0.004541
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      router_violations 0
   drop/VDD 1.6269 % (at most 2.5), 11.4 mV at u_slice1 (236.115, 102.417)
   drop/VSS 1.5019 % (at most 2.5), 10.5 mV at u_slice3 (236.115, 32.373)

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - release 1.0 (r59)
     - r78
   * - setup slack at SS
     - +0.2 ps
     - +23.6 ps
   * - hold slack at FF
     - +11.9 ps
     - +4.5 ps
   * - static IR drop, VDD / VSS
     - 1.56% / 1.58%
     - 1.63% / 1.50%
   * - power
     - 155.3 mW
     - 154.7 mW

The grid changed in the M7 offset and the band's M5 straps; the drop stays
at the slices, within 0.07 points of release 1.0's.

.. image:: ../doc/images/dsv_top_r78_congestion.png
   :alt: the top's floorplan with no overflowed gcell after global routing

A routed picture of r78 without the supply grid showed the wires to the
south slices over the north ones on M7 and the beat bus along the row
channel's east half. It is not kept, since release 1.1 does not use this
floorplan (below).

Not checked
-----------

No whole sign-off was run, so lock, function, logic, antenna, DRC, LVS,
clocks, constraints and the project's own checks of r78 are unchecked, and
``runs/signoff.csv`` still holds release 1.0's figures, so the record check
of a whole run will fail until it is written again with ``--record``. The
margin is thin: settings next to the chosen
ones left 2 to 6 overflowed edges, and the result with the changed request
path and reset synchronizer netlists was not tried.

Outcome in release 1.1
----------------------

These runs used release 1.0's netlist. With release 1.1's request path and
reset synchronizers the same floorplan did not hold (run record Runs r79 to
r91): at the state of r71 the global route ended without overflow but 34
pins at the south slices broke sign-off's slew limit (r83), at the state of
r77 the route kept 8 overflowed edges in the band and one pin broke the slew
limit, a slice output that drives about 135 um to the band with no room for
a repeater (r84), the kit-update ECO could not take that layout above
+8.9 ps (r85, under the 15 ps target), and design repair with a 15% slew
margin lost the top's setup (-41 ps, r86). Release 1.1 therefore keeps
release 1.0's floorplan and grid, and the overflow stands in the pending
list. The congestion scripts' reading of the router's final total
(``make congestion`` on a route without a congestion report) and the
routed picture without the supply grid are kept.
