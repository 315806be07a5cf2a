// ==========================================================================
// tiny.v: small netlist for the power_units.py cases
// ==========================================================================
module tiny (clk,
    a,
    y);
 input clk;
 input a;
 output y;

 wire clk_buffered;
 wire a_inverted;
 wire a_buffered;
 wire state;

 BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clk_buffered));
 INVx1_ASAP7_75t_R \u_alpha.invert  (.A(a),
    .Y(a_inverted));
 BUFx2_ASAP7_75t_R place1 (.A(a_inverted),
    .Y(a_buffered));
 DFFHQNx1_ASAP7_75t_R \u_beta.state_reg  (.CLK(clk_buffered),
    .D(a_buffered),
    .QN(state));
 INVx1_ASAP7_75t_R \u_beta.drive  (.A(state),
    .Y(y));
endmodule
