r02: placement without timing repair
====================================

The first placement of the full design (fit at four taps a cycle, 87,010
cells, die 2,640 x 1,320 um) had no timing repair in the placement stage.
At the slow corner with 5% derates::

    wns_core_clk_ns          -6.071
    tns_core_clk_ns          -615.276
    wns_corr_clk_ns          1.392
    wns_apb_pclk_ns          8.014

The worst paths were recovery checks from the core reset synchronizer to
thousands of flops over one unbuffered net, and weak gates driving about
600 um of wire in the template fit and the edge scan::

    Startpoint: u_core_reset_sync.second$_DFF_PN0_
    Endpoint: u_search.u_edge_scan.next_magnitude[83]$_DFFE_PP0P_
              (recovery check against rising-edge clock core_clk)

Both are the missing electrical and timing repair, not the RTL. The
placement stage now runs design repair (which buffers the reset and other
high-fanout nets) and setup repair after global placement. With the
reworked fit (59,393 cells), the next run placed with every clock met:

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk WNS (ns)
     - core_clk TNS (ns)
     - corr_clk WNS (ns)
     - apb_pclk WNS (ns)
   * - r02, no repair
     - -6.071
     - -615.3
     - 1.392
     - 8.014
   * - r03, with repair
     - 0.328
     - 0
     - 1.620
     - 7.356
