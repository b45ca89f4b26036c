// Pass-through register stages
module cir_pass_through (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] pass_in,
  output logic [95:0] pass_out
);

  logic [95:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage    <= '0;
      pass_out <= '0;
    end else begin
      stage    <= pass_in;
      pass_out <= stage;
    end
  end

endmodule
