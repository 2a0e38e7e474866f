module fdb_bank (
  input wire clk,
  input wire [2:0] lk_key,
  output logic lr_hit,
  output [1:0] scan_out
);
  assign lr_hit = &lk_key;
  assign scan_out = '0;
endmodule
