// ==============================================================================
//  eco_cones_release.v : cone comparison case, release side
// ==============================================================================

module eco_cones_case(clk, a, b, select, y, z, w);
  input clk;
  input a;
  input b;
  input [23:0] select;
  output y;
  output z;
  output w;
  wire and_out;
  wire and_q;
  wire match;
  wire match_q;
  wire keep_q;
  wire literal0;
  wire literal1;
  wire literal2;
  wire literal3;
  wire literal4;
  wire literal5;
  wire literal6;
  wire literal7;
  wire literal8;
  wire literal9;
  wire literal10;
  wire literal11;
  wire literal12;
  wire literal13;
  wire literal14;
  wire literal15;
  wire literal16;
  wire literal17;
  wire literal18;
  wire literal19;
  wire literal20;
  wire literal21;
  wire literal22;
  wire literal23;
  wire quad0;
  wire quad1;
  wire quad2;
  wire quad3;
  wire quad4;
  wire quad5;
  wire half0;
  wire half1;

  AND2x2_ASAP7_75t_R u_logic (
    .A(a),
    .B(b),
    .Y(and_out)
  );
  BUFx2_ASAP7_75t_R u_literal0 (
    .A(select[0]),
    .Y(literal0)
  );
  INVx1_ASAP7_75t_R u_literal1 (
    .A(select[1]),
    .Y(literal1)
  );
  BUFx2_ASAP7_75t_R u_literal2 (
    .A(select[2]),
    .Y(literal2)
  );
  INVx1_ASAP7_75t_R u_literal3 (
    .A(select[3]),
    .Y(literal3)
  );
  INVx1_ASAP7_75t_R u_literal4 (
    .A(select[4]),
    .Y(literal4)
  );
  BUFx2_ASAP7_75t_R u_literal5 (
    .A(select[5]),
    .Y(literal5)
  );
  INVx1_ASAP7_75t_R u_literal6 (
    .A(select[6]),
    .Y(literal6)
  );
  BUFx2_ASAP7_75t_R u_literal7 (
    .A(select[7]),
    .Y(literal7)
  );
  BUFx2_ASAP7_75t_R u_literal8 (
    .A(select[8]),
    .Y(literal8)
  );
  INVx1_ASAP7_75t_R u_literal9 (
    .A(select[9]),
    .Y(literal9)
  );
  BUFx2_ASAP7_75t_R u_literal10 (
    .A(select[10]),
    .Y(literal10)
  );
  INVx1_ASAP7_75t_R u_literal11 (
    .A(select[11]),
    .Y(literal11)
  );
  INVx1_ASAP7_75t_R u_literal12 (
    .A(select[12]),
    .Y(literal12)
  );
  BUFx2_ASAP7_75t_R u_literal13 (
    .A(select[13]),
    .Y(literal13)
  );
  INVx1_ASAP7_75t_R u_literal14 (
    .A(select[14]),
    .Y(literal14)
  );
  BUFx2_ASAP7_75t_R u_literal15 (
    .A(select[15]),
    .Y(literal15)
  );
  BUFx2_ASAP7_75t_R u_literal16 (
    .A(select[16]),
    .Y(literal16)
  );
  INVx1_ASAP7_75t_R u_literal17 (
    .A(select[17]),
    .Y(literal17)
  );
  BUFx2_ASAP7_75t_R u_literal18 (
    .A(select[18]),
    .Y(literal18)
  );
  INVx1_ASAP7_75t_R u_literal19 (
    .A(select[19]),
    .Y(literal19)
  );
  INVx1_ASAP7_75t_R u_literal20 (
    .A(select[20]),
    .Y(literal20)
  );
  BUFx2_ASAP7_75t_R u_literal21 (
    .A(select[21]),
    .Y(literal21)
  );
  INVx1_ASAP7_75t_R u_literal22 (
    .A(select[22]),
    .Y(literal22)
  );
  BUFx2_ASAP7_75t_R u_literal23 (
    .A(select[23]),
    .Y(literal23)
  );
  AND4x1_ASAP7_75t_R u_quad0 (
    .A(literal0),
    .B(literal1),
    .C(literal2),
    .D(literal3),
    .Y(quad0)
  );
  AND4x1_ASAP7_75t_R u_quad1 (
    .A(literal4),
    .B(literal5),
    .C(literal6),
    .D(literal7),
    .Y(quad1)
  );
  AND4x1_ASAP7_75t_R u_quad2 (
    .A(literal8),
    .B(literal9),
    .C(literal10),
    .D(literal11),
    .Y(quad2)
  );
  AND4x1_ASAP7_75t_R u_quad3 (
    .A(literal12),
    .B(literal13),
    .C(literal14),
    .D(literal15),
    .Y(quad3)
  );
  AND4x1_ASAP7_75t_R u_quad4 (
    .A(literal16),
    .B(literal17),
    .C(literal18),
    .D(literal19),
    .Y(quad4)
  );
  AND4x1_ASAP7_75t_R u_quad5 (
    .A(literal20),
    .B(literal21),
    .C(literal22),
    .D(literal23),
    .Y(quad5)
  );
  AND3x1_ASAP7_75t_R u_half0 (
    .A(quad0),
    .B(quad1),
    .C(quad2),
    .Y(half0)
  );
  AND3x1_ASAP7_75t_R u_half1 (
    .A(quad3),
    .B(quad4),
    .C(quad5),
    .Y(half1)
  );
  AND2x2_ASAP7_75t_R u_match (
    .A(half0),
    .B(half1),
    .Y(match)
  );
  DFFHQNx1_ASAP7_75t_R \r_and$_DFF_P_  (
    .QN(and_q),
    .CLK(clk),
    .D(and_out)
  );
  DFFHQNx1_ASAP7_75t_R \r_match$_DFF_P_  (
    .QN(match_q),
    .CLK(clk),
    .D(match)
  );
  DFFHQNx1_ASAP7_75t_R \r_keep$_DFF_P_  (
    .QN(keep_q),
    .CLK(clk),
    .D(and_q)
  );
  INVx1_ASAP7_75t_R u_out_y (
    .A(and_q),
    .Y(y)
  );
  INVx1_ASAP7_75t_R u_out_z (
    .A(match_q),
    .Y(z)
  );
  INVx1_ASAP7_75t_R u_out_w (
    .A(keep_q),
    .Y(w)
  );
endmodule
