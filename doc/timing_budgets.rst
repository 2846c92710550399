Timing budgets
==============

Both levels are constrained in picoseconds and femtofarads, the units of the
ASAP7 Liberty files. Each level has one constraint file per mode
(``constraints/<level>.func.sdc`` and ``<level>.shift.sdc``) and a second file
for the scan ports (``<level>.scan.sdc``) that both modes read. Port delays
count from the mean clock arrival at the registers (``at_mean_arrival``), so
they hold before and after the clock tree.

Common terms
------------

.. list-table::
   :header-rows: 1

   * - term
     - value
   * - ``core_clk`` period, functional mode
     - 1000 ps
   * - ``core_clk`` and ``apb_clk`` period, shift mode; ``apb_clk`` always
     - 10000 ps
   * - setup and hold uncertainty, every clock
     - 30 ps and 8 ps
   * - derate on cells and nets
     - 0.95 early, 1.05 late
   * - derate on the SRAMs, which have a typical view only
     - 0.90 early, 1.10 late
   * - bound on each crossing
     - ``set_max_delay 1000 -ignore_clock_latency`` and no hold check, from
       the registers of the launching domain in shift mode
   * - reset inputs in functional mode
     - the same bound to the synchronizers' asynchronous clear, and no hold
       check
   * - reset inputs in shift mode
     - input delay of 10% of the period, setup and hold checked

SRAMs with a typical view only
------------------------------

The five banks of each slice (``fakeram7_128x64``) and the two metadata SRAMs
of the top (``fakeram_256x64``) come with one Liberty view, at the typical
corner. The slow and fast sessions read that same view, so every setup check
at SS and hold check at FF on a path that starts or ends at one of them would
otherwise see typical macro timing. The constraints take twice the cells'
derate on those instances, 0.90 early and 1.10 late, which is what the
sign-off command asks of an instance with only a typical view, and which
widens the macros' clock-to-output and pin checks against the cells' 5% OCV.

The derate does not cover the macros' real spread between corners, which no
view gives: their clock-to-output, setup and hold at SS and FF, their pin
capacitance and slew tables at those corners, their leakage at SS, and any
change of their internal power with voltage and temperature. The SRAMs'
power and the static IR drop computed from it count the typical view's
figures. Every slack, power and IR figure that rests on these macros is
therefore an estimate until corner views exist, and the README's target
table and the ECO record mark it so.

Top ports
---------

The top's north and west ports carry the specification's external delays. Every
input is driven by ``BUFx2_ASAP7_75t_R`` and every output loads 4 fF. The
minimum delay of every port is 0.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - external delay
   * - sampler request
     - ``req_valid``, ``req_data`` in, ``req_ready`` out
     - ``core_clk``
     - 450 ps
   * - sampler return
     - ``ret_valid``, ``ret_data``, ``ret_tag`` out, ``ret_ready`` in
     - ``core_clk``
     - 500 ps
   * - refill request
     - ``rfq_valid``, ``rfq_data`` out, ``rfq_credit`` in
     - ``core_clk``
     - 450 ps
   * - refill return
     - ``rfr_valid``, ``rfr_data``, ``rfr_id`` in
     - ``core_clk``
     - 400 ps
   * - APB
     - ``apb_p*``
     - ``apb_clk``
     - 4000 ps

Slice boundary
--------------

Every data port of the slice is registered inside it, and a register of the top
launches or captures it in the same cycle. After the 30 ps of uncertainty the
cycle leaves 970 ps to share between the two levels.

On the input side the top's path starts at the skid's head register in the
band, which holds the depth base read from the descriptor on acceptance, adds
the tile offset (stage 1 of the hit pipeline), and then
crosses up to 100 um of M7 and a channel to a far slice's north edge. The
trunk alone is small: with the platform's RC, 100 um of M7 is 1.25 kohm and
14.7 fF, about 9 ps of distributed delay, and a flop's clock-to-output (about
60 ps for ``SDFHx1`` at SS) and two buffers take about 150 ps. The add takes
most of the rest, so the top gets 600 ps. Release 1.0 also read the descriptor
by view on this path, which left it 0.2 ps (run r49). The slice keeps
370 ps from the pin to its first register. Its placed view asks for 75 to
140 ps of setup at ``sreq_data``, 70 to 130 ps at ``sbeat_data`` and about
300 ps at ``core_rst_n``, which fans out to every synchronous reset.

On the output side the slice's return, miss and status registers drive the pin
through a buffer. The top then has the trunk and its return merge, whose
bypass feeds the return output register. The slice is given an output delay of
500 ps, which leaves it 470 ps, and each output is loaded with 20 fF, the
trunk's 14.7 fF and a buffer with margin.

.. list-table::
   :header-rows: 1

   * - slice ports
     - direction
     - outside (port delay)
     - inside
   * - ``core_rst_n``, ``sreq_*``, ``sret_credit``, ``scmd_*``, ``sbeat_*``,
       ``sinvalidate``
     - in
     - 600 ps
     - 370 ps
   * - ``sreq_credit``, ``sret_*``, ``smiss_*``, ``sidle``, ``sevents``
     - out
     - 500 ps
     - 470 ps

The slice's inputs, its clock included, are driven by ``BUFx2_ASAP7_75t_R``.
The session that writes the slice's Liberty views leaves the clock's driver
out, because a timing model counts that driver into every arc.

Scan ports
----------

The functional mode holds ``scan_en`` at 0, and at the top also
``scan_mode``, as the chip does outside test. The shift mode holds both at 1
and runs both clocks at 10 ns. The layout releases the two ports from the
case analysis, so that repair gives ``scan_en`` a buffer tree and can later
repair the hold of the shift paths, and so that the slice's views keep the
scan enable's arcs for the top's shift mode. The slice's ``scan_en`` reaches
every scan flop and clock gate, and its placed view asks for about 570 ps of
setup at the pin.

``scan_en`` and ``scan_mode`` arrive 10% of the ``core_clk`` period after the
clock edge. ``scan_in`` and ``scan_out`` take 40% of the period of their
chain's clock: chains 0 to 15 are on ``core_clk`` and chain 16 on ``apb_clk``.

Crossings and resets
--------------------

The APB bridge is the only place where ``apb_clk`` and ``core_clk`` meet. In
each direction a request or acknowledge level enters a two-flop synchronizer,
and the held words beside it (address and write data toward the core, read
word and error bit toward the APB side) are sampled only after that
synchronizer has seen the level. Each direction is therefore bounded to one
``core_clk`` period with ``set_max_delay -ignore_clock_latency`` and has no
hold check between the clocks. From ``apb_clk`` into ``core_clk`` the bound
and the hold exception start at the APB domain's registers in both modes, so
that they cover no port. From ``core_clk`` into ``apb_clk`` they start at the
core registers in shift mode and at the clock in the functional mode, where
no ``core_clk`` port reaches the APB domain: named by the core registers, the
exception would put every core register's enable on an excepted path, and
synthesis gates no such enable.

The reset inputs ``core_rst_n`` and ``apb_rst_n`` each have an input delay on
the clock of their own domain. Each reset synchronizer clears its first two
stages through an OR of the pin and ``scan_mode``, and passes the pin to both
outputs in scan mode. The bypass of each output is a cell of its own
(``dsv_scan_mux``: an ``AO22x1`` whose bypass pair takes the pin and
``scan_mode``, and an ``INVx1`` for the other pair), which synthesis keeps, so
that case analysis on ``scan_mode`` stops the pin at the AO22.

In functional mode ``scan_mode`` is 0, and the pins reach only the
asynchronous clear of the synchronizers' first two stages. Their input delay
is 0, and the assertion is bounded there to one ``core_clk`` period with
``set_max_delay -ignore_clock_latency``. Neither removal nor hold is checked.
No exception covers a data input or the slices' ``core_rst_n``, because no
path from a reset pin reaches them in this mode, in flat timing too.

In shift mode ``scan_mode`` is 1, which holds the synchronizers' clear high,
so no path from a reset pin ends at an asynchronous pin. Through the open
bypass the pins reach the data inputs of the registers that they reset and
the slices' ``core_rst_n``. These paths are timed against the shift clock
like those of any other input, for setup and hold. Both pins arrive at 10%
of the period, as ``scan_en`` does, each on the clock of its own domain. The
APB reset's paths into the core domain, through ``u_apb_reset_core``, are
timed the same way against ``core_clk``, because the bound between the
clocks covers no port. The layout leaves ``scan_mode`` free, so its repair
sees these paths through the open bypass and repairs their hold: the APB
reset is launched at the APB tree's mean arrival, about 200 ps ahead of the
core registers' clock.

``make reset-paths`` lists the end points and slack that the timer sees from
each reset pin on the synthesized top in both modes. It fails when a
functional path ends anywhere but at an asynchronous clear or passes a bypass
cell, and when a data or macro pin that a reset pin reaches in shift mode has
no hold check. ``make reset-paths-fault`` shows that it fails on a netlist
whose bypass selects are tied to 1, and on shift constraints that take the
hold check off the paths from ``apb_clk`` into ``core_clk``.

Margins in the layout
---------------------

The slice's layout repairs hold at the slow and fast corners, the fast one
binding, with a margin of 15 ps after the clock tree and at global routing,
and of 10 ps after detailed routing on extracted wires. The top's repairs
hold to 5 ps after the tree and after detailed routing, and setup to 35 ps
and 30 ps, which its layout configuration explains. Extraction took about 12 ps
off the hold slack that the estimates at global routing gave, and the slice
loses a few more picoseconds when it is timed flat inside the top, so the
routed slice keeps at least 10 ps. The banks add a hold requirement of 50 ps
at every input in their Liberty view, which the same repair meets. Setup is
repaired to a slack of 0 at SS.

The clock tree of each level is built with at most 25 ps of skew, so that the
registers on port paths stay within the 30 ps of the mean arrival that the
port budgets assume. The slice's banks are clocked from leaves of the
register tree. Each of the top's metadata SRAMs has a leaf buffer of its own
beside its clock pin, driven by the net above the nearest register leaf, so
that it is clocked at the registers' depth and no register leaf carries the
wire to it. The top's tree balances the slices by the clock tree delay of
their views.

Flat timing
-----------

Sign-off times the top with the slices as their Liberty views, which hide the
paths inside a slice and fold the slice's clock latency into its arcs.
``make flat-timing`` reads both routed netlists and their parasitics together,
the slice's once for each copy, one corner a session, and compares each group
of paths with the top timed on the views. It fails on any failing endpoint.

.. list-table:: Flat timing of runs r32 and r44 (ps)
   :header-rows: 1

   * - paths
     - setup at SS, flat
     - on the views
     - hold at FF, flat
     - on the views
   * - inside a slice
     - +22.7
     - hidden
     - +14.6
     - hidden
   * - across the slice boundary
     - +0.6
     - +0.7
     - +31.3
     - +31.3
   * - inside the top
     - +58.0
     - +49.5
     - +12.6
     - +12.6

Paths inside the top differ between the two sessions because their port
delays count from the register nearest the mean clock arrival, which lies
inside a slice in the flat session.
