Run r21: four-state reset simulation of the top
===============================================

The bench ``dsv_reset_x_tb`` (tb/dsv_reset_x_tb.sv) runs ``dsv_top`` in the
simulator's four states, with the SRAM and clock gate models of tb/models, so
every register and memory word starts unknown. ``req_ready`` reads ``x``
before the first clock edge, which shows that the run did start unknown.
Every input is known from time 0 (``scan_en``, ``scan_mode``, ``req_valid``,
``rfq_credit``, ``rfr_valid`` and the APB controls at 0, ``ret_ready`` at 1).
Both clocks run from time 0 (``core_clk`` 1 ns, ``apb_clk`` 10 ns), and
``core_rst_n`` and ``apb_rst_n`` are low until 50.25 ns, which covers 50
``core_clk`` and 5 ``apb_clk`` rising edges.

``req_ready``, ``ret_valid``, ``rfq_valid``, ``apb_pready`` and
``apb_pslverr`` are sampled on every falling edge of their clock from 30 ns,
inside the reset, to 844.5 ns, which is 794 ``core_clk`` cycles after the
release. ``apb_prdata`` is sampled while ``apb_pready`` is high, ``ret_data``
and ``ret_tag`` while ``ret_valid`` is high, and ``rfq_data`` while
``rfq_valid`` is high. Twenty cycles after the release the bench reads STATUS,
writes STAGE_DEPTH_CLEAR, reads it back and reads COUNTER(0). Any unknown
sample ends the run with ``$fatal``, so the simulator's exit code fails it.

Result
------

``make reset-x`` passed in 0.2 s, compilation included. No control output was
unknown from 30 ns on, and each APB transfer completed with four wait states
and known data::

   APB read 0x204: prdata 00000001 pslverr 0 after 4 wait states at 135.30 ns
   APB write 0x10c: prdata 00000000 pslverr 0 after 4 wait states at 205.30 ns
   APB read 0x10c: prdata a5c30f96 pslverr 0 after 4 wait states at 275.30 ns
   APB read 0x300: prdata 00000000 pslverr 0 after 4 wait states at 345.30 ns
   RESET X PASS: 897 samples from 30.00 ns to 844.50 ns, no unknown control output, 4 APB transfers

``make reset-x-fault`` runs the same bench with ``+core_reset_x``, which holds
``core_rst_n`` unknown for the whole run. The check failed there as it must,
and the target passed in 0.2 s::

   unknown apb_prdata: 2 samples, first at 130.30 ns
   unknown req_ready: 788 samples, first at 57.00 ns
   unknown ret_valid: 815 samples, first at 30.00 ns
   RESET X FAIL: 1605 unknown values in 897 samples, 0 of 4 APB transfers without pready

.. list-table::
   :header-rows: 1

   * - figure
     - ``reset-x``
     - ``reset-x-fault``
   * - ``core_rst_n``
     - low to 50.25 ns
     - unknown throughout
   * - unknown ``ret_valid`` samples
     - 0
     - 815, from 30 ns
   * - unknown ``req_ready`` samples
     - 0
     - 788, from 57 ns
   * - unknown ``apb_prdata`` with ``apb_pready``
     - 0
     - 2 (STATUS and COUNTER(0))
   * - exit code
     - 0
     - 1

Assertions at the first edge
----------------------------

The RTL's assertions are held off until 5 ns, because 126 of them failed at
the first ``core_clk`` rising edge (0.5 ns) when they were left on, in every
slice and in the top's distributor, request input, meta cache, refill arbiter
and return merge. No control output was unknown in that run either. Each of
these assertions has ``disable iff (!core_rst_n)``, where ``core_rst_n`` is
``rst_sync_n`` of ``u_core_reset_core``. That output comes from the
synchronizer's third and fourth flops, which have no clear, so it is unknown
until the second ``core_clk`` edge (1.5 ns). An unknown condition does not
disable the property, which is then judged on the unknown state. Hardware is
not affected, but every RTL simulation that starts unknown fails at that
edge unless the assertions are held off or their condition also disables on
an unknown reset (``core_rst_n !== 1'b1``).
The RTL was not changed.

Not checked
-----------

The run has no request traffic, so ``ret_valid`` and ``rfq_valid`` stay low
and the data outputs are not sampled while valid. The resets are released
together, once, between clock edges. A core reset or an APB reset alone,
a reset asserted during traffic, ``scan_out`` and the synthesized and final
netlists were not simulated here.
