/* Area table self-test: a handmade netlist with a small template fit */
module cir_top(core_clk, core_rst_n, irq);
  input core_clk;
  input core_rst_n;
  output irq;
  wire _0101_;
  wire _0102_;
  wire \u_registers.g_template[0].coefficient[0] ;
  wire \u_search.fit_read_enable ;
  wire \u_search.read_enable ;
  wire \u_search.residual_data[0] ;
  wire \u_search._0050_ ;
  wire \u_search.phase[0] ;
  wire \u_search.amplitude_i[0] ;
  wire \u_search.u_residual_store.bank_enable ;
  wire [1:0] \u_search.u_residual_store.read_word ;
  wire \u_search.u_template_fit._0001_ ;
  wire \u_search.u_template_fit._0002_ ;
  wire \u_search.u_template_fit._0003_ ;
  wire \u_search.u_template_fit._0004_ ;
  wire \u_search.u_template_fit._0005_ ;
  wire \u_search.u_template_fit._0006_ ;
  wire \u_search.u_template_fit._0007_ ;
  wire \u_search.u_template_fit._0008_ ;
  wire \u_search.u_template_fit._0009_ ;
  wire \u_search.u_template_fit._0010_ ;
  wire \u_search.u_template_fit.stage[0] ;
  wire \u_search.u_template_fit.pair[0] ;
  wire \u_search.u_template_fit.late_select[0][0] ;
  wire \u_search.u_template_fit.correlation_i[0][0] ;
  wire \u_search.u_template_fit.magnitude[0][0] ;
  wire \u_search.u_template_fit.chosen_i[0] ;
  RM_IHPSG13_1P_64x64_c2_bm_bist \u_search.u_residual_store.u_res_bank0.u_macro  (
    .A_CLK(core_clk),
    .A_MEN(\u_search.u_residual_store.bank_enable ),
    .A_DOUT({ \u_search.u_residual_store.read_word[1] , \u_search.u_residual_store.read_word[0]  })
  );
  sg13g2_dfrbpq_2 \u_search.u_residual_store.g_capture[0].data[0]$_DFF_PP0_  (
    .Q(\u_search.residual_data[0] ),
    .CLK(core_clk),
    .D(\u_search.u_residual_store.read_word[0] ),
    .RESET_B(core_rst_n)
  );
  sg13g2_buf_1 \u_search.u_residual_store._3001_  (
    .X(\u_search.u_residual_store.bank_enable ),
    .A(\u_search.read_enable )
  );
  sg13g2_dfrbpq_1 \u_registers.g_template[0].coefficient[0]$_DFF_PP0_  (
    .Q(\u_registers.g_template[0].coefficient[0] ),
    .CLK(core_clk),
    .D(_0101_),
    .RESET_B(core_rst_n)
  );
  sg13g2_inv_1 _4001_ (
    .Y(_0101_),
    .A(\u_registers.g_template[0].coefficient[0] )
  );
  sg13g2_tielo _4002_ (
    .L_LO(_0102_)
  );
  sg13g2_inv_1 \u_search._2001_  (
    .Y(\u_search.read_enable ),
    .A(\u_search.fit_read_enable )
  );
  sg13g2_nand2_1 \u_search.u_edge_scan._5001_  (
    .Y(irq),
    .A(\u_search.phase[0] ),
    .B(\u_search.amplitude_i[0] )
  );
  sg13g2_dfrbpq_1 \u_search.u_template_fit.stage[0]$_DFF_PP0_  (
    .Q(\u_search.u_template_fit.stage[0] ),
    .CLK(core_clk),
    .D(\u_search.u_template_fit._0001_ ),
    .RESET_B(core_rst_n)
  );
  sg13g2_inv_1 \u_search.u_template_fit._1001_  (
    .Y(\u_search.u_template_fit._0001_ ),
    .A(\u_search.u_template_fit.stage[0] )
  );
  sg13g2_dfrbpq_1 \u_search.u_template_fit.pair[0]$_DFF_PP0_  (
    .Q(\u_search.u_template_fit.pair[0] ),
    .CLK(core_clk),
    .D(\u_search.u_template_fit._0001_ ),
    .RESET_B(core_rst_n)
  );
  sg13g2_nor2_1 \u_search.u_template_fit._1002_  (
    .Y(\u_search.u_template_fit._0002_ ),
    .A(\u_search.u_template_fit.stage[0] ),
    .B(\u_search.u_template_fit.pair[0] )
  );
  sg13g2_dfrbpq_1 \u_search.u_template_fit.late_select[0][0]$_DFF_PP0_  (
    .Q(\u_search.u_template_fit.late_select[0][0] ),
    .CLK(core_clk),
    .D(\u_search.u_template_fit._0002_ ),
    .RESET_B(core_rst_n)
  );
  sg13g2_mux2_1 \u_search.u_template_fit._1003_  (
    .X(\u_search.u_template_fit._0003_ ),
    .A0(\u_search._0050_ ),
    .A1(\u_search.residual_data[0] ),
    .S(\u_search.u_template_fit._0001_ )
  );
  sg13g2_dfrbpq_1 \u_search.u_template_fit.early_frame[0]$_DFFE_PN0P_  (
    .Q(\u_search._0050_ ),
    .CLK(core_clk),
    .D(\u_search.u_template_fit._0003_ ),
    .RESET_B(core_rst_n)
  );
  sg13g2_a22oi_1 \u_search.u_template_fit._1004_  (
    .Y(\u_search.u_template_fit._0004_ ),
    .A1(\u_search.residual_data[0] ),
    .A2(\u_search.u_template_fit.late_select[0][0] ),
    .B1(\u_search._0050_ ),
    .B2(\u_search.u_template_fit.late_select[0][0] )
  );
  sg13g2_nand2_1 \u_search.u_template_fit._1005_  (
    .Y(\u_search.u_template_fit._0005_ ),
    .A(\u_registers.g_template[0].coefficient[0] ),
    .B(\u_search.u_template_fit.pair[0] )
  );
  sg13g2_xor2_1 \u_search.u_template_fit._1006_  (
    .X(\u_search.u_template_fit._0006_ ),
    .A(\u_search.u_template_fit._0004_ ),
    .B(\u_search.u_template_fit._0005_ )
  );
  sg13g2_xnor2_1 \u_search.u_template_fit._1007_  (
    .Y(\u_search.u_template_fit._0007_ ),
    .A(\u_search.u_template_fit._0006_ ),
    .B(\u_search.u_template_fit.correlation_i[0][0] )
  );
  sg13g2_dfrbpq_1 \u_search.u_template_fit.correlation_i[0][0]$_DFF_PP0_  (
    .Q(\u_search.u_template_fit.correlation_i[0][0] ),
    .CLK(core_clk),
    .D(\u_search.u_template_fit._0007_ ),
    .RESET_B(core_rst_n)
  );
  sg13g2_inv_1 \u_search.u_template_fit._1008_  (
    .Y(\u_search.u_template_fit._0008_ ),
    .A(\u_search.u_template_fit.correlation_i[0][0] )
  );
  sg13g2_dfrbpq_1 \u_search.u_template_fit.magnitude[0][0]$_DFF_PP0_  (
    .Q(\u_search.u_template_fit.magnitude[0][0] ),
    .CLK(core_clk),
    .D(\u_search.u_template_fit._0008_ ),
    .RESET_B(core_rst_n)
  );
  sg13g2_buf_1 \u_search.u_template_fit._1009_  (
    .X(\u_search.u_template_fit._0009_ ),
    .A(\u_search.u_template_fit.magnitude[0][0] )
  );
  sg13g2_dfrbpq_1 \u_search.u_template_fit.phase[0]$_DFF_PP0_  (
    .Q(\u_search.phase[0] ),
    .CLK(core_clk),
    .D(\u_search.u_template_fit._0009_ ),
    .RESET_B(core_rst_n)
  );
  sg13g2_dfrbpq_1 \u_search.u_template_fit.chosen_i[0]$_DFF_PP0_  (
    .Q(\u_search.u_template_fit.chosen_i[0] ),
    .CLK(core_clk),
    .D(\u_search.u_template_fit._0009_ ),
    .RESET_B(core_rst_n)
  );
  sg13g2_inv_1 \u_search.u_template_fit._1010_  (
    .Y(\u_search.u_template_fit._0010_ ),
    .A(\u_search.u_template_fit.chosen_i[0] )
  );
  sg13g2_dfrbpq_1 \u_search.u_template_fit.amplitude_i[0]$_DFF_PP0_  (
    .Q(\u_search.amplitude_i[0] ),
    .CLK(core_clk),
    .D(\u_search.u_template_fit._0010_ ),
    .RESET_B(core_rst_n)
  );
  sg13g2_buf_1 \u_search.u_template_fit._1011_  (
    .X(\u_search.fit_read_enable ),
    .A(\u_search.u_template_fit.stage[0] )
  );
endmodule
