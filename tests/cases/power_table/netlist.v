module batangas_sic (a, y);
 input a;
 output y;
 sg13g2_inv_1 u_b (.A(a),
    .Y(y));
endmodule
