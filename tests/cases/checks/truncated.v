module ncs_top (a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_R inv_0 (.A(a), .Y(
