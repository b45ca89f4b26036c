r01: first synthesis of the full RTL
====================================

The first synthesis of the complete RTL, with ``SUB_TAPS`` = 4 and the
template fit at four taps a cycle (64 products of 16 by 8 bits in cycles 3
and 4), gave 89,059 cells, against the 32,000 that the statement of work
plans. Synthesizing the search units alone, with their hierarchy kept,
showed where the cells are::

    template fit     56,988
    subtract          6,906
    report            4,991
    edge scan         4,758
    noise floor       2,340
    search control    1,977
    residual store      348

The 64 multipliers cost about 430 cells each even when built for area,
and the 1,536 product registers and the adder trees most of the rest.
Hand-written Booth multipliers and sums of products merged into one adder
tree per stage came out no smaller (86,000 cells for the whole design).

The fit was rebuilt to take two taps a cycle, starting on the group read
first, which keeps the loop bound and needs no product registers
(specification, section Search loop). In the same change the subtraction
results were registered before the residual banks, since the synthesis
timing estimate put that path 0.84 ns late, and the amplitude was brought
into one cycle to pay for it.

.. list-table::
   :header-rows: 1

   * - Build
     - Template fit
     - Design at ``SUB_TAPS`` = 4
     - Design at ``SUB_TAPS`` = 2
   * - Fit at four taps a cycle
     - 56,988
     - 87,010
     - 83,937
   * - Fit at two taps a cycle
     - 32,441
     - 62,516
     - 59,405

``SUB_TAPS`` = 2 is the value nearest 32,000 and was chosen. The size was
then recorded as a deviation from the statement of work's estimate; the
specification's section Size now gives the corrected planned size per
unit (run r07). Cell counts are the synthesis tool's,
buffers included, before scan, clock tree and repair.
