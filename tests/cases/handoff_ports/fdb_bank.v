module fdb_bank (clk,
    lr_hit,
    lk_key,
    scan_out);
 input clk;
 output lr_hit;
 input [2:0] lk_key;
 output [1:0] scan_out;

 wire _01_;

 DFFHQNx1_ASAP7_75t_L \lr_hit$_DFF_P_  (.CLK(clk),
    .D(_01_),
    .QN(lr_hit));
 AND3x1_ASAP7_75t_L _02_ (.A(lk_key[0]),
    .B(lk_key[1]),
    .C(lk_key[2]),
    .Y(_01_));
 TIELOx1_ASAP7_75t_L _03_ (.L(scan_out[0]));
 TIELOx1_ASAP7_75t_L _04_ (.L(scan_out[1]));
endmodule
