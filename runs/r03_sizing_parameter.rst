Run r03: cell counts against the sizing parameter
=================================================

The first synthesis of the full RTL (r01, r02) came out well under the
architecture's cell budget for the slice and well over it for the top. To see
how far ``OUTSTANDING_MISSES`` moves the counts, both levels were synthesized
again from a copy of the RTL with the parameter at 12, the top of the accepted
range. The copy was kept under ``build/`` and nothing in ``rtl/`` was changed.

.. list-table::
   :header-rows: 1

   * - ``OUTSTANDING_MISSES``
     - slice cells
     - slice registers
     - top cells (own)
     - top registers
   * - 8 (r01, r02)
     - 14,338
     - 4,285
     - 21,753
     - 7,569
   * - 12
     - 15,615
     - 4,927
     - 25,148
     - 8,254

Each step of four miss entries adds about 1,300 cells to a slice and 3,400 to
the top, where the per-slice miss FIFOs and the outstanding table grow with it.
With about 10% added in placement (r06), a slice at 12 would place near 17,000
cells, still short of the planned 24,000, while the top would grow further past
its planned 13,000. The parameter alone can not bring both levels to their
budgets. The counts and the choice were handed to the RTL owners. Runs r04
to r13 use the RTL with 8. The RTL owners then set 12, and r14 and r15 place
both levels with it: 17,349 cells a slice and 33,881 at the top as placed.
