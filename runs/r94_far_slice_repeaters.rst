Runs r94 to r113: repeaters above the far slices' pins
======================================================

Estimates: setup at SS and hold at FF in this record include the bank and
metadata SRAMs, which have a typical Liberty view only (Timing budgets,
section SRAMs with a typical view only).

Each run took release 1.1's top (the netlist and slice views of the release
run, commit 0b21a54) from its floorplan through global routing with ``make
grt-top``; r99 went on to routing, a partial sign-off, the kit-update ECO and
flat timing. The slice was not rebuilt. The trial flow is commit bc1d003;
commit e0074a0 takes it back out, for the reasons at the end.

Cause
-----

The router's guides of the release layout (r91) were read at the west mouth
of the row channel (x = 168 um, y 63.5 to 73.2 um). 494 nets cross it
horizontally. Traced through their buffers to the slice pins they serve:

=================================================  =====
bus                                                nets
=================================================  =====
beat bus of the south slice pair                   235
``u_slice3`` returns (``sret_data``)               140
shared request bus (``sreq_data``)                 72
``u_slice3`` misses (``smiss_data``)               31
others (events, scan, credit, idle)                16
=================================================  =====

Their buffers stood in the column channel and in the crossing, which the
soft blockage allowed, so the wires ran down the column channel and turned
into the row channel there. The previous attempt (Runs r62 to r78) emptied
both channels and left the far slices' pins with no room for a repeater.

Change
------

- After global placement every signal pin of the two far slices gets a
  BUFx4 at the band's south edge straight above it (824 input nets and 354
  output nets; clock, reset and scan pins keep their own trees). These
  repeaters are kept from later repairs, so each wire runs east or west in the
  band and drops to its pin over the near slice on M7.
- The column channel holds no cell: its blockage is hard, and its 476 row
  segments with their 952 taps and end caps are removed. The row channel's
  blockage stays soft for hold repair at the far slices' pins.
- The band's M5 straps alternate VDD and VSS 5.4 um apart at a 10.8 um
  pitch, as in r77, and the global router runs 100 rounds.

Global route
------------

Overflow is the router's final Total (horizontal maximum / vertical maximum /
overflowed gcell edges). Where the congestion report was read, the column
says where the edges stand; elsewhere it gives the router's tightest area
(x, y in um, the band starts at y = 135.5 um). The slack is the flow's worst
setup slack at SS after the clock tree. r95 was run with seven and with eight threads and gave the
same figures, as did every repeated setting.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
     - where
     - setup slack
   * - r91
     - release 1.1
     - 9 / 5 / 2,222
     - 713 in the channels
     - 
   * - r94
     - repeaters, column channel without cells
     - 3 / 2 / 9
     - band bottom at M5 strap columns, both east slices' clock pins
     - +50.5 ps
   * - r95
     - r94, band M5 at 10.8 um, M7 pairs clear of the clock pins, M7 reserve 10%
     - 3 / 0 / 84
     - band strap columns at x = 108, 114 and 174 um
     - +50.8 ps
   * - r96
     - r94, M7 pairs clear of the clock pins, M7 reserve 10%
     - 6 / 1 / 299
     - not read; tightest area (138, 138)
     - -13.0 ps
   * - r97
     - r94, band M5 at 10.8 um
     - 2 / 0 / 3
     - band strap columns; the router was still converging after 30 rounds
     - +52.8 ps
   * - r98
     - r97, M7 pairs clear of the clock pins
     - 4 / 1 / 208
     - not read; tightest area (78, 140)
     - +49.7 ps
   * - r99
     - r97, 100 router rounds
     - 1 / 0 / 2
     - M2 at x = 271 um, under the metadata SRAMs
     - +52.8 ps
   * - r100
     - r99, density 0.56
     - 3 / 0 / 7
     - not read; tightest area (134, 138)
     - +53.9 ps
   * - r101
     - r99, density 0.50
     - 2 / 2 / 5
     - not read; tightest area (150, 138)
     - +24.9 ps
   * - r102
     - r99, repeaters 3 um higher in the band
     - 2 / 2 / 5
     - four at the east slices' clock pins
     - +70.6 ps
   * - r103
     - r99, repeaters only on inputs shared with another slice
     - 2 / 2 / 6
     - not read; tightest area (157, 136)
     - -9.3 ps
   * - r104
     - r99, the band's lowest 4 um for buffers only
     - 2 / 2 / 4
     - three at the east slices' clock pins, one in the band
     - +38.6 ps
   * - r105
     - r104, clock rule on half the tree's levels
     - 4 / 0 / 155
     - not read; tightest area (150, 143)
     - +38.6 ps
   * - r106
     - r99, clock routing from M3
     - 1 / 2 / 3
     - all three at the east slices' clock pins
     - +70.1 ps
   * - r107
     - r104, clock routing from M3
     - 2 / 2 / 5
     - band, clock pins
     - +28.7 ps
   * - r108
     - r106, no rule on the clock nets into the slices
     - 3 / 0 / 67
     - band strap columns
     - +70.1 ps
   * - r109
     - r99, no rule on the clock nets into the slices
     - 3 / 1 / 108
     - not read; tightest area (161, 138)
     - +52.8 ps
   * - r110
     - r104, clock from M3, no rule on the clock nets into the slices
     - 4 / 0 / 137
     - not read; tightest area (79, 74)
     - +28.7 ps
   * - r111
     - r99, strap vias' M4 pads on the routing grid
     - 3 / 2 / 8
     - not read; tightest area (161, 138)
     - +92.5 ps
   * - r112
     - r99, M7 strap cut 2.5 um at the east slices' clock pins
     - 1 / 2 / 3
     - u_slice1's clock pin, band
     - +25.5 ps
   * - r113
     - r112, with the cut strap's vias removed
     - 3 / 4 / 202
     - not read; tightest area (161, 138)
     - +6.9 ps

The repeaters cured the mouth: in every report that was read (r94, r95, r97,
r99, r102, r104, r106 to r108 and r112) no overflowed edge stands in the
channels. What remains lies in the band's lowest rows, where the near slices'
pins, the repeaters and the east-west buses meet, and at the east slices'
clock pins, where an M7 VSS strap stands right over the pin (x = 224.2 to
224.75 um against a pin at 224.46 um). Each remaining edge is one or two
tracks over the adjusted capacity with free tracks left, and each change
moves them: settings next to the best ones left 3 to 299 edges.

.. image:: ../doc/images/dsv_top_r99_congestion.png
   :alt: the two overflowed gcells of run r99, under the metadata SRAMs

.. code-block:: text

   2 overflowed gcell edges, 2 congested gcells; band from y = 135.54 um
   band and the channel under it      Horizontal     2

Routed r99
----------

r99 was routed (``make route-top``, no router violation) and checked by the
sign-off command with ``--only slack,electrical,clocks`` in a folder of its
own. The kit-update ECO and both flat timing runs followed on the same build.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r91, r93)
     - r99
     - target
   * - overflowed gcell edges
     - 2,222
     - 2
     - 0
   * - sign-off setup at SS
     - +52.6 ps
     - +42.2 ps
     - +25 ps
   * - sign-off hold at FF
     - +13.3 ps
     - +3.9 ps
     - passes
   * - sign-off slack, electrical, clocks
     - pass
     - pass (39, 13 and 16 items)
     - pass
   * - flat setup inside the top
     - +51.2 ps
     - +10.9 ps
     - +20 ps
   * - flat hold
     - +14.0 ps
     - -1.7 ps (``req_data[12]`` to ``u_request_input.spare[12]``)
     - passes
   * - ECO's own setup and hold
     - 
     - +26.3 ps, +13.8 ps (814 cells added)
     - 
   * - flat setup after the ECO, inside the top
     - +46.4 ps
     - +6.6 ps
     - +10 ps

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 240 s
   PASS  slack        39 of 39 items passed, 240 s
   PASS  clocks       16 of 16 items passed, 712 s
   figures: period_ns=1 setup_slack_ns=0.042164 hold_slack_ns=0.003926

The repair after routing stopped with hold at about 3 ps: it reported that
476 cells brought the worst end no nearer to its 10 ps margin. In flat timing
the top's own paths lost 24 ps against the slices' views (+10.9 ps flat,
+34.8 ps with the views). Those worst paths are port paths (a refill register
to ``scan_out[5]``, and ``req_data[12]`` into the request skid), whose budgets
count from the mean clock arrival, and flat timing takes that arrival from
the slices' own registers. The balance at the slices' clock pins did not
move: on the flow's extracted wires at SS they take the clock 169 to 177 ps
ahead of the top registers' mean arrival in r91 and 172 to 176 ps ahead in
r99 (slews 12 to 22 ps). The cause of the swing was not found.

Outcome
-------

The trial floorplan reached 2 overflowed gcell edges from 2,222 and met
sign-off's timing, but failed two of release 1.1's own targets (flat setup
inside the top, flat hold) and the flat target after the ECO. Release 1.1
keeps its signed-off layout (runs r90 to r93), and the overflow stays in the
pending list with r99 as its best figure.

Not checked
-----------

No whole sign-off was run on r99, so lock, function, logic, placement, grid,
routing, power, IR drop, DRC, LVS and the project's own checks other than flat
timing are unchecked there. Only r99 was routed.
