r08: base revision signed off from a clean checkout
===================================================

``make signoff`` ran on a fresh clone of commit 28c4629 (the frozen outline
in the limits and the corrected size), with an empty build folder, at 8
threads. The flow from synthesis to GDS and views took 154 s and the
sign-off command 1,765 s; the whole target took 1,970 s.

Verdict and project checks
--------------------------

The sign-off command ended with::

    SIGNOFF PASS cir_top-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Goals passed 4 of 4 (input rate, dropped beats, report cycles and the
die area of 2,590,088 um2 against its bound of 2,590,088). The lock check
had nothing to compare in the clone, which lies outside the project's own
folder; in the project's checkout it passes (CI runs it on every landing).
Every project script passed: the target check on the placed and on the
final layout, the scan shift through all 16 chains and the four-state reset
check. The target itself exited 1, because its verdict step required the
command's last line to be exactly ``SIGNOFF PASS``, while the command
prints the revision and counts after it. The step was corrected to accept
that line in commit 9da6444; the run was not repeated for this.

The main figures equal those of r06 to the digits that the command
prints (setup slack 0.18416 ns, hold 0.12624 ns, power 34.132 mW,
59,034 synthesized cells, 29,836 timed endpoints), so the record check
passed against ``runs/signoff.csv`` and nothing was recorded again. The
flow gives the same layout from the same files at a fixed thread count.

DRC with the kit's extra rules
------------------------------

The decks ran once more on this run's GDS with the kit's extra rules
(``signoff run signoff/cir_top.toml -D variant=extra_rules --only drc``,
its own output folder, 5,308 s)::

    PASS  drc          3 of 3 items passed, 5308 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

No marker was found, so nothing in the block's layout needed a fix and
no rule needs a reason. The SRAM macros' insides are the kit's and are not
checked; density belongs to the chip's fill and was not checked. The
sign-off itself runs the main decks without the extra rules, as at a
release.

Timing
------

The timing behind the verdict, from the sign-off's own report of this run
(``timing/MODE/CORNER/`` in its output folder). All times are in ns;
setup at the slow corner (1.08 V, 125 C), hold at the fast corner (1.32 V,
-40 C), functional mode unless a table says otherwise. The reports give
one delay per stage at the output pin. To split cell from wire, the same
database, libraries, parasitics and constraints were reported again
read-only with input pins shown, which gave the same worst slacks (0.18416
and 0.27205 at slow, 2.72051 and 0.12624 at fast). "Cells" is each cell's
input-to-output delay and "wire" the delay from an output to the next input.

Core clock setup
~~~~~~~~~~~~~~~~

The five worst setup paths of ``core_clk`` all start at
``u_search.u_residual_store.read_data[16]`` (the capture register of
``u_res_bank0`` bit 16) and end in
``u_search.u_template_fit.correlation_q[2]``. Every one has 0.219 of
uncertainty and gets 0.0526 back from clock reconvergence. The launch
clock comes through eight buffers of the ungated tree, and the capture
clock through ``u_fit_clock_gate`` and four buffers.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack
     - Clock to Q
     - Cells (count, delay)
     - Wire
     - Launch / capture latency
     - Setup time
   * - ``correlation_q[2][13]``
     - 0.1842
     - 0.4437
     - 31, 5.6753
     - 0.1978
     - 1.8988 / 1.5962
     - 0.3293
   * - ``correlation_q[2][17]``
     - 0.2019
     - 0.4437
     - 32, 5.6432
     - 0.2036
     - 1.8988 / 1.5954
     - 0.3372
   * - ``correlation_q[2][21]``
     - 0.2200
     - 0.4437
     - 32, 5.5735
     - 0.2042
     - 1.8988 / 1.5526
     - 0.3452
   * - ``correlation_q[2][19]``
     - 0.2203
     - 0.4437
     - 32, 5.6257
     - 0.2036
     - 1.8988 / 1.5958
     - 0.3366
   * - ``correlation_q[2][23]``
     - 0.2268
     - 0.4437
     - 32, 5.5673
     - 0.2042
     - 1.8988 / 1.5523
     - 0.3444

No SRAM access lies in these paths. The read of ``A_DOUT[16]`` into
``read_data[16]`` has 1.5593 of slack, and the worst SRAM read of the
design (``u_res_bank3`` ``A_DOUT[47]`` into ``read_data[239]``) has 0.6504
(``timing/func/slow_1p08V_125C/sta.tsv``). The next path family after
these five is the subtraction's write-back, from
``u_template_fit.amplitude_q[1]`` to ``u_residual_store.bank_data[218]``
at 0.2347. In all, 28 endpoints have less than 0.3 of setup slack and 243
less than 0.5.

From ``timing/func/slow_1p08V_125C/setup.rpt``, with the middle of the path
left out::

     6   25.3847    0.0948    0.1707    1.8971 ^ clkbuf_leaf_299_core_clk/X (sg13g2_buf_2)
                    0.0948    0.0017    1.8988 ^ u_search.u_residual_store.read_data[16]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
     1   21.5055    0.0975    0.4437    2.3424 v u_search.u_residual_store.read_data[16]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
     4  139.7033    0.1381    0.1105    2.4529 ^ _057987_/Y (sg13g2_inv_8)
     2  186.1766    0.5904    0.4154    3.7121 ^ _071714_/Y (sg13g2_inv_2)
     6   75.1928    0.3336    0.5709    4.2830 v rebuffer18086/Y (sg13g2_inv_2)
     4   39.7907    0.2940    0.4043    4.6874 ^ rebuffer36340/Y (sg13g2_inv_1)
                    0.0892    0.0002    8.2154 ^ u_search.u_template_fit.correlation_q[2][13]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)
                    0.0840    0.0028    8.8952 ^ u_search.u_template_fit.correlation_q[2][13]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
                             -0.2190    8.6762   clock uncertainty
                              0.0526    8.7289   clock reconvergence pessimism
                             -0.3293    8.3996   library setup time
                                        0.1842   slack (MET)

Correlator and APB clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's worst setup path of each clock, from the path groups of
``timing/func/slow_1p08V_125C/setup.rpt``. Both are port paths, so the
launch latency is that of the input delay's reference pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Path
     - Slack
     - Make-up
   * - ``core_clk``
     - ``read_data[16]`` to ``correlation_q[2][13]``
     - 0.1842
     - As above
   * - ``corr_clk``
     - ``pass_in[69]`` to ``u_pass_through.stage[69]``
     - 1.8554
     - Reference latency 0.9617, input delay 4.4, port 0.1485, one cell
       (``input12843``, a ``sg13g2_dlygate4sd2_1``) 0.8491, wire 0.0298,
       capture latency 0.9718, setup time 0.4982
   * - ``apb_pclk``
     - ``apb_psel`` to ``u_apb_bridge.hold_write_data[12]``
     - 9.0243
     - Reference latency 0.4309, input delay 8.0, port 0.0056, 10 cells
       1.9789, wire 0.0200, capture latency 0.3872, setup time 0.3276

Inside each domain the margins are wider. The worst register-to-register
setup is 6.3276 in ``corr_clk`` (``stage[0]`` to ``pass_out[0]``) and
17.5857 in ``apb_pclk`` (``hold_write`` to ``prdata[3]``). The crossings
bounded by ``set_max_delay 7.299`` form a path group of their own. Its worst
path runs from ``u_apb_bridge.hold_address[4]`` (``apb_pclk``) to
``u_apb_bridge.response_data[0]`` (``core_clk``) with 0.4528, and it is
also the worst setup path of shift mode. The other directions have 4.4742
(corr to core), 5.6155 (core to APB) and 5.9206 (core to corr).

The input of ``pass_in[69]`` ends in a delay cell, so its setup time is
large (0.706 of slew at the D pin)::

     2  102.3385    0.1764    0.1485    5.5103 ^ pass_in[69] (in)
     1  111.2799    0.7047    0.8491    6.3594 ^ input12843/X (sg13g2_dlygate4sd2_1)
                    0.7064    0.0298    6.3892 ^ u_pass_through.stage[69]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                        1.8554   slack (MET)

Hold
~~~~

The five worst hold paths at the fast corner in functional mode are all
core clock writes into SRAM inputs, from
``timing/func/fast_1p32V_m40C/hold.rpt``. The macro's library hold time
(0.3101 on the two-port macro, 0.3463 on the single-port one) sets them.
The macro clock pins arrive 0.14 and 0.27 before the launching registers,
which gives part of it back.

.. list-table::
   :header-rows: 1

   * - Start point
     - End point
     - Slack
     - Launch latency / data delay
     - Macro clock pin
     - Hold time
   * - ``u_accumulator.u_lane3.write_addr[6]``
     - ``u_acc_bank3`` ``B_ADDR[6]``
     - 0.1262
     - 0.6472 / 0.3012
     - 0.5036
     - 0.3101
   * - ``u_search.u_residual_store.bank_tap_mask[1]``
     - ``u_res_bank0`` ``A_BM[32]``
     - 0.1290
     - 0.7662 / 0.2266
     - 0.4995
     - 0.3463
   * - same
     - ``u_res_bank0`` ``A_BM[33]``
     - 0.1290
     - 0.7662 / 0.2267
     - 0.4995
     - 0.3463
   * - same
     - ``u_res_bank0`` ``A_BM[34]``
     - 0.1291
     - 0.7662 / 0.2267
     - 0.4995
     - 0.3463
   * - same
     - ``u_res_bank0`` ``A_BM[35]``
     - 0.1292
     - 0.7662 / 0.2268
     - 0.4995
     - 0.3463

The worst hold path in shift mode is the same path at the fast corner,
``write_addr[6]`` to ``B_ADDR[6]`` with 0.1263
(``timing/shift/fast_1p32V_m40C/hold.rpt``). The worst hold path into a
scan input in shift mode is ``bank_data[191]`` to ``read_data[223]``
``SCD`` with 0.1424, also at the fast corner
(``timing/shift/fast_1p32V_m40C/sta.tsv``). The first path, as reported::

     2    6.8906    0.0315    0.1300    0.7771 ^ u_accumulator.u_lane3.write_addr[6]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     1   15.0982    0.0451    0.0630    0.8402 ^ load_slew14938/X (sg13g2_buf_1)
     1    4.7149    0.0200    0.0496    0.8897 ^ hold35531/X (sg13g2_buf_1)
     1   14.3157    0.0429    0.0584    0.9481 ^ hold35609/X (sg13g2_buf_1)
                    0.0572    0.0004    0.9484 ^ u_accumulator.u_acc_bank3.u_macro/B_ADDR[6] (RM_IHPSG13_2P_256x32_c2_bm_bist)
                    0.0269    0.0007    0.5036 ^ u_accumulator.u_acc_bank3.u_macro/B_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
                              0.3101    0.8222   library hold time
                                        0.1262   slack (MET)

Slew, capacitance and fanout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``max_slew.rpt``, ``max_capacitance.rpt`` and ``max_fanout.rpt`` of
each corner. Shift mode gives the same figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Pin
     - Value / limit
     - Margin
   * - Slew
     - fast
     - ``u_res_bank1`` ``A_BM[46]``
     - 0.1103 / 0.38
     - 0.2697
   * - Slew
     - slow
     - ``u_res_bank3`` ``A_MEN``
     - 0.2922 / 0.5952
     - 0.3030
   * - Capacitance
     - slow
     - ``u_res_bank3`` ``A_DOUT[40]``
     - 53.55 / 64 fF
     - 10.45 fF
   * - Fanout
     - all
     - ``_053625_/Y`` (``sg13g2_inv_1``)
     - 8 / 8
     - 0

::

    u_search.u_residual_store.u_res_bank3.u_macro/A_DOUT[40]   64.000000   53.551182   10.448819 (MET)
    _053625_/Y                                8      8      0 (MET)

Port budgets
~~~~~~~~~~~~

The margin of a port is the slack of its worst path against the budget in
the constraints. ``effective.sdc`` shows each budget referred to the clock
pin of a register at the mean clock arrival, for example::

    set_input_delay 4.400000 -clock [get_clocks {corr_clk}] -max -add_delay -reference_pin [get_pins {u_pass_through.stage[53]$_DFF_PP0_/CLK}] [get_ports {pass_in[69]}]

The figures come from the slack records of ``sta.tsv`` (setup at
``timing/func/slow_1p08V_125C``, hold at ``timing/func/fast_1p32V_m40C``),
grouped as in the interface document.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Setup margin, worst port
     - Hold margin, worst port
   * - Correlator input
     - in 3.6
     - 2.0127, ``corr_valid``
     - 0.1334, ``corr_data[17]``
   * - Pass-through in
     - in 4.4
     - 1.8554, ``pass_in[69]``
     - 0.1381, ``pass_in[3]``
   * - Pass-through out
     - out 4.4
     - 1.9653, ``pass_out[22]``
     - 0.2141, ``pass_out[7]``
   * - Report data and valid
     - out 3.3
     - 1.0340, ``report_data[2]``
     - 0.3255, ``report_data[5]``
   * - Report ready
     - in 2.9
     - 0.5192, ``report_ready`` to ``report_data[7]``
     - 0.2847, to ``send_index[1]`` (see below)
   * - APB in
     - in 8
     - 9.0243, ``apb_psel``
     - 0.1694, ``apb_pwdata[10]``
   * - APB out and ``irq``
     - out 8
     - 10.4884, ``apb_prdata[23]``
     - 0.1872, ``apb_prdata[2]``
   * - Scan in, functional mode
     - in 2.19, 2.41, 6.0 by chain clock
     - 2.5437, ``scan_in[9]``
     - 0.1438, ``scan_in[15]``
   * - Scan out, functional mode
     - out 2.19, 2.41, 6.0
     - 2.8910, ``scan_out[11]``
     - 0.2650, ``scan_out[15]``
   * - Scan in and out, shift mode
     - 12 in and out
     - 24.4537, ``scan_in[9]``, and 24.7849, ``scan_out[13]``
     - As in functional mode
   * - Resets
     - ``set_max_delay 5.0``
     - 3.4490 recovery, ``core_rst_n`` to ``u_fifo_reset_sync.first``
     - Hold is cut

A record of ``sta.tsv`` holds only the worst path into each endpoint, so a
port's own path can be hidden behind a worse one. The read-only report of
every port path gave the same setup figures, and a lower hold figure for
``report_ready`` only (0.2847 instead of 0.3346 at fast). The table shows
the lower one. The report port is the tightest interface, because
``report_ready`` passes through 19 cells (2.9363, with 0.1037 of wire) to
select the next record::

    slack	max	setup	0	0.519238	u_search.u_report.report_data[7]$_DFFE_PP0P_/D	report_ready

Slack by mode and corner
~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack of all setup-side checks (setup, recovery, the crossings'
maximum delay and output paths) and of all hold-side checks, from the
figures of ``report.json``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Worst setup path
     - Hold WNS
     - Worst hold path
   * - func
     - slow
     - 0.1842
     - ``read_data[16]`` to ``correlation_q[2][13]``
     - 0.2721
     - ``bank_data[27]`` to ``u_res_bank0`` ``A_DIN[27]``
   * - func
     - typ
     - 1.9296
     - ``report_ready`` to ``report_data[7]``
     - 0.1852
     - ``bank_data[27]`` to ``u_res_bank0`` ``A_DIN[27]``
   * - func
     - fast
     - 2.7205
     - ``report_ready`` to ``report_data[7]``
     - 0.1262
     - ``write_addr[6]`` to ``u_acc_bank3`` ``B_ADDR[6]``
   * - shift
     - slow
     - 0.4530
     - ``hold_address[4]`` to ``response_data[0]``
     - 0.2721
     - ``bank_data[27]`` to ``u_res_bank0`` ``A_DIN[27]``
   * - shift
     - typ
     - 3.2624
     - ``hold_address[4]`` to ``response_data[0]``
     - 0.1851
     - ``bank_data[27]`` to ``u_res_bank0`` ``A_DIN[27]``
   * - shift
     - fast
     - 4.7836
     - ``hold_address[4]`` to ``response_data[0]``
     - 0.1263
     - ``write_addr[6]`` to ``u_acc_bank3`` ``B_ADDR[6]``

TNS is 0 in every mode and corner.

What limits the worst path
~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst path carries one residual tap from the capture register of
``u_res_bank0``, in the residual channel at x = 401 um, to the phase-2
correlation logic at about x = 1,900 um, and its 31 cells cross about
1.5 mm of the middle band in one cycle. Its interconnect delay is only
0.20, but the three small inverters that drive its two long nets
(``_071714_`` on a 747 um net of 186 fF, then ``rebuffer18086`` and
``rebuffer36340``) take 1.28 against a median of 0.14 a stage, and the
launch clock arrives 0.30 after the capture clock (0.25 after
reconvergence). To widen the margin, first raise the setup margins of the
timing repair after routing (now 0.05 on the global routes and 0.1 on the
extracted ones), so that these drivers are sized up or buffered, and then
pull the ``read_data`` leaves of the core tree earlier, since their own
SRAM reads have 1.56 of slack on this bit and 0.65 at worst.

Not checked
~~~~~~~~~~~

* ``scan_en`` and ``test_mode`` are held constant in both modes, so no
  path from them is timed. There is no capture mode.
* The fast corner uses the kit's SRAM views at 1.32 V and -55 C, with
  standard cells at -40 C.
* ``max_fanout.rpt`` names only the worst pin, so the number of pins at the
  limit of 8 is not known from the report.
* The resets are held inactive in shift mode, so their paths are timed in
  functional mode only.
* The net lengths above are half-perimeters of the pins in the final
  database, not routed lengths.
