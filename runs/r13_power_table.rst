Run r13: power by register group
================================

Release 1.1 draws 36.18 mW on the workload (run r12, sign-off of
``cir_top-base`` on a clean checkout of 23aac22, typical corner). This run
shares that figure among the register groups, to find where a clock gate
pays.

Method
------

``make power-table POWER_SIGNOFF_DIR=<r12 sign-off folder>`` reads three
files of the r12 sign-off run: the power report by instance
(``power/instances.tsv``), the routed netlist and DEF, and the cycle
counts of its workload simulation. It runs the bench's workload case on
the RTL once more for a VCD (``make workload-vcd``) and requires the same
cycle counts within 1% (20,924, 19,062 and 7,636 cycles of ``core_clk``,
``corr_clk`` and ``apb_pclk``; sign-off counted 20,923, 19,061 and 7,636).

- A flop's own power is its instance's total, the clock pin's internal
  power included.
- Each clock-tree cell (buffers and gates) is shared evenly among the
  sinks below it. Its internal power counts as buffers, its switching
  power as wires and pins.
- Each logic cell is shared among the groups whose flops' data pins it
  reaches.
- A group loads new data in a cycle of its clock in which any of its
  registers changes in the RTL. A load of the same value is not counted,
  so the share is the least that a gate on the group could keep open.

The table holds 36.184 mW of the report's 36.182 mW. Twelve
single-bit synchronizer flops (8 in the APB bridge, 4 in the FIFO) have no
matching name in the VCD and are left out of their groups' load shares,
as are the spare flops, which are not in the RTL.

Report lines
------------

From the r12 sign-off report (``cir_top-base``)::

   power_mw 36.182   internal 27.578   switching 8.589   leakage 0.014
   sequential 21.086   clock 11.330   combinational 2.244   macro 1.522

From ``make power-table``::

   power_table: tree core_clk: 845 buffers (3 buf_1, 53 buf_16, 46 buf_2, 559 buf_4, 184 buf_8), 699 drive sinks, 7.2 sinks each on average, at most 8
   power_table: tree corr_clk: 138 buffers (2 buf_1, 18 buf_16, 1 buf_2, 117 buf_8), 115 drive sinks, 7.8 sinks each on average, at most 8
   power_table: tree apb_pclk: 16 buffers (3 buf_16, 13 buf_8), 14 drive sinks, 5.9 sinks each on average, at most 8
   power_table: clock tree cells 5.080 mW, their wires and pins 6.250 mW
   power_table: gate u_search.u_fit_clock_gate.u_cell on core_clk: 1185 sinks, median 660 um, farthest 968 um
   power_table: gate u_accumulator.u_lane0.u_gate.u_cell on core_clk: 101 sinks, median 136 um, farthest 295 um
   power_table: 36.184 mW in the table, 36.182 mW in the report

Table
-----

Power in mW. Clock tree is the group's share of the tree's buffers, gates
and wires. Gated counts the flops behind a clock gate in release 1.1.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Flops
     - Gated
     - Loads (% of cycles)
     - Flops
     - Clock tree
     - Logic
     - Total
   * - Report store (17 records)
     - core
     - 867
     - 0
     - 0.08
     - 4.471
     - 1.870
     - 0.024
     - 6.366
   * - Ingest FIFO entries (8)
     - corr
     - 648
     - 0
     - 21.28
     - 3.114
     - 2.174
     - 0.242
     - 5.530
   * - Pass-through stages
     - corr
     - 192
     - 0
     - 99.96
     - 1.912
     - 0.640
     - 0.358
     - 2.911
   * - Edge scan magnitudes
     - core
     - 320
     - 0
     - 0.32
     - 1.705
     - 0.695
     - 0.016
     - 2.416
   * - Residual write data
     - core
     - 256
     - 0
     - 0.83
     - 1.299
     - 0.863
     - 0.112
     - 2.273
   * - Residual read data
     - core
     - 256
     - 0
     - 0.63
     - 1.320
     - 0.702
     - 0.016
     - 2.038
   * - Spare flops
     - all three
     - 162
     - 0
     - none
     - 0.921
     - 0.695
     - 0.006
     - 1.622
   * - SRAM macros
     - core
     -
     -
     -
     -
     - 0.056
     - 0.005
     - 1.582
   * - Accumulator lanes
     - core
     - 416
     - 404
     - 21.33
     - 0.878
     - 0.335
     - 0.226
     - 1.439
   * - Accumulator read capture
     - core
     - 128
     - 0
     - 21.62
     - 0.768
     - 0.406
     - 0.014
     - 1.188
   * - FIFO read data
     - core
     - 81
     - 0
     - 19.42
     - 0.518
     - 0.270
     - 0.090
     - 0.877
   * - FIFO pointers and synchronizers
     - core, corr
     - 92
     - 0
     - 40.80
     - 0.524
     - 0.331
     - 0.006
     - 0.861
   * - Search control
     - core
     - 105
     - 0
     - 0.74
     - 0.582
     - 0.253
     - 0.000
     - 0.835
   * - Edge scan control
     - core
     - 96
     - 0
     - 0.86
     - 0.523
     - 0.211
     - 0.001
     - 0.735
   * - APB bridge
     - APB, core
     - 112
     - 0
     - 66.11
     - 0.356
     - 0.233
     - 0.143
     - 0.731
   * - Noise floor magnitudes
     - core
     - 66
     - 0
     - 21.63
     - 0.379
     - 0.171
     - 0.172
     - 0.722
   * - Settings, template and gains
     - core
     - 640
     - 640
     - 0.24
     - 0.068
     - 0.541
     - 0.024
     - 0.632
   * - Report output
     - core
     - 64
     - 0
     - 0.16
     - 0.377
     - 0.151
     - 0.000
     - 0.528
   * - Noise floor sum and threshold
     - core
     - 63
     - 0
     - 0.09
     - 0.351
     - 0.146
     - 0.020
     - 0.518
   * - Template fit and subtraction
     - core
     - 1,185
     - 1,185
     - 2.18
     - 0.162
     - 0.092
     - 0.158
     - 0.413
   * - Report held record
     - core
     - 51
     - 0
     - 0.09
     - 0.249
     - 0.112
     - 0.001
     - 0.362
   * - Other groups (5) and output logic
     -
     - 170
     - 59
     -
     - 0.612
     - 0.384
     - 0.608
     - 1.605

Findings
--------

The flops and the tree make 89% of the power, as in release 1.0. A flop
that is clocked and holds its value costs about 5.9 uW at
``core_clk`` (the spare flops, which never load), and its share of the
tree about as much again. Five groups that load in under 1% of their
cycles, or that hold one entry of eight each, draw 18.6 mW together: the
report store, the FIFO entries, the edge scan magnitudes and the
residual store's write and read registers. The pass-through stages load
in every cycle, so a gate cannot help them. The spare flops draw 1.6 mW.

A gate costs about as much as a flop while its clock runs: the 64 gates
of the settings, template and gain registers draw 0.54 mW of tree power
for 640 flops that load in 0.24% of cycles.

The logic draws 2.24 mW in all. No group's logic exceeds 0.36 mW
(pass-through, whose data changes in every cycle), so no block toggles
enough without use to make operand isolation pay.

The fit gate's 1,185 sinks lie up to 968 um from it (median 660 um),
since the fit and subtraction spread over the search strip. It is open in
2.18% of cycles, so its long tree costs 0.09 mW.

Not checked
-----------

The share method splits a shared buffer's power evenly by sink count,
not by wire length. The load shares come from the RTL, while the power
comes from the routed netlist's simulation. Both runs use the bench's
workload case with seed 1, and their cycle counts agree.
