module tiny(a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_L u (.A(a), .Y(y));
endmodule
