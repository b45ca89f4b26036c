VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cir_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 500000 ) ;
COMPONENTS 43 ;
    - _4001_ sg13g2_inv_1 + PLACED ( 20160 11340 ) N ;
    - _4002_ sg13g2_tielo + PLACED ( 24000 11340 ) N ;
    - clkbuf_0_core_clk sg13g2_buf_8 + PLACED ( 10000 40000 ) N ;
    - fanout2 sg13g2_buf_4 + PLACED ( 90000 30240 ) FS ;
    - hold10 sg13g2_dlygate4sd1_1 + PLACED ( 82000 18900 ) N ;
    - hold6 sg13g2_dlygate4sd3_1 + PLACED ( 190000 100000 ) N ;
    - hold7 sg13g2_dlygate4sd3_1 + PLACED ( 190000 103780 ) FS ;
    - hold8 sg13g2_buf_1 + PLACED ( 195000 103780 ) FS ;
    - hold9 sg13g2_dlygate4sd1_1 + PLACED ( 66000 15120 ) FS ;
    - input4 sg13g2_buf_1 + PLACED ( 1000 1000 ) N ;
    - load_slew3 sg13g2_buf_1 + PLACED ( 94000 30240 ) FS ;
    - output5 sg13g2_buf_2 + PLACED ( 3000 1000 ) N ;
    - rebuffer1 sg13g2_buf_2 + PLACED ( 86000 30240 ) FS ;
    - remap1 sg13g2_nand2_1 + PLACED ( 36000 18900 ) N ;
    - scan_out_buffer_0 sg13g2_buf_2 + PLACED ( 5000 1000 ) N ;
    - spare_r0c0_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 100000 34020 ) N ;
    - spare_r0c0_tie_low sg13g2_tielo + PLACED ( 118000 34020 ) N ;
    - u_registers.g_template\[0\].coefficient\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 30000 11340 ) N ;
    - u_search._2001_ sg13g2_inv_1 + PLACED ( 60000 15120 ) FS ;
    - u_search.u_edge_scan._5001_ sg13g2_nand2_1 + PLACED ( 64000 15120 ) FS ;
    - u_search.u_residual_store._3001_ sg13g2_buf_1 + PLACED ( 70000 15120 ) FS ;
    - u_search.u_residual_store.g_capture\[0\].data\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 80000 15120 ) FS ;
    - u_search.u_residual_store.u_res_bank0.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 200000 100000 ) N ;
    - u_search.u_residual_store.u_res_bank0.u_macro_1 sg13g2_tielo + PLACED ( 198000 100000 ) N ;
    - u_search.u_template_fit._1001_ sg13g2_inv_1 + PLACED ( 20160 18900 ) N ;
    - u_search.u_template_fit._1002_ sg13g2_nor2_1 + PLACED ( 22080 18900 ) N ;
    - u_search.u_template_fit._1003_ sg13g2_mux2_1 + PLACED ( 24960 18900 ) N ;
    - u_search.u_template_fit._1004_ sg13g2_a22oi_1 + PLACED ( 30240 18900 ) N ;
    - u_search.u_template_fit._1006_ sg13g2_xor2_1 + PLACED ( 38400 18900 ) N ;
    - u_search.u_template_fit._1007_ sg13g2_xnor2_1 + PLACED ( 42720 18900 ) N ;
    - u_search.u_template_fit._1008_ sg13g2_inv_1 + PLACED ( 47040 18900 ) N ;
    - u_search.u_template_fit._1009_ sg13g2_buf_1 + PLACED ( 48960 18900 ) N ;
    - u_search.u_template_fit._1010_ sg13g2_inv_2 + PLACED ( 51360 18900 ) N ;
    - u_search.u_template_fit._1011_ sg13g2_buf_1 + PLACED ( 53280 18900 ) N ;
    - u_search.u_template_fit.amplitude_i\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 20160 22680 ) FS ;
    - u_search.u_template_fit.chosen_i\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 37440 22680 ) FS ;
    - u_search.u_template_fit.correlation_i\[0\]\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 54720 22680 ) FS ;
    - u_search.u_template_fit.early_frame\[0\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 72000 22680 ) FS ;
    - u_search.u_template_fit.late_select\[0\]\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 20160 26460 ) N ;
    - u_search.u_template_fit.magnitude\[0\]\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 37440 26460 ) N ;
    - u_search.u_template_fit.pair\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 54720 26460 ) N ;
    - u_search.u_template_fit.phase\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 72000 26460 ) N ;
    - u_search.u_template_fit.stage\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 20160 30240 ) FS ;
END COMPONENTS
NETS 8 ;
    - irq ( PIN irq ) ( output5 X ) + USE SIGNAL ;
    - n_hold10 ( hold10 X ) ( u_search.u_residual_store.g_capture\[0\].data\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - n_hold6 ( hold6 X ) ( u_search.u_residual_store.u_res_bank0.u_macro A_MEN ) + USE SIGNAL ;
    - n_hold7 ( hold7 X )
      ( hold8 A ) + USE SIGNAL ;
    - n_hold8 ( hold8 X ) ( u_search.u_residual_store.u_res_bank0.u_macro A_WEN ) + USE SIGNAL ;
    - n_hold9 ( hold9 X ) ( u_search.u_edge_scan._5001_ A ) + USE SIGNAL ;
    - u_search.u_residual_store.bank_enable ( u_search.u_residual_store._3001_ X ) ( hold6 A ) ( hold7 A ) + USE SIGNAL ;
    - u_search.u_residual_store.read_word\[0\] ( u_search.u_residual_store.u_res_bank0.u_macro A_DOUT\[0\] ) ( hold10 A ) + USE SIGNAL ;
END NETS
END DESIGN
