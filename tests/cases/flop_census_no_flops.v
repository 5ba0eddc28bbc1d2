// A netlist without flops, which the flop census must refuse
module tinikling_otg (input a, output y);
  BUFx2_ASAP7_75t_R u_buffer (.A(a), .Y(y));
endmodule
