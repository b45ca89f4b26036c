r03: first routed layout and the first sign-off groups
=======================================================

The first run through clock trees, routing and finish used the first-guess
outline grown to a die of 2,640 x 1,320 um, with ``SUB_TAPS`` = 2 (commit
41620fe). It reached GDS with no router violation and no antenna fault.
Eight sign-off runs of the layout groups (``slack``, ``electrical``,
``clocks``, ``placement``, ``macros``, ``grid``, ``routing``, ``antenna``)
found these faults in turn, each fixed in the flow:

* ``corr_data[62]`` had no port buffer, because setup repair hung a gate
  straight on the port. The net between each port and its buffer is now
  left alone by repair.
* The accumulator banks' clock pins had 0.66 ns of slew against the
  macros' 0.595 ns limit. The macro clock pins are taken off the tree
  before clock tree synthesis and each macro gets its own buffer, hung on
  the first tree net that leads all its capture registers by 0.1 ns at
  both corners.
* Setup missed by 0.153 and 0.011 ns on an APB-to-core crossing path and
  on subtraction-to-residual paths. Sign-off extracts the slow corner at
  maximum wire RC and reads such paths about 4% slower than the flow's
  extraction, so the flow adds 5% to the late derate from the clock tree
  on, and repairs the routed design on its own extraction for up to three
  rounds. The flow then predicted +0.103 ns and sign-off read +0.185 ns.

The last run passed all eight groups::

    setup slack func slow / shift slow    +0.185 / +0.356 ns
    hold slack fast / slow                +0.095 / +0.288 ns
    clock latency, skew, port skew        1.82 ns, 0.77 ns, 0.182 ns
    clock slew                            74 ps
    placed cells, cell area               80,189, 1,064,438 um2
    router violations, antenna            0, 0

.. list-table::
   :header-rows: 1

   * - Stage
     - core / corr / apb setup WNS, slow (ns)
     - core hold WNS, slow / fast (ns)
     - Utilization
     - Cells
   * - placed
     - 0.288 / 1.762 / 8.762
     - -0.667 / -0.276 (before hold repair)
     - 34.99%
     - 69,332
   * - cts
     - 0.074 / 1.653 / 8.676
     - 0.168 / 0.100
     - 37.12%
     - 76,768
   * - routed
     - 0.103 / 1.409 / 8.639
     - 0.270 / 0.096
     - 38.24%
     - 80,197

Utilization here is the project's figure at each stage. At the floorplan
it was 31.5%, far below the specification's 46%, because the cell count
fell after the outline was first sized. Before detailed routing, 432
gcell edges were over their adjusted capacity, mostly at one accumulator
channel mouth and along the die edges beside the macro rows, and 8 edges
over their real tracks; detailed routing still closed clean. The core
tree kept about 400 ps of skew against its 0.15 ns bound, and repair left
about 12,800 buffers. Not run: ``drc``, ``lvs``, ``power``, ``ir`` and the
function and logic groups on the netlist.
