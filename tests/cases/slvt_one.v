// Deliberate bad input for scripts/count_slvt.py and scripts/make_kit.sh: one SLVT cell, which must be reported
module slvt_one (
    input a,
    output y
);

wire n1;

BUFx2_ASAP7_75t_R u_buffer (
    .A(a),
    .Y(n1)
);

INVx1_ASAP7_75t_SL u_inverter (
    .A(n1),
    .Y(y)
);

endmodule
