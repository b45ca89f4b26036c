r07: cells per unit of the frozen RTL
=====================================

``make unit-sizes`` on the RTL frozen at commit de4e29b, ``SUB_TAPS`` = 2.
It synthesizes the design a second time with every unit kept whole, so
that each gate carries the path of its unit, and counts the cells of each
unit (``flow/unit_sizes.py``). The flat synthesis, which the layout takes,
gives the second total. The rows below are that command's output::

          53  (top level)
         536  u_accumulator
           1  u_accumulator/u_acc_bank0
           1  u_accumulator/u_acc_bank1
           1  u_accumulator/u_acc_bank2
           1  u_accumulator/u_acc_bank3
         499  u_accumulator/u_lane0
         497  u_accumulator/u_lane1
         497  u_accumulator/u_lane2
         501  u_accumulator/u_lane3
         319  u_apb_bridge
           3  u_apb_reset_sync
           3  u_core_reset_sync
           5  u_corr_reset_sync
           3  u_fifo_reset_sync
       3,252  u_ingest_fifo
         192  u_pass_through
       2,122  u_registers
       1,435  u_search
       5,065  u_search/u_edge_scan
           1  u_search/u_fit_clock_gate
       2,302  u_search/u_noise_floor
       5,006  u_search/u_report
         702  u_search/u_residual_store
       3,866  u_search/u_subtract
      33,142  u_search/u_template_fit
      60,005  total, units kept whole
      59,042  total, synthesized flat

Kept borders stop constants and shared logic from crossing between units,
which costs 963 cells (1.6%) over the flat netlist. The specification's
section Size rounds these counts into the planned size per unit. Counts
are the synthesis tool's, buffers included, before scan, clock tree and
repair.
