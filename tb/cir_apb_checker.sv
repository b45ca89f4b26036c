// APB response checker

`timescale 1ns/1ps

module cir_apb_checker (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        enable,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr,
  input  logic        irq,
  output int          errors
);

  initial errors = 0;

  function automatic void apb_error(string message);
    errors++;
    $display("%t APB: %s (psel %b penable %b pwrite %b pready %b pslverr %b prdata %h irq %b)",
             $realtime, message, apb_psel, apb_penable, apb_pwrite, apb_pready, apb_pslverr,
             apb_prdata, irq);
    $display("BENCH FAIL");
    $error("APB: %s", message);
  endfunction

  // Check the responses in every cycle
  always @(posedge apb_pclk)
    if (enable) begin
      if ($isunknown({apb_pready, apb_pslverr, irq}))
        apb_error("control output unknown");
      else if (!apb_presetn && (apb_pready || apb_pslverr || apb_prdata !== '0 || irq))
        apb_error("outputs not low during APB reset");
      else if (!(apb_psel && apb_penable) && (apb_pready || apb_pslverr || apb_prdata !== '0))
        apb_error("response outside the access phase");
      else if (!apb_pready && (apb_pslverr || apb_prdata !== '0))
        apb_error("pslverr or prdata before the last cycle");
      else if (apb_pready && (apb_pwrite || apb_pslverr) && apb_prdata !== '0)
        apb_error("prdata not zero on a write or an error");
    end

  // Check the asynchronous clear shortly after the reset is asserted
  always @(negedge apb_presetn)
    if (enable) begin
      #0.2;
      if (!apb_presetn && (apb_pready || apb_pslverr || apb_prdata !== '0 || irq))
        apb_error("outputs not cleared by APB reset");
    end

endmodule
