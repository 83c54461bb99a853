// Netlist in which three of four cells are SLVT
module seu (a, b, y);
 input a;
 input b;
 output y;

 wire inverted;
 wire buffered;
 wire combined;

 INVx1_ASAP7_75t_SL invert (.A(a), .Y(inverted));
 BUFx2_ASAP7_75t_SL buffer (.A(b), .Y(buffered));
 NAND2xp5_ASAP7_75t_SL combine (.A(inverted), .B(buffered), .Y(combined));
 BUFx2_ASAP7_75t_R drive (.A(combined), .Y(y));
endmodule
